// Output register of the band. The lane results are collected into pix_data, and pix_valid
// rises with the last group of a word, which at four lanes is every group. The word's clamp
// flag leaves with its pixels.

module band_out
  import tds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // lane inputs in the cycle they enter the lanes
  input  logic                  feed_valid,
  input  logic                  feed_second,
  input  logic                  feed_clamped,

  // lane results, two register stages later
  input  logic [LANES-1:0][7:0] lane_pixel,

  output logic                  pix_valid,
  output logic [31:0]           pix_data,
  output logic                  clamp_hit
);

  // The lanes hold two register stages, so the word's framing is delayed to match.
  logic [1:0] stage_valid;
  logic [1:0] stage_second;
  logic [1:0] stage_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_second <= '0;
      stage_clamped <= '0;
    end else begin
      stage_valid <= {stage_valid[0], feed_valid};
      stage_second <= {stage_second[0], feed_second};
      stage_clamped <= {stage_clamped[0], feed_clamped};
    end
  end

  // word assembly
  logic            last_group;
  logic [3:0][7:0] word_pixel;

  assign last_group = WORD_CYCLES == 1 || stage_second[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      clamp_hit <= 1'b0;
    end else begin
      pix_valid <= stage_valid[1] && last_group;
      clamp_hit <= stage_valid[1] && last_group && stage_clamped[1];
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam bit SECOND = column >= LANES;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_pixel[column] <= '0;
      end else if (stage_valid[1] && stage_second[1] == SECOND) begin
        word_pixel[column] <= lane_pixel[column % LANES];
      end
    end
  end

  assign pix_data = word_pixel;

endmodule
