//==============================================================================
// bad_sync_load.sv  Second synchronizer flop that loads another register
//==============================================================================
module bad_sync_load (
  input  logic       clk_ni,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_ni_n,
  input  logic       count_in,
  output logic [2:0] seen
);
  logic       core_rst_n, link_up;
  logic [2:0] count_gray, meta_q, sync_q, base;

  sync_source u_source (
    .clk_ni, .clk_core, .rst_core_n, .rst_ni_n, .count_in, .ni_level (), .core_rst_n, .count_gray
  );

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      link_up <= 1'b0;
      base    <= '0;
    end else begin
      link_up <= 1'b1;
      base    <= base + 1'b1;
    end

  // While the link is down the second flop takes a running register rather
  // than a constant, so the first flop's value is mixed with other data
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) meta_q <= '0;
    else             meta_q <= count_gray;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)   sync_q <= '0;
    else if (!link_up) sync_q <= base;
    else               sync_q <= meta_q;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) seen <= '0;
    else             seen <= sync_q;
endmodule
