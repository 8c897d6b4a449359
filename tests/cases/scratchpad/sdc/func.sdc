#==============================================================================
# func.sdc  Scratchpad constraints, mission and slow modes
#==============================================================================

#------------------------------------------------------------------------------
# Periods (ns)
#------------------------------------------------------------------------------
# Synthesis takes the first clk_period in this file as its target, so the
# port clock's period must stay on the first such line.
set clk_period      6.0
set bank_period     10.0
set slow_period     12.0

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# slow.sdc sets spm_mode and reads this file. The flag is cleared at once,
# because a later read of this file in the same session must give the
# mission mode.
set port_mode func
if {[info exists ::spm_mode]} {
    set port_mode $::spm_mode
    unset ::spm_mode
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
if {$port_mode eq "func"} {
    set port_clock  clk_port
    set port_period $clk_period
} else {
    set port_clock  clk_slow
    set port_period $slow_period
}
create_clock -name $port_clock -period $port_period [get_ports $port_clock]
create_clock -name clk_bank    -period $bank_period [get_ports clk_bank]

set_clock_uncertainty -setup 0.10 [all_clocks]
set_clock_uncertainty -hold  0.03 [all_clocks]

# slow_mode is strapped while the block runs, so each mode holds it and
# exactly one of clk_port and clk_slow passes the mux. The mux output
# therefore carries its master unchanged and gets no generated clock, which
# would also stop the tree builder (CTS-0114) if both were created.
set_case_analysis [expr {$port_mode eq "slow" ? 1 : 0}] [get_ports slow_mode]

# The flow sets clock_tree_built once the tree exists, and sign-off always
# reads this file with it set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Drive and load
#------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.006 [all_outputs]

#------------------------------------------------------------------------------
# Port and bank crossing
#------------------------------------------------------------------------------
# The two clocks are asynchronous. Only the FIFOs' Gray pointers and words
# and the reset and ready synchronizers cross, and each way is bounded by
# one period of the receiving clock instead of being timed to either clock,
# the pointers by the smaller period below.
set_max_delay $bank_period -ignore_clock_latency \
    -from [get_clocks $port_clock] -to [get_clocks clk_bank]
set_max_delay $port_period -ignore_clock_latency \
    -from [get_clocks clk_bank] -to [get_clocks $port_clock]
# A Gray pointer is sampled safely only while the skew between its bits
# stays under one period of the launching clock, so the pointer registers
# are bounded by the smaller period of the mode. Synthesis merges each
# pointer's binary top bit into its Gray top bit, so the binary registers
# are taken too. Those of them that do not cross have no path to the other
# clock. The patterns name the registers in a flat netlist and in one that
# keeps the modules.
set pointer_bound [expr {min($port_period, $bank_period)}]
set port_pointers [get_cells -quiet {*u_req_fifo.u_wr_ptr.* *u_rsp_fifo.u_rd_ptr.*
                                      *u_req_fifo/u_wr_ptr/* *u_rsp_fifo/u_rd_ptr/*}]
set bank_pointers [get_cells -quiet {*u_req_fifo.u_rd_ptr.* *u_rsp_fifo.u_wr_ptr.*
                                      *u_req_fifo/u_rd_ptr/* *u_rsp_fifo/u_wr_ptr/*}]
if {[llength $port_pointers] == 0 || [llength $bank_pointers] == 0} {
    error "func.sdc: no FIFO pointer register matches, so the Gray pointers would be bounded by the receiving period"
}
set_max_delay $pointer_bound -ignore_clock_latency -from $port_pointers -to [get_clocks clk_bank]
set_max_delay $pointer_bound -ignore_clock_latency -from $bank_pointers -to [get_clocks $port_clock]
# No hold check across the FIFOs, for the same reason.
set_false_path -hold -from [get_clocks $port_clock] -to [get_clocks clk_bank]
set_false_path -hold -from [get_clocks clk_bank] -to [get_clocks $port_clock]

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through synchronizers
# in both domains, so it is bounded by each domain's period instead of timed.
set resets [get_ports {rst_port_n rst_bank_n}]
set_max_delay $port_period -ignore_clock_latency -from $resets -to [get_clocks $port_clock]
set_max_delay $bank_period -ignore_clock_latency -from $resets -to [get_clocks clk_bank]
# The synchronizers take care of release, so the resets have no hold check.
set_false_path -hold -from $resets

#------------------------------------------------------------------------------
# Request and response ports
#------------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

set port_inputs  [get_ports {req_valid[*] req_write[*] req_addr[*] req_wdata[*]}]
set port_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_rdata[*] rsp_corrected[*] \
                             rsp_uncorrectable[*] bank_ready}]

set outside [at_mean_arrival $port_clock]
set_input_delay  {*}$outside -max [expr {0.40 * $port_period}] $port_inputs
set_input_delay  {*}$outside -min 0                            $port_inputs
set_output_delay {*}$outside -max [expr {0.40 * $port_period}] $port_outputs
set_output_delay {*}$outside -min 0                            $port_outputs
