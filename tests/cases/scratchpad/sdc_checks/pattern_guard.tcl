#==============================================================================
# pattern_guard.tcl  Scratchpad SDC stops without FIFO pointer registers
#==============================================================================
# Run by run.sh in sta. The SDC is read on a top with the scratchpad's
# ports and no logic, where no pointer pattern can match.

#------------------------------------------------------------------------------
# Port shell
#------------------------------------------------------------------------------
set shell [file join $::env(SPM_BUILD) port_shell.v]
set out [open $shell w]
puts $out {module spm_top (
  input          clk_port, clk_slow, clk_bank, slow_mode, rst_port_n, rst_bank_n,
  output         bank_ready,
  input  [3:0]   req_valid, req_write,
  input  [47:0]  req_addr,
  input  [127:0] req_wdata,
  output [3:0]   req_ready, rsp_valid, rsp_corrected, rsp_uncorrectable,
  output [127:0] rsp_rdata
);
endmodule}
close $out

foreach lib $::env(SPM_LIBS) { read_liberty $lib }
read_verilog $shell
link_design spm_top

#------------------------------------------------------------------------------
# Guard
#------------------------------------------------------------------------------
if {[catch {read_sdc $::env(SPM_SDC)} message]} {
    if {[string match "*pointer*" $message]} {
        puts "guard: pass, [file tail $::env(SPM_SDC)] stops: $message"
        exit 0
    }
    puts "guard: FAIL, [file tail $::env(SPM_SDC)] stops for another reason: $message"
    exit 1
}
puts "guard: FAIL, [file tail $::env(SPM_SDC)] reads without error on a top with no pointer register"
exit 1
