// ----------------------------------------------------------------
//  four_state_tb.sv    no unknown control output after reset
// ----------------------------------------------------------------

`timescale 1ns/100fs

module four_state_tb;

    localparam real CORE_PERIOD_NS = 7.299;
    localparam real PIX_PERIOD_NS  = 10.0;
    localparam real SPI_HALF_NS    = 20.0;
    localparam real RESET_NS       = 200.0;
    localparam real SETTLE_NS      = 3000.0;
    localparam int  WINDOW_CYCLES  = 256;
    localparam int  OUTPUTS        = 8;

    // ------------------------------------------------------------
    //  Chip
    // ------------------------------------------------------------

    logic       core_clk = 1'b0;
    logic       pix_clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       spi_sclk = 1'b0;
    logic       spi_csn = 1'b0;
    logic       spi_mosi = 1'b0;
    logic [3:0] pix_data = 4'h0;
    logic       pix_valid = 1'b0;
    logic       pix_row_start = 1'b0;
    logic       pix_page_start = 1'b0;
    logic       bo_stall = 1'b0;

    wire        irq;
    wire        spi_miso;
    wire        pix_ready;
    wire        bo_clk;
    wire  [7:0] bo_data;
    wire        bo_lane;
    wire        bo_valid;
    wire        bo_eos;

    jbe_chip u_chip (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .irq            (irq),
        .spi_sclk       (spi_sclk),
        .spi_csn        (spi_csn),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .pix_clk        (pix_clk),
        .pix_data       (pix_data),
        .pix_valid      (pix_valid),
        .pix_row_start  (pix_row_start),
        .pix_page_start (pix_page_start),
        .pix_ready      (pix_ready),
        .bo_clk         (bo_clk),
        .bo_data        (bo_data),
        .bo_lane        (bo_lane),
        .bo_valid       (bo_valid),
        .bo_eos         (bo_eos),
        .bo_stall       (bo_stall)
    );

    // ------------------------------------------------------------
    //  Clocks
    // ------------------------------------------------------------

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    always #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;

    // ------------------------------------------------------------
    //  Output samples
    // ------------------------------------------------------------

    string names [OUTPUTS] = '{"pix_ready", "bo_valid", "bo_eos", "bo_lane",
                               "bo_clk", "irq", "spi_miso", "bo_data"};
    int    samples [OUTPUTS];
    int    unknown [OUTPUTS];
    real   first_unknown_ns [OUTPUTS];
    logic  checking = 1'b0;
    int    passed = 0;
    int    failed = 0;

    function automatic logic [7:0] output_value(input int index);
        case (index)
            0:       return {7'd0, pix_ready};
            1:       return {7'd0, bo_valid};
            2:       return {7'd0, bo_eos};
            3:       return {7'd0, bo_lane};
            4:       return {7'd0, bo_clk};
            5:       return {7'd0, irq};
            6:       return {7'd0, spi_miso};
            default: return bo_data;
        endcase
    endfunction

    task automatic sample_all();
        logic [7:0] value;
        for (int index = 0; index < OUTPUTS; index++) begin
            value = output_value(index);

            // bo_data counts only while bo_valid is 0 (the output register
            // holds its reset value then). An unknown bo_valid fails on its own.
            if (index != 7 || bo_valid === 1'b0) begin
                samples[index]++;
                if (^value === 1'bx) begin
                    if (unknown[index] == 0)
                        first_unknown_ns[index] = $realtime;
                    unknown[index]++;
                end
            end
        end
    endtask

    // Outputs move on rising clock edges, so they are sampled on falling ones
    always @(negedge core_clk)
        if (checking)
            sample_all();

    always @(negedge pix_clk)
        if (checking)
            sample_all();

    function automatic string value_text(input int index);
        logic [7:0] value;
        value = output_value(index);
        if (index == 7)
            return $sformatf("%b", value);
        return $sformatf("%b", value[0]);
    endfunction

    task automatic check(input string name, input logic ok, input string text);
        if (ok)
            passed++;
        else
            failed++;
        $display("  %-10s %-4s %s", name, ok ? "PASS" : "FAIL", text);
    endtask

    // ------------------------------------------------------------
    //  SPI read
    // ------------------------------------------------------------

    // Mode 0 frame of 32 rising edges: read bit, address, dummy byte, data.
    // MISO is taken just before each rising edge, where a host samples it.
    task automatic spi_read(input logic [6:0] address, output logic [15:0] data,
                            output int unknown_bits);
        logic [31:0] bits;
        logic [31:0] sampled;

        bits = {1'b1, address, 24'h000000};
        unknown_bits = 0;
        spi_mosi = bits[31];
        spi_csn = 1'b0;
        #(SPI_HALF_NS);
        for (int edge_index = 0; edge_index < 32; edge_index++) begin
            sampled[31 - edge_index] = spi_miso;
            if ($isunknown(spi_miso))
                unknown_bits++;
            spi_sclk = 1'b1;
            #(SPI_HALF_NS);
            spi_sclk = 1'b0;
            if (edge_index < 31)
                spi_mosi = bits[30 - edge_index];
            #(SPI_HALF_NS);
        end
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SPI_HALF_NS);
        data = sampled[15:0];
    endtask

    // ------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------

    logic [15:0] id_value;
    int          id_unknown_bits;
    string       text;

    // An asynchronous reset acts in simulation only on an edge after time 0,
    // never on a level set at time 0. Chip select, which resets the SPI frame
    // logic, therefore starts low and rises at 1 ns as it does while a host
    // powers up, and rst_n starts high and falls at 2 ns.
    initial begin
        #1.0;
        spi_csn = 1'b1;
        #1.0;
        rst_n = 1'b0;
    end

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            samples[index] = 0;
            unknown[index] = 0;
            first_unknown_ns[index] = 0.0;
        end

        // Reset release between clock edges
        #(2.0 + RESET_NS + 1.3);
        rst_n = 1'b1;
        #(SETTLE_NS);

        // Idle window
        checking = 1'b1;
        repeat (WINDOW_CYCLES) @(posedge core_clk);
        $display("four-state: idle window of %0d core cycles from %0.1f ns after reset",
                 WINDOW_CYCLES, SETTLE_NS);
        for (int index = 0; index < OUTPUTS; index++)
            $display("  %-10s = %s", names[index], value_text(index));

        // ID read
        #3.1;
        spi_read(7'h00, id_value, id_unknown_bits);
        repeat (16) @(posedge core_clk);
        checking = 1'b0;

        // Results
        $display("four-state: results");
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0)
                text = $sformatf("%0d samples known, last %s", samples[index],
                                 value_text(index));
            else
                text = $sformatf("%0d of %0d samples unknown, first at %0.3f ns",
                                 unknown[index], samples[index], first_unknown_ns[index]);
            check(names[index], samples[index] > 0 && unknown[index] == 0, text);
        end
        check("id_read", id_unknown_bits == 0 && id_value === 16'h4A42,
              $sformatf("ID 0x%04h, %0d unknown MISO bits", id_value, id_unknown_bits));

        $display("four-state: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "four-state: unknown or wrong control output");
        $finish;
    end

endmodule
