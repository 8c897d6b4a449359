#==============================================================================
# post_grt.tcl  Scratchpad repair after the route stage's last reroute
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

proc bank_pins {direction} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                     -filter "direction==$direction"] {
        if {![get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc bank_inputs_over {limit} {
    set over {}
    foreach pin [bank_pins input] {
        if {[get_property $pin slew_max] > $limit} {
            lappend over [get_full_name $pin]
        }
    }
    return $over
}

proc net_load {net} {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    regexp {Total capacitance: ([0-9.e-]+)} $text -> range
    return [tcl::mathfunc::max {*}[split [string trim $range -] -]]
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

#------------------------------------------------------------------------------
# Bank output loads
#------------------------------------------------------------------------------
# The banks' outputs take the same bundles. On r120t one read data pin
# drove 64.6 fF at sign-off against the SRAM's 64 fF limit, estimated at
# 47.0 fF, and the extracted load of the bank outputs was up to 1.48 times
# the estimate (0.96 at the median). A net whose estimated load is over
# 0.67 of that limit gets a buffer at the bank pin, which then drives only
# the buffer.
set bank_out_cap 0.0429
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set buffered 0
foreach pin [bank_pins output] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [[sta::sta_to_db_net $net] isDoNotTouch]
        || [net_load $net] <= $bank_out_cap} {
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -buffer_name bank_out_buf -net_name bank_out_net \
        -net [get_full_name $net] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
}
puts "post_grt: $buffered bank outputs buffered over [expr {$bank_out_cap * 1000}] fF"

#------------------------------------------------------------------------------
# Bank input drivers
#------------------------------------------------------------------------------
# The banks' inputs are fed by long nets in dense bundles. On the r120s
# layout the extracted slew at those pins was up to 1.34 times the global
# route's estimate (0.91 at the median), and two pins ended over the SRAM's
# 0.5952 ns limit at the slow corner, which the 20% slew margin did not
# cover. Each driver of a bank input is therefore sized up, one buffer at a
# time, until the estimate is at most 0.72 of that limit. A dont-touch
# driver, or one off the buffer ladder, is left as it is and listed. The
# sizing runs between the two repairs on the parasitics that the first one
# left, since a cell swap after a fresh estimate stops the next repair
# (EST-0104), and the timing repair then restores the hold that the faster
# drivers take.
set bank_pin_slew 0.428
set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set steps 0
set left {}
foreach pin [bank_pins input] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [get_cells -of_objects $driver]
    set fixed [[sta::sta_to_db_inst $inst] isDoNotTouch]
    while {[get_property $pin slew_max] > $bank_pin_slew} {
        set step [lsearch -exact $ladder [get_property $inst ref_name]]
        if {$fixed || $step < 0 || $step == [llength $ladder] - 1} {
            lappend left [get_full_name $pin]
            break
        }

        # replace_cell can refuse a master without an error
        set master [lindex $ladder [expr {$step + 1}]]
        replace_cell $inst $master
        if {[get_property $inst ref_name] ne $master} {
            lappend left [get_full_name $pin]
            break
        }
        incr steps
    }
}
puts "post_grt: $steps bank driver steps, [llength $left] bank inputs left over $bank_pin_slew ns $left"

post_grt_reroute
repair_timing_helper
post_grt_reroute

post_grt_count "after repair"
set over [bank_inputs_over $bank_pin_slew]
puts "post_grt: [llength $over] bank inputs over $bank_pin_slew ns after repair $over"
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
