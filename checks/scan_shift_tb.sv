// ----------------------------------------------------------------
//  scan_shift_tb.sv    shift and capture through every scan chain
// ----------------------------------------------------------------

// Icarus reads the wire delays of an SDF file in the time unit of the
// module that calls $sdf_annotate, so the testbench runs in picoseconds
// like the cell models
`timescale 1ps/1ps

module scan_shift_tb;

    localparam int         PERIOD_PS      = 40_000;
    localparam int         MAX_CHAINS     = 8;
    localparam logic [7:0] CAPTURE_INPUTS = 8'hA5;

    // Tester clocks by bit: core_clk, pix_clk, spi_sclk
    localparam logic [2:0] ALL_CLOCKS     = 3'b111;
    localparam logic [2:0] CORE_CLOCK     = 3'b001;
    localparam logic [2:0] PORT_CLOCKS    = 3'b110;
    localparam logic [2:0] NO_CLOCKS      = 3'b000;

    // ------------------------------------------------------------
    //  Chip in test mode
    // ------------------------------------------------------------

    // Scan inputs by index: pix_data[3:0], pix_valid, pix_row_start,
    // pix_page_start, spi_mosi
    logic [2:0] tester_clk  = 3'b000;
    logic       scan_enable = 1'b1;
    logic [7:0] scan_in     = 8'd0;
    wire  [7:0] bo_data;
    wire        irq;
    wire        spi_miso;
    wire        pix_ready;
    wire        bo_clk;
    wire        bo_lane;
    wire        bo_valid;
    wire        bo_eos;

    jbe_chip u_chip (
        .core_clk       (tester_clk[0]),
        .rst_n          (1'b1),
        .test_mode      (1'b1),
        .scan_en        (scan_enable),
        .irq            (irq),
        .spi_sclk       (tester_clk[2]),
        .spi_csn        (1'b1),
        .spi_mosi       (scan_in[7]),
        .spi_miso       (spi_miso),
        .pix_clk        (tester_clk[1]),
        .pix_data       (scan_in[3:0]),
        .pix_valid      (scan_in[4]),
        .pix_row_start  (scan_in[5]),
        .pix_page_start (scan_in[6]),
        .pix_ready      (pix_ready),
        .bo_clk         (bo_clk),
        .bo_data        (bo_data),
        .bo_lane        (bo_lane),
        .bo_valid       (bo_valid),
        .bo_eos         (bo_eos),
        .bo_stall       (1'b0)
    );

    // chain_state[chain][position] is the Q pin of each listed flop,
    // position 0 next to the scan input
    `include "scan_probes.svh"

    // ------------------------------------------------------------
    //  Routed delays
    // ------------------------------------------------------------

    // The first flop of chain 0 must answer each shift edge late by its
    // clock tree and clock-to-Q delay, or the delays were not applied
    wire     first_flop  = chain_state[0][0];
    realtime edge_time   = 0.0;
    realtime first_delay = -1.0;

    always @(first_flop) begin
        if (edge_time > 0.0 && (first_delay < 0.0 || $realtime - edge_time < first_delay)) begin
            first_delay = $realtime - edge_time;
        end
    end

`ifdef ROUTED_DELAYS
    initial begin
        string sdf_file;

        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            $display("scan shift: no +sdf=FILE given");
            $finish;
        end
        $sdf_annotate(sdf_file, u_chip);
    end
`endif

    // ------------------------------------------------------------
    //  Chain table
    // ------------------------------------------------------------

    int           chain_count;
    int           input_index  [MAX_CHAINS];
    int           output_index [MAX_CHAINS];
    int           chain_length [MAX_CHAINS];
    logic [255:0] input_name   [MAX_CHAINS];
    logic [255:0] output_name  [MAX_CHAINS];
    int           longest;

    task automatic read_chains();
        string path;
        int    table_file;
        int    fields;

        chain_count = 0;
        longest     = 0;
        if (!$value$plusargs("chains=%s", path)) begin
            return;
        end
        table_file = $fopen(path, "r");
        if (table_file == 0) begin
            return;
        end
        while (chain_count < MAX_CHAINS) begin
            fields = $fscanf(table_file, "%d %d %d %s %s\n",
                             input_index[chain_count], output_index[chain_count],
                             chain_length[chain_count], input_name[chain_count],
                             output_name[chain_count]);
            if (fields != 5) begin
                break;
            end
            if (chain_length[chain_count] > longest) begin
                longest = chain_length[chain_count];
            end
            chain_count++;
        end
        $fclose(table_file);
    endtask

    // ------------------------------------------------------------
    //  Expected capture
    // ------------------------------------------------------------

    // With +predict=FILE only the capture runs, and the state read from
    // the flops after it is written out. With +expected=FILE the state
    // is read back and the unloaded bits are compared with it. An
    // unknown bit (x) is masked. +captured=FILE writes the state that
    // the run itself captured.
    logic [PROBE_LENGTH-1:0] expected [MAX_CHAINS];
    logic [PROBE_LENGTH-1:0] captured [MAX_CHAINS];
    logic                    predicting;
    string                   expected_path;

    function automatic int read_expected();
        int    expected_file;
        int    chain;
        int    length;
        string bits;

        expected_file = $fopen(expected_path, "r");
        if (expected_file == 0) begin
            return 0;
        end
        for (int index = 0; index < chain_count; index++) begin
            if ($fscanf(expected_file, "chain %d %d %s\n", chain, length, bits) != 3
                || chain != index || length != chain_length[index] || bits.len() != length) begin
                $fclose(expected_file);
                return 0;
            end
            for (int position = 0; position < length; position++) begin
                case (bits[position])
                    "0":     expected[index][position] = 1'b0;
                    "1":     expected[index][position] = 1'b1;
                    default: expected[index][position] = 1'bx;
                endcase
            end
        end
        $fclose(expected_file);
        return 1;
    endfunction

    task automatic write_captured(string path);
        int    state_file;
        string bits;

        state_file = $fopen(path, "w");
        for (int chain = 0; chain < chain_count; chain++) begin
            bits = "";
            for (int position = 0; position < chain_length[chain]; position++) begin
                case (captured[chain][position])
                    1'b0:    bits = {bits, "0"};
                    1'b1:    bits = {bits, "1"};
                    default: bits = {bits, "x"};
                endcase
            end
            $fdisplay(state_file, "chain %0d %0d %0s", chain, chain_length[chain], bits);
        end
        $fclose(state_file);
    endtask

    // ------------------------------------------------------------
    //  Patterns
    // ------------------------------------------------------------

    // Shift: each chain gets the same stream of ones, zeros and
    // alternating bits, each at least as long as the longest chain,
    // then ones to flush
    function automatic logic stream_bit(int cycle);
        if (cycle < longest) begin
            return 1'b1;
        end else if (cycle < 2 * longest) begin
            return 1'b0;
        end else if (cycle < 4 * longest) begin
            return cycle[0];
        end
        return 1'b1;
    endfunction

    function automatic int pattern_of(int cycle);
        if (cycle < longest) begin
            return 0;
        end else if (cycle < 2 * longest) begin
            return 1;
        end else if (cycle < 4 * longest) begin
            return 2;
        end
        return 0;
    endfunction

    // Capture: a fixed pseudo-random bit for each chain position
    function automatic logic load_bit(int chain, int position);
        logic [31:0] value;

        value = {chain[15:0], position[15:0]} ^ 32'h2545F491;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        value = value * 32'h9E3779B1;
        return value[31];
    endfunction

    // ------------------------------------------------------------
    //  Tester cycle
    // ------------------------------------------------------------

    // The outputs are read and the inputs changed with the clocks low,
    // a quarter period before the rising edge, and the chosen clocks
    // are pulsed in phase. After every shift edge each listed flop must
    // hold what its predecessor held before it, which holds the order of
    // the list to the netlist.
    logic [PROBE_LENGTH-1:0] last_state [MAX_CHAINS];
    logic [7:0]              last_inputs;
    logic [2:0]              last_clocks = NO_CLOCKS;
    logic [7:0]              sampled;
    int                      order_errors [MAX_CHAINS];
    int                      first_order  [MAX_CHAINS];
    int                      cycle_count;

    task automatic tester_cycle(input logic [7:0] inputs, input logic enable, input logic [2:0] clocks);
        logic [PROBE_LENGTH-1:0] shifted;
        logic [PROBE_LENGTH-1:0] in_chain;

        #(PERIOD_PS / 4);
        sampled = bo_data;
        if (cycle_count > 0 && scan_enable && last_clocks == ALL_CLOCKS) begin
            for (int chain = 0; chain < chain_count; chain++) begin
                shifted    = last_state[chain] << 1;
                shifted[0] = last_inputs[input_index[chain]];
                in_chain   = {PROBE_LENGTH{1'b1}} >> (PROBE_LENGTH - chain_length[chain]);
                if ((chain_state[chain] & in_chain) === (shifted & in_chain)) begin
                    continue;
                end
                for (int position = 0; position < chain_length[chain]; position++) begin
                    if (chain_state[chain][position] !== shifted[position]) begin
                        order_errors[chain]++;
                        if (first_order[chain] < 0) begin
                            first_order[chain] = position;
                        end
                    end
                end
            end
        end
        scan_in     = inputs;
        scan_enable = enable;
        #(PERIOD_PS / 4);
        for (int chain = 0; chain < chain_count; chain++) begin
            last_state[chain] = chain_state[chain];
        end
        last_inputs = inputs;
        last_clocks = clocks;
        tester_clk  = clocks;
        edge_time   = $realtime;
        #(PERIOD_PS / 2);
        tester_clk  = 3'b000;
        cycle_count++;
    endtask

    // ------------------------------------------------------------
    //  Shift
    // ------------------------------------------------------------

    // A bit read at the scan output went in exactly one chain length of
    // cycles earlier
    int checked    [MAX_CHAINS][3];
    int mismatched [MAX_CHAINS][3];
    int first_bad  [MAX_CHAINS];

    task automatic shift_patterns();
        logic [7:0] inputs;
        int         pattern;
        logic       wanted;
        int         since;

        for (int chain = 0; chain < chain_count; chain++) begin
            first_bad[chain] = -1;
            for (int kind = 0; kind < 3; kind++) begin
                checked[chain][kind]    = 0;
                mismatched[chain][kind] = 0;
            end
        end

        for (int cycle = 0; cycle < 5 * longest; cycle++) begin
            inputs = 8'd0;
            for (int chain = 0; chain < chain_count; chain++) begin
                inputs[input_index[chain]] = stream_bit(cycle);
            end
            tester_cycle(inputs, 1'b1, ALL_CLOCKS);
            for (int chain = 0; chain < chain_count; chain++) begin
                since = cycle - chain_length[chain];
                if (since >= 0) begin
                    pattern = pattern_of(since);
                    wanted  = stream_bit(since);
                    checked[chain][pattern]++;
                    if (sampled[output_index[chain]] !== wanted) begin
                        mismatched[chain][pattern]++;
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = cycle;
                        end
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------
    //  Load, capture and unload
    // ------------------------------------------------------------

    int load_errors     [MAX_CHAINS];
    int capture_differs [MAX_CHAINS];
    int compared        [MAX_CHAINS];
    int masked          [MAX_CHAINS];
    int unload_errors   [MAX_CHAINS];
    int first_unload    [MAX_CHAINS];

    task automatic capture_pattern();
        logic [7:0] inputs;
        int         position;
        string      captured_path;

        for (int chain = 0; chain < chain_count; chain++) begin
            load_errors[chain]     = 0;
            capture_differs[chain] = 0;
            compared[chain]        = 0;
            masked[chain]          = 0;
            unload_errors[chain]   = 0;
            first_unload[chain]    = -1;
        end

        for (int cycle = 0; cycle < longest; cycle++) begin
            inputs = 8'd0;
            for (int chain = 0; chain < chain_count; chain++) begin
                position = longest - 1 - cycle;
                if (position < chain_length[chain]) begin
                    inputs[input_index[chain]] = load_bit(chain, position);
                end
            end
            tester_cycle(inputs, 1'b1, ALL_CLOCKS);
        end

        // scan_en is a static pin with no timing to the clocks, so it
        // changes in a tester cycle of its own without clock pulses. At
        // the slow corner its buffer tree is slower than the quarter
        // period between an input change and the next edge.
        tester_cycle(CAPTURE_INPUTS, 1'b0, NO_CLOCKS);

        // With scan_en low, core_clk captures first and pix_clk with
        // spi_sclk one cycle later. Pulsed in phase, the shorter pix_clk
        // tree launches new data into the core_clk synchronizers ahead of
        // their own edge, a crossing that has no hold check.
        tester_cycle(CAPTURE_INPUTS, 1'b0, CORE_CLOCK);
        for (int chain = 0; chain < chain_count; chain++) begin
            for (int index = 0; index < chain_length[chain]; index++) begin
                if (last_state[chain][index] !== load_bit(chain, index)) begin
                    load_errors[chain]++;
                end
            end
        end
        tester_cycle(CAPTURE_INPUTS, 1'b0, PORT_CLOCKS);
        tester_cycle(8'd0, 1'b1, NO_CLOCKS);

        for (int cycle = 0; cycle < longest; cycle++) begin
            tester_cycle(8'd0, 1'b1, ALL_CLOCKS);

            // The first read of the unload sees the captured state
            if (cycle == 0) begin
                for (int chain = 0; chain < chain_count; chain++) begin
                    captured[chain] = last_state[chain];
                    if (predicting) begin
                        expected[chain] = captured[chain];
                    end
                    for (int index = 0; index < chain_length[chain]; index++) begin
                        if (expected[chain][index] !== 1'bx
                            && last_state[chain][index] !== expected[chain][index]) begin
                            capture_differs[chain]++;
                        end
                    end
                end
                if (predicting) begin
                    write_captured(expected_path);
                end
                if ($value$plusargs("captured=%s", captured_path)) begin
                    write_captured(captured_path);
                end
            end

            for (int chain = 0; chain < chain_count; chain++) begin
                position = chain_length[chain] - 1 - cycle;
                if (position < 0) begin
                    continue;
                end
                if (expected[chain][position] === 1'bx) begin
                    masked[chain]++;
                end else begin
                    compared[chain]++;
                    if (sampled[output_index[chain]] !== expected[chain][position]) begin
                        unload_errors[chain]++;
                        if (first_unload[chain] < 0) begin
                            first_unload[chain] = position;
                        end
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------
    //  Report
    // ------------------------------------------------------------

    task automatic report_shift();
        int passed = 0;
        int failed = 0;

        for (int chain = 0; chain < chain_count; chain++) begin
            if (mismatched[chain][0] + mismatched[chain][1] + mismatched[chain][2] == 0
                && checked[chain][0] > 0 && checked[chain][1] > 0 && checked[chain][2] > 0) begin
                passed++;
                $display("chain %0d  %0s -> %0s  %0d flops  ones %0d, zeros %0d, alternating %0d bits  PASS",
                         chain, input_name[chain], output_name[chain], chain_length[chain],
                         checked[chain][0], checked[chain][1], checked[chain][2]);
            end else begin
                failed++;
                $display("chain %0d  %0s -> %0s  %0d flops  wrong bits: ones %0d, zeros %0d, alternating %0d, first at cycle %0d  FAIL",
                         chain, input_name[chain], output_name[chain], chain_length[chain],
                         mismatched[chain][0], mismatched[chain][1], mismatched[chain][2],
                         first_bad[chain]);
            end
        end
`ifdef ROUTED_DELAYS
        if (first_delay > 0.0) begin
            $display("scan shift: chain 0 answers the clock pin after %0.3f ns at the least",
                     first_delay / 1000.0);
        end else begin
            failed++;
            $display("scan shift: chain 0 answers the clock pin without delay, so the SDF was not applied");
        end
`endif
        $display("scan shift: %0d passed, %0d failed", passed, failed);
    endtask

    task automatic report_capture();
        int passed = 0;
        int failed = 0;

        for (int chain = 0; chain < chain_count; chain++) begin
            if (order_errors[chain] + load_errors[chain] + capture_differs[chain]
                + unload_errors[chain] == 0 && compared[chain] > 0) begin
                passed++;
                $display("capture %0d  %0s -> %0s  %0d flops  %0d bits compared, %0d unknown masked  PASS",
                         chain, input_name[chain], output_name[chain], chain_length[chain],
                         compared[chain], masked[chain]);
            end else begin
                failed++;
                $display("capture %0d  %0s -> %0s  %0d flops  order %0d (first at %0d), load %0d, captured %0d, unload %0d of %0d (first at %0d)  FAIL",
                         chain, input_name[chain], output_name[chain], chain_length[chain],
                         order_errors[chain], first_order[chain], load_errors[chain],
                         capture_differs[chain], unload_errors[chain], compared[chain],
                         first_unload[chain]);
            end
        end
        $display("scan capture: %0d passed, %0d failed", passed, failed);
    endtask

    // ------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------

    initial begin
        read_chains();
        if (chain_count == 0) begin
            $display("scan shift: no chain table (+chains=FILE)");
            $finish;
        end
        predicting = $value$plusargs("predict=%s", expected_path);
        if (!predicting && !($value$plusargs("expected=%s", expected_path) && read_expected())) begin
            $display("scan shift: no expected capture (+expected=FILE) that fits the chains");
            $finish;
        end
        for (int chain = 0; chain < chain_count; chain++) begin
            order_errors[chain] = 0;
            first_order[chain]  = -1;
        end
        cycle_count = 0;

        #1;
        if (!predicting) begin
            shift_patterns();
        end
        capture_pattern();

        if (!predicting) begin
            report_shift();
        end
        report_capture();
        $finish;
    end

endmodule
