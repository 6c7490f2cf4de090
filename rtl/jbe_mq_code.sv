// ----------------------------------------------------------------
//  jbe_mq_code.sv    S4 code register, byte-out and flush
// ----------------------------------------------------------------

module jbe_mq_code (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init,
    input  logic        in_valid,
    input  logic        in_last,
    input  logic [15:0] in_add,
    input  logic [3:0]  in_shift,
    input  logic [15:0] interval,
    output logic [1:0]  out_count,
    output logic [7:0]  out_byte0,
    output logic [7:0]  out_byte1,
    output logic        out_eos0,
    output logic        out_eos1
);

    typedef enum logic [2:0] {
        PHASE_CODE,
        PHASE_SETBITS,
        PHASE_FLUSH,
        PHASE_HELD,
        PHASE_MARKER
    } phase_t;

    // ------------------------------------------------------------
    //  S4 registers
    // ------------------------------------------------------------

    logic        valid;
    logic        last;
    logic [15:0] add;
    logic [3:0]  shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            last  <= 1'b0;
            add   <= '0;
            shift <= '0;
        end else begin
            valid <= in_valid;
            last  <= in_last;
            add   <= in_valid ? in_add : 16'h0000;
            shift <= in_shift;
        end
    end

    // The code register is kept as C << CT, the value C will have at the
    // next byte-out. A renormalization shift then only moves CT, and each
    // byte-out takes its byte from fixed bit positions. The addend is
    // aligned instead (C += Qe becomes code += Qe << CT).
    logic [27:0] code;
    logic [3:0]  count;
    logic [7:0]  held;
    logic        first;
    phase_t      phase;

    // ------------------------------------------------------------
    //  Add
    // ------------------------------------------------------------

    logic [27:0] addend;
    logic [27:0] sum;

    assign addend = {12'h000, add} << count;
    // Carry select at bit 19: the byte-out decisions below use only bits
    // 27:19, so they are made for both carries out of the low part and
    // picked by that carry at the end.
    logic [18:0] low_sum;
    logic        low_carry;
    logic [8:0]  high_sum0;
    logic [8:0]  high_sum1;
    logic        unused_carry0;
    logic        unused_carry1;

    jbe_prefix_adder #(.WIDTH(19)) u_low (
        .a         (code[18:0]),
        .b         (addend[18:0]),
        .carry_in  (1'b0),
        .sum       (low_sum),
        .carry_out (low_carry)
    );

    jbe_prefix_adder #(.WIDTH(9)) u_high0 (
        .a         (code[27:19]),
        .b         (addend[27:19]),
        .carry_in  (1'b0),
        .sum       (high_sum0),
        .carry_out (unused_carry0)
    );

    jbe_prefix_adder #(.WIDTH(9)) u_high1 (
        .a         (code[27:19]),
        .b         (addend[27:19]),
        .carry_in  (1'b1),
        .sum       (high_sum1),
        .carry_out (unused_carry1)
    );

    assign sum = {low_carry ? high_sum1 : high_sum0, low_sum};

    // ------------------------------------------------------------
    //  First byte-out
    // ------------------------------------------------------------

    // Fast renormalization with two chained byte-outs, as in "A Hardware
    // Accelerator IP for EBCOT Tier-1 Coding in JPEG2000 Standard"
    // (Proposed architecture, Fast Renormalization). A shift of at most 15
    // leaves at most one byte-out after the first, since CT is reloaded
    // with 7 or 8.
    logic        flushing;
    logic        byteout1;
    logic [3:0]  remaining;
    logic        held_ff;
    logic        held_fe;
    logic [7:0]  held_plus;
    logic [1:0]  stuff_pair;
    logic [7:0]  emit_pair [2];
    logic [7:0]  byte_pair [2];
    logic [1:0]  byte_ff_pair;
    logic        stuff1;
    logic [7:0]  emit1;
    logic [7:0]  byte1;
    logic        byte1_ff;
    logic [27:0] code1;

    assign flushing  = phase == PHASE_FLUSH;
    assign byteout1  = (valid && shift >= count) || flushing;
    assign remaining = shift - count;
    assign held_ff   = held == 8'hFF;
    assign held_fe   = held == 8'hFE;
    assign held_plus = held + 8'd1;

    // A carry that made the held byte 0xFF is taken out of bit 27
    for (genvar c = 0; c < 2; c++) begin : g_carry
        logic [8:0] high;
        assign high = c ? high_sum1 : high_sum0;
        assign stuff_pair[c] = held_ff | (high[8] & held_fe);
        assign emit_pair[c]  = held_ff ? 8'hFF : (high[8] ? held_plus : held);
        assign byte_pair[c]  = stuff_pair[c] ? {held_ff & high[8], high[7:1]} : high[7:0];
        assign byte_ff_pair[c] = byte_pair[c] == 8'hFF;
    end

    assign stuff1   = stuff_pair[low_carry];
    assign emit1    = emit_pair[low_carry];
    assign byte1    = byte_pair[low_carry];
    assign byte1_ff = byte_ff_pair[low_carry];
    assign code1    = stuff1 ? {1'b0, sum[19:0], 7'b0} : {1'b0, sum[18:0], 8'b0};

    // ------------------------------------------------------------
    //  Second byte-out
    // ------------------------------------------------------------

    // Bit 27 of code1 is 0, so no carry reaches this byte-out
    logic        byteout2;
    logic [7:0]  byte2;
    logic [27:0] code2;

    assign byteout2 = byteout1 && (flushing || (stuff1 ? remaining >= 4'd7 : remaining >= 4'd8));

    always_comb begin
        if (byte1_ff) begin
            byte2 = {1'b0, code1[26:20]};
            code2 = {1'b0, code1[19:0], 7'b0};
        end else begin
            byte2 = code1[26:19];
            code2 = {1'b0, code1[18:0], 8'b0};
        end
    end

    // ------------------------------------------------------------
    //  CT
    // ------------------------------------------------------------

    logic [3:0] count_none;
    logic [3:0] count_one_7;
    logic [3:0] count_one_8;
    logic [4:0] count_two_14;
    logic [4:0] count_two_15;
    logic [4:0] count_two_16;
    logic [4:0] count_two;
    logic [3:0] count_next;

    assign count_none   = count - shift;
    assign count_one_7  = 4'd7 - remaining;
    assign count_one_8  = 4'd8 - remaining;
    assign count_two_14 = 5'd14 - {1'b0, remaining};
    assign count_two_15 = 5'd15 - {1'b0, remaining};
    assign count_two_16 = 5'd16 - {1'b0, remaining};

    always_comb begin
        case ({stuff1, byte1_ff})
            2'b11:   count_two = count_two_14;
            2'b00:   count_two = count_two_16;
            default: count_two = count_two_15;
        endcase
        if (byteout2) begin
            count_next = count_two[3:0];
        end else if (byteout1) begin
            count_next = stuff1 ? count_one_7 : count_one_8;
        end else begin
            count_next = count_none;
        end
    end

    // ------------------------------------------------------------
    //  SETBITS
    // ------------------------------------------------------------

    // T.88 E.2.9 reduced to the low 16 bits of C: they become 0x7FFF when
    // C + A leaves them without a carry, and 0xFFFF otherwise.
    logic [27:0] code_right;
    logic [16:0] setbits_sum;
    logic [15:0] low_value;
    logic [27:0] low_mask;
    logic [27:0] code_set;

    assign code_right = code >> count;
    assign setbits_sum    = {1'b0, code_right[15:0]} + {1'b0, interval};
    assign low_value  = setbits_sum[16] ? 16'hFFFF : 16'h7FFF;
    assign low_mask   = {12'h000, 16'hFFFF} << count;
    assign code_set   = (code & ~low_mask) | ({12'h000, low_value} << count);

    // ------------------------------------------------------------
    //  Code registers
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code  <= '0;
            count <= 4'd12;
            held  <= '0;
            first <= 1'b1;
        end else if (init) begin
            code  <= '0;
            count <= 4'd12;
            held  <= '0;
            first <= 1'b1;
        end else if (phase == PHASE_SETBITS) begin
            code  <= code_set;
        end else if (byteout2) begin
            code  <= code2;
            count <= count_next;
            held  <= byte2;
            first <= 1'b0;
        end else if (byteout1) begin
            code  <= code1;
            count <= count_next;
            held  <= byte1;
            first <= 1'b0;
        end else if (valid) begin
            code  <= sum;
            count <= count_next;
        end
    end

    // ------------------------------------------------------------
    //  Flush sequence
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_CODE;
        end else begin
            case (phase)
                PHASE_CODE:    phase <= phase_t'((valid && last) ? PHASE_SETBITS : PHASE_CODE);
                PHASE_SETBITS: phase <= PHASE_FLUSH;
                PHASE_FLUSH:   phase <= PHASE_HELD;
                PHASE_HELD:    phase <= phase_t'(held_ff ? PHASE_CODE : PHASE_MARKER);
                default:       phase <= PHASE_CODE;
            endcase
        end
    end

    // ------------------------------------------------------------
    //  Finished bytes
    // ------------------------------------------------------------

    // The first byte-out of a segment pushes out the dummy byte, which is
    // dropped.
    always_comb begin
        out_count = 2'd0;
        out_byte0 = emit1;
        out_byte1 = byte1;
        out_eos0  = 1'b0;
        out_eos1  = 1'b0;
        case (phase)
            PHASE_HELD: begin
                out_count = 2'd2;
                out_byte0 = held;
                out_byte1 = held_ff ? 8'hAC : 8'hFF;
                out_eos1  = held_ff;
            end
            PHASE_MARKER: begin
                out_count = 2'd1;
                out_byte0 = 8'hAC;
                out_eos0  = 1'b1;
            end
            default: begin
                if (byteout1 && first) begin
                    out_count = {1'b0, byteout2};
                    out_byte0 = byte1;
                end else if (byteout1) begin
                    out_count = byteout2 ? 2'd2 : 2'd1;
                end
            end
        endcase
    end

    // ------------------------------------------------------------
    //  Checks
    // ------------------------------------------------------------

    // A third byte-out in one decision is outside the design
    always_ff @(posedge clk) begin
        if (rst_n && byteout2 && !flushing) begin
            assert (count_two != 5'd0 && !count_two[4])
                else $error("%m: third byte-out in one decision");
        end
    end

endmodule
