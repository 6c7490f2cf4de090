// ----------------------------------------------------------------
//  jbe_lane_bist.sv    March C- engine for the lane macros
// ----------------------------------------------------------------

module jbe_lane_bist (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             start,
    output logic             busy,
    output logic             done,
    output logic             fail,
    output logic [2:0]       fail_macro,

    output logic             bist_en,

    output logic             row_men,
    output logic             row_wen,
    output logic             row_ren,
    output logic [7:0]       row_addr,
    output logic [15:0]      row_din,
    input  logic [3:0][15:0] row_data,

    output logic             state_rd_en,
    output logic [7:0]       state_rd_addr,
    output logic             state_wr_en,
    output logic [7:0]       state_wr_addr,
    output logic [31:0]      state_wr_data,
    input  logic [31:0]      state_rd_data
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        ENTER,
        MARCH,
        DRAIN,
        LEAVE
    } phase_t;

    // Cycles between the start and BIST_EN, so that the coding path is
    // in reset and its macro enables are low before the switch
    localparam logic [3:0] SETUP_CYCLES = 4'd8;

    localparam logic TARGET_ROWS  = 1'b0;
    localparam logic TARGET_STATE = 1'b1;

    phase_t     phase;
    logic [3:0] wait_count;
    logic       target;
    logic [2:0] element;
    logic       operation;
    logic [7:0] address;

    // ------------------------------------------------------------
    //  March C- elements
    // ------------------------------------------------------------

    // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    logic is_read;
    logic read_value;
    logic write_value;
    logic single;
    logic last_operation;
    logic down;
    logic next_down;
    logic last_address;
    logic marching;

    assign is_read        = (element != 3'd0) & !operation;
    assign read_value     = (element == 3'd2) | (element == 3'd4);
    assign write_value    = (element == 3'd1) | (element == 3'd3);
    assign single         = (element == 3'd0) | (element == 3'd5);
    assign last_operation = single | operation;
    assign down           = (element == 3'd3) | (element == 3'd4);
    assign next_down      = (element == 3'd2) | (element == 3'd3);
    assign last_address   = down ? (address == 8'h00) : (address == 8'hff);
    assign marching       = (phase == MARCH);

    // ------------------------------------------------------------
    //  Sequencer
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= IDLE;
            wait_count <= 4'd0;
            target     <= TARGET_ROWS;
            element    <= 3'd0;
            operation  <= 1'b0;
            address    <= 8'h00;
            bist_en    <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase      <= SETUP;
                        wait_count <= SETUP_CYCLES;
                    end
                end

                SETUP: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd1) begin
                        phase      <= ENTER;
                        wait_count <= 4'd2;
                        bist_en    <= 1'b1;
                    end
                end

                ENTER: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd1) begin
                        phase     <= MARCH;
                        target    <= TARGET_ROWS;
                        element   <= 3'd0;
                        operation <= 1'b0;
                        address   <= 8'h00;
                    end
                end

                MARCH: begin
                    if (!last_operation) begin
                        operation <= 1'b1;
                    end else begin
                        operation <= 1'b0;
                        if (!last_address) begin
                            address <= down ? address - 8'd1 : address + 8'd1;
                        end else if (element != 3'd5) begin
                            element <= element + 3'd1;
                            address <= next_down ? 8'hff : 8'h00;
                        end else if (target == TARGET_ROWS) begin
                            target  <= TARGET_STATE;
                            element <= 3'd0;
                            address <= 8'h00;
                        end else begin
                            phase      <= DRAIN;
                            wait_count <= 4'd3;
                        end
                    end
                end

                DRAIN: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd1) begin
                        phase      <= LEAVE;
                        wait_count <= 4'd2;
                        bist_en    <= 1'b0;
                    end
                end

                LEAVE: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd1) begin
                        phase <= IDLE;
                        done  <= 1'b1;
                    end
                end

                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    assign busy = (phase != IDLE);

    // ------------------------------------------------------------
    //  Macro ports
    // ------------------------------------------------------------

    assign row_men  = marching & (target == TARGET_ROWS);
    assign row_wen  = row_men & !is_read;
    assign row_ren  = row_men & is_read;
    assign row_addr = address;
    assign row_din  = {16{write_value}};

    assign state_rd_en   = marching & (target == TARGET_STATE) & is_read;
    assign state_wr_en   = marching & (target == TARGET_STATE) & !is_read;
    assign state_rd_addr = address;
    assign state_wr_addr = address;
    assign state_wr_data = {32{write_value}};

    // ------------------------------------------------------------
    //  Read check
    // ------------------------------------------------------------

    // Row read data arrives already registered by the row store. The
    // state word is registered here, next to the macro.
    logic        issue_valid;
    logic        issue_value;
    logic        issue_target;
    logic        check_valid;
    logic        check_value;
    logic        check_target;
    logic [31:0] state_data;
    logic [3:0]  row_mismatch;
    logic        state_mismatch;
    logic        any_mismatch;
    logic [2:0]  first_macro;

    always_ff @(posedge clk) begin
        state_data <= state_rd_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            issue_value  <= 1'b0;
            issue_target <= 1'b0;
            check_valid  <= 1'b0;
            check_value  <= 1'b0;
            check_target <= 1'b0;
        end else begin
            issue_valid  <= marching & is_read;
            issue_value  <= read_value;
            issue_target <= target;
            check_valid  <= issue_valid;
            check_value  <= issue_value;
            check_target <= issue_target;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_row_check
        assign row_mismatch[i] = (row_data[i] != {16{check_value}});
    end

    always_comb begin
        state_mismatch = (state_data != {32{check_value}});

        if (check_target == TARGET_STATE) begin
            any_mismatch = state_mismatch;
            first_macro  = 3'd4;
        end else begin
            any_mismatch = |row_mismatch;
            if (row_mismatch[0]) begin
                first_macro = 3'd0;
            end else if (row_mismatch[1]) begin
                first_macro = 3'd1;
            end else if (row_mismatch[2]) begin
                first_macro = 3'd2;
            end else begin
                first_macro = 3'd3;
            end
        end
    end

    // ------------------------------------------------------------
    //  Result
    // ------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail       <= 1'b0;
            fail_macro <= 3'd0;
        end else if (start & (phase == IDLE)) begin
            fail       <= 1'b0;
            fail_macro <= 3'd0;
        end else if (check_valid & any_mismatch & !fail) begin
            fail       <= 1'b1;
            fail_macro <= first_macro;
        end
    end

endmodule
