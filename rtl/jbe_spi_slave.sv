// ----------------------------------------------------------------
//  jbe_spi_slave.sv    SPI mode 0 register access slave
// ----------------------------------------------------------------

module jbe_spi_slave (
    input  logic        rst_n,
    input  logic        test_mode,

    // Pads
    input  logic        spi_sclk,
    input  logic        spi_csn,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // Write holding register
    output logic        wr_toggle,
    output logic [6:0]  wr_address,
    output logic [15:0] wr_data,

    // Read request and data
    output logic        rd_toggle,
    output logic [6:0]  rd_address,
    input  logic [15:0] rd_data
);

    // ------------------------------------------------------------
    //  Frame reset
    // ------------------------------------------------------------

    logic frame_rst_n;

    assign frame_rst_n = test_mode ? rst_n : (rst_n && !spi_csn);

    // ------------------------------------------------------------
    //  Frame logic
    // ------------------------------------------------------------

    logic [5:0]  edge_count;
    logic [14:0] shift_in;
    logic [7:0]  command;
    logic        read_frame;
    logic [6:0]  address;
    logic [15:0] shift_out;

    assign command = {shift_in[6:0], spi_mosi};

    always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            edge_count <= 6'd0;
            shift_in   <= 15'd0;
            read_frame <= 1'b0;
            address    <= 7'd0;
        end else begin
            if (edge_count != 6'd32) begin
                edge_count <= edge_count + 6'd1;
            end
            shift_in <= {shift_in[13:0], spi_mosi};
            if (edge_count == 6'd7) begin
                read_frame <= command[7];
                address    <= command[6:0];
            end
        end
    end

    // MISO launched on the rising edge, a full period before the host
    // samples it
    always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            spi_miso  <= 1'b0;
            shift_out <= 16'd0;
        end else if (read_frame && edge_count == 6'd15) begin
            spi_miso  <= rd_data[15];
            shift_out <= {rd_data[14:0], 1'b0};
        end else begin
            spi_miso  <= shift_out[15];
            shift_out <= {shift_out[14:0], 1'b0};
        end
    end

    // ------------------------------------------------------------
    //  Requests to the core
    // ------------------------------------------------------------

    // Reset by rst_n only, so a write survives spi_csn rising right
    // after its last edge
    always_ff @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            wr_toggle  <= 1'b0;
            wr_address <= 7'd0;
            wr_data    <= 16'd0;
            rd_toggle  <= 1'b0;
            rd_address <= 7'd0;
        end else begin
            if (edge_count == 6'd7 && command[7]) begin
                rd_toggle  <= !rd_toggle;
                rd_address <= command[6:0];
            end
            if (edge_count == 6'd23 && !read_frame) begin
                wr_toggle  <= !wr_toggle;
                wr_address <= address;
                wr_data    <= {shift_in, spi_mosi};
            end
        end
    end

endmodule
