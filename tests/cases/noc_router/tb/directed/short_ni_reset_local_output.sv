//==============================================================================
// short_ni_reset_local_output.sv  Short interface resets against the local output
//==============================================================================
`timescale 1ns/1ps

module tb_short_ni_reset_local_output;
`ifdef NOC_ROUTER_REDUCED
  localparam int VCS           = 2;
  localparam int DW            = 19;
  localparam int MESH_DEPTH    = 2;
  localparam int LOCAL_DEPTH   = 5;
  localparam int LOCAL_CREDITS = 2;
  localparam int WINDOW        = 2;
  localparam int MAX_BEATS     = 4;
  localparam int SEQW          = 4;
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
`endif
  localparam int  VCW         = $clog2(VCS);
  localparam int  FW          = DW + VCW + 2;
  localparam int  NODE        = 5;
  localparam int  MAXMSG      = 65536;
  localparam int  FOLLOWING   = 24;
  localparam real CORE_PERIOD = 1.6;

  // Senders: node (1, 2) from the south and node (0, 1) from the west
  localparam int SOURCES = 2;
  localparam int SOURCE [SOURCES] = '{9, 4};
  localparam int PORT   [SOURCES] = '{2, 3};

  // Sweep, clk_ni as a share of the router period and the reset's timing
  localparam int RATIOS = 6, HOLDS = 2, LEADS = 4, PHASES = 12;
  localparam real RATIO [RATIOS] = '{0.9, 0.95, 1.0, 1.05, 1.1, 1.15};
  localparam int  PHASE_PS [PHASES] = '{40, 180, 300, 440, 560, 700, 900, 1040, 1160, 1300, 1420, 1560};

  //============================================================================
  // Clocks and the device
  //============================================================================
  logic clk_core = 1'b0, clk_ni = 1'b0;
  logic rst_core_n = 1'b0, rst_ni_n = 1'b0;
  real  ni_half = 0.72;
  int   ni_shift_ps = 0;

  // Router edges fall on even picoseconds and clk_ni edges on odd ones, as
  // every half period and shift is even, so that no two edges meet in the
  // sweep. Each case shifts clk_ni against the router clock, which matters
  // most when both run at the same rate.
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #0.007;
    forever begin
      #(ni_half) clk_ni = ~clk_ni;
      if (ni_shift_ps > 0) begin
        #(ni_shift_ps / 1000.0);
        ni_shift_ps = 0;
      end
    end
  end

  logic [3:0]       link_in_valid = '0;
  logic [4*FW-1:0]  link_in_flit = '0;
  logic [4*VCS-1:0] link_in_credit;
  logic [3:0]       link_out_valid;
  logic [4*FW-1:0]  link_out_flit;
  logic             host_tx_ready;
  logic             host_rx_valid, host_rx_ready = 1'b0, host_rx_last;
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
    .link_out_valid (link_out_valid), .link_out_flit (link_out_flit), .link_out_credit ('0),
    .host_tx_valid (1'b0), .host_tx_ready (host_tx_ready), .host_tx_dest (4'd0),
    .host_tx_data ('0), .host_tx_last (1'b0),
    .host_rx_valid (host_rx_valid), .host_rx_ready (host_rx_ready), .host_rx_src (host_rx_src),
    .host_rx_data (host_rx_data), .host_rx_last (host_rx_last)
  );

  //============================================================================
  // Failures, counted once per check and case
  //============================================================================
  int    errors = 0, case_index = 0, failed_cases = 0;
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
  // Messages to this node
  //============================================================================
  localparam byte SENT = 0, DELIVERED = 1, SKIPPED = 2;

  int              m_source [MAXMSG];
  int              m_order  [MAXMSG];
  logic [SEQW-1:0] m_seq    [MAXMSG];
  int              m_beats  [MAXMSG];
  logic [DW-1:0]   m_data   [MAXMSG][MAX_BEATS];
  byte             m_state  [MAXMSG];
  bit              m_early  [MAXMSG];
  int              msg_count = 0, case_first = 0;

  // Per source: order of the next message, of the last delivered, and of
  // the first delivered after the reset
  int next_order [SOURCES];
  int last_order [SOURCES];
  int first_after [SOURCES];
  int open_count [SOURCES];
  int order_id   [SOURCES][int];

  function automatic int new_message(int s, int beats, bit early);
    int id = msg_count % MAXMSG;
    msg_count++;
    m_source[id] = s;
    m_order[id]  = next_order[s];
    m_seq[id]    = SEQW'(next_order[s]);
    m_beats[id]  = beats;
    m_state[id]  = SENT;
    m_early[id]  = early;
    for (int b = 0; b < MAX_BEATS; b++) m_data[id][b] = DW'({$urandom, $urandom});
    m_data[id][0][15:0] = 16'(id);
    order_id[s][next_order[s]] = id;
    next_order[s]++;
    open_count[s]++;
    return id;
  endfunction

  function automatic string beat_list(int id, int count, logic [DW-1:0] data [MAX_BEATS]);
    string text = "";
    for (int b = 0; b < count && b < MAX_BEATS; b++) begin
      int found = -1;
      for (int k = 0; k < m_beats[id]; k++)
        if (data[b] == m_data[id][k]) found = k;
      text = {text, (b > 0) ? ", " : "", (found < 0) ? "?" : $sformatf("%0d", found)};
    end
    return text;
  endfunction

  //============================================================================
  // Host, taking beats at random
  //============================================================================
  int            rx_beats = 0;
  logic [DW-1:0] rx_data [MAX_BEATS];
  bit            after_pulse = 1'b0;

  // A message that lost its first beat is found by any of its beats
  function automatic int find_message(int s);
    int id = int'(rx_data[0][15:0]);
    if (id >= case_first && id < msg_count && m_source[id] == s && m_data[id][0] == rx_data[0]) return id;
    for (id = case_first; id < msg_count; id++)
      if (m_source[id] == s)
        for (int k = 0; k < m_beats[id]; k++)
          if (m_data[id][k] == rx_data[0]) return id;
    return -1;
  endfunction

  task automatic host_message();
    int id = -1;
    int s  = -1;
    for (int k = 0; k < SOURCES; k++)
      if (SOURCE[k] == host_rx_src) s = k;
    if (s >= 0) id = find_message(s);
    if (id < 0) begin
      fail("message", $sformatf("host got an unknown message from %0d", host_rx_src));
      return;
    end
    if (m_state[id] != SENT || m_order[id] <= last_order[s]) begin
      fail("message", $sformatf("host got message %0d from %0d again or out of order", id, SOURCE[s]));
      return;
    end
    if (rx_beats != m_beats[id] || beat_list(id, rx_beats, rx_data) != beat_list(id, m_beats[id], m_data[id]))
      fail("message", $sformatf("host message %0d from %0d arrived as beats %s, not 0 to %0d",
                                id, SOURCE[s], beat_list(id, rx_beats, rx_data), m_beats[id] - 1));

    // Messages skipped on the way are lost
    for (int k = last_order[s] + 1; k < m_order[id]; k++) begin
      automatic int skipped = order_id[s][k];
      if (m_state[skipped] == SENT) begin
        m_state[skipped] = SKIPPED;
        open_count[s]--;
      end
    end
    if (after_pulse && first_after[s] < 0) first_after[s] = m_order[id];
    last_order[s] = m_order[id];
    m_state[id]   = DELIVERED;
    open_count[s]--;
  endtask

  always @(posedge clk_ni) begin
    if (!rst_ni_n) begin
      if (host_rx_valid) fail("host", "host_rx_valid high while the interface is in reset");
      rx_beats = 0;
    end else if (host_rx_valid && host_rx_ready) begin
      if (rx_beats < MAX_BEATS) rx_data[rx_beats] = host_rx_data;
      rx_beats++;
      if (host_rx_last) begin
        host_message();
        rx_beats = 0;
      end
    end
    if (host_tx_ready) fail("host", "host_tx_ready with no message offered");
    host_rx_ready <= ($urandom_range(3) != 0);
  end

  //============================================================================
  // Mesh neighbours, a message on every VC that the window allows
  //============================================================================
  int  core_cycle = 0;
  int  credit    [SOURCES][VCS];
  int  send_msg  [SOURCES][VCS];
  int  send_flit [SOURCES][VCS];
  int  to_send   [SOURCES];
  bit  head_driven = 1'b0;

  function automatic logic [FW-1:0] make_flit(int id, int index, int vc);
    logic [FW-1:0] f = '0;
    f[DW +: VCW] = VCW'(vc);
    if (index == 0) begin
      f[FW-1 -: 2] = 2'b10;
      f[3:0]       = 4'(NODE);
      f[7:4]       = 4'(SOURCE[m_source[id]]);
      f[8 +: SEQW] = m_seq[id];
    end else begin
      f[FW-1 -: 2] = {1'b0, index == m_beats[id]};
      f[DW-1:0]    = m_data[id][index-1];
    end
    return f;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    link_in_valid <= '0;
    if (!rst_core_n) begin
      for (int s = 0; s < SOURCES; s++)
        for (int v = 0; v < VCS; v++) begin
          credit[s][v]   = 0;
          send_msg[s][v] = -1;
        end
    end else begin
      for (int p = 0; p < 4; p++)
        if (link_out_valid[p]) fail("mesh", $sformatf("output %0d sent a flit with no traffic routed to it", p));

      for (int s = 0; s < SOURCES; s++) begin
        automatic int p = PORT[s];
        automatic int start = $urandom_range(VCS - 1);
        automatic bit sent = 1'b0;
        for (int v = 0; v < VCS; v++) begin
          if (link_in_credit[p*VCS + v]) credit[s][v]++;
          if (send_msg[s][v] < 0 && to_send[s] > 0 && open_count[s] < WINDOW) begin
            send_msg[s][v]  = new_message(s, 1 + $urandom_range(1), 1'b0);
            send_flit[s][v] = 0;
            to_send[s]--;
          end
        end

        // One flit per port and cycle, from a VC that holds a credit
        for (int k = 0; k < VCS && !sent; k++) begin
          automatic int v = (start + k) % VCS;
          automatic int id = send_msg[s][v];
          if (id >= 0 && credit[s][v] > 0) begin
            link_in_valid[p] <= 1'b1;
            link_in_flit[p*FW +: FW] <= make_flit(id, send_flit[s][v], v);
            credit[s][v]--;
            sent = 1'b1;
            if (send_flit[s][v] == 0 && m_early[id]) head_driven = 1'b1;
            if (send_flit[s][v] == m_beats[id]) send_msg[s][v] = -1;
            else send_flit[s][v]++;
          end
        end
      end
    end
  end

  //============================================================================
  // Local link toward the interface (probe)
  //============================================================================
  bit probing = 1'b0;
  bit ni_open [VCS];

  always @(posedge clk_core)
    if (probing && dut.down_push && dut.u_fifo_to_ni.wr_full)
      fail("dropped", "the local output wrote u_fifo_to_ni while it was full, and the write was dropped");

  always @(posedge clk_ni)
    if (!dut.ni_rst_n) ni_open = '{default: 1'b0};
    else if (probing && dut.down_pop) begin
      automatic logic [FW-1:0] f = dut.down_flit;
      automatic int v = int'(f[DW +: VCW]);
      if (f[FW-1] && ni_open[v]) fail("stray", $sformatf("interface VC %0d took a head inside an open packet", v));
      if (!f[FW-1] && !ni_open[v]) fail("stray", $sformatf("interface VC %0d took a %s with no head", v, f[FW-2] ? "tail" : "body flit"));
      ni_open[v] = !f[FW-2];
    end

  //============================================================================
  // Sweep
  //============================================================================
  task automatic run_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic bit settled();
    for (int s = 0; s < SOURCES; s++) begin
      if (to_send[s] > 0) return 1'b0;
      for (int v = 0; v < VCS; v++)
        if (send_msg[s][v] >= 0) return 1'b0;
    end
    for (int id = case_first; id < msg_count; id++)
      if (m_state[id] == SENT && !m_early[id]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_case();
    for (int id = case_first; id < msg_count; id++) begin
      automatic int s = m_source[id];
      if (m_state[id] == DELIVERED || m_early[id]) continue;
      if (first_after[s] >= 0 && m_order[id] < first_after[s] + WINDOW) continue;
      fail("lost", $sformatf("message %0d from %0d, sent after the reset, never reached the host", id, SOURCE[s]));
    end
    for (int v = 0; v < VCS; v++)
      if (dut.u_router.u_local_out.credit[v] != LOCAL_CREDITS)
        fail("credit", $sformatf("local output holds %0d credits for VC %0d after the drain, not %0d",
                                 dut.u_router.u_local_out.credit[v], v, LOCAL_CREDITS));
  endtask

  task automatic run_case(real ratio, int hold, int lead, int phase_ps);
    longint rise_ps;
    case_name = $sformatf("case %0d: clk_ni %.2f of the router period, hold %0d, lead %0d, phase %0d ps",
                          case_index, ratio, hold, lead, phase_ps);
    case_checks.delete();

    // Both domains reset, with the case's clk_ni
    after_pulse = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_ni_n   = 1'b0;
    ni_half     = ratio * CORE_PERIOD / 2.0;
    ni_shift_ps = 2 + 2 * ((case_index * 173) % 800);
    #20;
    case_first = msg_count;
    for (int s = 0; s < SOURCES; s++) begin
      next_order[s]  = 0;
      last_order[s]  = -1;
      first_after[s] = -1;
      open_count[s]  = 0;
      to_send[s]     = 0;
    end
    rst_ni_n = 1'b1;
    #10;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    run_core(30);
    probing = 1'b1;

    // A message of MAX_BEATS beats from the south, the reset aimed at its head
    head_driven = 1'b0;
    send_msg[0][0]  = new_message(0, MAX_BEATS, 1'b1);
    send_flit[0][0] = 0;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge clk_core);
      #0.001;
      if (head_driven) break;
    end
    if (!head_driven) fail("setup", "the message from the south was never sent");

    // The head enters at the next router edge. The reset is held over the
    // given number of clk_ni rising edges and released a quarter period after
    // the last of them.
    #((1 + lead) * CORE_PERIOD + phase_ps / 1000.0 - 0.001);
    rst_ni_n = 1'b0;
    repeat (hold) @(posedge clk_ni);
    #(ni_half / 2.0);
    rst_ni_n    = 1'b1;
    after_pulse = 1'b1;

    // Short messages from both senders
    for (int s = 0; s < SOURCES; s++) to_send[s] = FOLLOWING;
    for (int wait_cycles = 0; wait_cycles < 4000 && !settled(); wait_cycles++) @(posedge clk_core);
    run_core(40);
    check_case();
    probing = 1'b0;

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

    if (msg_count >= MAXMSG) fail("setup", "message numbers ran past the scoreboard");
    foreach (total_checks[check]) $display("SWEEP check %-8s failed in %0d cases", check, total_checks[check]);
    $display("SWEEP %0d cases, %0d failed, %0d messages", case_index, failed_cases, msg_count);
    if (errors == 0) $display("DIRECTED PASS: %0d cases, %0d messages", case_index, msg_count);
    else $display("DIRECTED FAIL: %0d of %0d cases failed, %0d errors", failed_cases, case_index, errors);
    $finish;
  end
endmodule
