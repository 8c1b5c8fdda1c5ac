// Reset synchronizer: asserts at once, releases two edges after the port does.
// These are the only flops with an asynchronous reset. Under test_mode the
// output follows the port, so scan controls every reset.
module htg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      release_q <= 2'b00;
    else
      release_q <= {release_q[0], 1'b1};
  end

  assign rst_n_out = test_mode ? rst_n_in : release_q[1];

endmodule
