// ----------------------------------------------------------------
//  scan_clock_gate.v    clock gate model for gate-level simulation
// ----------------------------------------------------------------

// Written from the Liberty function of sg13g2_slgcp_1, because a model
// generated from Liberty leaves the clock gate out
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
