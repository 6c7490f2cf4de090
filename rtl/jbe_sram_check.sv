// ----------------------------------------------------------------
//  jbe_sram_check.sv    idle enables around a macro's BIST_EN change
// ----------------------------------------------------------------

module jbe_sram_check (
    input  logic clk,
    input  logic rst_n,
    input  logic bist_en,
    input  logic enables
);

    logic       bist_en_last;
    logic       enables_last;
    logic       changed_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_last <= 1'b0;
            enables_last <= 1'b0;
            changed_last <= 1'b0;
        end else begin
            bist_en_last <= bist_en;
            enables_last <= enables;
            changed_last <= bist_en != bist_en_last;
        end
    end

    // The datasheet asks for one idle cycle on each side of a BIST_EN change
    always_ff @(posedge clk) begin
        if (rst_n && bist_en != bist_en_last) begin
            assert (!enables_last && !enables)
                else $error("%m: BIST_EN changed next to an access");
        end
        if (rst_n && changed_last) begin
            assert (!enables)
                else $error("%m: access right after a BIST_EN change");
        end
    end

endmodule
