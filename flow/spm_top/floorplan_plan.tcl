#==============================================================================
# floorplan_plan.tcl  Bank places and logic band of the scratchpad
#==============================================================================

# Banks 0 to 3 form the lower outer row, 4 to 7 the lower inner row, 8 to 11
# the upper inner row and 12 to 15 the upper outer row, left to right. Every
# pin edge faces the logic band: MX turns it up in the lower rows, R0 keeps
# it down in the upper rows. An outer row stands flush with its core edge
# and reaches the band through the channels between the inner row's banks
# and the core edges. Returns {instance x y orientation} in database units.
proc spm_bank_plan {block} {
    set dbu        [$block getDbUnitsPerMicron]
    set core       [$block getCoreArea]
    set site       [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set banks {}
    set width 0
    set height 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {![regexp {^g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank] || $bank > 15} {
            error "spm_bank_plan: no place planned for macro [$inst getName]"
        }
        dict set banks $bank $inst
        set width  [expr {max($width, [$master getWidth])}]
        set height [expr {max($height, [$master getHeight])}]
    }
    if {[dict size $banks] != 16} {
        error "spm_bank_plan: [dict size $banks] banks found, 16 planned"
    }

    # Columns: edge channel, bank, inner channel, ..., bank, edge channel
    set edge  [expr {round($::env(SPM_CHANNEL_EDGE) * $dbu)}]
    set inner [expr {round($::env(SPM_CHANNEL_INNER) * $dbu)}]
    set columns [list [snap_up $edge $site_width]]
    for {set column 1} {$column < 4} {incr column} {
        lappend columns [snap_up [expr {[lindex $columns end] + $width + $inner}] $site_width]
    }
    if {[lindex $columns end] + $width + $edge > [$core dx]} {
        error [format "spm_bank_plan: core %.2f um wide, banks and channels need %.2f um" \
            [expr {double([$core dx]) / $dbu}] \
            [expr {double([lindex $columns end] + $width + $edge) / $dbu}]]
    }

    # Rows: each stack takes SPM_STACK_ROWS rows from its core edge, the
    # last of them the halo row in front of the inner bank's pin edge
    set stack   [expr {($::env(SPM_STACK_ROWS) - 1) * $row_height}]
    set channel [expr {round($::env(SPM_CHANNEL_STACK) * $dbu)}]
    if {$stack - 2 * $height < $channel} {
        error [format "spm_bank_plan: %d stack rows leave a %.2f um channel, under %.2f um" \
            $::env(SPM_STACK_ROWS) [expr {double($stack - 2 * $height) / $dbu}] $::env(SPM_CHANNEL_STACK)]
    }
    set rows [list \
        [list 0                                  MX] \
        [list [expr {$stack - $height}]          MX] \
        [list [expr {[$core dy] - $stack}]       R0] \
        [list [expr {[$core dy] - $height}]      R0]]

    set plan {}
    dict for {bank inst} $banks {
        lassign [lindex $rows [expr {$bank / 4}]] y orientation
        set x [lindex $columns [expr {$bank % 4}]]
        lappend plan [list $inst [expr {[$core xMin] + $x}] [expr {[$core yMin] + $y}] $orientation]
    }
    return $plan
}

# Lower and upper edge of the logic band's rows, in database units
proc spm_logic_band {block} {
    set core       [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set stack      [expr {$::env(SPM_STACK_ROWS) * $row_height}]
    return [list [expr {[$core yMin] + $stack}] [expr {[$core yMax] - $stack}]]
}

proc snap_up {value pitch} {
    return [expr {(($value + $pitch - 1) / $pitch) * $pitch}]
}
