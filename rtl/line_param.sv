// Parameters and start of every output line.
// For line m we snapshot the settings, bracket P_r = ORIGIN + m*OUT_PITCH + OFFSET_r in each row's
// log and take the radix-4 reciprocal of the measured pitch. One sequential Booth multiplier then
// gives the yaw term, both fractions and the slope, from which every band's line position D and tap
// window follow, one band per cycle. The line is offered once every band holds its window, and the
// next line is computed while this one is produced.
module line_param
  import tds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_mode,

  input  logic        enable,
  input  logic [31:0] origin,
  input  logic [23:0] out_pitch,
  input  logic [31:0] offset_a,
  input  logic [31:0] offset_b,
  input  logic [15:0] yaw_scale,
  input  logic [63:0] delay,

  input  logic [63:0] log_valid_a,
  input  logic [63:0] log_valid_b,
  input  logic [63:0] log_stale_a,
  input  logic [63:0] log_stale_b,
  input  logic [5:0]  log_first_a,
  input  logic [5:0]  log_first_b,
  input  logic        log_any_a,
  input  logic        log_any_b,
  input  logic [5:0]  log_last_a,
  input  logic [5:0]  log_last_b,
  input  logic [LINE_BITS-1:0] row_line_a,
  input  logic [LINE_BITS-1:0] row_line_b,

  output logic        log_rd_req,
  output logic        log_rd_row,
  output logic [5:0]  log_rd_addr,
  input  logic        log_rd_ack,
  input  logic [63:0] log_rd_data,

  input  logic [4*LINE_BITS-1:0] newest_line,
  input  logic [23:0] line_count,
  input  logic [3:0]  write_held,
  input  logic [3:0]  store_stale,

  output logic        line_ready,
  input  logic        line_taken,
  input  logic        line_open,
  output logic [4*D_BITS-1:0] line_d,
  output logic [15:0] line_s,
  output logic [4*LINE_BITS-1:0] line_keep,
  output logic        keep_valid,
  output logic [4*LINE_BITS-1:0] keep_line,

  output logic        running,
  output logic [31:0] first_line,
  output logic [31:0] line_count_m,

  output logic        flag_span,
  output logic        flag_stale,
  output logic        flag_slope,
  output logic        flag_pitch,
  output logic        flag_bracket
);

  localparam int ROWS = 2;
  localparam int BANDS = 4;
  localparam int FRAC_MAX = (1 << D_FRAC) - 1;

  typedef enum logic [4:0] {
    IDLE,
    BASE,
    BASE_MULTIPLY,
    POSITION,
    WALK_START,
    WALK,
    DIFFERENCE,
    CLAMP,
    NORMALIZE,
    RECIP_A,
    RECIP_WAIT,
    FRAC_A,
    SLOPE,
    FRAC_B,
    PARAM,
    PARAM_BAND,
    EVAL,
    READY,
    ADVANCE
  } state_t;

  typedef enum logic [2:0] {
    OP_BASE,
    OP_YAW,
    OP_FRAC_A,
    OP_SLOPE,
    OP_FRAC_B
  } op_t;

  state_t state;

  // line counters
  logic [31:0] line_index;
  logic        started;
  logic        ever_started;
  logic        walk_lost;
  logic        hold_tail;
  logic [3:0]  tail_count;
  logic        search_started;
  logic [31:0] pitch_product;
  logic [23:0] pitch_used;
  logic [31:0] position [ROWS];

  // settings snapshot
  // ORIGIN is folded into both row offsets as it is taken, and a new OUT_PITCH is noted then.
  logic        snapshot;
  logic        settings_clk;
  logic [31:0] origin_a_q;
  logic [31:0] origin_b_q;
  logic [23:0] out_pitch_q;
  logic        pitch_changed;
  logic [15:0] yaw_scale_q;
  logic [63:0] delay_q;

  assign snapshot = (state == IDLE) && enable && !bist_mode;

  tds_clock_gate u_settings_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (snapshot),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_a_q <= '0;
      origin_b_q <= '0;
      out_pitch_q <= '0;
      pitch_changed <= 1'b0;
      yaw_scale_q <= '0;
      delay_q <= '0;
    end else begin
      origin_a_q <= origin + offset_a;
      origin_b_q <= origin + offset_b;
      out_pitch_q <= out_pitch;
      pitch_changed <= out_pitch != pitch_used;
      yaw_scale_q <= yaw_scale;
      delay_q <= delay;
    end
  end

  // brackets
  logic [ROWS-1:0] walk_start;
  logic [ROWS-1:0] bracket_req;
  logic [ROWS-1:0] bracket_ack;
  logic [ROWS-1:0] bracket_done;
  logic [ROWS-1:0] bracket_skip;
  logic [ROWS-1:0] bracket_lost;
  logic [ROWS-1:0] bracket_behind;
  logic [ROWS-1:0] bracket_far;
  logic [ROWS-1:0] bracket_stale;
  logic [5:0]      bracket_addr [ROWS];
  logic [5:0]      bracket_index [ROWS];
  logic [LINE_BITS-1:0] bracket_line [ROWS];
  logic [31:0]     bracket_low [ROWS];
  logic [31:0]     bracket_high [ROWS];
  logic [31:0]     bracket_yaw [ROWS];

  assign walk_start = (state == WALK_START) ? 2'b11 : 2'b00;
  assign search_started = started && (bracket_lost == 2'b00);

  bracket u_bracket_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (walk_start[0]),
    .position     (position[0]),
    .line_started (search_started),
    .log_any      (log_any_a),
    .log_first    (log_first_a),
    .log_last     (log_last_a),
    .row_line     (row_line_a),
    .log_valid    (log_valid_a),
    .log_stale    (log_stale_a),
    .rd_req       (bracket_req[0]),
    .rd_addr      (bracket_addr[0]),
    .rd_ack       (bracket_ack[0]),
    .rd_data      (log_rd_data),
    .done         (bracket_done[0]),
    .skip         (bracket_skip[0]),
    .lost         (bracket_lost[0]),
    .behind       (bracket_behind[0]),
    .far          (bracket_far[0]),
    .stale        (bracket_stale[0]),
    .index        (bracket_index[0]),
    .index_line   (bracket_line[0]),
    .along_low    (bracket_low[0]),
    .along_high   (bracket_high[0]),
    .yaw_low      (bracket_yaw[0])
  );

  bracket u_bracket_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (walk_start[1]),
    .position     (position[1]),
    .line_started (search_started),
    .log_any      (log_any_b),
    .log_first    (log_first_b),
    .log_last     (log_last_b),
    .row_line     (row_line_b),
    .log_valid    (log_valid_b),
    .log_stale    (log_stale_b),
    .rd_req       (bracket_req[1]),
    .rd_addr      (bracket_addr[1]),
    .rd_ack       (bracket_ack[1]),
    .rd_data      (log_rd_data),
    .done         (bracket_done[1]),
    .skip         (bracket_skip[1]),
    .lost         (bracket_lost[1]),
    .behind       (bracket_behind[1]),
    .far          (bracket_far[1]),
    .stale        (bracket_stale[1]),
    .index        (bracket_index[1]),
    .index_line   (bracket_line[1]),
    .along_low    (bracket_low[1]),
    .along_high   (bracket_high[1]),
    .yaw_low      (bracket_yaw[1])
  );

  // log read port
  // The grant is held through the acknowledge and dropped after it, so the request falls for at
  // least one cycle between two reads.
  logic [ROWS-1:0] grant;
  logic            last_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      last_b <= 1'b0;
    end else if (grant == 2'b00) begin
      if (bracket_req[0] && (!bracket_req[1] || last_b))
        grant <= 2'b01;
      else if (bracket_req[1])
        grant <= 2'b10;
    end else if (log_rd_ack) begin
      grant <= 2'b00;
      last_b <= grant[1];
    end
  end

  assign log_rd_req = |(grant & bracket_req);
  assign log_rd_row = grant[1];
  assign log_rd_addr = grant[1] ? bracket_addr[1] : bracket_addr[0];
  assign bracket_ack = grant & {ROWS{log_rd_ack}};

  // pitch of each bracket
  // Each row has its own subtractor, fed only from registers that hold still once the walk is
  // done, so no state decode sits in front of the carry chain. A pitch outside 1 to 2^24-1 is
  // clamped and flagged in the next cycle. It is then shifted up to bit 23 in place, so that dn
  // is its top 16 bits and the product shift e + 5 is 28 - zeros.
  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    leading_zeros = 5'd23;
    for (int i = 0; i < 24; i++)
      if (value[i])
        leading_zeros = 5'(23 - i);
  endfunction

  logic [31:0]     pitch_difference [ROWS];
  logic [23:0]     pitch [ROWS];
  logic [ROWS-1:0] pitch_over;
  logic [ROWS-1:0] pitch_flag;
  logic [4:0]      zeros [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_pitch
    assign pitch_difference[r] = bracket_high[r] - bracket_low[r];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        pitch[r] <= '0;
        zeros[r] <= '0;
      end
      pitch_over <= '0;
      pitch_flag <= '0;
    end else if (state == DIFFERENCE) begin
      for (int r = 0; r < ROWS; r++) begin
        pitch[r] <= pitch_difference[r][23:0];
        pitch_over[r] <= pitch_difference[r][31:24] != 8'd0;
      end
    end else if (state == CLAMP) begin
      for (int r = 0; r < ROWS; r++) begin
        pitch_flag[r] <= pitch_over[r] || (pitch[r] == 24'd0);
        if (pitch_over[r])
          pitch[r] <= '1;
        else if (pitch[r] == 24'd0)
          pitch[r] <= 24'd1;
      end
    end else if (state == NORMALIZE) begin
      for (int r = 0; r < ROWS; r++) begin
        pitch[r] <= pitch[r] << leading_zeros(pitch[r]);
        zeros[r] <= leading_zeros(pitch[r]);
      end
    end
  end

  // reciprocal, row A then row B
  logic        recip_start;
  logic        recip_row;
  logic        recip_busy;
  logic [17:0] reciprocal;

  recip_r4 u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (recip_start),
    .divisor (pitch[recip_row][23:8]),
    .busy    (recip_busy),
    .result  (reciprocal)
  );

  // shared multiplier
  // Radix-4 Booth, two multiplier bits per cycle from the low end. After N digits {high, low}
  // holds the product shifted left by 26 - 2N.
  logic               mul_load;
  op_t                mul_load_op;
  logic               load_row;
  logic signed [35:0] load_multiplicand;
  logic [25:0]        load_multiplier;
  logic [3:0]         load_digits;

  op_t                mul_op;
  logic signed [35:0] multiplicand;
  logic [26:0]        multiplier;
  logic signed [35:0] mul_high;
  logic [25:0]        mul_low;
  logic [3:0]         mul_count;
  logic               mul_done;
  logic               mul_idle;
  logic signed [23:0] yaw_term;

  assign mul_idle = (mul_count == 4'd0) && !mul_done;
  assign load_row = mul_load_op == OP_FRAC_B;

  always_comb begin
    load_multiplicand = {12'd0, position[load_row][23:0]};
    load_multiplier = {8'd0, reciprocal};
    load_digits = 4'd10;
    case (mul_load_op)
      OP_BASE: begin
        load_multiplicand = {4'b0000, line_index};
        load_multiplier = {2'b00, out_pitch_q};
        load_digits = 4'd13;
      end
      OP_YAW: begin
        load_multiplicand = {{4{bracket_yaw[0][31]}}, bracket_yaw[0]};
        load_multiplier = {{10{yaw_scale_q[15]}}, yaw_scale_q};
        load_digits = 4'd8;
      end
      OP_SLOPE: begin
        load_multiplicand = {{12{yaw_term[23]}}, yaw_term};
      end
      default: ;
    endcase
  end

  // Booth digit decoded one step ahead, so a step is only the partial product select and the add
  logic               booth_one;
  logic               booth_two;
  logic               booth_negative;
  logic [2:0]         next_digit_bits;
  logic signed [35:0] partial;
  logic [35:0]        step_sum;

  assign next_digit_bits = mul_load ? {load_multiplier[1:0], 1'b0} : multiplier[4:2];

  always_comb begin
    partial = '0;
    if (booth_two)
      partial = multiplicand <<< 1;
    if (booth_one)
      partial = multiplicand;
    if (booth_negative)
      partial = ~partial;
  end

  // carry-in of the negated partial product rides in the extra low bit
  assign step_sum = 36'(({mul_high, booth_negative} + {partial, booth_negative}) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_op <= OP_BASE;
      multiplicand <= '0;
      multiplier <= '0;
      mul_high <= '0;
      mul_low <= '0;
      mul_count <= '0;
      mul_done <= 1'b0;
      booth_one <= 1'b0;
      booth_two <= 1'b0;
      booth_negative <= 1'b0;
    end else begin
      mul_done <= (mul_count == 4'd1) && !mul_load;
      booth_one <= next_digit_bits[0] ^ next_digit_bits[1];
      booth_two <= (next_digit_bits == 3'b011) || (next_digit_bits == 3'b100);
      booth_negative <= next_digit_bits[2] && !(next_digit_bits[1] && next_digit_bits[0]);
      if (mul_load) begin
        mul_op <= mul_load_op;
        multiplicand <= load_multiplicand;
        multiplier <= {load_multiplier, 1'b0};
        mul_high <= '0;
        mul_low <= '0;
        mul_count <= load_digits;
      end else if (mul_count != 4'd0) begin
        mul_high <= $signed(step_sum) >>> 2;
        mul_low <= {step_sum[1:0], mul_low[25:2]};
        multiplier <= multiplier >> 2;
        mul_count <= mul_count - 4'd1;
      end
    end
  end

  // signed limits
  // A size cast of a parameter is not read as signed by every tool, so the limits that
  // meet signed values are written as signed constants.
  localparam logic signed [42:0] SLOPE_HIGH = 43'sd21845;
  localparam logic signed [42:0] SLOPE_LOW = -43'sd21845;
  localparam logic signed [LINE_BITS-1:0] SPAN_LIMIT = 9'sd30;

  // products
  // The fraction and slope products are scaled and saturated in the cycle they complete, because
  // the next operation reloads the multiplier at the same edge.
  logic signed [42:0] product_field;
  logic [4:0]         product_shift;
  logic signed [42:0] scaled;
  logic               product_row;
  logic [11:0]        frac [ROWS];
  logic signed [15:0] slope;
  logic               slope_flag;

  assign product_row = mul_op == OP_FRAC_B;
  assign product_field = {mul_high[22:0], mul_low[25:6]};
  assign product_shift = 5'd28 - zeros[product_row];
  assign scaled = product_field >>> product_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yaw_term <= '0;
      frac[0] <= '0;
      frac[1] <= '0;
      slope <= '0;
      slope_flag <= 1'b0;
    end else if (mul_done) begin
      case (mul_op)
        // T = (Y*K) >>> 16 saturated to 24 bits
        OP_YAW: begin
          if (mul_high > 36'sd8388607)
            yaw_term <= 24'sh7fffff;
          else if (mul_high < -36'sd8388608)
            yaw_term <= 24'sh800000;
          else
            yaw_term <= mul_high[23:0];
        end
        OP_SLOPE: begin
          if (scaled > SLOPE_HIGH) begin
            slope <= 16'(S_LIMIT);
            slope_flag <= 1'b1;
          end else if (scaled < SLOPE_LOW) begin
            slope <= -16'(S_LIMIT);
            slope_flag <= 1'b1;
          end else begin
            slope <= scaled[15:0];
            slope_flag <= 1'b0;
          end
        end
        OP_FRAC_A, OP_FRAC_B: begin
          if (bracket_behind[product_row])
            frac[product_row] <= '0;
          else if ((position[product_row][31:24] != 8'd0) || (scaled[42:12] != '0))
            frac[product_row] <= 12'(FRAC_MAX);
          else
            frac[product_row] <= scaled[11:0];
        end
        default: ;
      endcase
    end
  end

  assign line_s = slope;

  // band line positions
  // Bands are done in order 0 to 3, shifting into a register bank that is clocked only here.
  // S*480*k is accumulated one band at a time. The rows' bases and the delays are loaded in
  // PARAM and shifted along with the bands, so the adder starts from flops.
  logic signed [25:0] slope_wide;
  logic signed [25:0] slope_480;
  logic signed [25:0] slope_sum;
  logic [D_BITS-1:0]  first_round;
  logic [D_BITS-1:0]  last_round;
  logic [1:0]         param_band;
  logic [D_BITS-1:0]  band_base;
  logic [D_BITS-1:0]  other_base;
  logic [63:0]        delay_queue;
  logic [D_BITS-1:0]  band_delay;
  logic [D_BITS-1:0]  band_slope;
  logic [D_BITS-1:0]  band_d [BANDS];
  logic               param_clk;

  assign slope_wide = 26'(slope);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_480 <= '0;
      slope_sum <= '0;
      first_round <= '0;
      last_round <= '0;
      param_band <= '0;
      band_base <= '0;
      other_base <= '0;
      delay_queue <= '0;
    end else begin
      // x(c) + 2^15 at the lower-shift column of words 0 and 127, above bit 8
      if (state == PARAM) begin
        slope_480 <= (slope_wide <<< 9) - (slope_wide <<< 5);
        slope_sum <= '0;
        param_band <= '0;
        band_base <= {bracket_line[0], frac[0]};
        other_base <= {bracket_line[1], frac[1]};
        delay_queue <= delay_q;
        if (slope[15]) begin
          first_round <= D_BITS'((slope_wide + (slope_wide <<< 1) + 26'sh8000) >>> 8);
          last_round <= D_BITS'(((slope_wide <<< 9) - slope_wide + 26'sh8000) >>> 8);
        end else begin
          first_round <= D_BITS'('h80);
          last_round <= D_BITS'(((slope_wide <<< 9) - (slope_wide <<< 2) + 26'sh8000) >>> 8);
        end
      end

      if (state == PARAM_BAND) begin
        slope_sum <= slope_sum + slope_480;
        param_band <= param_band + 2'd1;
        band_base <= other_base;
        other_base <= band_base;
        delay_queue <= delay_queue >> 16;
      end
    end
  end

  assign band_delay = D_BITS'($signed(delay_queue[15:0]));
  assign band_slope = D_BITS'(slope_sum >>> 8);

  tds_clock_gate u_param_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state == PARAM_BAND),
    .test_enable (test_mode),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < BANDS; k++)
        band_d[k] <= '0;
    end else begin
      for (int k = 0; k < BANDS - 1; k++)
        band_d[k] <= band_d[k + 1];
      band_d[BANDS - 1] <= band_base + band_delay + band_slope;
    end
  end

  for (genvar k = 0; k < BANDS; k++) begin : g_line_d
    assign line_d[D_BITS*k +: D_BITS] = band_d[k];
  end

  // start conditions
  // One band per cycle in three stages: the first and last tap lines, the window ends and the
  // oldest stored line, then the tests into per-band result registers. A decision waits until
  // every band has been through since EVAL was entered, and the results hold from then on.
  logic [1:0]  eval_band;
  logic [3:0]  eval_fill;
  logic [1:0]  s1_band;
  logic [LINE_BITS-1:0] s1_newest;
  logic [5:0]  s1_count;
  logic [LINE_BITS-1:0] s1_first;
  logic [LINE_BITS-1:0] s1_last;
  logic [1:0]  s2_band;
  logic [LINE_BITS-1:0] s2_newest;
  logic [5:0]  s2_count;
  logic [5:0]  s2_back;
  logic [LINE_BITS-1:0] s2_low;
  logic [LINE_BITS-1:0] keep_low [BANDS];
  logic [LINE_BITS-1:0] s2_high;
  logic [BANDS-1:0] band_ready;
  logic [BANDS-1:0] band_below;
  logic [BANDS-1:0] band_empty;
  logic [LINE_BITS-1:0] low_gap [BANDS];
  logic [LINE_BITS-1:0] high_gap [BANDS];
  logic        all_ready;
  logic        any_below;
  logic        any_empty;
  logic        span_over;
  logic        span_wide;
  logic        eval_decide;
  logic        eval_skip;
  logic        eval_start;
  logic        eval_lost;
  logic        span_pending;

  logic [D_BITS-1:0] eval_d;
  logic [LINE_BITS-1:0] eval_newest;
  logic [LINE_BITS-1:0] first_index;
  logic [LINE_BITS-1:0] last_index;
  logic [5:0]  count_less;
  logic [LINE_BITS-1:0] s2_high_gap;
  logic [LINE_BITS-1:0] s2_low_gap;
  logic        s2_held;

  assign eval_d = band_d[eval_band];
  assign eval_newest = newest_line[LINE_BITS*eval_band +: LINE_BITS];
  assign first_index = LINE_BITS'((eval_d + first_round) >> 12);
  assign last_index = LINE_BITS'((eval_d + last_round) >> 12);
  assign count_less = s1_count - 6'd1;
  assign s2_high_gap = s2_high - s2_newest;
  assign s2_low_gap = s2_newest - s2_low;

  // A band whose first write waits for keep_line gets no newer line, so it counts as ready.
  assign s2_held = started && write_held[s2_band];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_band <= '0;
      eval_fill <= '0;
      s1_band <= '0;
      s1_newest <= '0;
      s1_count <= '0;
      s1_first <= '0;
      s1_last <= '0;
      s2_band <= '0;
      s2_newest <= '0;
      s2_count <= '0;
      s2_back <= '0;
      s2_low <= '0;
      s2_high <= '0;
      band_ready <= '0;
      band_below <= '0;
      band_empty <= '1;
      for (int k = 0; k < BANDS; k++) begin
        low_gap[k] <= '0;
        high_gap[k] <= '0;
        keep_low[k] <= '0;
      end
    end else if ((state != EVAL) || eval_start) begin
      eval_band <= '0;
      eval_fill <= '0;
    end else begin
      eval_band <= eval_band + 2'd1;
      if (eval_fill != 4'd7)
        eval_fill <= eval_fill + 4'd1;

      s1_band <= eval_band;
      s1_newest <= eval_newest;
      s1_count <= line_count[6*eval_band +: 6];
      s1_first <= first_index;
      s1_last <= last_index;

      s2_band <= s1_band;
      s2_newest <= s1_newest;
      s2_count <= s1_count;
      s2_back <= (count_less > 6'(MAX_SPAN)) ? 6'(MAX_SPAN) : count_less;
      s2_low <= (slope[15] ? s1_last : s1_first) - 1'b1;
      s2_high <= (slope[15] ? s1_first : s1_last) + LINE_BITS'(2);

      band_empty[s2_band] <= s2_count == 6'd0 || store_stale[s2_band];
      band_ready[s2_band] <= (s2_count != 6'd0) && !store_stale[s2_band] &&
                             (($signed(s2_high_gap) <= 9'sd0) || ($signed(s2_low_gap) >= SPAN_LIMIT) || s2_held);
      band_below[s2_band] <= $signed(s2_low_gap) > $signed(LINE_BITS'(s2_back));
      low_gap[s2_band] <= s2_low_gap;
      high_gap[s2_band] <= s2_newest - s2_high;
      keep_low[s2_band] <= s2_low;
    end
  end

  // A variable slice of a packed port written in a clocked block is not built alike by
  // every tool, so the window bottoms are kept in an array and packed here.
  for (genvar k = 0; k < BANDS; k++) begin : g_keep
    assign line_keep[LINE_BITS*k +: LINE_BITS] = keep_low[k];
  end

  // decision
  // The span exceeds the limit when some band's lowest tap lies more than MAX_SPAN lines below
  // another band's highest, each counted back from its own newest line. The pairs are tested
  // side by side, since a maximum and a minimum of 9-bit values ahead of the subtraction do not
  // fit the cycle. A band's own pair spans one window and never exceeds the limit.
  always_comb begin
    span_wide = 1'b0;
    for (int j = 0; j < BANDS; j++)
      for (int k = 0; k < BANDS; k++)
        if (j != k)
          span_wide = span_wide |
                      ($signed({{2{low_gap[j][LINE_BITS-1]}}, low_gap[j]} - {{2{high_gap[k][LINE_BITS-1]}}, high_gap[k]}) >
                       $signed(11'(MAX_SPAN)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
      any_below <= 1'b0;
      any_empty <= 1'b1;
      span_over <= 1'b0;
    end else begin
      all_ready <= &band_ready;
      any_below <= |band_below;
      any_empty <= |band_empty;
      span_over <= span_wide;
    end
  end

  assign eval_decide = (state == EVAL) && (eval_fill == 4'd7);

  // The tests above read each band's count several cycles back. A band whose store a jump has
  // emptied since then stops the offer, or takes it back, before the band writes into the place
  // of its newest line.
  logic count_zero;
  logic withdraw;

  always_comb begin
    count_zero = 1'b0;
    for (int k = 0; k < BANDS; k++)
      count_zero = count_zero | (line_count[6*k +: 6] == 6'd0);
  end

  assign withdraw = count_zero && (state == READY) && !line_taken;
  assign eval_skip = eval_decide && !started && !any_empty && any_below;
  assign eval_start = eval_decide && !eval_skip && all_ready && !count_zero && !bist_mode;

  // A found line that waits for its bands is given up once a search has fallen 63 lines behind,
  // because the bands may be holding their writes for it and it would then wait for good. The
  // walk for the same m restarts from POSITION, since DIFFERENCE has overwritten position[].
  assign eval_lost = eval_decide && !eval_skip && !eval_start && (bracket_far != 2'b00);

  // sequencer
  always_comb begin
    mul_load = 1'b0;
    mul_load_op = OP_FRAC_A;
    recip_start = 1'b0;
    recip_row = 1'b0;
    case (state)
      BASE: begin
        mul_load = pitch_changed;
        mul_load_op = OP_BASE;
      end
      DIFFERENCE: begin
        mul_load = 1'b1;
        mul_load_op = OP_YAW;
      end
      RECIP_A: begin
        recip_start = 1'b1;
      end
      RECIP_WAIT: begin
        mul_load = !recip_busy && mul_idle;
        mul_load_op = OP_FRAC_A;
      end
      FRAC_A: begin
        mul_load = mul_done;
        mul_load_op = OP_SLOPE;
        recip_start = mul_done;
        recip_row = 1'b1;
      end
      SLOPE: begin
        mul_load = (mul_done || mul_idle) && !recip_busy;
        mul_load_op = OP_FRAC_B;
        recip_row = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      line_index <= '0;
      pitch_product <= '0;
      pitch_used <= '0;
      position[0] <= '0;
      position[1] <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (snapshot)
            state <= BASE;
        end

        // m*OUT_PITCH is kept by addition and recomputed when the pitch setting changes
        BASE: begin
          if (mul_load)
            state <= BASE_MULTIPLY;
          else
            state <= POSITION;
        end

        BASE_MULTIPLY: begin
          if (mul_done) begin
            pitch_product <= {mul_high[5:0], mul_low};
            pitch_used <= out_pitch_q;
            state <= POSITION;
          end
        end

        POSITION: begin
          position[0] <= origin_a_q + pitch_product;
          position[1] <= origin_b_q + pitch_product;
          state <= WALK_START;
        end

        WALK_START: state <= WALK;

        WALK: begin
          if (bracket_done == 2'b11) begin
            if (bracket_skip != 2'b00)
              state <= ADVANCE;
            else
              state <= DIFFERENCE;
          end
        end

        // Both walks are done, so each position is replaced by its distance above p[n].
        DIFFERENCE: begin
          position[0] <= position[0] - bracket_low[0];
          position[1] <= position[1] - bracket_low[1];
          state <= CLAMP;
        end

        CLAMP: state <= NORMALIZE;

        NORMALIZE: state <= RECIP_A;

        RECIP_A: state <= RECIP_WAIT;

        RECIP_WAIT: begin
          if (mul_load)
            state <= FRAC_A;
        end

        FRAC_A: begin
          if (mul_load)
            state <= SLOPE;
        end

        SLOPE: begin
          if (mul_load)
            state <= FRAC_B;
        end

        FRAC_B: begin
          if (mul_done)
            state <= PARAM;
        end

        PARAM: state <= PARAM_BAND;

        PARAM_BAND: begin
          if (param_band == 2'(BANDS - 1))
            state <= EVAL;
        end

        EVAL: begin
          if (eval_skip)
            state <= ADVANCE;
          else if (eval_start)
            state <= READY;
          else if (eval_lost)
            state <= POSITION;
        end

        READY: begin
          if (line_taken)
            state <= ADVANCE;
          else if (bist_mode || withdraw)
            state <= EVAL;
        end

        ADVANCE: begin
          line_index <= line_index + 32'd1;
          pitch_product <= pitch_product + 32'(pitch_used);
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // offered line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
      span_pending <= 1'b0;
    end else if (eval_start) begin
      line_ready <= 1'b1;
      span_pending <= span_over;
    end else if (line_taken || bist_mode || withdraw) begin
      line_ready <= 1'b0;
    end
  end

  // started line status and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      ever_started <= 1'b0;
      keep_line <= '0;
      first_line <= '0;
      line_count_m <= '0;
      flag_span <= 1'b0;
      flag_stale <= 1'b0;
      flag_slope <= 1'b0;
      flag_pitch <= 1'b0;
      flag_bracket <= 1'b0;
    end else begin
      flag_span <= 1'b0;
      flag_stale <= 1'b0;
      flag_slope <= 1'b0;
      flag_pitch <= 1'b0;
      flag_bracket <= 1'b0;
      // A search that lost its place in the log returns the output to the state before
      // its first line, so that lines are skipped again and no write is held.
      if (walk_lost) begin
        started <= 1'b0;
        flag_bracket <= 1'b1;
      end
      if (line_taken && line_ready) begin
        started <= 1'b1;
        ever_started <= 1'b1;
        keep_line <= line_keep;
        line_count_m <= line_index;
        if (!ever_started)
          first_line <= line_index;
        flag_span <= span_pending;
        flag_stale <= |bracket_stale;
        flag_slope <= slope_flag;
        flag_pitch <= |pitch_flag;
        flag_bracket <= |bracket_behind;
      end
    end
  end

  assign walk_lost = (state == WALK) && (bracket_done == 2'b11) && (bracket_lost != 2'b00);

  // The line in flight when a search loses its place still reads its lines,
  // so the bands keep holding until it has ended and its last reads are done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_tail <= 1'b0;
      tail_count <= '0;
    end else if (walk_lost) begin
      hold_tail <= 1'b1;
      tail_count <= 4'd15;
    end else if (hold_tail) begin
      if (line_open)
        tail_count <= 4'd15;
      else if (tail_count == 4'd0)
        hold_tail <= 1'b0;
      else
        tail_count <= tail_count - 4'd1;
    end
  end

  assign keep_valid = started || hold_tail;
  assign running = ever_started;

endmodule
