// ----------------------------------------------------------------
//  jbe_tb_sram_1p.sv    row buffer macro model with memory faults
// ----------------------------------------------------------------

// Behaves as the kit's functional model of the macro while its entry in
// jbe_tb_faults is NONE.
module RM_IHPSG13_1P_256x16_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output wire [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM
);

    reg [15:0] memory [0:255];
    reg [15:0] read_data;

    int lane;
    int macro;

    initial begin
        jbe_tb_faults::locate($sformatf("%m"), lane, macro);
        jbe_tb_faults::register(lane, macro);
    end

    function automatic jbe_tb_faults::fault_t own_fault();
        if (lane >= 0 && macro >= 0)
            return jbe_tb_faults::faults[lane][macro];
        return jbe_tb_faults::fault_t'(0);
    endfunction

    // ------------------------------------------------------------
    //  BIST port select
    // ------------------------------------------------------------

    wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [15:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [15:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    // ------------------------------------------------------------
    //  Access
    // ------------------------------------------------------------

    always @(posedge clock) begin
        jbe_tb_faults::fault_t fault;
        logic [15:0]           word;
        fault = own_fault();

        if (enable && write) begin
            word = 16'(jbe_tb_faults::stored(fault, address, 32'((memory[address] & ~mask) | (data & mask))));
            memory[address] <= word;
            if (read)
                read_data <= word;
            if (jbe_tb_faults::triggers(fault, address, 32'(memory[address]), 32'(word)))
                memory[fault.address][fault.bit_index] <= fault.value;
        end else if (enable && read) begin
            read_data <= 16'(jbe_tb_faults::stored(fault, address, 32'(memory[address])));
        end
    end

    assign A_DOUT = read_data;

endmodule
