// Saturating 32-bit event counter with a split carry
module htg_front_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      clear,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [31:0]               count
);

  // An increment below 2^(LOW_BITS-2) carries at most every third cycle, so the upper
  // part can take a precomputed sum.
  localparam int LOW_BITS = 16;
  localparam int HIGH_BITS = 32 - LOW_BITS;

  logic [LOW_BITS-1:0]  low_q;
  logic [HIGH_BITS-1:0] high_q;
  logic [HIGH_BITS-1:0] high_plus_one_q;
  logic                 high_full_q;
  logic                 saturated_q;
  logic [LOW_BITS:0]    low_sum;
  logic                 carry;

  assign low_sum = {1'b0, low_q} + {{(LOW_BITS+1-INCREMENT_BITS){1'b0}}, increment};
  assign carry = low_sum[LOW_BITS];

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      low_q <= '0;
      high_q <= '0;
      high_plus_one_q <= {{(HIGH_BITS-1){1'b0}}, 1'b1};
      high_full_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      high_plus_one_q <= high_q + 1'b1;
      high_full_q <= &high_q;
      if (carry && high_full_q)
        saturated_q <= 1'b1;
      if (!saturated_q) begin
        low_q <= low_sum[LOW_BITS-1:0];
        if (carry)
          high_q <= high_plus_one_q;
      end
    end
  end

  assign count = saturated_q ? 32'hFFFF_FFFF : {high_q, low_q};

endmodule
