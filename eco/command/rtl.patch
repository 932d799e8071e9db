--- a/rtl/cqw_regs.sv
+++ b/rtl/cqw_regs.sv
@@ -131,17 +131,30 @@
         end
     end
 
+    // A control reset withdraws the request of an access that the core has
+    // started, and the access runs to its end (interface definition, section
+    // 7.2). access_cut marks such an access from the cycle after its request
+    // falls until it finishes, and its response is dropped, so that it never
+    // answers the next request. Finishing clears the mark ahead of setting
+    // it, so that it never outlives its access.
+    logic        access_cut;
+    logic        response_kept;
+
+    assign response_kept = creq_valid & ~access_cut;
+
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             crsp_valid    <= 1'b0;
             access_active <= 1'b0;
+            access_cut    <= 1'b0;
         end else begin
             if (access_start) begin
                 access_active <= ~simple_done;
             end else if (finish) begin
                 access_active <= 1'b0;
             end
-            if (finish) begin
+            access_cut <= access_active & ~finish & (access_cut | ~creq_valid);
+            if (finish & response_kept) begin
                 crsp_valid <= 1'b1;
             end else if (~creq_valid) begin
                 crsp_valid <= 1'b0;
