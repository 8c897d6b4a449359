//==============================================================================
// link_reset_ctrl.sv  Resets of both domains and the local link
//==============================================================================
module link_reset_ctrl (
  input  logic clk_core,
  input  logic clk_ni,
  input  logic rst_core_n,
  input  logic rst_ni_n,
  input  logic local_occupied,
  output logic core_rst_n,
  output logic link_rst_n,
  output logic link_up,
  output logic purge,
  output logic ni_rst_n,
  output logic ni_link_rst_n,
  output logic host_rst_n,
  output logic seq_rst_n
);
  logic       link_arst_n;
  logic [1:0] link_stage;

  // Core domain
  reset_sync u_core_reset (.clk (clk_core), .arst_n (rst_core_n), .rst_n (core_rst_n));

  // Link reset, released only once the local port is purged, so that the
  // router sees every reset of the link however short it is
  assign link_arst_n = rst_core_n & rst_ni_n;

  always_ff @(posedge clk_core or negedge link_arst_n)
    if (!link_arst_n) link_stage <= 2'b00;
    else              link_stage <= {link_stage[0], link_stage[0] | purge};

  sync_2ff u_link_up_sync (.clk (clk_core), .rst_n (core_rst_n), .clear (1'b0), .d (link_stage[1]), .q (link_up));

  // The local input keeps draining a packet it has started after the link drops
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) purge <= 1'b1;
    else             purge <= !link_up || (purge && local_occupied);

  // The router side that the interface samples is cleared at the assertion
  // and held until the link is up again
  always_ff @(posedge clk_core or negedge link_arst_n)
    if (!link_arst_n) link_rst_n <= 1'b0;
    else              link_rst_n <= link_up && link_stage[1];

  // Network-interface domain
  logic       ni_arst_n;
  logic [2:0] ni_stage;

  assign ni_arst_n = rst_ni_n & rst_core_n;

  // The interface side that the router samples, and the host ports' gate,
  // are cleared at the assertion
  always_ff @(posedge clk_ni or negedge ni_arst_n)
    if (!ni_arst_n) ni_stage <= 3'b000;
    else            ni_stage <= {ni_stage[1:0], 1'b1};

  assign ni_link_rst_n = ni_stage[2];

  // The rest of the interface keeps running into registers that outlive a
  // reset of one domain, so it sees that reset through two flops of clk_ni,
  // which only the sequence reset clears. They sample the first stage, so
  // both resets of the interface are released on the same edge.
  sync_2ff u_ni_sync (.clk (clk_ni), .rst_n (seq_rst_n), .clear (1'b0), .d (ni_stage[0]), .q (ni_rst_n));

  // Host-side state is kept through a reset of the router side, which its
  // inputs see at once, so rst_ni_n reaches it only through two flops of
  // clk_ni. The host ports are closed from the assertion meanwhile.
  logic host_arst_n;

  reset_sync u_host_reset (.clk (clk_ni), .arst_n (rst_ni_n), .rst_n (host_arst_n));

  sync_2ff u_host_sync (.clk (clk_ni), .rst_n (seq_rst_n), .clear (1'b0), .d (host_arst_n), .q (host_rst_n));

  // Sequence numbers restart only when both domains are reset together
  reset_sync u_seq_reset (.clk (clk_ni), .arst_n (rst_ni_n | rst_core_n), .rst_n (seq_rst_n));
endmodule
