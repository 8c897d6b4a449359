#==============================================================================
# macro_edge.test  Hazard pins at abutting macros and the guide that opens them
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Blocks
  #------------------------------------------------------------------------------

  # The two lowest read ports of every macro drive a buffer each. Only
  # rd_out[0] lies within the M4 wide-metal spacing of the macro's bottom
  # edge, and rd_out[1] lies 0.192 um from it.
  set connect_script [unit::write_file [unit::path connect.tcl] {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set ram [$inst getName]
      [$inst findITerm clk] connect [$block findNet clk]
      foreach bit {0 1} {
        set net [odb::dbNet_create $block ${ram}_rd_$bit]
        [$inst findITerm "rd_out\[$bit\]"] connect $net
        set load [odb::dbInst_create $block $buffer ${ram}_load_$bit]
        [$load findITerm A] connect $net
        set out [odb::dbNet_create $block ${ram}_q_$bit]
        [$load findITerm Y] connect $out
        [odb::dbBTerm_create $out ${ram}_q_$bit] setIoType OUTPUT
      }
    }
  }]

  # No tracks over a small logic window, so that the map of the analysis
  # has a spot of its own ahead of the macro pin edge. Relief runs on a
  # block without it, because such a window gains overflow from any reroute
  # that passes it, and no trial may add overflow to another spot.
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.5
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {26.0 30.0 29.0 33.0} -layer $layer -adjustment 1.0
    }
  }]
  set plain_route [unit::route_script asap7 0.5]

  # Two fakeram7_128x64 stacked in R0, the lower one on the core's bottom
  # edge and 4.32 um free above the upper one, once with a routed spot of
  # the map for the analysis and once without it for relief
  set stack_macros {{ram0 fakeram7_128x64 6.0 1.08 R0} {ram1 fakeram7_128x64 6.0 22.68 R0}}
  set spotted [unit::build_block spotted [dict create \
    die {32 50} core {1.08 1.08 30.92 48.6} cells 260 flops 24 reach 3 seed 5 \
    clusters {{25.0 28.5 30.0 34.5 0.3}} route_script $route macros $stack_macros \
    before_place [list $connect_script]]]
  set stack [unit::build_block stack [dict create \
    die {32 50} core {1.08 1.08 30.92 48.6} cells 260 flops 24 reach 3 seed 5 \
    route_script $plain_route macros $stack_macros before_place [list $connect_script]]]

  # The same stack filling the core from its bottom edge to its top edge
  set full [unit::build_block full [dict create \
    die {32 45.5} core {1.08 1.08 30.92 44.28} cells 220 flops 24 reach 3 seed 5 \
    route_script $plain_route \
    macros {{ram0 fakeram7_128x64 6.0 1.08 R0} {ram1 fakeram7_128x64 6.0 22.68 R0}} \
    before_place [list $connect_script]]]

  # Two stacks apart by one and by two M4 pitches, so that rd_out[0] of
  # each upper macro lies 0.096 um and 0.144 um from the macro below
  set apart [unit::build_block apart [dict create \
    die {50 50} core {1.08 1.08 48.92 48.6} cells 260 flops 24 reach 3 seed 5 \
    route_script $plain_route \
    macros {{ram0 fakeram7_128x64 6.0 1.08 R0} {ram1 fakeram7_128x64 6.0 22.728 R0}
            {ram2 fakeram7_128x64 26.0 1.08 R0} {ram3 fakeram7_128x64 26.0 22.776 R0}} \
    before_place [list $connect_script]]]

  #------------------------------------------------------------------------------
  # Run configurations
  #------------------------------------------------------------------------------

  # Only macro guides may be tried, and timing does not stop them
  proc edge_config {odb name route {extra {}}} {
    set config [unit::config_for $odb asap7 -macros fakeram7_128x64]
    dict set config route_script $route
    dict set config out_dir [unit::path ${name}_out]
    dict set config floorplan [unit::floorplan_scripts asap7]
    dict set config caps {padding 0 blockage 0 gap 0 macro 2 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000 pin_density 1000 channel_width_um 0.5}
    dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}
    return [dict merge $config $extra]
  }

  # Grid script that rebuilds the stock grid, then drops every via on the
  # fifth VSS strap of ram1 (3.072 um above its origin) once ram1 has left
  # its input place. The strap is reached in the input.
  set bad_pdn [unit::write_file [unit::path pdn_drops_via.tcl] [string map \
    [list @PDN@ [dict get [unit::floorplan_scripts asap7] pdn]] {
    source @PDN@
    set block [ord::get_db_block]
    set ram [$block findInst ram1]
    lassign [$ram getLocation] ram_x ram_y
    if {$ram_y != 22680} {
      set x0 [expr {$ram_x + 48}]
      set x1 [expr {$ram_x + 16672}]
      set y0 [expr {$ram_y + 3072}]
      set y1 [expr {$ram_y + 3168}]
      foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] && [$box xMin] < $x1 && [$box xMax] > $x0
              && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }]]

  set analysis_config [edge_config $spotted analysis $route]
  set analysis [unit::attempt {unit::tool analyze [unit::write_config analysis $analysis_config]}]
  set edge_run   [unit::attempt {unit::relieve_run edge [edge_config $stack edge $plain_route]}]
  set full_run   [unit::attempt {unit::relieve_run full [edge_config $full full $plain_route]}]
  set held_run   [unit::attempt {unit::relieve_run held [edge_config $stack held $plain_route {dont_touch ram1}]}]
  set supply_config [edge_config $stack supply $plain_route]
  dict set supply_config floorplan pdn $bad_pdn
  set supply_run [unit::attempt {unit::relieve_run supply $supply_config}]

  #------------------------------------------------------------------------------
  # Helpers
  #------------------------------------------------------------------------------

  proc analysis_report {} {
    if {[dict get $::analysis status] != 0} {
      error "analyze failed: [unit::tail_of [dict get $::analysis log] 6]"
    }
    return [unit::report_json [dict get $::analysis_config out_dir]]
  }

  proc report_of {run} {
    if {![dict exists $run report]} {
      error "relief run failed: [dict get $run output]"
    }
    return [dict get $run report]
  }

  proc is_edge {spot} {
    set channel [dict get $spot channel]
    return [expr {$channel ne "" && $channel ne "null" && [dict exists $channel hazard_pins]
                  && [dict get $channel hazard_pins] ne "null"}]
  }

  proc edge_spots {report} {
    return [lmap spot [dict get $report hotspots] {
      if {![is_edge $spot]} continue
      set spot
    }]
  }

  # The one macro pin edge spot of a report
  proc edge_spot {report} {
    set spots [edge_spots $report]
    if {[llength $spots] != 1} {
      error "[llength $spots] macro pin edge spots where one is expected"
    }
    return [lindex $spots 0]
  }

  proc changes_of {report spot} {
    return [lmap change [dict get $report changes] {
      if {[dict get $change hotspot] ne [dict get $spot id]} continue
      set change
    }]
  }

  # Status that section 5 gives for the spots' results
  proc status_for {report} {
    set left {}
    foreach spot [dict get $report hotspots] {
      if {[dict get $spot result] ne "relieved"} {
        lappend left [dict get $spot result]
      }
    }
    if {[llength $left] == 0} {
      return clean
    }
    if {[lsort -unique $left] eq "unfixable"} {
      return listed
    }
    return open
  }

  proc um {value} {
    return [format %.3f $value]
  }

  proc clearance_of {spot} {
    if {![dict exists $spot arithmetic clearance]} {
      return "no clearance"
    }
    set clearance [dict get $spot arithmetic clearance]
    return [lmap key {needed_um shift_um room_um} {um [dict get $clearance $key]}]
  }

  # Macro places in a database, as {name x y orient}
  proc macro_places {odb} {
    set places {}
    dict for {name entry} [dict get [unit::snapshot $odb] insts] {
      if {[regexp {^ram\d$} $name]} {
        lappend places [list $name {*}[lrange $entry 1 3]]
      }
    }
    return [lsort -index 0 $places]
  }

  # Unreached supply shapes of a macro, relative to its origin
  proc unreached_relative {odb inst name} {
    set place [dict get [unit::snapshot $odb] insts $inst]
    lassign [lrange $place 1 2] x y
    set shapes {}
    foreach line [unit::unreached_supply_pins $odb $inst $name] {
      lassign $line - pin layer shape_x shape_y
      lappend shapes [list $pin $layer [expr {$shape_x - $x}] [expr {$shape_y - $y}]]
    }
    return [lsort $shapes]
  }
}

#------------------------------------------------------------------------------
# Analysis of an abutted stack
#------------------------------------------------------------------------------

test edge-1 {the abutment is one macro_channel spot with rd_out[0] of ram1 on M4 as hazard} -setup unit::ready -body {
  set spot [edge_spot [analysis_report]]
  set hazards [lmap hazard [dict get $spot channel hazards] {
    join [list [dict get $hazard inst] [dict get $hazard pin] [dict get $hazard net] \
      [dict get $hazard layer] [um [dict get $hazard spacing_um]] [um [dict get $hazard distance_um]]]
  }]
  list [dict get $spot class] [dict get $spot layers] $hazards \
    [dict get $spot channel hazard_pins before]
} -result {macro_channel M4 {{ram1 rd_out[0] ram1_rd_0 M4 0.072 0.048}} 1}

test edge-2 {the edge channel has width 0, the facing length, and the hazard net as bus and spot net} -setup unit::ready -body {
  set spot [edge_spot [analysis_report]]
  set channel [dict get $spot channel]
  set buses [string first ram1_rd [dict get $channel buses]]
  list [um [dict get $channel width_um]] [um [dict get $channel length_um]] \
    [expr {$buses >= 0}] [lmap net [dict get $spot nets] {dict get $net name}]
} -result {0.000 16.720 1 ram1_rd_0}

test edge-3 {the edge spot's GCell key equals the hazard pin's GCell} -setup unit::ready -body {
  set report [analysis_report]
  set spot [edge_spot $report]
  set pin [unit::gcell_key [dict get $report grid] 1000 [expr {6000 + 12}] [expr {22680 + 60}]]
  expr {[unit::spot_keys $spot] eq [list $pin]}
} -result 1

test edge-4 {the map's spots come first as H1 to Hn and the edge spot is H(n+1), listed last} -setup unit::ready -body {
  set report [analysis_report]
  set others {}
  foreach spot [dict get $report hotspots] {
    if {![is_edge $spot]} {
      lappend others [dict get $spot id]
    }
  }
  set expected {}
  for {set i 1} {$i <= [llength $others]} {incr i} {
    lappend expected H$i
  }
  set id [dict get [edge_spot $report] id]
  list [expr {[llength $others] > 0}] [expr {[lsort -dictionary $others] eq $expected}] \
    [expr {$id eq "H[expr {[llength $others] + 1}]"}] \
    [expr {[dict get [lindex [dict get $report hotspots] end] id] eq $id}]
} -result {1 1 1 1}

#------------------------------------------------------------------------------
# Relief of the abutted stack
#------------------------------------------------------------------------------

test edge-5 {relief keeps one macro guide for the spot, its only kind of change} -setup unit::ready -body {
  set report [report_of $edge_run]
  set spot [edge_spot $report]
  set changes [changes_of $report $spot]
  set kept [lmap change $changes {
    if {[dict get $change verdict] ne "kept"} continue
    dict get $change id
  }]
  list [lsort -unique [lmap change $changes {dict get $change kind}]] [llength $kept] \
    [expr {[dict get $spot changes kept] eq $kept}]
} -result {macro 1 1}

test edge-6 {the kept guide's steps shift ram1 up by 0.048 um and place nothing else} -setup unit::ready -body {
  set report [report_of $edge_run]
  set kept [lindex [dict get [edge_spot $report] changes kept] 0]
  set steps {}
  set inside 0
  foreach step [unit::change_steps [dict get $edge_run changes]] {
    if {[lindex $step 0] eq "change"} {
      set inside [expr {[unit::step_option $step -id] eq $kept}]
      continue
    }
    if {$inside && [lindex $step 0] ni {expect reroute}} {
      lappend steps [list [lindex $step 0] [unit::step_option $step -inst] \
                       [unit::step_option $step -location] [unit::step_option $step -orient]]
    }
  }
  set steps
} -result {{macro ram1 {6000 22728} R0}}

test edge-7 {hazard pins fall to 0, the spot is relieved and the status follows the results} -setup unit::ready -body {
  set report [report_of $edge_run]
  set spot [edge_spot $report]
  set change [lindex [lmap change [changes_of $report $spot] {
    if {[dict get $change verdict] ne "kept"} continue
    set change
  }] 0]
  list [dict get $spot channel hazard_pins before] [dict get $spot channel hazard_pins after] \
    [dict get $spot result] [expr {[dict get $report status] eq [status_for $report]}] \
    [dict get $change gain hazard_pins]
} -result {1 0 relieved 1 1}

test edge-8 {the result has ram1 0.048 um higher and ram0 in place} -setup unit::ready -body {
  report_of $edge_run
  macro_places [file join [dict get $edge_run out_dir] relieved.odb]
} -result {{ram0 6000 1080 R0} {ram1 6000 22728 R0}}

test edge-9 {placement of the result is legal} -setup unit::ready -body {
  report_of $edge_run
  unit::placement_violations [file join [dict get $edge_run out_dir] relieved.odb] edge_placement
} -result 0

test edge-10 {the moved macro leaves no supply shape unreached that the input reached} -setup unit::ready -body {
  report_of $edge_run
  set before [unreached_relative $stack ram1 edge_pins_before]
  set after [unreached_relative [file join [dict get $edge_run out_dir] relieved.odb] ram1 edge_pins_after]
  lmap shape $after {
    if {$shape in $before} continue
    set shape
  }
} -result {}

test edge-11 {the change list replays onto a fresh copy with the same placement and netlist} -setup unit::ready -body {
  report_of $edge_run
  set replayed [unit::path edge_replayed.odb]
  set result [unit::tool replay [dict get $edge_run file] -changes [dict get $edge_run changes] \
                -output $replayed]
  if {[dict get $result status] != 0} {
    error "replay failed: [unit::tail_of [dict get $result log] 8]"
  }
  unit::snapshot_diff [unit::snapshot [file join [dict get $edge_run out_dir] relieved.odb]] \
    [unit::snapshot $replayed]
} -result {}

test edge-12 {verify passes on the relieved stack} -setup unit::ready -body {
  report_of $edge_run
  set result [unit::tool verify [dict get $edge_run file]]
  set json [file join [dict get $edge_run out_dir] verify.json]
  if {![file exists $json]} {
    return "exit [dict get $result status] without verify.json"
  }
  list [dict get $result status] [dict get [::json::json2dict [unit::read_file $json]] replay result]
} -result {0 pass}

#------------------------------------------------------------------------------
# No room, and a dont-touch macro on the side with room
#------------------------------------------------------------------------------

test edge-13 {a stack that fills the core is unfixable with the clearance arithmetic} -setup unit::ready -body {
  set spot [edge_spot [report_of $full_run]]
  list [dict get $spot result] [clearance_of $spot] \
    [dict get $spot channel hazard_pins before] [dict get $spot channel hazard_pins after] \
    [expr {[string trim [dict get $spot reason]] ne ""}]
} -result {unfixable {0.024 0.048 0.000} 1 1 1}

test edge-14 {with no room nothing is tried and no instance moves} -setup unit::ready -body {
  set report [report_of $full_run]
  set spot [edge_spot $report]
  list [dict get $spot changes tried] [llength [dict get $report changes]] \
    [unit::snapshot_diff [unit::snapshot $full] \
       [unit::snapshot [file join [dict get $full_run out_dir] relieved.odb]]] \
    [expr {[dict get $report status] eq [status_for $report]}]
} -result {{} 0 {} 1}

test edge-15 {a dont-touch upper macro leaves the spot unfixable, named in the reason} -setup unit::ready -body {
  set spot [edge_spot [report_of $held_run]]
  list [dict get $spot result] [clearance_of $spot] [regexp {\mram1\M} [dict get $spot reason]]
} -result {unfixable {0.024 0.048 0.000} 1}

test edge-16 {with the upper macro dont-touch no macro moves} -setup unit::ready -body {
  set report [report_of $held_run]
  set spot [edge_spot $report]
  list [dict get $spot changes tried] [dict get $spot channel hazard_pins after] \
    [macro_places [file join [dict get $held_run out_dir] relieved.odb]]
} -result {{} 1 {{ram0 6000 1080 R0} {ram1 6000 22680 R0}}}

#------------------------------------------------------------------------------
# Macros apart
#------------------------------------------------------------------------------

test edge-17 {stacks with rd_out[0] beyond the M4 spacing have no macro pin edge spot} -setup unit::ready -body {
  set config [edge_config $apart apart $plain_route]
  set result [unit::tool analyze [unit::write_config apart $config]]
  if {[dict get $result status] != 0} {
    error "analyze failed: [unit::tail_of [dict get $result log] 6]"
  }
  set report [unit::report_json [dict get $config out_dir]]
  list [llength [edge_spots $report]] [llength [lmap spot [dict get $report hotspots] {
    if {[dict get $spot channel] eq "" || ![dict exists $spot channel hazards]
        || [llength [dict get $spot channel hazards]] == 0} continue
    set spot
  }]]
} -result {0 0}

#------------------------------------------------------------------------------
# Supply pins
#------------------------------------------------------------------------------

test edge-18 {the grid script's dropped strap is reached in the input} -setup unit::ready -body {
  lsearch -all -inline -index 3 [unreached_relative $stack ram1 supply_pins_input] 3072
} -result {}

test edge-19 {a guide that leaves a reached supply shape without a via is not kept} -setup unit::ready -body {
  set report [report_of $supply_run]
  set spot [edge_spot $report]
  set changes [changes_of $report $spot]
  list [expr {[llength $changes] > 0}] [dict get $spot changes kept] \
    [lsort -unique [lmap change $changes {dict get $change verdict}]] \
    [dict get $spot channel hazard_pins after] [dict get $spot result] [clearance_of $spot] \
    [macro_places [file join [dict get $supply_run out_dir] relieved.odb]]
} -result {1 {} undone 1 open {0.024 0.048 4.320} {{ram0 6000 1080 R0} {ram1 6000 22680 R0}}}

unit::end
