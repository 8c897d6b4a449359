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
lassign [spm_logic_band $block] band_low band_high
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "macro_place: [llength $banks] banks placed, $removed rows outside the logic band removed"
