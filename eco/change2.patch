diff -ruN a/rtl/lane_ctrl.sv b/rtl/lane_ctrl.sv
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -309,11 +309,16 @@
   assign done_now  = pass_run & pass_done;
 
   // ---------------------------------------------------------------- descriptors
-  // Pixels below the set minimum get a count of 0, which the spike unit
-  // reads as untested.
+  // Pixels below the set minimum, and every pixel while the threshold is 0,
+  // get a count of 0, which the spike unit reads as untested. The zero
+  // detect reads the same threshold bits that the descriptor samples.
   logic [3:0] test_count;
+  logic       test_select;
+  logic       threshold_zero;
 
-  assign test_count = (added_now[3:0] >= cfg_spike_min_pixels) ? added_now[3:0] : 4'd0;
+  assign threshold_zero = cfg_spike_threshold == 16'd0;
+  assign test_select    = (added_now[3:0] >= cfg_spike_min_pixels) & ~threshold_zero;
+  assign test_count     = test_select ? added_now[3:0] : 4'd0;
 
   logic [1:0][1:0] state_next;
 
