#==============================================================================
# open_joints.tcl  Opens the joints of stacked macros by a fixed step
#==============================================================================
# usage: JOINTS_DB=in.odb JOINTS_OUT=out.odb JOINTS_STEP=0.048
#        JOINTS_FLOORPLAN=folder of relief_rows/taps/pdn.tcl
#        openroad -exit -no_init runs/open_joints.tcl
#
# A hand-made experiment beside the tool: each column's k-th macro from the
# bottom moves up by k steps, and rows, end caps, taps and grid are rebuilt
# with the variant's own floorplan scripts, as the tool's macro guide does.
read_db $::env(JOINTS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set step  [expr {round($::env(JOINTS_STEP) * $dbu)}]
set scripts $::env(JOINTS_FLOORPLAN)

# Columns by left edge, bottom first
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict lappend columns $x [list $y $inst]
    }
}
dict for {x column} $columns {
    set rank 0
    foreach entry [lsort -integer -index 0 $column] {
        lassign $entry y inst
        if {$rank > 0} {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + $rank * $step}]
            $inst setPlacementStatus $status
            puts [format "open_joints: %s up %.3f um" [$inst getName] [expr {double($rank * $step) / $dbu}]]
        }
        incr rank
    }
}

# Rows, end caps and taps
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
source [file join $scripts relief_rows.tcl]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        odb::dbInst_destroy $inst
    }
}
source [file join $scripts relief_taps.tcl]
global_connect

# Supply grid
source [file join $scripts relief_pdn.tcl]

# Cells under the new footprints
detailed_placement
check_placement -verbose
write_db $::env(JOINTS_OUT)
