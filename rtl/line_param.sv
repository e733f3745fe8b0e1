// Parameters and start of every output line.
// For line m we snapshot the settings, place both rows at P_r = ORIGIN + m*OUT_PITCH + OFFSET_r,
// bracket P_r in each row's log, and divide by the measured pitch with the radix-4 reciprocal. One
// sequential Booth multiplier then gives the yaw term, both fractions and the slope, from which the
// line position D of every band and its tap window follow. The line is offered once every band holds
// its window, and the next line is computed while this one is produced, in about 80 cycles.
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

  output logic        log_rd_req,
  output logic        log_rd_row,
  output logic [5:0]  log_rd_addr,
  input  logic        log_rd_ack,
  input  logic [63:0] log_rd_data,

  input  logic [23:0] newest_line,
  input  logic [23:0] line_count,

  output logic        line_ready,
  input  logic        line_taken,
  output logic [71:0] line_d,
  output logic [15:0] line_s,
  output logic [23:0] line_keep,
  output logic        keep_valid,
  output logic [23:0] keep_line,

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
    PITCH,
    COUNT,
    SCALE,
    RECIP_START,
    RECIP_WAIT,
    FRAC_A,
    SLOPE,
    FRAC_B,
    DRAIN,
    PARAM_1,
    PARAM_2,
    PARAM_3,
    PARAM_4,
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
  logic [31:0] pitch_product;
  logic [23:0] pitch_used;
  logic [31:0] base_position;
  logic [31:0] position [ROWS];

  // settings snapshot
  logic        snapshot;
  logic        settings_clk;
  logic [31:0] origin_q;
  logic [23:0] out_pitch_q;
  logic [31:0] offset_a_q;
  logic [31:0] offset_b_q;
  logic [15:0] yaw_scale_q;
  logic [63:0] delay_q;

  assign snapshot = (state == IDLE) && enable && !bist_mode;

  tds_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_q <= '0;
      out_pitch_q <= '0;
      offset_a_q <= '0;
      offset_b_q <= '0;
      yaw_scale_q <= '0;
      delay_q <= '0;
    end else begin
      origin_q <= origin;
      out_pitch_q <= out_pitch;
      offset_a_q <= offset_a;
      offset_b_q <= offset_b;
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
  logic [ROWS-1:0] bracket_behind;
  logic [ROWS-1:0] bracket_stale;
  logic [5:0]      bracket_addr [ROWS];
  logic [5:0]      bracket_index [ROWS];
  logic [31:0]     bracket_low [ROWS];
  logic [31:0]     bracket_high [ROWS];
  logic [31:0]     bracket_yaw [ROWS];

  assign walk_start = (state == WALK_START) ? 2'b11 : 2'b00;

  bracket u_bracket_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (walk_start[0]),
    .position     (position[0]),
    .line_started (started),
    .log_any      (log_any_a),
    .log_first    (log_first_a),
    .log_valid    (log_valid_a),
    .log_stale    (log_stale_a),
    .rd_req       (bracket_req[0]),
    .rd_addr      (bracket_addr[0]),
    .rd_ack       (bracket_ack[0]),
    .rd_data      (log_rd_data),
    .done         (bracket_done[0]),
    .skip         (bracket_skip[0]),
    .behind       (bracket_behind[0]),
    .stale        (bracket_stale[0]),
    .index        (bracket_index[0]),
    .along_low    (bracket_low[0]),
    .along_high   (bracket_high[0]),
    .yaw_low      (bracket_yaw[0])
  );

  bracket u_bracket_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (walk_start[1]),
    .position     (position[1]),
    .line_started (started),
    .log_any      (log_any_b),
    .log_first    (log_first_b),
    .log_valid    (log_valid_b),
    .log_stale    (log_stale_b),
    .rd_req       (bracket_req[1]),
    .rd_addr      (bracket_addr[1]),
    .rd_ack       (bracket_ack[1]),
    .rd_data      (log_rd_data),
    .done         (bracket_done[1]),
    .skip         (bracket_skip[1]),
    .behind       (bracket_behind[1]),
    .stale        (bracket_stale[1]),
    .index        (bracket_index[1]),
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

  // pitch and offset in the bracket
  logic [23:0] pitch [ROWS];
  logic        pitch_flag [ROWS];
  logic [23:0] distance [ROWS];
  logic        distance_far [ROWS];
  logic [4:0]  zeros [ROWS];
  logic [23:0] normalized [ROWS];
  logic [4:0]  scale_shift [ROWS];

  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    leading_zeros = 5'd23;
    for (int i = 0; i < 24; i++)
      if (value[i])
        leading_zeros = 5'(23 - i);
  endfunction

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [31:0] pitch_difference;
    logic [31:0] offset_difference;

    assign pitch_difference = bracket_high[r] - bracket_low[r];
    assign offset_difference = position[r] - bracket_low[r];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pitch[r] <= '0;
        pitch_flag[r] <= 1'b0;
        distance[r] <= '0;
        distance_far[r] <= 1'b0;
        zeros[r] <= '0;
        normalized[r] <= '0;
        scale_shift[r] <= '0;
      end else begin
        // a pitch outside 1 to 2^24-1 is clamped and flagged
        if (state == PITCH) begin
          if (pitch_difference[31:24] != 8'd0) begin
            pitch[r] <= '1;
            pitch_flag[r] <= 1'b1;
          end else if (pitch_difference[23:0] == 24'd0) begin
            pitch[r] <= 24'd1;
            pitch_flag[r] <= 1'b1;
          end else begin
            pitch[r] <= pitch_difference[23:0];
            pitch_flag[r] <= 1'b0;
          end
          distance[r] <= offset_difference[23:0];
          distance_far[r] <= offset_difference[31:24] != 8'd0;
        end

        if (state == COUNT)
          zeros[r] <= leading_zeros(pitch[r]);

        // dn in the top 16 bits, shift e + 5 = 28 - zeros
        if (state == SCALE) begin
          normalized[r] <= pitch[r] << zeros[r];
          scale_shift[r] <= 5'd28 - zeros[r];
        end
      end
    end
  end

  // reciprocals
  logic [ROWS-1:0] recip_start;
  logic [ROWS-1:0] recip_busy;
  logic [17:0]     reciprocal [ROWS];

  assign recip_start = (state == RECIP_START) ? 2'b11 : 2'b00;

  recip_r4 u_recip_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (recip_start[0]),
    .divisor (normalized[0][23:8]),
    .busy    (recip_busy[0]),
    .result  (reciprocal[0])
  );

  recip_r4 u_recip_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (recip_start[1]),
    .divisor (normalized[1][23:8]),
    .busy    (recip_busy[1]),
    .result  (reciprocal[1])
  );

  // shared multiplier
  // Radix-4 Booth, two multiplier bits per cycle from the low end. After N digits {high, low}
  // holds the product shifted left by 26 - 2N.
  logic               mul_load;
  op_t                mul_load_op;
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
  logic signed [23:0] yaw_term;
  logic signed [15:0] slope;

  always_comb begin
    load_multiplicand = '0;
    load_multiplier = '0;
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
      OP_FRAC_A: begin
        load_multiplicand = {12'd0, distance[0]};
        load_multiplier = {8'd0, reciprocal[0]};
      end
      OP_SLOPE: begin
        load_multiplicand = {{12{yaw_term[23]}}, yaw_term};
        load_multiplier = {8'd0, reciprocal[0]};
      end
      default: begin
        load_multiplicand = {12'd0, distance[1]};
        load_multiplier = {8'd0, reciprocal[1]};
      end
    endcase
  end

  logic               booth_one;
  logic               booth_two;
  logic               booth_negative;
  logic signed [35:0] partial;
  logic [36:0]        step_sum;

  assign booth_one = multiplier[0] ^ multiplier[1];
  assign booth_two = (multiplier[2:0] == 3'b011) || (multiplier[2:0] == 3'b100);
  assign booth_negative = multiplier[2] && !(multiplier[1] && multiplier[0]);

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
  assign step_sum = {mul_high, booth_negative} + {partial, booth_negative};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_op <= OP_BASE;
      multiplicand <= '0;
      multiplier <= '0;
      mul_high <= '0;
      mul_low <= '0;
      mul_count <= '0;
      mul_done <= 1'b0;
    end else begin
      mul_done <= (mul_count == 4'd1) && !mul_load;
      if (mul_load) begin
        mul_op <= mul_load_op;
        multiplicand <= load_multiplicand;
        multiplier <= {load_multiplier, 1'b0};
        mul_high <= '0;
        mul_low <= '0;
        mul_count <= load_digits;
      end else if (mul_count != 4'd0) begin
        mul_high <= $signed(step_sum[36:1]) >>> 2;
        mul_low <= {step_sum[2:1], mul_low[25:2]};
        multiplier <= multiplier >> 2;
        mul_count <= mul_count - 4'd1;
      end
    end
  end

  // product scaling
  logic signed [42:0] product_field;
  logic [4:0]         product_shift;
  logic signed [42:0] scaled;
  op_t                scaled_op;
  logic               scaled_valid;
  logic [11:0]        frac [ROWS];
  logic               slope_flag;

  assign product_field = {mul_high[22:0], mul_low[25:6]};
  assign product_shift = (mul_op == OP_FRAC_B) ? scale_shift[1] : scale_shift[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
      scaled_op <= OP_BASE;
      scaled_valid <= 1'b0;
      yaw_term <= '0;
    end else begin
      scaled_valid <= mul_done && (mul_op inside {OP_FRAC_A, OP_SLOPE, OP_FRAC_B});
      if (mul_done) begin
        scaled <= product_field >>> product_shift;
        scaled_op <= mul_op;
      end

      // T = (Y*K) >>> 16 saturated to 24 bits
      if (mul_done && (mul_op == OP_YAW)) begin
        if (mul_high > 36'sd8388607)
          yaw_term <= 24'sh7fffff;
        else if (mul_high < -36'sd8388608)
          yaw_term <= 24'sh800000;
        else
          yaw_term <= mul_high[23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac[0] <= '0;
      frac[1] <= '0;
      slope <= '0;
      slope_flag <= 1'b0;
    end else if (scaled_valid) begin
      case (scaled_op)
        OP_SLOPE: begin
          if (scaled > 43'sd21845) begin
            slope <= 16'(S_LIMIT);
            slope_flag <= 1'b1;
          end else if (scaled < -43'sd21845) begin
            slope <= -16'(S_LIMIT);
            slope_flag <= 1'b1;
          end else begin
            slope <= scaled[15:0];
            slope_flag <= 1'b0;
          end
        end
        OP_FRAC_A: begin
          if (bracket_behind[0])
            frac[0] <= '0;
          else if (distance_far[0] || (scaled[42:12] != '0))
            frac[0] <= 12'(FRAC_MAX);
          else
            frac[0] <= scaled[11:0];
        end
        default: begin
          if (bracket_behind[1])
            frac[1] <= '0;
          else if (distance_far[1] || (scaled[42:12] != '0))
            frac[1] <= 12'(FRAC_MAX);
          else
            frac[1] <= scaled[11:0];
        end
      endcase
    end
  end

  assign line_s = slope;

  // line parameters
  logic signed [25:0] slope_wide;
  logic signed [25:0] slope_480;
  logic signed [25:0] first_offset;
  logic signed [25:0] last_offset;
  logic [17:0]        line_sum [BANDS];
  logic [17:0]        band_slope [BANDS];
  logic [25:0]        first_round;
  logic [25:0]        last_round;
  logic [17:0]        band_d [BANDS];
  logic [5:0]         first_line_index [BANDS];
  logic [5:0]         last_line_index [BANDS];
  logic               param_clk;

  assign slope_wide = 26'(slope);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_480 <= '0;
      first_offset <= '0;
      last_offset <= '0;
      first_round <= '0;
      last_round <= '0;
    end else begin
      // S*480, and S*c at the lower-shift column of words 0 and 127
      if (state == PARAM_1) begin
        slope_480 <= (slope_wide <<< 9) - (slope_wide <<< 5);
        if (slope[15]) begin
          first_offset <= slope_wide + (slope_wide <<< 1);
          last_offset <= (slope_wide <<< 9) - slope_wide;
        end else begin
          first_offset <= '0;
          last_offset <= (slope_wide <<< 9) - (slope_wide <<< 2);
        end
      end

      if (state == PARAM_2) begin
        first_round <= first_offset + 26'h8000;
        last_round <= last_offset + 26'h8000;
      end
    end
  end

  // the line position registers load once a line
  tds_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (state == PARAM_3),
    .test_enable (test_mode),
    .gated_clk   (param_clk)
  );

  for (genvar k = 0; k < BANDS; k++) begin : g_band
    localparam int ROW = k % 2;

    logic signed [25:0] slope_k;
    logic [17:0]        row_base;
    logic [25:0]        first_position;
    logic [25:0]        last_position;

    if (k == 0) begin : g_none
      assign slope_k = '0;
    end else if (k == 1) begin : g_one
      assign slope_k = slope_480;
    end else if (k == 2) begin : g_two
      assign slope_k = slope_480 <<< 1;
    end else begin : g_three
      assign slope_k = slope_480 + (slope_480 <<< 1);
    end

    assign row_base = {bracket_index[ROW], frac[ROW]};
    assign first_position = {band_d[k], 8'd0} + first_round;
    assign last_position = {band_d[k], 8'd0} + last_round;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_sum[k] <= '0;
        band_slope[k] <= '0;
        first_line_index[k] <= '0;
        last_line_index[k] <= '0;
      end else begin
        if (state == PARAM_1)
          line_sum[k] <= row_base + {{2{delay_q[16*k+15]}}, delay_q[16*k +: 16]};
        if (state == PARAM_2)
          band_slope[k] <= 18'(slope_k >>> 8);
        if (state == PARAM_4) begin
          first_line_index[k] <= first_position[25:20];
          last_line_index[k] <= last_position[25:20];
        end
      end
    end

    always_ff @(posedge param_clk or negedge rst_n) begin
      if (!rst_n)
        band_d[k] <= '0;
      else
        band_d[k] <= line_sum[k] + band_slope[k];
    end

    assign line_d[18*k +: 18] = band_d[k];
  end

  // start conditions
  // Four stages over the band status: distances from the newest line, the window ends, the
  // per-band tests, and the reductions over the bands. A decision uses one sample throughout.
  logic [2:0]  eval_fill;
  logic [5:0]  e1_newest [BANDS];
  logic [5:0]  e1_count [BANDS];
  logic [5:0]  e1_first_gap [BANDS];
  logic [5:0]  e1_last_gap [BANDS];
  logic [5:0]  e2_newest [BANDS];
  logic [5:0]  e2_count [BANDS];
  logic [5:0]  e2_oldest [BANDS];
  logic [5:0]  e2_low [BANDS];
  logic [5:0]  e2_high [BANDS];
  logic [BANDS-1:0] e3_ready;
  logic [BANDS-1:0] e3_below;
  logic [BANDS-1:0] e3_empty;
  logic [5:0]  e3_low_gap [BANDS];
  logic [5:0]  e3_high_gap [BANDS];
  logic [5:0]  e3_low [BANDS];
  logic        e4_all_ready;
  logic        e4_any_below;
  logic        e4_any_empty;
  logic signed [5:0] e4_low_gap_max;
  logic signed [5:0] e4_high_gap_min;
  logic [23:0] e4_low;
  logic        eval_decide;
  logic        eval_skip;
  logic        eval_start;
  logic signed [7:0] span;
  logic        span_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eval_fill <= '0;
    else if (state != EVAL)
      eval_fill <= '0;
    else if (eval_fill != 3'd4)
      eval_fill <= eval_fill + 3'd1;
  end

  for (genvar k = 0; k < BANDS; k++) begin : g_window
    logic       first_lower;
    logic [5:0] count_less;
    logic [5:0] high_gap;
    logic [5:0] low_gap;
    logic [5:0] oldest_gap;

    assign first_lower = $signed(e1_first_gap[k]) <= $signed(e1_last_gap[k]);
    assign count_less = e1_count[k] - 6'd1;
    assign high_gap = e2_high[k] - e2_newest[k];
    assign low_gap = e2_newest[k] - e2_low[k];
    assign oldest_gap = e2_low[k] - e2_oldest[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        e1_newest[k] <= '0;
        e1_count[k] <= '0;
        e1_first_gap[k] <= '0;
        e1_last_gap[k] <= '0;
        e2_newest[k] <= '0;
        e2_count[k] <= '0;
        e2_oldest[k] <= '0;
        e2_low[k] <= '0;
        e2_high[k] <= '0;
        e3_ready[k] <= 1'b0;
        e3_below[k] <= 1'b0;
        e3_empty[k] <= 1'b1;
        e3_low_gap[k] <= '0;
        e3_high_gap[k] <= '0;
        e3_low[k] <= '0;
      end else if (state == EVAL) begin
        e1_newest[k] <= newest_line[6*k +: 6];
        e1_count[k] <= line_count[6*k +: 6];
        e1_first_gap[k] <= first_line_index[k] - newest_line[6*k +: 6];
        e1_last_gap[k] <= last_line_index[k] - newest_line[6*k +: 6];

        e2_newest[k] <= e1_newest[k];
        e2_count[k] <= e1_count[k];
        e2_oldest[k] <= e1_newest[k] - ((count_less > 6'(MAX_SPAN)) ? 6'(MAX_SPAN) : count_less);
        e2_low[k] <= (first_lower ? first_line_index[k] : last_line_index[k]) - 6'd1;
        e2_high[k] <= (first_lower ? last_line_index[k] : first_line_index[k]) + 6'd2;

        e3_empty[k] <= e2_count[k] == 6'd0;
        e3_ready[k] <= (e2_count[k] != 6'd0) && (($signed(high_gap) <= 6'sd0) || ($signed(low_gap) >= 6'(MAX_SPAN)));
        e3_below[k] <= $signed(oldest_gap) < 6'sd0;
        e3_low_gap[k] <= low_gap;
        e3_high_gap[k] <= e2_newest[k] - e2_high[k];
        e3_low[k] <= e2_low[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_all_ready <= 1'b0;
      e4_any_below <= 1'b0;
      e4_any_empty <= 1'b1;
      e4_low_gap_max <= '0;
      e4_high_gap_min <= '0;
      e4_low <= '0;
    end else if (state == EVAL) begin
      e4_all_ready <= &e3_ready;
      e4_any_below <= |e3_below;
      e4_any_empty <= |e3_empty;
      e4_low_gap_max <= span_max(e3_low_gap);
      e4_high_gap_min <= span_min(e3_high_gap);
      e4_low <= {e3_low[3], e3_low[2], e3_low[1], e3_low[0]};
    end
  end

  function automatic logic signed [5:0] span_max(input logic [5:0] gaps [BANDS]);
    span_max = $signed(gaps[0]);
    for (int k = 1; k < BANDS; k++)
      if ($signed(gaps[k]) > span_max)
        span_max = $signed(gaps[k]);
  endfunction

  function automatic logic signed [5:0] span_min(input logic [5:0] gaps [BANDS]);
    span_min = $signed(gaps[0]);
    for (int k = 1; k < BANDS; k++)
      if ($signed(gaps[k]) < span_min)
        span_min = $signed(gaps[k]);
  endfunction

  assign span = 8'(e4_low_gap_max) - 8'(e4_high_gap_min);
  assign eval_decide = (state == EVAL) && (eval_fill == 3'd4);
  assign eval_skip = eval_decide && !started && !e4_any_empty && e4_any_below;
  assign eval_start = eval_decide && !eval_skip && e4_all_ready && !bist_mode;

  // sequencer
  logic mul_idle;

  assign mul_idle = (mul_count == 4'd0) && !mul_done;

  always_comb begin
    mul_load = 1'b0;
    mul_load_op = OP_FRAC_A;
    case (state)
      BASE: begin
        mul_load = out_pitch_q != pitch_used;
        mul_load_op = OP_BASE;
      end
      PITCH: begin
        mul_load = 1'b1;
        mul_load_op = OP_YAW;
      end
      RECIP_WAIT: begin
        mul_load = (recip_busy == 2'b00) && mul_idle;
        mul_load_op = OP_FRAC_A;
      end
      FRAC_A: begin
        mul_load = mul_done;
        mul_load_op = OP_SLOPE;
      end
      SLOPE: begin
        mul_load = mul_done;
        mul_load_op = OP_FRAC_B;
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
      base_position <= '0;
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
          if (out_pitch_q == pitch_used) begin
            base_position <= origin_q + pitch_product;
            state <= POSITION;
          end else begin
            state <= BASE_MULTIPLY;
          end
        end

        BASE_MULTIPLY: begin
          if (mul_done) begin
            pitch_product <= {mul_high[5:0], mul_low};
            pitch_used <= out_pitch_q;
            state <= BASE;
          end
        end

        POSITION: begin
          position[0] <= base_position + offset_a_q;
          position[1] <= base_position + offset_b_q;
          state <= WALK_START;
        end

        WALK_START: state <= WALK;

        WALK: begin
          if (bracket_done == 2'b11)
            state <= (bracket_skip != 2'b00) ? ADVANCE : PITCH;
        end

        PITCH: state <= COUNT;

        COUNT: state <= SCALE;

        SCALE: state <= RECIP_START;

        RECIP_START: state <= RECIP_WAIT;

        RECIP_WAIT: begin
          if (mul_load)
            state <= FRAC_A;
        end

        FRAC_A: begin
          if (mul_done)
            state <= SLOPE;
        end

        SLOPE: begin
          if (mul_done)
            state <= FRAC_B;
        end

        FRAC_B: begin
          if (mul_done)
            state <= DRAIN;
        end

        DRAIN: state <= PARAM_1;

        PARAM_1: state <= PARAM_2;

        PARAM_2: state <= PARAM_3;

        PARAM_3: state <= PARAM_4;

        PARAM_4: state <= EVAL;

        EVAL: begin
          if (eval_skip)
            state <= ADVANCE;
          else if (eval_start)
            state <= READY;
        end

        READY: begin
          if (line_taken)
            state <= ADVANCE;
          else if (bist_mode)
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
      line_keep <= '0;
      span_pending <= 1'b0;
    end else begin
      if (eval_start) begin
        line_ready <= 1'b1;
        line_keep <= e4_low;
        span_pending <= span > 8'(MAX_SPAN);
      end else if (line_taken || bist_mode) begin
        line_ready <= 1'b0;
      end
    end
  end

  // started line status and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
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
      if (line_taken && line_ready) begin
        started <= 1'b1;
        keep_line <= line_keep;
        if (!started)
          first_line <= line_index;
        line_count_m <= line_index;
        flag_span <= span_pending;
        flag_stale <= |bracket_stale;
        flag_slope <= slope_flag;
        flag_pitch <= pitch_flag[0] | pitch_flag[1];
        flag_bracket <= |bracket_behind;
      end
    end
  end

  assign keep_valid = started;
  assign running = started;

endmodule
