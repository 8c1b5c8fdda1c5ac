diff --git a/rtl/htg_lane_receive.sv b/rtl/htg_lane_receive.sv
index 6bf12b6..fab7cc8 100644
--- a/rtl/htg_lane_receive.sv
+++ b/rtl/htg_lane_receive.sv
@@ -95,6 +95,12 @@ module htg_lane_receive (
   assign marker_due = marker_known_q && (marker_count_q == MARKER_DUE);
   assign take_marker = marker_exact_q || (marker_due && !error_fill && (!header_good_q || marker_near));
 
+  // A damaged fill taken as the marker is followed by the real marker with no block between.
+  // That second marker is not passed on, so it cannot open a window of its own in the core.
+  logic repeat_marker;
+
+  assign repeat_marker = marker_known_q && (marker_count_q == '0);
+
   // classification
   logic is_fill;
   logic keep_block;
@@ -131,7 +137,7 @@ module htg_lane_receive (
     if (!rx_reset_n)
       block_valid_q <= 1'b0;
     else
-      block_valid_q <= locked && (take_marker || keep_block);
+      block_valid_q <= locked && ((take_marker && !repeat_marker) || keep_block);
   end
 
   always_ff @(posedge rx_clk) begin
