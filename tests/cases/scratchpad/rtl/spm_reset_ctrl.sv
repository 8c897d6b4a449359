//==============================================================================
// spm_reset_ctrl.sv  Reset synchronizers of both domains
//==============================================================================
module spm_reset_ctrl (
  input  logic port_clock,
  input  logic bank_clock,
  input  logic rst_port_n,
  input  logic rst_bank_n,
  output logic port_rst_n,
  output logic bank_rst_n,
  output logic link_rst_n,
  output logic bank_up
);
  // Port domain, cleared by either reset
  spm_sync_2ff u_port_reset (
    .clk (port_clock), .rst_n (rst_port_n & rst_bank_n), .d (1'b1), .q (port_rst_n)
  );

  // Bank domain. The arbiters and the accesses they grant take the bank
  // reset alone, the bank sides of the FIFOs, the head queues and the reads
  // in flight either reset.
  spm_sync_2ff u_bank_reset (
    .clk (bank_clock), .rst_n (rst_bank_n), .d (1'b1), .q (bank_rst_n)
  );

  spm_sync_2ff u_link_reset (
    .clk (bank_clock), .rst_n (rst_bank_n & rst_port_n), .d (1'b1), .q (link_rst_n)
  );

  // Bank side released, as seen by the port domain. It is cleared by the
  // reset pins, not by port_rst_n, which a bank reset also holds and which
  // would restart the chain two port edges late.
  spm_sync_2ff u_bank_up_sync (
    .clk (port_clock), .rst_n (rst_port_n & rst_bank_n), .d (link_rst_n), .q (bank_up)
  );
endmodule
