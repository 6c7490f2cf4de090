// ----------------------------------------------------------------
//  jbe_prefix_adder.sv    log-depth adder for the coding loops
// ----------------------------------------------------------------

module jbe_prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int LEVELS = $clog2(WIDTH + 1);

    // Kogge-Stone carry tree, written out so that synthesis keeps the
    // depth of the interval and code-register loops at log2(WIDTH).
    logic [WIDTH:0] generate_bit [LEVELS+1];
    logic [WIDTH:0] propagate_bit [LEVELS+1];

    assign generate_bit[0]  = {a & b, carry_in};
    assign propagate_bit[0] = {a ^ b, 1'b0};

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;
        for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
            if (i >= SPAN) begin : g_merge
                assign generate_bit[level+1][i]  = generate_bit[level][i]
                                                 | (propagate_bit[level][i] & generate_bit[level][i-SPAN]);
                assign propagate_bit[level+1][i] = propagate_bit[level][i] & propagate_bit[level][i-SPAN];
            end else begin : g_pass
                assign generate_bit[level+1][i]  = generate_bit[level][i];
                assign propagate_bit[level+1][i] = propagate_bit[level][i];
            end
        end
    end

    assign sum       = (a ^ b) ^ generate_bit[LEVELS][WIDTH-1:0];
    assign carry_out = generate_bit[LEVELS][WIDTH];

endmodule
