# Drivers that release 2.1 touched, slow corner: 2.0.1's final database (rel15's build) and 2.1's
# (run r21a), written by eco/driver_table.tcl (make v21-drivers) and joined by driver
driver,cell,fanout_2.0.1,fanout_2.1,load_pf_2.0.1,load_pf_2.1,slew_ns_2.0.1,slew_ns_2.1
_42821_/Y,sg13g2_nor3_1,2,3,0.0111,0.0479,0.267,0.956
_42834_/Y,sg13g2_inv_1,2,3,0.0082,0.0567,0.081,0.361
_43059_/Y,sg13g2_nor3_1,2,3,0.0100,0.0248,0.245,0.520
_43063_/Y,sg13g2_inv_1,3,4,0.0114,0.0572,0.105,0.413
_43070_/Y,sg13g2_inv_1,4,5,0.0279,0.0655,0.191,0.428
macro_cross16025_cell/X,sg13g2_buf_2,4,6,0.0722,0.0954,0.238,0.310
place12384/X,sg13g2_buf_1,1,1,0.0740,0.0326,0.470,0.214
scan_en_buf_3_116014/X,sg13g2_buf_8,2,4,0.0817,0.1427,0.086,0.133
_43206_/Y,sg13g2_o21ai_1,7,1,0.0887,0.0089,1.349,0.244
_30686_/Y,sg13g2_nand2_2,3,4,0.0373,0.0483,0.222,0.258
_25624_/Y,sg13g2_nand3_1,1,2,0.0648,0.0615,0.890,0.844
u_core.u_lane0.u_coder.mode[1]_reg/Q,sg13g2_sdfrbpq_1,7,8,0.0376,0.0511,0.251,0.334
_40984_/Y,sg13g2_nand2_2,3,4,0.0163,0.0296,0.121,0.185
u_core.u_lane1.u_row_store.page_width[12]_reg/Q,sg13g2_sdfrbpq_1,2,2,0.0195,0.0182,0.148,0.140
_35927_/Y,sg13g2_nand3_1,1,2,0.0443,0.0706,0.615,0.962
u_core.u_lane1.u_coder.mode[1]_reg/Q,sg13g2_sdfrbpq_1,7,8,0.0496,0.0601,0.324,0.388
u_core.u_regs.read_address[0]_reg/Q,sg13g2_sdfrbpq_1,5,6,0.0266,0.1009,0.185,0.642
u_core.u_regs.read_address[2]_reg/Q,sg13g2_sdfrbpq_1,3,4,0.0111,0.0958,0.098,0.611
u_core.u_regs.read_address[3]_reg/Q,sg13g2_sdfrbpq_1,3,4,0.0214,0.1020,0.160,0.648
_42939_/Y,sg13g2_nand3_1,1,1,0.0076,0.0587,0.157,0.813
u_core.u_regs.write_address[0]_reg/Q,sg13g2_sdfrbpq_1,5,6,0.0284,0.0807,0.196,0.516
u_core.u_regs.write_address[1]_reg/Q,sg13g2_sdfrbpq_1,4,6,0.0207,0.0714,0.156,0.459
u_core.u_regs.write_address[2]_reg/Q,sg13g2_sdfrbpq_1,3,4,0.0117,0.0280,0.101,0.194
u_core.u_regs.write_address[3]_reg/Q,sg13g2_sdfrbpq_1,3,4,0.0147,0.0242,0.119,0.170
u_core.u_regs.write_data[0]_reg/Q,sg13g2_sdfrbpq_1,4,5,0.0225,0.0530,0.166,0.345
u_core.u_regs.write_now_reg/Q,sg13g2_sdfrbpq_1,4,5,0.0201,0.0316,0.152,0.215
spare_20_32_buf0/X,sg13g2_buf_4,,7,,0.0776,,0.148
spare_20_26_buf0/X,sg13g2_buf_4,,1,,0.0786,,0.157
