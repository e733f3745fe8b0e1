// One interpolator lane of the band. It takes its column's pixel from each of the four tap
// words, looks up the cubic convolution weights (a = -1/2) of the column's phase in 1/8192,
// and forms the weighted sum over two register stages. The sum is rounded, shifted back to
// pixel scale and clamped to 0..255.

module cubic_lane
  import tds_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][31:0] tap_data,
  input  logic [3:0][4:0]  phases,
  input  logic             second_half,
  output logic [7:0]       pixel
);

  // weight tables
  // The outer weights are never positive and the inner ones never negative, so the tables
  // hold magnitudes and the outer products are subtracted. Each table is one flat vector of
  // 32 entries of 14 bits, which every simulator indexes alike.
  typedef logic [32*14-1:0] weight_table_t;

  function automatic weight_table_t weight_table(int tap);
    weight_table_t table_value;
    logic [13:0] weight;

    table_value = '0;

    for (int k = 0; k < PHASES; k++) begin
      case (tap)
        0: weight = 14'(k * k * k - 32 * k * k + 256 * k);
        1: weight = 14'(3 * k * k * k - 80 * k * k + 8192);
        2: weight = 14'(-3 * k * k * k + 64 * k * k + 256 * k);
        default: weight = 14'(-k * k * k + 16 * k * k);
      endcase

      table_value[14*k +: 14] = weight;
    end

    return table_value;
  endfunction

  localparam weight_table_t BEFORE_WEIGHT = weight_table(0);
  localparam weight_table_t CENTER_WEIGHT = weight_table(1);
  localparam weight_table_t AFTER_WEIGHT = weight_table(2);
  localparam weight_table_t FAR_WEIGHT = weight_table(3);

  // column of this lane
  logic [1:0] column;
  logic [4:0] phase;

  assign column = second_half ? 2'(INDEX + LANES) : 2'(INDEX);
  assign phase = phases[column];

  // tap pixels and weights
  logic [7:0]  before_pixel;
  logic [7:0]  center_pixel;
  logic [7:0]  after_pixel;
  logic [7:0]  far_pixel;
  logic [9:0]  before_weight;
  logic [13:0] center_weight;
  logic [13:0] after_weight;
  logic [9:0]  far_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      before_pixel <= '0;
      center_pixel <= '0;
      after_pixel <= '0;
      far_pixel <= '0;
      before_weight <= '0;
      center_weight <= '0;
      after_weight <= '0;
      far_weight <= '0;
    end else begin
      before_pixel <= tap_data[0][8*column +: 8];
      center_pixel <= tap_data[1][8*column +: 8];
      after_pixel <= tap_data[2][8*column +: 8];
      far_pixel <= tap_data[3][8*column +: 8];
      before_weight <= BEFORE_WEIGHT[14*phase +: 10];
      center_weight <= CENTER_WEIGHT[14*phase +: 14];
      after_weight <= AFTER_WEIGHT[14*phase +: 14];
      far_weight <= FAR_WEIGHT[14*phase +: 10];
    end
  end

  // inner and outer products
  logic [21:0] inner_sum;
  logic [17:0] outer_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_sum <= '0;
      outer_sum <= '0;
    end else begin
      inner_sum <= center_pixel * center_weight + after_pixel * after_weight;
      outer_sum <= before_pixel * before_weight + far_pixel * far_weight;
    end
  end

  // round, scale and clamp
  logic signed [22:0] total;
  logic signed [9:0]  scaled;

  assign total = signed'({1'b0, inner_sum}) - signed'(23'(outer_sum)) + 23'sd4096;
  assign scaled = 10'(total >>> WEIGHT_SHIFT);

  always_comb begin
    if (scaled < 0) begin
      pixel = 8'd0;
    end else if (scaled > 10'sd255) begin
      pixel = 8'd255;
    end else begin
      pixel = scaled[7:0];
    end
  end

endmodule
