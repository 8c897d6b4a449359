//==============================================================================
// spm_fetch.sv  Request FIFO drain paced by head queue credits
//==============================================================================
module spm_fetch #(
  parameter int CREDITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic empty,
  input  logic returned,
  output logic take
);
  localparam int NW = $clog2(CREDITS + 1);

  logic [NW-1:0] credits_q;

  // A returned credit is counted a cycle after it arrives, so that the wire
  // from the head queue ends at this register.
  assign take = !empty && credits_q != '0;

  always_ff @(posedge clk)
    if (!rst_n) credits_q <= NW'(CREDITS);
    else        credits_q <= credits_q - NW'(take) + NW'(returned);
endmodule
