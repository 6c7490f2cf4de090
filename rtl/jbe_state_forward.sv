// ----------------------------------------------------------------
//  jbe_state_forward.sv    S2 state word merge
// ----------------------------------------------------------------

module jbe_state_forward (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] read_data,
    input  logic [9:0]  context_id,
    input  logic        write_valid,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    output logic [31:0] merged_word,
    output logic [5:0]  field_index,
    output logic        field_mps
);

    // ------------------------------------------------------------
    //  Registers
    // ------------------------------------------------------------

    // The macro output goes straight into read_word, with no logic in front.
    logic [31:0] read_word;
    logic        s4_valid;
    logic [7:0]  s4_address;
    logic [31:0] s4_word;
    logic        s5_valid;
    logic [7:0]  s5_address;
    logic [31:0] s5_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word  <= '0;
            s4_valid   <= 1'b0;
            s4_address <= '0;
            s4_word    <= '0;
            s5_valid   <= 1'b0;
            s5_address <= '0;
            s5_word    <= '0;
        end else begin
            read_word  <= read_data;
            s4_valid   <= write_valid;
            s4_address <= write_address;
            s4_word    <= write_data;
            s5_valid   <= s4_valid;
            s5_address <= s4_address;
            s5_word    <= s4_word;
        end
    end

    // ------------------------------------------------------------
    //  Youngest write first
    // ------------------------------------------------------------

    // The word of the decision now in S4 was written after this decision's
    // read, and the one in S5 on the same edge, which leaves the read word
    // unusable. The decision in S3 is patched in by the interval stage.
    logic s4_hit;
    logic s5_hit;

    assign s4_hit = s4_valid && s4_address == context_id[9:2];
    assign s5_hit = s5_valid && s5_address == context_id[9:2];

    always_comb begin
        if (s4_hit) begin
            merged_word = s4_word;
        end else if (s5_hit) begin
            merged_word = s5_word;
        end else begin
            merged_word = read_word;
        end
    end

    // ------------------------------------------------------------
    //  Field select
    // ------------------------------------------------------------

    logic [7:0] field;

    always_comb begin
        case (context_id[1:0])
            2'd0:    field = merged_word[7:0];
            2'd1:    field = merged_word[15:8];
            2'd2:    field = merged_word[23:16];
            default: field = merged_word[31:24];
        endcase
    end

    assign field_index = field[5:0];
    assign field_mps   = field[6];

endmodule
