// ----------------------------------------------------------------
//  jbe_sram_row.sv    256x16 single-port row buffer macro
// ----------------------------------------------------------------

module jbe_sram_row (
    input  logic        clk,
    input  logic        rst_n,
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

    // A_DLY must be tied high, as the macro datasheet requires
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (16'hffff)
    );

    // Idle enables around BIST_EN
    logic       bist_en_last;
    logic [1:0] enables_seen;
    logic       changed_last;
    logic       enables_now;

    assign enables_now = men | bist_men;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_last <= 1'b0;
            enables_seen <= 2'b00;
            changed_last <= 1'b0;
        end else begin
            bist_en_last <= bist_en;
            enables_seen <= {enables_seen[0], enables_now};
            changed_last <= bist_en != bist_en_last;
        end
    end

    // The datasheet asks for one idle cycle on each side of a BIST_EN change
    always_ff @(posedge clk) begin
        if (rst_n && bist_en != bist_en_last) begin
            assert (!enables_seen[0] && !enables_now)
                else $error("%m: BIST_EN changed next to an access");
        end
        if (rst_n && changed_last) begin
            assert (!enables_now)
                else $error("%m: access right after a BIST_EN change");
        end
    end

endmodule
