//==============================================================================
// tb_spm_top.sv  Self-checking testbench of spm_top
//==============================================================================
`timescale 1ns/1ps

`define CHECK(condition, message) begin checks++; if (!(condition)) fail(message); end

//==============================================================================
// Bank probe
//==============================================================================
// The probe is bound into every copy of the macro's behavioural core, so the
// testbench needs no instance path of the design. It reports each access,
// checks the pin rules of the banks, and flips stored bits on request.
package spm_probe_pkg;
  typedef struct {
    int          macro;
    bit          write;
    int          row;
    logic [47:0] din;
  } access_t;

  int          macros = 0;
  access_t     accesses [$];
  string       faults [$];
  realtime     bank_edge_time = -1.0;

  int          inject_macro = -1;
  int          inject_row = 0;
  logic [47:0] inject_mask = '0;
  bit          inject_done = 1'b0;

  function automatic int register_macro();
    macros++;
    return macros - 1;
  endfunction
endpackage

module spm_macro_probe (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic        dly,
  input logic        bist_en,
  input logic [7:0]  addr,
  input logic [47:0] din,
  input logic [47:0] bm
);
  localparam logic [47:0] WRITE_MASK = {9'd0, {39{1'b1}}};

  int index;
  initial index = spm_probe_pkg::register_macro();

  always @(posedge clk) begin
    if (men && (wen || ren)) begin
      spm_probe_pkg::accesses.push_back('{index, wen, int'(addr), din});
      if (wen && ren) spm_probe_pkg::faults.push_back($sformatf("macro %0d write-through access", index));
      if (wen && bm != WRITE_MASK) spm_probe_pkg::faults.push_back($sformatf("macro %0d write mask %h", index, bm));
      if (wen && din[47:39] != '0) spm_probe_pkg::faults.push_back($sformatf("macro %0d A_DIN[47:39] not low", index));
    end
    if (dly !== 1'b1 || bist_en !== 1'b0)
      spm_probe_pkg::faults.push_back($sformatf("macro %0d A_DLY or A_BIST_EN not tied", index));
  end

  // The macro's inputs may change only on a bank clock edge
  always @(men or wen or ren or addr or din or bm)
    if ($realtime > 0.0 && $realtime != spm_probe_pkg::bank_edge_time)
      spm_probe_pkg::faults.push_back($sformatf("macro %0d input changed between bank clock edges", index));

  // Stored bits flipped between clock edges, away from any access
  always @(negedge clk)
    if (spm_probe_pkg::inject_macro == index) begin
      SRAM_1P_behavioral_bm_bist.memory[spm_probe_pkg::inject_row] =
        SRAM_1P_behavioral_bm_bist.memory[spm_probe_pkg::inject_row] ^ spm_probe_pkg::inject_mask;
      spm_probe_pkg::inject_macro = -1;
      spm_probe_pkg::inject_done  = 1'b1;
    end
endmodule

bind SRAM_1P_behavioral_bm_bist spm_macro_probe u_probe (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .dly (A_DLY), .bist_en (A_BIST_EN),
  .addr (A_ADDR), .din (A_DIN), .bm (A_BM)
);

//==============================================================================
// Testbench
//==============================================================================
module tb_spm_top;
  localparam int PORTS     = 4;
  localparam int BANKS     = 16;
  localparam int ROWS      = 256;
  localparam int DW        = 32;
  localparam int CW        = 39;
  localparam int AW        = 12;
  localparam int REQ_DEPTH = 16;
  localparam int RSP_DEPTH = 8;
  localparam int WORDS     = BANKS * ROWS;

  // A request taken before a reset may still reach its bank within this
  // many bank edges of the assertion (a grant already in the bank pipeline)
  localparam int RESET_WINDOW = 4;

  // Shortest assertion of each reset that the specification allows, in
  // bank clock edges after the assertion
  localparam int RESET_HOLD = 4;

  // In random traffic a port passed over by the arbiter is a failure only
  // once its request has waited this long (ns), well past any crossing
  localparam realtime ARBITER_SLACK = 150.0;

  localparam int RANDOM = 0, DIRECTED = 1, BURST = 2, FIRST = 3, INJECTED = 4, SWEEP = 5;

  //============================================================================
  // Clocks, resets and the device
  //============================================================================
  // The periods sweep at different rates, so the ratio of port to bank
  // period drifts between about 0.4 and 2.3 in the func mode, and 1.2 and
  // 3.6 in the slow mode, during the run. A clock given its period by
  // +period_ns= (port), +bank_period_ns= or +slow_period_ns= runs steadily
  // at it, as for a power workload at the signed-off periods.
  logic clk_port = 1'b0, clk_slow = 1'b0, clk_bank = 1'b0;
  logic slow_mode = 1'b0;
  logic rst_port_n = 1'b0, rst_bank_n = 1'b0;
  real  port_half = 2.3, slow_half = 6.1, bank_half = 2.9;
  real  port_step = 0.113, slow_step = 0.097, bank_step = 0.071;
  bit   steady = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0) begin
      port_half = period / 2.0;
      port_step = 0.0;
      steady    = 1'b1;
    end
    if ($value$plusargs("bank_period_ns=%f", period) && period > 0.0) begin
      bank_half = period / 2.0;
      bank_step = 0.0;
      steady    = 1'b1;
    end
    if ($value$plusargs("slow_period_ns=%f", period) && period > 0.0) begin
      slow_half = period / 2.0;
      slow_step = 0.0;
      steady    = 1'b1;
    end
    fork
      forever #(port_half) clk_port = ~clk_port;
      forever #(slow_half) clk_slow = ~clk_slow;
      forever #(bank_half) clk_bank = ~clk_bank;
    join
  end

  always begin
    #611;
    port_half += port_step;
    if (port_half > 4.6 || port_half < 1.5) port_step = -port_step;
  end

  always begin
    #733;
    slow_half += slow_step;
    if (slow_half > 7.2 || slow_half < 5.0) slow_step = -slow_step;
  end

  always begin
    #877;
    bank_half += bank_step;
    if (bank_half > 4.0 || bank_half < 2.0) bank_step = -bank_step;
  end

  logic                  bank_ready;
  logic [PORTS-1:0]      req_valid = '0, req_write = '0;
  logic [PORTS-1:0]      req_ready, req_ready_pins;
  logic [PORTS*AW-1:0]   req_addr = '0;
  logic [PORTS*DW-1:0]   req_wdata = '0;
  logic [PORTS-1:0]      rsp_valid, rsp_corrected, rsp_uncorrectable;
  logic [PORTS*DW-1:0]   rsp_rdata;

  spm_top dut (
    .clk_port (clk_port), .clk_slow (clk_slow), .clk_bank (clk_bank), .slow_mode (slow_mode),
    .rst_port_n (rst_port_n), .rst_bank_n (rst_bank_n), .bank_ready (bank_ready),
    .req_valid (req_valid), .req_ready (req_ready_pins), .req_write (req_write),
    .req_addr (req_addr), .req_wdata (req_wdata),
    .rsp_valid (rsp_valid), .rsp_rdata (rsp_rdata), .rsp_corrected (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable)
  );

  // Same select as the design's clock multiplexer
  wire clk_port_mux = slow_mode ? clk_slow : clk_port;

  // Planted fault of the testbench's self-test: a ready forced high in reset
  logic [PORTS-1:0] ready_plant = '0;
  assign req_ready = req_ready_pins | ready_plant;

  //============================================================================
  // Failure reporting
  //============================================================================
  int     errors = 0;
  longint checks = 0;
  string  plant = "";
  int     seed = 0;
  bit     trace = 1'b0;

  // A run stops at its first failure when a fault is planted, and after
  // fifty otherwise, since the model falls out of step with the design
  function automatic void fail(string reason);
    if (errors == 0) $display("BENCH FAIL: %s (time %0t)", reason, $realtime);
    else if (errors < 20) $display("  also: %s (time %0t)", reason, $realtime);
    errors++;
    $fflush;
    if (plant != "") begin
      $display("BENCH FAIL: planted fault %s caught, %0d errors in %0d checks, seed %0d", plant, errors, checks, seed);
      $finish;
    end
    if (errors >= 50) begin
      $display("BENCH FAIL: stopped after %0d errors in %0d checks, seed %0d", errors, checks, seed);
      $finish;
    end
  endfunction

  //============================================================================
  // Reference model
  //============================================================================
  typedef struct {
    int            id;
    bit            write;
    logic [AW-1:0] addr;
    logic [DW-1:0] data;
    realtime       taken;
    int            taken_edge;
    bit            stale;
    int            kind;
  } request_t;

  typedef struct {
    logic [DW-1:0] data;
    bit            check_data;
    bit            corrected;
    bit            uncorrectable;
    int            kind;
  } expect_t;

  // Memory as the ports should see it, and the bits flipped in each word
  logic [DW-1:0] memory_data [WORDS];
  logic [CW-1:0] memory_flip [WORDS];
  bit            reserved    [WORDS];

  // Requests taken and not yet seen at their bank, and reads awaiting data
  request_t pending     [PORTS][$];
  int       outstanding [PORTS][$];
  expect_t  expected    [int];
  realtime  served_time [PORTS];
  int       served_edge [PORTS];
  int       last_write  [PORTS];
  int       next_id = 0;

  // Arbiter state: the port served last at each bank, and the order that a
  // burst of ports reaching the bank in one cycle must take
  int last_port   [BANKS];
  int burst_order [BANKS][$];

  // Macro copies mapped to banks, and the stored word of each data bit
  int            bank_of_macro [BANKS];
  int            macro_of_bank [BANKS];
  logic [CW-1:0] code_column [DW];

  function automatic int bank_of(logic [AW-1:0] address);
    return int'(address[3:0]);
  endfunction

  function automatic int row_of(logic [AW-1:0] address);
    return int'(address[AW-1:4]);
  endfunction

  // Data in bits 31 to 0, Hamming bits in 37 to 32 and the parity bit 38.
  // Data bit k takes the k-th position from 3 up that is not a power of two,
  // and Hamming bit i covers the data bits whose position has bit i set.
  function automatic void build_code();
    int position = 2;
    for (int k = 0; k < DW; k++) begin
      do position++; while ((position & (position - 1)) == 0);
      code_column[k] = '0;
      code_column[k][k] = 1'b1;
      code_column[k][DW +: CW-DW-1] = (CW-DW-1)'(position);
      code_column[k][CW-1] = ^code_column[k][CW-2:0];
    end
  endfunction

  function automatic logic [CW-1:0] encode(logic [DW-1:0] data);
    logic [CW-1:0] word = '0;
    for (int i = 0; i < DW; i++)
      if (data[i]) word ^= code_column[i];
    return word;
  endfunction

  //----------------------------------------------------------------------------
  // Figures and coverage
  //----------------------------------------------------------------------------
  longint transfers = 0, reads_taken = 0, writes_taken = 0, responses = 0;
  int     bursts_checked = 0, burst_grants = 0, arbiter_checks = 0;
  int     read_first_old = 0, write_first_new = 0, read_after_write = 0;
  int     single_checked = 0, double_checked = 0, spare_checked = 0;
  int     single_bit = 0, double_bit = 0;
  int     injected [4] = '{0, 0, 0, 0};
  int     stale_landed = 0, stale_dropped = 0, reads_dropped = 0;
  int     port_resets = 0, bank_resets = 0, first_checked = 0;
  int     max_outstanding [PORTS];
  int     max_pending [PORTS];
  int     held [2][PORTS];
  real    ratio_min = 100.0, ratio_max = 0.0;
  int     rise_port_min = 1000, rise_port_max = 0;
  int     rise_bank_min = 1000, rise_bank_max = 0;
  int     hold_min = 1000, hold_max = 0;
  realtime latency_min = 1.0e9, latency_max = 0.0;

  //============================================================================
  // Bank side: accesses seen at the macros
  //============================================================================
  int      bank_edges = 0;
  bit      window_open = 1'b0;
  bit      window_bank = 1'b0;
  int      window_end = 0;
  int      model_slip = 0;

  // Bank edges counted from the last reset release
  bit      release_seen = 1'b0;
  int      bank_after_release = 0;
  bit      edge2_seen = 1'b0, edge3_seen = 1'b0;
  realtime edge2_time = 0.0, edge3_time = 0.0;

  function automatic bit head_matches(int port, int bank, bit write, int row, logic [47:0] din);
    request_t head;
    if (pending[port].size() == 0) return 1'b0;
    head = pending[port][0];
    if (bank_of(head.addr) != bank || row_of(head.addr) != row || head.write != write) return 1'b0;
    if (write && encode(head.data) != din[CW-1:0]) return 1'b0;
    return 1'b1;
  endfunction

  // A port whose request for this bank has waited past the slack must be
  // served before any port that comes after it in the round-robin order
  function automatic void check_passed_over(int bank, int port);
    for (int step = 1; step < PORTS; step++) begin
      automatic int other = (last_port[bank] + step) % PORTS;
      if (other == port) break;
      if (pending[other].size() > 0 && !pending[other][0].stale && bank_of(pending[other][0].addr) == bank) begin
        automatic realtime since = pending[other][0].taken;
        if (served_time[other] > since) since = served_time[other];
        arbiter_checks++;
        `CHECK($realtime - since < ARBITER_SLACK,
               $sformatf("bank %0d served port %0d after port %0d, passing over port %0d waiting since %0t", bank, port, last_port[bank], other, since))
      end
    end
  endfunction

  function automatic void serve(int port, int bank, logic [47:0] din);
    request_t request = pending[port].pop_front();
    int address = int'(request.addr);
    if (trace) $display("%0t serve bank %0d port %0d id %0d %s %h%s", $realtime, bank, port, request.id, request.write ? "write" : "read", request.addr, request.stale ? " stale" : "");

    if (!request.stale) begin
      check_passed_over(bank, port);
      if ($realtime - request.taken < latency_min) latency_min = $realtime - request.taken;
      if ($realtime - request.taken > latency_max) latency_max = $realtime - request.taken;
    end
    if (burst_order[bank].size() > 0) begin
      automatic int due = burst_order[bank].pop_front();
      burst_grants++;
      `CHECK(port == due, $sformatf("bank %0d served port %0d, round robin after port %0d gives port %0d", bank, port, last_port[bank], due))
    end
    last_port[bank]   = port;
    served_time[port] = $realtime;

    if (request.write) begin
      memory_data[address] = request.data;
      memory_flip[address] = '0;
      if (request.stale) stale_landed++;
    end else if (!request.stale) begin
      automatic expect_t value;
      // A double error returns the stored data bits as they are
      automatic int flips = $countones(memory_flip[address]);
      value.data          = memory_data[address] ^ ((flips == 2) ? memory_flip[address][DW-1:0] : '0);
      value.check_data    = (flips <= 2);
      value.corrected     = (flips == 1);
      value.uncorrectable = (flips == 2);
      value.kind          = request.kind;
      if (plant == "model_data" && reads_taken > 3000 && model_slip == 0) begin
        value.data[0] = ~value.data[0];
        model_slip = 1;
      end
      expected[request.id] = value;
      if (last_write[port] == address) read_after_write++;
    end
    last_write[port] = request.write ? address : -1;
  endfunction

  // One access attributed to the oldest request of a port; of several ports
  // that match, the first in round-robin order. The strict pass takes only
  // a port not yet served at this edge whose request has had time to cross.
  function automatic bit attribute(spm_probe_pkg::access_t access, bit strict);
    int bank;
    if (access.macro >= BANKS) begin
      fail($sformatf("access at macro %0d, more macros than banks", access.macro));
      return 1'b1;
    end
    bank = bank_of_macro[access.macro];

    // The first accesses, one port at a time, map the macros to banks
    if (bank < 0) begin
      int busy = 0, port = -1;
      for (int p = 0; p < PORTS; p++)
        if (pending[p].size() > 0) begin
          busy++;
          port = p;
        end
      if (busy != 1) return 1'b0;
      bank = bank_of(pending[port][0].addr);
      if (macro_of_bank[bank] >= 0) begin
        fail($sformatf("macros %0d and %0d both serve bank %0d", macro_of_bank[bank], access.macro, bank));
        return 1'b1;
      end
      bank_of_macro[access.macro] = bank;
      macro_of_bank[bank] = access.macro;
    end

    for (int step = 1; step <= PORTS; step++) begin
      int port = (last_port[bank] + step) % PORTS;
      if (pending[port].size() == 0) continue;
      if (strict && (served_edge[port] == bank_edges || bank_edges - pending[port][0].taken_edge < 3)) continue;
      if (head_matches(port, bank, access.write, access.row, access.din)) begin
        serve(port, bank, access.din);
        served_edge[port] = bank_edges;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic process_accesses();
    automatic spm_probe_pkg::access_t left [$];
    automatic bit progress = 1'b1;

    while (spm_probe_pkg::faults.size() > 0) fail(spm_probe_pkg::faults.pop_front());

    // Accesses of one edge in any order, since a port's next request may
    // reach another bank in the same cycle
    left = spm_probe_pkg::accesses;
    spm_probe_pkg::accesses.delete();
    for (int strict = 1; strict >= 0; strict--) begin
      progress = 1'b1;
      while (progress && left.size() > 0) begin
        automatic spm_probe_pkg::access_t retry [$];
        progress = 1'b0;
        foreach (left[i]) begin
          if (attribute(left[i], strict)) begin
            progress = 1'b1;
            checks++;
          end else retry.push_back(left[i]);
        end
        left = retry;
      end
    end
    foreach (left[i]) begin
      automatic string reason = $sformatf("%s at macro %0d (bank %0d) row %0d matches no port's oldest request",
                                          left[i].write ? "write" : "read", left[i].macro, bank_of_macro[left[i].macro], left[i].row);
      // A write at the right word with the wrong stored bits
      for (int p = 0; p < PORTS; p++)
        if (left[i].write && pending[p].size() > 0 && pending[p][0].write && bank_of(pending[p][0].addr) == bank_of_macro[left[i].macro]
            && row_of(pending[p][0].addr) == left[i].row)
          reason = $sformatf("write at bank %0d row %0d stores %h, the code of port %0d's data %h is %h", bank_of(pending[p][0].addr),
                             left[i].row, left[i].din[CW-1:0], p, pending[p][0].data, encode(pending[p][0].data));
      fail(reason);
    end

    // Requests taken before a reset and not served by now were dropped
    if (window_open && bank_edges >= window_end) begin
      window_open = 1'b0;
      for (int p = 0; p < PORTS; p++)
        while (pending[p].size() > 0 && pending[p][0].stale) begin
          if (pending[p][0].write) stale_dropped++;
          void'(pending[p].pop_front());
        end
      if (window_bank) foreach (last_port[b]) last_port[b] = PORTS - 1;
    end
  endtask

  always @(posedge clk_bank) begin
    real ratio;
    bank_edges++;
    spm_probe_pkg::bank_edge_time = $realtime;
    if (release_seen) begin
      bank_after_release++;
      if (bank_after_release == 2) begin
        edge2_seen = 1'b1;
        edge2_time = $realtime;
      end
      if (bank_after_release == 3) begin
        edge3_seen = 1'b1;
        edge3_time = $realtime;
      end
    end
    ratio = (slow_mode ? slow_half : port_half) / bank_half;
    if (ratio < ratio_min) ratio_min = ratio;
    if (ratio > ratio_max) ratio_max = ratio;
    #0.001;
    process_accesses();
  end

  //============================================================================
  // Port side: offers, transfers and responses
  //============================================================================
  typedef struct {
    bit            write;
    logic [AW-1:0] addr;
    logic [DW-1:0] data;
    int            kind;
  } offer_t;

  offer_t offer     [PORTS];
  bit     offering  [PORTS];
  offer_t directed  [PORTS][$];
  int     withhold  [PORTS];
  int     starved   [PORTS];

  bit     traffic_on = 1'b0;
  bit     heavy = 1'b0;
  int     read_percent = 50;
  logic [AW-1:0] hot_words [6];
  int     hot_bank = 0;
  int     write_count = 0;

  // Ports stay closed from a reset's assertion until their req_ready rises
  bit     closed [PORTS];
  int     reset_kind = 0;
  int     reset_kind_last = 0;
  int     port_after_release = 0;
  int     after_edge2 = 0, after_edge3 = 0;
  longint port_edges = 0;
  longint open_edge [PORTS];
  bit     late_reported = 1'b0;

  // Burst of ports reaching one bank together
  int     burst_bank = -1;
  int     burst_kind = BURST;
  int     first_orders [3] = '{0, 0, 0};
  bit [PORTS-1:0] burst_mask = '0, burst_taken = '0;
  longint burst_edge = 0;
  bit     burst_split = 1'b0;
  offer_t burst_request [PORTS];

  function automatic logic [DW-1:0] new_write_data();
    write_count++;
    case ($urandom_range(15))
      0:       return '0;
      1:       return '1;
      2:       return {$urandom};
      default: return {16'($urandom), 16'(write_count)};
    endcase
  endfunction

  // Two ports never have the same read, or the same write, of one word in
  // flight, since the banks could not tell the two apart
  function automatic bit conflicts(int port, offer_t request);
    for (int p = 0; p < PORTS; p++) begin
      if (p == port) continue;
      if (offering[p] && offer[p].addr == request.addr && offer[p].write == request.write
          && (!request.write || offer[p].data == request.data)) return 1'b1;
      foreach (pending[p][i])
        if (pending[p][i].addr == request.addr && pending[p][i].write == request.write
            && (!request.write || pending[p][i].data == request.data)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic offer_t random_request(int port);
    offer_t request;
    int pick = $urandom_range(99);
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (pick < 30)      request.addr = hot_words[$urandom_range(5)];
      else if (pick < 55) request.addr = {8'($urandom_range(ROWS - 1)), 4'(hot_bank)};
      else                request.addr = AW'($urandom_range(WORDS - 1));
      if (!reserved[request.addr]) break;
      pick = 99;
    end
    if (reserved[request.addr]) request.addr = hot_words[0];
    request.write = ($urandom_range(99) >= read_percent);
    request.data  = request.write ? new_write_data() : '0;
    request.kind  = RANDOM;

    // A read of the word just written, on the same port
    if (request.write && $urandom_range(3) == 0)
      directed[port].push_back('{1'b0, request.addr, '0, DIRECTED});
    return request;
  endfunction

  function automatic void check_response(int port);
    int id;
    expect_t value;
    logic [DW-1:0] data = rsp_rdata[port*DW +: DW];
    responses++;
    if (outstanding[port].size() == 0) begin
      fail($sformatf("port %0d response with no read outstanding", port));
      return;
    end
    id = outstanding[port].pop_front();
    if (!expected.exists(id)) begin
      fail($sformatf("port %0d response for read %0d before the read reached its bank", port, id));
      return;
    end
    value = expected[id];
    expected.delete(id);
    if (value.check_data)
      `CHECK(data == value.data, $sformatf("port %0d read %0d data %h, expected %h", port, id, data, value.data))
    `CHECK(rsp_corrected[port] == value.corrected,
           $sformatf("port %0d read %0d rsp_corrected %b, expected %b", port, id, rsp_corrected[port], value.corrected))
    `CHECK(rsp_uncorrectable[port] == value.uncorrectable,
           $sformatf("port %0d read %0d rsp_uncorrectable %b, expected %b", port, id, rsp_uncorrectable[port], value.uncorrectable))
    if (value.corrected) single_checked++;
    if (value.uncorrectable) double_checked++;
  endfunction

  // req_ready does not depend on req_write, so a write also waits while
  // RSP_DEPTH reads are outstanding
  function automatic void take(int port);
    request_t request;
    `CHECK(outstanding[port].size() < RSP_DEPTH,
           $sformatf("port %0d took a %s with %0d reads outstanding", port, req_write[port] ? "write" : "read", RSP_DEPTH))
    request.id    = next_id++;
    request.write = req_write[port];
    request.addr  = req_addr[port*AW +: AW];
    request.data  = req_wdata[port*DW +: DW];
    request.taken = $realtime;
    request.taken_edge = bank_edges;
    request.stale = 1'b0;
    request.kind  = offer[port].kind;
    pending[port].push_back(request);
    if (trace) $display("%0t take port %0d id %0d %s %h data %h", $realtime, port, request.id, request.write ? "write" : "read", request.addr, request.data);
    transfers++;
    if (request.write) writes_taken++;
    else begin
      reads_taken++;
      outstanding[port].push_back(request.id);
    end
    if (outstanding[port].size() > max_outstanding[port]) max_outstanding[port] = outstanding[port].size();
    if (pending[port].size() > max_pending[port]) max_pending[port] = pending[port].size();

    if (request.kind == BURST || request.kind == FIRST) begin
      if (burst_taken == '0) burst_edge = port_edges;
      else if (port_edges != burst_edge) burst_split = 1'b1;
      burst_taken[port] = 1'b1;
      if (request.kind == FIRST)
        `CHECK(port_edges == open_edge[port], $sformatf("port %0d took its first access %0d edges after req_ready rose", port, port_edges - open_edge[port]))
    end
  endfunction

  // Ports of a burst taken in one cycle reach the bank in one bank cycle
  // and are served in round-robin order after the port served last
  function automatic void burst_expect();
    int bank = burst_bank;
    int start = last_port[bank];
    int order [$];

    // Drained ports, and ports opened by a bank reset, take a burst together.
    // After a port reset the ports may open apart, and then the order is not
    // checked.
    if (burst_split) begin
      if (burst_kind == BURST || reset_kind_last == 2)
        fail($sformatf("ports %b did not take the burst for bank %0d in one cycle", burst_mask, bank));
      return;
    end
    if (burst_kind == FIRST) first_orders[reset_kind_last]++;
    if (plant == "model_order") start = (start + 1) % PORTS;
    for (int step = 1; step <= PORTS; step++) begin
      int port = (start + step) % PORTS;
      if (burst_mask[port]) order.push_back(port);
    end
    burst_order[bank] = order;
    bursts_checked++;

    // A read and a write of one word: the read sees old data when it goes first
    foreach (order[i])
      if (!burst_request[order[i]].write)
        for (int j = 0; j < order.size(); j++)
          if (burst_request[order[j]].write && burst_request[order[j]].addr == burst_request[order[i]].addr) begin
            if (j > i) read_first_old++;
            else write_first_new++;
          end
  endfunction

  always @(posedge clk_port_mux) begin
    automatic bit in_reset = !rst_port_n || !rst_bank_n;
    port_edges++;

    //--------------------------------------------------------------------------
    // Reset and release
    //--------------------------------------------------------------------------
    if (in_reset) begin
      `CHECK(req_ready == '0, $sformatf("req_ready %b while a reset is asserted", req_ready))
      `CHECK(rsp_valid == '0, $sformatf("rsp_valid %b while a reset is asserted", rsp_valid))
      `CHECK(!bank_ready, "bank_ready high while a reset is asserted")
    end else if (reset_kind != 0) begin
      port_after_release++;
      if (edge2_seen && $realtime > edge2_time) after_edge2++;
      if (edge3_seen && $realtime > edge3_time) after_edge3++;
      `CHECK(rsp_valid == '0, $sformatf("rsp_valid %b before the ports opened after a reset", rsp_valid))
      if (|req_ready || bank_ready) begin
        // Not before the bank side's release has crossed two flops
        `CHECK(port_after_release >= 3 && after_edge2 >= 3,
               $sformatf("req_ready %b bank_ready %b at port edge %0d after the release, %0d after the bank side left reset",
                         req_ready, bank_ready, port_after_release, after_edge2))
        // After a bank reset, together and two port edges after the bank logic
        if (reset_kind == 2) begin
          `CHECK(&req_ready && bank_ready, $sformatf("req_ready %b and bank_ready %b did not rise together after a bank reset", req_ready, bank_ready))
          `CHECK(after_edge2 == 3 || after_edge3 == 3,
                 $sformatf("req_ready rose %0d port edges after the bank logic left reset, not two", after_edge2 - 1))
        end
        if (trace) $display("%0t ports open %b, port edge %0d after the release, %0d after bank edge 2, %0d after bank edge 3",
                            $realtime, req_ready, port_after_release, after_edge2, after_edge3);
        for (int p = 0; p < PORTS; p++)
          if (req_ready[p] && closed[p]) begin
            closed[p] = 1'b0;
            open_edge[p] = port_edges;
          end
        if (reset_kind == 1) begin
          if (after_edge2 < rise_port_min) rise_port_min = after_edge2;
          if (after_edge2 > rise_port_max) rise_port_max = after_edge2;
        end
        if (reset_kind == 2) begin
          if (after_edge2 < rise_bank_min) rise_bank_min = after_edge2;
          if (after_edge2 > rise_bank_max) rise_bank_max = after_edge2;
        end
        if (!closed[0] && !closed[1] && !closed[2] && !closed[3]) reset_kind = 0;
      end else if (after_edge3 >= 4 && port_after_release >= 8 && !late_reported) begin
        late_reported = 1'b1;
        fail($sformatf("req_ready still low %0d port edges after the release", port_after_release));
      end
    end
    if (req_ready != '0 && !in_reset)
      `CHECK(bank_ready, $sformatf("req_ready %b while bank_ready is low", req_ready))
    if (rst_port_n && rst_bank_n && reset_kind == 0)
      `CHECK(bank_ready, "bank_ready low with no reset")

    //--------------------------------------------------------------------------
    // Responses, then transfers
    //--------------------------------------------------------------------------
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p]) check_response(p);
      if (req_valid[p] && req_ready[p]) begin
        `CHECK(!closed[p] && !in_reset, $sformatf("port %0d took a transfer while closed by a reset", p))
        take(p);
        offering[p] = 1'b0;
      end else if (req_valid[p] && outstanding[p].size() == RSP_DEPTH) held[req_write[p]][p]++;

      // req_ready low with the FIFO well short of full and reads to spare
      if (req_valid[p] && !req_ready[p] && !closed[p] && !in_reset
          && pending[p].size() <= REQ_DEPTH - 2 && outstanding[p].size() < RSP_DEPTH) starved[p]++;
      else starved[p] = 0;
      `CHECK(starved[p] < 12, $sformatf("port %0d req_ready low for 12 cycles with %0d requests queued and %0d reads outstanding",
                                         p, pending[p].size(), outstanding[p].size()))
    end
    if (burst_bank >= 0 && burst_taken == burst_mask) begin
      burst_expect();
      burst_bank = -1;
    end

    //--------------------------------------------------------------------------
    // Next offers
    //--------------------------------------------------------------------------
    for (int p = 0; p < PORTS; p++) begin
      if (offering[p] && offer[p].kind == RANDOM && !heavy) begin
        // Valid dropped before the transfer, now and then with a new request
        if ($urandom_range(15) == 0) offering[p] = 1'b0;
        else if ($urandom_range(31) == 0) begin
          offer[p] = random_request(p);
          offering[p] = !conflicts(p, offer[p]);
        end
      end
      if (!offering[p]) begin
        if (directed[p].size() > 0) begin
          automatic int kind = directed[p][0].kind;
          if (!((kind == RANDOM || kind == DIRECTED || kind == INJECTED) && conflicts(p, directed[p][0]))) begin
            offer[p] = directed[p].pop_front();
            offering[p] = 1'b1;
          end
        end else if (traffic_on) begin
          if (withhold[p] > 0) withhold[p]--;
          else if (!heavy && $urandom_range(63) == 0) withhold[p] = $urandom_range(40);
          else if (heavy || $urandom_range(99) < 70) begin
            offer[p] = random_request(p);
            offering[p] = !conflicts(p, offer[p]);
          end
        end
      end
      req_valid[p]               <= offering[p];
      req_write[p]               <= offering[p] ? offer[p].write : 1'($urandom);
      req_addr[p*AW +: AW]       <= offering[p] ? offer[p].addr : AW'($urandom);
      req_wdata[p*DW +: DW]      <= offering[p] ? offer[p].data : DW'($urandom);
    end
  end

  //============================================================================
  // Sequences
  //============================================================================
  int phase_cycles = 3000;
  bit long_form = 1'b0;

  task automatic run_port(int cycles);
    repeat (cycles) @(posedge clk_port_mux);
  endtask

  function automatic bit drained();
    for (int p = 0; p < PORTS; p++)
      if (offering[p] || directed[p].size() > 0 || pending[p].size() > 0 || outstanding[p].size() > 0) return 1'b0;
    return !window_open;
  endfunction

  task automatic drain(string stage);
    int waited = 0;
    traffic_on = 1'b0;
    heavy = 1'b0;
    while (!drained() && waited < 20000) begin
      @(posedge clk_port_mux);
      waited++;
    end
    for (int p = 0; p < PORTS; p++)
      if (pending[p].size() > 0 || outstanding[p].size() > 0 || directed[p].size() > 0 || offering[p])
        fail($sformatf("%s: port %0d still has %0d requests queued, %0d reads outstanding, %0d offers",
                       stage, p, pending[p].size(), outstanding[p].size(), directed[p].size() + offering[p]));
    foreach (burst_order[b])
      if (burst_order[b].size() > 0) begin
        fail($sformatf("%s: bank %0d never served the burst's ports %p", stage, b, burst_order[b]));
        burst_order[b].delete();
      end
    run_port(10);
  endtask

  function automatic void new_hot_set();
    hot_bank = $urandom_range(BANKS - 1);
    foreach (hot_words[i]) begin
      do hot_words[i] = AW'($urandom_range(WORDS - 1));
      while (reserved[hot_words[i]]);
    end
  endfunction

  task automatic set_burst(int bank, bit [PORTS-1:0] mask, int kind);
    int rows [2];
    bit read_row [2];
    rows[0] = $urandom_range(ROWS - 1);
    rows[1] = (rows[0] + 1 + $urandom_range(ROWS - 2)) % ROWS;
    read_row = '{1'b0, 1'b0};
    burst_bank  = bank;
    burst_kind  = kind;
    burst_mask  = mask;
    burst_taken = '0;
    burst_split = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (mask[p]) begin
        // Reads of one word from two ports could not be told apart at the bank
        automatic int pick = $urandom_range(1);
        automatic bit write = $urandom_range(1);
        if (!write && read_row[pick]) pick = 1 - pick;
        if (!write && read_row[pick]) write = 1'b1;
        if (!write) read_row[pick] = 1'b1;
        burst_request[p] = '{write, {8'(rows[pick]), 4'(bank)}, write ? new_write_data() : '0, kind};
        directed[p].push_back(burst_request[p]);
      end
  endtask

  // Ports drained, then a burst to one bank offered on one edge
  task automatic burst(int bank, bit [PORTS-1:0] mask);
    drain("before a burst");
    @(negedge clk_port_mux);
    set_burst(bank, mask, BURST);
    drain("after a burst");
  endtask

  task automatic random_bursts(int count);
    for (int i = 0; i < count; i++) begin
      bit [PORTS-1:0] mask;
      do mask = PORTS'($urandom_range(15)); while ($countones(mask) < 2);
      burst($urandom_range(BANKS - 1), mask);
    end
  endtask

  // A stored word flipped in one data or check bit, two, or one unused bit
  task automatic inject(int kind);
    int address = -1;
    logic [47:0] mask = '0;
    for (int attempt = 0; attempt < 50 && address < 0; attempt++) begin
      automatic int candidate = $urandom_range(WORDS - 1);
      automatic bit busy = reserved[candidate] || memory_flip[candidate] != '0;
      foreach (hot_words[i]) if (hot_words[i] == candidate) busy = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending[p][i]) if (pending[p][i].addr == candidate) busy = 1'b1;
        foreach (directed[p][i]) if (directed[p][i].addr == candidate) busy = 1'b1;
        if (offering[p] && offer[p].addr == candidate) busy = 1'b1;
      end
      if (!busy) address = candidate;
    end
    if (address < 0) return;
    reserved[address] = 1'b1;

    // Single errors step through every stored bit in turn, and each double
    // error takes the next bit with a random second one
    case (kind)
      1: begin
        mask[single_bit] = 1'b1;
        single_bit = (single_bit + 1) % CW;
      end
      2: begin
        mask[double_bit] = 1'b1;
        mask[(double_bit + 1 + $urandom_range(CW - 2)) % CW] = 1'b1;
        double_bit = (double_bit + 1) % CW;
      end
      default: mask[CW + $urandom_range(47 - CW)] = 1'b1;
    endcase

    spm_probe_pkg::inject_done = 1'b0;
    spm_probe_pkg::inject_row  = row_of(AW'(address));
    spm_probe_pkg::inject_mask = mask;
    spm_probe_pkg::inject_macro = macro_of_bank[bank_of(AW'(address))];
    if (trace) $display("%0t inject %h mask %h", $realtime, address, mask);
    repeat (3) @(posedge clk_bank);
    `CHECK(spm_probe_pkg::inject_done, "error injection not applied within three bank cycles")
    if (plant != "model_flip") memory_flip[address] ^= mask[CW-1:0];
    injected[kind]++;
    if (kind == 3) spare_checked++;
    reserved[address] = 1'b0;
    directed[$urandom_range(PORTS - 1)].push_back('{1'b0, AW'(address), '0, INJECTED});
  endtask

  task automatic traffic(int cycles);
    traffic_on = 1'b1;
    for (int done = 0; done < cycles; done += 50) begin
      automatic int pick = $urandom_range(19);
      run_port(50);
      if ($urandom_range(7) == 0) new_hot_set();
      inject(pick < 9 ? 1 : pick < 18 ? 2 : 3);
      if ($urandom_range(7) == 0) read_percent = ($urandom_range(3) == 0) ? 85 : 50;
    end
  endtask

  // Every word written, or read back and compared, from all four ports
  task automatic sweep(bit write);
    drain("before a sweep");
    for (int address = 0; address < WORDS; address++)
      directed[(address >> 4) % PORTS].push_back('{write, AW'(address), write ? new_write_data() : '0, SWEEP});
    drain(write ? "filling the memory" : "reading the memory back");
  endtask

  // Back-to-back requests to one bank from every port: reads, with a write
  // in every eight, reach RSP_DEPTH outstanding, and writes fill the
  // request FIFOs
  task automatic pressure(bit write);
    int bank = $urandom_range(BANKS - 1);
    drain("before a pressure run");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 64; i++)
        directed[p].push_back('{write || i % 8 == 7, {8'(p * 64 + i), 4'(bank)}, new_write_data(), SWEEP});
    drain("after a pressure run");
  endtask

  // A reset of one side asserted in the middle of traffic on all four ports,
  // with the first accesses after it offered throughout and aimed at one bank
  task automatic reset_pulse(bit bank_side, bit new_slow);
    int waited = 0;
    int bank;
    int asserted_edge;
    int port_cycles;
    bit busy;
    drain("before a reset");
    traffic_on = 1'b1;
    heavy = 1'b1;
    do begin
      @(posedge clk_port_mux);
      waited++;
      busy = 1'b1;
      for (int p = 0; p < PORTS; p++) if (pending[p].size() < 2) busy = 1'b0;
    end while (!busy && waited < 4000);
    `CHECK(busy, "no moment with requests in flight on all four ports for the reset")

    // Asserted between port clock edges
    #(0.3 + 0.5 * ($urandom_range(100) / 100.0));
    if (bank_side) rst_bank_n = 1'b0;
    else rst_port_n = 1'b0;
    asserted_edge = bank_edges;
    if (trace) $display("%0t %s reset asserted", $realtime, bank_side ? "bank" : "port");
    traffic_on = 1'b0;
    heavy = 1'b0;

    // Model: reads dropped, requests not yet granted dropped, grants in the
    // bank pipeline may still reach their banks for a few bank edges
    for (int p = 0; p < PORTS; p++) begin
      reads_dropped += outstanding[p].size();
      foreach (outstanding[p][i]) expected.delete(outstanding[p][i]);
      outstanding[p].delete();
      foreach (pending[p][i]) pending[p][i].stale = 1'b1;
      directed[p].delete();
      offering[p] = 1'b0;
      closed[p] = 1'b1;
      starved[p] = 0;
    end
    window_open = 1'b1;
    window_bank = bank_side;
    window_end  = bank_edges + RESET_WINDOW;
    reset_kind  = bank_side ? 2 : 1;
    reset_kind_last = reset_kind;
    release_seen = 1'b0;
    edge2_seen = 1'b0;
    edge3_seen = 1'b0;
    late_reported = 1'b0;
    if (bank_side) bank_resets++;
    else port_resets++;

    #0.05;
    `CHECK(req_ready == '0, $sformatf("req_ready %b did not fall at the assertion of the %s reset", req_ready, bank_side ? "bank" : "port"))
    `CHECK(!bank_ready, $sformatf("bank_ready did not fall at the assertion of the %s reset", bank_side ? "bank" : "port"))
    if (plant == "ready_in_reset") ready_plant = 4'b0100;

    // The first accesses go to a bank that a port's oldest request was
    // waiting for, where a grant may have met the reset, else to a bank
    // whose arbiter does not point at port 0
    bank = $urandom_range(BANKS - 1);
    for (int i = 0; i < BANKS && last_port[bank] == PORTS - 1; i++) bank = (bank + 1) % BANKS;
    for (int step = 0, port = $urandom_range(PORTS - 1); step < PORTS; step++, port = (port + 1) % PORTS)
      if (pending[port].size() > 0) begin
        bank = bank_of(pending[port][0].addr);
        break;
      end
    set_burst(bank, '1, FIRST);

    // Held for 6 to 18 port cycles, or one reset in four for 2, and then
    // until the first port edge after the minimum of bank edges, so that
    // the shortest reset allowed is met as the clocks drift
    port_cycles = ($urandom_range(3) == 0) ? 1 : 3 + $urandom_range(6);
    run_port(port_cycles);
    if (!bank_side) slow_mode = new_slow;
    run_port(port_cycles == 1 ? 1 : 3 + $urandom_range(6));
    while (bank_edges - asserted_edge < RESET_HOLD) @(posedge clk_port_mux);
    ready_plant = '0;

    #(0.2 + 0.6 * ($urandom_range(100) / 100.0));
    `CHECK(!window_open, "bank pipeline window still open at the release")
    if (bank_edges - asserted_edge < hold_min) hold_min = bank_edges - asserted_edge;
    if (bank_edges - asserted_edge > hold_max) hold_max = bank_edges - asserted_edge;
    port_after_release = 0;
    after_edge2 = 0;
    after_edge3 = 0;
    bank_after_release = 0;
    release_seen = 1'b1;
    if (bank_side) rst_bank_n = 1'b1;
    else rst_port_n = 1'b1;
    if (trace) $display("%0t %s reset released, first accesses to bank %0d, last port %0d", $realtime, bank_side ? "bank" : "port", bank, last_port[bank]);

    waited = 0;
    while (burst_bank >= 0 && waited < 200) begin
      @(posedge clk_port_mux);
      waited++;
    end
    `CHECK(burst_bank < 0, $sformatf("first accesses after the %s reset not taken within 200 port cycles", bank_side ? "bank" : "port"))
    burst_bank = -1;
    release_seen = 1'b0;
    drain("after the first accesses");
    first_checked++;
  endtask

  //============================================================================
  // Main sequence
  //============================================================================
  initial begin
    int resets;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("phase_cycles=%d", phase_cycles));
    long_form = $test$plusargs("long");
    resets = long_form ? 4 : 1;

    build_code();
    foreach (bank_of_macro[m]) bank_of_macro[m] = -1;
    foreach (macro_of_bank[b]) macro_of_bank[b] = -1;
    foreach (last_port[b]) last_port[b] = PORTS - 1;
    foreach (memory_flip[a]) memory_flip[a] = '0;
    foreach (reserved[a]) reserved[a] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      offering[p] = 1'b0;
      withhold[p] = 0;
      starved[p] = 0;
      closed[p] = 1'b1;
      served_time[p] = 0.0;
      served_edge[p] = -1;
      last_write[p] = -1;
      max_outstanding[p] = 0;
      max_pending[p] = 0;
      held[0][p] = 0;
      held[1][p] = 0;
    end
    new_hot_set();

    // Power-up with both resets, the bank side released first
    reset_kind = 3;
    #37.3 rst_bank_n = 1'b1;
    #21.1 rst_port_n = 1'b1;
    release_seen = 1'b1;
    run_port(30);
    `CHECK(spm_probe_pkg::macros == BANKS, $sformatf("%0d bank macros found, %0d expected", spm_probe_pkg::macros, BANKS))
    `CHECK(reset_kind == 0, "ports not open 30 cycles after power-up")
    reset_kind = 0;
    release_seen = 1'b0;

    // Macros mapped to banks, one write at a time
    for (int b = 0; b < BANKS; b++) begin
      directed[0].push_back('{1'b1, {8'd0, 4'(b)}, DW'(b), DIRECTED});
      drain("mapping the banks");
      `CHECK(macro_of_bank[b] >= 0, $sformatf("no macro served the write to bank %0d", b))
    end

    // Memory filled from all ports, then traffic, bursts and errors
    sweep(1'b1);
    traffic(phase_cycles);
    random_bursts(long_form ? 200 : 40);
    pressure(1'b0);
    pressure(1'b1);

    // Each reset alone, in both modes
    for (int i = 0; i < resets; i++) begin
      reset_pulse(1'b0, 1'b1);
      sweep(1'b0);
      traffic(phase_cycles);
      random_bursts(10);
      reset_pulse(1'b1, 1'b1);
      sweep(1'b0);
      traffic(phase_cycles);
      pressure(1'b0);
      pressure(1'b1);
      reset_pulse(1'b0, 1'b0);
      sweep(1'b0);
      traffic(phase_cycles);
      reset_pulse(1'b1, 1'b0);
      random_bursts(10);
      traffic(phase_cycles);
    end
    drain("at the end");
    sweep(1'b0);

    //--------------------------------------------------------------------------
    // Coverage, each a failure when missed
    //--------------------------------------------------------------------------
    for (int p = 0; p < PORTS; p++) begin
      `CHECK(max_outstanding[p] == RSP_DEPTH, $sformatf("port %0d reached %0d reads outstanding, not RSP_DEPTH %0d", p, max_outstanding[p], RSP_DEPTH))
      `CHECK(held[0][p] > 0 && held[1][p] > 0, $sformatf("port %0d held back %0d reads and %0d writes at RSP_DEPTH", p, held[0][p], held[1][p]))
      `CHECK(max_pending[p] >= REQ_DEPTH, $sformatf("port %0d queued at most %0d requests, the FIFO never filled", p, max_pending[p]))
    end
    `CHECK(bursts_checked >= 20, $sformatf("only %0d bursts checked", bursts_checked))
    `CHECK(read_first_old > 0 && write_first_new > 0,
           $sformatf("same-cycle read and write of one word: %0d read first, %0d write first", read_first_old, write_first_new))
    `CHECK(read_after_write > 100, $sformatf("only %0d reads right after a write on one port", read_after_write))
    `CHECK(injected[1] >= CW && injected[2] >= CW && single_checked >= injected[1] && double_checked >= injected[2] && spare_checked >= 3,
           $sformatf("errors injected %0d single, %0d double, read %0d single, %0d double, %0d unused bit",
                     injected[1], injected[2], single_checked, double_checked, spare_checked))
    `CHECK(port_resets >= 2 && bank_resets >= 2 && first_checked == port_resets + bank_resets, "resets not all run")
    `CHECK(first_orders[1] > 0 && first_orders[2] == bank_resets,
           $sformatf("arbiter order checked after %0d port resets and %0d bank resets", first_orders[1], first_orders[2]))
    if (!steady)
      `CHECK(ratio_min < 0.7 && ratio_max > 1.5, $sformatf("clock ratio spanned only %0.2f to %0.2f", ratio_min, ratio_max))
    `CHECK(arbiter_checks > 1000, $sformatf("only %0d round-robin checks in random traffic", arbiter_checks))

    $display("FIGURE transfers %0d (%0d reads, %0d writes), responses %0d", transfers, reads_taken, writes_taken, responses);
    $display("FIGURE bursts %0d with %0d grants, read first %0d, write first %0d, passed-over checks %0d",
             bursts_checked, burst_grants, read_first_old, write_first_new, arbiter_checks);
    $display("FIGURE errors injected and read: single %0d, double %0d, unused bit %0d", single_checked, double_checked, spare_checked);
    $display("FIGURE resets: port %0d, bank %0d; requests in flight: %0d writes landed, %0d dropped, %0d reads dropped",
             port_resets, bank_resets, stale_landed, stale_dropped, reads_dropped);
    $display("FIGURE resets held %0d to %0d bank edges", hold_min, hold_max);
    $display("FIGURE req_ready first high at port edge %0d to %0d after the bank side left a port reset, %0d to %0d after a bank reset",
             rise_port_min, rise_port_max, rise_bank_min, rise_bank_max);
    $display("FIGURE port to bank period ratio %0.2f to %0.2f, request to bank %0.1f to %0.1f ns",
             ratio_min, ratio_max, latency_min, latency_max);
    $display("FIGURE most reads outstanding %0d %0d %0d %0d, most requests queued %0d %0d %0d %0d",
             max_outstanding[0], max_outstanding[1], max_outstanding[2], max_outstanding[3],
             max_pending[0], max_pending[1], max_pending[2], max_pending[3]);
    if (plant != "" && errors == 0) $display("BENCH NOTE: planted fault %s was not detected", plant);
    // Sign-off takes a run as passed only when its last line is BENCH PASS alone
    if (errors == 0) begin
      $display("FIGURE checks %0d, transfers %0d, seed %0d", checks, transfers, seed);
      $display("BENCH PASS");
    end else $display("BENCH FAIL: %0d errors in %0d checks, seed %0d", errors, checks, seed);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    fail("simulation time limit");
    $display("BENCH FAIL: %0d errors in %0d checks, seed %0d", errors, checks, seed);
    $finish;
  end
endmodule
