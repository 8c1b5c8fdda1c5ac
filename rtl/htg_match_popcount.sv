// Count of tags closed at once by a resync or an age step, in three register stages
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
  logic             quarter_valid_q;
  logic             quarter_resync_q;
  logic [3:0][6:0]  quarter_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid_q <= 1'b0;
      quarter_valid_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      group_valid_q <= count_valid;
      quarter_valid_q <= group_valid_q;
      result_valid <= quarter_valid_q;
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

  // four quarters of four groups
  logic [3:0][6:0] quarter_count;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_count[quarter] = 7'd0;
      for (int group = 0; group < 4; group++)
        quarter_count[quarter] = quarter_count[quarter] + 7'(group_count_q[4*quarter + group]);
    end
  end

  always_ff @(posedge clk) begin
    quarter_resync_q <= group_resync_q;
    quarter_count_q <= quarter_count;
  end

  // sum of the quarters
  always_ff @(posedge clk) begin
    result_resync <= quarter_resync_q;
    result <= 9'(quarter_count_q[0]) + 9'(quarter_count_q[1]) + 9'(quarter_count_q[2]) + 9'(quarter_count_q[3]);
  end

endmodule
