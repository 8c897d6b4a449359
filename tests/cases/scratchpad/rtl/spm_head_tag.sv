//==============================================================================
// spm_head_tag.sv  Head queue of a port's banks, and its credits
//==============================================================================
module spm_head_tag #(
  parameter int DEPTH = 3,
  parameter int BANKS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [$clog2(BANKS)-1:0] bank,
  input  logic                     pop,
  output logic                     returned,
  output logic [BANKS-1:0]         request
);
  localparam int PW = $clog2(DEPTH);
  localparam int NW = $clog2(DEPTH + 1);

  logic [BANKS-1:0] slot [DEPTH];
  logic [PW-1:0]    read_q, write_q;
  logic [NW-1:0]    count_q;

  function automatic logic [PW-1:0] advance(logic [PW-1:0] index);
    return (index == PW'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Queue of one-hot banks
  // The bank is decoded as it enters, so that the arbitration loop from
  // this queue through the arbiters and back holds no decoder. The fetch
  // side pushes only against a credit, and the arbiters pop only a head
  // that requests.
  always_ff @(posedge clk)
    if (!rst_n) begin
      read_q   <= '0;
      write_q  <= '0;
      count_q  <= '0;
      returned <= 1'b0;
    end else begin
      if (pop)  read_q  <= advance(read_q);
      if (push) write_q <= advance(write_q);
      count_q  <= count_q + NW'(push) - NW'(pop);
      returned <= pop;
    end

  always_ff @(posedge clk)
    if (push) slot[write_q] <= BANKS'(1) << bank;

  assign request = (count_q != '0) ? slot[read_q] : '0;
endmodule
