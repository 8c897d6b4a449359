//==============================================================================
// async_fifo.sv  Dual-clock FIFO with Gray-coded pointers
//==============================================================================
module async_fifo #(
  parameter int W              = 32,
  parameter int DEPTH          = 8,
  parameter int RD_SYNC_STAGES = 2
) (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_en,
  input  logic [W-1:0] wr_data,
  output logic         wr_full,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_clear,
  input  logic         rd_ptr_rst_n,
  input  logic         rd_en,
  output logic [W-1:0] rd_data,
  output logic         rd_empty
);
  localparam int AW = $clog2(DEPTH);

  logic [W-1:0] mem [DEPTH];
  logic [AW:0]  wr_bin, wr_gray, rd_bin, rd_gray;
  logic [AW:0]  wr_bin_next, rd_bin_next;
  logic [AW:0]  rd_gray_sync, wr_gray_sync, wr_gray_seen;

  // Write side
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_full     = ((wr_bin ^ (wr_bin >> 1)) == {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});

  // The read side samples wr_gray, which the reset clears at once. The write
  // address and the full flag clear on the clock instead, and nothing is
  // written during the reset, so a write at the reset's assertion can only
  // land in a free entry and no later one in an entry still being read.
  always_ff @(posedge wr_clk)
    if (!wr_rst_n)               wr_bin <= '0;
    else if (wr_en && !wr_full)  wr_bin <= wr_bin_next;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)               wr_gray <= '0;
    else if (wr_en && !wr_full)  wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk)
    if (wr_rst_n && wr_en && !wr_full) mem[wr_bin[AW-1:0]] <= wr_data;

  sync_2ff #(.W(AW+1)) u_rd_ptr_sync (
    .clk (wr_clk), .rst_n (1'b1), .clear (!wr_rst_n), .d (rd_gray), .q (rd_gray_sync)
  );

  // Read side
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_empty    = ((rd_bin ^ (rd_bin >> 1)) == wr_gray_seen);
  assign rd_data     = mem[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)               rd_bin <= '0;
    else if (rd_clear)           rd_bin <= '0;
    else if (rd_en && !rd_empty) rd_bin <= rd_bin_next;

  // The write side samples rd_gray, which has a reset of its own
  always_ff @(posedge rd_clk or negedge rd_ptr_rst_n)
    if (!rd_ptr_rst_n)           rd_gray <= '0;
    else if (rd_clear)           rd_gray <= '0;
    else if (rd_en && !rd_empty) rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);

  sync_2ff #(.W(AW+1)) u_wr_ptr_sync (
    .clk (rd_clk), .rst_n (rd_rst_n), .clear (rd_clear), .d (wr_gray), .q (wr_gray_sync)
  );

  // Optional third flop in the read side's view of the write pointer
  if (RD_SYNC_STAGES > 2) begin : g_late
    logic [AW:0] wr_gray_late;

    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n)     wr_gray_late <= '0;
      else if (rd_clear) wr_gray_late <= '0;
      else               wr_gray_late <= wr_gray_sync;

    assign wr_gray_seen = wr_gray_late;
  end else begin : g_direct
    assign wr_gray_seen = wr_gray_sync;
  end
endmodule
