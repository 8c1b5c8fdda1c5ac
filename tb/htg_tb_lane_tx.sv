`timescale 1ns/1ps

// Transmitter of one lane: 64b/66b blocks, scrambler, AMs, fills and errors
package htg_tb_lane_tx_pkg;

  import htg_tb_source_pkg::*;

  typedef enum int {
    BLOCK_FILL,
    BLOCK_AM,
    BLOCK_DATA
  } block_kind_t;

  class htg_tb_lane_tx;

    int            lane;
    htg_tb_source  source;
    real           start_time;
    longint        next_position;
    int            next_row;
    bit [57:0]     history;

    // error injection
    bit [1:0]      row_header [int];
    bit [1:0]      am_header [longint];
    bit [63:0]     am_flip [longint];
    int            fill_errors;
    int            bad_headers_sent;
    int            error_blocks_sent;
    bit            garbage;
    bit [1:0]      fill_before [longint];
    bit [63:0]     fill_flip_before [longint];
    int            junk_after_am;
    int            junk_left;
    int            junk_sent;

    // the receiver's descrambler after a marker that it dropped as a control block
    bit            spoil_pending;
    bit [57:0]     spoil_history;
    bit            spoiled;
    bit [63:0]     spoiled_payload;
    int            spoiled_blocks;

    // What went out last. kept_since_am follows the receiver's marker count, which a refused
    // marker leaves alone. An error block kept in place of a fill puts this lane's later rows
    // one row late until the lane takes a marker again.
    block_kind_t   last_kind;
    int            kept_since_am;
    int            row_shift;

    // forced bad headers, and block lock as the receiver should follow it
    real           bad_before;
    bit            header_script [$];
    bit            lock_locked;
    int            lock_good_run;
    int            lock_window;
    int            lock_bad;
    int            expected_bad_headers;
    int            script_on_marker;

    function new(int lane_index, htg_tb_source row_source);
      lane = lane_index;
      source = row_source;
      start_time = 0.0;
      next_position = 0;
      next_row = 0;
      history = 58'h2AA_5555_1234_5678;
      fill_errors = 0;
      bad_headers_sent = 0;
      error_blocks_sent = 0;
      garbage = 0;
      junk_after_am = 0;
      junk_left = 0;
      junk_sent = 0;
      spoil_pending = 0;
      spoiled = 0;
      spoiled_blocks = 0;
      kept_since_am = 0;
      row_shift = 0;
      last_kind = BLOCK_FILL;
      bad_before = 0.0;
      lock_locked = 0;
      lock_good_run = 0;
      lock_window = 0;
      lock_bad = 0;
      expected_bad_headers = 0;
      script_on_marker = 0;
    endfunction

    // 64 good headers in a row lock; windows of 64 blocks start at lock, and the 16th bad
    // header in a window unlocks. A block is passed when the lane was locked after the block before.
    function bit lock_step(bit good);
      bit passed;
      passed = lock_locked;
      if (!lock_locked) begin
        if (!good)
          lock_good_run = 0;
        else if (lock_good_run == 63)
          lock_locked = 1;
        else
          lock_good_run++;
        lock_window = 0;
        lock_bad = 0;
      end else begin
        if (!good && lock_bad == 15) begin
          lock_locked = 0;
          lock_good_run = 0;
        end else if (lock_window == 63) begin
          lock_bad = 0;
        end else if (!good) begin
          lock_bad++;
        end
        lock_window = (lock_window + 1) % 64;
      end
      return passed;
    endfunction

    // Bit 0 of the payload goes first
    function bit [63:0] scramble(bit [63:0] payload);
      bit [63:0] scrambled;
      bit        bit_out;
      for (int index = 0; index < 64; index++) begin
        bit_out = payload[index] ^ history[38] ^ history[57];
        scrambled[index] = bit_out;
        history = {history[56:0], bit_out};
      end

      // what the receiver descrambles with the dropped marker in its history
      spoiled = spoil_pending;
      if (spoil_pending) begin
        for (int index = 0; index < 64; index++) begin
          spoiled_payload[index] = scrambled[index] ^ spoil_history[38] ^ spoil_history[57];
          spoil_history = {spoil_history[56:0], scrambled[index]};
        end
        spoil_pending = 0;
      end
      return scrambled;
    endfunction

    // A marker with a good header and more than 4 wrong bits is dropped as a control
    // block, so it enters the receiver's descrambler history
    function void marker_sent(bit [1:0] header, bit [63:0] payload, bit [63:0] flip);
      if (header != 2'b10 || $countones(flip) <= 4)
        return;
      spoil_pending = 1;
      spoil_history = history;
      for (int index = 0; index < 64; index++)
        spoil_history = {spoil_history[56:0], payload[index]};
    endfunction

    // A block that the receiver takes as the marker where one is due never enters its
    // descrambler, although it was scrambled here
    function void taken_as_marker(bit [57:0] history_before);
      spoil_pending = 1;
      spoil_history = history_before;
    endfunction

    function bit [1:0] bad_header();
      bad_headers_sent++;
      return ($urandom_range(1, 0) == 1) ? 2'b11 : 2'b00;
    endfunction

    function bit [65:0] fill_block();
      bit [1:0] header;
      header = 2'b10;
      if (fill_errors > 0) begin
        fill_errors--;
        header = bad_header();
      end
      last_kind = BLOCK_FILL;
      return {scramble(FILL_PAYLOAD), header};
    endfunction

    // Stretch the lane delay by whole blocks
    function void add_delay(int blocks);
      start_time = start_time + blocks * source.row_period;
    endfunction

    // Garbage replaces the blocks but the stream goes on underneath
    function bit [65:0] next_block(real now);
      bit [65:0] block;
      bit        forced;
      bit        good;
      block = stream_block(now);
      if (garbage)
        return {$urandom, $urandom, 2'($urandom)};

      // forced bad header; a data block then carries two empty records
      forced = now < bad_before;
      if (header_script.size() > 0)
        forced = header_script.pop_front();
      if (forced && (block[1:0] == 2'b01 || block[1:0] == 2'b10)) begin
        block[1:0] = bad_header();
        if (last_kind == BLOCK_DATA) begin
          source.error_mask[next_row - 1][2 * lane] = 1;
          source.error_mask[next_row - 1][2 * lane + 1] = 1;
        end
        if (last_kind == BLOCK_AM)
          script_on_marker++;
      end
      good = block[1:0] == 2'b01 || block[1:0] == 2'b10;
      if (lock_step(good) && !good && last_kind == BLOCK_DATA)
        expected_bad_headers++;
      return block;
    endfunction

    function bit [65:0] stream_block(real now);
      longint    due;
      bit [63:0] payload;
      bit [1:0]  header;
      bit [255:0] row;
      bit [65:0] block;
      bit [57:0] saved_history;
      bit        marker_taken;
      if (now < start_time)
        return fill_block();
      due = source.positions_due(now - start_time);
      if (next_position >= due)
        return fill_block();

      // control blocks that are neither marker nor fill, which the receiver drops; the
      // lane's delay grows by one block for each
      if (junk_left > 0) begin
        junk_left--;
        junk_sent++;
        add_delay(1);
        do
          payload = {$urandom, $urandom};
        while (payload == FILL_PAYLOAD);
        last_kind = BLOCK_FILL;
        return {scramble(payload), 2'b10};
      end

      // a fill ahead of a block where one is asked for; with a bad header and a damaged
      // payload it is taken as the marker where one is due, and kept as an error block elsewhere
      if (fill_before.exists(next_position)) begin
        header = fill_before[next_position];
        fill_before.delete(next_position);
        add_delay(1);
        last_kind = BLOCK_FILL;
        payload = FILL_PAYLOAD;
        if (fill_flip_before.exists(next_position)) begin
          payload = payload ^ fill_flip_before[next_position];
          fill_flip_before.delete(next_position);
        end
        saved_history = history;
        block = {scramble(payload), header};
        if (header != 2'b01 && header != 2'b10 && payload != FILL_PAYLOAD) begin
          bad_headers_sent++;
          if (kept_since_am == AM_INTERVAL - 1) begin
            taken_as_marker(saved_history);
            kept_since_am = 0;
          end else begin
            error_blocks_sent++;
            kept_since_am++;
            source.received_payload[4 * longint'(next_row + row_shift) + lane] = 64'd0;
            row_shift++;
          end
        end
        return block;
      end

      // alignment marker
      if (source.is_am(next_position)) begin
        header = 2'b10;
        payload = AM_PATTERN;
        if (am_header.exists(next_position)) begin
          header = am_header[next_position];
          bad_headers_sent++;
        end
        if (am_flip.exists(next_position)) begin
          payload = payload ^ am_flip[next_position];
          marker_sent(header, payload, am_flip[next_position]);
        end
        if (header != 2'b10 || !am_flip.exists(next_position) || $countones(am_flip[next_position]) <= 4) begin
          kept_since_am = 0;
          row_shift = 0;
        end
        next_position++;
        junk_left = junk_after_am;
        junk_after_am = 0;
        last_kind = BLOCK_AM;
        return {payload, header};
      end

      // data block; a bad header where the marker is due makes it the marker, and the block is lost
      row = source.row(next_row);
      payload = row[64 * lane +: 64];
      header = 2'b01;
      marker_taken = 0;
      if (row_header.exists(next_row)) begin
        header = row_header[next_row];
        bad_headers_sent++;
        if (kept_since_am == AM_INTERVAL - 1) begin
          marker_taken = 1;
        end else begin
          error_blocks_sent++;
          void'(source.row(next_row + row_shift));
          source.error_mask[next_row + row_shift][2 * lane] = 1;
          source.error_mask[next_row + row_shift][2 * lane + 1] = 1;
        end
      end
      last_kind = BLOCK_DATA;

      // a block kept where the marker is due starts the next period
      if (marker_taken)
        kept_since_am = 0;
      else if (kept_since_am == AM_INTERVAL - 1)
        kept_since_am = 1;
      else
        kept_since_am++;
      next_position++;
      next_row++;
      saved_history = history;
      payload = scramble(payload);
      if (marker_taken) begin
        taken_as_marker(saved_history);
        if (row_shift > 0)
          row_shift--;
      end else if (spoiled) begin
        spoiled_blocks++;
        source.received_payload[4 * longint'(next_row - 1 + row_shift) + lane] = spoiled_payload;
      end else if (row_shift > 0) begin
        source.received_payload[4 * longint'(next_row - 1 + row_shift) + lane] = row[64 * lane +: 64];
      end
      return {payload, header};
    endfunction

  endclass

endpackage
