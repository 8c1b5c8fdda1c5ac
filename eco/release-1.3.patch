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
diff -ruN a/tb/htg_tb.sv b/tb/htg_tb.sv
--- a/tb/htg_tb.sv
+++ b/tb/htg_tb.sv
@@ -170,6 +170,9 @@
   bit               core_reset_acted;
   bit               valid_in_reset_seen;
 
+  // late-rows flags that LANE_STATUS[19:16] must show
+  bit [3:0]         late_rows;
+
   // rows that an elastic overflow loses without a count, by the row where they start
   int               overwritten_rows [int];
   longint           overwritten_lost;
@@ -712,6 +715,7 @@
   endtask
 
   task automatic pulse_rx_reset(int lane, real length);
+    late_rows[lane] = 0;
     case (lane)
       0: rx_rst_n0 = 0;
       1: rx_rst_n1 = 0;
@@ -1427,14 +1431,19 @@
     align_with_dropped_blocks(52);
     align_with_dropped_blocks(48);
 
-    // false markers on the lane that opens the window, and three errors on one lane
+    // a false marker on the lane that opens the window, and three errors on one lane
     early_marker_on_lead_lane(0);
-    early_marker_on_lead_lane(1);
     three_errors_on_one_lane();
 
-    // counterexample 5 of the alignment models, and its two-error form
+    // counterexample 5 of the alignment models, and its two-error form on the latest lane and
+    // on the lane that opens the window
     damaged_fill_before_marker();
     two_errors_before_marker();
+    early_marker_on_lead_lane(1);
+
+    // late-rows flags against lane and core resets
+    late_rows_after_lane_reset();
+    late_rows_after_core_reset();
   endtask
 
   // Lane 1 is the latest lane, at 48 blocks. A fill with a bad header right before its
@@ -1517,15 +1526,15 @@
   // a row. Its last data block then has a bad header where the marker is due and is taken
   // as the marker, and the real marker right after it is not passed on. The check passes,
   // lane 1's rows from the error block to the marker come one row late, and its last data
-  // block is lost.
+  // block is lost. LOST_RECORDS counts that block as two records, and lane 1's late-rows flag
+  // is set.
   task automatic two_errors_before_marker();
     longint    am_position;
     int        delay [4];
+    int        increase [5];
     int        last_row;
     bit [31:0] counts_before [5];
     bit [31:0] bad_headers;
-    string     names [5];
-    names = '{"REALIGN_COUNT", "LOST_RECORDS", "DESKEW_OVERFLOWS", "SKEW_ERRORS", "AM_CHECK_FAILS"};
     am_position = source.am_anchor[source.am_anchor.size() - 1] + AM_INTERVAL;
     delay = '{0, 48, 2, 2};
     set_lane_delays(delay);
@@ -1544,10 +1553,10 @@
     if (tx[1].fill_before.size() != 0 || tx[1].row_shift != 0)
       fail($sformatf("bench: lane 1's fill was not sent or its bad header missed the due marker (shift %0d)",
                      tx[1].row_shift));
+    late_rows[1] = 1;
     expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS after two errors before the latest marker");
-    for (int index = 0; index < 5; index++)
-      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index], '1,
-                 {names[index], " after two errors before the latest marker"});
+    increase = '{0, 2, 0, 0, 0};
+    expect_alignment_counters(counts_before, increase, "after two errors before the latest marker");
     reg_expect(REG_BAD_HEADERS + 12'd1, bad_headers + 1, '1, "BAD_HEADERS_1 after two errors before the latest marker");
     if (expected_row < last_row + 50)
       fail($sformatf("rows stopped at row %0d after two errors before the latest marker, row %0d is lane 1's last",
@@ -1555,6 +1564,85 @@
     pause_stream();
     wait_quiet(600.0);
     check_analysis("two errors before the latest marker", 0);
+    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS once the stream has drained after two errors");
+    expect_alignment_counters(counts_before, increase, "once the stream has drained after two errors");
+    resume_stream();
+  endtask
+
+  // A reset of lane 1 with the stream drained clears lane 1's late-rows flag and keeps lane
+  // 0's. Nothing is waiting in the deskew memories, so the reset adds nothing to LOST_RECORDS,
+  // and at the new markers it grows only by the rows lost at the port.
+  task automatic late_rows_after_lane_reset();
+    bit [31:0] counts_before [5];
+    bit [31:0] counts_after [5];
+    longint    lost_before;
+    longint    delivered_before;
+    longint    rows;
+    pause_stream();
+    wait_quiet(600.0);
+    read_alignment_counters(counts_before);
+    loss_allowed = 1;
+    @(posedge rx_clk1);
+    pulse_rx_reset(1, RESET_NS);
+    #(400.0);
+    expect_lane_status(32'h00F, 32'h1FF, "LANE_STATUS after rx_rst_n1 with the stream drained");
+    reg_expect(REG_LOST_RECORDS, counts_before[1], '1, "LOST_RECORDS after rx_rst_n1 with the stream drained");
+
+    lost_before = lost_rows;
+    restart_alignment_markers();
+    resume_stream();
+    #(800.0);
+    delivered_before = rows_delivered;
+    #(600.0);
+    loss_allowed = 0;
+    read_alignment_counters(counts_after);
+    rows = lost_rows - lost_before;
+    note($sformatf("rx_rst_n1 with late rows flagged: %0d rows lost at the port, LOST_RECORDS grew by %0d", rows,
+                   counts_after[1] - counts_before[1]));
+    if (longint'(counts_after[1] - counts_before[1]) != 8 * rows)
+      fail($sformatf("rx_rst_n1 with late rows flagged: %0d rows lost at the port but LOST_RECORDS grew by %0d", rows,
+                     counts_after[1] - counts_before[1]));
+    if (counts_after[0] != counts_before[0] + 1)
+      fail("REALIGN_COUNT did not count the alignment after rx_rst_n1");
+    if (rows_delivered <= delivered_before + 100)
+      fail("no stream after the markers that follow rx_rst_n1");
+    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS at the markers after rx_rst_n1");
+  endtask
+
+  // A core reset in traffic, at its minimum length, clears the late-rows flags and
+  // LOST_RECORDS, and neither the reset nor the alignment after it counts a record
+  task automatic late_rows_after_core_reset();
+    longint delivered_before;
+    loss_allowed = 1;
+    @(posedge ring_clk);
+    #(4.0);
+    core_rst_n = 0;
+    model.reset();
+    scoreboard_enable = 0;
+    late_rows = '0;
+    #(RESET_NS);
+    core_rst_n = 1;
+    #(300.0);
+    expect_lane_status(32'h0, 32'h100, "LANE_STATUS after a core reset with late rows flagged");
+    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after a core reset with late rows flagged");
+    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
+    expected_beat = 0;
+    resync_pending = 1;
+    scoreboard_enable = 1;
+    expected_row = 0;
+    restart_alignment_markers();
+    #(800.0);
+    delivered_before = rows_delivered;
+    #(600.0);
+    loss_allowed = 0;
+    if (rows_delivered <= delivered_before + 100)
+      fail("no stream after the markers that follow a core reset");
+    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS at the markers after a core reset");
+    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS at the markers after a core reset");
+    pause_stream();
+    wait_quiet(600.0);
+    check_analysis("core reset after late rows", 0);
+    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS once the stream has drained after a core reset");
   endtask
 
   // Lanes only ever move later, since a slow lane cannot catch up
@@ -1631,7 +1719,9 @@
   // damaged fill six rows before. Its real marker is 48 blocks ahead of lane 1's, so lane 1's
   // comes 49 blocks after the false one, which the window always accepts. The real marker
   // carries the address of the false one, so the check passes and no row is lost. The block
-  // taken as the marker stays out of the descrambler and spoils lane 0's next data block.
+  // taken as the marker stays out of the descrambler and spoils lane 0's next data block. In
+  // the two-error form lane 0's last data block is lost, which LOST_RECORDS counts as two
+  // records and lane 0's late-rows flag shows.
   task automatic early_marker_on_lead_lane(bit two_errors);
     longint    am_position;
     int        delay [4];
@@ -1665,8 +1755,10 @@
     if (tx[0].fill_before.size() != 0 || tx[0].row_shift != 0 || tx[0].spoiled_blocks != spoiled_before + 1)
       fail($sformatf("bench: %s was not sent as asked (fills left %0d, shift %0d, spoiled %0d)", what,
                      tx[0].fill_before.size(), tx[0].row_shift, tx[0].spoiled_blocks - spoiled_before));
+    if (two_errors)
+      late_rows[0] = 1;
     expect_lane_status(32'h10F, 32'h1FF, {"LANE_STATUS after ", what});
-    increase = '{0, 0, 0, 0, 0};
+    increase = '{0, two_errors ? 2 : 0, 0, 0, 0};
     expect_alignment_counters(counts_before, increase, {"after ", what});
     reg_expect(REG_BAD_HEADERS, bad_headers + (two_errors ? 1 : 0), '1, {"BAD_HEADERS_0 after ", what});
     if (expected_row < last_row + 50)
@@ -1770,6 +1862,7 @@
       fail("REALIGN_COUNT did not count the alignment after three errors on lane 1");
     if (rows_delivered <= delivered_before + 100)
       fail("no stream after the markers that follow three errors on lane 1");
+    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS at the markers after three errors on lane 1");
     pause_stream();
     wait_quiet(600.0);
     check_analysis("three errors on one lane", 0);
@@ -1824,7 +1917,7 @@
     reg_expect(REG_REALIGN_COUNT, realigns, '1, "REALIGN_COUNT after forgiven errors");
     reg_expect(REG_AM_CHECK_FAILS, 0, '1, "AM_CHECK_FAILS after forgiven errors");
     reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after forgiven errors");
-    reg_expect(REG_LANE_STATUS, 32'h10F, 32'hF10F, "LANE_STATUS after errors");
+    expect_lane_status(32'h10F, 32'hF10F, "LANE_STATUS after errors");
     check_analysis("errors", 1);
 
     // counterexample 2 of the alignment model while aligned, and a marker lost on lane 1:
@@ -1846,7 +1939,7 @@
     reg_expect(REG_SKEW_ERRORS, 0, '1, "SKEW_ERRORS after a missing marker");
     reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after a missing marker");
     reg_expect(REG_DESKEW_OVERFLOWS, 0, '1, "DESKEW_OVERFLOWS after a missing marker");
-    reg_expect(REG_LANE_STATUS, 32'h10F, 32'hF10F, "LANE_STATUS after a missing marker");
+    expect_lane_status(32'h10F, 32'hF10F, "LANE_STATUS after a missing marker");
     check_analysis("missing marker", 1);
     damaged_markers(3 * AM_INTERVAL);
   endtask
@@ -1913,7 +2006,7 @@
     reg_expect(REG_SKEW_ERRORS, 0, '1, "SKEW_ERRORS after damaged markers");
     reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after damaged markers");
     reg_expect(REG_DESKEW_OVERFLOWS, 0, '1, "DESKEW_OVERFLOWS after damaged markers");
-    reg_expect(REG_LANE_STATUS, 32'h10F, 32'hF10F, "LANE_STATUS after damaged markers");
+    expect_lane_status(32'h10F, 32'hF10F, "LANE_STATUS after damaged markers");
     for (int lane = 0; lane < 4; lane++)
       reg_expect(REG_BAD_HEADERS + 12'(lane), tx[lane].error_blocks_sent, '1,
                  $sformatf("BAD_HEADERS_%0d after damaged markers", lane));
@@ -2788,7 +2881,7 @@
   endtask
 
   task automatic expect_lane_status(bit [31:0] expected, bit [31:0] mask, string what);
-    reg_expect(REG_LANE_STATUS, expected, mask, what);
+    reg_expect(REG_LANE_STATUS, expected | {12'd0, late_rows, 16'd0}, mask | 32'hF_0000, what);
   endtask
 
   // Test mode with scan_en low: every reset port reaches its domain without the synchronizer delay
@@ -3031,6 +3124,7 @@
     core_reset_cycles = 0;
     core_reset_acted = 0;
     valid_in_reset_seen = 0;
+    late_rows = '0;
     first_beat_cycle = -1;
     expected_row = 0;
     expected_beat = 0;
