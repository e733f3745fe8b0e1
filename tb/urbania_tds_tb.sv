// Self-checking top-level testbench of urbania_tds
module urbania_tds_tb;

  import tds_pkg::*;

  // A line period lasts one band line, 128 cycles at 4 lanes and 256 at 2.
  localparam int PERIOD_CYCLES = COLS / LANES;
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

  // Lines below skip_below that the sensors discard instead of sending, and a pause in which they
  // only finish the line they are sending, for every band or for some
  bit skip_on = 1'b0;
  int unsigned skip_below = 0;
  bit sensor_pause = 1'b0;
  bit [3:0] band_pause = '0;

  // Lines leave_low to leave_high that the sensors of leave_bands never send
  int unsigned leave_low = 1;
  int unsigned leave_high = 0;
  bit [3:0] leave_bands = '0;

  // Every word that the sensors hand over, by band and line. The rows' newest line changes a few
  // cycles after their start, so a word's lag is known only to one line near the start, and a word
  // 48 lines behind may or may not be dropped.
  typedef struct {
    longint sol;
    longint last;
    int words;
    bit sol_late;
    bit sol_late_maybe;
    bit late;
    bit late_maybe;
  } sent_line_t;

  bit record_lines = 1'b0;
  sent_line_t sent_lines [4][int unsigned];

  // Late words shown while senK_ready is low and withdrawn when it rises
  bit decoys_on = 1'b0;
  longint decoy_cycle [4] = '{default: -1};
  int decoys_shown = 0;
  int decoys_replaced = 0;
  int decoys_replaced_sol = 0;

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

  // Peak window of the workload
  localparam int STORE_LINES = 32;
  localparam int PEAK_MIN_LINES = 16;
  int band_lines_done [4] = '{default: 0};
  realtime band_last_line_at [4];
  realtime store_full_at = -1.0;
  longint line_start_cycles [$];
  realtime line_start_times [$];
  realtime line_end_times [$];
  longint peak_from_ns = -1;
  longint peak_to_ns = -1;

  // Position resets in mid-stream
  localparam int STREAM_PERIODS = 48;
  localparam int STREAM_HISTORY = 4;
  localparam int STREAM_MAX_LINE_GAP = 2 * PERIOD_CYCLES;
  localparam logic [15:0] ADDR_FLAGS = 16'h0002;
  localparam logic [15:0] ADDR_FIRST_LINE = 16'h0004;
  localparam logic [15:0] ADDR_LINE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_STALE = 16'h0024;
  localparam logic [31:0] FLAG_STALE = 32'h10;
  localparam logic [31:0] FLAG_POS_OVERFLOW = 32'h80;
  localparam int READINGS_STEADY = 0;
  localparam int READINGS_EDGES_1_2 = 1;
  localparam int READINGS_EDGE_3 = 2;

  typedef struct {
    realtime fall;
    realtime rise;
    realtime third_clk;
    realtime third_pos;
    int pattern;
    realtime quiet_until;
  } pulse_t;

  typedef struct {
    realtime at;
    logic [31:0] along;
    logic [31:0] yaw;
    bit takeable;
  } reading_t;

  typedef struct {
    int line;
    logic [31:0] along;
    logic [31:0] yaw;
    bit stale;
  } entry_t;

  typedef struct {
    int line;
    realtime at;
    realtime previous_at;
    int along_tag [2];
    int yaw_tag [2];
    int stale_tag [2];
  } entry_check_t;

  typedef struct {
    logic [31:0] flags;
    longint first_line;
    longint last_line;
  } flag_read_t;

  bit stream_active = 1'b0;
  realtime stream_start = 0.0;
  realtime stream_first_row_start = 0.0;
  pulse_t pulse_plan [$];
  pulse_t pulses [$];
  realtime last_pos_edge = 0.0;
  reading_t readings [$];
  entry_t log_entries [2][$];
  entry_check_t entry_checks [$];
  flag_read_t flag_reads [$];
  int clk_edges_after_fall = 0;
  int pos_edges_after_rise = 0;
  bit restart_pending = 1'b0;
  realtime row_start_at = 0.0;
  realtime previous_row_start_at = 0.0;
  int reading_count = 0;
  logic [31:0] stream_along = '0;
  logic [31:0] stream_yaw = '0;
  logic [31:0] stream_pitch = '0;
  logic [31:0] last_pitch [2];
  logic [31:0] setting_origin = '0;
  logic [31:0] setting_out_pitch = '0;
  logic [31:0] setting_offset [2];
  bit polling = 1'b0;
  bit poll_has_base = 1'b0;
  logic [31:0] poll_base = '0;
  int poll_tag = 0;
  longint poll_started = 0;
  bit flags_pending = 1'b0;
  int flags_tag = 0;
  logic [31:0] started_line = '0;
  bit flags_armed = 1'b0;
  longint armed_line = 0;
  int stale_entries = 0;
  int good_entries = 0;
  int free_entries = 0;
  int stale_raised_checks = 0;
  int stale_quiet_checks = 0;
  int stream_lines = 0;
  int stream_words = 0;
  longint stream_last_sol = -1;
  longint stream_widest_gap = 0;

  // Phases after the vectors
  localparam logic [15:0] ADDR_VALID = 16'h0020;
  localparam logic [31:0] FLAG_CLAMP = 32'h2;
  localparam logic [31:0] FLAG_PAIR = 32'h4;
  localparam logic [31:0] FLAG_FRAME = 32'h8;
  localparam logic [31:0] FLAG_BRACKET = 32'h100;
  localparam int READ_CYCLES = 2;
  localparam string FIRST_PHASE = "first entries after a core reset";

  typedef struct {
    longint sol;
    longint go_from;
    longint go_to;
    int m_tag;
    logic [127:0] words [LINE_WORDS];
  } phase_out_t;

  localparam int JUDGE_NONE = 0;
  localparam int JUDGE_STORED = 1;
  localparam int JUDGE_SCENE = 2;
  localparam int JUDGE_FIRST = 3;
  localparam int JUDGE_PAUSE = 4;
  localparam int JUDGE_EXACT = 5;

  bit phase_active = 1'b0;
  bit phase_failed = 1'b0;
  int phase_more_misses = 0;
  string phase_name = "";
  int phase_judge = JUDGE_NONE;
  int sensor_gap = 0;
  int sensor_wait [4] = '{default: 0};
  longint band_line_end [4][int unsigned];
  longint band_last_accept [4] = '{default: -1};
  bit smooth_scene = 1'b0;

  bit traffic_on = 1'b0;
  int traffic_period = PERIOD_CYCLES;
  int traffic_pc = 0;
  int traffic_lead = 40;
  bit traffic_readings = 1'b1;
  int unsigned traffic_line = 0;
  int unsigned traffic_first = 0;
  logic [31:0] traffic_along = '0;
  logic [31:0] traffic_pitch = '0;
  logic [31:0] traffic_first_yaw = '0;
  int traffic_queue_cycle [4] = '{default: 48};

  int phase_word_index = 0;
  int phase_starts = 0;
  int phase_lines = 0;
  longint phase_first_sol = -1;
  longint phase_last_sol = -1;
  longint phase_widest_gap = 0;
  longint phase_last_valid = -1;
  longint phase_first_valid = -1;
  longint phase_first_ready = -1;
  longint phase_begun = 0;
  bit phase_cut_allowed = 1'b0;
  bit phase_track_m = 1'b0;
  phase_out_t phase_current;
  phase_out_t phase_finished [$];
  longint phase_transfers [$];
  longint sol_shown = -1;
  longint out_idle_at = 0;
  longint ready_low_run [4] = '{default: 0};
  longint ready_low_longest = 0;
  int ready_low_band = 0;
  bit watch_bist_ready = 1'b0;
  bit words_forbidden = 1'b0;
  string forbidden_rule = "";
  int reset_width = 0;
  longint reset_rise = -1;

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

  // In the phases after the vectors a miss ends only its own phase, so that every phase reports. A
  // miss in the log checks after a core reset in the mbist run lets the run go on for the same reason.
  bit soft_checks = 1'b0;

  function automatic void fail(string reason);
    if (soft_checks) begin
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      failed = 1'b1;
      return;
    end
    if (phase_active) begin
      if (!phase_failed)
        $display("BENCH FAIL %s: %s (cycle %0d)", phase_name, reason, cycle);
      else if (phase_more_misses < 8)
        $display("bench: %s, also: %s (cycle %0d)", phase_name, reason, cycle);
      if (phase_failed)
        phase_more_misses++;
      phase_failed = 1'b1;
      failed = 1'b1;
      return;
    end
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // Smooth scene, two waves along and across track whose periods share no small multiple, so a line
  // placed whole lines off differs from it somewhere by far more than the interpolation error
  localparam real PI = 3.14159265358979;

  function automatic real scene(real line, real ground_column);
    return 128.0 + 60.0 * $sin(2.0 * PI * (line / 23.7 + ground_column / 301.0))
           + 50.0 * $sin(2.0 * PI * (line / 61.3 - ground_column / 777.0));
  endfunction

  // Pixel source
  function automatic logic [7:0] pixel(int unsigned band, int unsigned line, int unsigned column);
    logic [31:0] h;
    if (smooth_scene)
      return 8'($rtoi(scene(real'(line), real'(480 * band + column)) + 0.5));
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
    case_dir = LANES == 4 ? {"tests/cases/", test_name} : $sformatf("tests/cases/lanes%0d/%s", LANES, test_name);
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

  function automatic void band_line_done(int band);
    bit full;
    band_lines_done[band]++;
    band_last_line_at[band] = $realtime;
    full = 1'b1;
    for (int k = 0; k < 4; k++)
      if (band_lines_done[k] < STORE_LINES)
        full = 1'b0;
    if (store_full_at < 0.0 && full)
      store_full_at = $realtime;
  endfunction

  // Row line that a decoy sol word carries, 52 lines behind the row's newest start or 8 ahead of
  // it, so that it stays late while the newest start is not yet logged.
  function automatic logic [5:0] decoy_line();
    int unsigned newest;
    newest = traffic_pc > 40 ? traffic_line : traffic_line - 1;
    return decoys_shown % 2 == 0 ? 6'(newest - 52) : 6'(newest + 8);
  endfunction

  // Sensor drivers
  function automatic void sensor_step();
    for (int k = 0; k < 4; k++) begin
      while (skip_on && word_pointer[k] == 0 && line_queue_index[k].size() > 0 && line_queue_index[k][0] < skip_below) begin
        void'(line_queue_index[k].pop_front());
        void'(line_queue_number[k].pop_front());
        void'(line_queue_words[k].pop_front());
      end
      while (leave_bands[k] && word_pointer[k] == 0 && line_queue_index[k].size() > 0
             && line_queue_index[k][0] >= leave_low && line_queue_index[k][0] <= leave_high) begin
        void'(line_queue_index[k].pop_front());
        void'(line_queue_number[k].pop_front());
        void'(line_queue_words[k].pop_front());
      end
      if (sen_valid[k] && seen_sen_ready[k] && line_queue_index[k].size() > 0 && decoy_cycle[k] != cycle - 1) begin
        if (decoy_cycle[k] == cycle - 2) begin
          decoys_replaced++;
          if (word_pointer[k] == 0)
            decoys_replaced_sol++;
        end
        if (record_lines)
          record_word(k, line_queue_index[k][0], word_pointer[k]);
        word_pointer[k]++;
        sensor_wait[k] = sensor_gap;
        band_last_accept[k] = cycle;
        if (word_pointer[k] == line_queue_words[k][0]) begin
          band_line_done(k);
          band_line_end[k][line_queue_index[k][0]] = cycle;
          word_pointer[k] = 0;
          void'(line_queue_index[k].pop_front());
          void'(line_queue_number[k].pop_front());
          void'(line_queue_words[k].pop_front());
        end
      end
      // A decoy goes out only while ready is low. The ready seen now is a flop's, and it holds
      // until the edge that would take the word.
      if ((sensor_pause || band_pause[k]) && word_pointer[k] == 0) begin
        sen_valid[k] <= 1'b0;
        sen_sol[k] <= 1'b0;
      end
      else if (line_queue_index[k].size() > 0 && sensor_wait[k] == 0 && decoys_on && !sen_ready[k]) begin
        sen_valid[k] <= 1'b1;
        sen_sol[k] <= 1'b1;
        sen_line[k] <= decoy_line();
        sen_data[k] <= ~sensor_word(k, line_queue_index[k][0], word_pointer[k]);
        decoy_cycle[k] = cycle;
        decoys_shown++;
      end
      else if (line_queue_index[k].size() > 0 && sensor_wait[k] == 0) begin
        sen_valid[k] <= 1'b1;
        sen_sol[k] <= (word_pointer[k] == 0);
        sen_line[k] <= line_queue_number[k][0];
        sen_data[k] <= sensor_word(k, line_queue_index[k][0], word_pointer[k]);
      end
      else begin
        sen_valid[k] <= 1'b0;
        sen_sol[k] <= 1'b0;
        if (sensor_wait[k] > 0)
          sensor_wait[k]--;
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

    if (phase_active)
      phase_watch();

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

    if (phase_active) begin
      phase_word();
      return;
    end

    if (stream_active) begin
      stream_word();
      return;
    end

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
    if (seen_out_sol) begin
      sol_cycles.push_back(cycle);
      line_start_cycles.push_back(cycle);
      line_start_times.push_back($realtime);
    end
    if (epoch_received % LINE_WORDS == LINE_WORDS - 1)
      line_end_times.push_back($realtime);
    epoch_received++;
    words_checked++;
  endfunction

  // One clock cycle: drive what this edge starts, then wait and check the cycle's outputs. The work
  // runs in a process of its own, and tick() only hands it the cycle, so that the many callers of
  // tick() do not each get a copy of it in the compiled bench.
  event cycle_go;
  event cycle_done;

  initial
    forever begin
      @(cycle_go);
      if (cycle == reset_release_cycle) begin
        rst_n <= 1'b1;
        if (reg_busy)
          $display("bench: note, a register transfer is still pending when rst_n rises");
        push_reg_list("register setup after reset");
      end
      if (traffic_on)
        traffic_step();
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
      -> cycle_done;
    end

  task automatic tick();
    -> cycle_go;
    @(cycle_done);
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
    logic [31:0] fails_expected;
    longint started;

    started = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - started > BIST_TIMEOUT)
        fail("STATUS.BIST_READY never set in bist mode");
    end while (!status[4]);

    // Three runs back to back, so that each start must clear the previous run's done and fail bits.
    // Faults are planted in the memory models before the second and third runs: a stuck cell in one
    // log, which a read that writes through would miss, and in each band a coupling fault that
    // only the descending elements find. Every run must then march all memories again.
    for (int pass = 1; pass <= 3; pass++) begin
      case (pass)
        2: memory_fault_pkg::faulty = {2'b10, 16'h8421};
        3: memory_fault_pkg::faulty = {2'b01, 16'h1248};
        default: memory_fault_pkg::faulty = '0;
      endcase
      fails_expected = {14'd0, memory_fault_pkg::faulty};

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
      if (fails !== fails_expected)
        fail($sformatf("BIST_FAIL %h after BIST run %0d, expected %h", fails, pass, fails_expected));
      if (status[3] !== (fails_expected != 0))
        fail($sformatf("STATUS.BIST_FAIL is %b after BIST run %0d", status[3], pass));
      if (status[1])
        fail($sformatf("STATUS.BIST_BUSY still set with BIST_DONE in BIST run %0d", pass));
    end

    // The memories leave the BIST fault-free, because line traffic follows.
    memory_fault_pkg::faulty = '0;

    reading_after_reset(4, 1'b0);
    reading_after_reset(5, 1'b1);
    test_mbist_mode <= 1'b0;
  endtask

  // A core reset with pos_rst_n high, then one reading sampled at the given pos_clk edge after the
  // core has left reset. The position side leaves reset at the second edge and pos_run rises at the
  // fourth, so the reading of the fourth edge must be dropped and that of the fifth logged. With no
  // reading taken since the reset, the row start logs nothing and the entry stays invalid. The core
  // reset that follows the BIST clears the entry again.
  task automatic reading_after_reset(int edge_number, bit taken);
    localparam logic [5:0] RESTART_LINE = 6'd21;
    localparam logic [15:0] ADDR_STALE_A_LO = 16'h0024;
    logic [31:0] along;
    logic [31:0] saved_along;
    logic [31:0] saved_yaw;
    logic [11:0] saved_row_line;
    logic [31:0] data;

    int unsigned held_index [4][$];
    logic [5:0] held_number [4][$];
    int held_words [4][$];

    // Lines that wait for the end of bist mode are held back, so that they reach the design after
    // the BIST's own core reset, as they would without this test.
    for (int k = 0; k < 4; k++) begin
      held_index[k] = line_queue_index[k];
      held_number[k] = line_queue_number[k];
      held_words[k] = line_queue_words[k];
      line_queue_index[k].delete();
      line_queue_number[k].delete();
      line_queue_words[k].delete();
    end
    while (reg_busy || reg_queue.size() > 0)
      tick();
    test_mbist_mode <= 1'b0;

    saved_along = reading_along;
    saved_yaw = reading_yaw;
    saved_row_line = sen_row_line;
    along = 32'h1357_0000 + 32'(edge_number);

    // core reset
    rst_n <= 1'b0;
    repeat (8)
      tick();
    rst_n <= 1'b1;

    // A request made after edge N is presented at the next fall of pos_clk and sampled at edge N + 1.
    fork
      begin
        repeat (2)
          @(posedge clk);
        repeat (edge_number - 1)
          @(posedge pos_clk);
        reading_along = along;
        reading_yaw = ~along;
        readings_requested++;
      end
    join_none

    // row A start
    repeat (40)
      tick();
    sen_row_start <= 2'b01;
    sen_row_line <= {6'd0, RESTART_LINE};
    tick();
    sen_row_start <= '0;
    repeat (4)
      tick();

    // entry, valid and stale bits
    soft_checks = 1'b1;
    reg_read(ADDR_VALID, data);
    if (data[RESTART_LINE] !== taken)
      fail($sformatf("valid bit %b after a reading at pos_clk edge %0d after a core reset", data[RESTART_LINE],
                     edge_number));
    if (taken) begin
      reg_read(ADDR_LOG + 16'({RESTART_LINE, 1'b0}), data);
      if (data !== along)
        fail($sformatf("log entry %h after a reading at pos_clk edge %0d after a core reset, expected %h", data,
                       edge_number, along));
      reg_read(ADDR_STALE_A_LO, data);
      if (data[RESTART_LINE] !== 1'b0)
        fail($sformatf("stale bit set after a reading at pos_clk edge %0d after a core reset", edge_number));
    end
    soft_checks = 1'b0;

    // back to bist mode, with the waiting lines
    reading_along = saved_along;
    reading_yaw = saved_yaw;
    sen_row_line <= saved_row_line;
    test_mbist_mode <= 1'b1;
    for (int k = 0; k < 4; k++) begin
      line_queue_index[k] = held_index[k];
      line_queue_number[k] = held_number[k];
      line_queue_words[k] = held_words[k];
    end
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
            out_hold_until = cycle + 6 * PERIOD_CYCLES;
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
    if (stream_active)
      stream_reading();
    else if (pos_reset_request) begin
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

  // Position resets in mid-stream
  function automatic realtime clk_period();
    return clk_period_ns * 1ns;
  endfunction

  function automatic realtime pos_period();
    return pos_period_ns * 1ns;
  endfunction

  // A reading presented this long before a row start has entered the FIFO 16 core cycles ahead of it.
  function automatic realtime reading_lead();
    return 16.0 * clk_period() + pos_period();
  endfunction

  function automatic realtime next_pos_edge(realtime after);
    realtime edge_time;
    edge_time = last_pos_edge;
    while (edge_time <= after)
      edge_time += pos_period();
    return edge_time;
  endfunction

  // Just before a pos_clk edge, chosen so that the clk edge after the second pos_clk edge that follows
  // comes early or late. The restart is then seen at both phases of the two clocks.
  function automatic realtime rise_before_edge(realtime after, bit early);
    realtime edge_time;
    realtime offset;
    edge_time = next_pos_edge(after);
    offset = edge_time + pos_period() - stream_first_row_start;
    offset -= $floor(offset / clk_period()) * clk_period();
    if ((offset > 0.5 * clk_period()) != early)
      edge_time += pos_period();
    return edge_time - 1.3 * 1ns;
  endfunction

  function automatic realtime stream_row_start(int period);
    return stream_first_row_start + real'(period * PERIOD_CYCLES) * clk_period();
  endfunction

  function automatic void plan_pulse(realtime fall, realtime width, int pattern, realtime quiet_until);
    pulse_t pulse;
    pulse.fall = fall;
    pulse.rise = fall + width;
    pulse.third_clk = 0.0;
    pulse.third_pos = 0.0;
    pulse.pattern = pattern;
    pulse.quiet_until = quiet_until;
    pulse_plan.push_back(pulse);
  endfunction

  function automatic logic [15:0] log_address(int row, int line, int half);
    return ADDR_LOG + 16'(128 * row + 2 * (line % 64) + half);
  endfunction

  function automatic logic [15:0] stale_address(int row, int line);
    return ADDR_STALE + 16'(2 * row + (line % 64) / 32);
  endfunction

  function automatic logic [31:0] line_position(int row, logic [31:0] line);
    return setting_origin + line * setting_out_pitch + setting_offset[row];
  endfunction

  function automatic bit not_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return !difference[31];
  endfunction

  // Index of the lower entry of the interval that brackets a position, -1 below the first entry
  function automatic int bracket_index(int row, logic [31:0] position);
    int n;
    n = -1;
    foreach (log_entries[row][i])
      if (not_before(position, log_entries[row][i].along))
        n = i;
    return n;
  endfunction

  function automatic bit lines_touch_stale(longint first, longint last, output bit unknown);
    bit touched;
    int n;
    touched = 1'b0;
    unknown = 1'b0;
    for (longint m = first; m <= last; m++)
      for (int r = 0; r < 2; r++) begin
        n = bracket_index(r, line_position(r, 32'(m)));
        if (n < 0 || n + 1 >= log_entries[r].size())
          unknown = 1'b1;
        else if (log_entries[r][n].stale || log_entries[r][n + 1].stale)
          touched = 1'b1;
      end
    return touched;
  endfunction

  // Pulses run from their own process, so that their edges fall between the bench's clock edges.
  task automatic pulse_driver();
    foreach (pulse_plan[i]) begin
      pulse_t pulse;
      pulse = pulse_plan[i];
      #(pulse.fall - $realtime);
      pulse.fall = $realtime;
      pulses.push_back(pulse);
      clk_edges_after_fall = 0;
      restart_pending = 1'b1;
      pos_rst_n = 1'b0;
      #(pulse.rise - $realtime);
      pos_rst_n = 1'b1;
      pulses[pulses.size() - 1].rise = $realtime;
      pos_edges_after_rise = 0;
    end
  endtask

  always @(posedge clk)
    if (stream_active) begin
      if (pulses.size() > 0 && pulses[pulses.size() - 1].third_clk == 0.0) begin
        clk_edges_after_fall++;
        if (clk_edges_after_fall == 3)
          pulses[pulses.size() - 1].third_clk = $realtime;
      end
      if (sen_row_start != 2'b00) begin
        previous_row_start_at = row_start_at;
        row_start_at = $realtime;
      end
    end

  always @(posedge pos_clk) begin
    last_pos_edge = $realtime;
    if (stream_active) begin
      if (pos_rst_n) begin
        pos_edges_after_rise++;
        if (restart_pending && pos_edges_after_rise == 3) begin
          pulses[pulses.size() - 1].third_pos = $realtime;
          restart_pending = 1'b0;
        end
      end
      if (pos_valid) begin
        reading_t reading;
        reading.at = $realtime;
        reading.along = pos_along;
        reading.yaw = pos_yaw;
        reading.takeable = !restart_pending;
        readings.push_back(reading);
      end
    end
  end

  // The stage moves on steadily, so every reading is unique and tells when it was presented.
  function automatic void stream_reading();
    realtime edge_at;
    int edge_after_rise;
    bit present;
    logic [31:0] along_step;

    edge_at = $realtime + 0.5 * pos_period();
    reading_count++;
    present = reading_count % 11 != 7;
    if (pulses.size() > 0 && pulses[pulses.size() - 1].pattern != READINGS_STEADY
        && edge_at < pulses[pulses.size() - 1].quiet_until) begin
      if (!pos_rst_n)
        edge_after_rise = pulses[pulses.size() - 1].rise < edge_at ? 1 : 0;
      else
        edge_after_rise = pos_edges_after_rise + 1;
      if (edge_after_rise > 0)
        present = pulses[pulses.size() - 1].pattern == READINGS_EDGES_1_2 ? edge_after_rise <= 2
                                                                          : edge_after_rise == 3;
    end
    if (!present)
      return;

    along_step = 32'(longint'($floor((edge_at - stream_first_row_start) / clk_period() * real'(stream_pitch)
                                     / real'(PERIOD_CYCLES))));
    pos_valid <= 1'b1;
    pos_along <= stream_along + along_step;
    pos_yaw <= stream_yaw + 32'(reading_count % 7) - 32'd3;
  endfunction

  function automatic void stream_word();
    if (stream_words % LINE_WORDS == 0) begin
      if (!seen_out_sol)
        fail($sformatf("out_sol low on word 0 of output line %0d after the position resets", stream_lines));
      if (stream_last_sol >= 0 && cycle - stream_last_sol > stream_widest_gap)
        stream_widest_gap = cycle - stream_last_sol;
      stream_last_sol = cycle;
      stream_lines++;
    end
    else if (seen_out_sol)
      fail($sformatf("out_sol on word %0d of an output line after the position resets", stream_words % LINE_WORDS));
    stream_words++;
  endfunction

  function automatic string entry_name(int row, int line);
    return $sformatf("row %s entry %0d", row == 0 ? "A" : "B", line % 64);
  endfunction

  // Judges one row start's entries against the pulses and readings seen at the ports.
  function automatic void judge_entry(entry_check_t check);
    realtime lead;
    realtime taken_from;
    int last_pulse;
    bit certain;
    bit possible;
    realtime newest_due;
    string verdict;
    string rule;

    lead = reading_lead();
    last_pulse = -1;
    foreach (pulses[i])
      if (pulses[i].third_clk != 0.0 && pulses[i].third_clk <= check.at)
        last_pulse = i;
    taken_from = -1.0e12;
    if (last_pulse >= 0)
      taken_from = pulses[last_pulse].third_pos != 0.0 ? pulses[last_pulse].third_pos : 1.0e12;

    certain = 1'b0;
    possible = 1'b0;
    newest_due = -1.0e12;
    foreach (readings[i])
      if (readings[i].takeable && readings[i].at >= taken_from && readings[i].at < check.at) begin
        if (readings[i].at >= check.previous_at - lead)
          possible = 1'b1;
        if (readings[i].at + lead <= check.at) begin
          newest_due = readings[i].at;
          if (readings[i].at >= check.previous_at)
            certain = 1'b1;
        end
      end

    for (int r = 0; r < 2; r++) begin
      entry_t entry;
      entry_t previous;
      logic [31:0] stale_bits;
      int found;

      entry.line = check.line;
      entry.along = reg_done_data[check.along_tag[r]];
      entry.yaw = reg_done_data[check.yaw_tag[r]];
      stale_bits = reg_done_data[check.stale_tag[r]];
      entry.stale = stale_bits[check.line % 32];
      previous = log_entries[r][log_entries[r].size() - 1];

      if (entry.stale) begin
        if (certain)
          fail($sformatf("%s is stale, but a reading was taken at least %0.1f ns before its row start",
                         entry_name(r, check.line), lead));
        if (entry.along !== previous.along + last_pitch[r] || entry.yaw !== previous.yaw)
          fail($sformatf("%s is stale with along %h yaw %h, expected along %h yaw %h",
                         entry_name(r, check.line), entry.along, entry.yaw, previous.along + last_pitch[r],
                         previous.yaw));
      end
      else begin
        found = -1;
        foreach (readings[i])
          if (readings[i].along == entry.along && readings[i].yaw == entry.yaw)
            found = i;
        if (found < 0)
          fail($sformatf("%s is good with along %h yaw %h, which no single reading carried",
                         entry_name(r, check.line), entry.along, entry.yaw));
        if (!readings[found].takeable || readings[found].at < taken_from)
          fail($sformatf("%s logs as good the reading presented at %0.1f ns, before or during a position reset",
                         entry_name(r, check.line), readings[found].at));
        if (!possible)
          fail($sformatf("%s logs as good the reading presented at %0.1f ns, but no reading is due since its last row start",
                         entry_name(r, check.line), readings[found].at));
        if (readings[found].at < newest_due || readings[found].at >= check.at)
          fail($sformatf("%s logs the reading presented at %0.1f ns, but the newest one due is from %0.1f ns",
                         entry_name(r, check.line), readings[found].at, newest_due));
        if (!previous.stale)
          last_pitch[r] = entry.along - previous.along;
      end
      log_entries[r].push_back(entry);
    end

    if (certain) begin
      good_entries++;
      rule = "must be good";
    end
    else if (!possible) begin
      stale_entries++;
      rule = "must be stale";
    end
    else begin
      free_entries++;
      rule = "either";
    end
    verdict = log_entries[0][log_entries[0].size() - 1].stale ? "stale" : "good";
    $display("bench: row start at %0.1f ns logs entry %0d %s (%s)", check.at, check.line % 64, verdict, rule);
  endfunction

  function automatic void judge_flags(flag_read_t read);
    bit touched;
    bit unknown;

    touched = lines_touch_stale(read.first_line, read.last_line, unknown);
    if (touched && (read.flags & FLAG_STALE) == 0)
      fail($sformatf("FLAGS %h: STALE clear, but an output line from %0d to %0d touches a stale entry", read.flags,
                     read.first_line, read.last_line));
    if (!touched && !unknown && (read.flags & FLAG_STALE) != 0)
      fail($sformatf("FLAGS %h: STALE set, but no output line from %0d to %0d touches a stale entry", read.flags,
                     read.first_line, read.last_line));
    if (touched)
      stale_raised_checks++;
    else if (!unknown)
      stale_quiet_checks++;
  endfunction

  // FLAGS is read and STALE cleared right after each output line starts, so that every read
  // covers the lines started since the one before. The next line cannot start for a line period,
  // and these transfers go ahead of the queued log reads to stay well inside that time.
  function automatic void start_poll();
    if (polling || flags_pending)
      return;
    polling = 1'b1;
    poll_has_base = 1'b0;
    poll_started = cycle;
    poll_tag = reg_push(1'b0, ADDR_LINE_COUNT, '0, 1'b0, '0, "LINE_COUNT", 1'b1);
  endfunction

  function automatic void poll_step();
    logic [31:0] value;

    if (polling && reg_done_data.exists(poll_tag)) begin
      value = reg_done_data[poll_tag];
      if (!poll_has_base) begin
        poll_base = value;
        poll_has_base = 1'b1;
      end
      else if (value != poll_base) begin
        void'(reg_push(1'b1, ADDR_FLAGS, FLAG_STALE, 1'b0, '0, "STALE clear", 1'b1));
        flags_tag = reg_push(1'b0, ADDR_FLAGS, '0, 1'b0, '0, "FLAGS", 1'b1);
        started_line = value;
        polling = 1'b0;
        flags_pending = 1'b1;
      end
      if (polling) begin
        if (cycle - poll_started > STREAM_MAX_LINE_GAP)
          polling = 1'b0;
        else
          poll_tag = reg_push(1'b0, ADDR_LINE_COUNT, '0, 1'b0, '0, "LINE_COUNT", 1'b1);
      end
    end

    if (flags_pending && reg_done_data.exists(flags_tag)) begin
      flag_read_t read;
      flags_pending = 1'b0;
      read.flags = reg_done_data[flags_tag];
      if ((read.flags & FLAG_POS_OVERFLOW) != 0)
        fail($sformatf("FLAGS %h: POS_OVERFLOW with one reading per pos_clk cycle at most", read.flags));
      read.first_line = armed_line + 1;
      read.last_line = longint'(started_line);
      if (flags_armed)
        flag_reads.push_back(read);
      flags_armed = 1'b1;
      armed_line = longint'(started_line);
    end
  endfunction

  // Flag reads are judged once every entry logged so far has been read back, since the lines
  // they cover may bracket an entry logged just before them.
  function automatic void stream_collect();
    while (entry_checks.size() > 0 && reg_done_data.exists(entry_checks[0].stale_tag[1]))
      judge_entry(entry_checks.pop_front());
    poll_step();
    while (flag_reads.size() > 0 && entry_checks.size() == 0)
      judge_flags(flag_reads.pop_front());
  endfunction

  task automatic stream_period(int s, int line);
    for (int pc = 0; pc < PERIOD_CYCLES; pc++) begin
      case (pc)
        0: start_poll();
        40: begin
          sen_row_start <= 2'b11;
          sen_row_line <= {6'(line), 6'(line)};
        end
        41: sen_row_start <= '0;
        48: begin
          entry_check_t check;
          if (row_start_at != stream_row_start(s))
            fail($sformatf("row start at %0.1f ns, planned for %0.1f ns", row_start_at, stream_row_start(s)));
          check.line = line;
          check.at = row_start_at;
          check.previous_at = s == 0 ? -1.0e12 : previous_row_start_at;
          for (int r = 0; r < 2; r++) begin
            check.along_tag[r] = reg_push(1'b0, log_address(r, line, 0), '0, 1'b0, '0, "LOG along", 1'b0);
            check.yaw_tag[r] = reg_push(1'b0, log_address(r, line, 1), '0, 1'b0, '0, "LOG yaw", 1'b0);
            check.stale_tag[r] = reg_push(1'b0, stale_address(r, line), '0, 1'b0, '0, "STALE bits", 1'b0);
          end
          entry_checks.push_back(check);
          for (int k = 0; k < 4; k++) begin
            line_queue_index[k].push_back(lines_sent[k]);
            line_queue_number[k].push_back(lines_sent[k][5:0]);
            line_queue_words[k].push_back(SENSOR_WORDS);
            lines_sent[k]++;
          end
        end
        default: ;
      endcase
      tick();
      stream_collect();
    end
  endtask

  function automatic string phase_text(realtime at);
    realtime clk_phase;
    realtime pos_phase;
    clk_phase = at - stream_first_row_start;
    clk_phase -= $floor(clk_phase / clk_period()) * clk_period();
    pos_phase = at - last_pos_edge;
    pos_phase -= $floor(pos_phase / pos_period()) * pos_period();
    return $sformatf("%0.1f ns after clk, %0.1f ns after pos_clk", clk_phase, pos_phase);
  endfunction

  // Lines flow on, with a reading on most pos_clk cycles, while pos_rst_n alone is pulsed.
  task automatic position_reset_stream();
    int line;
    realtime at;
    logic [31:0] data;

    line = int'(lines_sent[0]);
    for (int k = 1; k < 4; k++)
      if (lines_sent[k] != lines_sent[0])
        fail("the bands end the vectors on different lines");
    reg_read(ADDR_ORIGIN, setting_origin);
    reg_read(ADDR_OUT_PITCH, setting_out_pitch);
    reg_read(ADDR_OFFSET_A, setting_offset[0]);
    reg_read(ADDR_OFFSET_B, setting_offset[1]);

    // the last entries of the vectors
    for (int back = STREAM_HISTORY; back >= 1; back--)
      for (int r = 0; r < 2; r++) begin
        entry_t entry;
        entry.line = line - back;
        reg_read(log_address(r, line - back, 0), entry.along);
        reg_read(log_address(r, line - back, 1), entry.yaw);
        reg_read(stale_address(r, line - back), data);
        entry.stale = data[(line - back) % 32];
        if (entry.stale && back <= 2)
          fail($sformatf("%s is stale, so the stream has no good pitch to start from", entry_name(r, line - back)));
        log_entries[r].push_back(entry);
      end
    stream_pitch = log_entries[0][STREAM_HISTORY - 1].along - log_entries[0][STREAM_HISTORY - 2].along;
    for (int r = 0; r < 2; r++)
      last_pitch[r] = log_entries[r][STREAM_HISTORY - 1].along - log_entries[r][STREAM_HISTORY - 2].along;
    stream_along = log_entries[0][STREAM_HISTORY - 1].along + stream_pitch;
    stream_yaw = log_entries[0][STREAM_HISTORY - 1].yaw;

    stream_start = $realtime;
    stream_first_row_start = stream_start + 40.5 * clk_period();

    // shortest pulse, row start on the third clk edge after the fall
    at = stream_row_start(2);
    plan_pulse(at - 2.0 * clk_period() - 0.3 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);

    // row start on the second clk edge after the fall
    at = stream_row_start(5);
    plan_pulse(at - 2.0 * clk_period() + 0.3 * 1ns, 56.2 * 1ns, READINGS_STEADY, 0.0);

    // fall just after a pos_clk edge
    at = stream_row_start(8);
    plan_pulse(next_pos_edge(at - 3.0 * clk_period() - pos_period()) + 0.2 * 1ns, 75.0 * 1ns, READINGS_STEADY, 0.0);

    // two row starts inside one pulse
    at = stream_row_start(11);
    plan_pulse(at - 60.0 * clk_period() - 4.6 * 1ns, 250.0 * clk_period() + 11.9 * 1ns, READINGS_STEADY, 0.0);

    // readings on the first two pos_clk edges after the rise only
    at = stream_row_start(16);
    plan_pulse(rise_before_edge(at - 20.0 * clk_period(), 1'b1) - 200.0 * 1ns, 200.0 * 1ns, READINGS_EDGES_1_2,
               at + clk_period());

    // one reading, on the third pos_clk edge after the rise
    at = stream_row_start(19);
    plan_pulse(rise_before_edge(at - 40.0 * clk_period(), 1'b1) - 203.3 * 1ns, 203.3 * 1ns, READINGS_EDGE_3,
               at + clk_period());

    // two pulses before one row start
    at = stream_row_start(22);
    plan_pulse(at - 100.0 * clk_period() - 1.1 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);
    plan_pulse(next_pos_edge(at - 52.0 * clk_period()) - 0.2 * 1ns, 62.5 * 1ns, READINGS_STEADY, 0.0);

    // fall just before a pos_clk edge
    at = stream_row_start(25);
    plan_pulse(next_pos_edge(at - 4.0 * clk_period()) - 0.2 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);

    // restart close to the row start
    at = stream_row_start(28);
    plan_pulse(at - 15.0 * clk_period() - 5.5 * 1ns, 100.7 * 1ns, READINGS_STEADY, 0.0);

    // fall mid-cycle
    at = stream_row_start(31);
    plan_pulse(at - 3.0 * clk_period() - 5.0 * 1ns, 50.0 * 1ns, READINGS_STEADY, 0.0);

    // fall just after the row start
    at = stream_row_start(34);
    plan_pulse(at + 2.5 * 1ns, 80.0 * 1ns, READINGS_STEADY, 0.0);

    // the two restart cases again, at the other phase of the clocks
    at = stream_row_start(37);
    plan_pulse(rise_before_edge(at - 20.0 * clk_period(), 1'b0) - 137.2 * 1ns, 137.2 * 1ns, READINGS_EDGES_1_2,
               at + clk_period());
    at = stream_row_start(40);
    plan_pulse(rise_before_edge(at - 40.0 * clk_period(), 1'b0) - 50.0 * 1ns, 50.0 * 1ns, READINGS_EDGE_3,
               at + clk_period());

    foreach (pulse_plan[i])
      $display("bench: position reset %0d falls %s, rises %s, low for %0.1f ns", i, phase_text(pulse_plan[i].fall),
               phase_text(pulse_plan[i].rise), pulse_plan[i].rise - pulse_plan[i].fall);

    stream_active = 1'b1;
    fork
      pulse_driver();
    join_none
    for (int s = 0; s < STREAM_PERIODS; s++)
      stream_period(s, line + s);
    while (reg_busy || reg_queue.size() > 0 || entry_checks.size() > 0 || flag_reads.size() > 0 || polling
           || flags_pending || out_idle_cycles < DRAIN_CYCLES) begin
      tick();
      stream_collect();
    end

    if (pulses.size() != pulse_plan.size())
      fail($sformatf("%0d of %0d position resets applied", pulses.size(), pulse_plan.size()));
    if (stream_words % LINE_WORDS != 0)
      fail($sformatf("the last output line after the position resets ends after %0d words",
                     stream_words % LINE_WORDS));
    if (stream_lines < STREAM_PERIODS - 2)
      fail($sformatf("%0d output lines for %0d input lines around the position resets", stream_lines,
                     STREAM_PERIODS));
    if (stream_widest_gap > STREAM_MAX_LINE_GAP)
      fail($sformatf("output line starts up to %0d cycles apart around the position resets", stream_widest_gap));
    if (stale_entries == 0 || good_entries == 0 || stale_raised_checks == 0 || stale_quiet_checks == 0)
      fail($sformatf("position resets: %0d entries must be stale, %0d good, STALE seen raised %0d and clear %0d times",
                     stale_entries, good_entries, stale_raised_checks, stale_quiet_checks));
    $display("bench: %0d position resets, %0d entries that must be stale, %0d good, %0d either way", pulses.size(),
             stale_entries, good_entries, free_entries);
    $display("bench: STALE raised in %0d reads and clear in %0d, %0d output lines, line starts at most %0d cycles apart",
             stale_raised_checks, stale_quiet_checks, stream_lines, stream_widest_gap);
  endtask

  // Traffic of the phases: a reading traffic_lead cycles before each row start, both rows at cycle 40
  // of the line period and one line queued on every band at its traffic_queue_cycle (48 unless a
  // phase sets it), numbered like the rows.
  function automatic int traffic_reading_cycle();
    return ((40 - traffic_lead) % traffic_period + traffic_period) % traffic_period;
  endfunction

  function automatic logic [31:0] traffic_position(int unsigned line);
    return traffic_along + 32'(line - traffic_first) * traffic_pitch;
  endfunction

  function automatic void traffic_step();
    if (traffic_readings && traffic_pc == traffic_reading_cycle()) begin
      int unsigned line;
      line = traffic_line + (traffic_lead > 40 ? 1 : 0);
      reading_along = traffic_position(line);
      reading_yaw = line == traffic_first ? traffic_first_yaw : '0;
      readings_requested++;
    end
    if (traffic_pc == 40) begin
      sen_row_start <= 2'b11;
      sen_row_line <= {2{6'(traffic_line)}};
    end
    if (traffic_pc == 41)
      sen_row_start <= '0;
    for (int k = 0; k < 4; k++)
      if (traffic_pc == traffic_queue_cycle[k]) begin
        line_queue_index[k].push_back(lines_sent[k]);
        line_queue_number[k].push_back(lines_sent[k][5:0]);
        line_queue_words[k].push_back(SENSOR_WORDS);
        lines_sent[k]++;
      end
    traffic_pc++;
    if (traffic_pc == traffic_period) begin
      traffic_pc = 0;
      traffic_line++;
    end
  endfunction

  task automatic wait_traffic_cycle(int unsigned line, int pc);
    while (traffic_line != line || traffic_pc != pc)
      tick();
  endtask

  // Port checks of the phases, on the values of the cycle that just ended
  function automatic void phase_watch();
    if (seen_out_valid)
      phase_last_valid = cycle;
    if (seen_out_valid && phase_first_valid < 0)
      phase_first_valid = cycle;
    if (seen_sen_ready != 4'b0 && phase_first_ready < 0)
      phase_first_ready = cycle;
    if (seen_out_valid && seen_out_sol && sol_shown < 0)
      sol_shown = cycle;
    if (!seen_out_valid)
      out_idle_at = cycle;
    for (int k = 0; k < 4; k++) begin
      if (sen_valid[k] && !seen_sen_ready[k])
        ready_low_run[k]++;
      else
        ready_low_run[k] = 0;
      if (ready_low_run[k] > ready_low_longest) begin
        ready_low_longest = ready_low_run[k];
        ready_low_band = k;
      end
    end
    if (watch_bist_ready && seen_sen_ready != 4'b0)
      fail($sformatf("Sensor words in bist mode: senK_ready %b %0d cycles after a core reset of %0d cycles with test_mbist_mode high",
                     seen_sen_ready, cycle - reset_rise, reset_width));
    if (words_forbidden && seen_out_valid)
      fail($sformatf("%s: out_valid", forbidden_rule));
  endfunction

  function automatic void phase_word();
    if (seen_out_sol) begin
      if (phase_word_index != 0 && phase_word_index != LINE_WORDS && !phase_cut_allowed)
        fail($sformatf("out_sol on word %0d of an output line", phase_word_index));
      if (phase_last_sol >= 0 && cycle - phase_last_sol > phase_widest_gap)
        phase_widest_gap = cycle - phase_last_sol;
      if (phase_first_sol < 0)
        phase_first_sol = cycle;
      phase_last_sol = cycle;
      phase_starts++;
      phase_word_index = 0;
      phase_current.sol = cycle;
      // Word 0 started with at most 16 words ahead of it in the FIFO and after the FIFO last stood
      // empty less some pipeline cycles, and at least 6 cycles before it was shown.
      phase_current.go_to = sol_shown - 6;
      phase_current.go_from = phase_transfers.size() >= 24 ? phase_transfers[phase_transfers.size() - 24] : phase_begun;
      if (out_idle_at - 20 > phase_current.go_from)
        phase_current.go_from = out_idle_at - 20;
      phase_current.m_tag = phase_track_m ? reg_push(1'b0, ADDR_LINE_COUNT, '0, 1'b0, '0, "LINE_COUNT", 1'b1) : 0;
    end
    else if (phase_word_index == 0 || phase_word_index == LINE_WORDS) begin
      fail("out_sol low on word 0 of an output line");
      return;
    end
    sol_shown = -1;
    phase_transfers.push_back(cycle);
    if (phase_transfers.size() > 32)
      void'(phase_transfers.pop_front());
    phase_current.words[phase_word_index] = seen_out_data;
    phase_word_index++;
    if (phase_word_index == LINE_WORDS) begin
      phase_lines++;
      if (phase_track_m)
        phase_finished.push_back(phase_current);
    end
  endfunction

  // Output lines are judged once the LINE_COUNT read made at their out_sol is back.
  always @(negedge clk)
    if (phase_active)
      phase_collect();

  function automatic void phase_collect();
    while (phase_finished.size() > 0 && reg_done_data.exists(phase_finished[0].m_tag)) begin
      phase_out_t line;
      line = phase_finished.pop_front();
      case (phase_judge)
        JUDGE_STORED: judge_stored_line(line, reg_done_data[line.m_tag]);
        JUDGE_SCENE: judge_stall_line(line, reg_done_data[line.m_tag]);
        JUDGE_FIRST: judge_first_line(line, reg_done_data[line.m_tag]);
        JUDGE_PAUSE: judge_pause_line(line, reg_done_data[line.m_tag]);
        JUDGE_EXACT: judge_exact_line(line, reg_done_data[line.m_tag]);
        default: ;
      endcase
    end
  endfunction

  // A phase begins with a core reset and empty sensor queues. Every band counts on from the same
  // multiple of 64 as the rows, so the phase's first line is number 0.
  task automatic phase_begin(string name);
    int unsigned line;

    // A phase that failed may leave bist mode on, and a reset in bist mode is a case of its own.
    traffic_on = 1'b0;
    test_mbist_mode <= 1'b0;
    while (reg_busy || reg_queue.size() > 0)
      tick();
    repeat (BIST_REST_CYCLES)
      tick();
    phase_active = 1'b1;
    phase_failed = 1'b0;
    phase_more_misses = 0;
    phase_name = name;
    phase_judge = JUDGE_NONE;
    decoys_on = 1'b0;
    skip_on = 1'b0;
    sensor_pause = 1'b0;
    band_pause = '0;
    $display("bench: phase %s", name);
    out_hold_until = -1;
    out_toggle = 1'b0;
    sensor_gap = 0;
    smooth_scene = 1'b0;
    line = 0;
    for (int k = 0; k < 4; k++) begin
      line_queue_index[k].delete();
      line_queue_number[k].delete();
      line_queue_words[k].delete();
      word_pointer[k] = 0;
      sensor_wait[k] = 0;
      if (lines_sent[k] > line)
        line = lines_sent[k];
    end
    line = (line + 63) / 64 * 64;
    for (int k = 0; k < 4; k++)
      lines_sent[k] = line;

    rst_n <= 1'b0;
    repeat (8)
      tick();
    rst_n <= 1'b1;
    repeat (4)
      tick();
    ctrl_shadow = '0;
    phase_word_index = LINE_WORDS;
    phase_starts = 0;
    phase_lines = 0;
    phase_first_sol = -1;
    phase_last_sol = -1;
    phase_widest_gap = 0;
    phase_cut_allowed = 1'b0;
    phase_track_m = 1'b0;
    phase_finished.delete();
    phase_transfers.delete();
    phase_begun = cycle;
    sol_shown = -1;
    out_idle_at = 0;
    ready_low_run = '{default: 0};
    ready_low_longest = 0;
    record_lines = 1'b0;
    leave_bands = '0;
    watch_bist_ready = 1'b0;
    words_forbidden = 1'b0;

    traffic_period = PERIOD_CYCLES;
    traffic_pc = 0;
    traffic_lead = 40;
    traffic_readings = 1'b1;
    traffic_line = line;
    traffic_first = line;
    traffic_along = 32'h2200_0000;
    traffic_pitch = 32'd4096;
    traffic_first_yaw = '0;
    traffic_queue_cycle = '{default: 48};
  endtask

  // The last phase leaves the block reset, idle and out of bist mode.
  task automatic phase_end();
    traffic_on = 1'b0;
    while (reg_busy || reg_queue.size() > 0)
      tick();
    for (int k = 0; k < 4; k++) begin
      line_queue_index[k].delete();
      line_queue_number[k].delete();
      line_queue_words[k].delete();
      word_pointer[k] = 0;
    end
    test_mbist_mode <= 1'b0;
    out_hold_until = -1;
    sensor_gap = 0;
    decoys_on = 1'b0;
    skip_on = 1'b0;
    sensor_pause = 1'b0;
    band_pause = '0;
    leave_bands = '0;
    record_lines = 1'b0;
    rst_n <= 1'b0;
    repeat (8)
      tick();
    rst_n <= 1'b1;
    repeat (8)
      tick();
    phase_active = 1'b0;
  endtask

  task automatic phase_settings(logic [31:0] origin, logic [31:0] out_pitch);
    reg_write_now(ADDR_ORIGIN, origin);
    reg_write_now(ADDR_OUT_PITCH, out_pitch);
    reg_write_now(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_until_lines(int lines, int periods, string what);
    longint started;
    started = cycle;
    while (phase_starts < lines && !phase_failed) begin
      if (cycle - started > longint'(periods) * traffic_period) begin
        fail($sformatf("%s: %0d output lines in %0d line periods, expected %0d", what, phase_starts, periods, lines));
        return;
      end
      tick();
    end
  endtask

  function automatic logic [15:0] valid_address(int row, int unsigned line);
    return ADDR_VALID + 16'(2 * row + (line % 64) / 32);
  endfunction

  // Bist mode is entered while started words wait at the east port, and BIST_START is written while
  // BIST_READY is 0.
  task automatic bist_ready_phase();
    localparam int HOLD_AFTER_MODE = 400;
    logic [31:0] status;
    longint mode_rise;
    longint started;

    phase_begin("bist with words at the east port");
    phase_cut_allowed = 1'b1;
    traffic_on = 1'b1;
    phase_settings(traffic_position(traffic_first + 2) + traffic_pitch / 2, traffic_pitch);
    wait_until_lines(3, 16, "output before bist mode");
    if (phase_failed)
      return;

    // out_ready falls in mid-line, so that the FIFO fills and words wait at the port
    while (phase_word_index != 40)
      tick();
    out_hold_until = cycle + 1000000;
    repeat (50)
      tick();
    if (!seen_out_valid) begin
      fail("no word waits at the east port after 50 cycles of out_ready low");
      return;
    end
    traffic_on = 1'b0;
    test_mbist_mode <= 1'b1;
    mode_rise = cycle;
    repeat (25)
      tick();

    reg_read(ADDR_STATUS, status);
    if (status[4]) begin
      fail($sformatf("Output in bist mode: STATUS %h shows BIST_READY while started words wait at the east port",
                     status));
      return;
    end
    reg_write_now(ADDR_CTRL, ctrl_shadow | 32'h2);
    reg_read(ADDR_STATUS, status);
    if (status[1] || status[2]) begin
      fail($sformatf("CTRL.BIST_START and traffic: a start written while BIST_READY was 0 was taken (STATUS %h)", status));
      return;
    end
    if (!seen_out_valid) begin
      fail("the words at the east port were gone before the BIST_START write was judged");
      return;
    end

    // the waiting words leave, and only then may BIST_READY rise
    while (cycle - mode_rise < HOLD_AFTER_MODE)
      tick();
    out_hold_until = cycle;
    started = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - started > BIST_TIMEOUT) begin
        fail("STATUS.BIST_READY never set after the words at the east port left");
        return;
      end
    end while (!status[4]);
    if (phase_last_valid >= cycle - READ_CYCLES) begin
      fail($sformatf("Output in bist mode: BIST_READY read as 1 while a word was at the east port %0d cycles before",
                     cycle - phase_last_valid));
      return;
    end
    $display("bench: BIST_READY read as 1 %0d cycles after the last word left", cycle - phase_last_valid);
    words_forbidden = 1'b1;
    forbidden_rule = "Output in bist mode: a word at the east port after BIST_READY was read as 1";
    repeat (200)
      tick();
  endtask

  // A BIST run during which the sensors present lines, the rows start lines and test_mbist_mode
  // falls. The datapath must rest until BIST has ended.
  task automatic bist_mode_fall_phase();
    localparam int TRAFFIC_DELAY = 1000;
    localparam int MODE_FALL_DELAY = 300;
    localparam int TRAFFIC_PERIODS = 6;
    logic [31:0] status;
    logic [31:0] valid_before [4];
    logic [31:0] valid_after [4];
    longint started;
    longint busy_seen;
    longint mode_fall;
    int unsigned last_line;

    phase_begin("test_mbist_mode falling during BIST");
    traffic_on = 1'b1;
    phase_settings(traffic_position(traffic_first + 2) + traffic_pitch / 2, traffic_pitch);
    wait_until_lines(3, 16, "output before bist mode");
    if (phase_failed)
      return;
    traffic_on = 1'b0;
    test_mbist_mode <= 1'b1;
    started = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - started > BIST_TIMEOUT) begin
        fail("STATUS.BIST_READY never set in bist mode");
        return;
      end
    end while (!status[4]);

    for (int i = 0; i < 4; i++)
      reg_read(ADDR_VALID + 16'(i), valid_before[i]);
    reg_write_now(ADDR_CTRL, ctrl_shadow | 32'h2);
    started = cycle;
    reg_read(ADDR_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS %h after BIST_START with BIST_READY set, expected BIST_BUSY", status));
      return;
    end
    phase_first_ready = -1;
    phase_first_valid = -1;
    repeat (TRAFFIC_DELAY)
      tick();
    traffic_pc = 0;
    traffic_on = 1'b1;
    repeat (MODE_FALL_DELAY)
      tick();
    test_mbist_mode <= 1'b0;
    mode_fall = cycle;
    last_line = traffic_line + TRAFFIC_PERIODS;
    while (traffic_line < last_line)
      tick();
    traffic_on = 1'b0;
    if (cycle - started > BIST_MIN_CYCLES - 1000) begin
      fail("the row starts did not end well inside the BIST run");
      return;
    end

    // Every STATUS read that shows BIST_BUSY extends the time in which the datapath must rest.
    busy_seen = started;
    do begin
      repeat (64)
        tick();
      if (phase_failed)
        return;
      reg_read(ADDR_STATUS, status);
      if (status[1])
        busy_seen = cycle - READ_CYCLES;
      if (cycle - started > BIST_TIMEOUT) begin
        fail("STATUS.BIST_DONE never set after test_mbist_mode fell during BIST");
        return;
      end
    end while (!status[2]);
    if (phase_first_ready >= 0 && phase_first_ready <= busy_seen) begin
      fail($sformatf("test_mbist_mode falling while BIST_BUSY: senK_ready high %0d cycles after the pin fell, while BIST still ran",
                     phase_first_ready - mode_fall));
      return;
    end
    if (phase_first_valid >= 0 && phase_first_valid <= busy_seen) begin
      fail($sformatf("test_mbist_mode falling while BIST_BUSY: out_valid %0d cycles after the pin fell, while BIST still ran",
                     phase_first_valid - mode_fall));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_VALID + 16'(i), valid_after[i]);
      if (valid_after[i] !== valid_before[i]) begin
        fail($sformatf("Row starts in bist mode: VALID %0d reads %h after BIST, %h before, so a row start was logged while BIST ran",
                       i, valid_after[i], valid_before[i]));
        return;
      end
    end
    reg_read(ADDR_BIST_FAIL, status);
    if (status != 0)
      fail($sformatf("BIST_FAIL %h after a BIST run with fault-free memories", status));
    $display("bench: BIST done %0d cycles after its start, with the pin low from cycle %0d of it", cycle - started,
             TRAFFIC_DELAY + MODE_FALL_DELAY);
  endtask

  // Core resets of 1 to 6 cycles with test_mbist_mode high and a word waiting on every band, with
  // BIST idle and with BIST running.
  task automatic bist_reset_phase();
    logic [31:0] status;
    longint started;

    phase_begin("core reset in bist mode");
    test_mbist_mode <= 1'b1;
    repeat (BIST_REST_CYCLES + 4)
      tick();
    for (int k = 0; k < 4; k++) begin
      line_queue_index[k].push_back(lines_sent[k]);
      line_queue_number[k].push_back(lines_sent[k][5:0]);
      line_queue_words[k].push_back(SENSOR_WORDS);
      lines_sent[k]++;
    end
    watch_bist_ready = 1'b1;

    for (int width = 1; width <= 6 && !phase_failed; width++)
      for (int running = 0; running <= 1 && !phase_failed; running++) begin
        if (running) begin
          started = cycle;
          do begin
            reg_read(ADDR_STATUS, status);
            if (cycle - started > BIST_TIMEOUT) begin
              fail("STATUS.BIST_READY never set in bist mode after a core reset");
              return;
            end
          end while (!status[4]);
          reg_write_now(ADDR_CTRL, 32'h2);
          reg_read(ADDR_STATUS, status);
          if (!status[1]) begin
            fail($sformatf("STATUS %h after BIST_START, expected BIST_BUSY", status));
            return;
          end
          repeat (100)
            tick();
        end
        reset_width = width;
        rst_n <= 1'b0;
        repeat (width)
          tick();
        rst_n <= 1'b1;
        reset_rise = cycle;
        repeat (40)
          tick();
        reg_read(ADDR_STATUS, status);
        if (status[1] || status[2])
          fail($sformatf("A core reset during BIST: STATUS %h after the reset", status));
      end
    if (phase_failed)
      return;
    watch_bist_ready = 1'b0;
    for (int k = 0; k < 4; k++)
      if (word_pointer[k] != 0 || line_queue_index[k].size() != 1)
        fail($sformatf("band %0d took a sensor word in bist mode", k));
    $display("bench: no senK_ready around 12 core resets of 1 to 6 cycles in bist mode");
  endtask

  task automatic bist_phases();
    bist_ready_phase();
    bist_mode_fall_phase();
    bist_reset_phase();
    phase_end();
  endtask

  // Rows start a line every line period with one reading 60 cycles before each start, and the core
  // reset falls 40 cycles before row A's start of the fifth line. That start comes before the first
  // reading since the reset, and output must still begin within a few lines.
  task automatic reset_resume_phase(logic [31:0] pitch);
    localparam int RESUME_PERIODS = 10;
    localparam int RUN_PERIODS = 30;
    int unsigned reset_line;
    logic [31:0] data;
    logic [31:0] flags;

    phase_begin($sformatf("core reset before the first reading, pitch %0d", pitch));
    traffic_lead = 60;
    traffic_along = 32'h9000_0000;
    traffic_pitch = pitch;
    traffic_on = 1'b1;
    reset_line = traffic_first + 4;
    wait_traffic_cycle(reset_line, 0);
    rst_n <= 1'b0;
    repeat (3)
      tick();
    rst_n <= 1'b1;
    reset_rise = cycle;
    repeat (5)
      tick();
    reg_write_now(ADDR_ORIGIN, traffic_position(reset_line + 2) + pitch / 2);
    reg_write_now(ADDR_OUT_PITCH, pitch);
    reg_write_now(ADDR_CTRL, 32'h1);

    wait_until_lines(1, RESUME_PERIODS, "Resets: output after a core reset");
    if (phase_failed)
      return;
    $display("bench: first output line %0d cycles after the core reset", phase_first_sol - reset_rise);
    wait_until_lines(RUN_PERIODS - RESUME_PERIODS - 2, RUN_PERIODS, "Resets: output after a core reset");
    if (phase_failed)
      return;
    if (phase_widest_gap > 2 * traffic_period) begin
      fail($sformatf("output line starts up to %0d cycles apart after the core reset", phase_widest_gap));
      return;
    end

    // The row start before the first reading logs nothing, so its lines find no entry.
    for (int r = 0; r < 2; r++) begin
      reg_read(valid_address(r, reset_line), data);
      if (data[reset_line % 32])
        fail($sformatf("First entries after a core reset: row %s entry %0d is valid, but its row start came before the first reading",
                       r == 0 ? "A" : "B", reset_line % 64));
      for (int unsigned line = reset_line + 1; line <= reset_line + 4; line++) begin
        reg_read(valid_address(r, line), data);
        if (!data[line % 32])
          fail($sformatf("row %s entry %0d is not valid after the first reading", r == 0 ? "A" : "B", line % 64));
      end
    end
    reg_read(ADDR_FLAGS, flags);
    if ((flags & FLAG_PAIR) == 0)
      fail($sformatf("FLAGS %h without PAIR, although the lines of the row start before the first reading have no entry",
                     flags));
  endtask

  task automatic reset_phases();
    reset_resume_phase(32'd3000);
    reset_resume_phase(32'd20000);
    first_entry_phase();
    phase_end();
  endtask

  // Output line reference of the phases with random pixels
  int unsigned stored_first = 0;
  int stored_shift_from = 0;
  int stored_shift = 0;
  int unsigned stored_restart [4];
  int stored_judged = 0;
  string stored_rule = "";

  function automatic int signed_distance(int from, int to);
    int d;
    d = (to - from) % 64;
    if (d < 0)
      d += 64;
    return d >= 32 ? d - 64 : d;
  endfunction

  function automatic int cubic_weight(int phase, int tap);
    case (tap)
      0: return -phase * phase * phase + 32 * phase * phase - 256 * phase;
      1: return 3 * phase * phase * phase - 80 * phase * phase + 8192;
      2: return -3 * phase * phase * phase + 64 * phase * phase + 256 * phase;
      default: return phase * phase * phase - 16 * phase * phase;
    endcase
  endfunction

  // One band pixel from the stored lines, with S = 0: every tap is clamped to the band's window of
  // newest_line and line_count as they stood at line_go.
  function automatic int band_pixel(int band, logic [17:0] d, int unsigned newest, int count, int column);
    logic [25:0] x;
    logic [9:0] r;
    int i;
    int phase;
    int lowest;
    longint sum;
    x = {d, 8'd0};
    r = 10'((x + 26'd32768) >> 16);
    i = int'(r[9:4]);
    phase = int'(r[3:0]);
    lowest = count - 1 < 30 ? count - 1 : 30;
    sum = 4096;
    for (int tap = 0; tap < 4; tap++) begin
      int distance;
      distance = signed_distance(int'(newest % 64), i - 1 + tap);
      if (distance > 0)
        distance = 0;
      if (distance < -lowest)
        distance = -lowest;
      sum += longint'(cubic_weight(phase, tap)) * pixel(band, newest + distance, column);
    end
    sum = sum >>> 13;
    return sum < 0 ? 0 : sum > 255 ? 255 : int'(sum);
  endfunction

  function automatic int seam_value(int a, int b, int j);
    return a + (((b - a) * (2 * j + 1) + 32) >>> 6);
  endfunction

  // Band lines that may have been complete at line_go, which lies between go_from and go_to
  function automatic void newest_candidates(int band, longint go_from, longint go_to, output int unsigned low,
                                            output int unsigned high);
    int unsigned line;
    low = stored_first;
    high = stored_first;
    if (band_line_end[band].first(line))
      do
        if (line >= stored_first) begin
          if (band_line_end[band][line] + 40 < go_from && line > low)
            low = line;
          if (band_line_end[band][line] + 3 <= go_to && line > high)
            high = line;
        end
      while (band_line_end[band].next(line));
  endfunction

  // Consecutive lines ending at newest, counted from the phase's first line or from the line at
  // which the band's count restarted
  function automatic int run_count(int band, int unsigned newest);
    if (newest >= stored_restart[band])
      return newest - stored_restart[band] + 1;
    return newest - stored_first + 1;
  endfunction

  function automatic void judge_stored_line(phase_out_t line, logic [31:0] m);
    logic [17:0] d [4];
    int unsigned low;
    int unsigned high;
    int unsigned chosen [4];
    int expected [4][512];
    longint go_from;
    longint go_to;

    go_from = line.sol - 40 - 20 * WORD_CYCLES;
    go_to = line.sol - 6;
    for (int k = 0; k < 4; k++) begin
      int best_misses;
      int best_column;
      int best_got;
      int best_expected;
      int unsigned best_newest;
      bit matched;

      d[k] = 18'((stored_first + 4 + m) * 4096 + 2048 + (int'(m) >= stored_shift_from ? stored_shift : 0));
      newest_candidates(k, go_from, go_to, low, high);
      matched = 1'b0;
      best_misses = 513;
      for (int unsigned newest = low; newest <= high && !matched; newest++) begin
        int misses;
        int first_miss;
        int got_first;
        misses = 0;
        first_miss = -1;
        for (int c = 0; c < 512; c++)
          expected[k][c] = band_pixel(k, d[k], newest, run_count(k, newest), c);
        for (int t = 0; t < LINE_WORDS; t++) begin
          int seam;
          int w;
          seam = t >= 104 ? (127 - t) / 8 : -1;
          if (seam >= 0 && (seam == k || seam + 1 == k))
            continue;
          w = (8 * k + t) % 128;
          for (int p = 0; p < 4; p++)
            if (int'(line.words[t][32 * k + 8 * p +: 8]) != expected[k][4 * w + p]) begin
              if (first_miss < 0) begin
                first_miss = 4 * w + p;
                got_first = int'(line.words[t][32 * k + 8 * p +: 8]);
              end
              misses++;
            end
        end
        if (misses == 0) begin
          matched = 1'b1;
          chosen[k] = newest;
        end
        else if (misses < best_misses) begin
          best_misses = misses;
          best_column = first_miss;
          best_got = got_first;
          best_expected = expected[k][first_miss];
          best_newest = newest;
        end
      end
      if (!matched) begin
        fail($sformatf("%s: output line m=%0d band %0d column %0d is %0d, the stored lines give %0d (newest line %0d, %0d of the band's pixels differ)",
                       stored_rule, m, k, best_column, best_got, best_expected, best_newest % 64, best_misses));
        return;
      end
      for (int c = 0; c < 512; c++)
        expected[k][c] = band_pixel(k, d[k], chosen[k], run_count(k, chosen[k]), c);
    end

    // seams from the bands' own values
    for (int t = 104; t < LINE_WORDS; t++) begin
      int seam;
      seam = (127 - t) / 8;
      for (int p = 0; p < 4; p++) begin
        int j;
        int v;
        j = 4 * (t - 120 + 8 * seam) + p;
        v = seam_value(expected[seam][480 + j], expected[seam + 1][j], j);
        for (int k = seam; k <= seam + 1; k++)
          if (int'(line.words[t][32 * k + 8 * p +: 8]) != v) begin
            fail($sformatf("%s: output line m=%0d seam %0d column %0d is %0d in slot %0d, expected %0d",
                           stored_rule, m, seam, j, int'(line.words[t][32 * k + 8 * p +: 8]), k, v));
            return;
          end
      end
    end
    stored_judged++;
  endfunction

  // Traffic of the write hold phases, judged against the stored lines
  task automatic hold_traffic(string name, string rule, logic [31:0] along);
    phase_begin(name);
    phase_judge = JUDGE_STORED;
    stored_rule = rule;
    sensor_gap = 2 * WORD_CYCLES;
    traffic_period = SENSOR_WORDS * (sensor_gap + 1);
    traffic_along = along;
    traffic_pitch = 32'd4096;
    stored_first = traffic_first;
    stored_shift_from = 1 << 30;
    stored_restart = '{default: 1 << 30};
    stored_judged = 0;
    traffic_on = 1'b1;
    phase_track_m = 1'b1;
    phase_settings(traffic_position(stored_first + 4) + 32'd2048, traffic_pitch);
  endtask

  // The output stalls in the 20th word of line m, whose lowest tap is keep.
  task automatic stall_in_line(output int stalled_m, output int unsigned keep);
    logic [31:0] data;
    wait_until_lines(3, 16, "output before the stall");
    while (phase_word_index < 20 && !phase_failed)
      tick();
    if (phase_failed)
      return;
    out_hold_until = cycle + 1000000;
    reg_read(ADDR_LINE_COUNT, data);
    stalled_m = int'(data);
    keep = stored_first + 3 + stalled_m;
  endtask

  // Waits until every band has stored keep + 30 and has taken no word for a line period.
  task automatic wait_for_hold(int unsigned keep, longint started);
    bit holding;
    do begin
      holding = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (band_line_end[k].exists(keep + 31)) begin
          fail($sformatf("Write hold: band %0d wrote line %0d (keep_line + 31) while the output stalled in the line that reads keep_line",
                         k, (keep + 31) % 64));
          return;
        end
        if (!band_line_end[k].exists(keep + 30) || cycle - band_last_accept[k] < traffic_period)
          holding = 1'b0;
      end
      if (cycle - started > 80 * traffic_period) begin
        fail("Write hold: the bands did not come to hold line keep_line + 31 while the output stalled");
        return;
      end
      tick();
    end while (!holding);
    $display("bench: every band holds line %0d after %0d cycles of out_ready low", (keep + 31) % 64,
             cycle - started);
  endtask

  // Each sensor word follows two idle cycles (four at 2 lanes), so a band line takes longer to write
  // than an output line to read. The output stalls in line m until every band holds line K + 31
  // (K the lowest tap of line m), and the delays move three lines down meanwhile. Line m + 1 then
  // releases K + 31, and line m + 2 starts while K + 31 is still written, with its lowest tap at
  // K - 1, which is clamped to K. K must stay stored until line m + 2 has read it.
  task automatic hold_phase();
    localparam int AFTER_LINES = 6;
    logic [31:0] data;
    int stalled_m;
    int unsigned keep;
    longint started;

    hold_traffic("write hold", "Write hold", 32'h6000_0000);
    stall_in_line(stalled_m, keep);
    if (phase_failed)
      return;

    // The next line's parameters are computed by now, so only the line after it takes the new delays.
    repeat (300)
      tick();
    stored_shift = int'($signed(16'hD000));
    stored_shift_from = stalled_m + 2;
    for (int k = 0; k < 4; k++)
      reg_write_now(ADDR_DELAY + 16'(k), {16'd0, 16'(stored_shift)});

    started = cycle;
    wait_for_hold(keep, started);
    if (phase_failed)
      return;
    out_hold_until = cycle;

    while (stored_judged < stalled_m + 2 + AFTER_LINES && !phase_failed) begin
      if (cycle - started > 200 * traffic_period) begin
        fail($sformatf("%0d output lines judged after the stall, expected %0d", stored_judged, stalled_m + 2 + AFTER_LINES));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    reg_read(ADDR_FLAGS, data);
    if ((data & FLAG_CLAMP) == 0)
      fail($sformatf("FLAGS %h without CLAMP after line m=%0d clamped its lowest tap", data, stalled_m + 2));
    $display("bench: %0d output lines of the write hold phase match the stored lines, the stall in line m=%0d",
             stored_judged, stalled_m);
  endtask

  // As in the write hold phase, the output stalls in line m until every band holds K + 31. ORIGIN
  // then moves 41 lines on, so line m + 2's window lies 12 lines above the newest stored line K + 31,
  // and 42 lines above line m + 1's lowest tap K + 1. Line m + 2 starts with every tap clamped to
  // the newest line, and the bands must then take their lines up to the window. The lines of the
  // phase leave no faster than the rows log the entries of line m + 2's bracket and the sensors
  // send the lines from K + 32 on, one line period each, and the bound allows four periods more.
  task automatic window_ahead_phase();
    localparam int AHEAD_LINES = 41;
    localparam int AFTER_LINES = 6;
    localparam int SPARE_PERIODS = 4;
    logic [31:0] data;
    int stalled_m;
    int unsigned keep;
    int unsigned bracket_line;
    int unsigned last_line;
    int bound_periods;
    longint started;
    longint released;

    hold_traffic("window ahead of the store", "Write hold", 32'h7000_0000);
    stall_in_line(stalled_m, keep);
    if (phase_failed)
      return;
    repeat (300)
      tick();
    stored_shift = AHEAD_LINES * 4096;
    stored_shift_from = stalled_m + 2;
    reg_write_now(ADDR_ORIGIN, traffic_position(stored_first + 4 + AHEAD_LINES) + 32'd2048);

    started = cycle;
    wait_for_hold(keep, started);
    if (phase_failed)
      return;
    out_hold_until = cycle;
    released = cycle;

    // line m + 2 lies at entry K + 44, and the last line judged reads up to K + 46 + AFTER_LINES
    bracket_line = keep + AHEAD_LINES + 3;
    last_line = bracket_line + AFTER_LINES + 2;
    bound_periods = int'(bracket_line + 1 - traffic_line) + int'(last_line - (keep + 32)) + 1 + SPARE_PERIODS;
    while (stored_judged < stalled_m + 3 + AFTER_LINES && !phase_failed) begin
      if (cycle - released > longint'(bound_periods) * traffic_period) begin
        fail($sformatf("Write hold: %0d output lines %0d line periods after the stall, expected %0d, after line m=%0d whose window lay ahead of the store",
                       phase_lines, bound_periods, stalled_m + 3 + AFTER_LINES, stalled_m + 2));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    reg_read(ADDR_FLAGS, data);
    $display("bench: %0d output lines of the window-ahead phase match the stored lines within %0d of %0d line periods, ORIGIN raised %0d lines in line m=%0d, FLAGS %h",
             stored_judged, (cycle - released + traffic_period - 1) / traffic_period, bound_periods, AHEAD_LINES,
             stalled_m, data);
  endtask

  // As in the write hold phase, the output stalls in line m, and it stays low for HELD_PERIODS
  // line periods after every band has stored K + 30, so that senK_ready stays low meanwhile. In
  // every cycle with senK_ready low the sensor shows a late sol word, 52 lines behind its row or 8
  // ahead, and it withdraws that word for its real one when ready rises. No real word is late, so
  // every line must reach its partition, and PAIR and FRAME must stay clear. Line m + 28 is the
  // first to read line K + 31, and the lines judged reach K + 39. They leave no faster than one a
  // line period, and the sensors send the lines from K + 31 on at one a traffic period.
  task automatic withdraw_phase();
    localparam int HELD_PERIODS = 4;
    localparam int AFTER_LINES = 36;
    localparam int SPARE_PERIODS = 4;
    logic [31:0] data;
    int stalled_m;
    int unsigned keep;
    int unsigned last_line;
    longint bound_cycles;
    longint started;
    longint released;
    bit stored;

    hold_traffic("withdrawn sensor words", "Sensor input", 32'h3300_0000);
    decoys_shown = 0;
    decoys_replaced = 0;
    decoys_replaced_sol = 0;
    decoys_on = 1'b1;

    // PAIR can come from the first lines after the core reset.
    wait_until_lines(1, 16, "output before the stall");
    reg_write_now(ADDR_FLAGS, 32'h1FF);
    stall_in_line(stalled_m, keep);
    if (phase_failed)
      return;

    started = cycle;
    do begin
      stored = 1'b1;
      for (int k = 0; k < 4; k++)
        if (!band_line_end[k].exists(keep + 30))
          stored = 1'b0;
      if (cycle - started > 80 * traffic_period) begin
        fail("Write hold: the bands did not store line keep_line + 30 while the output stalled");
        return;
      end
      tick();
    end while (!stored);
    repeat (HELD_PERIODS * traffic_period)
      tick();
    out_hold_until = cycle;
    released = cycle;

    last_line = keep + 3 + AFTER_LINES;
    bound_cycles = longint'(AFTER_LINES) * PERIOD_CYCLES
                   + longint'(last_line - (keep + 31) + 1 + SPARE_PERIODS) * traffic_period;
    while (stored_judged < stalled_m + 1 + AFTER_LINES && !phase_failed) begin
      if (cycle - released > bound_cycles) begin
        fail($sformatf("Sensor input: %0d output lines %0d cycles after the stall, expected %0d, with late words withdrawn while senK_ready was low",
                       phase_lines, bound_cycles, stalled_m + 1 + AFTER_LINES));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    decoys_on = 1'b0;
    reg_read(ADDR_FLAGS, data);
    if ((data & (FLAG_PAIR | FLAG_FRAME)) != 0) begin
      fail($sformatf("Sensor input: FLAGS %h with PAIR or FRAME, but no word taken was late and every line was whole",
                     data));
      return;
    end
    if (decoys_replaced == 0) begin
      fail($sformatf("Sensor input: %0d late words shown while senK_ready was low, and ready never rose right after one",
                     decoys_shown));
      return;
    end
    $display("bench: %0d late words shown while senK_ready was low, %0d withdrawn for a word taken in the next cycle (%0d sol words)",
             decoys_shown, decoys_replaced, decoys_replaced_sol);
    $display("bench: %0d output lines of the withdrawn-words phase match the stored lines, the stall in line m=%0d held %0d line periods, FLAGS %h",
             stored_judged, stalled_m, HELD_PERIODS, data);
  endtask

  // Traffic as in the write hold phase. Band 0's sensor pauses after line N, the highest tap of
  // line m (whose lowest tap is K = N - 3), so line m + 1 waits for band 0. Once line m has left,
  // the sensor sends line K again, into a memory place that line m has read, and goes on from
  // N + 1. Line m's reads are done, so the write must go ahead. Band 0's count restarts at N + 1,
  // and lines m + 1 to m + 3 have their lower taps clamped to it. The lines then leave as fast as
  // band 0's sensor sends lines, one a traffic period after line K and line N + 1.
  task automatic resend_phase();
    localparam int AFTER_LINES = 6;
    localparam int SPARE_PERIODS = 4;
    logic [31:0] data;
    int unsigned newest;
    int unsigned keep;
    int flight_m;
    int starts;
    int judged;
    longint bound_cycles;
    longint started;
    longint released;

    hold_traffic("window line sent again", "Write hold", 32'h4400_0000);
    wait_until_lines(3, 16, "output before the pause");
    if (phase_failed)
      return;

    // band 0 pauses after the line that it is sending
    while (word_pointer[0] == 0)
      tick();
    newest = line_queue_index[0][0];
    keep = newest - 3;
    flight_m = int'(newest - stored_first) - 6;
    band_pause[0] = 1'b1;

    // line m leaves, and line m + 1 must wait
    started = cycle;
    while (!phase_failed && !(phase_word_index == LINE_WORDS && reg_done_data.exists(phase_current.m_tag)
                              && int'(reg_done_data[phase_current.m_tag]) >= flight_m)) begin
      if (cycle - started > 4 * traffic_period) begin
        fail($sformatf("output line m=%0d, whose highest tap is band 0's line %0d, did not leave", flight_m,
                       newest % 64));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    starts = phase_starts;
    repeat (PERIOD_CYCLES)
      tick();
    if (int'(reg_done_data[phase_current.m_tag]) != flight_m || phase_starts != starts) begin
      fail($sformatf("Line start: line m=%0d started while band 0's line %0d, its highest tap, was not sent",
                     flight_m + 1, (newest + 1) % 64));
      return;
    end

    // line K again, then N + 1 on
    reg_write_now(ADDR_FLAGS, 32'h1FF);
    judged = stored_judged;
    stored_restart[0] = newest + 1;
    line_queue_index[0].push_front(keep);
    line_queue_number[0].push_front(6'(keep));
    line_queue_words[0].push_front(SENSOR_WORDS);
    band_pause[0] = 1'b0;
    released = cycle;

    bound_cycles = longint'(AFTER_LINES + 2 + SPARE_PERIODS) * traffic_period;
    while (stored_judged < judged + AFTER_LINES && !phase_failed) begin
      if (cycle - released > bound_cycles) begin
        fail($sformatf("Write hold: %0d output lines in %0d line periods after band 0's sensor sent line %0d again, expected %0d, although line m=%0d had read it",
                       stored_judged - judged, bound_cycles / traffic_period, keep % 64, AFTER_LINES, flight_m));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    reg_read(ADDR_FLAGS, data);
    if ((data & FLAG_CLAMP) == 0) begin
      fail($sformatf("FLAGS %h without CLAMP after line m=%0d read band 0 below line %0d, where its count restarted",
                     data, flight_m + 1, (newest + 1) % 64));
      return;
    end
    if ((data & (FLAG_PAIR | FLAG_FRAME)) != 0) begin
      fail($sformatf("Sensor input: FLAGS %h with PAIR or FRAME, but line %0d was whole and its entry valid when sent again",
                     data, keep % 64));
      return;
    end
    $display("bench: line %0d sent again to band 0 after line m=%0d had read it, %0d output lines matching the stored lines within %0d of %0d line periods, FLAGS %h",
             keep % 64, flight_m, stored_judged - judged, (cycle - released + traffic_period - 1) / traffic_period,
             bound_cycles / traffic_period, data);
  endtask

  // Output line reference for the east stall phase
  localparam real STALL_TOLERANCE = 4.0;
  int unsigned stall_first = 0;
  bit stall_drained = 1'b0;
  int stall_judged = 0;
  int stall_wrong = 0;
  int stall_right_after = 0;
  int stall_periods = 0;
  longint stall_flight_sol = -1;
  bit stall_flight_judged = 1'b0;

  // A line lies at its right ground position when every pixel is the scene at ORIGIN + m * OUT_PITCH
  // within the interpolation error.
  function automatic real scene_error(phase_out_t line, logic [31:0] m, output int worst_word,
                                      output int worst_slot);
    real ground_line;
    real error;
    real worst;

    ground_line = real'(stall_first) + 6.5 + real'(m);
    worst = 0.0;
    worst_word = 0;
    worst_slot = 0;
    for (int t = 0; t < LINE_WORDS; t++)
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 4; p++) begin
          int column;
          column = (32 * k + 4 * t) % 512 + p;
          error = real'(line.words[t][32 * k + 8 * p +: 8]) - scene(ground_line, real'(480 * k + column));
          if (error < 0.0)
            error = -error;
          if (error > worst) begin
            worst = error;
            worst_slot = k;
            worst_word = t;
          end
        end
    return worst;
  endfunction

  function automatic void judge_stall_line(phase_out_t line, logic [31:0] m);
    real worst;
    int worst_slot;
    int worst_word;

    worst = scene_error(line, m, worst_word, worst_slot);
    stall_judged++;
    if (worst > STALL_TOLERANCE)
      stall_wrong++;

    // the line in flight through the stall keeps its hold
    if (line.sol == stall_flight_sol) begin
      stall_flight_judged = 1'b1;
      if (worst > STALL_TOLERANCE)
        fail($sformatf("Lags longer than the log: line m=%0d, in flight through a stall of %0d line periods, differs from the scene at its ground position by %0.0f levels (word %0d slot %0d)",
                       m, stall_periods, worst, worst_word, worst_slot));
      else
        $display("bench: line m=%0d, in flight through the stall, lies at its ground position within %0.1f levels", m,
                 worst);
      return;
    end
    // Lines whose windows reach into the lines that the sensors skipped are not judged.
    if (!stall_drained || (skip_on && stall_first + 5 + m < skip_below))
      return;
    if (worst > STALL_TOLERANCE)
      fail($sformatf("East output: line m=%0d after the backlog of the stall drained differs from the scene at its ground position by %0.0f levels (word %0d slot %0d)",
                     m, worst, worst_word, worst_slot));
    else
      stall_right_after++;
  endfunction

  // Lag of band k's presented line behind its row's newest start, in lines, or -1 with no line
  function automatic int sensor_lag(int k);
    int unsigned newest;
    if (line_queue_index[k].size() == 0)
      return -1;
    newest = traffic_pc > 40 ? traffic_line : traffic_line - 1;
    return int'(newest) - int'(line_queue_index[k][0]);
  endfunction

  int stall_worst_lag = 0;
  int stall_worst_band = 0;

  function automatic void track_lag();
    for (int k = 0; k < 4; k++)
      if (sensor_lag(k) > stall_worst_lag) begin
        stall_worst_lag = sensor_lag(k);
        stall_worst_band = k;
      end
  endfunction

  // A smooth scene at one line per 160 cycles (320 at 2 lanes), so that the output can catch up.
  // After 24 line periods out_ready falls in the 20th word of a line and stays low for longer than
  // the log holds, while the rows start lines. Lines that lag their row by 48 or more must be
  // dropped at the sensor side. The line in flight must read the lines of its own window when the
  // output resumes, and once the backlog has drained every output line must lie at its right
  // ground position again.
  //
  // With skip set, the sensors finish the line that they are sending when the stall begins, pause,
  // and discard every line below the one 64 lines above the lowest tap K of the line in flight.
  // They send again once their row has logged K + 64 + RESUME_LAG, so that line K + 64 is not late
  // and the backlog after the stall is as deep as after a stall without the pause. The bands then
  // get line K + 64, with the 6-bit number and the memory place of a line that the line in flight
  // has still to read, at least RESUME_PERIODS line periods before the stall ends.
  task automatic stall_phase(string name, int periods, bit skip);
    localparam int RESUME_LAG = 46;
    localparam int RESUME_PERIODS = 3;
    localparam int DRAIN_PERIODS = 600;
    localparam int LAG_LIMIT = 48 + 4;
    localparam int RIGHT_LINES = 40;
    logic [31:0] flags;
    int unsigned stall_end;
    int drained_line;
    longint stall_ends;
    int unsigned flight_m;
    int unsigned resume_line;
    longint resumed;

    phase_begin(name);
    phase_judge = JUDGE_SCENE;
    smooth_scene = 1'b1;
    traffic_period = PERIOD_CYCLES * 5 / 4;
    traffic_along = 32'h1100_0000;
    traffic_pitch = 32'd4096;
    stall_first = traffic_first;
    stall_drained = 1'b0;
    stall_judged = 0;
    stall_wrong = 0;
    stall_right_after = 0;
    stall_periods = periods;
    stall_flight_sol = -1;
    stall_flight_judged = 1'b0;
    stall_worst_lag = 0;
    traffic_on = 1'b1;
    phase_track_m = 1'b1;
    phase_settings(traffic_position(stall_first + 6) + 32'd2048, traffic_pitch);
    while (traffic_line < stall_first + 24 && !phase_failed)
      tick();
    if (stall_wrong != 0 || stall_judged < 10) begin
      fail($sformatf("%0d of %0d output lines before the stall lie off their ground positions", stall_wrong,
                     stall_judged));
      return;
    end
    reg_write_now(ADDR_FLAGS, 32'h1FF);

    // stall in the 20th word of a line
    while (phase_word_index != 20 && !phase_failed)
      tick();
    stall_flight_sol = phase_current.sol;
    stall_ends = cycle + longint'(periods) * traffic_period;
    out_hold_until = stall_ends;
    while (!reg_done_data.exists(phase_current.m_tag) && !phase_failed)
      tick();
    flight_m = reg_done_data[phase_current.m_tag];
    resumed = -1;
    if (skip) begin
      skip_below = stall_first + 5 + flight_m + 64;
      resume_line = skip_below + RESUME_LAG;
      skip_on = 1'b1;
      sensor_pause = 1'b1;
    end
    while (cycle < stall_ends && !phase_failed) begin
      if (sensor_pause && traffic_line == resume_line && traffic_pc > 48) begin
        sensor_pause = 1'b0;
        resumed = cycle;
      end
      track_lag();
      tick();
    end
    if (skip && (resumed < 0 || stall_ends - resumed < RESUME_PERIODS * traffic_period)) begin
      fail($sformatf("the sensors sent line %0d less than %0d line periods before the end of the stall of %0d line periods",
                     skip_below % 64, RESUME_PERIODS, periods));
      return;
    end
    sensor_pause = 1'b0;

    stall_end = traffic_line;
    drained_line = -1;
    while (!phase_failed && stall_right_after < RIGHT_LINES) begin
      track_lag();

      // drained: every band back within two lines of its row
      if (!stall_drained && traffic_line > stall_end) begin
        stall_drained = 1'b1;
        for (int k = 0; k < 4; k++)
          if (sensor_lag(k) > 2)
            stall_drained = 1'b0;
        if (stall_drained)
          drained_line = int'(traffic_line - stall_end);
      end
      if (traffic_line > stall_end + DRAIN_PERIODS) begin
        fail($sformatf("%0d output lines at their ground positions in %0d line periods after the stall (backlog %s)",
                       stall_right_after, DRAIN_PERIODS, stall_drained ? "drained" : "not drained"));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;

    if (!stall_flight_judged) begin
      fail("Lags longer than the log: the line in flight through the stall was not among the lines judged");
      return;
    end
    if (stall_worst_lag >= LAG_LIMIT) begin
      fail($sformatf("Lags longer than the log: band %0d presented a line %0d lines behind its row's newest start, which must be dropped at 48",
                     stall_worst_band, stall_worst_lag));
      return;
    end
    reg_read(ADDR_FLAGS, flags);
    if ((flags & (FLAG_PAIR | FLAG_BRACKET)) == 0)
      fail($sformatf("FLAGS %h after the stall, without PAIR or BRACKET for the lines that could not be placed", flags));
    if (skip)
      $display("bench: stall of %0d line periods in line m=%0d, sensors paused, line %0d sent %0d cycles before the end, backlog drained %0d line periods after it, FLAGS %h",
               periods, flight_m, skip_below % 64, stall_ends - resumed, drained_line, flags);
    else
      $display("bench: stall of %0d line periods in line m=%0d, sensor lag up to %0d lines, backlog drained %0d line periods after it, FLAGS %h",
               periods, flight_m, stall_worst_lag, drained_line, flags);
    $display("bench: %0d output lines judged, %0d off their ground positions before the backlog drained, %0d right after",
             stall_judged, stall_wrong, stall_right_after);
  endtask

  // Output line reference for the sensor pause phases. Lines pause_low to pause_high are never sent,
  // so output lines whose windows reach them are counted apart and not judged.
  int unsigned pause_low = 1;
  int unsigned pause_high = 0;
  longint pause_resumed = -1;
  int pause_judged = 0;
  int pause_unsent = 0;
  int pause_right = 0;
  longint pause_last_sol = -1;
  int unsigned pause_last_lowest = 0;

  function automatic void judge_pause_line(phase_out_t line, logic [31:0] m);
    int unsigned lowest;
    real worst;
    int worst_slot;
    int worst_word;
    bit after;

    lowest = stall_first + 5 + m;
    pause_last_sol = line.sol;
    pause_last_lowest = lowest;
    if (pause_low <= pause_high && lowest <= pause_high && lowest + 3 >= pause_low) begin
      pause_unsent++;
      return;
    end

    worst = scene_error(line, m, worst_word, worst_slot);
    pause_judged++;
    after = pause_resumed >= 0 && line.sol > pause_resumed;
    if (worst > STALL_TOLERANCE)
      fail($sformatf("East output: line m=%0d %s the sensors resumed, whose window holds only lines that they sent, differs from the scene at its ground position by %0.0f levels (word %0d slot %0d)",
                     m, after ? "after" : "before", worst, worst_word, worst_slot));
    else if (after)
      pause_right++;
  endfunction

  // Smooth traffic as in the stall phases, with the output free. The sensors stop after line N and
  // the output catches up until its next line waits for line N + 1, so hold_line becomes the lowest
  // tap of the last line started. The sensors skip every line below hold_line + distance and send
  // again with that line once their row has logged it. At a distance of 31 or 32 its first write
  // is held, the band counts as ready, and the waiting line starts with its taps clamped. No search
  // loses its place, and the lines whose windows reach the lines not sent leave first.
  task automatic sensor_pause_phase(string name, int distance);
    localparam int CATCH_UP_PERIODS = 8;
    localparam int RESTART_PERIODS = 2;
    localparam int RIGHT_LINES = 40;
    localparam int SPARE_PERIODS = 4;
    logic [31:0] flags;
    int unsigned last_sent [4];
    int unsigned hold;
    int right_periods;
    longint paused;
    longint restarted;

    phase_begin(name);
    phase_judge = JUDGE_PAUSE;
    smooth_scene = 1'b1;
    traffic_period = PERIOD_CYCLES * 5 / 4;
    traffic_along = 32'h1100_0000;
    traffic_pitch = 32'd4096;
    stall_first = traffic_first;
    pause_low = 1;
    pause_high = 0;
    pause_resumed = -1;
    pause_judged = 0;
    pause_unsent = 0;
    pause_right = 0;
    pause_last_sol = -1;
    pause_last_lowest = 0;
    traffic_on = 1'b1;
    phase_track_m = 1'b1;
    phase_settings(traffic_position(stall_first + 6) + 32'd2048, traffic_pitch);
    while (traffic_line < stall_first + 24 && !phase_failed)
      tick();
    if (phase_failed)
      return;
    if (pause_judged < 10) begin
      fail($sformatf("%0d output lines before the sensors paused, expected 10 or more", pause_judged));
      return;
    end
    reg_write_now(ADDR_FLAGS, 32'h1FF);

    // pause after the line being sent
    sensor_pause = 1'b1;
    while (word_pointer[0] != 0 || word_pointer[1] != 0 || word_pointer[2] != 0 || word_pointer[3] != 0)
      tick();
    for (int k = 0; k < 4; k++)
      last_sent[k] = (line_queue_index[k].size() > 0 ? line_queue_index[k][0] : lines_sent[k]) - 1;
    for (int k = 1; k < 4; k++)
      if (last_sent[k] != last_sent[0]) begin
        fail($sformatf("band %0d paused after line %0d, band 0 after line %0d", k, last_sent[k] % 64,
                       last_sent[0] % 64));
        return;
      end

    // output catches up with the last line sent
    paused = cycle;
    while (pause_last_lowest + 3 < last_sent[0] && !phase_failed) begin
      if (cycle - paused > longint'(CATCH_UP_PERIODS) * traffic_period) begin
        fail($sformatf("the output did not reach line %0d, the last line sent, within %0d line periods",
                       last_sent[0] % 64, CATCH_UP_PERIODS));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    // The bands hold 24 lines here, so hold_line is that line's lowest tap.
    hold = pause_last_lowest;

    // skip lines up to hold_line + distance
    pause_low = last_sent[0] + 1;
    skip_below = hold + distance;
    pause_high = skip_below - 1;
    skip_on = 1'b1;
    while (!(traffic_line == skip_below && traffic_pc > 48) && !phase_failed)
      tick();
    if (phase_failed)
      return;
    if (phase_last_sol != pause_last_sol || pause_last_lowest + 3 != last_sent[0]) begin
      fail($sformatf("Line start: an output line started while the sensors paused after line %0d, although no band holds its highest tap",
                     last_sent[0] % 64));
      return;
    end
    sensor_pause = 1'b0;
    pause_resumed = cycle;

    // The band reports its held write once the resumed line's first word reaches it.
    while (phase_last_sol <= pause_resumed && !phase_failed) begin
      if (cycle - pause_resumed > RESTART_PERIODS * traffic_period) begin
        fail($sformatf("Write hold: no output line within %0d line periods after the sensors resumed with line %0d, %0d lines above hold_line %0d, whose first write is held",
                       RESTART_PERIODS, skip_below % 64, distance, hold % 64));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    restarted = phase_last_sol;

    // The distance - 1 lines whose windows reach the unsent lines leave first, and then the 40 lines
    // judged. None of them leaves later than the sensors send its highest tap, one line a period.
    right_periods = distance - 1 + RIGHT_LINES + SPARE_PERIODS;
    while (pause_right < RIGHT_LINES && !phase_failed) begin
      if (cycle - restarted > longint'(right_periods) * traffic_period) begin
        fail($sformatf("East output: %0d output lines at their ground positions within %0d line periods after output resumed, expected %0d",
                       pause_right, right_periods, RIGHT_LINES));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;

    reg_read(ADDR_FLAGS, flags);
    if ((flags & FLAG_BRACKET) != 0) begin
      fail($sformatf("FLAGS %h with BRACKET after the sensors resumed %0d lines above hold_line, but a held band counts as ready and no search may lose its place",
                     flags, distance));
      return;
    end
    $display("bench: sensors paused after line %0d and resumed with line %0d, %0d lines above hold_line %0d, output again %0.1f line periods later, FLAGS %h",
             last_sent[0] % 64, skip_below % 64, distance, hold % 64,
             real'(restarted - pause_resumed) / real'(traffic_period), flags);
    $display("bench: %0d output lines judged, %0d right after the resume, %0d reading unsent lines not judged",
             pause_judged, pause_right, pause_unsent);
  endtask

  // Smooth traffic as in the stall phases, and out_ready falls in the 20th word of a line for longer
  // than the log holds. The sensors finish the line that they are sending and pause. They resume
  // at the end of the stall or a few line periods (early) before it, with the line lag lines below
  // their row's newest start, and never send the lines in between, so the bands have almost no
  // backlog to take. The first line sent again restarts the bands' count, so a line whose window
  // reaches below it may have its taps clamped to it, and such lines are not judged once the
  // sensors have resumed.
  //
  // By the end of the stall the waiting search has lost its place, and its line lies up to 63 lines
  // below the row. Lines are then skipped until a window lies within the lines sent since the
  // resume, or within 30 lines of the bands' newest line once 31 are stored. A line's parameters
  // take at most one band line, 0.8 periods of this traffic, so the skipped lines gain at least a
  // quarter line a period on the row and close in from 63 to 30 lines below it within 132 periods.
  // 40 lines then leave at one a period or faster, so 250 periods are allowed after the stall.
  task automatic stall_resume_phase(string name, int periods, int lag, int early);
    localparam int RIGHT_LINES = 40;
    localparam int RIGHT_PERIODS = 250;
    localparam int LAG_LIMIT = 48 + 4;
    logic [31:0] flags;
    int unsigned last_sent [4];
    int unsigned newest;
    int unsigned flight_m;
    longint stall_ends;
    int drained_line;

    phase_begin(name);
    phase_judge = JUDGE_PAUSE;
    smooth_scene = 1'b1;
    traffic_period = PERIOD_CYCLES * 5 / 4;
    traffic_along = 32'h1100_0000;
    traffic_pitch = 32'd4096;
    stall_first = traffic_first;
    pause_low = 1;
    pause_high = 0;
    pause_resumed = -1;
    pause_judged = 0;
    pause_unsent = 0;
    pause_right = 0;
    pause_last_sol = -1;
    pause_last_lowest = 0;
    stall_worst_lag = 0;
    traffic_on = 1'b1;
    phase_track_m = 1'b1;
    phase_settings(traffic_position(stall_first + 6) + 32'd2048, traffic_pitch);
    while (traffic_line < stall_first + 24 && !phase_failed)
      tick();
    if (phase_failed)
      return;
    if (pause_judged < 10) begin
      fail($sformatf("%0d output lines before the stall, expected 10 or more", pause_judged));
      return;
    end
    reg_write_now(ADDR_FLAGS, 32'h1FF);

    // stall in the 20th word of a line, sensors paused after the line being sent
    while (phase_word_index != 20 && !phase_failed)
      tick();
    stall_ends = cycle + longint'(periods) * traffic_period;
    out_hold_until = stall_ends;
    sensor_pause = 1'b1;
    while (word_pointer[0] != 0 || word_pointer[1] != 0 || word_pointer[2] != 0 || word_pointer[3] != 0)
      tick();
    for (int k = 0; k < 4; k++)
      last_sent[k] = (line_queue_index[k].size() > 0 ? line_queue_index[k][0] : lines_sent[k]) - 1;
    for (int k = 1; k < 4; k++)
      if (last_sent[k] != last_sent[0]) begin
        fail($sformatf("band %0d paused after line %0d, band 0 after line %0d", k, last_sent[k] % 64,
                       last_sent[0] % 64));
        return;
      end
    while (!reg_done_data.exists(phase_current.m_tag) && !phase_failed)
      tick();
    flight_m = reg_done_data[phase_current.m_tag];
    while (cycle < stall_ends - longint'(early) * traffic_period && !phase_failed)
      tick();
    if (phase_failed)
      return;

    // resume lag lines below the row
    newest = traffic_pc > 40 ? traffic_line : traffic_line - 1;
    pause_low = stall_first;
    skip_below = newest - lag;
    pause_high = skip_below - 1;
    skip_on = 1'b1;
    sensor_pause = 1'b0;
    pause_resumed = cycle;

    // The queue kept through the pause is cut down to skip_below at the sensors' next step, so
    // the lag is measured from then on.
    tick();
    stall_worst_lag = 0;
    drained_line = -1;
    while (pause_right < RIGHT_LINES && !phase_failed) begin
      track_lag();
      if (drained_line < 0 && sensor_lag(0) <= 2 && sensor_lag(1) <= 2 && sensor_lag(2) <= 2 && sensor_lag(3) <= 2)
        drained_line = int'(traffic_line - newest);
      if (cycle - stall_ends > longint'(RIGHT_PERIODS) * traffic_period) begin
        reg_read(ADDR_FLAGS, flags);
        fail($sformatf("East output: %0d output lines at their ground positions within %0d line periods after a stall of %0d, with the sensors resumed %0d lines below their row %0d line periods before its end, expected %0d (%0d reading unsent lines not judged, FLAGS %h)",
                       pause_right, RIGHT_PERIODS, periods, lag, early, RIGHT_LINES, pause_unsent, flags));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;

    if (stall_worst_lag >= LAG_LIMIT) begin
      fail($sformatf("Lags longer than the log: band %0d presented a line %0d lines behind its row's newest start, which must be dropped at 48",
                     stall_worst_band, stall_worst_lag));
      return;
    end
    reg_read(ADDR_FLAGS, flags);
    if ((flags & FLAG_BRACKET) == 0) begin
      fail($sformatf("FLAGS %h after a stall of %0d line periods, without BRACKET", flags, periods));
      return;
    end
    $display("bench: stall of %0d line periods in line m=%0d, sensors paused after line %0d and resumed %0d line periods before its end with line %0d, %0d below the row, sensor lag up to %0d lines, drained %0d line periods after the resume, FLAGS %h",
             periods, flight_m, last_sent[0] % 64, early, skip_below % 64, lag, stall_worst_lag, drained_line, flags);
    $display("bench: %0d output lines judged, %0d right after the resume, the last of them judged %0.1f line periods after the stall, %0d reading unsent lines not judged",
             pause_judged, pause_right, real'(cycle - stall_ends) / real'(traffic_period), pause_unsent);
  endtask

  // Output line reference with exact line numbers. Line m reads around exact_origin + m + 1/2, plus
  // exact_shift from line exact_shift_from on. A band's candidate states at line_go are its
  // newest line and count as they may have stood then, from the words that the sensors handed over.
  typedef struct {
    int unsigned newest;
    int count;
  } band_state_t;

  // A line's last words reach the memory within this many cycles of the sensor handing them over.
  localparam int WRITE_CYCLES = 40;

  int unsigned exact_first = 0;
  int unsigned exact_origin = 0;
  int exact_shift_from = 0;
  int exact_shift = 0;
  string exact_rule = "";
  bit exact_in_order = 1'b0;
  int exact_judged = 0;
  longint exact_last_m = -1;
  int exact_clamped = 0;
  longint exact_first_clamped_m = -1;
  longint exact_watch_m = -1;
  band_state_t exact_watch_state;

  function automatic void record_word(int k, int unsigned line, int word);
    int lag_new;
    int lag_old;
    lag_new = int'(traffic_pc > 40 ? traffic_line : traffic_line - 1) - int'(line);
    lag_old = int'(traffic_pc > 50 ? traffic_line : traffic_line - 1) - int'(line);
    if (word == 0) begin
      sent_line_t entry;
      entry.sol = cycle;
      entry.last = -1;
      entry.words = 0;
      entry.sol_late = lag_old >= 48;
      entry.sol_late_maybe = lag_new >= 48;
      entry.late = 1'b0;
      entry.late_maybe = 1'b0;
      sent_lines[k][line] = entry;
    end
    if (!sent_lines[k].exists(line))
      return;
    sent_lines[k][line].words++;
    if (lag_old >= 48)
      sent_lines[k][line].late = 1'b1;
    if (lag_new >= 48)
      sent_lines[k][line].late_maybe = 1'b1;
    if (sent_lines[k][line].words == SENSOR_WORDS)
      sent_lines[k][line].last = cycle;
  endfunction

  // The simulator may read an entry on both sides of || and so create it, hence the nested tests.
  function automatic bit line_whole(int k, int unsigned line, bit sure);
    sent_line_t entry;
    if (!sent_lines[k].exists(line))
      return 1'b0;
    entry = sent_lines[k][line];
    if (entry.words != SENSOR_WORDS)
      return 1'b0;
    return sure ? !entry.late_maybe : !entry.late;
  endfunction

  function automatic bit line_handed(int k, int unsigned line);
    if (!sent_lines[k].exists(line))
      return 1'b0;
    return sent_lines[k][line].words > 0;
  endfunction

  function automatic int run_length(int k, int unsigned newest, bit sure);
    int count;
    count = 1;
    while (count < 63 && newest - count + 1 > exact_first && line_whole(k, newest - count, sure))
      count++;
    return count;
  endfunction

  function automatic void add_state(ref band_state_t states [$], int unsigned newest, int count);
    band_state_t state;
    if (count < 0)
      return;
    foreach (states[i])
      if (states[i].newest == newest && states[i].count == count)
        return;
    state.newest = newest;
    state.count = count;
    states.push_back(state);
  endfunction

  // A first word written after newest that is not newest + 1 takes the memory place of a line
  // (newest - line) mod 32 lines down, and the count shrinks to that. Any line whose sol word
  // was handed over before line_go may have done so. A line taken just before the offer is
  // withdrawn may start on a count of 0, and it then reads the newest line alone.
  function automatic void add_states(int k, int unsigned newest, longint go_to, ref band_state_t states [$]);
    int counts [2];
    counts[0] = run_length(k, newest, 1'b1);
    counts[1] = run_length(k, newest, 1'b0);
    for (int i = 0; i < 2; i++) begin
      int count;
      int unsigned line;
      count = counts[i];
      add_state(states, newest, count);
      line = newest;
      while (sent_lines[k].next(line) && sent_lines[k][line].sol + 3 <= go_to) begin
        int place;
        if (sent_lines[k][line].sol_late || line == newest + 1)
          continue;
        place = ((int'(newest) - int'(line)) % 32 + 32) % 32;
        if (place < count)
          count = place;
        add_state(states, newest, count);
      end
    end
  endfunction

  // Lines complete by go_to are candidates, down to the newest one surely complete by go_from.
  function automatic void band_states(int k, longint go_from, longint go_to, ref band_state_t states [$]);
    int unsigned line;
    states.delete();
    if (!sent_lines[k].last(line))
      return;
    do begin
      if (line < exact_first)
        break;
      if (line_whole(k, line, 1'b0) && sent_lines[k][line].last + 3 <= go_to) begin
        add_states(k, line, go_to, states);
        if (line_whole(k, line, 1'b1) && sent_lines[k][line].last + WRITE_CYCLES < go_from)
          break;
      end
    end while (sent_lines[k].prev(line));
  endfunction

  // One band pixel with S = 0, every tap clamped into oldest to newest
  function automatic int exact_pixel(int band, longint line_d, longint newest, longint oldest, int column);
    longint r;
    longint i;
    int phase;
    longint sum;
    r = (line_d * 256 + 32768) >>> 16;
    i = r >>> 4;
    phase = int'(r % 16);
    sum = 4096;
    for (int tap = 0; tap < 4; tap++) begin
      longint line;
      line = i - 1 + tap;
      if (line > newest)
        line = newest;
      if (line < oldest)
        line = oldest;
      sum += longint'(cubic_weight(phase, tap)) * pixel(band, 32'(line), column);
    end
    sum = sum >>> 13;
    return sum < 0 ? 0 : sum > 255 ? 255 : int'(sum);
  endfunction

  function automatic void judge_exact_line(phase_out_t line, logic [31:0] m);
    longint line_d;
    longint lowest;
    int expected [4][512];
    bit clamped;

    line_d = (longint'(exact_origin) + longint'(m)) * 4096 + 2048 + (int'(m) >= exact_shift_from ? exact_shift : 0);
    lowest = ((line_d * 256 + 32768) >>> 20) - 1;
    if (exact_in_order && exact_last_m >= 0 && longint'(m) != exact_last_m + 1)
      fail($sformatf("%s: output line m=%0d follows m=%0d, so %0d lines were skipped", exact_rule, m, exact_last_m,
                     longint'(m) - exact_last_m - 1));
    exact_last_m = m;

    clamped = 1'b0;
    for (int k = 0; k < 4; k++) begin
      band_state_t states [$];
      band_state_t best;
      int best_misses;
      int best_column;
      int best_got;
      int best_expected;
      bit matched;

      band_states(k, line.go_from, line.go_to, states);
      if (states.size() == 0) begin
        fail($sformatf("%s: output line m=%0d started while band %0d had no complete line", exact_rule, m, k));
        return;
      end
      matched = 1'b0;
      best_misses = 513;
      foreach (states[s]) begin
        int misses;
        int first_miss;
        int got_first;
        longint oldest;
        oldest = longint'(states[s].newest) - (states[s].count < 1 ? 0 : states[s].count - 1 < 30 ? states[s].count - 1 : 30);
        misses = 0;
        first_miss = -1;
        for (int c = 0; c < 512; c++)
          expected[k][c] = exact_pixel(k, line_d, states[s].newest, oldest, c);
        for (int t = 0; t < LINE_WORDS; t++) begin
          int seam;
          int w;
          seam = t >= 104 ? (127 - t) / 8 : -1;
          if (seam >= 0 && (seam == k || seam + 1 == k))
            continue;
          w = (8 * k + t) % 128;
          for (int p = 0; p < 4; p++)
            if (int'(line.words[t][32 * k + 8 * p +: 8]) != expected[k][4 * w + p]) begin
              if (first_miss < 0) begin
                first_miss = 4 * w + p;
                got_first = int'(line.words[t][32 * k + 8 * p +: 8]);
              end
              misses++;
            end
        end
        if (misses == 0) begin
          matched = 1'b1;
          if (lowest < oldest || lowest + 3 > longint'(states[s].newest))
            clamped = 1'b1;
          if (k == 0 && longint'(m) == exact_watch_m)
            exact_watch_state = states[s];
          break;
        end
        if (misses < best_misses) begin
          best_misses = misses;
          best_column = first_miss;
          best_got = got_first;
          best_expected = expected[k][first_miss];
          best = states[s];
        end
      end
      if (!matched) begin
        fail($sformatf("%s: output line m=%0d band %0d column %0d is %0d, the stored lines give %0d with its taps from line %0d clamped exactly (nearest of %0d band states: newest line %0d, count %0d, %0d of 512 pixels differ)",
                       exact_rule, m, k, best_column, best_got, best_expected, lowest % 64, states.size(),
                       best.newest % 64, best.count, best_misses));
        return;
      end
    end

    // seams from the bands' own values
    for (int t = 104; t < LINE_WORDS; t++) begin
      int seam;
      seam = (127 - t) / 8;
      for (int p = 0; p < 4; p++) begin
        int j;
        int v;
        j = 4 * (t - 120 + 8 * seam) + p;
        v = seam_value(expected[seam][480 + j], expected[seam + 1][j], j);
        for (int k = seam; k <= seam + 1; k++)
          if (int'(line.words[t][32 * k + 8 * p +: 8]) != v) begin
            fail($sformatf("%s: output line m=%0d seam %0d column %0d is %0d in slot %0d, expected %0d",
                           exact_rule, m, seam, j, int'(line.words[t][32 * k + 8 * p +: 8]), k, v));
            return;
          end
      end
    end
    exact_judged++;
    if (clamped) begin
      exact_clamped++;
      if (exact_first_clamped_m < 0)
        exact_first_clamped_m = m;
    end
  endfunction

  // Random pixels, judged exactly against the stored lines
  task automatic exact_traffic(string name, int period, int origin, int gap);
    phase_begin(name);
    phase_judge = JUDGE_EXACT;
    sensor_gap = gap;
    traffic_period = period;
    traffic_along = 32'h1100_0000;
    traffic_pitch = 32'd4096;
    exact_first = traffic_first;
    exact_origin = traffic_first + origin;
    exact_shift_from = 1 << 30;
    exact_shift = 0;
    exact_rule = "Line start";
    exact_in_order = 1'b0;
    exact_judged = 0;
    exact_last_m = -1;
    exact_clamped = 0;
    exact_first_clamped_m = -1;
    exact_watch_m = -1;
    for (int k = 0; k < 4; k++)
      sent_lines[k].delete();
    record_lines = 1'b1;
    traffic_on = 1'b1;
    phase_track_m = 1'b1;
    phase_settings(traffic_position(exact_origin) + 32'd2048, traffic_pitch);
  endtask

  // m of the latest output line shown, once its LINE_COUNT read is back, or -1
  function automatic longint current_m();
    if (!reg_done_data.exists(phase_current.m_tag))
      return -1;
    return longint'(reg_done_data[phase_current.m_tag]);
  endfunction

  // Waits for line m to leave, at most periods line periods of the traffic.
  task automatic wait_judged(longint m, int periods, string what);
    longint started;
    started = cycle;
    while (exact_last_m < m) begin
      if (cycle - started > longint'(periods) * traffic_period) begin
        fail($sformatf("%s: output line m=%0d not judged within %0d line periods, the last was m=%0d", what, m, periods,
                       exact_last_m));
        return;
      end
      tick();
    end
  endtask

  // CLAMP once a judged line had a tap clamped, and no BRACKET, PAIR or FRAME
  task automatic exact_flags(string what);
    logic [31:0] flags;
    reg_read(ADDR_FLAGS, flags);
    if (exact_clamped > 0 && (flags & FLAG_CLAMP) == 0)
      fail($sformatf("%s: FLAGS %h without CLAMP, although line m=%0d had taps clamped", what, flags,
                     exact_first_clamped_m));
    if ((flags & FLAG_BRACKET) != 0)
      fail($sformatf("%s: FLAGS %h with BRACKET, but no search may lose its place", what, flags));
    if ((flags & (FLAG_PAIR | FLAG_FRAME)) != 0)
      fail($sformatf("%s: FLAGS %h with PAIR or FRAME, but every line sent was whole and on time", what, flags));
  endtask

  // Traffic as in the stall phases, with random pixels. The output catches up, so that line m reads
  // lines first + 21 to first + 24 and line m + 1 waits for line first + 25. The sensors then leave
  // out count lines while the rows go on, and send every line from F = first + 25 + count on.
  //
  // With 27 or 28 lines left out, F lies 31 or 32 lines above hold_line, the lowest tap of line m.
  // Its first write waits, the band reports it held, and line m + 1 must start as soon as F reaches
  // the band, so the sensors are held only briefly. With 33 or more, F is written at once, and line
  // m + 1 must start once F is stored, since its window lies count + 3 lines or more below it.
  // Either way its taps are clamped, and m goes on by one. With 38 or more the bands may hold F + 31
  // for a few periods, because the clamped windows keep hold_line at F until they pass it.
  task automatic left_out_phase(int count);
    localparam int AFTER_LINES = 6;
    localparam int START_PERIODS = 2;
    localparam int READY_LOW_PERIODS = 4;
    logic [31:0] data;
    int unsigned gap_low;
    int unsigned resumed;
    int unsigned hold;
    longint waiting_m;
    longint last_m;
    longint trigger;
    longint first_sol;
    longint started;
    bit held;
    bit all;
    int starts;
    string trigger_text;

    exact_traffic($sformatf("sensors leave out %0d lines", count), PERIOD_CYCLES * 5 / 4, 6, 0);
    exact_in_order = 1'b1;
    gap_low = traffic_first + 25;
    resumed = gap_low + count;
    hold = gap_low - 4;
    held = resumed - hold == 31 || resumed - hold == 32;
    exact_rule = held ? "Write hold" : "Line start";
    trigger_text = held ? "reached the bands, whose first write is held" : "was stored";
    waiting_m = longint'(gap_low) - exact_origin - 2;
    last_m = longint'(resumed) + AFTER_LINES - exact_origin + 1;

    // leave out from gap_low, once line gap_low - 1 is queued
    wait_traffic_cycle(gap_low, 0);
    leave_low = gap_low;
    leave_high = resumed - 1;
    leave_bands = 4'hF;
    if (exact_judged < 10)
      fail($sformatf("%0d output lines judged before the sensors left lines out, expected 10 or more", exact_judged));
    reg_write_now(ADDR_FLAGS, 32'h1FF);

    // the output has caught up when line F is sent
    wait_traffic_cycle(resumed, 48);
    reg_read(ADDR_LINE_COUNT, data);
    if (longint'(data) != waiting_m - 1)
      fail($sformatf("latest output line m=%0d when the sensors sent line %0d, expected m=%0d, whose highest tap is line %0d",
                     data, resumed % 64, waiting_m - 1, (gap_low - 1) % 64));
    starts = phase_starts;
    ready_low_longest = 0;

    // F handed over, then whole
    started = cycle;
    trigger = -1;
    do begin
      all = 1'b1;
      for (int k = 0; k < 4; k++)
        if (held ? !line_handed(k, resumed) : !line_whole(k, resumed, 1'b1))
          all = 1'b0;
      if (cycle - started > 4 * traffic_period) begin
        fail($sformatf("the sensors could not send line %0d within 4 line periods", resumed % 64));
        break;
      end
      tick();
    end while (!all);
    if (all) begin
      trigger = cycle;
      if (phase_starts != starts)
        fail($sformatf("Line start: an output line started before line %0d %s, although line m=%0d waits for its highest tap %0d, which was never sent",
                       resumed % 64, trigger_text, waiting_m, gap_low % 64));
    end

    // line m + 1 starts
    started = cycle;
    while (phase_starts == starts && cycle - started <= START_PERIODS * traffic_period)
      tick();
    first_sol = phase_starts != starts ? phase_last_sol : -1;
    if (phase_starts == starts)
      fail($sformatf("%s: output line m=%0d, lines %0d to %0d, did not start within %0d line periods after line %0d %s, %0d lines above hold_line %0d",
                     exact_rule, waiting_m, (gap_low - 3) % 64, gap_low % 64, START_PERIODS, resumed % 64,
                     trigger_text, resumed - hold, hold % 64));
    wait_judged(last_m, int'(last_m - waiting_m) + 4, exact_rule);

    if (held && ready_low_longest > READY_LOW_PERIODS * traffic_period)
      fail($sformatf("Write hold: sen%0d_ready stayed low for %0d line periods with a word waiting after the sensors sent line %0d, %0d lines above hold_line %0d",
                     ready_low_band, ready_low_longest / traffic_period, resumed % 64, resumed - hold, hold % 64));
    exact_flags(exact_rule);
    if (first_sol >= 0)
      $display("bench: lines %0d to %0d left out, line m=%0d started %0d cycles after line %0d %s",
               gap_low % 64, (resumed - 1) % 64, waiting_m, first_sol - trigger, resumed % 64, trigger_text);
    $display("bench: %0d output lines judged exactly, %0d clamped, sensor ready low for up to %0d cycles with a word waiting",
             exact_judged, exact_clamped, ready_low_longest);
  endtask

  // Each sensor word follows four idle cycles (ten at 2 lanes), so a band line takes longer to
  // write than two output lines to read. The output stalls in line m = 33, whose lowest tap is K,
  // and the sensors leave out line K + 31. The bands store up to K + 30, and K + 32 waits 32 lines
  // above hold_line. Line m + 2 releases it, and its first write takes the memory place of K. The
  // delays then fall by 4 lines, so line m + 4 reads K while K + 32 is written. It must read K as
  // stored, or, where the band gave K up at that first write, clamp the tap to K + 1.
  task automatic overwrite_phase();
    localparam int STALL_M = 33;
    localparam int AFTER_LINES = 6;
    localparam int DELAY_LINES = 4;
    int unsigned keep;
    int gap;
    int starts;
    bit holding;
    longint started;

    gap = LANES == 4 ? 4 : 10;
    exact_traffic("left-out line written over the oldest readable line", SENSOR_WORDS * (gap + 1), 4, gap);
    exact_rule = "Write hold";
    exact_in_order = 1'b1;
    keep = exact_origin - 1 + STALL_M;
    leave_low = keep + 31;
    leave_high = keep + 31;
    leave_bands = 4'hF;
    exact_watch_m = STALL_M + 4;

    // stall in the 20th word of line m
    started = cycle;
    while (!(phase_word_index == 20 && current_m() == STALL_M)) begin
      if (cycle - started > longint'(STALL_M + 20) * traffic_period) begin
        fail($sformatf("output line m=%0d did not reach its 20th word, the last judged was m=%0d", STALL_M, exact_last_m));
        return;
      end
      tick();
    end
    out_hold_until = cycle + 1000000;

    // K + 30 stored, and K + 32 held
    started = cycle;
    do begin
      holding = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (line_whole(k, keep + 32, 1'b0)) begin
          fail($sformatf("Write hold: band %0d took all of line %0d, 32 lines above keep_line %0d, while the output stalled",
                         k, (keep + 32) % 64, keep % 64));
          return;
        end
        if (!line_whole(k, keep + 30, 1'b1) || !line_handed(k, keep + 32)
            || cycle - band_last_accept[k] < traffic_period)
          holding = 1'b0;
      end
      if (cycle - started > 60 * traffic_period) begin
        fail($sformatf("Write hold: the bands did not store line %0d and hold line %0d while the output stalled",
                       (keep + 30) % 64, (keep + 32) % 64));
        return;
      end
      tick();
    end while (!holding);
    reg_write_now(ADDR_FLAGS, 32'h1FF);
    out_hold_until = cycle;

    // delays down once line m + 2 has started
    started = cycle;
    while (current_m() != STALL_M + 2) begin
      if (cycle - started > 8 * traffic_period) begin
        fail($sformatf("Write hold: output line m=%0d, which releases line %0d, did not start within 8 line periods after the stall",
                       STALL_M + 2, (keep + 32) % 64));
        return;
      end
      tick();
    end
    starts = phase_starts;
    exact_shift = -DELAY_LINES * 4096;
    exact_shift_from = STALL_M + 4;
    for (int k = 0; k < 4; k++)
      void'(reg_push(1'b1, ADDR_DELAY + 16'(k), {16'd0, 16'(exact_shift)}, 1'b0, '0, "DELAY", 1'b1));
    while (reg_queue.size() > 0 || reg_busy)
      tick();
    if (phase_starts != starts) begin
      fail($sformatf("the DELAY writes ended after output line m=%0d started", STALL_M + 3));
      return;
    end

    wait_judged(STALL_M + 4 + AFTER_LINES, AFTER_LINES + 20, exact_rule);
    exact_flags(exact_rule);
    $display("bench: output line m=%0d read band 0 with newest line %0d and count %0d (oldest readable %0d) while line %0d was written, %0d output lines judged exactly",
             STALL_M + 4, exact_watch_state.newest % 64, exact_watch_state.count,
             (exact_watch_state.newest - (exact_watch_state.count - 1 < 30 ? exact_watch_state.count - 1 : 30)) % 64,
             (keep + 32) % 64, exact_judged);
  endtask

  // Traffic as in the left-out phases. The output catches up until line m + 1 waits for line
  // N + 1, and the sensors then leave out 512 lines while the rows go on. The bands' newest line N
  // falls 128 lines behind its row, the spine flags their stores stale, and the waiting search
  // loses its place every 16 lines. From about 300 lines on, a restarted window measured from N by
  // 9-bit distance lies below N or within its stored lines, so only the stale flag keeps a line
  // from starting on the old store.
  //
  // The sensors send again with F = N + 513, lag lines below their row. F carries N + 1 as its
  // 9-bit number but must restart the count, so no output line reads a line below F. At a lag of
  // 40 the restarted window already lies within 30 lines below F. Skipped lines close in on the
  // row by at least a quarter line a period, as in the stall resume phases, so a line must start
  // within 260 periods of F, and the lines after it must go on by one.
  task automatic stale_store_phase(int lag);
    localparam int LEFT_OUT = 512;
    localparam int QUIET_LINES = 40;
    localparam int RESUME_PERIODS = 260;
    localparam int RIGHT_LINES = 20;
    logic [31:0] data;
    logic [31:0] flags;
    int unsigned gap_low;
    int unsigned resumed;
    int unsigned row_newest;
    longint waiting_m;
    longint first_m;
    longint last_m;
    longint started;
    longint handed;
    longint first_sol;
    int starts;
    int clamped;
    bit all;

    exact_traffic($sformatf("sensors leave out %0d lines and resume %0d below their row", LEFT_OUT, lag),
                  PERIOD_CYCLES * 5 / 4, 6, 0);
    exact_rule = "Line store and windows";
    exact_in_order = 1'b1;
    gap_low = traffic_first + 25;
    resumed = gap_low + LEFT_OUT;
    waiting_m = longint'(gap_low) - exact_origin - 2;

    // leave out from gap_low, and hold F back until its row is lag lines on
    wait_traffic_cycle(gap_low, 0);
    leave_low = gap_low;
    leave_high = resumed - 1;
    leave_bands = 4'hF;
    if (exact_judged < 10)
      fail($sformatf("%0d output lines judged before the sensors left lines out, expected 10 or more", exact_judged));

    // caught up long before the stores turn stale
    wait_traffic_cycle(gap_low + QUIET_LINES, 48);
    reg_read(ADDR_LINE_COUNT, data);
    if (longint'(data) != waiting_m - 1)
      fail($sformatf("latest output line m=%0d %0d lines after the sensors stopped, expected m=%0d, whose highest tap is line %0d",
                     data, QUIET_LINES, waiting_m - 1, (gap_low - 1) % 64));
    reg_write_now(ADDR_FLAGS, 32'h1FF);
    exact_in_order = 1'b0;
    starts = phase_starts;
    sensor_pause = lag > 0;

    // nothing starts until F reaches the bands
    started = cycle;
    do begin
      if (lag > 0 && traffic_line == resumed + lag && traffic_pc == 48)
        sensor_pause = 1'b0;
      all = 1'b1;
      for (int k = 0; k < 4; k++)
        if (!line_handed(k, resumed))
          all = 1'b0;
      if (phase_starts != starts) begin
        row_newest = traffic_pc > 40 ? traffic_line : traffic_line - 1;
        fail($sformatf("%s: an output line started while the bands' newest line %0d lay %0d lines below its row, out of every window's reach",
                       exact_rule, (gap_low - 1) % 64, row_newest - (gap_low - 1)));
        starts = phase_starts;
      end
      if (cycle - started > longint'(LEFT_OUT + lag + 4) * traffic_period) begin
        fail($sformatf("the sensors could not send line %0d after leaving out %0d lines", resumed % 64, LEFT_OUT));
        return;
      end
      tick();
    end while (!all);
    handed = cycle;
    last_m = exact_last_m;
    clamped = exact_clamped;
    first_sol = -1;

    // first line after F, then lines in order
    while (exact_last_m == last_m) begin
      if (first_sol < 0 && phase_starts != starts)
        first_sol = phase_last_sol;
      if (cycle - handed > longint'(RESUME_PERIODS) * traffic_period) begin
        reg_read(ADDR_FLAGS, flags);
        fail($sformatf("%s: no output line within %0d line periods after line %0d, %0d lines above the stale newest line, reached the bands (FLAGS %h)",
                       exact_rule, RESUME_PERIODS, resumed % 64, LEFT_OUT + 1, flags));
        return;
      end
      tick();
    end
    first_m = exact_last_m;
    exact_in_order = 1'b1;
    wait_judged(first_m + RIGHT_LINES, RIGHT_LINES + 4, exact_rule);

    // BRACKET from the lost search, CLAMP only with clamped taps
    reg_read(ADDR_FLAGS, flags);
    if ((flags & FLAG_BRACKET) == 0)
      fail($sformatf("FLAGS %h without BRACKET, although the search waited %0d lines for the bands", flags, LEFT_OUT));
    if (exact_clamped > clamped && (flags & FLAG_CLAMP) == 0)
      fail($sformatf("%s: FLAGS %h without CLAMP, although line m=%0d had taps clamped", exact_rule, flags,
                     exact_first_clamped_m));
    if ((flags & (FLAG_PAIR | FLAG_FRAME)) != 0)
      fail($sformatf("%s: FLAGS %h with PAIR or FRAME, but every line sent was whole and on time", exact_rule, flags));
    $display("bench: lines %0d to %0d left out, line %0d sent %0d below its row, line m=%0d (lowest tap %0d lines above it) started %0.1f line periods after it reached the bands, FLAGS %h",
             gap_low % 64, (resumed - 1) % 64, resumed % 64, lag, first_m, longint'(exact_origin) + first_m - 1 - resumed,
             real'(first_sol - handed) / real'(traffic_period), flags);
    $display("bench: %0d output lines judged exactly, %0d clamped after the resume", exact_judged,
             exact_clamped - clamped);
  endtask

  // Line F of the phases below lies 32 lines above the bands' newest line N, so its first word
  // drops every band's count to 0. A take reaches the bands' line_go 2 cycles later, so a line
  // taken from 2 cycles before the drop on starts on a count of 0. The lines are judged at the
  // output.
  localparam int PLACE_HELD = 0;
  localparam int PLACE_LATE = 1;


  // Traffic as in the left-out phases. Line m + 1 (taps N - 3 to N) is the last whose window the
  // bands can fill, and the sensors leave out N + 1 to N + 31 while the rows go on, so that F = N + 32
  // takes the memory place of N. In a held phase the output stalls with line m + 1 offered and
  // no credit left for its word 0, and out_ready rises at cycle shift of F's line period, F being
  // queued at cycle 48. In a late phase the sensors hold N back until F is queued, so that line
  // m + 1 is found and taken as N is stored, and F's first word follows N's last by shift cycles.
  //
  // A line taken before the drop reads its window, guarded by the second hold rule. One taken
  // within 2 cycles before the drop or in the cycle after it starts on a count of 0 and reads N
  // alone, and F's first write must wait until the line guards N's place. One offered but not
  // taken is withdrawn and reads F once it is stored. Every line is judged exactly and m must go
  // on by one.
  task automatic newest_place_phase(int mode, int shift);
    localparam int LEFT_OUT = 31;
    localparam int AFTER_LINES = 6;
    int unsigned gap_low;
    int unsigned newest;
    int unsigned resumed;
    longint offered_m;
    longint started;
    bit all;
    string name;

    name = mode == PLACE_HELD ? $sformatf("%0d lines left out, output held until cycle %0d of line F", LEFT_OUT, shift)
                              : $sformatf("%0d lines left out, newest line late, line F %0d cycles after it", LEFT_OUT, shift);
    exact_traffic(name, PERIOD_CYCLES * 5 / 4, 6, 0);
    exact_rule = "Line store and windows";
    exact_in_order = 1'b1;
    gap_low = traffic_first + 25;
    newest = gap_low - 1;
    resumed = gap_low + LEFT_OUT;
    offered_m = longint'(newest) - exact_origin - 2;
    leave_low = gap_low;
    leave_high = resumed - 1;
    leave_bands = 4'hF;
    wait_traffic_cycle(newest - 1, 0);
    if (exact_judged < 10)
      fail($sformatf("%0d output lines judged before line %0d, expected 10 or more", exact_judged, newest % 64));
    reg_write_now(ADDR_FLAGS, 32'h1FF);

    if (mode == PLACE_HELD) begin
      // 16 words of line m left, the FIFO's depth
      started = cycle;
      while (!(current_m() == offered_m - 1 && phase_word_index == LINE_WORDS - 16)) begin
        if (exact_last_m >= offered_m - 1 || cycle - started > longint'(gap_low - traffic_first + 4) * traffic_period) begin
          fail($sformatf("output line m=%0d did not reach its word %0d before line %0d was due", offered_m - 1,
                         LINE_WORDS - 16, newest % 64));
          return;
        end
        tick();
      end
      out_hold_until = cycle + longint'(LEFT_OUT + 4) * traffic_period;
      wait_traffic_cycle(resumed, shift);
      out_hold_until = cycle;
    end
    else begin
      wait_traffic_cycle(newest, 0);
      sensor_pause = 1'b1;
      wait_traffic_cycle(resumed, 49);
      sensor_pause = 1'b0;
      if (shift > 0) begin
        started = cycle;
        do begin
          all = 1'b1;
          for (int k = 0; k < 4; k++)
            if (word_pointer[k] == 0)
              all = 1'b0;
          tick();
        end while (!all && cycle - started < traffic_period);
        sensor_pause = 1'b1;
        do begin
          all = 1'b1;
          for (int k = 0; k < 4; k++)
            if (!line_whole(k, newest, 1'b0))
              all = 1'b0;
          tick();
        end while (!all && cycle - started < 2 * traffic_period);
        repeat (shift - 1)
          tick();
        sensor_pause = 1'b0;
      end
    end

    wait_judged(offered_m + AFTER_LINES, AFTER_LINES + LEFT_OUT + 8, exact_rule);
    exact_flags(exact_rule);

    $display("bench: line m=%0d (lines %0d to %0d), line %0d into the place of %0d: %0d output lines judged exactly, %0d clamped",
             offered_m, (newest - 3) % 64, newest % 64, resumed % 64, newest % 64, exact_judged, exact_clamped);
  endtask

  // The held phases release the output at these cycles of line F's period. On this design 40
  // starts the line before the drop, 50 to 54 take it from 3 cycles before the drop to 1 after it,
  // and 56 gives a withdrawal. The late phases send F 30 cycles after N, which starts the line
  // before the drop, and 16 to 14 cycles after it, which put the offer 2 to 4 cycles after the
  // drop. These timings were measured at 4 and 2 lanes on the block's own signals; a timing change
  // of the design can move them off the drop.
  task automatic newest_place_sweep();
    int held_shifts [] = '{40, 50, 51, 52, 53, 54, 56};
    int late_shifts [] = '{30, 16, 15, 14};

    foreach (held_shifts[i])
      newest_place_phase(PLACE_HELD, held_shifts[i]);
    foreach (late_shifts[i])
      newest_place_phase(PLACE_LATE, late_shifts[i]);
  endtask

  // Random pixels at one line per 320 cycles, each sensor word after three idle cycles, so that a
  // line arrives over most of its period. out_ready falls for STALL_FIRST line periods, rises for
  // HIGH_PERIODS, and so on, each stall one line period longer. After a stall the first line that
  // is not late is still being written when the restarted search finds its window, which then lies
  // about 30 lines above the bands' newest line from before the stall. Every output line that
  // starts must read its own window, exactly clamped, and output must come back after the last
  // stall.
  task automatic stall_series_phase();
    localparam int STALL_FIRST = 64;
    localparam int STALL_LAST = 74;
    localparam int HIGH_PERIODS = 60;
    localparam int SERIES_PERIOD = 320;
    localparam int SERIES_GAP = 3;
    logic [31:0] flags;
    int judged;
    longint ends;

    exact_traffic("stalls longer than the log, each a line period longer", SERIES_PERIOD, 6, SERIES_GAP);
    exact_rule = "Lags longer than the log";
    while (traffic_line < exact_first + 24)
      tick();
    if (exact_judged < 10)
      fail($sformatf("%0d output lines judged before the first stall, expected 10 or more", exact_judged));

    for (int stall = STALL_FIRST; stall <= STALL_LAST; stall++) begin
      judged = exact_judged;
      out_hold_until = cycle + longint'(stall) * traffic_period;
      ends = out_hold_until + longint'(HIGH_PERIODS) * traffic_period;
      while (cycle < ends)
        tick();
      $display("bench: stall of %0d line periods, %0d output lines judged exactly since it began, the last m=%0d",
               stall, exact_judged - judged, exact_last_m);
    end
    if (exact_judged == judged)
      fail($sformatf("East output: no output line within %0d line periods after a stall of %0d", HIGH_PERIODS,
                     STALL_LAST));
    reg_read(ADDR_FLAGS, flags);
    $display("bench: %0d output lines judged exactly, %0d clamped, FLAGS %h", exact_judged, exact_clamped, flags);
  endtask

  // Output line reference for the first entries phase
  localparam logic [31:0] FIRST_YAW = 32'h0000_2345;
  localparam logic [15:0] FIRST_YAW_SCALE = 16'h4000;
  localparam logic [15:0] FIRST_DELAY = 16'h2000;
  localparam int FIRST_LINES = 8;
  int first_judged = 0;
  bit first_line_judged = 1'b0;

  // R and e of the line parameters for one pitch
  function automatic void reciprocal(logic [31:0] pitch, output longint r, output int e);
    longint dn;
    e = 0;
    while (e < 31 && (pitch >> (e + 1)) != 0)
      e++;
    dn = (longint'(pitch) << 15) >> e;
    r = (longint'(1) << 32) / dn;
  endfunction

  function automatic longint yaw_slope(logic [31:0] yaw, logic [31:0] pitch);
    longint r;
    int e;
    longint t;
    longint s;
    reciprocal(pitch, r, e);
    t = (longint'($signed(yaw)) * longint'($signed(FIRST_YAW_SCALE))) >>> 16;
    if (t > (longint'(1) << 23) - 1)
      t = (longint'(1) << 23) - 1;
    if (t < -(longint'(1) << 23))
      t = -(longint'(1) << 23);
    s = (t * r) >>> (e + 5);
    if (s > 21845)
      s = 21845;
    if (s < -21845)
      s = -21845;
    return s;
  endfunction

  // Both rows log every line at traffic_position, and only row A's first entry has a yaw. Each
  // pixel must be the scene at its band's line position plus the slope across its ground column.
  function automatic void judge_first_line(phase_out_t line, logic [31:0] m);
    logic [31:0] above;
    int n;
    longint r;
    int e;
    longint fraction;
    longint slope;
    real base;
    real ground_line;
    real error;
    real worst;
    int worst_slot;
    int worst_word;

    above = m * traffic_pitch + traffic_pitch / 2;
    n = int'(above / traffic_pitch);
    reciprocal(traffic_pitch, r, e);
    fraction = (longint'(above - 32'(n) * traffic_pitch) * r) >> (e + 5);
    if (fraction > 4095)
      fraction = 4095;
    slope = yaw_slope(n == 0 ? FIRST_YAW : '0, traffic_pitch);
    base = real'(traffic_first) + real'(n) + (real'(fraction) + real'($signed(FIRST_DELAY))) / 4096.0;
    worst = 0.0;
    for (int t = 0; t < LINE_WORDS; t++)
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 4; p++) begin
          int column;
          column = (32 * k + 4 * t) % 512 + p;
          ground_line = base + real'(slope) * real'(480 * k + column) / 1048576.0;
          error = real'(line.words[t][32 * k + 8 * p +: 8]) - scene(ground_line, real'(480 * k + column));
          if (error < 0.0)
            error = -error;
          if (error > worst) begin
            worst = error;
            worst_slot = k;
            worst_word = t;
          end
        end
    if (worst > STALL_TOLERANCE) begin
      fail($sformatf("Line parameters: output line m=%0d, between entries %0d and %0d, differs from the scene at slope %0d by %0.0f levels (word %0d slot %0d)",
                     m, n, n + 1, slope, worst, worst_word, worst_slot));
      return;
    end
    if (m == 0)
      first_line_judged = 1'b1;
    first_judged++;
  endfunction

  // Row B logs the first line twice on one reading, so its first entry is stale, and row A's first
  // entry carries the only yaw of the phase. Output line 0 lies between the first two entries of
  // both rows, so that line alone must raise STALE and take the slope of that yaw. The search reads
  // row A's first entry right after a register read of entry 1, whose yaw is 0.
  task automatic first_entry_phase();
    logic [31:0] data;
    int unsigned first;
    longint started;

    phase_begin(FIRST_PHASE);
    phase_judge = JUDGE_FIRST;
    smooth_scene = 1'b1;
    traffic_along = 32'h5500_0000;
    traffic_first_yaw = FIRST_YAW;
    first = traffic_first;
    first_judged = 0;
    first_line_judged = 1'b0;
    phase_track_m = 1'b1;

    // Settings go first, so that the position side has left reset before the first reading.
    reg_write_now(ADDR_YAW_SCALE, {16'd0, FIRST_YAW_SCALE});
    for (int k = 0; k < 4; k++)
      reg_write_now(ADDR_DELAY + 16'(k), {16'd0, FIRST_DELAY});
    reg_write_now(ADDR_ORIGIN, traffic_position(first) + traffic_pitch / 2);
    reg_write_now(ADDR_OUT_PITCH, traffic_pitch);
    traffic_on = 1'b1;

    // second row B start of the first line, before its band lines arrive
    wait_traffic_cycle(first, 44);
    sen_row_start <= 2'b10;
    sen_row_line <= {2{6'(first)}};
    tick();
    sen_row_start <= '0;

    // first two entries of both rows, row A's entry 1 last
    wait_traffic_cycle(first + 1, 60);
    for (int r = 0; r < 2; r++) begin
      reg_read(stale_address(r, first), data);
      if ({data[(first + 1) % 32], data[first % 32]} !== {1'b0, r == 1})
        fail($sformatf("Position path: %s reads %h, expected entry %0d %s and entry %0d good",
                       r == 0 ? "STALE_A_LO" : "STALE_B_LO", data, first % 64,
                       r == 0 ? "good" : "stale after a second row start without a new reading", (first + 1) % 64));
    end
    for (int r = 1; r >= 0; r--)
      for (int unsigned line = first; line <= first + 1; line++) begin
        reg_read(log_address(r, line, 0), data);
        if (data !== traffic_position(first) + (line - first) * traffic_pitch)
          fail($sformatf("Position path: %s along %h, expected %h", entry_name(r, line), data,
                         traffic_position(first) + (line - first) * traffic_pitch));
        reg_read(log_address(r, line, 1), data);
        if (data !== (line == first ? FIRST_YAW : '0))
          fail($sformatf("Position path: %s yaw %h, expected %h", entry_name(r, line), data,
                         line == first ? FIRST_YAW : '0));
      end
    if (phase_failed)
      return;
    reg_write_now(ADDR_FLAGS, 32'h1FF);
    reg_write_now(ADDR_CTRL, 32'h1);

    wait_until_lines(1, 24, "Line start: output after the first entries");
    if (phase_failed)
      return;
    reg_read(ADDR_FIRST_LINE, data);
    if (data !== 32'd0) begin
      fail($sformatf("Line start: FIRST_LINE %0d, but line 0 lies above both rows' first entries and its windows in stored lines",
                     data));
      return;
    end
    reg_read(ADDR_FLAGS, data);
    if ((data & FLAG_STALE) == 0)
      fail($sformatf("Position path: FLAGS %h without STALE after output line m=0, whose row B interval starts at the stale first entry",
                     data));
    reg_write_now(ADDR_FLAGS, FLAG_STALE);
    wait_until_lines(FIRST_LINES, FIRST_LINES + 4, "Line start: output after the first entries");
    if (phase_failed)
      return;
    reg_read(ADDR_FLAGS, data);
    if ((data & FLAG_STALE) != 0)
      fail($sformatf("Position path: FLAGS %h with STALE after lines m=1 to %0d, whose intervals hold no stale entry", data,
                     phase_starts - 1));
    started = cycle;
    while (first_judged < FIRST_LINES && !phase_failed) begin
      if (cycle - started > 4 * traffic_period) begin
        fail($sformatf("%0d of %0d output lines judged", first_judged, FIRST_LINES));
        return;
      end
      tick();
    end
    if (phase_failed)
      return;
    if (!first_line_judged)
      fail("Line parameters: output line m=0 was not among the lines judged");
    $display("bench: %0d output lines after the first entries match the scene, line m=0 with STALE and slope %0d",
             first_judged, yaw_slope(FIRST_YAW, traffic_pitch));
  endtask

  // Span phases. DELAY_k reaches only 8 lines either way, so band high also lags its row by SPAN_LAG
  // lines, and a traffic period 64 cycles longer than an output line keeps the output waiting for
  // it. Every line then starts as band high stores its highest tap, and the lowest tap of a band at
  // a delay of d lines lies SPAN_LAG + 3 - d lines below that tap, each counted back from its own
  // band's newest line. That is 19 lines at the resting delay of SPAN_REST lines, and a span of 31
  // takes the lowest delay the register holds (-8 lines).
  //
  // Band high takes its lines SPAN_LATE cycles after the others. Were the low band to store its
  // newest line in the same cycle, line_param could judge the span on its previous newest line and
  // come out a line short.
  localparam int SPAN_LAG = 20;
  localparam int SPAN_LATE = 32;
  localparam int SPAN_REST = 4;
  localparam int SPAN_PHASE_PERIODS = 100;
  localparam logic [31:0] FLAG_SPAN = 32'h1;

  // SPAN must stay clear at a span of 30 lines and be set at 31. Of the lines shown after the DELAY
  // write, the first may have started before it and the second may have been computed before it, so
  // FLAGS is read once the third is shown. The delay then returns to rest, and the held writes of
  // the low band catch up before the next setting.
  task automatic span_case(int low, int high, int span);
    localparam int SHOWN_LINES = 3;
    localparam int SETTLE_LINES = 6;
    logic [31:0] flags;
    int delay;

    delay = SPAN_LAG + 3 - span;
    reg_write_now(ADDR_FLAGS, 32'h1FF);
    reg_write_now(ADDR_DELAY + 16'(low), {16'd0, 16'(delay * 4096)});
    wait_until_lines(phase_starts + SHOWN_LINES, SHOWN_LINES + 4, $sformatf("DELAY_%0d at %0d lines", low, delay));
    if (phase_failed)
      return;
    reg_read(ADDR_FLAGS, flags);
    if (span > 30 && (flags & FLAG_SPAN) == 0)
      fail($sformatf("Limits of the window span: FLAGS %h without SPAN, although band %0d's lowest tap lay %0d lines below band %0d's highest",
                     flags, low, span, high));
    if (span <= 30 && (flags & FLAG_SPAN) != 0)
      fail($sformatf("Limits of the window span: FLAGS %h with SPAN, although band %0d's lowest tap lay only %0d lines below band %0d's highest",
                     flags, low, span, high));

    reg_write_now(ADDR_DELAY + 16'(low), {16'd0, 16'(SPAN_REST * 4096)});
    wait_until_lines(phase_starts + SETTLE_LINES, SETTLE_LINES + 4, $sformatf("DELAY_%0d back at rest", low));
  endtask

  task automatic span_phase(int high);
    localparam int START_PERIODS = SPAN_LAG + 16;

    phase_begin($sformatf("span of the windows, band %0d highest", high));
    traffic_period = PERIOD_CYCLES + 64;
    traffic_along = 32'h3300_0000;
    for (int k = 0; k < 4; k++)
      reg_write_now(ADDR_DELAY + 16'(k), k == high ? 32'd0 : {16'd0, 16'(SPAN_REST * 4096)});

    // band high's first lines are numbered below the phase's first line and never sent
    lines_sent[high] = traffic_first - SPAN_LAG;
    leave_low = lines_sent[high];
    leave_high = traffic_first - 1;
    leave_bands = 4'(1 << high);
    traffic_queue_cycle[high] = 48 + SPAN_LATE;

    traffic_on = 1'b1;
    phase_settings(traffic_position(traffic_first) + 32'd2048, traffic_pitch);
    wait_until_lines(4, START_PERIODS, "span of the windows");
    if (phase_failed)
      return;

    for (int low = 0; low < 4; low++)
      if (low != high) begin
        span_case(low, high, 30);
        span_case(low, high, 31);
        if (phase_failed)
          return;
      end
    $display("bench: SPAN clear at 30 lines and set at 31 with band %0d highest and each other band lowest, %0d output lines",
             high, phase_starts);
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

  // The peak window holds whole output lines, back to back, from the first line after every band
  // has filled its store to the last line that ends while every band still takes lines. Its bounds
  // are the clock edges that launch the first word and take the last one, 1.5 and 0.5 periods
  // before the falling edge at which the bench checks a word.
  function automatic void report_peak_window();
    int first;
    int last;
    realtime inputs_end;

    inputs_end = band_last_line_at[0];
    for (int k = 1; k < 4; k++)
      if (band_last_line_at[k] < inputs_end)
        inputs_end = band_last_line_at[k];
    first = -1;
    last = -1;
    if (store_full_at >= 0.0)
      foreach (line_start_times[i])
        if (first < 0 && line_start_times[i] > store_full_at)
          first = i;
    if (first >= 0)
      for (int i = first; i < line_end_times.size(); i++) begin
        if (i > first && line_start_cycles[i] - line_start_cycles[i - 1] != PERIOD_CYCLES)
          break;
        if (line_end_times[i] - line_start_times[i] != real'((LINE_WORDS - 1) * WORD_CYCLES) * clk_period()
            || line_end_times[i] > inputs_end)
          break;
        last = i;
      end
    if (first < 0 || last - first + 1 < PEAK_MIN_LINES)
      fail($sformatf("the workload holds %0d full-rate output lines after the stores fill, fewer than %0d",
                     last - first + 1, PEAK_MIN_LINES));
    peak_from_ns = longint'($floor((line_start_times[first] - 1.5 * clk_period()) / 1ns));
    peak_to_ns = longint'($ceil((line_end_times[last] - 0.5 * clk_period()) / 1ns));
    $display("bench: peak window over output lines %0d to %0d, stores full at %0.1f ns, inputs end at %0.1f ns",
             first, last, store_full_at, inputs_end);
    $display("FIGURE peak_from_ns %0d", peak_from_ns);
    $display("FIGURE peak_to_ns %0d", peak_to_ns);
  endfunction

  // Watchdog
  longint watchdog_cycles = 0;

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      phase_active = 1'b0;
      fail("watchdog: the run took too long");
    end
  end

  initial begin
    load_vectors();
    watchdog_cycles = longint'(period_total) * PERIOD_CYCLES * 4 + 100000 + 400 * PERIOD_CYCLES;
    if (test_name == "stalls")
      watchdog_cycles += 4000 * PERIOD_CYCLES + 1000000;
    if (test_name == "windows")
      watchdog_cycles += 4 * SPAN_PHASE_PERIODS * (PERIOD_CYCLES + 64);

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
    if (test_name == "reset_pos")
      position_reset_stream();
    if (test_name == "mbist")
      bist_phases();
    if (test_name == "reset_core")
      reset_phases();
    if (test_name == "stalls") begin
      stall_phase("east stall", 80, 1'b0);
      stall_phase("stall with skipped sensor lines", 112, 1'b1);
      sensor_pause_phase("sensor pause, resume 31 above the hold", 31);
      sensor_pause_phase("sensor pause, resume 32 above the hold", 32);
      stall_resume_phase("sensors paused through a stall, resume at the row", 112, 0, 0);
      stall_resume_phase("sensors paused through a stall, resume 10 below the row", 80, 10, 0);
      stall_resume_phase("sensors paused through a stall, resume 15 below the row 8 line periods early", 96, 15, 8);
      left_out_phase(33);
      left_out_phase(38);
      left_out_phase(43);
      left_out_phase(27);
      left_out_phase(28);
      overwrite_phase();
      newest_place_sweep();
      stale_store_phase(0);
      stale_store_phase(40);
      stall_series_phase();
      phase_end();
    end
    if (test_name == "windows") begin
      for (int high = 0; high < 4; high++)
        span_phase(high);
      phase_end();
    end
    if (test_name == "hold") begin
      hold_phase();
      window_ahead_phase();
      withdraw_phase();
      resend_phase();
      phase_end();
    end
    if (test_name == "workload") begin
      report_throughput();
      report_peak_window();
    end
    $display("bench: %0d cycles, %0d output words and %0d register reads checked", cycle, words_checked,
             regs_checked);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
