#==============================================================================
# post_cts.tcl  SRAM clocks on the register tree, then repair
#==============================================================================

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------
# Each SRAM clock pin that pre_cts.tcl took off gets a buffer of its own,
# driven from the net two levels above the nearest leaf buffer of its own
# clock's tree, so that the SRAM is clocked about one buffer stage ahead of
# the registers. Its inputs' 50 ps hold time leaves every path from a port
# or flop short at the fast corner, while its outputs, 218 ps from the
# clock, have setup to spare. Hung on a leaf net instead, the pin's 25 fF
# made it late, and the chains of hold buffers at its data pins, once
# legalized, pushed the logic beside the pin edges up to 40 um away.
set block [ord::get_db_block]
set lead_levels 2
if {[info exists ::router_sram_clocks]} {
    set index 0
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

        # Climb from the leaf, stopping below the tree's root
        set driver $best
        for {set level 0} {$level < $lead_levels} {incr level} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    set source_net [$input getNet]
                }
            }
            set next [$source_net getFirstOutput]
            if {$next eq "NULL" || ![string match "clkbuf_*" [[$next getInst] getName]]} {
                break
            }
            set driver [$next getInst]
        }

        # Own buffer at the pin, legalized with the repair's buffers
        set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_${index}_$root"]
        set sram_net [odb::dbNet_create $block "clknet_sram_${index}_$root"]
        $sram_net setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $source_net
            } elseif {[$pin isOutputSignal]} {
                $pin connect $sram_net
            }
        }
        $iterm connect $sram_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
        puts [format "post_cts: %s on its own buffer from %s, %.1f um from the nearest leaf" \
            [$iterm getName] [$source_net getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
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
