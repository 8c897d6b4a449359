#==============================================================================
# grid_usage.tcl  Dumps the router's GCell grid for grid_regions.py
#==============================================================================
# usage: openroad -exit -no_init runs/grid_usage.tcl
# env: GRID_DB (database), GRID_OUT (output text), GRID_EMPTY (1 to remove
# the signal nets and route again, so that usage holds the blockages alone)
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
if {[$block getGCellGrid] eq "NULL"} { error "grid_usage.tcl: $::env(GRID_DB) holds no GCell grid" }
set out [open $::env(GRID_OUT) w]

# Die, core, and macros with the mean height of their signal pins
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $out [format "%s %s" $kind [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {format %.3f [expr {$value * $scale}]}]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set heights {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set box [$iterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) * 0.5 * $scale}]
    }
    set box [$inst getBBox]
    puts $out [format "macro %.3f %.3f %.3f %.3f %.3f" \
        [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}] \
        [expr {[tcl::mathop::+ 0 {*}$heights] / max(1, [llength $heights])}]]
}

# Straps on the layer above the routing layers
set top_layer [[[ord::get_db] getTech] findRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} { continue }
            if {[$box getDY] > [$box getDX]} { dict set straps [list [$box xMin] [$box xMax]] 1 }
        }
    }
}
foreach span [dict keys $straps] {
    lassign $span x0 x1
    puts $out [format "strap %s %.3f %.3f" [$top_layer getName] [expr {$x0 * $scale}] [expr {$x1 * $scale}]]
}

# Signal nets by the x span of their pins, with the driving instance
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set xs {}
    set driver -
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) * 0.5 * $scale}]
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) * 0.5 * $scale}]
    }
    if {[llength $xs] < 2} { continue }
    puts $out [format "net %s %.3f %.3f %s" [$net getName] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $driver]
}

# Empty route
# The router stops on a block without nets, so one two-pin net is kept. Its
# one or two tracks stay in the usage of the few GCells it crosses.
if {[info exists ::env(GRID_EMPTY)] && $::env(GRID_EMPTY)} {
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        if {!$kept && [llength [$net getITerms]] == 2} {
            set kept 1
            continue
        }
        odb::dbNet_destroy $net
    }
    global_route -allow_congestion
}

# GCells, capacity and usage on each routing layer
set grid [$block getGCellGrid]
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set name [$layer getName]
    puts $out "layer $name [$layer getDirection]"
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$capacity == 0 && $usage == 0} { continue }
            puts $out [format "gcell %s %.3f %.3f %.3f %.3f %g %g" $name \
                [expr {[lindex $xs $i] * $scale}] [expr {[lindex $ys $j] * $scale}] \
                [expr {[lindex $xs [expr {$i + 1}]] * $scale}] \
                [expr {[lindex $ys [expr {$j + 1}]] * $scale}] $capacity $usage]
        }
    }
}
close $out
