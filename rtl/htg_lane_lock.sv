// Sync header lock: 64 good headers in a row to lock, 16 bad in a window of 64 to lose it
module htg_lane_lock (
  input  logic rx_clk,
  input  logic rx_reset_n,
  input  logic header_good,
  output logic locked
);

  logic       locked_q;
  logic [5:0] good_count_q;
  logic [5:0] window_count_q;
  logic [3:0] bad_count_q;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      locked_q <= 1'b0;
      good_count_q <= '0;
      window_count_q <= '0;
      bad_count_q <= '0;
    end else if (!locked_q) begin
      window_count_q <= '0;
      bad_count_q <= '0;
      if (!header_good)
        good_count_q <= '0;
      else if (good_count_q == 6'd63)
        locked_q <= 1'b1;
      else
        good_count_q <= good_count_q + 6'd1;
    end else begin
      window_count_q <= window_count_q + 6'd1;
      good_count_q <= '0;

      // the window's last block still counts before the window restarts
      if (!header_good && (bad_count_q == 4'd15))
        locked_q <= 1'b0;
      else if (window_count_q == 6'd63)
        bad_count_q <= '0;
      else if (!header_good)
        bad_count_q <= bad_count_q + 4'd1;
    end
  end

  assign locked = locked_q;

endmodule
