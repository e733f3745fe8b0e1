// Latch-based clock gate

module tds_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open in reset, so the flops behind it also see the reset at a clock edge. A
  // simulation that starts them from random values, with the reset already low, gives their
  // asynchronous reset no edge to act on.
  sg13g2_slgcp_1 u_cell (
    .GATE(enable || !rst_n),
    .SCE (test_enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
