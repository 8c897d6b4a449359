//==============================================================================
// spm_issue.sv  Head word encoder and issue register of a port
//==============================================================================
module spm_issue #(
  parameter int AW = 12,
  parameter int BW = 4,
  parameter int DW = 32,
  parameter int CW = 39
) (
  input  logic              clk,
  input  logic [AW+DW:0]    head,
  output logic [AW-BW+CW:0] issued
);
  logic [CW-1:0] code;

  spm_secded_enc #(.DW (DW), .CW (CW)) u_encoder (
    .data (head[DW-1:0]),
    .code (code)
  );

  // Loaded on every edge, since the registered grant tells the bank whether
  // the word it holds was granted
  always_ff @(posedge clk)
    issued <= {head[AW+DW], head[DW+BW +: AW-BW], code};
endmodule
