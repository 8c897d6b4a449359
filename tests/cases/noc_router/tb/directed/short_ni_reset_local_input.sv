//==============================================================================
// short_ni_reset_local_input.sv  Short interface resets against the local input
//==============================================================================
`timescale 1ns/1ps

module tb_short_ni_reset_local_input;
`ifdef NOC_ROUTER_REDUCED
  localparam int VCS         = 2;
  localparam int DW          = 19;
  localparam int MESH_DEPTH  = 2;
  localparam int LOCAL_DEPTH = 5;
  localparam int MAX_BEATS   = 4;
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
  localparam int MAX_BEATS   = 4;
  localparam int SEQW        = 8;
`endif
  localparam int  VCW         = $clog2(VCS);
  localparam int  FW          = DW + VCW + 2;
  localparam int  NODE        = 5;
  localparam int  MAXMSG      = 65536;
  localparam real CORE_PERIOD = 1.6;

  // Sweep, clk_ni as a share of the router period and the reset's timing
  localparam int RATIOS = 6, HOLDS = 3, LEADS = 3, PHASES = 8;
  localparam real RATIO [RATIOS] = '{0.55, 0.6, 0.65, 0.7, 0.75, 0.8};
  localparam int  PHASE_PS [PHASES] = '{60, 260, 460, 660, 940, 1140, 1340, 1540};

  //============================================================================
  // Clocks and the device
  //============================================================================
  logic clk_core = 1'b0, clk_ni = 1'b0;
  logic rst_core_n = 1'b0, rst_ni_n = 1'b0;
  real  ni_half = 0.44;

  // Router edges fall on even picoseconds and clk_ni edges on odd ones, as
  // every half period is even, so that no two edges meet in the sweep
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #0.007;
    forever #(ni_half) clk_ni = ~clk_ni;
  end

  logic [3:0]       link_in_valid = '0;
  logic [4*FW-1:0]  link_in_flit = '0;
  logic [4*VCS-1:0] link_in_credit;
  logic [3:0]       link_out_valid;
  logic [4*FW-1:0]  link_out_flit;
  logic [4*VCS-1:0] link_out_credit = '0;
  logic             host_tx_valid = 1'b0, host_tx_ready, host_tx_last = 1'b0;
  logic [3:0]       host_tx_dest = '0;
  logic [DW-1:0]    host_tx_data = '0;
  logic             host_rx_valid, host_rx_last;
  logic [3:0]       host_rx_src;
  logic [DW-1:0]    host_rx_data;

`ifdef NOC_ROUTER_DROP
  noc_router_top #(.MESH_DEPTH (MESH_DEPTH), .LOCAL_DEPTH (LOCAL_DEPTH)) dut (
`else
  noc_router_top dut (
`endif
    .clk_core (clk_core), .clk_slow (1'b0), .clk_ni (clk_ni), .slow_mode (1'b0),
    .rst_core_n (rst_core_n), .rst_ni_n (rst_ni_n), .node_x (2'd1), .node_y (2'd1),
    .link_in_valid (link_in_valid), .link_in_flit (link_in_flit), .link_in_credit (link_in_credit),
    .link_out_valid (link_out_valid), .link_out_flit (link_out_flit), .link_out_credit (link_out_credit),
    .host_tx_valid (host_tx_valid), .host_tx_ready (host_tx_ready), .host_tx_dest (host_tx_dest),
    .host_tx_data (host_tx_data), .host_tx_last (host_tx_last),
    .host_rx_valid (host_rx_valid), .host_rx_ready (1'b1), .host_rx_src (host_rx_src),
    .host_rx_data (host_rx_data), .host_rx_last (host_rx_last)
  );

  //============================================================================
  // Failures, counted once per check and case
  //============================================================================
  int    errors = 0, case_index = 0, failed_cases = 0;
  int    aimed_started = 0, aimed_waiting = 0, aimed_leaving = 0;
  string case_name = "";
  int    case_checks [string];
  int    total_checks [string];

  // The first failure of every check is shown, however late it comes
  function automatic void fail(string check, string reason);
    if (errors == 0) $display("DIRECTED FAIL: %s (%s, time %0t)", reason, case_name, $time);
    else if (errors < 20 || !total_checks.exists(check) && !case_checks.exists(check))
      $display("  also: %s (%s, time %0t)", reason, case_name, $time);
    errors++;
    case_checks[check] = 1;
  endfunction

  //============================================================================
  // Host messages
  //============================================================================
  logic [3:0]      m_dest     [MAXMSG];
  int              m_beats    [MAXMSG];
  logic [DW-1:0]   m_data     [MAXMSG][MAX_BEATS];
  logic [SEQW-1:0] m_seq      [MAXMSG];
  bit              m_numbered [MAXMSG];
  bit              m_must     [MAXMSG];
  bit              m_left     [MAXMSG];
  int              msg_count = 0, case_first = 0;

  function automatic int route_of(logic [3:0] dest);
    if      (dest[1:0] > 2'd1) return 1;
    else if (dest[1:0] < 2'd1) return 3;
    else if (dest[3:2] < 2'd1) return 0;
    else if (dest[3:2] > 2'd1) return 2;
    return 4;
  endfunction

  function automatic int new_message();
    int id = msg_count % MAXMSG;
    msg_count++;
    do m_dest[id] = 4'($urandom_range(15)); while (m_dest[id] == NODE);
    m_beats[id]    = 1 + $urandom_range(MAX_BEATS - 1);
    m_numbered[id] = 1'b0;
    m_must[id]     = 1'b0;
    m_left[id]     = 1'b0;
    for (int b = 0; b < MAX_BEATS; b++) m_data[id][b] = DW'({$urandom, $urandom});
    m_data[id][0][15:0] = 16'(id);
    return id;
  endfunction

  // The host offers back to back and keeps the destination for the whole
  // message. A message cut by the reset is given up.
  int host_msg = -1, host_beat = 0;
  bit host_on = 1'b0, after_pulse = 1'b0;

  always @(posedge clk_ni) begin
    if (!rst_ni_n) begin
      if (host_tx_ready) fail("host", "host_tx_ready high while the interface is in reset");
      if (host_beat > 0) host_msg = -1;
      host_beat = 0;
    end else if (host_tx_valid && host_tx_ready) begin
      if (host_beat == 0) m_must[host_msg] = after_pulse;
      if (host_beat == m_beats[host_msg] - 1) begin
        host_msg  = -1;
        host_beat = 0;
      end else host_beat++;
    end
    if (host_rx_valid) fail("host", "host_rx_valid with no message sent to this node");

    if (host_msg < 0 && host_on) host_msg = new_message();
    host_tx_valid <= (host_msg >= 0);
    if (host_msg >= 0) begin
      host_tx_dest <= m_dest[host_msg];
      host_tx_data <= m_data[host_msg][host_beat];
      host_tx_last <= (host_beat == m_beats[host_msg] - 1);
    end
  end

  // Numbers given by the interface, read from its heads as they enter the
  // local link
  logic [FW-1:0] ni_head [VCS];
  bit            ni_first [VCS];

  always @(posedge clk_ni)
    if (!dut.ni_rst_n) ni_first = '{default: 1'b0};
    else if (dut.up_push) begin
      automatic logic [FW-1:0] f = dut.up_flit_ni;
      automatic int v = int'(f[DW +: VCW]);
      if (f[FW-1]) begin
        ni_head[v]  = f;
        ni_first[v] = 1'b1;
      end else if (ni_first[v]) begin
        automatic int id = int'(f[15:0]);
        ni_first[v] = 1'b0;
        m_seq[id]      = ni_head[v][8 +: SEQW];
        m_numbered[id] = 1'b1;
      end
    end

  //============================================================================
  // Mesh neighbours, each output granted from a pool of MESH_DEPTH credits
  //============================================================================
  typedef enum int {STARVE, TRICKLE, OPEN} supply_t;

  supply_t supply = STARVE;
  int  core_cycle = 0, release_cycle = 0;
  int  pool [4][VCS];
  int  owed [4][VCS];
  bit  out_open [4][VCS];
  logic [FW-1:0] out_head [4][VCS];
  int  out_msg  [4][VCS];
  int  out_beat [4][VCS];
  bit  host_flit_seen = 1'b0;

  task automatic check_output(int p);
    logic [FW-1:0] f = link_out_flit[p*FW +: FW];
    int v = int'(f[DW +: VCW]);
    string where = $sformatf("output %0d VC %0d", p, v);

    owed[p][v]--;
    pool[p][v]++;
    if (owed[p][v] < 0) fail("credit", $sformatf("%s sent a flit against no credit", where));
    host_flit_seen = 1'b1;

    if (f[FW-1]) begin
      if (out_open[p][v]) fail("packet", $sformatf("%s got a head inside an open packet", where));
      if (f[FW-2]) fail("packet", $sformatf("%s got a single-flit packet, which the host never sends", where));
      if (route_of(f[3:0]) != p) fail("packet", $sformatf("%s got a packet for node %0d", where, f[3:0]));
      if (f[7:4] != NODE) fail("packet", $sformatf("%s got a packet from node %0d", where, f[7:4]));
      out_open[p][v] = !f[FW-2];
      out_head[p][v] = f;
      out_msg[p][v]  = -1;
      out_beat[p][v] = 0;
      return;
    end

    if (!out_open[p][v]) begin
      fail("packet", $sformatf("%s got a %s on an idle VC", where, f[FW-2] ? "tail" : "body flit"));
      return;
    end
    if (out_beat[p][v] == 0) begin
      automatic int id = int'(f[15:0]);
      if (id < case_first || id >= msg_count)
        fail("packet", $sformatf("%s got beats of unknown message %0d", where, id));
      else if (m_left[id])
        fail("packet", $sformatf("%s got message %0d again", where, id));
      else if (m_dest[id] != out_head[p][v][3:0] || !m_numbered[id] || m_seq[id] != out_head[p][v][8 +: SEQW])
        fail("packet", $sformatf("%s got message %0d for node %0d number %0d under a head for node %0d number %0d",
                                 where, id, m_dest[id], m_seq[id], out_head[p][v][3:0], out_head[p][v][8 +: SEQW]));
      else out_msg[p][v] = id;
    end
    if (out_msg[p][v] >= 0) begin
      automatic int id = out_msg[p][v];
      automatic int b  = out_beat[p][v];
      if (b >= m_beats[id]) fail("packet", $sformatf("%s message %0d longer than %0d beats", where, id, m_beats[id]));
      else if (f[DW-1:0] != m_data[id][b]) fail("packet", $sformatf("%s message %0d beat %0d data", where, id, b));
      else if (f[FW-2] && b + 1 != m_beats[id]) fail("packet", $sformatf("%s message %0d ends after %0d of %0d beats", where, id, b + 1, m_beats[id]));
      if (f[FW-2]) m_left[id] = 1'b1;
    end
    out_beat[p][v]++;
    if (f[FW-2]) out_open[p][v] = 1'b0;
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < VCS; v++) begin
          pool[p][v]     = MESH_DEPTH;
          owed[p][v]     = 0;
          out_open[p][v] = 1'b0;
        end
      link_out_credit <= '0;
    end else begin
      for (int p = 0; p < 4; p++)
        if (link_out_valid[p]) check_output(p);

      // A neighbour on the same reset grants from its third cycle
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < VCS; v++) begin
          automatic bit grant = pool[p][v] > 0 && core_cycle > release_cycle + 3
                                && (supply == OPEN || supply == TRICKLE && $urandom_range(23) == 0);
          link_out_credit[p*VCS + v] <= grant;
          if (grant) begin
            pool[p][v]--;
            owed[p][v]++;
          end
        end
    end
  end

  //============================================================================
  // Local input never holds more than its depth (probe)
  //============================================================================
  bit probing = 1'b0;
  bit overrun_seen [VCS];
  bit credit_seen  [VCS];

  int last_pop_cycle = -100;

  always @(posedge clk_core)
    if (|dut.u_router.u_local_in.sa_pop) last_pop_cycle = core_cycle;

  for (genvar v = 0; v < VCS; v++) begin : g_probe
    always @(posedge clk_core)
      if (probing && !overrun_seen[v] && dut.u_router.u_local_in.g_flop.u_buffer.g_vc[v].count > LOCAL_DEPTH) begin
        overrun_seen[v] = 1'b1;
        fail("overrun", $sformatf("local-input VC %0d holds %0d flits in a buffer of %0d",
                                  v, dut.u_router.u_local_in.g_flop.u_buffer.g_vc[v].count, LOCAL_DEPTH));
      end

    always @(posedge clk_ni)
      if (probing && dut.ni_rst_n && !credit_seen[v] && dut.u_ni.u_tx.credit[v] > LOCAL_DEPTH) begin
        credit_seen[v] = 1'b1;
        fail("credit", $sformatf("interface holds %0d credits for local-input VC %0d of %0d",
                                 dut.u_ni.u_tx.credit[v], v, LOCAL_DEPTH));
      end
  end

  //============================================================================
  // Sweep
  //============================================================================
  task automatic run_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic bit local_input_empty();
    for (int v = 0; v < VCS; v++)
      if (dut.u_router.u_local_in.head_valid[v] || dut.u_router.u_local_in.active[v]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit drained();
    if (host_msg >= 0 || !local_input_empty()) return 1'b0;
    for (int id = case_first; id < msg_count; id++)
      if (m_must[id] && !m_left[id]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit must_taken();
    for (int id = case_first; id < msg_count; id++)
      if (m_must[id]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_case();
    for (int id = case_first; id < msg_count; id++)
      if (m_must[id] && !m_left[id])
        fail("lost", $sformatf("host message %0d to node %0d, taken after the reset, never left the router", id, m_dest[id]));
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VCS; v++)
        if (out_open[p][v]) fail("packet", $sformatf("output %0d VC %0d left with an open packet", p, v));
    for (int v = 0; v < VCS; v++)
      if (dut.u_ni.u_tx.credit[v] != LOCAL_DEPTH)
        fail("credit", $sformatf("interface holds %0d credits for local-input VC %0d after the drain, not %0d",
                                 dut.u_ni.u_tx.credit[v], v, LOCAL_DEPTH));
    if (!local_input_empty()) fail("lost", "local input still holds flits after the drain");
  endtask

  task automatic run_case(real ratio, int hold, int lead, int phase_ps);
    case_name = $sformatf("case %0d: clk_ni %.2f of the router period, hold %0d, lead %0d, phase %0d ps",
                          case_index, ratio, hold, lead, phase_ps);
    case_checks.delete();
    overrun_seen = '{default: 1'b0};
    credit_seen  = '{default: 1'b0};

    // Both domains reset, with the case's clk_ni
    host_on     = 1'b0;
    supply      = STARVE;
    after_pulse = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_ni_n   = 1'b0;
    ni_half    = ratio * CORE_PERIOD / 2.0;
    #20;
    host_msg   = -1;
    host_beat  = 0;
    case_first = msg_count;
    rst_ni_n   = 1'b1;
    #10;
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    release_cycle = core_cycle;
    run_core(30);
    probing = 1'b1;

    // Local input fills while the outputs are short of credits
    host_on = 1'b1;
    supply  = TRICKLE;
    run_core(200);

    // Outputs open, the reset is aimed at flits leaving the local input
    supply = OPEN;
    host_flit_seen = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      @(posedge clk_core);
      #0.001;
      if (host_flit_seen) break;
    end
    if (!host_flit_seen) fail("setup", "no host flit left the router to aim the reset at");

    // The reset is held over the given number of clk_ni rising edges and
    // released a quarter period after the last of them
    #(lead * CORE_PERIOD + phase_ps / 1000.0 - 0.001);
    rst_ni_n = 1'b0;
    if (|(dut.u_router.u_local_in.active & dut.u_router.u_local_in.head_valid)) aimed_started++;
    if (|(~dut.u_router.u_local_in.active & dut.u_router.u_local_in.head_valid)) aimed_waiting++;
    if (core_cycle - last_pop_cycle <= 2) aimed_leaving++;
    repeat (hold) @(posedge clk_ni);
    #(ni_half / 2.0);
    rst_ni_n    = 1'b1;
    after_pulse = 1'b1;

    // Purge, then the local input fills again with no credits out
    run_core(100);
    supply = STARVE;
    run_core(300);

    // Drain
    host_on = 1'b0;
    supply  = OPEN;
    for (int wait_cycles = 0; wait_cycles < 4000 && !drained(); wait_cycles++) @(posedge clk_core);
    run_core(40);
    check_case();
    probing = 1'b0;
    if (!must_taken()) fail("setup", "no host message was taken after the reset");

    if (case_checks.size() > 0) begin
      string checks = "";
      failed_cases++;
      foreach (case_checks[check]) begin
        checks = {checks, " ", check};
        if (total_checks.exists(check)) total_checks[check]++;
        else total_checks[check] = 1;
      end
      if (failed_cases <= 40) $display("CASE FAILED %s:%s", case_name, checks);
    end
    case_index++;
  endtask

  initial begin
    for (int r = 0; r < RATIOS; r++)
      for (int h = 1; h <= HOLDS; h++)
        for (int l = 0; l < LEADS; l++)
          for (int ph = 0; ph < PHASES; ph++)
            run_case(RATIO[r], h, l, PHASE_PS[ph]);

    $display("SWEEP at the reset: a started packet in %0d cases, a waiting packet in %0d, a flit left within two cycles in %0d",
             aimed_started, aimed_waiting, aimed_leaving);
    if (msg_count >= MAXMSG) fail("setup", "message numbers ran past the scoreboard");
    foreach (total_checks[check]) $display("SWEEP check %-8s failed in %0d cases", check, total_checks[check]);
    $display("SWEEP %0d cases, %0d failed, %0d host messages", case_index, failed_cases, msg_count);
    if (errors == 0) $display("DIRECTED PASS: %0d cases, %0d host messages", case_index, msg_count);
    else $display("DIRECTED FAIL: %0d of %0d cases failed, %0d errors", failed_cases, case_index, errors);
    $finish;
  end
endmodule
