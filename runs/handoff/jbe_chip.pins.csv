pad,cell,side,order,x_um,y_um,direction,net,function,drive_ma,max_load_pf,input_pf
u_pad_core_clk,sg13g2_IOPadIn,west,1,105.000,369.000,input,"core_clk","core clock",,,0.220657
u_pad_vdd_west0,sg13g2_IOPadVdd,west,2,105.000,458.000,supply,"VDD","core power",,,
u_pad_vss_west0,sg13g2_IOPadVss,west,3,105.000,547.000,supply,"VSS","core ground",,,
u_pad_pix_page_start,sg13g2_IOPadIn,west,4,105.000,636.000,input,"pix_page_start","pixel input; scan in, chain 0",,,0.220657
u_pad_pix_row_start,sg13g2_IOPadIn,west,5,105.000,725.000,input,"pix_row_start","pixel input; scan in, chain 1",,,0.220657
u_pad_pix_valid,sg13g2_IOPadIn,west,6,105.000,814.000,input,"pix_valid","pixel input; scan in, chain 2",,,0.220657
u_pad_pix_data_0,sg13g2_IOPadIn,west,7,105.000,903.000,input,"pix_data[0]","pixel input; scan in, chain 3",,,0.220657
u_pad_pix_data_1,sg13g2_IOPadIn,west,8,105.000,992.000,input,"pix_data[1]","pixel input; scan in, chain 4",,,0.220657
u_pad_iovdd_west,sg13g2_IOPadIOVdd,west,9,105.000,1081.000,supply,"IOVDD","I/O power",,,
u_pad_iovss_west,sg13g2_IOPadIOVss,west,10,105.000,1170.000,supply,"IOVSS","I/O ground",,,
u_pad_pix_clk,sg13g2_IOPadIn,west,11,105.000,1259.000,input,"pix_clk","pixel input clock",,,0.220657
u_pad_pix_data_2,sg13g2_IOPadIn,west,12,105.000,1348.000,input,"pix_data[2]","pixel input; scan in, chain 5",,,0.220657
u_pad_pix_data_3,sg13g2_IOPadIn,west,13,105.000,1437.000,input,"pix_data[3]","pixel input; scan in, chain 6",,,0.220657
u_pad_pix_ready,sg13g2_IOPadOut16mA,west,14,105.000,1526.000,output,"pix_ready","pixel input",16,4.21305,
u_pad_vdd_west1,sg13g2_IOPadVdd,west,15,105.000,1615.000,supply,"VDD","core power",,,
u_pad_vss_west1,sg13g2_IOPadVss,west,16,105.000,1704.000,supply,"VSS","core ground",,,
u_pad_rst_n,sg13g2_IOPadIn,north,1,396.000,1975.000,input,"rst_n","control",,,0.220657
u_pad_test_mode,sg13g2_IOPadIn,north,2,512.000,1975.000,input,"test_mode","control",,,0.220657
u_pad_scan_en,sg13g2_IOPadIn,north,3,628.000,1975.000,input,"scan_en","control",,,0.220657
u_pad_vdd_north0,sg13g2_IOPadVdd,north,4,744.000,1975.000,supply,"VDD","core power",,,
u_pad_vss_north0,sg13g2_IOPadVss,north,5,860.000,1975.000,supply,"VSS","core ground",,,
u_pad_spi_sclk,sg13g2_IOPadIn,north,6,976.000,1975.000,input,"spi_sclk","SPI clock",,,0.220657
u_pad_spi_csn,sg13g2_IOPadIn,north,7,1092.000,1975.000,input,"spi_csn","SPI",,,0.220657
u_pad_iovdd_north,sg13g2_IOPadIOVdd,north,8,1208.000,1975.000,supply,"IOVDD","I/O power",,,
u_pad_iovss_north,sg13g2_IOPadIOVss,north,9,1324.000,1975.000,supply,"IOVSS","I/O ground",,,
u_pad_spi_mosi,sg13g2_IOPadIn,north,10,1440.000,1975.000,input,"spi_mosi","SPI; scan in, chain 7",,,0.220657
u_pad_spi_miso,sg13g2_IOPadOut4mA,north,11,1556.000,1975.000,output,"spi_miso","SPI",4,1.11146,
u_pad_irq,sg13g2_IOPadOut4mA,north,12,1672.000,1975.000,output,"irq","control",4,1.11146,
u_pad_bo_stall,sg13g2_IOPadIn,east,1,1975.000,364.000,input,"bo_stall","byte output",,,0.220657
u_pad_bo_valid,sg13g2_IOPadOut16mA,east,2,1975.000,448.000,output,"bo_valid","byte output",16,4.21305,
u_pad_bo_lane,sg13g2_IOPadOut16mA,east,3,1975.000,532.000,output,"bo_lane","byte output",16,4.21305,
u_pad_bo_eos,sg13g2_IOPadOut16mA,east,4,1975.000,616.000,output,"bo_eos","byte output",16,4.21305,
u_pad_bo_data_0,sg13g2_IOPadOut16mA,east,5,1975.000,700.000,output,"bo_data[0]","byte output; scan out, chain 0",16,4.21305,
u_pad_bo_data_1,sg13g2_IOPadOut16mA,east,6,1975.000,784.000,output,"bo_data[1]","byte output; scan out, chain 1",16,4.21305,
u_pad_bo_data_2,sg13g2_IOPadOut16mA,east,7,1975.000,868.000,output,"bo_data[2]","byte output; scan out, chain 2",16,4.21305,
u_pad_vdd_east0,sg13g2_IOPadVdd,east,8,1975.000,952.000,supply,"VDD","core power",,,
u_pad_vss_east0,sg13g2_IOPadVss,east,9,1975.000,1036.000,supply,"VSS","core ground",,,
u_pad_bo_clk,sg13g2_IOPadOut16mA,east,10,1975.000,1120.000,output,"bo_clk","byte output clock",16,4.21305,
u_pad_bo_data_3,sg13g2_IOPadOut16mA,east,11,1975.000,1204.000,output,"bo_data[3]","byte output; scan out, chain 3",16,4.21305,
u_pad_bo_data_4,sg13g2_IOPadOut16mA,east,12,1975.000,1288.000,output,"bo_data[4]","byte output; scan out, chain 4",16,4.21305,
u_pad_iovdd_east,sg13g2_IOPadIOVdd,east,13,1975.000,1372.000,supply,"IOVDD","I/O power",,,
u_pad_iovss_east,sg13g2_IOPadIOVss,east,14,1975.000,1456.000,supply,"IOVSS","I/O ground",,,
u_pad_bo_data_5,sg13g2_IOPadOut16mA,east,15,1975.000,1540.000,output,"bo_data[5]","byte output; scan out, chain 6",16,4.21305,
u_pad_bo_data_6,sg13g2_IOPadOut16mA,east,16,1975.000,1624.000,output,"bo_data[6]","byte output; scan out, chain 7",16,4.21305,
u_pad_bo_data_7,sg13g2_IOPadOut16mA,east,17,1975.000,1708.000,output,"bo_data[7]","byte output; scan out, chain 5",16,4.21305,
u_pad_vdd_south0,sg13g2_IOPadVdd,south,1,497.000,105.000,supply,"VDD","core power",,,
u_pad_vss_south0,sg13g2_IOPadVss,south,2,714.000,105.000,supply,"VSS","core ground",,,
u_pad_iovdd_south,sg13g2_IOPadIOVdd,south,3,931.000,105.000,supply,"IOVDD","I/O power",,,
u_pad_iovss_south,sg13g2_IOPadIOVss,south,4,1148.000,105.000,supply,"IOVSS","I/O ground",,,
u_pad_vdd_south1,sg13g2_IOPadVdd,south,5,1365.000,105.000,supply,"VDD","core power",,,
u_pad_vss_south1,sg13g2_IOPadVss,south,6,1582.000,105.000,supply,"VSS","core ground",,,
