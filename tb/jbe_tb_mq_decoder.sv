// ----------------------------------------------------------------
//  jbe_tb_mq_decoder.sv    MQ decoder of one generic-region segment
// ----------------------------------------------------------------

`timescale 1ns/1ps

module jbe_tb_mq_decoder;

    // ============================================================
    //  Probability estimation table (ITU-T T.88 Table E.1)
    // ============================================================

    localparam logic [15:0] QE [47] = '{
        16'h5601, 16'h3401, 16'h1801, 16'h0AC1, 16'h0521, 16'h0221, 16'h5601, 16'h5401,
        16'h4801, 16'h3801, 16'h3001, 16'h2401, 16'h1C01, 16'h1601, 16'h5601, 16'h5401,
        16'h5101, 16'h4801, 16'h3801, 16'h3401, 16'h3001, 16'h2801, 16'h2401, 16'h2201,
        16'h1C01, 16'h1801, 16'h1601, 16'h1401, 16'h1201, 16'h1101, 16'h0AC1, 16'h09C1,
        16'h08A1, 16'h0521, 16'h0441, 16'h02A1, 16'h0221, 16'h0141, 16'h0111, 16'h0085,
        16'h0049, 16'h0025, 16'h0015, 16'h0009, 16'h0005, 16'h0001, 16'h5601
    };

    localparam logic [5:0] NMPS [47] = '{
        6'd1,  6'd2,  6'd3,  6'd4,  6'd5,  6'd38, 6'd7,  6'd8,
        6'd9,  6'd10, 6'd11, 6'd12, 6'd13, 6'd29, 6'd15, 6'd16,
        6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24,
        6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31, 6'd32,
        6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39, 6'd40,
        6'd41, 6'd42, 6'd43, 6'd44, 6'd45, 6'd45, 6'd46
    };

    localparam logic [5:0] NLPS [47] = '{
        6'd1,  6'd6,  6'd9,  6'd12, 6'd29, 6'd33, 6'd6,  6'd14,
        6'd14, 6'd14, 6'd17, 6'd18, 6'd20, 6'd21, 6'd14, 6'd14,
        6'd15, 6'd16, 6'd17, 6'd18, 6'd19, 6'd19, 6'd20, 6'd21,
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
        6'd30, 6'd31, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37,
        6'd38, 6'd39, 6'd40, 6'd41, 6'd42, 6'd43, 6'd46
    };

    localparam logic [46:0] SWITCH = 47'h0000_0000_4041;

    // Context of the typical-prediction flag for template 2
    localparam int SLTP_CONTEXT = 10'h0E5;

    // ============================================================
    //  Segment, image and decoder state
    // ============================================================

    logic [7:0]  segment [$];
    bit          image   [];
    int          image_width;
    int          image_height;
    int          bytes_read;

    logic [5:0]  state_index [1024];
    logic        state_mps   [1024];
    logic [31:0] register_c;
    logic [31:0] register_a;
    int          count;
    int          position;

    function automatic logic [7:0] byte_at(input int at);
        if (at < segment.size())
            return segment[at];
        return 8'hFF;
    endfunction

    // BYTEIN with the marker test after 0xFF
    function automatic void byte_in();
        if (byte_at(position) == 8'hFF) begin
            if (byte_at(position + 1) > 8'h8F) begin
                register_c = register_c + 32'hFF00;
                count = 8;
            end else begin
                position = position + 1;
                register_c = register_c + ({24'h0, byte_at(position)} << 9);
                count = 7;
            end
        end else begin
            position = position + 1;
            register_c = register_c + ({24'h0, byte_at(position)} << 8);
            count = 8;
        end
        if (position > bytes_read)
            bytes_read = position;
    endfunction

    function automatic void init_decoder();
        position = 0;
        bytes_read = 0;
        register_c = {8'h0, byte_at(0), 16'h0};
        byte_in();
        register_c = register_c << 7;
        count = count - 7;
        register_a = 32'h8000;
    endfunction

    function automatic void renormalize();
        do begin
            if (count == 0)
                byte_in();
            register_a = register_a << 1;
            register_c = register_c << 1;
            count = count - 1;
        end while (register_a[15] == 1'b0);
    endfunction

    function automatic bit decode_bit(input int context_index);
        logic [5:0]  index;
        logic [31:0] qe;
        bit          decision;

        index = state_index[context_index];
        qe = {16'h0, QE[index]};
        register_a = register_a - qe;

        // LPS subinterval at the bottom, as the encoder's CODEMPS adds Qe to C
        if (register_c[31:16] < qe[15:0]) begin
            if (register_a < qe) begin
                decision = state_mps[context_index];
                state_index[context_index] = NMPS[index];
            end else begin
                decision = !state_mps[context_index];
                if (SWITCH[index])
                    state_mps[context_index] = !state_mps[context_index];
                state_index[context_index] = NLPS[index];
            end
            register_a = qe;
            renormalize();
            return decision;
        end

        // MPS subinterval
        register_c = register_c - (qe << 16);
        if (register_a[15])
            return state_mps[context_index];
        if (register_a < qe) begin
            decision = !state_mps[context_index];
            if (SWITCH[index])
                state_mps[context_index] = !state_mps[context_index];
            state_index[context_index] = NLPS[index];
        end else begin
            decision = state_mps[context_index];
            state_index[context_index] = NMPS[index];
        end
        renormalize();
        return decision;
    endfunction

    // ============================================================
    //  Generic region, template 2, typical prediction on
    // ============================================================

    function automatic bit pixel(input int x, input int y);
        if (x < 0 || y < 0 || x >= image_width)
            return 1'b0;
        return image[y * image_width + x];
    endfunction

    // Bit order of T.88 Figure 5, as jbig2dec numbers it
    function automatic int template_context(input int x, input int y);
        int value;
        value = {31'h0, pixel(x - 1, y)};
        value = value | ({31'h0, pixel(x - 2, y)} << 1);
        value = value | ({31'h0, pixel(x + 2, y - 1)} << 2);
        value = value | ({31'h0, pixel(x + 1, y - 1)} << 3);
        value = value | ({31'h0, pixel(x, y - 1)} << 4);
        value = value | ({31'h0, pixel(x - 1, y - 1)} << 5);
        value = value | ({31'h0, pixel(x - 2, y - 1)} << 6);
        value = value | ({31'h0, pixel(x + 1, y - 2)} << 7);
        value = value | ({31'h0, pixel(x, y - 2)} << 8);
        value = value | ({31'h0, pixel(x - 1, y - 2)} << 9);
        return value;
    endfunction

    task automatic decode_region(input int width, input int height);
        bit typical;
        image_width = width;
        image_height = height;
        image = new[width * height];
        for (int index = 0; index < 1024; index++) begin
            state_index[index] = 6'd0;
            state_mps[index] = 1'b0;
        end
        init_decoder();

        typical = 1'b0;
        for (int y = 0; y < height; y++) begin
            typical = typical ^ decode_bit(SLTP_CONTEXT);
            if (typical) begin
                for (int x = 0; x < width; x++)
                    image[y * width + x] = pixel(x, y - 1);
            end else begin
                for (int x = 0; x < width; x++)
                    image[y * width + x] = decode_bit(template_context(x, y));
            end
        end
    endtask

endmodule
