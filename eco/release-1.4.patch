diff -ruN a/model/htg_ref_analysis.sv b/model/htg_ref_analysis.sv
--- a/model/htg_ref_analysis.sv	2026-12-27 22:25:35.882342335 +0000
+++ b/model/htg_ref_analysis.sv	2026-12-28 00:47:48.586669049 +0000
@@ -94,8 +94,11 @@
           foreach (histogram[index])
             histogram[index].hit(slot, metric, value);
       end
-      if (!first)
+      if (!first) begin
         set_timestamp(timestamp + 1);
+        foreach (matcher[slot])
+          matcher[slot].end_row();
+      end
     endfunction
 
     function bit trigger_bit(int index);
diff -ruN a/model/htg_ref_matcher.sv b/model/htg_ref_matcher.sv
--- a/model/htg_ref_matcher.sv	2026-12-27 22:25:35.882472239 +0000
+++ b/model/htg_ref_matcher.sv	2026-12-28 00:47:48.586751152 +0000
@@ -8,6 +8,7 @@
     bit          open [256];
     bit [31:0]   start_time [256];
     bit [1:0]    age [256];
+    bit          restarted_due [256];
     int unsigned orphans;
     int unsigned restarts;
     int unsigned stale;
@@ -22,6 +23,7 @@
         open[tag] = 0;
         start_time[tag] = 0;
         age[tag] = 0;
+        restarted_due[tag] = 0;
       end
       clear_counters();
     endfunction
@@ -59,6 +61,11 @@
         2'd2: begin
           if (open[tag])
             restarts = add_saturating(restarts, 1);
+
+          // A start that replaces one due to close at this row's step still counts that one as stale.
+          if (open[tag] && age[tag] == 2)
+            restarted_due[tag] = 1;
+
           open[tag] = 1;
           start_time[tag] = timestamp;
           age[tag] = 0;
@@ -81,6 +88,8 @@
     // Called on each change of timestamp bit 30
     function void age_tags();
       foreach (open[tag]) begin
+        if (restarted_due[tag])
+          stale = add_saturating(stale, 1);
         if (open[tag]) begin
           age[tag] = age[tag] + 1;
           if (age[tag] == 3) begin
@@ -93,8 +102,16 @@
 
     function void close_all();
       closed_on_resync = add_saturating(closed_on_resync, open_count());
-      foreach (open[tag])
+      foreach (open[tag]) begin
         open[tag] = 0;
+        restarted_due[tag] = 0;
+      end
+    endfunction
+
+    // Called once a row's records and its aging step are done
+    function void end_row();
+      foreach (restarted_due[tag])
+        restarted_due[tag] = 0;
     endfunction
 
   endclass
diff -ruN a/rtl/htg_analysis.sv b/rtl/htg_analysis.sv
--- a/rtl/htg_analysis.sv	2026-12-27 22:25:35.882727583 +0000
+++ b/rtl/htg_analysis.sv	2026-12-27 22:25:42.170822508 +0000
@@ -82,6 +82,7 @@
       .clk                (core_clk),
       .reset_n            (core_reset_n),
       .record_valid       (beat_valid_q),
+      .record_first       (beat_first_q),
       .record_resync      (beat_resync_q),
       .record             (beat_data_q[RECORD_BITS*slot +: RECORD_BITS]),
       .timestamp          (timestamp),
diff -ruN a/rtl/htg_lane_receive.sv b/rtl/htg_lane_receive.sv
--- a/rtl/htg_lane_receive.sv	2026-12-27 22:25:35.882976314 +0000
+++ b/rtl/htg_lane_receive.sv	2026-12-27 22:25:46.762148966 +0000
@@ -22,12 +22,22 @@
   localparam logic [13:0] MARKER_DUE = 14'd16383;
 
   // pin register
+  // The pins and the header stage hold no reset, so a flag follows each block from the pins.
+  // Only blocks sampled after the lane's reset has ended reach the lock as good headers.
   logic [65:0] pin_q;
+  logic        pin_sampled_q;
 
   always_ff @(posedge rx_clk) begin
     pin_q <= rx_data;
   end
 
+  always_ff @(posedge rx_clk) begin
+    if (!rx_reset_n)
+      pin_sampled_q <= 1'b0;
+    else
+      pin_sampled_q <= 1'b1;
+  end
+
   // header check and marker distance
   logic [63:0] marker_difference;
   logic [7:0][3:0] byte_distance;
@@ -50,7 +60,7 @@
 
   always_ff @(posedge rx_clk) begin
     payload_q <= pin_q[65:2];
-    header_good_q <= pin_q[0] ^ pin_q[1];
+    header_good_q <= pin_sampled_q && (pin_q[0] ^ pin_q[1]);
     control_q <= (pin_q[1:0] == 2'b10);
     marker_exact_q <= (pin_q[1:0] == 2'b10) && (marker_difference == '0);
     byte_distance_q <= byte_distance;
diff -ruN a/rtl/htg_match_popcount.sv b/rtl/htg_match_popcount.sv
--- a/rtl/htg_match_popcount.sv	2026-12-27 22:25:35.883350863 +0000
+++ b/rtl/htg_match_popcount.sv	2026-12-27 22:39:43.433536901 +0000
@@ -1,4 +1,4 @@
-// Count of tags closed at once by a resync or an age step, in three register stages
+// Count of tags closed at once by a resync or an age step, and one more tag named apart, in three register stages
 module htg_match_popcount (
   input  logic         clk,
   input  logic         reset_n,
@@ -6,6 +6,7 @@
   input  logic         count_valid,
   input  logic         count_resync,
   input  logic [255:0] closed,
+  input  logic         closed_extra,
 
   output logic         result_valid,
   output logic         result_resync,
@@ -15,9 +16,11 @@
   // sixteen groups of sixteen tags
   logic             group_valid_q;
   logic             group_resync_q;
+  logic             group_extra_q;
   logic [15:0][4:0] group_count_q;
   logic             quarter_valid_q;
   logic             quarter_resync_q;
+  logic             quarter_extra_q;
   logic [3:0][6:0]  quarter_count_q;
 
   always_ff @(posedge clk) begin
@@ -44,6 +47,7 @@
 
   always_ff @(posedge clk) begin
     group_resync_q <= count_resync;
+    group_extra_q <= closed_extra;
     group_count_q <= group_count;
   end
 
@@ -60,13 +64,15 @@
 
   always_ff @(posedge clk) begin
     quarter_resync_q <= group_resync_q;
+    quarter_extra_q <= group_extra_q;
     quarter_count_q <= quarter_count;
   end
 
   // sum of the quarters
   always_ff @(posedge clk) begin
     result_resync <= quarter_resync_q;
-    result <= 9'(quarter_count_q[0]) + 9'(quarter_count_q[1]) + 9'(quarter_count_q[2]) + 9'(quarter_count_q[3]);
+    result <= 9'(quarter_count_q[0]) + 9'(quarter_count_q[1]) + 9'(quarter_count_q[2]) + 9'(quarter_count_q[3])
+            + 9'(quarter_extra_q);
   end
 
 endmodule
diff -ruN a/rtl/htg_matcher.sv b/rtl/htg_matcher.sv
--- a/rtl/htg_matcher.sv	2026-12-27 22:25:35.883407829 +0000
+++ b/rtl/htg_matcher.sv	2026-12-27 22:39:43.411508063 +0000
@@ -8,6 +8,7 @@
   input  logic        reset_n,
 
   input  logic        record_valid,
+  input  logic        record_first,
   input  logic        record_resync,
   input  logic [31:0] record,
   input  logic [31:0] timestamp,
@@ -87,6 +88,26 @@
     end
   end
 
+  // A start in beat 0 rewrites the tag's epoch one cycle before the step of its row, which the
+  // second beat brings, so the stale close of the start it replaces is carried to that beat.
+  // The restarted tag is not due at the step, so the count takes it as one more.
+  logic restart_due;
+  logic restart_stale_q;
+  logic restart_closed;
+
+  assign restart_due = is_start && record_first && tag_open && !age_step
+                    && (start_epoch_q[tag] == stale_epoch_q);
+  assign restart_closed = restart_stale_q && record_valid && age_step && !resync;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      restart_stale_q <= 1'b0;
+    else if (restart_due)
+      restart_stale_q <= 1'b1;
+    else if (record_valid || age_step)
+      restart_stale_q <= 1'b0;
+  end
+
   // tag table: one access a cycle
   logic [31:0] start_time;
 
@@ -148,6 +169,7 @@
     .count_valid   (resync || age_step),
     .count_resync  (resync),
     .closed        (resync ? open_q : due),
+    .closed_extra  (restart_closed),
     .result_valid  (closed_valid),
     .result_resync (closed_resync),
     .result        (closed_count)
diff -ruN a/rtl/htg_trigger.sv b/rtl/htg_trigger.sv
--- a/rtl/htg_trigger.sv	2026-12-27 22:25:35.884182781 +0000
+++ b/rtl/htg_trigger.sv	2026-12-28 00:47:41.053447495 +0000
@@ -163,10 +163,12 @@
         result_q <= (bin_low <= bin_high) && (range_over_q || (range_sum_q > trigger_threshold[index]));
     end
 
+    // The configuration word and its write pulse arrive together, one cycle after update_q
+    // was decided on the old word, so a write in the update cycle holds the pin as well.
     always_ff @(posedge clk) begin
       if (!reset_n || !active)
         trigger[index] <= 1'b0;
-      else if (update_q)
+      else if (update_q && !config_write[index])
         trigger[index] <= result_q;
     end
   end
diff -ruN a/tb/htg_tb.sv b/tb/htg_tb.sv
--- a/tb/htg_tb.sv	2026-12-27 22:25:35.884423085 +0000
+++ b/tb/htg_tb.sv	2026-12-28 00:47:48.586017129 +0000
@@ -195,6 +195,32 @@
   longint           window_beats;
   longint           window_cycles;
 
+  // trigger pins as the bench samples them at each core_clk edge
+  bit               trigger_watch;
+  bit [7:0]         trigger_sampled;
+  longint           trigger_change_cycle [$];
+  real              trigger_change_time [$];
+  bit [7:0]         trigger_change_value [$];
+  real              ring_edge;
+
+  // Visit updates of an idle histogram fall every 140 cycles from update_cycle. A TRIG_CONFIG
+  // write whose header leaves the host delta ns after an update's edge takes effect in the
+  // cycle that ends at that update when delta lies in [phase, phase + T), and phase lies
+  // between phase_low and phase_high.
+  bit               grid_known;
+  longint           update_cycle;
+  real              update_time;
+  real              phase_low;
+  real              phase_high;
+  int               phase_writes;
+
+  // placed TRIG_CONFIG writes, judged at the end against the phase from every off write
+  bit               config_chained [$];
+  int               config_offset [$];
+  real              config_sent [$];
+  longint           config_target [$];
+  longint           config_first [$];
+
   // clocks
   initial begin : core_clock_generator
     real edge_time;
@@ -483,6 +509,18 @@
     record_ready <= (ready_pattern == null) ? 1'b1 : ready_pattern.next(core_cycle + 1);
   end
 
+  always @(posedge ring_clk)
+    ring_edge = $realtime;
+
+  always @(posedge core_clk) begin
+    if (trigger_watch && trigger !== trigger_sampled) begin
+      trigger_change_cycle.push_back(core_cycle);
+      trigger_change_time.push_back($realtime);
+      trigger_change_value.push_back(trigger);
+    end
+    trigger_sampled = trigger;
+  end
+
   // register access
   task automatic reg_read(bit [11:0] address, output bit [31:0] data);
     bit [3:0] opcode;
@@ -2483,10 +2521,10 @@
     return row;
   endfunction
 
-  function automatic bit [255:0] tag_row(int slot, bit [1:0] kind, bit [7:0] tag);
+  function automatic bit [255:0] tag_row(int record, bit [1:0] kind, bit [7:0] tag);
     bit [255:0] row;
     row = idle_row();
-    row[32 * slot +: 32] = htg_tb_source::make_record(kind, 6'd5, {16'd0, tag});
+    row[32 * record +: 32] = htg_tb_source::make_record(kind, 6'd5, {16'd0, tag});
     return row;
   endfunction
 
@@ -3042,6 +3080,652 @@
     check_analysis("lock", 1);
   endtask
 
+  // Trigger configuration against visit updates
+
+  localparam real PHASE_MARGIN = 0.002;
+
+  function automatic bit [31:0] trigger_word(int histogram_index, int condition, int low, int high);
+    return {8'd0, 8'(high), 8'(low), 4'd0, 2'(histogram_index), 2'(condition)};
+  endfunction
+
+  // Pins as the bench sampled them in a cycle
+  function automatic bit [7:0] pins_at(longint cycle);
+    for (int entry = trigger_change_cycle.size() - 1; entry >= 0; entry--)
+      if (trigger_change_cycle[entry] <= cycle)
+        return trigger_change_value[entry];
+    return 8'd0;
+  endfunction
+
+  task automatic watch_triggers();
+    @(posedge core_clk);
+    #(0.01);
+    trigger_change_cycle.push_back(core_cycle);
+    trigger_change_time.push_back($realtime);
+    trigger_change_value.push_back(trigger);
+    trigger_sampled = trigger;
+    trigger_watch = 1;
+  endtask
+
+  // Waits for trigger bit index to read value, and gives the cycle and edge at which the bench first saw it
+  task automatic wait_trigger(int index, bit value, int limit, string what, output longint cycle, output real seen);
+    int waited;
+    waited = 0;
+    while (trigger_sampled[index] !== value && waited < limit) begin
+      @(posedge core_clk);
+      #(0.01);
+      waited++;
+    end
+    cycle = -1;
+    seen = 0.0;
+    if (trigger_sampled[index] !== value) begin
+      fail($sformatf("%s: trigger %0d did not read %0d within %0d cycles", what, index, value, limit));
+      return;
+    end
+    for (int entry = trigger_change_cycle.size() - 1; entry >= 0 && cycle < 0; entry--)
+      if (trigger_change_value[entry][index] == value
+          && (entry == 0 || trigger_change_value[entry - 1][index] != value)) begin
+        cycle = trigger_change_cycle[entry];
+        seen = trigger_change_time[entry];
+      end
+  endtask
+
+  task automatic wait_cycle(longint cycle);
+    while (core_cycle <= cycle) begin
+      @(posedge core_clk);
+      #(0.01);
+    end
+  endtask
+
+  // Visit updates of an idle histogram are 140 cycles apart
+  function automatic void note_update(longint cycle, real seen);
+    longint visit;
+    real    expected;
+    visit = longint'(IDLE_VISIT);
+    if (grid_known) begin
+      expected = update_time + (cycle - update_cycle) * core_period;
+      if ((cycle - update_cycle) % visit != 0)
+        fail($sformatf("idle histogram: trigger update at cycle %0d, %0d cycles after the one at cycle %0d, not a whole number of idle visits of 140 cycles",
+                       cycle, cycle - update_cycle, update_cycle));
+      else if (seen - expected > 0.002 || expected - seen > 0.002)
+        fail($sformatf("bench: core_clk edge at %0.3f ns, expected at %0.3f ns", seen, expected));
+    end
+    update_cycle = cycle;
+    update_time = seen;
+    grid_known = 1;
+  endfunction
+
+  function automatic real update_edge(longint cycle);
+    return update_time + (cycle - update_cycle) * core_period;
+  endfunction
+
+  // An off write clears a set pin at the end of the cycle in which it takes effect, which bounds
+  // the phase for every write of the same path
+  function automatic void note_landing(real sent, longint cleared);
+    longint offset;
+    real    delta;
+    offset = cleared - update_cycle;
+    delta = sent - update_time;
+    if (delta - (offset + 1) * core_period - PHASE_MARGIN > phase_low)
+      phase_low = delta - (offset + 1) * core_period - PHASE_MARGIN;
+    if (delta - offset * core_period + PHASE_MARGIN < phase_high)
+      phase_high = delta - offset * core_period + PHASE_MARGIN;
+    phase_writes++;
+    if (phase_low > phase_high)
+      fail($sformatf("TRIG_CONFIG writes sent at one phase of core_clk took effect in different cycles (last one sent at %0.3f ns, pin cleared at cycle %0d)",
+                     sent, cleared));
+  endfunction
+
+  // Cycles, counted from the one that ends at the update seen at cycle, in which a write sent at sent can take effect
+  function automatic void landing_range(real sent, longint cycle, output longint earliest, output longint latest);
+    real delta;
+    delta = sent - update_edge(cycle);
+    earliest = longint'($floor((delta - phase_high) / core_period));
+    latest = longint'($floor((delta - phase_low) / core_period));
+  endfunction
+
+  // The first visit update of the grid through grid_cycle, lead cycles or more ahead of not_before, for
+  // which a ring edge sends a write that takes effect offset cycles after the cycle that ends at that
+  // update. While the off writes seen so far leave the phase open, as when the ring and core clocks hold a
+  // near constant phase, the write goes in the middle of the open range, and the off writes around it
+  // decide where it took effect.
+  task automatic find_send_edge(longint grid_cycle, int offset, int lead, real not_before, output bit found,
+                                output longint target, output real send_edge);
+    longint cycle;
+    real    earliest;
+    real    latest;
+    real    middle;
+    found = 0;
+    cycle = grid_cycle;
+    while (update_edge(cycle) < not_before)
+      cycle = cycle + longint'(IDLE_VISIT);
+    for (int visit = 0; visit < 48; visit++) begin
+      earliest = update_edge(cycle) + phase_high + offset * core_period + PHASE_MARGIN;
+      latest = update_edge(cycle) + phase_low + (offset + 1) * core_period - PHASE_MARGIN;
+      if (latest - earliest < core_period / 4.0) begin
+        middle = (earliest + latest) / 2.0;
+        earliest = middle - core_period / 8.0;
+        latest = middle + core_period / 8.0;
+      end
+      send_edge = ring_edge + RING_PERIOD * $ceil((earliest - ring_edge) / RING_PERIOD);
+      target = cycle;
+      if (send_edge < latest && send_edge - RING_PERIOD - lead * core_period > not_before + 0.5) begin
+        found = 1;
+        return;
+      end
+      cycle = cycle + longint'(IDLE_VISIT);
+    end
+  endtask
+
+  // One bin of 1,000 counts in a disabled histogram, whose idle visits take 140 cycles
+  task automatic prepare_trigger_histogram(int index, int histogram_index);
+    reg_write(hist_address(histogram_index, HIST_PRESET_SELECT), {22'd0, 2'd2, 8'd50});
+    reg_write(hist_address(histogram_index, HIST_PRESET_VALUE), 32'd1000);
+    reg_write(hist_address(histogram_index, HIST_COMMAND), 32'd2);
+    model.histogram[histogram_index].preset(2, 50, 32'd1000);
+    reg_write(REG_TRIG_THRESHOLD + 12'(2 * index), 32'd0);
+    model.trigger_threshold[index] = 32'd0;
+  endtask
+
+  // When the visit is close to a multiple of a fraction of the ring period, the ring edges reach only a
+  // few phases against the updates, and nothing sent from the ring moves them, except that a preset
+  // holds the scan for a cycle. Presets of an empty bin with 0, each landing while the scan reads,
+  // move the updates on by a cycle each until a ring edge reaches the cycle.
+  task automatic place_config_write(int index, int histogram_index, int offset, int lead, output bit placed,
+                                    output longint target, output real send_edge);
+    longint slips;
+    longint grid;
+    longint planned;
+    real    visit_ns;
+    real    sent;
+    bit     found;
+    visit_ns = IDLE_VISIT * core_period;
+    for (int round = 0; round < 4; round++) begin
+      find_send_edge(update_cycle, offset, lead, $realtime, placed, target, send_edge);
+      if (placed)
+        return;
+      slips = 0;
+      found = 0;
+      while (slips < longint'(IDLE_VISIT) - 1 && !found) begin
+        slips++;
+        find_send_edge(update_cycle + slips, offset, lead, $realtime + (slips + 4) * visit_ns, found, target,
+                       send_edge);
+      end
+      note($sformatf("trigger_config: no ring edge reaches offset %0d in 48 visits, %0d presets move the updates on",
+                     offset, slips));
+      reg_write(hist_address(histogram_index, HIST_PRESET_SELECT), {22'd0, 2'd3, 8'd100});
+      reg_write(hist_address(histogram_index, HIST_PRESET_VALUE), 32'd0);
+      grid = update_cycle;
+      planned = update_cycle + slips;
+      for (longint slip = 0; slip < slips; slip++) begin
+        while (update_edge(grid) + (phase_low + phase_high) / 2.0 + 50 * core_period < $realtime + 2 * RING_PERIOD)
+          grid = grid + longint'(IDLE_VISIT);
+        reg_write_at(hist_address(histogram_index, HIST_COMMAND), 32'd2,
+                     update_edge(grid) + (phase_low + phase_high) / 2.0 + 50 * core_period, sent);
+        model.histogram[histogram_index].preset(3, 100, 32'd0);
+        grid = grid + longint'(IDLE_VISIT) + 1;
+      end
+      grid_known = 0;
+      measure_config_phase(index, histogram_index);
+      if (debug)
+        note($sformatf("trigger_config: updates %0d cycles from the planned ones",
+                       (update_cycle - planned) % longint'(IDLE_VISIT)));
+    end
+    placed = 0;
+    fail("bench: no ring edge sends a TRIG_CONFIG write into the cycle before a trigger update");
+  endtask
+
+  // A register write whose header the host drives at the first ring edge at or after send_time
+  task automatic reg_write_at(bit [11:0] address, bit [31:0] data, real send_time, output real sent);
+    bit [3:0] opcode;
+    @(posedge ring_clk);
+    while ($realtime + RING_PERIOD < send_time)
+      @(posedge ring_clk);
+    sent = $realtime + RING_PERIOD;
+    #(0.1);
+    ring.write(address, data, opcode);
+    if (opcode != OP_WRITE_REPLY)
+      fail($sformatf("write of %h gave opcode %0d", address, opcode));
+  endtask
+
+  task automatic trigger_write_at(int index, bit [31:0] word, real send_time, output real sent);
+    model.trigger_config[index] = word;
+    reg_write_at(REG_TRIG_CONFIG + 12'(2 * index), word, send_time, sent);
+  endtask
+
+  // Of the ring edges in the next 130 ns, the one whose phase falls nearest the middle of the open
+  // range, so that an off write sent there halves it
+  function automatic real probe_edge();
+    real width;
+    real phase;
+    real score;
+    real best;
+    real best_score;
+    width = phase_high - phase_low;
+    best = ring_edge + 2 * RING_PERIOD;
+    best_score = core_period;
+    for (int step = 2; step < 18 && width < core_period; step++) begin
+      phase = ring_edge + step * RING_PERIOD - update_time - phase_low;
+      phase = phase - core_period * $floor(phase / core_period);
+      score = (phase > width / 2.0) ? phase - width / 2.0 : width / 2.0 - phase;
+      if (phase < width && score < best_score) begin
+        best = ring_edge + step * RING_PERIOD;
+        best_score = score;
+      end
+    end
+    return best;
+  endfunction
+
+  // Off from a set pin, which also measures the phase
+  task automatic clear_trigger(int index, int histogram_index, real send_time);
+    bit     was_set;
+    real    sent;
+    real    seen;
+    longint cycle;
+    was_set = trigger_sampled[index];
+    trigger_write_at(index, trigger_word(histogram_index, 3, 0, 255), send_time, sent);
+    wait_trigger(index, 0, int'(IDLE_VISIT), "trigger written off", cycle, seen);
+    if (was_set && cycle >= 0)
+      note_landing(sent, cycle);
+  endtask
+
+  task automatic measure_config_phase(int index, int histogram_index);
+    real    sent;
+    real    seen;
+    longint cycle;
+    trigger_write_at(index, trigger_word(histogram_index, 2, 0, 255), 0.0, sent);
+    wait_trigger(index, 1, 3 * int'(IDLE_VISIT), "range over the preset bin", cycle, seen);
+    if (cycle < 0)
+      return;
+    note_update(cycle, seen);
+    #(1.0);
+    clear_trigger(index, histogram_index, probe_edge() - 0.004);
+  endtask
+
+  task automatic record_config_write(bit chained, int offset, real sent, real send_edge, longint target,
+                                     longint first_cycle);
+    if (sent > send_edge + 0.002 || sent < send_edge - 0.002)
+      fail($sformatf("bench: TRIG_CONFIG write sent at %0.3f ns, planned for %0.3f ns", sent, send_edge));
+    config_chained.push_back(chained);
+    config_offset.push_back(offset);
+    config_sent.push_back(sent);
+    config_target.push_back(target);
+    config_first.push_back(first_cycle);
+  endtask
+
+  // A condition 2 range with bin_lo above bin_hi gives 0 at every visit, and its write is one of the
+  // others: a set pin keeps its value past the write's reply, which comes well inside the visit that
+  // follows the pin's update, and reads 0 two visits on
+  task automatic empty_range_write(int index, int histogram_index);
+    real    sent;
+    real    seen;
+    longint cycle;
+    longint replied;
+    trigger_write_at(index, trigger_word(histogram_index, 2, 0, 255), 0.0, sent);
+    wait_trigger(index, 1, 3 * int'(IDLE_VISIT), "range over the preset bin", cycle, seen);
+    if (cycle < 0)
+      return;
+    trigger_write_at(index, trigger_word(histogram_index, 2, 200, 100), 0.0, sent);
+    replied = core_cycle;
+    if (replied - cycle >= longint'(IDLE_VISIT) - 2)
+      fail($sformatf("bench: the empty range's reply came %0d cycles after the trigger update", replied - cycle));
+    repeat (2) @(posedge core_clk);
+    #(0.01);
+    if (trigger_sampled[index] !== 1'b1)
+      fail($sformatf("TRIG_CONFIG_%0d write of condition 2 with bin_lo 200 above bin_hi 100: trigger %0d reads 0 %0d cycles after the trigger update; the bit keeps its value until the end of the first whole visit that starts after the write",
+                     index, index, core_cycle - cycle));
+    wait_cycle(cycle + 2 * longint'(IDLE_VISIT) + 20);
+    if (trigger_sampled[index] !== 1'b0)
+      fail($sformatf("TRIG_CONFIG_%0d with bin_lo above bin_hi: trigger %0d reads 1 two visits after the write", index, index));
+    wait_cycle(core_cycle + longint'(IDLE_VISIT));
+    if (trigger_sampled[index] !== 1'b0)
+      fail($sformatf("TRIG_CONFIG_%0d with bin_lo above bin_hi: trigger %0d reads 1 three visits after the write", index, index));
+    clear_trigger(index, histogram_index, 0.0);
+  endtask
+
+  // From range 0 to 255 to bin 50, both true, around the update at which the first write would first show
+  task automatic config_chain(int index, int histogram_index, int offset);
+    longint target;
+    longint first_cycle;
+    longint earliest;
+    longint latest;
+    real    send_edge;
+    real    sent;
+    real    first_sent;
+    bit     placed;
+    place_config_write(index, histogram_index, offset, 2 * int'(IDLE_VISIT), placed, target, send_edge);
+    if (!placed)
+      return;
+    first_cycle = core_cycle;
+    trigger_write_at(index, trigger_word(histogram_index, 2, 0, 255),
+                     update_edge(target - 2 * longint'(IDLE_VISIT)) + (phase_low + phase_high) / 2.0 + 40 * core_period,
+                     first_sent);
+    landing_range(first_sent, target - 2 * longint'(IDLE_VISIT), earliest, latest);
+    if (earliest < 20 || latest > longint'(IDLE_VISIT) - 20)
+      fail($sformatf("bench: first TRIG_CONFIG write took effect %0d to %0d cycles after a trigger update", earliest,
+                     latest));
+    if ($realtime > send_edge - RING_PERIOD - 0.2)
+      fail("bench: the first TRIG_CONFIG write's reply came after the second had to leave");
+    trigger_write_at(index, trigger_word(histogram_index, 2, 50, 50), send_edge - 0.004, sent);
+    record_config_write(1, offset, sent, send_edge, target, first_cycle);
+    wait_cycle(target + 2 * longint'(IDLE_VISIT) + 20);
+    foreach (trigger_change_cycle[entry])
+      if (trigger_change_cycle[entry] > first_cycle && trigger_change_value[entry][index])
+        note_update(trigger_change_cycle[entry], trigger_change_time[entry]);
+  endtask
+
+  // From off (condition 3 over range 0 to 255, whose sum is over threshold 0) to empty bin 200
+  task automatic config_turn_on(int index, int histogram_index, int offset);
+    longint target;
+    longint first_cycle;
+    real    send_edge;
+    real    sent;
+    bit     placed;
+    clear_trigger(index, histogram_index, 0.0);
+    place_config_write(index, histogram_index, offset, 0, placed, target, send_edge);
+    if (!placed)
+      return;
+    first_cycle = core_cycle;
+    trigger_write_at(index, trigger_word(histogram_index, 2, 200, 200), send_edge - 0.004, sent);
+    record_config_write(0, offset, sent, send_edge, target, first_cycle);
+    wait_cycle(target + 2 * longint'(IDLE_VISIT) + 20);
+  endtask
+
+  function automatic string placement(int index, longint earliest, longint latest, longint target);
+    string cycle;
+    if (earliest != latest)
+      cycle = $sformatf("%0d to %0d cycles from the one that ends at", earliest, latest);
+    else if (earliest == 0)
+      cycle = "in the cycle that ends at";
+    else if (earliest > 0)
+      cycle = $sformatf("%0d cycle(s) after the one that ends at", earliest);
+    else
+      cycle = $sformatf("%0d cycle(s) before the one that ends at", -earliest);
+    return $sformatf("TRIG_CONFIG_%0d write taking effect %s the trigger update at cycle %0d", index, cycle, target);
+  endfunction
+
+  // Bit of the chained trigger in a cycle, for a second write that takes effect offset cycles after the
+  // cycle that ends at the update at target. From offset 1 on, the first write's first whole visit ends
+  // at that update, before the second write, so the pin takes its 1 there. A second write taken earlier
+  // holds the pin at 0 until the end of its own first whole visit. Within two cycles of the update the
+  // interface leaves open whether the next visit starts before or after the write, so that visit may
+  // end one or two visits after the update.
+  function automatic bit chain_bit(longint offset, longint cycle, longint target, bit late);
+    longint visit;
+    visit = longint'(IDLE_VISIT);
+    if (offset >= 1)
+      return cycle >= target;
+    if (offset <= -3)
+      return cycle >= target + visit;
+    if (cycle < target + visit)
+      return 1'b0;
+    if (cycle < target + 2 * visit)
+      return late;
+    return 1'b1;
+  endfunction
+
+  // First cycle from first on at which the pins break the rule, or -1
+  function automatic longint config_break(int index, bit chained, longint offset, longint first, longint target);
+    bit [7:0] pins;
+    bit       late;
+    late = pins_at(target + longint'(IDLE_VISIT))[index];
+    for (longint cycle = first; cycle <= target + 2 * longint'(IDLE_VISIT) + 20; cycle++) begin
+      pins = pins_at(cycle);
+      if (!chained && pins != 8'd0)
+        return cycle;
+      if (chained && (pins != (8'(chain_bit(offset, cycle, target, late)) << index)))
+        return cycle;
+    end
+    return -1;
+  endfunction
+
+  task automatic check_config_writes(int index);
+    longint earliest;
+    longint latest;
+    longint broken;
+    longint first_broken;
+    bit     kept;
+    int     from_off;
+    int     from_range;
+    string  what;
+    from_off = 0;
+    from_range = 0;
+    foreach (config_sent[write]) begin
+      landing_range(config_sent[write], config_target[write], earliest, latest);
+      if (earliest == latest && earliest == 0 && config_chained[write])
+        from_range++;
+      else if (earliest == latest && earliest == 0)
+        from_off++;
+
+      // any cycle that the phase allows for the write may be the one
+      kept = 0;
+      first_broken = -1;
+      for (longint offset = earliest; offset <= latest && !kept; offset++) begin
+        broken = config_break(index, config_chained[write], offset, config_first[write], config_target[write]);
+        if (broken < 0)
+          kept = 1;
+        else if (first_broken < 0)
+          first_broken = broken;
+      end
+      what = placement(index, earliest, latest, config_target[write]);
+      if (debug)
+        note($sformatf("%s, sent at %0.3f ns, planned %0d", what, config_sent[write], config_offset[write]));
+      if (kept)
+        continue;
+      if (config_chained[write])
+        fail($sformatf("%s, from range 0 to 255 to bin 50 (both over threshold 0): trigger %0d reads %0d at cycle %0d; after a TRIG_CONFIG write the bit keeps its value until the end of the first whole visit that starts after the write, and then takes the new condition's 1",
+                       what, index, pins_at(first_broken)[index], first_broken));
+      else
+        fail($sformatf("%s, from off to bin 200 (empty): pins read %b at cycle %0d; the bit keeps its value 0 until the end of the first whole visit that starts after the write, and the new range is not over the threshold",
+                       what, pins_at(first_broken), first_broken));
+    end
+    note($sformatf("trigger_config: a write whose header leaves %0.3f to %0.3f ns before a trigger update takes effect in the cycle that ends there (%0d off writes)",
+                   -phase_low - core_period, -phase_high, phase_writes));
+    note($sformatf("trigger_config: %0d writes from off and %0d from a true range took effect in that cycle", from_off,
+                   from_range));
+    if (from_off == 0 || from_range == 0)
+      fail("bench: no TRIG_CONFIG write of each kind is known to have taken effect in the cycle that ends at a trigger update");
+  endtask
+
+  // TRIG_CONFIG writes that take effect in the cycle at whose end the pins take a visit's result
+  task automatic test_trigger_config();
+    int index;
+    int histogram_index;
+    index = 6;
+    histogram_index = 1;
+    bring_up();
+    prepare_trigger_histogram(index, histogram_index);
+    @(posedge ring_clk);
+    #(0.1);
+    watch_triggers();
+    grid_known = 0;
+    phase_low = -1.0e9;
+    phase_high = 1.0e9;
+    phase_writes = 0;
+    for (int probe = 0; probe < 4; probe++)
+      measure_config_phase(index, histogram_index);
+
+    // three pairs in the cycle that ends at a trigger update, one a cycle later and one a cycle
+    // earlier, each write between two off writes
+    for (int round = 0; round < 5; round++) begin
+      config_chain(index, histogram_index, (round < 3) ? 0 : (round == 3) ? 1 : -1);
+      config_turn_on(index, histogram_index, (round < 3) ? 0 : (round == 3) ? 1 : -1);
+      measure_config_phase(index, histogram_index);
+    end
+    check_config_writes(index);
+    empty_range_write(index, histogram_index);
+    check_analysis("trigger_config", 0);
+  endtask
+
+  // A start of tag 33 in the row whose aging step closes the tag's earlier start, in slot and beat
+  task automatic restart_at_stale_step(int slot, int beat, int cases);
+    int        record;
+    bit [31:0] stale_before;
+    bit [31:0] restarts_before;
+    bit [31:0] orphans_before;
+    bit [31:0] value;
+    bit [33:0] bin;
+    string     what;
+    record = slot + 4 * beat;
+    what = $sformatf("start of tag 33 in slot %0d, beat %0d, of the row whose aging step closes it", slot, beat);
+    reg_read(REG_STALE + 12'(slot), stale_before);
+    reg_read(REG_RESTARTS + 12'(slot), restarts_before);
+    reg_read(REG_ORPHANS + 12'(slot), orphans_before);
+
+    // start, then the step at 0x40000000 ages it to 1
+    set_timestamp(32'h3FFF_FFFE);
+    source.directed.push_back(tag_row(record, 2'd2, 8'd33));
+    source.directed.push_back(idle_row());
+    send_directed();
+
+    // the step at 0x80000000 ages it to 2
+    set_timestamp(32'h7FFF_FFFF);
+    source.directed.push_back(idle_row());
+    send_directed();
+
+    // a new start in the row that completes at 0xC0000000, and its end in the next row
+    set_timestamp(32'hBFFF_FFFF);
+    source.directed.push_back(tag_row(record, 2'd2, 8'd33));
+    source.directed.push_back(tag_row(record, 2'd3, 8'd33));
+    send_directed();
+
+    reg_read(REG_STALE + 12'(slot), value);
+    if (value - stale_before != 1)
+      fail($sformatf("%s: STALE_%0d grew by %0d; the start it replaces is closed as stale, 1 expected", what, slot,
+                     value - stale_before));
+    reg_read(REG_RESTARTS + 12'(slot), value);
+    if (value - restarts_before != 1)
+      fail($sformatf("%s: RESTARTS_%0d grew by %0d, 1 expected", what, slot, value - restarts_before));
+    reg_read(REG_ORPHANS + 12'(slot), value);
+    if (value - orphans_before != 0)
+      fail($sformatf("%s: ORPHANS_%0d grew by %0d; the tag stays open with the new start, 0 expected", what, slot,
+                     value - orphans_before));
+    read_bin(0, 1, bin);
+    if (bin != 34'(cases))
+      fail($sformatf("%s: histogram 0 bin 1 (latency 1) reads %0d, %0d expected", what, bin, cases));
+  endtask
+
+  task automatic send_directed();
+    resume_stream();
+    #(100.0);
+    pause_stream();
+    wait_quiet(100.0);
+  endtask
+
+  // Starts in the row whose aging step closes their tag, for every slot and beat
+  task automatic test_stale_restart();
+    real lane_ppm [4];
+    int  skew [4];
+    int  bin_list [$];
+    int  cases;
+    lane_ppm = '{-60.0, 110.0, 20.0, -170.0};
+    skew = '{0, 9, 33, 21};
+    bring_up_with_lanes(lane_ppm, skew);
+    configure_histogram(0, 1, 0, 6'd5, 5'd0, 32'd0, 8'd128);
+    configure_histogram(1, 1, 1, 6'd5, 5'd0, 32'd0, 8'd200);
+    source.mix = MIX_IDLE;
+    start_stream(skew);
+    wait_first_beat(3000.0);
+    #(200.0);
+    pause_stream();
+    wait_quiet(200.0);
+    cases = 0;
+    for (int beat = 0; beat < 2; beat++)
+      for (int slot = 0; slot < 4; slot++) begin
+        cases++;
+        restart_at_stale_step(slot, beat, cases);
+      end
+    check_analysis("stale_restart", 1);
+    bin_list = '{1};
+    check_bins("stale_restart", 0, bin_list);
+    check_bins("stale_restart", 1, bin_list);
+  endtask
+
+  task automatic wait_lane_edge(int lane);
+    case (lane)
+      0: @(posedge rx_clk0);
+      1: @(posedge rx_clk1);
+      2: @(posedge rx_clk2);
+      default: @(posedge rx_clk3);
+    endcase
+  endtask
+
+  task automatic set_rx_reset(int lane, bit value);
+    case (lane)
+      0: rx_rst_n0 = value;
+      1: rx_rst_n1 = value;
+      2: rx_rst_n2 = value;
+      default: rx_rst_n3 = value;
+    endcase
+  endtask
+
+  // rx_rst_nN raised in the middle of a lane cycle, so that the reset ends at the second edge after
+  // it (E2). Good headers on the blocks sampled at E1 on, and a bad one on the data block sampled at
+  // E(position).
+  task automatic lock_after_lane_reset(int lane, int position);
+    bit        script [$];
+    bit [31:0] count_before;
+    bit [31:0] count_after;
+    int        forced_before;
+    int        expected;
+    reg_read(REG_BAD_HEADERS + 12'(lane), count_before);
+    forced_before = tx[lane].forced_on_data;
+    wait_lane_edge(lane);
+    #(rx_period[lane] / 2.0);
+    late_rows[lane] = 0;
+    set_rx_reset(lane, 0);
+    for (int count = 0; count < 22; count++)
+      wait_lane_edge(lane);
+    #(rx_period[lane] / 2.0);
+
+    // the block that leaves at the next edge is sampled at E1
+    append_headers(script, 0, position - 1);
+    append_headers(script, 1, 1);
+    tx[lane].header_script = script;
+    wait_lane_edge(lane);
+    #(rx_period[lane] / 2.0);
+    set_rx_reset(lane, 1);
+    #((position + 80) * rx_period[lane]);
+    if (tx[lane].forced_on_data != forced_before + 1)
+      fail($sformatf("bench: the bad header at E%0d on lane %0d fell on no data block", position, lane));
+    expected = (position >= 67) ? 1 : 0;
+    reg_read(REG_BAD_HEADERS + 12'(lane), count_after);
+    if (count_after - count_before != expected)
+      fail($sformatf("rx_rst_n%0d raised mid-cycle, bad header on the block sampled at edge E%0d after it: BAD_HEADERS_%0d grew by %0d, expected %0d (blocks sampled at E1 and E2, before the reset ends, do not count towards block lock, so the lane locks on E3 to E66)",
+                     lane, position, lane, count_after - count_before, expected));
+  endtask
+
+  // Block lock after a lane reset on each lane, with the others running
+  task automatic test_lane_reset_lock();
+    real    lane_ppm [4];
+    int     skew [4];
+    longint delivered_before;
+    lane_ppm = '{0.0, 0.0, 0.0, 0.0};
+    skew = '{6, 0, 17, 11};
+    bring_up_with_lanes(lane_ppm, skew);
+    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
+    start_stream(skew);
+    wait_first_beat(3000.0);
+    #(300.0);
+    loss_allowed = 1;
+    for (int lane = 0; lane < 4; lane++)
+      for (int position = 65; position <= 67; position++)
+        lock_after_lane_reset(lane, position);
+    #(200.0);
+    restart_alignment_markers();
+    delivered_before = rows_delivered;
+    #(1200.0);
+    if (rows_delivered <= delivered_before + 100)
+      fail("stream did not come back after the lane resets");
+    loss_allowed = 0;
+    pause_stream();
+    wait_quiet(300.0);
+    foreach (tx[lane])
+      if (tx[lane].script_on_marker != 0)
+        fail($sformatf("bench: lane %0d forced a bad header on an AM", lane));
+    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS after the lane resets");
+    check_analysis("lane_reset_lock", 1);
+  endtask
+
   // A span of time in whole core cycles at the run's period
   function automatic int cycles_in(real ns);
     return int'($floor(ns / core_period + 0.5));
@@ -3060,11 +3744,21 @@
       "align":
         return 350000.0;
       "histogram":
+        return 150000.0;
+      "matcher":
         return 90000.0;
+      "lock":
+        return 70000.0;
       "errors":
         return 170000.0;
       "resets":
         return 55000.0;
+      "trigger_config":
+        return 60000.0;
+      "stale_restart":
+        return 60000.0;
+      "lane_reset_lock":
+        return 40000.0;
       default:
         return 30000.0;
     endcase
@@ -3087,21 +3781,88 @@
         test_errors();
       "backpressure":
         test_backpressure();
-      "histogram":
+      "histogram": begin
         test_histogram();
-      "matcher":
+        restart_bench();
+        test_trigger_config();
+      end
+      "matcher": begin
         test_matcher();
+        restart_bench();
+        test_stale_restart();
+      end
       "ring":
         test_ring();
       "test_mode":
         test_test_mode();
-      "lock":
+      "lock": begin
         test_lock();
+        restart_bench();
+        test_lane_reset_lock();
+      end
+      "trigger_config":
+        test_trigger_config();
+      "stale_restart":
+        test_stale_restart();
+      "lane_reset_lock":
+        test_lane_reset_lock();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
 
+  // Bench state of a fresh run, for a second test in the same run. The block is reset by the test's
+  // own bring-up, and the totals of taken beats and rows run on.
+  task automatic restart_bench();
+    core_reset_cycles = 0;
+    core_reset_acted = 0;
+    valid_in_reset_seen = 0;
+    late_rows = '0;
+    first_beat_cycle = -1;
+    expected_row = 0;
+    expected_beat = 0;
+    loss_allowed = 0;
+    resync_pending = 1;
+    scoreboard_enable = 1;
+    stall_record = 0;
+    skew_sent = 0;
+    skew_sent_lane = '{0, 0, 0, 0};
+    trigger_never = 8'd0;
+    trigger_never_seen = 0;
+    core_clock_stopped = 0;
+    trigger_watch = 0;
+    overwritten_lost = 0;
+    stop_window = 0;
+    stop_loss = '{0, 0, 0, 0};
+    lane_shift = '{0, 0, 0, 0};
+    resync_row = -1;
+    stop_jump = 0;
+    drain_left = 0;
+    drain_beats = 0;
+    drain_cycles = 0;
+    drain_worst = 4.0;
+    window_beats = 0;
+    window_cycles = 0;
+    histograms = 3;
+    test_mode = 0;
+    scan_en = 0;
+    scan_in = 8'd0;
+    record_ready = 1;
+    rx_data0 = '0;
+    rx_data1 = '0;
+    rx_data2 = '0;
+    rx_data3 = '0;
+    source = new();
+    for (int lane = 0; lane < 4; lane++) begin
+      tx[lane] = new(lane, source);
+      tx[lane].start_time = 1.0e9;
+      rx_period[lane] = 2.0;
+      ppm[lane] = 0.0;
+    end
+    ready_pattern = new();
+    model = new(3);
+  endtask
+
   function automatic void finish_run();
     if (ring.stale_replies != 0)
       fail($sformatf("%0d ring replies were never claimed", ring.stale_replies));
@@ -3140,6 +3901,7 @@
     trigger_never = 8'd0;
     trigger_never_seen = 0;
     core_clock_stopped = 0;
+    trigger_watch = 0;
     overwritten_lost = 0;
     stop_window = 0;
     stop_loss = '{0, 0, 0, 0};
diff -ruN a/tb/htg_tb_lane_tx.sv b/tb/htg_tb_lane_tx.sv
--- a/tb/htg_tb_lane_tx.sv	2026-12-27 22:25:35.886244053 +0000
+++ b/tb/htg_tb_lane_tx.sv	2026-12-28 00:47:48.586417110 +0000
@@ -57,6 +57,7 @@
     int            lock_bad;
     int            expected_bad_headers;
     int            script_on_marker;
+    int            forced_on_data;
 
     function new(int lane_index, htg_tb_source row_source);
       lane = lane_index;
@@ -85,6 +86,7 @@
       lock_bad = 0;
       expected_bad_headers = 0;
       script_on_marker = 0;
+      forced_on_data = 0;
     endfunction
 
     // 64 good headers in a row lock; windows of 64 blocks start at lock, and the 16th bad
@@ -194,6 +196,7 @@
         if (last_kind == BLOCK_DATA) begin
           source.error_mask[next_row - 1][2 * lane] = 1;
           source.error_mask[next_row - 1][2 * lane + 1] = 1;
+          forced_on_data++;
         end
         if (last_kind == BLOCK_AM)
           script_on_marker++;
