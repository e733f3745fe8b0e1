// Interferometer input register in the position clock domain
module pos_capture (
  input  logic        pos_clk,
  input  logic        pos_rst_n,
  input  logic        run,
  input  logic        pos_valid,
  input  logic [31:0] pos_along,
  input  logic [31:0] pos_yaw,
  output logic        push,
  output logic [63:0] push_data
);

  always_ff @(posedge pos_clk or negedge pos_rst_n)
    if (!pos_rst_n) begin
      push <= 1'b0;
      push_data <= '0;
    end else begin
      push <= pos_valid & run;
      push_data <= {pos_yaw, pos_along};
    end

endmodule
