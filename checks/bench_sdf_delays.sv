// ----------------------------------------------------------------
//  bench_sdf_delays.sv    routed delays and pin checks for the bench
// ----------------------------------------------------------------

// Icarus reads the wire delays of an SDF file in the time unit of the
// module that calls $sdf_annotate, so this second top module runs in
// picoseconds while the testbench keeps nanoseconds
`timescale 1ps/1ps

module bench_sdf_delays;

    // ------------------------------------------------------------
    //  Annotation
    // ------------------------------------------------------------

    initial begin
        string sdf_file;

        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            $display("pin check: FAIL, no +sdf=FILE given");
            $finish;
        end
        $sdf_annotate(sdf_file, jbe_tb.dut);
    end

    function automatic void fail(input string text);
        $display("pin check: FAIL, %s (at %0.3f ns)", text, $realtime / 1000.0);
        $finish;
    endfunction

    // ------------------------------------------------------------
    //  Pin monitors with delays
    // ------------------------------------------------------------

    // The bench's own pin monitors want each output to change in the
    // time step of its clock edge, which only a netlist without delays
    // does. They are held off here and checked instead at the points
    // where the bench samples the pins.
    bit armed = 1'b0;

    always @(jbe_tb.checks_on) begin
        if (jbe_tb.checks_on) begin
            armed = 1'b1;
            jbe_tb.checks_on = 1'b0;
        end
    end

    wire functional = armed && jbe_tb.rst_n === 1'b1 && jbe_tb.test_mode === 1'b0;

    // pix_ready is sampled 0.2 ns before each pix_clk edge, so it must
    // not move between that sample and the edge
    always @(posedge jbe_tb.pix_clk) begin
        if (functional && jbe_tb.u_source.ready_sample !== jbe_tb.pix_ready)
            fail($sformatf("pix_ready changed to %0b within 0.2 ns of a pix_clk edge", jbe_tb.pix_ready));
    end

    // bo_* must move only while bo_clk is high: after the rising edge at
    // which the host takes the previous values and before the falling
    // edge at which the bench samples. Data moving with bo_valid low
    // on both sides is ignored, as the host ignores it.
    realtime bo_rise_time = -1.0;
    realtime bo_fall_time = -1.0;
    logic    bo_valid_before = 1'b0;

    always @(posedge jbe_tb.bo_clk)
        bo_rise_time = $realtime;

    always @(negedge jbe_tb.bo_clk)
        bo_fall_time = $realtime;

    always @(jbe_tb.bo_data or jbe_tb.bo_lane or jbe_tb.bo_valid or jbe_tb.bo_eos) begin
        if (functional && bo_rise_time > 0.0 && (bo_valid_before || jbe_tb.bo_valid)
            && bo_fall_time > bo_rise_time)
            fail($sformatf("bo_valid %b bo_lane %b bo_eos %b bo_data %h moved %0.3f ns after a falling edge of bo_clk",
                           jbe_tb.bo_valid, jbe_tb.bo_lane, jbe_tb.bo_eos, jbe_tb.bo_data,
                           ($realtime - bo_fall_time) / 1000.0));
        bo_valid_before = jbe_tb.bo_valid;
    end

    // bo_clk is core_clk divided by two
    always @(posedge jbe_tb.bo_clk) begin
        if (functional && jbe_tb.core_cycles > 16 && jbe_tb.bo_last_period > 0.0
            && (jbe_tb.bo_last_period < 2.0 * jbe_tb.core_period - 0.01
                || jbe_tb.bo_last_period > 2.0 * jbe_tb.core_period + 0.01))
            fail($sformatf("bo_clk period %0.3f ns", jbe_tb.bo_last_period));
    end

    // spi_miso is 0 while spi_csn is high, from the second sample
    bit csn_seen_high = 1'b0;

    always begin
        #3100;
        if (armed && jbe_tb.spi_csn === 1'b1 && csn_seen_high && jbe_tb.spi_miso !== 1'b0)
            fail("spi_miso not 0 while spi_csn is high");
        csn_seen_high = jbe_tb.spi_csn === 1'b1;
    end

    // ------------------------------------------------------------
    //  Proof of the delays
    // ------------------------------------------------------------

    // bo_clk is core_clk divided and sent back out, so it trails a
    // core_clk edge by the clock path, or by nothing without delays
    realtime core_edge_time = -1.0;
    realtime bo_clk_delay   = -1.0;

    always @(posedge jbe_tb.core_clk)
        core_edge_time = $realtime;

    always @(posedge jbe_tb.bo_clk) begin
        if (core_edge_time >= 0.0 && (bo_clk_delay < 0.0 || $realtime - core_edge_time < bo_clk_delay))
            bo_clk_delay = $realtime - core_edge_time;
    end

    final begin
        if (bo_clk_delay > 0.0)
            $display("pin check: bo_clk follows a core_clk edge by %0.3f ns at the least", bo_clk_delay / 1000.0);
        else
            $display("pin check: FAIL, bo_clk follows core_clk without delay, so the SDF was not applied");
    end

endmodule
