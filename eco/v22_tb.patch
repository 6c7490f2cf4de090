Release 2.2's bench: a page start held at the async FIFO's bound (test=page_taken) and a BIST start swept across a pixel transfer (test=bist)

--- a/tb/jbe_tb.sv
+++ b/tb/jbe_tb.sv
@@ -2406,6 +2406,408 @@
     endtask
 
     // ============================================================
+    //  Pages of the bench's own
+    // ============================================================
+
+    // Transfers accepted at the pixel pins, counted from the last clear
+    int      transfers_accepted = 0;
+    int      page_starts_accepted = 0;
+    int      page_start_number [4];
+    realtime transfer_time = 0.0;
+    int      transfers_at_irq_rise = 0;
+    int      cycles_at_irq_rise = 0;
+
+    always @(posedge pix_clk) begin
+        if (pix_valid && u_source.ready_sample) begin
+            if (pix_page_start && page_starts_accepted < 4)
+                page_start_number[page_starts_accepted] = transfers_accepted;
+            if (pix_page_start)
+                page_starts_accepted++;
+            transfers_accepted++;
+            transfer_time = $realtime;
+        end
+    end
+
+    always @(posedge irq) begin
+        transfers_at_irq_rise = transfers_accepted;
+        cycles_at_irq_rise = core_cycles;
+    end
+
+    // Adds a page of width x height as page number page, with its
+    // transfers from word copy on. Columns left of white_columns are
+    // white and the rest random.
+    task automatic add_page(input int page, input int width, input int height, input int white_columns,
+                            input int copy);
+        int row;
+        row = width / 4;
+        page_width[page] = width;
+        page_height[page] = height;
+        page_base[page] = copy;
+        page_transfers[page] = row * height;
+        for (int index = 0; index < page_transfers[page]; index++) begin
+            logic [7:0] word;
+            word = 8'h00;
+            word[5] = index == 0;
+            word[4] = index % row == 0;
+            if (4 * (index % row) >= white_columns)
+                word[3:0] = 4'($urandom);
+            u_source.words[copy + index] = word;
+        end
+    endtask
+
+    // These pages have no model bytes, so their segments are only decoded
+    task automatic wait_own_segments(input int first, input int last, input real timeout_ns, input string what);
+        int      target [2];
+        realtime limit;
+        for (int lane = 0; lane < 2; lane++) begin
+            target[lane] = 0;
+            for (int page = first; page <= last; page++)
+                if (lane_width(page, lane) > 0)
+                    target[lane]++;
+        end
+        limit = $realtime + timeout_ns;
+        while (u_sink.segments[0] < target[0] || u_sink.segments[1] < target[1]) begin
+            if ($realtime > limit)
+                fail($sformatf("%s: %0d/%0d lane 0 and %0d/%0d lane 1 segments after %0.0f ns",
+                               what, u_sink.segments[0], target[0], u_sink.segments[1], target[1], timeout_ns));
+            #(wait_slice);
+        end
+        #(200.0 * core_period);
+    endtask
+
+    task automatic decode_own_pages(input int first, input int last, input string what);
+        for (int lane = 0; lane < 2; lane++) begin
+            logic [8:0] received [$];
+            int         at;
+            int         segment_begin;
+            if (lane == 0)
+                received = u_sink.lane0;
+            else
+                received = u_sink.lane1;
+            at = 0;
+            for (int page = first; page <= last; page++) begin
+                if (lane_width(page, lane) == 0)
+                    continue;
+                segment_begin = at;
+                u_decoder.segment.delete();
+                while (at < received.size()) begin
+                    u_decoder.segment.push_back(received[at][7:0]);
+                    at++;
+                    if (received[at - 1][8])
+                        break;
+                end
+                if (at == segment_begin || !received[at - 1][8])
+                    fail($sformatf("%s: lane %0d holds no complete segment for page %0d", what, lane, page));
+                check_decoded(page, lane, what);
+            end
+            if (at != received.size())
+                fail($sformatf("%s: lane %0d has %0d bytes after the last segment", what, lane,
+                               received.size() - at));
+        end
+    endtask
+
+    // ============================================================
+    //  Page start at the bound of the async FIFO
+    // ============================================================
+
+    // Pages behind the case: A is 4096 x 2 with lane 0's half white, so
+    // that lane 1 alone holds the coding path for a row time, B is 4 x 2,
+    // C 188 x 2 and D 92 x 1
+    int page_a;
+    int page_b;
+    int page_c;
+    int page_d;
+
+    // B and C are sized on PAGE_TAKEN of the page before, and C follows B
+    // at once, so C's start waits at the head of a full async FIFO while B
+    // waits for A. D is sized by the rule of release 1.1, as soon as the
+    // eighth transfer after C's start has been accepted, and that write
+    // must not reach C.
+    task automatic test_page_bound();
+        logic [15:0] status;
+        int          rises;
+        int          c_start;
+        int          behind;
+        realtime     limit;
+        realtime     c_sized;
+        realtime     c_taken;
+        realtime     d_sized;
+
+        page_a = page_count;
+        page_b = page_count + 1;
+        page_c = page_count + 2;
+        page_d = page_count + 3;
+        add_page(page_a, 4096, 2, 2048, u_source.word_count + 16);
+        add_page(page_b, 4, 2, 0, page_base[page_a] + page_transfers[page_a]);
+        add_page(page_c, 188, 2, 0, page_base[page_b] + page_transfers[page_b]);
+        add_page(page_d, 92, 1, 0, page_base[page_c] + page_transfers[page_c]);
+
+        u_source.gap_percent = 0;
+        u_sink.stall_mode = 0;  // no stall
+        reset_chip();
+        write_register(ADDR_IRQ_EN, 16'h0000);
+        write_register(ADDR_EVENT_EN, 16'h0001);
+        program_page(page_a, 1'b1);
+
+        // A, B and C back to back
+        transfers_accepted = 0;
+        page_starts_accepted = 0;
+        u_sink.clear();
+        start_transfers(page_base[page_a], page_base[page_c] + page_transfers[page_c]);
+        for (int page = page_a; page < page_c; page++) begin
+            string name;
+            name = page == page_a ? "A" : "B";
+            wait_irq(1.0e5, {"PAGE_TAKEN of page ", name});
+            write_register(ADDR_EVENT, 16'h0001);
+            expect_irq(1'b0, {"PAGE_TAKEN of page ", name, " cleared"});
+            program_page(page + 1, 1'b1);
+        end
+        c_sized = $realtime;
+        rises = irq_rises;
+
+        // D sized by the rule of release 1.1
+        limit = $realtime + 1.0e5;
+        while (page_starts_accepted < 3 || transfers_accepted < page_start_number[2] + 9) begin
+            if ($realtime > limit)
+                fail("the eighth transfer after the page start of C was never accepted");
+            #(1.0);
+        end
+        c_start = page_start_number[2];
+        write_register(ADDR_WIDTH, 16'(page_width[page_d]));
+        write_register(ADDR_HEIGHT, 16'(page_height[page_d]));
+        d_sized = $realtime;
+
+        // PAGE_TAKEN of C
+        wait_irq(1.0e5, "PAGE_TAKEN of page C");
+        if (irq_rises != rises + 1)
+            fail($sformatf("irq rose %0d times after the size of page C was written, expected once", irq_rises - rises));
+        c_taken = irq_rise_time;
+        behind = transfers_at_irq_rise - c_start - 1;
+        expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT on the irq of page C");
+        $display("page C: start accepted as transfer %0d, sized at %0.3f ns, taken at %0.3f ns, D sized at %0.3f ns",
+                 c_start, c_sized, c_taken, d_sized);
+        $display("FIGURE page_c_transfers_behind_start %0d", behind);
+
+        // D once its size is known to be complete
+        expect_register(ADDR_WIDTH, 16'(page_width[page_d]), 16'hFFFF, "width of page D");
+        expect_register(ADDR_HEIGHT, 16'(page_height[page_d]), 16'hFFFF, "height of page D");
+        wait (!u_source.busy);
+        u_source.send(page_base[page_d], page_base[page_d] + page_transfers[page_d]);
+        wait_own_segments(page_a, page_d, 2.0e5, "pages A to D");
+        read_status(status);
+        $display("pages A to D: STATUS 0x%04h after the pages", status);
+
+        // The bound, then the pages
+        if (behind >= 8)
+            fail($sformatf("PAGE_TAKEN of page C rose after %0d transfers behind its page start had been accepted, at most 7 allowed",
+                           behind));
+        if (behind < 7)
+            fail($sformatf("only %0d transfers waited behind the page start of C, so the async FIFO never filled and the bound went unchecked",
+                           behind));
+        if (c_taken < c_sized)
+            fail("page C was taken before its size was written, so its coding shows nothing of the bound");
+        if (status[FRAME_ERR] || !status[PAGE_DONE])
+            fail($sformatf("STATUS 0x%04h after the pages, expected PAGE_DONE and no FRAME_ERR", status));
+        decode_own_pages(page_a, page_d, "pages A to D");
+        if (!failed)
+            $display("pages A to D: %0d + %0d bytes decode to 4096 x 2, 4 x 2, 188 x 2 and 92 x 1",
+                     u_sink.lane0.size(), u_sink.lane1.size());
+    endtask
+
+    // ============================================================
+    //  BIST start against a page start
+    // ============================================================
+
+    // The page's one transfer is first shown at the pix_clk edge WINDOW_LEAD
+    // edges after an aligned edge. The BIST_CTRL write is placed so that its
+    // edge 23 falls offset core cycles before that edge.
+    localparam int WINDOW_FIRST = -40;
+    localparam int WINDOW_LAST  = 24;
+    localparam int WINDOW_LEAD  = 120;
+
+    // Outcomes of a trial
+    localparam int PAGE_LOST     = 0;
+    localparam int START_REFUSED = 1;
+    localparam int PAGE_AFTER    = 2;
+    localparam int PAGE_BEFORE   = 3;
+
+    int      window_page;
+    int      spi_edges = 0;
+    realtime spi_edge23_time = 0.0;
+    int      cycles_at_spi_edge23 = 0;
+    realtime pix_valid_time = 0.0;
+
+    always @(negedge spi_csn)
+        spi_edges = 0;
+
+    always @(posedge spi_sclk) begin
+        if (spi_csn === 1'b0) begin
+            if (spi_edges == 23) begin
+                spi_edge23_time = $realtime;
+                cycles_at_spi_edge23 = core_cycles;
+            end
+            spi_edges++;
+        end
+    end
+
+    always @(posedge pix_valid)
+        pix_valid_time = $realtime;
+
+    task automatic window_trial(input int offset, output int outcome, output int done_cycles);
+        logic [15:0] status;
+        logic        accepted;
+        realtime     sample_edge;
+        realtime     frame_start;
+        realtime     bist_end;
+        realtime     limit;
+        real         shown_error;
+        real         edge_error;
+        int          rises;
+        string       what;
+
+        what = $sformatf("BIST start at offset %0d", offset);
+        done_cycles = -1;
+        bist_end = 0.0;
+        if (irq !== 1'b0)
+            fail({what, ": irq high before the trial"});
+        u_sink.clear();
+        transfers_accepted = 0;
+        align_to_core();
+        sample_edge = $realtime + WINDOW_LEAD * u_source.period;
+        frame_start = sample_edge - offset * core_period - u_spi.csn_setup - 46.0 * u_spi.half_period;
+        rises = irq_rises;
+        fork
+            begin
+                #(frame_start - $realtime);
+                u_spi.write(ADDR_BIST_CTRL, 16'h0001);
+            end
+            begin
+                repeat (WINDOW_LEAD - 2) @(posedge pix_clk);
+                start_transfers(page_base[window_page], page_base[window_page] + 1);
+            end
+        join
+        spi_check();
+        if ($realtime < sample_edge + 1.0)
+            #(sample_edge + 1.0 - $realtime);
+        shown_error = pix_valid_time - u_source.drive_delay + u_source.period - sample_edge;
+        edge_error = spi_edge23_time + offset * core_period - sample_edge;
+        if (shown_error < -0.2 || shown_error > 0.2 || edge_error < -0.2 || edge_error > 0.2)
+            fail($sformatf("%s: transfer sampled first at %0.3f ns and edge 23 at %0.3f ns, %0.3f and %0.3f ns off",
+                           what, sample_edge, spi_edge23_time, shown_error, edge_error));
+
+        // Decision
+        read_status(status);
+        accepted = status[BIST_BUSY] || status[BIST_DONE];
+        if (accepted == status[BIST_REFUSED])
+            fail($sformatf("%s: STATUS 0x%04h after the write, expected BIST_BUSY or BIST_REFUSED", what, status));
+        if (!accepted)
+            outcome = START_REFUSED;
+        else if (status[PAGE_DONE])
+            outcome = PAGE_BEFORE;
+        else
+            outcome = PAGE_AFTER;
+
+        // With nothing else set, irq rises one cycle after BIST_DONE
+        if (outcome == PAGE_AFTER) begin
+            limit = $realtime + 5.0e5;
+            while (irq_rises == rises) begin
+                if ($realtime > limit)
+                    fail({what, ": no BIST_DONE 500 us after an accepted start"});
+                #(wait_slice);
+            end
+            bist_end = irq_rise_time - core_period;
+            done_cycles = cycles_at_irq_rise - 1 - cycles_at_spi_edge23;
+        end
+        if (outcome == PAGE_BEFORE) begin
+            limit = $realtime + 5.0e5;
+            do begin
+                #(2000.0);
+                read_status(status);
+                if ($realtime > limit)
+                    fail({what, ": no BIST_DONE 500 us after an accepted start"});
+            end while (!status[BIST_DONE]);
+        end
+
+        // Page
+        limit = $realtime + 5.0e4;
+        while (u_sink.segments[0] < 1 && $realtime < limit)
+            #(wait_slice);
+        #(200.0 * core_period);
+        if (u_source.busy)
+            fail({what, ": the transfer was never accepted"});
+        read_status(status);
+        if (u_sink.segments[0] < 1) begin
+            if (status[PAGE_DONE])
+                fail($sformatf("%s: STATUS 0x%04h with PAGE_DONE, but no segment came out", what, status));
+            outcome = PAGE_LOST;
+            $display("%s: page lost, transfer accepted at %0.3f ns, STATUS 0x%04h", what, transfer_time, status);
+        end else begin
+            if (status[9:8] != 2'b00 || status[BIST_FAIL] || status[3:0] != {!accepted, accepted, 2'b10})
+                fail($sformatf("%s: STATUS 0x%04h after the page, expected PAGE_DONE and %s", what, status,
+                               accepted ? "BIST_DONE" : "BIST_REFUSED"));
+            if (u_sink.segments[0] != 1 || u_sink.lane1.size() != 0)
+                fail($sformatf("%s: %0d + %0d segments for a page of one transfer", what, u_sink.segments[0],
+                               u_sink.segments[1]));
+            decode_own_pages(window_page, window_page, what);
+            if (outcome == PAGE_AFTER && transfer_time <= bist_end)
+                fail($sformatf("%s: transfer accepted at %0.3f ns, before the BIST ended at %0.3f ns",
+                               what, transfer_time, bist_end));
+        end
+
+        // Idle again
+        write_register(ADDR_STATUS, 16'h000F);
+        expect_irq(1'b0, {what, ", STATUS cleared"});
+        wait_not_busy(1.0e5, what);
+    endtask
+
+    task automatic test_bist_window();
+        int    outcome;
+        int    done_cycles;
+        int    done_figure;
+        int    counts [4];
+        string pattern;
+        string lost;
+
+        window_page = page_count;
+        add_page(window_page, 4, 1, 0, u_source.word_count + 16);
+        u_source.gap_percent = 0;
+        u_sink.stall_mode = 0;  // no stall
+        reset_chip();
+        write_register(ADDR_WIDTH, 16'(page_width[window_page]));
+        write_register(ADDR_HEIGHT, 16'(page_height[window_page]));
+        write_register(ADDR_IRQ_EN, 16'h000F);
+        expect_register(ADDR_WIDTH, 16'(page_width[window_page]), 16'hFFFF, "WIDTH of the one-transfer page");
+        expect_register(ADDR_HEIGHT, 16'(page_height[window_page]), 16'hFFFF, "HEIGHT of the one-transfer page");
+
+        // Sweep
+        counts = '{0, 0, 0, 0};
+        done_figure = -1;
+        pattern = "";
+        lost = "";
+        for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
+            window_trial(offset, outcome, done_cycles);
+            counts[outcome]++;
+            if (done_cycles >= 0 && done_figure < 0)
+                done_figure = done_cycles;
+            if (outcome == PAGE_LOST)
+                lost = {lost, lost == "" ? "" : " ", $sformatf("%0d", offset)};
+            pattern = {pattern, outcome == PAGE_LOST ? "x" : outcome == START_REFUSED ? "r"
+                                : outcome == PAGE_AFTER ? "a" : "b"};
+        end
+        $display("BIST window from %0d to %0d core cycles: %s", WINDOW_FIRST, WINDOW_LAST, pattern);
+        $display("BIST window: r refused, a accepted with the page after it, b accepted after the page, x page lost");
+        $display("FIGURE bist_window_refused %0d", counts[START_REFUSED]);
+        $display("FIGURE bist_window_accepted %0d", counts[PAGE_AFTER] + counts[PAGE_BEFORE]);
+        $display("FIGURE bist_done_cycles %0d", done_figure);
+
+        if (counts[PAGE_LOST] != 0)
+            fail($sformatf("%0d of %0d offsets lost the page (offsets %s)", counts[PAGE_LOST],
+                           WINDOW_LAST - WINDOW_FIRST + 1, lost));
+        if (counts[START_REFUSED] == 0 || counts[PAGE_AFTER] == 0)
+            fail("the sweep did not cross from refused starts to starts that hold the page back");
+    endtask
+
+    // ============================================================
     //  Main
     // ============================================================
 
@@ -2461,10 +2863,10 @@
             "boundary":    test_boundary();
             "stall":       test_stall();
             "resets":      test_resets();
-            "bist":        test_bist();
+            "bist":        begin test_bist(); test_bist_window(); end
             "bist_faults": test_bist_faults();
             "spi":         test_spi();
-            "page_taken":  test_page_taken();
+            "page_taken":  begin test_page_taken(); test_page_bound(); end
             "coder_stall": test_coder_stall();
             default:       ;
         endcase
