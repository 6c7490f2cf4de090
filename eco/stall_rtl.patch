Coder stall event of release 2.1: CODER_STALL in STALL (0x0C) and its enable in STALL_EN (0x0D), on top of release 1.2's patch

diff --git rtl/jbe_coder.sv rtl/jbe_coder.sv
index 831d0d6..82749d2 100644
--- a/rtl/jbe_coder.sv
+++ b/rtl/jbe_coder.sv
@@ -17,6 +17,7 @@ module jbe_coder #(
     output logic        coder_idle,
     output logic        seg_done,
     output logic        bytes_empty,
+    output logic        coder_stall,
     input  logic        byte_clk,
     input  logic        byte_rst_n,
     output logic        bf_valid,
@@ -65,6 +66,11 @@ module jbe_coder #(
     assign dec_ready = mode == MODE_CODE && byte_room;
     assign issue     = dec_valid && dec_ready;
 
+    // A stall: coding, a decision waiting, and no room in the byte FIFO.
+    // Room alone is no stall: it reads 0 for a cycle after a reset, when
+    // the FIFO's pointers leave reset apart, and during a flush.
+    assign coder_stall = mode == MODE_CODE && dec_valid && !byte_room;
+
     // The clear waits one cycle after reset, so that a macro access never
     // follows a BIST_EN change directly.
     always_ff @(posedge clk or negedge rst_n) begin
diff --git rtl/jbe_core.sv rtl/jbe_core.sv
index a9f988f..ca06019 100644
--- a/rtl/jbe_core.sv
+++ b/rtl/jbe_core.sv
@@ -187,6 +187,7 @@ module jbe_core #(
     // ------------------------------------------------------------
 
     logic [1:0] decision_issue;
+    logic [1:0] coder_stall;
     logic [1:0] lane_idle;
     logic [1:0] bf_valid;
     logic [7:0] bf_byte0;
@@ -219,6 +220,7 @@ module jbe_core #(
         .seg_idle        (seg_idle[0]),
         .page_go         (page_go[0]),
         .decision_issue  (decision_issue[0]),
+        .coder_stall     (coder_stall[0]),
         .seg_done        (seg_done[0]),
         .lane_idle       (lane_idle[0]),
         .byte_clk        (byte_clk),
@@ -253,6 +255,7 @@ module jbe_core #(
         .seg_idle        (seg_idle[1]),
         .page_go         (page_go[1]),
         .decision_issue  (decision_issue[1]),
+        .coder_stall     (coder_stall[1]),
         .seg_done        (seg_done[1]),
         .lane_idle       (lane_idle[1]),
         .byte_clk        (byte_clk),
@@ -338,6 +341,7 @@ module jbe_core #(
         .page_go          (page_go[0]),
         .page_done        (page_done),
         .decision_issue   (decision_issue),
+        .coder_stall      (coder_stall),
         .busy             (busy),
         .path_idle        (path_idle),
         .path_held        (path_held),
diff --git rtl/jbe_lane.sv rtl/jbe_lane.sv
index b5ba691..7383477 100644
--- a/rtl/jbe_lane.sv
+++ b/rtl/jbe_lane.sv
@@ -23,6 +23,7 @@ module jbe_lane #(
     output logic        seg_idle,
     input  logic        page_go,
     output logic        decision_issue,
+    output logic        coder_stall,
     output logic        seg_done,
     output logic        lane_idle,
 
@@ -185,6 +186,7 @@ module jbe_lane #(
         .coder_idle   (coder_idle),
         .seg_done     (seg_done),
         .bytes_empty  (bytes_empty),
+        .coder_stall  (coder_stall),
         .byte_clk     (byte_clk),
         .byte_rst_n   (byte_rst_n),
         .bf_valid     (bf_valid),
diff --git rtl/jbe_regs.sv rtl/jbe_regs.sv
index 364a0b8..6fa5a51 100644
--- a/rtl/jbe_regs.sv
+++ b/rtl/jbe_regs.sv
@@ -26,6 +26,7 @@ module jbe_regs (
     input  logic        page_go,
     input  logic        page_done,
     input  logic [1:0]  decision_issue,
+    input  logic [1:0]  coder_stall,
     input  logic        busy,
     input  logic        path_idle,
     input  logic        path_held,
@@ -55,6 +56,8 @@ module jbe_regs (
     localparam logic [6:0] ADDRESS_PERF_HI     = 7'h09;
     localparam logic [6:0] ADDRESS_EVENT       = 7'h0A;
     localparam logic [6:0] ADDRESS_EVENT_EN    = 7'h0B;
+    localparam logic [6:0] ADDRESS_STALL       = 7'h0C;
+    localparam logic [6:0] ADDRESS_STALL_EN    = 7'h0D;
 
     localparam logic [15:0] CHIP_ID = 16'h4A42;
 
@@ -124,6 +127,8 @@ module jbe_regs (
     logic write_irq_enable;
     logic write_event;
     logic write_event_enable;
+    logic write_stall;
+    logic write_stall_enable;
     logic bist_request;
 
     assign write_ctrl       = write_now && write_address == ADDRESS_CTRL;
@@ -133,6 +138,8 @@ module jbe_regs (
     assign write_irq_enable = write_now && write_address == ADDRESS_IRQ_EN;
     assign write_event        = write_now && write_address == ADDRESS_EVENT;
     assign write_event_enable = write_now && write_address == ADDRESS_EVENT_EN;
+    assign write_stall        = write_now && write_address == ADDRESS_STALL;
+    assign write_stall_enable = write_now && write_address == ADDRESS_STALL_EN;
     assign bist_request     = write_now && write_address == ADDRESS_BIST_CTRL && write_data[0];
 
     // ------------------------------------------------------------
@@ -236,6 +243,8 @@ module jbe_regs (
     logic [3:0] status;
     logic       event_page_taken;
     logic       event_enable;
+    logic       stall_coder;
+    logic       stall_enable;
     logic [3:0] status_set;
     logic [3:0] status_clear;
 
@@ -248,7 +257,7 @@ module jbe_regs (
             irq    <= 1'b0;
         end else begin
             status <= (status & ~status_clear) | status_set;
-            irq    <= |(status & irq_enable) | (event_page_taken & event_enable);
+            irq    <= |(status & irq_enable) | (event_page_taken & event_enable) | (stall_coder & stall_enable);
         end
     end
 
@@ -270,6 +279,26 @@ module jbe_regs (
         end
     end
 
+    // ------------------------------------------------------------
+    //  Coder stall event
+    // ------------------------------------------------------------
+
+    // Set by a cycle in which either lane stalls at S0 (coding, a
+    // decision waiting, no room in its byte FIFO), recorded only while
+    // armed. Reset by rst_n alone, so a soft reset or a BIST run keeps
+    // both bits. A set in the cycle of a write-one-to-clear wins.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stall_coder  <= 1'b0;
+            stall_enable <= 1'b0;
+        end else begin
+            stall_coder <= (stall_coder & ~(write_stall & write_data[0])) | (|coder_stall & stall_enable);
+            if (write_stall_enable) begin
+                stall_enable <= write_data[0];
+            end
+        end
+    end
+
     // ------------------------------------------------------------
     //  Page cycle counter
     // ------------------------------------------------------------
@@ -342,6 +371,8 @@ module jbe_regs (
             ADDRESS_PERF_HI:     read_value = perf[31:16];
             ADDRESS_EVENT:       read_value = {15'd0, event_page_taken};
             ADDRESS_EVENT_EN:    read_value = {15'd0, event_enable};
+            ADDRESS_STALL:       read_value = {15'd0, stall_coder};
+            ADDRESS_STALL_EN:    read_value = {15'd0, stall_enable};
             default:             read_value = 16'd0;
         endcase
     end
