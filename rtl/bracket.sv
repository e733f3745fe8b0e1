// Finds the logged line n of one sensor row with p[n] <= position < p[n+1].
// The pointer starts at the first entry logged since reset and only moves forward, one log read per
// step. Entry n and the entry after it are kept in registers, so a walk for the next output line
// usually needs a single read. Before the first output line has started, a position below p[n]
// makes the line a skip instead of a walk. We count how far entry n lies below the newest logged
// line, and once the log has run 63 lines ahead the search starts again lower in the log, since
// the entries after n are being written over.
module bracket
  import tds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [31:0] position,
  input  logic        line_started,

  input  logic        log_any,
  input  logic [5:0]  log_first,
  input  logic [5:0]  log_last,
  input  logic [LINE_BITS-1:0] row_line,
  input  logic [63:0] log_valid,
  input  logic [63:0] log_stale,

  output logic        rd_req,
  output logic [5:0]  rd_addr,
  input  logic        rd_ack,
  input  logic [63:0] rd_data,

  output logic        done,
  output logic        skip,
  output logic        lost,
  output logic        behind,
  output logic        far,
  output logic        stale,
  output logic [5:0]  index,
  output logic [LINE_BITS-1:0] index_line,
  output logic [31:0] along_low,
  output logic [31:0] along_high,
  output logic [31:0] yaw_low
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    READ_LOW,
    CHECK,
    STEP,
    READ_HIGH,
    COMPARE,
    RESTART
  } state_t;

  localparam logic [6:0] LOST_GAP = 7'd63;
  localparam logic [5:0] RESTART_BACK = 6'd47;

  state_t      state;
  logic        primed;
  logic        high_loaded;
  logic [31:0] yaw_high;
  logic        stale_low;
  logic        stale_high;
  logic [5:0]  seen_last;
  logic [5:0]  advance;
  logic [6:0]  gap;
  logic [8:0]  gap_sum;
  logic        step;

  // position against p[n] in CHECK, against p[n+1] otherwise
  // Both differences are formed in parallel and the state picks only the sign, so no
  // state decode sits in front of the 32-bit subtraction.
  logic [5:0]  next_index;
  logic [31:0] low_difference;
  logic [31:0] high_difference;
  logic        below;

  assign next_index = index + 6'd1;
  assign low_difference = position - along_low;
  assign high_difference = position - along_high;
  assign below = (state == CHECK) ? low_difference[31] : high_difference[31];

  // distance of entry n below the newest logged line, saturating
  assign advance = log_last - seen_last;
  assign step = (state == COMPARE) && !below;
  assign gap_sum = {2'b0, gap} + {3'b0, advance} - {8'd0, step};
  assign far = primed && (gap >= LOST_GAP);

  // row_line moves with log_last a cycle late, as the gap does, so the two agree.
  assign index_line = row_line - LINE_BITS'(gap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_last <= '0;
      gap <= '0;
    end else begin
      seen_last <= log_last;
      if ((state == FIRST) || (state == RESTART))
        gap <= {1'b0, log_last - ((state == FIRST) ? log_first : index)};
      else
        gap <= gap_sum[8] ? 7'd0 : gap_sum[7] ? 7'd127 : gap_sum[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      primed <= 1'b0;
      high_loaded <= 1'b0;
      rd_req <= 1'b0;
      rd_addr <= '0;
      done <= 1'b0;
      skip <= 1'b0;
      lost <= 1'b0;
      behind <= 1'b0;
      index <= '0;
      along_low <= '0;
      along_high <= '0;
      yaw_low <= '0;
      yaw_high <= '0;
      stale_low <= 1'b0;
      stale_high <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            skip <= 1'b0;
            lost <= 1'b0;
            if (far) begin
              index <= log_last - RESTART_BACK;
              lost <= 1'b1;
              state <= RESTART;
            end else if (primed) begin
              state <= CHECK;
            end else begin
              state <= FIRST;
            end
          end
        end

        // the lowest valid entry from RESTART_BACK below the newest
        RESTART: begin
          if (log_valid[index]) begin
            rd_req <= 1'b1;
            rd_addr <= index;
            state <= READ_LOW;
          end else begin
            index <= next_index;
          end
        end

        // wait for the first entry since reset
        FIRST: begin
          if (log_any) begin
            index <= log_first;
            rd_req <= 1'b1;
            rd_addr <= log_first;
            state <= READ_LOW;
          end
        end

        READ_LOW: begin
          if (rd_ack) begin
            rd_req <= 1'b0;
            along_low <= rd_data[31:0];
            yaw_low <= rd_data[63:32];
            stale_low <= log_stale[rd_addr];
            primed <= 1'b1;
            high_loaded <= 1'b0;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (below && (!line_started || lost)) begin
            skip <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            behind <= below;
            state <= STEP;
          end
        end

        // entry n+1 from the register or the log
        STEP: begin
          if (high_loaded) begin
            state <= COMPARE;
          end else if (far) begin
            index <= log_last - RESTART_BACK;
            lost <= 1'b1;
            state <= RESTART;
          end else if (log_valid[next_index]) begin
            rd_req <= 1'b1;
            rd_addr <= next_index;
            state <= READ_HIGH;
          end
        end

        READ_HIGH: begin
          if (rd_ack) begin
            rd_req <= 1'b0;
            along_high <= rd_data[31:0];
            yaw_high <= rd_data[63:32];
            stale_high <= log_stale[rd_addr];
            high_loaded <= 1'b1;
            state <= COMPARE;
          end
        end

        COMPARE: begin
          if (!below) begin
            index <= next_index;
            along_low <= along_high;
            yaw_low <= yaw_high;
            stale_low <= stale_high;
            behind <= 1'b0;
            high_loaded <= 1'b0;
            state <= STEP;
          end else begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign stale = stale_low | stale_high;

endmodule
