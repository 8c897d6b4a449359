//==============================================================================
// spm_rr_arbiter.sv  Bank arbiter, round robin after the last port served
//==============================================================================
module spm_rr_arbiter #(
  parameter int N = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N-1:0]         request,
  output logic [N-1:0]         grant,
  output logic [$clog2(N)-1:0] grant_index
);
  localparam int IW = $clog2(N);

  logic [IW-1:0] last_q;
  logic [IW-1:0] candidate;

  // First requester after the last one served
  always_comb begin
    grant       = '0;
    grant_index = '0;
    for (int step = 1; step <= N; step++) begin
      candidate = IW'((int'(last_q) + step) % N);
      if (request[candidate] && grant == '0) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
      end
    end
  end

  // Synchronous reset, so that the grant never changes between clock edges
  always_ff @(posedge clk)
    if (!rst_n)        last_q <= IW'(N - 1);
    else if (|request) last_q <= grant_index;
endmodule
