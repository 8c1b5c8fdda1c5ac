`timescale 1ns/1ps

// Reference of the analysis half: timestamp, matchers, histograms and triggers
package htg_ref_analysis_pkg;

  import htg_ref_matcher_pkg::*;
  import htg_ref_histogram_pkg::*;

  class htg_ref_analysis;

    int                histograms;
    htg_ref_matcher    matcher [4];
    htg_ref_histogram  histogram [];
    bit [31:0]         timestamp;
    bit [31:0]         trigger_config [8];
    bit [31:0]         trigger_threshold [8];
    longint unsigned   latencies;
    longint unsigned   samples;
    bit                row_open;

    function new(int histogram_count);
      histograms = histogram_count;
      histogram = new[histogram_count];
      foreach (matcher[slot])
        matcher[slot] = new();
      foreach (histogram[index])
        histogram[index] = new();
      reset();
    endfunction

    // Core reset: registers to defaults, histograms cleared
    function void reset();
      foreach (matcher[slot])
        matcher[slot].reset();
      foreach (histogram[index])
        histogram[index].reset();
      foreach (trigger_config[index]) begin
        trigger_config[index] = 0;
        trigger_threshold[index] = 0;
      end
      timestamp = 0;
      latencies = 0;
      samples = 0;
      row_open = 0;
    endfunction

    function void clear_counters();
      foreach (matcher[slot])
        matcher[slot].clear_counters();
    endfunction

    function void set_timestamp(bit [31:0] value);
      bit [31:0] previous;
      previous = timestamp;
      timestamp = value;
      if (previous[30] != value[30])
        foreach (matcher[slot])
          matcher[slot].age_tags();
    endfunction

    function void close_all_tags();
      foreach (matcher[slot])
        matcher[slot].close_all();
    endfunction

    // One beat taken at the record port
    function void take_beat(bit [127:0] data, bit first, bit resync);
      bit [31:0] record;
      bit [31:0] value;
      bit [5:0]  metric;
      bit        valid;
      if (first && resync)
        close_all_tags();
      for (int slot = 0; slot < 4; slot++) begin
        record = data[32 * slot +: 32];
        metric = record[29:24];
        valid = 0;
        value = 0;
        case (record[31:30])
          2'd1: begin
            valid = 1;
            value = {8'd0, record[23:0]};
            samples++;
          end
          2'd2, 2'd3: begin
            valid = matcher[slot].take(record, timestamp, value);
            if (valid)
              latencies++;
          end
          default:
            valid = 0;
        endcase
        if (valid)
          foreach (histogram[index])
            histogram[index].hit(slot, metric, value);
      end
      if (!first)
        set_timestamp(timestamp + 1);
    endfunction

    function bit trigger_bit(int index);
      bit [31:0] config_word;
      int        selected;
      int        low;
      int        high;
      config_word = trigger_config[index];
      selected = config_word[3:2];
      low = config_word[15:8];
      high = config_word[23:16];
      if (selected >= histograms)
        return 0;
      case (config_word[1:0])
        2'd1:
          return histogram[selected].percentile_valid() && histogram[selected].percentile() >= low;
        2'd2: begin
          if (low > high)
            return 0;
          return histogram[selected].range_sum(low, high) > longint'(trigger_threshold[index]);
        end
        default:
          return 0;
      endcase
    endfunction

    function bit [7:0] trigger_vector();
      bit [7:0] vector;
      for (int index = 0; index < 8; index++)
        vector[index] = trigger_bit(index);
      return vector;
    endfunction

    function bit [31:0] hist_status(int index);
      bit [31:0] status;
      status = 0;
      status[0] = histogram[index].saturated;
      status[2] = histogram[index].percentile_valid();
      status[15:8] = histogram[index].percentile_valid() ? 8'(histogram[index].percentile()) : 8'd0;
      return status;
    endfunction

  endclass

endpackage
