// Memory models of the kit with faults that the bench can plant for the BIST runs
package memory_fault_pkg;

  // Faulty memories, numbered as in BIST_FAIL: line memory j of band k at bit 4k + j,
  // log A at bit 16 and log B at bit 17.
  logic [17:0] faulty = '0;

  // In a line memory, a write that takes the aggressor bit from 1 to 0 clears the victim bit
  // too. The victim lies below the aggressor, so only a descending element finds it.
  logic [9:0] victim_word = 10'h155;
  logic [9:0] aggressor_word = 10'h2AA;
  int unsigned coupled_bit = 5;

  // In a log, one bit cell holds 0.
  logic [5:0] stuck_word = 6'h2B;
  int unsigned stuck_bit = 41;

  // number after prefix in an instance path, or -1
  function automatic int path_index(string path, string prefix);
    for (int i = 0; i + prefix.len() < path.len(); i++)
      if (path.substr(i, i + prefix.len() - 1) == prefix && path[i + prefix.len()] >= 8'h30 &&
          path[i + prefix.len()] <= 8'h39)
        return path[i + prefix.len()] - 8'h30;
    return -1;
  endfunction

endpackage

// Line memory: the kit's functional model, and the coupling fault written into its array
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [9:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [9:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  import memory_fault_pkg::*;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(10)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(B_DOUT),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  // place in BIST_FAIL
  int number = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_index(path, "u_band") >= 0 && path_index(path, "g_memory[") >= 0)
      number = 4 * path_index(path, "u_band") + path_index(path, "g_memory[");
  end

  // writes as the array sees them
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_write = A_BIST_EN ? A_BIST_MEN && A_BIST_WEN : A_MEN && A_WEN;
  wire [9:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_write = B_BIST_EN ? B_BIST_MEN && B_BIST_WEN : B_MEN && B_WEN;
  wire [9:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // The array still holds the old word here, because the kit's model writes it with <=.
  function automatic bit aggressor_falls(bit write, logic [9:0] address, logic [31:0] data, logic [31:0] mask);
    return number >= 0 && faulty[number] && write && address == aggressor_word && mask[coupled_bit] &&
           !data[coupled_bit] && i_SRAM_2P_behavioral_bm_bist.mem_arr[aggressor_word][coupled_bit] === 1'b1;
  endfunction

  always @(posedge a_clock)
    if (aggressor_falls(a_write, a_address, a_data, a_mask))
      i_SRAM_2P_behavioral_bm_bist.mem_arr[victim_word][coupled_bit] <= 1'b0;

  always @(posedge b_clock)
    if (aggressor_falls(b_write, b_address, b_data, b_mask))
      i_SRAM_2P_behavioral_bm_bist.mem_arr[victim_word][coupled_bit] <= 1'b0;

endmodule

// Position log: the kit's functional model, with the read data masked where the stuck cell is
// read. A write-through read returns the written bits, so the cell shows only in a plain read,
// as it would from the array.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  import memory_fault_pkg::*;

  wire [63:0] array_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(6)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(array_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // place in BIST_FAIL
  int number = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_index(path, "g_row[") >= 0)
      number = 16 + path_index(path, "g_row[");
  end

  // accesses as the array sees them
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [5:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // stuck bits of the word just read
  logic [63:0] lost = '0;

  always @(posedge clock) begin
    logic [63:0] stuck;
    stuck = '0;
    if (number >= 0 && faulty[number] && address == stuck_word)
      stuck[stuck_bit] = 1'b1;
    if (enable && write) begin
      if (read)
        lost <= stuck & ~mask;
    end else if (enable && read) begin
      lost <= stuck;
    end
  end

  assign A_DOUT = array_dout & ~lost;

endmodule
