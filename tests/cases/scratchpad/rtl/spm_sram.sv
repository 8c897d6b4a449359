//==============================================================================
// spm_sram.sv  Single-port SRAM macro selection for IHP SG13G2
//==============================================================================
module spm_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 39
) (
  input  logic                     clk,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);
  // Only sizes with a LEF and Liberty view in the kit are accepted. Unused
  // data and mask bits are tied low, and the unused outputs are left open.
  if (WORDS == 256 && BITS > 32 && BITS <= 48) begin : g_256x48
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] dout;
    /* verilator lint_on UNUSEDSIGNAL */

    // A_DLY high as the datasheet recommends, and BIST off
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (48'(wdata)),
      .A_BM        (48'({BITS{wen}})),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'b0),
      .A_BIST_DIN  (48'b0),
      .A_BIST_BM   (48'b0)
    );

    assign rdata = dout[BITS-1:0];
  end else begin : g_unsupported
    sram_size_not_in_kit u_macro ();
  end
endmodule
