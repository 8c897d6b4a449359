//==============================================================================
// long_message_dest.sv  Cut host message keeps its first destination
//==============================================================================
`timescale 1ns/1ps

module tb_long_message_dest;
`include "router_env.svh"

  localparam logic [3:0] TARGET = 4'd11;
  localparam logic [3:0] DECOY  = 4'd2;

  function automatic logic [DW-1:0] word(int message, int beat);
    return DW'((message << 8) | (beat << 4) | 4'hA);
  endfunction

  // Expected packets, found by their first beat
  logic [3:0] expect_dest [logic [DW-1:0]];
  int         expect_seq  [logic [DW-1:0]];
  int         expect_len  [logic [DW-1:0]];
  string      expect_name [logic [DW-1:0]];

  task automatic offer(int message, int beats, logic [3:0] first_dest, logic [3:0] later_dest);
    for (int b = 0; b < beats; b++)
      host_queue.push_back('{dest: (b == 0) ? first_dest : later_dest, data: word(message, b), last: b == beats - 1});
  endtask

  task automatic expect_packet(string name, int message, int first_beat, int beats, int seq);
    logic [DW-1:0] key = word(message, first_beat);
    expect_dest[key] = TARGET;
    expect_seq[key]  = seq;
    expect_len[key]  = beats;
    expect_name[key] = name;
  endtask

  task automatic wait_packets(int count, int limit);
    for (int c = 0; c < limit && packets.size() < count; c++) run_cycles(1);
  endtask

  initial begin
    reset_both();

    // A short message to the target, then the long one, then another short one
    offer(0, 1, TARGET, TARGET);
    expect_packet("message before the long one", 0, 0, 1, 0);
    wait_packets(1, 400);

    offer(1, MAX_BEATS + 1, TARGET, DECOY);
    expect_packet("first piece of the long message", 1, 0, MAX_BEATS, 1);
    expect_packet("second piece of the long message", 1, MAX_BEATS, 1, 2);
    wait_packets(3, 400);

    offer(2, 1, TARGET, TARGET);
    expect_packet("message after the long one", 2, 0, 1, 3);
    wait_packets(4, 400);
    run_cycles(200);

    // Every packet leaves east for the target with its next number
    foreach (packets[i]) begin
      automatic Packet packet = packets[i];
      automatic logic [DW-1:0] key = (packet.beats.size() > 0) ? packet.beats[0] : '0;
      if (!expect_dest.exists(key)) begin
        fail($sformatf("unexpected packet on %s for node %0d", PORT_NAME[packet.port], flit_dest(packet.head)));
        continue;
      end
      if (packet.port != EAST || flit_dest(packet.head) != expect_dest[key] || flit_seq(packet.head) != expect_seq[key]
          || flit_src(packet.head) != NODE)
        fail($sformatf("%s left %s for node %0d from %0d with sequence %0d, expected east for node %0d from %0d with %0d",
                       expect_name[key], PORT_NAME[packet.port], flit_dest(packet.head), flit_src(packet.head),
                       flit_seq(packet.head), expect_dest[key], NODE, expect_seq[key]));
      if (packet.beats.size() != expect_len[key])
        fail($sformatf("%s has %0d beats, expected %0d", expect_name[key], packet.beats.size(), expect_len[key]));
      else
        foreach (packet.beats[b])
          if (packet.beats[b] != key + DW'(b << 4)) fail($sformatf("%s beat %0d data", expect_name[key], b));
      expect_dest.delete(key);
    end
    foreach (packets[i])
      if (flit_dest(packets[i].head) == DECOY)
        fail($sformatf("a packet for node %0d left %s with sequence %0d", DECOY, PORT_NAME[packets[i].port], flit_seq(packets[i].head)));
    foreach (expect_name[key])
      if (expect_dest.exists(key)) fail($sformatf("%s never left the router", expect_name[key]));

    finish($sformatf("%0d packets east for node %0d, sequence 0 to 3", packets.size(), TARGET));
  end
endmodule
