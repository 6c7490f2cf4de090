// ----------------------------------------------------------------
//  jbe_lane_feed.sv    page framing, lane split and page start
// ----------------------------------------------------------------

module jbe_lane_feed (
    input  logic        clk,
    input  logic        rst_n,

    // Page size registers
    input  logic [13:0] width,
    input  logic [15:0] height,

    // Async FIFO head
    input  logic        in_valid,
    input  logic [5:0]  in_data,
    output logic        in_pop,

    // Lanes
    output logic [1:0]  feed_valid,
    input  logic [1:0]  feed_ready,
    output logic [3:0]  feed_pixels,
    output logic        feed_row_first,
    output logic        feed_row_last,
    output logic        feed_page_first,
    output logic [12:0] feed_width,
    output logic [15:0] feed_height,
    input  logic [1:0]  page_ready,
    input  logic        lane1_seg_idle,
    input  logic [1:0]  seg_done,
    output logic [1:0]  page_go,

    // Status
    output logic        frame_error,
    output logic        page_done,
    output logic        busy
);

    // ------------------------------------------------------------
    //  Page parameters from the registers
    // ------------------------------------------------------------

    // Derived one cycle after the registers; a page start takes the
    // values that stand at the moment it is accepted.
    logic [9:0]  width_blocks;
    logic [13:0] half_width;
    logic [12:0] next_width0;
    logic [12:0] next_width1;
    logic [10:0] next_last_column;
    logic [10:0] next_split;
    logic [15:0] next_last_row;
    logic [15:0] next_height;
    logic        next_bad;

    // 16 x ceil(W / 32)
    assign width_blocks = {1'b0, width[13:5]} + {9'd0, width[4:0] != 5'd0};
    assign half_width   = {width_blocks, 4'b0000};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_width0      <= 13'd0;
            next_width1      <= 13'd0;
            next_last_column <= 11'd0;
            next_split       <= 11'd0;
            next_last_row    <= 16'd0;
            next_height      <= 16'd0;
            next_bad         <= 1'b1;
        end else begin
            if (width <= half_width) begin
                next_width0 <= width[12:0];
                next_width1 <= 13'd0;
                next_split  <= width[12:2];
            end else begin
                next_width0 <= half_width[12:0];
                next_width1 <= width[12:0] - half_width[12:0];
                next_split  <= half_width[12:2];
            end
            next_last_column <= width[12:2] - 11'd1;
            next_last_row    <= height - 16'd1;
            next_height      <= height;
            next_bad         <= (width == 14'd0) || (width > 14'd8192) || (height == 16'd0);
        end
    end

    // ------------------------------------------------------------
    //  Framing state
    // ------------------------------------------------------------

    typedef enum logic [1:0] {
        PAGE_NONE,
        PAGE_INCOMING,
        PAGE_DROPPING
    } page_state_t;

    page_state_t state;
    logic [10:0] column;
    logic [15:0] row;
    logic [12:0] page_width0;
    logic [12:0] page_width1;
    logic [10:0] page_last_column;
    logic [10:0] page_split;
    logic [15:0] page_last_row;
    logic [15:0] page_height;

    logic        in_page_start;
    logic        in_row_start;
    logic        new_page;
    logic        queue_full;
    logic        advance;
    logic        emit;
    logic        drop;
    logic        error_now;

    logic [10:0] current_last_column;
    logic [10:0] current_split;
    logic [15:0] current_last_row;
    logic [12:0] current_width0;
    logic [12:0] current_width1;
    logic [15:0] current_height;
    logic [10:0] current_column;
    logic [15:0] current_row;
    logic        to_lane1;
    logic        row_first;
    logic        row_last;
    logic        end_of_row;
    logic        end_of_page;

    assign in_page_start = in_data[5];
    assign in_row_start  = in_data[4];
    assign new_page      = in_page_start && (state != PAGE_INCOMING);

    // Output stage moves when empty or taken by its lane
    logic        out_valid;
    logic        out_lane;

    assign advance = !out_valid || feed_ready[out_lane];
    assign in_pop  = in_valid && advance && !(new_page && queue_full);

    // Values of the page that this transfer belongs to
    assign current_last_column = new_page ? next_last_column : page_last_column;
    assign current_split       = new_page ? next_split       : page_split;
    assign current_last_row    = new_page ? next_last_row    : page_last_row;
    assign current_width0      = new_page ? next_width0      : page_width0;
    assign current_width1      = new_page ? next_width1      : page_width1;
    assign current_height      = new_page ? next_height      : page_height;
    assign current_column      = new_page ? 11'd0            : column;
    assign current_row         = new_page ? 16'd0            : row;

    assign to_lane1    = current_column >= current_split;
    assign row_first   = (current_column == 11'd0) || (current_column == current_split);
    assign end_of_row  = current_column == current_last_column;
    assign row_last    = end_of_row || (current_column == current_split - 11'd1);
    assign end_of_page = end_of_row && (current_row == current_last_row);

    // Transfer outcome
    always_comb begin
        emit      = 1'b0;
        drop      = 1'b0;
        error_now = 1'b0;
        if (new_page) begin
            if (next_bad) begin
                drop      = 1'b1;
                error_now = 1'b1;
            end else begin
                emit      = 1'b1;
                error_now = !in_row_start;
            end
        end else if (state == PAGE_INCOMING) begin
            emit      = 1'b1;
            error_now = in_page_start || (in_row_start != (column == 11'd0));
        end else begin
            drop      = 1'b1;
            error_now = state == PAGE_NONE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= PAGE_NONE;
            column           <= 11'd0;
            row              <= 16'd0;
            page_width0      <= 13'd0;
            page_width1      <= 13'd0;
            page_last_column <= 11'd0;
            page_split       <= 11'd0;
            page_last_row    <= 16'd0;
            page_height      <= 16'd0;
            frame_error      <= 1'b0;
        end else begin
            frame_error <= in_pop && error_now;
            if (in_pop) begin
                if (new_page) begin
                    page_width0      <= next_width0;
                    page_width1      <= next_width1;
                    page_last_column <= next_last_column;
                    page_split       <= next_split;
                    page_last_row    <= next_last_row;
                    page_height      <= next_height;
                end
                if (drop) begin
                    if (new_page) begin
                        state <= PAGE_DROPPING;
                    end
                end else if (end_of_page) begin
                    state  <= PAGE_NONE;
                    column <= 11'd0;
                    row    <= 16'd0;
                end else if (end_of_row) begin
                    state  <= PAGE_INCOMING;
                    column <= 11'd0;
                    row    <= current_row + 16'd1;
                end else begin
                    state  <= PAGE_INCOMING;
                    column <= current_column + 11'd1;
                    row    <= current_row;
                end
            end
        end
    end

    // ------------------------------------------------------------
    //  Output stage
    // ------------------------------------------------------------

    logic [3:0]  out_pixels;
    logic        out_row_first;
    logic        out_row_last;
    logic        out_page_first;
    logic [12:0] out_width;
    logic [15:0] out_height;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid      <= 1'b0;
            out_lane       <= 1'b0;
            out_pixels     <= 4'd0;
            out_row_first  <= 1'b0;
            out_row_last   <= 1'b0;
            out_page_first <= 1'b0;
            out_width      <= 13'd0;
            out_height     <= 16'd0;
        end else if (advance) begin
            out_valid <= in_pop && emit;
            if (in_pop && emit) begin
                out_lane       <= to_lane1;
                out_pixels     <= in_data[3:0];
                out_row_first  <= row_first;
                out_row_last   <= row_last;
                out_page_first <= row_first && (current_row == 16'd0);
                out_width      <= to_lane1 ? current_width1 : current_width0;
                out_height     <= current_height;
            end
        end
    end

    assign feed_valid      = {out_valid && out_lane, out_valid && !out_lane};
    assign feed_pixels     = out_pixels;
    assign feed_row_first  = out_row_first;
    assign feed_row_last   = out_row_last;
    assign feed_page_first = out_page_first;
    assign feed_width      = out_width;
    assign feed_height     = out_height;

    // ------------------------------------------------------------
    //  Pending pages
    // ------------------------------------------------------------

    // One bit per accepted page that has not started: lane 1 active
    logic [3:0] pending_lane1;
    logic [1:0] pending_read;
    logic [1:0] pending_write;
    logic [2:0] pending_count;
    logic       push;
    logic       pop;
    logic       go;

    logic       coding;
    logic       coding_lane1;
    logic [1:0] finished;

    assign queue_full = pending_count == 3'd4;
    assign push       = in_pop && new_page && !next_bad;
    assign pop        = go;

    assign go = (pending_count != 3'd0)
             && !coding
             && !page_go[0]
             && page_ready[0]
             && (pending_lane1[pending_read] ? page_ready[1] : lane1_seg_idle);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_lane1 <= 4'd0;
            pending_read  <= 2'd0;
            pending_write <= 2'd0;
            pending_count <= 3'd0;
        end else begin
            if (push) begin
                pending_lane1[pending_write] <= next_width1 != 13'd0;
                pending_write                <= pending_write + 2'd1;
            end
            if (pop) begin
                pending_read <= pending_read + 2'd1;
            end
            pending_count <= pending_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // ------------------------------------------------------------
    //  Page start and completion
    // ------------------------------------------------------------

    // page_go is registered and goes only to the lanes that code the
    // page. An inactive lane 1 may already hold the next page's row 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_go      <= 2'b00;
            coding       <= 1'b0;
            coding_lane1 <= 1'b0;
            finished     <= 2'b00;
            page_done    <= 1'b0;
        end else begin
            page_go   <= {go && pending_lane1[pending_read], go};
            page_done <= 1'b0;
            if (go) begin
                coding       <= 1'b1;
                coding_lane1 <= pending_lane1[pending_read];
                finished     <= 2'b00;
            end else if (coding) begin
                if ((finished[0] || seg_done[0]) && (finished[1] || seg_done[1] || !coding_lane1)) begin
                    coding    <= 1'b0;
                    page_done <= 1'b1;
                end
                finished <= finished | seg_done;
            end
        end
    end

    assign busy = (state == PAGE_INCOMING) || out_valid || (pending_count != 3'd0) || coding;

endmodule
