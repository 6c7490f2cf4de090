// ----------------------------------------------------------------
//  jbe_tb_sram_2p.sv    state macro model with memory faults
// ----------------------------------------------------------------

// Behaves as the kit's functional model of the macro while its entry in
// jbe_tb_faults is NONE.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    reg [31:0] memory [0:255];
    reg [31:0] read_data_a;
    reg [31:0] read_data_b;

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

    wire        clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        read_a    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data_a    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire        clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        read_b    = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [7:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] data_b    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

    // ------------------------------------------------------------
    //  Port A
    // ------------------------------------------------------------

    always @(posedge clock_a) begin
        jbe_tb_faults::fault_t fault;
        logic [31:0]           word;
        fault = own_fault();

        if (enable_a && write_a) begin
            word = jbe_tb_faults::stored(fault, address_a, (memory[address_a] & ~mask_a) | (data_a & mask_a));
            memory[address_a] <= word;
            if (read_a)
                read_data_a <= word;
            if (jbe_tb_faults::triggers(fault, address_a, memory[address_a], word))
                memory[fault.address][fault.bit_index] <= fault.value;
        end else if (enable_a && read_a) begin
            read_data_a <= jbe_tb_faults::stored(fault, address_a, memory[address_a]);
        end
    end

    // ------------------------------------------------------------
    //  Port B
    // ------------------------------------------------------------

    always @(posedge clock_b) begin
        jbe_tb_faults::fault_t fault;
        logic [31:0]           word;
        fault = own_fault();

        if (enable_b && write_b) begin
            word = jbe_tb_faults::stored(fault, address_b, (memory[address_b] & ~mask_b) | (data_b & mask_b));
            memory[address_b] <= word;
            if (read_b)
                read_data_b <= word;
            if (jbe_tb_faults::triggers(fault, address_b, memory[address_b], word))
                memory[fault.address][fault.bit_index] <= fault.value;
        end else if (enable_b && read_b) begin
            read_data_b <= jbe_tb_faults::stored(fault, address_b, memory[address_b]);
        end
    end

    assign A_DOUT = read_data_a;
    assign B_DOUT = read_data_b;

endmodule
