//==============================================================================
// credit_cross.sv  Per-VC credit return across clock domains
//==============================================================================
module credit_cross #(
  parameter int VCS = 4,
  parameter int CW  = 4
) (
  input  logic               src_clk,
  input  logic               src_rst_n,
  input  logic [VCS-1:0]     src_inc,

  input  logic               dst_clk,
  input  logic               dst_rst_n,
  input  logic               dst_clear,
  output logic [VCS*CW-1:0]  dst_delta
);
  logic [VCS-1:0][CW-1:0] src_bin, src_gray, dst_gray, dst_bin, dst_last;

  // Source counters
  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      src_bin  <= '0;
      src_gray <= '0;
    end else begin
      for (int v = 0; v < VCS; v++)
        if (src_inc[v]) begin
          src_bin[v]  <= src_bin[v] + 1'b1;
          src_gray[v] <= (src_bin[v] + 1'b1) ^ ((src_bin[v] + 1'b1) >> 1);
        end
    end

  sync_2ff #(.W(VCS*CW)) u_count_sync (
    .clk (dst_clk), .rst_n (dst_rst_n), .clear (dst_clear), .d (src_gray), .q (dst_gray)
  );

  // Destination difference
  always_comb
    for (int v = 0; v < VCS; v++) begin
      dst_bin[v][CW-1] = dst_gray[v][CW-1];
      for (int b = CW-2; b >= 0; b--)
        dst_bin[v][b] = dst_bin[v][b+1] ^ dst_gray[v][b];
    end

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n)     dst_last <= '0;
    else if (dst_clear) dst_last <= '0;
    else                dst_last <= dst_bin;

  always_comb
    for (int v = 0; v < VCS; v++)
      dst_delta[v*CW +: CW] = dst_bin[v] - dst_last[v];
endmodule
