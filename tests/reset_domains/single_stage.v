// The same crossing with a single sampling flop, which is no qualifier, so the crossing is open.
module rdc_single_stage (clk, rst_n, aux_rst_n, test_mode, din, dout);
  input clk;
  input rst_n;
  input aux_rst_n;
  input test_mode;
  input din;
  output dout;
  wire one;
  wire aux_released_1;
  wire aux_released_2;
  wire aux_reset;
  wire aux_q;
  wire aux_sample;
  wire take_1;
  wire take_1_hold;
  wire take_2;
  wire gated;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbp_1 aux_sync_stage1 (.CLK(clk), .D(one), .RESET_B(aux_rst_n), .Q(aux_released_1));
  sg13g2_dfrbp_1 aux_sync_stage2 (.CLK(clk), .D(aux_released_1), .RESET_B(aux_rst_n), .Q(aux_released_2));
  sg13g2_mux2_1 aux_bypass (.A0(aux_released_2), .A1(aux_rst_n), .S(test_mode), .X(aux_reset));
  sg13g2_dfrbp_1 \aux_data[0]$_DFF_PN0_ (.CLK(clk), .D(din), .RESET_B(aux_reset), .Q(aux_q));

  sg13g2_buf_1 sample_buffer (.A(aux_rst_n), .X(aux_sample));
  sg13g2_dfrbp_1 \take_sync.stage1$_DFF_PN0_ (.CLK(clk), .D(aux_sample), .RESET_B(rst_n), .Q(take_1));

  sg13g2_and2_1 qualify (.A(aux_q), .B(take_1), .X(gated));
  sg13g2_dfrbp_1 \core_data[0]$_DFF_PN0_ (.CLK(clk), .D(gated), .RESET_B(rst_n), .Q(dout));
endmodule
