// ----------------------------------------------------------------
//  jbe_tb_spi_host.sv    SPI mode 0 host of the register port
// ----------------------------------------------------------------

`timescale 1ns/1ps

module jbe_tb_spi_host (
    output logic spi_sclk,
    output logic spi_csn,
    output logic spi_mosi,
    input  logic spi_miso
);

    real half_period = 20.0;
    real csn_setup   = 20.0;
    real csn_hold    = 20.0;
    real csn_idle    = 40.0;

    int    miso_errors = 0;
    string miso_error_text = "";
    int    frames = 0;

    // Time of the falling chip select of the current frame
    realtime frame_start_time = 0.0;

    // Chip select rises at 1 ns, so that the frame logic sees its reset edge
    initial begin
        spi_sclk = 1'b0;
        spi_csn = 1'b0;
        spi_mosi = 1'b0;
        #(1.0);
        spi_csn = 1'b1;
    end

    // ============================================================
    //  One frame
    // ============================================================

    // Sends edges rising SCLK edges of bits [31] downwards. MISO is sampled
    // just before each rising edge, which is where the host samples it.
    task automatic frame(input logic [31:0] bits, input int edges, input real hold,
                         output logic [31:0] sampled);
        sampled = 32'h0;
        spi_mosi = bits[31];
        spi_csn = 1'b0;
        frame_start_time = $realtime;
        #(csn_setup);
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
            sampled[31 - edge_index] = spi_miso;
            spi_sclk = 1'b1;
            if (edge_index == edges - 1)
                break;
            #(half_period);
            spi_sclk = 1'b0;
            spi_mosi = bits[30 - edge_index];
            #(half_period);
        end

        // Chip select may rise before SCLK falls after the last edge. A zero
        // delay is never used: Verilator let a change after #0 wait for the
        // next event before the design saw it.
        if (hold < half_period) begin
            #(hold);
            spi_csn = 1'b1;
            #(half_period - hold);
            spi_sclk = 1'b0;
        end else begin
            #(half_period);
            spi_sclk = 1'b0;
            if (hold > half_period)
                #(hold - half_period);
            spi_csn = 1'b1;
        end
        spi_mosi = 1'b0;
        frames++;
        #(csn_idle);
    endtask

    // Free-running SCLK with MOSI at 0, as a tester drives it in scan shift
    bit clock_running = 1'b0;

    task automatic run_clock(input int cycles);
        clock_running = 1'b1;
        spi_mosi = 1'b0;
        repeat (cycles) begin
            #(half_period);
            spi_sclk = 1'b1;
            #(half_period);
            spi_sclk = 1'b0;
        end
        clock_running = 1'b0;
    endtask

    function automatic void miso_error(input string text);
        miso_errors++;
        if (miso_errors == 1)
            miso_error_text = text;
    endfunction

    // ============================================================
    //  Register accesses
    // ============================================================

    task automatic write(input logic [6:0] address, input logic [15:0] data);
        write_hold(address, data, csn_hold);
    endtask

    task automatic write_hold(input logic [6:0] address, input logic [15:0] data, input real hold);
        logic [31:0] sampled;
        frame({1'b0, address, data, 8'h00}, 24, hold, sampled);
        if (sampled != 32'h0)
            miso_error($sformatf("MISO not 0 in a write frame to 0x%02h (%08h)", address, sampled));
    endtask

    task automatic read(input logic [6:0] address, output logic [15:0] data);
        logic [31:0] sampled;
        frame({1'b1, address, 24'h000000}, 32, csn_hold, sampled);
        if (sampled[31:16] != 16'h0)
            miso_error($sformatf("MISO not 0 before edge 16 of a read of 0x%02h (%04h)", address, sampled[31:16]));
        data = sampled[15:0];
    endtask

    // Frame cut short by chip select after edges rising edges
    task automatic abort(input logic read_frame, input logic [6:0] address, input logic [15:0] data,
                         input int edges);
        logic [31:0] sampled;
        frame({read_frame, address, read_frame ? 16'h0000 : data, 8'h00}, edges, csn_hold, sampled);
    endtask

endmodule
