// ----------------------------------------------------------------
//  jbe_sram_row.sv    256x16 single-port row buffer macro
// ----------------------------------------------------------------

module jbe_sram_row (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [15:0] din,
    input  logic [15:0] bm,
    output logic [15:0] dout,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [15:0] bist_din
);

    logic macro_men;
    logic macro_bist_men;

    // Held off in test mode, so that shift and capture never write the array
    assign macro_men      = men & !test_mode;
    assign macro_bist_men = bist_men & !test_mode;

    // A_DLY must be tied high, as the macro datasheet requires
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (16'hffff)
    );

    jbe_sram_check u_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .bist_en (bist_en),
        .enables (macro_men | macro_bist_men)
    );

endmodule
