#==============================================================================
# floorplan_plan_drop.tcl  SRAM places for the router after the netlist drop
#==============================================================================
source [file join [file dirname [info script]] floorplan_plan.tcl]

# The mesh banks are 42 um tall, so two of them and a pocket no longer fit
# between the corners of a west or east column that also leaves its lower
# corner to port S. Ports W and E therefore take all four corners, port N
# flanks its pins at the top with its two banks side by side, and port S
# stacks its banks as far east of the south-west corner bank as the W
# pocket is tall. The interface stacks its banks against port E's lower
# bank. Every coordinate is rounded away from its neighbour, so that no gap
# to another macro or to the core edge is narrower than the channel. The
# mesh banks are not whole rows tall, so the top row of banks stands
# exactly one channel below the core's top edge instead, off the row grid.
# Rounded down to a row, the gap grew past the reach of the edge channels'
# row cut in macro_place.tcl and left four walled rows above them.
# Returns {instance x y orientation} in database units for every macro.
proc router_macro_plan {block channel_um} {
    set dbu         [$block getDbUnitsPerMicron]
    set core        [$block getCoreArea]
    set site        [[lindex [$block getRows] 0] getSite]
    set site_width  [$site getWidth]
    set row_height  [$site getHeight]
    set channel     [expr {round($channel_um * $dbu)}]

    # Banks by unit: mesh ports 0 to 3 (N, E, S, W) and the interface, with
    # the mesh banks' height apart from the interface's
    set banks {}
    set width 0
    set height 0
    set host_height 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {^u_router\.g_mesh_in\\?\[(\d)\\?\]\..*g_bank\\?\[(\d)\\?\]} $name -> port bank]} {
            dict set banks $port $bank $inst
            set height [expr {max($height, [$master getHeight])}]
        } elseif {[regexp {^u_ni\.u_rx\.g_bank\\?\[(\d)\\?\]} $name -> bank]} {
            dict set banks ni $bank $inst
            set host_height [expr {max($host_height, [$master getHeight])}]
        } else {
            error "router_macro_plan: no place planned for macro $name"
        }
        set width [expr {max($width, [$master getWidth])}]
    }

    # Offsets from the core origin
    set core_width  [$core dx]
    set core_height [$core dy]
    set x_left      [snap_up $channel $site_width]
    set x_left_2    [snap_up [expr {$x_left + $width + $channel}] $site_width]
    set x_right     [snap_down [expr {$core_width - $channel - $width}] $site_width]
    set x_right_2   [snap_down [expr {$x_right - $channel - $width}] $site_width]
    set y_bottom    [snap_up $channel $row_height]
    set y_top       [expr {$core_height - $channel - $height}]
    set y_bottom_2  [snap_up [expr {$y_bottom + $height + $channel}] $row_height]
    set y_host_2    [snap_up [expr {$y_bottom + $host_height + $channel}] $row_height]

    # Port S's pocket, from the south-west bank to its stack, is as wide as
    # the W pocket between the two west banks is tall
    set x_south     [snap_up [expr {$x_left + $width + $y_top - $y_bottom - $height}] $site_width]

    # Unit, then bank 0 and bank 1. R0 turns the pin edge west, MY east.
    set slots [dict create \
        3  [list [list $x_left    $y_bottom   MY] [list $x_left    $y_top      MY]] \
        0  [list [list $x_right_2 $y_top      R0] [list $x_left_2  $y_top      MY]] \
        1  [list [list $x_right   $y_bottom   R0] [list $x_right   $y_top      R0]] \
        2  [list [list $x_south   $y_bottom   R0] [list $x_south   $y_bottom_2 R0]] \
        ni [list [list $x_right_2 $y_host_2   R0] [list $x_right_2 $y_bottom   R0]]]

    set plan {}
    dict for {unit unit_banks} $banks {
        dict for {bank inst} $unit_banks {
            set slot [lindex [dict get $slots $unit] $bank]
            if {$slot eq ""} {
                error "router_macro_plan: no place planned for bank $bank of unit $unit"
            }
            lassign $slot x y orientation
            lappend plan [list $inst [expr {[$core xMin] + $x}] [expr {[$core yMin] + $y}] $orientation]
        }
    }
    return $plan
}
