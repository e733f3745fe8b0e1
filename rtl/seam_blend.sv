// Seam blend between neighbouring bands, two pipeline stages.
// Words come back from the bands in issue order, so a word counter gives the
// position in the line. In words 120-8s to 127-8s the slots of bands s and s+1
// hold the same ground columns; both get a + ((b - a)(2j + 1) + 32) >>> 6.
// Only one seam is in a word at a time, so one set of four multipliers serves
// all three seams.
module seam_blend (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_valid,
  input  logic [127:0] pix_data,

  output logic         blend_valid,
  output logic         blend_sol,
  output logic [127:0] blend_data
);

  logic [6:0]        word;
  logic [2:0]        seam_hit;
  logic [1:0]        seam;
  logic [31:0]       left;
  logic [31:0]       right;

  logic              stage_valid;
  logic              stage_sol;
  logic [127:0]      stage_data;
  logic [2:0]        stage_hit;
  logic [3:0][7:0]   stage_left;
  logic [3:0][14:0]  stage_product;

  logic signed [14:0] difference [4];
  logic [3:0][7:0]   blended;

  // position in the line
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      word <= '0;
    else if (pix_valid)
      word <= word + 7'd1;

  assign seam_hit[0] = (word[6:3] == 4'd15);
  assign seam_hit[1] = (word[6:3] == 4'd14);
  assign seam_hit[2] = (word[6:3] == 4'd13);
  assign seam = seam_hit[2] ? 2'd2 : seam_hit[1] ? 2'd1 : 2'd0;

  always_comb begin
    case (seam)
      2'd1:    {right, left} = pix_data[95:32];
      2'd2:    {right, left} = pix_data[127:64];
      default: {right, left} = pix_data[63:0];
    endcase
  end

  // stage 1: difference times weight
  always_comb
    for (int p = 0; p < 4; p++)
      difference[p] = 15'($signed({1'b0, right[8*p +: 8]}) - $signed({1'b0, left[8*p +: 8]}));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_sol <= 1'b0;
      stage_data <= '0;
      stage_hit <= '0;
      stage_left <= '0;
      stage_product <= '0;
    end else begin
      stage_valid <= pix_valid;
      stage_sol <= (word == 0);
      stage_data <= pix_data;
      stage_hit <= seam_hit & {3{pix_valid}};
      for (int p = 0; p < 4; p++) begin
        stage_left[p] <= left[8*p +: 8];
        stage_product[p] <= difference[p] * $signed({9'd0, word[2:0], 2'(p), 1'b1});
      end
    end

  // stage 2: round, add and place in both slots
  always_comb
    for (int p = 0; p < 4; p++)
      blended[p] = stage_left[p] + 8'(($signed(stage_product[p]) + 15'sd32) >>> 6);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      blend_valid <= 1'b0;
      blend_sol <= 1'b0;
      blend_data <= '0;
    end else begin
      blend_valid <= stage_valid;
      blend_sol <= stage_sol;
      blend_data <= stage_data;
      if (stage_hit[0])
        blend_data[63:0] <= {blended, blended};
      if (stage_hit[1])
        blend_data[95:32] <= {blended, blended};
      if (stage_hit[2])
        blend_data[127:64] <= {blended, blended};
    end

endmodule
