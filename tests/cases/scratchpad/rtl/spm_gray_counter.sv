//==============================================================================
// spm_gray_counter.sv  FIFO pointer with slot address and Gray code
//==============================================================================
module spm_gray_counter #(
  parameter int W          = 5,
  parameter bit SYNC_RESET = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  output logic [W-2:0] addr,
  output logic [W-1:0] gray
);
  logic [W-1:0] bin_q, gray_q, bin_next, gray_next;

  assign bin_next  = bin_q + W'(advance);
  assign gray_next = bin_next ^ (bin_next >> 1);

  if (SYNC_RESET) begin : g_sync_reset
    always_ff @(posedge clk)
      if (!rst_n) {bin_q, gray_q} <= '0;
      else        {bin_q, gray_q} <= {bin_next, gray_next};
  end else begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) {bin_q, gray_q} <= '0;
      else        {bin_q, gray_q} <= {bin_next, gray_next};
  end

  assign addr = bin_q[W-2:0];
  assign gray = gray_q;
endmodule
