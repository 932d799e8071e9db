--- a/rtl/cqw_release.sv
+++ b/rtl/cqw_release.sv
@@ -213,6 +213,7 @@
     logic       drain_request;
     logic       enq_request;
     logic       job_loaded;
+    logic       command_pending;
 
     assign pick_request = pick_valid
                         & ~(read1_valid & (read1_slot == pick_slot))
@@ -228,7 +229,13 @@
 
     // Issues are at least two cycles apart, so that each store entry is held
     // until its job can take it, and at most three jobs wait for the writer.
-    assign issue_open = ~read1_valid & ((jobs_open != 2'd3) | job_loaded);
+    // A pending queue command also holds issue, so that the context stage
+    // empties and the command enters within eight cycles. A direct issue
+    // held here is not lost, because its slot is head and drained and the
+    // pick finds it. The hold must not be delayed by a register, because a
+    // close appended after a write-context check can issue in the first
+    // cycle of the command's wait.
+    assign issue_open = ~read1_valid & ~command_pending & ((jobs_open != 2'd3) | job_loaded);
 
     always_comb begin
         issue_valid = issue_open;
@@ -280,7 +287,6 @@
 
     // Releases enter in the cycle their store fields arrive. Commands take
     // the cycles between them and wait for earlier context writes to land.
-    logic        command_pending;
     logic [2:0]  pending_code;
     logic [8:0]  pending_queue;
     logic [56:0] pending_word;
