//==============================================================================
// ni_tx.sv  Host message packetizer with local-link credits
//==============================================================================
module ni_tx #(
  parameter int VCS         = 4,
  parameter int DW          = 62,
  parameter int SEQW        = 8,
  parameter int MAX_BEATS   = 4,
  parameter int LOCAL_DEPTH = 8,
  parameter int CW          = 5,
  localparam int VCW        = $clog2(VCS),
  localparam int FW         = DW + VCW + 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               host_rst_n,
  input  logic               seq_rst_n,
  input  logic               live,
  input  logic               live_now,
  input  logic [1:0]         node_x,
  input  logic [1:0]         node_y,

  input  logic               host_tx_valid,
  output logic               host_tx_ready,
  input  logic [3:0]         host_tx_dest,
  input  logic [DW-1:0]      host_tx_data,
  input  logic               host_tx_last,

  input  logic [VCS*CW-1:0]  credit_delta,
  input  logic               link_full,
  output logic               link_push,
  output logic [FW-1:0]      link_flit
);
  localparam int CRW = $clog2(LOCAL_DEPTH + 1);
  localparam int BW  = $clog2(MAX_BEATS);

  logic [VCS-1:0][CRW-1:0] credit;
  logic [15:0][SEQW-1:0]   next_seq;
  logic [SEQW-1:0]         seq_now;
  logic                    sending;
  logic [VCW-1:0]          send_vc;
  logic [BW-1:0]           beat;

  logic [VCS-1:0]          vc_ready, vc_grant;
  logic [VCW-1:0]          free_vc;
  logic                    start, beat_push, beat_tail;

  // VC for a new message
  always_comb
    for (int v = 0; v < VCS; v++)
      vc_ready[v] = (credit[v] != 0);

  rr_arbiter #(.N(VCS)) u_vc_arb (
    .clk (clk), .rst_n (rst_n), .req (vc_ready), .advance (start), .grant (vc_grant)
  );

  always_comb begin
    free_vc = '0;
    for (int v = 0; v < VCS; v++)
      if (vc_grant[v]) free_vc = VCW'(v);
  end

  // The host port closes at the assertion of either reset, which the rest of
  // the interface sees only on the clock. The interface therefore runs on its
  // own view of a transfer (accept), and only the host records sample the port.
  logic host_open, cut, dropping, accept, taken, first_taken;

  assign dropping      = cut && live;
  assign accept        = live && (dropping || (sending && (credit[send_vc] != 0) && !link_full));
  assign host_tx_ready = live_now && accept;
  assign taken         = host_tx_valid && host_tx_ready;

  // A message cut by a reset of the router side is dropped up to its last beat
  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) begin
      host_open   <= 1'b0;
      cut         <= 1'b0;
      first_taken <= 1'b0;
    end else begin
      if (taken) host_open <= !host_tx_last;
      if (!live && host_open)                          cut <= 1'b1;
      else if (dropping && host_tx_valid && host_tx_last) cut <= 1'b0;
      first_taken <= taken && !dropping && (beat == '0);
    end

  // The destination offered while no message is open, so that later pieces
  // of a long message keep the destination of its first beat
  logic [3:0] open_dest, dest;

  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n)                       open_dest <= '0;
    else if (host_tx_valid && !host_open) open_dest <= host_tx_dest;

  assign dest = host_open ? open_dest : host_tx_dest;

  // Head flit, then one flit per beat
  assign start     = live && !cut && !sending && host_tx_valid && |vc_ready && !link_full;
  assign beat_push = host_tx_valid && accept && !dropping;
  assign beat_tail = host_tx_last || (beat == BW'(MAX_BEATS - 1));
  assign link_push = start || beat_push;

  always_comb begin
    link_flit = '0;
    if (start) begin
      link_flit[FW-1 -: 2]      = 2'b10;
      link_flit[DW +: VCW]      = free_vc;
      link_flit[3:0]            = dest;
      link_flit[7:4]            = {node_y, node_x};
      link_flit[8 +: SEQW]      = seq_now;
    end else begin
      link_flit[FW-1 -: 2]      = {1'b0, beat_tail};
      link_flit[DW +: VCW]      = send_vc;
      link_flit[DW-1:0]         = host_tx_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sending <= 1'b0;
      beat    <= '0;
    end else begin
      if (start) begin
        sending <= 1'b1;
        beat    <= '0;
      end else if (beat_push) begin
        beat <= beat + 1'b1;
        if (beat_tail) sending <= 1'b0;
      end
    end

  // VC of the packet in progress
  always_ff @(posedge clk)
    if (start) send_vc <= free_vc;

  // Numbering survives a reset of one domain, so receivers keep their order.
  // A number is used up on the cycle after the first beat of its packet is
  // taken, for the destination then held in open_dest, so a head that a
  // reset drops before that leaves its number to the next head. A head
  // formed on that cycle takes the next number directly. Each number is
  // held in Gray code, so that a step seen late at an assertion changes one
  // bit and leaves the old number or the next.
  function automatic logic [SEQW-1:0] binary(logic [SEQW-1:0] gray);
    binary[SEQW-1] = gray[SEQW-1];
    for (int b = SEQW-2; b >= 0; b--)
      binary[b] = binary[b+1] ^ gray[b];
  endfunction

  logic [SEQW-1:0] used_next, used_step;

  assign used_next = binary(next_seq[open_dest]) + 1'b1;
  assign used_step = used_next ^ (used_next >> 1);
  assign seq_now   = (first_taken && open_dest == dest) ? used_next : binary(next_seq[dest]);

  always_ff @(posedge clk or negedge seq_rst_n)
    if (!seq_rst_n) next_seq <= '0;
    else
      for (int d = 0; d < 16; d++)
        if (first_taken && open_dest == d) next_seq[d] <= used_step;

  // Credits for the router's local input buffer
  logic [VCW-1:0] push_vc;
  assign push_vc = start ? free_vc : send_vc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) credit <= '0;
    else
      for (int v = 0; v < VCS; v++)
        credit[v] <= credit[v] + CRW'(credit_delta[v*CW +: CW]) - (link_push && push_vc == v);
endmodule
