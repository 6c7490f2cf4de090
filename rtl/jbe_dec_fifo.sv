// ----------------------------------------------------------------
//  jbe_dec_fifo.sv    Four-entry decision FIFO before the coder
// ----------------------------------------------------------------

module jbe_dec_fifo (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       in_valid,
    output logic       in_ready,
    input  logic [9:0] in_cx,
    input  logic       in_bit,
    input  logic       in_last,

    output logic       out_valid,
    input  logic       out_ready,
    output logic [9:0] out_cx,
    output logic       out_bit,
    output logic       out_last
);

    localparam int DEPTH = 4;

    logic [11:0]            entry [DEPTH];
    logic [11:0]            head;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;
    logic                   push;
    logic                   pop;

    // Space is judged on the registered count alone, so the coder's
    // ready never reaches the former's advance enable
    assign in_ready  = (count != 3'(DEPTH));
    assign push      = in_valid & in_ready;
    assign out_valid = (count != 3'd0);
    assign pop       = out_valid & out_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push & !pop) begin
                count <= count + 3'd1;
            end else if (pop & !push) begin
                count <= count - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= {in_last, in_bit, in_cx};
        end
    end

    assign head     = entry[read_pointer];
    assign out_cx   = head[9:0];
    assign out_bit  = head[10];
    assign out_last = head[11];

endmodule
