// Bin mapper for one slot: linear or log-linear, in two register stages
module htg_hist_mapper (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sample_valid,
  input  logic [31:0] sample_value,

  input  logic        log_linear,
  input  logic [4:0]  shift,
  input  logic [31:0] offset,

  output logic        hit_valid,
  output logic [7:0]  hit_bin
);

  // subtract the offset or not, then shift
  logic [32:0] difference;
  logic [31:0] operand;

  logic        shifted_valid_q;
  logic        below_offset_q;
  logic        log_linear_q;
  logic [31:0] shifted_q;

  assign difference = {1'b0, sample_value} - {1'b0, offset};
  assign operand = log_linear ? sample_value : difference[31:0];

  always_ff @(posedge clk) begin
    if (!reset_n)
      shifted_valid_q <= 1'b0;
    else
      shifted_valid_q <= sample_valid;
  end

  always_ff @(posedge clk) begin
    below_offset_q <= !log_linear && difference[32];
    log_linear_q <= log_linear;
    shifted_q <= operand >> shift;
  end

  // linear clamp
  logic [7:0] linear_bin;

  always_comb begin
    if (below_offset_q)
      linear_bin = 8'd0;
    else if (|shifted_q[31:8])
      linear_bin = 8'd255;
    else
      linear_bin = shifted_q[7:0];
  end

  // leading one and the three bits below it, eight bins an octave
  logic [7:0] log_bin;

  always_comb begin
    log_bin = {5'd0, shifted_q[2:0]};
    for (int position = 3; position < 32; position++) begin
      if (shifted_q[position])
        log_bin = {5'(position - 2), shifted_q[position-1 -: 3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      hit_valid <= 1'b0;
    else
      hit_valid <= shifted_valid_q;
  end

  always_ff @(posedge clk) begin
    hit_bin <= log_linear_q ? log_bin : linear_bin;
  end

endmodule
