#==============================================================================
# post_grt.tcl  Scratchpad bank pin drivers, then the shared repair
#==============================================================================
# The shared script (flow/post_grt.tcl) holds the repair after the last
# reroute, and the scratchpad's own step stands here and runs first.

#------------------------------------------------------------------------------
# Bank input drivers
#------------------------------------------------------------------------------
# The banks' inputs are fed by long nets in dense bundles. On the r120s
# layout the extracted slew at those pins was up to 1.34 times the global
# route's estimate (0.91 at the median), and two pins ended over the SRAM's
# 0.5952 ns limit at the slow corner, which the 20% slew margin did not
# cover. Each driver of a bank input is therefore sized up, one buffer at a
# time, until the estimate is at most 0.72 of that limit. Hold is repaired
# afterwards by the shared script, since a stronger driver moves data
# earlier.
set bank_pin_slew 0.428
set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc bank_inputs {} {
    get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "direction==input"
}

proc bank_pins_over {limit} {
    set over {}
    foreach pin [bank_inputs] {
        if {![get_property $pin is_clock] && [get_property $pin slew_max] > $limit} {
            lappend over [get_full_name $pin]
        }
    }
    return $over
}

estimate_parasitics -global_routing
set steps 0
set left {}
foreach pin [bank_inputs] {
    if {[get_property $pin is_clock]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [get_cells -of_objects $driver]
    while {[get_property $pin slew_max] > $bank_pin_slew} {
        set step [lsearch -exact $ladder [get_property $inst ref_name]]
        if {$step < 0 || $step == [llength $ladder] - 1} {
            lappend left [get_full_name $pin]
            break
        }
        replace_cell $inst [lindex $ladder [expr {$step + 1}]]
        incr steps
    }
}
puts "spm_post_grt: $steps driver steps, [llength $left] bank inputs left over $bank_pin_slew ns $left"

if {$steps > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

source [file join [file dirname [info script]] .. post_grt.tcl]

# The shared repair reroutes, so the bank inputs are counted again
set over [bank_pins_over $bank_pin_slew]
puts "spm_post_grt: [llength $over] bank inputs over $bank_pin_slew ns after repair $over"
