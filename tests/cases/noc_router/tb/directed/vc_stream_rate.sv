//==============================================================================
// vc_stream_rate.sv  One mesh input VC streams a flit a cycle
//==============================================================================
`timescale 1ns/1ps

module tb_vc_stream_rate;
`include "router_env.svh"

  // West to east, straight through, on the last VC
  localparam logic [3:0] SOURCE  = 4'd4;
  localparam logic [3:0] TARGET  = 4'd7;
  localparam int         VC      = VCS - 1;
  localparam int         PACKETS = 40;
  localparam int         FLITS   = MAX_BEATS + 1;

  function automatic logic [DW-1:0] word(int packet, int beat);
    return DW'((packet << 8) | (beat << 4) | 4'h5);
  endfunction

  initial begin
    int gaps = 0;
    int first_cycle, last_cycle;

`ifdef NOC_ROUTER_REDUCED
    // Two credits a VC cannot cover the credit loop, so the rate is not defined here
    fail("the reduced set has flip-flop mesh buffers of 2 flits, run on full or drop");
    finish("");
`endif
    reset_both();

    for (int n = 0; n < PACKETS; n++) begin
      send_queue[WEST].push_back(head_flit(VC, TARGET, SOURCE, n));
      for (int b = 0; b < MAX_BEATS; b++)
        send_queue[WEST].push_back(data_flit(VC, word(n, b), b == MAX_BEATS - 1));
    end
    for (int c = 0; c < PACKETS * FLITS * 4 && packets.size() < PACKETS; c++) run_cycles(1);
    run_cycles(50);

    if (packets.size() != PACKETS) begin
      fail($sformatf("%0d of %0d packets left the router", packets.size(), PACKETS));
      finish("");
    end

    foreach (packets[n]) begin
      automatic Packet packet = packets[n];
      automatic string times = "";
      if (packet.port != EAST || flit_dest(packet.head) != TARGET || flit_src(packet.head) != SOURCE
          || flit_seq(packet.head) != (n % (1 << SEQW))) begin
        fail($sformatf("packet %0d left %s for node %0d with sequence %0d", n, PORT_NAME[packet.port],
                       flit_dest(packet.head), flit_seq(packet.head)));
        continue;
      end
      if (packet.beats.size() != MAX_BEATS) begin
        fail($sformatf("packet %0d has %0d beats", n, packet.beats.size()));
        continue;
      end
      foreach (packet.beats[b]) if (packet.beats[b] != word(n, b)) fail($sformatf("packet %0d beat %0d data", n, b));

      // Streaming starts with the second packet, the first may wait for its VC
      foreach (packet.cycles[k]) times = $sformatf("%s %0d", times, packet.cycles[k]);
      if (n > 0 && packet.cycles[FLITS - 1] - packet.cycles[0] != FLITS - 1) begin
        gaps++;
        if (gaps == 1) fail($sformatf("packet %0d of the stream left at router cycles%s, not one flit a cycle", n, times));
      end
    end

    first_cycle = packets[1].cycles[0];
    last_cycle  = packets[PACKETS - 1].cycles[FLITS - 1];
    $display("packets with a gap inside   %0d of %0d", gaps, PACKETS - 1);
    $display("flits out, packets 1 to %0d  %0d in %0d cycles", PACKETS - 1, (PACKETS - 1) * FLITS, last_cycle - first_cycle + 1);
    $display("input cycles held by credit %0d", credit_stalls[WEST]);
    finish($sformatf("%0d packets of %0d flits, each in %0d cycles, %0d flits in %0d cycles", PACKETS, FLITS, FLITS,
                     (PACKETS - 1) * FLITS, last_cycle - first_cycle + 1));
  end
endmodule
