diff -ruN a/rtl/htg_align_deskew.sv b/rtl/htg_align_deskew.sv
--- a/rtl/htg_align_deskew.sv	2026-12-26 22:55:29.181157493 +0000
+++ b/rtl/htg_align_deskew.sv	2026-12-26 23:27:48.787675351 +0000
@@ -12,6 +12,7 @@
   input  logic [65:0] block_data,
   input  logic        rx_locked,
   input  logic        rx_overflow,
+  input  logic        rx_two_error_toggle,
 
   input  logic        read_enable,
   input  logic [5:0]  read_address,
@@ -24,7 +25,9 @@
   output logic        locked,
   output logic        in_reset,
   output logic        elastic_overflow,
-  output logic [31:0] bad_header_count
+  output logic [31:0] bad_header_count,
+  output logic        two_error_pulse,
+  output logic        late_rows
 );
 
   localparam logic [1:0] BLOCK_MARKER = 2'd1;
@@ -124,4 +127,31 @@
   assign in_reset = !rx_reset_in_core_n;
   assign elastic_overflow = overflow_sync;
 
+  // Release 1.3: each step of the lane's two-error toggle is one lost block. The toggle
+  // crosses through its own synchronizer, and a step becomes a one-cycle pulse for the
+  // release controller's loss count. The late-rows flag is sticky until a reset of the lane
+  // or the core. The synchronizer and the step register need no reset: the toggle is
+  // cleared by the core reset, so they follow it while the core is in reset.
+  logic two_error_sync;
+  logic two_error_last_q;
+  logic late_rows_q;
+
+  htg_sync u_sync_two_error (
+    .clk      (core_clk),
+    .async_in (rx_two_error_toggle),
+    .sync_out (two_error_sync)
+  );
+
+  always_ff @(posedge core_clk) begin
+    two_error_last_q <= two_error_sync;
+  end
+
+  assign two_error_pulse = two_error_sync ^ two_error_last_q;
+
+  always_ff @(posedge core_clk) begin
+    late_rows_q <= core_reset_n && rx_reset_in_core_n && (late_rows_q || two_error_pulse);
+  end
+
+  assign late_rows = late_rows_q;
+
 endmodule
diff -ruN a/rtl/htg_front.sv b/rtl/htg_front.sv
--- a/rtl/htg_front.sv	2026-12-26 22:55:29.181784628 +0000
+++ b/rtl/htg_front.sv	2026-12-26 23:27:48.788032419 +0000
@@ -37,6 +37,7 @@
   logic [LANES-1:0]       write_pulse;
   logic [LANES-1:0]       marker_pulse;
   logic [LANES-1:0]       lane_bad;
+  logic [LANES-1:0]       two_error_pulse;
   logic                   release_valid;
   logic                   release_resync;
   logic [LANES-1:0][5:0]  release_address;
@@ -47,16 +48,19 @@
     logic        rx_block_valid;
     logic [65:0] rx_block_data;
     logic        rx_overflow;
+    logic        rx_two_error_toggle;
     logic        core_block_valid;
     logic [65:0] core_block_data;
 
     htg_lane_receive u_receive (
-      .rx_clk      (rx_clk[lane]),
-      .rx_reset_n  (rx_reset_n[lane]),
-      .rx_data     (rx_data[lane]),
-      .locked      (rx_locked),
-      .block_valid (rx_block_valid),
-      .block_data  (rx_block_data)
+      .rx_clk             (rx_clk[lane]),
+      .rx_reset_n         (rx_reset_n[lane]),
+      .core_reset_in_rx_n (core_reset_in_rx_n[lane]),
+      .rx_data            (rx_data[lane]),
+      .locked             (rx_locked),
+      .block_valid        (rx_block_valid),
+      .block_data         (rx_block_data),
+      .two_error_toggle   (rx_two_error_toggle)
     );
 
     htg_elastic_buffer u_elastic (
@@ -75,24 +79,27 @@
     );
 
     htg_align_deskew u_deskew (
-      .core_clk           (core_clk),
-      .core_reset_n       (core_reset_n),
-      .rx_reset_in_core_n (rx_reset_in_core_n[lane]),
-      .clear_counters     (front_control.clear_counters),
-      .block_valid        (core_block_valid),
-      .block_data         (core_block_data),
-      .rx_locked          (rx_locked),
-      .rx_overflow        (rx_overflow),
-      .read_enable        (release_valid),
-      .read_address       (release_address[lane]),
-      .read_data          (lane_data[lane]),
-      .write_pulse        (write_pulse[lane]),
-      .marker_pulse       (marker_pulse[lane]),
-      .lane_bad           (lane_bad[lane]),
-      .locked             (front_status.lane_locked[lane]),
-      .in_reset           (front_status.lane_in_reset[lane]),
-      .elastic_overflow   (front_status.elastic_overflow[lane]),
-      .bad_header_count   (front_status.bad_header_count[lane])
+      .core_clk            (core_clk),
+      .core_reset_n        (core_reset_n),
+      .rx_reset_in_core_n  (rx_reset_in_core_n[lane]),
+      .clear_counters      (front_control.clear_counters),
+      .block_valid         (core_block_valid),
+      .block_data          (core_block_data),
+      .rx_locked           (rx_locked),
+      .rx_overflow         (rx_overflow),
+      .rx_two_error_toggle (rx_two_error_toggle),
+      .read_enable         (release_valid),
+      .read_address        (release_address[lane]),
+      .read_data           (lane_data[lane]),
+      .write_pulse         (write_pulse[lane]),
+      .marker_pulse        (marker_pulse[lane]),
+      .lane_bad            (lane_bad[lane]),
+      .locked              (front_status.lane_locked[lane]),
+      .in_reset            (front_status.lane_in_reset[lane]),
+      .elastic_overflow    (front_status.elastic_overflow[lane]),
+      .bad_header_count    (front_status.bad_header_count[lane]),
+      .two_error_pulse     (two_error_pulse[lane]),
+      .late_rows           (front_status.late_rows[lane])
     );
   end
 
@@ -106,6 +113,7 @@
     .write_pulse           (write_pulse),
     .marker_pulse          (marker_pulse),
     .lane_bad              (lane_bad),
+    .two_error_pulse       (two_error_pulse),
     .row_taken             (row_taken),
     .release_valid         (release_valid),
     .release_resync        (release_resync),
diff -ruN a/rtl/htg_lane_receive.sv b/rtl/htg_lane_receive.sv
--- a/rtl/htg_lane_receive.sv	2026-12-26 22:55:29.183063473 +0000
+++ b/rtl/htg_lane_receive.sv	2026-12-26 23:27:48.789256331 +0000
@@ -6,10 +6,12 @@
 module htg_lane_receive (
   input  logic        rx_clk,
   input  logic        rx_reset_n,
+  input  logic        core_reset_in_rx_n,
   input  logic [65:0] rx_data,
   output logic        locked,
   output logic        block_valid,
-  output logic [65:0] block_data
+  output logic [65:0] block_data,
+  output logic        two_error_toggle
 );
 
   localparam logic [63:0] MARKER_PATTERN = 64'h0F3C_A5E1_96D2_4B87;
@@ -152,4 +154,38 @@
   assign block_valid = block_valid_q;
   assign block_data = block_data_q;
 
+  // Release 1.3: the two-error form. A lane that passed an error block in the marker period
+  // that a passed marker closed, and whose next taken marker is then dropped as a repeat,
+  // took a data block with a bad header as that marker and lost it. The lost block flips a
+  // toggle, which the core counts. The flags read the output register, so a block counts
+  // one cycle after it is passed. Both flags are clear while the lane is unlocked, and a
+  // dropped marker counts only while the lane is still locked: a marker taken in the cycle
+  // in which a lane reset starts is not passed either, and the flags clear a cycle later.
+  logic passed_marker;
+  logic passed_error;
+  logic dropped_marker;
+  logic period_error_q;
+  logic closed_period_error_q;
+  logic two_error_toggle_q;
+
+  assign passed_marker = block_valid_q && block_data_q[64];
+  assign passed_error = block_valid_q && block_data_q[65];
+  assign dropped_marker = !block_valid_q && block_data_q[64];
+
+  always_ff @(posedge rx_clk) begin
+    period_error_q <= locked && (passed_error || (period_error_q && !passed_marker));
+    closed_period_error_q <= locked && (passed_marker ? period_error_q : closed_period_error_q);
+  end
+
+  // cleared by the core reset alone, so that the core's copy of the toggle never sees a step
+  // that no loss made
+  always_ff @(posedge rx_clk) begin
+    if (!core_reset_in_rx_n)
+      two_error_toggle_q <= 1'b0;
+    else
+      two_error_toggle_q <= two_error_toggle_q ^ (dropped_marker && closed_period_error_q && locked);
+  end
+
+  assign two_error_toggle = two_error_toggle_q;
+
 endmodule
diff -ruN a/rtl/htg_pkg.sv b/rtl/htg_pkg.sv
--- a/rtl/htg_pkg.sv	2026-12-26 22:55:29.182225213 +0000
+++ b/rtl/htg_pkg.sv	2026-12-26 23:27:48.788492691 +0000
@@ -31,6 +31,7 @@
     logic [LANES-1:0][5:0]  lane_skew;
     logic [LANES-1:0][31:0] bad_header_count;
     logic [LANES-1:0]       elastic_overflow;
+    logic [LANES-1:0]       late_rows;
     logic [31:0]            realign_count;
     logic [31:0]            lost_record_count;
     logic [31:0]            deskew_overflow_count;
diff -ruN a/rtl/htg_regs.sv b/rtl/htg_regs.sv
--- a/rtl/htg_regs.sv	2026-12-26 22:55:29.182458219 +0000
+++ b/rtl/htg_regs.sv	2026-12-26 23:27:48.788697765 +0000
@@ -167,7 +167,7 @@
         7'h00: read_data = DESIGN_ID;
         7'h01: read_data = {20'd0, 4'd4, 4'd4, 4'(HISTOGRAMS)};
         7'h02: writable = 1'b1;
-        7'h03: read_data = {16'd0, front_status.elastic_overflow, 3'd0, front_status.aligned,
+        7'h03: read_data = {12'd0, front_status.late_rows, front_status.elastic_overflow, 3'd0, front_status.aligned,
                             front_status.lane_in_reset, front_status.lane_locked};
         7'h04: read_data = {2'd0, front_status.lane_skew[3], 2'd0, front_status.lane_skew[2],
                             2'd0, front_status.lane_skew[1], 2'd0, front_status.lane_skew[0]};
diff -ruN a/rtl/htg_release_control.sv b/rtl/htg_release_control.sv
--- a/rtl/htg_release_control.sv	2026-12-26 22:55:29.182584786 +0000
+++ b/rtl/htg_release_control.sv	2026-12-26 23:27:48.788800988 +0000
@@ -15,6 +15,7 @@
   input  logic [3:0]      write_pulse,
   input  logic [3:0]      marker_pulse,
   input  logic [3:0]      lane_bad,
+  input  logic [3:0]      two_error_pulse,
 
   input  logic            row_taken,
 
@@ -301,7 +302,8 @@
           dump_q[lane] <= candidate[lane];
         else
           dump_q[lane] <= '0;
-        lost_write_q[lane] <= write_q[lane] && !aligned_next && !seen_next[lane];
+        // release 1.3: a block that a lane lost in the two-error form counts here too
+        lost_write_q[lane] <= (write_q[lane] && !aligned_next && !seen_next[lane]) || two_error_pulse[lane];
       end
     end
   end
