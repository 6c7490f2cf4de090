Adds test=page_taken for the page-start event of release 1.2 (EVENT 0x0A, EVENT_EN 0x0B) and relabels test=spi's read of 0x0A, now EVENT.

--- a/tb/jbe_tb.sv
+++ b/tb/jbe_tb.sv
@@ -20,6 +20,8 @@
     localparam logic [6:0] ADDR_BIST_RESULT = 7'h07;
     localparam logic [6:0] ADDR_PERF_LO     = 7'h08;
     localparam logic [6:0] ADDR_PERF_HI     = 7'h09;
+    localparam logic [6:0] ADDR_EVENT       = 7'h0A;
+    localparam logic [6:0] ADDR_EVENT_EN    = 7'h0B;
 
     localparam logic [15:0] CHIP_ID = 16'h4A42;
 
@@ -30,6 +32,7 @@
     localparam int BIST_FAIL    = 4;
     localparam int BUSY         = 8;
     localparam int BIST_BUSY    = 9;
+    localparam int PAGE_TAKEN   = 0;
 
     localparam int MAX_PAGES  = 64;
     localparam int LANE_DEPTH = 1 << 18;
@@ -1398,7 +1401,10 @@
         write_register(ADDR_PERF_LO, 16'hFFFF);
         write_register(ADDR_PERF_HI, 16'hFFFF);
         write_register(ADDR_BIST_CTRL, 16'hFFFE);
-        write_register(7'h0A, 16'hFFFF);
+        // 0x0A is EVENT from release 1.2. No page start has been taken since
+        // rst_n, so the write of 1 to PAGE_TAKEN clears nothing and 0x0A still
+        // reads 0x0000.
+        write_register(ADDR_EVENT, 16'hFFFF);
         write_register(7'h12, 16'h0008);
         write_register(7'h42, 16'h0008);
         write_register(7'h7F, 16'hFFFF);
@@ -1409,7 +1415,7 @@
         expect_register(ADDR_BIST_CTRL, 16'h0000, 16'hFFFF, "BIST_CTRL after a write of bit 0 = 0");
         expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after writes elsewhere");
         expect_register(ADDR_WIDTH, 16'h1234, 16'hFFFF, "WIDTH after writes to 0x12 and 0x42");
-        expect_register(7'h0A, 16'h0000, 16'hFFFF, "unused address 0x0A");
+        expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT after a write of 0xFFFF, no page start yet");
         expect_register(7'h0F, 16'h0000, 16'hFFFF, "unused address 0x0F");
         expect_register(7'h12, 16'h0000, 16'hFFFF, "unused address 0x12");
         expect_register(7'h42, 16'h0000, 16'hFFFF, "unused address 0x42");
@@ -1566,6 +1572,356 @@
     endtask
 
     // ============================================================
+    //  Page-start event
+    // ============================================================
+
+    // Pages of the widths case: 8192 x 2, 4 x 6 (six transfers) and 12 x 5
+    localparam int WIDE_PAGE   = 2;
+    localparam int SMALL_PAGE  = 3;
+    localparam int MARKER_PAGE = 4;
+
+    // Outcomes of a set of PAGE_TAKEN against a write of 1 to it
+    localparam int SET_BEFORE_CLEAR = 0;
+    localparam int SET_WITH_CLEAR   = 1;
+    localparam int SET_AFTER_CLEAR  = 2;
+
+    int      irq_falls = 0;
+    realtime core_edge_time = 0.0;
+
+    always @(negedge irq)
+        irq_falls++;
+
+    always @(posedge core_clk)
+        core_edge_time = $realtime;
+
+    task automatic wait_irq(input real timeout_ns, input string what);
+        realtime limit;
+        limit = $realtime + timeout_ns;
+        while (irq !== 1'b1) begin
+            if ($realtime > limit)
+                fail($sformatf("%s: irq still low after %0.0f ns", what, timeout_ns));
+            #(10.0);
+        end
+    endtask
+
+    // Sends a page whose size is already written and waits for its segments
+    task automatic take_page(input int page, input string what);
+        u_sink.clear();
+        u_source.send(page_base[page], page_base[page] + page_transfers[page]);
+        wait_segments(page, page, 1.0e5, what);
+    endtask
+
+    // Returns on a pix_clk edge 1.5 to 1.8 ns after a core_clk edge. Trials
+    // that start there see the same clock phases, so their outcome depends
+    // on lead and shift alone.
+    task automatic align_to_core();
+        int edges;
+        edges = 0;
+        do begin
+            @(posedge pix_clk);
+            edges++;
+            if (edges > 5000)
+                fail("no pix_clk edge came 1.5 to 1.8 ns after a core_clk edge");
+        end while ($realtime - core_edge_time < 1.5 || $realtime - core_edge_time > 1.8);
+    endtask
+
+    // A write of 1 to PAGE_TAKEN starts shift ns after an aligned pix_clk
+    // edge, and a page start is presented lead edges after that edge.
+    // PAGE_TAKEN, EVENT_EN and irq are 1 before and IRQ_EN is 0, so irq
+    // follows PAGE_TAKEN one cycle later. A set before the clear ends at 0
+    // with one fall of irq, a set after it ends at 1 with a low pulse, and
+    // only a set in the cycle of the clear keeps irq high throughout.
+    task automatic event_trial(input int lead, input real shift, output int outcome);
+        logic [15:0] data;
+        int          falls;
+        int          rises;
+        string       what;
+        what = $sformatf("event trial (lead %0d, shift %0.1f ns)", lead, shift);
+        if (irq !== 1'b1)
+            fail({what, ": irq low before the trial"});
+        u_sink.clear();
+        align_to_core();
+        falls = irq_falls;
+        rises = irq_rises;
+        fork
+            begin
+                if (shift > 0.0)
+                    #(shift);
+                u_spi.write(ADDR_EVENT, 16'h0001);
+            end
+            begin
+                repeat (lead) @(posedge pix_clk);
+                u_source.send(page_base[SMALL_PAGE], page_base[SMALL_PAGE] + page_transfers[SMALL_PAGE]);
+            end
+        join
+        spi_check();
+        wait_segments(SMALL_PAGE, SMALL_PAGE, 1.0e5, what);
+        read_register(ADDR_EVENT, data);
+        falls = irq_falls - falls;
+        rises = irq_rises - rises;
+
+        // Outcome
+        outcome = -1;
+        if (falls == 0 && rises == 0 && data == 16'h0001)
+            outcome = SET_WITH_CLEAR;
+        if (falls == 1 && rises == 1 && data == 16'h0001)
+            outcome = SET_AFTER_CLEAR;
+        if (falls == 1 && rises == 0 && data == 16'h0000)
+            outcome = SET_BEFORE_CLEAR;
+        if (outcome < 0)
+            fail($sformatf("%s: EVENT reads 0x%04h after %0d falls and %0d rises of irq", what, data, falls, rises));
+        if (irq !== data[PAGE_TAKEN])
+            fail($sformatf("%s: irq is %0b with PAGE_TAKEN %0b and EVENT_EN 1", what, irq, data[PAGE_TAKEN]));
+
+        // PAGE_TAKEN set again for the next trial
+        if (outcome == SET_BEFORE_CLEAR) begin
+            take_page(SMALL_PAGE, {what, ", page after it"});
+            expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, {what, ", page after it"});
+            expect_irq(1'b1, {what, ", page after it"});
+        end
+    endtask
+
+    task automatic test_page_taken();
+        logic [15:0] status;
+        int          rises;
+        int          outcome;
+        int          low;
+        int          high;
+        int          same;
+        int          polls;
+        string       pattern;
+
+        if (page_transfers[SMALL_PAGE] > 8 || page_width[WIDE_PAGE] == page_width[SMALL_PAGE]
+            || page_height[MARKER_PAGE] < 2 || page_width[MARKER_PAGE] < 8)
+            fail("the widths case lacks the page sizes that test=page_taken needs");
+        reset_chip();
+
+        // Reset values and bits that ignore writes
+        expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT reset value");
+        expect_register(ADDR_EVENT_EN, 16'h0000, 16'hFFFF, "EVENT_EN reset value");
+        write_register(ADDR_EVENT, 16'hFFFF);
+        expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT written 0xFFFF with PAGE_TAKEN at 0");
+        write_register(ADDR_EVENT_EN, 16'hFFFE);
+        expect_register(ADDR_EVENT_EN, 16'h0000, 16'hFFFF, "EVENT_EN written 0xFFFE");
+        write_register(ADDR_EVENT_EN, 16'hFFFF);
+        expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN written 0xFFFF");
+        write_register(7'h4B, 16'h0000);
+        write_register(7'h0C, 16'hFFFF);
+        expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN after writes to 0x4B and 0x0C");
+        expect_register(7'h4A, 16'h0000, 16'hFFFF, "unused address 0x4A");
+        expect_register(7'h4B, 16'h0000, 16'hFFFF, "unused address 0x4B");
+        expect_register(7'h0C, 16'h0000, 16'hFFFF, "unused address 0x0C");
+        expect_register(ADDR_IRQ_EN, 16'h000F, 16'hFFFF, "IRQ_EN after writes to EVENT and EVENT_EN");
+        expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after writes to EVENT and EVENT_EN");
+        expect_register(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL after writes to EVENT and EVENT_EN");
+        expect_irq(1'b0, "EVENT_EN 1 with PAGE_TAKEN at 0");
+
+        // From here irq shows PAGE_TAKEN alone
+        write_register(ADDR_IRQ_EN, 16'h0000);
+
+        // Dropped page starts: W = 0, W = 8196 and H = 0
+        for (int trial = 0; trial < 3; trial++) begin
+            string what;
+            what = trial == 0 ? "page start with W = 0" : trial == 1 ? "page start with W = 8196" : "page start with H = 0";
+            write_register(ADDR_WIDTH, trial == 0 ? 16'h0000 : trial == 1 ? 16'h2004 : 16'(page_width[SMALL_PAGE]));
+            write_register(ADDR_HEIGHT, trial == 2 ? 16'h0000 : 16'(page_height[SMALL_PAGE]));
+            rises = irq_rises;
+            u_sink.clear();
+            u_source.send(page_base[SMALL_PAGE], page_base[SMALL_PAGE] + page_transfers[SMALL_PAGE]);
+            #(3000.0);
+            if (u_sink.lane0.size() + u_sink.lane1.size() != 0)
+                fail($sformatf("bytes came out of a dropped %s", what));
+            expect_register(ADDR_STATUS, 16'h0001, 16'hFFFF, $sformatf("STATUS after a %s", what));
+            expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, $sformatf("EVENT after a %s", what));
+            if (irq_rises != rises || irq !== 1'b0)
+                fail($sformatf("irq rose on a %s with EVENT_EN 1 and IRQ_EN 0", what));
+            write_register(ADDR_STATUS, 16'h0001);
+        end
+
+        // A page start inside an incoming page sets FRAME_ERR alone. The
+        // page is sent in two parts, and PAGE_TAKEN of its own start is
+        // cleared between them.
+        begin
+            int copy;
+            int row;
+            copy = u_source.word_count + 16;
+            row = page_width[MARKER_PAGE] / 4;
+            for (int index = 0; index < page_transfers[MARKER_PAGE]; index++)
+                u_source.words[copy + index] = u_source.words[page_base[MARKER_PAGE] + index];
+            u_source.words[copy + row + 1][5:4] = 2'b11;
+            program_page(MARKER_PAGE, 1'b1);
+            u_sink.clear();
+            u_source.send(copy, copy + row + 1);
+            wait_irq(2.0e4, "first part of the page with a page start inside");
+            expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT after the page's own start");
+            expect_register(ADDR_STATUS, 16'h0000, 16'h001F, "STATUS after the page's own start");
+            write_register(ADDR_EVENT, 16'h0001);
+            expect_irq(1'b0, "PAGE_TAKEN cleared during the page");
+            rises = irq_rises;
+            u_source.send(copy + row + 1, copy + page_transfers[MARKER_PAGE]);
+            wait_segments(MARKER_PAGE, MARKER_PAGE, 1.0e5, "page with a page start inside");
+            check_pages(MARKER_PAGE, MARKER_PAGE, "page with a page start inside");
+            expect_register(ADDR_STATUS, 16'h0003, 16'hFFFF, "STATUS after a page start inside a page");
+            expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT after a page start inside a page");
+            if (irq_rises != rises)
+                fail("irq rose on a page start inside a page");
+            write_register(ADDR_STATUS, 16'h0003);
+        end
+
+        // A page start without pix_row_start is taken, so it sets both bits
+        begin
+            int copy;
+            copy = u_source.word_count + 16;
+            for (int index = 0; index < page_transfers[SMALL_PAGE]; index++)
+                u_source.words[copy + index] = u_source.words[page_base[SMALL_PAGE] + index];
+            u_source.words[copy][4] = 1'b0;
+            program_page(SMALL_PAGE, 1'b1);
+            u_sink.clear();
+            u_source.send(copy, copy + page_transfers[SMALL_PAGE]);
+            wait_segments(SMALL_PAGE, SMALL_PAGE, 1.0e5, "page start without pix_row_start");
+            check_pages(SMALL_PAGE, SMALL_PAGE, "page start without pix_row_start");
+            expect_register(ADDR_STATUS, 16'h0003, 16'hFFFF, "STATUS after a page start without pix_row_start");
+            expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT after a page start without pix_row_start");
+            expect_irq(1'b1, "page start without pix_row_start");
+            write_register(ADDR_STATUS, 16'h0003);
+        end
+
+        // Host rule between pages: each page's start is held back until the
+        // host has written its size on PAGE_TAKEN of the page before
+        write_register(ADDR_EVENT, 16'h0001);
+        expect_irq(1'b0, "before the pages sized on PAGE_TAKEN");
+        u_sink.clear();
+        program_page(WIDE_PAGE, 1'b1);
+        start_transfers(page_base[WIDE_PAGE], page_base[WIDE_PAGE] + page_transfers[WIDE_PAGE]);
+        for (int page = WIDE_PAGE; page <= MARKER_PAGE; page++) begin
+            wait_irq(1.0e5, $sformatf("PAGE_TAKEN of page %0d", page));
+            expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, $sformatf("EVENT on the irq of page %0d", page));
+            write_register(ADDR_EVENT, 16'h0001);
+            expect_irq(1'b0, $sformatf("PAGE_TAKEN of page %0d cleared", page));
+            if (page == MARKER_PAGE)
+                break;
+            read_status(status);
+            program_page(page + 1, 1'b1);
+            if (u_source.busy)
+                $display("size of page %0d written on PAGE_TAKEN of page %0d, STATUS 0x%04h before, page %0d still streaming",
+                         page + 1, page, status, page);
+            else if (page == WIDE_PAGE)
+                fail("the wide page was sent whole before the next page's size was written");
+            else
+                $display("size of page %0d written on PAGE_TAKEN of page %0d, STATUS 0x%04h before",
+                         page + 1, page, status);
+            expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF,
+                            $sformatf("EVENT with page %0d held back", page + 1));
+            wait (!u_source.busy);
+            start_transfers(page_base[page + 1], page_base[page + 1] + page_transfers[page + 1]);
+        end
+        wait_segments(WIDE_PAGE, MARKER_PAGE, 1.0e6, "pages sized on PAGE_TAKEN");
+        check_pages(WIDE_PAGE, MARKER_PAGE, "pages sized on PAGE_TAKEN");
+        expect_register(ADDR_STATUS, 16'h0002, 16'hFFFF, "STATUS after the pages sized on PAGE_TAKEN");
+        expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT after the pages sized on PAGE_TAKEN");
+
+        // Enable: PAGE_TAKEN set with EVENT_EN 0 raises no irq
+        write_register(ADDR_EVENT_EN, 16'h0000);
+        program_page(SMALL_PAGE, 1'b1);
+        rises = irq_rises;
+        take_page(SMALL_PAGE, "page with EVENT_EN 0");
+        expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT after a page with EVENT_EN 0");
+        expect_irq(1'b0, "PAGE_TAKEN with EVENT_EN 0");
+        if (irq_rises != rises)
+            fail("irq rose on a page start with EVENT_EN 0");
+        write_register(ADDR_EVENT_EN, 16'h0001);
+        expect_irq(1'b1, "PAGE_TAKEN with EVENT_EN set");
+        write_register(ADDR_EVENT_EN, 16'h0000);
+        expect_irq(1'b0, "EVENT_EN cleared");
+
+        // irq is the OR of the STATUS term and the event term (PAGE_DONE is set)
+        write_register(ADDR_IRQ_EN, 16'h0002);
+        expect_irq(1'b1, "PAGE_DONE enabled alone");
+        write_register(ADDR_EVENT_EN, 16'h0001);
+        expect_irq(1'b1, "PAGE_DONE and PAGE_TAKEN enabled");
+        write_register(ADDR_IRQ_EN, 16'h0000);
+        expect_irq(1'b1, "PAGE_TAKEN enabled alone");
+
+        // Writes that must not clear PAGE_TAKEN
+        write_register(ADDR_EVENT, 16'hFFFE);
+        write_register(7'h4A, 16'h0001);
+        write_register(ADDR_EVENT_EN, 16'h0001);
+        write_register(ADDR_STATUS, 16'hFFFF);
+        expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT after writes of 0 to bit 0 and writes elsewhere");
+        expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS cleared beside PAGE_TAKEN");
+        expect_irq(1'b1, "PAGE_TAKEN kept");
+
+        // Soft reset and BIST keep both registers
+        write_register(ADDR_CTRL, 16'h0001);
+        expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT during soft reset");
+        expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN during soft reset");
+        write_register(ADDR_CTRL, 16'h0000);
+        expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT after soft reset");
+        expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN after soft reset");
+        expect_irq(1'b1, "PAGE_TAKEN kept through soft reset");
+        wait_not_busy(1.0e5, "before BIST");
+        write_register(ADDR_BIST_CTRL, 16'h0001);
+        wait_bist_done("BIST with PAGE_TAKEN set", polls);
+        expect_register(ADDR_EVENT, 16'h0001, 16'hFFFF, "EVENT after BIST");
+        expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN after BIST");
+        expect_irq(1'b1, "PAGE_TAKEN kept through BIST");
+        write_register(ADDR_STATUS, 16'h000F);
+
+        // W1C, and irq falls after it
+        write_register(ADDR_EVENT, 16'h0001);
+        expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT after W1C of PAGE_TAKEN");
+        expect_irq(1'b0, "PAGE_TAKEN cleared");
+        expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN after W1C of PAGE_TAKEN");
+
+        // Set and clear in one cycle: find the lead where the outcome turns,
+        // then, one pix_clk edge later, creep the write over four core cycles.
+        // At that lead the set comes one to three cycles after the clear, so
+        // the creep crosses a whole core cycle in which both meet.
+        take_page(SMALL_PAGE, "page before the event sweep");
+        wait_irq(1.0e4, "page before the event sweep");
+        low = 60;
+        high = 140;
+        same = 0;
+        event_trial(low, 0.0, outcome);
+        if (outcome != SET_BEFORE_CLEAR)
+            fail("event sweep: a page start well before the write survived the clear");
+        event_trial(high, 0.0, outcome);
+        if (outcome != SET_AFTER_CLEAR)
+            fail("event sweep: a page start well after the write did not set PAGE_TAKEN after the clear");
+        while (high - low > 1) begin
+            int middle;
+            middle = (low + high) / 2;
+            event_trial(middle, 0.0, outcome);
+            if (outcome == SET_WITH_CLEAR)
+                same++;
+            if (outcome == SET_BEFORE_CLEAR)
+                low = middle;
+            else
+                high = middle;
+        end
+        pattern = "";
+        for (int step = 0; step < 37; step++) begin
+            event_trial(high + 1, 0.8 * step, outcome);
+            if (outcome == SET_WITH_CLEAR)
+                same++;
+            pattern = {pattern, outcome == SET_WITH_CLEAR ? "=" : outcome == SET_AFTER_CLEAR ? "a" : "b"};
+        end
+        $display("event sweep: turn at a lead of %0d pix_clk edges, creep at lead %0d in 0.8 ns steps: %s",
+                 high, high + 1, pattern);
+        $display("event sweep: a set after the clear, = set in the cycle of the clear, b set before the clear");
+        if (same == 0)
+            fail("event sweep: no trial kept irq high through the clear, so a set in the cycle of the clear was lost");
+        $display("event sweep: %0d trials set PAGE_TAKEN in the cycle of its clear and kept it", same);
+
+        // rst_n clears both
+        reset_chip();
+        expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT after rst_n");
+        expect_register(ADDR_EVENT_EN, 16'h0000, 16'hFFFF, "EVENT_EN after rst_n");
+        if (irq !== 1'b0)
+            fail("irq high after rst_n");
+    endtask
+
+    // ============================================================
     //  Main
     // ============================================================
 
@@ -1577,6 +1933,7 @@
         case (test_name)
             "stall":       case_name = "pages";
             "bist_faults": case_name = "bist";
+            "page_taken":  case_name = "widths";
             default:       case_name = test_name;
         endcase
 
@@ -1593,6 +1950,7 @@
             "bist":        begin u_source.period = 9.97;  u_source.phase = 7.1;  core_phase = 1.47; end
             "bist_faults": begin u_source.period = 10.02; u_source.phase = 5.3;  core_phase = 2.93; end
             "spi":         begin u_source.period = 10.03; u_source.phase = 2.3;  core_phase = 3.41; u_spi.half_period = 19.9; end
+            "page_taken":  begin u_source.period = 9.98;  u_source.phase = 3.7;  core_phase = 2.57; end
             default:       fail($sformatf("unknown test %s", test_name));
         endcase
         $display("test=%s case=%s core_clk %0.3f ns pix_clk %0.3f ns spi_sclk %0.3f ns",
@@ -1620,6 +1978,7 @@
             "bist":        test_bist();
             "bist_faults": test_bist_faults();
             "spi":         test_spi();
+            "page_taken":  test_page_taken();
             default:       ;
         endcase
 
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -28,6 +28,7 @@
     "+test=bist"
     "+test=bist_faults"
     "+test=spi"
+    "+test=page_taken"
 )
 if [ $# -gt 0 ]; then
     runs=("$@")
