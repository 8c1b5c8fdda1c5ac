// Release controller. Each lane reports its written blocks and markers through a fixed
// two-stage pipeline, and alignment is taken when all four lanes show a marker within 106 core
// cycles (50 block periods) of the first one, whatever the lanes write. Rows are then released
// in lockstep, row k of lane N at its marker address plus k, and each later set of markers
// passes the check, replaces the alignment or drops it. Every record thrown away after the
// first alignment is counted.
module htg_release_control #(
  parameter int ROW_CREDITS = 4
) (
  input  logic            core_clk,
  input  logic            core_reset_n,
  input  logic            clear_counters,
  input  logic            release_enable,

  input  logic [3:0]      write_pulse,
  input  logic [3:0]      marker_pulse,
  input  logic [3:0]      lane_bad,

  input  logic            row_taken,

  output logic            release_valid,
  output logic            release_resync,
  output logic [3:0][5:0] release_address,

  output logic            aligned,
  output logic [3:0][5:0] lane_skew,
  output logic [31:0]     realign_count,
  output logic [31:0]     lost_record_count,
  output logic [31:0]     deskew_overflow_count,
  output logic [31:0]     skew_error_count,
  output logic [31:0]     am_check_fail_count
);

  localparam logic [6:0] WINDOW_CYCLES = 7'd106;
  localparam logic [6:0] OVERFLOW_FILL = 7'd59;
  localparam logic [6:0] MISSING_MARGIN = 7'd8;

  // second stage of the lane reports
  logic [3:0] write_q;
  logic [3:0] marker_q;
  logic [3:0] bad_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_q <= '0;
      marker_q <= '0;
      bad_q <= '1;
    end else begin
      write_q <= write_pulse;
      marker_q <= marker_pulse;
      bad_q <= lane_bad;
    end
  end

  // state
  logic [3:0][6:0] write_count_q;
  logic [3:0][6:0] read_count_q;
  logic [3:0][6:0] marker_address_q;
  logic [3:0][5:0] marker_skew_q;
  logic [3:0]      marker_seen_q;
  logic [3:0][6:0] expected_address_q;
  logic [3:0][5:0] lane_skew_q;
  logic [3:0]      overflow_near_q;
  logic            aligned_q;
  logic            window_open_q;
  logic [6:0]      window_cycle_q;
  logic [5:0]      skew_count_q;
  logic [1:0]      reference_lane_q;
  logic            window_over_q;
  logic            resync_pending_q;
  logic            counting_q;
  logic [2:0]      outstanding_q;

  // marker window
  logic            any_bad;
  logic            expired;
  logic            window_live;
  logic            marker_allowed;
  logic            opening;
  logic [3:0]      new_marker;
  logic [3:0]      replaced;
  logic [3:0]      recorded_match;
  logic [3:0][6:0] past_expected;
  logic [3:0]      missing;
  logic            phase_kept;
  logic [3:0]      seen_all;
  logic            complete;
  logic [3:0][6:0] address_next;
  logic [3:0][5:0] skew_next;
  logic [3:0]      match_next;
  logic            all_match;
  logic [1:0]      first_lane;

  assign any_bad = |bad_q;
  assign expired = window_open_q && window_over_q;
  assign window_live = window_open_q && !expired;
  assign marker_allowed = !any_bad && (aligned_q || release_enable);
  assign opening = !window_live && marker_allowed && (|marker_q);

  always_comb begin
    first_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (marker_q[lane])
        first_lane = 2'(lane);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_marker
    assign new_marker[lane] = marker_q[lane] && (window_live || opening);
    assign replaced[lane] = marker_q[lane] && window_live && marker_seen_q[lane];
    assign seen_all[lane] = (window_live && marker_seen_q[lane]) || new_marker[lane];
    assign address_next[lane] = new_marker[lane] ? write_count_q[lane] : marker_address_q[lane];
    assign skew_next[lane] = !new_marker[lane] ? marker_skew_q[lane] : (window_live ? skew_count_q : 6'd0);
    assign match_next[lane] = (address_next[lane] == expected_address_q[lane]);
  end

  assign complete = (window_live || opening) && !any_bad && (&seen_all);
  assign all_match = &match_next;

  // A lane that has written 8 blocks past its expected marker address with no marker has
  // missed it. The check then keeps the lane's phase when every marker that did arrive is
  // in phase, so the release does not wait for the window to expire. The margin lets a
  // marker that a slip moved by a few blocks still arrive and realign.
  for (genvar lane = 0; lane < 4; lane++) begin : g_recorded
    assign recorded_match[lane] = !marker_seen_q[lane] || (marker_address_q[lane] == expected_address_q[lane]);
    assign past_expected[lane] = write_count_q[lane] - expected_address_q[lane];
    assign missing[lane] = !marker_seen_q[lane] && !past_expected[lane][6] && (past_expected[lane] >= MISSING_MARGIN);
  end

  assign phase_kept = aligned_q && (&recorded_match)
                      && (expired || (window_live && !(|marker_q) && (&(marker_seen_q | missing))));

  // events
  logic overflow;
  logic drop;
  logic realign;
  logic align_first;
  logic abandon;
  logic checked;

  assign overflow = aligned_q && (|overflow_near_q);
  assign drop = aligned_q && (any_bad || overflow || (expired && !phase_kept));
  assign realign = aligned_q && !drop && complete && !all_match;
  assign checked = aligned_q && !drop && ((complete && all_match) || phase_kept);
  assign align_first = !aligned_q && complete;
  assign abandon = !aligned_q && window_open_q && (any_bad || expired);

  // window registers
  logic            close_window;
  logic [3:0]      seen_next;
  logic            aligned_next;

  assign close_window = any_bad || drop || complete || phase_kept || !(window_live || opening);
  assign seen_next = close_window ? 4'd0 : seen_all;
  assign aligned_next = aligned_q ? !drop : complete;

  // The window is timed in core cycles, so a reference lane that drops blocks cannot hold
  // it open. Its writes are still counted, but only for LANE_SKEW.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      window_open_q <= 1'b0;
      window_over_q <= 1'b0;
      window_cycle_q <= 7'd1;
      skew_count_q <= '0;
      reference_lane_q <= '0;
      marker_seen_q <= '0;
    end else begin
      window_open_q <= !close_window;
      marker_seen_q <= seen_next;
      if (!window_live) begin
        window_cycle_q <= 7'd1;
        window_over_q <= 1'b0;
        skew_count_q <= '0;
        reference_lane_q <= first_lane;
      end else begin
        window_cycle_q <= window_cycle_q + 7'd1;
        if (window_cycle_q == WINDOW_CYCLES)
          window_over_q <= 1'b1;
        if (write_q[reference_lane_q])
          skew_count_q <= skew_count_q + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    marker_address_q <= address_next;
    marker_skew_q <= skew_next;
  end

  // release
  logic [3:0] lane_ready;
  logic       credit;
  logic       release_row;

  for (genvar lane = 0; lane < 4; lane++) begin : g_ready
    assign lane_ready[lane] = (write_count_q[lane] != read_count_q[lane])
                              && !(marker_seen_q[lane] && (read_count_q[lane] == marker_address_q[lane]));
  end

  // Only the row credits stop the release while record_ready is low. The row buffer then
  // fills during a stall and covers the release latency when ready returns.
  assign credit = (outstanding_q != 3'(ROW_CREDITS));
  assign release_row = aligned_q && !any_bad && !overflow && !expired && !(|marker_q)
                       && release_enable && credit && (&lane_ready);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      aligned_q <= 1'b0;
      resync_pending_q <= 1'b0;
      counting_q <= 1'b0;
      outstanding_q <= '0;
      overflow_near_q <= '0;
      write_count_q <= '0;
      lane_skew_q <= '0;
    end else begin
      aligned_q <= aligned_next;
      if (align_first || realign)
        lane_skew_q <= skew_next;
      if (align_first || realign)
        resync_pending_q <= 1'b1;
      else if (release_row)
        resync_pending_q <= 1'b0;
      if (align_first)
        counting_q <= 1'b1;
      outstanding_q <= outstanding_q + 3'(release_row) - 3'(row_taken);
      for (int lane = 0; lane < 4; lane++) begin
        overflow_near_q[lane] <= aligned_q && ((write_count_q[lane] - read_count_q[lane]) >= OVERFLOW_FILL);
        if (write_q[lane])
          write_count_q[lane] <= write_count_q[lane] + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (align_first || realign) begin
        read_count_q[lane] <= address_next[lane];
        // the marker itself takes no row, so the next one lands one address lower
        expected_address_q[lane] <= address_next[lane] - 7'd1;
      end else begin
        if (release_row)
          read_count_q[lane] <= read_count_q[lane] + 7'd1;
        if (checked)
          expected_address_q[lane] <= expected_address_q[lane] - 7'd1;
      end
    end
  end

  // decision register
  logic            release_valid_q;
  logic            release_resync_q;
  logic [3:0][5:0] release_address_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      release_valid_q <= 1'b0;
    else
      release_valid_q <= release_row;
  end

  always_ff @(posedge core_clk) begin
    release_resync_q <= resync_pending_q;
    for (int lane = 0; lane < 4; lane++)
      release_address_q[lane] <= read_count_q[lane][5:0];
  end

  assign release_valid = release_valid_q;
  assign release_resync = release_resync_q;
  assign release_address = release_address_q;
  assign aligned = aligned_q;
  assign lane_skew = lane_skew_q;

  // counted losses, two records a block
  logic [3:0][6:0] backlog;
  logic [3:0][6:0] skipped;
  logic [3:0][6:0] candidate;
  logic [3:0][6:0] dump_q;
  logic [3:0]      lost_write_q;
  logic [3:0][7:0] lane_loss_q;
  logic [9:0]      lost_blocks_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_loss
    assign backlog[lane] = write_count_q[lane] - read_count_q[lane];
    assign skipped[lane] = address_next[lane] - read_count_q[lane];
    assign candidate[lane] = write_count_q[lane] - marker_address_q[lane];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !counting_q) begin
      dump_q <= '0;
      lost_write_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (drop)
          dump_q[lane] <= backlog[lane];
        else if (realign)
          dump_q[lane] <= skipped[lane];
        else if (abandon && marker_seen_q[lane])
          dump_q[lane] <= candidate[lane];
        else if (replaced[lane] && !aligned_q)
          dump_q[lane] <= candidate[lane];
        else
          dump_q[lane] <= '0;
        lost_write_q[lane] <= write_q[lane] && !aligned_next && !seen_next[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_loss_q <= '0;
      lost_blocks_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        lane_loss_q[lane] <= 8'(dump_q[lane]) + 8'(lost_write_q[lane]);
      lost_blocks_q <= 10'(lane_loss_q[0]) + 10'(lane_loss_q[1]) + 10'(lane_loss_q[2]) + 10'(lane_loss_q[3]);
    end
  end

  // event counters
  logic count_realign;
  logic count_check_fail;
  logic count_skew_error;
  logic count_overflow;

  assign count_realign = (align_first && counting_q) || realign;
  assign count_overflow = aligned_q && !any_bad && overflow;
  assign count_skew_error = !any_bad && !overflow && expired && !phase_kept;
  assign count_check_fail = aligned_q && !any_bad && !overflow && (expired || phase_kept || (complete && !all_match));

  htg_front_counter #(
    .INCREMENT_BITS (1)
  ) u_realign_counter (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .clear     (clear_counters),
    .increment (count_realign),
    .count     (realign_count)
  );

  // counted in blocks and shown in records, two a block
  logic [31:0] lost_block_count;

  htg_front_counter #(
    .INCREMENT_BITS (10)
  ) u_lost_block_counter (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .clear     (clear_counters),
    .increment (lost_blocks_q),
    .count     (lost_block_count)
  );

  assign lost_record_count = lost_block_count[31] ? 32'hFFFF_FFFF : {lost_block_count[30:0], 1'b0};

  htg_front_counter #(
    .INCREMENT_BITS (1)
  ) u_overflow_counter (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .clear     (clear_counters),
    .increment (count_overflow),
    .count     (deskew_overflow_count)
  );

  htg_front_counter #(
    .INCREMENT_BITS (1)
  ) u_skew_error_counter (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .clear     (clear_counters),
    .increment (count_skew_error),
    .count     (skew_error_count)
  );

  htg_front_counter #(
    .INCREMENT_BITS (1)
  ) u_check_fail_counter (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .clear     (clear_counters),
    .increment (count_check_fail),
    .count     (am_check_fail_count)
  );

endmodule
