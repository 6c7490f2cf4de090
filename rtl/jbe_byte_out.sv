// ----------------------------------------------------------------
//  jbe_byte_out.sv    byte output port on byte_clk
// ----------------------------------------------------------------

module jbe_byte_out (
    input  logic       clk,
    input  logic       rst_n,

    // Lane byte FIFO heads
    input  logic [1:0] bf_valid,
    input  logic [7:0] bf_byte0,
    input  logic [7:0] bf_byte1,
    input  logic [1:0] bf_eos,
    output logic [1:0] bf_pop,

    // Port
    input  logic       bo_stall,
    output logic [7:0] bo_data,
    output logic       bo_lane,
    output logic       bo_valid,
    output logic       bo_eos
);

    logic load;
    logic pick_lane1;

    // bo_stall is the hold enable itself, so the byte that the host
    // saw while stalling is the one still there at the next edge.
    assign load = !bo_valid || !bo_stall;

    // Round robin: the lane that did not send the last byte goes first
    assign pick_lane1 = bf_valid[1] && (!bf_valid[0] || !bo_lane);

    assign bf_pop[0] = load && bf_valid[0] && !pick_lane1;
    assign bf_pop[1] = load && pick_lane1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bo_valid <= 1'b0;
            bo_lane  <= 1'b0;
            bo_data  <= 8'd0;
            bo_eos   <= 1'b0;
        end else if (load) begin
            bo_valid <= |bf_valid;
            if (|bf_valid) begin
                bo_lane <= pick_lane1;
                bo_data <= pick_lane1 ? bf_byte1 : bf_byte0;
                bo_eos  <= pick_lane1 ? bf_eos[1] : bf_eos[0];
            end
        end
    end

endmodule
