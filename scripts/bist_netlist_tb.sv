// Memory BIST testbench for the urbania_tds netlist with its four partitions
`timescale 1ns / 1ps

package bist_netlist_pkg;

  localparam int MAX_MONITORS = 32;

  // access counts of each memory, per port
  typedef enum int {
    A_WRITES,
    A_READS,
    B_WRITES,
    B_READS,
    ENABLE_RISES,
    ENABLE_FALLS,
    IDLE_BREAKS,
    COUNTS
  } count_t;

  int monitors = 0;
  bit counting = 1'b0;
  string monitor_name [MAX_MONITORS];
  int unsigned counts [MAX_MONITORS][COUNTS];

endpackage

// Watches the pins of one memory macro. It counts the BIST accesses of each port and the
// edges of BIST_EN, and any memory access on the clock edges on either side of a BIST_EN
// change, which the memories' datasheet forbids.
module bist_memory_monitor (
  input logic a_clock,
  input logic a_enable,
  input logic a_bist_select,
  input logic a_bist_enable,
  input logic a_bist_write,
  input logic a_bist_read,
  input logic b_clock,
  input logic b_enable,
  input logic b_bist_select,
  input logic b_bist_enable,
  input logic b_bist_write,
  input logic b_bist_read
);

  import bist_netlist_pkg::*;

  int index;
  logic access_now;
  logic access_last = 1'b0;
  logic select_last = 1'b0;

  initial begin
    index = monitors;
    monitors++;
    monitor_name[index] = $sformatf("%m");
    for (int count = 0; count < COUNTS; count++) counts[index][count] = 0;
  end

  assign access_now = a_enable || a_bist_enable || b_enable || b_bist_enable;

  always @(posedge a_clock) begin
    if (counting) begin
      if (a_bist_select && a_bist_enable && a_bist_write) counts[index][A_WRITES]++;
      else if (a_bist_select && a_bist_enable && a_bist_read) counts[index][A_READS]++;
      if (a_bist_select && !select_last) counts[index][ENABLE_RISES]++;
      if (!a_bist_select && select_last) counts[index][ENABLE_FALLS]++;
      if (a_bist_select != select_last && (access_now || access_last)) counts[index][IDLE_BREAKS]++;
    end
    select_last <= a_bist_select;
    access_last <= access_now;
  end

  always @(posedge b_clock) begin
    if (counting && b_bist_select && b_bist_enable && b_bist_write) counts[index][B_WRITES]++;
    else if (counting && b_bist_select && b_bist_enable && b_bist_read) counts[index][B_READS]++;
  end

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist bist_memory_monitor u_bist_monitor (
  .a_clock(A_BIST_CLK),
  .a_enable(A_MEN),
  .a_bist_select(A_BIST_EN),
  .a_bist_enable(A_BIST_MEN),
  .a_bist_write(A_BIST_WEN),
  .a_bist_read(A_BIST_REN),
  .b_clock(B_BIST_CLK),
  .b_enable(B_MEN),
  .b_bist_select(B_BIST_EN),
  .b_bist_enable(B_BIST_MEN),
  .b_bist_write(B_BIST_WEN),
  .b_bist_read(B_BIST_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist bist_memory_monitor u_bist_monitor (
  .a_clock(A_BIST_CLK),
  .a_enable(A_MEN),
  .a_bist_select(A_BIST_EN),
  .a_bist_enable(A_BIST_MEN),
  .a_bist_write(A_BIST_WEN),
  .a_bist_read(A_BIST_REN),
  .b_clock(1'b0),
  .b_enable(1'b0),
  .b_bist_select(1'b0),
  .b_bist_enable(1'b0),
  .b_bist_write(1'b0),
  .b_bist_read(1'b0)
);

module bist_netlist_tb;

  import bist_netlist_pkg::*;

  localparam int MEMORIES = 18;
  localparam int LINE_WORDS = 1024;
  localparam int LOG_WORDS = 64;
  // March C- writes every word five times and reads it five times on each port it tests.
  localparam int MARCH_WRITES = 5;
  localparam int MARCH_READS = 5;
  localparam int MIN_CYCLES = 2 * (MARCH_WRITES + MARCH_READS) * LINE_WORDS;
  localparam int READY_TIMEOUT = 2000;
  localparam int DONE_TIMEOUT = 50000;
  localparam int ACK_TIMEOUT = 200;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0003;

  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_FAIL = 3;
  localparam int STATUS_READY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pos_clk = 1'b0;
  logic pos_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mbist_mode = 1'b0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] sen_ready;
  wire [127:0] out_data;
  wire out_valid;
  wire out_sol;
  wire [19:0] test_scan_out;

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
    .pos_clk(pos_clk),
    .pos_rst_n(pos_rst_n),
    .pos_along(32'd0),
    .pos_yaw(32'd0),
    .pos_valid(1'b0),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .test_scan_enable(1'b0),
    .test_mbist_mode(test_mbist_mode),
    .test_scan_in(20'd0),
    .test_scan_out(test_scan_out)
  );

  // clocks, 100 MHz core and 40 MHz position, 3 ns apart
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #12.5 pos_clk = ~pos_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fatal(string reason);
    $display("FAIL %s (cycle %0d)", reason, cycle);
    $fatal(1, "BIST check stopped");
  endtask

  // register port, driven at the falling edge
  task automatic transfer(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > ACK_TIMEOUT) fatal($sformatf("no reg_ack for address %h", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    @(negedge clk);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, '0, data);
    if ($isunknown(data)) fatal($sformatf("read of %h returns %h", addr, data));
  endtask

  task automatic reg_write_now(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, addr, data, ignored);
  endtask

  // memory of each monitor, by the instance path that the netlist gives it
  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  function automatic int memory_of(string path);
    int found;
    found = -1;
    for (int row = 0; row < 2; row++)
      if (find(path, $sformatf("g_row[%0d]", row)) >= 0) found = 16 + row;
    for (int band = 0; band < 4; band++)
      for (int memory = 0; memory < 4; memory++)
        if (find(path, $sformatf("u_band%0d", band)) >= 0 && find(path, $sformatf("g_memory[%0d]", memory)) >= 0)
          found = found < 0 ? 4 * band + memory : -2;
    return found;
  endfunction

  function automatic string memory_label(int memory);
    if (memory >= 16) return $sformatf("log %s", memory == 16 ? "A" : "B");
    return $sformatf("u_band%0d line memory %0d", memory / 4, memory % 4);
  endfunction

  int monitor_of [MEMORIES];
  logic [31:0] status;
  logic [31:0] bist_fail;
  logic [31:0] after_reset;
  longint started;
  longint finished;
  int failures;

  initial begin
    // Both resets fall after the clocks have run, so every asynchronous reset sees an edge.
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    pos_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    pos_rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Accesses count from here, since the memory pins hold random values until the reset.
    counting = 1'b1;

    // one monitor on each of the 18 memories
    for (int memory = 0; memory < MEMORIES; memory++) monitor_of[memory] = -1;
    if (monitors != MEMORIES) fatal($sformatf("the netlist holds %0d memories, expected %0d", monitors, MEMORIES));
    for (int index = 0; index < monitors; index++) begin
      int memory;
      memory = memory_of(monitor_name[index]);
      if (memory < 0 || monitor_of[memory] >= 0)
        fatal($sformatf("memory instance %s cannot be told apart", monitor_name[index]));
      monitor_of[memory] = index;
    end

    // bist mode, datapath at rest
    test_mbist_mode = 1'b1;
    started = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - started > READY_TIMEOUT) fatal("STATUS.BIST_READY never set in bist mode");
    end while (!status[STATUS_READY]);
    $display("BIST_READY after %0d cycles in bist mode", cycle - started);

    // start and wait for done
    reg_write_now(ADDR_CTRL, 32'h2);
    started = cycle;
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fatal($sformatf("STATUS %h after BIST_START, expected BIST_BUSY without BIST_DONE", status));
    while (!status[STATUS_DONE]) begin
      if (cycle - started > DONE_TIMEOUT) fatal($sformatf("STATUS.BIST_DONE not set %0d cycles after the start", DONE_TIMEOUT));
      repeat (64) @(negedge clk);
      reg_read(ADDR_STATUS, status);
    end
    finished = cycle;
    reg_read(ADDR_BIST_FAIL, bist_fail);
    reg_read(ADDR_STATUS, status);
    $display("BIST done after %0d cycles, BIST_FAIL %05h, STATUS %02h", finished - started, bist_fail[17:0], status[4:0]);

    // leave bist mode, and a core reset before any traffic
    test_mbist_mode = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    reg_read(ADDR_STATUS, after_reset);

    // per memory
    failures = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      int index;
      int unsigned expected_writes;
      int unsigned expected_reads;
      int unsigned port_b_writes;
      int unsigned port_b_reads;
      string problem;
      index = monitor_of[memory];
      expected_writes = MARCH_WRITES * (memory >= 16 ? LOG_WORDS : LINE_WORDS);
      expected_reads = MARCH_READS * (memory >= 16 ? LOG_WORDS : LINE_WORDS);
      port_b_writes = memory >= 16 ? 0 : expected_writes;
      port_b_reads = memory >= 16 ? 0 : expected_reads;
      problem = "";
      if (bist_fail[memory]) problem = {problem, ", BIST_FAIL bit set"};
      if (counts[index][A_WRITES] != expected_writes || counts[index][A_READS] != expected_reads)
        problem = {problem, ", port A access count wrong"};
      if (counts[index][B_WRITES] != port_b_writes || counts[index][B_READS] != port_b_reads)
        problem = {problem, ", port B access count wrong"};
      if (counts[index][ENABLE_RISES] != 1 || counts[index][ENABLE_FALLS] != 1)
        problem = {problem, ", BIST_EN did not rise and fall once"};
      if (counts[index][IDLE_BREAKS] != 0)
        problem = {problem, ", accessed next to a BIST_EN change"};
      $display("memory %2d %-24s %s  port A %0d writes %0d reads, port B %0d writes %0d reads, BIST_EN %0d up %0d down",
               memory, memory_label(memory), problem == "" ? "pass" : "FAIL", counts[index][A_WRITES],
               counts[index][A_READS], counts[index][B_WRITES], counts[index][B_READS],
               counts[index][ENABLE_RISES], counts[index][ENABLE_FALLS]);
      if (problem != "") begin
        $display("FAIL memory %0d (%s)%s", memory, memory_label(memory), problem);
        failures++;
      end
    end

    // summary
    if (status[STATUS_BUSY]) begin
      $display("FAIL STATUS.BIST_BUSY still set with BIST_DONE");
      failures++;
    end
    if (status[STATUS_FAIL] != (bist_fail[17:0] != 0)) begin
      $display("FAIL STATUS.BIST_FAIL is %b with BIST_FAIL %05h", status[STATUS_FAIL], bist_fail[17:0]);
      failures++;
    end
    if (bist_fail[31:18] != 0) begin
      $display("FAIL BIST_FAIL bits 31 to 18 read %h", bist_fail[31:18]);
      failures++;
    end
    if (after_reset[4:0] != 0) begin
      $display("FAIL STATUS reads %02h after the core reset that ends BIST", after_reset[4:0]);
      failures++;
    end
    if (finished - started < MIN_CYCLES) begin
      $display("FAIL BIST done after %0d cycles, but March C- on a line memory takes %0d", finished - started, MIN_CYCLES);
      failures++;
    end
    if (failures != 0) $fatal(1, "%0d BIST checks failed", failures);
    $display("all %0d memories pass BIST", MEMORIES);
    $finish;
  end

endmodule
