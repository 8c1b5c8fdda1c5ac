// One histogram: selects the records of its metric from the four slots, maps each
// to a bin and counts it in that slot's copy. It also keeps the total of applied
// increments, the sticky saturation bit, the clear that runs after reset or on
// command, the bin preset, and the scan engine that reads the copies back.
module htg_histogram (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [3:0]       slot_valid,
  input  logic [3:0][5:0]  slot_metric,
  input  logic [3:0][31:0] slot_value,

  input  logic        enable,
  input  logic        log_linear,
  input  logic [5:0]  metric,
  input  logic [4:0]  shift,
  input  logic [31:0] offset,
  input  logic [7:0]  quantile,

  input  logic        clear_command,
  input  logic        preset_command,
  input  logic [7:0]  preset_bin,
  input  logic [1:0]  preset_copy,
  input  logic [31:0] preset_value,
  input  logic        bin_arm,
  input  logic [7:0]  bin_select,
  input  logic        max_revisit_clear,

  output logic        saturated,
  output logic        clearing,
  output logic        cleared_once,
  output logic [47:0] total,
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

  // input stage on the way from the matchers, stopped while the histogram is disabled
  logic             input_clk;
  logic [3:0]       input_valid_q;
  logic [3:0][31:0] input_value_q;

  htg_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++)
        input_valid_q[slot] <= enable && slot_valid[slot] && (slot_metric[slot] == metric);
    end
  end

  always_ff @(posedge input_clk) begin
    input_value_q <= slot_value;
  end

  // clear after reset and on command
  logic [6:0] clear_word_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      cleared_once <= 1'b0;
      clear_word_q <= 7'd0;
    end else if (clear_command) begin
      clearing <= 1'b1;
      clear_word_q <= 7'd0;
    end else if (clearing) begin
      clear_word_q <= clear_word_q + 7'd1;
      if (clear_word_q == 7'd127) begin
        clearing <= 1'b0;
        cleared_once <= 1'b1;
      end
    end
  end

  // mappers and copies
  logic [3:0]      hit_valid;
  logic [3:0][7:0] hit_bin;
  logic [3:0]      maintain_valid;
  logic [3:0]      applied;
  logic [3:0]      copy_saturated;
  logic [3:0][63:0] copy_data;
  logic            scan_read;
  logic [6:0]      scan_word;
  logic            maintain_issued_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_copy
    htg_hist_mapper u_mapper (
      .clk          (clk),
      .reset_n      (reset_n),
      .sample_valid (input_valid_q[slot]),
      .sample_value (input_value_q[slot]),
      .log_linear   (log_linear),
      .shift        (shift),
      .offset       (offset),
      .hit_valid    (hit_valid[slot]),
      .hit_bin      (hit_bin[slot])
    );

    assign maintain_valid[slot] = clearing || (preset_command && (preset_copy == 2'(slot)));

    htg_bin_counter u_counter (
      .clk            (clk),
      .reset_n        (reset_n),
      .hit_valid      (hit_valid[slot]),
      .hit_bin        (hit_bin[slot]),
      .scan_read      (scan_read),
      .scan_word      (scan_word),
      .scan_data      (copy_data[slot]),
      .maintain_valid (maintain_valid[slot]),
      .maintain_clear (clearing),
      .maintain_word  (clearing ? clear_word_q : preset_bin[7:1]),
      .maintain_half  (preset_bin[0]),
      .maintain_value (preset_value),
      .applied        (applied[slot]),
      .saturated      (copy_saturated[slot])
    );
  end

  // a preset writes in the cycle after it is issued, so the scan leaves that cycle alone
  always_ff @(posedge clk) begin
    if (!reset_n)
      maintain_issued_q <= 1'b0;
    else
      maintain_issued_q <= preset_command;
  end

  // total of applied increments and the sticky saturation bit
  logic [2:0] applied_count;

  assign applied_count = 3'(applied[0]) + 3'(applied[1]) + 3'(applied[2]) + 3'(applied[3]);

  always_ff @(posedge clk) begin
    if (!reset_n || clear_command) begin
      total <= 48'd0;
      saturated <= 1'b0;
    end else begin
      if (preset_command)
        total <= total + 48'(preset_value);
      else
        total <= total + 48'(applied_count);
      if (|copy_saturated)
        saturated <= 1'b1;
    end
  end

  htg_scan u_scan (
    .clk               (clk),
    .reset_n           (reset_n),
    .free              (!(|hit_valid) && !maintain_issued_q),
    .hold              (clearing),
    .total             (total),
    .quantile          (quantile),
    .scan_read         (scan_read),
    .scan_word         (scan_word),
    .copy_data         (copy_data),
    .bin_arm           (bin_arm),
    .bin_select        (bin_select),
    .max_revisit_clear (max_revisit_clear),
    .percentile_valid  (percentile_valid),
    .percentile_bin    (percentile_bin),
    .max_revisit       (max_revisit),
    .visits            (visits),
    .bin_captured      (bin_captured),
    .bin_data          (bin_data),
    .sum_valid         (sum_valid),
    .sum_word          (sum_word),
    .sum_low           (sum_low),
    .sum_high          (sum_high),
    .sum_both          (sum_both),
    .visit_start       (visit_start),
    .visit_end         (visit_end)
  );

endmodule
