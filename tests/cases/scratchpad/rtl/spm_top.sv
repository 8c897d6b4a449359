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
  localparam int QW = 1 + AW + DW;  // request FIFO entry {write, addr, data}
  localparam int XW = 1 + RW + CW;  // bank request {write, row, code}
  localparam int SW = DW + 2;       // response FIFO entry {uncorrectable, corrected, data}

  // Head queue entries, one for each bank cycle of the credit loop: queue,
  // returned credit and counted credit
  localparam int HEAD_DEPTH = 3;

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
  logic [PORTS-1:0]       head_pop;
  logic [PORTS*BANKS-1:0] head_request;
  logic [PORTS*XW-1:0]    issued;
  logic [BANKS*PORTS-1:0] grant, granted;
  logic [BANKS*CW-1:0]    bank_rdata;
  logic [BANKS-1:0]       bank_read_valid;
  logic [BANKS*PW-1:0]    bank_read_port;

  //----------------------------------------------------------------------------
  // Ports
  //----------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic          push, full, empty, take, returned, pop, response_empty, response_valid;
    logic [QW-1:0] head;
    logic [BW-1:0] fetched;
    logic [CW-1:0] response_code;
    logic [SW-1:0] response, response_head, rsp_entry;

    // Request path
    // The FIFO keeps each word until its grant. Its fetch pointer hands the
    // word's bank to the head queue beside the arbiters, and its read
    // pointer frees the word the cycle after the grant.
    spm_async_fifo #(
      .W (QW), .DEPTH (REQ_DEPTH), .WR_SYNC_RESET (1'b0), .RD_SYNC_RESET (1'b1),
      .FETCH (1'b1), .FETCH_LSB (DW), .FETCH_W (BW)
    ) u_req_fifo (
      .wr_clk   (port_clock), .wr_rst_n (port_rst_n), .wr_en (push), .wr_data ({req_write[p], req_addr[p*AW +: AW], req_wdata[p*DW +: DW]}), .wr_full  (full),
      .rd_clk   (clk_bank),   .rd_rst_n (link_rst_n), .rd_en (returned), .rd_data (head), .rd_empty (),
      .fetch_en (take),       .fetch_data (fetched),  .fetch_empty (empty)
    );

    spm_fetch #(.CREDITS (HEAD_DEPTH)) u_fetch (
      .clk      (clk_bank),
      .rst_n    (link_rst_n),
      .empty    (empty),
      .returned (returned),
      .take     (take)
    );

    spm_head_tag #(.DEPTH (HEAD_DEPTH), .BANKS (BANKS)) u_head_tag (
      .clk      (clk_bank),
      .rst_n    (link_rst_n),
      .push     (take),
      .bank     (fetched),
      .pop      (head_pop[p]),
      .returned (returned),
      .request  (head_request[p*BANKS +: BANKS])
    );

    spm_issue #(.AW (AW), .BW (BW), .DW (DW), .CW (CW)) u_issue (
      .clk    (clk_bank),
      .head   (head),
      .issued (issued[p*XW +: XW])
    );

    // Response path
    spm_rsp_xbar #(.BANKS (BANKS), .PW (PW), .PORT (p), .W (CW)) u_rsp_xbar (
      .clk        (clk_bank),
      .rst_n      (link_rst_n),
      .bank_data  (bank_rdata),
      .bank_valid (bank_read_valid),
      .bank_port  (bank_read_port),
      .port_valid (response_valid),
      .port_data  (response_code)
    );

    spm_secded_dec #(.DW (DW), .CW (CW)) u_decoder (
      .code          (response_code),
      .data          (response[DW-1:0]),
      .corrected     (response[DW]),
      .uncorrectable (response[DW+1])
    );

    // The port's read credits keep a slot free for every read in flight
    spm_async_fifo #(
      .W (SW), .DEPTH (RSP_DEPTH), .WR_SYNC_RESET (1'b1), .RD_SYNC_RESET (1'b0)
    ) u_rsp_fifo (
      .wr_clk   (clk_bank),   .wr_rst_n (link_rst_n), .wr_en (response_valid), .wr_data (response),      .wr_full  (),
      .rd_clk   (port_clock), .rd_rst_n (port_rst_n), .rd_en (pop),            .rd_data (response_head), .rd_empty (response_empty),
      .fetch_en (1'b0),       .fetch_data (),         .fetch_empty ()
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
    logic [PW-1:0]    granted_index;
    logic [XW-1:0]    bank_request;

    // A grant at the edge on which a port reset clears the head queues is
    // carried out, and the bank drops its read data
    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign request[p] = head_request[p*BANKS + b];
    end

    spm_rr_arbiter #(.N (PORTS)) u_arbiter (
      .clk           (clk_bank),
      .rst_n         (bank_rst_n),
      .request       (request),
      .grant         (grant[b*PORTS +: PORTS]),
      .granted       (granted[b*PORTS +: PORTS]),
      .granted_index (granted_index)
    );

    spm_req_xbar #(.PORTS (PORTS), .W (XW)) u_req_xbar (
      .port_request (issued),
      .grant        (granted[b*PORTS +: PORTS]),
      .bank_request (bank_request)
    );

    spm_bank #(.RW (RW), .CW (CW), .PW (PW)) u_bank (
      .clk        (clk_bank),
      .rst_n      (bank_rst_n),
      .read_rst_n (link_rst_n),
      .enable     (|granted[b*PORTS +: PORTS]),
      .port       (granted_index),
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
