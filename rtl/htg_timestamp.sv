// Row timestamp: counts rows taken at the record port, presettable from the registers
module htg_timestamp (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        preset,
  input  logic [31:0] preset_value,

  output logic [31:0] timestamp,
  output logic [31:0] timestamp_delayed,
  output logic        age_step,
  output logic [1:0]  epoch
);

  logic        row_done;
  logic [31:0] next_timestamp;
  logic        low_full_q;

  assign row_done = beat_valid && !beat_first;
  assign next_timestamp = preset ? preset_value : timestamp + 32'd1;

  // tag ages step whenever bit 30 changes, after the records of this cycle
  assign age_step = preset ? (preset_value[30] != timestamp[30]) : (row_done && low_full_q);

  // low_full_q says that the next row carries into bit 30, without a wide gate on the way to the matchers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timestamp <= 32'd0;
      low_full_q <= 1'b0;
    end else if (preset || row_done) begin
      timestamp <= next_timestamp;
      low_full_q <= &next_timestamp[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      epoch <= 2'd0;
    else if (age_step)
      epoch <= epoch + 2'd1;
  end

  always_ff @(posedge clk) begin
    timestamp_delayed <= timestamp;
  end

endmodule
