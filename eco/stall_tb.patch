Adds test=coder_stall for the coder stall event of release 2.1 (STALL 0x0C, STALL_EN 0x0D) with a byte-count hold in the byte sink, and relabels test=page_taken's write and read of 0x0C, now STALL.

--- a/tb/jbe_tb.sv
+++ b/tb/jbe_tb.sv
@@ -22,6 +22,8 @@
     localparam logic [6:0] ADDR_PERF_HI     = 7'h09;
     localparam logic [6:0] ADDR_EVENT       = 7'h0A;
     localparam logic [6:0] ADDR_EVENT_EN    = 7'h0B;
+    localparam logic [6:0] ADDR_STALL       = 7'h0C;
+    localparam logic [6:0] ADDR_STALL_EN    = 7'h0D;
 
     localparam logic [15:0] CHIP_ID = 16'h4A42;
 
@@ -33,6 +35,7 @@
     localparam int BUSY         = 8;
     localparam int BIST_BUSY    = 9;
     localparam int PAGE_TAKEN   = 0;
+    localparam int CODER_STALL  = 0;
 
     localparam int MAX_PAGES  = 64;
     localparam int LANE_DEPTH = 1 << 18;
@@ -1705,12 +1708,14 @@
         expect_register(ADDR_EVENT_EN, 16'h0000, 16'hFFFF, "EVENT_EN written 0xFFFE");
         write_register(ADDR_EVENT_EN, 16'hFFFF);
         expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN written 0xFFFF");
+        // 0x0C is STALL from release 2.1. STALL_EN is still 0, so the write
+        // of 1 to CODER_STALL clears nothing and 0x0C still reads 0x0000.
         write_register(7'h4B, 16'h0000);
-        write_register(7'h0C, 16'hFFFF);
+        write_register(ADDR_STALL, 16'hFFFF);
         expect_register(ADDR_EVENT_EN, 16'h0001, 16'hFFFF, "EVENT_EN after writes to 0x4B and 0x0C");
         expect_register(7'h4A, 16'h0000, 16'hFFFF, "unused address 0x4A");
         expect_register(7'h4B, 16'h0000, 16'hFFFF, "unused address 0x4B");
-        expect_register(7'h0C, 16'h0000, 16'hFFFF, "unused address 0x0C");
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL after a write of 0xFFFF with STALL_EN at 0");
         expect_register(ADDR_IRQ_EN, 16'h000F, 16'hFFFF, "IRQ_EN after writes to EVENT and EVENT_EN");
         expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after writes to EVENT and EVENT_EN");
         expect_register(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL after writes to EVENT and EVENT_EN");
@@ -1922,6 +1927,485 @@
     endtask
 
     // ============================================================
+    //  Coder stall event
+    // ============================================================
+
+    // Pages of the widths case: 2480 x 2, split 1248 + 1232, and 2484 x 2,
+    // whose segments of 298 and 294 bytes leave the read pointers at 10 and 6
+    localparam int SPLIT_PAGE   = 0;
+    localparam int POINTER_PAGE = 1;
+
+    // A lane issues a decision only while BYTE_RESERVE entries of its byte
+    // FIFO are free, so it runs out of room at a fill of ROOM_LIMIT + 1
+    localparam int BYTE_FIFO_DEPTH = 96;
+    localparam int BYTE_RESERVE    = 17;
+    localparam int ROOM_LIMIT      = BYTE_FIFO_DEPTH - BYTE_RESERVE;
+
+    // Bytes of a segment written after its last decision: the two byte-outs
+    // of the flush, the held byte and 0xAC, with 0xFF before 0xAC unless
+    // the held byte is 0xFF
+    localparam int FLUSH_BYTES = 4;
+
+    // Writes of the timed trials start this long after a core_clk edge
+    localparam real WRITE_PHASE = 1.1;
+
+    int      blank_page [2];
+    realtime irq_rise_time = 0.0;
+    realtime irq_fall_time = 0.0;
+
+    always @(posedge irq)
+        irq_rise_time = $realtime;
+
+    always @(negedge irq)
+        irq_fall_time = $realtime;
+
+    // Adds a copy of page source with the part of lane blank set to white,
+    // as page number page
+    task automatic add_blank_copy(input int source, input int blank, input int page, input int copy);
+        int row;
+        row = page_width[source] / 4;
+        page_width[page] = page_width[source];
+        page_height[page] = page_height[source];
+        page_base[page] = copy;
+        page_transfers[page] = page_transfers[source];
+        for (int index = 0; index < page_transfers[source]; index++) begin
+            logic [7:0] word;
+            word = u_source.words[page_base[source] + index];
+            if ((4 * (index % row) < lane_width(source, 0)) == (blank == 0))
+                word[3:0] = 4'h0;
+            u_source.words[copy + index] = word;
+        end
+    endtask
+
+    // Read pointer of a lane's byte FIFO after a run that began at a reset
+    // of the coding path
+    function automatic int read_pointer(input int lane);
+        return (lane == 0 ? u_sink.lane0.size() : u_sink.lane1.size()) % BYTE_FIFO_DEPTH;
+    endfunction
+
+    // With the write pointer back at 0 and the read pointer a few entries
+    // past 0, the FIFO looks full, so room reads 0 until the read side has
+    // left reset too
+    function automatic bit pointer_looks_full(input int lane);
+        return read_pointer(lane) > 0 && read_pointer(lane) < BYTE_RESERVE;
+    endfunction
+
+    task automatic wait_half_page(input string what);
+        realtime limit;
+        limit = $realtime + 1.0e5;
+        while (u_sink.segments[0] < 1 || u_sink.segments[1] < 1) begin
+            if ($realtime > limit)
+                fail($sformatf("%s: %0d lane 0 and %0d lane 1 segments after 100000 ns", what,
+                               u_sink.segments[0], u_sink.segments[1]));
+            #(wait_slice);
+        end
+        #(200.0 * core_period);
+        if (u_sink.hold_errors != 0)
+            fail(u_sink.hold_error_text);
+    endtask
+
+    // Both segments of a page with one part blank decode to the page sent.
+    // The other lane's bytes are the model's for the source page, and the
+    // blank lane's segment is too short ever to take its FIFO out of room.
+    task automatic check_half_page(input int page, input int source, input int active, input string what);
+        for (int lane = 0; lane < 2; lane++) begin
+            logic [8:0] received [$];
+            if (lane == 0)
+                received = u_sink.lane0;
+            else
+                received = u_sink.lane1;
+            if (received.size() == 0 || !received[received.size() - 1][8])
+                fail($sformatf("%s: lane %0d holds no complete segment", what, lane));
+            u_decoder.segment.delete();
+            for (int index = 0; index < received.size(); index++) begin
+                if (received[index][8] && index != received.size() - 1)
+                    fail($sformatf("%s: lane %0d holds more than one segment", what, lane));
+                u_decoder.segment.push_back(received[index][7:0]);
+            end
+            check_decoded(page, lane, what);
+            if (lane == active) begin
+                if (received.size() != segment_length[lane][source])
+                    fail($sformatf("%s: lane %0d sent %0d bytes, the model gives %0d", what, lane,
+                                   received.size(), segment_length[lane][source]));
+                for (int index = 0; index < received.size(); index++) begin
+                    logic [11:0] expected;
+                    expected = expected_word(lane, segment_start[lane][source] + index);
+                    if (received[index] != expected[8:0])
+                        fail($sformatf("%s: lane %0d byte %0d is %03h, the model gives %03h", what, lane,
+                                       index, received[index], expected[8:0]));
+                end
+            end else if (received.size() > ROOM_LIMIT) begin
+                fail($sformatf("%s: the blank lane %0d sent %0d bytes, enough to run out of room", what,
+                               lane, received.size()));
+            end
+        end
+        $display("%s: %0d + %0d bytes decode to the page sent, lane %0d's match the model", what,
+                 u_sink.lane0.size(), u_sink.lane1.size(), active);
+    endtask
+
+    // Sends the page whose other lane is blank under bo_stall and returns
+    // while the active lane stalls. Armed, it waits for irq; disarmed, it
+    // waits twice the time that the page takes to code.
+    task automatic start_stalled_page(input int active, input bit armed, input string what);
+        int page;
+        page = blank_page[1 - active];
+        u_sink.clear();
+        u_sink.force_stall = 1'b1;
+        u_source.send(page_base[page], page_base[page] + page_transfers[page]);
+        if (armed)
+            wait_irq(2.0e5, what);
+        else
+            #(2.0 * page_height[page] * (lane_width(page, active) + 20) * core_period);
+        expect_register(ADDR_STATUS, 16'h0000, 16'h000F, {what, ", STATUS while the page stalls"});
+    endtask
+
+    task automatic finish_stalled_page(input int active, input string what);
+        u_sink.force_stall = 1'b0;
+        wait_half_page(what);
+        check_half_page(blank_page[1 - active], SPLIT_PAGE, active, what);
+    endtask
+
+    // Writes a register at a fixed phase of core_clk and returns the time
+    // from the start of the frame to the change of irq that it causes
+    task automatic timed_write(input logic [6:0] address, input logic [15:0] data, input logic level,
+                               input string what, output real delay);
+        realtime start;
+        int      rises;
+        int      falls;
+        if (irq !== !level)
+            fail($sformatf("%s: irq is %0b before the write", what, irq));
+        @(posedge core_clk);
+        #(WRITE_PHASE);
+        start = $realtime;
+        rises = irq_rises;
+        falls = irq_falls;
+        write_register(address, data);
+        #(10.0 * core_period);
+        if (irq_rises - rises != int'(level) || irq_falls - falls != int'(!level))
+            fail($sformatf("%s: irq rose %0d and fell %0d times after the write", what,
+                           irq_rises - rises, irq_falls - falls));
+        delay = (level ? irq_rise_time : irq_fall_time) - start;
+    endtask
+
+    function automatic void expect_same_delay(input real delay, input real reference, input real offset,
+                                              input string what);
+        if (delay - reference < offset - 0.01 || delay - reference > offset + 0.01)
+            fail($sformatf("%s: irq changed %0.3f ns after the write, expected %0.3f ns", what, delay,
+                           reference + offset));
+    endfunction
+
+    // A write of 1 to CODER_STALL while a lane stalls in every cycle. The
+    // set in the cycle of the clear must win, or irq drops for a cycle.
+    task automatic clear_during_stall(input real shift, input string what);
+        int falls;
+        falls = irq_falls;
+        @(posedge core_clk);
+        #(WRITE_PHASE + shift);
+        write_register(ADDR_STALL, 16'h0001);
+        expect_irq(1'b1, what);
+        if (irq_falls != falls)
+            fail($sformatf("%s: irq fell, so the stall in the cycle of the clear was lost", what));
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, what);
+    endtask
+
+    task automatic wait_lane0_bytes(input int count, input string what);
+        realtime limit;
+        limit = $realtime + 1.0e5;
+        while (u_sink.lane0.size() < count) begin
+            if ($realtime > limit)
+                fail($sformatf("%s: lane 0 sent %0d of %0d bytes before the hold", what, u_sink.lane0.size(), count));
+            #(wait_slice);
+        end
+    endtask
+
+    // Holds bo_stall for good once lane 0 has sent taken bytes of the page
+    // whose lane 1 is blank. The output register then keeps one more byte,
+    // so the rest of the segment fills the byte FIFO to fill entries. At a
+    // fill of at most ROOM_LIMIT + FLUSH_BYTES the FIFO runs out of room
+    // only after the last decision, and at a fill above its depth only a
+    // stall can hold the segment back.
+    task automatic flush_trial(input int fill, output logic stalled);
+        logic [15:0] status;
+        logic [15:0] data;
+        int          rises;
+        int          taken;
+        string       what;
+        taken = segment_length[0][SPLIT_PAGE] - fill - 1;
+        what = $sformatf("flush trial at a fill of %0d", fill);
+        rises = irq_rises;
+        u_sink.clear();
+        u_sink.stall_lane = 0;
+        u_sink.stall_after = taken;
+        u_source.send(page_base[blank_page[1]], page_base[blank_page[1]] + page_transfers[blank_page[1]]);
+        wait_lane0_bytes(taken, what);
+        if (u_sink.segments[1] != 1)
+            fail({what, ": lane 1's segment was not out when the hold began"});
+        #(4000.0 * core_period);
+        read_status(status);
+        read_register(ADDR_STALL, data);
+        stalled = data[CODER_STALL];
+        if (stalled != (irq_rises != rises) || irq !== stalled)
+            fail($sformatf("%s: CODER_STALL %0b, irq %0b after %0d rises", what, stalled, irq, irq_rises - rises));
+        if (fill <= ROOM_LIMIT + FLUSH_BYTES && (stalled || !status[PAGE_DONE]))
+            fail($sformatf("%s: STATUS 0x%04h and CODER_STALL %0b, expected the whole segment in the chip and no stall",
+                           what, status, stalled));
+        if (fill > BYTE_FIFO_DEPTH && (!stalled || status[PAGE_DONE]))
+            fail($sformatf("%s: STATUS 0x%04h and CODER_STALL %0b, expected a stall with the segment unfinished",
+                           what, status, stalled));
+        u_sink.stall_after = -1;
+        wait_half_page(what);
+        check_half_page(blank_page[1], SPLIT_PAGE, 0, what);
+        write_register(ADDR_STALL, 16'h0001);
+        write_register(ADDR_STATUS, 16'h000F);
+        expect_irq(1'b0, {what, ", cleared"});
+    endtask
+
+    // Starts a write a whole number of core cycles after a bo_clk edge.
+    // Parity 0 and 1 put the start of a path reset on a byte_clk edge and
+    // between two. In a zero-delay simulation the read pointer leaves its
+    // value in the same time step as the write pointer when the reset
+    // starts on a byte_clk edge, so only the other parity shows the hazard.
+    task automatic write_at_parity(input logic [6:0] address, input logic [15:0] data, input int parity);
+        @(posedge bo_clk);
+        #(WRITE_PHASE + parity * core_period);
+        write_register(address, data);
+    endtask
+
+    task automatic soft_reset(input logic [15:0] expected, input int parity, input string what);
+        write_at_parity(ADDR_CTRL, 16'h0001, parity);
+        expect_register(ADDR_STALL, expected, 16'hFFFF, {what, ", STALL during soft reset"});
+        expect_register(ADDR_STALL_EN, 16'h0001, 16'hFFFF, {what, ", STALL_EN during soft reset"});
+        write_register(ADDR_CTRL, 16'h0000);
+        expect_register(ADDR_STALL, expected, 16'hFFFF, {what, ", STALL after soft reset"});
+        expect_register(ADDR_STALL_EN, 16'h0001, 16'hFFFF, {what, ", STALL_EN after soft reset"});
+        expect_irq(expected[CODER_STALL], {what, ", after soft reset"});
+    endtask
+
+    task automatic bist_run(input logic [15:0] expected, input int parity, input string what);
+        int polls;
+        wait_not_busy(1.0e5, {what, ", before BIST"});
+        write_at_parity(ADDR_BIST_CTRL, 16'h0001, parity);
+        wait_bist_done(what, polls);
+        expect_register(ADDR_STALL, expected, 16'hFFFF, {what, ", STALL after BIST"});
+        expect_register(ADDR_STALL_EN, 16'h0001, 16'hFFFF, {what, ", STALL_EN after BIST"});
+        write_register(ADDR_STATUS, 16'h000F);
+        expect_irq(expected[CODER_STALL], {what, ", after BIST"});
+    endtask
+
+    task automatic test_coder_stall();
+        logic        stalled;
+        int          rises;
+        int          low;
+        int          high;
+        real         rise_armed;
+        real         rise_stall;
+        real         rise_status;
+        real         fall_enable;
+        real         fall_clear;
+
+        if (lane_width(SPLIT_PAGE, 1) == 0 || segment_length[0][SPLIT_PAGE] <= BYTE_FIFO_DEPTH + 1
+            || segment_length[1][SPLIT_PAGE] <= BYTE_FIFO_DEPTH + 1)
+            fail("the widths case lacks the page that test=coder_stall needs");
+        reset_chip();
+
+        // Reset values and bits that ignore writes
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL reset value");
+        expect_register(ADDR_STALL_EN, 16'h0000, 16'hFFFF, "STALL_EN reset value");
+        write_register(ADDR_STALL, 16'hFFFF);
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL written 0xFFFF with CODER_STALL at 0");
+        write_register(ADDR_STALL_EN, 16'hFFFE);
+        expect_register(ADDR_STALL_EN, 16'h0000, 16'hFFFF, "STALL_EN written 0xFFFE");
+        write_register(ADDR_STALL_EN, 16'hFFFF);
+        expect_register(ADDR_STALL_EN, 16'h0001, 16'hFFFF, "STALL_EN written 0xFFFF");
+        write_register(7'h4D, 16'h0000);
+        write_register(7'h4C, 16'hFFFF);
+        write_register(7'h0E, 16'hFFFF);
+        expect_register(ADDR_STALL_EN, 16'h0001, 16'hFFFF, "STALL_EN after writes to 0x4D, 0x4C and 0x0E");
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL after writes to 0x4D, 0x4C and 0x0E");
+        expect_register(7'h4C, 16'h0000, 16'hFFFF, "unused address 0x4C");
+        expect_register(7'h4D, 16'h0000, 16'hFFFF, "unused address 0x4D");
+        expect_register(7'h0E, 16'h0000, 16'hFFFF, "unused address 0x0E");
+        expect_register(ADDR_EVENT, 16'h0000, 16'hFFFF, "EVENT after writes to STALL and STALL_EN");
+        expect_register(ADDR_EVENT_EN, 16'h0000, 16'hFFFF, "EVENT_EN after writes to STALL and STALL_EN");
+        expect_register(ADDR_IRQ_EN, 16'h000F, 16'hFFFF, "IRQ_EN after writes to STALL and STALL_EN");
+        expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after writes to STALL and STALL_EN");
+        expect_register(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL after writes to STALL and STALL_EN");
+        expect_irq(1'b0, "STALL_EN 1 with CODER_STALL at 0");
+        write_register(ADDR_STALL_EN, 16'h0000);
+        expect_register(ADDR_STALL_EN, 16'h0000, 16'hFFFF, "STALL_EN written 0");
+
+        // Pages with one lane's part blank, so that the other lane alone
+        // runs out of room
+        blank_page[0] = page_count;
+        blank_page[1] = page_count + 1;
+        add_blank_copy(SPLIT_PAGE, 0, blank_page[0], u_source.word_count + 16);
+        add_blank_copy(SPLIT_PAGE, 1, blank_page[1], u_source.word_count + 32 + page_transfers[SPLIT_PAGE]);
+        program_page(SPLIT_PAGE, 1'b1);
+
+        // Disarmed: lane 0 alone, then lane 1 alone, stalls, and irq shows
+        // PAGE_DONE as in release 1.2
+        for (int lane = 0; lane < 2; lane++) begin
+            string what;
+            what = $sformatf("lane %0d out of room with STALL_EN 0", lane);
+            rises = irq_rises;
+            start_stalled_page(lane, 1'b0, what);
+            expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, {what, ", STALL"});
+            expect_register(ADDR_STALL_EN, 16'h0000, 16'hFFFF, {what, ", STALL_EN"});
+            if (irq_rises != rises || irq !== 1'b0)
+                fail({what, ": irq rose while the page stalled"});
+            finish_stalled_page(lane, what);
+            expect_register(ADDR_STATUS, 16'h0002, 16'hFFFF, {what, ", STATUS after the page"});
+            expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, {what, ", STALL after the page"});
+            if (irq_rises != rises + 1 || irq !== 1'b1)
+                fail({what, ": irq did not rise once, on PAGE_DONE"});
+            write_register(ADDR_STALL_EN, 16'h0001);
+            expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, {what, ", STALL armed after the page"});
+            write_register(ADDR_STALL_EN, 16'h0000);
+            write_register(ADDR_STATUS, 16'h0002);
+            expect_irq(1'b0, {what, ", PAGE_DONE cleared"});
+        end
+
+        // From here irq shows CODER_STALL alone
+        write_register(ADDR_IRQ_EN, 16'h0000);
+        write_register(ADDR_STALL_EN, 16'h0001);
+
+        // Armed, lane 0 alone. While it stalls in every cycle: a clear
+        // meets a set, the enable is cleared and set with the bit at 1, and
+        // set with the bit at 0. Set with the bit at 1, irq rises one cycle
+        // after the write, as for STATUS; set with the bit at 0, the bit
+        // sets one cycle later and irq a cycle after that.
+        start_stalled_page(0, 1'b1, "lane 0 out of room");
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, "STALL with lane 0 out of room");
+        for (int trial = 0; trial < 3; trial++)
+            clear_during_stall(2.3 * trial, $sformatf("clear %0d during the stall of lane 0", trial));
+        timed_write(ADDR_STALL_EN, 16'h0000, 1'b0, "STALL_EN cleared during the stall", fall_enable);
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, "STALL kept with STALL_EN cleared");
+        expect_register(ADDR_STALL_EN, 16'h0000, 16'hFFFF, "STALL_EN cleared during the stall");
+        timed_write(ADDR_STALL_EN, 16'h0001, 1'b1, "STALL_EN set with CODER_STALL at 1", rise_armed);
+        write_register(ADDR_STALL_EN, 16'h0000);
+        write_register(ADDR_STALL, 16'h0001);
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL cleared during a stall with STALL_EN 0");
+        expect_irq(1'b0, "CODER_STALL cleared with STALL_EN 0");
+        timed_write(ADDR_STALL_EN, 16'h0001, 1'b1, "STALL_EN set during the stall", rise_stall);
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, "STALL after STALL_EN set during the stall");
+        expect_same_delay(rise_stall, rise_armed, core_period, "STALL_EN set during the stall");
+        finish_stalled_page(0, "lane 0 out of room");
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, "STALL after the page of lane 0");
+        expect_irq(1'b1, "CODER_STALL after the page of lane 0");
+
+        // Writes that must not clear CODER_STALL, then W1C
+        write_register(ADDR_STALL, 16'hFFFE);
+        write_register(7'h4C, 16'h0001);
+        write_register(ADDR_EVENT, 16'h0001);
+        write_register(ADDR_STALL_EN, 16'h0001);
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, "STALL after writes of 0 to bit 0 and writes elsewhere");
+        expect_irq(1'b1, "CODER_STALL kept");
+        timed_write(ADDR_STALL, 16'h0001, 1'b0, "W1C of CODER_STALL", fall_clear);
+        expect_same_delay(fall_clear, fall_enable, 0.0, "W1C of CODER_STALL");
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL after W1C");
+        expect_register(ADDR_STALL_EN, 16'h0001, 16'hFFFF, "STALL_EN after W1C of CODER_STALL");
+        timed_write(ADDR_IRQ_EN, 16'h0002, 1'b1, "IRQ_EN set with PAGE_DONE at 1", rise_status);
+        expect_same_delay(rise_armed, rise_status, 0.0, "STALL_EN set with CODER_STALL at 1");
+        $display("irq after the write: %0.3f ns for IRQ_EN and for STALL_EN with the bit set, %0.3f ns for STALL_EN during a stall",
+                 rise_status, rise_stall);
+        write_register(ADDR_IRQ_EN, 16'h0000);
+        write_register(ADDR_STATUS, 16'h000F);
+        expect_irq(1'b0, "STATUS cleared");
+
+        // Armed, lane 1 alone. The last write before the page is a clear
+        // of CODER_STALL, which must not act again once the stall ends.
+        write_register(ADDR_STALL, 16'h0001);
+        start_stalled_page(1, 1'b1, "lane 1 out of room");
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, "STALL with lane 1 out of room");
+        finish_stalled_page(1, "lane 1 out of room");
+        expect_register(ADDR_STALL, 16'h0001, 16'hFFFF, "STALL after the page of lane 1");
+        write_register(ADDR_STATUS, 16'h000F);
+        expect_irq(1'b1, "CODER_STALL after the page of lane 1");
+
+        // Soft reset and BIST keep CODER_STALL at 1
+        soft_reset(16'h0001, 0, "CODER_STALL at 1");
+        bist_run(16'h0001, 0, "CODER_STALL at 1");
+        write_register(ADDR_STALL, 16'h0001);
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL cleared after soft reset and BIST");
+        expect_irq(1'b0, "CODER_STALL cleared after soft reset and BIST");
+
+        // Pages that never run out of room leave the bit at 0, and so does
+        // every later reset of the coding path, with the read pointers away
+        // from 0
+        run_pages(0, page_count - 1, "pages with no host stall");
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL after pages with no host stall");
+        $display("BIST after the pages with read pointers at %0d and %0d", read_pointer(0), read_pointer(1));
+        bist_run(16'h0000, 0, "BIST after the pages");
+        for (int trial = 0; trial < 4; trial++) begin
+            string what;
+            if (trial < 2)
+                what = $sformatf("soft reset at parity %0d after a page", trial % 2);
+            else
+                what = $sformatf("BIST at parity %0d after a page", trial % 2);
+            run_pages(POINTER_PAGE, POINTER_PAGE, {what, ", page before"});
+            expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, {what, ", STALL after the page"});
+            if (!pointer_looks_full(0) || !pointer_looks_full(1))
+                fail($sformatf("%s: read pointers at %0d and %0d, the case cannot give the reset its hazard", what,
+                               read_pointer(0), read_pointer(1)));
+            $display("%s with read pointers at %0d and %0d", what, read_pointer(0), read_pointer(1));
+            if (trial < 2)
+                soft_reset(16'h0000, trial % 2, what);
+            else
+                bist_run(16'h0000, trial % 2, what);
+            write_register(ADDR_STATUS, 16'h000F);
+        end
+
+        // Soft reset in mid-traffic, with no host stall
+        u_sink.clear();
+        program_page(WIDE_PAGE, 1'b1);
+        start_transfers(page_base[WIDE_PAGE], page_base[WIDE_PAGE] + page_transfers[WIDE_PAGE]);
+        wait_mid_page(WIDE_PAGE, "soft reset in mid-traffic");
+        write_register(ADDR_CTRL, 16'h0001);
+        #(200.0);
+        abort_source();
+        expect_quiet(100.0, "soft reset in mid-traffic");
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL during a soft reset in mid-traffic");
+        write_register(ADDR_CTRL, 16'h0000);
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL after a soft reset in mid-traffic");
+        expect_irq(1'b0, "soft reset in mid-traffic");
+        run_pages(WIDE_PAGE, WIDE_PAGE, "page after a soft reset in mid-traffic");
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL after the page after a soft reset");
+        write_register(ADDR_STATUS, 16'h000F);
+
+        // Flush trials: no room only after the last decision leaves the bit
+        // at 0, a fill beyond the depth must stall. In between, the turn
+        // depends on how many bytes follow the last decision.
+        program_page(SPLIT_PAGE, 1'b1);
+        for (int fill = ROOM_LIMIT; fill <= ROOM_LIMIT + FLUSH_BYTES; fill++)
+            flush_trial(fill, stalled);
+        flush_trial(BYTE_FIFO_DEPTH + 1, stalled);
+        low = ROOM_LIMIT + FLUSH_BYTES;
+        high = BYTE_FIFO_DEPTH + 1;
+        while (high - low > 1) begin
+            int middle;
+            middle = (low + high) / 2;
+            flush_trial(middle, stalled);
+            if (stalled)
+                high = middle;
+            else
+                low = middle;
+        end
+        $display("flush trials: CODER_STALL stays 0 at a fill of %0d and sets at a fill of %0d", low, high);
+
+        // rst_n clears both, here during a stall
+        start_stalled_page(0, 1'b1, "lane 0 out of room before rst_n");
+        u_sink.hold_check = 1'b0;
+        reset_chip();
+        u_sink.force_stall = 1'b0;
+        u_sink.clear();
+        u_sink.hold_check = 1'b1;
+        expect_register(ADDR_STALL, 16'h0000, 16'hFFFF, "STALL after rst_n");
+        expect_register(ADDR_STALL_EN, 16'h0000, 16'hFFFF, "STALL_EN after rst_n");
+        if (irq !== 1'b0)
+            fail("irq high after rst_n");
+    endtask
+
+    // ============================================================
     //  Main
     // ============================================================
 
@@ -1934,6 +2418,7 @@
             "stall":       case_name = "pages";
             "bist_faults": case_name = "bist";
             "page_taken":  case_name = "widths";
+            "coder_stall": case_name = "widths";
             default:       case_name = test_name;
         endcase
 
@@ -1951,6 +2436,7 @@
             "bist_faults": begin u_source.period = 10.02; u_source.phase = 5.3;  core_phase = 2.93; end
             "spi":         begin u_source.period = 10.03; u_source.phase = 2.3;  core_phase = 3.41; u_spi.half_period = 19.9; end
             "page_taken":  begin u_source.period = 9.98;  u_source.phase = 3.7;  core_phase = 2.57; end
+            "coder_stall": begin u_source.period = 10.06; u_source.phase = 6.7;  core_phase = 1.79; end
             default:       fail($sformatf("unknown test %s", test_name));
         endcase
         $display("test=%s case=%s core_clk %0.3f ns pix_clk %0.3f ns spi_sclk %0.3f ns",
@@ -1979,6 +2465,7 @@
             "bist_faults": test_bist_faults();
             "spi":         test_spi();
             "page_taken":  test_page_taken();
+            "coder_stall": test_coder_stall();
             default:       ;
         endcase
 
--- a/tb/jbe_tb_byte_sink.sv
+++ b/tb/jbe_tb_byte_sink.sv
@@ -23,6 +23,11 @@
     real stall_delay   = 1.3;
     bit  force_stall   = 1'b0;
 
+    // Stall for good once lane stall_lane has sent stall_after bytes since
+    // the last clear, and never while stall_after is -1
+    int  stall_lane    = 0;
+    int  stall_after   = -1;
+
     // {eos, byte} per lane, in arrival order
     logic [8:0] lane0 [$];
     logic [8:0] lane1 [$];
@@ -114,6 +119,8 @@
             end
             default: next_stall = 1'b0;
         endcase
+        if (stall_after >= 0 && (stall_lane == 0 ? lane0.size() : lane1.size()) >= stall_after)
+            next_stall = 1'b1;
         next_stall = next_stall | force_stall;
         #(stall_delay);
         bo_stall = next_stall;
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -29,6 +29,7 @@
     "+test=bist_faults"
     "+test=spi"
     "+test=page_taken"
+    "+test=coder_stall"
 )
 if [ $# -gt 0 ]; then
     runs=("$@")
