// Memory macros with one stuck-at-0 bit cell, for the failing BIST runs
`timescale 1ns / 1ps

// A write to the faulty word never sets the faulty bit, on either port and from either the
// functional or the BIST pins. The fault is present only with +stuck_line_memory.
module RM_IHPSG13_2P_1024x32_c2_bm_bist_stuck (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input [9:0] A_ADDR,
  input [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [9:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input [9:0] B_ADDR,
  input [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input [9:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN, B_BIST_BM
);

  localparam logic [9:0] WORD = 10'h2A5;
  localparam logic [31:0] CELL = 32'h0000_2000;

  bit active;

  initial active = $test$plusargs("stuck_line_memory");

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DIN(active && A_ADDR == WORD ? A_DIN & ~CELL : A_DIN),
    .A_DLY(A_DLY), .A_DOUT(A_DOUT), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(active && A_BIST_ADDR == WORD ? A_BIST_DIN & ~CELL : A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR),
    .B_DIN(active && B_ADDR == WORD ? B_DIN & ~CELL : B_DIN),
    .B_DLY(B_DLY), .B_DOUT(B_DOUT), .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(active && B_BIST_ADDR == WORD ? B_BIST_DIN & ~CELL : B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

endmodule

// The same for a position log, present only with +stuck_log
module RM_IHPSG13_1P_64x64_c2_bm_bist_stuck (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input [5:0] A_ADDR,
  input [63:0] A_DIN, A_BM,
  output [63:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [5:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, A_BIST_BM
);

  localparam logic [5:0] WORD = 6'h2B;
  localparam logic [63:0] CELL = 64'h0000_0200_0000_0000;

  bit active;

  initial active = $test$plusargs("stuck_log");

  RM_IHPSG13_1P_64x64_c2_bm_bist u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DIN(active && A_ADDR == WORD ? A_DIN & ~CELL : A_DIN),
    .A_DLY(A_DLY), .A_DOUT(A_DOUT), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(active && A_BIST_ADDR == WORD ? A_BIST_DIN & ~CELL : A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

endmodule
