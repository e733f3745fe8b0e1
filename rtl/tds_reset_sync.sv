// Reset synchronizer with asynchronous assertion and synchronous release

module tds_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic released_n;

  tds_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .rst_n   (reset_in_n),
    .data_in (1'b1),
    .data_out(released_n)
  );

  // In test mode the reset pin drives the flops directly, so scan controls it.
  assign reset_out_n = test_mode ? reset_in_n : released_n;

endmodule
