// ----------------------------------------------------------------
//  power_tb.sv    activity window around the chip testbench
// ----------------------------------------------------------------

module power_tb;

    jbe_tb bench ();

    string saif_file = "activity.saif";
    real   from_ns = -1.0;
    real   to_ns = -1.0;
    bit    dumping = 1'b0;

    // Window start: a given time, else the end of the first reset
    initial begin
        void'($value$plusargs("saif=%s", saif_file));
        void'($value$plusargs("from_ns=%f", from_ns));
        void'($value$plusargs("to_ns=%f", to_ns));
        if (!$test$plusargs("no_dump")) begin
            if (from_ns >= 0.0) begin
                #(from_ns);
            end else begin
                @(negedge bench.rst_n);
                @(posedge bench.rst_n);
            end
            $dumpfile(saif_file);
            $dumpvars(0, bench.dut);
            dumping = 1'b1;
            $display("POWER window_start_ns %0.3f", $realtime);
        end
    end

    // Window end: a given time, else the end of the run
    initial begin
        if (to_ns >= 0.0 && !$test$plusargs("no_dump")) begin
            #(to_ns);
            $finish;
        end
    end

    final begin
        if (dumping)
            $display("POWER window_end_ns %0.3f", $realtime);
    end

endmodule
