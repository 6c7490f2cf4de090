// ----------------------------------------------------------------
//  jbe_tb_byte_sink.sv    host side of the byte output port
// ----------------------------------------------------------------

`timescale 1ns/1ps

module jbe_tb_byte_sink (
    input  logic       bo_clk,
    input  logic [7:0] bo_data,
    input  logic       bo_lane,
    input  logic       bo_valid,
    input  logic       bo_eos,
    output logic       bo_stall
);

    // Stall modes: none, random, random with long holds
    localparam int STALL_NONE   = 0;
    localparam int STALL_RANDOM = 1;
    localparam int STALL_LONG   = 2;

    int  stall_mode    = STALL_NONE;
    int  stall_percent = 30;
    real stall_delay   = 1.3;
    bit  force_stall   = 1'b0;

    // {eos, byte} per lane, in arrival order
    logic [8:0] lane0 [$];
    logic [8:0] lane1 [$];
    int         segments [2];
    int         bytes_total = 0;
    int         stalled_cycles = 0;

    // Output hold check, off around resets
    bit         hold_check = 1'b1;
    int         hold_errors = 0;
    string      hold_error_text = "";

    logic [10:0] last_outputs;
    logic        last_stall;
    bit          last_known = 1'b0;
    int          long_stall_left = 0;

    initial begin
        bo_stall = 1'b0;
        segments[0] = 0;
        segments[1] = 0;
        last_outputs = 11'h0;
        last_stall = 1'b0;
    end

    function automatic void clear();
        lane0.delete();
        lane1.delete();
        segments[0] = 0;
        segments[1] = 0;
        last_known = 1'b0;
    endfunction

    // ============================================================
    //  Capture
    // ============================================================

    // The outputs change only on rising bo_clk edges, so the value at the
    // falling edge is the one that the next rising edge captures.
    always @(negedge bo_clk) begin
        logic [10:0] outputs;
        outputs = {bo_valid, bo_lane, bo_eos, bo_data};

        if (hold_check && last_known && last_outputs[10] && last_stall && outputs != last_outputs) begin
            hold_errors++;
            if (hold_errors == 1)
                hold_error_text = $sformatf("bo_* changed under stall at %0.3f ns: %03h -> %03h",
                                            $realtime, last_outputs, outputs);
        end

        if (bo_valid && !bo_stall) begin
            if (bo_lane)
                lane1.push_back({bo_eos, bo_data});
            else
                lane0.push_back({bo_eos, bo_data});
            if (bo_eos)
                segments[bo_lane]++;
            bytes_total++;
        end
        if (bo_stall)
            stalled_cycles++;

        last_outputs = outputs;
        last_stall = bo_stall;
        last_known = 1'b1;
    end

    // ============================================================
    //  Stall
    // ============================================================

    always @(posedge bo_clk) begin
        logic next_stall;
        next_stall = 1'b0;
        case (stall_mode)
            STALL_RANDOM: begin
                next_stall = $urandom_range(99) < stall_percent;
            end
            STALL_LONG: begin
                if (long_stall_left > 0) begin
                    long_stall_left--;
                    next_stall = 1'b1;
                end else if ($urandom_range(1999) == 0) begin
                    long_stall_left = $urandom_range(3000, 500);
                    next_stall = 1'b1;
                end else begin
                    next_stall = $urandom_range(99) < stall_percent;
                end
            end
            default: next_stall = 1'b0;
        endcase
        next_stall = next_stall | force_stall;
        #(stall_delay);
        bo_stall = next_stall;
    end

endmodule
