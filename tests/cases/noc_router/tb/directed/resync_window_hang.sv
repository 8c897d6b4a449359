//==============================================================================
// resync_window_hang.sv  Reorder buffer resynchronizes below a lost message
//==============================================================================
`timescale 1ns/1ps

module tb_resync_window_hang;
`include "router_env.svh"

  // Source 9, node (1, 2), reaches this node from the south. The expected
  // number e is kept by either reset alone.
  localparam logic [3:0] SOURCE    = 4'd9;
  localparam int         E         = 3;
  localparam int         FOLLOWERS = 2 * WINDOW;
  localparam int         LIMIT     = 3000;

  string variant;
  bit    aborted;
  int    checked;
  int    last_seq;
  bit    delivered [int];

  function automatic logic [DW-1:0] word(int seq, int beat);
    return DW'((seq << 8) | (beat << 4) | 4'h9);
  endfunction

  // Two beats, sent from the south on the given VC
  task automatic send(int seq, int vc);
    send_queue[SOUTH].push_back(head_flit(vc, NODE, SOURCE, seq));
    send_queue[SOUTH].push_back(data_flit(vc, word(seq, 0), 1'b0));
    send_queue[SOUTH].push_back(data_flit(vc, word(seq, 1), 1'b1));
  endtask

  // New deliveries must be whole, from the source and in sequence order
  task automatic collect();
    while (checked < deliveries.size()) begin
      automatic Delivery delivery = deliveries[checked++];
      automatic int seq = (delivery.beats.size() > 0) ? int'(delivery.beats[0] >> 8) : -1;
      if (delivery.src != SOURCE || delivery.beats.size() != 2 || delivery.beats[0] != word(seq, 0)
          || delivery.beats[1] != word(seq, 1)) begin
        fail($sformatf("%s: host got a message from %0d with %0d beats that was not sent", variant, delivery.src,
                       delivery.beats.size()));
        continue;
      end
      if (seq <= last_seq) fail($sformatf("%s: host got message %0d after %0d", variant, seq, last_seq));
      delivered[seq] = 1'b1;
      last_seq = seq;
    end
  endtask

  // Bounded wait until the host is past a message, which ends the variant
  // if it never comes
  task automatic await(int seq, string what);
    if (aborted) return;
    for (int c = 0; c < LIMIT && last_seq < seq; c++) begin
      run_cycles(1);
      collect();
    end
    if (last_seq < seq) begin
      fail($sformatf("%s: %s (message %0d) not delivered within %0d router cycles, last delivered %0d",
                     variant, what, seq, LIMIT, last_seq));
      aborted = 1'b1;
    end else if (!delivered.exists(seq)) begin
      fail($sformatf("%s: %s (message %0d) was skipped", variant, what, seq));
    end
  endtask

  // The interface takes the tail of a message from the local link
  logic [DW-1:0] interface_tails [$];

  always @(posedge clk_ni)
    if (dut.down_pop && dut.down_flit[FW-1 -: 2] == 2'b01) interface_tails.push_back(dut.down_flit[DW-1:0]);

  task automatic await_interface(int seq);
    for (int c = 0; c < LIMIT && !(word(seq, 1) inside {interface_tails}); c++) run_cycles(1);
    if (!(word(seq, 1) inside {interface_tails})) begin
      fail($sformatf("%s: message %0d never reached the interface", variant, seq));
      aborted = 1'b1;
    end
    run_cycles(10);
  endtask

  task automatic scenario(bit ni_domain);
    variant  = ni_domain ? "rst_ni_n alone" : "rst_core_n alone";
    aborted  = 1'b0;
    checked  = 0;
    last_seq = -1;
    delivered.delete();
    interface_tails.delete();
    reset_both();

    // Every message below e delivered
    for (int seq = 0; seq < E; seq++) begin
      send(seq, seq % VCS);
      await(seq, "message below e");
    end

    // e + 1 reaches the interface and is lost in the reset, e is held back
    send(E + 1, 0);
    await_interface(E + 1);
    if (aborted) return;
    if (ni_domain) reset_ni(4);
    else reset_core(4);
    run_cycles(50);

    // e resynchronizes the source, then the window moves past e + 1
    send(E, 0);
    await(E, "resynchronizing message e");
    send(E + 1 + WINDOW, 1);
    run_cycles(40);
    for (int seq = E + 2; seq <= E + WINDOW; seq++) send(seq, 0);
    await(E + 1 + WINDOW, "message e + 1 + WINDOW");

    // Later messages, at most WINDOW outstanding. Only e to e + WINDOW - 1 may be lost.
    for (int seq = E + WINDOW + 2; seq < E + WINDOW + 2 + FOLLOWERS && !aborted; seq++) begin
      for (int c = 0; c < LIMIT && last_seq < seq - WINDOW; c++) begin
        run_cycles(1);
        collect();
      end
      send(seq, seq % VCS);
    end
    await(E + WINDOW + 1 + FOLLOWERS, "last later message");
    run_cycles(200);
    collect();
    if (delivered.exists(E + 1)) fail($sformatf("%s: message e + 1 survived the reset", variant));
    for (int seq = E + WINDOW; seq <= E + WINDOW + 1 + FOLLOWERS && !aborted; seq++)
      if (!delivered.exists(seq)) fail($sformatf("%s: message %0d was lost", variant, seq));
    if (!aborted)
      $display("%s: delivered %0d messages, %0d of e + 2 to e + WINDOW - 1 skipped", variant, delivered.size(),
               WINDOW - 2 - (delivered.size() - E - 3 - FOLLOWERS));
  endtask

  initial begin
    scenario(1'b0);
    scenario(1'b1);
    finish($sformatf("after a reset of either domain alone, e + 1 + WINDOW and %0d later messages delivered in order",
                     FOLLOWERS));
  end
endmodule
