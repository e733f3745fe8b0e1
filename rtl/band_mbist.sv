// BIST collar of the four line memories. On bist_start it holds off functional access, raises
// BIST_EN from a flop with an idle cycle on each side, and runs March C- on all four memories
// in parallel, first through port A and then through port B. Read data is compared here
// against the expected pattern, each memory has a sticky fail bit, and done stays high until
// the next start.

module band_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             bist_mode,
  input  logic             bist_start,

  // memory read data
  input  logic [3:0][31:0] port_a_data,
  input  logic [3:0][31:0] port_b_capture,

  // memory BIST pins and functional hold
  output logic             bist_hold,
  output logic             bist_enable,
  output logic             bist_a_access,
  output logic             bist_b_access,
  output logic             bist_write,
  output logic             bist_read,
  output logic [9:0]       bist_address,
  output logic [31:0]      bist_data,

  // result
  output logic             bist_done,
  output logic [3:0]       bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t     state;
  logic [1:0] timer;
  logic       start_accepted;

  assign start_accepted = state == IDLE && bist_start && bist_mode;

  // The collar is idle outside BIST, so all of its flops sit behind a clock gate.
  logic bist_clk;

  tds_clock_gate u_bist_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start_accepted || state != IDLE),
    .test_enable(test_mode),
    .gated_clk  (bist_clk)
  );

  // march position
  logic       port_b;
  logic [2:0] element;
  logic [9:0] count;
  logic       step;

  // operation at this position
  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  logic       operation_read;
  logic       operation_write;
  logic       last_step;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       last_operation;

  assign operation_read = element != 3'd0 && !step;
  assign operation_write = element == 3'd0 || step;
  assign last_step = element == 3'd0 || element == 3'd5 || step;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_operation = port_b && element == 3'd5 && count == 10'd1023;

  // sequence
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      bist_hold <= 1'b0;
      bist_enable <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_accepted) begin
            state <= ENTER;
            timer <= '0;
            bist_hold <= 1'b1;
            bist_done <= 1'b0;
          end
        end

        // Functional pins are idle from the second cycle of the hold, and BIST_EN rises
        // after one further idle cycle.
        ENTER: begin
          timer <= timer + 1'b1;

          if (timer == 2'd1) begin
            bist_enable <= 1'b1;
          end

          if (timer == 2'd2) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (last_operation) begin
            state <= LEAVE;
            timer <= '0;
          end
        end

        // BIST_EN falls one idle cycle after the last access, and the last compare is done
        // before the hold is released.
        LEAVE: begin
          timer <= timer + 1'b1;

          if (timer == 2'd1) begin
            bist_enable <= 1'b0;
          end

          if (timer == 2'd3) begin
            state <= IDLE;
            bist_hold <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // march counters
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b <= 1'b0;
      element <= '0;
      count <= '0;
      step <= 1'b0;
    end else if (start_accepted) begin
      port_b <= 1'b0;
      element <= '0;
      count <= '0;
      step <= 1'b0;
    end else if (state == MARCH) begin
      if (!last_step) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        count <= count + 1'b1;

        if (count == 10'd1023 && element == 3'd5) begin
          element <= '0;
          port_b <= 1'b1;
        end else if (count == 10'd1023) begin
          element <= element + 1'b1;
        end
      end
    end
  end

  // memory pins
  logic data_odd;
  logic data_even;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_access <= 1'b0;
      bist_b_access <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      data_odd <= 1'b0;
      data_even <= 1'b0;
    end else begin
      bist_a_access <= state == MARCH && !port_b;
      bist_b_access <= state == MARCH && port_b;
      bist_write <= operation_write;
      bist_read <= operation_read;
      bist_address <= descending ? ~count : count;
      data_odd <= write_value;
      data_even <= !write_value;
    end
  end

  // Pattern 0 is 0x5555_5555 and pattern 1 is 0xAAAA_AAAA.
  assign bist_data = {16{data_odd, data_even}};

  // expected data, aligned with the capture flops
  logic [2:0] check_valid;
  logic [2:0] check_port_b;
  logic [2:0] check_value;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_port_b <= '0;
      check_value <= '0;
    end else begin
      check_valid <= {check_valid[1:0], state == MARCH && operation_read};
      check_port_b <= {check_port_b[1:0], port_b};
      check_value <= {check_value[1:0], read_value};
    end
  end

  // port A capture, used only here
  logic [3:0][31:0] port_a_capture;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_capture <= '0;
    end else begin
      port_a_capture <= port_a_data;
    end
  end

  // compare and sticky fail
  logic [31:0]      expected;
  logic [3:0][31:0] observed;
  logic [3:0]       mismatch;

  assign expected = {16{check_value[2], !check_value[2]}};

  for (genvar memory = 0; memory < 4; memory++) begin : g_compare
    assign observed[memory] = check_port_b[2] ? port_b_capture[memory] : port_a_capture[memory];
    assign mismatch[memory] = observed[memory] != expected;
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (start_accepted) begin
      bist_fail <= '0;
    end else if (check_valid[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
