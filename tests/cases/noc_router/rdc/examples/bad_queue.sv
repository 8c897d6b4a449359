//==============================================================================
// bad_queue.sv  Kept queue loaded from a stage that another reset clears
//==============================================================================
module bad_queue (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       rst_ni_n,
  input  logic       valid_in,
  input  logic       last_in,
  output logic [2:0] commit,
  output logic [3:0] total
);
  logic       either_n, fetch_rst_n, host_rst_n;
  logic [1:0] fetch_stage, host_stage;
  logic       fetch_valid, fetch_last, gate_q;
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

  // Fetch stage, cleared by either reset
  always_ff @(posedge clk or negedge fetch_rst_n)
    if (!fetch_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
      gate_q      <= 1'b0;
    end else begin
      fetch_valid <= valid_in;
      fetch_last  <= last_in;
      gate_q      <= !last_in;
    end

  // Queue pointers, kept through rst_core_n
  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) begin
      queue_wr <= '0;
      commit   <= '0;
    end else if (fetch_valid) begin
      queue_wr <= queue_wr + 1'b1;
      if (fetch_last) commit <= queue_wr + 1'b1;
    end

  // The gate is cleared by the same reset as the data, so it cannot isolate it
  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n)  total <= '0;
    else if (gate_q) total <= total + fetch_valid;
endmodule
