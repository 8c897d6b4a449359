//==============================================================================
// dropped_head_number.sv  Head dropped by a reset keeps its number
//==============================================================================
`timescale 1ns/1ps

module tb_dropped_head_number;
`include "router_env.svh"

  localparam logic [3:0] TARGET   = 4'd11;
  localparam int         B_BEATS  = 2;
  localparam int         HOLD     = 4;
  localparam int         LIMIT    = 2000;
  localparam int         SEQ_MASK = (1 << SEQW) - 1;

  localparam int NO_RESET = 0, NI_RESET = 1, CORE_RESET = 2;
  localparam string CASE_NAME [3] = '{"no reset", "rst_ni_n alone", "rst_core_n alone"};

  string variant;

  function automatic logic [DW-1:0] word(int message, int beat);
    return DW'((message << 8) | (beat << 4) | 4'hB);
  endfunction

  task automatic offer(int message, int beats);
    for (int b = 0; b < beats; b++)
      host_queue.push_back('{dest: TARGET, data: word(message, b), last: b == beats - 1});
  endtask

  task automatic wait_packets(int count);
    for (int c = 0; c < LIMIT && packets.size() < count; c++) run_cycles(1);
  endtask

  //============================================================================
  // Reset aimed between B's head and its first beat
  //============================================================================
  // The transmit state is sampled at falling clk_ni edges, where it is
  // stable. A head formed at a rising edge leaves sending high with beat 0
  // until the next rising edge takes the first beat, so the reset asserted at
  // the falling edge in between closes the host port before that transfer.
  // Returns the number given to the dropped head, or -1 if the window was
  // never seen.
  task automatic drop_head(int mode, output int dropped_seq);
    dropped_seq = -1;
    for (int c = 0; c < LIMIT; c++) begin
      @(negedge clk_ni);
      if (dut.u_ni.u_tx.start && dut.u_ni.u_tx.link_flit[3:0] == TARGET)
        dropped_seq = flit_seq(dut.u_ni.u_tx.link_flit);
      if (dut.u_ni.u_tx.sending && dut.u_ni.u_tx.beat == '0 && dropped_seq >= 0) break;
    end
    if (!(dut.u_ni.u_tx.sending && dut.u_ni.u_tx.beat == '0)) begin
      fail($sformatf("%s: the interface never formed the head of B", variant));
      dropped_seq = -1;
      return;
    end

    if (mode == NI_RESET) begin
      rst_ni_n = 1'b0;
      repeat (HOLD) @(negedge clk_ni);
      rst_ni_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      repeat (HOLD) @(negedge clk_core);
      rst_core_n = 1'b1;
    end

    // B must still be queued whole, so its first beat was never taken
    if (host_queue.size() != B_BEATS || host_queue[0].data != word(1, 0))
      fail($sformatf("%s: the reset came after the host gave up the first beat of B (%0d beats left queued)",
                     variant, host_queue.size()));
  endtask

  //============================================================================
  // One case
  //============================================================================
  task automatic scenario(int mode);
    Packet target [$];
    int    n, dropped_seq;
    bit    open_left;

    variant = CASE_NAME[mode];
    reset_both();

    // Message A sets the number n
    offer(0, 1);
    wait_packets(1);
    if (packets.size() != 1 || flit_dest(packets[0].head) != TARGET) begin
      fail($sformatf("%s: message A did not leave the router for node %0d", variant, TARGET));
      return;
    end
    n = flit_seq(packets[0].head);
    run_cycles(20);

    // Message B, its head dropped by the reset, then B again and C
    offer(1, B_BEATS);
    if (mode != NO_RESET) begin
      drop_head(mode, dropped_seq);
      if (dropped_seq < 0) return;
      if (dropped_seq != ((n + 1) & SEQ_MASK))
        fail($sformatf("%s: the dropped head of B had number %0d, expected %0d", variant, dropped_seq,
                       (n + 1) & SEQ_MASK));
      run_cycles(50);
    end
    offer(2, 1);
    wait_packets(3);
    run_cycles(100);

    // Packets toward the target, in the order their heads left
    foreach (packets[i])
      if (flit_dest(packets[i].head) == TARGET) target.push_back(packets[i]);
      else fail($sformatf("%s: a packet for node %0d left %s", variant, flit_dest(packets[i].head),
                          PORT_NAME[packets[i].port]));
    target.sort() with (item.cycles[0]);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VCS; v++)
        if (open_packet[p][v] != null) open_left = 1'b1;
    if (open_left) fail($sformatf("%s: a packet was left unfinished on an output", variant));

    if (target.size() != 3) begin
      fail($sformatf("%s: %0d packets left for node %0d, expected 3 (A, B and C)", variant, target.size(), TARGET));
      return;
    end
    foreach (target[i])
      if (target[i].port != EAST || flit_src(target[i].head) != NODE)
        fail($sformatf("%s: packet %0d for node %0d left %s from node %0d", variant, i, TARGET,
                       PORT_NAME[target[i].port], flit_src(target[i].head)));

    // Numbers n + 1 and n + 2 follow A, carried by B and C
    if (flit_seq(target[1].head) != ((n + 1) & SEQ_MASK) || flit_seq(target[2].head) != ((n + 2) & SEQ_MASK))
      fail($sformatf("%s: after A (number %0d) the next packets for node %0d carry %0d and %0d, expected %0d and %0d",
                     variant, n, TARGET, flit_seq(target[1].head), flit_seq(target[2].head),
                     (n + 1) & SEQ_MASK, (n + 2) & SEQ_MASK));
    if (target[1].beats.size() != B_BEATS || target[1].beats[0] != word(1, 0) || target[1].beats[1] != word(1, 1))
      fail($sformatf("%s: the second packet for node %0d is not B", variant, TARGET));
    if (target[2].beats.size() != 1 || target[2].beats[0] != word(2, 0))
      fail($sformatf("%s: the third packet for node %0d is not C", variant, TARGET));

    $display("%s: A, B and C left east for node %0d with numbers %0d, %0d and %0d", variant, TARGET,
             flit_seq(target[0].head), flit_seq(target[1].head), flit_seq(target[2].head));
  endtask

  initial begin
    scenario(NO_RESET);
    scenario(NI_RESET);
    scenario(CORE_RESET);
    finish("A, B and C numbered n, n + 1 and n + 2 without a reset and after B's head was dropped by either reset alone");
  end
endmodule
