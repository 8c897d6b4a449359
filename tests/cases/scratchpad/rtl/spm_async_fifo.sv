//==============================================================================
// spm_async_fifo.sv  Dual-clock FIFO with Gray-coded pointers
//==============================================================================
// The writer pushes only when it knows a slot is free and the reader pops
// only when rd_empty is low, so neither side checks the other here.
//
// With FETCH set, a second read pointer runs ahead of the first. It takes
// words in order (fetch_en, fetch_empty) and shows a field of each
// (fetch_data), and rd_en then frees them. rd_data shows the word at the
// first pointer as this cycle's rd_en leaves it, so the reader frees a word
// a cycle after it has done with it and still sees the next one at once. A
// slot is free to the writer only once rd_en has passed it.
module spm_async_fifo #(
  parameter int W             = 52,
  parameter int DEPTH         = 16,
  parameter bit WR_SYNC_RESET = 1'b0,
  parameter bit RD_SYNC_RESET = 1'b0,
  parameter bit FETCH         = 1'b0,
  parameter int FETCH_LSB     = 0,
  parameter int FETCH_W       = 1
) (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_en,
  input  logic [W-1:0] wr_data,
  output logic         wr_full,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_en,
  output logic [W-1:0] rd_data,
  output logic         rd_empty,

  input  logic               fetch_en,
  output logic [FETCH_W-1:0] fetch_data,
  output logic               fetch_empty
);
  localparam int AW = $clog2(DEPTH);

  logic [W-1:0] mem [DEPTH];
  logic [AW-1:0] wr_addr, rd_addr;
  logic [AW:0]  wr_gray, rd_gray;
  logic [AW:0]  rd_gray_sync, wr_gray_sync;

  // Write side
  spm_gray_counter #(.W (AW + 1), .SYNC_RESET (WR_SYNC_RESET)) u_wr_ptr (
    .clk (wr_clk), .rst_n (wr_rst_n), .advance (wr_en), .addr (wr_addr), .gray (wr_gray)
  );

  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  spm_sync_2ff #(.W (AW + 1), .SYNC_RESET (WR_SYNC_RESET)) u_rd_ptr_sync (
    .clk (wr_clk), .rst_n (wr_rst_n), .d (rd_gray), .q (rd_gray_sync)
  );

  assign wr_full = (wr_gray == {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});

  // Read side
  spm_gray_counter #(.W (AW + 1), .SYNC_RESET (RD_SYNC_RESET)) u_rd_ptr (
    .clk (rd_clk), .rst_n (rd_rst_n), .advance (rd_en), .addr (rd_addr), .gray (rd_gray)
  );

  spm_sync_2ff #(.W (AW + 1), .SYNC_RESET (RD_SYNC_RESET)) u_wr_ptr_sync (
    .clk (rd_clk), .rst_n (rd_rst_n), .d (wr_gray), .q (wr_gray_sync)
  );

  assign rd_empty = (rd_gray == wr_gray_sync);

  if (FETCH) begin : g_fetch
    logic [AW-1:0] fetch_addr;
    logic [AW:0]   fetch_gray;

    spm_gray_counter #(.W (AW + 1), .SYNC_RESET (RD_SYNC_RESET)) u_fetch_ptr (
      .clk (rd_clk), .rst_n (rd_rst_n), .advance (fetch_en), .addr (fetch_addr), .gray (fetch_gray)
    );

    assign fetch_empty = (fetch_gray == wr_gray_sync);
    assign fetch_data  = mem[fetch_addr][FETCH_LSB +: FETCH_W];
    assign rd_data     = mem[rd_addr + AW'(rd_en)];
  end else begin : g_plain
    assign fetch_empty = 1'b1;
    assign fetch_data  = '0;
    assign rd_data     = mem[rd_addr];
  end
endmodule
