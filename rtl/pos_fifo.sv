// Position reading FIFO from pos_clk into clk.
// Eight entries addressed by binary pointers whose Gray copies cross through
// two-flop synchronizers. A push into a full FIFO is dropped and toggles a
// flag that is synchronized into clk and leaves as a one-cycle overflow pulse.
module pos_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        overflow
);

  localparam int DEPTH = 8;
  localparam int AW = 3;

  logic [63:0] memory [DEPTH];

  logic [AW:0] wr_bin;
  logic [AW:0] wr_bin_next;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_at_wr;
  logic        full;
  logic        drop_toggle;

  logic [AW:0] rd_bin;
  logic [AW:0] rd_bin_next;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_at_rd;
  logic        drop_toggle_at_rd;
  logic        drop_seen;

  // write side
  assign wr_bin_next = wr_bin + 1'b1;
  assign full = (wr_gray == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      drop_toggle <= 1'b0;
    end else if (wr_en) begin
      if (full) begin
        drop_toggle <= ~drop_toggle;
      end else begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++)
        memory[i] <= '0;
    end else if (wr_en && !full) begin
      memory[wr_bin[AW-1:0]] <= wr_data;
    end

  tds_sync #(.WIDTH(AW + 1)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_at_wr)
  );

  // read side
  tds_sync #(.WIDTH(AW + 1)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .data_in  (wr_gray),
    .data_out (wr_gray_at_rd)
  );

  tds_sync #(.WIDTH(1)) u_drop_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .data_in  (drop_toggle),
    .data_out (drop_toggle_at_rd)
  );

  assign rd_valid = (rd_gray != wr_gray_at_rd);
  assign rd_data = memory[rd_bin[AW-1:0]];
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      drop_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (rd_en && rd_valid) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      drop_seen <= drop_toggle_at_rd;
      overflow <= drop_toggle_at_rd ^ drop_seen;
    end

endmodule
