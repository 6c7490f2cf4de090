// ----------------------------------------------------------------
//  jbe_clk_div2.sv    core clock divider for the byte clock
// ----------------------------------------------------------------

module jbe_clk_div2 (
    input  logic clk,
    input  logic rst_n,
    output logic clk_out
);

    logic divided;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divided <= 1'b0;
        end else begin
            divided <= !divided;
        end
    end

    // Clock buffer
    sg13g2_buf_8 u_buf (
        .A (divided),
        .X (clk_out)
    );

endmodule
