// Elastic buffer between a lane clock and core_clk: eight 66-bit entries written in the
// lane domain and read in the core domain, with Gray pointers crossing through
// two-stage synchronizers. The buffer is reset as a pair: each side holds its pointer at
// zero while either reset is seen, so no entry from before a one-sided reset is read.
module htg_elastic_buffer (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        core_reset_in_rx_n,
  input  logic        write_valid,
  input  logic [65:0] write_data,
  output logic        overflow,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        rx_reset_in_core_n,
  output logic        read_valid,
  output logic [65:0] read_data,

  input  logic        scan_en
);

  localparam int ENTRIES = 8;

  logic rx_pair_reset;
  logic core_pair_reset;

  assign rx_pair_reset = !rx_reset_n || !core_reset_in_rx_n;
  assign core_pair_reset = !core_reset_n || !rx_reset_in_core_n;

  // write pointer
  logic [3:0] write_address_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_address_next;
  logic       write_accept;

  assign write_accept = write_valid && !rx_pair_reset;
  assign write_address_next = write_address_q + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (rx_pair_reset) begin
      write_address_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_address_q <= write_address_next;
      write_gray_q <= write_address_next ^ (write_address_next >> 1);
    end
  end

  // entries, each on its own clock gate
  logic [65:0] entries [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [65:0] entry_q;

    assign entry_enable = write_accept && (write_address_q[2:0] == entry);

    htg_clock_gate u_clock_gate (
      .clk         (rx_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entries[entry] = entry_q;
  end

  // read pointer into the lane domain
  logic [3:0] read_gray_q;
  logic [3:0] read_gray_in_rx;
  logic [3:0] read_address_in_rx;
  logic       overflow_q;

  for (genvar index = 0; index < 4; index++) begin : g_read_sync
    htg_sync u_sync_read_gray (
      .clk      (rx_clk),
      .async_in (read_gray_q[index]),
      .sync_out (read_gray_in_rx[index])
    );
  end

  assign read_address_in_rx[3] = read_gray_in_rx[3];
  assign read_address_in_rx[2] = read_address_in_rx[3] ^ read_gray_in_rx[2];
  assign read_address_in_rx[1] = read_address_in_rx[2] ^ read_gray_in_rx[1];
  assign read_address_in_rx[0] = read_address_in_rx[1] ^ read_gray_in_rx[0];

  // overflow check, never expected in operation
  always_ff @(posedge rx_clk) begin
    if (rx_pair_reset)
      overflow_q <= 1'b0;
    else if (write_accept && ((write_address_q - read_address_in_rx) == 4'd8))
      overflow_q <= 1'b1;
  end

  assign overflow = overflow_q;

  // write pointer into the core domain
  logic [3:0] write_gray_in_core;

  for (genvar index = 0; index < 4; index++) begin : g_write_sync
    htg_sync u_sync_write_gray (
      .clk      (core_clk),
      .async_in (write_gray_q[index]),
      .sync_out (write_gray_in_core[index])
    );
  end

  // read side pops whenever not empty
  logic [3:0]  read_address_q;
  logic [3:0]  read_address_next;
  logic        pop;
  logic        read_valid_q;
  logic [65:0] read_data_q;

  assign pop = !core_pair_reset && (write_gray_in_core != read_gray_q);
  assign read_address_next = read_address_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_pair_reset) begin
      read_address_q <= '0;
      read_gray_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= pop;
      if (pop) begin
        read_address_q <= read_address_next;
        read_gray_q <= read_address_next ^ (read_address_next >> 1);
      end
    end
  end

  // captured every cycle, used only with read_valid
  always_ff @(posedge core_clk) begin
    read_data_q <= entries[read_address_q[2:0]];
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

endmodule
