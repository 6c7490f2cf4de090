// ----------------------------------------------------------------
//  jbe_row_store.sv    Rotating row buffers with duplicate-row check
// ----------------------------------------------------------------

module jbe_row_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             path_rst_n,
    input  logic             test_mode,

    input  logic             feed_valid,
    output logic             feed_ready,
    input  logic [3:0]       feed_pixels,
    input  logic             feed_row_first,
    input  logic             feed_row_last,
    input  logic             feed_page_first,
    input  logic [12:0]      feed_width,
    input  logic [15:0]      feed_height,

    output logic             row_ready,
    output logic             row_page_first,
    output logic             row_equal,
    output logic [31:0]      row_start_words,
    output logic [12:0]      page_width,
    output logic [15:0]      page_height,
    output logic             data_held,
    input  logic             row_take,

    input  logic [2:0]       fetch_request,
    input  logic [2:0][7:0]  fetch_address,
    output logic [2:0]       fetch_grant,
    output logic [2:0]       fetch_valid,
    output logic [2:0][15:0] fetch_data,

    input  logic             bist_en,
    input  logic             bist_men,
    input  logic             bist_wen,
    input  logic             bist_ren,
    input  logic [7:0]       bist_addr,
    input  logic [15:0]      bist_din,
    output logic [3:0][15:0] bist_data
);

    localparam int ROLE_INCOMING = 0;
    localparam int ROLE_CODING   = 1;
    localparam int ROLE_ABOVE1   = 2;
    localparam int ROLE_ABOVE2   = 3;

    // ------------------------------------------------------------
    //  Roles
    // ------------------------------------------------------------

    // Buffer of role r is (base + r) mod 4. A row take moves every
    // buffer one role on, so the incoming buffer becomes the coding one.
    logic [1:0] base;
    logic [1:0] base_next;

    assign base_next = base - 2'd1;

    always_ff @(posedge clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            base <= 2'd0;
        end else if (row_take) begin
            base <= base_next;
        end
    end

    // ------------------------------------------------------------
    //  Word assembly
    // ------------------------------------------------------------

    logic        ready_q;
    logic        row_closed;
    logic        accept;
    logic [15:0] assembly;
    logic [1:0]  nibble;
    logic [7:0]  word_address;
    logic        zero_row;
    logic [1:0]  nibble_now;
    logic [7:0]  address_now;
    logic        zero_row_now;
    logic [15:0] merged;
    logic        word_complete;

    assign feed_ready    = ready_q;
    assign accept        = feed_valid & ready_q;
    assign nibble_now    = feed_row_first ? 2'd0 : nibble;
    assign address_now   = feed_row_first ? 8'd0 : word_address;
    assign zero_row_now  = feed_row_first ? feed_page_first : zero_row;
    assign word_complete = accept & ((nibble_now == 2'd3) | feed_row_last);

    always_comb begin
        merged = feed_row_first ? 16'h0000 : assembly;
        case (nibble_now)
            2'd0:    merged[15:12] = feed_pixels;
            2'd1:    merged[11:8]  = feed_pixels;
            2'd2:    merged[7:4]   = feed_pixels;
            default: merged[3:0]   = feed_pixels;
        endcase
    end

    always_ff @(posedge clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            ready_q      <= 1'b0;
            row_closed   <= 1'b0;
            data_held    <= 1'b0;
            assembly     <= 16'h0000;
            nibble       <= 2'd0;
            word_address <= 8'd0;
            zero_row     <= 1'b0;
            page_width   <= 13'd0;
            page_height  <= 16'd0;
        end else begin
            ready_q <= !((accept & feed_row_last) | (row_closed & !row_take));

            if (accept & feed_row_last) begin
                row_closed <= 1'b1;
            end else if (row_take) begin
                row_closed <= 1'b0;
            end

            if (accept) begin
                data_held <= 1'b1;
            end else if (row_take) begin
                data_held <= 1'b0;
            end

            if (accept) begin
                zero_row <= zero_row_now;
                if (word_complete) begin
                    assembly     <= 16'h0000;
                    nibble       <= 2'd0;
                    word_address <= address_now + 8'd1;
                end else begin
                    assembly     <= merged;
                    nibble       <= nibble_now + 2'd1;
                    word_address <= address_now;
                end
            end

            // Page parameters
            if (accept & feed_page_first) begin
                page_width  <= feed_width;
                page_height <= feed_height;
            end
        end
    end

    // ------------------------------------------------------------
    //  Buffer write and compare issue
    // ------------------------------------------------------------

    logic        write_valid;
    logic [15:0] write_word;
    logic [7:0]  write_address;
    logic        write_last;
    logic        write_zero;
    logic        write_first;
    logic        compare_read;

    always_ff @(posedge clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            write_valid     <= 1'b0;
            write_word      <= 16'h0000;
            write_address   <= 8'd0;
            write_last      <= 1'b0;
            write_zero      <= 1'b0;
            write_first     <= 1'b0;
            row_start_words <= 32'h0;
        end else begin
            write_valid <= word_complete;
            if (word_complete) begin
                write_word    <= merged;
                write_address <= address_now;
                write_last    <= feed_row_last;
                write_zero    <= zero_row_now;
                write_first   <= (address_now == 8'd0);
            end

            // First two words go to the former at the row take
            if (word_complete & (address_now == 8'd0)) begin
                row_start_words[31:16] <= merged;
            end
            if (accept & feed_row_first) begin
                row_start_words[15:0] <= 16'h0000;
            end else if (word_complete & (address_now == 8'd1)) begin
                row_start_words[15:0] <= merged;
            end
        end
    end

    // Row 0 of a page is compared with zeros and never reads a buffer
    assign compare_read = write_valid & !write_zero;

    // ------------------------------------------------------------
    //  Read arbitration
    // ------------------------------------------------------------

    // The comparator wins the coding buffer. It takes at most one slot
    // in four over a row, and a stream fetch has 14 cycles of slack.
    assign fetch_grant[0] = fetch_request[0] & !compare_read;
    assign fetch_grant[1] = fetch_request[1];
    assign fetch_grant[2] = fetch_request[2];

    logic [15:0] buffer_data [4];

    for (genvar i = 0; i < 4; i++) begin : g_buffer
        logic [3:0]  role;
        logic        men;
        logic        wen;
        logic        ren;
        logic [7:0]  addr;
        logic [15:0] dout;

        always_ff @(posedge clk or negedge path_rst_n) begin
            if (!path_rst_n) begin
                role <= 4'b0001 << i;
            end else if (row_take) begin
                role <= 4'b0001 << 2'(2'(i) - base_next);
            end
        end

        assign wen  = role[ROLE_INCOMING] & write_valid;
        assign ren  = (role[ROLE_CODING] & (compare_read | fetch_grant[0]))
                    | (role[ROLE_ABOVE1] & fetch_grant[1])
                    | (role[ROLE_ABOVE2] & fetch_grant[2]);
        assign men  = wen | ren;
        assign addr = ({8{role[ROLE_INCOMING]}} & write_address)
                    | ({8{role[ROLE_CODING] & compare_read}} & write_address)
                    | ({8{role[ROLE_CODING] & !compare_read}} & fetch_address[0])
                    | ({8{role[ROLE_ABOVE1]}} & fetch_address[1])
                    | ({8{role[ROLE_ABOVE2]}} & fetch_address[2]);

        jbe_sram_row u_buffer (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .men       (men),
            .wen       (wen),
            .ren       (ren),
            .addr      (addr),
            .din       (write_word),
            .bm        (16'hffff),
            .dout      (dout),
            .bist_en   (bist_en),
            .bist_men  (bist_men),
            .bist_wen  (bist_wen),
            .bist_ren  (bist_ren),
            .bist_addr (bist_addr),
            .bist_din  (bist_din)
        );

        // Read data is registered beside the macro pins with no logic in
        // front, because the macro access leaves about 1.4 ns of the cycle.
        // These flops have no reset, so BIST can use them under path reset.
        always_ff @(posedge clk) begin
            buffer_data[i] <= dout;
        end

        assign bist_data[i] = buffer_data[i];
    end

    // ------------------------------------------------------------
    //  Fetch return
    // ------------------------------------------------------------

    logic [1:0] coding_buffer;

    assign coding_buffer = base + 2'(ROLE_CODING);

    for (genvar s = 0; s < 3; s++) begin : g_fetch
        logic       stage;
        logic [1:0] stage_buffer;
        logic [1:0] return_buffer;

        always_ff @(posedge clk or negedge path_rst_n) begin
            if (!path_rst_n) begin
                stage          <= 1'b0;
                stage_buffer   <= 2'd0;
                fetch_valid[s] <= 1'b0;
            end else begin
                stage          <= fetch_grant[s];
                fetch_valid[s] <= stage;
                if (fetch_grant[s]) begin
                    stage_buffer <= base + 2'(s + 1);
                end
            end
        end

        always_ff @(posedge clk) begin
            return_buffer <= stage_buffer;
        end

        assign fetch_data[s] = buffer_data[return_buffer];
    end

    // ------------------------------------------------------------
    //  Duplicate-row comparator
    // ------------------------------------------------------------

    logic        compare_valid;
    logic [15:0] compare_word;
    logic        compare_zero;
    logic        compare_last;
    logic        compare_first;
    logic [1:0]  compare_buffer;
    logic        check_valid;
    logic [15:0] check_word;
    logic        check_zero;
    logic        check_last;
    logic        check_first;
    logic [1:0]  check_buffer;
    logic        check_equal;
    logic        equal_so_far;

    always_ff @(posedge clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            compare_valid  <= 1'b0;
            compare_word   <= 16'h0000;
            compare_zero   <= 1'b0;
            compare_last   <= 1'b0;
            compare_first  <= 1'b0;
            compare_buffer <= 2'd0;
            check_valid    <= 1'b0;
            check_word     <= 16'h0000;
            check_zero     <= 1'b0;
            check_last     <= 1'b0;
            check_first    <= 1'b0;
            check_buffer   <= 2'd0;
        end else begin
            compare_valid <= write_valid;
            check_valid   <= compare_valid;
            if (write_valid) begin
                compare_word   <= write_word;
                compare_zero   <= write_zero;
                compare_last   <= write_last;
                compare_first  <= write_first;
                compare_buffer <= coding_buffer;
            end
            if (compare_valid) begin
                check_word   <= compare_word;
                check_zero   <= compare_zero;
                check_last   <= compare_last;
                check_first  <= compare_first;
                check_buffer <= compare_buffer;
            end
        end
    end

    assign check_equal = check_zero ? (check_word == 16'h0000)
                                    : (check_word == buffer_data[check_buffer]);

    // ------------------------------------------------------------
    //  Row status
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            equal_so_far   <= 1'b0;
            row_ready      <= 1'b0;
            row_equal      <= 1'b0;
            row_page_first <= 1'b0;
        end else begin
            if (check_valid) begin
                equal_so_far <= check_equal & (check_first | equal_so_far);
            end

            if (check_valid & check_last) begin
                row_ready      <= 1'b1;
                row_equal      <= check_equal & (check_first | equal_so_far);
                row_page_first <= check_zero;
            end else if (row_take) begin
                row_ready <= 1'b0;
            end
        end
    end

endmodule
