//==============================================================================
// vc_buffer_sram.sv  Per-VC flit queues in two SRAM banks
//==============================================================================
module vc_buffer_sram #(
  parameter int VCS   = 4,
  parameter int DEPTH = 64,
  parameter int SW    = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   wr_valid,
  input  logic [$clog2(VCS)-1:0] wr_vc,
  input  logic [SW-1:0]          wr_word,
  input  logic [VCS-1:0]         pop_request,
  input  logic [VCS-1:0]         pop,
  output logic [VCS-1:0]         head_valid,
  output logic [VCS*SW-1:0]      head_word
);
  localparam int VCW   = $clog2(VCS);
  localparam int SLW   = $clog2(DEPTH);
  localparam int WORDS = VCS * DEPTH / 2;
  localparam int AW    = $clog2(WORDS);

  // Slot s of VC v sits in bank s[0] at address {v, s[SLW-1:1]}
  logic [VCS-1:0][SLW-1:0] wr_slot, rd_slot;
  logic [VCS-1:0][SLW:0]   stored;

  logic           skid_valid;
  logic [VCW-1:0] skid_vc;
  logic [SLW-1:0] skid_slot;
  logic [SW-1:0]  skid_word;

  logic           fetch_valid;
  logic [VCW-1:0] fetch_vc;
  logic           fetch_bank;

  logic [VCS-1:0][1:0][SW-1:0] front;
  logic [VCS-1:0][1:0]         front_count;
  logic [VCS-1:0]              front_rd, front_wr;

  // Read selection
  logic [VCS-1:0] read_ok, pop_ready, read_grant;
  logic           read_any, read_wanted;
  logic [VCW-1:0] read_vc, grant_vc, pop_vc;
  logic           read_bank;
  logic [SLW-1:0] read_slot;

  always_comb
    for (int v = 0; v < VCS; v++) begin
      logic       fetching;
      logic [2:0] fill;
      logic       can_read;
      fetching     = fetch_valid && fetch_vc == v;
      fill         = {1'b0, front_count[v]} + fetching;
      can_read     = (stored[v] != (SLW + 1)'(fetching))
                  && !(skid_valid && rd_slot[v][0] == skid_slot[0]);
      read_ok[v]   = can_read && (fill < 3'd2);
      pop_ready[v] = can_read && (fill == 3'd2) && pop_request[v];
    end

  rr_arbiter #(.N(VCS)) u_read_arb (
    .clk (clk), .rst_n (rst_n), .req (read_ok), .advance (1'b1), .grant (read_grant)
  );

  always_comb begin
    grant_vc = '0;
    pop_vc   = '0;
    for (int v = 0; v < VCS; v++) begin
      if (read_grant[v]) grant_vc = VCW'(v);
      if (pop_ready[v])  pop_vc   = VCW'(v);
    end
  end

  // A VC with two flits in its front queue and fetch reads in the cycle it
  // pops, when no other VC reads. The pop settles late in the cycle, so the
  // VC is chosen and its bank kept from the arriving flit before the pop is
  // known, and the pop only enables the read.
  assign read_wanted = |read_ok || |pop_ready;
  assign read_any    = |read_ok || (|pop_ready && pop[pop_vc]);
  assign read_vc     = |read_ok ? grant_vc : pop_vc;
  assign read_slot   = rd_slot[read_vc];
  assign read_bank   = read_slot[0];

  // Write placement, the skid entry goes first
  logic [SLW-1:0] in_slot;
  logic           in_direct;

  assign in_slot   = wr_slot[wr_vc];
  assign in_direct = wr_valid
                  && !(skid_valid && in_slot[0] == skid_slot[0])
                  && !(read_wanted && in_slot[0] == read_bank);

  // Bank ports
  logic [1:0]         bank_ce, bank_we;
  logic [1:0][AW-1:0] bank_addr;
  logic [1:0][SW-1:0] bank_wdata, bank_rdata;

  always_comb
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = '0;
      bank_wdata[b] = skid_word;
      if (skid_valid && skid_slot[0] == b) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = AW'({skid_vc, skid_slot[SLW-1:1]});
      end else if (in_direct && in_slot[0] == b) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = AW'({wr_vc, in_slot[SLW-1:1]});
        bank_wdata[b] = wr_word;
      end else if (read_bank == b) begin
        bank_ce[b]   = read_any;
        bank_addr[b] = AW'({read_vc, read_slot[SLW-1:1]});
      end
    end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_1rw #(.WORDS(WORDS), .BITS(SW)) u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Stored counts. A read leaves the count from the fetch stage, a cycle
  // late, which keeps the pop off the counters. The arriving flit only
  // selects between two sums taken from registers, because in_direct
  // settles late, behind the link input and the bank choice. Both sums are
  // kept, since synthesis otherwise folds the select back into an adder
  // that takes in_direct as its carry.
  (* keep *) logic [VCS-1:0][SLW:0] stored_kept, stored_added;

  always_comb
    for (int v = 0; v < VCS; v++) begin
      stored_kept[v]  = stored[v] + (skid_valid && skid_vc == v) - (fetch_valid && fetch_vc == v);
      stored_added[v] = stored_kept[v] + 1'b1;
    end

  // Pointers and skid
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_slot     <= '0;
      rd_slot     <= '0;
      stored      <= '0;
      skid_valid  <= 1'b0;
      skid_vc     <= '0;
      skid_slot   <= '0;
      fetch_valid <= 1'b0;
      fetch_vc    <= '0;
      fetch_bank  <= 1'b0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        if (wr_valid && wr_vc == v)     wr_slot[v] <= in_slot + 1'b1;
        if (read_any && read_vc == v)   rd_slot[v] <= read_slot + 1'b1;
        stored[v] <= (in_direct && wr_vc == v) ? stored_added[v] : stored_kept[v];
      end
      skid_valid  <= wr_valid && !in_direct;
      skid_vc     <= wr_vc;
      skid_slot   <= in_slot;
      fetch_valid <= read_any;
      fetch_vc    <= read_vc;
      fetch_bank  <= read_bank;
    end

  always_ff @(posedge clk)
    if (wr_valid && !in_direct) skid_word <= wr_word;

  // Front queues, two flits per VC
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      front_count <= '0;
      front_rd    <= '0;
      front_wr    <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        if (fetch_valid && fetch_vc == v) front_wr[v] <= ~front_wr[v];
        if (pop[v])                       front_rd[v] <= ~front_rd[v];
        front_count[v] <= front_count[v] + (fetch_valid && fetch_vc == v) - pop[v];
      end
    end

  always_ff @(posedge clk)
    for (int v = 0; v < VCS; v++)
      for (int e = 0; e < 2; e++)
        if (fetch_valid && fetch_vc == v && front_wr[v] == e) front[v][e] <= bank_rdata[fetch_bank];

  for (genvar v = 0; v < VCS; v++) begin : g_head
    assign head_valid[v]         = (front_count[v] != 0);
    assign head_word[v*SW +: SW] = front[v][front_rd[v]];
  end
endmodule
