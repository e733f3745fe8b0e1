// The four line memories of a band and their read side. Port A takes the write side's pins,
// and port B reads a word's four tap lines, which always lie in different memories. Read data
// goes straight into capture flops at the memory pins and is then ordered by tap for the
// lanes, while the word's tag travels alongside the read.

module line_store
  import tds_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // port A pins from the write side
  input  logic [3:0]             write_enable,
  input  logic [9:0]             write_address,
  input  logic [31:0]            write_data,

  // read request
  input  logic                   read_valid,
  input  logic [6:0]             read_word,
  input  logic [3:0][5:0]        read_line,
  input  logic [TAG_BITS-1:0]    read_tag,

  // tap data for the lanes
  output logic                   data_valid,
  output logic                   data_again,
  output logic [3:0][31:0]       tap_data,
  output logic [TAG_BITS-1:0]    data_tag,

  // BIST pins and read data
  input  logic                   bist_hold,
  input  logic                   bist_enable,
  input  logic                   bist_a_access,
  input  logic                   bist_b_access,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [9:0]             bist_address,
  input  logic [31:0]            bist_data,
  output logic [3:0][31:0]       port_a_data,
  output logic [3:0][31:0]       port_b_capture
);

  // memory of each tap and read address of each memory
  logic [4:0]      tap_line;
  logic            tap_hit;
  logic [3:0]      memory_used;
  logic [3:0][2:0] memory_slot;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      memory_used[memory] = 1'b0;
      memory_slot[memory] = '0;

      // Clamped taps can repeat a line, and a repeated line has one slot, so OR-ing is safe.
      for (int tap = 0; tap < 4; tap++) begin
        tap_line = 5'(read_line[tap]);
        tap_hit = tap_line[1:0] == 2'(memory);
        memory_used[memory] = memory_used[memory] | tap_hit;
        memory_slot[memory] = memory_slot[memory] | (tap_hit ? tap_line[4:2] : 3'd0);
      end
    end
  end

  // port B pins
  logic [3:0]       read_enable;
  logic [3:0][9:0]  read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_address <= '0;
    end else begin
      for (int memory = 0; memory < 4; memory++) begin
        read_enable[memory] <= read_valid && memory_used[memory] && !bist_hold;
        read_address[memory] <= {memory_slot[memory], read_word};
      end
    end
  end

  // memories
  logic [3:0][31:0] port_b_data;

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    tds_line_ram u_ram (
      .clk              (clk),
      .a_enable         (write_enable[memory]),
      .a_write          (1'b1),
      .a_read           (1'b0),
      .a_address        (write_address),
      .a_write_data     (write_data),
      .a_read_data      (port_a_data[memory]),
      .b_enable         (read_enable[memory]),
      .b_write          (1'b0),
      .b_read           (1'b1),
      .b_address        (read_address[memory]),
      .b_write_data     (32'd0),
      .b_read_data      (port_b_data[memory]),
      .bist_enable      (bist_enable),
      .a_bist_enable    (bist_a_access),
      .a_bist_write     (bist_write),
      .a_bist_read      (bist_read),
      .a_bist_address   (bist_address),
      .a_bist_write_data(bist_data),
      .b_bist_enable    (bist_b_access),
      .b_bist_write     (bist_write),
      .b_bist_read      (bist_read),
      .b_bist_address   (bist_address),
      .b_bist_write_data(bist_data)
    );
  end

  // The capture flops load every cycle without an enable, so no gate sits between the 7.7 ns
  // read access and the flops. At two lanes a word is used in two cycles, which relies on the
  // memory output holding between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_capture <= '0;
    end else begin
      port_b_capture <= port_b_data;
    end
  end

  // request pipeline beside the read: pins, access, capture
  logic [2:0]                  stage_valid;
  logic [2:0][3:0][1:0]        stage_memory;
  logic [2:0][TAG_BITS-1:0]    stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_memory <= '0;
      stage_tag <= '0;
      data_again <= 1'b0;
    end else begin
      stage_valid[0] <= read_valid;
      stage_valid[2:1] <= stage_valid[1:0];

      stage_memory[0] <= {read_line[3][1:0], read_line[2][1:0], read_line[1][1:0], read_line[0][1:0]};
      stage_memory[2:1] <= stage_memory[1:0];

      stage_tag[0] <= read_tag;
      stage_tag[2:1] <= stage_tag[1:0];

      // At two lanes the captured word is used again in the next cycle.
      data_again <= WORD_CYCLES == 2 && stage_valid[2];
    end
  end

  // taps in order for the lanes
  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    assign tap_data[tap] = port_b_capture[stage_memory[2][tap]];
  end

  assign data_valid = stage_valid[2];
  assign data_tag = stage_tag[2];

  // no access on the memory edges on either side of a BIST_EN change
  logic bist_enable_last;
  logic access_last;
  logic access_now;

  assign access_now = |write_enable || |read_enable || bist_a_access || bist_b_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_last <= 1'b0;
      access_last <= 1'b0;
    end else begin
      bist_enable_last <= bist_enable;
      access_last <= access_now;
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

  always @(posedge clk) begin
    if (rst_n && checks_on && bist_enable != bist_enable_last) begin
      assert (!access_now && !access_last);
    end
  end

endmodule
