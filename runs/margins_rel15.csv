# run rel15: make v2-margins on release 2.0.1's final database (build/jbe_chip_v2/final.odb), written by checks/margins.py /var/cache/jbe/rel15/build/jbe_chip_v2/reports/margins --write runs/margins_rel15.csv from that run's tables
mode,corner,check,group,slack,startpoint,endpoint
func,slow,setup,asynchronous,0.958,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane1.u_row_store.page_width[8]_reg/RESET_B
func,slow,setup,bo_clk,5.147,u_core.u_byte_out.bo_data[5]_reg/Q,bo_data[5]
func,slow,setup,byte_clk,1.999,bo_stall,_26329_/GATE
func,slow,setup,core_clk,0.429,u_core.u_lane0.u_coder.u_code.count[0]_reg/Q,_27427_/D
func,slow,setup,path delay,0.984,u_core.u_regs.irq_reg/Q,irq
func,slow,setup,pix_clk,0.193,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,slow,setup,spi_sclk,14.519,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,slow,hold,asynchronous,0.641,spi_csn,u_core.u_spi_slave.shift_in[1]_reg/RESET_B
func,slow,hold,bo_clk,0.779,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,slow,hold,byte_clk,0.379,u_core.u_reset_ctrl.byte_rst_q_reg/Q,scan_lockup_5_1/D
func,slow,hold,core_clk,0.272,u_core.u_lane1.u_coder.u_interval.word[7]_reg/Q,u_core.u_lane1.u_coder.u_state.u_macro/B_DIN[7]
func,slow,hold,path delay,none,,
func,slow,hold,pix_clk,0.397,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
func,slow,hold,spi_sclk,0.354,u_core.u_spi_slave.shift_in[6]_reg/Q,u_core.u_spi_slave.read_frame_reg/D
func,typ,setup,asynchronous,3.433,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane1.u_row_store.page_width[8]_reg/RESET_B
func,typ,setup,bo_clk,6.215,u_core.u_byte_out.bo_data[5]_reg/Q,bo_data[5]
func,typ,setup,byte_clk,2.843,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.read_index[5]_reg/SCD
func,typ,setup,core_clk,3.003,u_core.u_lane0.u_coder.u_code.count[0]_reg/Q,_27427_/D
func,typ,setup,path delay,1.930,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[358]_reg/SCD
func,typ,setup,pix_clk,2.014,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,typ,setup,spi_sclk,17.334,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,typ,hold,asynchronous,0.361,spi_csn,u_core.u_spi_slave.shift_in[1]_reg/RESET_B
func,typ,hold,bo_clk,0.286,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,typ,hold,byte_clk,0.216,u_core.u_reset_ctrl.byte_rst_q_reg/Q,scan_lockup_5_1/D
func,typ,hold,core_clk,0.167,u_core.u_lane0.u_ctx_former.start_y[8]_reg/Q,u_core.u_lane0.u_ctx_former.g_stream[0].pixels[8]_reg/SCD
func,typ,hold,path delay,none,,
func,typ,hold,pix_clk,0.215,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
func,typ,hold,spi_sclk,0.188,spi_mosi,u_core.u_spi_slave.wr_data[0]_reg/D
func,fast,setup,asynchronous,4.848,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane1.u_row_store.page_width[8]_reg/RESET_B
func,fast,setup,bo_clk,6.802,u_core.u_byte_out.bo_data[5]_reg/Q,bo_data[5]
func,fast,setup,byte_clk,3.030,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.read_index[5]_reg/SCD
func,fast,setup,core_clk,3.451,u_core.u_lane0.u_coder.u_bytes.write_lap_reg/Q,scan_lockup_0_0/D
func,fast,setup,path delay,2.258,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[358]_reg/SCD
func,fast,setup,pix_clk,2.860,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,fast,setup,spi_sclk,18.764,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,fast,hold,asynchronous,0.188,spi_csn,u_core.u_spi_slave.shift_in[1]_reg/RESET_B
func,fast,hold,bo_clk,0.081,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,fast,hold,byte_clk,0.125,u_core.u_reset_ctrl.byte_rst_q_reg/Q,scan_lockup_5_1/D
func,fast,hold,core_clk,0.079,u_core.u_lane0.u_ctx_former.g_stream[2].address[0]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[0].u_buffer.u_macro/A_ADDR[0]
func,fast,hold,path delay,none,,
func,fast,hold,pix_clk,0.122,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
func,fast,hold,spi_sclk,0.094,spi_mosi,u_core.u_spi_slave.wr_data[0]_reg/D
shift,slow,setup,core_clk,17.714,scan_lockup_1_1/Q,u_core.u_lane1.u_bist.state_data[6]_reg/SCD
shift,slow,setup,path delay,0.630,rst_n,u_core.u_lane1.u_ctx_former.g_stream[2].address[0]_reg/RESET_B
shift,slow,setup,pix_clk,18.011,scan_lockup_7_0/Q,_43225_/SCD
shift,slow,setup,spi_sclk,19.729,u_core.u_spi_slave.wr_data[9]_reg/Q,scan_lockup_7_0/D
shift,slow,hold,core_clk,0.288,u_core.u_lane0.u_ctx_former.start_y[8]_reg/Q,u_core.u_lane0.u_ctx_former.g_stream[0].pixels[8]_reg/SCD
shift,slow,hold,path delay,none,,
shift,slow,hold,pix_clk,0.397,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
shift,slow,hold,spi_sclk,0.354,u_core.u_spi_slave.shift_in[6]_reg/Q,u_core.u_spi_slave.read_frame_reg/D
shift,typ,setup,core_clk,18.519,scan_lockup_1_1/Q,u_core.u_lane1.u_bist.state_data[6]_reg/SCD
shift,typ,setup,path delay,3.331,rst_n,u_core.u_lane1.u_ctx_former.g_stream[2].address[2]_reg/RESET_B
shift,typ,setup,pix_clk,18.694,scan_lockup_7_0/Q,_43225_/SCD
shift,typ,setup,spi_sclk,19.773,u_core.u_spi_slave.wr_data[9]_reg/Q,scan_lockup_7_0/D
shift,typ,hold,core_clk,0.167,u_core.u_lane0.u_ctx_former.start_y[8]_reg/Q,u_core.u_lane0.u_ctx_former.g_stream[0].pixels[8]_reg/SCD
shift,typ,hold,path delay,none,,
shift,typ,hold,pix_clk,0.215,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
shift,typ,hold,spi_sclk,0.196,u_core.u_spi_slave.shift_in[6]_reg/Q,u_core.u_spi_slave.read_frame_reg/D
shift,fast,setup,core_clk,18.978,scan_lockup_1_1/Q,u_core.u_lane1.u_bist.state_data[6]_reg/SCD
shift,fast,setup,path delay,4.614,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
shift,fast,setup,pix_clk,19.097,scan_lockup_7_0/Q,_43225_/SCD
shift,fast,setup,spi_sclk,19.773,u_core.u_spi_slave.wr_data[9]_reg/Q,scan_lockup_7_0/D
shift,fast,hold,core_clk,0.097,u_core.u_lane0.u_coder.u_bytes.entries[680]_reg/Q,u_core.u_lane0.u_coder.u_bytes.entries[718]_reg/SCD
shift,fast,hold,path delay,none,,
shift,fast,hold,pix_clk,0.122,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
shift,fast,hold,spi_sclk,0.103,u_core.u_spi_slave.shift_in[6]_reg/Q,u_core.u_spi_slave.read_frame_reg/D
bist,slow,setup,asynchronous,0.958,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane1.u_row_store.page_width[8]_reg/RESET_B
bist,slow,setup,bo_clk,5.147,u_core.u_byte_out.bo_data[5]_reg/Q,bo_data[5]
bist,slow,setup,byte_clk,1.999,bo_stall,_26329_/GATE
bist,slow,setup,core_clk,0.429,u_core.u_lane0.u_coder.u_code.count[0]_reg/Q,_27427_/D
bist,slow,setup,path delay,0.984,u_core.u_regs.irq_reg/Q,irq
bist,slow,setup,pix_clk,0.193,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,slow,setup,spi_sclk,14.519,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,slow,hold,asynchronous,0.641,spi_csn,u_core.u_spi_slave.shift_in[1]_reg/RESET_B
bist,slow,hold,bo_clk,0.779,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,slow,hold,byte_clk,0.379,u_core.u_reset_ctrl.byte_rst_q_reg/Q,scan_lockup_5_1/D
bist,slow,hold,core_clk,0.272,u_core.u_lane1.u_coder.u_interval.word[7]_reg/Q,u_core.u_lane1.u_coder.u_state.u_macro/B_DIN[7]
bist,slow,hold,path delay,none,,
bist,slow,hold,pix_clk,0.397,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
bist,slow,hold,spi_sclk,0.354,u_core.u_spi_slave.shift_in[6]_reg/Q,u_core.u_spi_slave.read_frame_reg/D
bist,typ,setup,asynchronous,3.433,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane1.u_row_store.page_width[8]_reg/RESET_B
bist,typ,setup,bo_clk,6.215,u_core.u_byte_out.bo_data[5]_reg/Q,bo_data[5]
bist,typ,setup,byte_clk,2.843,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.read_index[5]_reg/SCD
bist,typ,setup,core_clk,3.003,u_core.u_lane0.u_coder.u_code.count[0]_reg/Q,_27427_/D
bist,typ,setup,path delay,1.930,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[358]_reg/SCD
bist,typ,setup,pix_clk,2.014,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,typ,setup,spi_sclk,17.334,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,typ,hold,asynchronous,0.361,spi_csn,u_core.u_spi_slave.shift_in[1]_reg/RESET_B
bist,typ,hold,bo_clk,0.286,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,typ,hold,byte_clk,0.216,u_core.u_reset_ctrl.byte_rst_q_reg/Q,scan_lockup_5_1/D
bist,typ,hold,core_clk,0.167,u_core.u_lane0.u_ctx_former.start_y[8]_reg/Q,u_core.u_lane0.u_ctx_former.g_stream[0].pixels[8]_reg/SCD
bist,typ,hold,path delay,none,,
bist,typ,hold,pix_clk,0.215,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
bist,typ,hold,spi_sclk,0.188,spi_mosi,u_core.u_spi_slave.wr_data[0]_reg/D
bist,fast,setup,asynchronous,4.848,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane1.u_row_store.page_width[8]_reg/RESET_B
bist,fast,setup,bo_clk,6.802,u_core.u_byte_out.bo_data[5]_reg/Q,bo_data[5]
bist,fast,setup,byte_clk,3.030,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.read_index[5]_reg/SCD
bist,fast,setup,core_clk,3.451,u_core.u_lane0.u_coder.u_bytes.write_lap_reg/Q,scan_lockup_0_0/D
bist,fast,setup,path delay,2.258,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[358]_reg/SCD
bist,fast,setup,pix_clk,2.860,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,fast,setup,spi_sclk,18.764,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,fast,hold,asynchronous,0.188,spi_csn,u_core.u_spi_slave.shift_in[1]_reg/RESET_B
bist,fast,hold,bo_clk,0.081,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,fast,hold,byte_clk,0.125,u_core.u_reset_ctrl.byte_rst_q_reg/Q,scan_lockup_5_1/D
bist,fast,hold,core_clk,0.079,u_core.u_lane0.u_ctx_former.g_stream[2].address[0]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[0].u_buffer.u_macro/A_ADDR[0]
bist,fast,hold,path delay,none,,
bist,fast,hold,pix_clk,0.122,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
bist,fast,hold,spi_sclk,0.094,spi_mosi,u_core.u_spi_slave.wr_data[0]_reg/D
