#==============================================================================
# post_grt.tcl  Repair after the route stage's last reroute
#==============================================================================

# The stage repairs before its incremental routes and its antenna repair,
# and those reroute nets around a crowded band, some of them several times
# their length. The scratchpad's r116 ended the stage with 157 capacitance
# and 36 slew violations under the stage's own estimate, none repaired.
# Repair is therefore run once more on the final routes, and each round of
# buffers is routed before timing is read again.
proc post_grt_reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc post_grt_count {label} {
    puts [format "post_grt: %s, %d capacitance and %d slew violations" $label \
        [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
}

# Port delays count from the register nearest the mean clock arrival, so
# the constraints are read again, and that register is chosen on the
# global routes instead of on the placed tree.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -global_routing
post_grt_count "before repair"

# Hold is repaired here to a margin of its own when one is set, because
# sign-off also times modes that the flow does not.
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
repair_design_helper
post_grt_reroute
repair_timing_helper
post_grt_reroute

post_grt_count "after repair"
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
