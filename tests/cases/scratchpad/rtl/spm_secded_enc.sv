//==============================================================================
// spm_secded_enc.sv  Extended Hamming encoder, data to stored word
//==============================================================================
// Stored word {parity, hamming[HW-1:0], data[DW-1:0]}. Bit i of hamming is
// the even parity of the data bits whose Hamming position has bit i set,
// and the parity bit makes the whole word even.
module spm_secded_enc #(
  parameter int DW = 32,
  parameter int CW = 39
) (
  input  logic [DW-1:0] data,
  output logic [CW-1:0] code
);
  localparam int HW = CW - DW - 1;

  logic [HW-1:0] hamming;

  always_comb begin
    hamming = '0;
    for (int k = 0; k < DW; k++)
      hamming ^= {HW{data[k]}} & HW'(spm_pkg::position(k));
  end

  assign code = {^{hamming, data}, hamming, data};
endmodule
