#==============================================================================
# post_cts.tcl  SRAM clocks on the register tree, then repair
#==============================================================================

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------
# Each SRAM clock pin that pre_cts.tcl took off goes to the nearest leaf
# buffer of its own clock's tree, so that it sees the registers' latency.
set block [ord::get_db_block]
if {[info exists ::router_sram_clocks]} {
    foreach entry $::router_sram_clocks {
        lassign $entry iterm root
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach inst [$block getInsts] {
            if {![string match "clkbuf_leaf_*_$root" [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "post_cts: no leaf buffer of the $root tree for [$iterm getName]"
        }
        foreach output [$best getITerms] {
            if {[$output isOutputSignal]} {
                set leaf_net [$output getNet]
            }
        }
        $iterm connect $leaf_net
        puts [format "post_cts: %s on %s, %.1f um from its buffer" [$iterm getName] \
            [$leaf_net getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
}

#------------------------------------------------------------------------------
# Port budgets and repair
#------------------------------------------------------------------------------
# Read the constraints again, so that port delays count from the tree's
# mean arrival
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
