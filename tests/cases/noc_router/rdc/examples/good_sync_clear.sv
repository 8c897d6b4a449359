//==============================================================================
// good_sync_clear.sv  Synchronizers with a clear on the second flop
//==============================================================================
module good_sync_clear (
  input  logic       clk_ni,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_ni_n,
  input  logic       count_in,
  output logic [2:0] seen
);
  logic       ni_level, core_rst_n, level, link_up;
  logic [2:0] count_gray, count_sync;

  sync_source u_source (
    .clk_ni, .clk_core, .rst_core_n, .rst_ni_n, .count_in, .ni_level, .core_rst_n, .count_gray
  );

  // Interface reset level on the core clock, with the clear tied off
  sync_2ff u_level_sync (.clk (clk_core), .rst_n (core_rst_n), .clear (1'b0), .d (ni_level), .q (level));

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) link_up <= 1'b0;
    else             link_up <= level;

  // Count on the core clock, cleared while the link is down
  sync_2ff #(.W(3)) u_count_sync (
    .clk (clk_core), .rst_n (core_rst_n), .clear (!link_up), .d (count_gray), .q (count_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)  seen <= '0;
    else if (link_up) seen <= count_sync;
endmodule
