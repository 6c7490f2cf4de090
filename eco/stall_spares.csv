instance,cell,signal,connections
spare_20_24_nand0,sg13g2_nand2_1,"u_lane0 coder_stall (coding and a decision waiting, inverted)",Y=eco21_lane0_code_n A=u_core.u_lane0.dec_valid B=u_core.u_lane0.u_coder.mode[1]
spare_20_24_nor0,sg13g2_nor2_1,u_lane0 coder_stall,A=eco21_lane0_code_n B=u_core.u_lane0.u_coder.byte_room Y=eco21_lane0_stall_local
spare_20_26_buf0,sg13g2_buf_4,u_lane0 coder_stall to the register file,X=eco21_lane0_stall A=eco21_lane0_stall_local
spare_20_32_buf0,sg13g2_buf_4,u_core path_rst_n to its seven loads,X=eco21_path_rst_n A=u_core.path_rst_n
spare_27_38_nand0,sg13g2_nand2_1,"u_regs write decode, address[3:2] ones (inverted)",Y=eco21_write_middle_n A=u_core.u_regs.write_address[3] B=u_core.u_regs.write_address[2]
spare_27_38_nand1,sg13g2_nand2_1,"u_regs write decode, write_now and address[6:4] zero (inverted)",Y=eco21_write_upper_n A=u_core.u_regs.write_now B=_20836_
spare_27_38_nor0,sg13g2_nor2_1,u_regs write decode of 0x0C and 0x0D,A=eco21_write_upper_n B=eco21_write_middle_n Y=eco21_write_group
spare_32_29_mux0,sg13g2_mux2_1,u_regs read_value[0] at 0x0C and 0x0D,A0=u_core.u_regs.stall_coder A1=u_core.u_regs.stall_enable S=u_core.u_regs.read_address[0] X=eco21_read_bit
spare_32_29_nand0,sg13g2_nand2_1,"u_regs read decode, address[3:2] ones (inverted)",Y=eco21_read_middle_n A=u_core.u_regs.read_address[3] B=u_core.u_regs.read_address[2]
spare_32_29_nand1,sg13g2_nand2_1,"u_lane1 coder_stall (coding and a decision waiting, inverted)",Y=eco21_lane1_code_n A=u_core.u_lane1.dec_valid B=u_core.u_lane1.u_coder.mode[1]
spare_32_29_nor0,sg13g2_nor2_1,u_regs read decode of 0x0C and 0x0D,A=eco21_read_middle_n B=eco21_read_upper_n Y=eco21_read_pair
spare_32_29_nor1,sg13g2_nor2_1,u_lane1 coder_stall,A=eco21_lane1_code_n B=u_core.u_lane1.u_coder.byte_room Y=eco21_lane1_stall_local
spare_32_29_oai0,sg13g2_o21ai_1,"u_regs stall set, either lane's coder_stall and stall_enable (inverted)",B1=u_core.u_regs.stall_enable Y=eco21_stall_set_n A1=eco21_lane0_stall A2=eco21_lane1_stall
spare_32_32_ao0,sg13g2_a21o_1,u_regs read_value[0],A2=eco21_read_bit A1=eco21_read_pair B1=u_core.u_regs.read_value[0] X=eco21_read_value
spare_32_32_buf0,sg13g2_buf_4,u_lane1 coder_stall to the register file,X=eco21_lane1_stall A=eco21_lane1_stall_local
spare_32_35_dff0,sg13g2_sdfrbp_1,"u_regs stall_coder (STALL[0], CODER_STALL)",RESET_B=macro_cross16024 SCD=u_core.u_lane1.page_width[12] Q=u_core.u_regs.stall_coder CLK=clknet_4_7__leaf_clk_tap_east_north_1 D=eco21_stall_next SCE=scan_en_3_116013
spare_32_35_dff1,sg13g2_sdfrbp_1,u_regs stall_enable (STALL_EN[0]),RESET_B=macro_cross16024 SCD=u_core.u_regs.stall_coder Q=u_core.u_regs.stall_enable CLK=clknet_4_7__leaf_clk_tap_east_north_1 D=eco21_stall_enable_next SCE=scan_en_3_116013
spare_32_35_mux0,sg13g2_mux2_1,u_regs stall_enable next state,A0=u_core.u_regs.write_data[0] A1=u_core.u_regs.stall_enable S=eco21_write_stall_enable_n X=eco21_stall_enable_next
spare_32_35_nand0,sg13g2_nand2_1,u_regs stall_coder next state,Y=eco21_stall_next A=eco21_stall_kept_n B=eco21_stall_set_n
spare_32_35_nand1,sg13g2_nand2_1,"u_regs read decode, address[6:4] and [1] zero (inverted)",Y=eco21_read_upper_n A=_20663_ B=_20676_
spare_34_36_ao0,sg13g2_a21o_1,"u_regs irq next state, third term",A2=u_core.u_regs.stall_enable A1=u_core.u_regs.stall_coder B1=net12383 X=eco21_irq_next
spare_34_36_nand0,sg13g2_nand2_1,u_regs write_stall (inverted),Y=eco21_write_stall_n A=eco21_write_group B=eco21_write_low_stall
spare_34_36_nand1,sg13g2_nand2_1,u_regs write_stall_enable (inverted),Y=eco21_write_stall_enable_n A=eco21_write_group B=eco21_write_low_enable
spare_34_36_nor0,sg13g2_nor2_1,"u_regs write decode, address[1:0] of 0x0C",A=u_core.u_regs.write_address[1] B=u_core.u_regs.write_address[0] Y=eco21_write_low_stall
spare_34_36_nor1,sg13g2_nor2_1,"u_regs write decode, address[1:0] of 0x0D",A=u_core.u_regs.write_address[1] B=_20840_ Y=eco21_write_low_enable
spare_34_36_oai0,sg13g2_o21ai_1,u_regs stall_coder kept unless cleared (inverted),B1=u_core.u_regs.stall_coder Y=eco21_stall_kept_n A1=eco21_write_stall_n A2=_20845_
