// Scan engine of one histogram. A visit latches the total and sets a balance to minus
// quantile times total in eight cycles, one quantile bit a cycle. It then reads the 128 words of the four copies
// in cycles without a hit and adds 256 times each four-copy bin sum to the balance from
// bin 0 up; the percentile is the first bin at which the balance is no longer negative.
module htg_scan (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        free,
  input  logic        hold,
  input  logic [47:0] total,
  input  logic [7:0]  quantile,

  output logic        scan_read,
  output logic [6:0]  scan_word,
  input  logic [3:0][63:0] copy_data,

  input  logic        bin_arm,
  input  logic [7:0]  bin_select,
  input  logic        max_revisit_clear,

  output logic        percentile_valid,
  output logic [7:0]  percentile_bin,
  output logic [31:0] max_revisit,
  output logic [31:0] visits,
  output logic        bin_captured,
  output logic [33:0] bin_data,

  output logic        sum_valid,
  output logic [6:0]  sum_word,
  output logic [33:0] sum_low,
  output logic [33:0] sum_high,
  output logic [34:0] sum_both,
  output logic        visit_start,
  output logic        visit_end
);

  typedef enum logic [1:0] {
    SCAN_IDLE    = 2'd0,
    SCAN_PREPARE = 2'd1,
    SCAN_READ    = 2'd2,
    SCAN_DRAIN   = 2'd3
  } scan_state_t;

  scan_state_t state_q;
  logic [2:0]  prepare_count_q;
  logic [47:0] total_q;
  logic [7:0]  quantile_q;
  logic [57:0] balance_q;
  logic        preparing_q;
  logic        read_q;
  logic [6:0]  read_word_q;
  logic        pair_valid_q;
  logic [6:0]  pair_word_q;
  logic        bins_valid_q;
  logic [6:0]  bins_word_q;
  logic        reach_valid_q;
  logic [6:0]  reach_word_q;
  logic        reach_low_q;
  logic        reach_high_q;
  logic        found_q;
  logic [7:0]  found_bin_q;
  logic        pipeline_busy;
  logic        start;
  logic        finish;

  assign scan_read = (state_q == SCAN_READ) && free;
  assign pipeline_busy = read_q || pair_valid_q || bins_valid_q || sum_valid || reach_valid_q;
  assign start = !hold && ((state_q == SCAN_IDLE) || finish);
  assign finish = (state_q == SCAN_DRAIN) && !pipeline_busy;

  // visit sequence
  // Reads start after six of the eight balance steps. The last two steps end before the
  // first sum reaches the balance, four cycles after its read.
  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      state_q <= SCAN_IDLE;
      scan_word <= 7'd0;
    end else begin
      case (state_q)
        SCAN_IDLE: begin
          state_q <= SCAN_PREPARE;
        end
        SCAN_PREPARE: begin
          if (prepare_count_q == 3'd5)
            state_q <= SCAN_READ;
        end
        SCAN_READ: begin
          if (free) begin
            scan_word <= scan_word + 7'd1;
            if (scan_word == 7'd127)
              state_q <= SCAN_DRAIN;
          end
        end
        SCAN_DRAIN: begin
          if (!pipeline_busy)
            state_q <= SCAN_PREPARE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      preparing_q <= 1'b0;
      prepare_count_q <= 3'd0;
    end else if (start) begin
      preparing_q <= 1'b1;
      prepare_count_q <= 3'd0;
    end else if (preparing_q) begin
      prepare_count_q <= prepare_count_q + 3'd1;
      if (prepare_count_q == 3'd7)
        preparing_q <= 1'b0;
    end
  end

  // minus quantile times total, most significant quantile bit first
  logic [57:0] balance_high;
  logic        low_negative;

  // only the sign of the low-bin balance is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [57:0] balance_low;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (start) begin
      total_q <= total;
      quantile_q <= quantile;
      balance_q <= 58'd0;
    end else if (preparing_q) begin
      quantile_q <= {quantile_q[6:0], 1'b0};
      balance_q <= {balance_q[56:0], 1'b0} - (quantile_q[7] ? 58'(total_q) : 58'd0);
    end else if (sum_valid) begin
      balance_q <= balance_high;
    end
  end

  // read pipeline: words from the copies one cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      read_q <= 1'b0;
      pair_valid_q <= 1'b0;
      bins_valid_q <= 1'b0;
      sum_valid <= 1'b0;
      reach_valid_q <= 1'b0;
    end else begin
      read_q <= scan_read;
      pair_valid_q <= read_q;
      bins_valid_q <= pair_valid_q;
      sum_valid <= bins_valid_q;
      reach_valid_q <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= scan_word;
    pair_word_q <= read_word_q;
    bins_word_q <= pair_word_q;
    sum_word <= bins_word_q;
  end

  // sums of the facing copies 0 and 1, 2 and 3, next to their RAMs
  logic [1:0][32:0] pair_low_q;
  logic [1:0][32:0] pair_high_q;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_low_q[pair] <= 33'(copy_data[2*pair][31:0]) + 33'(copy_data[2*pair+1][31:0]);
      pair_high_q[pair] <= 33'(copy_data[2*pair][63:32]) + 33'(copy_data[2*pair+1][63:32]);
    end
  end

  // four-copy sums, two bins a word, then also the sum of both bins for the balance
  logic [33:0] bins_low_q;
  logic [33:0] bins_high_q;

  always_ff @(posedge clk) begin
    bins_low_q <= 34'(pair_low_q[0]) + 34'(pair_low_q[1]);
    bins_high_q <= 34'(pair_high_q[0]) + 34'(pair_high_q[1]);
  end

  always_ff @(posedge clk) begin
    sum_low <= bins_low_q;
    sum_high <= bins_high_q;
    sum_both <= 35'(bins_low_q) + 35'(bins_high_q);
  end

  // the quantile test 256 c >= q T, as the sign of the balance
  assign balance_low = balance_q + {16'd0, sum_low, 8'd0};
  assign low_negative = balance_low[57];
  assign balance_high = balance_q + {15'd0, sum_both, 8'd0};

  always_ff @(posedge clk) begin
    reach_word_q <= sum_word;
    reach_low_q <= !low_negative;
    reach_high_q <= !balance_high[57];
  end

  // first bin that reaches it
  always_ff @(posedge clk) begin
    if (start) begin
      found_q <= 1'b0;
      found_bin_q <= 8'd255;
    end else if (reach_valid_q && !found_q) begin
      if (reach_low_q) begin
        found_q <= 1'b1;
        found_bin_q <= {reach_word_q, 1'b0};
      end else if (reach_high_q) begin
        found_q <= 1'b1;
        found_bin_q <= {reach_word_q, 1'b1};
      end
    end
  end

  // visit results
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      percentile_valid <= 1'b0;
      percentile_bin <= 8'd0;
      visits <= 32'd0;
      visit_start <= 1'b0;
      visit_end <= 1'b0;
    end else begin
      visit_start <= start;
      visit_end <= finish;
      if (finish) begin
        percentile_valid <= (total_q != 48'd0);
        percentile_bin <= found_bin_q;
        if (visits != 32'hFFFF_FFFF)
          visits <= visits + 32'd1;
      end
    end
  end

  // longest interval between two visit starts
  logic        interval_started_q;
  logic [31:0] interval_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      interval_started_q <= 1'b0;
      interval_q <= 32'd0;
      max_revisit <= 32'd0;
    end else begin
      if (hold)
        interval_started_q <= 1'b0;
      else if (start)
        interval_started_q <= 1'b1;

      if (start)
        interval_q <= 32'd1;
      else if (interval_q != 32'hFFFF_FFFF)
        interval_q <= interval_q + 32'd1;

      if (max_revisit_clear)
        max_revisit <= 32'd0;
      else if (start && interval_started_q && (interval_q > max_revisit))
        max_revisit <= interval_q;
    end
  end

  // bin capture for register reads
  logic bin_armed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_armed_q <= 1'b0;
      bin_captured <= 1'b0;
      bin_data <= 34'd0;
    end else if (bin_arm) begin
      bin_armed_q <= 1'b1;
      bin_captured <= 1'b0;
    end else if (bin_armed_q && sum_valid && (sum_word == bin_select[7:1])) begin
      bin_armed_q <= 1'b0;
      bin_captured <= 1'b1;
      bin_data <= bin_select[0] ? sum_high : sum_low;
    end
  end

endmodule
