// Self-checking top-level testbench of urbania_tds
module urbania_tds_tb;

  import tds_pkg::*;

  localparam int PERIOD_CYCLES = 128;
  localparam int LINE_WORDS = 128;
  localparam int SENSOR_WORDS = 64;
  localparam int SHORT_LINE_WORDS = 7;
  localparam int MAX_PERIODS = 8192;
  localparam int MAX_EXPECT_WORDS = 1 << 17;
  localparam int MAX_REGS = 1024;
  localparam int MAX_EPOCHS = 256;
  localparam int DRAIN_CYCLES = 2000;
  localparam int ACK_TIMEOUT = 4000;
  localparam int BIST_TIMEOUT = 50000;
  localparam int BIST_REST_CYCLES = 4;
  // March C- makes ten accesses to every word of a 1,024-word line memory, through port A and
  // then through port B, so no run can finish sooner.
  localparam int BIST_MIN_CYCLES = 2 * 10 * 1024;
  localparam int TEST_LINE_CYCLES = 1000;
  localparam logic [5:0] TEST_LINE = 6'd9;
  localparam int STEADY_SKIP_LINES = 4;
  localparam int STEADY_MIN_LINES = 20;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0003;
  localparam logic [15:0] ADDR_ORIGIN = 16'h0010;
  localparam logic [15:0] ADDR_OUT_PITCH = 16'h0011;
  localparam logic [15:0] ADDR_OFFSET_A = 16'h0012;
  localparam logic [15:0] ADDR_OFFSET_B = 16'h0013;
  localparam logic [15:0] ADDR_YAW_SCALE = 16'h0014;
  localparam logic [15:0] ADDR_DELAY = 16'h0018;
  localparam logic [15:0] ADDR_LOG = 16'h0100;
  localparam logic [15:0] ADDR_END = 16'hFFFF;

  localparam logic [7:0] EVENT_CORE_RESET = 8'h01;
  localparam logic [7:0] EVENT_POS_RESET = 8'h02;
  localparam logic [7:0] EVENT_OUT_HOLD = 8'h03;
  localparam logic [7:0] EVENT_OUT_TOGGLE_ON = 8'h04;
  localparam logic [7:0] EVENT_OUT_TOGGLE_OFF = 8'h05;
  localparam logic [7:0] EVENT_MID_WRITE = 8'h06;
  localparam logic [7:0] EVENT_BIST = 8'h07;
  localparam logic [7:0] EVENT_EXTRA_ROW_START = 8'h08;
  localparam logic [7:0] EVENT_LOG_READ = 8'h09;
  localparam logic [7:0] EVENT_MID_READ = 8'h0A;
  localparam logic [7:0] EVENT_TEST_MODE = 8'h0B;
  localparam logic [7:0] EVENT_SHORT_LINE = 8'h0C;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] sen_data [4] = '{default: '0};
  logic [3:0] sen_valid = '0;
  logic [3:0] sen_sol = '0;
  logic [5:0] sen_line [4] = '{default: '0};
  wire [3:0] sen_ready;
  logic [1:0] sen_row_start = '0;
  logic [11:0] sen_row_line = '0;
  wire [127:0] out_data;
  wire out_valid;
  wire out_sol;
  logic out_ready = 1'b1;
  logic pos_clk = 1'b0;
  logic pos_rst_n = 1'b1;
  logic [31:0] pos_along = '0;
  logic [31:0] pos_yaw = '0;
  logic pos_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic test_scan_enable = 1'b0;
  logic test_mbist_mode = 1'b0;
  logic [19:0] test_scan_in = '0;
  wire [19:0] test_scan_out;

  urbania_tds dut (
    .clk(clk),
    .rst_n(rst_n),
    .sen0_data(sen_data[0]),
    .sen0_valid(sen_valid[0]),
    .sen0_sol(sen_sol[0]),
    .sen0_line(sen_line[0]),
    .sen0_ready(sen_ready[0]),
    .sen1_data(sen_data[1]),
    .sen1_valid(sen_valid[1]),
    .sen1_sol(sen_sol[1]),
    .sen1_line(sen_line[1]),
    .sen1_ready(sen_ready[1]),
    .sen2_data(sen_data[2]),
    .sen2_valid(sen_valid[2]),
    .sen2_sol(sen_sol[2]),
    .sen2_line(sen_line[2]),
    .sen2_ready(sen_ready[2]),
    .sen3_data(sen_data[3]),
    .sen3_valid(sen_valid[3]),
    .sen3_sol(sen_sol[3]),
    .sen3_line(sen_line[3]),
    .sen3_ready(sen_ready[3]),
    .sen_row_start(sen_row_start),
    .sen_row_line(sen_row_line),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sol(out_sol),
    .out_ready(out_ready),
    .pos_clk(pos_clk),
    .pos_rst_n(pos_rst_n),
    .pos_along(pos_along),
    .pos_yaw(pos_yaw),
    .pos_valid(pos_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .test_scan_enable(test_scan_enable),
    .test_mbist_mode(test_mbist_mode),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_dir = "";
  real clk_period_ns = 10.0;
  real pos_period_ns = 25.0;

  // Vectors
  logic [95:0] periods [MAX_PERIODS];
  logic [47:0] regs_list [MAX_REGS];
  logic [47:0] mid_regs_list [MAX_REGS];
  logic [47:0] mid_reads_list [MAX_REGS];
  logic [47:0] final_regs_list [MAX_REGS];
  logic [127:0] expect_words [MAX_EXPECT_WORDS];
  logic [31:0] expect_count [MAX_EPOCHS];
  logic [31:0] seed_word [1];
  int period_total = 0;
  int epoch_total = 0;
  int epoch_base [MAX_EPOCHS];
  int epoch_words [MAX_EPOCHS];
  int mid_regs_next = 0;
  int mid_reads_next = 0;
  bit test_mode_lines_due = 1'b0;
  logic [31:0] seed = '0;
  bit invert_odd_lines = 1'b0;

  // Timeline state
  longint cycle = 0;
  longint reset_release_cycle = -1;
  longint out_hold_until = -1;
  bit out_toggle = 1'b0;
  longint out_toggle_start = 0;

  // Sensor drivers
  int unsigned line_queue_index [4][$];
  logic [5:0] line_queue_number [4][$];
  int line_queue_words [4][$];
  int unsigned lines_sent [4] = '{default: 0};
  int word_pointer [4] = '{default: 0};

  // Register port agent
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    int tag;
    bit check;
    logic [31:0] expected;
    string what;
  } reg_request_t;

  reg_request_t reg_queue [$];
  reg_request_t reg_current;
  bit reg_busy = 1'b0;
  int reg_wait_cycles = 0;
  int reg_next_tag = 1;
  int reg_done_tag = 0;
  logic [31:0] reg_done_data [int];
  logic [31:0] ctrl_shadow = '0;
  logic [31:0] filler_state = 32'h1;

  // DUT outputs as they stood in the cycle just ended
  logic [3:0] seen_sen_ready = '0;
  logic [127:0] seen_out_data = '0;
  logic seen_out_valid = 1'b0;
  logic seen_out_sol = 1'b0;
  logic seen_reg_ack = 1'b0;
  logic [31:0] seen_reg_rdata = '0;

  // Port monitors
  int epoch = 0;
  int epoch_received = 0;
  int words_checked = 0;
  int regs_checked = 0;
  longint out_idle_cycles = 0;
  longint sol_cycles [$];
  bit out_stalled = 1'b0;
  logic [127:0] stalled_data = '0;
  logic stalled_sol = 1'b0;
  bit ack_previous = 1'b0;
  int req_held = 0;
  logic rst_previous = 1'b0;
  int bist_mode_cycles = 0;

  // Position side
  int readings_requested = 0;
  int readings_given = 0;
  logic [31:0] reading_along = '0;
  logic [31:0] reading_yaw = '0;
  bit pos_reset_request = 1'b0;
  realtime pos_release_time = 200.0 * 1ns;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // The position clock starts 3 ns late so that its edges never meet the core clock's at 10 ns.
  initial begin
    #(3.0 * 1ns);
    forever begin
      pos_clk = ~pos_clk;
      #(pos_period_ns * 0.5 * 1ns);
    end
  end

  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // Pixel source
  function automatic logic [7:0] pixel(int unsigned band, int unsigned line, int unsigned column);
    logic [31:0] h;
    h = seed * 32'h9E3779B1 + band * 32'h85EBCA6B + line * 32'hC2B2AE35 + column * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    if (invert_odd_lines && line[0])
      return ~h[7:0];
    return h[7:0];
  endfunction

  function automatic logic [63:0] sensor_word(int unsigned band, int unsigned line, int word);
    logic [63:0] data;
    for (int j = 0; j < 8; j++)
      data[8*j +: 8] = pixel(band, line, 8 * word + j);
    return data;
  endfunction

  // Vector loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_file(string name, bit required);
    string path;
    path = {case_dir, "/", name};
    if (required && !file_exists(path))
      fail({"missing vector file ", path});
    return path;
  endfunction

  task automatic load_vectors();
    int words;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=RUN given");
    case_dir = {"tests/cases/", test_name};
    invert_odd_lines = (test_name == "workload");

    foreach (periods[i])
      periods[i] = '0;
    foreach (regs_list[i]) begin
      regs_list[i] = {ADDR_END, 32'h0};
      mid_regs_list[i] = {ADDR_END, 32'h0};
      mid_reads_list[i] = {ADDR_END, 32'h0};
      final_regs_list[i] = {ADDR_END, 32'h0};
    end
    foreach (expect_count[i])
      expect_count[i] = '1;
    foreach (expect_words[i])
      expect_words[i] = '0;
    seed_word[0] = '0;

    $readmemh(case_file("periods.hex", 1), periods);
    $readmemh(case_file("regs.hex", 1), regs_list);
    $readmemh(case_file("final_regs.hex", 1), final_regs_list);
    $readmemh(case_file("expect_count.hex", 1), expect_count);
    $readmemh(case_file("expect.hex", 1), expect_words);
    $readmemh(case_file("seed.hex", 1), seed_word);
    if (file_exists(case_file("mid_regs.hex", 0)))
      $readmemh(case_file("mid_regs.hex", 0), mid_regs_list);
    if (file_exists(case_file("mid_reads.hex", 0)))
      $readmemh(case_file("mid_reads.hex", 0), mid_reads_list);
    seed = seed_word[0];
    filler_state = seed ^ 32'h6A09E667;

    period_total = 0;
    while (period_total < MAX_PERIODS) begin
      period_total++;
      if (periods[period_total - 1][95])
        break;
    end
    if (!periods[period_total - 1][95])
      fail("periods.hex has no last period");

    words = 0;
    epoch_total = 0;
    while (epoch_total < MAX_EPOCHS && expect_count[epoch_total] != '1) begin
      epoch_base[epoch_total] = words;
      epoch_words[epoch_total] = LINE_WORDS * int'(expect_count[epoch_total]);
      words += epoch_words[epoch_total];
      epoch_total++;
    end
    if (epoch_total == 0)
      fail("expect_count.hex is empty");
    if (words > MAX_EXPECT_WORDS)
      fail("expect.hex is larger than the bench holds");
    $display("bench: test %s, %0d periods, %0d epochs, %0d expected words, seed %h, LANES %0d",
             test_name, period_total, epoch_total, words, seed, LANES);
  endtask

  // Register port
  function automatic int reg_push(bit write, logic [15:0] addr, logic [31:0] data,
                                  bit check, logic [31:0] expected, string what, bit front);
    reg_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.tag = reg_next_tag;
    request.check = check;
    request.expected = expected;
    request.what = what;
    reg_next_tag++;
    if (front)
      reg_queue.push_front(request);
    else
      reg_queue.push_back(request);
    return request.tag;
  endfunction

  // A read carries a new random data word, held until reg_ack like every field, and every field
  // changes each cycle while reg_req is low. The port must ignore both, since a real requester
  // may leave anything there.
  function automatic logic [31:0] filler();
    filler_state ^= filler_state << 13;
    filler_state ^= filler_state >> 17;
    filler_state ^= filler_state << 5;
    return filler_state;
  endfunction

  // Value a read-write register reads back after a write of data
  function automatic bit readback(logic [15:0] addr, logic [31:0] data, output logic [31:0] value);
    value = data;
    case (addr)
      ADDR_CTRL: value = {31'd0, data[0]};
      ADDR_ORIGIN, ADDR_OFFSET_A, ADDR_OFFSET_B: ;
      ADDR_OUT_PITCH: value = {8'd0, data[23:0]};
      ADDR_YAW_SCALE, ADDR_DELAY, ADDR_DELAY + 16'd1, ADDR_DELAY + 16'd2, ADDR_DELAY + 16'd3:
        value = {16'd0, data[15:0]};
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void push_write_checked(logic [15:0] addr, logic [31:0] data, string what);
    logic [31:0] value;
    void'(reg_push(1'b1, addr, data, 1'b0, '0, what, 1'b0));
    if (readback(addr, data, value))
      void'(reg_push(1'b0, addr, '0, 1'b1, value, {what, ", read back"}, 1'b0));
  endfunction

  // The list's writes go first, so that they keep their timing, and the read-back of every
  // register written follows.
  function automatic void push_reg_list(string what);
    int last;
    logic [31:0] value;
    for (last = 0; last < MAX_REGS && regs_list[last][47:32] != ADDR_END; last++)
      void'(reg_push(1'b1, regs_list[last][47:32], regs_list[last][31:0], 1'b0, '0, what, 1'b0));
    for (int i = 0; i < last; i++) begin
      bit overwritten = 1'b0;
      for (int j = i + 1; j < last; j++)
        if (regs_list[j][47:32] == regs_list[i][47:32])
          overwritten = 1'b1;
      if (!overwritten && readback(regs_list[i][47:32], regs_list[i][31:0], value))
        void'(reg_push(1'b0, regs_list[i][47:32], '0, 1'b1, value, {what, ", read back"}, 1'b0));
    end
  endfunction

  // Completes the transfer acknowledged in the cycle just ended, then starts the next one.
  function automatic void reg_step();
    if (reg_busy && seen_reg_ack) begin
      reg_busy = 1'b0;
      reg_done_tag = reg_current.tag;
      if (!reg_current.write) begin
        reg_done_data[reg_current.tag] = seen_reg_rdata;
        if (reg_current.check) begin
          if (seen_reg_rdata !== reg_current.expected)
            fail($sformatf("%s: read of %h gave %h, expected %h",
                           reg_current.what, reg_current.addr, seen_reg_rdata, reg_current.expected));
          regs_checked++;
        end
      end
      else if (reg_current.addr == ADDR_CTRL)
        ctrl_shadow = reg_current.data;
    end

    if (reg_busy) begin
      reg_wait_cycles++;
      if (reg_wait_cycles > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for %s of %h within %0d cycles", reg_current.write ? "write" : "read",
                       reg_current.addr, ACK_TIMEOUT));
    end
    else if (reg_queue.size() > 0) begin
      reg_current = reg_queue.pop_front();
      reg_busy = 1'b1;
      reg_wait_cycles = 0;
      reg_req <= 1'b1;
      reg_write <= reg_current.write;
      reg_addr <= reg_current.addr;
      reg_wdata <= reg_current.write ? reg_current.data : filler();
    end
    else begin
      logic [31:0] noise;
      noise = filler();
      reg_req <= 1'b0;
      reg_write <= noise[0];
      reg_addr <= noise[1] ? {10'd0, noise[7:2]} : noise[31:16];
      reg_wdata <= filler();
    end
  endfunction

  // Sensor drivers
  function automatic void sensor_step();
    for (int k = 0; k < 4; k++) begin
      if (sen_valid[k] && seen_sen_ready[k]) begin
        word_pointer[k]++;
        if (word_pointer[k] == line_queue_words[k][0]) begin
          word_pointer[k] = 0;
          void'(line_queue_index[k].pop_front());
          void'(line_queue_number[k].pop_front());
          void'(line_queue_words[k].pop_front());
        end
      end
      if (line_queue_index[k].size() > 0) begin
        sen_valid[k] <= 1'b1;
        sen_sol[k] <= (word_pointer[k] == 0);
        sen_line[k] <= line_queue_number[k][0];
        sen_data[k] <= sensor_word(k, line_queue_index[k][0], word_pointer[k]);
      end
      else begin
        sen_valid[k] <= 1'b0;
        sen_sol[k] <= 1'b0;
      end
    end
  endfunction

  // Output and protocol checks on the values of the cycle that just ended
  function automatic void check_ports();
    bit in_reset;
    bit transfer;
    int index;
    logic [127:0] expected;

    in_reset = !rst_n || !rst_previous;
    rst_previous = rst_n;

    if (test_mbist_mode)
      bist_mode_cycles++;
    else
      bist_mode_cycles = 0;

    // The design's reset needs a few edges to pass its synchronizers, and nothing is judged before.
    if (cycle < 8)
      return;

    // Ready, valid and acknowledge in reset
    if (in_reset) begin
      if (seen_sen_ready != 4'b0)
        fail($sformatf("senK_ready %b while the core is in reset", seen_sen_ready));
      if (seen_out_valid)
        fail("out_valid while the core is in reset");
      if (seen_reg_ack)
        fail("reg_ack while the core is in reset");
    end

    if (bist_mode_cycles > BIST_REST_CYCLES && seen_sen_ready != 4'b0)
      fail($sformatf("senK_ready %b in bist mode", seen_sen_ready));

    // Register handshake
    if (seen_reg_ack) begin
      if (!reg_req || req_held < 1)
        fail($sformatf("reg_ack without a pending request (req %b held %0d)", reg_req, req_held));
      if (ack_previous)
        fail("reg_ack longer than one cycle");
    end
    ack_previous = seen_reg_ack;
    if (reg_req && !seen_reg_ack)
      req_held++;
    else
      req_held = 0;

    // Output stream
    if (out_stalled && !in_reset) begin
      if (!seen_out_valid)
        fail("out_valid dropped before the word was accepted");
      if (seen_out_data !== stalled_data || seen_out_sol !== stalled_sol)
        fail($sformatf("out_data or out_sol changed while stalled: %h -> %h", stalled_data, seen_out_data));
    end
    out_stalled = seen_out_valid && !out_ready && !in_reset;
    stalled_data = seen_out_data;
    stalled_sol = seen_out_sol;

    transfer = seen_out_valid && out_ready && !in_reset;
    if (seen_out_valid)
      out_idle_cycles = 0;
    else
      out_idle_cycles++;
    if (!transfer)
      return;

    if (epoch >= epoch_total)
      fail($sformatf("output word after the last expected epoch (epoch %0d)", epoch));
    if (epoch_received >= epoch_words[epoch])
      fail($sformatf("extra output word in epoch %0d after %0d lines: %h", epoch,
                     epoch_words[epoch] / LINE_WORDS, seen_out_data));
    index = epoch_base[epoch] + epoch_received;
    expected = expect_words[index];
    if (seen_out_sol !== (epoch_received % LINE_WORDS == 0))
      fail($sformatf("out_sol %b on epoch %0d line %0d word %0d", seen_out_sol, epoch,
                     epoch_received / LINE_WORDS, epoch_received % LINE_WORDS));
    if (seen_out_data !== expected)
      fail($sformatf("out_data epoch %0d line %0d word %0d: got %h expected %h", epoch,
                     epoch_received / LINE_WORDS, epoch_received % LINE_WORDS, seen_out_data, expected));
    if (seen_out_sol)
      sol_cycles.push_back(cycle);
    epoch_received++;
    words_checked++;
  endfunction

  // One clock cycle: drive what this edge starts, then wait and check the cycle's outputs.
  task automatic tick();
    if (cycle == reset_release_cycle) begin
      rst_n <= 1'b1;
      if (reg_busy)
        $display("bench: note, a register transfer is still pending when rst_n rises");
      push_reg_list("register setup after reset");
    end
    reg_step();
    sensor_step();
    out_ready <= !(cycle < out_hold_until) && !(out_toggle && (cycle - out_toggle_start) % 3 == 0);

    // Inputs change at the falling edge and outputs are sampled a quarter period before the rising edge,
    // because a bench process woken by the rising edge can run before the design's flops in this simulator.
    #(clk_period_ns * 0.25 * 1ns);
    seen_sen_ready = sen_ready;
    seen_out_data = out_data;
    seen_out_valid = out_valid;
    seen_out_sol = out_sol;
    seen_reg_ack = reg_ack;
    seen_reg_rdata = reg_rdata;
    @(negedge clk);
    cycle++;
    check_ports();
  endtask

  function automatic void start_epoch();
    if (epoch < epoch_total && epoch_received != epoch_words[epoch])
      $display("bench: epoch %0d cut by reset after %0d of %0d words", epoch, epoch_received,
               epoch_words[epoch]);
    epoch++;
    epoch_received = 0;
    sol_cycles.delete();
    if (epoch >= epoch_total)
      fail($sformatf("core reset opens epoch %0d, but expect_count.hex lists %0d", epoch, epoch_total));
  endfunction

  task automatic reg_wait(int tag);
    while (reg_done_tag < tag)
      tick();
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int tag;
    tag = reg_push(1'b0, addr, '0, 1'b0, '0, "read", 1'b0);
    reg_wait(tag);
    data = reg_done_data[tag];
  endtask

  task automatic reg_write_now(logic [15:0] addr, logic [31:0] data);
    int tag;
    tag = reg_push(1'b1, addr, data, 1'b0, '0, "write", 1'b0);
    reg_wait(tag);
  endtask

  // Memory BIST, entered at cycle 0 of the period and run with the period held at cycle 1
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] fails;
    longint started;

    started = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - started > BIST_TIMEOUT)
        fail("STATUS.BIST_READY never set in bist mode");
    end while (!status[4]);

    // Two runs back to back, so that the second start must clear the first run's done.
    for (int pass = 1; pass <= 2; pass++) begin
      reg_write_now(ADDR_CTRL, ctrl_shadow | 32'h2);
      started = cycle;
      reg_read(ADDR_CTRL, status);
      if (status !== {31'd0, ctrl_shadow[0]})
        fail($sformatf("CTRL reads %h after BIST_START, expected %h", status, {31'd0, ctrl_shadow[0]}));
      reg_read(ADDR_STATUS, status);
      if (!status[1] || status[2] || !status[4])
        fail($sformatf("STATUS %h after BIST start %0d: expected BIST_BUSY and BIST_READY without BIST_DONE",
                       status, pass));

      while (!status[2]) begin
        if (cycle - started > BIST_TIMEOUT)
          fail($sformatf("STATUS.BIST_DONE never set in BIST run %0d", pass));
        repeat (64)
          tick();
        reg_read(ADDR_STATUS, status);
      end
      $display("bench: BIST run %0d done after %0d cycles", pass, cycle - started);
      if (cycle - started < BIST_MIN_CYCLES)
        fail($sformatf("BIST run %0d done after %0d cycles, but March C- needs %0d", pass, cycle - started,
                       BIST_MIN_CYCLES));

      reg_read(ADDR_BIST_FAIL, fails);
      if (fails != 0)
        fail($sformatf("BIST_FAIL %h after BIST run %0d", fails, pass));
      if (status[3])
        fail($sformatf("STATUS.BIST_FAIL set after BIST run %0d", pass));
      if (status[1])
        fail($sformatf("STATUS.BIST_BUSY still set with BIST_DONE in BIST run %0d", pass));
    end
    test_mbist_mode <= 1'b0;
  endtask

  // One line period
  task automatic run_period(int s);
    logic [7:0] flags;
    logic [5:0] line_a;
    logic [5:0] line_b;
    logic [7:0] event_code;

    flags = periods[s][95:88];
    line_a = periods[s][85:80];
    line_b = periods[s][77:72];
    event_code = periods[s][71:64];

    for (int pc = 0; pc < PERIOD_CYCLES; pc++) begin
      case (pc)
        0: begin
          if (event_code == EVENT_BIST)
            test_mbist_mode <= 1'b1;
          if (flags[0]) begin
            reading_along = periods[s][31:0];
            reading_yaw = periods[s][63:32];
            readings_requested++;
          end
          if (event_code == EVENT_OUT_HOLD)
            out_hold_until = cycle + 6 * LINE_WORDS;
          if (event_code == EVENT_OUT_TOGGLE_ON) begin
            out_toggle = 1'b1;
            out_toggle_start = cycle;
          end
          if (event_code == EVENT_OUT_TOGGLE_OFF)
            out_toggle = 1'b0;
        end
        1: begin
          if (event_code == EVENT_BIST)
            run_bist();
        end
        10: begin
          if (event_code == EVENT_CORE_RESET || event_code == EVENT_BIST) begin
            rst_n <= 1'b0;
            reset_release_cycle = cycle + 190;
            start_epoch();
          end
        end
        40: begin
          sen_row_start <= flags[2:1];
          sen_row_line <= {line_b, line_a};
          if (event_code == EVENT_LOG_READ) begin
            if (!flags[1] || !flags[0])
              fail($sformatf("period %0d: event 0x09 needs a reading and a row A start", s));
            if (reg_busy && !seen_reg_ack)
              fail($sformatf("period %0d: register port busy at the log read of event 0x09", s));
            void'(reg_push(1'b0, ADDR_LOG + 16'({line_a, 1'b0}), '0, 1'b1, periods[s][31:0],
                           "log read at its own row start", 1'b1));
          end
        end
        41: sen_row_start <= '0;
        48: begin
          for (int k = 0; k < 4; k++) begin
            if (flags[3 + k]) begin
              line_queue_index[k].push_back(lines_sent[k]);
              line_queue_number[k].push_back(lines_sent[k][5:0]);
              line_queue_words[k].push_back((event_code == EVENT_SHORT_LINE && k == 0) ? SHORT_LINE_WORDS
                                                                                         : SENSOR_WORDS);
              lines_sent[k]++;
            end
          end
        end
        60: begin
          if (event_code == EVENT_POS_RESET)
            pos_reset_request = 1'b1;
        end
        64: begin
          if (event_code == EVENT_TEST_MODE)
            test_mode_lines_due = 1'b1;
          if (event_code == EVENT_MID_WRITE) begin
            if (mid_regs_list[mid_regs_next][47:32] == ADDR_END)
              fail($sformatf("period %0d: mid_regs.hex has no write left", s));
            push_write_checked(mid_regs_list[mid_regs_next][47:32], mid_regs_list[mid_regs_next][31:0],
                               "mid-traffic write");
            mid_regs_next++;
          end
          if (event_code == EVENT_MID_READ) begin
            if (mid_reads_list[mid_reads_next][47:32] == ADDR_END)
              fail($sformatf("period %0d: mid_reads.hex has no read left", s));
            void'(reg_push(1'b0, mid_reads_list[mid_reads_next][47:32], '0, 1'b1,
                           mid_reads_list[mid_reads_next][31:0], "mid-traffic read", 1'b0));
            mid_reads_next++;
          end
        end
        90: begin
          if (event_code == EVENT_EXTRA_ROW_START) begin
            sen_row_start <= 2'b01;
            sen_row_line <= {line_b, line_a + 6'd1};
          end
        end
        91: sen_row_start <= '0;
        default: ;
      endcase
      tick();
    end
  endtask

  // Position side: readings, and the position reset with a reading in the first cycle after it
  always @(negedge pos_clk) begin
    pos_valid <= 1'b0;
    if (pos_reset_request) begin
      pos_reset_request = 1'b0;
      pos_rst_n <= 1'b0;
      pos_release_time = $realtime + 10.0 * 1us;
    end
    else if (!pos_rst_n && $realtime >= pos_release_time) begin
      // The reading offered with the release must be dropped, because the logic behind the port is still in reset.
      pos_rst_n <= 1'b1;
      pos_valid <= 1'b1;
      pos_along <= ~reading_along;
      pos_yaw <= ~reading_yaw;
    end
    else if (readings_given != readings_requested) begin
      readings_given = readings_requested;
      pos_valid <= 1'b1;
      pos_along <= reading_along;
      pos_yaw <= reading_yaw;
    end
  end

  // Scan capture: with test_mode high the reset synchronizers are bypassed, so every flop leaves
  // reset with rst_n itself, and each band must take a whole line against the credits that its
  // partition returns. Only the sensor handshake is judged, because the open clock gates leave
  // the settings, the log state and the output path without a defined function.
  task automatic test_mode_lines();
    longint started;
    test_mode <= 1'b1;
    repeat (4)
      tick();
    rst_n <= 1'b0;
    repeat (4)
      tick();
    rst_n <= 1'b1;
    sen_row_line <= {TEST_LINE, TEST_LINE};
    repeat (4)
      tick();
    for (int k = 0; k < 4; k++) begin
      line_queue_index[k].push_back(lines_sent[k]);
      line_queue_number[k].push_back(TEST_LINE);
      line_queue_words[k].push_back(SENSOR_WORDS);
      lines_sent[k]++;
    end
    started = cycle;
    for (int k = 0; k < 4; k++)
      while (line_queue_index[k].size() > 0) begin
        if (cycle - started > TEST_LINE_CYCLES)
          fail($sformatf("band %0d took %0d of %0d words of a line in test mode", k, word_pointer[k],
                         SENSOR_WORDS));
        tick();
      end
    $display("bench: every band took its line in test mode within %0d cycles", cycle - started);
    test_mode <= 1'b0;
    tick();
  endtask

  // Final register values
  task automatic check_final_regs();
    logic [31:0] data;
    for (int i = 0; i < MAX_REGS && final_regs_list[i][47:32] != ADDR_END; i++) begin
      reg_read(final_regs_list[i][47:32], data);
      if (data !== final_regs_list[i][31:0])
        fail($sformatf("final read of %h gave %h, expected %h", final_regs_list[i][47:32], data,
                       final_regs_list[i][31:0]));
      regs_checked++;
    end
  endtask

  // Throughput over the steady part of the last epoch
  function automatic void report_throughput();
    int first;
    int last;
    real average;
    first = STEADY_SKIP_LINES;
    last = sol_cycles.size() - 1;
    if (last - first < STEADY_MIN_LINES)
      fail($sformatf("only %0d output lines, too few for the throughput figure", sol_cycles.size()));
    average = real'(sol_cycles[last] - sol_cycles[first]) / real'(last - first);
    $display("bench: %0d line starts averaged from line %0d to line %0d", last - first, first, last);
    $display("FIGURE line_cycles %0.2f", average);
    $display("FIGURE lanes %0d", LANES);
  endfunction

  // Watchdog
  longint watchdog_cycles = 0;

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail("watchdog: the run took too long");
  end

  initial begin
    load_vectors();
    watchdog_cycles = longint'(period_total) * PERIOD_CYCLES * 4 + 100000;

    // Power-on reset of both domains. Both resets fall after time 0, so that flops with an asynchronous
    // reset see an edge even when the simulator starts them from random values.
    #(1.0 * 1ns);
    rst_n = 1'b0;
    pos_rst_n = 1'b0;
    repeat (20)
      tick();
    reset_release_cycle = cycle;
    tick();
    while (reg_busy || reg_queue.size() > 0)
      tick();

    for (int s = 0; s < period_total; s++)
      run_period(s);

    // Drain
    while (reg_busy || reg_queue.size() > 0 || out_idle_cycles < DRAIN_CYCLES || cycle <= reset_release_cycle)
      tick();

    if (epoch != epoch_total - 1)
      fail($sformatf("the run ended in epoch %0d, but expect_count.hex lists %0d", epoch, epoch_total));
    if (epoch_received != epoch_words[epoch])
      fail($sformatf("last epoch incomplete: %0d of %0d lines, %0d words", epoch_received / LINE_WORDS,
                     epoch_words[epoch] / LINE_WORDS, epoch_received));
    if (mid_regs_list[mid_regs_next][47:32] != ADDR_END || mid_reads_list[mid_reads_next][47:32] != ADDR_END)
      fail("mid_regs.hex or mid_reads.hex has entries without their event");
    check_final_regs();
    if (test_mode_lines_due)
      test_mode_lines();
    if (test_name == "workload")
      report_throughput();
    $display("bench: %0d cycles, %0d output words and %0d register reads checked", cycle, words_checked,
             regs_checked);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
