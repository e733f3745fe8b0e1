// Register file behind the request/acknowledge port.
// The port inputs are registered, so a request is still seen for two cycles
// after the one it was accepted in, and the cycle of reg_ack and the one after
// it take no new request. Log entries are read through pos_log and acknowledge
// when their data returns. Settings sit behind clock gates because they load
// only on writes.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        enable,
  output logic [31:0] origin,
  output logic [23:0] out_pitch,
  output logic [31:0] offset_a,
  output logic [31:0] offset_b,
  output logic [15:0] yaw_scale,
  output logic [63:0] delay,
  output logic        bist_start,

  input  logic        running,
  input  logic [31:0] first_line,
  input  logic [31:0] line_count,
  input  logic        bist_ready,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [17:0] bist_fail,
  input  logic [8:0]  flag_set,
  input  logic [63:0] log_valid_a,
  input  logic [63:0] log_valid_b,
  input  logic [63:0] log_stale_a,
  input  logic [63:0] log_stale_b,

  output logic        log_rd_req,
  output logic        log_rd_row,
  output logic [5:0]  log_rd_addr,
  input  logic        log_rd_ack,
  input  logic [63:0] log_rd_data
);

  localparam logic [15:0] ADDR_CTRL       = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0001;
  localparam logic [15:0] ADDR_FLAGS      = 16'h0002;
  localparam logic [15:0] ADDR_BIST_FAIL  = 16'h0003;
  localparam logic [15:0] ADDR_FIRST_LINE = 16'h0004;
  localparam logic [15:0] ADDR_LINE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_ORIGIN     = 16'h0010;
  localparam logic [15:0] ADDR_OUT_PITCH  = 16'h0011;
  localparam logic [15:0] ADDR_OFFSET_A   = 16'h0012;
  localparam logic [15:0] ADDR_OFFSET_B   = 16'h0013;
  localparam logic [15:0] ADDR_YAW_SCALE  = 16'h0014;
  localparam logic [15:0] ADDR_DELAY      = 16'h0018;
  localparam logic [15:0] ADDR_VALID_A_LO = 16'h0020;
  localparam logic [15:0] ADDR_VALID_A_HI = 16'h0021;
  localparam logic [15:0] ADDR_VALID_B_LO = 16'h0022;
  localparam logic [15:0] ADDR_VALID_B_HI = 16'h0023;
  localparam logic [15:0] ADDR_STALE_A_LO = 16'h0024;
  localparam logic [15:0] ADDR_STALE_A_HI = 16'h0025;
  localparam logic [15:0] ADDR_STALE_B_LO = 16'h0026;
  localparam logic [15:0] ADDR_STALE_B_HI = 16'h0027;

  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  logic        ack_gap;
  logic        accept;
  logic        log_access;
  logic        log_half;
  logic        write;
  logic [31:0] read_value;
  logic [8:0]  flags;
  logic [8:0]  flag_clear;

  // port registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end

  // transfer control
  assign accept = req_q && !log_rd_req && !reg_ack && !ack_gap;
  assign log_access = (addr_q[15:8] == 8'h01) && !write_q;
  assign write = accept && write_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack <= 1'b0;
      ack_gap <= 1'b0;
      reg_rdata <= '0;
      log_rd_req <= 1'b0;
      log_rd_row <= 1'b0;
      log_rd_addr <= '0;
      log_half <= 1'b0;
    end else begin
      ack_gap <= reg_ack;
      reg_ack <= (accept && !log_access) || (log_rd_req && log_rd_ack);
      if (accept && !write_q && !log_access)
        reg_rdata <= read_value;
      else if (log_rd_req && log_rd_ack)
        reg_rdata <= log_half ? log_rd_data[63:32] : log_rd_data[31:0];
      if (accept && log_access) begin
        log_rd_req <= 1'b1;
        log_rd_row <= addr_q[7];
        log_rd_addr <= addr_q[6:1];
        log_half <= addr_q[0];
      end else if (log_rd_ack) begin
        log_rd_req <= 1'b0;
      end
    end

  // control and flags
  assign flag_clear = (write && (addr_q == ADDR_FLAGS)) ? wdata_q[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable <= 1'b0;
      bist_start <= 1'b0;
      flags <= '0;
    end else begin
      if (write && (addr_q == ADDR_CTRL))
        enable <= wdata_q[0];
      bist_start <= write && (addr_q == ADDR_CTRL) && wdata_q[1] && bist_ready && !bist_busy;
      flags <= (flags & ~flag_clear) | flag_set;
    end

  // settings
  localparam int SETTINGS = 9;
  localparam int SET_ORIGIN = 0;
  localparam int SET_OUT_PITCH = 1;
  localparam int SET_OFFSET_A = 2;
  localparam int SET_OFFSET_B = 3;
  localparam int SET_YAW_SCALE = 4;
  localparam int SET_DELAY = 5;

  logic [SETTINGS-1:0] setting_load;
  logic [SETTINGS-1:0] setting_clk;

  assign setting_load[SET_ORIGIN] = write && (addr_q == ADDR_ORIGIN);
  assign setting_load[SET_OUT_PITCH] = write && (addr_q == ADDR_OUT_PITCH);
  assign setting_load[SET_OFFSET_A] = write && (addr_q == ADDR_OFFSET_A);
  assign setting_load[SET_OFFSET_B] = write && (addr_q == ADDR_OFFSET_B);
  assign setting_load[SET_YAW_SCALE] = write && (addr_q == ADDR_YAW_SCALE);

  for (genvar k = 0; k < 4; k++) begin : g_delay_load
    assign setting_load[SET_DELAY + k] = write && (addr_q == ADDR_DELAY + 16'(k));
  end

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting_gate
    tds_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (setting_load[i]),
      .test_enable (test_mode),
      .gated_clk   (setting_clk[i])
    );
  end

  always_ff @(posedge setting_clk[SET_ORIGIN] or negedge rst_n)
    if (!rst_n)
      origin <= '0;
    else
      origin <= wdata_q;

  always_ff @(posedge setting_clk[SET_OUT_PITCH] or negedge rst_n)
    if (!rst_n)
      out_pitch <= '0;
    else
      out_pitch <= wdata_q[23:0];

  always_ff @(posedge setting_clk[SET_OFFSET_A] or negedge rst_n)
    if (!rst_n)
      offset_a <= '0;
    else
      offset_a <= wdata_q;

  always_ff @(posedge setting_clk[SET_OFFSET_B] or negedge rst_n)
    if (!rst_n)
      offset_b <= '0;
    else
      offset_b <= wdata_q;

  always_ff @(posedge setting_clk[SET_YAW_SCALE] or negedge rst_n)
    if (!rst_n)
      yaw_scale <= '0;
    else
      yaw_scale <= wdata_q[15:0];

  for (genvar k = 0; k < 4; k++) begin : g_delay
    logic [15:0] value;

    always_ff @(posedge setting_clk[SET_DELAY + k] or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else
        value <= wdata_q[15:0];

    assign delay[16*k +: 16] = value;
  end

  // read data
  // The address is decoded into a one-hot select as it is registered, so the read path
  // from a far register to reg_rdata is an AND-OR tree with no decoder in front.
  localparam int READS = 23;

  logic [15:0]            read_address [READS];
  logic [READS-1:0]       read_select;
  logic [READS-1:0][31:0] read_source;

  assign read_address[0] = ADDR_CTRL;
  assign read_address[1] = ADDR_STATUS;
  assign read_address[2] = ADDR_FLAGS;
  assign read_address[3] = ADDR_BIST_FAIL;
  assign read_address[4] = ADDR_FIRST_LINE;
  assign read_address[5] = ADDR_LINE_COUNT;
  assign read_address[6] = ADDR_ORIGIN;
  assign read_address[7] = ADDR_OUT_PITCH;
  assign read_address[8] = ADDR_OFFSET_A;
  assign read_address[9] = ADDR_OFFSET_B;
  assign read_address[10] = ADDR_YAW_SCALE;
  assign read_address[11] = ADDR_DELAY;
  assign read_address[12] = ADDR_DELAY + 16'd1;
  assign read_address[13] = ADDR_DELAY + 16'd2;
  assign read_address[14] = ADDR_DELAY + 16'd3;
  assign read_address[15] = ADDR_VALID_A_LO;
  assign read_address[16] = ADDR_VALID_A_HI;
  assign read_address[17] = ADDR_VALID_B_LO;
  assign read_address[18] = ADDR_VALID_B_HI;
  assign read_address[19] = ADDR_STALE_A_LO;
  assign read_address[20] = ADDR_STALE_A_HI;
  assign read_address[21] = ADDR_STALE_B_LO;
  assign read_address[22] = ADDR_STALE_B_HI;

  assign read_source[0] = {31'd0, enable};
  assign read_source[1] = {27'd0, bist_ready, |bist_fail, bist_done, bist_busy, running};
  assign read_source[2] = {23'd0, flags};
  assign read_source[3] = {14'd0, bist_fail};
  assign read_source[4] = first_line;
  assign read_source[5] = line_count;
  assign read_source[6] = origin;
  assign read_source[7] = {8'd0, out_pitch};
  assign read_source[8] = offset_a;
  assign read_source[9] = offset_b;
  assign read_source[10] = {16'd0, yaw_scale};
  assign read_source[11] = {16'd0, delay[15:0]};
  assign read_source[12] = {16'd0, delay[31:16]};
  assign read_source[13] = {16'd0, delay[47:32]};
  assign read_source[14] = {16'd0, delay[63:48]};
  assign read_source[15] = log_valid_a[31:0];
  assign read_source[16] = log_valid_a[63:32];
  assign read_source[17] = log_valid_b[31:0];
  assign read_source[18] = log_valid_b[63:32];
  assign read_source[19] = log_stale_a[31:0];
  assign read_source[20] = log_stale_a[63:32];
  assign read_source[21] = log_stale_b[31:0];
  assign read_source[22] = log_stale_b[63:32];

  for (genvar i = 0; i < READS; i++) begin : g_read_select
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        read_select[i] <= 1'b0;
      else
        read_select[i] <= reg_addr == read_address[i];
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < READS; i++)
      read_value = read_value | (read_source[i] & {32{read_select[i]}});
  end

endmodule
