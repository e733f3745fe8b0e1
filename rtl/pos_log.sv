// Position logs of sensor rows A and B.
// The latest reading pair from the position FIFO is held in a register. A row
// start writes it to that row's log memory at the line number, or, when no new
// reading arrived since the row's previous start, writes an estimate from the
// previous entry and the last good pitch and marks the entry stale. A start two
// lines after the row's previous one first writes the missing line as such an
// estimate, one cycle ahead of its own entry. Row-start writes take the memory
// first, then line_param reads, then register reads.
module pos_log (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             bist_mode,
  input  logic             bist_active,

  input  logic [1:0]       row_start,
  input  logic [11:0]      row_line,

  input  logic             fifo_take,
  input  logic             fifo_valid,
  input  logic [63:0]      fifo_data,
  output logic             fifo_pop,

  output logic [1:0][63:0] log_valid,
  output logic [1:0][63:0] log_stale,
  output logic [1:0][5:0]  log_first,
  output logic [1:0][5:0]  log_last,
  output logic [1:0]       log_any,

  input  logic             param_rd_req,
  input  logic             param_rd_row,
  input  logic [5:0]       param_rd_addr,
  output logic             param_rd_ack,
  output logic [63:0]      param_rd_data,

  input  logic             reg_rd_req,
  input  logic             reg_rd_row,
  input  logic [5:0]       reg_rd_addr,
  output logic             reg_rd_ack,
  output logic [63:0]      reg_rd_data,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [5:0]       bist_addr,
  input  logic [63:0]      bist_din,
  output logic [1:0][63:0] capture,

  output logic             idle
);

  logic [1:0]       start_q;
  logic [11:0]      line_q;
  logic [63:0]      latest;
  logic             latest_loaded;
  logic [1:0]       fresh;
  logic [1:0]       row_write;
  logic [1:0]       row_fill;

  logic [1:0]       param_want;
  logic [1:0]       reg_want;
  logic             param_issue;
  logic             reg_issue;
  logic             param_stage1;
  logic             param_stage2;
  logic             param_busy;
  logic             reg_stage1;
  logic             reg_stage2;
  logic             reg_busy;

  logic [1:0]       pin_men;
  logic [1:0]       pin_wen;
  logic [1:0]       pin_ren;
  logic [1:0][5:0]  pin_addr;
  logic [1:0][63:0] pin_din;
  logic [1:0][63:0] dout;

  // row start and latest reading
  // Until a reading has been taken since reset the latest register holds no
  // position, so row starts log nothing and their lines find no entry.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_q <= '0;
      line_q <= '0;
    end else begin
      start_q <= row_start & {2{~bist_mode && latest_loaded}};
      line_q <= row_line;
    end

  assign fifo_pop = fifo_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      latest <= '0;
      latest_loaded <= 1'b0;
      fresh <= '0;
    end else begin
      if (!fifo_take) begin
        fresh <= '0;
      end else if (fifo_valid) begin
        latest <= fifo_data;
        latest_loaded <= 1'b1;
        fresh <= 2'b11;
      end else begin
        fresh <= fresh & ~(row_write & ~row_fill);
      end
    end

  // read requests
  // A requester holds its request until the acknowledge, so its stage flags
  // double as the busy flag.
  assign param_busy = param_stage1 || param_stage2 || param_rd_ack;
  assign reg_busy = reg_stage1 || reg_stage2 || reg_rd_ack;

  for (genvar r = 0; r < 2; r++) begin : g_want
    assign param_want[r] = param_rd_req && (param_rd_row == r) && !param_busy && !bist_mode;
    assign reg_want[r] = reg_rd_req && (reg_rd_row == r) && !reg_busy && !bist_active;
  end

  assign param_issue = |(param_want & ~row_write);
  assign reg_issue = |(reg_want & ~row_write & ~param_want);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      param_stage1 <= 1'b0;
      param_stage2 <= 1'b0;
      param_rd_ack <= 1'b0;
      reg_stage1 <= 1'b0;
      reg_stage2 <= 1'b0;
      reg_rd_ack <= 1'b0;
    end else begin
      param_stage1 <= param_issue;
      param_stage2 <= param_stage1;
      param_rd_ack <= param_stage2;
      reg_stage1 <= reg_issue;
      reg_stage2 <= reg_stage1;
      reg_rd_ack <= reg_stage2;
    end

  assign param_rd_data = capture[param_rd_row];
  assign reg_rd_data = capture[reg_rd_row];

  // one log per row
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [5:0]  start_line;
    logic [5:0]  last_line;
    logic        pending;
    logic        estimate;
    logic [5:0]  line;
    logic [31:0] prev_along;
    logic [31:0] prev_yaw;
    logic [31:0] last_pitch;
    logic        prev_stale;
    logic [31:0] entry_along;
    logic [31:0] entry_yaw;
    logic        row_clk;
    logic        any_entry;
    logic [5:0]  first;
    logic [63:0] valid;
    logic [63:0] stale;
    logic [63:0] din;

    assign start_line = line_q[6*r +: 6];

    // missing line before this start
    // The start's own entry follows in the next cycle, at the line after the one just filled.
    assign row_fill[r] = start_q[r] && any_entry && (start_line - last_line == 6'd2);
    assign row_write[r] = start_q[r] || pending;
    assign estimate = row_fill[r] || !fresh[r];

    always_comb begin
      if (pending)
        line = last_line + 6'd1;
      else if (row_fill[r])
        line = start_line - 6'd1;
      else
        line = start_line;
    end

    // entry to log
    always_comb begin
      if ((fresh[r] && !row_fill[r]) || !any_entry) begin
        entry_along = latest[31:0];
        entry_yaw = latest[63:32];
      end else begin
        entry_along = prev_along + last_pitch;
        entry_yaw = prev_yaw;
      end
    end

    // The row's log state changes only at its row starts.
    tds_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (row_write[r]),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n)
      if (!rst_n) begin
        prev_along <= '0;
        prev_yaw <= '0;
        last_pitch <= '0;
        prev_stale <= 1'b0;
        any_entry <= 1'b0;
        first <= '0;
        last_line <= '0;
        pending <= 1'b0;
        valid <= '0;
        stale <= '0;
        din <= '0;
      end else begin
        if (fresh[r] && !row_fill[r] && any_entry && !prev_stale)
          last_pitch <= latest[31:0] - prev_along;
        prev_along <= entry_along;
        prev_yaw <= entry_yaw;
        prev_stale <= estimate;
        any_entry <= 1'b1;
        if (!any_entry)
          first <= line;
        last_line <= line;
        pending <= row_fill[r];
        valid[line] <= 1'b1;
        valid[line + 6'd1] <= 1'b0;
        stale[line] <= estimate;
        din <= {entry_yaw, entry_along};
      end

    assign log_any[r] = any_entry;
    assign log_first[r] = first;
    assign log_last[r] = last_line;
    assign log_valid[r] = valid;
    assign log_stale[r] = stale;
    assign pin_din[r] = din;

    // memory pins
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pin_men[r] <= 1'b0;
        pin_wen[r] <= 1'b0;
        pin_ren[r] <= 1'b0;
        pin_addr[r] <= '0;
      end else if (row_write[r]) begin
        pin_men[r] <= 1'b1;
        pin_wen[r] <= 1'b1;
        pin_ren[r] <= 1'b0;
        pin_addr[r] <= line;
      end else if (param_want[r]) begin
        pin_men[r] <= 1'b1;
        pin_wen[r] <= 1'b0;
        pin_ren[r] <= 1'b1;
        pin_addr[r] <= param_rd_addr;
      end else if (reg_want[r]) begin
        pin_men[r] <= 1'b1;
        pin_wen[r] <= 1'b0;
        pin_ren[r] <= 1'b1;
        pin_addr[r] <= reg_rd_addr;
      end else begin
        pin_men[r] <= 1'b0;
        pin_wen[r] <= 1'b0;
        pin_ren[r] <= 1'b0;
      end

    tds_log_ram u_log (
      .clk       (clk),
      .men       (pin_men[r]),
      .wen       (pin_wen[r]),
      .ren       (pin_ren[r]),
      .addr      (pin_addr[r]),
      .din       (pin_din[r]),
      .dout      (dout[r]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    // read data goes straight into flops beside the memory
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        capture[r] <= '0;
      else
        capture[r] <= dout[r];
  end

  assign idle = ~|{row_write, pin_men, param_stage1, param_stage2, reg_stage1, reg_stage2};

endmodule
