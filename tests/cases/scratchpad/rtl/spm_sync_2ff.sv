//==============================================================================
// spm_sync_2ff.sv  Two-flop synchronizer with selectable reset style
//==============================================================================
module spm_sync_2ff #(
  parameter int W          = 1,
  parameter bit SYNC_RESET = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);
  logic [W-1:0] meta_q;
  logic [W-1:0] sync_q;

  if (SYNC_RESET) begin : g_sync_reset
    always_ff @(posedge clk)
      if (!rst_n) {sync_q, meta_q} <= '0;
      else        {sync_q, meta_q} <= {meta_q, d};
  end else begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) {sync_q, meta_q} <= '0;
      else        {sync_q, meta_q} <= {meta_q, d};
  end

  assign q = sync_q;
endmodule
