// ----------------------------------------------------------------
//  jbe_regs.sv    register file, status, interrupt and BIST control
// ----------------------------------------------------------------

module jbe_regs (
    input  logic        clk,
    input  logic        rst_n,

    // SPI slave
    input  logic        spi_wr_toggle,
    input  logic [6:0]  spi_wr_address,
    input  logic [15:0] spi_wr_data,
    input  logic        spi_rd_toggle,
    input  logic [6:0]  spi_rd_address,
    output logic [15:0] spi_rd_data,

    // Control
    output logic        soft_reset,
    output logic [13:0] width,
    output logic [15:0] height,
    output logic        irq,

    // Coding path status
    input  logic        frame_error,
    input  logic        page_go,
    input  logic        page_done,
    input  logic [1:0]  decision_issue,
    input  logic        busy,
    input  logic        path_idle,
    input  logic        path_held,

    // BIST
    output logic        bist_hold,
    output logic        bist_start,
    input  logic [1:0]  bist_busy,
    input  logic [1:0]  bist_fail,
    input  logic [2:0]  bist_fail_macro0,
    input  logic [2:0]  bist_fail_macro1
);

    // ------------------------------------------------------------
    //  Addresses
    // ------------------------------------------------------------

    localparam logic [6:0] ADDRESS_ID          = 7'h00;
    localparam logic [6:0] ADDRESS_CTRL        = 7'h01;
    localparam logic [6:0] ADDRESS_WIDTH       = 7'h02;
    localparam logic [6:0] ADDRESS_HEIGHT      = 7'h03;
    localparam logic [6:0] ADDRESS_STATUS      = 7'h04;
    localparam logic [6:0] ADDRESS_IRQ_EN      = 7'h05;
    localparam logic [6:0] ADDRESS_BIST_CTRL   = 7'h06;
    localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h07;
    localparam logic [6:0] ADDRESS_PERF_LO     = 7'h08;
    localparam logic [6:0] ADDRESS_PERF_HI     = 7'h09;

    localparam logic [15:0] CHIP_ID = 16'h4A42;

    // ------------------------------------------------------------
    //  SPI request crossing
    // ------------------------------------------------------------

    // The toggles are synchronized. Address and data were loaded in
    // the spi_sclk domain before their toggle moved and stay still
    // until the next frame, so they are sampled without synchronizer.
    logic        wr_toggle_sync;
    logic        wr_toggle_seen;
    logic        rd_toggle_sync;
    logic        rd_toggle_seen;
    logic        write_now;
    logic [6:0]  write_address;
    logic [15:0] write_data;
    logic        read_now;
    logic [6:0]  read_address;

    jbe_sync u_wr_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_wr_toggle),
        .q     (wr_toggle_sync)
    );

    jbe_sync u_rd_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_rd_toggle),
        .q     (rd_toggle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_toggle_seen <= 1'b0;
            rd_toggle_seen <= 1'b0;
            write_now      <= 1'b0;
            write_address  <= 7'd0;
            write_data     <= 16'd0;
            read_now       <= 1'b0;
            read_address   <= 7'd0;
        end else begin
            wr_toggle_seen <= wr_toggle_sync;
            rd_toggle_seen <= rd_toggle_sync;
            write_now      <= wr_toggle_sync != wr_toggle_seen;
            read_now       <= rd_toggle_sync != rd_toggle_seen;
            if (wr_toggle_sync != wr_toggle_seen) begin
                write_address <= spi_wr_address;
                write_data    <= spi_wr_data;
            end
            if (rd_toggle_sync != rd_toggle_seen) begin
                read_address <= spi_rd_address;
            end
        end
    end

    // ------------------------------------------------------------
    //  Write decode
    // ------------------------------------------------------------

    logic write_ctrl;
    logic write_width;
    logic write_height;
    logic write_status;
    logic write_irq_enable;
    logic bist_request;

    assign write_ctrl       = write_now && write_address == ADDRESS_CTRL;
    assign write_width      = write_now && write_address == ADDRESS_WIDTH;
    assign write_height     = write_now && write_address == ADDRESS_HEIGHT;
    assign write_status     = write_now && write_address == ADDRESS_STATUS;
    assign write_irq_enable = write_now && write_address == ADDRESS_IRQ_EN;
    assign bist_request     = write_now && write_address == ADDRESS_BIST_CTRL && write_data[0];

    // ------------------------------------------------------------
    //  Control registers
    // ------------------------------------------------------------

    logic [11:0] width_words;
    logic [3:0]  irq_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset  <= 1'b0;
            width_words <= 12'd0;
            height      <= 16'd0;
            irq_enable  <= 4'hF;
        end else begin
            if (write_ctrl) begin
                soft_reset <= write_data[0];
            end
            if (write_width) begin
                width_words <= write_data[13:2];
            end
            if (write_height) begin
                height <= write_data;
            end
            if (write_irq_enable) begin
                irq_enable <= write_data[3:0];
            end
        end
    end

    assign width = {width_words, 2'b00};

    // ------------------------------------------------------------
    //  BIST control
    // ------------------------------------------------------------

    // A start is taken only with the coding path idle or in soft
    // reset, and never while a run is in progress. bist_start waits
    // until the coding path is really held in reset.
    typedef enum logic [1:0] {
        BIST_IDLE,
        BIST_PENDING,
        BIST_STARTED,
        BIST_RUNNING
    } bist_state_t;

    bist_state_t bist_state;
    logic        bist_accept;
    logic        bist_refuse;
    logic        bist_finish;
    logic        bist_failed;
    logic [7:0]  bist_result;

    assign bist_accept = bist_request && bist_state == BIST_IDLE && (path_idle || soft_reset);
    assign bist_refuse = bist_request && !bist_accept;
    assign bist_finish = bist_state == BIST_RUNNING && bist_busy == 2'b00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_state  <= BIST_IDLE;
            bist_start  <= 1'b0;
            bist_failed <= 1'b0;
            bist_result <= 8'd0;
        end else begin
            bist_start <= 1'b0;
            case (bist_state)
                BIST_IDLE: begin
                    if (bist_accept) begin
                        bist_state  <= BIST_PENDING;
                        bist_failed <= 1'b0;
                    end
                end
                BIST_PENDING: begin
                    if (path_held) begin
                        bist_state <= BIST_STARTED;
                        bist_start <= 1'b1;
                    end
                end
                BIST_STARTED: begin
                    bist_state <= BIST_RUNNING;
                end
                default: begin
                    if (bist_finish) begin
                        bist_state  <= BIST_IDLE;
                        bist_failed <= |bist_fail;
                        bist_result <= {bist_fail_macro1, bist_fail_macro0, bist_fail};
                    end
                end
            endcase
        end
    end

    assign bist_hold = bist_state != BIST_IDLE;

    // ------------------------------------------------------------
    //  Status and interrupt
    // ------------------------------------------------------------

    // A hardware set in the cycle of a write-one-to-clear wins
    logic [3:0] status;
    logic [3:0] status_set;
    logic [3:0] status_clear;

    assign status_set   = {bist_refuse, bist_finish, page_done, frame_error};
    assign status_clear = write_status ? write_data[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 4'd0;
            irq    <= 1'b0;
        end else begin
            status <= (status & ~status_clear) | status_set;
            irq    <= |(status & irq_enable);
        end
    end

    // ------------------------------------------------------------
    //  Page cycle counter
    // ------------------------------------------------------------

    // Counts from the first decision after page_go; the index of the
    // latest decision becomes PERF when the page finishes.
    logic        perf_armed;
    logic        perf_running;
    logic [31:0] perf_elapsed;
    logic [31:0] perf_index;
    logic [31:0] perf_count;
    logic [31:0] perf_last;
    logic [31:0] perf;
    logic        decision;

    assign decision   = |decision_issue;
    assign perf_index = perf_armed ? 32'd1 : perf_elapsed;

    // The increment starts from the counter alone: with the armed select
    // ahead of it, the carry chain missed the clock by 1.2 ns after the
    // tree was built
    assign perf_count = perf_elapsed + 32'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            perf_armed   <= 1'b0;
            perf_running <= 1'b0;
            perf_elapsed <= 32'd0;
            perf_last    <= 32'd0;
            perf         <= 32'd0;
        end else begin
            if (page_go) begin
                perf_armed   <= 1'b1;
                perf_running <= 1'b0;
                perf_last    <= 32'd0;
            end else if (decision && perf_armed) begin
                perf_armed   <= 1'b0;
                perf_running <= 1'b1;
            end
            if ((perf_armed && decision) || perf_running) begin
                perf_elapsed <= perf_armed ? 32'd2 : perf_count;
            end
            if (decision && (perf_armed || perf_running)) begin
                perf_last <= perf_index;
            end
            if (page_done) begin
                perf_armed   <= 1'b0;
                perf_running <= 1'b0;
                perf         <= perf_last;
            end
        end
    end

    // ------------------------------------------------------------
    //  Read data
    // ------------------------------------------------------------

    logic [15:0] read_value;

    always_comb begin
        case (read_address)
            ADDRESS_ID:          read_value = CHIP_ID;
            ADDRESS_CTRL:        read_value = {15'd0, soft_reset};
            ADDRESS_WIDTH:       read_value = {2'd0, width};
            ADDRESS_HEIGHT:      read_value = height;
            ADDRESS_STATUS:      read_value = {6'd0, bist_hold, busy, 3'd0, bist_failed, status};
            ADDRESS_IRQ_EN:      read_value = {12'd0, irq_enable};
            ADDRESS_BIST_RESULT: read_value = {8'd0, bist_result};
            ADDRESS_PERF_LO:     read_value = perf[15:0];
            ADDRESS_PERF_HI:     read_value = perf[31:16];
            default:             read_value = 16'd0;
        endcase
    end

    // Held until the next read request, so the SPI side can take it
    // at its own edge without a synchronizer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_rd_data <= 16'd0;
        end else if (read_now) begin
            spi_rd_data <= read_value;
        end
    end

endmodule
