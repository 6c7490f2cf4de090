# run rel14: make v2-margins on release 2.0's final database (build/jbe_chip_v2/final.odb), written by checks/margins.py --write from that run's tables
mode,corner,check,group,slack,startpoint,endpoint
func,slow,setup,asynchronous,1.858,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,u_core.u_clk_div2.divided_reg/RESET_B
func,slow,setup,bo_clk,4.696,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,slow,setup,byte_clk,1.902,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/SCD
func,slow,setup,core_clk,0.430,u_core.u_lane0.u_coder.u_code.count[0]_reg/Q,u_core.u_lane0.u_coder.u_code.count[1]_reg/D
func,slow,setup,path delay,0.989,u_core.u_regs.irq_reg/Q,irq
func,slow,setup,pix_clk,0.196,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,slow,setup,spi_sclk,14.560,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,slow,hold,asynchronous,0.461,spi_csn,u_core.u_spi_slave.shift_out[15]_reg/RESET_B
func,slow,hold,bo_clk,0.966,u_core.u_byte_out.bo_data[1]_reg/Q,bo_data[1]
func,slow,hold,byte_clk,0.350,u_core.u_lane1.u_coder.u_bytes.write_index_seen[5]_reg/Q,u_core.u_lane1.u_coder.u_bytes.read_index[5]_reg/SCD
func,slow,hold,core_clk,0.291,u_core.u_lane0.u_coder.u_interval.context_id[1]_reg/Q,u_core.u_lane0.u_coder.u_state.u_macro/B_DIN[14]
func,slow,hold,path delay,none,,
func,slow,hold,pix_clk,0.419,u_core.u_async_fifo.entries[5][3]_reg/Q,scan_lockup_7_1/D
func,slow,hold,spi_sclk,0.426,u_core.u_spi_slave.wr_address[3]_reg/Q,u_core.u_spi_slave.rd_address[0]_reg/SCD
func,typ,setup,asynchronous,3.933,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,u_core.u_clk_div2.divided_reg/RESET_B
func,typ,setup,bo_clk,5.956,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,typ,setup,byte_clk,2.498,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/SCD
func,typ,setup,core_clk,2.990,u_core.u_lane1.u_coder.u_code.count[0]_reg/Q,_37730_/D
func,typ,setup,path delay,1.947,pix_page_start,u_core.u_lane0.u_row_store.buffer_data[0][1]_reg/SCD
func,typ,setup,pix_clk,2.015,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,typ,setup,spi_sclk,17.359,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,typ,hold,asynchronous,0.264,spi_csn,u_core.u_spi_slave.shift_out[15]_reg/RESET_B
func,typ,hold,bo_clk,0.415,u_core.u_byte_out.bo_data[1]_reg/Q,bo_data[1]
func,typ,hold,byte_clk,0.195,u_core.u_lane1.u_coder.u_bytes.write_index_seen[5]_reg/Q,u_core.u_lane1.u_coder.u_bytes.read_index[5]_reg/SCD
func,typ,hold,core_clk,0.151,u_core.u_lane0.u_bist.row_addr[5]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[1].u_buffer.u_macro/A_BIST_ADDR[5]
func,typ,hold,path delay,none,,
func,typ,hold,pix_clk,0.234,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
func,typ,hold,spi_sclk,0.237,spi_mosi,u_core.u_spi_slave.rd_address[0]_reg/D
func,fast,setup,asynchronous,5.108,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,u_core.u_clk_div2.divided_reg/RESET_B
func,fast,setup,bo_clk,6.661,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,fast,setup,byte_clk,2.840,scan_lockup_3_0/Q,u_core.u_lane1.u_coder.u_bytes.write_lap_seen_reg/SCD
func,fast,setup,core_clk,3.439,u_core.u_lane1.u_coder.s5_byte1[0]_reg/Q,scan_lockup_3_0/D
func,fast,setup,path delay,2.268,pix_page_start,u_core.u_lane0.u_row_store.buffer_data[0][1]_reg/SCD
func,fast,setup,pix_clk,2.858,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,fast,setup,spi_sclk,18.781,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,fast,hold,asynchronous,0.137,spi_csn,u_core.u_spi_slave.shift_out[15]_reg/RESET_B
func,fast,hold,bo_clk,0.149,u_core.u_byte_out.bo_data[1]_reg/Q,bo_data[1]
func,fast,hold,byte_clk,0.105,u_core.u_lane1.u_coder.u_bytes.write_index_seen[5]_reg/Q,u_core.u_lane1.u_coder.u_bytes.read_index[5]_reg/SCD
func,fast,hold,core_clk,0.052,u_core.u_lane0.u_bist.row_addr[5]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[1].u_buffer.u_macro/A_BIST_ADDR[5]
func,fast,hold,path delay,none,,
func,fast,hold,pix_clk,0.133,u_core.u_pix_in.captured_row_start_reg/Q,u_core.u_async_fifo.entries[7][4]_reg/D
func,fast,hold,spi_sclk,0.122,spi_mosi,u_core.u_spi_slave.rd_address[0]_reg/D
shift,slow,setup,core_clk,17.756,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/SCD
shift,slow,setup,path delay,0.899,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
shift,slow,setup,pix_clk,18.166,scan_lockup_7_0/Q,u_core.u_reset_ctrl.pix_path_rst_q_reg/SCD
shift,slow,setup,spi_sclk,19.716,u_core.u_spi_slave.edge_count[3]_reg/Q,scan_lockup_7_0/D
shift,slow,hold,core_clk,0.312,u_core.u_lane0.u_ctx_former.start_y1[2]_reg/Q,u_core.u_lane0.u_ctx_former.g_stream[2].pixels[2]_reg/D
shift,slow,hold,path delay,none,,
shift,slow,hold,pix_clk,0.419,u_core.u_async_fifo.entries[5][3]_reg/Q,scan_lockup_7_1/D
shift,slow,hold,spi_sclk,0.426,u_core.u_spi_slave.wr_address[3]_reg/Q,u_core.u_spi_slave.rd_address[0]_reg/SCD
shift,typ,setup,core_clk,18.536,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/SCD
shift,typ,setup,path delay,3.391,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
shift,typ,setup,pix_clk,18.802,scan_lockup_7_0/Q,u_core.u_reset_ctrl.pix_path_rst_q_reg/SCD
shift,typ,setup,spi_sclk,19.760,u_core.u_spi_slave.edge_count[3]_reg/Q,scan_lockup_7_0/D
shift,typ,hold,core_clk,0.156,u_core.u_lane0.u_ctx_former.start_y1[2]_reg/Q,u_core.u_lane0.u_ctx_former.g_stream[2].pixels[2]_reg/D
shift,typ,hold,path delay,none,,
shift,typ,hold,pix_clk,0.234,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
shift,typ,hold,spi_sclk,0.248,u_core.u_spi_slave.wr_address[3]_reg/Q,u_core.u_spi_slave.rd_address[0]_reg/SCD
shift,fast,setup,core_clk,18.984,scan_lockup_3_0/Q,u_core.u_lane1.u_coder.u_bytes.write_lap_seen_reg/SCD
shift,fast,setup,path delay,4.632,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
shift,fast,setup,pix_clk,19.176,scan_lockup_7_0/Q,u_core.u_reset_ctrl.pix_path_rst_q_reg/SCD
shift,fast,setup,spi_sclk,19.763,u_core.u_spi_slave.edge_count[3]_reg/Q,scan_lockup_7_0/D
shift,fast,hold,core_clk,0.083,u_core.u_lane0.u_ctx_former.start_y1[2]_reg/Q,u_core.u_lane0.u_ctx_former.g_stream[2].pixels[2]_reg/D
shift,fast,hold,path delay,none,,
shift,fast,hold,pix_clk,0.133,u_core.u_pix_in.captured_row_start_reg/Q,u_core.u_async_fifo.entries[7][4]_reg/D
shift,fast,hold,spi_sclk,0.145,u_core.u_spi_slave.address[6]_reg/Q,u_core.u_spi_slave.wr_address[0]_reg/SCD
bist,slow,setup,asynchronous,1.858,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,u_core.u_clk_div2.divided_reg/RESET_B
bist,slow,setup,bo_clk,4.696,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,slow,setup,byte_clk,1.902,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/SCD
bist,slow,setup,core_clk,0.430,u_core.u_lane0.u_coder.u_code.count[0]_reg/Q,u_core.u_lane0.u_coder.u_code.count[1]_reg/D
bist,slow,setup,path delay,0.989,u_core.u_regs.irq_reg/Q,irq
bist,slow,setup,pix_clk,0.196,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,slow,setup,spi_sclk,14.560,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,slow,hold,asynchronous,0.461,spi_csn,u_core.u_spi_slave.shift_out[15]_reg/RESET_B
bist,slow,hold,bo_clk,0.966,u_core.u_byte_out.bo_data[1]_reg/Q,bo_data[1]
bist,slow,hold,byte_clk,0.350,u_core.u_lane1.u_coder.u_bytes.write_index_seen[5]_reg/Q,u_core.u_lane1.u_coder.u_bytes.read_index[5]_reg/SCD
bist,slow,hold,core_clk,0.291,u_core.u_lane0.u_coder.u_interval.context_id[1]_reg/Q,u_core.u_lane0.u_coder.u_state.u_macro/B_DIN[14]
bist,slow,hold,path delay,none,,
bist,slow,hold,pix_clk,0.419,u_core.u_async_fifo.entries[5][3]_reg/Q,scan_lockup_7_1/D
bist,slow,hold,spi_sclk,0.426,u_core.u_spi_slave.wr_address[3]_reg/Q,u_core.u_spi_slave.rd_address[0]_reg/SCD
bist,typ,setup,asynchronous,3.933,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,u_core.u_clk_div2.divided_reg/RESET_B
bist,typ,setup,bo_clk,5.956,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,typ,setup,byte_clk,2.498,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/SCD
bist,typ,setup,core_clk,2.990,u_core.u_lane1.u_coder.u_code.count[0]_reg/Q,_37730_/D
bist,typ,setup,path delay,1.947,pix_page_start,u_core.u_lane0.u_row_store.buffer_data[0][1]_reg/SCD
bist,typ,setup,pix_clk,2.015,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,typ,setup,spi_sclk,17.359,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,typ,hold,asynchronous,0.264,spi_csn,u_core.u_spi_slave.shift_out[15]_reg/RESET_B
bist,typ,hold,bo_clk,0.415,u_core.u_byte_out.bo_data[1]_reg/Q,bo_data[1]
bist,typ,hold,byte_clk,0.195,u_core.u_lane1.u_coder.u_bytes.write_index_seen[5]_reg/Q,u_core.u_lane1.u_coder.u_bytes.read_index[5]_reg/SCD
bist,typ,hold,core_clk,0.151,u_core.u_lane0.u_bist.row_addr[5]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[1].u_buffer.u_macro/A_BIST_ADDR[5]
bist,typ,hold,path delay,none,,
bist,typ,hold,pix_clk,0.234,u_core.u_pix_in.captured_data[2]_reg/Q,u_core.u_async_fifo.entries[7][2]_reg/D
bist,typ,hold,spi_sclk,0.237,spi_mosi,u_core.u_spi_slave.rd_address[0]_reg/D
bist,fast,setup,asynchronous,5.108,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,u_core.u_clk_div2.divided_reg/RESET_B
bist,fast,setup,bo_clk,6.661,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,fast,setup,byte_clk,2.840,scan_lockup_3_0/Q,u_core.u_lane1.u_coder.u_bytes.write_lap_seen_reg/SCD
bist,fast,setup,core_clk,3.439,u_core.u_lane1.u_coder.s5_byte1[0]_reg/Q,scan_lockup_3_0/D
bist,fast,setup,path delay,2.268,pix_page_start,u_core.u_lane0.u_row_store.buffer_data[0][1]_reg/SCD
bist,fast,setup,pix_clk,2.858,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,fast,setup,spi_sclk,18.781,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,fast,hold,asynchronous,0.137,spi_csn,u_core.u_spi_slave.shift_out[15]_reg/RESET_B
bist,fast,hold,bo_clk,0.149,u_core.u_byte_out.bo_data[1]_reg/Q,bo_data[1]
bist,fast,hold,byte_clk,0.105,u_core.u_lane1.u_coder.u_bytes.write_index_seen[5]_reg/Q,u_core.u_lane1.u_coder.u_bytes.read_index[5]_reg/SCD
bist,fast,hold,core_clk,0.052,u_core.u_lane0.u_bist.row_addr[5]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[1].u_buffer.u_macro/A_BIST_ADDR[5]
bist,fast,hold,path delay,none,,
bist,fast,hold,pix_clk,0.133,u_core.u_pix_in.captured_row_start_reg/Q,u_core.u_async_fifo.entries[7][4]_reg/D
bist,fast,hold,spi_sclk,0.122,spi_mosi,u_core.u_spi_slave.rd_address[0]_reg/D
