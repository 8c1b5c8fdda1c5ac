`timescale 1ns/1ps

// Top-level testbench of mapusa_htg
module htg_tb;

  import htg_tb_source_pkg::*;
  import htg_tb_lane_tx_pkg::*;
  import htg_tb_ready_pkg::*;
  import htg_ref_histogram_pkg::*;
  import htg_ref_analysis_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_PARAMS = 12'h001;
  localparam bit [11:0] REG_CONTROL = 12'h002;
  localparam bit [11:0] REG_LANE_STATUS = 12'h003;
  localparam bit [11:0] REG_LANE_SKEW = 12'h004;
  localparam bit [11:0] REG_REALIGN_COUNT = 12'h005;
  localparam bit [11:0] REG_LOST_RECORDS = 12'h006;
  localparam bit [11:0] REG_DESKEW_OVERFLOWS = 12'h007;
  localparam bit [11:0] REG_SKEW_ERRORS = 12'h008;
  localparam bit [11:0] REG_AM_CHECK_FAILS = 12'h009;
  localparam bit [11:0] REG_RING_DROPS = 12'h00A;
  localparam bit [11:0] REG_BAD_HEADERS = 12'h00C;
  localparam bit [11:0] REG_TIMESTAMP = 12'h010;
  localparam bit [11:0] REG_ORPHANS = 12'h014;
  localparam bit [11:0] REG_RESTARTS = 12'h018;
  localparam bit [11:0] REG_STALE = 12'h01C;
  localparam bit [11:0] REG_CLOSED_ON_RESYNC = 12'h020;
  localparam bit [11:0] REG_TRIG_CONFIG = 12'h040;
  localparam bit [11:0] REG_TRIG_THRESHOLD = 12'h041;
  localparam bit [11:0] REG_TRIGGER_STATE = 12'h05F;
  localparam bit [11:0] HIST_BASE = 12'h100;
  localparam bit [11:0] HIST_CONFIG = 12'h00;
  localparam bit [11:0] HIST_OFFSET = 12'h01;
  localparam bit [11:0] HIST_QUANTILE = 12'h02;
  localparam bit [11:0] HIST_STATUS = 12'h03;
  localparam bit [11:0] HIST_TOTAL_LO = 12'h04;
  localparam bit [11:0] HIST_TOTAL_HI = 12'h05;
  localparam bit [11:0] HIST_MAX_REVISIT = 12'h06;
  localparam bit [11:0] HIST_COMMAND = 12'h07;
  localparam bit [11:0] HIST_PRESET_SELECT = 12'h08;
  localparam bit [11:0] HIST_PRESET_VALUE = 12'h09;
  localparam bit [11:0] HIST_BIN_SELECT = 12'h0A;
  localparam bit [11:0] HIST_BIN_STATUS = 12'h0B;
  localparam bit [11:0] HIST_BIN_DATA_LO = 12'h0C;
  localparam bit [11:0] HIST_BIN_DATA_HI = 12'h0D;
  localparam bit [11:0] HIST_VISITS = 12'h0E;
  localparam bit [31:0] ID_VALUE = 32'h4854_4701;

  localparam bit [3:0] OP_READ_REPLY = 4'd8;
  localparam bit [3:0] OP_WRITE_REPLY = 4'd9;
  localparam bit [3:0] OP_BUSY = 4'd10;
  localparam bit [3:0] OP_ERROR = 4'd11;

  localparam real RESET_NS = 40.0;
  localparam bit [31:0] IDLE_VISIT = 32'd140;
  localparam real RING_PERIOD = 8.0;

  // Stall limit of the record interface, and the core periods that the bench's cycle counts hold for
  localparam int STALL_LIMIT = 8;
  localparam real PERIOD_MIN = 0.85;
  localparam real PERIOD_MAX = 0.9411;

  // ports
  logic         rx_clk0;
  logic         rx_clk1;
  logic         rx_clk2;
  logic         rx_clk3;
  logic         rx_rst_n0;
  logic         rx_rst_n1;
  logic         rx_rst_n2;
  logic         rx_rst_n3;
  logic [65:0]  rx_data0;
  logic [65:0]  rx_data1;
  logic [65:0]  rx_data2;
  logic [65:0]  rx_data3;
  logic         core_clk;
  logic         core_rst_n;
  logic [127:0] record_data;
  logic         record_valid;
  logic         record_ready;
  logic [7:0]   trigger;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mapusa_htg dut (
    .rx_clk0        (rx_clk0),
    .rx_clk1        (rx_clk1),
    .rx_clk2        (rx_clk2),
    .rx_clk3        (rx_clk3),
    .rx_rst_n0      (rx_rst_n0),
    .rx_rst_n1      (rx_rst_n1),
    .rx_rst_n2      (rx_rst_n2),
    .rx_rst_n3      (rx_rst_n3),
    .rx_data0       (rx_data0),
    .rx_data1       (rx_data1),
    .rx_data2       (rx_data2),
    .rx_data3       (rx_data3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .record_data    (record_data),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .trigger        (trigger),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  htg_tb_ring_host ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // bench state
  string            test_name;
  int unsigned      seed;
  real              core_period;
  real              rx_period [4];
  real              ppm [4];
  real              clock_phase [6];
  bit               clocks_started;
  int               failures;
  int               histograms;
  bit               debug;
  bit [31:0]        stall_record;
  int               skew_sent;
  int               skew_sent_lane [4];
  bit [7:0]         trigger_never;
  bit               trigger_never_seen;
  bit               core_clock_stopped;

  htg_tb_source     source;
  htg_tb_lane_tx    tx [4];
  htg_tb_ready      ready_pattern;
  htg_ref_analysis  model;

  // scoreboard
  int               expected_row;
  int               expected_beat;
  longint           beats_taken;
  longint           rows_delivered;
  longint           lost_rows;
  bit               loss_allowed;
  bit               resync_pending;
  bit               scoreboard_enable;
  longint           core_cycle;
  longint           first_beat_cycle;
  int               core_reset_cycles;
  bit               core_reset_acted;
  bit               valid_in_reset_seen;

  // rows that an elastic overflow loses without a count, by the row where they start
  int               overwritten_rows [int];
  longint           overwritten_lost;

  // A core_clk stop in traffic: each lane's rows move on by its stop_loss once its overwritten
  // blocks are passed. After unequal losses the rows stay mixed until the lanes realign on the
  // next markers, and stop_jump takes the rows that the port skips there.
  bit               stop_window;
  int               stop_loss [4];
  int               lane_shift [4];
  int               resync_row;
  int               stop_jump;

  // drain windows after stalls
  int               drain_window;
  int               drain_left;
  longint           drain_beats;
  longint           drain_cycles;
  real              drain_worst;
  longint           window_beats;
  longint           window_cycles;

  // clocks
  initial begin : core_clock_generator
    real edge_time;
    core_clk = 0;
    wait (clocks_started);
    edge_time = $realtime + clock_phase[4];
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time = edge_time + core_period / 2.0;

      // a stop holds the clock low and restarts it with a full high phase
      if (core_clock_stopped && !core_clk) begin
        wait (!core_clock_stopped);
        edge_time = $realtime + core_period / 2.0;
      end
    end
  end

  initial begin : ring_clock_generator
    real edge_time;
    ring_clk = 0;
    wait (clocks_started);
    edge_time = $realtime + clock_phase[5];
    forever begin
      #(edge_time - $realtime);
      ring_clk = ~ring_clk;
      edge_time = edge_time + RING_PERIOD / 2.0;
    end
  end

  initial begin : rx_clock_generator_0
    real edge_time;
    rx_clk0 = 0;
    wait (clocks_started);
    edge_time = $realtime + clock_phase[0];
    forever begin
      #(edge_time - $realtime);
      rx_clk0 = ~rx_clk0;
      edge_time = edge_time + rx_period[0] / 2.0;
    end
  end

  initial begin : rx_clock_generator_1
    real edge_time;
    rx_clk1 = 0;
    wait (clocks_started);
    edge_time = $realtime + clock_phase[1];
    forever begin
      #(edge_time - $realtime);
      rx_clk1 = ~rx_clk1;
      edge_time = edge_time + rx_period[1] / 2.0;
    end
  end

  initial begin : rx_clock_generator_2
    real edge_time;
    rx_clk2 = 0;
    wait (clocks_started);
    edge_time = $realtime + clock_phase[2];
    forever begin
      #(edge_time - $realtime);
      rx_clk2 = ~rx_clk2;
      edge_time = edge_time + rx_period[2] / 2.0;
    end
  end

  initial begin : rx_clock_generator_3
    real edge_time;
    rx_clk3 = 0;
    wait (clocks_started);
    edge_time = $realtime + clock_phase[3];
    forever begin
      #(edge_time - $realtime);
      rx_clk3 = ~rx_clk3;
      edge_time = edge_time + rx_period[3] / 2.0;
    end
  end

  // lane transmitters, data 0.3 ns after each clock edge; lane 0's blocks since its AM
  // when a lane sends its own AM are the skew that lane 0 counts
  always @(posedge rx_clk0) begin
    rx_data0 <= #0.3 tx[0].next_block($realtime);
    if (tx[0].last_kind == BLOCK_AM)
      skew_sent_lane[0] = 0;
  end

  always @(posedge rx_clk1) begin
    rx_data1 <= #0.3 tx[1].next_block($realtime);
    if (tx[1].last_kind == BLOCK_AM)
      skew_sent_lane[1] = tx[0].kept_since_am;
  end

  always @(posedge rx_clk2) begin
    rx_data2 <= #0.3 tx[2].next_block($realtime);
    if (tx[2].last_kind == BLOCK_AM)
      skew_sent_lane[2] = tx[0].kept_since_am;
  end

  always @(posedge rx_clk3) begin
    rx_data3 <= #0.3 tx[3].next_block($realtime);
    if (tx[3].last_kind == BLOCK_AM) begin
      skew_sent = tx[0].kept_since_am;
      skew_sent_lane[3] = tx[0].kept_since_am;
    end
  end

  // failures
  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("ERROR: %0.3f ns %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // record stream: capture buffer and scoreboard
  function automatic void take_beat(bit [127:0] data);
    bit [127:0] expected;
    int         found;
    beats_taken++;
    if (!scoreboard_enable)
      return;
    if (stop_window && expected_beat == 0 && resync_row >= 0 && data == source.expected_beat(resync_row, 0)) begin
      stop_jump = resync_row - expected_row;
      lost_rows = lost_rows + stop_jump;
      expected_row = resync_row;
      stop_window = 0;
    end
    if (stop_window) begin
      take_stop_beat(data);
      return;
    end
    if (expected_beat == 0) begin
      if (overwritten_rows.exists(expected_row)) begin
        overwritten_lost = overwritten_lost + overwritten_rows[expected_row];
        expected_row = expected_row + overwritten_rows[expected_row];
      end
      expected = source.expected_beat(expected_row, 0);
      if (data != expected) begin
        found = -1;
        for (int row = expected_row + 1; row < source.rows.size() && found < 0; row++)
          if (data == source.expected_beat(row, 0))
            found = row;
        if (found >= 0 && loss_allowed) begin
          lost_rows = lost_rows + (found - expected_row);
          expected_row = found;
          resync_pending = 1;
        end else begin
          fail($sformatf("row %0d beat 0 is %h, expected %h (found at row %0d, loss %s)",
                         expected_row, data, expected, found, loss_allowed ? "allowed" : "not allowed"));
          for (int row = 0; row < source.rows.size() && found < 0; row++)
            if (data == source.expected_beat(row, 0))
              found = row;
          if (found >= 0)
            expected_row = found;
          resync_pending = 1;
        end
      end
      if (stall_record != 0 && data[31:0] == stall_record) begin
        ready_pattern.add_stall(core_cycle + 2, cycles_in(13.2));
        stall_record = 0;
      end

      // a realignment that skips no row still closes the open tags
      if (expected_row == resync_row) begin
        resync_pending = 1;
        resync_row = -1;
      end
      model.take_beat(data, 1, resync_pending);
      resync_pending = 0;
      expected_beat = 1;
    end else begin
      expected = source.expected_beat(expected_row, 1);
      if (data != expected)
        fail($sformatf("row %0d beat 1 is %h, expected %h", expected_row, data, expected));
      model.take_beat(data, 0, 0);
      expected_beat = 0;
      expected_row++;
      rows_delivered++;
    end
  endfunction

  // Each lane shows its own row, or the row stop_loss later once it has passed the blocks
  // that its elastic buffer overwrote. The window ends when every lane has moved on by the
  // same number of rows, or at the first row after a realignment.
  function automatic void take_stop_beat(bit [127:0] data);
    bit [255:0] own;
    bit [255:0] later;
    bit [63:0]  block;
    int         lane;
    bit         moved;
    for (int half = 0; half < 2; half++) begin
      lane = 2 * expected_beat + half;
      block = data[64 * half +: 64];
      own = source.expected_row(expected_row + lane_shift[lane]);
      later = source.expected_row(expected_row + stop_loss[lane]);
      if (block != own[64 * lane +: 64]) begin
        if (lane_shift[lane] == 0 && stop_loss[lane] != 0 && block == later[64 * lane +: 64])
          lane_shift[lane] = stop_loss[lane];
        else
          fail($sformatf("row %0d lane %0d after a core_clk stop is %h, expected row %0d (%h) or row %0d (%h)",
                         expected_row, lane, block, expected_row + lane_shift[lane], own[64 * lane +: 64],
                         expected_row + stop_loss[lane], later[64 * lane +: 64]));
      end
    end
    model.take_beat(data, expected_beat == 0, 0);
    if (expected_beat == 0) begin
      expected_beat = 1;
    end else begin
      expected_beat = 0;
      expected_row++;
      rows_delivered++;
      moved = 1;
      foreach (lane_shift[index])
        if (lane_shift[index] != stop_loss[index] || stop_loss[index] != stop_loss[0])
          moved = 0;
      if (moved) begin
        stop_window = 0;
        expected_row = expected_row + stop_loss[0];
        overwritten_lost = overwritten_lost + stop_loss[0];
      end
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n)
      core_reset_cycles <= core_reset_cycles + 1;
    else
      core_reset_cycles <= 0;

    // From a random start the stream is judged only after a core reset has acted
    if (!core_rst_n && core_reset_cycles >= 2)
      core_reset_acted <= 1;

    // no transfer while the core is in reset
    if (core_reset_cycles >= 2 && record_valid !== 1'b0 && !valid_in_reset_seen) begin
      fail("record_valid is not 0 during core reset");
      valid_in_reset_seen <= 1;
    end
    if (clocks_started && core_rst_n && core_reset_cycles == 0 && core_cycle > cycles_in(188.2)) begin
      if ($isunknown(record_valid) || (record_valid && $isunknown(record_data)))
        fail("record stream is unknown after reset");
      if ($isunknown(trigger))
        fail("trigger vector is unknown after reset");
    end

    // a scan that read a half-written word would fire these
    if ((trigger & trigger_never) != 8'd0 && !trigger_never_seen) begin
      fail($sformatf("trigger %b fired, which no count can reach", trigger));
      trigger_never_seen <= 1;
    end

    if (core_reset_acted && record_valid === 1'b1 && record_ready === 1'b1) begin
      if (first_beat_cycle < 0)
        first_beat_cycle <= core_cycle;
      take_beat(record_data);
    end

    // drain windows
    if (drain_left > 0) begin
      drain_cycles++;
      window_cycles++;
      if (record_valid === 1'b1 && record_ready === 1'b1) begin
        drain_beats++;
        window_beats++;
      end
      if (!(record_valid === 1'b1 && record_ready === 1'b1) && debug)
        note($sformatf("drain window: no beat %0d cycles in, valid %b ready %b", drain_window - drain_left,
                       record_valid, record_ready));
      if (drain_left == 1 && window_cycles > 0) begin
        if (4.0 * window_beats / window_cycles < drain_worst)
          drain_worst = 4.0 * window_beats / window_cycles;
      end
      drain_left <= drain_left - 1;
    end else if (ready_pattern != null && ready_pattern.stalled(core_cycle - 1) && !ready_pattern.stalled(core_cycle)
                 && scoreboard_enable && first_beat_cycle >= 0) begin
      drain_left <= drain_window;
      window_beats = 0;
      window_cycles = 0;
    end

    record_ready <= (ready_pattern == null) ? 1'b1 : ready_pattern.next(core_cycle + 1);
  end

  // register access
  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [3:0] opcode;
    ring.read(address, opcode, data);
    if (opcode != OP_READ_REPLY)
      fail($sformatf("read of %h gave opcode %0d", address, opcode));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [3:0] opcode;
    ring.write(address, data, opcode);
    if (opcode != OP_WRITE_REPLY)
      fail($sformatf("write of %h gave opcode %0d", address, opcode));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  function automatic bit [11:0] hist_address(int index, bit [11:0] offset);
    return HIST_BASE + 12'(32 * index) + offset;
  endfunction

  task automatic configure_histogram(int index, bit enable, bit log_linear, bit [5:0] metric, bit [4:0] shift,
                                     bit [31:0] offset, bit [7:0] quantile);
    model.histogram[index].enable = enable;
    model.histogram[index].log_linear = log_linear;
    model.histogram[index].metric = metric;
    model.histogram[index].shift = shift;
    model.histogram[index].offset = offset;
    model.histogram[index].quantile = quantile;
    reg_write(hist_address(index, HIST_OFFSET), offset);
    reg_write(hist_address(index, HIST_QUANTILE), {24'd0, quantile});
    reg_write(hist_address(index, HIST_CONFIG), model.histogram[index].config_word());
  endtask

  task automatic configure_trigger(int index, int histogram_index, int condition, int low, int high, bit [31:0] threshold);
    model.trigger_config[index] = {8'd0, 8'(high), 8'(low), 4'd0, 2'(histogram_index), 2'(condition)};
    model.trigger_threshold[index] = threshold;
    reg_write(REG_TRIG_THRESHOLD + 12'(2 * index), threshold);
    reg_write(REG_TRIG_CONFIG + 12'(2 * index), model.trigger_config[index]);
  endtask

  task automatic read_bin(int index, int bin, output bit [33:0] value);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    int tries;
    reg_write(hist_address(index, HIST_BIN_SELECT), bin);
    tries = 0;
    status = 0;
    while (tries < 60 && !(status[0] && status[15:8] == bin)) begin
      #(200.0);
      reg_read(hist_address(index, HIST_BIN_STATUS), status);
      tries++;
    end
    if (!(status[0] && status[15:8] == bin))
      fail($sformatf("bin %0d of histogram %0d never captured (status %h)", bin, index, status));
    reg_read(hist_address(index, HIST_BIN_DATA_LO), low);
    reg_read(hist_address(index, HIST_BIN_DATA_HI), high);
    value = {high[1:0], low};
  endtask

  // Compares what the model says at a quiet point
  task automatic check_analysis(string where, bit with_counters);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] status;
    bit [31:0] expected;
    bit [7:0]  vector;
    for (int index = 0; index < histograms; index++) begin
      reg_read(hist_address(index, HIST_TOTAL_LO), low);
      reg_read(hist_address(index, HIST_TOTAL_HI), high);
      if ({high[15:0], low} != model.histogram[index].total)
        fail($sformatf("%s: histogram %0d total %0d, model %0d", where, index, {high[15:0], low},
                       model.histogram[index].total));
      reg_read(hist_address(index, HIST_STATUS), status);
      expected = model.hist_status(index);
      if (status[0] != expected[0] || status[1] != 1'b0 || status[2] != expected[2]
          || (expected[2] && status[15:8] != expected[15:8]))
        fail($sformatf("%s: histogram %0d status %h, model %h", where, index, status, expected));
    end
    vector = model.trigger_vector();
    if (debug)
      for (int index = 0; index < histograms; index++)
        note($sformatf("%s: model histogram %0d total %0d status %h, triggers %b", where, index,
                       model.histogram[index].total, model.hist_status(index), vector));
    if (trigger !== vector)
      fail($sformatf("%s: trigger port %b, model %b", where, trigger, vector));
    reg_expect(REG_TRIGGER_STATE, {24'd0, vector}, 32'hFF, {where, ": TRIGGER_STATE"});
    if (with_counters) begin
      for (int slot = 0; slot < 4; slot++) begin
        reg_expect(REG_ORPHANS + 12'(slot), model.matcher[slot].orphans, '1, $sformatf("%s: ORPHANS_%0d", where, slot));
        reg_expect(REG_RESTARTS + 12'(slot), model.matcher[slot].restarts, '1, $sformatf("%s: RESTARTS_%0d", where, slot));
        reg_expect(REG_STALE + 12'(slot), model.matcher[slot].stale, '1, $sformatf("%s: STALE_%0d", where, slot));
        reg_expect(REG_CLOSED_ON_RESYNC + 12'(slot), model.matcher[slot].closed_on_resync, '1,
                   $sformatf("%s: CLOSED_ON_RESYNC_%0d", where, slot));
      end
    end
  endtask

  task automatic check_bins(string where, int index, int bin_list [$]);
    bit [33:0] value;
    foreach (bin_list[position]) begin
      read_bin(index, bin_list[position], value);
      if (value != model.histogram[index].bin_sum(bin_list[position]))
        fail($sformatf("%s: histogram %0d bin %0d reads %0d, model %0d", where, index, bin_list[position], value,
                       model.histogram[index].bin_sum(bin_list[position])));
    end
  endtask

  // Exact sums of the four quarters of a histogram, as pairs of range triggers that must
  // fire at the model's sum less one and stay low at the sum itself
  task automatic check_range_sums(string where, int index, bit swap);
    longint unsigned sum;
    int              over;
    int              at;
    for (int quarter = 0; quarter < 4; quarter++) begin
      sum = model.histogram[index].range_sum(64 * quarter, 64 * quarter + 63);
      if (sum > 64'hFFFF_FFFF)
        fail($sformatf("bench: %s histogram %0d quarter %0d sum %0d is past a threshold", where, index, quarter, sum));
      over = 2 * quarter + (swap ? 1 : 0);
      at = 2 * quarter + (swap ? 0 : 1);
      configure_trigger(over, index, 2, 64 * quarter, 64 * quarter + 63, (sum == 0) ? 32'd0 : 32'(sum - 1));
      configure_trigger(at, index, 2, 64 * quarter, 64 * quarter + 63, 32'(sum));
    end
    #(400.0);
    if (trigger !== model.trigger_vector())
      fail($sformatf("%s: quarter sums of histogram %0d give triggers %b, model %b", where, index, trigger,
                     model.trigger_vector()));
  endtask

  task automatic set_histogram_enable(int index, bit enable);
    model.histogram[index].enable = enable;
    reg_write(hist_address(index, HIST_CONFIG), model.histogram[index].config_word());
  endtask

  task automatic clear_histogram(int index);
    reg_write(hist_address(index, HIST_COMMAND), 32'd1);
    model.histogram[index].clear();
  endtask

  // stream control
  function automatic longint lead_position();
    longint position;
    position = 0;
    foreach (tx[lane])
      if (tx[lane].next_position > position)
        position = tx[lane].next_position;
    return position;
  endfunction

  task automatic pause_stream();
    source.pause(lead_position() + 2, 1.0e9);
  endtask

  // The pause ends on each lane with that lane's own delay kept
  task automatic end_pause(int pause_index);
    real paused_at;
    paused_at = tx[0].start_time + source.pause_position[pause_index] * source.row_period;
    for (int index = 0; index < pause_index; index++)
      paused_at = paused_at + source.pause_length[index];
    source.pause_length[pause_index] = $realtime - paused_at + 20.0;
  endtask

  task automatic resume_stream();
    end_pause(source.pause_position.size() - 1);
  endtask

  // Waits until every row sent has been taken, then for several scan visits
  task automatic wait_quiet(real settle_ns);
    int waited;
    waited = 0;
    while (!(tx[0].next_row == tx[1].next_row && tx[1].next_row == tx[2].next_row
             && tx[2].next_row == tx[3].next_row && expected_row == tx[0].next_row && expected_beat == 0)
           && waited < 1500) begin
      #(10.0);
      waited++;
    end
    if (waited >= 1500)
      fail($sformatf("stream did not drain: taken up to row %0d, lanes at %0d %0d %0d %0d", expected_row,
                     tx[0].next_row, tx[1].next_row, tx[2].next_row, tx[3].next_row));
    #(settle_ns);
  endtask

  task automatic wait_first_beat(real limit_ns);
    real start;
    start = $realtime;
    while (first_beat_cycle < 0 && $realtime - start < limit_ns)
      #(10.0);
    if (first_beat_cycle < 0)
      fail("no record left the block");
  endtask

  // Rows stop on every lane at one position, and the stream restarts with new AMs
  task automatic restart_alignment_markers();
    longint position;
    position = lead_position() + 2;
    source.restart_am(position);
  endtask

  // lane timing
  task automatic set_lanes(real lane_ppm [4], int skew [4], real stream_start);
    real slowest;
    slowest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      ppm[lane] = lane_ppm[lane];
      rx_period[lane] = 2.0 * (1.0 - lane_ppm[lane] * 1.0e-6);
      if (rx_period[lane] > slowest)
        slowest = rx_period[lane];
    end

    // the row rate sits just below the slowest lane, which then sends almost no fill
    source.row_period = slowest * (1.0 + 2.0e-6);
    ready_pattern.arrival_rate = 2.0 * core_period / source.row_period;
    for (int lane = 0; lane < 4; lane++)
      tx[lane].start_time = stream_start + skew[lane] * source.row_period;
  endtask

  task automatic set_resets(bit value);
    rx_rst_n0 = value;
    rx_rst_n1 = value;
    rx_rst_n2 = value;
    rx_rst_n3 = value;
    core_rst_n = value;
    ring_rst_n = value;
  endtask

  task automatic pulse_rx_reset(int lane, real length);
    case (lane)
      0: rx_rst_n0 = 0;
      1: rx_rst_n1 = 0;
      2: rx_rst_n2 = 0;
      default: rx_rst_n3 = 0;
    endcase
    #(length);
    case (lane)
      0: rx_rst_n0 = 1;
      1: rx_rst_n1 = 1;
      2: rx_rst_n2 = 1;
      default: rx_rst_n3 = 1;
    endcase
  endtask

  // Power-on reset, identity and a fresh model
  task automatic bring_up();
    bit [31:0] data;
    set_resets(0);
    #(RESET_NS + 20.0);
    @(posedge ring_clk);

    // under test_mode the ports reach the flops directly, so keep the release off the ring edge
    if (test_mode)
      #(1.3);
    set_resets(1);
    #(100.0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_read(REG_PARAMS, data);
    histograms = data[3:0];
    if (histograms < 2 || histograms > 4 || data[11:4] != 8'h44) begin
      fail($sformatf("PARAMS reads %h", data));
      histograms = 3;
    end
    model = new(histograms);
  endtask

  task automatic clear_revisits();
    for (int index = 0; index < histograms; index++)
      reg_write(hist_address(index, HIST_MAX_REVISIT), 0);
  endtask

  task automatic workload_configuration();
    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
    configure_histogram(1, 1, 1, 6'd2, 5'd0, 32'd0, 8'd230);
    configure_histogram(2, 1, 0, 6'd3, 5'd12, 32'h1000, 8'd16);
    configure_trigger(0, 0, 1, 100, 0, 0);
    configure_trigger(1, 1, 2, 8, 40, 500);
    configure_trigger(2, 2, 1, 3, 0, 0);
    configure_trigger(3, 0, 2, 0, 255, 100000);
    configure_trigger(4, 1, 1, 10, 0, 0);
    configure_trigger(5, 3, 1, 0, 0, 0);
    configure_trigger(6, 2, 2, 200, 100, 0);
    configure_trigger(7, 0, 2, 128, 255, 2000);
    trigger_never = 8'b0110_1000;
  endtask

  // common start of a run with traffic
  task automatic start_stream(int skew [4]);
    for (int lane = 0; lane < 4; lane++)
      tx[lane].start_time = $realtime + 200.0 + skew[lane] * source.row_period;
  endtask

  task automatic bring_up_with_lanes(real lane_ppm [4], int skew [4]);
    set_lanes(lane_ppm, skew, 1.0e9);
    bring_up();
  endtask

  function automatic void shuffle_skew(ref int skew [4]);
    int other;
    int value;
    for (int lane = 3; lane > 0; lane--) begin
      other = $urandom_range(lane, 0);
      value = skew[lane];
      skew[lane] = skew[other];
      skew[other] = value;
    end
  endfunction

  // Rows sent, rows taken, and the figures of a workload
  task automatic report_workload();
    bit [31:0] revisit;
    bit [31:0] counted;
    longint    sent;
    longint    delivered;
    longint    worst;
    real       cadence;
    worst = 0;
    for (int index = 0; index < histograms; index++) begin
      reg_read(hist_address(index, HIST_MAX_REVISIT), revisit);
      if (revisit > worst)
        worst = revisit;
    end
    cadence = worst * core_period;
    reg_read(REG_LOST_RECORDS, counted);
    sent = 8 * longint'(tx[0].next_row);
    delivered = 4 * beats_taken;
    if (drain_cycles == 0)
      fail("no drain window after a stall was measured");
    $display("FIGURE records_per_cycle %0.3f", drain_worst);
    $display("FIGURE lost_records %0d", sent - delivered);
    $display("FIGURE scan_cadence_ns %0.1f", cadence);
    $display("FIGURE counted_losses %0d", counted);
    $display("FIGURE cycles %0d", core_cycle);
    if (drain_worst < 4.0)
      fail($sformatf("records_per_cycle %0.3f is under 4.0", drain_worst));
    if (sent != delivered)
      fail($sformatf("%0d records sent, %0d delivered", sent, delivered));
    if (worst == 0 || cadence > 2500.0)
      fail($sformatf("scan cadence %0.1f ns (%0d cycles)", cadence, worst));
    if (counted != 0)
      fail($sformatf("LOST_RECORDS reads %0d in a lossless run", counted));
  endtask

  task automatic test_workload(bit fast);
    real lane_ppm [4];
    int  skew [4];
    real traffic_ns;
    if (fast)
      lane_ppm = '{200.0, 200.0, 200.0, 200.0};
    else
      lane_ppm = '{200.0, -200.0, 75.0, -130.0};
    skew = '{0, 17, 31, 48};
    shuffle_skew(skew);
    traffic_ns = fast ? 9000.0 : 11000.0;

    // every beat hits every histogram, the scan's worst case
    source.start_percent = 2;
    source.empty_percent = 0;
    bring_up_with_lanes(lane_ppm, skew);
    workload_configuration();
    start_stream(skew);
    wait_first_beat(3000.0);
    clear_revisits();
    ready_pattern.add_allowed_stalls(core_cycle + cycles_in(94.1),
                                     core_cycle + cycles_in(traffic_ns) - cycles_in(470.6), core_period, STALL_LIMIT,
                                     cycles_in(376.4), cycles_in(658.8));
    #(traffic_ns);
    pause_stream();
    wait_quiet(800.0);
    report_workload();
    check_analysis("workload", 1);
  endtask

  // A request whose beat the node samples at the first ring edge after a reset ends
  task automatic access_after_reset(string what);
    bit [31:0] beats [$];
    bit [3:0]  opcode;
    bit [31:0] data;
    @(posedge ring_clk);
    #(0.1);
    ring.forget();
    beats = '{ring_header(4'd1, 4'd0, 8'hF5, REG_ID)};
    ring.send(beats);
    ring.wait_reply(8'hF5, opcode, data);
    if (opcode != OP_READ_REPLY || data != ID_VALUE)
      fail($sformatf("access in the first ring cycle after %s: opcode %0d data %h", what, opcode, data));
  endtask

  // Rows missing at the port against LOST_RECORDS; a lane in reset writes nothing, which is not counted
  task automatic check_counted_loss(string what, longint rows, longint counted, bit lane_reset);
    longint missed;
    missed = 8 * rows - counted;
    note($sformatf("%s: %0d rows lost at the port, LOST_RECORDS grew by %0d", what, rows, counted));
    if (rows == 0)
      fail($sformatf("%s: no rows were lost at the port", what));
    if (lane_reset ? (missed < 0 || missed > 2 * (longint'(RESET_NS / 2.0) + 64 + 40)) : (missed != 0))
      fail($sformatf("%s: %0d rows lost at the port but LOST_RECORDS grew by %0d", what, rows, counted));
  endtask

  // Lets every lane send a number of positions from a paused stream, with core_clk held
  // low meanwhile when asked, and starts the clock again once the blocks are written
  task automatic send_positions(int positions, bit stop_core);
    longint position;
    int     waited;
    bit     sent;
    position = tx[0].next_position;
    foreach (tx[lane])
      if (tx[lane].next_position != position)
        fail($sformatf("bench: lane %0d paused at position %0d, lane 0 at %0d", lane, tx[lane].next_position, position));
    for (longint index = position; index < position + positions; index++)
      if (source.is_am(index))
        fail($sformatf("bench: an AM falls at position %0d", index));
    if (stop_core) begin
      core_clock_stopped = 1;
      #(2.0 * core_period);
    end
    source.pause(position + positions, 1.0e9);
    end_pause(source.pause_position.size() - 2);
    waited = 0;
    sent = 0;
    while (!sent && waited < 1000) begin
      #(2.0);
      waited++;
      sent = 1;
      foreach (tx[lane])
        if (tx[lane].next_position < position + positions)
          sent = 0;
    end
    if (!sent)
      fail($sformatf("bench: lanes did not send positions %0d to %0d", position, position + positions - 1));

    // pin register, receive pipeline and the buffer write take four lane cycles
    #(20.0);
    core_clock_stopped = 0;
  endtask

  // The core reads what its 4-bit pointers show after a stop in which every lane wrote
  // blocks into an empty buffer: blocks mod 16 entries, each holding the last block
  // written to it. The rest are lost, and nothing counts them.
  function automatic void predict_overwrite(int first_row, int blocks);
    int shown;
    int row;
    bit [255:0] content;
    shown = blocks % 16;
    if (blocks > shown)
      overwritten_rows[first_row] = blocks - shown;
    for (int index = 0; index < shown - 8; index++) begin
      row = first_row + blocks - shown + index;
      content = source.row(row + 8);
      foreach (tx[lane])
        source.received_payload[4 * longint'(row) + lane] = content[64 * lane +: 64];
    end
  endfunction

  // core_clk stopped while the lanes send, as in a PLL relock. Eight blocks fill a buffer
  // without overflow, from four pointer phases one position apart; the ninth overwrites the
  // oldest entry and sets the flag, and a long stop loses whole turns of the pointers.
  task automatic core_clock_stop();
    bit [31:0] counts_before [5];
    bit [31:0] counts_after [5];
    string     names [5];
    int        first_row;
    names = '{"REALIGN_COUNT", "LOST_RECORDS", "DESKEW_OVERFLOWS", "SKEW_ERRORS", "AM_CHECK_FAILS"};
    pause_stream();
    wait_quiet(200.0);
    for (int index = 0; index < 5; index++)
      reg_read(REG_REALIGN_COUNT + 12'(index), counts_before[index]);

    for (int round = 0; round < 4; round++) begin
      send_positions(8, 1);
      wait_quiet(200.0);
      expect_lane_status(32'h10F, 32'hF10F, $sformatf("LANE_STATUS after 8 blocks with core_clk stopped, round %0d",
                                                      round));
      send_positions(1, 0);
      wait_quiet(100.0);
    end

    first_row = tx[0].next_row;
    predict_overwrite(first_row, 9);
    send_positions(9, 1);
    wait_quiet(200.0);
    expect_lane_status(32'hF10F, 32'hF10F, "LANE_STATUS after 9 blocks with core_clk stopped");

    first_row = tx[0].next_row;
    predict_overwrite(first_row, 70);
    send_positions(70, 1);
    wait_quiet(200.0);
    expect_lane_status(32'hF10F, 32'hF10F, "LANE_STATUS after 70 blocks with core_clk stopped");
    note($sformatf("core_clk stops: %0d rows overwritten in the elastic buffers", overwritten_lost));
    if (overwritten_lost != 64)
      fail($sformatf("%0d rows were lost to elastic overflow, 64 expected", overwritten_lost));
    for (int index = 0; index < 5; index++) begin
      reg_read(REG_REALIGN_COUNT + 12'(index), counts_after[index]);
      if (counts_after[index] != counts_before[index])
        fail($sformatf("%s went from %0d to %0d across the core_clk stops", names[index], counts_before[index],
                       counts_after[index]));
    end
    resume_stream();
  endtask

  // REALIGN_COUNT, LOST_RECORDS, DESKEW_OVERFLOWS, SKEW_ERRORS and AM_CHECK_FAILS
  task automatic read_alignment_counters(ref bit [31:0] counts [5]);
    for (int index = 0; index < 5; index++)
      reg_read(REG_REALIGN_COUNT + 12'(index), counts[index]);
  endtask

  task automatic expect_alignment_counters(bit [31:0] counts [5], int increase [5], string what);
    string names [5];
    names = '{"REALIGN_COUNT", "LOST_RECORDS", "DESKEW_OVERFLOWS", "SKEW_ERRORS", "AM_CHECK_FAILS"};
    for (int index = 0; index < 5; index++)
      reg_expect(REG_REALIGN_COUNT + 12'(index), counts[index] + increase[index], '1, {names[index], " ", what});
  endtask

  // The first marker position at least margin positions ahead of every lane
  function automatic longint next_marker(longint margin);
    longint position;
    position = source.am_anchor[source.am_anchor.size() - 1];
    while (position < lead_position() + margin)
      position = position + AM_INTERVAL;
    return position;
  endfunction

  // New markers a multiple of 128 positions after the last ones, so a lane that lost no block
  // shows them at its expected address; returns the row that follows them
  function automatic int markers_in_phase();
    longint anchor;
    longint position;
    anchor = source.am_anchor[source.am_anchor.size() - 1];
    position = lead_position() + 2;
    position = position + (128 - (position - anchor) % 128) % 128;
    foreach (tx[lane])
      for (longint index = tx[lane].next_position; index < position; index++)
        if (source.is_am(index))
          fail($sformatf("bench: lane %0d has an AM at %0d before the new markers", lane, index));
    source.restart_am(position);
    return tx[0].next_row + int'(position - tx[0].next_position);
  endfunction

  // core_clk held low for length ns while every lane sends at full rate. Each buffer then
  // holds its unread entries plus the blocks written, and the core reads that count mod 16,
  // so every lane loses shift blocks and the lanes stay in step.
  task automatic stop_in_traffic(string what, real length, int shift);
    bit [31:0] counts_before [5];
    longint    delivered_before;
    for (int index = 0; index < 5; index++)
      reg_read(REG_REALIGN_COUNT + 12'(index), counts_before[index]);
    lane_shift = '{0, 0, 0, 0};
    stop_loss = '{shift, shift, shift, shift};
    stop_window = 1;
    @(posedge core_clk);
    core_clock_stopped = 1;
    #(length);
    core_clock_stopped = 0;
    delivered_before = rows_delivered;
    #(500.0);
    note($sformatf("%s: lanes moved on by %0d %0d %0d %0d rows", what, lane_shift[0], lane_shift[1], lane_shift[2],
                   lane_shift[3]));
    if (stop_window)
      fail($sformatf("%s: the lanes were not back in step", what));
    if (rows_delivered <= delivered_before + 100)
      fail($sformatf("%s: the stream did not go on", what));
    expect_lane_status(32'hF10F, 32'hF1FF, $sformatf("LANE_STATUS after %s", what));
    for (int index = 0; index < 5; index++)
      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index], '1, $sformatf("counter after %s", what));
  endtask

  // core_clk held low for 36 ns while lanes 0 and 2 send at full rate and lanes 1 and 3, 48
  // blocks behind, wait in a pause of the source with their buffers empty. Lanes 0 and 2 lose
  // 16 blocks and set their overflow flags, lanes 1 and 3 lose none, and until the next
  // markers every row carries lanes 0 and 2 sixteen rows ahead. Those markers of lanes 0 and 2
  // lie 16 below their expected addresses and hold the release there, so the lanes realign on
  // them, and lanes 1 and 3 each skip the 16 blocks written up to their own marker.
  task automatic unequal_stop_in_traffic();
    int        delay [4];
    int        increase [5];
    int        sent [4];
    longint    first_sent [4];
    longint    position;
    longint    delivered_before;
    bit [31:0] counts_before [5];
    delay = '{0, 48, 0, 48};
    set_lane_delays(delay);
    #(400.0);
    read_alignment_counters(counts_before);

    // the pause has passed lanes 0 and 2 by the time that lanes 1 and 3 reach it
    position = lead_position() + 40;
    source.pause(position, 80.0);
    while (tx[1].next_position < position || tx[3].next_position < position)
      #(1.0);
    #(20.0);
    lane_shift = '{0, 0, 0, 0};
    stop_loss = '{16, 0, 16, 0};
    stop_window = 1;
    @(posedge core_clk);
    foreach (tx[lane])
      first_sent[lane] = tx[lane].next_position;
    core_clock_stopped = 1;
    #(36.0);
    core_clock_stopped = 0;
    foreach (tx[lane])
      sent[lane] = int'(tx[lane].next_position - first_sent[lane]);
    if (sent[1] != 0 || sent[3] != 0 || sent[0] < 17 || sent[0] > 19 || sent[2] < 17 || sent[2] > 19)
      fail($sformatf("bench: lanes sent %0d %0d %0d %0d blocks while core_clk was stopped", sent[0], sent[1], sent[2],
                     sent[3]));
    delivered_before = rows_delivered;
    #(500.0);
    note($sformatf("core_clk stopped for 36 ns with lanes 1 and 3 paused: lanes moved on by %0d %0d %0d %0d rows",
                   lane_shift[0], lane_shift[1], lane_shift[2], lane_shift[3]));
    foreach (tx[lane])
      if (lane_shift[lane] != stop_loss[lane])
        fail($sformatf("lane %0d moved on by %0d rows after an unequal core_clk stop, %0d expected", lane,
                       lane_shift[lane], stop_loss[lane]));
    if (rows_delivered <= delivered_before + 100)
      fail("the stream did not go on after an unequal core_clk stop");
    expect_lane_status(32'h510F, 32'hF1FF, "LANE_STATUS after an unequal core_clk stop");
    increase = '{0, 0, 0, 0, 0};
    expect_alignment_counters(counts_before, increase, "after an unequal core_clk stop");

    // realignment at the next markers
    stop_jump = 0;
    resync_row = markers_in_phase();
    delivered_before = rows_delivered;
    #(1200.0);
    note($sformatf("markers after an unequal core_clk stop: %0d rows skipped at the port", stop_jump));
    increase = '{1, 64, 0, 0, 1};
    expect_alignment_counters(counts_before, increase, "at the markers after an unequal core_clk stop");
    expect_lane_status(32'h510F, 32'hF1FF, "LANE_STATUS at the markers after an unequal core_clk stop");
    if (stop_window || resync_row >= 0)
      fail("no row after the markers that follow an unequal core_clk stop");
    if (stop_jump != 16)
      fail($sformatf("the port skipped %0d rows at the markers after an unequal core_clk stop, 16 expected",
                     stop_jump));
    if (rows_delivered <= delivered_before + 100)
      fail("stream stopped at the markers after an unequal core_clk stop");
    delay = '{5, 40, 0, 22};
    set_lane_delays(delay);
    pause_stream();
    wait_quiet(600.0);
    check_analysis("unequal core_clk stop", 1);
    resume_stream();
    #(400.0);
  endtask

  // Stops in full traffic. A stop of about 20 blocks costs every lane 16, so the next markers
  // lie 16 below their expected addresses and the lanes realign on them, skipping nothing.
  // A stop of about 68 blocks costs 64, which the 7-bit compare also sees, so the lanes
  // realign in the same way. The blocks overwritten are counted nowhere.
  task automatic core_clock_stop_in_traffic();
    bit [31:0] counts_before [5];
    string     names [5];
    longint    delivered_before;
    int        increase [5];
    names = '{"REALIGN_COUNT", "LOST_RECORDS", "DESKEW_OVERFLOWS", "SKEW_ERRORS", "AM_CHECK_FAILS"};
    expect_lane_status(32'h10F, 32'hF1FF, "LANE_STATUS before the core_clk stops in traffic");

    // markers in phase with no stop pass the check
    for (int index = 0; index < 5; index++)
      reg_read(REG_REALIGN_COUNT + 12'(index), counts_before[index]);
    void'(markers_in_phase());
    #(1000.0);
    for (int index = 0; index < 5; index++)
      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index], '1, {names[index], " after markers in phase"});

    // unequal losses
    unequal_stop_in_traffic();

    // 16 blocks lost
    read_alignment_counters(counts_before);
    stop_in_traffic("core_clk stopped for 36 ns in traffic", 36.0, 16);
    resync_row = markers_in_phase();
    delivered_before = rows_delivered;
    #(1200.0);
    increase = '{1, 0, 0, 0, 1};
    for (int index = 0; index < 5; index++)
      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index] + increase[index], '1,
                 {names[index], " at the markers after a stop of 16 blocks"});
    expect_lane_status(32'hF10F, 32'hF1FF, "LANE_STATUS at the markers after a stop of 16 blocks");
    if (resync_row >= 0)
      fail("no row after the markers that follow a stop of 16 blocks");
    if (rows_delivered <= delivered_before + 100)
      fail("stream stopped at the markers after a stop of 16 blocks");
    pause_stream();
    wait_quiet(600.0);
    check_analysis("core_clk stop of 16 blocks", 1);
    resume_stream();
    #(400.0);

    // 64 blocks lost
    for (int index = 0; index < 5; index++)
      reg_read(REG_REALIGN_COUNT + 12'(index), counts_before[index]);
    stop_in_traffic("core_clk stopped for 132 ns in traffic", 132.0, 64);
    resync_row = markers_in_phase();
    delivered_before = rows_delivered;
    #(1200.0);
    for (int index = 0; index < 5; index++)
      reg_expect(REG_REALIGN_COUNT + 12'(index), counts_before[index] + increase[index], '1,
                 {names[index], " at the markers after a stop of 64 blocks"});
    expect_lane_status(32'hF10F, 32'hF1FF, "LANE_STATUS at the markers after a stop of 64 blocks");
    if (resync_row >= 0)
      fail("no row after the markers that follow a stop of 64 blocks");
    if (rows_delivered <= delivered_before + 100)
      fail("stream stopped at the markers after a stop of 64 blocks");
    note($sformatf("core_clk stops in traffic: %0d rows overwritten in all", overwritten_lost));
  endtask

  // Each reset alone in mid-traffic at its minimum length
  task automatic test_resets();
    real lane_ppm [4];
    int  skew [4];
    bit [31:0] counted_before;
    bit [31:0] counted_after;
    longint    lost_before;
    longint    delivered_before;
    bit [3:0]  flags_left;
    lane_ppm = '{-150.0, 120.0, 200.0, -200.0};
    skew = '{5, 40, 0, 22};
    bring_up_with_lanes(lane_ppm, skew);
    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
    configure_trigger(0, 0, 2, 0, 255, 10);
    start_stream(skew);
    wait_first_beat(3000.0);
    #(800.0);
    core_clock_stop();
    #(300.0);

    // ring reset alone: the stream goes on and the registers keep their values
    @(posedge ring_clk);
    #(4.0);
    ring_rst_n = 0;
    #(RESET_NS);
    ring_rst_n = 1;
    access_after_reset("ring reset");
    reg_expect(REG_ID, ID_VALUE, '1, "ID after ring reset");
    reg_expect(hist_address(0, HIST_CONFIG), model.histogram[0].config_word(), '1, "HIST_CONFIG after ring reset");
    reg_expect(REG_TRIG_CONFIG, model.trigger_config[0], '1, "TRIG_CONFIG after ring reset");
    #(500.0);

    // each lane reset alone, at a different phase of the lane clock
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(REG_LOST_RECORDS, counted_before);
      lost_before = lost_rows;
      loss_allowed = 1;
      case (lane)
        0: @(posedge rx_clk0);
        1: @(posedge rx_clk1);
        2: @(posedge rx_clk2);
        default: @(posedge rx_clk3);
      endcase
      #(lane * 0.5);
      pulse_rx_reset(lane, RESET_NS);
      #(400.0);
      restart_alignment_markers();
      delivered_before = rows_delivered;
      #(1200.0);
      if (rows_delivered <= delivered_before + 100)
        fail($sformatf("stream did not come back after rx_rst_n%0d", lane));
      reg_read(REG_LOST_RECORDS, counted_after);
      check_counted_loss($sformatf("rx_rst_n%0d", lane), lost_rows - lost_before, counted_after - counted_before,
                         1);
      loss_allowed = 0;

      // the overflow flags of the core_clk stops clear lane by lane
      flags_left = 4'hF << (lane + 1);
      reg_expect(REG_LANE_STATUS, {16'd0, flags_left, 12'd0}, 32'hF000,
                 $sformatf("elastic overflow flags after rx_rst_n%0d", lane));
    end
    core_clock_stop_in_traffic();

    // core reset alone, three times
    for (int round = 0; round < 3; round++) begin
      loss_allowed = 1;
      @(posedge ring_clk);
      #(4.0 + round * 0.3);
      core_rst_n = 0;
      model.reset();
      scoreboard_enable = 0;
      #(RESET_NS);
      core_rst_n = 1;
      access_after_reset("core reset");
      #(300.0);
      reg_expect(hist_address(0, HIST_CONFIG), 0, '1, "HIST_CONFIG after core reset");
      reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after core reset");
      reg_expect(REG_TRIG_CONFIG, 0, '1, "TRIG_CONFIG after core reset");
      reg_expect(REG_LANE_STATUS, 0, 32'hF000, "elastic overflow flags after core reset");
      configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
      configure_trigger(0, 0, 2, 0, 255, 10);
      expected_beat = 0;
      resync_pending = 1;
      scoreboard_enable = 1;
      expected_row = 0;
      restart_alignment_markers();
      delivered_before = rows_delivered;
      #(1500.0);
      if (rows_delivered <= delivered_before + 100)
        fail("stream did not come back after core reset");
      reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after realignment from core reset");
    end
    loss_allowed = 0;
    pause_stream();
    wait_quiet(600.0);
    check_analysis("resets", 1);
  endtask

  // Random start, then all resets together at their minimum length at every phase of a crossing
  task automatic test_reset_random();
    real lane_ppm [4];
    int  skew [4];
    longint delivered_before;
    for (int lane = 0; lane < 4; lane++) begin
      lane_ppm[lane] = $urandom_range(400, 0) - 200.0;
      skew[lane] = $urandom_range(48, 0);
    end
    set_lanes(lane_ppm, skew, 1.0e9);
    for (int round = 0; round < 6; round++) begin
      foreach (tx[lane])
        tx[lane].garbage = 1;
      ring.garbage = 1;
      ring.enable_monitor = 0;
      ready_pattern.mode = READY_RANDOM;
      ready_pattern.ready_percent = 50;
      scoreboard_enable = 0;
      #(200.0 + $urandom_range(300, 0));
      case (round % 3)
        0: @(posedge rx_clk0);
        1: @(posedge core_clk);
        default: @(posedge ring_clk);
      endcase
      #(round * core_period / 6.0);
      set_resets(0);
      #(20.0);
      foreach (tx[lane])
        tx[lane].garbage = 0;
      ring.garbage = 0;
      #(RESET_NS - 20.0);
      set_resets(1);
      ready_pattern.mode = READY_ALWAYS;
      #(40.0);
      ring.enable_monitor = 1;
      ring.forget();
      reg_expect(REG_ID, ID_VALUE, '1, "ID after resets");
      reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after resets");
      model.reset();
      configure_histogram(0, 1, round % 2, 6'd1, 5'(round * 3), 32'd0, 8'd200);
      expected_beat = 0;
      expected_row = 0;
      resync_pending = 1;
      loss_allowed = 1;
      scoreboard_enable = 1;
      if (round == 0)
        start_stream(skew);
      else
        restart_alignment_markers();
      delivered_before = rows_delivered;
      #(1500.0);
      if (rows_delivered <= delivered_before + 100)
        fail($sformatf("round %0d: no stream after the resets", round));
      loss_allowed = 0;
      pause_stream();
      wait_quiet(500.0);
      check_analysis($sformatf("reset round %0d", round), 0);
      reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after realignment from reset");
      resume_stream();
    end
  endtask

  // 48 blocks of skew at opposite ppm hold alignment through the next AM; 52 give a skew error
  task automatic test_align();
    real lane_ppm [4];
    int  skew [4];
    bit [31:0] realigns;
    bit [31:0] check_fails;
    bit [31:0] counted;
    bit [31:0] skew_errors;
    bit [31:0] status;
    bit [31:0] lane_skew;
    bit [31:0] counted_before;
    longint    lost_before;
    longint    delivered_before;
    longint    am_position;
    lane_ppm = '{200.0, 60.0, -90.0, -200.0};
    skew = '{0, 20, 33, 48};
    bring_up_with_lanes(lane_ppm, skew);
    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
    start_stream(skew);
    wait_first_beat(3000.0);

    // phases sampled by restarts of the AM sequence
    for (int round = 0; round < 3; round++) begin
      #(700.0 + round * 137.0);
      reg_read(REG_LOST_RECORDS, counted_before);
      lost_before = lost_rows;
      loss_allowed = 1;
      restart_alignment_markers();
      #(800.0);
      loss_allowed = 0;
      reg_read(REG_LOST_RECORDS, counted);
      note($sformatf("restart %0d: %0d rows lost at the port, LOST_RECORDS grew by %0d", round, lost_rows - lost_before,
                     counted - counted_before));
      if (8 * (lost_rows - lost_before) != longint'(counted - counted_before))
        fail($sformatf("restart %0d: %0d rows lost at the port but LOST_RECORDS grew by %0d", round,
                       lost_rows - lost_before, counted - counted_before));
      reg_expect(REG_SKEW_ERRORS, 0, '1, $sformatf("SKEW_ERRORS after restart %0d", round));
      reg_read(REG_LANE_SKEW, lane_skew);
      note($sformatf("LANE_SKEW %h, lane 0 sent %0d blocks before lane 3's AM", lane_skew, skew_sent));
      if (lane_skew[29:24] + 1 < skew_sent || lane_skew[29:24] > skew_sent + 1 || lane_skew[5:0] != 0)
        fail($sformatf("LANE_SKEW %h where lane 0 sent %0d blocks before lane 3's AM", lane_skew, skew_sent));
    end
    reg_read(REG_REALIGN_COUNT, realigns);
    reg_read(REG_AM_CHECK_FAILS, check_fails);
    reg_read(REG_LOST_RECORDS, counted);

    // the next AM arrives where it is due, and nothing realigns
    am_position = source.am_anchor[source.am_anchor.size() - 1] + AM_INTERVAL;
    while (tx[3].next_position < am_position + 200)
      #(500.0);
    reg_expect(REG_REALIGN_COUNT, realigns, '1, "REALIGN_COUNT across the AM at 48 blocks");
    reg_expect(REG_SKEW_ERRORS, 0, '1, "SKEW_ERRORS across the AM at 48 blocks");
    reg_expect(REG_AM_CHECK_FAILS, check_fails, '1, "AM_CHECK_FAILS across the AM at 48 blocks");
    reg_expect(REG_LOST_RECORDS, counted, '1, "LOST_RECORDS across the AM at 48 blocks");

    // lane 3 four blocks later: alignment is lost and found at 52 blocks, a skew error
    tx[3].add_delay(4);
    #(400.0);
    loss_allowed = 1;
    pulse_rx_reset(1, RESET_NS);
    #(400.0);
    restart_alignment_markers();
    #(800.0);
    delivered_before = rows_delivered;
    #(600.0);
    reg_read(REG_SKEW_ERRORS, skew_errors);
    reg_read(REG_LANE_STATUS, status);
    if (skew_errors == 0)
      fail("52 blocks of skew gave no skew error");
    if (status[8])
      fail("aligned at 52 blocks of skew");
    if (rows_delivered != delivered_before)
      fail("rows left the block at 52 blocks of skew");

    // counterexample 1 of the alignment model: the reference lane drops blocks after its AM
    align_with_dropped_blocks(52);
    align_with_dropped_blocks(48);

    // false markers on the lane that opens the window, and three errors on one lane
    early_marker_on_lead_lane(0);
    early_marker_on_lead_lane(1);
    three_errors_on_one_lane();

    // counterexample 5 of the alignment models
    damaged_fill_before_marker();
  endtask

  // Lane 1 is the latest lane, at 48 blocks. A fill with a bad header right before its
  // marker is dropped as fill and costs nothing. With a damaged payload as well, it is taken
  // as the marker where one is due and completes the check. The real marker one block later
  // then opens a window of its own, off the expected address, and the release waits at it
  // until the lead lane overflows its deskew memory or the window expires. Alignment is lost
  // until the next markers. This is a known weakness of the RTL: the run checks that it
  // happens and that the loss is counted.
  task automatic damaged_fill_before_marker();
    longint    am_position;
    longint    lost_before;
    longint    delivered_before;
    int        delay [4];
    bit [31:0] realigns_before;
    bit [31:0] drops_before;
    bit [31:0] drops;
    bit [31:0] counted_before;
    bit [31:0] counted;
    bit [31:0] value;
    bit [31:0] status;

    // the same fill with an exact payload
    am_position = source.am_anchor[source.am_anchor.size() - 1] + AM_INTERVAL;
    tx[1].fill_before[am_position] = 2'b00;
    reg_read(REG_REALIGN_COUNT, realigns_before);
    reg_read(REG_LOST_RECORDS, counted_before);
    reg_read(REG_SKEW_ERRORS, drops_before);
    reg_read(REG_DESKEW_OVERFLOWS, value);
    drops_before = drops_before + value;
    while (tx[1].next_position < am_position + 100)
      #(200.0);
    #(300.0);
    reg_read(REG_SKEW_ERRORS, drops);
    reg_read(REG_DESKEW_OVERFLOWS, value);
    drops = drops + value;
    reg_read(REG_LANE_STATUS, status);
    if (tx[1].fill_before.size() != 0)
      fail("bench: the fill before lane 1's marker was not sent");
    if (drops != drops_before || !status[8])
      fail("a fill with a bad header before the latest marker lost alignment");
    reg_expect(REG_REALIGN_COUNT, realigns_before, '1, "REALIGN_COUNT after a fill before the latest marker");
    reg_expect(REG_LOST_RECORDS, counted_before, '1, "LOST_RECORDS after a fill before the latest marker");

    // Lane 1 at 47 blocks, then the damaged fill. The fill adds a block, which puts lane 1's next
    // marker 49 blocks after lane 0's, where the window always takes it; at 48 it would come 50
    // blocks late, where the interface lets the outcome go either way.
    delay = '{0, 47, 2, 2};
    set_lane_delays(delay);
    am_position = am_position + AM_INTERVAL;
    tx[1].fill_before[am_position] = 2'b00;
    tx[1].fill_flip_before[am_position] = 64'h0000_0000_0000_0100;
    while (tx[0].next_position < am_position - 500)
      #(200.0);
    reg_read(REG_LOST_RECORDS, counted_before);
    lost_before = lost_rows;
    loss_allowed = 1;
    while (tx[1].next_position < am_position + 100)
      #(200.0);
    #(300.0);
    reg_read(REG_SKEW_ERRORS, drops);
    reg_read(REG_DESKEW_OVERFLOWS, value);
    drops = drops + value;
    reg_read(REG_LANE_STATUS, status);
    note($sformatf("damaged fill before lane 1's marker: skew errors and overflows +%0d, aligned %b",
                   drops - drops_before, status[8]));
    if (tx[1].fill_before.size() != 0 || tx[1].fill_flip_before.size() != 0)
      fail("bench: the damaged fill was not sent");
    if (drops != drops_before + 1 || status[8])
      fail("a damaged fill before the latest marker did not lose alignment as the RTL is known to");

    // new markers align the lanes again, and every record lost is counted
    restart_alignment_markers();
    #(1000.0);
    delivered_before = rows_delivered;
    #(600.0);
    loss_allowed = 0;
    reg_read(REG_LOST_RECORDS, counted);
    check_counted_loss("damaged fill before the latest marker", lost_rows - lost_before, counted - counted_before, 0);
    if (rows_delivered <= delivered_before + 100)
      fail("no stream after the markers that follow a damaged fill");
  endtask

  // Lanes only ever move later, since a slow lane cannot catch up
  task automatic set_lane_delays(int delay [4]);
    real base;
    base = 0.0;
    foreach (tx[lane])
      if (tx[lane].start_time - delay[lane] * source.row_period > base)
        base = tx[lane].start_time - delay[lane] * source.row_period;
    foreach (tx[lane])
      tx[lane].start_time = base + delay[lane] * source.row_period;
  endtask

  // Lane 0 leads and sends three control blocks after its AM, which the receiver drops.
  // The window is timed, so lane 1 at 52 blocks is refused although lane 0 wrote only
  // 49 blocks before it; at 48 blocks the lanes align with lane 0's writes as LANE_SKEW.
  task automatic align_with_dropped_blocks(int late);
    int        delay [4];
    bit [31:0] skew_errors_before;
    bit [31:0] skew_errors;
    bit [31:0] status;
    bit [31:0] lane_skew;
    longint    delivered_before;
    int        junk_before;
    delay = '{0, late, 2, 2};
    set_lane_delays(delay);
    #(400.0);
    reg_read(REG_SKEW_ERRORS, skew_errors_before);
    junk_before = tx[0].junk_sent;
    tx[0].junk_after_am = 3;
    loss_allowed = 1;
    delivered_before = rows_delivered;
    restart_alignment_markers();
    #(1000.0);
    reg_read(REG_SKEW_ERRORS, skew_errors);
    reg_read(REG_LANE_STATUS, status);
    reg_read(REG_LANE_SKEW, lane_skew);
    note($sformatf("lane 1 at %0d blocks, lane 0 dropped %0d and sent %0d before lane 1's AM: %s +%0d, LANE_SKEW %h, aligned %b",
                   late, tx[0].junk_sent - junk_before, skew_sent_lane[1], "SKEW_ERRORS",
                   skew_errors - skew_errors_before, lane_skew, status[8]));
    if (tx[0].junk_sent - junk_before != 3)
      fail($sformatf("bench: lane 0 dropped %0d blocks after its AM", tx[0].junk_sent - junk_before));
    if (late > 50) begin
      if (skew_errors == skew_errors_before)
        fail($sformatf("%0d blocks of skew with blocks dropped on lane 0 gave no skew error", late));
      if (status[8])
        fail($sformatf("aligned at %0d blocks of skew with blocks dropped on lane 0", late));
      if (rows_delivered != delivered_before)
        fail($sformatf("rows left the block at %0d blocks of skew with blocks dropped on lane 0", late));
    end else begin
      if (skew_errors != skew_errors_before)
        fail($sformatf("%0d blocks of skew with blocks dropped on lane 0 gave a skew error", late));
      if (!status[8])
        fail($sformatf("not aligned at %0d blocks of skew with blocks dropped on lane 0", late));
      if (rows_delivered <= delivered_before + 100)
        fail($sformatf("no stream at %0d blocks of skew with blocks dropped on lane 0", late));
      if (lane_skew[5:0] != 0)
        fail($sformatf("LANE_SKEW %h, lane 0 is not the reference", lane_skew));
      for (int lane = 1; lane < 4; lane++)
        if (lane_skew[8 * lane +: 6] + 1 < skew_sent_lane[lane] || lane_skew[8 * lane +: 6] > skew_sent_lane[lane] + 1)
          fail($sformatf("LANE_SKEW %h where lane 0 sent %0d blocks before lane %0d's AM", lane_skew,
                         skew_sent_lane[lane], lane));
      loss_allowed = 0;
      delivered_before = rows_delivered;
      #(600.0);
      if (rows_delivered <= delivered_before + 100)
        fail($sformatf("stream stopped at %0d blocks of skew with blocks dropped on lane 0", late));
    end
    loss_allowed = 0;
  endtask

  // Lane 0 opens the window with a false marker one block early: a damaged fill where its
  // marker is due or, in the two-error form, a bad header on its last data block after a
  // damaged fill six rows before. Its real marker is 48 blocks ahead of lane 1's, so lane 1's
  // comes 49 blocks after the false one, which the window always accepts. The real marker
  // carries the address of the false one, so the check passes and no row is lost. The block
  // taken as the marker stays out of the descrambler and spoils lane 0's next data block.
  task automatic early_marker_on_lead_lane(bit two_errors);
    longint    am_position;
    int        delay [4];
    int        increase [5];
    int        last_row;
    int        spoiled_before;
    bit [31:0] counts_before [5];
    bit [31:0] bad_headers;
    string     what;
    what = two_errors ? "two errors before lane 0's marker" : "a damaged fill before lane 0's marker";
    am_position = next_marker(1000);
    delay = '{0, 49, 3, 3};
    set_lane_delays(delay);
    last_row = tx[0].next_row + int'(am_position - 1 - tx[0].next_position);
    if (two_errors) begin
      tx[0].fill_before[am_position - 6] = 2'b11;
      tx[0].fill_flip_before[am_position - 6] = 64'h0000_0100_0000_0000;
      tx[0].row_header[last_row] = 2'b00;
    end else begin
      tx[0].fill_before[am_position] = 2'b00;
      tx[0].fill_flip_before[am_position] = 64'h0000_0000_0000_0100;
    end
    while (tx[0].next_position < am_position - 500)
      #(200.0);
    read_alignment_counters(counts_before);
    reg_read(REG_BAD_HEADERS, bad_headers);
    spoiled_before = tx[0].spoiled_blocks;
    while (tx[1].next_position < am_position + 100)
      #(200.0);
    #(300.0);
    if (tx[0].fill_before.size() != 0 || tx[0].row_shift != 0 || tx[0].spoiled_blocks != spoiled_before + 1)
      fail($sformatf("bench: %s was not sent as asked (fills left %0d, shift %0d, spoiled %0d)", what,
                     tx[0].fill_before.size(), tx[0].row_shift, tx[0].spoiled_blocks - spoiled_before));
    expect_lane_status(32'h10F, 32'h1FF, {"LANE_STATUS after ", what});
    increase = '{0, 0, 0, 0, 0};
    expect_alignment_counters(counts_before, increase, {"after ", what});
    reg_expect(REG_BAD_HEADERS, bad_headers + (two_errors ? 1 : 0), '1, {"BAD_HEADERS_0 after ", what});
    if (expected_row < last_row + 50)
      fail($sformatf("rows stopped at row %0d after %s, row %0d follows its marker", expected_row, what,
                     last_row + 1));
  endtask

  // Three errors on lane 1, the latest lane, within two marker periods. A damaged fill kept as
  // an error block puts the lane a row ahead, so its count is due one block early and it misses
  // its next marker, which has 5 wrong bits. It keeps that phase, and the check passes without
  // it. At the following marker a damaged fill lands where the count is due and completes the
  // check, but the lane keeps its last data block after it, so the real marker is new to the
  // lane and opens a window of its own. Alignment is dropped and found again at new markers.
  // Every record thrown away is counted, lane 1 losing one block more than the others, since
  // its error block pushed its rows back by one.
  task automatic three_errors_on_one_lane();
    longint    first_marker;
    longint    second_marker;
    longint    lost_before;
    longint    delivered_before;
    longint    rows;
    int        delay [4];
    int        increase [5];
    int        spoiled_before;
    bit [31:0] counts_before [5];
    bit [31:0] counts_after [5];
    bit [31:0] bad_headers;
    bit [31:0] status;
    bit [31:0] drops;
    delay = '{0, 48, 2, 2};
    set_lane_delays(delay);
    first_marker = next_marker(1000);
    second_marker = first_marker + AM_INTERVAL;
    tx[1].fill_before[first_marker - 600] = 2'b11;
    tx[1].fill_flip_before[first_marker - 600] = 64'h0000_0100_0000_0000;
    tx[1].am_flip[first_marker] = 64'h0100_0000_0880_0041;
    tx[1].fill_before[second_marker - 1] = 2'b00;
    tx[1].fill_flip_before[second_marker - 1] = 64'h0000_0000_0000_0100;

    // lane 1 misses its marker a row ahead, and the others keep alignment
    while (tx[0].next_position < first_marker - 1000)
      #(200.0);
    read_alignment_counters(counts_before);
    reg_read(REG_BAD_HEADERS + 12'd1, bad_headers);
    spoiled_before = tx[1].spoiled_blocks;
    while (tx[1].next_position < first_marker + 100)
      #(200.0);
    #(300.0);
    if (tx[1].row_shift != 1 || tx[1].spoiled_blocks != spoiled_before + 1)
      fail($sformatf("bench: lane 1 is %0d rows late and spoiled %0d blocks after its first two errors",
                     tx[1].row_shift, tx[1].spoiled_blocks - spoiled_before));
    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS after lane 1 missed its marker a row ahead");
    increase = '{0, 0, 0, 0, 1};
    expect_alignment_counters(counts_before, increase, "after lane 1 missed its marker a row ahead");
    reg_expect(REG_BAD_HEADERS + 12'd1, bad_headers + 1, '1, "BAD_HEADERS_1 after a damaged fill kept");

    // the damaged fill taken as lane 1's next marker
    while (tx[0].next_position < second_marker - 500)
      #(200.0);
    read_alignment_counters(counts_before);
    lost_before = lost_rows;
    loss_allowed = 1;
    while (tx[1].next_position < second_marker + 100)
      #(200.0);
    #(300.0);
    read_alignment_counters(counts_after);
    reg_read(REG_LANE_STATUS, status);
    drops = counts_after[2] - counts_before[2] + counts_after[3] - counts_before[3];
    note($sformatf("three errors on lane 1: deskew overflows +%0d, skew errors +%0d, check failures +%0d, aligned %b",
                   counts_after[2] - counts_before[2], counts_after[3] - counts_before[3],
                   counts_after[4] - counts_before[4], status[8]));
    if (tx[1].fill_before.size() != 0 || tx[1].row_shift != 0 || tx[1].spoiled_blocks != spoiled_before + 2)
      fail($sformatf("bench: lane 1's third error was not taken as its marker (fills left %0d, shift %0d)",
                     tx[1].fill_before.size(), tx[1].row_shift));
    if (drops != 1 || status[8])
      fail("three errors on lane 1 did not drop alignment once");
    if (counts_after[0] != counts_before[0])
      fail("REALIGN_COUNT moved when three errors on lane 1 dropped alignment");
    if (counts_after[4] - counts_before[4] != counts_after[3] - counts_before[3])
      fail("AM_CHECK_FAILS does not follow SKEW_ERRORS when three errors on lane 1 dropped alignment");
    reg_expect(REG_BAD_HEADERS + 12'd1, bad_headers + 1, '1, "BAD_HEADERS_1 after a damaged fill taken as the marker");

    // new markers with lane 1 back at 48 blocks
    delay = '{0, 48, 2, 2};
    set_lane_delays(delay);
    restart_alignment_markers();
    #(1000.0);
    delivered_before = rows_delivered;
    #(600.0);
    loss_allowed = 0;
    read_alignment_counters(counts_after);
    rows = lost_rows - lost_before;
    note($sformatf("three errors on lane 1: %0d rows lost at the port, LOST_RECORDS grew by %0d", rows,
                   counts_after[1] - counts_before[1]));
    if (rows == 0)
      fail("three errors on lane 1: no rows were lost at the port");
    if (longint'(counts_after[1] - counts_before[1]) != 8 * rows + 2)
      fail($sformatf("three errors on lane 1: %0d rows lost at the port but LOST_RECORDS grew by %0d", rows,
                     counts_after[1] - counts_before[1]));
    if (counts_after[0] != counts_before[0] + 1)
      fail("REALIGN_COUNT did not count the alignment after three errors on lane 1");
    if (rows_delivered <= delivered_before + 100)
      fail("no stream after the markers that follow three errors on lane 1");
    pause_stream();
    wait_quiet(600.0);
    check_analysis("three errors on one lane", 0);
    resume_stream();
  endtask

  // Bad headers on data, fill and AM blocks, and payload errors in AMs
  task automatic test_errors();
    real lane_ppm [4];
    int  skew [4];
    longint am_position;
    bit [31:0] realigns;
    int  row;
    lane_ppm = '{200.0, -200.0, 100.0, 0.0};
    skew = '{12, 0, 30, 7};
    bring_up_with_lanes(lane_ppm, skew);
    workload_configuration();

    // a fill with a bad header directly before lane 2's first AM
    tx[2].fill_before[0] = 2'b11;
    start_stream(skew);

    // data blocks, one lane a row
    for (int index = 0; index < 12; index++) begin
      row = 400 + 977 * index;
      tx[index % 4].row_header[row] = (index % 2) ? 2'b11 : 2'b00;
    end
    wait_first_beat(3000.0);
    reg_read(REG_REALIGN_COUNT, realigns);

    // fills: every lane sends fills while the stream pauses
    #(2000.0);
    foreach (tx[lane])
      tx[lane].fill_errors = 2;
    pause_stream();
    wait_quiet(300.0);
    resume_stream();

    // the next AM of every lane carries an error the receiver forgives
    am_position = AM_INTERVAL;
    tx[0].am_header[am_position] = 2'b00;
    tx[0].am_flip[am_position] = 64'h0000_0100_0000_0001;
    tx[1].am_header[am_position] = 2'b11;
    tx[2].am_flip[am_position] = 64'h8000_0000_0004_0002;
    tx[3].am_flip[am_position] = 64'h0000_0010_2000_4008;
    while (tx[3].next_position < am_position + 300)
      #(1000.0);
    pause_stream();
    wait_quiet(800.0);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(REG_BAD_HEADERS + 12'(lane), tx[lane].error_blocks_sent, '1, $sformatf("BAD_HEADERS_%0d", lane));
    reg_expect(REG_REALIGN_COUNT, realigns, '1, "REALIGN_COUNT after forgiven errors");
    reg_expect(REG_AM_CHECK_FAILS, 0, '1, "AM_CHECK_FAILS after forgiven errors");
    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after forgiven errors");
    reg_expect(REG_LANE_STATUS, 32'h10F, 32'hF10F, "LANE_STATUS after errors");
    check_analysis("errors", 1);

    // counterexample 2 of the alignment model while aligned, and a marker lost on lane 1:
    // the lane keeps its phase and only its next data block is spoiled
    am_position = 2 * AM_INTERVAL;
    tx[3].fill_before[am_position] = 2'b00;
    tx[1].am_flip[am_position] = 64'h0100_0000_0880_0041;
    resume_stream();
    while (tx[0].next_position < am_position + 300 || tx[1].next_position < am_position + 300
           || tx[2].next_position < am_position + 300 || tx[3].next_position < am_position + 300)
      #(1000.0);
    pause_stream();
    wait_quiet(800.0);
    if (tx[1].spoiled_blocks != 1 || tx[3].fill_before.size() != 0 || tx[2].fill_before.size() != 0)
      fail($sformatf("bench: lane 1 spoiled %0d data blocks, fills left before AMs %0d %0d", tx[1].spoiled_blocks,
                     tx[2].fill_before.size(), tx[3].fill_before.size()));
    reg_expect(REG_AM_CHECK_FAILS, 1, '1, "AM_CHECK_FAILS after a missing marker");
    reg_expect(REG_REALIGN_COUNT, realigns, '1, "REALIGN_COUNT after a missing marker");
    reg_expect(REG_SKEW_ERRORS, 0, '1, "SKEW_ERRORS after a missing marker");
    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after a missing marker");
    reg_expect(REG_DESKEW_OVERFLOWS, 0, '1, "DESKEW_OVERFLOWS after a missing marker");
    reg_expect(REG_LANE_STATUS, 32'h10F, 32'hF10F, "LANE_STATUS after a missing marker");
    check_analysis("missing marker", 1);
    damaged_markers(3 * AM_INTERVAL);
  endtask

  // Markers damaged where they are due, in two marker periods from first_position, with 1
  // to 5 wrong bits within one byte or spread over bytes. A good header with more than 4
  // wrong bits is refused, so the lane misses the marker and its next data block is
  // spoiled; a bad header is taken whatever the payload. One lane of each period keeps its
  // marker, so each period costs exactly one check failure.
  task automatic damaged_markers(longint first_position);
    bit [63:0] flip [2][4];
    bit [1:0]  header [2][4];
    int        refused [4];
    int        spoiled_before [4];
    longint    position;
    longint    last_position;
    bit [31:0] check_fails;
    bit [31:0] realigns;
    bit        behind;
    flip[0] = '{64'h0000_0000_0000_001F, 64'h0000_2000_0000_0000, 64'h000C_0000_0000_0000, 64'h0000_0000_0700_0300};
    flip[1] = '{64'h0F00_0000_0000_0000, 64'h0000_0000_0007_0000, 64'h4000_0300_4000_0100, 64'h0000_0000_1F00_0000};
    header[0] = '{2'b10, 2'b10, 2'b10, 2'b10};
    header[1] = '{2'b10, 2'b10, 2'b10, 2'b00};
    refused = '{0, 0, 0, 0};
    reg_read(REG_AM_CHECK_FAILS, check_fails);
    reg_read(REG_REALIGN_COUNT, realigns);
    for (int period = 0; period < 2; period++) begin
      position = first_position + period * AM_INTERVAL;
      foreach (tx[lane]) begin
        if (!source.is_am(position))
          fail($sformatf("bench: no AM at position %0d", position));
        tx[lane].am_flip[position] = flip[period][lane];
        if (header[period][lane] != 2'b10)
          tx[lane].am_header[position] = header[period][lane];
        if (header[period][lane] == 2'b10 && $countones(flip[period][lane]) > 4)
          refused[lane]++;
      end
    end
    foreach (tx[lane])
      spoiled_before[lane] = tx[lane].spoiled_blocks;

    // two more periods of traffic would take histogram 0 past trigger 3's bound
    configure_trigger(3, 0, 2, 0, 255, 32'd1_000_000);

    last_position = first_position + AM_INTERVAL + 300;
    resume_stream();
    behind = 1;
    while (behind) begin
      #(1000.0);
      behind = 0;
      foreach (tx[lane])
        if (tx[lane].next_position < last_position)
          behind = 1;
    end
    pause_stream();
    wait_quiet(800.0);

    foreach (tx[lane])
      if (tx[lane].spoiled_blocks - spoiled_before[lane] != refused[lane])
        fail($sformatf("bench: lane %0d spoiled %0d data blocks after %0d refused markers", lane,
                       tx[lane].spoiled_blocks - spoiled_before[lane], refused[lane]));
    reg_expect(REG_AM_CHECK_FAILS, check_fails + 2, '1, "AM_CHECK_FAILS after damaged markers");
    reg_expect(REG_REALIGN_COUNT, realigns, '1, "REALIGN_COUNT after damaged markers");
    reg_expect(REG_SKEW_ERRORS, 0, '1, "SKEW_ERRORS after damaged markers");
    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after damaged markers");
    reg_expect(REG_DESKEW_OVERFLOWS, 0, '1, "DESKEW_OVERFLOWS after damaged markers");
    reg_expect(REG_LANE_STATUS, 32'h10F, 32'hF10F, "LANE_STATUS after damaged markers");
    for (int lane = 0; lane < 4; lane++)
      reg_expect(REG_BAD_HEADERS + 12'(lane), tx[lane].error_blocks_sent, '1,
                 $sformatf("BAD_HEADERS_%0d after damaged markers", lane));
    check_analysis("damaged markers", 1);
  endtask

  // Random and bursty ready without loss, then a stall that overflows
  task automatic test_backpressure();
    real lane_ppm [4];
    int  skew [4];
    bit [31:0] overflows;
    bit [31:0] counted;
    bit [31:0] status;
    longint    lost_before;
    longint    delivered_before;
    lane_ppm = '{-60.0, 200.0, -200.0, 140.0};
    skew = '{48, 0, 25, 9};
    bring_up_with_lanes(lane_ppm, skew);
    workload_configuration();
    start_stream(skew);
    wait_first_beat(3000.0);
    ready_pattern.mode = READY_RANDOM;
    ready_pattern.ready_percent = 97;
    #(2500.0);
    ready_pattern.mode = READY_BURSTY;
    #(2500.0);
    ready_pattern.mode = READY_RANDOM;
    ready_pattern.ready_percent = 50;
    #(1000.0);
    ready_pattern.mode = READY_ALWAYS;
    #(500.0);
    ready_pattern.add_stall(core_cycle + cycles_in(9.4), cycles_in(13.2));
    #(600.0);
    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after allowed backpressure");
    reg_expect(REG_DESKEW_OVERFLOWS, 0, '1, "DESKEW_OVERFLOWS after allowed backpressure");

    // counterexample 3 of the release model: ready high one cycle in two, then one in
    // three, while bursts of 16 rows wait in the deskew memories
    throttle_stream(16, 100.0, 20);
    #(150.0);
    ready_cycles(2, cycles_in(941.1));
    ready_cycles(3, cycles_in(941.1));
    ready_pattern.mode = READY_ALWAYS;
    #(800.0);
    reg_expect(REG_LOST_RECORDS, 0, '1, "LOST_RECORDS after ready in cycles");
    reg_expect(REG_DESKEW_OVERFLOWS, 0, '1, "DESKEW_OVERFLOWS after ready in cycles");

    // overflow
    loss_allowed = 1;
    lost_before = lost_rows;
    ready_pattern.add_stall(core_cycle + cycles_in(9.4), cycles_in(376.4));
    #(600.0);
    reg_read(REG_DESKEW_OVERFLOWS, overflows);
    reg_read(REG_LOST_RECORDS, counted);
    reg_read(REG_LANE_STATUS, status);
    note($sformatf("overflow: LOST_RECORDS %0d, DESKEW_OVERFLOWS %0d", counted, overflows));
    if (overflows == 0)
      fail($sformatf("a %0d-cycle stall gave no deskew overflow", cycles_in(376.4)));
    if (counted == 0)
      fail($sformatf("a %0d-cycle stall gave no counted loss", cycles_in(376.4)));
    restart_alignment_markers();
    delivered_before = rows_delivered;
    #(1500.0);
    if (rows_delivered <= delivered_before + 100)
      fail("stream did not come back after the overflow");
    if (lost_rows == lost_before)
      fail("no rows were lost at the port after the overflow");

    // counterexample 4 of the release model: an overflow while rows are still released
    // one in three cycles, then a realignment, after which no row may leave twice
    reg_read(REG_DESKEW_OVERFLOWS, overflows);
    ready_pattern.set_cycle(core_cycle + 2, 3);
    #(400.0);
    ready_pattern.mode = READY_ALWAYS;
    reg_expect(REG_DESKEW_OVERFLOWS, overflows + 1, '1, "DESKEW_OVERFLOWS after ready one cycle in three");
    restart_alignment_markers();
    delivered_before = rows_delivered;
    #(1500.0);
    if (rows_delivered <= delivered_before + 100)
      fail("stream did not come back after the overflow with rows in flight");
    loss_allowed = 0;
    pause_stream();
    wait_quiet(800.0);
    reg_read(REG_LOST_RECORDS, counted);
    check_counted_loss("overflow", lost_rows - lost_before, counted, 0);
    check_analysis("backpressure", 1);
  endtask

  // Pauses of pause_ns after every group of rows, the same positions on every lane
  task automatic throttle_stream(int rows, real pause_ns, int groups);
    longint position;
    position = lead_position() + 2;
    for (int group = 1; group <= groups; group++)
      source.pause(position + group * rows, pause_ns);
  endtask

  // record_ready high one cycle in length for a number of cycles; rows must wait in the
  // deskew memories, so that the release runs against its credits
  task automatic ready_cycles(int length, int cycles);
    int high;
    int taken;
    int streak;
    int longest;
    high = 0;
    taken = 0;
    streak = 0;
    longest = 0;
    ready_pattern.set_cycle(core_cycle + 2, length);
    repeat (2)
      @(posedge core_clk);
    repeat (cycles) begin
      @(posedge core_clk);
      if (record_ready === 1'b1) begin
        high++;
        if (record_valid === 1'b1) begin
          taken++;
          streak++;
          if (streak > longest)
            longest = streak;
        end else begin
          streak = 0;
        end
      end
    end
    note($sformatf("ready one cycle in %0d: %0d cycles high, %0d beats taken, at most %0d in a row", length, high,
                   taken, longest));
    if (high < cycles / length || high > cycles / length + 1)
      fail($sformatf("bench: ready was high %0d of %0d cycles, one in %0d expected", high, cycles, length));
    if (longest < 12)
      fail($sformatf("bench: with ready one cycle in %0d no backlog of rows formed", length));
  endtask

  function automatic bit [255:0] sample_row(bit [5:0] metric, bit [23:0] value);
    bit [255:0] row;
    for (int index = 0; index < 8; index++)
      row[32 * index +: 32] = htg_tb_source::make_record(2'd1, metric, value);
    return row;
  endfunction

  // Linear and log-linear mapping, forwarding, saturation by preset, percentile and triggers
  task automatic test_histogram();
    real lane_ppm [4];
    int  skew [4];
    bit [3:0]   opcode;
    bit [255:0] row;
    int  bin_list [$];
    lane_ppm = '{30.0, -30.0, 120.0, -170.0};
    skew = '{3, 0, 14, 9};
    bring_up_with_lanes(lane_ppm, skew);
    source.sample_metric = '{6'd1, 6'd2, 6'd3, 6'd2};
    source.metric_mix = 1;
    configure_histogram(0, 1, 0, 6'd1, 5'd14, 32'd100, 8'd128);
    configure_histogram(1, 1, 1, 6'd2, 5'd2, 32'd0, 8'd200);
    configure_histogram(2, 1, 0, 6'd3, 5'd4, 32'd0, 8'd64);
    histogram_triggers();
    start_stream(skew);
    wait_first_beat(3000.0);
    #(2000.0);
    pause_stream();
    wait_quiet(600.0);
    check_analysis("histogram traffic", 0);
    bin_list = '{0, 1, 9, 128, 255};
    check_bins("histogram traffic", 0, bin_list);
    bin_list = '{0, 7, 8, 100, 239};
    check_bins("histogram traffic", 1, bin_list);
    bin_list = '{0, 3, 16, 200, 255};
    check_bins("histogram traffic", 2, bin_list);
    for (int index = 0; index < histograms; index++)
      check_range_sums("histogram traffic", index, index % 2);
    histogram_triggers();

    // same bin and same word back to back in every slot
    for (int index = 0; index < 24; index++)
      source.directed.push_back(sample_row(6'd1, 24'(100 + 64'd5 * (64'd1 << 14))));
    for (int index = 0; index < 24; index++)
      source.directed.push_back(sample_row(6'd1, 24'(100 + ((index % 2) ? 64'd7 : 64'd6) * (64'd1 << 14))));
    for (int index = 0; index < 16; index++) begin
      row = sample_row(6'd2, 24'(4 * (16 + index % 2)));
      row[32 * 3 +: 32] = htg_tb_source::make_record(2'd1, 6'd3, 24'(16 * (40 + index % 3)));
      source.directed.push_back(row);
    end
    source.mix = MIX_IDLE;
    resume_stream();
    #(600.0);
    pause_stream();
    wait_quiet(600.0);
    check_analysis("back-to-back hits", 0);
    bin_list = '{5, 6, 7};
    check_bins("back-to-back hits", 0, bin_list);
    bin_list = '{16, 17};
    check_bins("back-to-back hits", 1, bin_list);

    // clear and preset are refused while enabled
    ring.write(hist_address(2, HIST_COMMAND), 32'd1, opcode);
    if (opcode != OP_ERROR)
      fail($sformatf("clear of an enabled histogram gave opcode %0d", opcode));
    ring.write(hist_address(2, HIST_COMMAND), 32'd2, opcode);
    if (opcode != OP_ERROR)
      fail($sformatf("preset of an enabled histogram gave opcode %0d", opcode));

    // saturation by preset
    model.histogram[2].enable = 0;
    reg_write(hist_address(2, HIST_CONFIG), model.histogram[2].config_word());
    reg_write(hist_address(2, HIST_COMMAND), 32'd1);
    model.histogram[2].clear();
    #(200.0);
    reg_expect(hist_address(2, HIST_STATUS), 0, 32'h3, "HIST_STATUS after clear");
    reg_write(hist_address(2, HIST_PRESET_SELECT), {22'd0, 2'd1, 8'd10});
    reg_write(hist_address(2, HIST_PRESET_VALUE), 32'hFFFF_FFF0);
    reg_write(hist_address(2, HIST_COMMAND), 32'd2);
    model.histogram[2].preset(1, 10, 32'hFFFF_FFF0);
    reg_write(hist_address(2, HIST_PRESET_SELECT), {22'd0, 2'd2, 8'd10});
    reg_write(hist_address(2, HIST_PRESET_VALUE), 32'hFFFF_FFFE);
    reg_write(hist_address(2, HIST_COMMAND), 32'd2);
    model.histogram[2].preset(2, 10, 32'hFFFF_FFFE);
    reg_write(hist_address(2, HIST_PRESET_SELECT), {22'd0, 2'd0, 8'd200});
    reg_write(hist_address(2, HIST_PRESET_VALUE), 32'd1000);
    reg_write(hist_address(2, HIST_COMMAND), 32'd2);
    model.histogram[2].preset(0, 200, 32'd1000);
    model.histogram[2].enable = 1;
    reg_write(hist_address(2, HIST_CONFIG), model.histogram[2].config_word());
    for (int index = 0; index < 30; index++)
      source.directed.push_back(sample_row(6'd3, 24'(16 * 10 + index % 16)));
    resume_stream();
    #(500.0);
    pause_stream();
    wait_quiet(600.0);
    if (!model.histogram[2].saturated)
      fail("bench: saturation case did not saturate the model");
    check_analysis("saturation", 0);
    bin_list = '{10, 200};
    check_bins("saturation", 2, bin_list);

    // every histogram in the other mapping, with the triggers moved around
    for (int index = 0; index < histograms; index++) begin
      set_histogram_enable(index, 0);
      clear_histogram(index);
    end
    #(200.0);
    configure_histogram(0, 1, 1, 6'd1, 5'd0, 32'd0, 8'd100);
    configure_histogram(1, 1, 0, 6'd2, 5'd12, 32'd3000, 8'd180);
    configure_histogram(2, 1, 1, 6'd3, 5'd1, 32'd0, 8'd40);
    configure_trigger(0, 2, 1, 30, 0, 0);
    configure_trigger(1, 0, 3, 0, 255, 0);
    configure_trigger(2, 1, 1, 200, 0, 0);
    configure_trigger(3, 2, 2, 0, 255, 0);
    configure_trigger(4, 0, 2, 0, 255, 10);
    configure_trigger(5, 1, 2, 50, 40, 0);
    configure_trigger(6, 2, 1, 250, 0, 0);
    configure_trigger(7, 1, 3, 0, 255, 0);
    source.mix = MIX_TRAFFIC;
    resume_stream();
    #(2000.0);
    pause_stream();
    wait_quiet(600.0);
    check_analysis("second mapping", 0);
    bin_list = '{0, 9, 40, 100, 160};
    check_bins("second mapping", 2, bin_list);
    bin_list = '{3, 64, 120};
    check_bins("second mapping", 0, bin_list);
    for (int index = 0; index < histograms; index++)
      check_range_sums("second mapping", index, (index + 1) % 2);
    check_revisits();
    check_analysis("after clears", 0);
    percentile_after_clear();
  endtask

  // Every record of a row is a metric 7 sample, half of them 0 and half high, two of each
  // in every beat and every copy taking both in turn
  function automatic bit [255:0] split_row();
    bit [255:0] row;
    for (int index = 0; index < 8; index++)
      row[32 * index +: 32] = htg_tb_source::make_record(2'd1, 6'd7, ((index + index / 4) % 2) ? 24'd51200 : 24'd0);
    return row;
  endfunction

  // Status and trigger bits of completed visits, read between two equal HIST_VISITS reads
  task automatic sample_visit(int index, bit [7:0] trigger_mask, ref bit [31:0] status_of [int],
                              ref bit [7:0] triggers_of [int]);
    bit [31:0] opened;
    bit [31:0] closed;
    bit [31:0] status;
    bit [31:0] state;
    reg_read(hist_address(index, HIST_VISITS), opened);
    reg_read(hist_address(index, HIST_STATUS), status);
    reg_read(REG_TRIGGER_STATE, state);
    reg_read(hist_address(index, HIST_VISITS), closed);
    if (opened != closed)
      return;
    if (status_of.exists(opened) && (status_of[opened] != status || triggers_of[opened] != (state[7:0] & trigger_mask)))
      fail($sformatf("histogram %0d visit %0d read status %h triggers %b, then %h %b", index, opened, status_of[opened],
                     triggers_of[opened], status, state[7:0] & trigger_mask));
    status_of[opened] = status;
    triggers_of[opened] = state[7:0] & trigger_mask;
  endtask

  // Checks each visit read after the first hit. Visits up to first_visits ended before that hit
  // and latched T = 0. The visit in progress then latched T = 0, or a few hits if it began just
  // before the first write. The first visit that latched hits reads bin 0 when it began within
  // a few cycles of the first write, because bin 0 has grown past q T / 256 by the time it is
  // read, and the high bin otherwise. Every later visit reads the high bin.
  task automatic check_visits(int index, int high_bin, int valid_bit, int limit_bit, bit [31:0] first_visits,
                              bit [31:0] status_of [int], bit [7:0] triggers_of [int]);
    bit [31:0] status;
    bit [7:0]  expected;
    int        settled;
    bit        earlier_valid;
    settled = 0;
    foreach (status_of[visit]) begin
      status = status_of[visit];
      earlier_valid = status_of.exists(visit - 1) && status_of[visit - 1][2];
      if (status[1] || status[0])
        fail($sformatf("histogram %0d visit %0d status %h has clearing or saturated set", index, visit, status));
      if (visit <= first_visits) begin
        if (status[2] || status[15:8] != 8'd0)
          fail($sformatf("histogram %0d visit %0d latched T = 0 but reads valid %0d bin %0d", index, visit, status[2],
                         status[15:8]));
      end else if (visit == first_visits + 1) begin
        if (status[2] ? (status[15:8] != 8'd0 && status[15:8] != 8'(high_bin)) : (status[15:8] != 8'd0))
          fail($sformatf("histogram %0d visit %0d, in progress at the first hit, reads valid %0d bin %0d", index,
                         visit, status[2], status[15:8]));
      end else if (visit == first_visits + 2 && !earlier_valid) begin
        if (!status[2] || (status[15:8] != 8'd0 && status[15:8] != 8'(high_bin)))
          fail($sformatf("histogram %0d visit %0d, the first to latch hits, reads valid %0d bin %0d", index, visit,
                         status[2], status[15:8]));
      end else begin
        settled++;
        if (!status[2] || status[15:8] != 8'(high_bin))
          fail($sformatf("histogram %0d visit %0d reads valid %0d bin %0d, expected bin %0d", index, visit, status[2],
                         status[15:8], high_bin));
      end
      expected = 8'd0;
      expected[valid_bit] = status[2];
      expected[limit_bit] = status[2] && status[15:8] >= 8'(high_bin);
      if (triggers_of[visit] != expected)
        fail($sformatf("histogram %0d visit %0d with status %h gives triggers %b, expected %b", index, visit, status,
                       triggers_of[visit], expected));
    end
    note($sformatf("histogram %0d: %0d visits read, %0d of them after the first with hits, from visit %0d", index,
                   status_of.size(), settled, first_visits));
    if (settled < 2)
      fail($sformatf("bench: histogram %0d has %0d visits read after the first with hits", index, settled));
  endtask

  // Second review, case 2: a total that kept growing through a visit would leave no bin
  // reaching q T / 256 for the first hundred visits closed a clear. Histogram 1 maps the high
  // hits to bin 200, so that the result of such a search, bin 255, differs from the right one.
  task automatic percentile_after_clear();
    bit [31:0] first_visits [2];
    bit [31:0] visits [2];
    bit [31:0] status_of_0 [int];
    bit [31:0] status_of_1 [int];
    bit [7:0]  triggers_of_0 [int];
    bit [7:0]  triggers_of_1 [int];
    bit [31:0] status;
    longint    beats_before;
    real       first_hit;
    int        bin_list [$];
    for (int index = 0; index < histograms; index++) begin
      set_histogram_enable(index, 0);
      clear_histogram(index);
    end
    #(200.0);
    configure_histogram(0, 1, 0, 6'd7, 5'd0, 32'd0, 8'd255);
    configure_histogram(1, 1, 0, 6'd7, 5'd8, 32'd0, 8'd255);
    configure_histogram(2, 1, 0, 6'd8, 5'd0, 32'd0, 8'd255);
    configure_trigger(0, 0, 1, 255, 0, 0);
    configure_trigger(1, 0, 1, 0, 0, 0);
    configure_trigger(2, 1, 1, 200, 0, 0);
    configure_trigger(3, 1, 1, 201, 0, 0);
    configure_trigger(4, 2, 1, 0, 0, 0);
    configure_trigger(5, 2, 1, 255, 0, 0);
    configure_trigger(6, 1, 1, 0, 0, 0);
    configure_trigger(7, 0, 0, 0, 0, 0);

    // T = 0: no valid percentile, and no condition 1 trigger even at limit 0
    #(400.0);
    for (int index = 0; index < histograms; index++)
      reg_expect(hist_address(index, HIST_STATUS), 32'd0, 32'hFF07, $sformatf("histogram %0d HIST_STATUS with T = 0",
                 index));
    check_analysis("percentile with no hits", 0);
    if (trigger !== 8'd0)
      fail($sformatf("trigger port %b with every total 0", trigger));
    trigger_never = 8'b0011_1000;

    // full load of split hits, read from the first hit on
    for (int row = 0; row < 6000; row++)
      source.directed.push_back(split_row());
    source.mix = MIX_IDLE;
    beats_before = beats_taken;
    resume_stream();
    while (beats_taken == beats_before)
      @(posedge core_clk);
    first_hit = $realtime;
    reg_read(hist_address(0, HIST_VISITS), first_visits[0]);
    reg_read(hist_address(1, HIST_VISITS), first_visits[1]);
    if ($realtime - first_hit > 1500.0)
      fail("bench: visits at the first hit were read too late to be sure that they latched T = 0");
    visits = first_visits;
    while ((visits[0] < first_visits[0] + 6 || visits[1] < first_visits[1] + 6) && $realtime - first_hit < 16000.0) begin
      sample_visit(0, 8'b0000_0011, status_of_0, triggers_of_0);
      sample_visit(1, 8'b0100_1100, status_of_1, triggers_of_1);
      reg_read(hist_address(2, HIST_STATUS), status);
      if (status[2] || status[15:8] != 8'd0)
        fail($sformatf("histogram 2 with T = 0 reads valid %0d bin %0d during traffic", status[2], status[15:8]));
      reg_read(hist_address(0, HIST_VISITS), visits[0]);
      reg_read(hist_address(1, HIST_VISITS), visits[1]);
    end
    if (visits[0] < first_visits[0] + 6 || visits[1] < first_visits[1] + 6)
      fail($sformatf("bench: visits went from %0d and %0d to %0d and %0d in 16 us of traffic", first_visits[0],
                     first_visits[1], visits[0], visits[1]));
    check_visits(0, 255, 1, 0, first_visits[0], status_of_0, triggers_of_0);
    check_visits(1, 200, 6, 2, first_visits[1], status_of_1, triggers_of_1);
    pause_stream();
    wait_quiet(600.0);
    check_analysis("percentile after clear", 0);
    bin_list = '{0, 200, 255};
    check_bins("percentile after clear", 0, bin_list);
    check_bins("percentile after clear", 1, bin_list);
  endtask

  task automatic histogram_triggers();
    configure_trigger(0, 0, 1, 60, 0, 0);
    configure_trigger(1, 1, 1, 120, 0, 0);
    configure_trigger(2, 2, 2, 0, 10, 100);
    configure_trigger(3, 1, 2, 8, 15, 3);
    configure_trigger(4, 2, 1, 254, 0, 0);
    configure_trigger(5, 0, 2, 255, 255, 0);
    configure_trigger(6, 1, 2, 240, 255, 0);
    configure_trigger(7, 2, 2, 10, 10, 32'hFFFF_FFF0);
  endtask

  // A MAX_REVISIT write clears only its own histogram, and a clear starts no interval
  task automatic check_revisits();
    bit [31:0] loaded [4];
    bit [31:0] value;
    for (int index = 0; index < histograms; index++) begin
      reg_read(hist_address(index, HIST_MAX_REVISIT), loaded[index]);
      if (loaded[index] <= 32'd160)
        fail($sformatf("bench: histogram %0d MAX_REVISIT %0d after traffic is no longer than an idle visit", index,
                       loaded[index]));
    end
    for (int index = 0; index < histograms; index++) begin
      reg_write(hist_address(index, HIST_MAX_REVISIT), 32'd0);
      for (int other = 0; other < histograms; other++) begin
        reg_read(hist_address(other, HIST_MAX_REVISIT), value);
        if (other <= index ? (value > IDLE_VISIT) : (value != loaded[other]))
          fail($sformatf("MAX_REVISIT of histogram %0d reads %0d after a write to histogram %0d's (was %0d)", other,
                         value, index, loaded[other]));
      end
    end

    for (int index = 0; index < histograms; index++)
      set_histogram_enable(index, 0);
    for (int index = 0; index < histograms; index++)
      reg_write(hist_address(index, HIST_MAX_REVISIT), 32'd0);
    #(600.0);
    for (int index = 0; index < histograms; index++)
      reg_expect(hist_address(index, HIST_MAX_REVISIT), IDLE_VISIT, '1, "MAX_REVISIT with no traffic");
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < histograms; index++) begin
        #($urandom_range(130, 1) * 1.0);
        clear_histogram(index);
      end
    #(600.0);
    for (int index = 0; index < histograms; index++)
      reg_expect(hist_address(index, HIST_MAX_REVISIT), IDLE_VISIT, '1, "MAX_REVISIT across clears");
  endtask

  function automatic bit [255:0] idle_row();
    bit [255:0] row;
    for (int index = 0; index < 8; index++)
      row[32 * index +: 32] = source.idle_record();
    return row;
  endfunction

  function automatic bit [255:0] tag_row(int slot, bit [1:0] kind, bit [7:0] tag);
    bit [255:0] row;
    row = idle_row();
    row[32 * slot +: 32] = htg_tb_source::make_record(kind, 6'd5, {16'd0, tag});
    return row;
  endfunction

  // Starts of tags 2*row and 2*row+1 in every slot, leaving out tag 17*group of each group when thinned
  function automatic bit [255:0] start_row(int row, bit thinned);
    bit [255:0] value;
    int         tag;
    value = idle_row();
    for (int index = 0; index < 8; index++) begin
      tag = 2 * row + index / 4;
      if (!(thinned && tag % 16 == tag / 16))
        value[32 * index +: 32] = htg_tb_source::make_record(2'd2, 6'd5, {16'd0, 8'(tag)});
    end
    return value;
  endfunction

  task automatic set_timestamp(bit [31:0] value);
    reg_write(REG_TIMESTAMP, value);
    model.set_timestamp(value);
    reg_expect(REG_TIMESTAMP, value, '1, "TIMESTAMP after preset");
  endtask

  // Orphans, restarts, stalls inside a latency, wrap, stale tags and the close on resync
  task automatic test_matcher();
    real lane_ppm [4];
    int  skew [4];
    longint delivered_before;
    lane_ppm = '{-200.0, 200.0, -10.0, 90.0};
    skew = '{0, 6, 48, 20};
    bring_up_with_lanes(lane_ppm, skew);
    configure_histogram(0, 1, 1, 6'd5, 5'd0, 32'd0, 8'd128);
    configure_histogram(1, 1, 0, 6'd5, 5'd0, 32'd0, 8'd250);
    configure_histogram(2, 1, 0, 6'd1, 5'd16, 32'd0, 8'd20);
    configure_trigger(0, 1, 2, 10, 10, 0);
    configure_trigger(1, 1, 2, 16, 16, 0);
    configure_trigger(2, 1, 2, 0, 0, 0);
    configure_trigger(3, 0, 1, 40, 0, 0);
    source.start_percent = 15;
    source.orphan_percent = 20;
    source.restart_percent = 20;
    start_stream(skew);
    wait_first_beat(3000.0);
    #(1500.0);
    pause_stream();
    wait_quiet(400.0);
    check_analysis("matcher traffic", 1);

    // a stall between start and end leaves the latency in rows
    source.mix = MIX_CLOSE_TAGS;
    for (int index = 0; index < 40; index++)
      source.directed.push_back(idle_row());
    source.directed.push_back(tag_row(0, 2'd2, 8'd10));
    for (int index = 0; index < 9; index++)
      source.directed.push_back(idle_row());
    source.directed.push_back(tag_row(0, 2'd3, 8'd10));
    source.directed.push_back(tag_row(1, 2'd3, 8'd77));
    source.directed.push_back(tag_row(2, 2'd2, 8'd3));
    source.directed.push_back(tag_row(2, 2'd2, 8'd3));
    source.directed.push_back(tag_row(2, 2'd3, 8'd3));
    stall_record = htg_tb_source::make_record(2'd2, 6'd5, 24'd10);
    resume_stream();
    #(300.0);
    if (stall_record != 0)
      fail("bench: the stall between start and end was not placed");
    source.mix = MIX_IDLE;

    // wrap of the timestamp
    pause_stream();
    wait_quiet(300.0);
    set_timestamp(32'hFFFF_FFF8);
    source.directed.push_back(tag_row(3, 2'd2, 8'd200));
    for (int index = 0; index < 15; index++)
      source.directed.push_back(idle_row());
    source.directed.push_back(tag_row(3, 2'd3, 8'd200));
    source.directed.push_back(tag_row(1, 2'd2, 8'd44));
    resume_stream();
    #(300.0);

    // tag 44 of slot 1 goes stale after three changes of timestamp bit 30
    pause_stream();
    wait_quiet(300.0);
    set_timestamp(32'h4000_0010);
    set_timestamp(32'h0000_0020);
    set_timestamp(32'h4000_0030);
    source.directed.push_back(tag_row(1, 2'd3, 8'd44));
    source.directed.push_back(tag_row(0, 2'd2, 8'd1));
    source.directed.push_back(tag_row(1, 2'd2, 8'd2));
    source.directed.push_back(tag_row(2, 2'd2, 8'd3));
    source.directed.push_back(tag_row(3, 2'd2, 8'd4));
    source.directed.push_back(tag_row(3, 2'd2, 8'd5));
    resume_stream();
    #(300.0);
    pause_stream();
    wait_quiet(300.0);
    check_analysis("wrap and stale", 1);

    // fifteen of every sixteen tags of every slot go stale at one age step
    for (int row = 0; row < 128; row++)
      source.directed.push_back(start_row(row, 1));
    resume_stream();
    #(400.0);
    pause_stream();
    wait_quiet(300.0);
    set_timestamp(32'h0000_0040);
    set_timestamp(32'h4000_0050);
    set_timestamp(32'h0000_0060);
    check_analysis("stale sweep", 1);

    // a loss closes the open tags, here every tag of every slot
    for (int row = 0; row < 128; row++)
      source.directed.push_back(start_row(row, 0));
    resume_stream();
    #(600.0);
    loss_allowed = 1;
    pulse_rx_reset(2, RESET_NS);
    #(400.0);
    source.directed.push_back(tag_row(3, 2'd3, 8'd4));
    restart_alignment_markers();
    delivered_before = rows_delivered;
    #(1000.0);
    if (rows_delivered <= delivered_before + 100)
      fail("stream did not come back after rx_rst_n2");
    loss_allowed = 0;
    pause_stream();
    wait_quiet(400.0);
    check_analysis("close on resync", 1);
  endtask

  function automatic bit [31:0] ring_header(bit [3:0] opcode, bit [3:0] hops, bit [7:0] tag, bit [11:0] address);
    return {opcode, hops, tag, 4'd0, address};
  endfunction

  task automatic expect_error_reply(bit [11:0] address, bit write, string what);
    bit [3:0]  opcode;
    bit [31:0] data;
    if (write)
      ring.write(address, 32'h1234_5678, opcode);
    else
      ring.read(address, opcode, data);
    if (opcode != OP_ERROR)
      fail($sformatf("%s gave opcode %0d, expected an error reply", what, opcode));
  endtask

  // Packets that leave the ring, compared with a list of headers and data
  task automatic expect_packets(string what, bit [31:0] headers [$], bit [31:0] data [$]);
    int matched;
    for (int index = 0; index < headers.size(); index++) begin
      matched = 0;
      for (int position = 0; position < ring.packet_header.size() && !matched; position++) begin
        if (ring.packet_header[position] == headers[index] && ring.packet_data[position] == data[index]) begin
          ring.packet_header.delete(position);
          ring.packet_data.delete(position);
          matched = 1;
        end
      end
      if (!matched)
        fail($sformatf("%s: packet %h %h did not leave the ring", what, headers[index], data[index]));
    end
  endtask

  // A request whose reply waits behind a run of passing beats. The ID read ahead of it
  // leaves passing beats in the node's buffer, which then go out before any new reply.
  task automatic delayed_reply(bit [31:0] request, bit with_data, bit [3:0] expected_opcode, bit [31:0] expected_data,
                               string what);
    bit [31:0] beats [$];
    bit [31:0] headers [$];
    bit [31:0] datas [$];
    bit [31:0] passing;
    bit [3:0]  opcode;
    bit [31:0] data;
    ring.forget();
    beats = '{ring_header(4'd1, 4'd0, 8'h5F, REG_ID)};
    for (int index = 0; index < 36; index++) begin
      if (index == 20) begin
        beats.push_back(request);
        if (with_data)
          beats.push_back(32'h0000_0000);
      end
      passing = ring_header(4'd4 + 4'(index % 3), 4'd1 + 4'(index % 7), 8'h70 + 8'(index), 12'($urandom));
      beats.push_back(passing);
      headers.push_back(passing);
      datas.push_back(32'd0);
    end
    ring.send(beats);
    ring.wait_reply(8'h5F, opcode, data);
    if (opcode != OP_READ_REPLY || data != ID_VALUE)
      fail($sformatf("ID read ahead of the %s: opcode %0d data %h", what, opcode, data));
    ring.wait_reply(request[23:16], opcode, data);
    if (opcode != expected_opcode || data != expected_data)
      fail($sformatf("%s behind passing beats: opcode %0d data %h, expected %0d %h", what, opcode, data,
                     expected_opcode, expected_data));
    ring.wait_idle();
    #(12 * RING_PERIOD);
    expect_packets(what, headers, datas);
  endtask

  // Reads whose replies meet passing packets with random data and gaps
  task automatic reply_in_traffic(int round);
    bit [31:0] beats [$];
    bit [31:0] headers [$];
    bit [31:0] datas [$];
    bit [31:0] data;
    bit [3:0]  hops;
    bit [3:0]  opcode;
    ring.forget();
    beats = '{ring_header(4'd1, 4'd0, 8'h90 + 8'(round), REG_ID)};
    ring.send(beats);
    ring.send_idle(4 + round % 5);
    for (int index = 0; index < 10; index++) begin
      hops = 4'($urandom_range(15, 1));
      data = $urandom;
      if (index % 3 == 2) begin
        beats = '{ring_header(4'd1, hops, 8'(index), 12'($urandom))};
        headers.push_back(ring_header(4'd1, hops - 4'd1, 8'(index), beats[0][11:0]));
        datas.push_back(32'd0);
      end else begin
        beats = '{ring_header(4'd2, hops, 8'(index), 12'($urandom)), data};
        headers.push_back(ring_header(4'd2, hops - 4'd1, 8'(index), beats[0][11:0]));
        datas.push_back(data);
      end
      ring.send(beats);
      ring.send_idle($urandom_range(2, 0) == 0 ? 1 : 0);
    end
    ring.wait_reply(8'h90 + 8'(round), opcode, data);
    if (opcode != OP_READ_REPLY || data != ID_VALUE)
      fail($sformatf("ID read among passing packets, round %0d: opcode %0d data %h", round, opcode, data));
    ring.wait_idle();
    #(12 * RING_PERIOD);
    expect_packets($sformatf("passing packets, round %0d", round), headers, datas);
    if (ring.packet_header.size() != 0 || ring.protocol_errors != 0)
      fail($sformatf("passing packets, round %0d: packets damaged or extra", round));
  endtask

  // Busy replies, pass-through during a reply, error replies and resets during a request
  task automatic test_ring();
    real lane_ppm [4];
    int  skew [4];
    bit [31:0] beats [$];
    bit [31:0] headers [$];
    bit [31:0] datas [$];
    bit [3:0]  opcode;
    bit [31:0] data;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int        replies;
    int        busy;
    int        requests;
    bit [7:0]  first_tag;
    lane_ppm = '{0.0, 0.0, 0.0, 0.0};
    skew = '{0, 0, 0, 0};
    bring_up_with_lanes(lane_ppm, skew);
    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
    reg_write(hist_address(0, HIST_OFFSET), 32'hCAFE_0001);
    model.histogram[0].offset = 32'hCAFE_0001;

    // error replies
    expect_error_reply(12'h0FF, 0, "read of an unknown address");
    expect_error_reply(REG_ID, 1, "write of ID");
    expect_error_reply(hist_address(histograms, HIST_CONFIG), 0, "read of a missing histogram");
    expect_error_reply(hist_address(0, HIST_COMMAND), 1, "clear of an enabled histogram");
    ring.forget();
    beats = '{ring_header(4'd5, 4'd0, 8'hE1, 12'h000)};
    ring.send(beats);
    ring.wait_reply(8'hE1, opcode, data);
    if (opcode != OP_ERROR)
      fail($sformatf("unknown opcode at hop 0 gave opcode %0d", opcode));

    // packets for other nodes pass with one hop less, replies pass unchanged
    ring.forget();
    beats = '{ring_header(4'd1, 4'd3, 8'h31, 12'h004), ring_header(4'd2, 4'd1, 8'h32, 12'h010), 32'hDEAD_BEEF,
              ring_header(4'd8, 4'd0, 8'h33, 12'h001), 32'h0BAD_F00D, ring_header(4'd6, 4'd4, 8'h34, 12'h0AB),
              ring_header(4'd9, 4'd0, 8'h35, 12'h002), 32'h1357_9BDF, ring_header(4'd10, 4'd0, 8'h36, 12'h003),
              32'h2468_ACE0, ring_header(4'd11, 4'd0, 8'h37, 12'h005), 32'h7FFF_0001,
              ring_header(4'd9, 4'd2, 8'h38, 12'h006), 32'h8000_FFFE};
    ring.send(beats);
    ring.wait_idle();
    #(20 * RING_PERIOD);
    headers = '{ring_header(4'd1, 4'd2, 8'h31, 12'h004), ring_header(4'd2, 4'd0, 8'h32, 12'h010),
                ring_header(4'd8, 4'd0, 8'h33, 12'h001), ring_header(4'd6, 4'd4, 8'h34, 12'h0AB),
                ring_header(4'd9, 4'd0, 8'h35, 12'h002), ring_header(4'd10, 4'd0, 8'h36, 12'h003),
                ring_header(4'd11, 4'd0, 8'h37, 12'h005), ring_header(4'd9, 4'd2, 8'h38, 12'h006)};
    datas = '{32'd0, 32'hDEAD_BEEF, 32'h0BAD_F00D, 32'd0, 32'h1357_9BDF, 32'h2468_ACE0, 32'h7FFF_0001, 32'h8000_FFFE};
    expect_packets("pass-through", headers, datas);
    if (ring.packet_header.size() != 0)
      fail($sformatf("pass-through: %0d unexpected packets", ring.packet_header.size()));

    // busy reply on a second request, drops beyond that
    reg_read(REG_RING_DROPS, drops_before);
    if (drops_before != 0)
      fail($sformatf("RING_DROPS reads %0d before any drop", drops_before));
    ring.forget();
    beats.delete();
    first_tag = 8'hA0;
    requests = 6;
    for (int index = 0; index < requests; index++)
      beats.push_back(ring_header(4'd1, 4'd0, first_tag + 8'(index), hist_address(0, HIST_OFFSET)));
    ring.send(beats);
    ring.wait_idle();
    #(60 * RING_PERIOD);
    replies = 0;
    busy = 0;
    for (int index = 0; index < ring.packet_header.size(); index++) begin
      if (ring.packet_header[index][23:16] >= first_tag && ring.packet_header[index][23:16] < first_tag + requests) begin
        if (ring.packet_header[index][31:28] == OP_READ_REPLY) begin
          replies++;
          if (ring.packet_data[index] != 32'hCAFE_0001)
            fail($sformatf("burst read returned %h", ring.packet_data[index]));
        end else if (ring.packet_header[index][31:28] == OP_BUSY) begin
          busy++;
        end else begin
          fail($sformatf("burst request got reply %h", ring.packet_header[index]));
        end
      end
    end
    reg_read(REG_RING_DROPS, drops_after);
    note($sformatf("burst of %0d requests: %0d replies, %0d busy, %0d dropped", requests, replies, busy,
                   drops_after - drops_before));
    if (replies < 1 || busy < 1 || replies + busy + (drops_after - drops_before) != requests)
      fail($sformatf("burst of %0d requests: %0d replies, %0d busy, %0d dropped", requests, replies, busy,
                     drops_after - drops_before));

    // packets pass intact while the node sends a reply
    ring.forget();
    beats = '{ring_header(4'd1, 4'd0, 8'hB0, REG_ID)};
    ring.send(beats);
    headers.delete();
    datas.delete();
    for (int index = 0; index < 14; index++) begin
      beats = '{ring_header(4'd2, 4'd1, 8'hC0 + 8'(index), 12'h020), 32'h5000_0000 + index};
      ring.send(beats);
      ring.send_idle(index % 3);
      headers.push_back(ring_header(4'd2, 4'd0, 8'hC0 + 8'(index), 12'h020));
      datas.push_back(32'h5000_0000 + index);
    end
    ring.wait_idle();
    #(40 * RING_PERIOD);
    headers.push_back(ring_header(OP_READ_REPLY, 4'd0, 8'hB0, REG_ID));
    datas.push_back(ID_VALUE);
    expect_packets("pass-through during a reply", headers, datas);
    if (ring.packet_header.size() != 0 || ring.protocol_errors != 0)
      fail("pass-through during a reply: packets damaged or extra");

    // replies held back by passing beats keep their own opcode and data
    delayed_reply(ring_header(4'd1, 4'd0, 8'h60, REG_RING_DROPS), 0, OP_READ_REPLY, drops_after, "RING_DROPS read");
    delayed_reply(ring_header(4'd2, 4'd0, 8'h61, REG_RING_DROPS), 1, OP_ERROR, 32'd0, "RING_DROPS write");
    delayed_reply(ring_header(4'd7, 4'd0, 8'h62, 12'h000), 0, OP_ERROR, 32'd0, "unknown opcode");
    delayed_reply(ring_header(4'd1, 4'd0, 8'h63, hist_address(0, HIST_OFFSET)), 0, OP_READ_REPLY, 32'hCAFE_0001,
                  "HIST_OFFSET read");
    delayed_reply(ring_header(4'd2, 4'd0, 8'h64, REG_TRIG_THRESHOLD), 1, OP_WRITE_REPLY, 32'd0, "TRIG_THRESHOLD write");
    delayed_reply(ring_header(4'd1, 4'd0, 8'h65, REG_RING_DROPS), 0, OP_READ_REPLY, drops_after, "RING_DROPS read");

    // random passing beats buffered while replies go out
    for (int round = 0; round < 24; round++)
      reply_in_traffic(round);

    // ring reset during a request: no late answer is taken for the next one
    for (int round = 0; round < 3; round++) begin
      ring.forget();
      beats = '{ring_header(4'd1, 4'd0, 8'hD0 + 8'(round), hist_address(0, HIST_OFFSET))};
      ring.send(beats);
      ring.wait_idle();
      #((round + 1) * RING_PERIOD);
      ring_rst_n = 0;
      #(RESET_NS);
      ring_rst_n = 1;
      #(3 * RING_PERIOD);
      reg_expect(REG_ID, ID_VALUE, '1, $sformatf("ID after ring reset during a request, round %0d", round));
      reg_expect(REG_PARAMS, {20'd0, 4'd4, 4'd4, 4'(histograms)}, 32'hFFF, "PARAMS after ring reset");
    end

    // core reset during a request: an error reply, then error replies while in reset
    for (int round = 0; round < 3; round++) begin
      ring.forget();
      beats = '{ring_header(4'd1, 4'd0, 8'hE0 + 8'(round), REG_ID)};
      ring.send(beats);
      ring.wait_idle();
      #((round + 1) * RING_PERIOD);
      core_rst_n = 0;
      model.reset();
      ring.wait_reply(8'hE0 + 8'(round), opcode, data);
      if (!(opcode == OP_ERROR || (opcode == OP_READ_REPLY && data == ID_VALUE)))
        fail($sformatf("request cut by a core reset: opcode %0d data %h", opcode, data));
      note($sformatf("request cut by a core reset after %0d ring cycles: opcode %0d", round + 1, opcode));
      expect_error_reply(REG_ID, 0, "read while the core is in reset");
      #(RESET_NS);
      core_rst_n = 1;
      #(200.0);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after core reset");
      reg_expect(hist_address(0, HIST_OFFSET), 0, '1, "HIST_OFFSET after core reset");
    end
    reg_expect(REG_TRIGGER_STATE, 0, '1, "TRIGGER_STATE after core reset");
  endtask

  task automatic expect_lane_status(bit [31:0] expected, bit [31:0] mask, string what);
    reg_expect(REG_LANE_STATUS, expected, mask, what);
  endtask

  // Test mode with scan_en low: every reset port reaches its domain without the synchronizer delay
  task automatic test_test_mode();
    real lane_ppm [4];
    int  skew [4];
    bit [31:0] beats [$];
    bit [31:0] drops;
    longint    delivered_before;
    lane_ppm = '{50.0, -120.0, 0.0, 160.0};
    skew = '{9, 0, 27, 4};
    test_mode = 1;
    bring_up_with_lanes(lane_ppm, skew);
    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
    configure_histogram(1, 1, 1, 6'd2, 5'd0, 32'd0, 8'd200);
    configure_trigger(0, 1, 2, 0, 255, 0);
    start_stream(skew);
    wait_first_beat(3000.0);
    #(500.0);
    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS in test mode");

    // each lane reset held long enough to be read
    loss_allowed = 1;
    for (int lane = 0; lane < 4; lane++) begin
      fork
        pulse_rx_reset(lane, 400.0);
        begin
          #(100.0);
          expect_lane_status(32'h00F & ~(32'd1 << lane) | (32'h10 << lane), 32'h1FF,
                             $sformatf("LANE_STATUS during rx_rst_n%0d in test mode", lane));
        end
      join

      // relock takes 64 blocks
      #(300.0);
    end
    #(300.0);
    restart_alignment_markers();
    delivered_before = rows_delivered;
    #(900.0);
    if (rows_delivered <= delivered_before + 100)
      fail("stream did not come back after the lane resets in test mode");
    loss_allowed = 0;
    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS after the lane resets in test mode");

    // drops, then a ring reset empties the node and keeps the registers
    ring.forget();
    beats.delete();
    for (int index = 0; index < 6; index++)
      beats.push_back(ring_header(4'd1, 4'd0, 8'hA0 + 8'(index), REG_ID));
    ring.send(beats);
    ring.wait_idle();
    #(60 * RING_PERIOD);
    reg_read(REG_RING_DROPS, drops);
    if (drops == 0)
      fail("bench: a burst of six requests gave no drop in test mode");
    #(1.1);
    ring_rst_n = 0;
    #(RESET_NS);
    ring_rst_n = 1;
    access_after_reset("ring reset in test mode");
    reg_expect(REG_RING_DROPS, 0, '1, "RING_DROPS after ring reset in test mode");
    reg_expect(hist_address(0, HIST_CONFIG), model.histogram[0].config_word(), '1,
               "HIST_CONFIG after ring reset in test mode");

    // core reset: error replies while it is low, defaults after
    pause_stream();
    wait_quiet(300.0);
    check_analysis("test mode traffic", 1);
    resume_stream();
    #(200.0);
    loss_allowed = 1;
    core_rst_n = 0;
    model.reset();
    scoreboard_enable = 0;
    #(100.0);
    expect_error_reply(REG_ID, 0, "read during core reset in test mode");
    core_rst_n = 1;
    access_after_reset("core reset in test mode");
    reg_expect(hist_address(0, HIST_CONFIG), 0, '1, "HIST_CONFIG after core reset in test mode");
    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
    expected_beat = 0;
    expected_row = 0;
    resync_pending = 1;
    scoreboard_enable = 1;
    #(200.0);
    restart_alignment_markers();
    delivered_before = rows_delivered;
    #(900.0);
    if (rows_delivered <= delivered_before + 100)
      fail("stream did not come back after core reset in test mode");
    loss_allowed = 0;
    pause_stream();
    wait_quiet(300.0);
    check_analysis("after core reset in test mode", 1);
  endtask

  function automatic void append_headers(ref bit script [$], input bit bad, input int count);
    for (int index = 0; index < count; index++)
      script.push_back(bad);
  endfunction

  // Lock lost and found again at known blocks: 63 good headers do not lock and 64 do, and
  // the 16th bad header falls on the 63rd block of the first window after lock
  task automatic test_lock();
    real lane_ppm [4];
    int  skew [4];
    bit  script [$];
    longint delivered_before;
    lane_ppm = '{0.0, 0.0, 0.0, 0.0};
    skew = '{0, 5, 11, 3};
    foreach (tx[lane])
      tx[lane].bad_before = 200.0;
    bring_up_with_lanes(lane_ppm, skew);
    configure_histogram(0, 1, 0, 6'd1, 5'd16, 32'd0, 8'd128);
    start_stream(skew);
    wait_first_beat(3000.0);
    #(400.0);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(REG_BAD_HEADERS + 12'(lane), 0, '1, $sformatf("BAD_HEADERS_%0d before the lock test", lane));

    append_headers(script, 1, 40);
    append_headers(script, 0, 63);
    append_headers(script, 1, 1);
    append_headers(script, 0, 64);
    append_headers(script, 1, 15);
    append_headers(script, 0, 47);
    append_headers(script, 1, 1);
    append_headers(script, 0, 10);
    append_headers(script, 1, 1);
    append_headers(script, 0, 70);
    append_headers(script, 0, 43);
    append_headers(script, 1, 16);
    append_headers(script, 0, 30);
    loss_allowed = 1;
    foreach (tx[lane])
      tx[lane].header_script = script;
    while (tx[0].header_script.size() > 0 || tx[1].header_script.size() > 0 || tx[2].header_script.size() > 0
           || tx[3].header_script.size() > 0)
      #(20.0);
    #(200.0);
    restart_alignment_markers();
    delivered_before = rows_delivered;
    #(1000.0);
    if (rows_delivered <= delivered_before + 100)
      fail("stream did not come back after the lock test");
    loss_allowed = 0;
    pause_stream();
    wait_quiet(300.0);
    foreach (tx[lane]) begin
      if (tx[lane].script_on_marker != 0)
        fail($sformatf("bench: lane %0d forced a bad header on an AM", lane));
      note($sformatf("lane %0d: %0d bad headers passed while locked", lane, tx[lane].expected_bad_headers));
      reg_expect(REG_BAD_HEADERS + 12'(lane), tx[lane].expected_bad_headers, '1,
                 $sformatf("BAD_HEADERS_%0d after the lock test", lane));
    end
    expect_lane_status(32'h10F, 32'h1FF, "LANE_STATUS after the lock test");
    check_analysis("lock", 1);
  endtask

  // A span of time in whole core cycles at the run's period
  function automatic int cycles_in(real ns);
    return int'($floor(ns / core_period + 0.5));
  endfunction

  // Half of the cycles in which the backlog of a stall at the limit drains, a row of two beats
  // arriving every 2 ns, so that the window ends while the backlog lasts (64 cycles at 0.9411 ns)
  function automatic int drain_window_cycles();
    real arrival;
    arrival = core_period / 1.0;
    return int'($floor(STALL_LIMIT * arrival / (1.0 - arrival) / 2.0 + 0.5));
  endfunction

  function automatic real watchdog_ns();
    case (test_name)
      "align":
        return 300000.0;
      "histogram":
        return 90000.0;
      "errors":
        return 170000.0;
      "resets":
        return 55000.0;
      default:
        return 30000.0;
    endcase
  endfunction

  task automatic run_test();
    note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period));
    case (test_name)
      "workload":
        test_workload(0);
      "workload_fast":
        test_workload(1);
      "resets":
        test_resets();
      "reset_random":
        test_reset_random();
      "align":
        test_align();
      "errors":
        test_errors();
      "backpressure":
        test_backpressure();
      "histogram":
        test_histogram();
      "matcher":
        test_matcher();
      "ring":
        test_ring();
      "test_mode":
        test_test_mode();
      "lock":
        test_lock();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic void finish_run();
    if (ring.stale_replies != 0)
      fail($sformatf("%0d ring replies were never claimed", ring.stale_replies));
    $display("%s: %0d beats taken, %0d rows, %0d rows lost, %0d failures", test_name, beats_taken, rows_delivered,
             lost_rows, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // run
  initial begin : main
    real period;
    string text;
    failures = 0;
    clocks_started = 0;
    core_cycle = 0;
    core_reset_cycles = 0;
    core_reset_acted = 0;
    valid_in_reset_seen = 0;
    first_beat_cycle = -1;
    expected_row = 0;
    expected_beat = 0;
    beats_taken = 0;
    rows_delivered = 0;
    lost_rows = 0;
    loss_allowed = 0;
    resync_pending = 1;
    scoreboard_enable = 1;
    stall_record = 0;
    skew_sent = 0;
    skew_sent_lane = '{0, 0, 0, 0};
    trigger_never = 8'd0;
    trigger_never_seen = 0;
    core_clock_stopped = 0;
    overwritten_lost = 0;
    stop_window = 0;
    stop_loss = '{0, 0, 0, 0};
    lane_shift = '{0, 0, 0, 0};
    resync_row = -1;
    stop_jump = 0;
    drain_left = 0;
    drain_beats = 0;
    drain_cycles = 0;
    drain_worst = 4.0;
    window_beats = 0;
    window_cycles = 0;
    histograms = 3;
    test_mode = 0;
    scan_en = 0;
    scan_in = 8'd0;
    record_ready = 1;
    rx_data0 = '0;
    rx_data1 = '0;
    rx_data2 = '0;
    rx_data3 = '0;
    set_resets(0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_period = 0.9411;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (core_period < PERIOD_MIN || core_period > PERIOD_MAX)
      fail($sformatf("bench: core period %0.4f ns is outside %0.4f to %0.4f ns, where its cycle counts hold", core_period,
                     PERIOD_MIN, PERIOD_MAX));
    drain_window = drain_window_cycles();
    void'($urandom(seed));
    debug = $test$plusargs("debug");

    source = new();
    for (int lane = 0; lane < 4; lane++) begin
      tx[lane] = new(lane, source);
      tx[lane].start_time = 1.0e9;
      rx_period[lane] = 2.0;
      ppm[lane] = 0.0;
    end
    ready_pattern = new();
    model = new(3);
    for (int clock = 0; clock < 6; clock++)
      clock_phase[clock] = $urandom_range(1000, 1) / 1000.0;
    clocks_started = 1;

    run_test();
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_started);
    #(watchdog_ns());
    fail($sformatf("watchdog: %s did not finish", test_name));
    finish_run();
  end

endmodule
