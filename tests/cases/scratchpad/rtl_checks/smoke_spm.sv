//==============================================================================
// smoke_spm.sv  Short directed run of the scratchpad on every port
//==============================================================================
`timescale 1ns/1ps
module smoke_spm;
  localparam int PORTS = 4;
  localparam int DW    = 32;
  localparam int AW    = 12;
  localparam int WORDS = 12;

  logic clk_port = 0, clk_slow = 0, clk_bank = 0;
  logic slow_mode = 0, rst_port_n = 0, rst_bank_n = 0;
  logic                bank_ready;
  logic [PORTS-1:0]    req_valid = '0, req_ready, req_write = '0;
  logic [PORTS*AW-1:0] req_addr = '0;
  logic [PORTS*DW-1:0] req_wdata = '0;
  logic [PORTS-1:0]    rsp_valid, rsp_corrected, rsp_uncorrectable;
  logic [PORTS*DW-1:0] rsp_rdata;

  always #2.0 clk_port = ~clk_port;
  always #5.0 clk_slow = ~clk_slow;
  always #3.5 clk_bank = ~clk_bank;

  spm_top dut (.*);

  // Code check beside the block, every single and double error
  logic [DW-1:0] code_data, code_out;
  logic [38:0]   code_word, code_read;
  logic          code_corrected, code_uncorrectable;

  spm_secded_enc u_code_enc (.data (code_data), .code (code_word));
  spm_secded_dec u_code_dec (
    .code (code_read), .data (code_out), .corrected (code_corrected), .uncorrectable (code_uncorrectable)
  );

  task automatic code_check(logic [DW-1:0] data);
    code_data = data;
    #1 code_read = code_word;
    #1 if (code_out !== data || code_corrected || code_uncorrectable) begin
      $display("ERROR code: clean word %h read as %h %b%b", data, code_out, code_uncorrectable, code_corrected);
      errors++;
    end
    for (int i = 0; i < 39; i++) begin
      code_read = code_word ^ (39'h1 << i);
      #1 if (code_out !== data || !code_corrected || code_uncorrectable) begin
        $display("ERROR code: bit %0d of %h read as %h %b%b", i, data, code_out, code_uncorrectable, code_corrected);
        errors++;
      end
      for (int j = i + 1; j < 39; j++) begin
        code_read = code_word ^ (39'h1 << i) ^ (39'h1 << j);
        #1 if (code_out !== code_read[DW-1:0] || code_corrected || !code_uncorrectable) begin
          $display("ERROR code: bits %0d, %0d of %h read as %h %b%b", i, j, data, code_out, code_uncorrectable, code_corrected);
          errors++;
        end
      end
    end
  endtask

  int errors = 0;
  int checked = 0;

  // Expected responses, in order, per port
  logic [DW+1:0] expected [PORTS][$];

  always @(posedge dut.port_clock)
    for (int p = 0; p < PORTS; p++)
      if (rsp_valid[p]) begin
        if (expected[p].size() == 0) begin
          $display("ERROR port %0d: response with none expected", p);
          errors++;
        end else begin
          logic [DW+1:0] want, got;
          want = expected[p].pop_front();
          got  = {rsp_uncorrectable[p], rsp_corrected[p], rsp_rdata[p*DW +: DW]};
          if (got !== want) begin
            $display("ERROR port %0d: got %h, expected %h", p, got, want);
            errors++;
          end
          checked++;
        end
      end

  // One request on one port, waiting for req_ready
  task automatic request(int p, bit write, logic [AW-1:0] addr, logic [DW-1:0] data);
    @(negedge dut.port_clock);
    req_valid[p]           = 1'b1;
    req_write[p]           = write;
    req_addr[p*AW +: AW]   = addr;
    req_wdata[p*DW +: DW]  = data;
    do @(posedge dut.port_clock); while (!req_ready[p]);
    #0.1 req_valid[p] = 1'b0;
  endtask

  function automatic logic [DW-1:0] pattern(int p, int k);
    return 32'h9e3779b9 * (p * 64 + k + 1);
  endfunction

  // Words of port p fall in every bank, and port p + 1 shares its banks
  function automatic logic [AW-1:0] address(int p, int k);
    return AW'(((p * 3 + k) % 16) + 16 * (p * 16 + k));
  endfunction

  task automatic port_traffic(int p);
    for (int k = 0; k < WORDS; k++) request(p, 1'b1, address(p, k), pattern(p, k));
    for (int k = 0; k < WORDS; k++) begin
      expected[p].push_back({2'b00, pattern(p, k)});
      request(p, 1'b0, address(p, k), 'x);
    end
    // Read after write on one port, back to back
    request(p, 1'b1, address(p, 0), ~pattern(p, 0));
    expected[p].push_back({2'b00, ~pattern(p, 0)});
    request(p, 1'b0, address(p, 0), 'x);
  endtask

  task automatic all_ports();
    fork
      port_traffic(0);
      port_traffic(1);
      port_traffic(2);
      port_traffic(3);
    join
    repeat (40) @(posedge clk_bank);
    for (int p = 0; p < PORTS; p++)
      if (expected[p].size() != 0) begin
        $display("ERROR port %0d: %0d responses missing", p, expected[p].size());
        errors++;
        expected[p].delete();
      end
  endtask

  // Reset of one domain in the middle of traffic on every port, and a mode
  // change under the port reset. Responses in flight are dropped, so none
  // may follow the reset.
  task automatic reset_in_traffic(bit bank_domain);
    fork
      all_ports();
    join_none
    repeat (45) @(posedge clk_bank);
    if (bank_domain) rst_bank_n = 0;
    else             rst_port_n = 0;
    #0.1;
    if (req_ready !== '0 || bank_ready !== 1'b0) begin
      $display("ERROR reset: req_ready %b bank_ready %b", req_ready, bank_ready);
      errors++;
    end
    disable fork;
    req_valid = '0;
    for (int p = 0; p < PORTS; p++) expected[p].delete();
    repeat (3) @(posedge clk_bank);
    if (!bank_domain) slow_mode = ~slow_mode;
    repeat (3) @(posedge clk_bank);
    rst_port_n = 1;
    rst_bank_n = 1;
    @(posedge bank_ready);
    #0.1;
    if (req_ready !== '1) begin
      $display("ERROR reset: req_ready %b as bank_ready rises", req_ready);
      errors++;
    end
    all_ports();
  endtask

  // Bank rate. A port that streams to consecutive banks reaches one bank a
  // bank cycle, and ports on banks of their own reach them side by side. The
  // port clock is faster, so the request FIFOs stay full meanwhile.
  logic [15:0] bank_enable;
  int          accesses = 0;

  for (genvar b = 0; b < 16; b++) begin : g_enable
    assign bank_enable[b] = dut.g_bank[b].u_bank.u_sram.g_256x48.u_macro.A_MEN;
  end

  always @(posedge clk_bank) accesses += $countones(bank_enable);

  task automatic stream(int p, int first_bank, int banks);
    for (int k = 0; k < 120; k++)
      request(p, 1'b1, AW'(first_bank + k % banks + 16 * (128 + k % 64)), pattern(p, k));
  endtask

  task automatic rate_check(bit spread);
    int start, expected_rate;
    expected_rate = spread ? PORTS : 1;
    fork
      stream(0, 0, spread ? 4 : 16);
      begin if (spread) stream(1, 4, 4); end
      begin if (spread) stream(2, 8, 4); end
      begin if (spread) stream(3, 12, 4); end
      begin
        repeat (60) @(posedge clk_bank);
        start = accesses;
        repeat (40) @(posedge clk_bank);
        if (accesses - start != 40 * expected_rate) begin
          $display("ERROR rate: %0d accesses in 40 bank cycles, %0d expected", accesses - start, 40 * expected_rate);
          errors++;
        end
      end
    join
  endtask

  // Run as a process of its own, because the simulator's C++ splitting
  // fails on a single initial block that inlines every task
  bit rate_begin = 1'b0, rate_end = 1'b0;

  initial begin
    wait (rate_begin);
    rate_check(1'b0);
    rate_check(1'b1);
    rate_end = 1'b1;
  end

  // Stored-word flip through the kit model
  task automatic flip(logic [AW-1:0] addr, logic [47:0] mask);
    case (addr[3:0])
      4'd5:  dut.g_bank[5].u_bank.u_sram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr[11:4]] ^= mask;
      4'd9:  dut.g_bank[9].u_bank.u_sram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr[11:4]] ^= mask;
      default: begin $display("ERROR flip: bank %0d not wired", addr[3:0]); errors++; end
    endcase
  endtask

  initial begin
    code_check('0);
    code_check('1);
    code_check(32'h8000_0001);
  end

  initial begin
    repeat (4) @(posedge clk_bank);
    rst_port_n = 1;
    rst_bank_n = 1;
    wait (bank_ready);
    all_ports();
    rate_begin = 1'b1;
    wait (rate_end);

    // Single errors in a data bit and a check bit, then a double error
    request(1, 1'b1, 12'h105, 32'h1234_5678);
    request(1, 1'b1, 12'h209, 32'hcafe_f00d);
    request(1, 1'b1, 12'h305, 32'h0f0f_0f0f);
    repeat (20) @(posedge clk_bank);
    flip(12'h105, 48'h1 << 7);
    flip(12'h209, 48'h1 << 35);
    flip(12'h305, (48'h1 << 3) | (48'h1 << 20));
    expected[1].push_back({2'b01, 32'h1234_5678});
    request(1, 1'b0, 12'h105, 'x);
    expected[1].push_back({2'b01, 32'hcafe_f00d});
    request(1, 1'b0, 12'h209, 'x);
    expected[1].push_back({2'b10, 32'h0f0f_0f0f ^ 32'h0010_0008});
    request(1, 1'b0, 12'h305, 'x);
    repeat (40) @(posedge clk_bank);
    if (expected[1].size() != 0) begin
      $display("ERROR port 1: %0d responses missing", expected[1].size());
      errors++;
    end

    // Slow mode, selected under the port reset
    rst_port_n = 0;
    #0.1;
    if (req_ready !== '0 || bank_ready !== 1'b0) begin
      $display("ERROR reset: req_ready %b bank_ready %b", req_ready, bank_ready);
      errors++;
    end
    slow_mode = 1;
    repeat (4) @(posedge clk_slow);
    rst_port_n = 1;
    wait (bank_ready);
    all_ports();

    reset_in_traffic(1'b1);
    reset_in_traffic(1'b0);

    if (errors == 0 && checked >= 4 * PORTS * (WORDS + 1) + 3) $display("SMOKE PASS %0d responses", checked);
    else $display("SMOKE FAIL %0d errors, %0d responses", errors, checked);
    $finish;
  end

  initial begin
    #200us;
    $display("SMOKE FAIL time-out");
    $finish;
  end
endmodule
