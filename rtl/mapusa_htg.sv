// Mapusa-HTG: four 64b/66b lanes aligned into one record stream, with histograms
// of the records and an 8-bit trigger vector. The front end owns the lane clocks and
// the record stream; the analysis half owns the histograms, triggers and the ring.
module mapusa_htg #(
  parameter int HISTOGRAMS = 3
) (
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [65:0]  rx_data0,
  input  logic [65:0]  rx_data1,
  input  logic [65:0]  rx_data2,
  input  logic [65:0]  rx_data3,

  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic [127:0] record_data,
  output logic         record_valid,
  input  logic         record_ready,

  output logic [7:0]   trigger,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import htg_pkg::*;

  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0][65:0] rx_data;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};

  // reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_reset_in_core_n;
  logic core_reset_in_ring_n;
  logic [LANES-1:0] rx_reset_n;
  logic [LANES-1:0] core_reset_in_rx_n;
  logic [LANES-1:0] rx_reset_in_core_n;

  htg_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  htg_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  htg_reset_sync u_ring_reset_in_core (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_in_core_n)
  );

  htg_reset_sync u_core_reset_in_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_in_ring_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    htg_reset_sync u_rx_reset (
      .clk       (rx_clk[lane]),
      .rst_n_in  (rx_rst_n[lane]),
      .test_mode (test_mode),
      .rst_n_out (rx_reset_n[lane])
    );

    htg_reset_sync u_core_reset_in_rx (
      .clk       (rx_clk[lane]),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (core_reset_in_rx_n[lane])
    );

    htg_reset_sync u_rx_reset_in_core (
      .clk       (core_clk),
      .rst_n_in  (rx_rst_n[lane]),
      .test_mode (test_mode),
      .rst_n_out (rx_reset_in_core_n[lane])
    );
  end

  // front end: lanes, alignment and the record stream
  logic                 beat_taken;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_first;
  logic                 beat_resync;
  front_status_t        front_status;
  front_control_t       front_control;

  htg_front u_front (
    .rx_clk             (rx_clk),
    .rx_reset_n         (rx_reset_n),
    .core_reset_in_rx_n (core_reset_in_rx_n),
    .rx_data            (rx_data),
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .rx_reset_in_core_n (rx_reset_in_core_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .record_data        (record_data),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .beat_taken         (beat_taken),
    .beat_data          (beat_data),
    .beat_first         (beat_first),
    .beat_resync        (beat_resync),
    .front_status       (front_status),
    .front_control      (front_control)
  );

  // analysis: matchers, histograms, scan, triggers, registers and the ring
  htg_analysis #(
    .HISTOGRAMS (HISTOGRAMS)
  ) u_analysis (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .ring_reset_in_core_n (ring_reset_in_core_n),
    .ring_clk             (ring_clk),
    .ring_reset_n         (ring_reset_n),
    .core_reset_in_ring_n (core_reset_in_ring_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .beat_taken           (beat_taken),
    .beat_data            (beat_data),
    .beat_first           (beat_first),
    .beat_resync          (beat_resync),
    .front_status         (front_status),
    .front_control        (front_control),
    .trigger              (trigger),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data)
  );

  // scan chains are stitched in the layout; the ports stand here until then
  assign scan_out = 8'h00;

endmodule
