--- a/rtl/cqw_control.sv
+++ b/rtl/cqw_control.sv
@@ -67,6 +67,7 @@
     localparam logic [9:0] ADDR_SNS_DATA     = 10'h041;
     localparam logic [9:0] ADDR_ALARM_THRESH = 10'h042;
     localparam logic [9:0] ADDR_ALARM        = 10'h043;
+    localparam logic [9:0] ADDR_ALARM_HYST   = 10'h044;
 
     localparam logic [1:0] RESP_OKAY   = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -206,6 +207,7 @@
     // ========================================================================
 
     logic [9:0] alarm_thresh;
+    logic [3:0] alarm_hyst;
     logic       local_write;
 
     assign local_write = start_local && start_is_write && !start_strb_error && !start_core;
@@ -216,6 +218,7 @@
             sensor_trim   <= '0;
             trim_write    <= 1'b0;
             alarm_thresh  <= 10'h3FF;
+            alarm_hyst    <= '0;
         end else begin
             trim_write <= local_write && start_word == ADDR_SNS_CTRL;
             if (local_write && start_word == ADDR_SNS_CTRL) begin
@@ -225,15 +228,32 @@
             if (local_write && start_word == ADDR_ALARM_THRESH) begin
                 alarm_thresh <= w_data[9:0];
             end
+            if (local_write && start_word == ADDR_ALARM_HYST) begin
+                alarm_hyst <= w_data[3:0];
+            end
         end
     end
 
-    // Alarm, evaluated on every sample
+    // Alarm with hysteresis, evaluated on every sample
+    logic [10:0] clear_level;
+    logic        alarm_set;
+    logic        alarm_clear;
+
+    // The sum has 11 bits, so a hot sample with a large hysteresis cannot
+    // wrap round to a clear.
+    assign clear_level = {1'b0, sample_temperature} + {7'd0, alarm_hyst};
+    assign alarm_set   = sample_temperature >= alarm_thresh;
+    assign alarm_clear = clear_level < {1'b0, alarm_thresh};
+
     always_ff @(posedge ctl_clk) begin
         if (!reset_n) begin
             ot_alarm <= 1'b0;
         end else if (sample_taken) begin
-            ot_alarm <= sample_temperature >= alarm_thresh;
+            if (ot_alarm) begin
+                ot_alarm <= !alarm_clear;
+            end else begin
+                ot_alarm <= alarm_set;
+            end
         end
     end
 
@@ -262,6 +282,7 @@
                 ADDR_SNS_DATA:     local_rdata = sensor_data;
                 ADDR_ALARM_THRESH: local_rdata = {22'd0, alarm_thresh};
                 ADDR_ALARM:        local_rdata = {31'd0, ot_alarm};
+                ADDR_ALARM_HYST:   local_rdata = {28'd0, alarm_hyst};
                 default:           local_rdata = 32'd0;
             endcase
         end
