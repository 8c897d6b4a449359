//==============================================================================
// tb_noc_router.sv  Self-checking smoke test of noc_router_top
//==============================================================================
`timescale 1ns/1ps

module tb_noc_router;
  // The design's parameter set is chosen by the same define as in the
  // design, so that the testbench also builds on a netlist of either size.
  // The drop has no define in the design, so the testbench passes its two
  // depths to the RTL.
`ifdef NOC_ROUTER_REDUCED
  localparam int VCS           = 2;
  localparam int DW            = 19;
  localparam int MESH_DEPTH    = 2;
  localparam int LOCAL_DEPTH   = 5;
  localparam int LOCAL_CREDITS = 2;
  localparam int WINDOW        = 2;
  localparam int MAX_BEATS     = 4;
  localparam int SEQW          = 4;
  localparam int MIN_FLITS     = 15000;
`else
  localparam int VCS           = 4;
  localparam int DW            = 62;
`ifdef NOC_ROUTER_DROP
  localparam int MESH_DEPTH    = 128;
  localparam int LOCAL_DEPTH   = 8;
`else
  localparam int MESH_DEPTH    = 64;
  localparam int LOCAL_DEPTH   = 5;
`endif
  localparam int LOCAL_CREDITS = 2;
  localparam int WINDOW        = 4;
  localparam int MAX_BEATS     = 4;
  localparam int SEQW          = 8;
  localparam int MIN_FLITS     = 40000;
`endif
  localparam int PHASE_CYCLES  = 6000;

  // The probes read signals inside the design, so only the RTL has them.
  // Without them, a message to this node that has left its sender may
  // already be in the interface when a reset comes, and may be lost.
`ifdef NOC_ROUTER_PROBES
  localparam bit PROBES = 1'b1;
`else
  localparam bit PROBES = 1'b0;
`endif

  localparam int VCW    = $clog2(VCS);
  localparam int FW     = DW + VCW + 2;
  localparam int NODE   = 5;
  localparam int MAXMSG = 60000;

  //============================================================================
  // Clocks, resets and the device
  //============================================================================
  logic clk_core = 1'b0, clk_slow = 1'b0, clk_ni = 1'b0;
  logic slow_mode = 1'b0;
  logic rst_core_n = 1'b0, rst_ni_n = 1'b0;
  real  core_half = 0.8;
  real  ni_half = 1.45;

  // The router clock runs at +period_ns= where given, else at 1.6 ns
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0) core_half = period / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  // The slow clock runs at 5.2 ns, or at +slow_period_ns=. The NI clock
  // drifts between 2.74 and 3.06 ns, or runs steadily at +ni_period_ns=.
  real slow_half = 2.6;
  bit  ni_drift = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("slow_period_ns=%f", period) && period > 0.0) slow_half = period / 2.0;
    if ($value$plusargs("ni_period_ns=%f", period) && period > 0.0) begin
      ni_half  = period / 2.0;
      ni_drift = 1'b0;
    end
    fork
      forever #(slow_half) clk_slow = ~clk_slow;
      forever #(ni_half) clk_ni = ~clk_ni;
    join
  end

  always begin
    #977;
    if (ni_drift) ni_half = (ni_half > 1.45) ? 1.37 : 1.53;
  end

  logic [3:0]       link_in_valid;
  logic [4*FW-1:0]  link_in_flit;
  logic [4*VCS-1:0] link_in_credit;
  logic [3:0]       link_out_valid;
  logic [4*FW-1:0]  link_out_flit;
  logic [4*VCS-1:0] link_out_credit;
  logic             host_tx_valid, host_tx_ready, host_tx_last;
  logic [3:0]       host_tx_dest;
  logic [DW-1:0]    host_tx_data;
  logic             host_rx_valid, host_rx_ready, host_rx_last;
  logic [3:0]       host_rx_src;
  logic [DW-1:0]    host_rx_data;

`ifdef NOC_ROUTER_DROP
  noc_router_top #(.MESH_DEPTH (MESH_DEPTH), .LOCAL_DEPTH (LOCAL_DEPTH)) dut (
`else
  noc_router_top dut (
`endif
    .clk_core (clk_core), .clk_slow (clk_slow), .clk_ni (clk_ni), .slow_mode (slow_mode),
    .rst_core_n (rst_core_n), .rst_ni_n (rst_ni_n), .node_x (2'd1), .node_y (2'd1),
    .link_in_valid (link_in_valid), .link_in_flit (link_in_flit), .link_in_credit (link_in_credit),
    .link_out_valid (link_out_valid), .link_out_flit (link_out_flit), .link_out_credit (link_out_credit),
    .host_tx_valid (host_tx_valid), .host_tx_ready (host_tx_ready), .host_tx_dest (host_tx_dest),
    .host_tx_data (host_tx_data), .host_tx_last (host_tx_last),
    .host_rx_valid (host_rx_valid), .host_rx_ready (host_rx_ready), .host_rx_src (host_rx_src),
    .host_rx_data (host_rx_data), .host_rx_last (host_rx_last)
  );

  // Same select as the design's clock mux, which sees no delay in simulation
  wire clk_router = slow_mode ? clk_slow : clk_core;

  //============================================================================
  // Failure reporting
  //============================================================================
  int errors = 0;
  longint flits_moved = 0;
  string plant = "";

  function automatic void fail(string reason);
    if (errors == 0) $display("BENCH FAIL: %s (time %0t)", reason, $time);
    else if (errors < 10) $display("  also: %s (time %0t)", reason, $time);
    errors++;
  endfunction

  //============================================================================
  // Message scoreboard
  //============================================================================
  localparam byte CREATED = 0, DELIVERED = 2, LOST = 3;

  logic [3:0]      m_src   [MAXMSG];
  logic [3:0]      m_dest  [MAXMSG];
  logic [SEQW-1:0] m_seq   [MAXMSG];
  int              m_beats [MAXMSG];
  logic [DW-1:0]   m_data  [MAXMSG][MAX_BEATS];
  byte             m_state [MAXMSG];
  int              m_ord   [MAXMSG];
  bit              m_maybe [MAXMSG];
  bit              m_freed [MAXMSG];
  bit              m_passed[MAXMSG];
  bit              m_held  [MAXMSG];
  bit              m_excused[MAXMSG];
  int              msg_count = 0;

  // Messages to this node, per source in sending order
  int  local_next_ord [16];
  int  local_last_ord [16];
  int  local_open     [16];
  int  ord_id         [16][int];
  bit  resync_pending [16];
  int  resync_ord     [16];
  bit  resync_seen    [16];
  int  resync_floor   [16];
  int  pending_floor  [16];

  logic [SEQW-1:0] next_seq [16][16];

  function automatic int route_of(logic [3:0] dest);
    if      (dest[1:0] > 2'd1) return 1;
    else if (dest[1:0] < 2'd1) return 3;
    else if (dest[3:2] < 2'd1) return 0;
    else if (dest[3:2] > 2'd1) return 2;
    return 4;
  endfunction

  function automatic int new_message(logic [3:0] src, logic [3:0] dest, int beats);
    int id = msg_count;
    if (id >= MAXMSG) return -1;
    msg_count++;
    m_src[id]   = src;
    m_dest[id]  = dest;
    m_beats[id] = beats;
    m_state[id] = CREATED;
    m_maybe[id] = 1'b0;
    m_freed[id] = 1'b0;
    m_passed[id] = 1'b0;
    m_held[id]   = 1'b0;
    m_excused[id] = 1'b0;
    m_seq[id]   = next_seq[src][dest];
    next_seq[src][dest] = next_seq[src][dest] + 1'b1;
    for (int b = 0; b < MAX_BEATS; b++)
      m_data[id][b] = {$urandom, $urandom, $urandom};
    if (beats > 0) m_data[id][0][15:0] = 16'(id);
    else single_ids[single_key(src, dest, m_seq[id])].push_back(id);
    m_ord[id] = -1;
    if (dest == NODE) begin
      m_ord[id] = local_next_ord[src];
      ord_id[src][local_next_ord[src]] = id;
      local_next_ord[src]++;
      local_open[src]++;
    end
    return id;
  endfunction

  // A message leaves the sender's window once it is resolved or known to be out of the reorder buffer
  function automatic void free_window(int id);
    if (m_dest[id] == NODE && !m_freed[id]) local_open[m_src[id]]--;
    m_freed[id] = 1'b1;
  endfunction

  function automatic void resolve(int id, byte state);
    if (m_state[id] != CREATED) return;
    m_state[id] = state;
    free_window(id);
  endfunction

  // Single flits are found by source, destination and sequence number
  int single_ids [int][$];

  function automatic int single_key(logic [3:0] src, logic [3:0] dest, logic [SEQW-1:0] seq);
    return (int'(src) << 20) | (int'(dest) << 16) | int'(seq);
  endfunction

  // A loss is allowed only around the resynchronization after a reset,
  // from the first message not yet delivered at the reset to the window
  // above the first delivered after it
  function automatic bit loss_allowed(int id);
    int src = m_src[id];
    if (m_maybe[id]) return 1'b1;
    if (m_dest[id] != NODE || !resync_seen[src]) return 1'b0;
    return (m_ord[id] > resync_floor[src]) && (m_ord[id] < resync_ord[src] + WINDOW);
  endfunction

  function automatic void resolve_excused(int id);
    if (m_state[id] == CREATED) m_excused[id] = 1'b1;
    resolve(id, LOST);
  endfunction

  // Every source waits for its resynchronization, from the order it had
  // delivered when the first of the resets came
  function automatic void resync_all();
    for (int s = 0; s < 16; s++) begin
      if (!resync_pending[s]) pending_floor[s] = local_last_ord[s];
      resync_pending[s] = 1'b1;
    end
  endfunction

  //============================================================================
  // Mesh neighbours
  //============================================================================
  int  tx_credit [4][VCS];
  int  tx_msg    [4][VCS];
  int  tx_flit   [4][VCS];
  int  rx_fill   [4][VCS];
  int  rx_return [4][VCS];
  int  rx_msg    [4][VCS];
  int  rx_beat   [4][VCS];
  bit  rx_open   [4][VCS];
  logic [FW-1:0] rx_head [4][VCS];
  bit  withhold  [4];
  bit  traffic_on = 1'b0;
  int  first_credit_cycle = -1;
  int  core_cycle = 0;
  int  core_release_cycle = 0;
  int  dropped_planted = 0;
  int  planted_credit = 0;
  int  first_after_core = 0;
  realtime core_fall = -1.0;
  int  first_after_ni [$];
  int  first_after_core_ids [$];

  function automatic logic [3:0] pick_source(int port);
    case (port)
      0: return 4'd1;
      2: return ($urandom_range(1) != 0) ? 4'd9 : 4'd13;
      3: return 4'($urandom_range(3) * 4);
      default: begin
        logic [3:0] s;
        s[1:0] = 2'd2 + 2'($urandom_range(1));
        s[3:2] = 2'($urandom_range(3));
        return s;
      end
    endcase
  endfunction

  function automatic logic [FW-1:0] make_flit(int id, int index, int vc);
    logic [FW-1:0] f = '0;
    f[DW +: VCW] = VCW'(vc);
    if (index == 0) begin
      f[FW-1 -: 2]  = (m_beats[id] == 0) ? 2'b11 : 2'b10;
      f[3:0]        = m_dest[id];
      f[7:4]        = m_src[id];
      f[8 +: SEQW]  = m_seq[id];
    end else begin
      f[FW-1 -: 2]  = {1'b0, index == m_beats[id]};
      f[DW-1:0]     = m_data[id][index-1];
    end
    return f;
  endfunction

  task automatic core_reset_models();
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VCS; v++) begin
        if (tx_msg[p][v] >= 0) resolve(tx_msg[p][v], LOST);
        tx_msg[p][v]    = -1;
        tx_credit[p][v] = 0;
        rx_fill[p][v]   = 0;
        rx_return[p][v] = MESH_DEPTH;
        rx_open[p][v]   = 1'b0;
      end
    link_in_valid   <= '0;
    link_out_credit <= '0;
  endtask

  // Outputs of the router, checked against the scoreboard
  task automatic check_output(int p);
    logic [FW-1:0] f = link_out_flit[p*FW +: FW];
    int v = int'(f[DW +: VCW]);
    bit head = f[FW-1], tail = f[FW-2];

    if (plant == "drop_flit" && dropped_planted == 0 && !head && flits_moved > 2000) begin
      dropped_planted = 1;
      return;
    end

    if (rx_fill[p][v] >= MESH_DEPTH) fail($sformatf("port %0d VC %0d overflow past %0d credits", p, v, MESH_DEPTH));
    rx_fill[p][v]++;

    if (head) begin
      if (rx_open[p][v]) fail($sformatf("port %0d VC %0d head inside a packet", p, v));
      if (route_of(f[3:0]) != p) fail($sformatf("port %0d got a packet for node %0d", p, f[3:0]));
      rx_head[p][v] = f;
      rx_beat[p][v] = 0;
      rx_msg[p][v]  = -1;
      rx_open[p][v] = !tail;
      if (tail) begin
        int key = single_key(f[7:4], f[3:0], f[8 +: SEQW]);
        int found = -1;
        if (single_ids.exists(key))
          while (single_ids[key].size() > 0 && found < 0) begin
            int id = single_ids[key].pop_front();
            if (m_state[id] == CREATED) found = id;
          end
        if (found < 0) fail($sformatf("port %0d single flit from %0d seq %0d unknown", p, f[7:4], f[8 +: SEQW]));
        else resolve(found, DELIVERED);
      end
    end else begin
      int id;
      if (!rx_open[p][v]) begin
        fail($sformatf("port %0d VC %0d body flit without a head", p, v));
        return;
      end
      if (rx_beat[p][v] == 0) begin
        id = int'(f[15:0]);
        if (id >= msg_count || m_state[id] != CREATED) fail($sformatf("port %0d unknown or repeated message %0d", p, id));
        else if (m_src[id] != rx_head[p][v][7:4] || m_dest[id] != rx_head[p][v][3:0])
          fail($sformatf("port %0d message %0d header mismatch", p, id));
        else if (m_src[id] != NODE && m_seq[id] != rx_head[p][v][8 +: SEQW])
          fail($sformatf("port %0d message %0d sequence mismatch", p, id));
        rx_msg[p][v] = id;
      end
      id = rx_msg[p][v];
      if (id >= 0 && id < msg_count) begin
        if (rx_beat[p][v] >= m_beats[id]) fail($sformatf("port %0d message %0d too long", p, id));
        else if (f[DW-1:0] != m_data[id][rx_beat[p][v]]) fail($sformatf("port %0d message %0d beat %0d data", p, id, rx_beat[p][v]));
        if (tail) begin
          if (rx_beat[p][v] + 1 != m_beats[id]) fail($sformatf("port %0d message %0d short", p, id));
          resolve(id, DELIVERED);
        end
      end
      rx_beat[p][v]++;
      if (tail) rx_open[p][v] = 1'b0;
    end
  endtask

  always @(posedge clk_router) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (|link_out_valid || |link_in_credit) fail("mesh port active while the router is in reset");
      core_reset_models();
    end else begin
      // Credits and outputs
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < VCS; v++)
          if (link_in_credit[p*VCS + v]) begin
            if (first_credit_cycle < 0) first_credit_cycle = core_cycle;
            tx_credit[p][v]++;
            if (plant == "extra_credit" && core_cycle > 5000 && planted_credit == 0) begin
              tx_credit[p][v]++;
              planted_credit = 1;
            end
            if (tx_credit[p][v] > MESH_DEPTH) fail($sformatf("port %0d VC %0d credit above %0d", p, v, MESH_DEPTH));
          end
      for (int p = 0; p < 4; p++)
        if (link_out_valid[p]) begin
          flits_moved++;
          check_output(p);
        end

      // Input side: one flit per port and cycle on a VC holding a credit
      for (int p = 0; p < 4; p++) begin
        automatic int start = $urandom_range(VCS - 1);
        automatic int sent = 0;
        link_in_valid[p] <= 1'b0;
        for (int v = 0; v < VCS; v++) begin
          if (tx_msg[p][v] < 0 && traffic_on && $urandom_range(7) == 0) begin
            automatic logic [3:0] src = pick_source(p);
            logic [3:0] dest;
            int beats, id;
            do dest = 4'($urandom_range(15)); while (route_of(dest) == p);
            if (dest == NODE && local_open[src] >= WINDOW) dest = (p == 1) ? 4'd4 : 4'd6;
            beats = ($urandom_range(7) == 0 && dest != NODE) ? 0 : 1 + $urandom_range(MAX_BEATS - 1);
            id = new_message(src, dest, beats);
            if (id >= 0) begin
              tx_msg[p][v]  = id;
              tx_flit[p][v] = 0;
            end
          end
        end
        for (int k = 0; k < VCS && sent == 0; k++) begin
          automatic int v = (start + k) % VCS;
          // Heads go out less eagerly than bodies, so packets of one source overtake each other
          if (tx_msg[p][v] >= 0 && tx_credit[p][v] > 0
              && ((tx_flit[p][v] == 0 ? $urandom_range(2) == 0 : $urandom_range(3) != 0) || first_after_core < 0)) begin
            if (first_after_core < 0) first_after_core = tx_msg[p][v];
            link_in_valid[p] <= 1'b1;
            link_in_flit[p*FW +: FW] <= make_flit(tx_msg[p][v], tx_flit[p][v], v);
            tx_credit[p][v]--;
            flits_moved++;
            sent = 1;
            if (tx_flit[p][v] == m_beats[tx_msg[p][v]]) tx_msg[p][v] = -1;
            else tx_flit[p][v]++;
          end
        end
      end

      // Output side: drain and return credits, with spells of back-pressure
      for (int p = 0; p < 4; p++) begin
        if ($urandom_range(400) == 0) withhold[p] = !withhold[p] && $urandom_range(2) == 0 && traffic_on;
        for (int v = 0; v < VCS; v++) begin
          if (rx_fill[p][v] > 0 && !withhold[p] && $urandom_range(2) == 0) begin
            rx_fill[p][v]--;
            rx_return[p][v]++;
          end
          // A neighbour on the same reset grants credits from its third cycle
          if (core_cycle > core_release_cycle + 3) begin
            link_out_credit[p*VCS + v] <= (rx_return[p][v] > 0);
            if (rx_return[p][v] > 0) rx_return[p][v]--;
          end else link_out_credit[p*VCS + v] <= 1'b0;
        end
      end
    end
  end

`ifdef NOC_ROUTER_PROBES
  //============================================================================
  // Local link probe, marks packets handed to the network interface
  //============================================================================
  always @(posedge clk_router)
    if (dut.down_push && dut.down_flit_core[FW-1]) begin
      automatic logic [FW-1:0] f = dut.down_flit_core;
      if (f[7:4] != NODE)
        for (int k = local_last_ord[f[7:4]] + 1; k < local_next_ord[f[7:4]]; k++) begin
          automatic int id = ord_id[f[7:4]][k];
          if (m_state[id] == CREATED && m_seq[id] == f[8 +: SEQW]) begin
            m_passed[id] = 1'b1;
            break;
          end
        end
    end
`endif

  //============================================================================
  // Host
  //============================================================================
  int  host_ids [$];
  int  host_chunk = 0, host_beat = 0;
  bit  host_started = 1'b0;
  int  rx_beats = 0;
  logic [DW-1:0] rx_data [MAX_BEATS];

  task automatic host_new_message();
    int length = 1 + $urandom_range(MAX_BEATS + 1);
    int chunks = (length + MAX_BEATS - 1) / MAX_BEATS;
    logic [3:0] dest = 4'($urandom_range(15));
    if (dest == NODE && local_open[NODE] + chunks > WINDOW) dest = 4'd10;
    host_ids.delete();
    for (int c = 0; c < chunks; c++) begin
      int beats = (c == chunks - 1) ? length - c * MAX_BEATS : MAX_BEATS;
      host_ids.push_back(new_message(4'(NODE), dest, beats));
    end
    host_chunk   = 0;
    host_beat    = 0;
    host_started = 1'b0;
  endtask

  task automatic host_drive();
    int id = host_ids[host_chunk];
    host_tx_valid <= 1'b1;
    host_tx_dest  <= m_dest[id];
    host_tx_data  <= m_data[id][host_beat];
    host_tx_last  <= (host_chunk == host_ids.size() - 1) && (host_beat == m_beats[id] - 1);
  endtask

  function automatic int host_first_pending();
    return (host_ids.size() > 0) ? host_ids[0] : msg_count;
  endfunction

  // Chunks of the host's message that the interface has not taken whole.
  // The host port settles them itself when the interface resets.
  function automatic bit host_untaken(int id);
    foreach (host_ids[c])
      if (c >= host_chunk && host_ids[c] == id) return 1'b1;
    return 1'b0;
  endfunction

  // Interface reset: its FIFOs, reorder buffer and host queue are cleared
  task automatic on_ni_reset();
    for (int id = 0; id < msg_count; id++)
      if (m_state[id] == CREATED && !host_untaken(id)) begin
        // A message the interface took whole may already have started to
        // leave the router's local input, which lets it go on
        if (m_src[id] == NODE) begin
          m_maybe[id] = 1'b1;
          if (m_dest[id] == NODE) free_window(id);
        end else if (m_dest[id] == NODE && m_passed[id]) resolve(id, LOST);
        else if (m_dest[id] == NODE && !PROBES && !tx_unsent(id)) m_maybe[id] = 1'b1;
      end
    resync_all();
  endtask

  // A message to this node may wait complete in the host queue, which a core reset keeps
  function automatic void hold_or_lose(int id);
    if (m_state[id] != CREATED) return;
    if (m_dest[id] == NODE) begin
      m_maybe[id] = 1'b1;
      m_held[id]  = 1'b1;
      free_window(id);
    end else resolve(id, LOST);
  endfunction

  // The host message that a core reset cuts is dropped, apart from its
  // chunks taken whole, which are treated as earlier messages
  function automatic void cut_host_message();
    foreach (host_ids[c])
      if (c < host_chunk) hold_or_lose(host_ids[c]);
      else resolve(host_ids[c], LOST);
  endfunction

  // Core reset: the router is emptied, the host queue keeps complete messages
  task automatic on_core_reset();
    if (host_started) cut_host_message();
    for (int id = 0; id < msg_count; id++)
      if (m_state[id] == CREATED) begin
        if (m_src[id] == NODE) begin
          if (id < host_first_pending()) hold_or_lose(id);
        end else if (!tx_holds(id)) begin
          if (m_passed[id] || !PROBES) hold_or_lose(id);
          else resolve(id, LOST);
        end
      end
    resync_all();
  endtask

  function automatic bit tx_holds(int id);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VCS; v++)
        if (tx_msg[p][v] == id) return 1'b1;
    return 1'b0;
  endfunction

  // Held by a neighbour with not even its head sent
  function automatic bit tx_unsent(int id);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VCS; v++)
        if (tx_msg[p][v] == id && tx_flit[p][v] == 0) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_ni) begin
    if (!rst_ni_n) begin
      if (host_tx_ready || host_rx_valid) fail("host port active while the interface is in reset");
      if (host_started || host_ids.size() == 0) begin
        // A chunk already taken whole may have started to leave the
        // router's local input, which lets it go on, so it stays a maybe
        foreach (host_ids[c]) if (c >= host_chunk) resolve(host_ids[c], LOST);
        host_new_message();
      end
      host_drive();
      rx_beats = 0;
      host_rx_ready <= 1'b1;
    end else begin
`ifdef NOC_ROUTER_PROBES
      if (!dut.ni_rst_n && (host_tx_ready || host_rx_valid)) fail("host port active while the interface is held");
`endif

      // The core reset falls in step with the router clock and can meet this
      // edge, whose transfers then took place before the reset
      if (!rst_core_n && $realtime != core_fall && (host_tx_valid && host_tx_ready || host_rx_valid && host_rx_ready))
        fail("host port active while the router is in reset");

      // Transmit
      if (host_tx_valid && host_tx_ready) begin
        flits_moved++;
        host_started = 1'b1;
        if (host_beat == m_beats[host_ids[host_chunk]] - 1) begin
          host_beat = 0;
          host_chunk++;
        end else host_beat++;
        if (!rst_core_n && traffic_on) cut_host_message();
        if (host_chunk == host_ids.size()) begin
          host_tx_valid <= 1'b0;
          if (traffic_on) host_new_message();
          else host_ids.delete();
        end
      end
      if (host_ids.size() == 0 && traffic_on) host_new_message();
      if (host_ids.size() > 0 && host_chunk < host_ids.size() && (host_tx_valid || $urandom_range(3) == 0))
        host_drive();

      // Receive, checked for order per source
      if (host_rx_valid && host_rx_ready) begin
        flits_moved++;
        if (rx_beats < MAX_BEATS) rx_data[rx_beats] = host_rx_data;
        rx_beats++;
        if (host_rx_last) begin
          automatic int id = int'(rx_data[0][15:0]);
          automatic int src = int'(host_rx_src);
          if (id >= msg_count || m_dest[id] != NODE) fail($sformatf("host got unknown message %0d from %0d", id, host_rx_src));
          else if (m_state[id] != CREATED) fail($sformatf("host got message %0d again or after it was lost", id));
          else if (m_src[id] != host_rx_src) fail($sformatf("host message %0d source %0d, expected %0d", id, host_rx_src, m_src[id]));
          else if (rx_beats != m_beats[id]) fail($sformatf("host message %0d has %0d beats, expected %0d", id, rx_beats, m_beats[id]));
          else begin
            for (int b = 0; b < m_beats[id]; b++)
              if (rx_data[b] != m_data[id][b]) fail($sformatf("host message %0d beat %0d data", id, b));
            if (m_ord[id] <= local_last_ord[src]) fail($sformatf("host message %0d from %0d out of order", id, src));
            // The interface resynchronizes a source on the first head that
            // reaches it after a reset, never on a message that its host
            // side kept through a core reset
            if (resync_pending[src] && !m_held[id]) begin
              resync_pending[src] = 1'b0;
              resync_seen[src]    = 1'b1;
              resync_ord[src]     = m_ord[id];
              resync_floor[src]   = pending_floor[src];
            end
            for (int k = local_last_ord[src] + 1; k < m_ord[id]; k++) begin
              automatic int skipped = ord_id[src][k];
              if (m_state[skipped] == CREATED) begin
                if (loss_allowed(skipped)) resolve_excused(skipped);
                else begin
                  fail($sformatf("host never got message %0d from %0d (order %0d, next delivered %0d)", skipped, src, m_ord[skipped], m_ord[id]));
                  resolve(skipped, LOST);
                end
              end
            end
            local_last_ord[src] = m_ord[id];
            resolve(id, DELIVERED);
          end
          rx_beats = 0;
        end
      end
      host_rx_ready <= ($urandom_range(4) != 0);
    end
  end

  always @(negedge rst_core_n) if (traffic_on) on_core_reset();
  always @(negedge rst_ni_n)   if (traffic_on) on_ni_reset();

`ifdef NOC_ROUTER_PROBES
  //============================================================================
  // Local link carries whole packets in both directions after every reset
  //============================================================================
  bit ni_open   [VCS];
  bit core_open [VCS];

  always @(posedge clk_ni)
    if (!dut.ni_rst_n) ni_open = '{default: 1'b0};
    else if (dut.down_pop) begin
      automatic logic [FW-1:0] f = dut.down_flit;
      automatic int v = int'(f[DW +: VCW]);
      if (f[FW-1] && ni_open[v]) fail($sformatf("interface VC %0d got a head inside a packet", v));
      if (!f[FW-1] && !ni_open[v]) fail($sformatf("interface VC %0d got a packet without its head", v));
      ni_open[v] = !f[FW-2];
    end

  always @(posedge clk_router)
    if (!dut.link_rst_n) core_open = '{default: 1'b0};
    else if (dut.up_valid) begin
      automatic logic [FW-1:0] f = dut.up_flit;
      automatic int v = int'(f[DW +: VCW]);
      if (f[FW-1] && core_open[v]) fail($sformatf("router local VC %0d got a head inside a packet", v));
      if (!f[FW-1] && !core_open[v]) fail($sformatf("router local VC %0d got a packet without its head", v));
      core_open[v] = !f[FW-2];
    end

  //============================================================================
  // Local link credits and FIFO never overrun
  //============================================================================
  always @(posedge clk_router)
    if (dut.down_push && dut.u_fifo_to_ni.wr_full) fail("router wrote a full FIFO toward the interface");

  always @(posedge clk_ni)
    if (dut.up_push && dut.up_full) fail("interface wrote a full FIFO toward the router");

`endif

  //============================================================================
  // Sequence
  //============================================================================
  task automatic run_core(int cycles);
    repeat (cycles) @(posedge clk_router);
  endtask

  task automatic check_credits();
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VCS; v++) begin
        if (tx_credit[p][v] != MESH_DEPTH)
          fail($sformatf("input %0d VC %0d holds %0d of %0d credits", p, v, tx_credit[p][v], MESH_DEPTH));
      end
`ifdef NOC_ROUTER_PROBES
    for (int v = 0; v < VCS; v++) begin
      if (dut.u_router.g_mesh_out[0].u_output.credit[v] != MESH_DEPTH) fail($sformatf("output 0 VC %0d credit", v));
      if (dut.u_router.g_mesh_out[1].u_output.credit[v] != MESH_DEPTH) fail($sformatf("output 1 VC %0d credit", v));
      if (dut.u_router.g_mesh_out[2].u_output.credit[v] != MESH_DEPTH) fail($sformatf("output 2 VC %0d credit", v));
      if (dut.u_router.g_mesh_out[3].u_output.credit[v] != MESH_DEPTH) fail($sformatf("output 3 VC %0d credit", v));
      if (dut.u_router.u_local_out.credit[v] != LOCAL_CREDITS)
        fail($sformatf("local output VC %0d holds %0d of %0d credits", v, dut.u_router.u_local_out.credit[v], LOCAL_CREDITS));
      if (dut.u_ni.u_tx.credit[v] != LOCAL_DEPTH)
        fail($sformatf("interface VC %0d holds %0d of %0d credits", v, dut.u_ni.u_tx.credit[v], LOCAL_DEPTH));
    end
`endif
  endtask

  function automatic bit first_access_open();
    foreach (first_after_ni[i]) if (m_state[first_after_ni[i]] == CREATED) return 1'b1;
    foreach (first_after_core_ids[i]) if (m_state[first_after_core_ids[i]] == CREATED) return 1'b1;
    return 1'b0;
  endfunction

  // Accesses right after a reset must have completed before the next reset,
  // unless the resynchronization may lose them. A back-pressure spell can
  // hold one back past the phase, so the next reset waits for it a while.
  task automatic check_first_access();
    for (int wait_cycles = 0; wait_cycles < PHASE_CYCLES && first_access_open(); wait_cycles++)
      @(posedge clk_router);
    while (first_after_ni.size() > 0) begin
      automatic int id = first_after_ni.pop_front();
      if (m_state[id] != DELIVERED && !m_excused[id])
        fail($sformatf("message %0d offered in the first cycle after an interface reset was not delivered", id));
    end
    while (first_after_core_ids.size() > 0) begin
      automatic int id = first_after_core_ids.pop_front();
      if (m_state[id] != DELIVERED && !m_excused[id])
        fail($sformatf("message %0d sent with the first credit after a core reset was not delivered", id));
    end
  endtask

  task automatic drain_and_check(string stage);
    int undelivered = 0;
    traffic_on = 1'b0;
    for (int p = 0; p < 4; p++) withhold[p] = 1'b0;
    run_core(6000);
    check_credits();
    for (int id = 0; id < msg_count; id++)
      if (m_state[id] == CREATED) begin
        if (loss_allowed(id)) resolve_excused(id);
        else begin
          undelivered++;
          if (undelivered < 4)
            fail($sformatf("%s: message %0d from %0d to %0d never arrived", stage, id, m_src[id], m_dest[id]));
        end
      end
  endtask

  // Core reset mid-traffic, the first credit after release must be usable at once
  task automatic core_reset_pulse(bit new_slow);
    check_first_access();
    run_core($urandom_range(200));
    #0.3;
    core_fall  = $realtime;
    rst_core_n = 1'b0;
    #13;
    slow_mode = new_slow;
    #17;
    @(negedge clk_router);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    first_credit_cycle = -1;
    first_after_core   = -1;
    run_core(20);
    if (first_credit_cycle < 0) fail("no credit within 20 cycles of the core reset release");
    if (first_after_core < 0) fail("no flit sent with the first credits after the core reset");
    else first_after_core_ids.push_back(first_after_core);
  endtask

  // The reset is aimed at a packet leaving the local input or entering the interface
  task automatic ni_reset_pulse(bit at_output);
    check_first_access();
`ifdef NOC_ROUTER_PROBES
    for (int wait_cycles = 0; wait_cycles < 8000; wait_cycles++) begin
      @(posedge clk_ni);
      if (!at_output && |dut.u_router.u_local_in.active
          && (wait_cycles > 6000 || |(dut.u_router.u_local_in.head_valid & ~dut.u_router.u_local_in.active))) break;
      if (at_output && |dut.u_router.u_local_out.midpacket) break;
    end
    if (!at_output && !(|dut.u_router.u_local_in.active)) fail("no packet leaving the local input for the interface reset");

    if (at_output && !(|dut.u_router.u_local_out.midpacket)) fail("no packet entering the interface for the interface reset");
`else
    // Aimed by the host port instead: a beat just taken from the host, or a
    // message part way out to it
    for (int wait_cycles = 0; wait_cycles < 8000; wait_cycles++) begin
      @(posedge clk_ni);
      if (!at_output && host_tx_valid && host_tx_ready && !host_tx_last) break;
      if (at_output && host_rx_valid && !host_rx_last) break;
    end
    repeat (2) @(posedge clk_ni);
`endif
    #0.2;
    rst_ni_n = 1'b0;
    repeat (9) @(posedge clk_ni);
    @(negedge clk_ni);
    rst_ni_n = 1'b1;
    first_after_ni.push_back(host_ids[0]);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    for (int s = 0; s < 16; s++) begin
      local_next_ord[s] = 0;
      local_last_ord[s] = -1;
      local_open[s]     = 0;
      resync_pending[s] = 1'b1;
      resync_seen[s]    = 1'b0;
      pending_floor[s]  = -1;
      for (int d = 0; d < 16; d++) next_seq[s][d] = '0;
    end
    for (int p = 0; p < 4; p++) withhold[p] = 1'b0;
    link_in_valid = '0; link_in_flit = '0; link_out_credit = '0;
    host_tx_valid = 1'b0; host_tx_dest = '0; host_tx_data = '0; host_tx_last = 1'b0; host_rx_ready = 1'b0;

    // Power-up, the interface leaves reset first
    #40 rst_ni_n = 1'b1;
    #30;
    @(negedge clk_router);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    run_core(50);
    traffic_on = 1'b1;

    run_core(PHASE_CYCLES);
    drain_and_check("before resets");
    traffic_on = 1'b1;
    run_core(PHASE_CYCLES / 2);

    // Interface reset alone
    ni_reset_pulse(1'b0);
    run_core(PHASE_CYCLES);

    // Core reset alone, switching to the slow clock
    core_reset_pulse(1'b1);
    run_core(PHASE_CYCLES / 2);

    // Both again, back to the mission clock
    ni_reset_pulse(1'b1);
    run_core(PHASE_CYCLES / 2);
    core_reset_pulse(1'b0);
    run_core(PHASE_CYCLES);
    drain_and_check("after resets");
    check_first_access();

    if (flits_moved < MIN_FLITS) fail($sformatf("only %0d flits moved, at least %0d needed", flits_moved, MIN_FLITS));
    if (plant != "" && errors == 0) $display("BENCH NOTE: planted fault %s was not detected", plant);
    $display("FIGURE flits %0d", flits_moved);
    $display("FIGURE messages %0d", msg_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    fail("simulation time limit");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
