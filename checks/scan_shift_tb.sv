// ----------------------------------------------------------------
//  scan_shift_tb.sv    shift patterns through every scan chain
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD_NS  = 40.0;
    localparam int  MAX_CHAINS = 8;

    // ------------------------------------------------------------
    //  Chip in shift mode
    // ------------------------------------------------------------

    // Scan inputs by index: pix_data[3:0], pix_valid, pix_row_start,
    // pix_page_start, spi_mosi
    logic       shift_clk = 1'b0;
    logic [7:0] scan_in   = 8'd0;
    wire  [7:0] bo_data;
    wire        irq;
    wire        spi_miso;
    wire        pix_ready;
    wire        bo_clk;
    wire        bo_lane;
    wire        bo_valid;
    wire        bo_eos;

    // Every clock pad gets the tester clock, in phase
    jbe_chip u_chip (
        .core_clk       (shift_clk),
        .rst_n          (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .irq            (irq),
        .spi_sclk       (shift_clk),
        .spi_csn        (1'b1),
        .spi_mosi       (scan_in[7]),
        .spi_miso       (spi_miso),
        .pix_clk        (shift_clk),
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

    initial begin
        string path;
        int    table_file;
        int    fields;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("scan shift: no +chains=FILE given");
            $finish;
        end
        table_file = $fopen(path, "r");
        if (table_file == 0) begin
            $display("scan shift: cannot read %0s", path);
            $finish;
        end
        chain_count = 0;
        longest     = 0;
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
    end

    // ------------------------------------------------------------
    //  Patterns
    // ------------------------------------------------------------

    // Each chain gets the same stream: ones, zeros and alternating bits,
    // each at least as long as the longest chain, then ones to flush.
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

    // ------------------------------------------------------------
    //  Shift and compare
    // ------------------------------------------------------------

    // The output is read with the clock low, so it holds the state after
    // the last rising edge: the bit that went in exactly one chain
    // length of cycles before.
    int checked    [MAX_CHAINS][3];
    int mismatched [MAX_CHAINS][3];
    int first_bad  [MAX_CHAINS];

    initial begin
        int   total_cycles;
        int   passed;
        int   failed;
        int   pattern;
        logic expected;
        logic observed;

        #1;
        total_cycles = 5 * longest;
        for (int chain = 0; chain < chain_count; chain++) begin
            first_bad[chain] = -1;
            for (int kind = 0; kind < 3; kind++) begin
                checked[chain][kind]    = 0;
                mismatched[chain][kind] = 0;
            end
        end

        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            #(PERIOD_NS / 4);
            for (int chain = 0; chain < chain_count; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    pattern  = pattern_of(cycle - chain_length[chain]);
                    expected = stream_bit(cycle - chain_length[chain]);
                    observed = bo_data[output_index[chain]];
                    checked[chain][pattern]++;
                    if (observed !== expected) begin
                        mismatched[chain][pattern]++;
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = cycle;
                        end
                    end
                end
                scan_in[input_index[chain]] = stream_bit(cycle);
            end
            #(PERIOD_NS / 4);
            shift_clk = 1'b1;
            #(PERIOD_NS / 2);
            shift_clk = 1'b0;
        end

        // --------------------------------------------------------
        //  Report
        // --------------------------------------------------------

        passed = 0;
        failed = 0;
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
        if (chain_count == 0) begin
            failed++;
            $display("scan shift: the chain list holds no chain");
        end
        $display("scan shift: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
