// Two-port 1024x32 line memory

module tds_line_ram (
  input  logic        clk,

  // port A
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [9:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  // port B
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [9:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  // BIST access, one enable for both ports
  input  logic        bist_enable,
  input  logic        a_bist_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [9:0]  a_bist_address,
  input  logic [31:0] a_bist_write_data,
  input  logic        b_bist_enable,
  input  logic        b_bist_write,
  input  logic        b_bist_read,
  input  logic [9:0]  b_bist_address,
  input  logic [31:0] b_bist_write_data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_enable),
    .A_WEN      (a_write),
    .A_REN      (a_read),
    .A_ADDR     (a_address),
    .A_DIN      (a_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_read_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (a_bist_enable),
    .A_BIST_WEN (a_bist_write),
    .A_BIST_REN (a_bist_read),
    .A_BIST_ADDR(a_bist_address),
    .A_BIST_DIN (a_bist_write_data),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (b_enable),
    .B_WEN      (b_write),
    .B_REN      (b_read),
    .B_ADDR     (b_address),
    .B_DIN      (b_write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (b_read_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_enable),
    .B_BIST_MEN (b_bist_enable),
    .B_BIST_WEN (b_bist_write),
    .B_BIST_REN (b_bist_read),
    .B_BIST_ADDR(b_bist_address),
    .B_BIST_DIN (b_bist_write_data),
    .B_BIST_BM  ({32{1'b1}})
  );

endmodule
