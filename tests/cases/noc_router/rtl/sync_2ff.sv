//==============================================================================
// sync_2ff.sv  Two-flop synchronizer for Gray codes and levels
//==============================================================================
module sync_2ff #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);
  logic [W-1:0] meta_q;
  logic [W-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) meta_q <= INIT;
    else        meta_q <= d;

  // The clear acts on the second flop only, so nothing stands in front of the first
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     sync_q <= INIT;
    else if (clear) sync_q <= INIT;
    else            sync_q <= meta_q;

  assign q = sync_q;
endmodule
