`timescale 1ns/1ps

// Reference matcher of one record slot
package htg_ref_matcher_pkg;

  class htg_ref_matcher;

    bit          open [256];
    bit [31:0]   start_time [256];
    bit [1:0]    age [256];
    int unsigned orphans;
    int unsigned restarts;
    int unsigned stale;
    int unsigned closed_on_resync;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (open[tag]) begin
        open[tag] = 0;
        start_time[tag] = 0;
        age[tag] = 0;
      end
      clear_counters();
    endfunction

    function void clear_counters();
      orphans = 0;
      restarts = 0;
      stale = 0;
      closed_on_resync = 0;
    endfunction

    static function int unsigned add_saturating(int unsigned count, int unsigned step);
      longint unsigned sum;
      sum = longint'(count) + longint'(step);
      if (sum > 64'hFFFF_FFFF)
        return 32'hFFFF_FFFF;
      return int'(sum);
    endfunction

    function int open_count();
      int count;
      count = 0;
      foreach (open[tag])
        if (open[tag])
          count++;
      return count;
    endfunction

    // A start records the row; an end on an open tag gives a latency
    function bit take(bit [31:0] record, bit [31:0] timestamp, output bit [31:0] latency);
      bit [7:0] tag;
      tag = record[7:0];
      latency = 0;
      case (record[31:30])
        2'd2: begin
          if (open[tag])
            restarts = add_saturating(restarts, 1);
          open[tag] = 1;
          start_time[tag] = timestamp;
          age[tag] = 0;
          return 0;
        end
        2'd3: begin
          if (!open[tag]) begin
            orphans = add_saturating(orphans, 1);
            return 0;
          end
          open[tag] = 0;
          latency = timestamp - start_time[tag];
          return 1;
        end
        default:
          return 0;
      endcase
    endfunction

    // Called on each change of timestamp bit 30
    function void age_tags();
      foreach (open[tag]) begin
        if (open[tag]) begin
          age[tag] = age[tag] + 1;
          if (age[tag] == 3) begin
            open[tag] = 0;
            stale = add_saturating(stale, 1);
          end
        end
      end
    endfunction

    function void close_all();
      closed_on_resync = add_saturating(closed_on_resync, open_count());
      foreach (open[tag])
        open[tag] = 0;
    endfunction

  endclass

endpackage
