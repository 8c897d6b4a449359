//==============================================================================
// network_interface.sv  Host-side packetizer and reorder buffer
//==============================================================================
module network_interface #(
  parameter int VCS           = 4,
  parameter int DW            = 62,
  parameter int SEQW          = 8,
  parameter int WINDOW        = 4,
  parameter int MAX_BEATS     = 4,
  parameter int LOCAL_DEPTH   = 8,
  parameter int LOCAL_CREDITS = 4,
  parameter int CW            = 5,
  localparam int VCW          = $clog2(VCS),
  localparam int FW           = DW + VCW + 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              host_rst_n,
  input  logic              seq_rst_n,
  input  logic [1:0]        node_x,
  input  logic [1:0]        node_y,

  input  logic              host_tx_valid,
  output logic              host_tx_ready,
  input  logic [3:0]        host_tx_dest,
  input  logic [DW-1:0]     host_tx_data,
  input  logic              host_tx_last,
  output logic              host_rx_valid,
  input  logic              host_rx_ready,
  output logic [3:0]        host_rx_src,
  output logic [DW-1:0]     host_rx_data,
  output logic              host_rx_last,

  output logic              tx_push,
  output logic [FW-1:0]     tx_flit,
  input  logic              tx_full,
  input  logic [VCS*CW-1:0] tx_credit,

  input  logic              rx_empty,
  input  logic [FW-1:0]     rx_flit,
  output logic              rx_pop,
  output logic [VCS-1:0]    rx_credit
);
  // The host ports close at the assertion of either reset through live_q,
  // which the rest of the interface sees two cycles late through a
  // synchronizer kept through a reset of one domain
  logic live_q, live, live_now;

  always_ff @(posedge clk or negedge port_rst_n)
    if (!port_rst_n) live_q <= 1'b0;
    else             live_q <= 1'b1;

  sync_2ff u_live_sync (.clk (clk), .rst_n (seq_rst_n), .clear (1'b0), .d (live_q), .q (live));

  assign live_now = live && live_q;

  // Set by a reset of both domains, cleared once the interface runs
  logic cold;

  always_ff @(posedge clk or negedge seq_rst_n)
    if (!seq_rst_n) cold <= 1'b1;
    else if (live)  cold <= 1'b0;

  ni_tx #(
    .VCS (VCS), .DW (DW), .SEQW (SEQW), .MAX_BEATS (MAX_BEATS), .LOCAL_DEPTH (LOCAL_DEPTH), .CW (CW)
  ) u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_rst_n    (host_rst_n),
    .seq_rst_n     (seq_rst_n),
    .live          (live),
    .live_now      (live_now),
    .node_x        (node_x),
    .node_y        (node_y),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_dest  (host_tx_dest),
    .host_tx_data  (host_tx_data),
    .host_tx_last  (host_tx_last),
    .credit_delta  (tx_credit),
    .link_full     (tx_full),
    .link_push     (tx_push),
    .link_flit     (tx_flit)
  );

  ni_rx #(
    .VCS (VCS), .DW (DW), .SEQW (SEQW), .WINDOW (WINDOW), .MAX_BEATS (MAX_BEATS),
    .LOCAL_CREDITS (LOCAL_CREDITS)
  ) u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_rst_n    (host_rst_n),
    .seq_rst_n     (seq_rst_n),
    .resync        (!live && !cold),
    .cold          (cold),
    .live          (live),
    .live_now      (live_now),
    .link_empty    (rx_empty),
    .link_flit     (rx_flit),
    .link_pop      (rx_pop),
    .credit_return (rx_credit),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_src   (host_rx_src),
    .host_rx_data  (host_rx_data),
    .host_rx_last  (host_rx_last)
  );
endmodule
