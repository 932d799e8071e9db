--- a/rtl/cqw_host_port.sv
+++ b/rtl/cqw_host_port.sv
@@ -57,7 +57,10 @@
     input  logic         rsp_hold
 );
 
-    localparam int ORDER_DEPTH = 4;
+    // Every payload write in the order record keeps at least its last beat
+    // in staging (128) or the payload output queue (4), and at most two
+    // release writes wait, so the record never holds back an AW.
+    localparam int ORDER_DEPTH = 134;
 
     // ========================================================================
     // Address channel
@@ -66,10 +69,11 @@
     logic       aw_valid_reg;
     logic       aw_taken;
     logic       aw_free;
-    logic [2:0] order_count;
+    logic [7:0] order_count;
     logic [1:0] release_count;
     logic       order_room;
     logic       release_room;
+    logic       release_waits;
     logic       payload_request;
     logic       release_request;
     logic       release_turn;
@@ -81,12 +85,16 @@
     assign aw_free       = ~aw_valid_reg | aw_taken;
 
     // A release write also needs a place for its beat
-    assign order_room      = (order_count != 3'(ORDER_DEPTH));
+    assign order_room      = (order_count != 8'(ORDER_DEPTH));
     assign release_room    = (release_count != 2'd2);
-    assign payload_request = pay_aw_valid & aw_free & order_room;
+    assign release_waits   = rel_aw_valid & ~release_room;
+    assign payload_request = pay_aw_valid & aw_free & order_room & ~release_waits;
     assign release_request = rel_aw_valid & aw_free & order_room & release_room;
 
-    // Whole writes alternate when both sources wait
+    // Whole writes alternate when both sources wait. A release write that
+    // waits for a beat place holds back payload AWs, or payload writes
+    // granted meanwhile would put up to the whole staging buffer ahead of
+    // each pair of release beats.
     assign grant_release = release_request & (release_turn | ~payload_request);
     assign grant_payload = payload_request & ~grant_release;
     assign pay_aw_ready  = grant_payload;
@@ -127,8 +135,14 @@
     // One entry per granted write whose W beats are not all loaded:
     // 1 for a release write, 0 for a payload write.
     logic             order_source [ORDER_DEPTH];
-    logic [1:0]       order_write_pointer;
-    logic [1:0]       order_read_pointer;
+    logic             order_head;
+    logic             order_second_source;
+    logic [7:0]       order_write_pointer;
+    logic [7:0]       order_second_pointer;
+    logic [7:0]       order_write_advanced;
+    logic [7:0]       order_second_advanced;
+    logic [7:0]       order_count_up;
+    logic [7:0]       order_count_down;
     logic             order_empty;
     logic             order_push;
     logic             order_pop;
@@ -147,12 +161,12 @@
     logic [511:0]     release_data [2];
     logic [63:0]      release_strb [2];
 
-    assign order_empty = (order_count == 3'd0);
+    assign order_empty = (order_count == 8'd0);
 
     // With no write waiting for its beats, the write granted in this cycle
     // may load its first beat at the same edge as its AW.
-    assign source_payload = order_empty ? grant_payload : ~order_source[order_read_pointer];
-    assign source_release = order_empty ? grant_release : order_source[order_read_pointer];
+    assign source_payload = order_empty ? grant_payload : ~order_head;
+    assign source_release = order_empty ? grant_release : order_head;
 
     assign m_axi_wvalid = w_valid_reg & reset_async_n;
     assign w_taken      = w_valid_reg & m_axi_wready;
@@ -167,27 +181,57 @@
     assign release_push = grant_release & ~(order_empty & take_release);
     assign release_pop  = ~order_empty & take_release;
 
+    // Push and pop arrive late from the AW and W handshakes, so they only
+    // select among values formed from registers.
+    assign order_write_advanced  = (order_write_pointer == 8'(ORDER_DEPTH - 1)) ? 8'd0 : order_write_pointer + 8'd1;
+    assign order_second_advanced = (order_second_pointer == 8'(ORDER_DEPTH - 1)) ? 8'd0 : order_second_pointer + 8'd1;
+    assign order_count_up        = order_count + 8'd1;
+    assign order_count_down      = order_count - 8'd1;
+
     always_ff @(posedge clk) begin
         if (!reset_n) begin
-            order_write_pointer   <= 2'd0;
-            order_read_pointer    <= 2'd0;
-            order_count           <= 3'd0;
+            order_write_pointer   <= 8'd0;
+            order_second_pointer  <= 8'd1;
+            order_count           <= 8'd0;
             release_write_pointer <= 1'b0;
             release_read_pointer  <= 1'b0;
             release_count         <= 2'd0;
         end else begin
-            order_write_pointer   <= order_write_pointer + {1'b0, order_push};
-            order_read_pointer    <= order_read_pointer + {1'b0, order_pop};
-            order_count           <= order_count + {2'd0, order_push} - {2'd0, order_pop};
+            order_write_pointer   <= order_push ? order_write_advanced : order_write_pointer;
+            order_second_pointer  <= order_pop ? order_second_advanced : order_second_pointer;
+            order_count           <= (order_push == order_pop) ? order_count : (order_push ? order_count_up : order_count_down);
             release_write_pointer <= release_write_pointer ^ release_push;
             release_read_pointer  <= release_read_pointer ^ release_pop;
             release_count         <= release_count + {1'b0, release_push} - {1'b0, release_pop};
         end
     end
 
+    // The free entry at the write pointer is loaded on every cycle and kept
+    // by a push, which keeps the late grant off the entry enables. In a full
+    // record that entry is the oldest, whose source order_head already holds.
+    always_ff @(posedge clk) begin
+        order_source[order_write_pointer] <= grant_release;
+    end
+
+    // The record is read by compare, so that pointer values past the depth,
+    // which never occur, give 0 rather than an undefined value.
+    always_comb begin
+        order_second_source = 1'b0;
+        for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
+            if (order_second_pointer == 8'(entry)) begin
+                order_second_source = order_source[entry];
+            end
+        end
+    end
+
+    // The oldest entry is held in its own register, loaded at each pop from
+    // the entry behind it, so the wide read mux has a whole cycle and stays
+    // off the W path.
     always_ff @(posedge clk) begin
-        if (order_push) begin
-            order_source[order_write_pointer] <= grant_release;
+        if (order_pop) begin
+            order_head <= (order_count == 8'd1) ? grant_release : order_second_source;
+        end else if (order_empty) begin
+            order_head <= grant_release;
         end
     end
 
