--- a/rtl/cqw_cstore.sv
+++ b/rtl/cqw_cstore.sv
@@ -14,6 +14,7 @@
     input  logic [8:0]   cpl_slot,
     input  logic [8:0]   cpl_queue,
     input  logic         cpl_arm,
+    output logic         close_arm,
 
     // Commit from the counters
     input  logic         store_commit_valid,
@@ -23,8 +24,6 @@
     input  logic         store_read_valid,
     input  logic [8:0]   store_read_slot,
     output logic         store_fields_valid,
-    output logic [8:0]   store_read_queue,
-    output logic         store_read_arm,
     output logic         store_entry_valid,
     output logic [511:0] store_read_entry,
 
@@ -85,6 +84,9 @@
         assign coded_word[72*lane + 64 +: 8] = lane_check[lane];
     end
 
+    // The arm bit also goes to the order lists, with the counters' close
+    assign close_arm = capture_arm;
+
     // The closed flag is always stored as 1
     cqw_secded16_enc u_field_encode (
         .data  ({1'b1, capture_arm, capture_queue}),
@@ -280,9 +282,8 @@
         read2_slot       <= read1_slot;
     end
 
-    // Bank select, forwarding and field correction (R+2)
+    // Bank select, forwarding and field check (R+2)
     logic [CODED_BITS-1:0] read_word;
-    logic [10:0]           field_fixed;
     logic                  field_single;
     logic                  field_uncorrectable;
     logic                  read_clk;
@@ -302,10 +303,12 @@
         end
     end
 
+    // Only the error flags are used, because the release takes the queue
+    // and arm bit from the order lists
     cqw_secded16_dec u_field_decode (
         .data          (read_word[FIELD_LOW +: 11]),
         .check         (read_word[FIELD_LOW + 11 +: 5]),
-        .corrected     (field_fixed),
+        .corrected     (),
         .single_error  (field_single),
         .uncorrectable (field_uncorrectable)
     );
@@ -319,8 +322,6 @@
 
     always_ff @(posedge read_clk) begin
         read_lanes                <= read_word[575:0];
-        store_read_queue          <= field_fixed[8:0];
-        store_read_arm            <= field_fixed[9];
         read3_slot                <= read2_slot;
         read3_field_single        <= field_single;
         read3_field_uncorrectable <= field_uncorrectable;
--- a/rtl/cqw_order.sv
+++ b/rtl/cqw_order.sv
@@ -13,16 +13,13 @@
     input  logic         close_valid,
     input  logic [8:0]   close_slot,
     input  logic [8:0]   close_queue,
+    input  logic         close_arm,
     input  logic         close_listed,
     input  logic         enq_valid,
     input  logic [8:0]   enq_slot,
     input  logic [8:0]   enq_queue,
     output logic         enq_throttle,
 
-    // Queue of each released slot, from the store
-    input  logic         store_fields_valid,
-    input  logic [8:0]   store_read_queue,
-
     // Drain events and initialization sweep
     input  logic         drain_valid,
     input  logic [8:0]   drain_slot,
@@ -32,15 +29,29 @@
     // Release issue and flags
     input  logic         issue_valid,
     input  logic [8:0]   issue_slot,
+    input  logic         issue_known,
+    input  logic [8:0]   issue_queue,
+    input  logic         issue_arm,
+    output logic         issue_hold,
     output logic [511:0] head_flags,
     output logic [511:0] ready_flags,
     output logic         successor_valid,
     output logic [8:0]   successor_slot,
+    output logic [8:0]   successor_queue,
+    output logic         successor_arm,
     output logic         enq_head_valid,
     output logic [8:0]   enq_head_slot,
+    output logic [8:0]   enq_head_queue,
+    output logic         enq_head_arm,
     output logic         enq_head_drained,
     output logic         successor_head_valid,
     output logic [8:0]   successor_head_slot,
+    output logic [8:0]   successor_head_queue,
+    output logic         successor_head_arm,
+
+    // Queue and arm of each released slot, with the store's fields
+    output logic [8:0]   dequeued_queue,
+    output logic         dequeued_arm,
 
     // List commands
     input  logic         list_valid,
@@ -74,10 +85,12 @@
     logic [8:0]   appended_slot;
     logic [8:0]   appended_tail;
     logic         appended_link;
+    logic         appended_arm;
     logic         dequeued_valid;
     logic [8:0]   dequeued_slot;
     logic         dequeued_link;
     logic [8:0]   dequeued_next;
+    logic         dequeued_next_arm;
     logic         issue1_valid;
     logic         dequeue_valid;
     logic [8:0]   dequeue_slot;
@@ -105,11 +118,10 @@
     assign clear_issue   = {512{issue1_valid}} & (512'd1 << issue1_slot);
     assign set_drained   = {512{drain_valid}} & (512'd1 << drain_slot);
 
-    // A queue empties when a slot without successor leaves it. Its queue
-    // number arrives from the store in the same cycle.
-    assign emptied         = dequeued_valid & ~dequeued_link & store_fields_valid;
+    // A queue empties when a slot without successor leaves it
+    assign emptied         = dequeued_valid & ~dequeued_link;
     assign set_non_empty   = {NUM_QUEUES{appended_valid}} & NUM_QUEUES'(512'd1 << appended_queue[QUEUE_BITS-1:0]);
-    assign clear_non_empty = {NUM_QUEUES{emptied}} & NUM_QUEUES'(512'd1 << store_read_queue[QUEUE_BITS-1:0]);
+    assign clear_non_empty = {NUM_QUEUES{emptied}} & NUM_QUEUES'(512'd1 << dequeued_queue[QUEUE_BITS-1:0]);
 
     // The issue of a slot clears its flags after any set in the same cycle,
     // and an append to a queue sets its flag after the last slot has left.
@@ -132,8 +144,12 @@
 
     assign enq_head_valid       = appended_valid & ~appended_link;
     assign enq_head_slot        = appended_slot;
+    assign enq_head_queue       = appended_queue;
+    assign enq_head_arm         = appended_arm;
     assign successor_head_valid = dequeued_valid & dequeued_link;
     assign successor_head_slot  = dequeued_next;
+    assign successor_head_queue = dequeued_queue;
+    assign successor_head_arm   = dequeued_next_arm;
 
     // ========================================================================
     // Append queue
@@ -141,6 +157,8 @@
 
     logic [8:0] enq_fifo_slot [ENQ_DEPTH];
     logic [8:0] enq_fifo_queue [ENQ_DEPTH];
+    logic       enq_fifo_arm [ENQ_DEPTH];
+    logic       enq_arm;
     logic [2:0] enq_write_pointer;
     logic [2:0] enq_read_pointer;
     logic [3:0] enq_count;
@@ -169,10 +187,18 @@
         end
     end
 
+    // The arm bit follows the counters' close and append registers
+    always_ff @(posedge clk) begin
+        if (close_valid) begin
+            enq_arm <= close_arm;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (enq_push) begin
             enq_fifo_slot[enq_write_pointer]  <= enq_slot;
             enq_fifo_queue[enq_write_pointer] <= enq_queue;
+            enq_fifo_arm[enq_write_pointer]   <= enq_arm;
         end
     end
 
@@ -193,16 +219,19 @@
     logic [1:0]  op0_kind;
     logic [8:0]  op0_slot;
     logic [8:0]  op0_queue;
+    logic        op0_arm;
     logic [15:0] op0_index;
     logic        op1_valid;
     logic [1:0]  op1_kind;
     logic [8:0]  op1_slot;
     logic [8:0]  op1_queue;
+    logic        op1_arm;
     logic [15:0] op1_index;
     logic        op2_valid;
     logic [1:0]  op2_kind;
     logic [8:0]  op2_slot;
     logic [8:0]  op2_queue;
+    logic        op2_arm;
     logic [15:0] op2_index;
 
     always_ff @(posedge clk) begin
@@ -250,18 +279,21 @@
                 op0_cancel <= 1'b0;
                 op0_slot   <= 9'd0;
                 op0_queue  <= list_queue;
+                op0_arm    <= 1'b0;
                 op0_index  <= list_index;
             end else if (enq_count != 4'd0) begin
                 op0_kind   <= OP_ENQ;
                 op0_cancel <= 1'b0;
                 op0_slot   <= enq_fifo_slot[enq_read_pointer];
                 op0_queue  <= enq_fifo_queue[enq_read_pointer];
+                op0_arm    <= enq_fifo_arm[enq_read_pointer];
                 op0_index  <= 16'd0;
             end else begin
                 op0_kind   <= OP_ENQ;
                 op0_cancel <= ~close_listed;
                 op0_slot   <= close_slot;
                 op0_queue  <= close_queue;
+                op0_arm    <= close_arm;
                 op0_index  <= 16'd0;
             end
         end
@@ -270,14 +302,16 @@
         op1_kind   <= op0_kind;
         op1_slot   <= op0_slot;
         op1_queue  <= op0_queue;
+        op1_arm    <= op0_arm;
         op1_index  <= op0_index;
         op2_kind   <= op1_kind;
         op2_slot   <= op1_slot;
         op2_queue  <= op1_queue;
+        op2_arm    <= op1_arm;
         op2_index  <= op1_index;
     end
 
-    // List macros: tail slot and enqueue count per queue
+    // List macros: tail slot, its arm bit and enqueue count per queue
     logic        list_enable;
     logic        list_write;
     logic [8:0]  list_address;
@@ -366,6 +400,7 @@
     logic [31:0] history_word [2];
     logic [31:0] word;
     logic [8:0]  tail;
+    logic        tail_arm;
     logic [15:0] count;
     logic        tail_leaving;
     logic        list_empty;
@@ -385,8 +420,9 @@
         end
     end
 
-    assign tail  = word[24:16];
-    assign count = word[15:0];
+    assign tail     = word[24:16];
+    assign tail_arm = word[25];
+    assign count    = word[15:0];
 
     // A tail whose release has reached the list stage in this or the last
     // cycle is already gone, before its queue's flag has cleared.
@@ -396,7 +432,7 @@
     assign enq_now   = op2_valid & (op2_kind == OP_ENQ) & ~op2_cancel;
     assign set_now   = op2_valid & (op2_kind == OP_SET) & list_empty;
     assign write_now = enq_now | set_now;
-    assign new_word  = enq_now ? {7'd0, op2_slot, count + 16'd1} : {16'd0, op2_index};
+    assign new_word  = enq_now ? {6'd0, op2_arm, op2_slot, count + 16'd1} : {16'd0, op2_index};
 
     assign new_drained = drained[op2_slot] | (drain_valid & (drain_slot == op2_slot));
 
@@ -432,6 +468,7 @@
         end
         appended_slot    <= op2_slot;
         appended_queue   <= op2_queue;
+        appended_arm     <= op2_arm;
         appended_tail    <= tail;
         appended_link    <= ~list_empty;
         enq_head_drained <= new_drained;
@@ -441,69 +478,178 @@
     end
 
     // ========================================================================
-    // Successor links
+    // Message state
     // ========================================================================
 
-    // Link writes wait in a register while an issue reads the same bank.
-    // The last three link writes are kept for forwarding, which covers every
-    // write that can still be on its way to the macro when a link is read.
+    // A slot's word holds its successor (bits 8:0), queue (17:9), arm bit
+    // (18) and the successor's arm bit (19). An append to an empty list
+    // writes the new slot's word, any other append the old tail's word with
+    // its link. A successor that becomes head without a link and is not
+    // issued at once gets its word from a promotion. The release takes a
+    // slot's queue and arm bit from here, not from the store.
+    //
+    // An issue read goes first and the append write next, so the append
+    // waits at most one cycle as before. A promotion goes only while no
+    // append is pending, because both share the data register. Promotions
+    // wait in three registers, and issue is held while two wait, to leave
+    // the third for the issues already in flight. A later append write to
+    // the same word replaces a waiting promotion. Until they reach the
+    // macro, the append and the promotions are forwarded to an issue of
+    // their slot. The last three link writes are kept for forwarding, which
+    // covers every write that can still be on its way to the macro when a
+    // link is read.
+    localparam int PROMOTIONS = 3;
+
     logic        link_history_valid [3];
     logic [8:0]  link_history_slot [3];
     logic [8:0]  link_history_next [3];
-    logic        link_pending;
-    logic [8:0]  link_pending_slot;
-    logic [8:0]  link_pending_next;
-    logic        link_go;
+    logic        link_history_arm [3];
+    logic        append_pending;
+    logic [8:0]  append_target;
+    logic [8:0]  append_address;
+    logic [19:0] append_word;
+    logic        append_go;
+    logic        promote_new;
+    logic        promote_valid [PROMOTIONS];
+    logic [8:0]  promote_slot [PROMOTIONS];
+    logic [8:0]  promote_queue [PROMOTIONS];
+    logic        promote_arm [PROMOTIONS];
+    logic        promote_any;
+    logic [1:0]  promote_pick;
+    logic [1:0]  promote_free;
+    logic [1:0]  promote_count;
+    logic        promote_go;
     logic [1:0]  state_enable;
     logic [1:0]  state_write;
     logic [7:0]  state_address [2];
     logic [33:0] state_write_data;
     logic [33:0] state_read [2];
+    logic [33:0] state_word;
+    logic        issue1_known;
+    logic [8:0]  issue1_queue;
+    logic        issue1_arm;
     logic        issue2_valid;
     logic [8:0]  issue2_slot;
+    logic        issue2_known;
+    logic [8:0]  issue2_queue;
+    logic        issue2_arm;
     logic        issue3_valid;
     logic [8:0]  issue3_slot;
+    logic [8:0]  issue3_queue;
+    logic        issue3_arm;
     logic [8:0]  read_next;
+    logic        read_next_arm;
     logic        dequeue_link;
     logic [8:0]  dequeue_next;
+    logic        dequeue_next_arm;
     logic        dequeue_drained;
+    logic        dequeued_issued;
+    logic        successor_linked;
 
-    assign link_go = link_pending & ~(issue_valid & (issue_slot[0] == link_pending_slot[0]));
+    // Append writes
+    assign append_go = append_pending & ~(issue_valid & (issue_slot[0] == append_address[0]));
 
     always_ff @(posedge clk) begin
         if (!reset_n) begin
-            link_pending <= 1'b0;
+            append_pending <= 1'b0;
         end else begin
-            link_pending <= enq_now & ~list_empty | (link_pending & ~link_go);
+            append_pending <= enq_now | (append_pending & ~append_go);
         end
     end
 
+    assign append_target = list_empty ? op2_slot : tail;
+
     always_ff @(posedge clk) begin
+        if (enq_now) begin
+            append_address <= append_target;
+        end
         if (enq_now & ~list_empty) begin
-            link_pending_slot <= tail;
-            link_pending_next <= op2_slot;
+            append_word <= {op2_arm, tail_arm, op2_queue, op2_slot};
+        end else if (enq_now) begin
+            append_word <= {1'b0, op2_arm, op2_queue, 9'd0};
+        end
+    end
+
+    // Promotions. A successor already linked, or linked by the append in
+    // this or the last cycle, has its own word written by that link.
+    assign successor_linked = link_valid[dequeued_next]
+                            | (appended_valid & appended_link & (appended_tail == dequeued_next))
+                            | (enq_now & ~list_empty & (tail == dequeued_next));
+    assign promote_new      = dequeued_valid & dequeued_link & ~dequeued_issued & ~successor_linked;
+
+    always_comb begin
+        promote_any   = 1'b0;
+        promote_pick  = 2'd0;
+        promote_free  = 2'd0;
+        promote_count = 2'd0;
+        for (int entry = PROMOTIONS - 1; entry >= 0; entry--) begin
+            if (promote_valid[entry]) begin
+                promote_any   = 1'b1;
+                promote_pick  = 2'(entry);
+                promote_count = promote_count + 2'd1;
+            end else begin
+                promote_free = 2'(entry);
+            end
+        end
+    end
+
+    assign promote_go = promote_any & ~append_pending
+                      & ~(issue_valid & (issue_slot[0] == promote_slot[promote_pick][0]));
+    assign issue_hold = (promote_count >= 2'd2);
+
+    for (genvar entry = 0; entry < PROMOTIONS; entry++) begin : gen_promote
+        logic load;
+        logic done;
+        logic replaced;
+
+        assign load     = promote_new & (promote_free == 2'(entry));
+        assign done     = promote_go & (promote_pick == 2'(entry));
+        assign replaced = enq_now & (append_target == promote_slot[entry]);
+
+        always_ff @(posedge clk) begin
+            if (!reset_n) begin
+                promote_valid[entry] <= 1'b0;
+            end else begin
+                promote_valid[entry] <= load | (promote_valid[entry] & ~done & ~replaced);
+            end
+        end
+
+        always_ff @(posedge clk) begin
+            if (load) begin
+                promote_slot[entry]  <= dequeued_next;
+                promote_queue[entry] <= dequeued_queue;
+                promote_arm[entry]   <= dequeued_next_arm;
+            end
         end
     end
 
     for (genvar bank = 0; bank < 2; bank++) begin : gen_state
         logic bank_read;
-        logic bank_link;
+        logic bank_append;
+        logic bank_promote;
 
-        assign bank_read = issue_valid & (issue_slot[0] == bank[0]);
-        assign bank_link = link_go & (link_pending_slot[0] == bank[0]);
+        assign bank_read    = issue_valid & (issue_slot[0] == bank[0]);
+        assign bank_append  = append_go & (append_address[0] == bank[0]);
+        assign bank_promote = promote_go & (promote_slot[promote_pick][0] == bank[0]);
 
         always_ff @(posedge clk) begin
             if (!reset_n) begin
                 state_enable[bank] <= 1'b0;
                 state_write[bank]  <= 1'b0;
             end else begin
-                state_enable[bank] <= bank_read | bank_link;
-                state_write[bank]  <= bank_link;
+                state_enable[bank] <= bank_read | bank_append | bank_promote;
+                state_write[bank]  <= bank_append | bank_promote;
             end
         end
 
         always_ff @(posedge clk) begin
-            state_address[bank] <= bank_read ? issue_slot[8:1] : link_pending_slot[8:1];
+            if (bank_read) begin
+                state_address[bank] <= issue_slot[8:1];
+            end else if (append_pending) begin
+                state_address[bank] <= append_address[8:1];
+            end else begin
+                state_address[bank] <= promote_slot[promote_pick][8:1];
+            end
         end
 
         cqw_ram_msgstate u_macro (
@@ -516,13 +662,30 @@
         );
     end
 
+    // The write data follows the pending writes, so that it needs no issue
+    // term. The macro takes it only in the cycle after a write goes.
     always_ff @(posedge clk) begin
-        if (link_go) begin
-            state_write_data <= {25'd0, link_pending_next};
+        if (append_pending) begin
+            state_write_data <= {14'd0, append_word};
+        end else begin
+            state_write_data <= {15'd0, promote_arm[promote_pick], promote_queue[promote_pick], 9'd0};
         end
     end
 
     always_ff @(posedge clk) begin
+        if (reset_n) begin
+            assert (!(enq_now && append_pending && !append_go))
+                else $error("cqw_order: append write lost");
+            assert (!(promote_new && promote_valid[0] && promote_valid[1] && promote_valid[2]))
+                else $error("cqw_order: promotion lost");
+        end
+    end
+
+    // ========================================================================
+    // Successor links and released slots
+    // ========================================================================
+
+    always_ff @(posedge clk) begin
         if (!reset_n) begin
             issue1_valid   <= 1'b0;
             issue2_valid   <= 1'b0;
@@ -544,18 +707,56 @@
         end
     end
 
+    // Queue and arm bit of an issued slot: from the release when it issued
+    // the slot directly, else from a write still on its way to the macro,
+    // else from the slot's own word. A write that goes in the cycle after
+    // the issue is not seen by the read, so it is matched in that cycle.
+    logic       own_forward;
+    logic [8:0] own_forward_queue;
+    logic       own_forward_arm;
+
+    always_comb begin
+        own_forward       = 1'b0;
+        own_forward_queue = append_word[17:9];
+        own_forward_arm   = append_word[18];
+        if (append_pending & (append_address == issue1_slot)) begin
+            own_forward = 1'b1;
+        end
+        for (int entry = 0; entry < PROMOTIONS; entry++) begin
+            if (promote_valid[entry] & (promote_slot[entry] == issue1_slot)) begin
+                own_forward       = 1'b1;
+                own_forward_queue = promote_queue[entry];
+                own_forward_arm   = promote_arm[entry];
+            end
+        end
+    end
+
+    assign state_word = issue2_slot[0] ? state_read[1] : state_read[0];
+
     always_ff @(posedge clk) begin
-        issue1_slot <= issue_slot;
-        issue2_slot <= issue1_slot;
-        issue3_slot <= issue2_slot;
-        read_next   <= issue2_slot[0] ? state_read[1][8:0] : state_read[0][8:0];
+        issue1_slot   <= issue_slot;
+        issue1_known  <= issue_known;
+        issue1_queue  <= issue_queue;
+        issue1_arm    <= issue_arm;
+        issue2_slot   <= issue1_slot;
+        issue2_known  <= issue1_known | own_forward;
+        issue2_queue  <= issue1_known ? issue1_queue : own_forward_queue;
+        issue2_arm    <= issue1_known ? issue1_arm : own_forward_arm;
+        issue3_slot   <= issue2_slot;
+        issue3_queue  <= issue2_known ? issue2_queue : state_word[17:9];
+        issue3_arm    <= issue2_known ? issue2_arm : state_word[18];
+        read_next     <= state_word[8:0];
+        read_next_arm <= state_word[19];
         if (enq_now & ~list_empty) begin
             link_history_slot[0] <= tail;
             link_history_next[0] <= op2_slot;
+            link_history_arm[0]  <= op2_arm;
             link_history_slot[1] <= link_history_slot[0];
             link_history_next[1] <= link_history_next[0];
+            link_history_arm[1]  <= link_history_arm[0];
             link_history_slot[2] <= link_history_slot[1];
             link_history_next[2] <= link_history_next[1];
+            link_history_arm[2]  <= link_history_arm[1];
         end
     end
 
@@ -567,8 +768,10 @@
     logic       link_early;
     logic       link_forward;
     logic [8:0] link_forward_next;
+    logic       link_forward_arm;
     logic       forward_reg;
     logic [8:0] forward_next;
+    logic       forward_arm;
 
     assign link_append_now  = enq_now & ~list_empty & (tail == issue2_slot);
     assign link_append_last = appended_valid & appended_link & (appended_tail == issue2_slot);
@@ -577,14 +780,19 @@
     always_comb begin
         link_forward      = 1'b1;
         link_forward_next = op2_slot;
+        link_forward_arm  = op2_arm;
         if (link_append_now) begin
             link_forward_next = op2_slot;
+            link_forward_arm  = op2_arm;
         end else if (link_history_valid[0] & (link_history_slot[0] == issue2_slot)) begin
             link_forward_next = link_history_next[0];
+            link_forward_arm  = link_history_arm[0];
         end else if (link_history_valid[1] & (link_history_slot[1] == issue2_slot)) begin
             link_forward_next = link_history_next[1];
+            link_forward_arm  = link_history_arm[1];
         end else if (link_history_valid[2] & (link_history_slot[2] == issue2_slot)) begin
             link_forward_next = link_history_next[2];
+            link_forward_arm  = link_history_arm[2];
         end else begin
             link_forward = 1'b0;
         end
@@ -594,6 +802,7 @@
         dequeue_link <= link_early;
         forward_reg  <= link_forward;
         forward_next <= link_forward_next;
+        forward_arm  <= link_forward_arm;
     end
 
     // Release stage, two cycles after the issue. Both successor candidates
@@ -602,21 +811,29 @@
     logic forward_drained;
     logic read_drained;
 
-    assign dequeue_valid   = issue3_valid;
-    assign dequeue_slot    = issue3_slot;
-    assign dequeue_next    = forward_reg ? forward_next : read_next;
-    assign forward_drained = drained[forward_next] | (drain_valid & (drain_slot == forward_next));
-    assign read_drained    = drained[read_next] | (drain_valid & (drain_slot == read_next));
-    assign dequeue_drained = forward_reg ? forward_drained : read_drained;
-
-    // A successor that has already drained is issued at once
-    assign successor_valid = dequeue_valid & dequeue_link & dequeue_drained;
+    assign dequeue_valid    = issue3_valid;
+    assign dequeue_slot     = issue3_slot;
+    assign dequeue_next     = forward_reg ? forward_next : read_next;
+    assign dequeue_next_arm = forward_reg ? forward_arm : read_next_arm;
+    assign forward_drained  = drained[forward_next] | (drain_valid & (drain_slot == forward_next));
+    assign read_drained     = drained[read_next] | (drain_valid & (drain_slot == read_next));
+    assign dequeue_drained  = forward_reg ? forward_drained : read_drained;
+
+    // A successor that has already drained is issued at once, unless
+    // waiting promotions hold the issue, and then the pick finds it
+    assign successor_valid = dequeue_valid & dequeue_link & dequeue_drained & ~issue_hold;
     assign successor_slot  = dequeue_next;
+    assign successor_queue = issue3_queue;
+    assign successor_arm   = dequeue_next_arm;
 
     always_ff @(posedge clk) begin
-        dequeued_slot <= dequeue_slot;
-        dequeued_link <= dequeue_link;
-        dequeued_next <= dequeue_next;
+        dequeued_slot     <= dequeue_slot;
+        dequeued_link     <= dequeue_link;
+        dequeued_next     <= dequeue_next;
+        dequeued_next_arm <= dequeue_next_arm;
+        dequeued_queue    <= issue3_queue;
+        dequeued_arm      <= issue3_arm;
+        dequeued_issued   <= successor_valid & issue_valid;
     end
 
 endmodule
--- a/rtl/cqw_release.sv
+++ b/rtl/cqw_release.sv
@@ -16,13 +16,25 @@
     input  logic [511:0]          ready_flags,
     input  logic                  successor_valid,
     input  logic [8:0]            successor_slot,
+    input  logic [8:0]            successor_queue,
+    input  logic                  successor_arm,
     input  logic                  enq_head_valid,
     input  logic [8:0]            enq_head_slot,
+    input  logic [8:0]            enq_head_queue,
+    input  logic                  enq_head_arm,
     input  logic                  enq_head_drained,
     input  logic                  successor_head_valid,
     input  logic [8:0]            successor_head_slot,
+    input  logic [8:0]            successor_head_queue,
+    input  logic                  successor_head_arm,
+    input  logic                  issue_hold,
     output logic                  issue_valid,
     output logic [8:0]            issue_slot,
+    output logic                  issue_known,
+    output logic [8:0]            issue_queue,
+    output logic                  issue_arm,
+    input  logic [8:0]            dequeued_queue,
+    input  logic                  dequeued_arm,
 
     // Counters
     input  logic                  drain_valid,
@@ -37,8 +49,6 @@
     output logic                  store_read_valid,
     output logic [8:0]            store_read_slot,
     input  logic                  store_fields_valid,
-    input  logic [8:0]            store_read_queue,
-    input  logic                  store_read_arm,
     input  logic                  store_entry_valid,
     input  logic [511:0]          store_read_entry,
 
@@ -211,21 +221,24 @@
     logic [1:0] jobs_open;
     logic       issue_open;
     logic       drain_request;
+    logic       drain_enq_head;
+    logic       drain_successor_head;
     logic       enq_request;
     logic       job_loaded;
     logic       command_pending;
 
+    // Promotions waiting in the order lists hold every issue source
     assign pick_request = pick_valid
+                        & ~issue_hold
                         & ~(read1_valid & (read1_slot == pick_slot))
                         & ~(read2_valid & (read2_slot == pick_slot))
                         & ~(read3_valid & (read3_slot == pick_slot));
 
-    assign drain_request = drain_valid
-                         & (drain_head
-                            | (enq_head_valid & (enq_head_slot == drain_slot))
-                            | (successor_head_valid & (successor_head_slot == drain_slot)));
+    assign drain_enq_head       = enq_head_valid & (enq_head_slot == drain_slot);
+    assign drain_successor_head = successor_head_valid & (successor_head_slot == drain_slot);
+    assign drain_request        = drain_valid & ~issue_hold & (drain_head | drain_enq_head | drain_successor_head);
 
-    assign enq_request = enq_head_valid & enq_head_drained;
+    assign enq_request = enq_head_valid & enq_head_drained & ~issue_hold;
 
     // Issues are at least two cycles apart, so that each store entry is held
     // until its job can take it, and at most three jobs wait for the writer.
@@ -239,15 +252,25 @@
 
     always_comb begin
         issue_valid = issue_open;
+        // Queue and arm bit known at a direct issue
+        issue_known = 1'b1;
+        issue_queue = successor_queue;
+        issue_arm   = successor_arm;
         if (successor_valid) begin
             issue_slot = successor_slot;
         end else if (drain_request) begin
-            issue_slot = drain_slot;
+            issue_slot  = drain_slot;
+            issue_known = drain_enq_head | drain_successor_head;
+            issue_queue = drain_enq_head ? enq_head_queue : successor_head_queue;
+            issue_arm   = drain_enq_head ? enq_head_arm : successor_head_arm;
         end else if (enq_request) begin
-            issue_slot = enq_head_slot;
+            issue_slot  = enq_head_slot;
+            issue_queue = enq_head_queue;
+            issue_arm   = enq_head_arm;
         end else begin
             issue_slot  = pick_slot;
             issue_valid = issue_open & pick_request;
+            issue_known = 1'b0;
         end
     end
 
@@ -285,7 +308,8 @@
     // Context stage
     // ========================================================================
 
-    // Releases enter in the cycle their store fields arrive. Commands take
+    // Releases enter in the cycle their store fields arrive, and take their
+    // queue and arm bit from the order lists in the same cycle. Commands take
     // the cycles between them and wait for earlier context writes to land.
     logic [2:0]  pending_code;
     logic [8:0]  pending_queue;
@@ -355,9 +379,9 @@
         if (release_start) begin
             context0_release <= 1'b1;
             context0_code    <= CMD_READ;
-            context0_queue   <= store_read_queue;
+            context0_queue   <= dequeued_queue;
             context0_slot    <= read4_slot;
-            context0_arm     <= store_read_arm;
+            context0_arm     <= dequeued_arm;
         end else begin
             context0_release <= 1'b0;
             context0_code    <= pending_code;
@@ -408,7 +432,7 @@
             context_address    <= {1'b0, sweep_address};
             context_write_data <= 64'd0;
         end else if (context_read_start) begin
-            context_address <= release_start ? store_read_queue : pending_queue;
+            context_address <= release_start ? dequeued_queue : pending_queue;
         end else begin
             context_address    <= writeback_queue;
             context_write_data <= {7'd0, writeback_word};
--- a/rtl/cqw_top.sv
+++ b/rtl/cqw_top.sv
@@ -254,8 +254,6 @@
     logic                  store_read_valid;
     logic [8:0]            store_read_slot;
     logic                  store_fields_valid;
-    logic [8:0]            store_read_queue;
-    logic                  store_read_arm;
     logic                  store_entry_valid;
     logic [511:0]          store_read_entry;
     logic                  ecc_corrected;
@@ -270,6 +268,7 @@
     logic                  close_valid;
     logic [8:0]            close_slot;
     logic [8:0]            close_queue;
+    logic                  close_arm;
     logic                  close_listed;
     logic                  enq_valid;
     logic [8:0]            enq_slot;
@@ -282,15 +281,27 @@
     logic [511:0]          ready_flags;
     logic                  enq_head_valid;
     logic [8:0]            enq_head_slot;
+    logic [8:0]            enq_head_queue;
+    logic                  enq_head_arm;
     logic                  enq_head_drained;
     logic                  successor_head_valid;
     logic [8:0]            successor_head_slot;
+    logic [8:0]            successor_head_queue;
+    logic                  successor_head_arm;
     logic                  successor_valid;
     logic [8:0]            successor_slot;
+    logic [8:0]            successor_queue;
+    logic                  successor_arm;
     logic                  sweep_valid;
     logic [7:0]            sweep_address;
     logic                  issue_valid;
     logic [8:0]            issue_slot;
+    logic                  issue_known;
+    logic [8:0]            issue_queue;
+    logic                  issue_arm;
+    logic                  issue_hold;
+    logic [8:0]            dequeued_queue;
+    logic                  dequeued_arm;
 
     // Release and counters
     logic [NUM_QUEUES-1:0] queue_enabled;
@@ -446,13 +457,12 @@
         .cpl_slot            (cpl_slot),
         .cpl_queue           (cpl_queue),
         .cpl_arm             (cpl_arm),
+        .close_arm           (close_arm),
         .store_commit_valid  (store_commit_valid),
         .store_commit        (store_commit),
         .store_read_valid    (store_read_valid),
         .store_read_slot     (store_read_slot),
         .store_fields_valid  (store_fields_valid),
-        .store_read_queue    (store_read_queue),
-        .store_read_arm      (store_read_arm),
         .store_entry_valid   (store_entry_valid),
         .store_read_entry    (store_read_entry),
         .ecc_corrected       (ecc_corrected),
@@ -531,28 +541,39 @@
         .close_valid      (close_valid),
         .close_slot       (close_slot),
         .close_queue      (close_queue),
+        .close_arm        (close_arm),
         .close_listed     (close_listed),
         .enq_valid        (enq_valid),
         .enq_slot         (enq_slot),
         .enq_queue        (enq_queue),
         .enq_throttle     (enq_throttle),
-        .store_fields_valid (store_fields_valid),
-        .store_read_queue (store_read_queue),
         .drain_valid      (drain_valid),
         .drain_slot       (drain_slot),
         .sweep_valid      (sweep_valid),
         .sweep_address    (sweep_address),
         .issue_valid      (issue_valid),
         .issue_slot       (issue_slot),
+        .issue_known      (issue_known),
+        .issue_queue      (issue_queue),
+        .issue_arm        (issue_arm),
+        .issue_hold       (issue_hold),
         .head_flags       (head_flags),
         .ready_flags      (ready_flags),
         .successor_valid      (successor_valid),
         .successor_slot       (successor_slot),
+        .successor_queue      (successor_queue),
+        .successor_arm        (successor_arm),
         .enq_head_valid   (enq_head_valid),
         .enq_head_slot    (enq_head_slot),
+        .enq_head_queue   (enq_head_queue),
+        .enq_head_arm     (enq_head_arm),
         .enq_head_drained (enq_head_drained),
         .successor_head_valid (successor_head_valid),
         .successor_head_slot  (successor_head_slot),
+        .successor_head_queue (successor_head_queue),
+        .successor_head_arm   (successor_head_arm),
+        .dequeued_queue   (dequeued_queue),
+        .dequeued_arm     (dequeued_arm),
         .list_valid       (list_valid),
         .list_set         (list_set),
         .list_queue       (list_queue),
@@ -574,13 +595,25 @@
         .ready_flags          (ready_flags),
         .successor_valid          (successor_valid),
         .successor_slot           (successor_slot),
+        .successor_queue          (successor_queue),
+        .successor_arm            (successor_arm),
         .enq_head_valid       (enq_head_valid),
         .enq_head_slot        (enq_head_slot),
+        .enq_head_queue       (enq_head_queue),
+        .enq_head_arm         (enq_head_arm),
         .enq_head_drained     (enq_head_drained),
         .successor_head_valid     (successor_head_valid),
         .successor_head_slot      (successor_head_slot),
+        .successor_head_queue     (successor_head_queue),
+        .successor_head_arm       (successor_head_arm),
+        .issue_hold           (issue_hold),
         .issue_valid          (issue_valid),
         .issue_slot           (issue_slot),
+        .issue_known          (issue_known),
+        .issue_queue          (issue_queue),
+        .issue_arm            (issue_arm),
+        .dequeued_queue       (dequeued_queue),
+        .dequeued_arm         (dequeued_arm),
         .drain_valid          (drain_valid),
         .drain_slot           (drain_slot),
         .drain_head           (drain_head),
@@ -591,8 +624,6 @@
         .store_read_valid     (store_read_valid),
         .store_read_slot      (store_read_slot),
         .store_fields_valid   (store_fields_valid),
-        .store_read_queue     (store_read_queue),
-        .store_read_arm       (store_read_arm),
         .store_entry_valid    (store_entry_valid),
         .store_read_entry     (store_read_entry),
         .rel_aw_valid         (rel_aw_valid),
