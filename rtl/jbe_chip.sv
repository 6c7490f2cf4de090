// ----------------------------------------------------------------
//  jbe_chip.sv    Lingen-JBE chip with its pad ring
// ----------------------------------------------------------------

module jbe_chip (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire       irq,

    // SPI
    input  wire       spi_sclk,
    input  wire       spi_csn,
    input  wire       spi_mosi,
    output wire       spi_miso,

    // Pixel input
    input  wire       pix_clk,
    input  wire [3:0] pix_data,
    input  wire       pix_valid,
    input  wire       pix_row_start,
    input  wire       pix_page_start,
    output wire       pix_ready,

    // Byte output
    output wire       bo_clk,
    output wire [7:0] bo_data,
    output wire       bo_lane,
    output wire       bo_valid,
    output wire       bo_eos,
    input  wire       bo_stall
);

    // ------------------------------------------------------------
    //  Core side nets
    // ------------------------------------------------------------

    logic       core_clk_core;
    logic       rst_n_core;
    logic       test_mode_core;
    logic       scan_en_core;
    logic       irq_core;
    logic       spi_sclk_core;
    logic       spi_csn_core;
    logic       spi_mosi_core;
    logic       spi_miso_core;
    logic       pix_clk_core;
    logic [3:0] pix_data_core;
    logic       pix_valid_core;
    logic       pix_row_start_core;
    logic       pix_page_start_core;
    logic       pix_ready_core;
    logic       bo_clk_core;
    logic [7:0] bo_data_core;
    logic       bo_lane_core;
    logic       bo_valid_core;
    logic       bo_eos_core;
    logic       bo_stall_core;
    logic [7:0] scan_out;
    logic [7:0] bo_data_pad;

    // ------------------------------------------------------------
    //  Control pads (north)
    // ------------------------------------------------------------

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    sg13g2_IOPadOut4mA u_pad_irq (
        .pad (irq),
        .c2p (irq_core)
    );

    // ------------------------------------------------------------
    //  SPI pads (north)
    // ------------------------------------------------------------

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_core)
    );

    sg13g2_IOPadIn u_pad_spi_csn (
        .pad (spi_csn),
        .p2c (spi_csn_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadOut4mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_core)
    );

    // ------------------------------------------------------------
    //  Clock and pixel input pads (southwest corner, west)
    // ------------------------------------------------------------

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_core)
    );

    sg13g2_IOPadIn u_pad_pix_clk (
        .pad (pix_clk),
        .p2c (pix_clk_core)
    );

    sg13g2_IOPadIn u_pad_pix_data_0 (
        .pad (pix_data[0]),
        .p2c (pix_data_core[0])
    );

    sg13g2_IOPadIn u_pad_pix_data_1 (
        .pad (pix_data[1]),
        .p2c (pix_data_core[1])
    );

    sg13g2_IOPadIn u_pad_pix_data_2 (
        .pad (pix_data[2]),
        .p2c (pix_data_core[2])
    );

    sg13g2_IOPadIn u_pad_pix_data_3 (
        .pad (pix_data[3]),
        .p2c (pix_data_core[3])
    );

    sg13g2_IOPadIn u_pad_pix_valid (
        .pad (pix_valid),
        .p2c (pix_valid_core)
    );

    sg13g2_IOPadIn u_pad_pix_row_start (
        .pad (pix_row_start),
        .p2c (pix_row_start_core)
    );

    sg13g2_IOPadIn u_pad_pix_page_start (
        .pad (pix_page_start),
        .p2c (pix_page_start_core)
    );

    sg13g2_IOPadOut16mA u_pad_pix_ready (
        .pad (pix_ready),
        .c2p (pix_ready_core)
    );

    // ------------------------------------------------------------
    //  Byte output pads (east)
    // ------------------------------------------------------------

    // Scan chains come out on bo_data in test mode
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_mux
        jbe_scan_mux u_scan_mux (
            .data_in   (bo_data_core[bit_index]),
            .scan_in   (scan_out[bit_index]),
            .test_mode (test_mode_core),
            .data_out  (bo_data_pad[bit_index])
        );
    end

    sg13g2_IOPadOut16mA u_pad_bo_clk (
        .pad (bo_clk),
        .c2p (bo_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_0 (
        .pad (bo_data[0]),
        .c2p (bo_data_pad[0])
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_1 (
        .pad (bo_data[1]),
        .c2p (bo_data_pad[1])
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_2 (
        .pad (bo_data[2]),
        .c2p (bo_data_pad[2])
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_3 (
        .pad (bo_data[3]),
        .c2p (bo_data_pad[3])
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_4 (
        .pad (bo_data[4]),
        .c2p (bo_data_pad[4])
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_5 (
        .pad (bo_data[5]),
        .c2p (bo_data_pad[5])
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_6 (
        .pad (bo_data[6]),
        .c2p (bo_data_pad[6])
    );

    sg13g2_IOPadOut16mA u_pad_bo_data_7 (
        .pad (bo_data[7]),
        .c2p (bo_data_pad[7])
    );

    sg13g2_IOPadOut16mA u_pad_bo_lane (
        .pad (bo_lane),
        .c2p (bo_lane_core)
    );

    sg13g2_IOPadOut16mA u_pad_bo_valid (
        .pad (bo_valid),
        .c2p (bo_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_bo_eos (
        .pad (bo_eos),
        .c2p (bo_eos_core)
    );

    sg13g2_IOPadIn u_pad_bo_stall (
        .pad (bo_stall),
        .p2c (bo_stall_core)
    );

    // ------------------------------------------------------------
    //  Supply pads
    // ------------------------------------------------------------

    // Supply pins are joined by the flow, so the cells carry no nets
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();

    (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();

    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // ------------------------------------------------------------
    //  Core
    // ------------------------------------------------------------

    jbe_core u_core (
        .core_clk       (core_clk_core),
        .rst_n          (rst_n_core),
        .test_mode      (test_mode_core),
        .scan_en        (scan_en_core),
        .irq            (irq_core),
        .spi_sclk       (spi_sclk_core),
        .spi_csn        (spi_csn_core),
        .spi_mosi       (spi_mosi_core),
        .spi_miso       (spi_miso_core),
        .pix_clk        (pix_clk_core),
        .pix_data       (pix_data_core),
        .pix_valid      (pix_valid_core),
        .pix_row_start  (pix_row_start_core),
        .pix_page_start (pix_page_start_core),
        .pix_ready      (pix_ready_core),
        .bo_clk         (bo_clk_core),
        .bo_data        (bo_data_core),
        .bo_lane        (bo_lane_core),
        .bo_valid       (bo_valid_core),
        .bo_eos         (bo_eos_core),
        .bo_stall       (bo_stall_core),
        .scan_out       (scan_out)
    );

endmodule
