// ----------------------------------------------------------------
//  jbe_tb_pixel_source.sv    scanner side of the pixel port
// ----------------------------------------------------------------

`timescale 1ns/1ps

module jbe_tb_pixel_source (
    output logic       pix_clk,
    output logic [3:0] pix_data,
    output logic       pix_valid,
    output logic       pix_row_start,
    output logic       pix_page_start,
    input  logic       pix_ready
);

    localparam int DEPTH = 1 << 18;

    real period      = 10.0;
    real phase       = 2.9;
    real drive_delay = 1.1;
    int  gap_percent = 0;

    // {page_start, row_start, data[3:0]} of every transfer of the case
    logic [7:0] words [DEPTH];
    int         word_count = 0;

    // Index of the next transfer to present, and transfers taken so far
    int position = 0;
    int taken    = 0;
    bit busy     = 1'b0;
    bit abort    = 1'b0;

    // pix_ready as seen just before each rising edge
    logic ready_sample;

    initial begin
        pix_clk = 1'b0;
        pix_data = 4'h0;
        pix_valid = 1'b0;
        pix_row_start = 1'b0;
        pix_page_start = 1'b0;
        ready_sample = 1'b0;
    end

    // ============================================================
    //  Clock
    // ============================================================

    initial begin
        #(phase);
        forever begin
            #(period / 2.0 - 0.2);
            ready_sample = pix_ready;
            #(0.2);
            pix_clk = 1'b1;
            #(period / 2.0);
            pix_clk = 1'b0;
        end
    end

    // ============================================================
    //  Transfers
    // ============================================================

    task automatic load(input string path);
        for (int index = 0; index < DEPTH; index++)
            words[index] = 8'hFF;
        $readmemh(path, words);
        word_count = 0;
        while (word_count < DEPTH && words[word_count] != 8'hFF)
            word_count++;
    endtask

    function automatic void present(input logic [7:0] word);
        pix_valid = 1'b1;
        pix_page_start = word[5];
        pix_row_start = word[4];
        pix_data = word[3:0];
    endfunction

    function automatic void idle();
        pix_valid = 1'b0;
        pix_page_start = 1'b0;
        pix_row_start = 1'b0;
        pix_data = 4'h0;
    endfunction

    // Presents transfers first .. last-1 and returns when the last is taken
    // or when abort is raised.
    task automatic send(input int first, input int last);
        busy = 1'b1;
        position = first;
        @(posedge pix_clk);
        #(drive_delay);
        while (position < last && !abort) begin
            if (gap_percent > 0 && $urandom_range(99) < gap_percent)
                idle();
            else
                present(words[position]);
            @(posedge pix_clk);
            if (pix_valid && ready_sample) begin
                position++;
                taken++;
            end
            #(drive_delay);
        end
        idle();
        busy = 1'b0;
    endtask

    // One transfer of its own, for framing tests
    task automatic send_word(input logic [7:0] word);
        busy = 1'b1;
        @(posedge pix_clk);
        #(drive_delay);
        present(word);
        do
            @(posedge pix_clk);
        while (!ready_sample && !abort);
        if (ready_sample)
            taken++;
        #(drive_delay);
        idle();
        busy = 1'b0;
    endtask

endmodule
