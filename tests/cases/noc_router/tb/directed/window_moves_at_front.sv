//==============================================================================
// window_moves_at_front.sv  Head reaches the front register as its window moves
//==============================================================================
`timescale 1ns/1ps

module tb_window_moves_at_front;
`include "router_env.svh"

  // Source 9, node (1, 2), reaches this node from the south
  localparam logic [3:0] SOURCE  = 4'd9;
  localparam int         E       = 2;
  localparam int         LIMIT   = 3000;
  localparam int         RELEASE = 16;
  localparam int         SPAN    = 24;
  localparam int         GAPS    = 6;

  localparam int WW_PROBE = $clog2(WINDOW);

  localparam int DELIVERY = 0, SKIP = 1, RESYNC = 2, GIVE_UP = 3;
  localparam string KIND_NAME [4] = '{"delivery", "skip", "resync", "give-up"};

  string variant;
  bit    aborted;
  int    checked;
  int    last_seq;
  int    beats_of [int];
  bit    delivered [int];
  bit    required [int];

  function automatic logic [DW-1:0] word(int seq, int beat);
    return DW'((seq << 8) | (beat << 4) | 4'h9);
  endfunction

  task automatic send(int seq, int vc, int beats);
    send_queue[SOUTH].push_back(head_flit(vc, NODE, SOURCE, seq));
    for (int b = 0; b < beats; b++) send_queue[SOUTH].push_back(data_flit(vc, word(seq, b), b == beats - 1));
    beats_of[seq] = beats;
  endtask

  // A packet with no data, which moves the window without a delivery
  task automatic send_single(int seq, int vc);
    logic [FW-1:0] flit = head_flit(vc, NODE, SOURCE, seq);
    flit[FW-2] = 1'b1;
    send_queue[SOUTH].push_back(flit);
    beats_of[seq] = 0;
  endtask

  //============================================================================
  // Host checks
  //============================================================================
  // Every delivery whole, sent, from the source and later in sequence than
  // the one before, so that a stale message shown late fails as out of order
  task automatic collect();
    while (checked < deliveries.size()) begin
      automatic Delivery delivery = deliveries[checked++];
      automatic int seq = (delivery.beats.size() > 0) ? int'(delivery.beats[0] >> 8) : -1;
      automatic bit whole = delivery.src == SOURCE && beats_of.exists(seq) && delivery.beats.size() == beats_of[seq];
      if (whole)
        foreach (delivery.beats[b])
          if (delivery.beats[b] != word(seq, b)) whole = 1'b0;
      if (!whole) begin
        fail($sformatf("%s: host got a message from %0d with %0d beats that was not sent", variant, delivery.src,
                       delivery.beats.size()));
        continue;
      end
      if (seq <= last_seq) fail($sformatf("%s: host got message %0d after %0d", variant, seq, last_seq));
      delivered[seq] = 1'b1;
      last_seq = seq;
    end
  endtask

  task automatic await(int seq);
    if (aborted) return;
    for (int c = 0; c < LIMIT && last_seq < seq; c++) begin
      run_cycles(1);
      collect();
    end
    if (last_seq < seq) begin
      fail($sformatf("%s: message %0d not delivered within %0d router cycles, last delivered %0d", variant, seq,
                     LIMIT, last_seq));
      aborted = 1'b1;
    end
  endtask

  task automatic settle();
    run_cycles(200);
    collect();
    foreach (required[seq])
      if (!aborted && !delivered.exists(seq)) fail($sformatf("%s: message %0d was lost", variant, seq));
  endtask

  task automatic set_ready(bit ready);
    @(negedge clk_ni);
    host_rx_ready = ready;
  endtask

  // Bounded wait on a state of the reorder buffer that a case starts from
  function automatic bit buffer_holds(int kind);
    case (kind)
      DELIVERY: return dut.u_ni.u_rx.expected[SOURCE] == SEQW'(1) && dut.u_ni.u_rx.slot_done[SOURCE] == '1;
      SKIP:     return dut.u_ni.u_rx.expected[SOURCE] == SEQW'(E + 1) && !dut.u_ni.u_rx.deliver
                    && dut.u_ni.u_rx.slot_done[SOURCE][(E + 2) % WINDOW];
      default:  return 1'b0;
    endcase
  endfunction

  task automatic await_buffer(int kind);
    for (int c = 0; c < LIMIT && !buffer_holds(kind); c++) run_cycles(1);
    if (!buffer_holds(kind)) begin
      fail($sformatf("%s: the reorder buffer never reached the starting state", variant));
      aborted = 1'b1;
    end
  endtask

  //============================================================================
  // Front register probes
  //============================================================================
  // Sampled at falling clk_ni edges. A head of the source loaded at a
  // rising edge is a hit when the source's expected number changed, or the
  // head's slot was freed, at the same edge. Each hit is classed by the
  // check of the cycle before (front_wait) against the current one.
  localparam int WAIT_FIT = 0, WAIT_WAIT = 1, FIT_STALE = 2, FIT_WAIT = 3, FIT_FIT = 4;
  localparam string CLASS_NAME [5] = '{"waiting to fitting", "waiting to waiting", "fitting to stale",
                                       "fitting to waiting", "fitting to fitting"};

  int                hits [5];
  int                split, hazard;
  int                hit_cases [4], split_cases [4], case_count [4];
  int                class_count [5];
  int                give_ups, kept, dropped;
  bit                last_pop;
  logic [SEQW-1:0]   last_expected;
  logic [WINDOW-1:0] last_busy;

  always @(negedge clk_ni) begin
    automatic logic [FW-1:0]       front      = dut.u_ni.u_rx.front_flit;
    automatic logic [SEQW-1:0]     expect_now = dut.u_ni.u_rx.expected[SOURCE];
    automatic logic [WW_PROBE-1:0] index      = front[8 +: WW_PROBE];
    automatic bit ours  = rst_ni_n && rst_core_n && dut.u_ni.u_rx.front_valid && front[FW-1] && front[7:4] == SOURCE;
    automatic bit early = dut.u_ni.u_rx.front_wait;
    automatic bit now   = dut.u_ni.u_rx.check_wait[0];
    automatic bit stale = dut.u_ni.u_rx.check_behind[0];

    if (ours && last_pop && (expect_now != last_expected
                             || (last_busy[index] && !dut.u_ni.u_rx.slot_busy[SOURCE][index])))
      hits[early ? (now ? WAIT_WAIT : WAIT_FIT) : (stale ? FIT_STALE : (now ? FIT_WAIT : FIT_FIT))]++;

    // The checks split on a head that fits now, the cycle in which the
    // agreement rule holds it, and whether the source starts a delivery
    // past it in that cycle
    if (ours && early && !now && !stale) begin
      automatic logic [SEQW-1:0] offset = front[8 +: SEQW] - expect_now;
      split++;
      if (dut.u_ni.u_rx.start && dut.u_ni.u_rx.source_grant[SOURCE]
          && SEQW'(dut.u_ni.u_rx.source_seq[SOURCE] - expect_now) > offset)
        hazard++;
    end

    if (rst_ni_n && rst_core_n && dut.u_ni.u_rx.give_up && dut.u_ni.u_rx.flit_src == SOURCE) give_ups++;

    last_pop      = dut.u_ni.u_rx.link_pop && dut.u_ni.u_rx.link_flit[FW-1]
                 && dut.u_ni.u_rx.link_flit[7:4] == SOURCE;
    last_expected = expect_now;
    last_busy     = dut.u_ni.u_rx.slot_busy[SOURCE];
  end

  int kind_now;

  task automatic begin_case(int kind, int step);
    variant  = $sformatf("%s, step %0d", KIND_NAME[kind], step);
    kind_now = kind;
    aborted  = 1'b0;
    checked  = 0;
    last_seq = -1;
    hits     = '{default: 0};
    split    = 0;
    beats_of.delete();
    delivered.delete();
    required.delete();
    host_rx_ready = 1'b1;
    reset_both();
  endtask

  task automatic end_case();
    int hit = 0;
    foreach (hits[c]) begin
      class_count[c] += hits[c];
      hit += hits[c];
    end
    case_count[kind_now]++;
    if (hit > 0) hit_cases[kind_now]++;
    if (split > 0) split_cases[kind_now]++;
  endtask

  // Messages below e delivered, then a reset of the interface alone
  task automatic resynchronize();
    for (int seq = 0; seq < E; seq++) begin
      send(seq, seq % VCS, 1);
      required[seq] = 1'b1;
      await(seq);
    end
    reset_ni(4);
    run_cycles(50);
  endtask

  //============================================================================
  // Cases
  //============================================================================
  // Delivery: 0 is held in the host queue and 1 to WINDOW are stored, so
  // WINDOW + 1 lies beyond the window. Its head reaches the front around the
  // start of 1, which moves the window onto a busy slot, and its finish.
  task automatic delivery_case(int step);
    begin_case(DELIVERY, step);
    host_rx_ready = 1'b0;
    for (int seq = 0; seq <= WINDOW; seq++) begin
      send(seq, seq % VCS, MAX_BEATS);
      required[seq] = 1'b1;
    end
    await_buffer(DELIVERY);
    if (aborted) return;

    required[WINDOW + 1] = 1'b1;
    for (int c = 0; c < SPAN + RELEASE; c++) begin
      if (c == step) send(WINDOW + 1, 1, 1);
      if (c == RELEASE) host_rx_ready = 1'b1;
      run_cycles(1);
    end
    await(WINDOW + 1);
    settle();
  endtask

  // Skip: after the reset e resynchronizes and is held in the host queue,
  // and e + 2, sent once e is in so that it cannot overtake it, is stored. Once the host takes e, the source skips e + 1,
  // whose head reaches the front around that start and must then be dropped.
  task automatic skip_case(int step);
    begin_case(SKIP, step);
    resynchronize();
    host_rx_ready = 1'b0;
    send(E, 0, MAX_BEATS);
    for (int c = 0; c < LIMIT && dut.u_ni.u_rx.expected[SOURCE] != SEQW'(E + 1); c++) run_cycles(1);
    send(E + 2, 1, 1);
    required[E] = 1'b1;
    required[E + 2] = 1'b1;
    await_buffer(SKIP);
    if (aborted) return;

    for (int c = 0; c < SPAN + RELEASE; c++) begin
      if (c == step) send(E + 1, 2 % VCS, 1);
      if (c == RELEASE) host_rx_ready = 1'b1;
      run_cycles(1);
    end
    await(E + 2);
    if (delivered.exists(E + 1)) kept++;
    else dropped++;

    // Later messages one at a time, since the source still recovers and
    // could skip one overtaken on another VC
    for (int seq = E + 3; seq < E + 3 + WINDOW; seq++) begin
      send(seq, seq % VCS, 1);
      required[seq] = 1'b1;
      await(seq);
    end
    settle();
  endtask

  // Resync and give-up: a single-flit packet k = e + 1 resynchronizes the
  // source and moves its expected number, and the head of k + WINDOW (+ 1
  // for a give-up) follows it after a gap. It can reach the front on the
  // edge that takes k, found in the window by the check before it and
  // beyond it after.
  task automatic resync_case(int kind, int gap);
    int k     = E + 1;
    int first = k + WINDOW + (kind == GIVE_UP);

    begin_case(kind, gap);
    resynchronize();
    send_single(k, 0);
    run_cycles(gap);
    send(first, 1, 1);
    required[first] = 1'b1;
    run_cycles(40);
    if (kind == GIVE_UP) begin
      send(k + WINDOW, 0, 1);
      required[k + WINDOW] = 1'b1;
    end
    await(first);
    for (int seq = first + 1; seq <= first + WINDOW && !aborted; seq++) begin
      for (int c = 0; c < LIMIT && last_seq < seq - WINDOW; c++) begin
        run_cycles(1);
        collect();
      end
      send(seq, seq % VCS, 2);
      required[seq] = 1'b1;
    end
    await(first + WINDOW);
    settle();
  endtask

  initial begin
    for (int step = 0; step < SPAN + RELEASE; step++) begin
      delivery_case(step);
      end_case();
    end
    for (int step = 0; step < SPAN + RELEASE; step++) begin
      skip_case(step);
      end_case();
    end
    for (int kind = RESYNC; kind <= GIVE_UP; kind++)
      for (int gap = 0; gap < GAPS; gap++) begin
        resync_case(kind, gap);
        end_case();
      end

    // A sweep that never lands the coincidence tests nothing
    foreach (case_count[kind]) begin
      $display("%-8s %2d cases, %2d with a head loaded as its window moved, %2d with the checks split", KIND_NAME[kind],
               case_count[kind], hit_cases[kind], split_cases[kind]);
      if (hit_cases[kind] == 0) fail($sformatf("no %s case loaded a head as its window moved", KIND_NAME[kind]));
    end
    foreach (class_count[c]) begin
      $display("loads %-20s %3d", CLASS_NAME[c], class_count[c]);
      if (c != FIT_FIT && class_count[c] == 0) fail($sformatf("no head went from %s as it loaded", CLASS_NAME[c]));
    end
    $display("e + 1 delivered in %0d skip cases and dropped in %0d, %0d numbers given up", kept, dropped, give_ups);
    if (kept == 0 || dropped == 0) fail("the skip sweep does not span the start that skips e + 1");
    if (give_ups == 0) fail("no number was given up");
    $display("split cycles with a start past the head: %0d", hazard);
    finish($sformatf("%0d cases, every message in order, whole and once, e + 1 never after e + 2",
                     case_count.sum()));
  end
endmodule
