//==============================================================================
// spm_port.sv  Port handshake, read credits and response register
//==============================================================================
module spm_port #(
  parameter int RSP_DEPTH = 8,
  parameter int SW        = 34
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          bank_up,

  input  logic          req_valid,
  input  logic          req_write,
  output logic          req_ready,
  input  logic          request_full,
  output logic          push,

  input  logic          response_empty,
  input  logic [SW-1:0] response,
  output logic          pop,
  output logic          rsp_valid,
  output logic [SW-1:0] rsp_entry
);
  localparam int NW = $clog2(RSP_DEPTH + 1);

  logic [NW-1:0] outstanding_q;
  logic          rsp_valid_q;
  logic [SW-1:0] rsp_entry_q;

  // A read is taken only while its response has a slot, so the bank side
  // never finds the response FIFO full.
  assign req_ready = bank_up && !request_full && outstanding_q != NW'(RSP_DEPTH);
  assign push      = req_valid && req_ready;
  assign pop       = bank_up && !response_empty;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      outstanding_q <= '0;
      rsp_valid_q   <= 1'b0;
      rsp_entry_q   <= '0;
    end else begin
      outstanding_q <= outstanding_q + NW'(push && !req_write) - NW'(pop);
      rsp_valid_q   <= pop;
      rsp_entry_q   <= pop ? response : '0;
    end

  assign rsp_valid = rsp_valid_q;
  assign rsp_entry = rsp_entry_q;
endmodule
