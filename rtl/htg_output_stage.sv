// Output stage. Released rows are caught in a small row buffer once the RAM reads return,
// and each row leaves as two beats, lanes 0 and 1 first. The live record_ready loads the
// output register, and a one-beat skid entry in front of it takes the beat that the row
// buffer offered in the same cycle, so the row buffer works from registered state only.
module htg_output_stage (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic             release_valid,
  input  logic             release_resync,
  input  logic [3:0][63:0] lane_data,
  output logic             row_taken,

  output logic [127:0]     record_data,
  output logic             record_valid,
  input  logic             record_ready,

  output logic             beat_taken,
  output logic [127:0]     beat_data,
  output logic             beat_first,
  output logic             beat_resync
);

  localparam int ROWS = 4;

  // match the lane read command stage and the RAM
  logic [1:0] valid_delay_q;
  logic [1:0] resync_delay_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      valid_delay_q <= '0;
    else
      valid_delay_q <= {valid_delay_q[0], release_valid};
  end

  always_ff @(posedge core_clk) begin
    resync_delay_q <= {resync_delay_q[0], release_resync};
  end

  // row buffer
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] row_count_q;
  logic       row_taken_q;
  logic [256:0] rows [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic         row_enable;
    logic         row_clk;
    logic [256:0] row_q;

    assign row_enable = valid_delay_q[1] && (write_pointer_q == 2'(row));

    htg_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {resync_delay_q[1], lane_data};
    end

    assign rows[row] = row_q;
  end

  // beat offered to the output
  logic [256:0] head;
  logic         beat_select_q;
  logic         offer_valid;
  logic [127:0] offer_data;
  logic         offer_first;
  logic         offer_resync;
  logic         skid_valid_q;
  logic         transfer;
  logic         pop;

  assign head = rows[read_pointer_q];
  assign offer_valid = (row_count_q != 3'd0);
  assign offer_data = beat_select_q ? head[255:128] : head[127:0];
  assign offer_first = !beat_select_q;
  assign offer_resync = head[256] && !beat_select_q;
  assign transfer = offer_valid && !skid_valid_q;
  assign pop = transfer && beat_select_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      row_count_q <= '0;
      beat_select_q <= 1'b0;
      row_taken_q <= 1'b0;
    end else begin
      if (valid_delay_q[1])
        write_pointer_q <= write_pointer_q + 2'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;
      row_count_q <= row_count_q + 3'(valid_delay_q[1]) - 3'(pop);
      if (transfer)
        beat_select_q <= !beat_select_q;
      row_taken_q <= pop;
    end
  end

  // skid entry
  logic         skid_enable;
  logic         skid_clk;
  logic [129:0] skid_q;

  assign skid_enable = transfer;

  htg_clock_gate u_skid_clock_gate (
    .clk         (core_clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= {offer_resync, offer_first, offer_data};
  end

  // output register, loaded by the live ready
  logic         load_output;
  logic         output_clk;
  logic         output_valid_q;
  logic [129:0] output_q;

  assign load_output = !output_valid_q || record_ready;

  htg_clock_gate u_output_clock_gate (
    .clk         (core_clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= skid_valid_q ? skid_q : {offer_resync, offer_first, offer_data};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (load_output) begin
        output_valid_q <= skid_valid_q || transfer;
        skid_valid_q <= 1'b0;
      end else if (transfer) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // Valid falls with the reset itself, so no beat is taken at the edge where the histograms reset
  assign record_valid = output_valid_q && core_reset_n;
  assign record_data = output_q[127:0];
  assign beat_taken = record_valid && record_ready;
  assign beat_data = output_q[127:0];
  assign beat_first = output_q[128];
  assign beat_resync = output_q[129];
  assign row_taken = row_taken_q;

endmodule
