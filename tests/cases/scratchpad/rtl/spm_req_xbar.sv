//==============================================================================
// spm_req_xbar.sv  Request crossbar slice, granted port to one bank
//==============================================================================
module spm_req_xbar #(
  parameter int PORTS = 4,
  parameter int W     = 48
) (
  input  logic [PORTS*W-1:0] port_request,
  input  logic [PORTS-1:0]   grant,
  output logic [W-1:0]       bank_request
);
  // An idle bank receives zeros
  always_comb begin
    bank_request = '0;
    for (int p = 0; p < PORTS; p++)
      bank_request |= {W{grant[p]}} & port_request[p*W +: W];
  end
endmodule
