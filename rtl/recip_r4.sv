// Radix-4 digit-recurrence reciprocal R = floor(2^32 / divisor) for 2^15 <= divisor < 2^16, after
// "Low Latency Digit-Recurrence Reciprocal and Square-Root Reciprocal Algorithm and Architecture",
// section "Reciprocal: Radix-4 Implementation", without its Newton-Raphson step.
// The residual starts at 1/4 and is kept in carry-save form. Each cycle selects one digit in -2..2
// from 7 bits of 4w and 3 bits of d, and the digits are converted on the fly into Q and Q-1.
// After nine digits the sign of the remainder picks Q or Q-1, which is the truncated quotient.
module recip_r4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic [17:0] result
);

  localparam int WIDTH = 19;
  localparam int DIGITS = 9;

  // selection on the estimate y of 4w, in sixteenths, for d in [8+i, 9+i)/16
  // The four limits are those of digits 2, 1, 0 and -1, packed from the top.
  function automatic logic [3:0] select_digit(input logic signed [6:0] y, input logic [2:0] interval);
    logic [27:0] limits;
    case (interval)
      3'd0: limits = {7'sd12, 7'sd4, -7'sd4, -7'sd13};
      3'd1: limits = {7'sd14, 7'sd4, -7'sd6, -7'sd15};
      3'd2: limits = {7'sd15, 7'sd4, -7'sd6, -7'sd16};
      3'd3: limits = {7'sd16, 7'sd4, -7'sd6, -7'sd18};
      3'd4: limits = {7'sd18, 7'sd6, -7'sd8, -7'sd20};
      3'd5: limits = {7'sd20, 7'sd6, -7'sd8, -7'sd20};
      3'd6: limits = {7'sd20, 7'sd8, -7'sd8, -7'sd22};
      default: limits = {7'sd24, 7'sd8, -7'sd8, -7'sd24};
    endcase

    // one-hot {+2, +1, -1, -2}, all zero for digit 0
    if (y >= $signed(limits[27:21]))
      select_digit = 4'b1000;
    else if (y >= $signed(limits[20:14]))
      select_digit = 4'b0100;
    else if (y >= $signed(limits[13:7]))
      select_digit = 4'b0000;
    else if (y >= $signed(limits[6:0]))
      select_digit = 4'b0010;
    else
      select_digit = 4'b0001;
  endfunction

  logic [15:0]      d;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [3:0]       digit;
  logic [17:0]      quotient;
  logic [17:0]      quotient_minus;
  logic [3:0]       count;
  logic             iterate;
  logic             finish;

  // multiple of the divisor
  logic [WIDTH-1:0] divisor_one;
  logic [WIDTH-1:0] divisor_two;
  logic [WIDTH-1:0] subtrahend;
  logic             digit_positive;
  logic             digit_negative;

  assign divisor_one = {3'b000, d};
  assign divisor_two = {2'b00, d, 1'b0};
  assign digit_positive = digit[3] | digit[2];
  assign digit_negative = digit[1] | digit[0];

  always_comb begin
    subtrahend = '0;
    if (digit[3])
      subtrahend = ~divisor_two;
    if (digit[2])
      subtrahend = ~divisor_one;
    if (digit[1])
      subtrahend = divisor_one;
    if (digit[0])
      subtrahend = divisor_two;
  end

  // residual update 4w - q*d in carry-save form
  logic [WIDTH-1:0] shifted_sum;
  logic [WIDTH-1:0] shifted_carry;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  assign shifted_sum = {sum_q[WIDTH-3:0], 2'b00};
  assign shifted_carry = {carry_q[WIDTH-3:0], 2'b00};
  assign next_sum = shifted_sum ^ shifted_carry ^ subtrahend;
  assign next_carry = {(shifted_sum[WIDTH-2:0] & shifted_carry[WIDTH-2:0])
                     | (shifted_sum[WIDTH-2:0] & subtrahend[WIDTH-2:0])
                     | (shifted_carry[WIDTH-2:0] & subtrahend[WIDTH-2:0]), digit_positive};

  // next digit from the top of 4w
  logic signed [6:0] estimate;
  logic [3:0]        next_digit;

  assign estimate = next_sum[WIDTH-3:WIDTH-9] + next_carry[WIDTH-3:WIDTH-9];
  assign next_digit = select_digit(estimate, d[14:12]);

  // on-the-fly conversion
  logic [1:0]  append_quotient;
  logic [1:0]  append_minus;
  logic [17:0] next_quotient;
  logic [17:0] next_quotient_minus;

  always_comb begin
    append_quotient = 2'd0;
    append_minus = 2'd3;
    if (digit[3]) begin
      append_quotient = 2'd2;
      append_minus = 2'd1;
    end
    if (digit[2]) begin
      append_quotient = 2'd1;
      append_minus = 2'd0;
    end
    if (digit[1]) begin
      append_quotient = 2'd3;
      append_minus = 2'd2;
    end
    if (digit[0]) begin
      append_quotient = 2'd2;
      append_minus = 2'd1;
    end
  end

  assign next_quotient = digit_negative ? {quotient_minus[15:0], append_quotient} : {quotient[15:0], append_quotient};
  assign next_quotient_minus = digit_positive ? {quotient[15:0], append_minus} : {quotient_minus[15:0], append_minus};

  // remainder sign
  logic [WIDTH-1:0] remainder;

  assign remainder = sum_q + carry_q;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterate <= 1'b0;
      finish <= 1'b0;
      count <= '0;
    end else begin
      finish <= 1'b0;
      if (start) begin
        iterate <= 1'b1;
        count <= '0;
      end else if (iterate) begin
        count <= count + 4'd1;
        if (count == 4'(DIGITS - 1)) begin
          iterate <= 1'b0;
          finish <= 1'b1;
        end
      end
    end
  end

  // recurrence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d <= '0;
      sum_q <= '0;
      carry_q <= '0;
      digit <= '0;
      quotient <= '0;
      quotient_minus <= '0;
    end else if (start) begin
      d <= divisor;
      sum_q <= WIDTH'(1) << 14;
      carry_q <= '0;
      digit <= select_digit(7'sd16, divisor[14:12]);
      quotient <= '0;
      quotient_minus <= '1;
    end else if (iterate) begin
      sum_q <= next_sum;
      carry_q <= next_carry;
      digit <= next_digit;
      quotient <= next_quotient;
      quotient_minus <= next_quotient_minus;
    end
  end

  // correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (finish) begin
      result <= remainder[WIDTH-1] ? quotient_minus : quotient;
    end
  end

  assign busy = iterate | finish;

endmodule
