// Scan shift testbench for the tds_band netlist, or for urbania_tds with SCAN_TOP
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARKER = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic test_scan_enable = 1'b1;
  logic [CHAINS-1:0] test_scan_in = '0;
  wire [CHAINS-1:0] test_scan_out;

`ifdef SCAN_TOP
  wire [3:0] sen_ready;
  wire [127:0] out_data;
  wire out_valid;
  wire out_sol;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Both clocks shift at 25 MHz in phase, so chain 19 on pos_clk runs with the others.
  urbania_tds dut (
    .clk(clk),
    .rst_n(rst_n),
    .sen0_data(64'd0),
    .sen1_data(64'd0),
    .sen2_data(64'd0),
    .sen3_data(64'd0),
    .sen0_valid(1'b0),
    .sen1_valid(1'b0),
    .sen2_valid(1'b0),
    .sen3_valid(1'b0),
    .sen0_sol(1'b0),
    .sen1_sol(1'b0),
    .sen2_sol(1'b0),
    .sen3_sol(1'b0),
    .sen0_line(6'd0),
    .sen1_line(6'd0),
    .sen2_line(6'd0),
    .sen3_line(6'd0),
    .sen0_ready(sen_ready[0]),
    .sen1_ready(sen_ready[1]),
    .sen2_ready(sen_ready[2]),
    .sen3_ready(sen_ready[3]),
    .sen_row_start(2'd0),
    .sen_row_line(12'd0),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sol(out_sol),
    .out_ready(1'b1),
    .pos_clk(clk),
    .pos_rst_n(rst_n),
    .pos_along(32'd0),
    .pos_yaw(32'd0),
    .pos_valid(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .test_scan_enable(test_scan_enable),
    .test_mbist_mode(1'b0),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out)
  );
`else
  wire bist_done;
  wire clamp_hit;
  wire in_credit;
  wire pix_valid;
  wire [3:0] bist_fail;
  wire [5:0] line_count;
  wire [8:0] newest_line;
  wire write_held;
  wire [31:0] pix_data;

  tds_band dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_scan_enable(test_scan_enable),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .in_sol(1'b0),
    .in_valid(1'b0),
    .keep_valid(1'b0),
    .line_go(1'b0),
    .word_go(1'b0),
    .band_index(2'd0),
    .in_data(64'd0),
    .in_line(9'd0),
    .keep_line(9'd0),
    .store_stale(1'b0),
    .line_d(21'd0),
    .line_s(16'd0),
    .bist_done(bist_done),
    .clamp_hit(clamp_hit),
    .in_credit(in_credit),
    .pix_valid(pix_valid),
    .bist_fail(bist_fail),
    .line_count(line_count),
    .newest_line(newest_line),
    .write_held(write_held),
    .pix_data(pix_data)
  );
`endif

  // scan flop model alone
  logic cell_clock = 1'b0;
  logic cell_reset_n = 1'b0;
  logic cell_data = 1'b0;
  logic cell_scan_data = 1'b0;
  logic cell_scan_enable = 1'b0;
  wire cell_q;
  wire cell_q_n;

  sg13g2_sdfrbp_1 scan_flop (
    .CLK(cell_clock),
    .RESET_B(cell_reset_n),
    .D(cell_data),
    .SCD(cell_scan_data),
    .SCE(cell_scan_enable),
    .Q(cell_q),
    .Q_N(cell_q_n)
  );

  task automatic cell_step(input bit reset_n, input bit data, input bit scan_data,
                           input bit scan_enable, input bit clock, input bit q, input string step);
    cell_reset_n = reset_n;
    cell_data = data;
    cell_scan_data = scan_data;
    cell_scan_enable = scan_enable;
    #1 cell_clock = clock;
    #1 cell_clock = 1'b0;
    #1;
    if (cell_q !== q || cell_q_n !== !q) begin
      $display("FAIL sg13g2_sdfrbp_1 model: %s gives Q %b and Q_N %b", step, cell_q, cell_q_n);
      $fatal(1, "cell model is wrong");
    end
  endtask

  initial begin
    cell_step(0, 1, 1, 0, 1, 0, "a clock edge in reset");
    cell_step(1, 1, 0, 0, 1, 1, "D = 1 with SCE = 0");
    cell_step(1, 1, 0, 1, 1, 0, "SCD = 0 with SCE = 1");
    cell_step(1, 0, 1, 1, 1, 1, "SCD = 1 with SCE = 1");
    cell_step(1, 0, 1, 0, 1, 0, "D = 0 with SCE = 0");
    cell_step(1, 1, 0, 0, 1, 1, "D = 1 with SCE = 0");
    cell_step(0, 1, 1, 1, 0, 0, "reset without a clock edge");
    $display("sg13g2_sdfrbp_1 model: scan mux and reset correct");
  end

  // shift clock, 25 MHz
  always #20 clk = ~clk;

  // Marker of three ones, then a pseudo-random sequence of its own per chain,
  // so that an output fed from another chain's input shows the wrong bits.
  function automatic bit pattern(int chain, int bit_index);
    logic [31:0] hash;
    if (bit_index < 0) return 1'b0;
    if (bit_index < MARKER) return 1'b1;
    hash = 32'(bit_index) * 32'h9E3779B1 ^ 32'(chain) * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[0];
  endfunction

  int length [CHAINS];
  bit invert [CHAINS];
  int observed [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int pattern_length;
  int cycles;
  int flops;
  bit failed;
  logic [MARKER-1:0] recent [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) length[chain] = -1;
      name = $sformatf("invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(name, value) ? value[0] : 1'b0;
      observed[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      recent[chain] = '0;
    end
    if (!$value$plusargs("flops=%d", flops)) flops = 0;

    // The pattern is longer than any chain can be, and the run long enough to see all of it.
    pattern_length = MARKER + flops + 16;
    cycles = flops + pattern_length + 8;

    // reset, then shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        test_scan_in[chain] = cycle < pattern_length ? pattern(chain, cycle) : 1'b0;
      end
      @(negedge clk);

      // after cycle + 1 rising edges
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit expected;
        bit value;
        value = test_scan_out[chain] ^ invert[chain];
        recent[chain] = {recent[chain][MARKER-2:0], value};
        if (observed[chain] < 0 && recent[chain] == '1 && cycle + 1 >= MARKER) begin
          observed[chain] = cycle + 2 - MARKER;
        end
        bit_index = cycle + 1 - length[chain];
        if (length[chain] >= 0 && bit_index >= 0 && bit_index < pattern_length) begin
          expected = pattern(chain, bit_index);
          if (value !== expected) begin
            if (first_mismatch[chain] < 0) first_mismatch[chain] = bit_index;
            mismatches[chain]++;
          end
        end
      end
    end

    // results
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        if (observed[chain] < 0)
          $display("FAIL chain %0d has no traced length, and no marker came out in %0d cycles", chain, cycles + 1);
        else
          $display("FAIL chain %0d has no traced length, and the marker came out after %0d cycles", chain,
                   observed[chain]);
        failed = 1'b1;
      end else if (observed[chain] != length[chain] || mismatches[chain] != 0) begin
        $display("FAIL chain %0d of %0d flops: marker after %0d cycles, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], observed[chain], mismatches[chain], pattern_length,
                 first_mismatch[chain]);
        failed = 1'b1;
      end else begin
        $display("chain %0d: %0d flops, marker after %0d cycles, %0d bits shifted through", chain,
                 length[chain], observed[chain], pattern_length);
      end
    end
    if (failed) $fatal(1, "scan shift failed");
    $display("all chains shifted correctly");
    $finish;
  end

endmodule
