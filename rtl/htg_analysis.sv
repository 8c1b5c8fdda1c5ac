// Analysis half of the block: taps the beats taken at the record port, pairs starts
// and ends in one matcher per slot, counts the results in the histograms, scans them
// for the triggers, and serves the registers through the ring node.
module htg_analysis #(
  parameter int HISTOGRAMS = 3
) (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  ring_reset_in_core_n,
  input  logic                  ring_clk,
  input  logic                  ring_reset_n,
  input  logic                  core_reset_in_ring_n,
  // scan mode needs nothing here beyond the clock gates' test enable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  scan_en,

  input  logic                  beat_taken,
  input  logic [127:0]          beat_data,
  input  logic                  beat_first,
  input  logic                  beat_resync,
  input  htg_pkg::front_status_t  front_status,
  output htg_pkg::front_control_t front_control,

  output logic [7:0]            trigger,

  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data
);

  import htg_pkg::*;

  // beat tap, no enable, so record_ready sees one flop per bit
  logic                 beat_valid_q;
  logic [BEAT_BITS-1:0] beat_data_q;
  logic                 beat_first_q;
  logic                 beat_resync_q;

  always_ff @(posedge core_clk) begin
    beat_valid_q <= beat_taken;
    beat_data_q <= beat_data;
    beat_first_q <= beat_first;
    beat_resync_q <= beat_resync;
  end

  // row timestamp
  logic [31:0] timestamp;
  logic [31:0] timestamp_delayed;
  logic        age_step;
  logic [1:0]  epoch;
  logic        timestamp_preset;
  logic [31:0] timestamp_value;

  htg_timestamp u_timestamp (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .beat_valid        (beat_valid_q),
    .beat_first        (beat_first_q),
    .preset            (timestamp_preset),
    .preset_value      (timestamp_value),
    .timestamp         (timestamp),
    .timestamp_delayed (timestamp_delayed),
    .age_step          (age_step),
    .epoch             (epoch)
  );

  // matchers
  logic                    control_clear;
  logic [SLOTS-1:0]        match_valid;
  logic [SLOTS-1:0][5:0]   match_metric;
  logic [SLOTS-1:0][31:0]  match_value;
  logic [SLOTS-1:0][31:0]  orphan_count;
  logic [SLOTS-1:0][31:0]  restart_count;
  logic [SLOTS-1:0][31:0]  stale_count;
  logic [SLOTS-1:0][31:0]  resync_close_count;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    htg_matcher u_matcher (
      .clk                (core_clk),
      .reset_n            (core_reset_n),
      .record_valid       (beat_valid_q),
      .record_resync      (beat_resync_q),
      .record             (beat_data_q[RECORD_BITS*slot +: RECORD_BITS]),
      .timestamp          (timestamp),
      .timestamp_delayed  (timestamp_delayed),
      .age_step           (age_step),
      .epoch              (epoch),
      .clear_counters     (control_clear),
      .match_valid        (match_valid[slot]),
      .match_metric       (match_metric[slot]),
      .match_value        (match_value[slot]),
      .orphan_count       (orphan_count[slot]),
      .restart_count      (restart_count[slot]),
      .stale_count        (stale_count[slot]),
      .resync_close_count (resync_close_count[slot])
    );
  end

  // histograms
  logic [HISTOGRAMS-1:0]       hist_enable;
  logic [HISTOGRAMS-1:0]       hist_log_linear;
  logic [HISTOGRAMS-1:0][5:0]  hist_metric;
  logic [HISTOGRAMS-1:0][4:0]  hist_shift;
  logic [HISTOGRAMS-1:0][31:0] hist_offset;
  logic [HISTOGRAMS-1:0][7:0]  hist_quantile;
  logic [HISTOGRAMS-1:0]       hist_clear;
  logic [HISTOGRAMS-1:0]       hist_preset;
  logic [HISTOGRAMS-1:0][7:0]  preset_bin;
  logic [HISTOGRAMS-1:0][1:0]  preset_copy;
  logic [HISTOGRAMS-1:0][31:0] preset_value;
  logic [HISTOGRAMS-1:0]       bin_arm;
  logic [HISTOGRAMS-1:0][7:0]  bin_select;
  logic [HISTOGRAMS-1:0]       max_revisit_clear;

  logic [HISTOGRAMS-1:0]       hist_saturated;
  logic [HISTOGRAMS-1:0]       hist_clearing;
  logic [HISTOGRAMS-1:0]       hist_cleared_once;
  logic [HISTOGRAMS-1:0][47:0] hist_total;
  logic [HISTOGRAMS-1:0]       percentile_valid;
  logic [HISTOGRAMS-1:0][7:0]  percentile_bin;
  logic [HISTOGRAMS-1:0][31:0] max_revisit;
  logic [HISTOGRAMS-1:0][31:0] visits;
  logic [HISTOGRAMS-1:0]       bin_captured;
  logic [HISTOGRAMS-1:0][33:0] bin_data;

  logic [HISTOGRAMS-1:0]       sum_valid;
  logic [HISTOGRAMS-1:0][6:0]  sum_word;
  logic [HISTOGRAMS-1:0][33:0] sum_low;
  logic [HISTOGRAMS-1:0][33:0] sum_high;
  logic [HISTOGRAMS-1:0][34:0] sum_both;
  logic [HISTOGRAMS-1:0]       visit_start;
  logic [HISTOGRAMS-1:0]       visit_end;

  for (genvar index = 0; index < HISTOGRAMS; index++) begin : g_hist
    htg_histogram u_histogram (
      .clk               (core_clk),
      .reset_n           (core_reset_n),
      .scan_en           (scan_en),
      .slot_valid        (match_valid),
      .slot_metric       (match_metric),
      .slot_value        (match_value),
      .enable            (hist_enable[index]),
      .log_linear        (hist_log_linear[index]),
      .metric            (hist_metric[index]),
      .shift             (hist_shift[index]),
      .offset            (hist_offset[index]),
      .quantile          (hist_quantile[index]),
      .clear_command     (hist_clear[index]),
      .preset_command    (hist_preset[index]),
      .preset_bin        (preset_bin[index]),
      .preset_copy       (preset_copy[index]),
      .preset_value      (preset_value[index]),
      .bin_arm           (bin_arm[index]),
      .bin_select        (bin_select[index]),
      .max_revisit_clear (max_revisit_clear[index]),
      .saturated         (hist_saturated[index]),
      .clearing          (hist_clearing[index]),
      .cleared_once      (hist_cleared_once[index]),
      .total             (hist_total[index]),
      .percentile_valid  (percentile_valid[index]),
      .percentile_bin    (percentile_bin[index]),
      .max_revisit       (max_revisit[index]),
      .visits            (visits[index]),
      .bin_captured      (bin_captured[index]),
      .bin_data          (bin_data[index]),
      .sum_valid         (sum_valid[index]),
      .sum_word          (sum_word[index]),
      .sum_low           (sum_low[index]),
      .sum_high          (sum_high[index]),
      .sum_both          (sum_both[index]),
      .visit_start       (visit_start[index]),
      .visit_end         (visit_end[index])
    );
  end

  // the front releases nothing until every histogram has been cleared after reset
  logic release_enable_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      release_enable_q <= 1'b0;
    else
      release_enable_q <= &hist_cleared_once;
  end

  assign front_control.release_enable = release_enable_q;
  assign front_control.clear_counters = control_clear;

  // triggers
  logic [7:0][19:0] trigger_config;
  logic [7:0][31:0] trigger_threshold;
  logic [7:0]       trigger_config_write;

  htg_trigger #(
    .HISTOGRAMS (HISTOGRAMS)
  ) u_trigger (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .trigger_config    (trigger_config),
    .trigger_threshold (trigger_threshold),
    .config_write      (trigger_config_write),
    .sum_valid         (sum_valid),
    .sum_word          (sum_word),
    .sum_low           (sum_low),
    .sum_high          (sum_high),
    .sum_both          (sum_both),
    .visit_start       (visit_start),
    .visit_end         (visit_end),
    .percentile_valid  (percentile_valid),
    .percentile_bin    (percentile_bin),
    .trigger           (trigger)
  );

  // ring node and core registers
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_data;

  htg_ring u_ring (
    .clk                (ring_clk),
    .reset_n            (ring_reset_n),
    .core_reset_n       (core_reset_in_ring_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  htg_regs #(
    .HISTOGRAMS (HISTOGRAMS)
  ) u_regs (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .ring_reset_n         (ring_reset_in_core_n),
    .scan_en              (scan_en),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_error       (response_error),
    .response_data        (response_data),
    .front_status         (front_status),
    .control_clear        (control_clear),
    .timestamp            (timestamp),
    .timestamp_preset     (timestamp_preset),
    .timestamp_value      (timestamp_value),
    .orphan_count         (orphan_count),
    .restart_count        (restart_count),
    .stale_count          (stale_count),
    .resync_close_count   (resync_close_count),
    .trigger_config       (trigger_config),
    .trigger_threshold    (trigger_threshold),
    .trigger_config_write (trigger_config_write),
    .trigger_state        (trigger),
    .hist_enable          (hist_enable),
    .hist_log_linear      (hist_log_linear),
    .hist_metric          (hist_metric),
    .hist_shift           (hist_shift),
    .hist_offset          (hist_offset),
    .hist_quantile        (hist_quantile),
    .hist_clear           (hist_clear),
    .hist_preset          (hist_preset),
    .preset_bin           (preset_bin),
    .preset_copy          (preset_copy),
    .preset_value         (preset_value),
    .bin_arm              (bin_arm),
    .bin_select           (bin_select),
    .max_revisit_clear    (max_revisit_clear),
    .hist_saturated       (hist_saturated),
    .hist_clearing        (hist_clearing),
    .percentile_valid     (percentile_valid),
    .percentile_bin       (percentile_bin),
    .hist_total           (hist_total),
    .max_revisit          (max_revisit),
    .visits               (visits),
    .bin_captured         (bin_captured),
    .bin_data             (bin_data)
  );

endmodule
