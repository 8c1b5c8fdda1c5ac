// Register word written from the ring, on its own gated clock, reset to zero
module htg_regs_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic word_clk;

  htg_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!reset_n)
      value <= '0;
    else
      value <= write_data;
  end

endmodule
