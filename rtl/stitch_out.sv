// Output line control and the east output FIFO.
// Words start in all four bands together, and only while the words started and
// not yet taken by the receiver leave a place in the FIFO, so the FIFO cannot
// overflow whatever the band latency. Word 0 of a line waits for line_param's
// offer and may follow word 127 of the previous line in the next slot. The
// FIFO is fifteen entries plus the out_data register.
module stitch_out
  import tds_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_mode,

  input  logic         line_ready,
  output logic         line_taken,
  output logic         word_start,

  input  logic         blend_valid,
  input  logic         blend_sol,
  input  logic [127:0] blend_data,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_sol,
  input  logic         out_ready,

  output logic         idle,
  output logic         line_open
);

  localparam int STORE = OUT_FIFO_WORDS - 1;

  logic [6:0]   word;
  logic         paced;
  logic         credit_ok;
  logic [4:0]   started;

  logic [128:0] store [STORE];
  logic [3:0]   store_count;
  logic [3:0]   write_slot;
  logic [3:0]   read_slot;
  logic         out_free;
  logic         from_store;
  logic         bypass;
  logic         store_write;
  logic         pop;

  // word issue
  assign credit_ok = started < 5'(OUT_FIFO_WORDS);
  assign word_start = credit_ok && paced && !bist_mode && ((word != 0) || line_ready);
  assign line_taken = word_start && (word == 0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      word <= '0;
    else if (word_start)
      word <= word + 7'd1;

  // At two lanes a word takes two cycles, so a start is followed by one idle slot.
  // At four lanes there is nothing to pace; a flop that never changes would be
  // read by synthesis as a constant of unknown value.
  if (WORD_CYCLES > 1) begin : g_paced
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        paced <= 1'b1;
      else
        paced <= !word_start;
  end else begin : g_unpaced
    assign paced = 1'b1;
  end

  // FIFO
  assign pop = out_valid && out_ready;
  assign out_free = !out_valid || out_ready;
  assign from_store = out_free && (store_count != 0);
  assign bypass = out_free && (store_count == 0) && blend_valid;
  assign store_write = blend_valid && !bypass;

  // Every entry has its own clock gate in place of a load enable on 129 flops,
  // and most of the time the entries do not load at all because words go
  // straight to out_data.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic entry_clk;

    tds_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (store_write && (write_slot == 4'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [128:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n)
        entry <= '0;
      else
        entry <= {blend_sol, blend_data};

    assign store[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_slot <= '0;
    else if (store_write)
      write_slot <= (write_slot == 4'(STORE - 1)) ? 4'd0 : write_slot + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_slot <= '0;
      store_count <= '0;
    end else begin
      if (from_store)
        read_slot <= (read_slot == 4'(STORE - 1)) ? 4'd0 : read_slot + 4'd1;
      store_count <= store_count + 4'(store_write) - 4'(from_store);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sol <= 1'b0;
      out_data <= '0;
    end else if (out_free) begin
      out_valid <= from_store || bypass;
      if (from_store)
        {out_sol, out_data} <= store[read_slot];
      else if (bypass)
        {out_sol, out_data} <= {blend_sol, blend_data};
    end

  // Started counts words from their issue until the receiver takes them, so
  // the output is idle only once every started word has left out_data.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      started <= '0;
    else
      started <= started + 5'(word_start) - 5'(pop);

  assign idle = (started == 0);
  assign line_open = (word != 0);

  // Flops start from any value in simulation, so the checks hold off until a clock edge has
  // seen the reset. The flag feeds only assertions and leaves nothing in synthesis.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  // FIFO checks
  always @(posedge clk)
    if (rst_n && checks_on) begin
      assert (!(store_write && (store_count == 4'(STORE)) && !from_store));
      assert (started <= 5'(OUT_FIFO_WORDS));
    end

endmodule
