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
diff --git a/tb/htg_tb.sv b/tb/htg_tb.sv
index 39127ad..fd71616 100644
--- a/tb/htg_tb.sv
+++ b/tb/htg_tb.sv
@@ -1432,27 +1432,26 @@ module htg_tb;
     early_marker_on_lead_lane(1);
     three_errors_on_one_lane();
 
-    // counterexample 5 of the alignment models
+    // counterexample 5 of the alignment models, and its two-error form
     damaged_fill_before_marker();
+    two_errors_before_marker();
   endtask
 
   // Lane 1 is the latest lane, at 48 blocks. A fill with a bad header right before its
   // marker is dropped as fill and costs nothing. With a damaged payload as well, it is taken
-  // as the marker where one is due and completes the check. The real marker one block later
-  // then opens a window of its own, off the expected address, and the release waits at it
-  // until the lead lane overflows its deskew memory or the window expires. Alignment is lost
-  // until the next markers. This is a known weakness of the RTL: the run checks that it
-  // happens and that the loss is counted.
+  // as the marker where one is due and completes the check. The real marker follows with no
+  // block kept since, so it is not passed on and the lanes keep their phase. The fill never
+  // entered the receiver's descrambler, so lane 1's next data block is spoiled.
   task automatic damaged_fill_before_marker();
     longint    am_position;
-    longint    lost_before;
-    longint    delivered_before;
+    int        row_after;
     int        delay [4];
+    bit [31:0] counts_before [5];
+    string     names [5];
     bit [31:0] realigns_before;
     bit [31:0] drops_before;
     bit [31:0] drops;
     bit [31:0] counted_before;
-    bit [31:0] counted;
     bit [31:0] value;
     bit [31:0] status;
 
@@ -1488,33 +1487,74 @@ module htg_tb;
     tx[1].fill_flip_before[am_position] = 64'h0000_0000_0000_0100;
     while (tx[0].next_position < am_position - 500)
       #(200.0);
-    reg_read(REG_LOST_RECORDS, counted_before);
-    lost_before = lost_rows;
-    loss_allowed = 1;
+    row_after = tx[0].next_row + int'(am_position - tx[0].next_position);
+    names = '{"REALIGN_COUNT", "LOST_RECORDS", "DESKEW_OVERFLOWS", "SKEW_ERRORS", "AM_CHECK_FAILS"};
+    for (int index = 0; index < 5; index++)
+      reg_read(REG_REALIGN_COUNT + 12'(index), counts_before[index]);
     while (tx[1].next_position < am_position + 100)
       #(200.0);
     #(300.0);
-    reg_read(REG_SKEW_ERRORS, drops);
-    reg_read(REG_DESKEW_OVERFLOWS, value);
-    drops = drops + value;
-    reg_read(REG_LANE_STATUS, status);
-    note($sformatf("damaged fill before lane 1's marker: skew errors and overflows +%0d, aligned %b",
-                   drops - drops_before, status[8]));
     if (tx[1].fill_before.size() != 0 || tx[1].fill_flip_before.size() != 0)
       fail("bench: the damaged fill was not sent");
-    if (drops != drops_before + 1 || status[8])
-      fail("a damaged fill before the latest marker did not lose alignment as the RTL is known to");
+    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS after a damaged fill before the latest marker");
+    for (int index = 0; index < 5; index++)
+      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index], '1,
+                 {names[index], " after a damaged fill before the latest marker"});
+    if (expected_row < row_after + 50)
+      fail($sformatf("rows stopped at row %0d after a damaged fill before the latest marker, row %0d follows it",
+                     expected_row, row_after));
 
-    // new markers align the lanes again, and every record lost is counted
-    restart_alignment_markers();
+    // the next markers find every lane in phase
+    void'(markers_in_phase());
     #(1000.0);
-    delivered_before = rows_delivered;
-    #(600.0);
-    loss_allowed = 0;
-    reg_read(REG_LOST_RECORDS, counted);
-    check_counted_loss("damaged fill before the latest marker", lost_rows - lost_before, counted - counted_before, 0);
-    if (rows_delivered <= delivered_before + 100)
-      fail("no stream after the markers that follow a damaged fill");
+    for (int index = 0; index < 5; index++)
+      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index], '1,
+                 {names[index], " at the markers after a damaged fill"});
+  endtask
+
+  // Two errors on lane 1, the latest lane, while aligned. A fill with a bad header and a
+  // damaged payload six rows before the marker is kept as an error block, so the lane gains
+  // a row. Its last data block then has a bad header where the marker is due and is taken
+  // as the marker, and the real marker right after it is not passed on. The check passes,
+  // lane 1's rows from the error block to the marker come one row late, and its last data
+  // block is lost.
+  task automatic two_errors_before_marker();
+    longint    am_position;
+    int        delay [4];
+    int        last_row;
+    bit [31:0] counts_before [5];
+    bit [31:0] bad_headers;
+    string     names [5];
+    names = '{"REALIGN_COUNT", "LOST_RECORDS", "DESKEW_OVERFLOWS", "SKEW_ERRORS", "AM_CHECK_FAILS"};
+    am_position = source.am_anchor[source.am_anchor.size() - 1] + AM_INTERVAL;
+    delay = '{0, 48, 2, 2};
+    set_lane_delays(delay);
+    last_row = tx[0].next_row + int'(am_position - 1 - tx[0].next_position);
+    tx[1].fill_before[am_position - 6] = 2'b11;
+    tx[1].fill_flip_before[am_position - 6] = 64'h0000_0100_0000_0000;
+    tx[1].row_header[last_row] = 2'b00;
+    while (tx[0].next_position < am_position - 500)
+      #(200.0);
+    for (int index = 0; index < 5; index++)
+      reg_read(REG_REALIGN_COUNT + 12'(index), counts_before[index]);
+    reg_read(REG_BAD_HEADERS + 12'd1, bad_headers);
+    while (tx[1].next_position < am_position + 100)
+      #(200.0);
+    #(300.0);
+    if (tx[1].fill_before.size() != 0 || tx[1].row_shift != 0)
+      fail($sformatf("bench: lane 1's fill was not sent or its bad header missed the due marker (shift %0d)",
+                     tx[1].row_shift));
+    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS after two errors before the latest marker");
+    for (int index = 0; index < 5; index++)
+      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index], '1,
+                 {names[index], " after two errors before the latest marker"});
+    reg_expect(REG_BAD_HEADERS + 12'd1, bad_headers + 1, '1, "BAD_HEADERS_1 after two errors before the latest marker");
+    if (expected_row < last_row + 50)
+      fail($sformatf("rows stopped at row %0d after two errors before the latest marker, row %0d is lane 1's last",
+                     expected_row, last_row));
+    pause_stream();
+    wait_quiet(600.0);
+    check_analysis("two errors before the latest marker", 0);
   endtask
 
   // Lanes only ever move later, since a slow lane cannot catch up
@@ -2925,7 +2965,7 @@ module htg_tb;
   function automatic real watchdog_ns();
     case (test_name)
       "align":
-        return 300000.0;
+        return 350000.0;
       "histogram":
         return 90000.0;
       "errors":
