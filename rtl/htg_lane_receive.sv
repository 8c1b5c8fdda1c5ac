// Lane receive path. The block is registered at the pins, block lock follows the sync
// headers, and alignment markers are found ahead of the descrambler so that they never
// enter its history. Every other block is descrambled and classified: control blocks and
// error blocks carrying the fill payload are dropped as fill, other error blocks are kept
// as two empty records. Blocks are passed on only while the lane is locked.
module htg_lane_receive (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic [65:0] rx_data,
  output logic        locked,
  output logic        block_valid,
  output logic [65:0] block_data
);

  localparam logic [63:0] MARKER_PATTERN = 64'h0F3C_A5E1_96D2_4B87;
  localparam logic [63:0] FILL_PAYLOAD = 64'h0000_0000_0000_001E;
  localparam logic [1:0] BLOCK_DATA = 2'd0;
  localparam logic [1:0] BLOCK_MARKER = 2'd1;
  localparam logic [1:0] BLOCK_ERROR = 2'd2;
  localparam logic [13:0] MARKER_DUE = 14'd16383;

  // pin register
  logic [65:0] pin_q;

  always_ff @(posedge rx_clk) begin
    pin_q <= rx_data;
  end

  // header check and marker distance
  logic [63:0] marker_difference;
  logic [7:0][3:0] byte_distance;

  assign marker_difference = pin_q[65:2] ^ MARKER_PATTERN;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_distance[byte_index] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        byte_distance[byte_index] = byte_distance[byte_index] + {3'd0, marker_difference[8*byte_index+bit_index]};
    end
  end

  logic [63:0] payload_q;
  logic        header_good_q;
  logic        control_q;
  logic        marker_exact_q;
  logic [7:0][3:0] byte_distance_q;

  always_ff @(posedge rx_clk) begin
    payload_q <= pin_q[65:2];
    header_good_q <= pin_q[0] ^ pin_q[1];
    control_q <= (pin_q[1:0] == 2'b10);
    marker_exact_q <= (pin_q[1:0] == 2'b10) && (marker_difference == '0);
    byte_distance_q <= byte_distance;
  end

  htg_lane_lock u_lock (
    .rx_clk      (rx_clk),
    .rx_reset_n  (rx_reset_n),
    .header_good (header_good_q),
    .locked      (locked)
  );

  // marker decision
  logic [6:0]  marker_distance;
  logic        marker_near;
  logic        marker_due;
  logic        error_fill;
  logic        take_marker;
  logic [13:0] marker_count_q;
  logic        marker_known_q;

  always_comb begin
    marker_distance = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      marker_distance = marker_distance + {3'd0, byte_distance_q[byte_index]};
  end

  // descrambler, 1 + x^39 + x^58 over the bits in time order
  logic [57:0]  history_q;
  logic [121:0] stream;
  logic [63:0]  descrambled;

  assign stream = {payload_q, history_q};

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++)
      descrambled[bit_index] = stream[58+bit_index] ^ stream[19+bit_index] ^ stream[bit_index];
  end

  // A fill with a bad header just ahead of the marker must not be taken as the marker,
  // so the fill test comes before the due-position rule.
  assign error_fill = !header_good_q && (descrambled == FILL_PAYLOAD);
  assign marker_near = (marker_distance <= 7'd4);
  assign marker_due = marker_known_q && (marker_count_q == MARKER_DUE);
  assign take_marker = marker_exact_q || (marker_due && !error_fill && (!header_good_q || marker_near));

  // classification
  logic is_fill;
  logic keep_block;

  assign is_fill = control_q || error_fill;
  assign keep_block = !take_marker && !is_fill;

  always_ff @(posedge rx_clk) begin
    if (!take_marker)
      history_q <= payload_q[63:6];
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n || !locked) begin
      marker_known_q <= 1'b0;
      marker_count_q <= '0;
    end else if (take_marker) begin
      marker_known_q <= 1'b1;
      marker_count_q <= '0;
    end else if (keep_block) begin
      // a block kept where the marker was due is the first of the next period
      if (marker_due)
        marker_count_q <= 14'd1;
      else
        marker_count_q <= marker_count_q + 14'd1;
    end
  end

  // output register
  logic        block_valid_q;
  logic [65:0] block_data_q;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n)
      block_valid_q <= 1'b0;
    else
      block_valid_q <= locked && (take_marker || keep_block);
  end

  always_ff @(posedge rx_clk) begin
    if (take_marker)
      block_data_q <= {BLOCK_MARKER, 64'd0};
    else if (!header_good_q)
      block_data_q <= {BLOCK_ERROR, 64'd0};
    else
      block_data_q <= {BLOCK_DATA, descrambled};
  end

  assign block_valid = block_valid_q;
  assign block_data = block_data_q;

endmodule
