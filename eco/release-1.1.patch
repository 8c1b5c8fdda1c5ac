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
index 9015424..5586b47 100644
--- a/tb/htg_tb.sv
+++ b/tb/htg_tb.sv
@@ -1306,33 +1306,32 @@ module htg_tb;
     align_with_dropped_blocks(52);
     align_with_dropped_blocks(48);
 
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
 
     // the same fill with an exact payload
     am_position = source.am_anchor[source.am_anchor.size() - 1] + AM_INTERVAL;
-    tx[1].fill_before_am[am_position] = 2'b00;
+    tx[1].fill_before[am_position] = 2'b00;
     reg_read(REG_REALIGN_COUNT, realigns_before);
     reg_read(REG_LOST_RECORDS, counted_before);
     reg_read(REG_SKEW_ERRORS, drops_before);
@@ -1345,7 +1344,7 @@ module htg_tb;
     reg_read(REG_DESKEW_OVERFLOWS, value);
     drops = drops + value;
     reg_read(REG_LANE_STATUS, status);
-    if (tx[1].fill_before_am.size() != 0)
+    if (tx[1].fill_before.size() != 0)
       fail("bench: the fill before lane 1's marker was not sent");
     if (drops != drops_before || !status[8])
       fail("a fill with a bad header before the latest marker lost alignment");
@@ -1356,37 +1355,78 @@ module htg_tb;
     delay = '{0, 48, 2, 2};
     set_lane_delays(delay);
     am_position = am_position + AM_INTERVAL;
-    tx[1].fill_before_am[am_position] = 2'b00;
-    tx[1].fill_flip_before_am[am_position] = 64'h0000_0000_0000_0100;
-    while (tx[0].next_position < am_position - 20)
+    tx[1].fill_before[am_position] = 2'b00;
+    tx[1].fill_flip_before[am_position] = 64'h0000_0000_0000_0100;
+    while (tx[0].next_position < am_position - 500)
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
-    if (tx[1].fill_before_am.size() != 0 || tx[1].fill_flip_before_am.size() != 0)
+    if (tx[1].fill_before.size() != 0 || tx[1].fill_flip_before.size() != 0)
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
@@ -1471,7 +1511,7 @@ module htg_tb;
     workload_configuration();
 
     // a fill with a bad header directly before lane 2's first AM
-    tx[2].fill_before_am[0] = 2'b11;
+    tx[2].fill_before[0] = 2'b11;
     start_stream(skew);
 
     // data blocks, one lane a row
@@ -1512,7 +1552,7 @@ module htg_tb;
     // counterexample 2 of the alignment model while aligned, and a marker lost on lane 1:
     // the lane keeps its phase and only its next data block is spoiled
     am_position = 2 * AM_INTERVAL;
-    tx[3].fill_before_am[am_position] = 2'b00;
+    tx[3].fill_before[am_position] = 2'b00;
     tx[1].am_flip[am_position] = 64'h0100_0000_0880_0041;
     resume_stream();
     while (tx[0].next_position < am_position + 300 || tx[1].next_position < am_position + 300
@@ -1520,9 +1560,9 @@ module htg_tb;
       #(1000.0);
     pause_stream();
     wait_quiet(800.0);
-    if (tx[1].spoiled_blocks != 1 || tx[3].fill_before_am.size() != 0 || tx[2].fill_before_am.size() != 0)
+    if (tx[1].spoiled_blocks != 1 || tx[3].fill_before.size() != 0 || tx[2].fill_before.size() != 0)
       fail($sformatf("bench: lane 1 spoiled %0d data blocks, fills left before AMs %0d %0d", tx[1].spoiled_blocks,
-                     tx[2].fill_before_am.size(), tx[3].fill_before_am.size()));
+                     tx[2].fill_before.size(), tx[3].fill_before.size()));
     reg_expect(REG_AM_CHECK_FAILS, 1, '1, "AM_CHECK_FAILS after a missing marker");
     reg_expect(REG_REALIGN_COUNT, realigns, '1, "REALIGN_COUNT after a missing marker");
     reg_expect(REG_SKEW_ERRORS, 0, '1, "SKEW_ERRORS after a missing marker");
@@ -2634,7 +2674,7 @@ module htg_tb;
   function automatic real watchdog_ns();
     case (test_name)
       "align":
-        return 150000.0;
+        return 200000.0;
       "histogram":
         return 90000.0;
       "errors":
diff --git a/tb/htg_tb_lane_tx.sv b/tb/htg_tb_lane_tx.sv
index a4adc6d..4c08f66 100644
--- a/tb/htg_tb_lane_tx.sv
+++ b/tb/htg_tb_lane_tx.sv
@@ -28,8 +28,8 @@ package htg_tb_lane_tx_pkg;
     int            bad_headers_sent;
     int            error_blocks_sent;
     bit            garbage;
-    bit [1:0]      fill_before_am [longint];
-    bit [63:0]     fill_flip_before_am [longint];
+    bit [1:0]      fill_before [longint];
+    bit [63:0]     fill_flip_before [longint];
     int            junk_after_am;
     int            junk_left;
     int            junk_sent;
@@ -41,9 +41,10 @@ package htg_tb_lane_tx_pkg;
     bit [63:0]     spoiled_payload;
     int            spoiled_blocks;
 
-    // what went out last
+    // what went out last; an error block kept in place of a fill puts this lane's later rows one row late
     block_kind_t   last_kind;
     int            kept_since_am;
+    int            row_shift;
 
     // forced bad headers, and block lock as the receiver should follow it
     real           bad_before;
@@ -73,6 +74,7 @@ package htg_tb_lane_tx_pkg;
       spoiled = 0;
       spoiled_blocks = 0;
       kept_since_am = 0;
+      row_shift = 0;
       last_kind = BLOCK_FILL;
       bad_before = 0.0;
       lock_locked = 0;
@@ -144,6 +146,13 @@ package htg_tb_lane_tx_pkg;
         spoil_history = {spoil_history[56:0], payload[index]};
     endfunction
 
+    // A block that the receiver takes as the marker where one is due never enters its
+    // descrambler, although it was scrambled here
+    function void taken_as_marker(bit [57:0] history_before);
+      spoil_pending = 1;
+      spoil_history = history_before;
+    endfunction
+
     function bit [1:0] bad_header();
       bad_headers_sent++;
       return ($urandom_range(1, 0) == 1) ? 2'b11 : 2'b00;
@@ -198,6 +207,9 @@ package htg_tb_lane_tx_pkg;
       bit [63:0] payload;
       bit [1:0]  header;
       bit [255:0] row;
+      bit [65:0] block;
+      bit [57:0] saved_history;
+      bit        marker_taken;
       if (now < start_time)
         return fill_block();
       due = source.positions_due(now - start_time);
@@ -217,22 +229,36 @@ package htg_tb_lane_tx_pkg;
         return {scramble(payload), 2'b10};
       end
 
-      // alignment marker, with a fill ahead of it where one is asked for
-      if (source.is_am(next_position)) begin
-        if (fill_before_am.exists(next_position)) begin
-          header = fill_before_am[next_position];
-          fill_before_am.delete(next_position);
-          add_delay(1);
-          last_kind = BLOCK_FILL;
-
-          // a damaged payload is no longer dropped as fill
-          payload = FILL_PAYLOAD;
-          if (fill_flip_before_am.exists(next_position)) begin
-            payload = payload ^ fill_flip_before_am[next_position];
-            fill_flip_before_am.delete(next_position);
+      // a fill ahead of a block where one is asked for; with a bad header and a damaged
+      // payload it is taken as the marker where one is due, and kept as an error block elsewhere
+      if (fill_before.exists(next_position)) begin
+        header = fill_before[next_position];
+        fill_before.delete(next_position);
+        add_delay(1);
+        last_kind = BLOCK_FILL;
+        payload = FILL_PAYLOAD;
+        if (fill_flip_before.exists(next_position)) begin
+          payload = payload ^ fill_flip_before[next_position];
+          fill_flip_before.delete(next_position);
+        end
+        saved_history = history;
+        block = {scramble(payload), header};
+        if (header != 2'b01 && header != 2'b10 && payload != FILL_PAYLOAD) begin
+          bad_headers_sent++;
+          if (kept_since_am == AM_INTERVAL - 1) begin
+            taken_as_marker(saved_history);
+          end else begin
+            error_blocks_sent++;
+            kept_since_am++;
+            source.received_payload[4 * longint'(next_row + row_shift) + lane] = 64'd0;
+            row_shift++;
           end
-          return {scramble(payload), header};
         end
+        return block;
+      end
+
+      // alignment marker
+      if (source.is_am(next_position)) begin
         header = 2'b10;
         payload = AM_PATTERN;
         if (am_header.exists(next_position)) begin
@@ -251,25 +277,37 @@ package htg_tb_lane_tx_pkg;
         return {payload, header};
       end
 
-      // data block
+      // data block; a bad header where the marker is due makes it the marker, and the block is lost
       row = source.row(next_row);
       payload = row[64 * lane +: 64];
       header = 2'b01;
+      marker_taken = 0;
       if (row_header.exists(next_row)) begin
         header = row_header[next_row];
         bad_headers_sent++;
-        error_blocks_sent++;
-        source.error_mask[next_row][2 * lane] = 1;
-        source.error_mask[next_row][2 * lane + 1] = 1;
+        if (kept_since_am == AM_INTERVAL - 1) begin
+          marker_taken = 1;
+        end else begin
+          error_blocks_sent++;
+          source.error_mask[next_row][2 * lane] = 1;
+          source.error_mask[next_row][2 * lane + 1] = 1;
+        end
       end
       last_kind = BLOCK_DATA;
       kept_since_am++;
       next_position++;
       next_row++;
+      saved_history = history;
       payload = scramble(payload);
-      if (spoiled) begin
+      if (marker_taken) begin
+        taken_as_marker(saved_history);
+        if (row_shift > 0)
+          row_shift--;
+      end else if (spoiled) begin
         spoiled_blocks++;
-        source.received_payload[4 * longint'(next_row - 1) + lane] = spoiled_payload;
+        source.received_payload[4 * longint'(next_row - 1 + row_shift) + lane] = spoiled_payload;
+      end else if (row_shift > 0) begin
+        source.received_payload[4 * longint'(next_row - 1 + row_shift) + lane] = row[64 * lane +: 64];
       end
       return {payload, header};
     endfunction
