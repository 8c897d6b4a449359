//==============================================================================
// spm_secded_dec.sv  Extended Hamming decoder with error flags
//==============================================================================
// Same code as spm_secded_enc. An odd word with a syndrome that names a
// position holds one error, which is corrected. An even word with a
// nonzero syndrome, or an odd one whose syndrome names no position, is
// uncorrectable and its data bits pass as read.
module spm_secded_dec #(
  parameter int DW = 32,
  parameter int CW = 39
) (
  input  logic [CW-1:0] code,
  output logic [DW-1:0] data,
  output logic          corrected,
  output logic          uncorrectable
);
  localparam int            HW   = CW - DW - 1;
  localparam logic [HW-1:0] LAST = HW'(spm_pkg::position(DW - 1));

  logic [HW-1:0] syndrome;
  logic          odd;

  // Syndrome and overall parity
  always_comb begin
    syndrome = code[DW +: HW];
    for (int k = 0; k < DW; k++)
      syndrome ^= {HW{code[k]}} & HW'(spm_pkg::position(k));
  end

  assign odd = ^code;

  // Correction
  always_comb
    for (int k = 0; k < DW; k++)
      data[k] = code[k] ^ (odd && syndrome == HW'(spm_pkg::position(k)));

  assign corrected     = odd && syndrome <= LAST;
  assign uncorrectable = odd ? (syndrome > LAST) : (syndrome != '0);
endmodule
