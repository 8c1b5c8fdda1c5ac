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
  logic       functional_mode;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      release_q <= 2'b00;
    else
      release_q <= {release_q[0], 1'b1};
  end

  // The test bypass is built from kit cells, so that synthesis cannot add a
  // consensus term through which the raw reset would still reach the logic in
  // functional mode.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (release_q[1]),
    .Y  (rst_n_out)
  );

endmodule
