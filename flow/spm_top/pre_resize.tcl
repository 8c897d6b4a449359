#==============================================================================
# pre_resize.tcl  Channel rows back for repair
#==============================================================================
# Puts back the rows that post_pdn.tcl took off, so that the repair's
# buffers at the outer banks' pins are legalized beside them.
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block spm_channel_rows]
if {$property eq "NULL"} {
    error "pre_resize.tcl: the block keeps no channel rows"
}
set tech [ord::get_db_tech]
set count 0
foreach entry [$property getValue] {
    lassign $entry name site_name x y orient direction sites spacing
    set site ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $site_name]
        if {$found ne "NULL"} {
            set site $found
            break
        }
    }
    if {$site eq ""} {
        error "pre_resize.tcl: no site $site_name for row $name"
    }
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
    incr count
}
odb::dbProperty_destroy $property
puts "pre_resize: $count channel rows put back"
