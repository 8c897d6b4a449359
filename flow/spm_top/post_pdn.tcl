#==============================================================================
# post_pdn.tcl  Channel rows off for placement, then row check
#==============================================================================
# The rows that macro_place.tcl kept in front of the outer banks now have
# their grid rails. They are taken off until pre_resize.tcl, so that global
# placement keeps the logic in its band, and are kept as a block property.
source $::env(SPM_FLOORPLAN_PLAN)

set block [ord::get_db_block]
lassign [spm_logic_band $block] band_low band_high
set saved {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
        continue
    }
    lassign [$row getOrigin] x y
    lappend saved [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] \
                       [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
}
if {[llength $saved] != 2 * $::env(SPM_CHANNEL_CELL_ROWS)} {
    error "post_pdn.tcl: [llength $saved] rows outside the logic band,\
           [expr {2 * $::env(SPM_CHANNEL_CELL_ROWS)}] expected"
}
odb::dbStringProperty_create $block spm_channel_rows $saved
puts "post_pdn: [llength $saved] channel rows taken off until repair"

source [file join [file dirname [info script]] .. check_rows.tcl]
