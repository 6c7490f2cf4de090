// ----------------------------------------------------------------
//  jbe_pix_in.sv    pixel port capture and ready
// ----------------------------------------------------------------

module jbe_pix_in (
    input  logic       pix_clk,
    input  logic       pix_rst_n,
    input  logic       path_rst_n,
    input  logic       ready_enable,

    // Pads
    input  logic [3:0] pix_data,
    input  logic       pix_valid,
    input  logic       pix_row_start,
    input  logic       pix_page_start,
    output logic       pix_ready,

    // FIFO write side
    output logic       fifo_wr_en,
    output logic [5:0] fifo_wr_data,
    input  logic [3:0] fifo_level
);

    // ------------------------------------------------------------
    //  Capture registers
    // ------------------------------------------------------------

    logic [3:0] captured_data;
    logic       captured_valid;
    logic       captured_row_start;
    logic       captured_page_start;
    logic       captured_ready;

    always_ff @(posedge pix_clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            captured_data       <= 4'd0;
            captured_valid      <= 1'b0;
            captured_row_start  <= 1'b0;
            captured_page_start <= 1'b0;
            captured_ready      <= 1'b0;
        end else begin
            captured_data       <= pix_data;
            captured_valid      <= pix_valid;
            captured_row_start  <= pix_row_start;
            captured_page_start <= pix_page_start;
            captured_ready      <= pix_ready;
        end
    end

    assign fifo_wr_en   = captured_valid && captured_ready;
    assign fifo_wr_data = {captured_page_start, captured_row_start, captured_data};

    // ------------------------------------------------------------
    //  Ready
    // ------------------------------------------------------------

    // Room is counted for the transfer in the capture registers and
    // the one that the present pix_ready may take, so a transfer
    // taken while pix_ready is high always finds an entry.
    logic [4:0] committed;
    logic       room;

    assign committed = {1'b0, fifo_level} + {4'd0, fifo_wr_en} + {4'd0, pix_ready};
    assign room      = committed <= 5'd7;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= ready_enable && room;
        end
    end

endmodule
