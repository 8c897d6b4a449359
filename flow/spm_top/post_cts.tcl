#==============================================================================
# post_cts.tcl  Scratchpad clock pin moves, then the shared steps
#==============================================================================
# The shared script (flow/post_cts.tcl) is also read by the router's
# layouts, whose stages are stamped on its content, so the scratchpad's own
# steps stand here and run first.
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Stray register clock pins
#------------------------------------------------------------------------------
# The tree builder can hang a lone register on a net above the leaves, far
# from its driver. The scratchpad's bank-up synchronizer sat 1.2 mm from
# its level-six buffer, whose net was routed 4.1 mm long, and its clock pin
# saw 1.37 ns of slew. Each register pin farther than two buffer distances
# from its driver moves to the output of the nearest leaf buffer of the
# same tree that is below the fanout limit, and so is clocked like its
# neighbours. A leaf farther than two buffer distances is no better and is
# not taken, and only registers move: on the r116c layout a repair buffer
# on a clock net and a register with no leaf near moved 744 and 463 um. A new buffer fed from a level above was tried instead, but
# the added wire made the other leaves of that level 170 ps late.
set stray_limit [expr {2 * ([info exists ::env(CTS_BUF_DISTANCE)] ? $::env(CTS_BUF_DISTANCE) : 100) \
                       * [$block getDbUnitsPerMicron]}]
set fanout_limit 8
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
        dict lappend leaves $root $inst
    }
}

set strays {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_[0-9_]+_(.+)$} [$net getName] -> root]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match "clkbuf_leaf_*" [[$driver getInst] getName]]
        || ![dict exists $leaves $root]} {
        continue
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
            || [string match "clk*" [$inst getName]]} {
            continue
        }
        # Repair buffers and inverters on a clock net stay
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$reach > $stray_limit} {
            lappend strays [list $iterm $root $x $y $reach]
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $strays {
    lassign $entry iterm root x y reach
    set ranked {}
    foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
    }
    set target ""
    foreach candidate [lsort -integer -index 0 $ranked] {
        lassign $candidate distance leaf
        if {$distance > $stray_limit} {
            break
        }
        foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} {
                set net [$pin getNet]
            }
        }
        # The driver's own terminal counts among the net's terminals
        if {[llength [$net getITerms]] <= $fanout_limit} {
            set target $net
            break
        }
    }
    if {$target eq ""} {
        puts "post_cts: no leaf of the $root tree near [$iterm getName] has room, left"
        continue
    }
    $iterm disconnect
    $iterm connect $target
    puts [format "post_cts: %s, %.1f um from its driver, moved to %s, %.1f um away" \
        [$iterm getName] [expr {double($reach) / $dbu}] [$target getName] [expr {double($distance) / $dbu}]]
}

#------------------------------------------------------------------------------
# Clock ports of other modes
#------------------------------------------------------------------------------
# The flow times one mode, in which a port that clocks another mode is
# data, so it keeps the smallest input buffer. The scratchpad's clk_slow
# buffer drove 432 fF to the clock mux with 1.68 to 1.85 ns of delay, and
# an input's hold check counts from a reference register with no credit
# for the clock path the two share, so that buffer's derates alone cost
# the slow mode's inputs 0.18 ns of hold. Each such buffer takes the root
# buffer's cell. It is not kept from repair, so that the wire to the mux
# can still be buffered, and nothing times it to size it down again.
if {[info exists ::env(MODE_CLOCK_PORTS)]} {
    set root_master ""
    foreach inst [$block getInsts] {
        if {[string match "clkbuf_0_*" [$inst getName]]} {
            set root_master [$inst getMaster]
            break
        }
    }
    foreach name $::env(MODE_CLOCK_PORTS) {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || $root_master eq ""} {
            error "post_cts: no port $name or no root buffer for it"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne [$root_master getName]
                && [llength [$inst getITerms]] <= 4} {
                $inst swapMaster $root_master
                puts "post_cts: [$inst getName] at port $name is now [$root_master getName]"
            }
        }
    }
}

source [file join [file dirname [info script]] .. post_cts.tcl]
