// The band partition keeps the last 32 lines of one sensor band and resamples them along track.
// Input words are written into four line memories by line modulo four, and every word_go reads
// the four lines around one memory word's shift and interpolates its four pixels with the
// cubic lanes. Every input is registered at the partition edge and every output leaves a flop.

module tds_band
  import tds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_scan_enable,
  input  logic [3:0]  test_scan_in,
  output logic [3:0]  test_scan_out,
  input  logic [1:0]  band_index,

  // input words
  input  logic        in_valid,
  input  logic        in_sol,
  input  logic [LINE_BITS-1:0] in_line,
  input  logic [63:0] in_data,
  output logic        in_credit,

  // write hold and line status
  input  logic [LINE_BITS-1:0] keep_line,
  input  logic        keep_valid,
  input  logic        store_stale,
  output logic [LINE_BITS-1:0] newest_line,
  output logic [5:0]  line_count,
  output logic        write_held,

  // output line
  input  logic        line_go,
  input  logic [D_BITS-1:0] line_d,
  input  logic [15:0] line_s,
  input  logic        word_go,
  output logic        pix_valid,
  output logic [31:0] pix_data,
  output logic        clamp_hit,

  // memory BIST
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // Scan chains are stitched by the flow.
  assign test_scan_out = '0;

  // reset
  logic reset_n;

  tds_reset_sync u_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_in_n (rst_n),
    .reset_out_n(reset_n)
  );

  // edge registers
  logic [1:0]  band_index_reg;
  logic        in_valid_reg;
  logic        in_sol_reg;
  logic [LINE_BITS-1:0] in_line_reg;
  logic [63:0] in_data_reg;
  logic [LINE_BITS-1:0] keep_line_reg;
  logic        keep_valid_reg;
  logic        store_stale_reg;
  logic        line_go_reg;
  logic [D_BITS-1:0] line_d_reg;
  logic [15:0] line_s_reg;
  logic        word_go_reg;
  logic        bist_mode_reg;
  logic        bist_start_reg;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_index_reg <= '0;
      in_valid_reg <= 1'b0;
      in_sol_reg <= 1'b0;
      in_line_reg <= '0;
      in_data_reg <= '0;
      keep_line_reg <= '0;
      keep_valid_reg <= 1'b0;
      store_stale_reg <= 1'b0;
      line_go_reg <= 1'b0;
      line_d_reg <= '0;
      line_s_reg <= '0;
      word_go_reg <= 1'b0;
      bist_mode_reg <= 1'b0;
      bist_start_reg <= 1'b0;
    end else begin
      band_index_reg <= band_index;
      in_valid_reg <= in_valid;
      in_sol_reg <= in_sol;
      in_line_reg <= in_line;
      in_data_reg <= in_data;
      keep_line_reg <= keep_line;
      keep_valid_reg <= keep_valid;
      store_stale_reg <= store_stale;
      line_go_reg <= line_go;
      line_d_reg <= line_d;
      line_s_reg <= line_s;
      word_go_reg <= word_go;
      bist_mode_reg <= bist_mode;
      bist_start_reg <= bist_start;
    end
  end

  // tap requests
  logic            tap_valid;
  logic [6:0]      tap_word;
  logic [3:0][5:0] tap_line;
  logic [3:0][4:0] tap_phase;
  logic            tap_clamped;

  // write side
  logic        bist_hold;
  logic [LINE_BITS-1:0] window_oldest;
  logic [LINE_BITS-1:0] window_newest;
  logic        window_empty;
  logic        line_reading;
  logic [3:0]  write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;

  band_write u_write (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (in_valid_reg),
    .in_sol       (in_sol_reg),
    .in_line      (in_line_reg),
    .in_data      (in_data_reg),
    .keep_line    (keep_line_reg),
    .keep_valid   (keep_valid_reg),
    .store_stale  (store_stale_reg),
    .line_go      (line_go_reg),
    .window_oldest(window_oldest),
    .window_newest(window_newest),
    .window_empty (window_empty),
    .line_reading (line_reading),
    .tap_valid    (tap_valid),
    .tap_line     (tap_line),
    .bist_mode    (bist_mode_reg),
    .bist_hold    (bist_hold),
    .in_credit    (in_credit),
    .write_held   (write_held),
    .newest_line  (newest_line),
    .line_count   (line_count),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data)
  );

  // shifts and taps
  shift_gen u_shift (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .band_index (band_index_reg),
    .line_go    (line_go_reg),
    .line_d     (line_d_reg),
    .line_s     (line_s_reg),
    .word_go    (word_go_reg),
    .newest_line(newest_line),
    .line_count (line_count),
    .tap_valid  (tap_valid),
    .tap_word   (tap_word),
    .tap_line   (tap_line),
    .tap_phase  (tap_phase),
    .tap_clamped(tap_clamped),
    .window_oldest(window_oldest),
    .window_newest(window_newest),
    .window_empty(window_empty),
    .line_reading(line_reading)
  );

  // line memories
  localparam int TAG_BITS = 21;

  logic                data_valid;
  logic                data_again;
  logic [3:0][31:0]    tap_data;
  logic [TAG_BITS-1:0] data_tag;
  logic [3:0][4:0]     data_phase;
  logic                data_clamped;
  logic                bist_enable;
  logic                bist_a_access;
  logic                bist_b_access;
  logic                bist_write;
  logic                bist_read;
  logic [9:0]          bist_address;
  logic [31:0]         bist_data;
  logic [3:0][31:0]    port_a_data;
  logic [3:0][31:0]    port_b_capture;

  line_store #(
    .TAG_BITS(TAG_BITS)
  ) u_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (tap_valid),
    .read_word     (tap_word),
    .read_line     (tap_line),
    .read_tag      ({tap_clamped, tap_phase}),
    .data_valid    (data_valid),
    .data_again    (data_again),
    .tap_data      (tap_data),
    .data_tag      (data_tag),
    .bist_hold     (bist_hold),
    .bist_enable   (bist_enable),
    .bist_a_access (bist_a_access),
    .bist_b_access (bist_b_access),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .port_a_data   (port_a_data),
    .port_b_capture(port_b_capture)
  );

  assign {data_clamped, data_phase} = data_tag;

  // interpolator lanes
  logic [LANES-1:0][7:0] lane_pixel;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cubic_lane #(
      .INDEX(lane)
    ) u_lane (
      .clk        (clk),
      .rst_n      (reset_n),
      .tap_data   (tap_data),
      .phases     (data_phase),
      .second_half(data_again),
      .pixel      (lane_pixel[lane])
    );
  end

  // output
  band_out u_out (
    .clk         (clk),
    .rst_n       (reset_n),
    .feed_valid  (data_valid || data_again),
    .feed_second (data_again),
    .feed_clamped(data_clamped),
    .lane_pixel  (lane_pixel),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .clamp_hit   (clamp_hit)
  );

  // memory BIST
  band_mbist u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .bist_mode     (bist_mode_reg),
    .bist_start    (bist_start_reg),
    .port_a_data   (port_a_data),
    .port_b_capture(port_b_capture),
    .bist_hold     (bist_hold),
    .bist_enable   (bist_enable),
    .bist_a_access (bist_a_access),
    .bist_b_access (bist_b_access),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
