#==============================================================================
# func.sdc  Router block constraints, mission and slow modes
#==============================================================================

#------------------------------------------------------------------------------
# Periods (ps)
#------------------------------------------------------------------------------
# Synthesis takes the first clk_period in this file as its target, so the
# router clock's period must stay on the first such line.
set clk_period      1600
set ni_period       2600
set slow_period     3200

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# slow.sdc sets noc_router_mode and reads this file. The flag is cleared at
# once, because a later read of this file in the same session must give the
# mission mode.
set router_mode func
if {[info exists ::noc_router_mode]} {
    set router_mode $::noc_router_mode
    unset ::noc_router_mode
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
if {$router_mode eq "func"} {
    set router_clock  clk_core
    set router_period $clk_period
} else {
    set router_clock  clk_slow
    set router_period $slow_period
}
create_clock -name $router_clock -period $router_period [get_ports $router_clock]
create_clock -name clk_ni        -period $ni_period     [get_ports clk_ni]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# slow_mode is strapped while the block runs, so each mode holds it and
# exactly one of clk_core and clk_slow passes the mux. The mux output
# therefore carries its master unchanged and gets no generated clock, which
# would also stop the tree builder (CTS-0114) if both were created.
set_case_analysis [expr {$router_mode eq "slow" ? 1 : 0}] [get_ports slow_mode]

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

# Every SRAM view of the three sets (fakeram7_* and the drop's
# fakeram_256x64) is typical only, so the SRAMs get a 10% derate.
# The SRAMs would otherwise be timed with 5% unnoticed, so no match is an error.
set typical_only_srams [get_lib_cells -quiet {*/fakeram7_* */fakeram_*}]
if {[llength $typical_only_srams] == 0} {
    error "func.sdc: no SRAM view loaded for the typical-only derate"
}
set_timing_derate -early -cell_delay 0.90 $typical_only_srams
set_timing_derate -late  -cell_delay 1.10 $typical_only_srams

#------------------------------------------------------------------------------
# Drive and load
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

#------------------------------------------------------------------------------
# Router and interface crossing
#------------------------------------------------------------------------------
# FIFO words are read only once the synchronized write pointer shows them,
# two destination cycles or more after they were written, so each way is
# bounded by the destination clock's period instead of being timed to
# either clock.
set crossing_bound [expr {min($router_period, $ni_period)}]
set_max_delay $ni_period -ignore_clock_latency \
    -from [get_clocks $router_clock] -to [get_clocks clk_ni]
set_max_delay $router_period -ignore_clock_latency \
    -from [get_clocks clk_ni] -to [get_clocks $router_clock]

# Gray pointers and credit counts step once per source cycle, so all their
# bits must arrive within the faster period.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_fifo_to_ni.wr_gray* u_fifo_to_router.rd_gray* u_credit_to_ni.src_gray*}] \
    -to [get_clocks clk_ni]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_fifo_to_router.wr_gray* u_fifo_to_ni.rd_gray* u_credit_to_router.src_gray*}] \
    -to [get_clocks $router_clock]
# No hold check across the FIFO, for the same reason.
set_false_path -hold -from [get_clocks $router_clock] -to [get_clocks clk_ni]
set_false_path -hold -from [get_clocks clk_ni] -to [get_clocks $router_clock]

#------------------------------------------------------------------------------
# Resets and strapped inputs
#------------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through synchronizers
# in both domains, so it is bounded by the faster period instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ni_n}]
# The synchronizers take care of release, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_ni_n}]

# The mesh coordinates are strapped and never change while either clock
# runs. Both domains read them, so they are bounded like the resets.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {node_x[*] node_y[*]}]
# Strapped inputs have no hold check.
set_false_path -hold -from [get_ports {node_x[*] node_y[*]}]

#------------------------------------------------------------------------------
# Link ports
#------------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

set link_inputs  [get_ports {link_in_valid[*] link_in_flit[*] link_out_credit[*]}]
set link_outputs [get_ports {link_out_valid[*] link_out_flit[*] link_in_credit[*]}]

set outside [at_mean_arrival $router_clock]
set_input_delay  {*}$outside -max [expr {0.40 * $router_period}] $link_inputs
set_input_delay  {*}$outside -min 0                              $link_inputs
set_output_delay {*}$outside -max [expr {0.40 * $router_period}] $link_outputs
set_output_delay {*}$outside -min 0                              $link_outputs

#------------------------------------------------------------------------------
# Host ports
#------------------------------------------------------------------------------
set host_inputs  [get_ports {host_tx_valid host_tx_dest[*] host_tx_data[*] host_tx_last host_rx_ready}]
set host_outputs [get_ports {host_tx_ready host_rx_valid host_rx_src[*] host_rx_data[*] host_rx_last}]

set outside [at_mean_arrival clk_ni]
set_input_delay  {*}$outside -max [expr {0.40 * $ni_period}] $host_inputs
set_input_delay  {*}$outside -min 0                          $host_inputs
set_output_delay {*}$outside -max [expr {0.40 * $ni_period}] $host_outputs
set_output_delay {*}$outside -min 0                          $host_outputs
