// ----------------------------------------------------------------
//  jbe_byte_fifo.sv    coded-byte FIFO, two writes per cycle
// ----------------------------------------------------------------

module jbe_byte_fifo #(
    parameter int DEPTH   = 48,
    parameter int RESERVE = 17
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] write_count,
    input  logic [7:0] write_byte0,
    input  logic       write_eos0,
    input  logic [7:0] write_byte1,
    input  logic       write_eos1,
    output logic       room,
    output logic       empty,
    input  logic       byte_clk,
    input  logic       byte_rst_n,
    output logic       bf_valid,
    output logic [7:0] bf_byte,
    output logic       bf_eos,
    input  logic       bf_pop
);

    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    // byte_clk is clk divided by two with aligned rising edges. The core
    // side reads read_index straight from its flops. The read side takes
    // the write pointer through a byte_clk register, so that every read
    // side flop and clock gate sees a pointer that is stable across the
    // shared edge, in a zero-delay simulation as on silicon.
    logic [INDEX_BITS-1:0] write_index;
    logic                  write_lap;
    logic [INDEX_BITS-1:0] read_index;
    logic                  read_lap;
    logic [8:0]            entries [DEPTH];

    // ------------------------------------------------------------
    //  Write side
    // ------------------------------------------------------------

    logic [INDEX_BITS-1:0] write_index1;
    logic [INDEX_BITS-1:0] write_index2;
    logic                  wrap1;
    logic                  wrap2;

    assign wrap1        = write_index == INDEX_BITS'(DEPTH - 1);
    assign wrap2        = write_index == INDEX_BITS'(DEPTH - 2);
    assign write_index1 = wrap1 ? '0 : write_index + 1'b1;
    assign write_index2 = wrap1 ? INDEX_BITS'(1) : (wrap2 ? '0 : write_index + INDEX_BITS'(2));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            write_lap   <= 1'b0;
        end else if (write_count == 2'd2) begin
            write_index <= write_index2;
            write_lap   <= write_lap ^ (wrap1 | wrap2);
        end else if (write_count == 2'd1) begin
            write_index <= write_index1;
            write_lap   <= write_lap ^ wrap1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < DEPTH; e++) begin
                entries[e] <= '0;
            end
        end else begin
            for (int e = 0; e < DEPTH; e++) begin
                if (write_count != 2'd0 && write_index == INDEX_BITS'(e)) begin
                    entries[e] <= {write_eos0, write_byte0};
                end else if (write_count == 2'd2 && write_index1 == INDEX_BITS'(e)) begin
                    entries[e] <= {write_eos1, write_byte1};
                end
            end
        end
    end

    // ------------------------------------------------------------
    //  Fill level
    // ------------------------------------------------------------

    // Issue needs RESERVE free entries, the most that the decisions already
    // issued, their flush and the end marker can still write.
    logic [COUNT_BITS-1:0] used;

    always_comb begin
        if (write_lap == read_lap) begin
            used = COUNT_BITS'(write_index) - COUNT_BITS'(read_index);
        end else begin
            used = COUNT_BITS'(DEPTH) + COUNT_BITS'(write_index) - COUNT_BITS'(read_index);
        end
    end

    assign room  = used <= COUNT_BITS'(DEPTH - RESERVE);
    assign empty = write_index == read_index && write_lap == read_lap;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (int'(used) + int'(write_count) <= DEPTH)
                else $error("%m: byte FIFO overflow");
        end
    end

    // ------------------------------------------------------------
    //  Read side
    // ------------------------------------------------------------

    logic [INDEX_BITS-1:0] write_index_seen;
    logic                  write_lap_seen;
    logic                  read_wrap;

    always_ff @(posedge byte_clk or negedge byte_rst_n) begin
        if (!byte_rst_n) begin
            write_index_seen <= '0;
            write_lap_seen   <= 1'b0;
        end else begin
            write_index_seen <= write_index;
            write_lap_seen   <= write_lap;
        end
    end

    assign read_wrap = read_index == INDEX_BITS'(DEPTH - 1);
    assign bf_valid  = read_index != write_index_seen || read_lap != write_lap_seen;
    assign bf_byte   = entries[read_index][7:0];
    assign bf_eos    = entries[read_index][8];

    always_ff @(posedge byte_clk or negedge byte_rst_n) begin
        if (!byte_rst_n) begin
            read_index <= '0;
            read_lap   <= 1'b0;
        end else if (bf_pop && bf_valid) begin
            read_index <= read_wrap ? '0 : read_index + 1'b1;
            read_lap   <= read_lap ^ read_wrap;
        end
    end

endmodule
