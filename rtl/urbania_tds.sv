// Urbania-TDS top: four band partitions around the spine logic.
// Every functional signal between the spine and a partition is registered here
// as well as inside the partition, so each crossing of a partition edge has a
// full cycle.
module urbania_tds
  import tds_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  sen0_data,
  input  logic [63:0]  sen1_data,
  input  logic [63:0]  sen2_data,
  input  logic [63:0]  sen3_data,
  input  logic         sen0_valid,
  input  logic         sen1_valid,
  input  logic         sen2_valid,
  input  logic         sen3_valid,
  input  logic         sen0_sol,
  input  logic         sen1_sol,
  input  logic         sen2_sol,
  input  logic         sen3_sol,
  input  logic [5:0]   sen0_line,
  input  logic [5:0]   sen1_line,
  input  logic [5:0]   sen2_line,
  input  logic [5:0]   sen3_line,
  output logic         sen0_ready,
  output logic         sen1_ready,
  output logic         sen2_ready,
  output logic         sen3_ready,
  input  logic [1:0]   sen_row_start,
  input  logic [11:0]  sen_row_line,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_sol,
  input  logic         out_ready,

  input  logic         pos_clk,
  input  logic         pos_rst_n,
  input  logic [31:0]  pos_along,
  input  logic [31:0]  pos_yaw,
  input  logic         pos_valid,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         test_scan_enable,
  input  logic         test_mbist_mode,
  input  logic [19:0]  test_scan_in,
  output logic [19:0]  test_scan_out
);

  // resets
  logic core_rst_n;
  logic pos_side_rst_n;
  logic fifo_read_rst_n;

  tds_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  // The position side's flops and the FIFO are reset with the core only.
  // pos_rst_n is sampled as data in both clock domains, so that no flop that
  // the core reads ever resets asynchronously to clk.
  tds_reset_sync u_pos_reset (
    .clk         (pos_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (pos_side_rst_n)
  );

  // The read side takes the position reset from its pos_clk synchronizer, not from the
  // pin, so the crossing starts at a flop and not at an input with 10 ns of budget.
  tds_reset_sync u_fifo_read_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (pos_side_rst_n & core_rst_n),
    .reset_out_n (fifo_read_rst_n)
  );

  // position reset, sampled
  logic       pos_run;
  logic       pos_rst_at_clk_n;
  logic       pos_run_at_clk;
  logic [2:0] pos_run_late;
  logic       pos_take;

  tds_sync u_pos_run_sync (
    .clk      (pos_clk),
    .rst_n    (pos_side_rst_n),
    .data_in  (pos_rst_n),
    .data_out (pos_run)
  );

  tds_sync u_pos_rst_clk_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (pos_rst_n),
    .data_out (pos_rst_at_clk_n)
  );

  tds_sync u_pos_run_clk_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (pos_run),
    .data_out (pos_run_at_clk)
  );

  // The log takes readings again only three cycles after the position side
  // restarts, so that every reading pushed before it stopped has drained,
  // even where each synchronizer takes an edge more.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      pos_run_late <= '0;
    else
      pos_run_late <= {pos_run_late[1:0], pos_run_at_clk};

  assign pos_take = pos_rst_at_clk_n & pos_run_at_clk & pos_run_late[2];

  // Scan chains are stitched by the flow.
  assign test_scan_out = '0;

  // test mode register and datapath rest
  // The datapath rests from the core reset until the pin's first sample, and
  // then until a started BIST has ended even if the pin falls meanwhile.
  logic bist_mode;
  logic rest;
  logic bist_ready;
  logic bist_start;
  logic bist_busy;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      bist_mode <= 1'b0;
      rest <= 1'b1;
    end else begin
      bist_mode <= test_mbist_mode;
      rest <= test_mbist_mode || bist_ready || bist_start || bist_busy;
    end

  // sensor input
  logic [3:0]       sen_ready;
  logic [3:0]       band_in_valid;
  logic [3:0]       band_in_sol;
  logic [3:0][LINE_BITS-1:0] band_in_line;
  logic [3:0][63:0] band_in_data;
  logic             flag_pair;
  logic             flag_frame;
  logic             sensor_idle;
  logic [1:0][63:0] log_valid;
  logic [1:0][63:0] log_stale;
  logic [1:0][5:0]  log_first;
  logic [1:0][5:0]  log_last;
  logic [1:0]       log_any;
  logic [3:0]       spine_credit;
  logic [1:0][LINE_BITS-1:0] row_line;
  logic [1:0][LINE_BITS-1:0] row_line_now;

  // Each row's newest logged line, counted on to LINE_BITS. The register follows log_last a
  // cycle late, as the brackets' gap counts do.
  for (genvar row = 0; row < 2; row++) begin : g_row_line
    assign row_line_now[row] = row_line[row] + LINE_BITS'(6'(log_last[row] - row_line[row][5:0]));
  end

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      row_line <= '0;
    else
      row_line <= row_line_now;

  sensor_pipe u_sensor_pipe (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_mode   (rest),
    .sen_data    ({sen3_data, sen2_data, sen1_data, sen0_data}),
    .sen_valid   ({sen3_valid, sen2_valid, sen1_valid, sen0_valid}),
    .sen_sol     ({sen3_sol, sen2_sol, sen1_sol, sen0_sol}),
    .sen_line    ({sen3_line, sen2_line, sen1_line, sen0_line}),
    .sen_ready   (sen_ready),
    .log_valid_a (log_valid[0]),
    .log_valid_b (log_valid[1]),
    .log_last    (log_last),
    .log_any     (log_any),
    .row_line    (row_line_now),
    .band_valid  (band_in_valid),
    .band_sol    (band_in_sol),
    .band_line   (band_in_line),
    .band_data   (band_in_data),
    .band_credit (spine_credit),
    .flag_pair   (flag_pair),
    .flag_frame  (flag_frame),
    .idle        (sensor_idle)
  );

  assign {sen3_ready, sen2_ready, sen1_ready, sen0_ready} = sen_ready;

  // position capture and logs
  logic        pos_push;
  logic [63:0] pos_push_data;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_pop;
  logic        pos_overflow;

  pos_capture u_pos_capture (
    .pos_clk   (pos_clk),
    .pos_rst_n (pos_side_rst_n),
    .run       (pos_run),
    .pos_valid (pos_valid),
    .pos_along (pos_along),
    .pos_yaw   (pos_yaw),
    .push      (pos_push),
    .push_data (pos_push_data)
  );

  pos_fifo u_pos_fifo (
    .wr_clk   (pos_clk),
    .wr_rst_n (pos_side_rst_n),
    .wr_en    (pos_push),
    .wr_data  (pos_push_data),
    .rd_clk   (clk),
    .rd_rst_n (fifo_read_rst_n),
    .rd_en    (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .overflow (pos_overflow)
  );

  logic             param_rd_req;
  logic             param_rd_row;
  logic [5:0]       param_rd_addr;
  logic             param_rd_ack;
  logic [63:0]      param_rd_data;
  logic             reg_rd_req;
  logic             reg_rd_row;
  logic [5:0]       reg_rd_addr;
  logic             reg_rd_ack;
  logic [63:0]      reg_rd_data;
  logic             log_bist_en;
  logic             log_bist_men;
  logic             log_bist_wen;
  logic             log_bist_ren;
  logic [5:0]       log_bist_addr;
  logic [63:0]      log_bist_din;
  logic             log_bist_active;
  logic [1:0][63:0] log_capture;
  logic             log_idle;

  pos_log u_pos_log (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bist_mode     (rest),
    .bist_active   (log_bist_active),
    .row_start     (sen_row_start),
    .row_line      (sen_row_line),
    .fifo_take     (pos_take),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .log_valid     (log_valid),
    .log_stale     (log_stale),
    .log_first     (log_first),
    .log_last      (log_last),
    .log_any       (log_any),
    .param_rd_req  (param_rd_req),
    .param_rd_row  (param_rd_row),
    .param_rd_addr (param_rd_addr),
    .param_rd_ack  (param_rd_ack),
    .param_rd_data (param_rd_data),
    .reg_rd_req    (reg_rd_req),
    .reg_rd_row    (reg_rd_row),
    .reg_rd_addr   (reg_rd_addr),
    .reg_rd_ack    (reg_rd_ack),
    .reg_rd_data   (reg_rd_data),
    .bist_en       (log_bist_en),
    .bist_men      (log_bist_men),
    .bist_wen      (log_bist_wen),
    .bist_ren      (log_bist_ren),
    .bist_addr     (log_bist_addr),
    .bist_din      (log_bist_din),
    .capture       (log_capture),
    .idle          (log_idle)
  );

  // registers
  logic        enable;
  logic [31:0] origin;
  logic [23:0] out_pitch;
  logic [31:0] offset_a;
  logic [31:0] offset_b;
  logic [15:0] yaw_scale;
  logic [63:0] delay;
  logic        running;
  logic [31:0] first_line;
  logic [31:0] line_count_m;
  logic        bist_done;
  logic [17:0] bist_fail;
  logic [8:0]  flag_set;
  logic        flag_span;
  logic        flag_stale;
  logic        flag_slope;
  logic        flag_pitch;
  logic        flag_bracket;
  logic [3:0]  spine_clamp;

  assign flag_set = {flag_bracket, pos_overflow, flag_pitch, flag_slope, flag_stale,
                     flag_frame, flag_pair, |spine_clamp, flag_span};

  reg_port u_reg_port (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .enable      (enable),
    .origin      (origin),
    .out_pitch   (out_pitch),
    .offset_a    (offset_a),
    .offset_b    (offset_b),
    .yaw_scale   (yaw_scale),
    .delay       (delay),
    .bist_start  (bist_start),
    .running     (running),
    .first_line  (first_line),
    .line_count  (line_count_m),
    .bist_ready  (bist_ready),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .flag_set    (flag_set),
    .log_valid_a (log_valid[0]),
    .log_valid_b (log_valid[1]),
    .log_stale_a (log_stale[0]),
    .log_stale_b (log_stale[1]),
    .log_rd_req  (reg_rd_req),
    .log_rd_row  (reg_rd_row),
    .log_rd_addr (reg_rd_addr),
    .log_rd_ack  (reg_rd_ack),
    .log_rd_data (reg_rd_data)
  );

  // output line parameters
  logic [3:0][LINE_BITS-1:0] spine_newest;
  logic [3:0][5:0]  spine_count;
  logic [3:0]       spine_held;
  logic             line_ready;
  logic             line_taken;
  logic [3:0][D_BITS-1:0] line_d;
  logic [15:0]      line_s;
  logic             keep_valid;
  logic [3:0][LINE_BITS-1:0] keep_line;
  logic             output_line_open;

  line_param u_line_param (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .bist_mode    (rest),
    .enable       (enable),
    .origin       (origin),
    .out_pitch    (out_pitch),
    .offset_a     (offset_a),
    .offset_b     (offset_b),
    .yaw_scale    (yaw_scale),
    .delay        (delay),
    .log_valid_a  (log_valid[0]),
    .log_valid_b  (log_valid[1]),
    .log_stale_a  (log_stale[0]),
    .log_stale_b  (log_stale[1]),
    .log_first_a  (log_first[0]),
    .log_first_b  (log_first[1]),
    .log_any_a    (log_any[0]),
    .log_any_b    (log_any[1]),
    .log_last_a   (log_last[0]),
    .log_last_b   (log_last[1]),
    .row_line_a   (row_line[0]),
    .row_line_b   (row_line[1]),
    .log_rd_ack   (param_rd_ack),
    .log_rd_data  (param_rd_data),
    .newest_line  (spine_newest),
    .line_count   (spine_count),
    .write_held   (spine_held),
    .store_stale  (store_stale),
    .line_taken   (line_taken),
    .line_open    (output_line_open),
    .log_rd_req   (param_rd_req),
    .log_rd_row   (param_rd_row),
    .log_rd_addr  (param_rd_addr),
    .line_ready   (line_ready),
    .line_d       (line_d),
    .line_s       (line_s),
    .line_keep    (),
    .keep_valid   (keep_valid),
    .keep_line    (keep_line),
    .running      (running),
    .first_line   (first_line),
    .line_count_m (line_count_m),
    .flag_span    (flag_span),
    .flag_stale   (flag_stale),
    .flag_slope   (flag_slope),
    .flag_pitch   (flag_pitch),
    .flag_bracket (flag_bracket)
  );

  // output words
  logic          word_start;
  logic          spine_pix_valid;
  logic [127:0]  spine_pix_data;
  logic          blend_valid;
  logic          blend_sol;
  logic [127:0]  blend_data;
  logic          output_idle;

  stitch_out u_stitch_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .bist_mode   (rest),
    .line_ready  (line_ready),
    .line_taken  (line_taken),
    .word_start  (word_start),
    .blend_valid (blend_valid),
    .blend_sol   (blend_sol),
    .blend_data  (blend_data),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sol     (out_sol),
    .out_ready   (out_ready),
    .idle        (output_idle),
    .line_open   (output_line_open)
  );

  seam_blend u_seam_blend (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pix_valid   (spine_pix_valid),
    .pix_data    (spine_pix_data),
    .blend_valid (blend_valid),
    .blend_sol   (blend_sol),
    .blend_data  (blend_data)
  );

  // memory BIST
  logic        band_bist_start;
  logic [3:0]  spine_bist_done;
  logic [15:0] spine_bist_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bist_mode     (bist_mode),
    .datapath_rest (sensor_idle && output_idle && log_idle),
    .bist_ready    (bist_ready),
    .start         (bist_start),
    .band_start    (band_bist_start),
    .band_done     (spine_bist_done),
    .band_fail     (spine_bist_fail),
    .log_bist_en   (log_bist_en),
    .log_bist_men  (log_bist_men),
    .log_bist_wen  (log_bist_wen),
    .log_bist_ren  (log_bist_ren),
    .log_bist_addr (log_bist_addr),
    .log_bist_din  (log_bist_din),
    .log_active    (log_bist_active),
    .log_capture   (log_capture),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // spine registers towards the partitions
  logic [3:0]       spine_in_valid;
  logic [3:0]       spine_in_sol;
  logic [3:0][LINE_BITS-1:0] spine_in_line;
  logic [3:0]       spine_stale;
  logic [3:0][63:0] spine_in_data;
  logic [3:0][LINE_BITS-1:0] spine_keep_line;
  logic             spine_keep_valid;
  logic             spine_word_go;
  logic             spine_line_go;
  logic [3:0][D_BITS-1:0] spine_line_d;
  logic [15:0]      spine_line_s;
  logic             spine_bist_mode;
  logic             spine_bist_start;
  logic             line_clk;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      spine_in_valid <= '0;
      spine_in_sol <= '0;
      spine_in_line <= '0;
      spine_stale <= '0;
      spine_in_data <= '0;
      spine_keep_line <= '0;
      spine_keep_valid <= 1'b0;
      spine_word_go <= 1'b0;
      spine_line_go <= 1'b0;
      spine_bist_mode <= 1'b0;
      spine_bist_start <= 1'b0;
    end else begin
      spine_in_valid <= band_in_valid;
      spine_in_sol <= band_in_sol;
      spine_in_line <= band_in_line;
      spine_stale <= store_stale;
      spine_in_data <= band_in_data;
      spine_keep_line <= keep_line;
      spine_keep_valid <= keep_valid;
      spine_word_go <= word_start;
      spine_line_go <= line_taken;
      spine_bist_mode <= rest;
      spine_bist_start <= band_bist_start;
    end

  // line parameters load once per output line
  tds_clock_gate u_line_gate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (line_taken),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      spine_line_d <= '0;
      spine_line_s <= '0;
    end else begin
      spine_line_d <= line_d;
      spine_line_s <= line_s;
    end

  // spine registers from the partitions
  logic [3:0]       band_credit;
  logic [3:0][LINE_BITS-1:0] band_newest;
  logic [3:0][5:0]  band_count;
  logic [3:0]       band_held;
  logic [3:0]       store_stale;
  logic [3:0][LINE_BITS-1:0] stale_newest;

  // A band's newest line that has fallen STALE_LAG lines behind its row is out of every
  // window's reach. The flag holds until the band's newest line changes, so a line number
  // that comes round again after 512 lines is never taken for a fresh one.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      store_stale <= '0;
      stale_newest <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        stale_newest[k] <= spine_newest[k];
        if (spine_newest[k] != stale_newest[k])
          store_stale[k] <= 1'b0;
        else if (LINE_BITS'(row_line[k % 2] - spine_newest[k]) >= LINE_BITS'(STALE_LAG))
          store_stale[k] <= 1'b1;
      end
    end
  logic [3:0]       band_pix_valid;
  logic [3:0][31:0] band_pix_data;
  logic [3:0]       band_clamp;
  logic [3:0]       band_bist_done;
  logic [3:0][3:0]  band_bist_fail;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      spine_credit <= '0;
      spine_newest <= '0;
      spine_count <= '0;
      spine_held <= '0;
      spine_pix_valid <= 1'b0;
      spine_pix_data <= '0;
      spine_clamp <= '0;
      spine_bist_done <= '0;
      spine_bist_fail <= '0;
    end else begin
      spine_credit <= band_credit;
      spine_newest <= band_newest;
      spine_count <= band_count;
      spine_held <= band_held;
      spine_pix_valid <= band_pix_valid[0];
      spine_pix_data <= band_pix_data;
      spine_clamp <= band_clamp;
      spine_bist_done <= band_bist_done;
      spine_bist_fail <= band_bist_fail;
    end

  // Flops start from any value in simulation, so the checks hold off until a clock edge has
  // seen the reset. The flag feeds only assertions and leaves nothing in synthesis.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk)
    if (!core_rst_n)
      checks_on <= 1'b1;

  // The bands run in lockstep, so band 0's word valid stands for all four.
  always @(posedge clk)
    if (core_rst_n && checks_on) begin
      assert (band_pix_valid == {4{band_pix_valid[0]}});
    end

  // partitions
  tds_band u_band0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[3:0]),
    .test_scan_out    (),
    .band_index       (2'd0),
    .in_valid         (spine_in_valid[0]),
    .in_sol           (spine_in_sol[0]),
    .in_line          (spine_in_line[0]),
    .in_data          (spine_in_data[0]),
    .in_credit        (band_credit[0]),
    .keep_line        (spine_keep_line[0]),
    .keep_valid       (spine_keep_valid),
    .store_stale      (spine_stale[0]),
    .newest_line      (band_newest[0]),
    .line_count       (band_count[0]),
    .write_held       (band_held[0]),
    .line_go          (spine_line_go),
    .line_d           (spine_line_d[0]),
    .line_s           (spine_line_s),
    .word_go          (spine_word_go),
    .pix_valid        (band_pix_valid[0]),
    .pix_data         (band_pix_data[0]),
    .clamp_hit        (band_clamp[0]),
    .bist_mode        (spine_bist_mode),
    .bist_start       (spine_bist_start),
    .bist_done        (band_bist_done[0]),
    .bist_fail        (band_bist_fail[0])
  );

  tds_band u_band1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[7:4]),
    .test_scan_out    (),
    .band_index       (2'd1),
    .in_valid         (spine_in_valid[1]),
    .in_sol           (spine_in_sol[1]),
    .in_line          (spine_in_line[1]),
    .in_data          (spine_in_data[1]),
    .in_credit        (band_credit[1]),
    .keep_line        (spine_keep_line[1]),
    .keep_valid       (spine_keep_valid),
    .store_stale      (spine_stale[1]),
    .newest_line      (band_newest[1]),
    .line_count       (band_count[1]),
    .write_held       (band_held[1]),
    .line_go          (spine_line_go),
    .line_d           (spine_line_d[1]),
    .line_s           (spine_line_s),
    .word_go          (spine_word_go),
    .pix_valid        (band_pix_valid[1]),
    .pix_data         (band_pix_data[1]),
    .clamp_hit        (band_clamp[1]),
    .bist_mode        (spine_bist_mode),
    .bist_start       (spine_bist_start),
    .bist_done        (band_bist_done[1]),
    .bist_fail        (band_bist_fail[1])
  );

  tds_band u_band2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[11:8]),
    .test_scan_out    (),
    .band_index       (2'd2),
    .in_valid         (spine_in_valid[2]),
    .in_sol           (spine_in_sol[2]),
    .in_line          (spine_in_line[2]),
    .in_data          (spine_in_data[2]),
    .in_credit        (band_credit[2]),
    .keep_line        (spine_keep_line[2]),
    .keep_valid       (spine_keep_valid),
    .store_stale      (spine_stale[2]),
    .newest_line      (band_newest[2]),
    .line_count       (band_count[2]),
    .write_held       (band_held[2]),
    .line_go          (spine_line_go),
    .line_d           (spine_line_d[2]),
    .line_s           (spine_line_s),
    .word_go          (spine_word_go),
    .pix_valid        (band_pix_valid[2]),
    .pix_data         (band_pix_data[2]),
    .clamp_hit        (band_clamp[2]),
    .bist_mode        (spine_bist_mode),
    .bist_start       (spine_bist_start),
    .bist_done        (band_bist_done[2]),
    .bist_fail        (band_bist_fail[2])
  );

  tds_band u_band3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[15:12]),
    .test_scan_out    (),
    .band_index       (2'd3),
    .in_valid         (spine_in_valid[3]),
    .in_sol           (spine_in_sol[3]),
    .in_line          (spine_in_line[3]),
    .in_data          (spine_in_data[3]),
    .in_credit        (band_credit[3]),
    .keep_line        (spine_keep_line[3]),
    .keep_valid       (spine_keep_valid),
    .store_stale      (spine_stale[3]),
    .newest_line      (band_newest[3]),
    .line_count       (band_count[3]),
    .write_held       (band_held[3]),
    .line_go          (spine_line_go),
    .line_d           (spine_line_d[3]),
    .line_s           (spine_line_s),
    .word_go          (spine_word_go),
    .pix_valid        (band_pix_valid[3]),
    .pix_data         (band_pix_data[3]),
    .clamp_hit        (band_clamp[3]),
    .bist_mode        (spine_bist_mode),
    .bist_start       (spine_bist_start),
    .bist_done        (band_bist_done[3]),
    .bist_fail        (band_bist_fail[3])
  );

endmodule
