--- a/rtl/cqw_counters.sv
+++ b/rtl/cqw_counters.sv
@@ -127,7 +127,11 @@
     logic         count3_change;
     logic [8:0]   count3_slot;
     logic [2:0]   count3_state;
-    logic         credit_loaded;
+    logic         crd_valid_reg;
+    logic         credit_sent;
+    logic         sent_valid [2];
+    logic [8:0]   sent_slot [2];
+    logic         close_sent;
 
     logic [511:0] close_decode;
     logic [511:0] count_decode;
@@ -135,14 +139,16 @@
     logic [511:0] response_decode;
     logic [511:0] credit_decode;
 
-    assign close_decode    = {511'd0, close_valid} << close_slot;
+    assign close_decode    = {511'd0, close_valid & ~close_sent} << close_slot;
     assign count_decode    = {511'd0, count3_valid & count3_change} << count3_slot;
     assign release_decode  = {511'd0, release_valid} << release_slot;
     assign response_decode = {511'd0, rsp_valid} << rsp_slot;
-    assign credit_decode   = {511'd0, credit_loaded} << crd_slot;
+    assign credit_decode   = {511'd0, credit_sent} << crd_slot;
 
     // Each source moves a slot only out of the states it owns, so the
-    // sources never meet on one slot.
+    // sources never meet on one slot. A slot stays in CREDIT until its
+    // credit transfer, so that every reader sees it released while the
+    // credit waits.
     for (genvar slot = 0; slot < 512; slot++) begin : gen_slot
         logic [2:0] state;
         logic [2:0] state_next;
@@ -228,8 +234,12 @@
         end
     end
 
+    // The slot is checked in the cycle after the completion transfer. A
+    // credit sent in the cycle of that transfer has already left the slot
+    // idle in the table, so the close is refused here and must not move it.
+    assign close_sent        = sent_valid[0] & (sent_slot[0] == close_slot);
     assign close_queue_index = close_queue[QUEUE_BITS-1:0];
-    assign close_idle        = ~slot_busy[close_slot];
+    assign close_idle        = ~slot_busy[close_slot] & ~close_sent;
     assign close_in_range    = ({1'b0, close_queue} < 10'(NUM_QUEUES));
     assign close_enabled     = queue_enabled[close_queue_index];
     assign close_orphan      = ~close_in_range | ~close_enabled;
@@ -632,19 +642,19 @@
         .write_data    (count_write_data)
     );
 
-    // A slot whose credit waits in the credit register has left CREDIT in
-    // the state table, but is still released until the credit transfer.
-    logic crd_valid_reg;
-    logic credit_presented;
+    // A response reads the state two cycles after its transfer on B, so a
+    // slot whose credit was sent in either cycle since is still released.
+    logic credit_recent;
 
-    assign credit_presented = crd_valid_reg & (crd_slot == count0_slot);
+    assign credit_recent = (sent_valid[0] & (sent_slot[0] == count0_slot))
+                         | (sent_valid[1] & (sent_slot[1] == count0_slot));
 
     // State and head flag of the slot, kept up to date along the pipeline
     always_ff @(posedge clk) begin
         count1_kind   <= count0_kind;
         count1_slot   <= count0_slot;
         count1_orphan <= count0_orphan;
-        count1_state  <= credit_presented ? STATE_CREDIT : slot_state[count0_slot];
+        count1_state  <= credit_recent ? STATE_CREDIT : slot_state[count0_slot];
         count1_head   <= head_flags[count0_slot]
                        | head_set(count0_slot, enq_head_valid, enq_head_slot, successor_head_valid, successor_head_slot);
         count2_kind   <= count1_kind;
@@ -864,9 +874,10 @@
     // Credits
     // ========================================================================
 
-    // Two-level pick over 16 groups of 32 slots. A group is passed over for
-    // two cycles after a pick from it, until the slot's state has left
-    // CREDIT and the group's candidate has been formed again.
+    // Two-level pick over 16 groups of 32 slots. The slot in the credit
+    // register stays in CREDIT, so its group is passed over while the
+    // credit waits and in the cycle after the transfer, until the group's
+    // candidate has been formed again without it.
     logic [15:0] group_valid;
     logic [4:0]  group_index [16];
     logic [15:0] group_recent;
@@ -874,8 +885,8 @@
     logic [3:0]  pick_group;
     logic        pick_valid;
     logic        crd_load;
-    logic [15:0] load_group;
-    logic [15:0] load_group_last;
+    logic [15:0] held_group;
+    logic [15:0] sent_group;
 
     for (genvar group = 0; group < 16; group++) begin : gen_credit_group
         logic [31:0] flags;
@@ -908,7 +919,9 @@
         end
     end
 
-    assign group_recent = load_group | load_group_last;
+    assign held_group   = {15'd0, crd_valid_reg} << crd_slot[8:5];
+    assign sent_group   = {15'd0, sent_valid[0]} << sent_slot[0][8:5];
+    assign group_recent = held_group | sent_group;
     assign group_open   = group_valid & ~group_recent;
 
     always_comb begin
@@ -922,23 +935,28 @@
         end
     end
 
-    assign crd_valid = crd_valid_reg & reset_async_n;
-    assign crd_load  = pick_valid & (~crd_valid_reg | crd_ready);
+    assign crd_valid   = crd_valid_reg & reset_async_n;
+    assign credit_sent = crd_valid_reg & crd_ready;
+    assign crd_load    = pick_valid & (~crd_valid_reg | crd_ready);
 
     always_ff @(posedge clk) begin
         if (!reset_n) begin
-            crd_valid_reg   <= 1'b0;
-            credit_loaded   <= 1'b0;
-            load_group      <= 16'd0;
-            load_group_last <= 16'd0;
+            crd_valid_reg <= 1'b0;
+            sent_valid[0] <= 1'b0;
+            sent_valid[1] <= 1'b0;
         end else begin
-            crd_valid_reg   <= crd_load | (crd_valid_reg & ~crd_ready);
-            credit_loaded   <= crd_load;
-            load_group      <= {15'd0, crd_load} << pick_group;
-            load_group_last <= load_group;
+            crd_valid_reg <= crd_load | (crd_valid_reg & ~crd_ready);
+            sent_valid[0] <= credit_sent;
+            sent_valid[1] <= sent_valid[0];
         end
     end
 
+    // Credits of the last two cycles
+    always_ff @(posedge clk) begin
+        sent_slot[0] <= crd_slot;
+        sent_slot[1] <= sent_slot[0];
+    end
+
     // crd_slot is reset, although it is read only with crd_valid, so that
     // the port is known after a reset.
     always_ff @(posedge clk) begin
