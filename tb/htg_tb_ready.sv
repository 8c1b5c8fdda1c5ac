`timescale 1ns/1ps

// Capture buffer's record_ready patterns
package htg_tb_ready_pkg;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTY,
    READY_CYCLE
  } ready_mode_t;

  class htg_tb_ready;

    ready_mode_t mode;
    int          ready_percent;
    longint      stall_start [$];
    int          stall_length [$];
    int          burst_left;
    bit          burst_high;
    int          burst_high_max;
    int          burst_low_max;
    real         arrival_rate;
    real         backlog;
    real         backlog_limit;
    int          cycle_length;
    longint      cycle_start;

    function new();
      mode = READY_ALWAYS;
      ready_percent = 97;
      burst_left = 0;
      burst_high = 1;
      burst_high_max = 200;
      burst_low_max = 6;
      arrival_rate = 0.95;
      backlog = 0.0;
      backlog_limit = 12.0;
      cycle_length = 2;
      cycle_start = 0;
    endfunction

    // High in the first cycle of every cycle_length, exactly, with no backlog limit
    function void set_cycle(longint start_cycle, int length);
      mode = READY_CYCLE;
      cycle_start = start_cycle;
      cycle_length = length;
    endfunction

    function void add_stall(longint start_cycle, int length);
      stall_start.push_back(start_cycle);
      stall_length.push_back(length);
    endfunction

    // Stalls at the interface's limit, one in every 2.5 us and more, at varied phases
    function void add_allowed_stalls(longint first_cycle, longint last_cycle, real core_period, int length,
                                     int first_spread, int spread);
      longint cycle;
      longint spacing;
      spacing = longint'($ceil(2500.0 / core_period)) + length + 1;
      cycle = first_cycle + $urandom_range(first_spread, 0);
      while (cycle < last_cycle) begin
        add_stall(cycle, length);
        cycle = cycle + spacing + $urandom_range(spread, 0);
      end
    endfunction

    function bit stalled(longint cycle);
      foreach (stall_start[index])
        if (cycle >= stall_start[index] && cycle < stall_start[index] + stall_length[index])
          return 1;
      return 0;
    endfunction

    // Random and bursty patterns keep the beats held back under backlog_limit
    function bit next(longint cycle);
      bit ready;
      if (stalled(cycle)) begin
        backlog = backlog + arrival_rate;
        return 0;
      end
      if (mode == READY_CYCLE)
        return ((cycle - cycle_start) % cycle_length) == 0;
      case (mode)
        READY_RANDOM:
          ready = $urandom_range(99, 0) < ready_percent;
        READY_BURSTY: begin
          if (burst_left == 0) begin
            burst_high = !burst_high;
            burst_left = burst_high ? $urandom_range(burst_high_max, 20) : $urandom_range(burst_low_max, 1);
          end
          burst_left--;
          ready = burst_high;
        end
        default:
          ready = 1;
      endcase
      if (!ready && backlog + arrival_rate > backlog_limit)
        ready = 1;
      if (ready)
        backlog = (backlog > 1.0 - arrival_rate) ? backlog - (1.0 - arrival_rate) : 0.0;
      else
        backlog = backlog + arrival_rate;
      return ready;
    endfunction

  endclass

endpackage
