// ----------------------------------------------------------------
//  jbe_ctx_former.sv    Template-2 contexts and typical prediction
// ----------------------------------------------------------------

module jbe_ctx_former (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             page_go,

    input  logic             row_ready,
    input  logic             row_page_first,
    input  logic             row_equal,
    input  logic [31:0]      row_start_words,
    input  logic [12:0]      page_width,
    input  logic [15:0]      page_height,
    output logic             row_take,

    output logic [2:0]       fetch_request,
    output logic [2:0][7:0]  fetch_address,
    input  logic [2:0]       fetch_grant,
    input  logic [2:0]       fetch_valid,
    input  logic [2:0][15:0] fetch_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [9:0]       out_cx,
    output logic             out_bit,
    output logic             out_last
);

    localparam logic [9:0] SLTP_CONTEXT = 10'h0E5;

    // Streams: 0 row y (coding buffer), 1 row y-1, 2 row y-2
    localparam int ROW_Y  = 0;
    localparam int ROW_Y1 = 1;
    localparam int ROW_Y2 = 2;

    // ------------------------------------------------------------
    //  Row and page state
    // ------------------------------------------------------------

    logic        segment;
    logic        active;
    logic        in_pixels;
    logic        ltp_row;
    logic        ltp_old;
    logic [11:0] x;
    logic        x_last;
    logic [15:0] rows_left;
    logic        y_last;
    logic        first_row;
    logic        second_row;
    logic [11:0] width_minus_2;
    logic [8:0]  word_count;

    logic        crossing;
    logic        fetch_missing;
    logic        advance;
    logic        row_end;
    logic        segment_end;
    logic        next_row;
    logic        start_row;
    logic [2:0]  fetch_full;

    // A window crossing into the next word needs that stream's word
    // after next. The fetch has 14 cycles of slack, so the hold below
    // is a guard that the traffic never triggers.
    assign crossing      = in_pixels & (x[3:0] == 4'hf);
    assign fetch_missing = crossing & !(&fetch_full);
    assign advance       = active & out_ready & !fetch_missing;
    assign row_end       = advance & (in_pixels ? x_last : ltp_row);
    assign segment_end   = row_end & y_last;
    assign next_row      = segment & row_ready & !row_page_first & (!active | (row_end & !y_last));
    assign start_row     = page_go | next_row;
    assign row_take      = start_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment       <= 1'b0;
            active        <= 1'b0;
            in_pixels     <= 1'b0;
            ltp_row       <= 1'b0;
            ltp_old       <= 1'b0;
            x             <= 12'd0;
            x_last        <= 1'b0;
            rows_left     <= 16'd0;
            y_last        <= 1'b0;
            first_row     <= 1'b0;
            second_row    <= 1'b0;
            width_minus_2 <= 12'd0;
            word_count    <= 9'd0;
        end else begin
            if (page_go) begin
                segment <= 1'b1;
            end else if (segment_end) begin
                segment <= 1'b0;
            end

            // Page parameters
            if (page_go) begin
                width_minus_2 <= 12'(page_width - 13'd2);
                word_count    <= 9'((page_width + 13'd15) >> 4);
                ltp_old       <= 1'b0;
            end else if (advance & !in_pixels) begin
                ltp_old <= ltp_row;
            end

            // Row sequence
            if (start_row) begin
                active    <= 1'b1;
                in_pixels <= 1'b0;
                ltp_row   <= row_equal;
                x         <= 12'd0;
                x_last    <= 1'b0;
            end else if (row_end) begin
                active <= 1'b0;
            end else if (advance) begin
                if (in_pixels) begin
                    x      <= x + 12'd1;
                    x_last <= (x == width_minus_2);
                end else begin
                    in_pixels <= 1'b1;
                end
            end

            if (page_go) begin
                rows_left  <= page_height - 16'd1;
                y_last     <= (page_height == 16'd1);
                first_row  <= 1'b1;
                second_row <= 1'b0;
            end else if (next_row) begin
                rows_left  <= rows_left - 16'd1;
                y_last     <= (rows_left == 16'd1);
                first_row  <= 1'b0;
                second_row <= first_row;
            end
        end
    end

    // ------------------------------------------------------------
    //  Row windows
    // ------------------------------------------------------------

    // Each window holds 32 pixels from x on (bit 31 = pixel x), and
    // history holds pixels x-1 and x-2. The first two words of each row
    // come in at the row start, so no fetch sits between two rows.
    logic [2:0][31:0] window;
    logic [2:0][1:0]  history;
    logic [2:0][31:0] row_start;
    logic [31:0]      start_y;
    logic [31:0]      start_y1;
    logic             pixel_advance;
    logic [2:0]       fetch_masked;

    assign pixel_advance = advance & in_pixels;

    assign row_start[ROW_Y]  = row_start_words;
    assign row_start[ROW_Y1] = page_go ? 32'h0 : start_y;
    assign row_start[ROW_Y2] = page_go ? 32'h0 : start_y1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_y  <= 32'h0;
            start_y1 <= 32'h0;
        end else if (start_row) begin
            start_y  <= row_start_words;
            start_y1 <= page_go ? 32'h0 : start_y;
        end
    end

    // Words at or past the row's word count, and the rows above the
    // page, load as zeros without a read
    assign fetch_masked[ROW_Y]  = 1'b0;
    assign fetch_masked[ROW_Y1] = first_row;
    assign fetch_masked[ROW_Y2] = first_row | second_row;

    for (genvar s = 0; s < 3; s++) begin : g_stream
        logic [31:0] pixels;
        logic [1:0]  previous;
        logic [15:0] word;
        logic [8:0]  index;
        logic        full;
        logic        request;
        logic        waiting;
        logic        restart;
        logic [7:0]  address;

        // Window
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pixels   <= 32'h0;
                previous <= 2'b00;
            end else if (start_row) begin
                pixels   <= row_start[s];
                previous <= 2'b00;
            end else if (pixel_advance) begin
                previous <= {previous[0], pixels[31]};
                if (crossing) begin
                    pixels <= {pixels[30:15], word};
                end else begin
                    pixels <= {pixels[30:0], 1'b0};
                end
            end
        end

        // Word fetch
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                index   <= 9'd0;
                full    <= 1'b0;
                request <= 1'b0;
                waiting <= 1'b0;
                restart <= 1'b0;
                word    <= 16'h0000;
                address <= 8'd0;
            end else begin
                restart <= start_row | (pixel_advance & crossing);
                if (start_row) begin
                    index   <= 9'd2;
                    full    <= 1'b0;
                    request <= 1'b0;
                    waiting <= 1'b0;
                end else if (pixel_advance & crossing) begin
                    index <= index + 9'd1;
                    full  <= 1'b0;
                end else if (restart) begin
                    if (fetch_masked[s] | (index >= word_count)) begin
                        word <= 16'h0000;
                        full <= 1'b1;
                    end else begin
                        request <= 1'b1;
                        address <= index[7:0];
                    end
                end else if (request & fetch_grant[s]) begin
                    request <= 1'b0;
                    waiting <= 1'b1;
                end else if (waiting & fetch_valid[s]) begin
                    word    <= fetch_data[s];
                    full    <= 1'b1;
                    waiting <= 1'b0;
                end
            end
        end

        assign window[s]        = pixels;
        assign history[s]       = previous;
        assign fetch_full[s]    = full;
        assign fetch_request[s] = request;
        assign fetch_address[s] = address;
    end

    // ------------------------------------------------------------
    //  Decision
    // ------------------------------------------------------------

    // Template 2 in the bit order of the reference decoder, with the
    // adaptive pixel at (2, -1)
    logic [9:0] pixel_context;

    assign pixel_context[0] = history[ROW_Y][0];
    assign pixel_context[1] = history[ROW_Y][1];
    assign pixel_context[2] = window[ROW_Y1][29];
    assign pixel_context[3] = window[ROW_Y1][30];
    assign pixel_context[4] = window[ROW_Y1][31];
    assign pixel_context[5] = history[ROW_Y1][0];
    assign pixel_context[6] = history[ROW_Y1][1];
    assign pixel_context[7] = window[ROW_Y2][30];
    assign pixel_context[8] = window[ROW_Y2][31];
    assign pixel_context[9] = history[ROW_Y2][0];

    assign out_valid = active & !fetch_missing;
    assign out_cx    = in_pixels ? pixel_context : SLTP_CONTEXT;
    assign out_bit   = in_pixels ? window[ROW_Y][31] : (ltp_row ^ ltp_old);
    assign out_last  = y_last & (in_pixels ? x_last : ltp_row);

endmodule
