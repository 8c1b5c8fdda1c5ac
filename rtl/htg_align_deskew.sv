// Core side of one lane: writes data and error blocks from the elastic buffer into the
// deskew RAM, reports each written block and each marker to the release controller, and
// reads the rows that the controller releases. The write count travels to the controller
// as one pulse per block, so the controller keeps its own copy of the count.
module htg_align_deskew (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        rx_reset_in_core_n,
  input  logic        clear_counters,

  input  logic        block_valid,
  input  logic [65:0] block_data,
  input  logic        rx_locked,
  input  logic        rx_overflow,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  output logic        write_pulse,
  output logic        marker_pulse,
  output logic        lane_bad,

  output logic        locked,
  output logic        in_reset,
  output logic        elastic_overflow,
  output logic [31:0] bad_header_count
);

  localparam logic [1:0] BLOCK_MARKER = 2'd1;
  localparam logic [1:0] BLOCK_ERROR = 2'd2;

  // lane state into core_clk
  logic locked_sync;
  logic overflow_sync;

  htg_sync u_sync_locked (
    .clk      (core_clk),
    .async_in (rx_locked),
    .sync_out (locked_sync)
  );

  htg_sync u_sync_overflow (
    .clk      (core_clk),
    .async_in (rx_overflow),
    .sync_out (overflow_sync)
  );

  // deskew write
  logic       is_marker;
  logic       is_error;
  logic       write_enable;
  logic [5:0] write_address_q;

  assign is_marker = block_valid && (block_data[65:64] == BLOCK_MARKER);
  assign is_error = block_valid && (block_data[65:64] == BLOCK_ERROR);
  assign write_enable = block_valid && !is_marker;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      write_address_q <= '0;
    else if (write_enable)
      write_address_q <= write_address_q + 6'd1;
  end

  // reports to the release controller
  logic write_pulse_q;
  logic marker_pulse_q;
  logic lane_bad_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pulse_q <= 1'b0;
      marker_pulse_q <= 1'b0;
      lane_bad_q <= 1'b1;
    end else begin
      write_pulse_q <= write_enable;
      marker_pulse_q <= is_marker;
      lane_bad_q <= !rx_reset_in_core_n || !locked_sync;
    end
  end

  assign write_pulse = write_pulse_q;
  assign marker_pulse = marker_pulse_q;
  assign lane_bad = lane_bad_q;

  // read command, one stage beside the RAM
  logic       read_enable_q;
  logic [5:0] read_address_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      read_enable_q <= 1'b0;
    else
      read_enable_q <= read_enable;
  end

  always_ff @(posedge core_clk) begin
    read_address_q <= read_address;
  end

  htg_ram_64x64 u_ram (
    .clk           (core_clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address_q),
    .write_data    (block_data[63:0])
  );

  // status
  htg_front_counter #(
    .INCREMENT_BITS (1)
  ) u_bad_header_counter (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .clear     (clear_counters),
    .increment (is_error),
    .count     (bad_header_count)
  );

  assign locked = locked_sync;
  assign in_reset = !rx_reset_in_core_n;
  assign elastic_overflow = overflow_sync;

endmodule
