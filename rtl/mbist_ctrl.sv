// Memory BIST control for the four band collars and the two position logs.
// A start pulses bist_start to the bands and runs the log collar, which keeps
// MEN and BIST_MEN low for a cycle on each side of every BIST_EN change and
// runs March C- with 0x5555... as 0 and 0xAAAA... as 1 on both logs at once.
// A band's done and fail bits count only after it has shown done low since the
// start, because a finished earlier run keeps done high until the new start
// reaches the band.
module mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             bist_mode,
  input  logic             datapath_rest,
  output logic             bist_ready,
  input  logic             start,

  output logic             band_start,
  input  logic [3:0]       band_done,
  input  logic [15:0]      band_fail,

  output logic             log_bist_en,
  output logic             log_bist_men,
  output logic             log_bist_wen,
  output logic             log_bist_ren,
  output logic [5:0]       log_bist_addr,
  output logic [63:0]      log_bist_din,
  output logic             log_active,
  input  logic [1:0][63:0] log_capture,

  output logic             busy,
  output logic             done,
  output logic [17:0]      fail
);

  typedef enum logic [2:0] {
    IDLE,
    PRE,
    ENTRY,
    MARCH,
    EXIT,
    LEAVE,
    FINISHED
  } phase_t;

  localparam logic [63:0] PATTERN_ZERO = {32{2'b01}};
  localparam logic [63:0] PATTERN_ONE = {32{2'b10}};

  phase_t      phase;
  logic        started;
  logic [2:0]  element;
  logic        second;
  logic        element_down;
  logic        element_single;
  logic        element_last;
  logic        op_write;
  logic        op_one;
  logic [1:0]  read_valid;
  logic [1:0]  read_one;
  logic [63:0] expected;
  logic [1:0]  log_fail;
  logic [3:0]  band_seen_low;
  logic        all_done;
  logic        gated_clk;

  // ready for a start
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bist_ready <= 1'b0;
    else
      bist_ready <= bist_mode && datapath_rest;

  // The collar state loads only around a run.
  tds_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start || busy),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_single = (element == 3'd0) || (element == 3'd5);
  assign element_last = element_down ? (log_bist_addr == 6'd0) : (log_bist_addr == 6'd63);
  assign op_write = (element == 3'd0) || (second && (element != 3'd5));
  assign op_one = op_write ? element[0] : (element == 3'd2) || (element == 3'd4);

  assign log_bist_wen = log_bist_men && op_write;
  assign log_bist_ren = log_bist_men && !op_write;
  assign log_bist_din = op_one ? PATTERN_ONE : PATTERN_ZERO;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      phase <= IDLE;
      started <= 1'b0;
      band_start <= 1'b0;
      log_bist_en <= 1'b0;
      log_bist_men <= 1'b0;
      log_bist_addr <= '0;
      element <= '0;
      second <= 1'b0;
    end else begin
      band_start <= start;
      if (start) begin
        phase <= PRE;
        started <= 1'b1;
        log_bist_en <= 1'b0;
        log_bist_men <= 1'b0;
      end else begin
        case (phase)
          PRE: begin
            phase <= ENTRY;
            log_bist_en <= 1'b1;
          end
          ENTRY: begin
            phase <= MARCH;
            log_bist_men <= 1'b1;
            log_bist_addr <= '0;
            element <= '0;
            second <= 1'b0;
          end
          MARCH: begin
            if (!element_single && !second) begin
              second <= 1'b1;
            end else if (!element_last) begin
              second <= 1'b0;
              log_bist_addr <= element_down ? log_bist_addr - 6'd1 : log_bist_addr + 6'd1;
            end else if (element != 3'd5) begin
              second <= 1'b0;
              element <= element + 3'd1;
              log_bist_addr <= ((element == 3'd2) || (element == 3'd3)) ? 6'd63 : 6'd0;
            end else begin
              phase <= EXIT;
              log_bist_men <= 1'b0;
            end
          end
          EXIT: begin
            phase <= LEAVE;
            log_bist_en <= 1'b0;
          end
          LEAVE: begin
            phase <= FINISHED;
          end
          default: begin
          end
        endcase
      end
    end

  assign log_active = (phase != IDLE) && (phase != FINISHED);

  // compare read data, which reaches the capture flops two cycles after the read
  assign expected = read_one[1] ? PATTERN_ONE : PATTERN_ZERO;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= '0;
      read_one <= '0;
      log_fail <= '0;
      band_seen_low <= '0;
    end else begin
      read_valid <= {read_valid[0], log_bist_ren};
      read_one <= {read_one[0], op_one};
      if (start) begin
        log_fail <= '0;
        band_seen_low <= '0;
      end else begin
        for (int r = 0; r < 2; r++)
          if (read_valid[1] && (log_capture[r] != expected))
            log_fail[r] <= 1'b1;
        band_seen_low <= band_seen_low | ~band_done;
      end
    end

  // results
  assign all_done = (phase == FINISHED) && (&(band_seen_low & band_done));
  assign busy = started && !all_done;
  assign done = started && all_done;

  for (genvar k = 0; k < 4; k++) begin : g_band_fail
    assign fail[4*k +: 4] = band_fail[4*k +: 4] & {4{band_seen_low[k]}};
  end

  assign fail[17:16] = log_fail;

endmodule
