`timescale 1ns/1ps

// No control output may be unknown once every reset and its synchronizers have released.
module htg_reset_x_bench;

  localparam realtime RESET_NS = 40.0;
  localparam realtime RUN_NS = 12000.0;
  localparam int SYNC_EDGES = 2;

  // clocks at their functional periods, lanes at spread phases
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0000;

  always #0.4705 core_clk = ~core_clk;

  initial begin
    #0.2;
    forever #4.0 ring_clk = ~ring_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.3 + 0.4 * lane);
      forever #1.0 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // resets, one of which a plusarg may leave unasserted
  string omitted;
  logic core_rst_n;
  logic ring_rst_n;
  logic [3:0] rx_rst_n;

  initial begin
    if (!$value$plusargs("omit_reset=%s", omitted))
      omitted = "";
    core_rst_n = (omitted == "core");
    ring_rst_n = (omitted == "ring");
    for (int lane = 0; lane < 4; lane++)
      rx_rst_n[lane] = (omitted == $sformatf("rx%0d", lane));
    #RESET_NS;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
  end

  // idle inputs
  wire [127:0] record_data;
  wire record_valid;
  wire [7:0] trigger;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [7:0] scan_out;

  mapusa_htg u_design (
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (66'd0),
    .rx_data1       (66'd0),
    .rx_data2       (66'd0),
    .rx_data3       (66'd0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .record_data    (record_data),
    .record_valid   (record_valid),
    .record_ready   (1'b1),
    .trigger        (trigger),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // checks start once every synchronizer has seen its edges after the release
  logic checking = 1'b0;
  realtime check_start;
  realtime known_at [4];
  int unknown_count [4];
  string names [4] = '{"record_valid", "trigger", "ring_out_valid", "scan_out"};

  initial begin
    #RESET_NS;
    fork
      repeat (SYNC_EDGES) @(posedge core_clk);
      repeat (SYNC_EDGES) @(posedge ring_clk);
      repeat (SYNC_EDGES) @(posedge rx_clk[0]);
      repeat (SYNC_EDGES) @(posedge rx_clk[1]);
      repeat (SYNC_EDGES) @(posedge rx_clk[2]);
      repeat (SYNC_EDGES) @(posedge rx_clk[3]);
    join
    #0.001;
    check_start = $realtime;
    checking = 1'b1;
  end

  function automatic logic [3:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(ring_out_valid), $isunknown(trigger), $isunknown(record_valid)};
  endfunction

  initial begin
    for (int index = 0; index < 4; index++) begin
      known_at[index] = -1.0;
      unknown_count[index] = 0;
    end
  end

  // sampled on every change and every core clock edge
  always @(record_valid or trigger or ring_out_valid or scan_out or posedge checking or posedge core_clk) begin
    logic [3:0] unknown;
    unknown = unknown_now();
    for (int index = 0; index < 4; index++) begin
      if (!unknown[index] && known_at[index] < 0.0)
        known_at[index] = $realtime;
      if (unknown[index] && checking) begin
        if (unknown_count[index] == 0)
          $display("X %s unknown at %0.3f ns", names[index], $realtime);
        unknown_count[index]++;
      end
      if (unknown[index] && !checking)
        known_at[index] = -1.0;
    end
  end

  // result
  initial begin
    int failures;
    #RUN_NS;
    failures = 0;
    $display("RESET released at %0.1f ns, checks from %0.3f ns to %0.1f ns%s", RESET_NS, check_start, RUN_NS,
             omitted == "" ? "" : {", reset ", omitted, " never asserted"});
    for (int index = 0; index < 4; index++) begin
      if (unknown_count[index] > 0 || known_at[index] < 0.0) begin
        failures++;
        $display("OUTPUT %s FAIL unknown in %0d samples", names[index], unknown_count[index]);
      end else begin
        $display("OUTPUT %s pass known from %0.3f ns", names[index], known_at[index]);
      end
    end
    if (failures > 0) begin
      $display("RESET X FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
