//==============================================================================
// noc_input_unit.sv  Input port with VC state and XY route
//==============================================================================
module noc_input_unit #(
  parameter int VCS           = 4,
  parameter int DW            = 62,
  parameter int DEPTH         = 64,
  parameter bit USE_SRAM      = 1'b1,
  parameter bit STORE_FORWARD = 1'b0,
  localparam int VCW          = $clog2(VCS),
  localparam int FW           = DW + VCW + 2,
  localparam int SW           = DW + 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           node_x,
  input  logic [1:0]           node_y,

  // Link side
  input  logic                 in_valid,
  input  logic [FW-1:0]        in_flit,
  output logic [VCS-1:0]       credit_out,
  input  logic                 purge,
  output logic                 occupied,

  // VC allocation
  output logic [VCS-1:0]       va_req,
  output logic [VCS*3-1:0]     va_port,
  input  logic [VCS-1:0]       va_grant,
  input  logic [VCS*VCW-1:0]   va_vc,

  // Switch allocation
  output logic [VCS-1:0]       sa_req,
  output logic [VCS*3-1:0]     sa_port,
  output logic [VCS*VCW-1:0]   sa_vc,
  input  logic [VCS-1:0]       sa_pop,
  output logic [FW-1:0]        out_flit
);
  localparam int CNW = $clog2(DEPTH + 1);

  logic [VCS-1:0]      head_valid;
  logic [VCS*SW-1:0]   head_word;
  logic [VCS-1:0]      pop, drop;

  // Flit storage
  if (USE_SRAM) begin : g_sram
    vc_buffer_sram #(.VCS(VCS), .DEPTH(DEPTH), .SW(SW)) u_buffer (
      .clk (clk), .rst_n (rst_n),
      .wr_valid (in_valid), .wr_vc (in_flit[DW +: VCW]), .wr_word ({in_flit[FW-1 -: 2], in_flit[DW-1:0]}),
      .pop_request (sa_req), .pop (pop), .head_valid (head_valid), .head_word (head_word)
    );
  end else begin : g_flop
    vc_buffer_flop #(.VCS(VCS), .DEPTH(DEPTH), .SW(SW)) u_buffer (
      .clk (clk), .rst_n (rst_n),
      .wr_valid (in_valid), .wr_vc (in_flit[DW +: VCW]), .wr_word ({in_flit[FW-1 -: 2], in_flit[DW-1:0]}),
      .pop (pop), .head_valid (head_valid), .head_word (head_word)
    );
  end

  // VC state
  logic [VCS-1:0]          active;
  logic [VCS-1:0][2:0]     out_port;
  logic [VCS-1:0][VCW-1:0] out_vc;
  logic [VCS-1:0][2:0]     route;
  logic [VCS-1:0]          is_head, is_tail, complete;
  logic [VCS-1:0][1:0]     dest_x, dest_y;

  // XY route, x first, north is the lower row
  always_comb
    for (int v = 0; v < VCS; v++) begin
      is_head[v] = head_word[v*SW + SW-1];
      is_tail[v] = head_word[v*SW + SW-2];
      dest_x[v]  = head_word[v*SW +: 2];
      dest_y[v]  = head_word[v*SW + 2 +: 2];
      if      (dest_x[v] > node_x) route[v] = 3'd1;
      else if (dest_x[v] < node_x) route[v] = 3'd3;
      else if (dest_y[v] < node_y) route[v] = 3'd0;
      else if (dest_y[v] > node_y) route[v] = 3'd2;
      else                         route[v] = 3'd4;
    end

  // Packets leave the local port only once their tail is stored
  logic [VCS-1:0][CNW-1:0] tails;

  if (STORE_FORWARD) begin : g_store_forward
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) tails <= '0;
      else
        for (int v = 0; v < VCS; v++)
          tails[v] <= tails[v] + (in_valid && in_flit[FW-2] && in_flit[DW +: VCW] == v)
                    - (pop[v] && is_tail[v]);

    for (genvar v = 0; v < VCS; v++) begin : g_complete
      assign complete[v] = (tails[v] != 0);
    end
  end else begin : g_cut_through
    assign tails    = '0;
    assign complete = '1;
  end

  always_comb
    for (int v = 0; v < VCS; v++) begin
      va_req[v]            = head_valid[v] && is_head[v] && !active[v] && complete[v] && !purge;
      va_port[v*3 +: 3]    = route[v];
      sa_req[v]            = head_valid[v] && active[v];
      sa_port[v*3 +: 3]    = out_port[v];
      sa_vc[v*VCW +: VCW]  = out_vc[v];
      drop[v]              = purge && head_valid[v] && !active[v];
    end

  assign pop        = sa_pop | drop;
  assign occupied   = |head_valid || |active;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active   <= '0;
      out_port <= '0;
      out_vc   <= '0;
    end else
      for (int v = 0; v < VCS; v++) begin
        if (va_grant[v]) begin
          active[v]   <= 1'b1;
          out_port[v] <= route[v];
          out_vc[v]   <= va_vc[v*VCW +: VCW];
        end else if (sa_pop[v] && is_tail[v]) begin
          active[v]   <= 1'b0;
        end
      end

  // Departing flit with its output VC
  always_comb begin
    out_flit = '0;
    for (int v = 0; v < VCS; v++)
      if (sa_pop[v])
        out_flit = {head_word[v*SW + SW-1 -: 2], out_vc[v], head_word[v*SW +: DW]};
  end

  // Credit return, the buffer size is granted once after reset or purge
  logic [VCS-1:0][CNW-1:0] pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending    <= {VCS{CNW'(DEPTH)}};
      credit_out <= '0;
    end else
      for (int v = 0; v < VCS; v++) begin
        if (purge) begin
          pending[v]    <= CNW'(DEPTH);
          credit_out[v] <= 1'b0;
        end else begin
          pending[v]    <= pending[v] + sa_pop[v] - (pending[v] != 0);
          credit_out[v] <= (pending[v] != 0);
        end
      end
endmodule
