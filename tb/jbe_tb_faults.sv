// ----------------------------------------------------------------
//  jbe_tb_faults.sv    memory faults for the SRAM models
// ----------------------------------------------------------------

package jbe_tb_faults;

    localparam int LANES  = 2;
    localparam int MACROS = 5;
    localparam int STATE  = 4;

    typedef enum logic [1:0] {
        NONE,
        STUCK,
        COUPLING
    } kind_t;

    // A stuck cell reads value whatever is written to it. A coupled cell
    // (the victim) is set to value when a write moves the aggressor cell
    // to aggressor_value, which must lie in another word.
    typedef struct packed {
        kind_t      kind;
        logic [7:0] address;
        logic [4:0] bit_index;
        logic       value;
        logic [7:0] aggressor_address;
        logic [4:0] aggressor_bit;
        logic       aggressor_value;
    } fault_t;

    fault_t faults [LANES][MACROS] = '{default: '{default: '0}};

    // Set by each model from its instance name, so that the bench can tell
    // the fault models from the kit's, which take no fault
    bit registered [LANES][MACROS] = '{default: '{default: 1'b0}};
    int registrations = 0;

    function automatic void register(input int lane, input int macro);
        if (lane >= 0 && lane < LANES && macro >= 0 && macro < MACROS) begin
            registered[lane][macro] = 1'b1;
            registrations++;
        end
    endfunction

    function automatic void clear();
        for (int lane = 0; lane < LANES; lane++)
            for (int macro = 0; macro < MACROS; macro++)
                faults[lane][macro] = '0;
    endfunction

    // Lane and macro number from a macro instance name, -1 if not a lane macro.
    // Row buffer k is g_buffer[k] of the row store, the state macro is 4.
    function automatic void locate(input string path, output int lane, output int macro);
        lane = -1;
        macro = -1;
        for (int at = 0; at + 6 <= path.len(); at++) begin
            if (path.substr(at, at + 5) == "u_lane" && path[at + 6] inside {"0", "1"})
                lane = path[at + 6] - "0";
            if (at + 8 <= path.len() && path.substr(at, at + 7) == "u_state.")
                macro = STATE;
            if (at + 10 <= path.len() && path.substr(at, at + 8) == "g_buffer[" && path[at + 9] inside {"0", "1", "2", "3"})
                macro = path[at + 9] - "0";
        end
    endfunction

    // Stored word after a write, with a stuck cell held
    function automatic logic [31:0] stored(input fault_t fault, input logic [7:0] address, input logic [31:0] word);
        if (fault.kind == STUCK && fault.address == address)
            word[fault.bit_index] = fault.value;
        return word;
    endfunction

    // True when a write of word over old moves the aggressor cell
    function automatic bit triggers(input fault_t fault, input logic [7:0] address,
                                    input logic [31:0] old, input logic [31:0] word);
        return fault.kind == COUPLING && fault.address != address && fault.aggressor_address == address
            && old[fault.aggressor_bit] === !fault.aggressor_value
            && word[fault.aggressor_bit] === fault.aggressor_value;
    endfunction

endpackage
