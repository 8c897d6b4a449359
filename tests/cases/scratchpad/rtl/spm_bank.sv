//==============================================================================
// spm_bank.sv  One bank with its input and read data registers
//==============================================================================
module spm_bank #(
  parameter int RW = 8,
  parameter int CW = 39,
  parameter int PW = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          read_rst_n,
  input  logic          enable,
  input  logic [PW-1:0] port,
  input  logic          write,
  input  logic [RW-1:0] row,
  input  logic [CW-1:0] code,
  output logic [CW-1:0] rdata,
  output logic          read_valid,
  output logic [PW-1:0] read_port
);
  logic          men_q, wen_q, ren_q;
  logic [RW-1:0] row_q;
  logic [CW-1:0] code_q;
  logic [PW-1:0] port_q;
  logic          read_tag_q, macro_read_q, out_valid_q;
  logic [PW-1:0] macro_port_q, out_port_q;
  logic [CW-1:0] dout, rdata_q;

  // Macro inputs
  // Only the enables are reset, and synchronously, so that a reset edge can
  // cancel an access but never change or redirect one. They take the bank
  // reset alone, because an access already granted has moved its arbiter on
  // and must reach the macro through a port reset.
  always_ff @(posedge clk)
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= enable;
      wen_q <= enable && write;
      ren_q <= enable && !write;
    end

  always_ff @(posedge clk) begin
    row_q  <= row;
    code_q <= code;
    port_q <= port;
  end

  // Macro
  spm_sram #(.WORDS (1 << RW), .BITS (CW)) u_sram (
    .clk   (clk),
    .men   (men_q),
    .wen   (wen_q),
    .ren   (ren_q),
    .addr  (row_q),
    .wdata (code_q),
    .rdata (dout)
  );

  // Read data register and its tag
  // The tag takes either reset from the macro's input stage on, so a read
  // that reaches the macro through a port reset returns no data.
  always_ff @(posedge clk)
    if (!read_rst_n) begin
      read_tag_q   <= 1'b0;
      macro_read_q <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      read_tag_q   <= enable && !write;
      macro_read_q <= read_tag_q;
      out_valid_q  <= macro_read_q;
    end

  always_ff @(posedge clk) begin
    macro_port_q <= port_q;
    out_port_q   <= macro_port_q;
    rdata_q      <= dout;
  end

  assign rdata      = rdata_q;
  assign read_valid = out_valid_q;
  assign read_port  = out_port_q;
endmodule
