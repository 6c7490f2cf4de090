// ----------------------------------------------------------------
//  jbe_coder.sv    MQ coding pipeline of one lane
// ----------------------------------------------------------------

module jbe_coder #(
    parameter int BYTE_FIFO_DEPTH = 96
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        macro_rst_n,
    input  logic        test_mode,
    input  logic        dec_valid,
    output logic        dec_ready,
    input  logic [9:0]  dec_cx,
    input  logic        dec_bit,
    input  logic        dec_last,
    output logic        coder_idle,
    output logic        seg_done,
    output logic        bytes_empty,
    input  logic        byte_clk,
    input  logic        byte_rst_n,
    output logic        bf_valid,
    output logic [7:0]  bf_byte,
    output logic        bf_eos,
    input  logic        bf_pop,
    input  logic        bist_en,
    input  logic        bist_rd_en,
    input  logic [7:0]  bist_rd_addr,
    input  logic        bist_wr_en,
    input  logic [7:0]  bist_wr_addr,
    input  logic [31:0] bist_wr_data,
    output logic [31:0] bist_rd_data
);

    // Byte FIFO entries that issue keeps free. After the last check the
    // decisions in S0 to S4 write at most two bytes each (10), S5 holds two,
    // the flush writes two and the held byte, 0xFF and 0xAC follow (5).
    // 17 is also the least depth that can code at all.
    localparam int BYTE_RESERVE = 17;

    if (BYTE_FIFO_DEPTH < BYTE_RESERVE || BYTE_FIFO_DEPTH > 96) begin : g_depth_check
        $error("BYTE_FIFO_DEPTH must be 17 to 96");
    end

    typedef enum logic [1:0] {
        MODE_START,
        MODE_CLEAR,
        MODE_CODE,
        MODE_DRAIN
    } mode_t;

    // ------------------------------------------------------------
    //  Control
    // ------------------------------------------------------------

    mode_t      mode;
    logic [7:0] clear_address;
    logic       idle;
    logic       open_segment;
    logic       byte_room;
    logic       fifo_empty;
    logic       issue;
    logic       eos_written;

    assign dec_ready = mode == MODE_CODE && byte_room;
    assign issue     = dec_valid && dec_ready;

    // The clear waits one cycle after reset, so that a macro access never
    // follows a BIST_EN change directly.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode          <= MODE_START;
            clear_address <= '0;
            idle          <= 1'b0;
            open_segment  <= 1'b0;
        end else begin
            case (mode)
                MODE_START: begin
                    mode <= MODE_CLEAR;
                end
                MODE_CLEAR: begin
                    clear_address <= clear_address + 8'd1;
                    if (clear_address == 8'hFF) begin
                        mode <= MODE_CODE;
                        idle <= 1'b1;
                    end
                end
                MODE_CODE: begin
                    if (issue) begin
                        idle         <= 1'b0;
                        open_segment <= 1'b1;
                    end
                    if (issue && dec_last) begin
                        mode <= MODE_DRAIN;
                    end
                end
                default: begin
                    if (eos_written) begin
                        mode         <= MODE_CLEAR;
                        open_segment <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign coder_idle  = idle;
    assign bytes_empty = fifo_empty && !open_segment;

    // ------------------------------------------------------------
    //  S0 and S1
    // ------------------------------------------------------------

    logic        s1_valid;
    logic        s1_bit;
    logic        s1_last;
    logic [9:0]  s1_context;
    logic        s2_valid;
    logic        s2_bit;
    logic        s2_last;
    logic [9:0]  s2_context;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_bit     <= 1'b0;
            s1_last    <= 1'b0;
            s1_context <= '0;
            s2_valid   <= 1'b0;
            s2_bit     <= 1'b0;
            s2_last    <= 1'b0;
            s2_context <= '0;
        end else begin
            s1_valid   <= issue;
            s1_bit     <= dec_bit;
            s1_last    <= dec_last;
            s1_context <= dec_cx;
            s2_valid   <= s1_valid;
            s2_bit     <= s1_bit;
            s2_last    <= s1_last;
            s2_context <= s1_context;
        end
    end

    // ------------------------------------------------------------
    //  State macro
    // ------------------------------------------------------------

    logic [31:0] read_data;
    logic        decision_write;
    logic [7:0]  decision_address;
    logic [31:0] decision_word;
    logic        clearing;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    assign clearing      = mode == MODE_CLEAR;
    assign write_enable  = decision_write | clearing;
    assign write_address = clearing ? clear_address : decision_address;
    assign write_data    = clearing ? 32'h0 : decision_word;
    assign bist_rd_data  = read_data;

    // The macro check stays armed while BIST holds the coding path in reset
    jbe_sram_state u_state (
        .clk          (clk),
        .rst_n        (macro_rst_n),
        .test_mode    (test_mode),
        .rd_en        (issue),
        .rd_addr      (dec_cx[9:2]),
        .rd_data      (read_data),
        .wr_en        (write_enable),
        .wr_addr      (write_address),
        .wr_data      (write_data),
        .bist_en      (bist_en),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data)
    );

    // ------------------------------------------------------------
    //  S2 forwarding
    // ------------------------------------------------------------

    logic [31:0] merged_word;
    logic [5:0]  field_index;
    logic        field_mps;

    jbe_state_forward u_forward (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_data     (read_data),
        .context_id    (s2_context),
        .write_valid   (decision_write),
        .write_address (decision_address),
        .write_data    (decision_word),
        .merged_word   (merged_word),
        .field_index   (field_index),
        .field_mps     (field_mps)
    );

    // ------------------------------------------------------------
    //  S3 interval
    // ------------------------------------------------------------

    logic        init;
    logic        s4_valid;
    logic        s4_last;
    logic [15:0] s4_add;
    logic [3:0]  s4_shift;
    logic [15:0] interval;

    assign init = clearing;

    jbe_mq_interval u_interval (
        .clk           (clk),
        .rst_n         (rst_n),
        .init          (init),
        .in_valid      (s2_valid),
        .in_bit        (s2_bit),
        .in_last       (s2_last),
        .in_context    (s2_context),
        .in_word       (merged_word),
        .in_index      (field_index),
        .in_mps        (field_mps),
        .write_valid   (decision_write),
        .write_address (decision_address),
        .write_data    (decision_word),
        .out_valid     (s4_valid),
        .out_last      (s4_last),
        .out_add       (s4_add),
        .out_shift     (s4_shift),
        .interval      (interval)
    );

    // ------------------------------------------------------------
    //  S4 code register
    // ------------------------------------------------------------

    logic [1:0] code_count;
    logic [7:0] code_byte0;
    logic [7:0] code_byte1;
    logic       code_eos0;
    logic       code_eos1;

    jbe_mq_code u_code (
        .clk       (clk),
        .rst_n     (rst_n),
        .init      (init),
        .in_valid  (s4_valid),
        .in_last   (s4_last),
        .in_add    (s4_add),
        .in_shift  (s4_shift),
        .interval  (interval),
        .out_count (code_count),
        .out_byte0 (code_byte0),
        .out_byte1 (code_byte1),
        .out_eos0  (code_eos0),
        .out_eos1  (code_eos1)
    );

    // ------------------------------------------------------------
    //  S5 byte writes
    // ------------------------------------------------------------

    logic [1:0] s5_count;
    logic [7:0] s5_byte0;
    logic [7:0] s5_byte1;
    logic       s5_eos0;
    logic       s5_eos1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_count    <= '0;
            s5_byte0    <= '0;
            s5_byte1    <= '0;
            s5_eos0     <= 1'b0;
            s5_eos1     <= 1'b0;
            eos_written <= 1'b0;
        end else begin
            s5_count    <= code_count;
            s5_byte0    <= code_byte0;
            s5_byte1    <= code_byte1;
            s5_eos0     <= code_eos0 && code_count != 2'd0;
            s5_eos1     <= code_eos1 && code_count == 2'd2;
            eos_written <= s5_eos0 | s5_eos1;
        end
    end

    assign seg_done = eos_written;

    jbe_byte_fifo #(
        .DEPTH   (BYTE_FIFO_DEPTH),
        .RESERVE (BYTE_RESERVE)
    ) u_bytes (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_count (s5_count),
        .write_byte0 (s5_byte0),
        .write_eos0  (s5_eos0),
        .write_byte1 (s5_byte1),
        .write_eos1  (s5_eos1),
        .room        (byte_room),
        .empty       (fifo_empty),
        .byte_clk    (byte_clk),
        .byte_rst_n  (byte_rst_n),
        .bf_valid    (bf_valid),
        .bf_byte     (bf_byte),
        .bf_eos      (bf_eos),
        .bf_pop      (bf_pop)
    );

endmodule
