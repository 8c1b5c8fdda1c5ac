// Count of tags closed at once by a resync or an age step, in two register stages
module htg_match_popcount (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         count_valid,
  input  logic         count_resync,
  input  logic [255:0] closed,

  output logic         result_valid,
  output logic         result_resync,
  output logic [8:0]   result
);

  // sixteen groups of sixteen tags
  logic             group_valid_q;
  logic             group_resync_q;
  logic [15:0][4:0] group_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      group_valid_q <= count_valid;
      result_valid <= group_valid_q;
    end
  end

  logic [15:0][4:0] group_count;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_count[group] = 5'd0;
      for (int tag = 0; tag < 16; tag++)
        group_count[group] = group_count[group] + 5'(closed[16*group + tag]);
    end
  end

  always_ff @(posedge clk) begin
    group_resync_q <= count_resync;
    group_count_q <= group_count;
  end

  // sum of the groups
  logic [8:0] sum;

  always_comb begin
    sum = 9'd0;
    for (int group = 0; group < 16; group++)
      sum = sum + 9'(group_count_q[group]);
  end

  always_ff @(posedge clk) begin
    result_resync <= group_resync_q;
    result <= sum;
  end

endmodule
