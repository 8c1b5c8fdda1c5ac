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
  input  logic [HISTOGRAMS-1:0]       visit_start,
  input  logic [HISTOGRAMS-1:0]       visit_end,
  input  logic [HISTOGRAMS-1:0]       percentile_valid,
  input  logic [HISTOGRAMS-1:0][7:0]  percentile_bin,

  output logic [7:0]  trigger
);

  localparam logic [1:0] CONDITION_PERCENTILE = 2'd1;
  localparam logic [1:0] CONDITION_RANGE = 2'd2;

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
    logic        selected_start;
    logic        selected_end;
    logic        selected_percentile_valid;
    logic [7:0]  selected_percentile_bin;

    always_comb begin
      selected_sum_valid = 1'b0;
      selected_word = 7'd0;
      selected_low = 34'd0;
      selected_high = 34'd0;
      selected_start = 1'b0;
      selected_end = 1'b0;
      selected_percentile_valid = 1'b0;
      selected_percentile_bin = 8'd0;
      for (int source = 0; source < HISTOGRAMS; source++) begin
        if (histogram == 2'(source)) begin
          selected_sum_valid = sum_valid[source];
          selected_word = sum_word[source];
          selected_low = sum_low[source];
          selected_high = sum_high[source];
          selected_start = visit_start[source];
          selected_end = visit_end[source];
          selected_percentile_valid = percentile_valid[source];
          selected_percentile_bin = percentile_bin[source];
        end
      end
    end

    // range sum; past 2^32 it only needs to be known as over
    logic        low_in_range;
    logic        high_in_range;
    logic [34:0] range_next;
    logic [31:0] range_sum_q;
    logic        range_over_q;
    logic        primed_q;

    assign low_in_range = ({selected_word, 1'b0} >= bin_low) && ({selected_word, 1'b0} <= bin_high);
    assign high_in_range = ({selected_word, 1'b1} >= bin_low) && ({selected_word, 1'b1} <= bin_high);
    assign range_next = 35'(range_sum_q)
                      + (low_in_range ? 35'(selected_low) : 35'd0)
                      + (high_in_range ? 35'(selected_high) : 35'd0);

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
        range_over_q <= range_over_q || (|range_next[34:32]);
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
