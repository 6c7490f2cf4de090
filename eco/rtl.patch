Page-start event of release 1.2: PAGE_TAKEN in EVENT (0x0A) and its enable in EVENT_EN (0x0B)

--- a/rtl/jbe_core.sv
+++ b/rtl/jbe_core.sv
@@ -152,6 +152,7 @@
     logic [1:0]  seg_done;
     logic [1:0]  page_go;
     logic        frame_error;
+    logic        page_taken;
     logic        page_done;
     logic        feed_busy;
 
@@ -175,6 +176,7 @@
         .lane1_seg_idle  (seg_idle[1]),
         .seg_done        (seg_done),
         .page_go         (page_go),
+        .page_taken      (page_taken),
         .frame_error     (frame_error),
         .page_done       (page_done),
         .busy            (feed_busy)
@@ -331,6 +333,7 @@
         .width            (width),
         .height           (height),
         .irq              (irq),
+        .page_taken       (page_taken),
         .frame_error      (frame_error),
         .page_go          (page_go[0]),
         .page_done        (page_done),
--- a/rtl/jbe_lane_feed.sv
+++ b/rtl/jbe_lane_feed.sv
@@ -30,6 +30,7 @@
     output logic [1:0]  page_go,
 
     // Status
+    output logic        page_taken,
     output logic        frame_error,
     output logic        page_done,
     output logic        busy
@@ -173,6 +174,9 @@
         end
     end
 
+    // A page start taken for coding, in the cycle that captures its size
+    assign page_taken = in_pop && new_page && !next_bad;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state            <= PAGE_NONE;
--- a/rtl/jbe_regs.sv
+++ b/rtl/jbe_regs.sv
@@ -21,6 +21,7 @@
     output logic        irq,
 
     // Coding path status
+    input  logic        page_taken,
     input  logic        frame_error,
     input  logic        page_go,
     input  logic        page_done,
@@ -52,6 +53,8 @@
     localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h07;
     localparam logic [6:0] ADDRESS_PERF_LO     = 7'h08;
     localparam logic [6:0] ADDRESS_PERF_HI     = 7'h09;
+    localparam logic [6:0] ADDRESS_EVENT       = 7'h0A;
+    localparam logic [6:0] ADDRESS_EVENT_EN    = 7'h0B;
 
     localparam logic [15:0] CHIP_ID = 16'h4A42;
 
@@ -119,6 +122,8 @@
     logic write_height;
     logic write_status;
     logic write_irq_enable;
+    logic write_event;
+    logic write_event_enable;
     logic bist_request;
 
     assign write_ctrl       = write_now && write_address == ADDRESS_CTRL;
@@ -126,6 +131,8 @@
     assign write_height     = write_now && write_address == ADDRESS_HEIGHT;
     assign write_status     = write_now && write_address == ADDRESS_STATUS;
     assign write_irq_enable = write_now && write_address == ADDRESS_IRQ_EN;
+    assign write_event        = write_now && write_address == ADDRESS_EVENT;
+    assign write_event_enable = write_now && write_address == ADDRESS_EVENT_EN;
     assign bist_request     = write_now && write_address == ADDRESS_BIST_CTRL && write_data[0];
 
     // ------------------------------------------------------------
@@ -227,6 +234,8 @@
 
     // A hardware set in the cycle of a write-one-to-clear wins
     logic [3:0] status;
+    logic       event_page_taken;
+    logic       event_enable;
     logic [3:0] status_set;
     logic [3:0] status_clear;
 
@@ -239,7 +248,25 @@
             irq    <= 1'b0;
         end else begin
             status <= (status & ~status_clear) | status_set;
-            irq    <= |(status & irq_enable);
+            irq    <= |(status & irq_enable) | (event_page_taken & event_enable);
+        end
+    end
+
+    // ------------------------------------------------------------
+    //  Page-start event
+    // ------------------------------------------------------------
+
+    // Reset by rst_n alone, so a soft reset or a BIST run keeps it.
+    // A page start taken in the cycle of a write-one-to-clear wins.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            event_page_taken <= 1'b0;
+            event_enable     <= 1'b0;
+        end else begin
+            event_page_taken <= (event_page_taken & ~(write_event & write_data[0])) | page_taken;
+            if (write_event_enable) begin
+                event_enable <= write_data[0];
+            end
         end
     end
 
@@ -313,6 +340,8 @@
             ADDRESS_BIST_RESULT: read_value = {8'd0, bist_result};
             ADDRESS_PERF_LO:     read_value = perf[15:0];
             ADDRESS_PERF_HI:     read_value = perf[31:16];
+            ADDRESS_EVENT:       read_value = {15'd0, event_page_taken};
+            ADDRESS_EVENT_EN:    read_value = {15'd0, event_enable};
             default:             read_value = 16'd0;
         endcase
     end
