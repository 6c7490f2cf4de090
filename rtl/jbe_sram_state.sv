// ----------------------------------------------------------------
//  jbe_sram_state.sv    256x32 two-port context state macro
// ----------------------------------------------------------------

module jbe_sram_state (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        bist_en,
    input  logic        bist_rd_en,
    input  logic [7:0]  bist_rd_addr,
    input  logic        bist_wr_en,
    input  logic [7:0]  bist_wr_addr,
    input  logic [31:0] bist_wr_data
);

    logic [31:0] unused_write_dout;
    logic        read_men;
    logic        write_men;
    logic        bist_read_men;
    logic        bist_write_men;

    // Held off in test mode, so that shift and capture never write the array
    assign read_men       = rd_en & !test_mode;
    assign write_men      = wr_en & !test_mode;
    assign bist_read_men  = bist_rd_en & !test_mode;
    assign bist_write_men = bist_wr_en & !test_mode;

    // Port A reads, port B writes, DLY tied high as the datasheet requires
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_men),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        (32'h0),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_read_men),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_rd_en),
        .A_BIST_ADDR (bist_rd_addr),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (clk),
        .B_MEN       (write_men),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_write_dout),
        .B_BM        (32'hffffffff),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_write_men),
        .B_BIST_WEN  (bist_wr_en),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_wr_addr),
        .B_BIST_DIN  (bist_wr_data),
        .B_BIST_BM   (32'hffffffff)
    );

    jbe_sram_check u_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .bist_en (bist_en),
        .enables (read_men | write_men | bist_read_men | bist_write_men)
    );

endmodule
