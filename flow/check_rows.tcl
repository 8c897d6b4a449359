#==============================================================================
# check_rows.tcl  Macro overlaps and estimated final row fill
#==============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um2   [expr {double($dbu) * $dbu}]

#------------------------------------------------------------------------------
# Macro overlaps
#------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros [expr {$first + 1}] end] {
        set near [$other getBBox]
        if {min([$box xMax], [$near xMax]) > max([$box xMin], [$near xMin])
            && min([$box yMax], [$near yMax]) > max([$box yMin], [$near yMin])} {
            lappend overlaps "[[lindex $macros $first] getName] and [$other getName]"
        }
    }
}

# Row area after the SRAMs, their halo rings and the channels
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $um2}]
}
if {$row_area <= 0} {
    error "check_rows.tcl: the block has no rows"
}

# Taps and end caps hold their sites for good, and fillers are not in yet.
# Before placement the cells to be placed stand in for the placed ones.
set tap_area  0.0
set cell_area 0.0
set unplaced  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    set type [$master getType]
    if {[$master isBlock]} {
        continue
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]
              || ([info exists ::env(TAP_CELL_NAME)] && [$master getName] eq $::env(TAP_CELL_NAME))} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$type ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}

set free_area  [expr {$row_area - $tap_area}]
set final_area [expr {$cell_area * (1 + $::env(BLOCK_AREA_GROWTH))}]
set limit      [expr {$::env(BLOCK_ROW_FILL) * $free_area}]

set cells_label [expr {$unplaced ? "cells to place" : "cells placed"}]
set report_name [expr {$unplaced ? "2_4_row_fill.rpt" : "3_5_row_fill.rpt"}]
set lines [list \
    [format "%-24s %10.1f um2" "rows"                  $row_area] \
    [format "%-24s %10.1f um2" "taps and end caps"     $tap_area] \
    [format "%-24s %10.1f um2" "rows free"             $free_area] \
    [format "%-24s %10.1f um2" $cells_label            $cell_area] \
    [format "%-24s %10.1f um2" "cells final, estimate" $final_area] \
    [format "%-24s %10.1f um2" "limit"                 $limit] \
    [format "%-24s %10.1f %%"  "fill final, estimate"  [expr {100 * $final_area / $free_area}]] \
    [format "%-24s %10d"       "macros"                [llength $macros]] \
    [format "%-24s %10d"       "macro overlaps"        [llength $overlaps]]]
set report [open [file join $::env(REPORTS_DIR) $report_name] w]
foreach line [concat $lines $overlaps] {
    puts $line
    puts $report $line
}
close $report

if {[llength $overlaps] > 0} {
    error "check_rows.tcl: [llength $overlaps] pairs of macros overlap, first [lindex $overlaps 0]"
}
if {$final_area > $limit} {
    error [format "check_rows.tcl: estimated final cell area %.1f um2 exceeds %.0f%% of the free rows (%.1f um2)" \
        $final_area [expr {100 * $::env(BLOCK_ROW_FILL)}] $free_area]
}
