// Input buffer and line writer of a band. Words arrive against credits into an eight-place
// buffer, and each word is written to its line's memory as two 32-bit halves in consecutive
// cycles, after which its credit goes back. The first write of a line waits while the line
// would push the latest output line's lowest line out of reach, every write waits while it
// would take the memory place of a line that the output line in flight still reads, and a
// finished line updates the newest line and the count of consecutive complete lines. A line
// that does not follow the newest one first gives up the readable line whose place it takes,
// and writes only a few cycles later.

module band_write
  import tds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // input words and write hold
  input  logic        in_valid,
  input  logic        in_sol,
  input  logic [LINE_BITS-1:0] in_line,
  input  logic [63:0] in_data,
  input  logic [LINE_BITS-1:0] keep_line,
  input  logic        keep_valid,
  input  logic        store_stale,
  input  logic        line_go,
  input  logic [LINE_BITS-1:0] window_oldest,
  input  logic [LINE_BITS-1:0] window_newest,
  input  logic        window_empty,
  input  logic        line_reading,
  input  logic        tap_valid,
  input  logic [3:0][5:0] tap_line,
  input  logic        bist_mode,
  input  logic        bist_hold,
  output logic        in_credit,
  output logic        write_held,

  // line status
  output logic [LINE_BITS-1:0] newest_line,
  output logic [5:0]  line_count,

  // port A pins
  output logic [3:0]  write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data
);

  localparam int DEPTH = IN_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // buffer
  logic [DEPTH-1:0]        entry_sol;
  logic [DEPTH-1:0][LINE_BITS-1:0] entry_line;
  logic [DEPTH-1:0][63:0]  entry_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;

  logic        head_valid;
  logic        head_sol;
  logic [LINE_BITS-1:0] head_line;
  logic [63:0] head_data;

  assign head_valid = fill != '0;
  assign head_sol = entry_sol[read_pointer];
  assign head_line = entry_line[read_pointer];
  assign head_data = entry_data[read_pointer];

  // writer state
  logic       line_open;
  logic [LINE_BITS-1:0] line_number;
  logic [5:0] word_index;
  logic       second_half;
  logic       run_broken;
  logic       line_follows;

  // writer decisions
  logic       starting;
  logic [LINE_BITS-1:0] keep_depth;
  logic [LINE_BITS-1:0] window_depth;
  logic       keep_below;
  logic       keep_above;
  logic [LINE_BITS-1:0] hold_line;
  logic [LINE_BITS-1:0] keep_distance;
  logic       overwrite_hazard;
  logic       follows;
  logic       jump;
  logic       jump_start;
  logic       jump_told;
  logic [2:0] jump_timer;
  logic       jump_wait;
  logic [LINE_BITS-1:0] read_lowest;
  logic [LINE_BITS-1:0] read_depth;
  logic [4:0] place_offset;
  logic       place_hazard;
  logic       tap_hazard;
  logic       discard;
  logic       write_now;
  logic       pop;
  logic       line_finished;
  logic [4:0] target_line;
  logic [5:0] target_word;

  assign starting = head_sol && !second_half;

  // The output line reads no line below its window's oldest, so a lowest tap below it counts
  // as that line. A line that started on an empty window (a jump into the newest line's place
  // after the line was taken) keeps its own lowest tap, since the jump line must still come. Both are measured down from the window's newest line, as it stood at
  // line_go, because keep_line may lie above the store and the window's oldest line up to 30
  // below it. Storing hold_line + 31 would push hold_line out of the 31 lines that taps may
  // use, and + 32 (after a dropped line) would overwrite its place.
  assign keep_depth = window_newest - keep_line;
  assign window_depth = window_newest - window_oldest;
  assign keep_below = !window_empty && !keep_depth[LINE_BITS-1] && keep_depth > window_depth;
  assign keep_above = keep_depth[LINE_BITS-1];
  assign hold_line = keep_below ? window_oldest : keep_line;
  assign keep_distance = head_line - hold_line;
  assign overwrite_hazard = keep_valid && (keep_distance == LINE_BITS'(31) || keep_distance == LINE_BITS'(32));

  // A line that does not follow the newest one takes the memory place of a line that may still
  // count as readable. The count drops first and the write comes JUMP_CYCLES later, so an output
  // line that started before the drop has its window's places guarded by the second rule, and
  // the top has withdrawn a line it offered against the old count before one starts without it.
  // A line taken in the last cycle before the withdrawal reaches line_go here 4 cycles after the
  // drop and guards its places from the next cycle on, the first in which the write may come. The
  // wait also holds when the drop leaves the count at 0.
  localparam logic [2:0] JUMP_CYCLES = 3'd4;

  assign follows = line_count != '0 && !store_stale && head_line == newest_line + 1'b1;
  assign jump = starting && (line_count != '0 || jump_told) && !follows;
  assign jump_start = head_valid && !discard && jump && !overwrite_hazard && !jump_told;
  assign jump_wait = jump && !(jump_told && jump_timer == '0);

  // The line in flight reads lines hold_line to the window's newest, or only the newest when
  // its window lies above the store. Lines that came after dropped lines or after a long
  // stall can share a memory place with one of them at any distance, so every write into
  // such a place waits until the reads are done.
  assign read_lowest = keep_above ? window_newest : hold_line;
  assign read_depth = window_newest - read_lowest;
  assign place_offset = target_line - read_lowest[4:0];
  assign place_hazard = keep_valid && line_reading && LINE_BITS'(place_offset) <= read_depth;

  // In the cycle after line_go the window above is already the new line's, while the last
  // tap request of the line before is still on its way to the memories.
  always_comb begin
    tap_hazard = 1'b0;
    for (int tap = 0; tap < 4; tap++) begin
      tap_hazard = tap_hazard | (tap_valid && 5'(tap_line[tap]) == target_line);
    end
  end

  // In BIST mode every buffered word is dropped, so the buffer drains and port A stays idle.
  assign discard = head_valid && (bist_mode || (!head_sol && !line_open));
  assign write_now = head_valid && !discard && !(starting && overwrite_hazard) && !jump_wait && !place_hazard &&
                     !tap_hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_told <= 1'b0;
      jump_timer <= '0;
    end else if (bist_mode || (write_now && starting)) begin
      jump_told <= 1'b0;
      jump_timer <= '0;
    end else if (jump_start) begin
      jump_told <= 1'b1;
      jump_timer <= JUMP_CYCLES;
    end else if (jump_timer != '0) begin
      jump_timer <= jump_timer - 1'b1;
    end
  end
  assign pop = discard || (write_now && second_half);
  assign line_finished = write_now && second_half && word_index == 6'd63;

  assign target_line = starting ? head_line[4:0] : line_number[4:0];
  assign target_word = starting ? 6'd0 : word_index;

  // buffer storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_sol <= '0;
      entry_line <= '0;
      entry_data <= '0;
    end else if (in_valid) begin
      entry_sol[write_pointer] <= in_sol;
      entry_line[write_pointer] <= in_line;
      entry_data[write_pointer] <= in_data;
    end
  end

  // buffer pointers and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      in_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (in_valid && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !in_valid) begin
        fill <= fill - 1'b1;
      end

      in_credit <= pop;
    end
  end

  // line writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_number <= '0;
      word_index <= '0;
      second_half <= 1'b0;
      run_broken <= 1'b0;
      line_follows <= 1'b0;
    end else if (bist_mode) begin
      line_open <= 1'b0;
      second_half <= 1'b0;
    end else if (write_now) begin
      second_half <= !second_half;

      // a start into an open line cuts that line, and the run restarts after it
      if (starting) begin
        line_open <= 1'b1;
        line_number <= head_line;
        word_index <= '0;
        run_broken <= line_open;
        line_follows <= follows;
      end

      if (second_half) begin
        word_index <= word_index + 1'b1;
      end

      if (line_finished) begin
        line_open <= 1'b0;
      end
    end
  end

  // newest line and run length
  // A jump's first word takes the place of the line (newest - head_line) mod 32 below the
  // newest, so only the lines above that one stay readable.
  logic [4:0] lines_above_place;

  assign lines_above_place = newest_line[4:0] - head_line[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_line <= '0;
      line_count <= '0;
    end else if (line_finished) begin
      newest_line <= line_number;

      if (line_follows && !run_broken) begin
        if (line_count != 6'd63) begin
          line_count <= line_count + 1'b1;
        end
      end else begin
        line_count <= 6'd1;
      end
    end else if (jump_start && line_count > 6'(lines_above_place)) begin
      line_count <= 6'(lines_above_place);
    end
  end

  // first write held by the first rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= head_valid && !discard && starting && overwrite_hazard;
    end
  end

  // port A pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= '0;

      if (write_now && !bist_hold) begin
        write_enable[target_line[1:0]] <= 1'b1;
      end

      write_address <= {target_line[4:2], target_word, second_half};
      write_data <= second_half ? head_data[63:32] : head_data[31:0];
    end
  end

  // Flops start from any value in simulation, so the checks hold off until a clock edge has
  // seen the reset. The flag feeds only assertions and leaves nothing in synthesis.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // credit discipline
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(in_valid && fill == (POINTER_BITS + 1)'(DEPTH)));
    end
  end

endmodule
