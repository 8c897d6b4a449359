//==============================================================================
// bad_sync_tap.sv  First synchronizer flop read beside its cleared successor
//==============================================================================
module bad_sync_tap (
  input  logic       clk_ni,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_ni_n,
  input  logic       count_in,
  output logic [2:0] seen,
  output logic       moved
);
  logic       core_rst_n, link_up;
  logic [2:0] count_gray, meta_q, sync_q;

  sync_source u_source (
    .clk_ni, .clk_core, .rst_core_n, .rst_ni_n, .count_in, .ni_level (), .core_rst_n, .count_gray
  );

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) link_up <= 1'b0;
    else             link_up <= 1'b1;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) meta_q <= '0;
    else             meta_q <= count_gray;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)   sync_q <= '0;
    else if (!link_up) sync_q <= '0;
    else               sync_q <= meta_q;

  // The first flop also drives a compare, which sees the reset unresolved
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) moved <= 1'b0;
    else             moved <= meta_q != sync_q;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) seen <= '0;
    else             seen <= sync_q;
endmodule
