`timescale 1ns/1ps

// Reference histogram: four copies of 256 bins, total, percentile
package htg_ref_histogram_pkg;

  class htg_ref_histogram;

    bit          enable;
    bit          log_linear;
    bit [5:0]    metric;
    bit [4:0]    shift;
    bit [31:0]   offset;
    bit [7:0]    quantile;
    bit [31:0]   count [4][256];
    bit [47:0]   total;
    bit          saturated;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 0;
      log_linear = 0;
      metric = 0;
      shift = 0;
      offset = 0;
      quantile = 0;
      clear();
    endfunction

    function void clear();
      foreach (count[copy, bin])
        count[copy][bin] = 0;
      total = 0;
      saturated = 0;
    endfunction

    function void configure(bit [31:0] config_word);
      enable = config_word[0];
      log_linear = config_word[1];
      metric = config_word[7:2];
      shift = config_word[12:8];
    endfunction

    function bit [31:0] config_word();
      return {19'd0, shift, metric, log_linear, enable};
    endfunction

    static function int map_linear(bit [31:0] value, bit [31:0] offset, bit [4:0] shift);
      bit [31:0] scaled;
      if (value < offset)
        return 0;
      scaled = (value - offset) >> shift;
      if (scaled > 255)
        return 255;
      return int'(scaled);
    endfunction

    static function int map_log_linear(bit [31:0] value, bit [4:0] shift);
      bit [31:0] scaled;
      int leading;
      scaled = value >> shift;
      if (scaled < 8)
        return int'(scaled);
      leading = 31;
      while (!scaled[leading])
        leading--;
      return 8 * (leading - 2) + int'((scaled >> (leading - 3)) & 7);
    endfunction

    function int bin_of(bit [31:0] value);
      if (log_linear)
        return map_log_linear(value, shift);
      return map_linear(value, offset, shift);
    endfunction

    // One valid value from one slot
    function void hit(int copy, bit [5:0] value_metric, bit [31:0] value);
      int bin;
      if (!enable || value_metric != metric)
        return;
      bin = bin_of(value);
      if (count[copy][bin] == 32'hFFFF_FFFF) begin
        saturated = 1;
        return;
      end
      count[copy][bin]++;
      total++;
    endfunction

    function void preset(int copy, int bin, bit [31:0] value);
      count[copy][bin] = value;
      total = total + value;
    endfunction

    function bit [33:0] bin_sum(int bin);
      bit [33:0] sum;
      sum = 0;
      for (int copy = 0; copy < 4; copy++)
        sum = sum + count[copy][bin];
      return sum;
    endfunction

    function longint unsigned range_sum(int low, int high);
      longint unsigned sum;
      sum = 0;
      for (int bin = low; bin <= high; bin++)
        sum = sum + bin_sum(bin);
      return sum;
    endfunction

    function bit percentile_valid();
      return total != 0;
    endfunction

    function int percentile();
      longint unsigned cumulative;
      longint unsigned target;
      cumulative = 0;
      target = longint'(quantile) * longint'(total);
      for (int bin = 0; bin < 256; bin++) begin
        cumulative = cumulative + bin_sum(bin);
        if (cumulative * 256 >= target)
          return bin;
      end
      return 255;
    endfunction

  endclass

endpackage
