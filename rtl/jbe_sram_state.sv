// ----------------------------------------------------------------
//  jbe_sram_state.sv    256x32 two-port context state macro
// ----------------------------------------------------------------

module jbe_sram_state (
    input  logic        clk,
    input  logic        rst_n,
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

    // Port A reads, port B writes, DLY tied high as the datasheet requires
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        (32'h0),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_rd_en),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_rd_en),
        .A_BIST_ADDR (bist_rd_addr),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_write_dout),
        .B_BM        (32'hffffffff),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_wr_en),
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
        .enables (rd_en | wr_en | bist_rd_en | bist_wr_en)
    );

endmodule
