// ----------------------------------------------------------------
//  jbe_lane.sv    One coding lane with its row store and BIST
// ----------------------------------------------------------------

module jbe_lane #(
    parameter int BYTE_FIFO_DEPTH = 96
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        path_rst_n,
    input  logic        test_mode,

    input  logic        feed_valid,
    output logic        feed_ready,
    input  logic [3:0]  feed_pixels,
    input  logic        feed_row_first,
    input  logic        feed_row_last,
    input  logic        feed_page_first,
    input  logic [12:0] feed_width,
    input  logic [15:0] feed_height,

    output logic        page_ready,
    output logic        seg_idle,
    input  logic        page_go,
    output logic        decision_issue,
    output logic        seg_done,
    output logic        lane_idle,

    input  logic        byte_clk,
    input  logic        byte_rst_n,
    output logic        bf_valid,
    output logic [7:0]  bf_byte,
    output logic        bf_eos,
    input  logic        bf_pop,

    input  logic        bist_start,
    output logic        bist_busy,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [2:0]  bist_fail_macro
);

    // ------------------------------------------------------------
    //  Row store
    // ------------------------------------------------------------

    logic             row_ready;
    logic             row_page_first;
    logic             row_equal;
    logic [31:0]      row_start_words;
    logic [12:0]      page_width;
    logic [15:0]      page_height;
    logic             data_held;
    logic             row_take;
    logic [2:0]       fetch_request;
    logic [2:0][7:0]  fetch_address;
    logic [2:0]       fetch_grant;
    logic [2:0]       fetch_valid;
    logic [2:0][15:0] fetch_data;

    logic             bist_en;
    logic             bist_row_men;
    logic             bist_row_wen;
    logic             bist_row_ren;
    logic [7:0]       bist_row_addr;
    logic [15:0]      bist_row_din;
    logic [3:0][15:0] bist_row_data;

    jbe_row_store u_row_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .path_rst_n      (path_rst_n),
        .test_mode       (test_mode),
        .feed_valid      (feed_valid),
        .feed_ready      (feed_ready),
        .feed_pixels     (feed_pixels),
        .feed_row_first  (feed_row_first),
        .feed_row_last   (feed_row_last),
        .feed_page_first (feed_page_first),
        .feed_width      (feed_width),
        .feed_height     (feed_height),
        .row_ready       (row_ready),
        .row_page_first  (row_page_first),
        .row_equal       (row_equal),
        .row_start_words (row_start_words),
        .page_width      (page_width),
        .page_height     (page_height),
        .data_held       (data_held),
        .row_take        (row_take),
        .fetch_request   (fetch_request),
        .fetch_address   (fetch_address),
        .fetch_grant     (fetch_grant),
        .fetch_valid     (fetch_valid),
        .fetch_data      (fetch_data),
        .bist_en         (bist_en),
        .bist_men        (bist_row_men),
        .bist_wen        (bist_row_wen),
        .bist_ren        (bist_row_ren),
        .bist_addr       (bist_row_addr),
        .bist_din        (bist_row_din),
        .bist_data       (bist_row_data)
    );

    // ------------------------------------------------------------
    //  Context former and decision FIFO
    // ------------------------------------------------------------

    logic       former_valid;
    logic       former_ready;
    logic [9:0] former_cx;
    logic       former_bit;
    logic       former_last;

    jbe_ctx_former u_ctx_former (
        .clk             (clk),
        .rst_n           (path_rst_n),
        .page_go         (page_go),
        .row_ready       (row_ready),
        .row_page_first  (row_page_first),
        .row_equal       (row_equal),
        .row_start_words (row_start_words),
        .page_width      (page_width),
        .page_height     (page_height),
        .row_take        (row_take),
        .fetch_request   (fetch_request),
        .fetch_address   (fetch_address),
        .fetch_grant     (fetch_grant),
        .fetch_valid     (fetch_valid),
        .fetch_data      (fetch_data),
        .out_valid       (former_valid),
        .out_ready       (former_ready),
        .out_cx          (former_cx),
        .out_bit         (former_bit),
        .out_last        (former_last)
    );

    logic       dec_valid;
    logic       dec_ready;
    logic [9:0] dec_cx;
    logic       dec_bit;
    logic       dec_last;

    jbe_dec_fifo u_dec_fifo (
        .clk       (clk),
        .rst_n     (path_rst_n),
        .in_valid  (former_valid),
        .in_ready  (former_ready),
        .in_cx     (former_cx),
        .in_bit    (former_bit),
        .in_last   (former_last),
        .out_valid (dec_valid),
        .out_ready (dec_ready),
        .out_cx    (dec_cx),
        .out_bit   (dec_bit),
        .out_last  (dec_last)
    );

    assign decision_issue = dec_valid & dec_ready;

    // ------------------------------------------------------------
    //  Coder
    // ------------------------------------------------------------

    logic        coder_idle;
    logic        bytes_empty;
    logic        bist_state_rd_en;
    logic [7:0]  bist_state_rd_addr;
    logic        bist_state_wr_en;
    logic [7:0]  bist_state_wr_addr;
    logic [31:0] bist_state_wr_data;
    logic [31:0] bist_state_rd_data;

    jbe_coder #(
        .BYTE_FIFO_DEPTH (BYTE_FIFO_DEPTH)
    ) u_coder (
        .clk          (clk),
        .rst_n        (path_rst_n),
        .macro_rst_n  (rst_n),
        .test_mode    (test_mode),
        .dec_valid    (dec_valid),
        .dec_ready    (dec_ready),
        .dec_cx       (dec_cx),
        .dec_bit      (dec_bit),
        .dec_last     (dec_last),
        .coder_idle   (coder_idle),
        .seg_done     (seg_done),
        .bytes_empty  (bytes_empty),
        .byte_clk     (byte_clk),
        .byte_rst_n   (byte_rst_n),
        .bf_valid     (bf_valid),
        .bf_byte      (bf_byte),
        .bf_eos       (bf_eos),
        .bf_pop       (bf_pop),
        .bist_en      (bist_en),
        .bist_rd_en   (bist_state_rd_en),
        .bist_rd_addr (bist_state_rd_addr),
        .bist_wr_en   (bist_state_wr_en),
        .bist_wr_addr (bist_state_wr_addr),
        .bist_wr_data (bist_state_wr_data),
        .bist_rd_data (bist_state_rd_data)
    );

    // ------------------------------------------------------------
    //  Page sequencing
    // ------------------------------------------------------------

    // A segment runs from page_go to the coder's end-of-segment byte.
    // The coder only counts a segment from its first pop, so its idle
    // flag alone would show a just-started page as idle.
    logic segment_active;

    always_ff @(posedge clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            segment_active <= 1'b0;
            page_ready     <= 1'b0;
            seg_idle       <= 1'b0;
            lane_idle      <= 1'b0;
        end else begin
            if (page_go) begin
                segment_active <= 1'b1;
            end else if (seg_done) begin
                segment_active <= 1'b0;
            end

            page_ready <= row_ready & row_page_first & !segment_active & coder_idle & !page_go;
            seg_idle   <= coder_idle & !segment_active & !page_go;
            lane_idle  <= !data_held & !segment_active & !page_go & bytes_empty;
        end
    end

    // ------------------------------------------------------------
    //  BIST
    // ------------------------------------------------------------

    jbe_lane_bist u_bist (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (bist_start),
        .busy          (bist_busy),
        .done          (bist_done),
        .fail          (bist_fail),
        .fail_macro    (bist_fail_macro),
        .bist_en       (bist_en),
        .row_men       (bist_row_men),
        .row_wen       (bist_row_wen),
        .row_ren       (bist_row_ren),
        .row_addr      (bist_row_addr),
        .row_din       (bist_row_din),
        .row_data      (bist_row_data),
        .state_rd_en   (bist_state_rd_en),
        .state_rd_addr (bist_state_rd_addr),
        .state_wr_en   (bist_state_wr_en),
        .state_wr_addr (bist_state_wr_addr),
        .state_wr_data (bist_state_wr_data),
        .state_rd_data (bist_state_rd_data)
    );

endmodule
