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
  // The value is normalized in five halving steps, so the leading one is found in a tree.
  logic [31:13] normal_16;
  logic [31:21] normal_8;
  logic [31:25] normal_4;
  logic [31:27] normal_2;
  logic [2:0]   mantissa;
  logic [4:0]   leading_zeros;
  logic [4:0]   octave;
  logic [7:0]   log_bin;

  assign leading_zeros[4] = !(|shifted_q[31:16]);
  assign normal_16 = leading_zeros[4] ? {shifted_q[15:0], 3'd0} : shifted_q[31:13];
  assign leading_zeros[3] = !(|normal_16[31:24]);
  assign normal_8 = leading_zeros[3] ? normal_16[23:13] : normal_16[31:21];
  assign leading_zeros[2] = !(|normal_8[31:28]);
  assign normal_4 = leading_zeros[2] ? normal_8[27:21] : normal_8[31:25];
  assign leading_zeros[1] = !(|normal_4[31:30]);
  assign normal_2 = leading_zeros[1] ? normal_4[29:25] : normal_4[31:27];
  assign leading_zeros[0] = !normal_2[31];
  assign mantissa = leading_zeros[0] ? normal_2[29:27] : normal_2[30:28];

  // octave = leading one position - 2, for positions 3 to 31
  assign octave = 5'd29 - leading_zeros;
  assign log_bin = (|shifted_q[31:3]) ? {octave, mantissa} : {5'd0, shifted_q[2:0]};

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
