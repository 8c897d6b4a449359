//==============================================================================
// spm_rsp_xbar.sv  Response crossbar slice and its capture register
//==============================================================================
module spm_rsp_xbar #(
  parameter int BANKS = 16,
  parameter int PW    = 2,
  parameter int PORT  = 0,
  parameter int W     = 39
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [BANKS*W-1:0]  bank_data,
  input  logic [BANKS-1:0]    bank_valid,
  input  logic [BANKS*PW-1:0] bank_port,
  output logic                port_valid,
  output logic [W-1:0]        port_data
);
  logic         valid;
  logic [W-1:0] data;

  // A port has at most one read returning in a cycle
  always_comb begin
    valid = 1'b0;
    data  = '0;
    for (int b = 0; b < BANKS; b++)
      if (bank_valid[b] && bank_port[b*PW +: PW] == PW'(PORT)) begin
        valid = 1'b1;
        data |= bank_data[b*W +: W];
      end
  end

  // Registered ahead of the decoder, so that the wire from a far bank ends
  // here
  always_ff @(posedge clk)
    if (!rst_n) port_valid <= 1'b0;
    else        port_valid <= valid;

  always_ff @(posedge clk)
    port_data <= data;
endmodule
