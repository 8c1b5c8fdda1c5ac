// Two-stage synchronizer for one bit
module htg_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q[0] <= async_in;
    sync_q[1] <= sync_q[0];
  end

  assign sync_out = sync_q[1];

endmodule
