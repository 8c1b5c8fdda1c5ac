`timescale 1ns/1ps

// Scan flop for gate-level runs
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

  // The output moves 10 ps after the clock, so the zero-delay clock tree cannot race the chain.
  always @(posedge CLK)
    QN <= #0.01 ~(SE ? SI : D);

endmodule
