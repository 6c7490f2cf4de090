// ----------------------------------------------------------------
//  jbe_async_fifo.sv    pixel transfer FIFO, pix_clk to core_clk
// ----------------------------------------------------------------

module jbe_async_fifo (
    // pix_clk side
    input  logic       wr_clk,
    input  logic       wr_rst_n,
    input  logic       wr_en,
    input  logic [5:0] wr_data,
    output logic [3:0] wr_level,

    // core_clk side
    input  logic       rd_clk,
    input  logic       rd_rst_n,
    output logic       rd_valid,
    output logic [5:0] rd_data,
    input  logic       rd_pop,
    output logic       rd_all_empty
);

    logic [5:0] entries [8];
    logic [3:0] wr_binary;
    logic [3:0] wr_binary_next;
    logic [3:0] wr_gray;
    logic [3:0] rd_gray_wr;
    logic [3:0] rd_binary_wr;
    logic       wr_active;
    logic [3:0] rd_binary;
    logic [3:0] rd_binary_next;
    logic [3:0] rd_gray;
    logic [3:0] wr_gray_rd;
    logic       wr_active_rd;
    logic       available;
    logic       take;

    // ------------------------------------------------------------
    //  Write side
    // ------------------------------------------------------------

    assign wr_binary_next = wr_binary + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= 4'd0;
            wr_gray   <= 4'd0;
        end else if (wr_en) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_en) begin
            entries[wr_binary[2:0]] <= wr_data;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_rd_gray_sync
        jbe_sync u_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_wr[i])
        );
    end

    for (genvar i = 0; i < 4; i++) begin : g_rd_binary
        assign rd_binary_wr[i] = ^rd_gray_wr[3:i];
    end

    assign wr_level = wr_binary - rd_binary_wr;

    // Write side holds or is about to write an entry
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_active <= 1'b0;
        end else begin
            wr_active <= wr_en || (wr_gray != rd_gray_wr);
        end
    end

    // ------------------------------------------------------------
    //  Read side
    // ------------------------------------------------------------

    for (genvar i = 0; i < 4; i++) begin : g_wr_gray_sync
        jbe_sync u_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_rd[i])
        );
    end

    jbe_sync u_active_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_active),
        .q     (wr_active_rd)
    );

    assign rd_binary_next = rd_binary + 4'd1;
    assign available      = rd_gray != wr_gray_rd;
    assign take           = available && (!rd_valid || rd_pop);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 4'd0;
            rd_gray   <= 4'd0;
        end else if (take) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Head register, loaded from an entry that the Gray pointer has
    // shown to be written at least one core cycle earlier
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_valid <= 1'b0;
            rd_data  <= 6'd0;
        end else if (take) begin
            rd_valid <= 1'b1;
            rd_data  <= entries[rd_binary[2:0]];
        end else if (rd_pop) begin
            rd_valid <= 1'b0;
        end
    end

    assign rd_all_empty = !rd_valid && !available && !wr_active_rd;

endmodule
