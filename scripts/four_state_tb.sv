// Four-state reset check of urbania_tds
`timescale 1ns / 1ps

module four_state_tb;

  localparam int CHECK_CYCLES = 600;
  localparam int ACK_TIMEOUT = 100;
  localparam logic [15:0] ADDR_ORIGIN = 16'h0010;
  localparam logic [31:0] ORIGIN_VALUE = 32'hA5C3_5E71;

  // clocks
  logic clk = 1'b0;
  logic pos_clk = 1'b0;

  always #5 clk = !clk;
  always #12.5 pos_clk = !pos_clk;

  // inputs, all known from the start
  logic rst_n = 1'b1;
  logic pos_rst_n = 1'b1;
  logic [3:0] sen_valid = '0;
  logic [3:0] sen_sol = '0;
  logic [63:0] sen_data = '0;
  logic [5:0] sen_line = '0;
  logic [1:0] sen_row_start = '0;
  logic [11:0] sen_row_line = '0;
  logic out_ready = 1'b1;
  logic [31:0] pos_along = '0;
  logic [31:0] pos_yaw = '0;
  logic pos_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mode = 1'b0;
  logic test_scan_enable = 1'b0;
  logic test_mbist_mode = 1'b0;
  logic [19:0] test_scan_in = '0;

  // outputs
  wire [3:0] sen_ready;
  wire [127:0] out_data;
  wire out_valid;
  wire out_sol;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] test_scan_out;

  urbania_tds dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sen0_data        (sen_data),
    .sen1_data        (sen_data),
    .sen2_data        (sen_data),
    .sen3_data        (sen_data),
    .sen0_valid       (sen_valid[0]),
    .sen1_valid       (sen_valid[1]),
    .sen2_valid       (sen_valid[2]),
    .sen3_valid       (sen_valid[3]),
    .sen0_sol         (sen_sol[0]),
    .sen1_sol         (sen_sol[1]),
    .sen2_sol         (sen_sol[2]),
    .sen3_sol         (sen_sol[3]),
    .sen0_line        (sen_line),
    .sen1_line        (sen_line),
    .sen2_line        (sen_line),
    .sen3_line        (sen_line),
    .sen0_ready       (sen_ready[0]),
    .sen1_ready       (sen_ready[1]),
    .sen2_ready       (sen_ready[2]),
    .sen3_ready       (sen_ready[3]),
    .sen_row_start    (sen_row_start),
    .sen_row_line     (sen_row_line),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_sol          (out_sol),
    .out_ready        (out_ready),
    .pos_clk          (pos_clk),
    .pos_rst_n        (pos_rst_n),
    .pos_along        (pos_along),
    .pos_yaw          (pos_yaw),
    .pos_valid        (pos_valid),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_mbist_mode  (test_mbist_mode),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out)
  );

  // unknown outputs
  localparam int OUTPUTS = 10;

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles [OUTPUTS];
  time first_unknown [OUTPUTS];
  time last_unknown [OUTPUTS];
  string output_name [OUTPUTS];

  initial begin
    $timeformat(-9, 1, " ns", 0);
    output_name[0] = "sen0_ready";
    output_name[1] = "sen1_ready";
    output_name[2] = "sen2_ready";
    output_name[3] = "sen3_ready";
    output_name[4] = "out_valid";
    output_name[5] = "out_sol";
    output_name[6] = "out_data";
    output_name[7] = "reg_ack";
    output_name[8] = "reg_rdata";
    output_name[9] = "test_scan_out";
    for (int i = 0; i < OUTPUTS; i++)
      unknown_cycles[i] = 0;
  end

  task automatic check_known(input int index, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $time;
        $display("%t: %s is unknown", $time, output_name[index]);
      end
      last_unknown[index] = $time;
      unknown_cycles[index]++;
    end
  endtask

  // Outputs are sampled in the middle of each clk cycle, well clear of the edge. Data
  // outputs are held to the same rule in every cycle, also while out_valid and reg_ack are
  // low, because a receiver may register them without looking at the qualifier.
  always @(negedge clk)
    if (checking) begin
      checked_cycles++;
      for (int k = 0; k < 4; k++)
        check_known(k, sen_ready[k]);
      check_known(4, out_valid);
      check_known(5, out_sol);
      check_known(6, out_data);
      check_known(7, reg_ack);
      check_known(8, reg_rdata);
      check_known(9, test_scan_out);
    end

  // register transfer
  // Called just after a clk edge. Returns the data seen in the cycle of reg_ack and the
  // number of cycles from the request to that cycle.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output int cycles);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles <= ACK_TIMEOUT);
    read_data = reg_rdata;

    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // sequence
  int errors = 0;
  logic [31:0] read_data;
  int cycles;
  time release_time;

  initial begin
    // both resets for a few cycles of each clock
    #2;
    rst_n = 1'b0;
    pos_rst_n = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    fork
      repeat (8) @(posedge clk);
      repeat (4) @(posedge pos_clk);
    join

    @(posedge pos_clk);
    #1;
    pos_rst_n = 1'b1;

    // The write request is up in the first cycle after rst_n rises, so it waits for the
    // core logic to leave reset.
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_time = $time;
    $display("%t: rst_n released, ORIGIN write requested", $time);
    transfer(1'b1, ADDR_ORIGIN, ORIGIN_VALUE, read_data, cycles);
    if (cycles > ACK_TIMEOUT) begin
      $display("%t: ORIGIN write not acknowledged within %0d cycles", $time, ACK_TIMEOUT);
      errors++;
    end else begin
      $display("%t: ORIGIN write acknowledged in cycle %0d of its request", $time, cycles);
    end

    // read back in the cycle after reg_ack
    transfer(1'b0, ADDR_ORIGIN, '0, read_data, cycles);
    if (cycles > ACK_TIMEOUT) begin
      $display("%t: ORIGIN read not acknowledged within %0d cycles", $time, ACK_TIMEOUT);
      errors++;
    end else if (read_data !== ORIGIN_VALUE) begin
      $display("%t: ORIGIN read %h in cycle %0d of its request, expected %h", $time, read_data, cycles,
               ORIGIN_VALUE);
      errors++;
    end else begin
      $display("%t: ORIGIN read %h in cycle %0d of its request", $time, read_data, cycles);
    end

    // hold the inputs and keep checking
    while ($time < release_time + CHECK_CYCLES * 10)
      @(posedge clk);
    checking = 1'b0;

    // summary
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_cycles[i] != 0) begin
        $display("%s unknown in %0d of %0d checked cycles, from %t to %t", output_name[i],
                 unknown_cycles[i], checked_cycles, first_unknown[i], last_unknown[i]);
        errors++;
      end
    if (errors != 0)
      $fatal(1, "four-state check failed with %0d errors", errors);
    $display("PASS four-state check: %0d outputs known in all %0d cycles from reset to %0d cycles after its release",
             OUTPUTS, checked_cycles, CHECK_CYCLES);
    $finish;
  end

endmodule
