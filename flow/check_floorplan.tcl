#==============================================================================
# check_floorplan.tcl  Macro overlaps and pocket widths, then row fill
#==============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach name {MACRO_PLACE_HALO POCKET_MIN_WIDTH POCKET_EDGES REPORTS_DIR} {
    if {![info exists ::env($name)]} {
        error "check_floorplan.tcl: $name is not set"
    }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x    [expr {round($halo_x * $dbu)}]
set halo_y    [expr {round($halo_y * $dbu)}]
set min_width [expr {round($::env(POCKET_MIN_WIDTH) * $dbu)}]

proc um {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

#------------------------------------------------------------------------------
# Overlaps
#------------------------------------------------------------------------------
set overlaps {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set other [[lindex $macros $j] getBBox]
        set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
        set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
        if {$dx > 0 && $dy > 0} {
            lappend overlaps [format "%s and %s overlap by %s x %s um" \
                [[lindex $macros $i] getName] [[lindex $macros $j] getName] [um $dx] [um $dy]]
        }
    }
}

#------------------------------------------------------------------------------
# Pockets
#------------------------------------------------------------------------------
# A macro shadows a core edge when no row lies between them, over its own
# length and its halo, and on to the core corner where it shadows the
# other edge there too. A pocket is a stretch of the edge that no shadow
# covers, so the rows behind it reach the edge and its pins.
proc rows_in {block x_low y_low x_high y_high} {
    if {$x_high <= $x_low || $y_high <= $y_low} {
        return 0
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
            return 1
        }
    }
    return 0
}

set edges [dict create \
    bottom [list [$core xMin] [$core xMax]] \
    top    [list [$core xMin] [$core xMax]] \
    left   [list [$core yMin] [$core yMax]] \
    right  [list [$core yMin] [$core yMax]]]
set shadows [dict create]
foreach inst $macros {
    set box [$inst getBBox]
    set x_low  [$box xMin]
    set x_high [$box xMax]
    set y_low  [$box yMin]
    set y_high [$box yMax]
    set bottom [expr {![rows_in $block $x_low [$core yMin] $x_high $y_low]}]
    set top    [expr {![rows_in $block $x_low $y_high $x_high [$core yMax]]}]
    set left   [expr {![rows_in $block [$core xMin] $y_low $x_low $y_high]}]
    set right  [expr {![rows_in $block $x_high $y_low [$core xMax] $y_high]}]
    set along_x [list [expr {$left ? [$core xMin] : $x_low - $halo_x}] \
                     [expr {$right ? [$core xMax] : $x_high + $halo_x}]]
    set along_y [list [expr {$bottom ? [$core yMin] : $y_low - $halo_y}] \
                     [expr {$top ? [$core yMax] : $y_high + $halo_y}]]
    foreach edge {bottom top} {
        if {[set $edge]} { dict lappend shadows $edge $along_x }
    }
    foreach edge {left right} {
        if {[set $edge]} { dict lappend shadows $edge $along_y }
    }
}

# Stretches of each edge between its shadows, and how many are wide enough
set lines {}
set short {}
foreach edge {top right bottom left} {
    lassign [dict get $edges $edge] low high
    set edge_shadows [expr {[dict exists $shadows $edge] ? [lsort -integer -index 0 [dict get $shadows $edge]] : {}}]
    set stretches {}
    set start $low
    foreach shadow $edge_shadows {
        lassign $shadow shadow_low shadow_high
        if {$shadow_low > $start} {
            lappend stretches [list $start [expr {min($shadow_low, $high)}]]
        }
        set start [expr {max($start, $shadow_high)}]
    }
    if {$start < $high} {
        lappend stretches [list $start $high]
    }
    set wide 0
    set widths {}
    foreach stretch $stretches {
        lassign $stretch stretch_low stretch_high
        if {$stretch_high - $stretch_low >= $min_width} {
            incr wide
        }
        lappend widths "[um [expr {$stretch_low - $low}]] to [um [expr {$stretch_high - $low}]]"
    }
    set needed [expr {[dict exists $::env(POCKET_EDGES) $edge] ? [dict get $::env(POCKET_EDGES) $edge] : 0}]
    lappend lines [format "%-8s %2d of %2d at least %s um: %s" $edge $wide $needed \
        [um $min_width] [expr {$widths eq {} ? "none" : [join $widths ", "]}]]
    if {$wide < $needed} {
        lappend short "$edge holds $wide pockets of at least [um $min_width] um, $needed needed"
    }
}

set report [open [file join $::env(REPORTS_DIR) 2_4_floorplan_check.rpt] w]
foreach line [concat [list "macros   $count"] $overlaps $lines] {
    puts $line
    puts $report $line
}
close $report

if {$overlaps ne {} || $short ne {}} {
    error "check_floorplan.tcl: [join [concat $overlaps $short] {; }]"
}

source [file join [file dirname [info script]] check_rows.tcl]
