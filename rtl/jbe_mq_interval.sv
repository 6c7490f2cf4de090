// ----------------------------------------------------------------
//  jbe_mq_interval.sv    S3 interval update and state write
// ----------------------------------------------------------------

module jbe_mq_interval (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init,
    input  logic        in_valid,
    input  logic        in_bit,
    input  logic        in_last,
    input  logic [9:0]  in_context,
    input  logic [31:0] in_word,
    input  logic [5:0]  in_index,
    input  logic        in_mps,
    output logic        write_valid,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,
    output logic        out_valid,
    output logic        out_last,
    output logic [15:0] out_add,
    output logic [3:0]  out_shift,
    output logic [15:0] interval
);

    // ------------------------------------------------------------
    //  S3 registers
    // ------------------------------------------------------------

    logic        valid;
    logic        bit_value;
    logic        last;
    logic [9:0]  context_id;
    logic [31:0] word;
    logic [5:0]  index;
    logic        mps;
    logic [15:0] qe;
    logic [3:0]  qe_zeros;
    logic [5:0]  next_mps;
    logic [5:0]  next_lps;
    logic        switch_mps;
    logic [15:0] a_reg;

    // ------------------------------------------------------------
    //  Table lookups
    // ------------------------------------------------------------

    // Three rows are looked up for the decision in S2: its own forwarded
    // state, and the NMPS and NLPS states of the decision in S3. The S3
    // outcome picks one at the end of the cycle when both share a context.
    logic [15:0] word_qe;
    logic [3:0]  word_qe_zeros;
    logic [5:0]  word_next_mps;
    logic [5:0]  word_next_lps;
    logic        word_switch;

    logic [15:0] after_mps_qe;
    logic [3:0]  after_mps_qe_zeros;
    logic [5:0]  after_mps_next_mps;
    logic [5:0]  after_mps_next_lps;
    logic        after_mps_switch;

    logic [15:0] after_lps_qe;
    logic [3:0]  after_lps_qe_zeros;
    logic [5:0]  after_lps_next_mps;
    logic [5:0]  after_lps_next_lps;
    logic        after_lps_switch;

    jbe_qe_table u_word_row (
        .index      (in_index),
        .qe         (word_qe),
        .qe_zeros   (word_qe_zeros),
        .next_mps   (word_next_mps),
        .next_lps   (word_next_lps),
        .switch_mps (word_switch)
    );

    jbe_qe_table u_after_mps_row (
        .index      (next_mps),
        .qe         (after_mps_qe),
        .qe_zeros   (after_mps_qe_zeros),
        .next_mps   (after_mps_next_mps),
        .next_lps   (after_mps_next_lps),
        .switch_mps (after_mps_switch)
    );

    jbe_qe_table u_after_lps_row (
        .index      (next_lps),
        .qe         (after_lps_qe),
        .qe_zeros   (after_lps_qe_zeros),
        .next_mps   (after_lps_next_mps),
        .next_lps   (after_lps_next_lps),
        .switch_mps (after_lps_switch)
    );

    // ------------------------------------------------------------
    //  Interval update
    // ------------------------------------------------------------

    logic [15:0] difference;
    logic        lps;
    logic        short_interval;
    logic        use_qe;
    logic        renormalize;
    logic [15:0] qe_normal;
    logic [15:0] a_next;

    logic [16:0] twice_difference;
    logic        no_borrow;
    logic        unused_carry;

    jbe_prefix_adder #(.WIDTH(16)) u_difference (
        .a         (a_reg),
        .b         (~qe),
        .carry_in  (1'b1),
        .sum       (difference),
        .carry_out (unused_carry)
    );

    jbe_prefix_adder #(.WIDTH(17)) u_compare (
        .a         ({1'b0, a_reg}),
        .b         (~{qe, 1'b0}),
        .carry_in  (1'b1),
        .sum       (twice_difference),
        .carry_out (no_borrow)
    );

    assign lps            = bit_value ^ mps;
    assign short_interval = ~no_borrow;
    assign use_qe      = lps ^ short_interval;
    assign renormalize = lps | ~difference[15];
    assign qe_normal   = qe << qe_zeros;

    always_comb begin
        if (use_qe) begin
            a_next    = qe_normal;
            out_shift = qe_zeros;
        end else if (difference[15]) begin
            a_next    = difference;
            out_shift = 4'd0;
        end else if (difference[14]) begin
            a_next    = {difference[14:0], 1'b0};
            out_shift = 4'd1;
        end else begin
            a_next    = {difference[13:0], 2'b00};
            out_shift = 4'd2;
        end
    end

    assign out_valid = valid;
    assign out_last  = valid & last;
    assign out_add   = use_qe ? 16'h0000 : qe;
    assign interval  = a_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_reg <= 16'h8000;
        end else if (init) begin
            a_reg <= 16'h8000;
        end else if (valid) begin
            a_reg <= a_next;
        end
    end

    // ------------------------------------------------------------
    //  New state and word write
    // ------------------------------------------------------------

    logic [5:0] new_index;
    logic       new_mps;
    logic [7:0] new_field;

    assign new_index = lps ? next_lps : (renormalize ? next_mps : index);
    assign new_mps   = mps ^ (lps & switch_mps);
    assign new_field = {1'b0, new_mps, new_index};

    always_comb begin
        write_data = word;
        case (context_id[1:0])
            2'd0:    write_data[7:0]   = new_field;
            2'd1:    write_data[15:8]  = new_field;
            2'd2:    write_data[23:16] = new_field;
            default: write_data[31:24] = new_field;
        endcase
    end

    assign write_valid   = valid;
    assign write_address = context_id[9:2];

    // ------------------------------------------------------------
    //  Next decision
    // ------------------------------------------------------------

    // A decision in S2 on the word being written now takes the written word
    // whole (the patch of every field), and on the same context takes the
    // state this decision leaves.
    logic same_word;
    logic same_context;

    assign same_word    = valid && in_valid && in_context[9:2] == context_id[9:2];
    assign same_context = same_word && in_context[1:0] == context_id[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid      <= 1'b0;
            bit_value  <= 1'b0;
            last       <= 1'b0;
            context_id <= '0;
            word       <= '0;
        end else begin
            valid      <= in_valid;
            bit_value  <= in_bit;
            last       <= in_last;
            context_id <= in_context;
            word       <= same_word ? write_data : in_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index      <= '0;
            mps        <= 1'b0;
            qe         <= '0;
            qe_zeros   <= '0;
            next_mps   <= '0;
            next_lps   <= '0;
            switch_mps <= 1'b0;
        end else if (!same_context) begin
            index      <= in_index;
            mps        <= in_mps;
            qe         <= word_qe;
            qe_zeros   <= word_qe_zeros;
            next_mps   <= word_next_mps;
            next_lps   <= word_next_lps;
            switch_mps <= word_switch;
        end else if (lps) begin
            index      <= next_lps;
            mps        <= new_mps;
            qe         <= after_lps_qe;
            qe_zeros   <= after_lps_qe_zeros;
            next_mps   <= after_lps_next_mps;
            next_lps   <= after_lps_next_lps;
            switch_mps <= after_lps_switch;
        end else if (renormalize) begin
            index      <= next_mps;
            qe         <= after_mps_qe;
            qe_zeros   <= after_mps_qe_zeros;
            next_mps   <= after_mps_next_mps;
            next_lps   <= after_mps_next_lps;
            switch_mps <= after_mps_switch;
        end
    end

endmodule
