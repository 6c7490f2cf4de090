Release 2.2: the async FIFO's level counts the head register, and a BIST start is decided with pix_ready held at 0

--- a/rtl/jbe_async_fifo.sv
+++ b/rtl/jbe_async_fifo.sv
@@ -26,9 +26,14 @@
     logic [3:0] rd_gray_wr;
     logic [3:0] rd_binary_wr;
     logic       wr_active;
+    logic [3:0] rd_load_binary;
+    logic [3:0] rd_load_binary_next;
+    logic [3:0] rd_load_gray;
     logic [3:0] rd_binary;
     logic [3:0] rd_binary_next;
-    logic [3:0] rd_gray;
+    logic [2:0] rd_gray;
+    logic [3:0] rd_gray_full;
+    logic       release_head;
     logic [3:0] wr_gray_rd;
     logic       wr_active_rd;
     logic       available;
@@ -60,7 +65,7 @@
         jbe_sync u_sync (
             .clk   (wr_clk),
             .rst_n (wr_rst_n),
-            .d     (rd_gray[i]),
+            .d     (rd_gray_full[i]),
             .q     (rd_gray_wr[i])
         );
     end
@@ -100,17 +105,18 @@
         .q     (wr_active_rd)
     );
 
-    assign rd_binary_next = rd_binary + 4'd1;
-    assign available      = rd_gray != wr_gray_rd;
-    assign take           = available && (!rd_valid || rd_pop);
+    // Load pointer: the next entry to load into the head register
+    assign rd_load_binary_next = rd_load_binary + 4'd1;
+    assign available           = rd_load_gray != wr_gray_rd;
+    assign take                = available && (!rd_valid || rd_pop);
 
     always_ff @(posedge rd_clk or negedge rd_rst_n) begin
         if (!rd_rst_n) begin
-            rd_binary <= 4'd0;
-            rd_gray   <= 4'd0;
+            rd_load_binary <= 4'd0;
+            rd_load_gray   <= 4'd0;
         end else if (take) begin
-            rd_binary <= rd_binary_next;
-            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
+            rd_load_binary <= rd_load_binary_next;
+            rd_load_gray   <= rd_load_binary_next ^ (rd_load_binary_next >> 1);
         end
     end
 
@@ -122,12 +128,32 @@
             rd_data  <= 6'd0;
         end else if (take) begin
             rd_valid <= 1'b1;
-            rd_data  <= entries[rd_binary[2:0]];
+            rd_data  <= entries[rd_load_binary[2:0]];
         end else if (rd_pop) begin
             rd_valid <= 1'b0;
         end
     end
 
+    // Release pointer: the entries that have left the head register.
+    // The write side counts its level against this pointer, so an
+    // entry that waits in the head register keeps its place in the
+    // eight, and at most seven transfers are accepted behind it.
+    assign release_head   = rd_valid && rd_pop;
+    assign rd_binary_next = rd_binary + 4'd1;
+
+    // The top Gray bit is the top binary bit, so it is not stored twice
+    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
+        if (!rd_rst_n) begin
+            rd_binary <= 4'd0;
+            rd_gray   <= 3'd0;
+        end else if (release_head) begin
+            rd_binary <= rd_binary_next;
+            rd_gray   <= rd_binary_next[2:0] ^ rd_binary_next[3:1];
+        end
+    end
+
+    assign rd_gray_full = {rd_binary[3], rd_gray};
+
     assign rd_all_empty = !rd_valid && !available && !wr_active_rd;
 
 endmodule
--- a/rtl/jbe_core.sv
+++ b/rtl/jbe_core.sv
@@ -68,6 +68,8 @@
 
     logic soft_reset;
     logic bist_hold;
+    logic bist_pause;
+    logic pause_acknowledge;
     logic path_rst_n;
     logic path_held;
     logic byte_rst_n;
@@ -81,6 +83,8 @@
         .core_clk         (core_clk),
         .soft_reset       (soft_reset),
         .bist_hold        (bist_hold),
+        .bist_pause       (bist_pause),
+        .pause_acknowledge(pause_acknowledge),
         .core_rst_n       (core_rst_n),
         .path_rst_n       (path_rst_n),
         .path_held        (path_held),
@@ -345,6 +349,8 @@
         .busy             (busy),
         .path_idle        (path_idle),
         .path_held        (path_held),
+        .bist_pause       (bist_pause),
+        .pause_acknowledge(pause_acknowledge),
         .bist_hold        (bist_hold),
         .bist_start       (bist_start),
         .bist_busy        (bist_busy),
--- a/rtl/jbe_regs.sv
+++ b/rtl/jbe_regs.sv
@@ -32,6 +32,8 @@
     input  logic        path_held,
 
     // BIST
+    output logic        bist_pause,
+    input  logic        pause_acknowledge,
     output logic        bist_hold,
     output logic        bist_start,
     input  logic [1:0]  bist_busy,
@@ -178,62 +180,107 @@
     // ------------------------------------------------------------
 
     // A start is taken only with the coding path idle or in soft
-    // reset, and never while a run is in progress. bist_start waits
-    // until the coding path is really held in reset.
-    typedef enum logic [1:0] {
+    // reset, and never while a start is decided or a run is in
+    // progress. Outside a soft reset the start is decided only once
+    // pix_ready is held at 0 and the pix_clk side has acknowledged,
+    // so that every transfer that the pixel port accepted has reached
+    // the async FIFO and counts in path_idle. A request that finds the
+    // acknowledge of an earlier check still high waits for it to fall.
+    // bist_start waits until the coding path is really held in reset.
+    typedef enum logic [2:0] {
         BIST_IDLE,
+        BIST_DRAIN,
+        BIST_CHECK,
         BIST_PENDING,
         BIST_STARTED,
         BIST_RUNNING
     } bist_state_t;
 
     bist_state_t bist_state;
+    bist_state_t bist_next;
+    logic        bist_deciding;
     logic        bist_accept;
+    logic        bist_check_refuse;
     logic        bist_refuse;
     logic        bist_finish;
     logic        bist_failed;
     logic [7:0]  bist_result;
 
-    assign bist_accept = bist_request && bist_state == BIST_IDLE && (path_idle || soft_reset);
-    assign bist_refuse = bist_request && !bist_accept;
-    assign bist_finish = bist_state == BIST_RUNNING && bist_busy == 2'b00;
+    assign bist_deciding     = bist_state == BIST_DRAIN || bist_state == BIST_CHECK;
+    assign bist_accept       = (bist_request && bist_state == BIST_IDLE && soft_reset)
+                             || (bist_deciding && soft_reset)
+                             || (bist_state == BIST_CHECK && pause_acknowledge && path_idle);
+    assign bist_check_refuse = bist_state == BIST_CHECK && !soft_reset && pause_acknowledge && !path_idle;
+    assign bist_refuse       = (bist_request && bist_state != BIST_IDLE) || bist_check_refuse;
+    assign bist_finish       = bist_state == BIST_RUNNING && bist_busy == 2'b00;
+
+    always_comb begin
+        bist_next = bist_state;
+        case (bist_state)
+            BIST_IDLE: begin
+                if (bist_request && soft_reset) begin
+                    bist_next = BIST_PENDING;
+                end else if (bist_request && pause_acknowledge) begin
+                    bist_next = BIST_DRAIN;
+                end else if (bist_request) begin
+                    bist_next = BIST_CHECK;
+                end
+            end
+            BIST_DRAIN: begin
+                if (bist_accept) begin
+                    bist_next = BIST_PENDING;
+                end else if (!pause_acknowledge) begin
+                    bist_next = BIST_CHECK;
+                end
+            end
+            BIST_CHECK: begin
+                if (bist_accept) begin
+                    bist_next = BIST_PENDING;
+                end else if (bist_check_refuse) begin
+                    bist_next = BIST_IDLE;
+                end
+            end
+            BIST_PENDING: begin
+                if (path_held) begin
+                    bist_next = BIST_STARTED;
+                end
+            end
+            BIST_STARTED: begin
+                bist_next = BIST_RUNNING;
+            end
+            default: begin
+                if (bist_finish) begin
+                    bist_next = BIST_IDLE;
+                end
+            end
+        endcase
+    end
 
+    // bist_pause is a flop of its own because it feeds a synchronizer.
+    // It holds pix_ready at 0 from the check until the run has ended,
+    // across the hold handshake.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bist_state  <= BIST_IDLE;
+            bist_pause  <= 1'b0;
             bist_start  <= 1'b0;
             bist_failed <= 1'b0;
             bist_result <= 8'd0;
         end else begin
-            bist_start <= 1'b0;
-            case (bist_state)
-                BIST_IDLE: begin
-                    if (bist_accept) begin
-                        bist_state  <= BIST_PENDING;
-                        bist_failed <= 1'b0;
-                    end
-                end
-                BIST_PENDING: begin
-                    if (path_held) begin
-                        bist_state <= BIST_STARTED;
-                        bist_start <= 1'b1;
-                    end
-                end
-                BIST_STARTED: begin
-                    bist_state <= BIST_RUNNING;
-                end
-                default: begin
-                    if (bist_finish) begin
-                        bist_state  <= BIST_IDLE;
-                        bist_failed <= |bist_fail;
-                        bist_result <= {bist_fail_macro1, bist_fail_macro0, bist_fail};
-                    end
-                end
-            endcase
+            bist_state <= bist_next;
+            bist_pause <= bist_next != BIST_IDLE && bist_next != BIST_DRAIN;
+            bist_start <= bist_state == BIST_PENDING && path_held;
+            if (bist_accept) begin
+                bist_failed <= 1'b0;
+            end
+            if (bist_finish) begin
+                bist_failed <= |bist_fail;
+                bist_result <= {bist_fail_macro1, bist_fail_macro0, bist_fail};
+            end
         end
     end
 
-    assign bist_hold = bist_state != BIST_IDLE;
+    assign bist_hold = bist_state == BIST_PENDING || bist_state == BIST_STARTED || bist_state == BIST_RUNNING;
 
     // ------------------------------------------------------------
     //  Status and interrupt
--- a/rtl/jbe_reset_ctrl.sv
+++ b/rtl/jbe_reset_ctrl.sv
@@ -10,6 +10,8 @@
     input  logic core_clk,
     input  logic soft_reset,
     input  logic bist_hold,
+    input  logic bist_pause,
+    output logic pause_acknowledge,
     output logic core_rst_n,
     output logic path_rst_n,
     output logic path_held,
@@ -181,7 +183,45 @@
         .q     (core_running)
     );
 
-    assign pix_ready_enable = !pix_hold && !pix_hold_delayed && pix_path_rst_q && core_running;
+    // ------------------------------------------------------------
+    //  Pix clock side of the BIST start check
+    // ------------------------------------------------------------
+
+    // pix_ready falls at the edge after the pause arrives, and the
+    // transfer that its last 1 took is written into the async FIFO at
+    // the edge after that, with the write side's wr_active. The
+    // acknowledge rises two edges later still, so that the write
+    // pointer and wr_active reach the core no later than it, whatever
+    // the wires' delays within their one-core-period bound.
+    logic       pix_pause;
+    logic [2:0] pause_seen;
+    logic       pause_acknowledge_pix;
+
+    jbe_sync u_pause_sync (
+        .clk   (pix_clk),
+        .rst_n (pix_rst_n),
+        .d     (bist_pause),
+        .q     (pix_pause)
+    );
+
+    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
+        if (!pix_rst_n) begin
+            pause_seen            <= 3'b000;
+            pause_acknowledge_pix <= 1'b0;
+        end else begin
+            pause_seen            <= {pause_seen[1:0], pix_pause};
+            pause_acknowledge_pix <= pause_seen[2];
+        end
+    end
+
+    jbe_sync u_pause_acknowledge_sync (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (pause_acknowledge_pix),
+        .q     (pause_acknowledge)
+    );
+
+    assign pix_ready_enable = !pix_hold && !pix_hold_delayed && pix_path_rst_q && core_running && !pix_pause;
 
     jbe_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
         .clk   (core_clk),
