//==============================================================================
// clock_mux.sv  Slow-mode clock select on an IHP SG13G2 cell
//==============================================================================
module clock_mux (
  input  logic clk_func,
  input  logic clk_slow,
  input  logic select_slow,
  output logic clk_out
);
  // Library cell, so that the select and both clock arcs stay visible to timing
  (* keep *) sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_slow),
    .S  (select_slow),
    .X  (clk_out)
  );
endmodule
