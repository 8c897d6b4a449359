//==============================================================================
// sync_source.sv  Resets and a Gray count for the synchronizer examples
//==============================================================================
module sync_source (
  input  logic       clk_ni,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_ni_n,
  input  logic       count_in,
  output logic       ni_level,
  output logic       core_rst_n,
  output logic [2:0] count_gray
);
  logic       either_n, ni_rst_n;
  logic [1:0] ni_stage, core_stage;
  logic [2:0] count_bin;

  // Reset synchronizers
  assign either_n = rst_core_n & rst_ni_n;

  always_ff @(posedge clk_ni or negedge either_n)
    if (!either_n) ni_stage <= '0;
    else           ni_stage <= {ni_stage[0], 1'b1};

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_stage <= '0;
    else             core_stage <= {core_stage[0], 1'b1};

  assign ni_rst_n   = ni_stage[1];
  assign ni_level   = ni_stage[1];
  assign core_rst_n = core_stage[1];

  // Gray count, cleared by either reset
  always_ff @(posedge clk_ni or negedge ni_rst_n)
    if (!ni_rst_n) begin
      count_bin  <= '0;
      count_gray <= '0;
    end else if (count_in) begin
      count_bin  <= count_bin + 1'b1;
      count_gray <= (count_bin + 1'b1) ^ ((count_bin + 1'b1) >> 1);
    end
endmodule
