//==============================================================================
// spm_rsp_xbar.sv  Response crossbar slice, bank read data to one port
//==============================================================================
module spm_rsp_xbar #(
  parameter int BANKS = 16,
  parameter int PW    = 2,
  parameter int PORT  = 0,
  parameter int W     = 39
) (
  input  logic [BANKS*W-1:0]  bank_data,
  input  logic [BANKS-1:0]    bank_valid,
  input  logic [BANKS*PW-1:0] bank_port,
  output logic [W-1:0]        port_data
);
  // A port has at most one read returning in a cycle
  always_comb begin
    port_data = '0;
    for (int b = 0; b < BANKS; b++)
      if (bank_valid[b] && bank_port[b*PW +: PW] == PW'(PORT))
        port_data |= bank_data[b*W +: W];
  end
endmodule
