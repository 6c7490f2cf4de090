# run rel13: make margins on release 1.2's final database (build/jbe_chip_eco/final.odb), written by checks/margins.py --write --drop-new-paths; the paths through the ECO's cells are left out
mode,corner,check,group,slack,startpoint,endpoint
func,slow,setup,asynchronous,2.070,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane_feed.page_last_row[7]_reg/RESET_B
func,slow,setup,bo_clk,4.645,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,slow,setup,byte_clk,1.248,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
func,slow,setup,core_clk,0.454,u_core.u_lane1.u_coder.u_code.count[0]_reg/Q,_37690_/D
func,slow,setup,path delay,1.018,u_core.u_regs.irq_reg/Q,irq
func,slow,setup,pix_clk,0.202,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,slow,setup,spi_sclk,14.558,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,slow,hold,asynchronous,0.698,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,_43179_/RESET_B
func,slow,hold,bo_clk,0.832,u_core.u_byte_out.bo_eos_reg/Q,bo_eos
func,slow,hold,byte_clk,0.361,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/Q,u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/SCD
func,slow,hold,core_clk,0.257,u_core.u_lane1.u_row_store.page_height[9]_reg/Q,u_core.u_lane0.u_row_store.page_height[15]_reg/SCD
func,slow,hold,path delay,none,,
func,slow,hold,pix_clk,0.398,u_core.u_async_fifo.entries[0][2]_reg/Q,scan_lockup_7_1/D
func,slow,hold,spi_sclk,0.351,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
func,typ,setup,asynchronous,4.045,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane_feed.page_last_row[7]_reg/RESET_B
func,typ,setup,bo_clk,5.906,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,typ,setup,byte_clk,2.120,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
func,typ,setup,core_clk,2.996,u_core.u_lane1.u_coder.u_code.count[0]_reg/Q,_37690_/D
func,typ,setup,path delay,1.950,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[551]_reg/SCD
func,typ,setup,pix_clk,2.021,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,typ,setup,spi_sclk,17.359,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,typ,hold,asynchronous,0.405,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,_43179_/RESET_B
func,typ,hold,bo_clk,0.341,u_core.u_byte_out.bo_eos_reg/Q,bo_eos
func,typ,hold,byte_clk,0.202,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/Q,u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/SCD
func,typ,hold,core_clk,0.155,u_core.u_lane0.u_bist.element[0]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[3].u_buffer.u_macro/A_BIST_DIN[6]
func,typ,hold,path delay,none,,
func,typ,hold,pix_clk,0.224,u_core.u_pix_in.captured_data[3]_reg/Q,u_core.u_async_fifo.entries[7][3]_reg/D
func,typ,hold,spi_sclk,0.193,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
func,fast,setup,asynchronous,5.173,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane_feed.page_last_row[7]_reg/RESET_B
func,fast,setup,bo_clk,6.615,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
func,fast,setup,byte_clk,2.648,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
func,fast,setup,core_clk,3.361,u_core.u_lane1.u_coder.u_bytes.write_index[2]_reg/Q,scan_lockup_1_0/D
func,fast,setup,path delay,2.269,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[551]_reg/SCD
func,fast,setup,pix_clk,2.865,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
func,fast,setup,spi_sclk,18.783,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
func,fast,hold,asynchronous,0.249,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,_43179_/RESET_B
func,fast,hold,bo_clk,0.114,u_core.u_byte_out.bo_eos_reg/Q,bo_eos
func,fast,hold,byte_clk,0.108,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/Q,u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/SCD
func,fast,hold,core_clk,0.067,u_core.u_lane1.u_ctx_former.g_stream[1].address[6]_reg/Q,u_core.u_lane1.u_row_store.g_buffer[1].u_buffer.u_macro/A_ADDR[6]
func,fast,hold,path delay,none,,
func,fast,hold,pix_clk,0.128,u_core.u_pix_in.captured_data[3]_reg/Q,u_core.u_async_fifo.entries[7][3]_reg/D
func,fast,hold,spi_sclk,0.098,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
shift,slow,setup,core_clk,17.087,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
shift,slow,setup,path delay,0.909,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
shift,slow,setup,pix_clk,17.897,scan_lockup_7_0/Q,u_core.u_reset_ctrl.pix_path_rst_q_reg/SCD
shift,slow,setup,spi_sclk,19.728,u_core.u_spi_slave.wr_data[10]_reg/Q,scan_lockup_7_0/D
shift,slow,hold,core_clk,0.257,u_core.u_lane1.u_row_store.page_height[9]_reg/Q,u_core.u_lane0.u_row_store.page_height[15]_reg/SCD
shift,slow,hold,path delay,none,,
shift,slow,hold,pix_clk,0.398,u_core.u_async_fifo.entries[0][2]_reg/Q,scan_lockup_7_1/D
shift,slow,hold,spi_sclk,0.351,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
shift,typ,setup,core_clk,18.150,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
shift,typ,setup,path delay,3.398,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
shift,typ,setup,pix_clk,18.629,scan_lockup_7_0/Q,u_core.u_reset_ctrl.pix_path_rst_q_reg/SCD
shift,typ,setup,spi_sclk,19.776,u_core.u_spi_slave.wr_data[10]_reg/Q,scan_lockup_7_0/D
shift,typ,hold,core_clk,0.160,u_core.u_lane1.u_row_store.page_height[9]_reg/Q,u_core.u_lane0.u_row_store.page_height[15]_reg/SCD
shift,typ,hold,path delay,none,,
shift,typ,hold,pix_clk,0.224,u_core.u_pix_in.captured_data[3]_reg/Q,u_core.u_async_fifo.entries[7][3]_reg/D
shift,typ,hold,spi_sclk,0.193,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
shift,fast,setup,core_clk,18.788,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
shift,fast,setup,path delay,4.637,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
shift,fast,setup,pix_clk,19.059,scan_lockup_7_0/Q,u_core.u_reset_ctrl.pix_path_rst_q_reg/SCD
shift,fast,setup,spi_sclk,19.778,u_core.u_spi_slave.wr_data[10]_reg/Q,scan_lockup_7_0/D
shift,fast,hold,core_clk,0.085,u_core.u_lane_feed.feed_row_first_reg/Q,u_core.u_lane_feed.next_last_column[0]_reg/SCD
shift,fast,hold,path delay,none,,
shift,fast,hold,pix_clk,0.128,u_core.u_pix_in.captured_data[3]_reg/Q,u_core.u_async_fifo.entries[7][3]_reg/D
shift,fast,hold,spi_sclk,0.098,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
bist,slow,setup,asynchronous,2.070,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane_feed.page_last_row[7]_reg/RESET_B
bist,slow,setup,bo_clk,4.645,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,slow,setup,byte_clk,1.248,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
bist,slow,setup,core_clk,0.454,u_core.u_lane1.u_coder.u_code.count[0]_reg/Q,_37690_/D
bist,slow,setup,path delay,1.018,u_core.u_regs.irq_reg/Q,irq
bist,slow,setup,pix_clk,0.202,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,slow,setup,spi_sclk,14.558,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,slow,hold,asynchronous,0.698,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,_43179_/RESET_B
bist,slow,hold,bo_clk,0.832,u_core.u_byte_out.bo_eos_reg/Q,bo_eos
bist,slow,hold,byte_clk,0.361,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/Q,u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/SCD
bist,slow,hold,core_clk,0.257,u_core.u_lane1.u_row_store.page_height[9]_reg/Q,u_core.u_lane0.u_row_store.page_height[15]_reg/SCD
bist,slow,hold,path delay,none,,
bist,slow,hold,pix_clk,0.398,u_core.u_async_fifo.entries[0][2]_reg/Q,scan_lockup_7_1/D
bist,slow,hold,spi_sclk,0.351,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
bist,typ,setup,asynchronous,4.045,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane_feed.page_last_row[7]_reg/RESET_B
bist,typ,setup,bo_clk,5.906,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,typ,setup,byte_clk,2.120,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
bist,typ,setup,core_clk,2.996,u_core.u_lane1.u_coder.u_code.count[0]_reg/Q,_37690_/D
bist,typ,setup,path delay,1.950,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[551]_reg/SCD
bist,typ,setup,pix_clk,2.021,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,typ,setup,spi_sclk,17.359,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,typ,hold,asynchronous,0.405,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,_43179_/RESET_B
bist,typ,hold,bo_clk,0.341,u_core.u_byte_out.bo_eos_reg/Q,bo_eos
bist,typ,hold,byte_clk,0.202,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/Q,u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/SCD
bist,typ,hold,core_clk,0.155,u_core.u_lane0.u_bist.element[0]_reg/Q,u_core.u_lane0.u_row_store.g_buffer[3].u_buffer.u_macro/A_BIST_DIN[6]
bist,typ,hold,path delay,none,,
bist,typ,hold,pix_clk,0.224,u_core.u_pix_in.captured_data[3]_reg/Q,u_core.u_async_fifo.entries[7][3]_reg/D
bist,typ,hold,spi_sclk,0.193,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
bist,fast,setup,asynchronous,5.173,u_core.u_reset_ctrl.path_rst_core_reg/Q,u_core.u_lane_feed.page_last_row[7]_reg/RESET_B
bist,fast,setup,bo_clk,6.615,u_core.u_byte_out.bo_data[6]_reg/Q,bo_data[6]
bist,fast,setup,byte_clk,2.648,scan_lockup_1_0/Q,u_core.u_lane0.u_coder.u_bytes.write_index_seen[5]_reg/SCD
bist,fast,setup,core_clk,3.361,u_core.u_lane1.u_coder.u_bytes.write_index[2]_reg/Q,scan_lockup_1_0/D
bist,fast,setup,path delay,2.269,pix_row_start,u_core.u_lane0.u_coder.u_bytes.entries[551]_reg/SCD
bist,fast,setup,pix_clk,2.865,u_core.u_pix_in.pix_ready_reg/Q,pix_ready
bist,fast,setup,spi_sclk,18.783,u_core.u_spi_slave.spi_miso_reg/Q,spi_miso
bist,fast,hold,asynchronous,0.249,u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q,_43179_/RESET_B
bist,fast,hold,bo_clk,0.114,u_core.u_byte_out.bo_eos_reg/Q,bo_eos
bist,fast,hold,byte_clk,0.108,u_core.u_lane0.u_coder.u_bytes.write_index_seen[2]_reg/Q,u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/SCD
bist,fast,hold,core_clk,0.067,u_core.u_lane1.u_ctx_former.g_stream[1].address[6]_reg/Q,u_core.u_lane1.u_row_store.g_buffer[1].u_buffer.u_macro/A_ADDR[6]
bist,fast,hold,path delay,none,,
bist,fast,hold,pix_clk,0.128,u_core.u_pix_in.captured_data[3]_reg/Q,u_core.u_async_fifo.entries[7][3]_reg/D
bist,fast,hold,spi_sclk,0.098,u_core.u_spi_slave.shift_in[5]_reg/Q,u_core.u_spi_slave.rd_address[6]_reg/D
