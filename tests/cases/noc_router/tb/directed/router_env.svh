//==============================================================================
// router_env.svh  Device, clocks and link models for directed tests
//==============================================================================

  //============================================================================
  // Parameter set
  //============================================================================
  // Chosen by the design's own define. The drop has none in the design, so
  // its two depths are passed to the instance.
`ifdef NOC_ROUTER_REDUCED
  localparam int VCS         = 2;
  localparam int DW          = 19;
  localparam int MESH_DEPTH  = 2;
  localparam int LOCAL_DEPTH = 5;
  localparam int WINDOW      = 2;
  localparam int SEQW        = 4;
`else
  localparam int VCS         = 4;
  localparam int DW          = 62;
`ifdef NOC_ROUTER_DROP
  localparam int MESH_DEPTH  = 128;
  localparam int LOCAL_DEPTH = 8;
`else
  localparam int MESH_DEPTH  = 64;
  localparam int LOCAL_DEPTH = 5;
`endif
  localparam int WINDOW      = 4;
  localparam int SEQW        = 8;
`endif
  localparam int MAX_BEATS   = 4;
  localparam int VCW         = $clog2(VCS);
  localparam int FW          = DW + VCW + 2;

  localparam logic [3:0] NODE = 4'd5;
  localparam int NORTH = 0, EAST = 1, SOUTH = 2, WEST = 3;
  localparam string PORT_NAME [4] = '{"north", "east", "south", "west"};

  //============================================================================
  // Clocks and device
  //============================================================================
  logic clk_core = 1'b0, clk_slow = 1'b0, clk_ni = 1'b0;
  logic rst_core_n = 1'b0, rst_ni_n = 1'b0;

  always #0.8  clk_core = ~clk_core;
  always #2.6  clk_slow = ~clk_slow;
  always #1.45 clk_ni   = ~clk_ni;

  logic [3:0]       link_in_valid = '0;
  logic [4*FW-1:0]  link_in_flit = '0;
  logic [4*VCS-1:0] link_in_credit;
  logic [3:0]       link_out_valid;
  logic [4*FW-1:0]  link_out_flit;
  logic [4*VCS-1:0] link_out_credit = '0;
  logic             host_tx_valid = 1'b0, host_tx_ready, host_tx_last = 1'b0;
  logic [3:0]       host_tx_dest = '0;
  logic [DW-1:0]    host_tx_data = '0;
  logic             host_rx_valid, host_rx_ready = 1'b1, host_rx_last;
  logic [3:0]       host_rx_src;
  logic [DW-1:0]    host_rx_data;

`ifdef NOC_ROUTER_DROP
  noc_router_top #(.MESH_DEPTH (MESH_DEPTH), .LOCAL_DEPTH (LOCAL_DEPTH)) dut (
`else
  noc_router_top dut (
`endif
    .clk_core (clk_core), .clk_slow (clk_slow), .clk_ni (clk_ni), .slow_mode (1'b0),
    .rst_core_n (rst_core_n), .rst_ni_n (rst_ni_n), .node_x (2'd1), .node_y (2'd1),
    .link_in_valid (link_in_valid), .link_in_flit (link_in_flit), .link_in_credit (link_in_credit),
    .link_out_valid (link_out_valid), .link_out_flit (link_out_flit), .link_out_credit (link_out_credit),
    .host_tx_valid (host_tx_valid), .host_tx_ready (host_tx_ready), .host_tx_dest (host_tx_dest),
    .host_tx_data (host_tx_data), .host_tx_last (host_tx_last),
    .host_rx_valid (host_rx_valid), .host_rx_ready (host_rx_ready), .host_rx_src (host_rx_src),
    .host_rx_data (host_rx_data), .host_rx_last (host_rx_last)
  );

  //============================================================================
  // Results
  //============================================================================
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string reason);
    if (errors == 0) $display("DIRECTED FAIL: %s (router cycle %0d)", reason, cycle);
    else if (errors < 10) $display("  also: %s (router cycle %0d)", reason, cycle);
    errors++;
  endfunction

  task automatic finish(string summary);
    if (errors == 0) $display("DIRECTED PASS: %s", summary);
    else $display("DIRECTED FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #2ms;
    fail("simulation time limit");
    finish("");
  end

  //============================================================================
  // Flits
  //============================================================================
  function automatic logic [FW-1:0] head_flit(int vc, logic [3:0] dest, logic [3:0] src, int seq);
    logic [FW-1:0] flit = '0;
    flit[FW-1 -: 2]  = 2'b10;
    flit[DW +: VCW]  = VCW'(vc);
    flit[3:0]        = dest;
    flit[7:4]        = src;
    flit[8 +: SEQW]  = SEQW'(seq);
    return flit;
  endfunction

  function automatic logic [FW-1:0] data_flit(int vc, logic [DW-1:0] data, bit last);
    logic [FW-1:0] flit = '0;
    flit[FW-1 -: 2]  = {1'b0, last};
    flit[DW +: VCW]  = VCW'(vc);
    flit[DW-1:0]     = data;
    return flit;
  endfunction

  function automatic logic [3:0] flit_dest(logic [FW-1:0] flit);
    return flit[3:0];
  endfunction

  function automatic logic [3:0] flit_src(logic [FW-1:0] flit);
    return flit[7:4];
  endfunction

  function automatic int flit_seq(logic [FW-1:0] flit);
    return int'(flit[8 +: SEQW]);
  endfunction

  // A packet seen on an output, with the router cycle of each flit
  class Packet;
    int            port;
    int            vc;
    logic [FW-1:0] head;
    logic [DW-1:0] beats  [$];
    int            cycles [$];
  endclass

  // A message delivered on host_rx
  class Delivery;
    logic [3:0]    src;
    logic [DW-1:0] beats [$];
    int            cycle;
  endclass

  //============================================================================
  // Mesh neighbours
  //============================================================================
  // Each neighbour sends its queued flits in order, one a cycle against the
  // router's credits, and returns a credit for every flit it receives. After
  // a core reset it grants its whole buffer from its third cycle, as a
  // neighbour on the same reset does.
  logic [FW-1:0] send_queue [4][$];
  int            input_credit  [4][VCS];
  int            output_return [4][VCS];
  int            release_cycle = 0;
  int            sent_flits [4];
  int            credit_stalls [4];
  Packet         open_packet [4][VCS];
  Packet         packets [$];

  task automatic clear_links();
    for (int p = 0; p < 4; p++) begin
      send_queue[p].delete();
      sent_flits[p]    = 0;
      credit_stalls[p] = 0;
      for (int v = 0; v < VCS; v++) open_packet[p][v] = null;
    end
    packets.delete();
  endtask

  task automatic output_flit(int port, logic [FW-1:0] flit);
    int vc = int'(flit[DW +: VCW]);
    Packet packet = open_packet[port][vc];
    if (flit[FW-1]) begin
      if (packet != null) fail($sformatf("%s output VC %0d got a head inside a packet", PORT_NAME[port], vc));
      packet = new();
      packet.port = port;
      packet.vc   = vc;
      packet.head = flit;
      packet.cycles.push_back(cycle);
      if (flit[FW-2]) packets.push_back(packet);
      else open_packet[port][vc] = packet;
    end else if (packet == null) begin
      fail($sformatf("%s output VC %0d got a flit without a head", PORT_NAME[port], vc));
    end else begin
      packet.beats.push_back(flit[DW-1:0]);
      packet.cycles.push_back(cycle);
      if (flit[FW-2]) begin
        packets.push_back(packet);
        open_packet[port][vc] = null;
      end
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      link_in_valid   <= '0;
      link_out_credit <= '0;
      release_cycle   = cycle + 1;
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < VCS; v++) begin
          input_credit[p][v]  = 0;
          output_return[p][v] = MESH_DEPTH;
          open_packet[p][v]   = null;
        end
    end else begin
      // Credits from the router's inputs
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < VCS; v++)
          if (link_in_credit[p*VCS + v]) input_credit[p][v]++;

      // Queued flits, in order
      for (int p = 0; p < 4; p++) begin
        link_in_valid[p] <= 1'b0;
        if (send_queue[p].size() > 0) begin
          automatic int vc = int'(send_queue[p][0][DW +: VCW]);
          if (input_credit[p][vc] > 0) begin
            link_in_valid[p]         <= 1'b1;
            link_in_flit[p*FW +: FW] <= send_queue[p].pop_front();
            input_credit[p][vc]--;
            sent_flits[p]++;
          end else credit_stalls[p]++;
        end
      end

      // Router outputs, a credit back for every flit
      for (int p = 0; p < 4; p++)
        if (link_out_valid[p]) begin
          output_flit(p, link_out_flit[p*FW +: FW]);
          output_return[p][int'(link_out_flit[p*FW + DW +: VCW])]++;
        end
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < VCS; v++)
          if (cycle > release_cycle + 3 && output_return[p][v] > 0) begin
            link_out_credit[p*VCS + v] <= 1'b1;
            output_return[p][v]--;
          end else link_out_credit[p*VCS + v] <= 1'b0;
    end
  end

  //============================================================================
  // Host
  //============================================================================
  typedef struct packed {
    logic [3:0]    dest;
    logic [DW-1:0] data;
    logic          last;
  } beat_t;

  beat_t         host_queue [$];
  logic [DW-1:0] rx_beats [$];
  Delivery       deliveries [$];

  task automatic clear_host();
    host_queue.delete();
    rx_beats.delete();
    deliveries.delete();
  endtask

  // Offers the queued beats in order, each held until it is taken
  always @(posedge clk_ni) begin
    if (!rst_ni_n) begin
      host_tx_valid <= 1'b0;
      rx_beats.delete();
    end else begin
      if (host_tx_valid && host_tx_ready) void'(host_queue.pop_front());
      host_tx_valid <= host_queue.size() > 0;
      if (host_queue.size() > 0) begin
        host_tx_dest <= host_queue[0].dest;
        host_tx_data <= host_queue[0].data;
        host_tx_last <= host_queue[0].last;
      end

      if (host_rx_valid && host_rx_ready) begin
        rx_beats.push_back(host_rx_data);
        if (host_rx_last) begin
          automatic Delivery delivery = new();
          delivery.src   = host_rx_src;
          delivery.beats = rx_beats;
          delivery.cycle = cycle;
          deliveries.push_back(delivery);
          rx_beats.delete();
        end
      end
    end
  end

  //============================================================================
  // Resets
  //============================================================================
  // Both domains together, the interface released first. The wait lets every
  // input grant its whole buffer and every neighbour grant the outputs.
  task automatic reset_both();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_ni_n   = 1'b0;
    clear_links();
    clear_host();
    #40 rst_ni_n = 1'b1;
    #30;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    run_cycles(MESH_DEPTH + 20);
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_ni(int cycles);
    @(negedge clk_ni);
    rst_ni_n = 1'b0;
    repeat (cycles) @(negedge clk_ni);
    rst_ni_n = 1'b1;
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask
