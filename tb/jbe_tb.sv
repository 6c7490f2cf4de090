// ----------------------------------------------------------------
//  jbe_tb.sv    self-checking testbench of the JBIG2 encoder chip
// ----------------------------------------------------------------

`timescale 1ns/1ps

module jbe_tb;

    // ============================================================
    //  Register map
    // ============================================================

    localparam logic [6:0] ADDR_ID          = 7'h00;
    localparam logic [6:0] ADDR_CTRL        = 7'h01;
    localparam logic [6:0] ADDR_WIDTH       = 7'h02;
    localparam logic [6:0] ADDR_HEIGHT      = 7'h03;
    localparam logic [6:0] ADDR_STATUS      = 7'h04;
    localparam logic [6:0] ADDR_IRQ_EN      = 7'h05;
    localparam logic [6:0] ADDR_BIST_CTRL   = 7'h06;
    localparam logic [6:0] ADDR_BIST_RESULT = 7'h07;
    localparam logic [6:0] ADDR_PERF_LO     = 7'h08;
    localparam logic [6:0] ADDR_PERF_HI     = 7'h09;

    localparam logic [15:0] CHIP_ID = 16'h4A42;

    localparam int FRAME_ERR    = 0;
    localparam int PAGE_DONE    = 1;
    localparam int BIST_DONE    = 2;
    localparam int BIST_REFUSED = 3;
    localparam int BIST_FAIL    = 4;
    localparam int BUSY         = 8;
    localparam int BIST_BUSY    = 9;

    localparam int MAX_PAGES  = 64;
    localparam int LANE_DEPTH = 1 << 18;

    // Chip-select hold after the last edge of a write, the shortest the bench uses
    localparam real SHORT_HOLD = 2.0;

    // Scan shift clocks, 25 MHz, and shifts that flush chains of up to 4096 flip-flops
    localparam real SHIFT_PERIOD = 40.0;
    localparam int  SHIFT_CYCLES = 4096;

    // Virus run limits
    localparam int MIN_PIXELS_PER_KCYCLE = 1990;
    localparam int MAX_VIRUS_CYCLES      = 50000;

    // ============================================================
    //  Pins
    // ============================================================

    logic       core_clk;
    logic       rst_n;
    logic       test_mode;
    logic       scan_en;
    wire        irq;
    wire        spi_sclk;
    wire        spi_csn;
    wire        spi_mosi;
    wire        spi_miso;
    wire        pix_clk;
    wire  [3:0] pix_data;
    wire        pix_valid;
    wire        pix_row_start;
    wire        pix_page_start;
    wire        pix_ready;
    wire        bo_clk;
    wire  [7:0] bo_data;
    wire        bo_lane;
    wire        bo_valid;
    wire        bo_eos;
    wire        bo_stall;

    jbe_chip dut (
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

    jbe_tb_spi_host u_spi (
        .spi_sclk (spi_sclk),
        .spi_csn  (spi_csn),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    jbe_tb_pixel_source u_source (
        .pix_clk        (pix_clk),
        .pix_data       (pix_data),
        .pix_valid      (pix_valid),
        .pix_row_start  (pix_row_start),
        .pix_page_start (pix_page_start),
        .pix_ready      (pix_ready)
    );

    jbe_tb_byte_sink u_sink (
        .bo_clk   (bo_clk),
        .bo_data  (bo_data),
        .bo_lane  (bo_lane),
        .bo_valid (bo_valid),
        .bo_eos   (bo_eos),
        .bo_stall (bo_stall)
    );

    jbe_tb_mq_decoder u_decoder ();

    // ============================================================
    //  Run settings
    // ============================================================

    string test_name  = "workload";
    string case_dir   = "tests/cases";
    string case_name  = "";
    real   core_period = 7.299;
    real   core_phase  = 0.37;
    real   watchdog_ns = 3.0e6;
    bit    checks_on   = 1'b0;

    // rst_n starts high for 1 ns, so that its fall resets every flop
    initial begin
        core_clk = 1'b0;
        rst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
    end

    // ============================================================
    //  Failure and clocks
    // ============================================================

    // Only the first failure is reported; $finish takes effect at the end of the time step
    bit failed = 1'b0;

    function automatic void fail(input string text);
        if (failed)
            return;
        failed = 1'b1;
        $display("BENCH FAIL test=%s: %s (at %0.3f ns)", test_name, text, $realtime);
        $finish;
    endfunction

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        #(core_phase);
        forever begin
            #(core_period / 2.0);
            core_clk = !core_clk;
        end
    end

    int      core_cycles = 0;
    realtime pix_edge_time = -1.0;
    realtime bo_edge_time = -1.0;
    realtime bo_last_period = 0.0;

    always @(posedge core_clk)
        core_cycles++;

    always @(posedge pix_clk)
        pix_edge_time = $realtime;

    realtime reset_release_time = 0.0;

    always @(posedge rst_n)
        reset_release_time = $realtime;

    // bo_clk may stop in reset, so its period counts only from the release
    always @(posedge bo_clk) begin
        if (bo_edge_time > reset_release_time)
            bo_last_period = $realtime - bo_edge_time;
        else
            bo_last_period = 0.0;
        bo_edge_time = $realtime;
    end

    initial begin
        forever begin
            #(1000.0);
            if ($realtime > watchdog_ns)
                fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        end
    end

    // ============================================================
    //  Pin monitors
    // ============================================================

    // pix_ready comes straight from a pix_clk flop
    always @(pix_ready) begin
        if (checks_on && rst_n && $realtime != pix_edge_time)
            fail($sformatf("pix_ready changed to %0b away from a pix_clk rising edge", pix_ready));
    end

    // bo_* are launched on byte_clk, which bo_clk forwards
    always @(bo_data or bo_lane or bo_valid or bo_eos) begin
        if (checks_on && rst_n && $realtime != bo_edge_time)
            fail("bo_* changed away from a bo_clk rising edge");
    end

    // Host-side checks of the byte port
    always @(posedge bo_clk) begin
        if (u_sink.hold_errors != 0)
            fail(u_sink.hold_error_text);
    end

    // bo_clk is core_clk divided by two
    always @(posedge bo_clk) begin
        if (checks_on && rst_n && core_cycles > 16 && bo_last_period > 0.0
            && (bo_last_period < 2.0 * core_period - 0.01 || bo_last_period > 2.0 * core_period + 0.01))
            fail($sformatf("bo_clk period %0.3f ns, expected %0.3f ns", bo_last_period, 2.0 * core_period));
    end

    // MISO is 0 while chip select is high, checked from the second sample
    // that finds chip select high
    bit csn_seen_high = 1'b0;

    always begin
        #(3.1);
        if (checks_on && spi_csn === 1'b1 && csn_seen_high && spi_miso !== 1'b0)
            fail($sformatf("spi_miso not 0 while spi_csn is high, after frame %0d", u_spi.frames));
        csn_seen_high = spi_csn === 1'b1;
    end

    // ============================================================
    //  Case files
    // ============================================================

    logic [15:0] page_words [2 * MAX_PAGES + 2];
    logic [11:0] expected0 [LANE_DEPTH];
    logic [11:0] expected1 [LANE_DEPTH];
    logic [31:0] info [16];

    int page_count = 0;
    int page_width     [MAX_PAGES];
    int page_height    [MAX_PAGES];
    int page_base      [MAX_PAGES];
    int page_transfers [MAX_PAGES];
    int expected_count [2];
    int segment_start  [2][MAX_PAGES];
    int segment_length [2][MAX_PAGES];

    function automatic int lane_width(input int page, input int lane);
        int width;
        int left;
        width = page_width[page];
        left = 16 * ((width + 31) / 32);
        if (left > width)
            left = width;
        return lane == 0 ? left : width - left;
    endfunction

    function automatic bit page_pixel(input int page, input int x, input int y);
        logic [7:0] word;
        word = u_source.words[page_base[page] + y * (page_width[page] / 4) + x / 4];
        return word[3 - x % 4];
    endfunction

    function automatic logic [11:0] expected_word(input int lane, input int index);
        return lane == 0 ? expected0[index] : expected1[index];
    endfunction

    function automatic bit end_of_segment(input int lane, input int index);
        logic [11:0] word;
        word = expected_word(lane, index);
        return word[8];
    endfunction

    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            fail($sformatf("case file %s cannot be read", path));
        $fclose(handle);
    endtask

    task automatic load_case(input string name);
        string base;
        int    transfers;
        base = {case_dir, "/", name};
        require_file({base, ".pages.hex"});
        require_file({base, ".pix.hex"});
        require_file({base, ".lane0.hex"});
        require_file({base, ".lane1.hex"});
        require_file({base, ".info.hex"});

        // Pages
        for (int index = 0; index < 2 * MAX_PAGES + 2; index++)
            page_words[index] = 16'hFFFF;
        $readmemh({base, ".pages.hex"}, page_words);
        page_count = 0;
        transfers = 0;
        while (page_count < MAX_PAGES && page_words[2 * page_count] != 16'hFFFF) begin
            page_width[page_count] = int'(page_words[2 * page_count]);
            page_height[page_count] = int'(page_words[2 * page_count + 1]);
            page_base[page_count] = transfers;
            page_transfers[page_count] = page_width[page_count] / 4 * page_height[page_count];
            transfers += page_transfers[page_count];
            page_count++;
        end
        if (page_count == 0)
            fail($sformatf("%s.pages.hex holds no page", base));

        // Transfers
        u_source.load({base, ".pix.hex"});
        if (u_source.word_count != transfers)
            fail($sformatf("%s.pix.hex holds %0d transfers, the pages need %0d", base, u_source.word_count, transfers));
        for (int page = 0; page < page_count; page++) begin
            if (page_width[page] % 4 != 0 || page_width[page] < 4 || page_width[page] > 8192 || page_height[page] < 1)
                fail($sformatf("page %0d is %0d x %0d", page, page_width[page], page_height[page]));
            if (u_source.words[page_base[page]][5:4] != 2'b11)
                fail($sformatf("page %0d does not open with a page start", page));
        end

        // Expected bytes
        for (int index = 0; index < LANE_DEPTH; index++) begin
            expected0[index] = 12'hFFF;
            expected1[index] = 12'hFFF;
        end
        $readmemh({base, ".lane0.hex"}, expected0);
        $readmemh({base, ".lane1.hex"}, expected1);
        for (int lane = 0; lane < 2; lane++) begin
            int index;
            index = 0;
            for (int page = 0; page < page_count; page++) begin
                segment_start[lane][page] = index;
                segment_length[lane][page] = 0;
                if (lane_width(page, lane) == 0)
                    continue;
                while (index < LANE_DEPTH && expected_word(lane, index) != 12'hFFF && !end_of_segment(lane, index))
                    index++;
                if (index >= LANE_DEPTH || expected_word(lane, index) == 12'hFFF)
                    fail($sformatf("%s.lane%0d.hex ends before the segment of page %0d", base, lane, page));
                index++;
                segment_length[lane][page] = index - segment_start[lane][page];
            end
            if (expected_word(lane, index) != 12'hFFF)
                fail($sformatf("%s.lane%0d.hex holds bytes after the last segment", base, lane));
            expected_count[lane] = index;
        end

        // Model counters
        for (int index = 0; index < 16; index++)
            info[index] = 32'hFFFFFFFF;
        $readmemh({base, ".info.hex"}, info);
        if (info[9] != 32'hFFFFFFFF)
            fail($sformatf("%s.info.hex holds more than nine counters", base));

        $display("case %s: %0d page(s), %0d transfers, %0d + %0d expected bytes",
                 name, page_count, transfers, expected_count[0], expected_count[1]);
    endtask

    function automatic int segments_in(input int lane, input int first, input int last);
        int total;
        total = 0;
        for (int page = first; page <= last; page++)
            if (segment_length[lane][page] > 0)
                total++;
        return total;
    endfunction

    // ============================================================
    //  Register access
    // ============================================================

    logic [15:0] programmed_width  = 16'h0;
    logic [15:0] programmed_height = 16'h0;

    task automatic spi_check();
        if (u_spi.miso_errors != 0)
            fail(u_spi.miso_error_text);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [15:0] data);
        u_spi.write(address, data);
        spi_check();
    endtask

    task automatic read_register(input logic [6:0] address, output logic [15:0] data);
        u_spi.read(address, data);
        spi_check();
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [15:0] expected,
                                   input logic [15:0] mask, input string what);
        logic [15:0] data;
        read_register(address, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                           what, address, data, expected, mask));
    endtask

    task automatic read_status(output logic [15:0] status);
        read_register(ADDR_STATUS, status);
    endtask

    // irq comes from a core_clk flop, so give it a few cycles
    task automatic expect_irq(input logic level, input string what);
        #(10.0 * core_period);
        if (irq !== level)
            fail($sformatf("%s: irq is %0b, expected %0b", what, irq, level));
    endtask

    task automatic program_page(input int page, input bit read_back);
        logic [15:0] width;
        logic [15:0] height;
        width = 16'(page_width[page]);
        height = 16'(page_height[page]);
        write_register(ADDR_WIDTH, width);
        write_register(ADDR_HEIGHT, height);
        programmed_width = width;
        programmed_height = height;
        if (read_back) begin
            expect_register(ADDR_WIDTH, width, 16'hFFFF, $sformatf("width of page %0d", page));
            expect_register(ADDR_HEIGHT, height, 16'hFFFF, $sformatf("height of page %0d", page));
        end else begin
            #(20.0 * core_period);
        end
    endtask

    task automatic wait_not_busy(input real timeout_ns, input string what);
        logic [15:0] status;
        realtime     limit;
        limit = $realtime + timeout_ns;
        do begin
            read_status(status);
            if ($realtime > limit)
                fail($sformatf("%s: STATUS.BUSY still 1 after %0.0f ns", what, timeout_ns));
        end while (status[BUSY]);
    endtask

    // ============================================================
    //  Reset
    // ============================================================

    task automatic reset_chip();
        rst_n = 1'b0;
        #(63.1);
        rst_n = 1'b1;
        programmed_width = 16'h0;
        programmed_height = 16'h0;
        checks_on = 1'b1;
        #(5.0 * core_period);
    endtask

    // Outputs of ports in reset, sampled every 0.7 ns for span_ns
    task automatic expect_quiet(input real span_ns, input string what);
        realtime limit;
        limit = $realtime + span_ns;
        while ($realtime < limit) begin
            if (pix_ready !== 1'b0)
                fail($sformatf("%s: pix_ready high while the pixel port is in reset", what));
            if (bo_valid !== 1'b0)
                fail($sformatf("%s: bo_valid high while the byte port is in reset", what));
            #(0.7);
        end
    endtask

    // ============================================================
    //  Page traffic
    // ============================================================

    int  next_programmed = 0;
    bit  busy_seen_at_program [MAX_PAGES];
    bit  check_busy_at_program = 1'b0;
    real wait_slice = 50.0;

    // True once the lane feed must have taken the page's start transfer
    function automatic bit page_started(input int page, input int first);
        int needed;
        needed = page_transfers[page] < 24 ? page_transfers[page] : 24;
        if (u_source.position < page_base[page] + needed)
            return 1'b0;
        if (page_transfers[page] >= 24)
            return 1'b1;
        return u_sink.segments[0] >= segments_in(0, first, page)
            && u_sink.segments[1] >= segments_in(1, first, page);
    endfunction

    task automatic program_pages(input int first, input int last);
        for (int page = first; page <= last; page++) begin
            if (page == first || 16'(page_width[page]) != programmed_width
                || 16'(page_height[page]) != programmed_height) begin
                if (page != first) begin
                    realtime limit;
                    limit = $realtime + 2.0e5;
                    while (!page_started(page - 1, first)) begin
                        if ($realtime > limit)
                            fail($sformatf("page %0d never got under way", page - 1));
                        #(wait_slice);
                    end
                end
                program_page(page, 1'b1);
                if (page != first && check_busy_at_program) begin
                    logic [15:0] status;
                    read_status(status);
                    busy_seen_at_program[page] = status[BUSY];
                end
            end
            next_programmed = page + 1;
        end
    endtask

    task automatic feed_pages(input int first, input int last);
        for (int page = first; page <= last; page++) begin
            wait (next_programmed > page);
            u_source.send(page_base[page], page_base[page] + page_transfers[page]);
        end
    endtask

    task automatic send_pages(input int first, input int last);
        next_programmed = first;
        fork
            program_pages(first, last);
            feed_pages(first, last);
        join
    endtask

    task automatic wait_segments(input int first, input int last, input real timeout_ns, input string what);
        realtime limit;
        int      lane0_target;
        int      lane1_target;
        lane0_target = segments_in(0, first, last);
        lane1_target = segments_in(1, first, last);
        limit = $realtime + timeout_ns;
        while (u_sink.segments[0] < lane0_target || u_sink.segments[1] < lane1_target) begin
            if ($realtime > limit)
                fail($sformatf("%s: %0d/%0d lane 0 and %0d/%0d lane 1 segments after %0.0f ns",
                               what, u_sink.segments[0], lane0_target, u_sink.segments[1], lane1_target,
                               timeout_ns));
            #(wait_slice);
        end

        // Nothing may follow the last end of segment
        #(200.0 * core_period);
        if (u_sink.hold_errors != 0)
            fail(u_sink.hold_error_text);
    endtask

    task automatic wait_mid_page(input int page, input string what);
        realtime limit;
        int      half;
        half = page_base[page] + page_transfers[page] / 2;
        limit = $realtime + 2.0e5;
        while (u_source.position < half || (u_sink.lane0.size() + u_sink.lane1.size() < 8
                                            && u_source.position < page_base[page] + page_transfers[page] * 9 / 10)) begin
            if ($realtime > limit)
                fail($sformatf("%s: page %0d did not reach its middle", what, page));
            #(wait_slice);
        end
        if (!u_source.busy)
            fail($sformatf("%s: page %0d already sent before the middle was seen", what, page));
    endtask

    // Runs pages first .. last from an empty sink and checks them
    task automatic run_pages(input int first, input int last, input string what);
        u_sink.clear();
        send_pages(first, last);
        wait_segments(first, last, 1.0e6, what);
        check_pages(first, last, what);
    endtask

    // Starts the source in the background, returning once it has begun
    task automatic start_transfers(input int first, input int last);
        fork
            u_source.send(first, last);
        join_none
        wait (u_source.busy);
    endtask

    // Stalls the host until a byte waits in the output register
    task automatic hold_output_byte(input string what);
        realtime limit;
        u_sink.force_stall = 1'b1;
        limit = $realtime + 5.0e4;
        while (bo_valid !== 1'b1 || bo_stall !== 1'b1) begin
            if ($realtime > limit)
                fail($sformatf("%s: no byte came to the output under stall", what));
            #(wait_slice);
        end
    endtask

    // Waits until pix_ready has stayed low for 2 us while the source has
    // transfers left, so the async FIFO is full and its head is held
    task automatic wait_backed_up(input string what);
        realtime limit;
        realtime low_since;
        limit = $realtime + 2.0e5;
        low_since = $realtime;
        while ($realtime - low_since < 2000.0) begin
            if ($realtime > limit)
                fail($sformatf("%s: pix_ready never stayed low under stall", what));
            if (!u_source.busy)
                fail($sformatf("%s: the page was taken whole before the input backed up", what));
            if (pix_ready !== 1'b0)
                low_since = $realtime;
            #(10.0);
        end
    endtask

    task automatic abort_source();
        u_source.abort = 1'b1;
        wait (!u_source.busy);
        u_source.abort = 1'b0;
    endtask

    // ============================================================
    //  Checks of the received streams
    // ============================================================

    // Decodes u_decoder.segment and compares it with the lane's part of the page
    task automatic check_decoded(input int page, input int lane, input string what);
        int width;
        int height;
        int offset;
        width = lane_width(page, lane);
        height = page_height[page];
        offset = lane == 0 ? 0 : lane_width(page, 0);
        u_decoder.decode_region(width, height);
        for (int y = 0; y < height && !failed; y++)
            for (int x = 0; x < width && !failed; x++)
                if (u_decoder.image[y * width + x] != page_pixel(page, offset + x, y))
                    fail($sformatf("%s: lane %0d page %0d decodes to %0b at pixel (%0d, %0d), sent %0b",
                                   what, lane, page, u_decoder.image[y * width + x], x, y,
                                   page_pixel(page, offset + x, y)));
    endtask

    // The model's streams must decode to the pages, or the case is unusable
    task automatic check_model_segments();
        for (int lane = 0; lane < 2; lane++) begin
            for (int page = 0; page < page_count; page++) begin
                if (segment_length[lane][page] == 0)
                    continue;
                u_decoder.segment.delete();
                for (int index = 0; index < segment_length[lane][page]; index++) begin
                    logic [11:0] word;
                    word = expected_word(lane, segment_start[lane][page] + index);
                    u_decoder.segment.push_back(word[7:0]);
                end
                check_decoded(page, lane, "model stream");
            end
        end
    endtask

    task automatic check_pages(input int first, input int last, input string what);
        for (int lane = 0; lane < 2; lane++) begin
            logic [8:0] received [$];
            int         at;
            int         segment_begin;
            if (lane == 0)
                received = u_sink.lane0;
            else
                received = u_sink.lane1;

            // Decode every received segment
            at = 0;
            for (int page = first; page <= last; page++) begin
                if (lane_width(page, lane) == 0)
                    continue;
                segment_begin = at;
                u_decoder.segment.delete();
                while (at < received.size()) begin
                    u_decoder.segment.push_back(received[at][7:0]);
                    at++;
                    if (received[at - 1][8])
                        break;
                end
                if (at == segment_begin || !received[at - 1][8])
                    fail($sformatf("%s: lane %0d holds no complete segment for page %0d", what, lane, page));
                check_decoded(page, lane, what);
            end

            // Byte for byte against the model
            at = 0;
            for (int page = first; page <= last; page++) begin
                for (int index = 0; index < segment_length[lane][page]; index++) begin
                    logic [11:0] expected;
                    expected = expected_word(lane, segment_start[lane][page] + index);
                    if (at >= received.size())
                        fail($sformatf("%s: lane %0d page %0d ends after %0d of %0d bytes",
                                       what, lane, page, index, segment_length[lane][page]));
                    if (received[at] != expected[8:0])
                        fail($sformatf("%s: lane %0d page %0d byte %0d is %03h, the model gives %03h",
                                       what, lane, page, index, received[at], expected[8:0]));
                    at++;
                end
            end
            if (at != received.size())
                fail($sformatf("%s: lane %0d has %0d bytes after the last expected segment",
                               what, lane, received.size() - at));
        end
        $display("%s: pages %0d..%0d, %0d + %0d bytes match the model and decode to the pixels sent",
                 what, first, last, u_sink.lane0.size(), u_sink.lane1.size());
    endtask

    function automatic void print_info();
        $display("model counters: decisions %0d + %0d, carries into 0xFE %0d, 0xFF bytes %0d, carries %0d",
                 info[0], info[1], info[2], info[3], info[4]);
        $display("model counters: same word back to back %0d, same context back to back %0d, same word two apart %0d, three apart %0d",
                 info[5], info[6], info[7], info[8]);
    endfunction

    // ============================================================
    //  Runs
    // ============================================================

    // Power virus and throughput
    task automatic test_workload();
        logic [15:0] status;
        logic [15:0] perf_low;
        logic [15:0] perf_high;
        longint      perf;
        longint      pixels;
        longint      figure;
        int          start_cycles;
        longint      decisions;

        u_source.gap_percent = 0;
        u_sink.stall_mode = 0;  // no stall
        reset_chip();
        start_cycles = core_cycles;
        u_sink.clear();
        program_page(0, 1'b0);
        $display("FIGURE virus_start_ns %0d", longint'($realtime));
        u_source.send(page_base[0], page_base[0] + page_transfers[0]);
        wait_segments(0, 0, 1.0e6, "virus page");
        $display("FIGURE virus_end_ns %0d", longint'($realtime));

        read_status(status);
        if (!status[PAGE_DONE] || status[FRAME_ERR] || status[BUSY])
            fail($sformatf("STATUS 0x%04h after the virus page, expected PAGE_DONE alone", status));
        if (irq !== 1'b1)
            fail("irq low with PAGE_DONE set and enabled");
        read_register(ADDR_PERF_LO, perf_low);
        read_register(ADDR_PERF_HI, perf_high);
        $display("FIGURE cycles %0d", core_cycles - start_cycles);

        check_pages(0, 0, "virus page");
        perf = longint'({perf_high, perf_low});
        pixels = longint'(page_width[0]) * longint'(page_height[0]);
        decisions = info[0] > info[1] ? longint'(info[0]) : longint'(info[1]);
        if (perf < decisions)
            fail($sformatf("PERF %0d is less than the %0d decisions of one lane", perf, decisions));
        figure = pixels * 1000 / perf;
        $display("virus page: %0d pixels in %0d cycles", pixels, perf);
        $display("FIGURE pixels_per_kcycle %0d", figure);
        if (figure < MIN_PIXELS_PER_KCYCLE)
            fail($sformatf("%0d pixels per 1000 cycles, below %0d", figure, MIN_PIXELS_PER_KCYCLE));
        if (core_cycles - start_cycles >= MAX_VIRUS_CYCLES)
            fail($sformatf("virus run took %0d cycles, at most %0d allowed", core_cycles - start_cycles,
                           MAX_VIRUS_CYCLES));

        write_register(ADDR_STATUS, 16'h0002);
        expect_irq(1'b0, "PAGE_DONE cleared");
        expect_register(ADDR_PERF_LO, perf_low, 16'hFFFF, "PERF_LO read again");
    endtask

    // Pages of a case, sent back to back and checked
    task automatic test_case_pages(input string what);
        logic [15:0] status;
        reset_chip();
        run_pages(0, page_count - 1, what);
        read_status(status);
        if (!status[PAGE_DONE] || status[FRAME_ERR])
            fail($sformatf("STATUS 0x%04h after the pages, expected PAGE_DONE and no FRAME_ERR", status));
        expect_irq(1'b1, "PAGE_DONE set");
    endtask

    task automatic test_boundary();
        check_busy_at_program = 1'b1;
        test_case_pages("boundary");
        for (int page = 1; page < page_count; page++) begin
            if (page_width[page] != page_width[page - 1] && !busy_seen_at_program[page])
                fail($sformatf("the width of page %0d was not written while page %0d was coding", page, page - 1));
            if (page_width[page] != page_width[page - 1])
                $display("width %0d -> %0d written while page %0d was coding", page_width[page - 1],
                         page_width[page], page - 1);
        end
    endtask

    task automatic test_stall();
        int forced;
        u_sink.stall_mode = 2;  // random, with long holds
        u_sink.stall_percent = 40;
        u_source.gap_percent = 10;
        reset_chip();
        u_sink.clear();
        forced = 0;
        fork
            send_pages(0, page_count - 1);
            begin
                // Two long holds, each until the input has stood still for 20 us
                for (int hold = 0; hold < 2; hold++) begin
                    realtime limit;
                    realtime still_since;
                    int      last_position;
                    wait (u_source.position >= page_base[hold] + page_transfers[hold] / 3);
                    u_sink.force_stall = 1'b1;
                    limit = $realtime + 4.0e5;
                    still_since = $realtime;
                    last_position = u_source.position;
                    while ($realtime < limit && $realtime - still_since < 2.0e4) begin
                        #(100.0);
                        if (u_source.position != last_position || pix_ready) begin
                            still_since = $realtime;
                            last_position = u_source.position;
                        end
                    end
                    u_sink.force_stall = 1'b0;
                    if ($realtime - still_since >= 2.0e4)
                        forced++;
                end
            end
        join
        wait_segments(0, page_count - 1, 3.0e6, "stalled pages");
        if (forced != 2)
            fail("a long stall did not back up to the pixel input");
        check_pages(0, page_count - 1, "stalled pages");
        $display("host stalled %0d of the bo_clk cycles", u_sink.stalled_cycles);
    endtask

    task automatic test_resets();
        logic [15:0] status;
        u_source.gap_percent = 5;
        reset_chip();
        run_pages(0, 0, "page before the resets");

        // rst_n in mid-traffic
        u_sink.clear();
        program_page(0, 1'b0);
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        wait_mid_page(0, "rst_n");
        hold_output_byte("rst_n");
        u_sink.hold_check = 1'b0;
        #(0.43);
        rst_n = 1'b0;
        $display("rst_n asserted at %0.3f ns with a byte held at the output", $realtime);
        #(0.1);
        expect_quiet(180.0, "rst_n");
        abort_source();
        u_sink.force_stall = 1'b0;
        u_sink.clear();
        u_source.gap_percent = 0;
        start_transfers(page_base[0], page_base[0] + 1);
        expect_quiet(40.0, "rst_n");
        #(0.61);
        rst_n = 1'b1;

        // A frame right after the release, and a pixel transfer on the first ready edge
        #(1.3);
        write_register(ADDR_WIDTH, 16'(page_width[0]));
        if (u_source.busy || u_source.position != page_base[0] + 1)
            fail("the transfer waiting through rst_n was not taken");
        expect_register(ADDR_WIDTH, 16'(page_width[0]), 16'hFFFF, "WIDTH written right after rst_n");
        expect_register(ADDR_HEIGHT, 16'h0000, 16'hFFFF, "HEIGHT after rst_n");
        expect_register(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL after rst_n");
        expect_register(ADDR_IRQ_EN, 16'h000F, 16'hFFFF, "IRQ_EN after rst_n");
        // The waiting transfer opened a page with width 0
        expect_register(ADDR_STATUS, 16'h0001, 16'hFFFF, "STATUS after a page start with width 0");
        write_register(ADDR_STATUS, 16'h0001);
        u_sink.hold_check = 1'b1;
        run_pages(0, 0, "page after rst_n");
        u_source.gap_percent = 0;

        // Soft reset in mid-traffic, written with the shortest chip-select hold
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        wait_mid_page(0, "soft reset");
        hold_output_byte("soft reset");
        u_sink.hold_check = 1'b0;
        u_spi.write_hold(ADDR_CTRL, 16'h0001, SHORT_HOLD);
        spi_check();
        #(200.0);
        expect_quiet(300.0, "soft reset");
        abort_source();
        u_sink.force_stall = 1'b0;
        expect_quiet(100.0, "soft reset");
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        expect_register(ADDR_CTRL, 16'h0001, 16'hFFFF, "CTRL during soft reset");
        expect_register(ADDR_WIDTH, 16'(page_width[0]), 16'hFFFF, "WIDTH kept through soft reset");
        expect_register(ADDR_HEIGHT, 16'(page_height[0]), 16'hFFFF, "HEIGHT kept through soft reset");
        expect_register(ADDR_STATUS, 16'h0002, 16'h000F, "STATUS kept through soft reset");
        if (u_source.position != page_base[0])
            fail("a pixel transfer was taken during soft reset");
        expect_quiet(100.0, "soft reset");
        u_spi.write_hold(ADDR_CTRL, 16'h0000, SHORT_HOLD);
        spi_check();
        u_sink.hold_check = 1'b1;
        u_source.gap_percent = 5;
        wait_segments(0, 0, 1.0e6, "page after soft reset");
        check_pages(0, 0, "page after soft reset");
        expect_register(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL after soft reset");

        // Chip select raised mid-frame while a page codes
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        wait_mid_page(0, "spi_csn");
        u_spi.csn_idle = 5.0;
        u_spi.abort(1'b0, ADDR_WIDTH, 16'h0100, 12);
        u_spi.csn_idle = 40.0;
        expect_register(ADDR_WIDTH, 16'(page_width[0]), 16'hFFFF, "WIDTH after a write cut at edge 11");
        u_spi.csn_idle = 5.0;
        u_spi.abort(1'b0, ADDR_HEIGHT, 16'h0003, 23);
        u_spi.csn_idle = 40.0;
        expect_register(ADDR_HEIGHT, 16'(page_height[0]), 16'hFFFF, "HEIGHT after a write cut at edge 22");
        u_spi.csn_idle = 5.0;
        u_spi.abort(1'b1, ADDR_ID, 16'h0000, 20);
        u_spi.csn_idle = 40.0;
        expect_register(ADDR_ID, CHIP_ID, 16'hFFFF, "ID after a read cut at edge 19");
        wait_segments(0, 0, 1.0e6, "page across cut frames");
        check_pages(0, 0, "page across cut frames");

        // Soft reset with the async FIFO full and its head held
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        hold_output_byte("soft reset when backed up");
        wait_backed_up("soft reset when backed up");
        u_sink.hold_check = 1'b0;
        write_register(ADDR_CTRL, 16'h0001);
        #(200.0);
        abort_source();
        u_sink.force_stall = 1'b0;
        expect_quiet(100.0, "soft reset when backed up");
        write_register(ADDR_STATUS, 16'h000F);
        expect_register(ADDR_STATUS, 16'h0000, 16'h000F, "STATUS cleared during soft reset");
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        write_register(ADDR_CTRL, 16'h0000);
        u_sink.hold_check = 1'b1;
        wait_segments(0, 0, 1.0e6, "page after a backed-up soft reset");
        check_pages(0, 0, "page after a backed-up soft reset");
        expect_register(ADDR_STATUS, 16'h0002, 16'h000F,
                        "STATUS after a backed-up soft reset, nothing of the old page may remain");

        // Shortest chip-select hold after writes, read back
        u_spi.write_hold(ADDR_IRQ_EN, 16'h0005, SHORT_HOLD);
        u_spi.write_hold(ADDR_HEIGHT, 16'h1234, SHORT_HOLD);
        spi_check();
        expect_register(ADDR_IRQ_EN, 16'h0005, 16'hFFFF, "IRQ_EN after a short hold");
        expect_register(ADDR_HEIGHT, 16'h1234, 16'hFFFF, "HEIGHT after a short hold");
        read_status(status);
        if (status[FRAME_ERR])
            fail($sformatf("FRAME_ERR set after the resets (STATUS 0x%04h)", status));

        // Scan shift mode, then back to functional mode through rst_n
        shift_mode_clocks();
        run_pages(0, 0, "page after scan shift mode");
        expect_register(ADDR_STATUS, 16'h0002, 16'hFFFF, "STATUS after scan shift mode and a page");
    endtask

    // Checks count periods of bo_clk in a row against period_ns
    task automatic expect_bo_clk_period(input real period_ns, input int count, input string what);
        realtime last;
        @(posedge bo_clk);
        last = $realtime;
        repeat (count) begin
            @(posedge bo_clk);
            if ($realtime - last < period_ns - 0.01 || $realtime - last > period_ns + 0.01)
                fail($sformatf("%s: bo_clk period %0.3f ns, expected %0.3f ns", what, $realtime - last, period_ns));
            last = $realtime;
        end
    endtask

    // In shift mode byte_clk, and so bo_clk, is core_clk itself, and bo_data
    // carries the scan outputs. The other pins are unspecified in test mode,
    // so their checks are off until rst_n.
    task automatic shift_mode_clocks();
        real functional_core;
        real functional_pixel;
        real functional_sclk;

        // Functional mode before
        expect_bo_clk_period(2.0 * core_period, 16, "functional mode");

        // Shift mode at 25 MHz
        checks_on = 1'b0;
        u_sink.hold_check = 1'b0;
        functional_core = core_period;
        functional_pixel = u_source.period;
        functional_sclk = u_spi.half_period;
        core_period = SHIFT_PERIOD;
        u_source.period = SHIFT_PERIOD;
        u_spi.half_period = SHIFT_PERIOD / 2.0;
        #(4.0 * SHIFT_PERIOD);
        test_mode = 1'b1;
        scan_en = 1'b1;
        fork
            u_spi.run_clock(SHIFT_CYCLES + 256);
        join_none
        #(4.0 * SHIFT_PERIOD);
        expect_bo_clk_period(SHIFT_PERIOD, 64, "shift mode");

        // Every scan input is 0, so the chains fill with zeros
        repeat (SHIFT_CYCLES) @(posedge core_clk);
        repeat (128) begin
            @(negedge core_clk);
            if (bo_data !== 8'h00)
                fail($sformatf("shift mode: bo_data is %02h after %0d shifts of zeros", bo_data, SHIFT_CYCLES));
        end
        wait (!u_spi.clock_running);
        scan_en = 1'b0;
        #(4.0 * SHIFT_PERIOD);
        expect_bo_clk_period(SHIFT_PERIOD, 16, "test mode with scan_en 0");

        // Functional mode after rst_n
        test_mode = 1'b0;
        core_period = functional_core;
        u_source.period = functional_pixel;
        u_spi.half_period = functional_sclk;
        #(4.0 * SHIFT_PERIOD);
        reset_chip();
        u_sink.clear();
        u_sink.hold_check = 1'b1;
        expect_bo_clk_period(2.0 * core_period, 64, "functional mode after rst_n");
        $display("bo_clk ran at %0.3f ns in shift mode and %0.3f ns after it", SHIFT_PERIOD, 2.0 * core_period);
    endtask

    // Polls STATUS until BIST_DONE. The source presents a page meanwhile, and
    // no transfer may be taken before a read that still shows BIST_BUSY.
    task automatic wait_bist_done(input string what, output int polls);
        logic [15:0] status;
        int          taken_before;
        int          taken_at_frame;
        logic        ready_at_frame;
        polls = 0;
        taken_before = u_source.taken;
        do begin
            #(1500.0);
            taken_at_frame = u_source.taken;
            ready_at_frame = pix_ready;
            read_status(status);
            polls++;
            if (status[BIST_BUSY] && (ready_at_frame || taken_at_frame != taken_before))
                fail($sformatf("%s: pix_ready high or a pixel taken while BIST_BUSY", what));
            if (polls > 400)
                fail($sformatf("%s: BIST did not finish", what));
        end while (!status[BIST_DONE]);
        if (status[BIST_FAIL] || status[BIST_BUSY] || status[BIST_REFUSED])
            fail($sformatf("%s: STATUS 0x%04h at the end, expected BIST_DONE alone", what, status));
        expect_register(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, $sformatf("%s: BIST_RESULT", what));
    endtask

    task automatic test_bist();
        logic [15:0] status;
        int          polls;

        u_source.gap_percent = 0;
        reset_chip();
        run_pages(0, 0, "page before BIST");
        wait_not_busy(1.0e5, "before BIST");
        write_register(ADDR_STATUS, 16'h000F);

        // Start while idle
        write_register(ADDR_BIST_CTRL, 16'h0001);
        read_status(status);
        if (!status[BIST_BUSY])
            fail($sformatf("BIST_BUSY not set after a start while idle (STATUS 0x%04h)", status));

        // A second start while it runs is refused
        write_register(ADDR_BIST_CTRL, 16'h0001);
        read_status(status);
        if (!status[BIST_BUSY] || !status[BIST_REFUSED] || status[BIST_DONE])
            fail($sformatf("STATUS 0x%04h after a second start, expected BIST_BUSY and BIST_REFUSED", status));
        write_register(ADDR_STATUS, 16'h0008);
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        wait_bist_done("BIST while idle", polls);
        $display("BIST finished after %0d status polls", polls);
        expect_register(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after a passing BIST");
        expect_irq(1'b1, "BIST_DONE set");
        wait_segments(0, 0, 1.0e6, "page sent during BIST");
        check_pages(0, 0, "page sent during BIST");
        write_register(ADDR_STATUS, 16'h000F);
        expect_irq(1'b0, "STATUS cleared");

        // Start mid-page, refused
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        wait_mid_page(0, "BIST mid-page");
        write_register(ADDR_BIST_CTRL, 16'h0001);
        read_status(status);
        if (!status[BIST_REFUSED] || status[BIST_BUSY] || status[BIST_DONE])
            fail($sformatf("STATUS 0x%04h after a start mid-page, expected BIST_REFUSED", status));
        expect_irq(1'b1, "BIST_REFUSED set");
        wait_segments(0, 0, 1.0e6, "page with a refused BIST");
        check_pages(0, 0, "page with a refused BIST");
        read_status(status);
        if (status[BIST_DONE] || status[BIST_FAIL] || status[BIST_BUSY])
            fail($sformatf("STATUS 0x%04h after a refused BIST", status));
        expect_register(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after a refused start");
        write_register(ADDR_STATUS, 16'h000F);
        expect_irq(1'b0, "STATUS cleared");

        // Start mid-page under soft reset, accepted, and soft reset released while it runs
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        wait_mid_page(0, "BIST under soft reset");
        write_register(ADDR_CTRL, 16'h0001);
        #(300.0);
        abort_source();
        write_register(ADDR_BIST_CTRL, 16'h0001);
        write_register(ADDR_CTRL, 16'h0000);
        read_status(status);
        if (!status[BIST_BUSY] || status[BIST_REFUSED])
            fail($sformatf("STATUS 0x%04h after a start under soft reset, expected BIST_BUSY", status));
        u_sink.clear();
        start_transfers(page_base[0], page_base[0] + page_transfers[0]);
        wait_bist_done("BIST under soft reset", polls);
        $display("BIST under soft reset finished after %0d status polls", polls);
        wait_segments(0, 0, 1.0e6, "page after BIST under soft reset");
        check_pages(0, 0, "page after BIST under soft reset");
        write_register(ADDR_STATUS, 16'h000F);
    endtask

    // ============================================================
    //  Memory faults
    // ============================================================

    // Faults go into the SRAM models of tb/, which each register under
    // their lane and macro number. The kit's models take no fault.
    task automatic require_fault_models();
        if (jbe_tb_faults::registrations != jbe_tb_faults::LANES * jbe_tb_faults::MACROS)
            fail($sformatf("%0d SRAM models take faults, expected %0d: the bench needs the models in tb/",
                           jbe_tb_faults::registrations, jbe_tb_faults::LANES * jbe_tb_faults::MACROS));
        for (int lane = 0; lane < jbe_tb_faults::LANES; lane++)
            for (int macro = 0; macro < jbe_tb_faults::MACROS; macro++)
                if (!jbe_tb_faults::registered[lane][macro])
                    fail($sformatf("no SRAM model registered as lane %0d macro %0d", lane, macro));
    endtask

    function automatic void stuck_fault(input int lane, input int macro, input logic [7:0] address,
                                        input int bit_index, input logic value);
        jbe_tb_faults::fault_t fault;
        fault = '0;
        fault.kind = jbe_tb_faults::STUCK;
        fault.address = address;
        fault.bit_index = 5'(bit_index);
        fault.value = value;
        jbe_tb_faults::faults[lane][macro] = fault;
    endfunction

    function automatic void coupling_fault(input int lane, input int macro,
                                           input logic [7:0] aggressor_address, input int aggressor_bit,
                                           input logic aggressor_value,
                                           input logic [7:0] address, input int bit_index, input logic value);
        jbe_tb_faults::fault_t fault;
        fault = '0;
        fault.kind = jbe_tb_faults::COUPLING;
        fault.address = address;
        fault.bit_index = 5'(bit_index);
        fault.value = value;
        fault.aggressor_address = aggressor_address;
        fault.aggressor_bit = 5'(aggressor_bit);
        fault.aggressor_value = aggressor_value;
        jbe_tb_faults::faults[lane][macro] = fault;
    endfunction

    function automatic string macro_name(input int macro);
        return macro == jbe_tb_faults::STATE ? "state macro" : $sformatf("row buffer %0d", macro);
    endfunction

    function automatic string fault_text();
        string text;
        text = "";
        for (int lane = 0; lane < jbe_tb_faults::LANES; lane++) begin
            for (int macro = 0; macro < jbe_tb_faults::MACROS; macro++) begin
                jbe_tb_faults::fault_t fault;
                fault = jbe_tb_faults::faults[lane][macro];
                if (fault.kind == jbe_tb_faults::NONE)
                    continue;
                if (text != "")
                    text = {text, ", "};
                text = {text, $sformatf("lane %0d %s ", lane, macro_name(macro))};
                if (fault.kind == jbe_tb_faults::STUCK)
                    text = {text, $sformatf("0x%02h.%0d stuck at %0b", fault.address, fault.bit_index, fault.value)};
                else
                    text = {text, $sformatf("0x%02h.%0d set to %0b when 0x%02h.%0d goes to %0b",
                                            fault.address, fault.bit_index, fault.value,
                                            fault.aggressor_address, fault.aggressor_bit, fault.aggressor_value)};
            end
        end
        return text == "" ? "no fault" : text;
    endfunction

    // BIST_RESULT for the faults in place, at most one per lane
    function automatic logic [15:0] expected_result();
        logic [15:0] result;
        result = 16'h0000;
        for (int lane = 0; lane < jbe_tb_faults::LANES; lane++) begin
            for (int macro = 0; macro < jbe_tb_faults::MACROS; macro++) begin
                if (jbe_tb_faults::faults[lane][macro].kind != jbe_tb_faults::NONE) begin
                    result[lane] = 1'b1;
                    result[2 + 3 * lane +: 3] = 3'(macro);
                end
            end
        end
        return result;
    endfunction

    // One BIST run with the faults in place
    task automatic bist_case(input int number);
        logic [15:0] status;
        logic [15:0] previous;
        logic [15:0] expected;
        logic [15:0] result;
        string       what;
        int          polls;

        what = $sformatf("BIST case %0d (%s)", number, fault_text());
        expected = expected_result();
        read_register(ADDR_BIST_RESULT, previous);

        // Start clears BIST_FAIL, the last result stays until the end
        write_register(ADDR_BIST_CTRL, 16'h0001);
        read_status(status);
        if (!status[BIST_BUSY] || status[BIST_FAIL] || status[BIST_REFUSED] || status[BIST_DONE])
            fail($sformatf("%s: STATUS 0x%04h after the start, expected BIST_BUSY alone", what, status));
        expect_register(ADDR_BIST_RESULT, previous, 16'hFFFF, $sformatf("%s: BIST_RESULT while running", what));

        polls = 0;
        do begin
            #(2000.0);
            read_status(status);
            polls++;
            if (polls > 100)
                fail($sformatf("%s: BIST did not finish", what));
        end while (!status[BIST_DONE]);

        // Result
        if (status[BIST_BUSY] || status[BIST_REFUSED] || status[BIST_FAIL] != (expected[1:0] != 2'b00))
            fail($sformatf("%s: STATUS 0x%04h at the end, expected BIST_DONE%s", what, status,
                           expected[1:0] != 2'b00 ? " and BIST_FAIL" : " alone"));
        read_register(ADDR_BIST_RESULT, result);
        if (result != expected)
            fail($sformatf("%s: BIST_RESULT 0x%04h, expected 0x%04h", what, result, expected));
        expect_irq(1'b1, $sformatf("%s: BIST_DONE set", what));
        write_register(ADDR_STATUS, 16'h0004);
        expect_register(ADDR_STATUS, {11'd0, status[BIST_FAIL], 4'd0}, 16'h031F,
                        $sformatf("%s: STATUS after BIST_DONE cleared", what));
        expect_irq(1'b0, $sformatf("%s: BIST_DONE cleared", what));
        $display("BIST case %0d reported as specified: %s, BIST_RESULT 0x%04h", number, fault_text(), result);
    endtask

    // Stuck-at and coupling faults in each lane and each macro type. A
    // fault in one lane must leave the other lane's fields at 0.
    task automatic test_bist_faults();
        require_fault_models();
        reset_chip();

        // Stuck-at
        jbe_tb_faults::clear();
        stuck_fault(0, 0, 8'h00, 0, 1'b0);
        bist_case(1);
        jbe_tb_faults::clear();
        stuck_fault(1, 3, 8'hFF, 15, 1'b1);
        bist_case(2);
        jbe_tb_faults::clear();
        stuck_fault(0, jbe_tb_faults::STATE, 8'h37, 31, 1'b1);
        bist_case(3);
        jbe_tb_faults::clear();
        stuck_fault(1, jbe_tb_faults::STATE, 8'hC8, 6, 1'b0);
        bist_case(4);

        // Coupling, with the victim above and below the aggressor
        jbe_tb_faults::clear();
        coupling_fault(0, 2, 8'h41, 3, 1'b1, 8'h40, 9, 1'b1);
        bist_case(5);
        jbe_tb_faults::clear();
        coupling_fault(1, 1, 8'h90, 12, 1'b0, 8'hA5, 2, 1'b0);
        bist_case(6);
        jbe_tb_faults::clear();
        coupling_fault(0, jbe_tb_faults::STATE, 8'h10, 17, 1'b1, 8'hE0, 17, 1'b0);
        bist_case(7);
        jbe_tb_faults::clear();
        coupling_fault(1, jbe_tb_faults::STATE, 8'hFE, 0, 1'b0, 8'h02, 30, 1'b1);
        bist_case(8);

        // Both lanes at once, then none
        jbe_tb_faults::clear();
        stuck_fault(0, 1, 8'h80, 8, 1'b1);
        coupling_fault(1, 2, 8'h05, 7, 1'b1, 8'h06, 7, 1'b0);
        bist_case(9);
        jbe_tb_faults::clear();
        bist_case(10);
    endtask

    // Sets FRAME_ERR with one transfer outside any page
    task automatic stray_transfer();
        u_source.send_word(8'h05);
    endtask

    // A stray transfer meets a W1C write of FRAME_ERR. The write starts shift
    // ns after a pix_clk edge and the transfer is presented lead edges later.
    // irq follows STATUS one cycle later, so a set is seen even when the clear
    // takes the bit away again. The set must never be lost.
    int irq_rises = 0;

    always @(posedge irq)
        irq_rises++;

    task automatic w1c_trial(input int lead, input real shift, output logic outcome);
        logic [15:0] status;
        int          rises_before;
        if (irq !== 1'b0)
            fail("W1C trial: irq high before the trial");
        rises_before = irq_rises;
        @(posedge pix_clk);
        if (shift > 0.0)
            #(shift);
        fork
            u_spi.write(ADDR_STATUS, 16'h0001);
            begin
                repeat (lead) @(posedge pix_clk);
                stray_transfer();
            end
        join
        spi_check();
        #(300.0);
        if (irq_rises == rises_before)
            fail($sformatf("W1C trial (lead %0d, shift %0.1f ns): the FRAME_ERR set was lost to the clear",
                           lead, shift));
        read_status(status);
        outcome = status[FRAME_ERR];
        if (outcome) begin
            write_register(ADDR_STATUS, 16'h0001);
            expect_irq(1'b0, "FRAME_ERR cleared after a trial");
        end
    endtask

    task automatic test_spi();
        logic [15:0] status;
        logic [15:0] data;
        logic        outcome;
        int          low;
        int          high;
        int          ones;

        // Registers in reset
        u_spi.read(ADDR_ID, data);
        spi_check();
        if (data != 16'h0000)
            fail($sformatf("ID reads 0x%04h while rst_n is low, expected 0", data));
        u_spi.write(ADDR_WIDTH, 16'h0040);
        spi_check();
        reset_chip();

        // Reset values
        expect_register(ADDR_ID, CHIP_ID, 16'hFFFF, "ID");
        expect_register(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL reset value");
        expect_register(ADDR_WIDTH, 16'h0000, 16'hFFFF, "WIDTH reset value, written during rst_n");
        expect_register(ADDR_HEIGHT, 16'h0000, 16'hFFFF, "HEIGHT reset value");
        expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS reset value");
        expect_register(ADDR_IRQ_EN, 16'h000F, 16'hFFFF, "IRQ_EN reset value");
        expect_register(ADDR_BIST_CTRL, 16'h0000, 16'hFFFF, "BIST_CTRL reads 0");
        expect_register(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT reset value");
        expect_register(ADDR_PERF_LO, 16'h0000, 16'hFFFF, "PERF_LO reset value");
        expect_register(ADDR_PERF_HI, 16'h0000, 16'hFFFF, "PERF_HI reset value");
        if (irq !== 1'b0)
            fail("irq high after reset");

        // Read and write
        write_register(ADDR_WIDTH, 16'hFFFF);
        expect_register(ADDR_WIDTH, 16'h3FFC, 16'hFFFF, "WIDTH written 0xFFFF");
        write_register(ADDR_WIDTH, 16'h1235);
        expect_register(ADDR_WIDTH, 16'h1234, 16'hFFFF, "WIDTH written 0x1235");
        write_register(ADDR_HEIGHT, 16'hFFFF);
        expect_register(ADDR_HEIGHT, 16'hFFFF, 16'hFFFF, "HEIGHT written 0xFFFF");
        write_register(ADDR_HEIGHT, 16'hA55A);
        expect_register(ADDR_HEIGHT, 16'hA55A, 16'hFFFF, "HEIGHT written 0xA55A");
        write_register(ADDR_IRQ_EN, 16'hFFF0);
        expect_register(ADDR_IRQ_EN, 16'h0000, 16'hFFFF, "IRQ_EN written 0xFFF0");
        write_register(ADDR_IRQ_EN, 16'hFFFF);
        expect_register(ADDR_IRQ_EN, 16'h000F, 16'hFFFF, "IRQ_EN written 0xFFFF");
        write_register(ADDR_CTRL, 16'hFFFE);
        expect_register(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL written 0xFFFE");

        // Read-only registers and unused addresses
        write_register(ADDR_ID, 16'h0000);
        write_register(ADDR_BIST_RESULT, 16'hFFFF);
        write_register(ADDR_PERF_LO, 16'hFFFF);
        write_register(ADDR_PERF_HI, 16'hFFFF);
        write_register(ADDR_BIST_CTRL, 16'hFFFE);
        write_register(7'h0A, 16'hFFFF);
        write_register(7'h12, 16'h0008);
        write_register(7'h42, 16'h0008);
        write_register(7'h7F, 16'hFFFF);
        expect_register(ADDR_ID, CHIP_ID, 16'hFFFF, "ID after a write");
        expect_register(ADDR_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after a write");
        expect_register(ADDR_PERF_LO, 16'h0000, 16'hFFFF, "PERF_LO after a write");
        expect_register(ADDR_PERF_HI, 16'h0000, 16'hFFFF, "PERF_HI after a write");
        expect_register(ADDR_BIST_CTRL, 16'h0000, 16'hFFFF, "BIST_CTRL after a write of bit 0 = 0");
        expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after writes elsewhere");
        expect_register(ADDR_WIDTH, 16'h1234, 16'hFFFF, "WIDTH after writes to 0x12 and 0x42");
        expect_register(7'h0A, 16'h0000, 16'hFFFF, "unused address 0x0A");
        expect_register(7'h0F, 16'h0000, 16'hFFFF, "unused address 0x0F");
        expect_register(7'h12, 16'h0000, 16'hFFFF, "unused address 0x12");
        expect_register(7'h42, 16'h0000, 16'hFFFF, "unused address 0x42");
        expect_register(7'h7F, 16'h0000, 16'hFFFF, "unused address 0x7F");

        // Edges after 23 are ignored
        begin
            logic [31:0] sampled;
            u_spi.frame({1'b0, ADDR_HEIGHT, 16'h0042, 8'hFF}, 32, u_spi.csn_hold, sampled);
            expect_register(ADDR_HEIGHT, 16'h0042, 16'hFFFF, "HEIGHT written with 8 extra edges");
        end

        // FRAME_ERR, W1C and IRQ_EN
        stray_transfer();
        #(300.0);
        expect_register(ADDR_STATUS, 16'h0001, 16'hFFFF, "STATUS after a stray transfer");
        expect_irq(1'b1, "FRAME_ERR set");
        write_register(ADDR_STATUS, 16'hFFFE);
        expect_register(ADDR_STATUS, 16'h0001, 16'hFFFF, "STATUS after writing 1 to the other bits");
        write_register(ADDR_IRQ_EN, 16'h000E);
        expect_irq(1'b0, "FRAME_ERR masked");
        write_register(ADDR_IRQ_EN, 16'h0001);
        expect_irq(1'b1, "FRAME_ERR enabled alone");
        write_register(ADDR_STATUS, 16'h0001);
        expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after W1C of FRAME_ERR");
        expect_irq(1'b0, "FRAME_ERR cleared");
        write_register(ADDR_IRQ_EN, 16'h0000);
        stray_transfer();
        #(300.0);
        expect_register(ADDR_STATUS, 16'h0001, 16'hFFFF, "STATUS after a stray transfer, irq masked");
        expect_irq(1'b0, "FRAME_ERR with IRQ_EN 0");
        write_register(ADDR_IRQ_EN, 16'h000F);
        expect_irq(1'b1, "IRQ_EN set again");
        write_register(ADDR_STATUS, 16'h0001);
        expect_irq(1'b0, "FRAME_ERR cleared");

        // A page, held in the chip by the host's stall
        u_sink.clear();
        u_sink.force_stall = 1'b1;
        send_pages(0, 0);
        #(20000.0);
        read_status(status);
        if (!status[PAGE_DONE] || !status[BUSY])
            fail($sformatf("STATUS 0x%04h with the page's bytes held by bo_stall, expected PAGE_DONE and BUSY", status));
        u_sink.force_stall = 1'b0;
        wait_segments(0, 0, 1.0e5, "page held by stall");
        check_pages(0, 0, "page held by stall");
        expect_register(ADDR_STATUS, 16'h0002, 16'hFFFF, "STATUS after the page");
        expect_irq(1'b1, "PAGE_DONE set");
        read_register(ADDR_PERF_LO, data);
        if (data == 16'h0000)
            fail("PERF_LO is 0 after a page");
        expect_register(ADDR_PERF_HI, 16'h0000, 16'hFFFF, "PERF_HI after a short page");
        write_register(ADDR_STATUS, 16'h0002);
        expect_irq(1'b0, "PAGE_DONE cleared");

        // Markers out of place are flagged and the pixels still taken in count order
        begin
            int copy;
            int row;
            copy = u_source.word_count + 16;
            for (int index = 0; index < page_transfers[0]; index++)
                u_source.words[copy + index] = u_source.words[page_base[0] + index];
            row = page_width[0] / 4;
            u_source.words[copy + row + 3][4] = 1'b1;
            u_source.words[copy + 2 * row][4] = 1'b0;
            u_source.words[copy + 3 * row + 1][5:4] = 2'b11;
            u_sink.clear();
            u_source.send(copy, copy + page_transfers[0]);
            wait_segments(0, 0, 1.0e5, "page with misplaced markers");
            check_pages(0, 0, "page with misplaced markers");
            expect_register(ADDR_STATUS, 16'h0003, 16'hFFFF, "STATUS after misplaced markers");
            write_register(ADDR_STATUS, 16'h0003);
        end

        // Pages wider than 8192 or with no rows are dropped whole
        for (int trial = 0; trial < 2; trial++) begin
            u_sink.clear();
            if (trial == 0)
                write_register(ADDR_WIDTH, 16'h3FFC);
            else
                write_register(ADDR_HEIGHT, 16'h0000);
            u_source.send(page_base[0], page_base[0] + page_transfers[0]);
            #(5000.0);
            if (u_sink.lane0.size() + u_sink.lane1.size() != 0)
                fail($sformatf("bytes came out of a page %s", trial == 0 ? "wider than 8192" : "of height 0"));
            expect_register(ADDR_STATUS, 16'h0001, 16'hFFFF,
                            $sformatf("STATUS after a page %s", trial == 0 ? "wider than 8192" : "of height 0"));
            write_register(ADDR_STATUS, 16'h0001);
            run_pages(0, 0, "page after a dropped page");
            write_register(ADDR_STATUS, 16'h0002);
        end

        // A dropped page streaming in keeps the async FIFO in use, so a
        // BIST start meanwhile is refused
        begin
            int copy;
            int length;
            copy = u_source.word_count + 16;
            length = 8 * page_transfers[0];
            for (int index = 0; index < length; index++)
                u_source.words[copy + index] = u_source.words[page_base[0] + index % page_transfers[0]];
            write_register(ADDR_WIDTH, 16'h3FFC);
            u_sink.clear();
            start_transfers(copy, copy + length);
            wait (u_source.position >= copy + 16);
            write_register(ADDR_BIST_CTRL, 16'h0001);
            if (!u_source.busy)
                fail("the dropped page ended before the BIST start was written");
            read_status(status);
            if (!status[BIST_REFUSED] || status[BIST_BUSY] || status[BIST_DONE])
                fail($sformatf("STATUS 0x%04h after a BIST start during a dropped page, expected BIST_REFUSED", status));
            wait (!u_source.busy);
            #(2000.0);
            if (u_sink.lane0.size() + u_sink.lane1.size() != 0)
                fail("bytes came out of a dropped page with a refused BIST");
            expect_register(ADDR_STATUS, 16'h0009, 16'hFFFF, "STATUS after a dropped page with a refused BIST");
            write_register(ADDR_STATUS, 16'h0009);
            run_pages(0, 0, "page after a refused BIST");
            write_register(ADDR_STATUS, 16'h0002);
        end

        // W1C of FRAME_ERR against its hardware set: find the lead where the
        // outcome turns, then creep the write across it in sub-cycle steps.
        // The core cycle of each event depends on the clock phases, so the
        // outcome near the turn may go either way, but irq must always rise.
        write_register(ADDR_IRQ_EN, 16'h0001);
        low = 60;
        high = 140;
        w1c_trial(low, 0.0, outcome);
        if (outcome)
            fail("W1C sweep: a transfer well before the write survived the clear");
        w1c_trial(high, 0.0, outcome);
        if (!outcome)
            fail("W1C sweep: a transfer well after the write was lost");
        while (high - low > 1) begin
            int middle;
            middle = (low + high) / 2;
            w1c_trial(middle, 0.0, outcome);
            if (outcome)
                high = middle;
            else
                low = middle;
        end
        ones = 0;
        for (int step = 0; step < 26; step++) begin
            w1c_trial(high, 0.4 * step, outcome);
            if (outcome)
                ones++;
        end
        $display("W1C sweep: turn at a lead of %0d pix_clk edges, the bit stayed set in %0d of 26 creeping trials",
                 high, ones);
        write_register(ADDR_IRQ_EN, 16'h000F);
    endtask

    // ============================================================
    //  Main
    // ============================================================

    initial begin
        #(1.0);
        rst_n = 1'b0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_dir));
        case (test_name)
            "stall":       case_name = "pages";
            "bist_faults": case_name = "bist";
            default:       case_name = test_name;
        endcase

        // Clocks of each run, within 1% of the stated periods
        case (test_name)
            "workload":    begin u_source.period = 10.00; u_source.phase = 2.9;  core_phase = 0.37; watchdog_ns = 1.0e6; end
            "pages":       begin u_source.period = 9.93;  u_source.phase = 4.1;  core_phase = 1.13; end
            "hazards":     begin u_source.period = 10.07; u_source.phase = 0.7;  core_phase = 2.71; end
            "carry":       begin u_source.period = 9.96;  u_source.phase = 6.3;  core_phase = 0.59; end
            "widths":      begin u_source.period = 10.04; u_source.phase = 3.3;  core_phase = 3.17; end
            "boundary":    begin u_source.period = 9.91;  u_source.phase = 5.7;  core_phase = 1.91; end
            "stall":       begin u_source.period = 10.09; u_source.phase = 1.9;  core_phase = 0.83; watchdog_ns = 4.0e6; end
            "resets":      begin u_source.period = 10.00; u_source.phase = 4.7;  core_phase = 2.23; end
            "bist":        begin u_source.period = 9.97;  u_source.phase = 7.1;  core_phase = 1.47; end
            "bist_faults": begin u_source.period = 10.02; u_source.phase = 5.3;  core_phase = 2.93; end
            "spi":         begin u_source.period = 10.03; u_source.phase = 2.3;  core_phase = 3.41; u_spi.half_period = 19.9; end
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        $display("test=%s case=%s core_clk %0.3f ns pix_clk %0.3f ns spi_sclk %0.3f ns",
                 test_name, case_name, core_period, u_source.period, 2.0 * u_spi.half_period);

        load_case(case_name);
        check_model_segments();
        if (test_name == "carry" || test_name == "hazards")
            print_info();
        if (test_name == "carry" && (info[2] == 0 || info[3] == 0))
            fail("the carry case has no carry into 0xFE or no 0xFF byte");
        if (test_name == "hazards" && (info[5] == 0 || info[6] == 0 || info[7] == 0 || info[8] == 0))
            fail("the hazards case misses one of the state-word hazards");

        #(20.0);
        case (test_name)
            "workload":    test_workload();
            "pages":       test_case_pages("pages");
            "hazards":     test_case_pages("hazards");
            "carry":       test_case_pages("carry");
            "widths":      test_case_pages("widths");
            "boundary":    test_boundary();
            "stall":       test_stall();
            "resets":      test_resets();
            "bist":        test_bist();
            "bist_faults": test_bist_faults();
            "spi":         test_spi();
            default:       ;
        endcase

        if (u_sink.hold_errors != 0)
            fail(u_sink.hold_error_text);
        if (!failed) begin
            $display("run took %0d core cycles", core_cycles);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
