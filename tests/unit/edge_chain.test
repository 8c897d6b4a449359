#==============================================================================
# edge_chain.test  Guides at the joints of one macro stack
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Blocks
  #------------------------------------------------------------------------------

  # rd_out[0] of every macro drives a buffer, so that it is a hazard pin
  # wherever another macro lies directly below. It needs 0.024 um of gap.
  set connect_script [unit::write_file [unit::path connect.tcl] {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set ram [$inst getName]
      [$inst findITerm clk] connect [$block findNet clk]
      set net [odb::dbNet_create $block ${ram}_rd_0]
      [$inst findITerm "rd_out\[0\]"] connect $net
      set load [odb::dbInst_create $block $buffer ${ram}_load_0]
      [$load findITerm A] connect $net
      set out [odb::dbNet_create $block ${ram}_q_0]
      [$load findITerm Y] connect $out
      [odb::dbBTerm_create $out ${ram}_q_0] setIoType OUTPUT
    }
  }]
  set route [unit::route_script asap7 0.5]

  # Three fakeram7_128x64 in one column of 241 rows, the top macro on the
  # core's top edge. In the abutted stack every joint is a hazard and one
  # row is free below. In the opened stack the lower joint already has
  # 0.048 um and 0.222 um are free below.
  set core {1.08 1.08 30.92 66.15}
  set abutted [unit::build_block abutted [dict create \
    die {32 67.5} core $core cells 260 flops 24 reach 3 seed 5 route_script $route \
    macros {{ram0 fakeram7_128x64 6.0 1.35 R0} {ram1 fakeram7_128x64 6.0 22.95 R0}
            {ram2 fakeram7_128x64 6.0 44.55 R0}} \
    before_place [list $connect_script]]]
  set opened [unit::build_block opened [dict create \
    die {32 67.5} core $core cells 260 flops 24 reach 3 seed 5 route_script $route \
    macros {{ram0 fakeram7_128x64 6.0 1.302 R0} {ram1 fakeram7_128x64 6.0 22.95 R0}
            {ram2 fakeram7_128x64 6.0 44.55 R0}} \
    before_place [list $connect_script]]]

  # Five abutted in one column of 402 rows from the core's bottom edge, with
  # 0.54 um free above, as in the example at the end of section 7.7
  set five {}
  foreach index {0 1 2 3 4} {
    lappend five [list ram$index fakeram7_128x64 6.0 [expr {1.08 + 21.6 * $index}] R0]
  }
  set tall [unit::build_block tall [dict create \
    die {32 111} core {1.08 1.08 30.92 109.62} cells 260 flops 24 reach 3 seed 5 \
    route_script $route macros $five before_place [list $connect_script]]]

  #------------------------------------------------------------------------------
  # Run configurations
  #------------------------------------------------------------------------------

  # Only macro guides may be tried, and timing does not stop them
  proc chain_config {odb name {extra {}}} {
    set config [unit::config_for $odb asap7 -macros fakeram7_128x64]
    dict set config route_script $::route
    dict set config out_dir [unit::path ${name}_out]
    dict set config floorplan [unit::floorplan_scripts asap7]
    dict set config caps {padding 0 blockage 0 gap 0 macro 2 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000 pin_density 1000 channel_width_um 0.5}
    dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}
    return [dict merge $config $extra]
  }

  set chain_run [unit::attempt {unit::relieve_run chain [chain_config $abutted chain]}]
  set held_run  [unit::attempt {unit::relieve_run held [chain_config $opened held {dont_touch ram0}]}]
  set tall_run  [unit::attempt {unit::relieve_run tall [chain_config $tall tall]}]

  #------------------------------------------------------------------------------
  # Helpers
  #------------------------------------------------------------------------------

  proc report_of {run} {
    if {![dict exists $run report]} {
      error "relief run failed: [dict get $run output]"
    }
    return [dict get $run report]
  }

  # Macro pin edge spots of a report, keyed by their two macros
  proc edge_spots {report} {
    set spots {}
    foreach spot [dict get $report hotspots] {
      set channel [dict get $spot channel]
      if {$channel eq "" || $channel eq "null" || ![dict exists $channel hazard_pins]
          || [dict get $channel hazard_pins] eq "null"} {
        continue
      }
      set edges [dict get $channel edges]
      dict set spots "[lindex $edges 0] [lindex $edges 2]" $spot
    }
    return $spots
  }

  proc changes_of {report spot} {
    return [lmap change [dict get $report changes] {
      if {[dict get $change hotspot] ne [dict get $spot id]} continue
      set change
    }]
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

  # Hazard pins of each joint, from the macro places alone: rd_out[0] of the
  # upper macro lies 0.048 um above its bottom edge, and M4 needs 0.072 um
  # from the lower macro's obstruction, so a joint with less than 0.024 um
  # of gap has one hazard pin (section 7.3's worked example)
  proc joint_hazards {places} {
    set counts {}
    foreach lower [lrange $places 0 end-1] upper [lrange $places 1 end] {
      set gap [expr {[lindex $upper 2] - [lindex $lower 2] - 21600}]
      dict set counts "[lindex $lower 0] [lindex $upper 0]" [expr {$gap < 24 ? 1 : 0}]
    }
    return $counts
  }

  proc um {value} {
    return [format %.3f $value]
  }
}

#------------------------------------------------------------------------------
# Two hazardous joints, room below the stack
#------------------------------------------------------------------------------

test chain-1 {both joints of the abutted stack are macro pin edge spots, the lower first} -setup unit::ready -body {
  set spots [edge_spots [report_of $chain_run]]
  set ids [lmap key [dict keys $spots] {dict get $spots $key id}]
  list [dict keys $spots] [lmap key [dict keys $spots] {dict get $spots $key channel hazard_pins before}] \
    [expr {[string range [lindex $ids 0] 1 end] + 1 == [string range [lindex $ids 1] 1 end]}]
} -result {{{ram0 ram1} {ram1 ram2}} {1 1} 1}

test chain-2 {the upper joint's guide moves ram1 with ram0 below it, keeping the lower joint open} -setup unit::ready -body {
  set report [report_of $chain_run]
  set spots [edge_spots $report]
  lmap key {{ram0 ram1} {ram1 ram2}} {
    lmap change [changes_of $report [dict get $spots $key]] {
      list [dict get $change verdict] [dict get $change args insts] [dict get $change args side]
    }
  }
} -result {{{kept ram0 lower}} {{kept {ram0 ram1} lower}}}

test chain-3 {after both guides each joint has 0.048 um, and ram2 has not moved} -setup unit::ready -body {
  report_of $chain_run
  macro_places [file join [dict get $chain_run out_dir] relieved.odb]
} -result {{ram0 6000 1254 R0} {ram1 6000 22902 R0} {ram2 6000 44550 R0}}

test chain-4 {both spots are relieved, and hazard pins after match the final places} -setup unit::ready -body {
  set report [report_of $chain_run]
  set spots [edge_spots $report]
  set counted [joint_hazards [macro_places [file join [dict get $chain_run out_dir] relieved.odb]]]
  lmap key {{ram0 ram1} {ram1 ram2}} {
    set spot [dict get $spots $key]
    list [dict get $spot result] [dict get $spot channel hazard_pins after] [dict get $counted $key]
  }
} -result {{relieved 0 0} {relieved 0 0}}

test chain-5 {the change list replays onto a fresh copy with the same placement} -setup unit::ready -body {
  report_of $chain_run
  set replayed [unit::path chain_replayed.odb]
  set result [unit::tool replay [dict get $chain_run file] -changes [dict get $chain_run changes] \
                -output $replayed]
  if {[dict get $result status] != 0} {
    error "replay failed: [unit::tail_of [dict get $result log] 8]"
  }
  unit::snapshot_diff [unit::snapshot [file join [dict get $chain_run out_dir] relieved.odb]] \
    [unit::snapshot $replayed]
} -result {}

#------------------------------------------------------------------------------
# The only side would close the lower joint
#------------------------------------------------------------------------------

test chain-6 {with ram0 dont-touch and no room above, the upper joint gets no candidate} -setup unit::ready -body {
  set report [report_of $held_run]
  set spots [edge_spots $report]
  set spot [dict get $spots {ram1 ram2}]
  list [dict keys $spots] [dict get $spot changes tried] [llength [dict get $report changes]] \
    [dict get $spot result] [dict get $spot channel hazard_pins after] \
    [lmap key {needed_um shift_um room_um} {um [dict get $spot arithmetic clearance $key]}]
} -result {{{ram1 ram2}} {} 0 unfixable 1 {0.024 0.048 0.000}}

test chain-7 {the reason names ram0 and the gap the lower joint would be left with} -setup unit::ready -body {
  set spot [dict get [edge_spots [report_of $held_run]] {ram1 ram2}]
  set reason [dict get $spot reason]
  list [regexp {ram0 may not move, and moving ram1 without it would leave their gap 0\.000 um,\
    below the 0\.024 um} $reason] [regexp {room} $reason]
} -result {1 1}

test chain-8 {no macro of the held stack moves} -setup unit::ready -body {
  report_of $held_run
  macro_places [file join [dict get $held_run out_dir] relieved.odb]
} -result {{ram0 6000 1302 R0} {ram1 6000 22950 R0} {ram2 6000 44550 R0}}

#------------------------------------------------------------------------------
# Five abutted, room above only
#------------------------------------------------------------------------------

# The lower side of every joint above the first has fewer macros, but it
# would close the joint below, so each guide moves the macros above it
test chain-9 {each of the four guides moves every macro above its joint} -setup unit::ready -body {
  set report [report_of $tall_run]
  set spots [edge_spots $report]
  list [dict keys $spots] [lmap key [dict keys $spots] {
    lmap change [changes_of $report [dict get $spots $key]] {
      list [dict get $change verdict] [dict get $change args side] [dict get $change args insts]
    }
  }]
} -result {{{ram0 ram1} {ram1 ram2} {ram2 ram3} {ram3 ram4}} {{{kept upper {ram4 ram3 ram2 ram1}}} {{kept upper {ram4 ram3 ram2}}} {{kept upper {ram4 ram3}}} {{kept upper ram4}}}}

test chain-10 {every joint ends 0.048 um open, relieved in the report and in the final places} -setup unit::ready -body {
  set report [report_of $tall_run]
  set spots [edge_spots $report]
  set places [macro_places [file join [dict get $tall_run out_dir] relieved.odb]]
  set counted [joint_hazards $places]
  list [lmap place $places {lindex $place 2}] [dict get $report status] [lmap key [dict keys $spots] {
    set spot [dict get $spots $key]
    list [dict get $spot result] [dict get $spot channel hazard_pins after] [dict get $counted $key]
  }]
} -result {{1080 22728 44376 66024 87672} clean {{relieved 0 0} {relieved 0 0} {relieved 0 0} {relieved 0 0}}}

#------------------------------------------------------------------------------
# Inner procedures on the opened stack
#------------------------------------------------------------------------------

# Loaded as a relief run loads it, without dont-touch macros
unit::setup {
  set inner_config [unit::write_config inner [chain_config $opened inner]]
  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read $inner_config
  congrelief::load::run
  set congrelief::changes::input_fingerprint [congrelief::changes::fingerprint]
  congrelief::grid::restore_routes
  congrelief::grid::find_clock_nets
  congrelief::timer::update
  congrelief::grid::read_map
  congrelief::hotspot::find
  congrelief::trace::run
  congrelief::timer::record_scenes before
  congrelief::trial::start
  set congrelief::relief::guard [congrelief::timer::guard_set]

  set block [ord::get_db_block]
  set upper_joint ""
  dict for {id spot} $congrelief::hotspots {
    if {[dict exists $spot edge]} {
      if {$upper_joint ne "" || [dict get $spot edge lower] ne "ram1"} {
        error "the opened stack should have one macro pin edge spot, ram1 below ram2"
      }
      set upper_joint $id
    }
  }
  if {$upper_joint eq ""} {
    error "the opened stack has no macro pin edge spot"
  }

  # Places are set directly, without rebuilding the floorplan, since the
  # procedures under test read only macro shapes
  proc set_y {name y} {
    set inst [$::block findInst $name]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$inst getLocation] 0] $y
    $inst setPlacementStatus $status
  }

  proc input_places {} {
    foreach {name y} {ram0 1302 ram1 22950 ram2 44550} {
      set_y $name $y
    }
  }
}

test chain-11 {the gap that the joint of ram0 and ram1 needs is 0.024 um, from 0.048 um or abutted} -setup unit::ready -body {
  set ram0 [$block findInst ram0]
  set ram1 [$block findInst ram1]
  set needs [list [congrelief::trace::pair_clearance $ram0 $ram1]]
  set_y ram0 1350
  lappend needs [congrelief::trace::pair_clearance $ram0 $ram1]
  input_places
  lappend needs [congrelief::trace::pair_clearance $ram1 $ram0]
} -result {24 24 {}}

test chain-12 {the lower side of the upper joint takes ram0 along and the upper side has no room} -setup unit::ready -body {
  set spot [dict get $congrelief::hotspots $upper_joint]
  set clearance [congrelief::relief::edge_clearance $spot]
  set sides [lmap side {upper lower} {
    set stack [dict get $clearance sides $side]
    list $side [dict get $stack macros] [dict get $stack room_dbu] [dict get $stack blocked]
  }]
  set guides [lmap candidate [congrelief::relief::edge_guides $upper_joint $spot] {
    dict get $candidate args insts
  }]
  list $sides $guides
} -result {{{upper ram2 0 {}} {lower {ram0 ram1} 222 {}}} {{ram0 ram1}}}

test chain-13 {the guard counts a joint that closes, and not one that opens or the spot's own} -setup unit::ready -body {
  set state [congrelief::relief::floorplan_state]
  set_y ram1 22902
  set closing [congrelief::relief::closed_abutment $upper_joint $state]
  input_places
  set_y ram2 44598
  set opening [congrelief::relief::closed_abutment $upper_joint $state]
  set open_state [congrelief::relief::floorplan_state]
  input_places
  set own [congrelief::relief::closed_abutment $upper_joint $open_state]
  list [dict get $state abutments] $closing $opening [dict get $open_state abutments] $own
} -result {{{ram1 ram2} 1} {the abutment of ram0 and ram1 would have 1 hazard pin, 0 before} {} {} {}}

test chain-14 {the recount at the end of relief follows the macros both ways} -setup unit::ready -body {
  set saved [dict get $congrelief::hotspots $upper_joint]
  set figures {}

  # Judged relieved, then closed again
  dict set congrelief::hotspots $upper_joint edge_pins {1 0}
  dict set congrelief::hotspots $upper_joint result relieved
  dict set congrelief::hotspots $upper_joint reason ""
  congrelief::relief::recount_edges
  set spot [dict get $congrelief::hotspots $upper_joint]
  lappend figures [dict get $spot edge_pins] [dict get $spot channel hazard_pins] [dict get $spot result] \
    [regexp {hazard pins went from 0 to 1} [dict get $spot reason]]

  # Judged open, then opened by a later move
  dict set congrelief::hotspots $upper_joint result open
  dict set congrelief::hotspots $upper_joint reason "no change kept"
  set_y ram2 44598
  congrelief::relief::recount_edges
  input_places
  set spot [dict get $congrelief::hotspots $upper_joint]
  lappend figures [dict get $spot edge_pins] [dict get $spot channel hazard_pins] [dict get $spot result] \
    [dict get $spot reason]
  dict set congrelief::hotspots $upper_joint $saved
  set figures
} -result {{1 1} {1 1} open 1 {1 0} {1 0} relieved {}}

# Last, because a trial that the guard misses keeps its move
test chain-15 {a trial that moves ram1 down into the lower joint's gap is undone, naming ram0 and ram1} -setup unit::ready -body {
  set spot [dict get $congrelief::hotspots $upper_joint]
  set candidate [congrelief::relief::candidate macro macro $upper_joint \
    {insts ram1 side lower shift_um 0.048} {{macro -inst ram1 -location {6000 22902} -orient R0}} \
    {} {} [congrelief::trial::nets_of_insts ram1] [dict get $spot channel id]]
  set record [congrelief::trial::run $candidate]
  list [dict get $record verdict] [dict get $record reason] \
    [lindex [[$block findInst ram1] getLocation] 1] [congrelief::trace::abutment_counts]
} -result {undone {the abutment of ram0 and ram1 would have 1 hazard pin, 0 before} 22950 {{ram1 ram2} 1}}

unit::end
