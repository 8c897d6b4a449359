//==============================================================================
// noc_router_top.sv  Mesh router with its network interface
//==============================================================================
// NOC_ROUTER_REDUCED selects the reduced parameter set as the default, so
// that a testbench builds unchanged on the RTL and on a netlist of either size
module noc_router_top #(
`ifdef NOC_ROUTER_REDUCED
  parameter int VCS           = 2,
  parameter int DW            = 19,
  parameter int FW            = DW + $clog2(VCS) + 2,
  parameter bit MESH_SRAM     = 1'b0,
  parameter int MESH_DEPTH    = 2,
  parameter int LOCAL_DEPTH   = 5,
  parameter int LOCAL_CREDITS = 2,
  parameter int FIFO_DEPTH    = 4,
  parameter int WINDOW        = 2,
  parameter int MAX_BEATS     = 4,
  parameter int SEQW          = 4
`else
  parameter int VCS           = 4,
  parameter int DW            = 62,
  parameter int FW            = DW + $clog2(VCS) + 2,
  parameter bit MESH_SRAM     = 1'b1,
  parameter int MESH_DEPTH    = 64,
  parameter int LOCAL_DEPTH   = 5,
  parameter int LOCAL_CREDITS = 2,
  parameter int FIFO_DEPTH    = 8,
  parameter int WINDOW        = 4,
  parameter int MAX_BEATS     = 4,
  parameter int SEQW          = 8
`endif
) (
  input  logic              clk_core,
  input  logic              clk_slow,
  input  logic              clk_ni,
  input  logic              slow_mode,
  input  logic              rst_core_n,
  input  logic              rst_ni_n,
  input  logic [1:0]        node_x,
  input  logic [1:0]        node_y,

  input  logic [3:0]        link_in_valid,
  input  logic [4*FW-1:0]   link_in_flit,
  output logic [4*VCS-1:0]  link_in_credit,
  output logic [3:0]        link_out_valid,
  output logic [4*FW-1:0]   link_out_flit,
  input  logic [4*VCS-1:0]  link_out_credit,

  input  logic              host_tx_valid,
  output logic              host_tx_ready,
  input  logic [3:0]        host_tx_dest,
  input  logic [DW-1:0]     host_tx_data,
  input  logic              host_tx_last,
  output logic              host_rx_valid,
  input  logic              host_rx_ready,
  output logic [3:0]        host_rx_src,
  output logic [DW-1:0]     host_rx_data,
  output logic              host_rx_last
);
  localparam int TX_CW = $clog2(LOCAL_DEPTH + 1) + 1;
  localparam int RX_CW = $clog2(LOCAL_CREDITS + 1) + 1;

  // Parameter checks, elaboration stops on an unknown module
  if (FW != DW + $clog2(VCS) + 2 || LOCAL_DEPTH < MAX_BEATS + 1 || LOCAL_CREDITS * VCS > FIFO_DEPTH)
  begin : g_bad_parameters
    noc_router_top_parameter_error u_error ();
  end

  logic clk_router;
  logic core_rst_n, link_rst_n, link_up, purge, ni_rst_n, ni_link_rst_n, host_rst_n, seq_rst_n, local_occupied;

  // Clocks and resets
  clock_mux u_clock_mux (
    .clk_func    (clk_core),
    .clk_slow    (clk_slow),
    .select_slow (slow_mode),
    .clk_out     (clk_router)
  );

  link_reset_ctrl u_reset (
    .clk_core       (clk_router),
    .clk_ni         (clk_ni),
    .rst_core_n     (rst_core_n),
    .rst_ni_n       (rst_ni_n),
    .local_occupied (local_occupied),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .link_up        (link_up),
    .purge          (purge),
    .ni_rst_n       (ni_rst_n),
    .ni_link_rst_n  (ni_link_rst_n),
    .host_rst_n     (host_rst_n),
    .seq_rst_n      (seq_rst_n)
  );

  // Local link, network interface to router
  logic              up_push, up_full, up_empty, up_valid;
  logic [FW-1:0]     up_flit_ni, up_flit;
  logic [VCS-1:0]    up_credit_core;
  logic [VCS*TX_CW-1:0] up_credit_ni;

  // The router side that the core reads is cleared on the router clock while
  // the link is down, and the pointer toward it takes a third flop, so that
  // the interface's reset reaches it only after the link is seen down
  async_fifo #(.W (FW), .DEPTH (FIFO_DEPTH), .RD_SYNC_STAGES (3)) u_fifo_to_router (
    .wr_clk   (clk_ni),     .wr_rst_n (ni_link_rst_n), .wr_en    (up_push),  .wr_data      (up_flit_ni), .wr_full (up_full),
    .rd_clk   (clk_router), .rd_rst_n (core_rst_n),    .rd_clear (!link_up), .rd_ptr_rst_n (link_rst_n),
    .rd_en    (up_valid),   .rd_data  (up_flit),       .rd_empty (up_empty)
  );

  assign up_valid = !up_empty && link_up && !purge;

  credit_cross #(.VCS (VCS), .CW (TX_CW)) u_credit_to_ni (
    .src_clk (clk_router), .src_rst_n (link_rst_n), .src_inc   (up_credit_core),
    .dst_clk (clk_ni),     .dst_rst_n (ni_rst_n),   .dst_clear (1'b0),           .dst_delta (up_credit_ni)
  );

  // Local link, router to network interface
  logic              down_push, down_empty, down_pop;
  logic [FW-1:0]     down_flit_core, down_flit;
  logic [VCS-1:0]    down_credit_ni;
  logic [VCS*RX_CW-1:0] down_credit_core;

  // The interface's read side is reset two or three clk_ni edges after the
  // write side here, which clears at once, so the pointer toward it takes a
  // third flop and shows the cleared write side only once it is in reset
  async_fifo #(.W (FW), .DEPTH (FIFO_DEPTH), .RD_SYNC_STAGES (3)) u_fifo_to_ni (
    .wr_clk   (clk_router), .wr_rst_n (link_rst_n),    .wr_en    (down_push), .wr_data      (down_flit_core), .wr_full (),
    .rd_clk   (clk_ni),     .rd_rst_n (ni_rst_n),      .rd_clear (1'b0),      .rd_ptr_rst_n (ni_link_rst_n),
    .rd_en    (down_pop),   .rd_data  (down_flit),     .rd_empty (down_empty)
  );

  credit_cross #(.VCS (VCS), .CW (RX_CW)) u_credit_to_router (
    .src_clk (clk_ni),     .src_rst_n (ni_link_rst_n), .src_inc   (down_credit_ni),
    .dst_clk (clk_router), .dst_rst_n (core_rst_n),    .dst_clear (!link_up),      .dst_delta (down_credit_core)
  );

  // Router
  noc_router #(
    .VCS (VCS), .DW (DW), .MESH_DEPTH (MESH_DEPTH), .MESH_SRAM (MESH_SRAM),
    .LOCAL_DEPTH (LOCAL_DEPTH), .LOCAL_CREDITS (LOCAL_CREDITS), .LCW (RX_CW)
  ) u_router (
    .clk              (clk_router),
    .rst_n            (core_rst_n),
    .node_x           (node_x),
    .node_y           (node_y),
    .link_in_valid    (link_in_valid),
    .link_in_flit     (link_in_flit),
    .link_in_credit   (link_in_credit),
    .link_out_valid   (link_out_valid),
    .link_out_flit    (link_out_flit),
    .link_out_credit  (link_out_credit),
    .local_link_up    (link_up),
    .local_purge      (purge),
    .local_occupied   (local_occupied),
    .local_in_valid   (up_valid),
    .local_in_flit    (up_flit),
    .local_in_credit  (up_credit_core),
    .local_out_valid  (down_push),
    .local_out_flit   (down_flit_core),
    .local_out_credit (down_credit_core)
  );

  // Network interface
  network_interface #(
    .VCS (VCS), .DW (DW), .SEQW (SEQW), .WINDOW (WINDOW), .MAX_BEATS (MAX_BEATS),
    .LOCAL_DEPTH (LOCAL_DEPTH), .LOCAL_CREDITS (LOCAL_CREDITS), .CW (TX_CW)
  ) u_ni (
    .clk           (clk_ni),
    .rst_n         (ni_rst_n),
    .port_rst_n    (ni_link_rst_n),
    .host_rst_n    (host_rst_n),
    .seq_rst_n     (seq_rst_n),
    .node_x        (node_x),
    .node_y        (node_y),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_dest  (host_tx_dest),
    .host_tx_data  (host_tx_data),
    .host_tx_last  (host_tx_last),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_src   (host_rx_src),
    .host_rx_data  (host_rx_data),
    .host_rx_last  (host_rx_last),
    .tx_push       (up_push),
    .tx_flit       (up_flit_ni),
    .tx_full       (up_full),
    .tx_credit     (up_credit_ni),
    .rx_empty      (down_empty),
    .rx_flit       (down_flit),
    .rx_pop        (down_pop),
    .rx_credit     (down_credit_ni)
  );
endmodule
