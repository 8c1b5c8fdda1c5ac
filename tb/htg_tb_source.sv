`timescale 1ns/1ps

// Record source: rows of eight records, the AM schedule and the row clock
package htg_tb_source_pkg;

  localparam bit [63:0] AM_PATTERN = 64'h0F3C_A5E1_96D2_4B87;
  localparam bit [63:0] FILL_PAYLOAD = 64'h0000_0000_0000_001E;
  localparam int AM_INTERVAL = 16384;
  localparam bit [5:0] IDLE_METRIC = 6'd63;

  typedef enum int {
    MIX_TRAFFIC,
    MIX_IDLE,
    MIX_CLOSE_TAGS
  } mix_t;

  class htg_tb_source;

    // rows as sent, and the records that error blocks replace by empties
    bit [255:0]  rows [$];
    bit [7:0]    error_mask [$];
    bit [63:0]   received_payload [longint];
    bit [255:0]  directed [$];

    real         row_period;
    longint      am_anchor [$];
    longint      pause_position [$];
    real         pause_length [$];
    mix_t        mix;
    int unsigned idle_count;

    // generator's own view of open tags, per slot
    bit          tag_open [4][256];
    int          start_percent;
    int          orphan_percent;
    int          restart_percent;
    int          empty_percent;
    bit [5:0]    sample_metric [4];
    bit          metric_mix;
    bit [5:0]    latency_metric;

    function new();
      row_period = 2.0;
      am_anchor.push_back(0);
      mix = MIX_TRAFFIC;
      idle_count = 0;
      start_percent = 12;
      orphan_percent = 1;
      restart_percent = 1;
      empty_percent = 15;
      sample_metric[0] = 6'd1;
      sample_metric[1] = 6'd2;
      sample_metric[2] = 6'd3;
      sample_metric[3] = 6'd1;
      metric_mix = 0;
      latency_metric = 6'd5;
      foreach (tag_open[slot, tag]) begin
        tag_open[slot][tag] = 0;
      end
    endfunction

    // AM positions follow the latest anchor at or before a position
    function bit is_am(longint position);
      longint anchor;
      anchor = -1;
      foreach (am_anchor[index])
        if (am_anchor[index] <= position)
          anchor = am_anchor[index];
      if (anchor < 0)
        return 0;
      return ((position - anchor) % AM_INTERVAL) == 0;
    endfunction

    function void restart_am(longint position);
      am_anchor.push_back(position);
    endfunction

    function void pause(longint position, real length);
      pause_position.push_back(position);
      pause_length.push_back(length);
    endfunction

    // Number of stream positions due after a lane has run for elapsed ns
    function longint positions_due(real elapsed);
      real remaining;
      longint due;
      remaining = elapsed;
      if (remaining < 0)
        return 0;
      due = longint'($floor(remaining / row_period)) + 1;
      foreach (pause_position[index]) begin
        if (due > pause_position[index]) begin
          remaining = remaining - pause_length[index];
          if (remaining < pause_position[index] * row_period)
            return pause_position[index];
          due = longint'($floor(remaining / row_period)) + 1;
        end
      end
      return due;
    endfunction

    static function bit [31:0] make_record(bit [1:0] kind, bit [5:0] metric, bit [23:0] value);
      return {kind, metric, value};
    endfunction

    function bit [23:0] random_value();
      int width;
      width = $urandom_range(24, 0);
      if (width == 0)
        return 24'd0;
      return 24'($urandom) & ((24'd1 << width) - 24'd1);
    endfunction

    function bit [31:0] idle_record();
      idle_count++;
      return make_record(2'd1, IDLE_METRIC, 24'(idle_count));
    endfunction

    // Metrics 1 to 3 in every slot when mixed, so each histogram sees all four slots
    function bit [5:0] sample_metric_of(int slot);
      if (metric_mix)
        return 6'($urandom_range(3, 1));
      return sample_metric[slot];
    endfunction

    function bit [31:0] traffic_record(int slot);
      int choice;
      int tag;
      choice = $urandom_range(99, 0);
      if (choice < start_percent) begin
        tag = $urandom_range(255, 0);
        if (tag_open[slot][tag] && $urandom_range(99, 0) >= restart_percent)
          return make_record(2'd1, sample_metric_of(slot), random_value());
        tag_open[slot][tag] = 1;
        return make_record(2'd2, latency_metric, 24'(tag));
      end
      if (choice < 2 * start_percent) begin
        tag = $urandom_range(255, 0);
        if (!tag_open[slot][tag] && $urandom_range(99, 0) >= orphan_percent)
          return make_record(2'd1, sample_metric_of(slot), random_value());
        tag_open[slot][tag] = 0;
        return make_record(2'd3, latency_metric, 24'(tag));
      end
      if (choice < 100 - empty_percent)
        return make_record(2'd1, sample_metric_of(slot), random_value());
      return 32'd0;
    endfunction

    function bit [31:0] closing_record(int slot);
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_open[slot][tag]) begin
          tag_open[slot][tag] = 0;
          return make_record(2'd3, latency_metric, 24'(tag));
        end
      end
      return idle_record();
    endfunction

    // Records 0..3 of a row form beat 0, so record 3 keeps beat 0 unique
    function void generate_row();
      bit [255:0] row;
      bit         unique_beat;
      if (directed.size() > 0) begin
        row = directed.pop_front();
      end else begin
        unique_beat = mix != MIX_TRAFFIC || $urandom_range(3, 0) == 0;
        for (int index = 0; index < 8; index++) begin
          if (index == 3 && unique_beat) begin
            row[32 * index +: 32] = idle_record();
            continue;
          end
          case (mix)
            MIX_TRAFFIC:
              row[32 * index +: 32] = traffic_record(index % 4);
            MIX_CLOSE_TAGS:
              row[32 * index +: 32] = closing_record(index % 4);
            default:
              row[32 * index +: 32] = idle_record();
          endcase
        end
        if (row[127:0] == 128'd0)
          row[127:96] = idle_record();
      end
      rows.push_back(row);
      error_mask.push_back(8'd0);
    endfunction

    function bit [255:0] row(int index);
      while (rows.size() <= index)
        generate_row();
      return rows[index];
    endfunction

    function bit [255:0] expected_row(int index);
      bit [255:0] value;
      value = row(index);
      for (int lane = 0; lane < 4; lane++)
        if (received_payload.exists(4 * longint'(index) + lane))
          value[64 * lane +: 64] = received_payload[4 * longint'(index) + lane];
      for (int record = 0; record < 8; record++)
        if (error_mask[index][record])
          value[32 * record +: 32] = 32'd0;
      return value;
    endfunction

    function bit [127:0] expected_beat(int index, int beat);
      bit [255:0] value;
      value = expected_row(index);
      return value[128 * beat +: 128];
    endfunction

    function bit any_open_tag();
      foreach (tag_open[slot, tag])
        if (tag_open[slot][tag])
          return 1;
      return 0;
    endfunction

  endclass

endpackage
