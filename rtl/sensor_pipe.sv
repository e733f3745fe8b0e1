// West input of the four sensor bands.
// Each band has an input register, a pairing and framing check against the
// row's log valid bits, a small skid buffer and a credit counter for the
// partition's input buffer. Ready is a flop, so it is lowered while the skid
// buffer could not take every word already on its way. A line that has fallen
// LAG_LIMIT lines behind its row's log is taken and dropped whatever the
// credits, so that no band lags its row by 64 lines, where its 6-bit number
// would pair it with a newer entry. The lag also extends each line number to
// LINE_BITS, counted down from the row's newest line. A word taken in place of
// a late word that was withdrawn waits in the input register until the skid
// buffer has room.
module sensor_pipe
  import tds_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,

  input  logic [3:0][63:0] sen_data,
  input  logic [3:0]       sen_valid,
  input  logic [3:0]       sen_sol,
  input  logic [3:0][5:0]  sen_line,
  output logic [3:0]       sen_ready,

  input  logic [63:0]      log_valid_a,
  input  logic [63:0]      log_valid_b,
  input  logic [1:0][5:0]  log_last,
  input  logic [1:0]       log_any,
  input  logic [1:0][LINE_BITS-1:0] row_line,

  output logic [3:0]       band_valid,
  output logic [3:0]       band_sol,
  output logic [3:0][LINE_BITS-1:0] band_line,
  output logic [3:0][63:0] band_data,
  input  logic [3:0]       band_credit,

  output logic             flag_pair,
  output logic             flag_frame,
  output logic             idle
);

  localparam int SKID_DEPTH = 2;
  localparam logic [5:0] LAG_LIMIT = 6'd48;
  localparam int CREDIT_BITS = $clog2(IN_CREDITS + 1);

  logic [3:0] pair_miss;
  logic [3:0] frame_error;
  logic [3:0] band_idle;

  // Flops start from any value in simulation, so the checks hold off until a clock edge has
  // seen the reset. The flag feeds only assertions and leaves nothing in synthesis.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  for (genvar k = 0; k < 4; k++) begin : g_band
    localparam bit ROW = k[0];

    logic        accept;
    logic        west_valid;
    logic        west_sol;
    logic [5:0]  west_line;
    logic [LINE_BITS-1:0] west_line_wide;
    logic [63:0] west_data;
    logic        west_late;
    logic [5:0]  open_line;
    logic [5:0]  present_line;
    logic [5:0]  present_lag;
    logic        present_late;
    logic [5:0]  held_lag;
    logic        held_late;

    logic        line_open;
    logic        line_forward;
    logic [5:0]  word_count;
    logic        paired;
    logic        forward;
    logic        push;
    logic        stall;
    logic        west_done;

    logic [LINE_BITS+64:0] skid [SKID_DEPTH];
    logic [1:0]  skid_count;
    logic [1:0]  skid_count_next;
    logic        skid_head;
    logic        skid_tail;
    logic        pop;
    logic [CREDIT_BITS-1:0] credits;

    // input register
    assign accept = sen_valid[k] && sen_ready[k];

    // lag of the presented word's line behind the row's newest logged line
    assign present_line = sen_sol[k] ? sen_line[k] : open_line;
    assign present_lag = log_last[ROW] - present_line;
    assign present_late = log_any[ROW] && (present_lag >= LAG_LIMIT);

    // A stalled word is the newest taken, so its line is open_line.
    assign held_lag = log_last[ROW] - open_line;
    assign held_late = log_any[ROW] && (held_lag >= LAG_LIMIT);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        west_valid <= 1'b0;
        west_sol <= 1'b0;
        west_line <= '0;
        west_line_wide <= '0;
        west_data <= '0;
        west_late <= 1'b0;
        open_line <= '0;
      end else if (stall) begin
        west_late <= held_late;
      end else begin
        west_valid <= accept;
        west_sol <= sen_sol[k];
        west_line <= sen_line[k];
        west_line_wide <= row_line[ROW] - LINE_BITS'(present_lag);
        west_data <= sen_data[k];
        west_late <= present_late;
        if (accept && sen_sol[k])
          open_line <= sen_line[k];
      end

    // pairing and framing
    assign paired = ROW ? log_valid_b[west_line] : log_valid_a[west_line];

    assign forward = west_valid && !west_late && (west_sol ? paired : line_open && line_forward);

    // Only a word taken in place of a withdrawn late word can find the skid buffer full.
    assign stall = forward && (skid_count == 2'(SKID_DEPTH)) && !pop;
    assign west_done = west_valid && !stall;
    assign push = forward && !stall;

    always_comb begin
      pair_miss[k] = 1'b0;
      frame_error[k] = 1'b0;
      if (west_done) begin
        if (west_sol) begin
          pair_miss[k] = !paired || west_late;
          frame_error[k] = line_open && !west_late;
        end else if (!line_open) begin
          frame_error[k] = !west_late;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        line_open <= 1'b0;
        line_forward <= 1'b0;
        word_count <= '0;
      end else if (west_done) begin
        if (west_sol) begin
          line_open <= 1'b1;
          line_forward <= paired && !west_late;
          word_count <= 6'd1;
        end else if (line_open) begin
          word_count <= word_count + 6'd1;
          if (west_late)
            line_forward <= 1'b0;
          if (word_count == 6'd63)
            line_open <= 1'b0;
        end
      end

    // skid buffer
    assign pop = (skid_count != 0) && (credits != 0);
    assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        skid_count <= '0;
        skid_head <= 1'b0;
        skid_tail <= 1'b0;
        for (int i = 0; i < SKID_DEPTH; i++)
          skid[i] <= '0;
      end else begin
        skid_count <= skid_count_next;
        if (push) begin
          skid[skid_tail] <= {west_sol, west_line_wide, west_data};
          skid_tail <= ~skid_tail;
        end
        if (pop)
          skid_head <= ~skid_head;
      end

    assign band_valid[k] = pop;
    assign {band_sol[k], band_line[k], band_data[k]} = skid[skid_head];

    // Ready counts the word in the input register and one more that may be
    // accepted while the lowered ready is still on its way. A late word waiting
    // at the port is taken in any case, since it will be dropped. The sensor may
    // withdraw it, and the word taken in its place then stalls in the input
    // register until the skid buffer has room, or until its line is late too.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        sen_ready[k] <= 1'b0;
      else
        sen_ready[k] <= !bist_mode && (({1'b0, skid_count_next} + {2'b0, accept} < 3'(SKID_DEPTH)) ||
                                       (sen_valid[k] && !accept && present_late && !stall));

    // credits for the partition input buffer
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        credits <= CREDIT_BITS'(IN_CREDITS);
      else
        credits <= credits - CREDIT_BITS'(pop) + CREDIT_BITS'(band_credit[k]);

    // buffer and credit checks
    always @(posedge clk)
      if (rst_n && checks_on) begin
        assert (!(push && (skid_count == 2'(SKID_DEPTH)) && !pop));
        assert (credits <= CREDIT_BITS'(IN_CREDITS));
      end

    assign band_idle[k] = !west_valid && (skid_count == 0) && (credits == CREDIT_BITS'(IN_CREDITS));
  end

  // flags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flag_pair <= 1'b0;
      flag_frame <= 1'b0;
    end else begin
      flag_pair <= |pair_miss;
      flag_frame <= |frame_error;
    end

  assign idle = &band_idle;

endmodule
