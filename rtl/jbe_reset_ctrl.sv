// ----------------------------------------------------------------
//  jbe_reset_ctrl.sv    reset synchronizers and coding-path hold
// ----------------------------------------------------------------

module jbe_reset_ctrl (
    input  logic rst_n,
    input  logic test_mode,

    // core_clk domain
    input  logic core_clk,
    input  logic soft_reset,
    input  logic bist_hold,
    output logic core_rst_n,
    output logic path_rst_n,
    output logic path_held,

    // byte_clk domain
    input  logic byte_clk,
    output logic byte_rst_n,

    // pix_clk domain
    input  logic pix_clk,
    output logic pix_rst_n,
    output logic pix_path_rst_n,
    output logic pix_ready_enable
);

    // ------------------------------------------------------------
    //  rst_n release synchronizers
    // ------------------------------------------------------------

    logic core_rst_sync;
    logic pix_rst_sync;

    jbe_sync #(.RESET_VALUE(1'b0)) u_core_rst_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_rst_sync)
    );

    jbe_sync #(.RESET_VALUE(1'b0)) u_pix_rst_sync (
        .clk   (pix_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (pix_rst_sync)
    );

    // In test mode every reset comes from the pad, so shifting ones
    // through the reset flops resets nothing.
    assign core_rst_n = test_mode ? rst_n : core_rst_sync;
    assign pix_rst_n  = test_mode ? rst_n : pix_rst_sync;

    // ------------------------------------------------------------
    //  Core side of the hold handshake
    // ------------------------------------------------------------

    // A hold that comes while the pix_clk side is still leaving the
    // last one waits for its acknowledge to fall before it raises the
    // request, so a stale acknowledge never ends a request. The core
    // side stays in reset from the hold until the acknowledge, and is
    // released before the pix_clk side.
    typedef enum logic [1:0] {
        HOLD_IDLE,
        HOLD_WAIT,
        HOLD_REQUEST
    } hold_state_t;

    hold_state_t hold_state;
    hold_state_t hold_next;
    logic        hold;
    logic        request;
    logic        acknowledge_sync;
    logic        path_rst_core;

    assign hold = soft_reset | bist_hold;

    always_comb begin
        hold_next = hold_state;
        case (hold_state)
            HOLD_IDLE: begin
                if (hold && acknowledge_sync) begin
                    hold_next = HOLD_WAIT;
                end else if (hold) begin
                    hold_next = HOLD_REQUEST;
                end
            end
            HOLD_WAIT: begin
                if (!acknowledge_sync) begin
                    hold_next = HOLD_REQUEST;
                end
            end
            default: begin
                if (acknowledge_sync && !hold) begin
                    hold_next = HOLD_IDLE;
                end
            end
        endcase
    end

    // The request is a flop of its own because it feeds a synchronizer
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_state <= HOLD_REQUEST;
            request    <= 1'b1;
        end else begin
            hold_state <= hold_next;
            request    <= hold_next == HOLD_REQUEST;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            path_rst_core <= 1'b0;
        end else begin
            path_rst_core <= !hold && hold_state == HOLD_IDLE;
        end
    end

    assign path_rst_n = test_mode ? rst_n : path_rst_core;
    assign path_held  = !path_rst_core;

    // ------------------------------------------------------------
    //  Byte clock side
    // ------------------------------------------------------------

    // Re-timed on byte_clk, so bo_valid falls only at a byte_clk edge
    logic byte_rst_q;

    always_ff @(posedge byte_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            byte_rst_q <= 1'b0;
        end else begin
            byte_rst_q <= path_rst_core;
        end
    end

    assign byte_rst_n = test_mode ? rst_n : byte_rst_q;

    // ------------------------------------------------------------
    //  Pix clock side of the hold handshake
    // ------------------------------------------------------------

    // pix_ready is cleared one cycle after the request arrives, and
    // the write side is reset one cycle after that. Release runs in
    // the same order, so pix_ready only moves at pix_clk edges.
    logic pix_hold;
    logic pix_hold_delayed;
    logic pix_path_rst_q;
    logic acknowledge;

    jbe_sync #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (request),
        .q     (pix_hold)
    );

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_hold_delayed <= 1'b1;
            pix_path_rst_q   <= 1'b0;
            acknowledge      <= 1'b1;
        end else begin
            pix_hold_delayed <= pix_hold;
            pix_path_rst_q   <= !pix_hold_delayed;
            acknowledge      <= pix_hold_delayed;
        end
    end

    assign pix_path_rst_n = test_mode ? rst_n : pix_path_rst_q;

    // pix_ready also waits for the core side to run, so it stays low
    // through a hold that the pix_clk side has not yet seen
    logic core_running;

    jbe_sync #(.RESET_VALUE(1'b0)) u_running_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (path_rst_core),
        .q     (core_running)
    );

    assign pix_ready_enable = !pix_hold && !pix_hold_delayed && pix_path_rst_q && core_running;

    jbe_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

endmodule
