// ----------------------------------------------------------------
//  jbe_core.sv    encoder core inside the pad ring
// ----------------------------------------------------------------

// Byte FIFO depth set at trial synthesis: the largest accepted depth
// comes nearest the planned cell count
module jbe_core #(
    parameter int BYTE_FIFO_DEPTH = 96
) (
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    output logic       irq,

    // SPI
    input  logic       spi_sclk,
    input  logic       spi_csn,
    input  logic       spi_mosi,
    output logic       spi_miso,

    // Pixel input
    input  logic       pix_clk,
    input  logic [3:0] pix_data,
    input  logic       pix_valid,
    input  logic       pix_row_start,
    input  logic       pix_page_start,
    output logic       pix_ready,

    // Byte output
    output logic       bo_clk,
    output logic [7:0] bo_data,
    output logic       bo_lane,
    output logic       bo_valid,
    output logic       bo_eos,
    input  logic       bo_stall,

    // Scan chain outputs, connected at scan insertion
    output logic [7:0] scan_out
);

    // ------------------------------------------------------------
    //  Clocks
    // ------------------------------------------------------------

    logic byte_clk;
    logic byte_clk_divided;
    logic core_rst_n;

    jbe_clk_div2 u_clk_div2 (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .clk_out (byte_clk_divided)
    );

    jbe_clk_mux u_clk_mux (
        .clk_func  (byte_clk_divided),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (byte_clk)
    );

    assign bo_clk = byte_clk;

    // ------------------------------------------------------------
    //  Resets
    // ------------------------------------------------------------

    logic soft_reset;
    logic bist_hold;
    logic path_rst_n;
    logic path_held;
    logic byte_rst_n;
    logic pix_rst_n;
    logic pix_path_rst_n;
    logic pix_ready_enable;

    jbe_reset_ctrl u_reset_ctrl (
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .core_clk         (core_clk),
        .soft_reset       (soft_reset),
        .bist_hold        (bist_hold),
        .core_rst_n       (core_rst_n),
        .path_rst_n       (path_rst_n),
        .path_held        (path_held),
        .byte_clk         (byte_clk),
        .byte_rst_n       (byte_rst_n),
        .pix_clk          (pix_clk),
        .pix_rst_n        (pix_rst_n),
        .pix_path_rst_n   (pix_path_rst_n),
        .pix_ready_enable (pix_ready_enable)
    );

    // ------------------------------------------------------------
    //  Pixel input and async FIFO
    // ------------------------------------------------------------

    logic       fifo_wr_en;
    logic [5:0] fifo_wr_data;
    logic [3:0] fifo_level;
    logic       fifo_valid;
    logic [5:0] fifo_data;
    logic       fifo_pop;
    logic       fifo_all_empty;

    jbe_pix_in u_pix_in (
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .path_rst_n     (pix_path_rst_n),
        .ready_enable   (pix_ready_enable),
        .pix_data       (pix_data),
        .pix_valid      (pix_valid),
        .pix_row_start  (pix_row_start),
        .pix_page_start (pix_page_start),
        .pix_ready      (pix_ready),
        .fifo_wr_en     (fifo_wr_en),
        .fifo_wr_data   (fifo_wr_data),
        .fifo_level     (fifo_level)
    );

    jbe_async_fifo u_async_fifo (
        .wr_clk       (pix_clk),
        .wr_rst_n     (pix_path_rst_n),
        .wr_en        (fifo_wr_en),
        .wr_data      (fifo_wr_data),
        .wr_level     (fifo_level),
        .rd_clk       (core_clk),
        .rd_rst_n     (path_rst_n),
        .rd_valid     (fifo_valid),
        .rd_data      (fifo_data),
        .rd_pop       (fifo_pop),
        .rd_all_empty (fifo_all_empty)
    );

    // ------------------------------------------------------------
    //  Lane feed
    // ------------------------------------------------------------

    logic [13:0] width;
    logic [15:0] height;
    logic [1:0]  feed_valid;
    logic [1:0]  feed_ready;
    logic [3:0]  feed_pixels;
    logic        feed_row_first;
    logic        feed_row_last;
    logic        feed_page_first;
    logic [12:0] feed_width;
    logic [15:0] feed_height;
    logic [1:0]  page_ready;
    logic [1:0]  seg_idle;
    logic [1:0]  seg_done;
    logic [1:0]  page_go;
    logic        frame_error;
    logic        page_done;
    logic        feed_busy;

    jbe_lane_feed u_lane_feed (
        .clk             (core_clk),
        .rst_n           (path_rst_n),
        .width           (width),
        .height          (height),
        .in_valid        (fifo_valid),
        .in_data         (fifo_data),
        .in_pop          (fifo_pop),
        .feed_valid      (feed_valid),
        .feed_ready      (feed_ready),
        .feed_pixels     (feed_pixels),
        .feed_row_first  (feed_row_first),
        .feed_row_last   (feed_row_last),
        .feed_page_first (feed_page_first),
        .feed_width      (feed_width),
        .feed_height     (feed_height),
        .page_ready      (page_ready),
        .lane1_seg_idle  (seg_idle[1]),
        .seg_done        (seg_done),
        .page_go         (page_go),
        .frame_error     (frame_error),
        .page_done       (page_done),
        .busy            (feed_busy)
    );

    // ------------------------------------------------------------
    //  Lanes
    // ------------------------------------------------------------

    logic [1:0] decision_issue;
    logic [1:0] lane_idle;
    logic [1:0] bf_valid;
    logic [7:0] bf_byte0;
    logic [7:0] bf_byte1;
    logic [1:0] bf_eos;
    logic [1:0] bf_pop;
    logic       bist_start;
    logic [1:0] bist_busy;
    logic [1:0] bist_done;
    logic [1:0] bist_fail;
    logic [2:0] bist_fail_macro0;
    logic [2:0] bist_fail_macro1;

    jbe_lane #(
        .BYTE_FIFO_DEPTH (BYTE_FIFO_DEPTH)
    ) u_lane0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .path_rst_n      (path_rst_n),
        .test_mode       (test_mode),
        .feed_valid      (feed_valid[0]),
        .feed_ready      (feed_ready[0]),
        .feed_pixels     (feed_pixels),
        .feed_row_first  (feed_row_first),
        .feed_row_last   (feed_row_last),
        .feed_page_first (feed_page_first),
        .feed_width      (feed_width),
        .feed_height     (feed_height),
        .page_ready      (page_ready[0]),
        .seg_idle        (seg_idle[0]),
        .page_go         (page_go[0]),
        .decision_issue  (decision_issue[0]),
        .seg_done        (seg_done[0]),
        .lane_idle       (lane_idle[0]),
        .byte_clk        (byte_clk),
        .byte_rst_n      (byte_rst_n),
        .bf_valid        (bf_valid[0]),
        .bf_byte         (bf_byte0),
        .bf_eos          (bf_eos[0]),
        .bf_pop          (bf_pop[0]),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy[0]),
        .bist_done       (bist_done[0]),
        .bist_fail       (bist_fail[0]),
        .bist_fail_macro (bist_fail_macro0)
    );

    jbe_lane #(
        .BYTE_FIFO_DEPTH (BYTE_FIFO_DEPTH)
    ) u_lane1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .path_rst_n      (path_rst_n),
        .test_mode       (test_mode),
        .feed_valid      (feed_valid[1]),
        .feed_ready      (feed_ready[1]),
        .feed_pixels     (feed_pixels),
        .feed_row_first  (feed_row_first),
        .feed_row_last   (feed_row_last),
        .feed_page_first (feed_page_first),
        .feed_width      (feed_width),
        .feed_height     (feed_height),
        .page_ready      (page_ready[1]),
        .seg_idle        (seg_idle[1]),
        .page_go         (page_go[1]),
        .decision_issue  (decision_issue[1]),
        .seg_done        (seg_done[1]),
        .lane_idle       (lane_idle[1]),
        .byte_clk        (byte_clk),
        .byte_rst_n      (byte_rst_n),
        .bf_valid        (bf_valid[1]),
        .bf_byte         (bf_byte1),
        .bf_eos          (bf_eos[1]),
        .bf_pop          (bf_pop[1]),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy[1]),
        .bist_done       (bist_done[1]),
        .bist_fail       (bist_fail[1]),
        .bist_fail_macro (bist_fail_macro1)
    );

    // ------------------------------------------------------------
    //  Byte output
    // ------------------------------------------------------------

    jbe_byte_out u_byte_out (
        .clk      (byte_clk),
        .rst_n    (byte_rst_n),
        .bf_valid (bf_valid),
        .bf_byte0 (bf_byte0),
        .bf_byte1 (bf_byte1),
        .bf_eos   (bf_eos),
        .bf_pop   (bf_pop),
        .bo_stall (bo_stall),
        .bo_data  (bo_data),
        .bo_lane  (bo_lane),
        .bo_valid (bo_valid),
        .bo_eos   (bo_eos)
    );

    // ------------------------------------------------------------
    //  SPI and registers
    // ------------------------------------------------------------

    logic        spi_wr_toggle;
    logic [6:0]  spi_wr_address;
    logic [15:0] spi_wr_data;
    logic        spi_rd_toggle;
    logic [6:0]  spi_rd_address;
    logic [15:0] spi_rd_data;
    logic        busy;
    logic        path_idle;

    jbe_spi_slave u_spi_slave (
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .spi_sclk   (spi_sclk),
        .spi_csn    (spi_csn),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .wr_toggle  (spi_wr_toggle),
        .wr_address (spi_wr_address),
        .wr_data    (spi_wr_data),
        .rd_toggle  (spi_rd_toggle),
        .rd_address (spi_rd_address),
        .rd_data    (spi_rd_data)
    );

    // bo_valid is a byte_clk flop, read here on the core clock it
    // was divided from. A held path has nothing left in it.
    assign busy      = !path_held && (feed_busy || !lane_idle[0] || !lane_idle[1] || bo_valid);
    assign path_idle = !busy && fifo_all_empty;

    jbe_regs u_regs (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .spi_wr_toggle    (spi_wr_toggle),
        .spi_wr_address   (spi_wr_address),
        .spi_wr_data      (spi_wr_data),
        .spi_rd_toggle    (spi_rd_toggle),
        .spi_rd_address   (spi_rd_address),
        .spi_rd_data      (spi_rd_data),
        .soft_reset       (soft_reset),
        .width            (width),
        .height           (height),
        .irq              (irq),
        .frame_error      (frame_error),
        .page_go          (page_go[0]),
        .page_done        (page_done),
        .decision_issue   (decision_issue),
        .busy             (busy),
        .path_idle        (path_idle),
        .path_held        (path_held),
        .bist_hold        (bist_hold),
        .bist_start       (bist_start),
        .bist_busy        (bist_busy),
        .bist_fail        (bist_fail),
        .bist_fail_macro0 (bist_fail_macro0),
        .bist_fail_macro1 (bist_fail_macro1)
    );

    // ------------------------------------------------------------
    //  Scan
    // ------------------------------------------------------------

    // scan_en is taken by scan insertion. Each tie cell holds the place
    // of a chain's last flip-flop, which the stitching connects instead.
    for (genvar chain = 0; chain < 8; chain++) begin : g_scan_tie
        sg13g2_tielo u_tie (
            .L_LO (scan_out[chain])
        );
    end

endmodule
