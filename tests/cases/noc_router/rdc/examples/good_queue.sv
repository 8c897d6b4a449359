//==============================================================================
// good_queue.sv  Kept queue that sees the other reset through its clock
//==============================================================================
module good_queue (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       rst_ni_n,
  input  logic       valid_in,
  input  logic       last_in,
  output logic [2:0] commit,
  output logic [3:0] total
);
  logic       either_n, fetch_rst_n, host_rst_n, core_live, hold_q, drain_rst_n;
  logic [1:0] fetch_stage, host_stage, live_sync;
  logic       fetch_valid, fetch_last, drain;
  logic [2:0] queue_wr;

  // Reset synchronizers
  assign either_n = rst_core_n & rst_ni_n;

  always_ff @(posedge clk or negedge either_n)
    if (!either_n) fetch_stage <= '0;
    else           fetch_stage <= {fetch_stage[0], 1'b1};

  always_ff @(posedge clk or negedge rst_ni_n)
    if (!rst_ni_n) host_stage <= '0;
    else           host_stage <= {host_stage[0], 1'b1};

  assign fetch_rst_n = fetch_stage[1];
  assign host_rst_n  = host_stage[1];

  // Level of the other reset, seen through two flops of this clock
  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) live_sync <= '0;
    else             live_sync <= {live_sync[0], fetch_rst_n};

  assign core_live = live_sync[1];

  // Fetch stage, cleared in step with the clock when the core reset is seen
  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      fetch_valid <= valid_in && core_live;
      fetch_last  <= last_in && core_live;
    end

  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) begin
      queue_wr <= '0;
      commit   <= '0;
    end else if (fetch_valid) begin
      queue_wr <= queue_wr + 1'b1;
      if (fetch_last) commit <= queue_wr + 1'b1;
    end

  // The drain register may be reset by rst_core_n only while hold_q, which
  // stops the sum, is already set
  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) hold_q <= 1'b0;
    else             hold_q <= !core_live;

  assign drain_rst_n = rst_core_n | !hold_q;

  always_ff @(posedge clk or negedge drain_rst_n)
    if (!drain_rst_n) drain <= 1'b0;
    else              drain <= valid_in;

  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n)  total <= '0;
    else if (!hold_q) total <= total + drain;
endmodule
