// Front end: four lane receive paths and elastic buffers, the deskew RAMs, the release
// controller and the record stream output. Everything after the elastic buffers runs on
// core_clk.
module htg_front
  import htg_pkg::LANES, htg_pkg::BEAT_BITS, htg_pkg::front_status_t, htg_pkg::front_control_t;
(
  input  logic [LANES-1:0]         rx_clk,
  input  logic [LANES-1:0]         rx_reset_n,
  input  logic [LANES-1:0]         core_reset_in_rx_n,
  input  logic [LANES-1:0][65:0]   rx_data,

  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic [LANES-1:0]         rx_reset_in_core_n,

  input  logic                     test_mode,
  input  logic                     scan_en,

  output logic [BEAT_BITS-1:0]     record_data,
  output logic                     record_valid,
  input  logic                     record_ready,

  output logic                     beat_taken,
  output logic [BEAT_BITS-1:0]     beat_data,
  output logic                     beat_first,
  output logic                     beat_resync,

  output front_status_t            front_status,
  input  front_control_t           front_control
);

  // reset synchronizers already follow test_mode
  logic unused_test_mode;

  assign unused_test_mode = test_mode;

  logic [LANES-1:0]       write_pulse;
  logic [LANES-1:0]       marker_pulse;
  logic [LANES-1:0]       lane_bad;
  logic                   release_valid;
  logic                   release_resync;
  logic [LANES-1:0][5:0]  release_address;
  logic [LANES-1:0][63:0] lane_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        rx_locked;
    logic        rx_block_valid;
    logic [65:0] rx_block_data;
    logic        rx_overflow;
    logic        core_block_valid;
    logic [65:0] core_block_data;

    htg_lane_receive u_receive (
      .rx_clk      (rx_clk[lane]),
      .rx_reset_n  (rx_reset_n[lane]),
      .rx_data     (rx_data[lane]),
      .locked      (rx_locked),
      .block_valid (rx_block_valid),
      .block_data  (rx_block_data)
    );

    htg_elastic_buffer u_elastic (
      .rx_clk             (rx_clk[lane]),
      .rx_reset_n         (rx_reset_n[lane]),
      .core_reset_in_rx_n (core_reset_in_rx_n[lane]),
      .write_valid        (rx_block_valid),
      .write_data         (rx_block_data),
      .overflow           (rx_overflow),
      .core_clk           (core_clk),
      .core_reset_n       (core_reset_n),
      .rx_reset_in_core_n (rx_reset_in_core_n[lane]),
      .read_valid         (core_block_valid),
      .read_data          (core_block_data),
      .scan_en            (scan_en)
    );

    htg_align_deskew u_deskew (
      .core_clk           (core_clk),
      .core_reset_n       (core_reset_n),
      .rx_reset_in_core_n (rx_reset_in_core_n[lane]),
      .clear_counters     (front_control.clear_counters),
      .block_valid        (core_block_valid),
      .block_data         (core_block_data),
      .rx_locked          (rx_locked),
      .rx_overflow        (rx_overflow),
      .read_enable        (release_valid),
      .read_address       (release_address[lane]),
      .read_data          (lane_data[lane]),
      .write_pulse        (write_pulse[lane]),
      .marker_pulse       (marker_pulse[lane]),
      .lane_bad           (lane_bad[lane]),
      .locked             (front_status.lane_locked[lane]),
      .in_reset           (front_status.lane_in_reset[lane]),
      .elastic_overflow   (front_status.elastic_overflow[lane]),
      .bad_header_count   (front_status.bad_header_count[lane])
    );
  end

  logic row_taken;

  htg_release_control u_release (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .clear_counters        (front_control.clear_counters),
    .release_enable        (front_control.release_enable),
    .write_pulse           (write_pulse),
    .marker_pulse          (marker_pulse),
    .lane_bad              (lane_bad),
    .row_taken             (row_taken),
    .release_valid         (release_valid),
    .release_resync        (release_resync),
    .release_address       (release_address),
    .aligned               (front_status.aligned),
    .lane_skew             (front_status.lane_skew),
    .realign_count         (front_status.realign_count),
    .lost_record_count     (front_status.lost_record_count),
    .deskew_overflow_count (front_status.deskew_overflow_count),
    .skew_error_count      (front_status.skew_error_count),
    .am_check_fail_count   (front_status.am_check_fail_count)
  );

  htg_output_stage u_output (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .release_valid  (release_valid),
    .release_resync (release_resync),
    .lane_data      (lane_data),
    .row_taken      (row_taken),
    .record_data    (record_data),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .beat_taken     (beat_taken),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_resync    (beat_resync)
  );

endmodule
