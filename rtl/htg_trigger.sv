// Eight triggers. Each follows one histogram: it sums the bins of its range as the
// scan passes them and, at the end of a visit, compares that sum or the percentile
// with its limit. A trigger whose configuration was written during a visit waits
// for the next whole visit. The trigger flops drive the pins directly.
module htg_trigger #(
  parameter int HISTOGRAMS = 3
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [7:0][19:0] trigger_config,
  input  logic [7:0][31:0] trigger_threshold,
  input  logic [7:0]       config_write,

  input  logic [HISTOGRAMS-1:0]       sum_valid,
  input  logic [HISTOGRAMS-1:0][6:0]  sum_word,
  input  logic [HISTOGRAMS-1:0][33:0] sum_low,
  input  logic [HISTOGRAMS-1:0][33:0] sum_high,
  input  logic [HISTOGRAMS-1:0][34:0] sum_both,
  input  logic [HISTOGRAMS-1:0]       visit_start,
  input  logic [HISTOGRAMS-1:0]       visit_end,
  input  logic [HISTOGRAMS-1:0]       percentile_valid,
  input  logic [HISTOGRAMS-1:0][7:0]  percentile_bin,

  output logic [7:0]  trigger
);

  localparam logic [1:0] CONDITION_PERCENTILE = 2'd1;
  localparam logic [1:0] CONDITION_RANGE = 2'd2;

  // scan sums, registered once for all eight
  // The range sums take them one cycle late, which still ends two cycles before a visit's result.
  logic [HISTOGRAMS-1:0]       stream_valid_q;
  logic [HISTOGRAMS-1:0][33:0] stream_low_q;
  logic [HISTOGRAMS-1:0][33:0] stream_high_q;
  logic [HISTOGRAMS-1:0][34:0] stream_both_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stream_valid_q <= '0;
    else
      stream_valid_q <= sum_valid;
  end

  always_ff @(posedge clk) begin
    stream_low_q <= sum_low;
    stream_high_q <= sum_high;
    stream_both_q <= sum_both;
  end

  for (genvar index = 0; index < 8; index++) begin : g_trigger
    logic [1:0] condition;
    logic [1:0] histogram;
    logic [7:0] bin_low;
    logic [7:0] bin_high;
    logic       active;

    assign condition = trigger_config[index][1:0];
    assign histogram = trigger_config[index][3:2];
    assign bin_low = trigger_config[index][11:4];
    assign bin_high = trigger_config[index][19:12];
    assign active = (32'(histogram) < HISTOGRAMS)
                 && ((condition == CONDITION_PERCENTILE) || (condition == CONDITION_RANGE));

    // selected histogram's scan
    logic        selected_sum_valid;
    logic [6:0]  selected_word;
    logic [33:0] selected_low;
    logic [33:0] selected_high;
    logic [34:0] selected_both;
    logic        selected_start;
    logic        selected_end;
    logic        selected_percentile_valid;
    logic [7:0]  selected_percentile_bin;

    always_comb begin
      selected_sum_valid = 1'b0;
      selected_word = 7'd0;
      selected_low = 34'd0;
      selected_high = 34'd0;
      selected_both = 35'd0;
      selected_start = 1'b0;
      selected_end = 1'b0;
      selected_percentile_valid = 1'b0;
      selected_percentile_bin = 8'd0;
      for (int source = 0; source < HISTOGRAMS; source++) begin
        if (histogram == 2'(source)) begin
          selected_sum_valid = stream_valid_q[source];
          selected_word = sum_word[source];
          selected_low = stream_low_q[source];
          selected_high = stream_high_q[source];
          selected_both = stream_both_q[source];
          selected_start = visit_start[source];
          selected_end = visit_end[source];
          selected_percentile_valid = percentile_valid[source];
          selected_percentile_bin = percentile_bin[source];
        end
      end
    end

    // range sum; past 2^32 it only needs to be known as over
    // The range test runs on the word before the stream register, so the add takes one
    // of four prepared addends.
    logic        low_in_range_q;
    logic        high_in_range_q;
    logic [34:0] addend;
    logic [35:0] range_next;
    logic [31:0] range_sum_q;
    logic        range_over_q;
    logic        primed_q;

    always_ff @(posedge clk) begin
      low_in_range_q <= ({selected_word, 1'b0} >= bin_low) && ({selected_word, 1'b0} <= bin_high);
      high_in_range_q <= ({selected_word, 1'b1} >= bin_low) && ({selected_word, 1'b1} <= bin_high);
    end

    always_comb begin
      case ({high_in_range_q, low_in_range_q})
        2'b11:   addend = selected_both;
        2'b01:   addend = 35'(selected_low);
        2'b10:   addend = 35'(selected_high);
        default: addend = 35'd0;
      endcase
    end

    assign range_next = 36'(range_sum_q) + 36'(addend);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        primed_q <= 1'b0;
      end else if (config_write[index]) begin
        primed_q <= 1'b0;
      end else if (selected_start) begin
        primed_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (selected_start) begin
        range_sum_q <= 32'd0;
        range_over_q <= 1'b0;
      end else if (selected_sum_valid) begin
        range_sum_q <= range_next[31:0];
        range_over_q <= range_over_q || (|range_next[35:32]);
      end
    end

    // result at the end of a visit, then the pin flop
    logic result_q;
    logic update_q;

    always_ff @(posedge clk) begin
      if (!reset_n)
        update_q <= 1'b0;
      else
        update_q <= selected_end && primed_q && !config_write[index];
    end

    always_ff @(posedge clk) begin
      if (condition == CONDITION_PERCENTILE)
        result_q <= selected_percentile_valid && (selected_percentile_bin >= bin_low);
      else
        result_q <= (bin_low <= bin_high) && (range_over_q || (range_sum_q > trigger_threshold[index]));
    end

    always_ff @(posedge clk) begin
      if (!reset_n || !active)
        trigger[index] <= 1'b0;
      else if (update_q)
        trigger[index] <= result_q;
    end
  end

endmodule
