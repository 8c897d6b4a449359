//==============================================================================
// spm_top.sv  Four-port scratchpad of sixteen ECC-protected banks
//==============================================================================
module spm_top #(
  parameter int PORTS     = 4,
  parameter int BANKS     = 16,
  parameter int DW        = 32,
  parameter int CW        = 39,
  parameter int AW        = 12,
  parameter int REQ_DEPTH = 16,
  parameter int RSP_DEPTH = 8
) (
  input  logic               clk_port,
  input  logic               clk_slow,
  input  logic               clk_bank,
  input  logic               slow_mode,
  input  logic               rst_port_n,
  input  logic               rst_bank_n,
  output logic               bank_ready,

  input  logic [PORTS-1:0]    req_valid,
  output logic [PORTS-1:0]    req_ready,
  input  logic [PORTS-1:0]    req_write,
  input  logic [PORTS*AW-1:0] req_addr,
  input  logic [PORTS*DW-1:0] req_wdata,
  output logic [PORTS-1:0]    rsp_valid,
  output logic [PORTS*DW-1:0] rsp_rdata,
  output logic [PORTS-1:0]    rsp_corrected,
  output logic [PORTS-1:0]    rsp_uncorrectable
);
  localparam int PW = $clog2(PORTS);
  localparam int BW = $clog2(BANKS);
  localparam int RW = AW - BW;
  localparam int QW = 1 + AW + CW;  // request FIFO entry {write, addr, code}
  localparam int XW = 1 + RW + CW;  // bank request {write, row, code}
  localparam int SW = DW + 2;       // response FIFO entry {uncorrectable, corrected, data}

  // Parameter checks, elaboration stops on an unknown module
  if (PORTS != 4 || BANKS < 2 || (BANKS & (BANKS - 1)) != 0 || AW <= BW ||
      CW != DW + 7 || DW < 27 || DW > 57 ||
      REQ_DEPTH < 4 || (REQ_DEPTH & (REQ_DEPTH - 1)) != 0 ||
      RSP_DEPTH < 4 || (RSP_DEPTH & (RSP_DEPTH - 1)) != 0)
  begin : g_bad_parameters
    spm_top_parameter_error u_error ();
  end

  logic port_clock;
  logic port_rst_n, bank_rst_n, link_rst_n, bank_up;

  // Clocks and resets
  clock_mux u_clock_mux (
    .clk_func    (clk_port),
    .clk_slow    (clk_slow),
    .select_slow (slow_mode),
    .clk_out     (port_clock)
  );

  spm_reset_ctrl u_reset (
    .port_clock (port_clock),
    .bank_clock (clk_bank),
    .rst_port_n (rst_port_n),
    .rst_bank_n (rst_bank_n),
    .port_rst_n (port_rst_n),
    .bank_rst_n (bank_rst_n),
    .link_rst_n (link_rst_n),
    .bank_up    (bank_up)
  );

  assign bank_ready = bank_up;

  // Bank-side view of the ports
  logic [PORTS-1:0]    head_valid, head_pop;
  logic [PORTS*XW-1:0] head_request;
  logic [PORTS*BW-1:0] head_bank;
  logic [BANKS*PORTS-1:0] grant;
  logic [BANKS*CW-1:0] bank_rdata;
  logic [BANKS-1:0]    bank_read_valid;
  logic [BANKS*PW-1:0] bank_read_port;

  //----------------------------------------------------------------------------
  // Ports
  //----------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic          push, full, empty, pop, response_empty, response_push;
    logic [CW-1:0] code, response_code;
    logic [QW-1:0] head;
    logic [SW-1:0] response, response_head, rsp_entry;

    // Request path
    spm_secded_enc #(.DW (DW), .CW (CW)) u_encoder (
      .data (req_wdata[p*DW +: DW]),
      .code (code)
    );

    spm_async_fifo #(
      .W (QW), .DEPTH (REQ_DEPTH), .WR_SYNC_RESET (1'b0), .RD_SYNC_RESET (1'b1)
    ) u_req_fifo (
      .wr_clk   (port_clock), .wr_rst_n (port_rst_n), .wr_en (push),        .wr_data ({req_write[p], req_addr[p*AW +: AW], code}), .wr_full  (full),
      .rd_clk   (clk_bank),   .rd_rst_n (link_rst_n), .rd_en (head_pop[p]), .rd_data (head),                                      .rd_empty (empty)
    );

    assign head_valid[p]             = !empty;
    assign head_bank[p*BW +: BW]     = head[CW +: BW];
    assign head_request[p*XW +: XW]  = {head[QW-1], head[CW+BW +: RW], head[CW-1:0]};

    // Response path
    spm_rsp_xbar #(.BANKS (BANKS), .PW (PW), .PORT (p), .W (CW)) u_rsp_xbar (
      .bank_data  (bank_rdata),
      .bank_valid (bank_read_valid),
      .bank_port  (bank_read_port),
      .port_data  (response_code)
    );

    spm_secded_dec #(.DW (DW), .CW (CW)) u_decoder (
      .code          (response_code),
      .data          (response[DW-1:0]),
      .corrected     (response[DW]),
      .uncorrectable (response[DW+1])
    );

    always_comb begin
      response_push = 1'b0;
      for (int b = 0; b < BANKS; b++)
        response_push |= bank_read_valid[b] && bank_read_port[b*PW +: PW] == PW'(p);
    end

    // The port's read credits keep a slot free for every read in flight
    spm_async_fifo #(
      .W (SW), .DEPTH (RSP_DEPTH), .WR_SYNC_RESET (1'b1), .RD_SYNC_RESET (1'b0)
    ) u_rsp_fifo (
      .wr_clk   (clk_bank),   .wr_rst_n (link_rst_n), .wr_en (response_push), .wr_data (response),      .wr_full  (),
      .rd_clk   (port_clock), .rd_rst_n (port_rst_n), .rd_en (pop),           .rd_data (response_head), .rd_empty (response_empty)
    );

    // Handshake and response register
    spm_port #(.RSP_DEPTH (RSP_DEPTH), .SW (SW)) u_control (
      .clk            (port_clock),
      .rst_n          (port_rst_n),
      .bank_up        (bank_up),
      .req_valid      (req_valid[p]),
      .req_write      (req_write[p]),
      .req_ready      (req_ready[p]),
      .request_full   (full),
      .push           (push),
      .response_empty (response_empty),
      .response       (response_head),
      .pop            (pop),
      .rsp_valid      (rsp_valid[p]),
      .rsp_entry      (rsp_entry)
    );

    assign rsp_rdata[p*DW +: DW] = rsp_entry[DW-1:0];
    assign rsp_corrected[p]      = rsp_entry[DW];
    assign rsp_uncorrectable[p]  = rsp_entry[DW+1];
  end

  //----------------------------------------------------------------------------
  // Banks
  //----------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] request;
    logic [PW-1:0]    grant_index;
    logic [XW-1:0]    bank_request;

    for (genvar p = 0; p < PORTS; p++) begin : g_request
      // No grant while a port reset holds the bank accesses, so that the
      // arbiter never moves on past a request that the reset drops
      assign request[p] = head_valid[p] && head_bank[p*BW +: BW] == BW'(b) && link_rst_n;
    end

    spm_rr_arbiter #(.N (PORTS)) u_arbiter (
      .clk         (clk_bank),
      .rst_n       (bank_rst_n),
      .request     (request),
      .grant       (grant[b*PORTS +: PORTS]),
      .grant_index (grant_index)
    );

    spm_req_xbar #(.PORTS (PORTS), .W (XW)) u_req_xbar (
      .port_request (head_request),
      .grant        (grant[b*PORTS +: PORTS]),
      .bank_request (bank_request)
    );

    spm_bank #(.RW (RW), .CW (CW), .PW (PW)) u_bank (
      .clk        (clk_bank),
      .rst_n      (link_rst_n),
      .enable     (|grant[b*PORTS +: PORTS]),
      .port       (grant_index),
      .write      (bank_request[XW-1]),
      .row        (bank_request[CW +: RW]),
      .code       (bank_request[CW-1:0]),
      .rdata      (bank_rdata[b*CW +: CW]),
      .read_valid (bank_read_valid[b]),
      .read_port  (bank_read_port[b*PW +: PW])
    );
  end

  // Each port's head goes to one bank, so at most one grant pops it
  always_comb begin
    head_pop = '0;
    for (int b = 0; b < BANKS; b++)
      head_pop |= grant[b*PORTS +: PORTS];
  end
endmodule
