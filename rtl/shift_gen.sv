// Along-track shift of every column of the output line. Four accumulators hold D*256 + S*c
// for the four columns of the current memory word, start at the band's first word on line_go
// and step by four columns per word_go, wrapping from word 127 to word 0. The rounded shifts
// give the word's integer line at its lower-shift end, a phase of 0 to 16 sixteenths per
// column, and four tap lines around it that are clamped into the stored window.

module shift_gen
  import tds_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [1:0]      band_index,

  // output line and word requests
  input  logic            line_go,
  input  logic [D_BITS-1:0] line_d,
  input  logic [15:0]     line_s,
  input  logic            word_go,

  // stored window
  input  logic [LINE_BITS-1:0] newest_line,
  input  logic [5:0]      line_count,

  // read request for one memory word
  output logic            tap_valid,
  output logic [6:0]      tap_word,
  output logic [3:0][5:0] tap_line,
  output logic [3:0][4:0] tap_phase,
  output logic            tap_clamped,
  output logic [LINE_BITS-1:0] window_oldest,
  output logic [LINE_BITS-1:0] window_newest,
  output logic            window_empty,
  output logic            line_reading
);

  // line parameters
  localparam int SHIFT_BITS = D_BITS + 8;

  logic [SHIFT_BITS-1:0] slope_now;
  logic [5:0]  span;

  assign slope_now = SHIFT_BITS'($signed(line_s));

  always_comb begin
    if (line_count == '0) begin
      span = '0;
    end else if (line_count >= 6'(MAX_SPAN + 1)) begin
      span = 6'(MAX_SPAN);
    end else begin
      span = line_count - 1'b1;
    end
  end

  // These registers load once a line, so they sit behind a clock gate.
  logic        parameter_clk;
  logic [15:0] slope;
  logic [SHIFT_BITS-1:0] wrap_step;
  logic [LINE_BITS-1:0]  newest_snapshot;
  logic [LINE_BITS-1:0]  oldest_snapshot;
  logic                  empty_snapshot;

  tds_clock_gate u_parameter_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (line_go),
    .test_enable(test_mode),
    .gated_clk  (parameter_clk)
  );

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
      wrap_step <= '0;
      newest_snapshot <= '0;
      oldest_snapshot <= '0;
      empty_snapshot <= 1'b0;
    end else begin
      slope <= line_s;
      wrap_step <= (slope_now << 2) - (slope_now << 9);
      newest_snapshot <= newest_line;
      oldest_snapshot <= newest_line - LINE_BITS'(span);
      empty_snapshot <= line_count == '0;
    end
  end

  // first word of the line
  logic [SHIFT_BITS-1:0]      band_shift_low;
  logic [SHIFT_BITS-1:0]      band_shift_high;
  logic [3:0][SHIFT_BITS-1:0] start_shift;

  assign band_shift_low = band_index[0] ? slope_now << 5 : '0;
  assign band_shift_high = band_index[1] ? slope_now << 6 : '0;

  // Columns carry half a sixteenth (2^15) from the start, so the rounded shift is a plain bit field.
  for (genvar column = 0; column < 4; column++) begin : g_start
    assign start_shift[column] = {line_d, 8'd0} + SHIFT_BITS'('h8000) + band_shift_low + band_shift_high +
                                 slope_now * SHIFT_BITS'(column);
  end

  // column accumulators
  logic [3:0][SHIFT_BITS-1:0] column_shift;
  logic [6:0]       word;
  logic             word_valid;
  logic [SHIFT_BITS-1:0] step;

  assign step = word == 7'd127 ? wrap_step : SHIFT_BITS'($signed({slope, 2'b00}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_shift <= '0;
      word <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_go;

      if (word_go && line_go) begin
        column_shift <= start_shift;
        word <= 7'({band_index, 3'd0});
      end else if (word_go) begin
        for (int column = 0; column < 4; column++) begin
          column_shift[column] <= column_shift[column] + step;
        end
        word <= word + 1'b1;
      end
    end
  end

  // integer line and phases
  logic [3:0][LINE_BITS+3:0] rounded;
  logic [LINE_BITS-1:0] word_line;
  logic [3:0][4:0] phase;

  for (genvar column = 0; column < 4; column++) begin : g_phase
    assign rounded[column] = column_shift[column][SHIFT_BITS-1:16];
    assign phase[column] = {rounded[column][4] ^ word_line[0], rounded[column][3:0]};
  end

  assign word_line = slope[15] ? rounded[3][LINE_BITS+3:4] : rounded[0][LINE_BITS+3:4];
  assign window_oldest = oldest_snapshot;
  assign window_newest = newest_snapshot;
  assign window_empty = empty_snapshot;

  // taps clamped into the window
  logic [3:0][LINE_BITS-1:0] candidate;
  logic [3:0][LINE_BITS-1:0] newest_distance;
  logic [3:0][LINE_BITS-1:0] oldest_distance;
  logic [3:0]      above;
  logic [3:0]      below;
  logic [3:0][LINE_BITS-1:0] clamped_line;
  logic [3:0][5:0] clamped_place;

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    assign candidate[tap] = word_line + LINE_BITS'(tap) - 1'b1;
    assign newest_distance[tap] = candidate[tap] - newest_snapshot;
    assign oldest_distance[tap] = candidate[tap] - oldest_snapshot;
    assign above[tap] = !newest_distance[tap][LINE_BITS-1] && newest_distance[tap] != '0;
    assign below[tap] = oldest_distance[tap][LINE_BITS-1];
    assign clamped_line[tap] = above[tap] ? newest_snapshot : below[tap] ? oldest_snapshot : candidate[tap];
    assign clamped_place[tap] = clamped_line[tap][5:0];
  end

  // read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_word <= '0;
      tap_line <= '0;
      tap_phase <= '0;
      tap_clamped <= 1'b0;
    end else begin
      tap_valid <= word_valid;
      tap_word <= word;
      tap_line <= clamped_place;
      tap_phase <= phase;
      tap_clamped <= |(above | below);
    end
  end

  // The line's reads last until the tap request of its last word has left.
  logic [6:0] words_requested;
  logic       words_to_come;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_requested <= '0;
      words_to_come <= 1'b0;
    end else if (word_go && line_go) begin
      words_requested <= 7'd1;
      words_to_come <= 1'b1;
    end else if (word_go) begin
      words_requested <= words_requested + 1'b1;
      if (words_requested == 7'(MEM_WORDS - 1)) begin
        words_to_come <= 1'b0;
      end
    end
  end

  assign line_reading = words_to_come || word_valid || tap_valid;

  // request pacing and phase range
  logic word_go_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_go_last <= 1'b0;
    end else begin
      word_go_last <= word_go;
    end
  end

  // Flops start from any value in simulation, so the checks hold off until a clock edge has
  // seen the reset. The flag feeds only assertions and leaves nothing in synthesis.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!line_go || word_go);
      assert (WORD_CYCLES == 1 || !(word_go && word_go_last));
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_phase_check
    always @(posedge clk) begin
      if (rst_n && checks_on && word_valid) begin
        assert ((LINE_BITS + 4)'(rounded[column] - {word_line, 4'd0}) <= (LINE_BITS + 4)'(16));
      end
    end
  end

endmodule
