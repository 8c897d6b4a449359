//==============================================================================
// ni_rx.sv  Reorder buffer and in-order delivery to the host
//==============================================================================
module ni_rx #(
  parameter int VCS           = 4,
  parameter int DW            = 62,
  parameter int SEQW          = 8,
  parameter int WINDOW        = 4,
  parameter int MAX_BEATS     = 4,
  parameter int LOCAL_CREDITS = 4,
  localparam int VCW          = $clog2(VCS),
  localparam int FW           = DW + VCW + 2,
  localparam int SW           = DW + 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            host_rst_n,
  input  logic            seq_rst_n,
  input  logic            resync,
  input  logic            cold,
  input  logic            live,
  input  logic            live_now,

  input  logic            link_empty,
  input  logic [FW-1:0]   link_flit,
  output logic            link_pop,
  output logic [VCS-1:0]  credit_return,

  output logic            host_rx_valid,
  input  logic            host_rx_ready,
  output logic [3:0]      host_rx_src,
  output logic [DW-1:0]   host_rx_data,
  output logic            host_rx_last
);
  localparam int WW     = $clog2(WINDOW);
  localparam int BW     = $clog2(MAX_BEATS);
  localparam int LW     = $clog2(MAX_BEATS + 1);
  localparam int WORDS  = 16 * WINDOW * MAX_BEATS / 2;
  localparam int AW     = $clog2(WORDS);
  localparam int CNW    = $clog2(LOCAL_CREDITS + 1);

  // Reorder state, slot [source][seq mod WINDOW]
  logic [15:0][WINDOW-1:0]         slot_busy, slot_done;
  logic [15:0][WINDOW-1:0][LW-1:0] slot_beats;
  logic [15:0][SEQW-1:0]           expected, recover_end;
  logic [15:0]                     synced, recover;

  logic [VCS-1:0][3:0]    vc_src;
  logic [VCS-1:0][WW-1:0] vc_index;
  logic [VCS-1:0][LW-1:0] vc_beat;
  logic [VCS-1:0]         vc_drop;

  // Flit at the front, taken from the FIFO into a register so that its
  // window check starts from flops
  logic            front_valid, front_wait;
  logic [FW-1:0]   front_flit;

  logic [VCW-1:0]  flit_vc;
  logic [3:0]      flit_src;
  logic [WW-1:0]   flit_index;
  logic [SEQW-1:0] flit_seq;
  logic            is_head, is_tail, behind, ahead, stall, take, take_head, take_body;
  logic            write_en;
  logic [3:0]      write_src;
  logic [WW-1:0]   write_index;
  logic [LW-1:0]   write_beat;

  assign is_head    = front_flit[FW-1];
  assign is_tail    = front_flit[FW-2];
  assign flit_vc    = front_flit[DW +: VCW];
  assign flit_src   = front_flit[7:4];
  assign flit_seq   = front_flit[8 +: SEQW];
  assign flit_index = flit_seq[WW-1:0];

  // Window check of the front flit and of the FIFO's next one
  // Older than the expected number is stale, beyond the window must wait.
  // The expected number outlives a reset of one domain, so a message skipped
  // before the reset stays stale and cannot resynchronize its source.
  logic [1:0][FW-1:0] check_flit;
  logic [1:0]         check_behind, check_ahead, check_wait;

  assign check_flit = {link_flit, front_flit};

  for (genvar i = 0; i < 2; i++) begin : g_check
    logic [3:0]      src;
    logic [SEQW-1:0] seq, offset;

    assign src             = check_flit[i][7:4];
    assign seq             = check_flit[i][8 +: SEQW];
    assign offset          = seq - expected[src];
    assign check_behind[i] = offset[SEQW-1];
    assign check_ahead[i]  = synced[src] && !offset[SEQW-1] && (offset >= SEQW'(WINDOW));
    assign check_wait[i]   = check_flit[i][FW-1]
                          && (check_ahead[i] || (!check_behind[i] && slot_busy[src][seq[WW-1:0]]));
  end

  // The check is kept for the next cycle in front_wait. A head is taken only
  // when that check agrees, because the window can move while a head waits,
  // so front_wait alone tells the source selection which head may be stored.
  assign behind    = check_behind[0];
  assign ahead     = check_ahead[0];
  assign stall     = check_wait[0] || front_wait;
  assign take_head = front_valid && is_head && !stall;
  assign take_body = front_valid && !is_head;
  assign take      = take_head || take_body;
  assign link_pop  = !link_empty && (!front_valid || take);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_wait  <= 1'b0;
    end else begin
      if (link_pop)  front_valid <= 1'b1;
      else if (take) front_valid <= 1'b0;
      front_wait <= link_pop ? check_wait[1] : check_wait[0];
    end

  always_ff @(posedge clk)
    if (link_pop) front_flit <= link_flit;

  assign write_src   = vc_src[flit_vc];
  assign write_index = vc_index[flit_vc];
  assign write_beat  = vc_beat[flit_vc];
  assign write_en    = take_body && !vc_drop[flit_vc] && (write_beat < LW'(MAX_BEATS));

  // Source selection, after a reset a source may skip slots that hold nothing
  logic [15:0]              source_ready, source_grant, source_blocked, source_room, source_ends;
  logic [15:0][WW-1:0]      source_skip;
  logic [15:0][SEQW-1:0]    source_seq, source_next;
  logic [15:0][LW-1:0]      source_beats;
  logic [15:0][WINDOW-1:0]  done_ahead, busy_ahead, past_end;
  logic [LW:0]              queue_free;

  for (genvar s = 0; s < 16; s++) begin : g_source
    logic [WINDOW-1:0] done_row, busy_row;

    assign done_row = slot_done[s];
    assign busy_row = slot_busy[s];

    for (genvar j = 0; j < WINDOW; j++) begin : g_ahead
      logic [WW-1:0] index;
      assign index            = expected[s][WW-1:0] + WW'(j);
      assign done_ahead[s][j] = done_row[index];
      assign busy_ahead[s][j] = busy_row[index];

      // Only numbers below the recovery end may be skipped
      logic [SEQW-1:0] to_end;
      assign to_end         = expected[s] + SEQW'(j) - recover_end[s];
      assign past_end[s][j] = !to_end[SEQW-1];
    end
  end

  always_comb
    for (int s = 0; s < 16; s++) begin
      source_ready[s]   = 1'b0;
      source_skip[s]    = '0;
      // A head that may be stored this cycle must not be skipped
      source_blocked[s] = !synced[s] || (front_valid && is_head && !front_wait && flit_src == s);
      for (int j = 0; j < WINDOW; j++)
        if (!source_ready[s] && !source_blocked[s]) begin
          if (done_ahead[s][j]) begin
            source_ready[s] = 1'b1;
            source_skip[s]  = WW'(j);
          end else if (busy_ahead[s][j] || !recover[s] || past_end[s][j]) begin
            source_blocked[s] = 1'b1;
          end
        end
    end

  // Each source's delivery worked out ahead of the arbiter
  for (genvar s = 0; s < 16; s++) begin : g_offer
    logic [SEQW-1:0] left;

    assign source_seq[s]   = expected[s] + SEQW'(source_skip[s]);
    assign source_next[s]  = expected[s] + SEQW'(source_skip[s]) + 1'b1;
    assign source_beats[s] = slot_beats[s][source_seq[s][WW-1:0]];
    assign source_room[s]  = (queue_free >= (LW+1)'(source_beats[s]));
    assign left            = recover_end[s] - source_next[s];
    assign source_ends[s]  = (left == 0) || left[SEQW-1];
  end

  logic            deliver, finish, start, queue_room;
  logic [3:0]      grant_src, deliver_src;
  logic [SEQW-1:0] grant_seq;
  logic [WW-1:0]   grant_index, deliver_index;
  logic [LW-1:0]   grant_beats, deliver_beats, read_beat;

  rr_arbiter #(.N(16)) u_source_arb (
    .clk (clk), .rst_n (rst_n), .req (source_ready), .advance (start), .grant (source_grant)
  );

  always_comb begin
    grant_src   = '0;
    grant_seq   = '0;
    grant_beats = '0;
    for (int s = 0; s < 16; s++)
      if (source_grant[s]) begin
        grant_src   = grant_src   | 4'(s);
        grant_seq   = grant_seq   | source_seq[s];
        grant_beats = grant_beats | source_beats[s];
      end
  end

  assign grant_index = grant_seq[WW-1:0];
  assign queue_room  = |(source_grant & source_room);
  assign start       = !deliver && |source_ready && queue_room && live;

  // Numbers given up below a waiting head
  // A source's window no longer counts a message lost in a reset, so a head
  // can wait beyond the window for a number that never comes. While the
  // source recovers, its expected number is given up one a cycle, with any
  // part of its message stored, until the head fits.
  logic          give_up;
  logic [WW-1:0] give_up_index;

  assign give_up       = front_valid && is_head && front_wait && ahead && recover[flit_src]
                      && !past_end[flit_src][0] && !source_ready[flit_src] && !deliver;
  assign give_up_index = expected[flit_src][WW-1:0];

  // Buffer banks, bank = beat[0]
  logic            read_en, read_bank;
  logic [1:0]         bank_ce, bank_we;
  logic [1:0][AW-1:0] bank_addr;
  logic [1:0][SW-1:0] bank_rdata;

  assign read_bank = read_beat[0];
  assign read_en   = deliver && (read_beat != deliver_beats) && !(write_en && write_beat[0] == read_bank);
  assign finish    = deliver && (read_beat == deliver_beats);

  always_comb
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]   = 1'b0;
      bank_we[b]   = 1'b0;
      bank_addr[b] = '0;
      if (write_en && write_beat[0] == b) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = AW'((write_src * WINDOW + write_index) * (MAX_BEATS / 2) + (write_beat >> 1));
      end else if (read_en && read_bank == b) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = AW'((deliver_src * WINDOW + deliver_index) * (MAX_BEATS / 2) + (read_beat >> 1));
      end
    end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_1rw #(.WORDS(WORDS), .BITS(SW)) u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata ({front_flit[FW-1 -: 2], front_flit[DW-1:0]}),
      .rdata (bank_rdata[b])
    );
  end

  // Expected numbers, reset with both domains and kept through a reset of one
  always_ff @(posedge clk or negedge seq_rst_n)
    if (!seq_rst_n) expected <= '0;
    else if (!resync)
      for (int s = 0; s < 16; s++) begin
        if (take_head && !behind && flit_src == s && !synced[s]) expected[s] <= flit_seq;

        // The window moves when a delivery starts, so skipped numbers turn stale at once
        if (start && source_grant[s]) expected[s] <= source_next[s];

        if (give_up && flit_src == s) expected[s] <= expected[s] + 1'b1;
      end

  // Recovery state, cleared by either reset. Every source is in order after
  // a reset of both domains, which no head can reach before its credits.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      recover_end <= '0;
      synced      <= '0;
      recover     <= '0;
    end else if (resync) begin
      synced      <= '0;
      recover     <= '0;
    end else begin
      if (cold) synced <= '1;
      for (int s = 0; s < 16; s++) begin
        if (take_head && !behind && flit_src == s && !synced[s]) begin
          synced[s]      <= 1'b1;
          recover[s]     <= 1'b1;
          recover_end[s] <= flit_seq + SEQW'(WINDOW);
        end

        if (start && source_grant[s] && source_ends[s]) recover[s] <= 1'b0;

        if (give_up && flit_src == s)
          if (recover_end[s] - expected[s] == SEQW'(1)) recover[s] <= 1'b0;
      end
    end

  // Slots, written through decoded enables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_busy   <= '0;
      slot_done   <= '0;
      slot_beats  <= '0;
    end else
      for (int s = 0; s < 16; s++)
        for (int w = 0; w < WINDOW; w++) begin
          if (take_head && !behind && flit_src == s && flit_index == w) begin
            slot_busy[s][w]  <= 1'b1;
            slot_done[s][w]  <= is_tail;
            slot_beats[s][w] <= '0;
          end else if (take_body && is_tail && !vc_drop[flit_vc] && write_src == s && write_index == w) begin
            slot_done[s][w]  <= 1'b1;
            slot_beats[s][w] <= write_en ? write_beat + 1'b1 : write_beat;
          end
          if ((finish && deliver_src == s && deliver_index == w) || (give_up && flit_src == s && give_up_index == w)) begin
            slot_busy[s][w] <= 1'b0;
            slot_done[s][w] <= 1'b0;
          end
        end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vc_src   <= '0;
      vc_index <= '0;
      vc_beat  <= '0;
      vc_drop  <= '0;
    end else
      for (int v = 0; v < VCS; v++)
        if (take_head && flit_vc == v) begin
          vc_drop[v]  <= behind && !is_tail;
          vc_src[v]   <= flit_src;
          vc_index[v] <= flit_index;
          vc_beat[v]  <= '0;
        end else if (take_body && flit_vc == v) begin
          if (vc_drop[v]) begin
            if (is_tail) vc_drop[v] <= 1'b0;
          end else if (write_en) begin
            vc_beat[v] <= write_beat + 1'b1;
          end
        end else if (give_up && vc_src[v] == flit_src && vc_index[v] == give_up_index) begin
          // Only the VC of a message given up can be open on its slot, and
          // a VC between packets clears the flag with its next head
          vc_drop[v] <= 1'b1;
        end

  // Delivery sequencer
  logic       fetch_valid, fetch_last, fetch_bank;
  logic [3:0] fetch_src;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      deliver       <= 1'b0;
      deliver_src   <= '0;
      deliver_index <= '0;
      deliver_beats <= '0;
      read_beat     <= '0;
      fetch_valid   <= 1'b0;
    end else begin
      if (start) begin
        deliver       <= 1'b1;
        deliver_src   <= grant_src;
        deliver_index <= grant_index;
        deliver_beats <= grant_beats;
        read_beat     <= '0;
      end else if (finish) begin
        deliver <= 1'b0;
      end else if (read_en) begin
        read_beat <= read_beat + 1'b1;
      end
      fetch_valid <= read_en;
    end

  // The rest of a fetched beat has no reset, so it holds still when a reset
  // of the router side clears fetch_valid
  always_ff @(posedge clk) begin
    fetch_last <= (read_beat + 1'b1 == deliver_beats);
    fetch_src  <= deliver_src;
    fetch_bank <= read_bank;
  end

  // Host queue, a message is shown only once all its beats are in. It is
  // kept through a reset of the router side, so each beat taken in or shown
  // is first recorded in one flop (store, shown), and the pointers move on
  // the cycle after. The fetched beat is written every cycle into the entry
  // that follows, which is free.
  localparam int QW = BW + 1;

  logic [MAX_BEATS-1:0][DW+4:0] queue;
  logic [QW-1:0]                queue_wr, queue_commit, queue_rd, queue_next, queue_head;
  logic                         store, shown;

  assign queue_next = queue_wr + store;
  assign queue_head = queue_rd + shown;

  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) begin
      queue_wr     <= '0;
      queue_commit <= '0;
      queue_rd     <= '0;
      store        <= 1'b0;
      shown        <= 1'b0;
    end else begin
      if (!live) begin
        queue_wr <= queue_commit;
        store    <= 1'b0;
      end else begin
        queue_wr <= queue_next;
        store    <= fetch_valid;
        if (store && queue[queue_wr[BW-1:0]][DW]) queue_commit <= queue_next;
      end
      queue_rd <= queue_head;
      shown    <= host_rx_valid && host_rx_ready;
    end

  always_ff @(posedge clk)
    if (queue_next - queue_head != QW'(MAX_BEATS))
      queue[queue_next[BW-1:0]] <= {fetch_src, fetch_last, bank_rdata[fetch_bank][DW-1:0]};

  logic [QW-1:0] queue_used;

  assign queue_used    = queue_next - queue_head;
  assign queue_free    = (LW+1)'(MAX_BEATS) - (LW+1)'(queue_used);
  assign host_rx_valid = live_now && (queue_head != queue_commit);
  assign {host_rx_src, host_rx_last, host_rx_data} = queue[queue_head[BW-1:0]];

  // Credit return for the router's local output
  logic [VCS-1:0][CNW-1:0] pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending       <= {VCS{CNW'(LOCAL_CREDITS)}};
      credit_return <= '0;
    end else
      for (int v = 0; v < VCS; v++) begin
        pending[v]       <= pending[v] + (link_pop && link_flit[DW +: VCW] == v) - (pending[v] != 0);
        credit_return[v] <= (pending[v] != 0);
      end
endmodule
