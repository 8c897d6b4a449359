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
  output logic [N-1:0]         granted,
  output logic [$clog2(N)-1:0] granted_index
);
  localparam int IW = $clog2(N);

  logic [N-1:0]  after_q, masked, passed;
  logic [IW-1:0] grant_index;

  function automatic logic [N-1:0] lowest(logic [N-1:0] value);
    logic [N-1:0] below = '0;
    for (int i = 1; i < N; i++) below[i] = below[i-1] | value[i-1];
    return value & ~below;
  endfunction

  // First requester after the last one served, else the first from port 0.
  // The ports after the last one are kept as a mask, so that no comparison
  // of indices lies on the arbitration loop.
  assign masked = request & after_q;
  assign grant  = (masked != '0) ? lowest(masked) : lowest(request);

  always_comb begin
    grant_index = '0;
    passed      = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) grant_index |= IW'(i);
      if (i > 0) passed[i] = passed[i-1] | grant[i-1];
    end
  end

  // Synchronous reset, so that the grant never changes between clock edges.
  // The grant is registered here, beside the head queues that it pops, and
  // only the register travels to the bank.
  always_ff @(posedge clk)
    if (!rst_n) begin
      after_q       <= '0;
      granted       <= '0;
      granted_index <= '0;
    end else begin
      if (request != '0) after_q <= passed;
      granted       <= grant;
      granted_index <= grant_index;
    end
endmodule
