#==============================================================================
# macro_place.tcl  Scratchpad banks placed by plan, channel rows cut
#==============================================================================
source $::env(SPM_FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# A channel narrower than the halo would put one bank inside another's halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name {SPM_CHANNEL_EDGE SPM_CHANNEL_INNER SPM_CHANNEL_STACK} {
    if {$::env($name) < max($halo_x, $halo_y)} {
        error "macro_place.tcl: $name $::env($name) um is narrower than the halo $::env(MACRO_PLACE_HALO)"
    }
}

# The bank's pins take every offset on the track grid, so no place puts
# them all on tracks. place_macro would move each bank by up to a pitch to
# catch a few of them, at the cost of an edge channel, so the banks are
# placed at their planned corners directly.
set banks {}
foreach entry [spm_bank_plan $block] {
    lassign $entry inst x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend banks $inst
}

#------------------------------------------------------------------------------
# Channel rows
#------------------------------------------------------------------------------
# The bank rows and their channels hold no rows, so that no cell stands in
# a channel, and the logic band keeps its rows over the whole width. The
# rows halo then cuts the band's outer rows along each inner bank.
#
# Exception: SPM_CHANNEL_CELL_ROWS rows in front of each outer bank's pin
# edge. An outer bank's first buffer stood in the logic band, 0.4 to 2.7 mm
# of wire from its pin, and its read data pins' 64 fF limit cannot be met
# from there. Those rows keep their grid rails, but post_pdn.tcl takes them
# off for global placement, and pre_resize.tcl puts them back for repair.
lassign [spm_logic_band $block] band_low band_high
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set bank_height 0
foreach inst $banks {
    set bank_height [expr {max($bank_height, [[$inst getMaster] getHeight])}]
}
set cell_rows $::env(SPM_CHANNEL_CELL_ROWS)
set lower_edge [expr {[$core yMin] + $bank_height + $halo}]
set upper_edge [expr {[$core yMax] - $bank_height - $halo}]
set lower {}
set upper {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lower_edge && [$box yMax] <= $band_low} {
        lappend lower [list [$box yMin] $row]
    }
    if {[$box yMax] <= $upper_edge && [$box yMin] >= $band_high} {
        lappend upper [list [$box yMin] $row]
    }
}
set kept {}
foreach entry [lrange [lsort -integer -index 0 $lower] 0 [expr {$cell_rows - 1}]] {
    lappend kept [lindex $entry 1]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $upper] 0 [expr {$cell_rows - 1}]] {
    lappend kept [lindex $entry 1]
}
if {[llength $kept] != 2 * $cell_rows} {
    error "macro_place.tcl: [llength $kept] channel rows found, [expr {2 * $cell_rows}] wanted"
}

set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] < $band_low || [$box yMax] > $band_high) && $row ni $kept} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "macro_place: [llength $banks] banks placed, $removed rows outside the logic band removed,\
      [llength $kept] kept in front of the outer banks"
