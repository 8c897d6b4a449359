#==============================================================================
# router_macros.tcl  Router-sized core with SRAMs placed by a flow plan
#==============================================================================

# Run in openroad with ROUTER_BLOCK naming a Tcl dictionary file: core
# (width and height in um), mesh (the mesh banks' master), host (the
# interface banks' master), plan (the plan script), channel (um), placer
# (flow or plan) and out.
set handle [open $::env(ROUTER_BLOCK)]
set spec [read $handle]
close $handle
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
set kit  $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach master [lsort -unique [list [dict get $spec mesh] [dict get $spec host]]] {
  read_lef $kit/lef/$master.lef
}

# Core in whole sites and rows, 2 um inside the die
set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip noc_router_top]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
lassign [dict get $spec core] width height
set x0    [expr {int(ceil(2.0 * $dbu / [$site getWidth])) * [$site getWidth]}]
set y0    [expr {int(ceil(2.0 * $dbu / [$site getHeight])) * [$site getHeight]}]
set x1    [expr {$x0 + int($width * $dbu / [$site getWidth]) * [$site getWidth]}]
set y1    [expr {$y0 + int($height * $dbu / [$site getHeight]) * [$site getHeight]}]
$block setDieArea [odb::new_Rect 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]]
$block setCoreArea [odb::new_Rect $x0 $y0 $x1 $y1]
source $here/rows.tcl
source $kit/openRoad/make_tracks.tcl

# The ten banks under the names of the flat netlist
foreach port {0 1 2 3} {
  foreach bank {0 1} {
    odb::dbInst_create $block [$db findMaster [dict get $spec mesh]] \
      "u_router.g_mesh_in\[$port\].u_input.g_sram.u_buffer.g_bank\[$bank\].u_sram.g_macro.u_macro"
  }
}
foreach bank {0 1} {
  odb::dbInst_create $block [$db findMaster [dict get $spec host]] "u_ni.u_rx.g_bank\[$bank\].u_sram.g_macro.u_macro"
}

# The flow's own macro placement and row cuts, or the plan's places taken
# as they are, since place_macro refuses a macro that overlaps another.
# Then the taps with the halo.
set ::env(ROUTER_FLOORPLAN_PLAN) [dict get $spec plan]
set ::env(ROUTER_MACRO_CHANNEL)  [dict get $spec channel]
set ::env(MACRO_PLACE_HALO)      "2 2"
if {[dict get $spec placer] eq "flow"} {
  source $root/flow/macro_place.tcl
} else {
  source [dict get $spec plan]
  foreach entry [router_macro_plan $block [dict get $spec channel]] {
    lassign $entry inst x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
source $here/taps_asap7.tcl
write_db [dict get $spec out]
