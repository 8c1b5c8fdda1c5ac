`timescale 1ns/1ps

// Flop with asynchronous clear and preset for gate-level runs, delayed as the scan flop
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D;
  input RESETN;
  input SETN;
  input CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= #0.01 1'b1;
    else if (!SETN)
      QN <= #0.01 1'b0;
    else
      QN <= #0.01 ~D;
  end

endmodule
