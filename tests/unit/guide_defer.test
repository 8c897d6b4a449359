#==============================================================================
# guide_defer.test  Guide growth left to the final look-ahead, reused figures
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block and run configuration
  #------------------------------------------------------------------------------

  # rd_out[0] and rd_out[1] of every macro drive a buffer each, so that
  # rd_out[0] of the upper macro is a hazard pin on the abutment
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

  # Two abutted fakeram7_128x64 at the left of a wide core, so that the
  # right half of the block lies far from the macros and their nets
  set route [unit::route_script asap7 0.5]
  set stack [unit::build_block stack [dict create \
    die {50 50} core {1.08 1.08 48.92 48.6} cells 260 flops 24 reach 3 seed 5 \
    route_script $route before_place [list $connect_script] \
    macros {{ram0 fakeram7_128x64 6.0 1.08 R0} {ram1 fakeram7_128x64 6.0 22.68 R0}}]]

  # Only macro guides, and timing does not stop them
  set config [unit::config_for $stack asap7 -macros fakeram7_128x64]
  dict set config route_script $route
  dict set config out_dir [unit::path stack_out]
  dict set config floorplan [unit::floorplan_scripts asap7]
  dict set config caps {padding 0 blockage 0 gap 0 macro 2 pin_swap 0 buffer 0}
  dict set config thresholds {guard_band_ns -1000 pin_density 1000 channel_width_um 0.5}
  dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}
  set config_file [unit::write_config stack $config]

  #------------------------------------------------------------------------------
  # Input loaded as a relief run loads it
  #------------------------------------------------------------------------------

  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read $config_file
  congrelief::liberty::hold_limit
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
  set lookahead_off [dict get $congrelief::config lookahead]
  set lookahead_on [dict create enable 1 script [unit::path stand_in_lookahead.tcl] vars {}]

  # The one spot is the abutment, and its guide moves ram1 up
  set edge_id ""
  dict for {id spot} $congrelief::hotspots {
    if {[dict exists $spot edge]} {
      set edge_id $id
    }
  }
  if {$edge_id eq "" || [dict size $congrelief::hotspots] != 1} {
    error "the stack should have exactly one spot, its abutment: [dict keys $congrelief::hotspots]"
  }
  set edge_keys [congrelief::trial::spot_keys [dict get $congrelief::hotspots $edge_id]]
  proc guide {} {
    set guides [congrelief::relief::edge_guides $::edge_id [dict get $::congrelief::hotspots $::edge_id]]
    if {[llength $guides] == 0} {
      error "the abutment has no guide candidate"
    }
    return [lindex $guides 0]
  }
  set guide_insts [dict get [guide] args insts]

  #------------------------------------------------------------------------------
  # GCells chosen for the growth
  #------------------------------------------------------------------------------

  proc distance {a b} {
    lassign [split $a ,] ac ar
    lassign [split $b ,] bc br
    return [expr {max(abs($ac - $bc), abs($ar - $br))}]
  }

  proc nearest {key keys} {
    set best 1000000
    foreach other $keys {
      set best [expr {min($best, [distance $key $other])}]
    }
    return $best
  }

  # Everything the guide touches by the terms of the look-ahead's blame:
  # the GCells under the moving macros and those of the pins and routes of
  # every net on them
  set touched {}
  foreach name $guide_insts {
    set box [[$block findInst $name] getBBox]
    for {set c [congrelief::grid::column_of [$box xMin]]} {$c <= [congrelief::grid::column_of [$box xMax]]} {incr c} {
      for {set r [congrelief::grid::row_of [$box yMin]]} {$r <= [congrelief::grid::row_of [$box yMax]]} {incr r} {
        dict set touched $c,$r 1
      }
    }
  }
  foreach name [dict get [guide] nets] {
    set net [$block findNet $name]
    foreach key [congrelief::grid::net_gcells $name] {
      dict set touched $key 1
    }
    foreach iterm [$net getITerms] {
      dict set touched [congrelief::grid::iterm_gcell $iterm] 1
    }
    foreach bterm [$net getBTerms] {
      dict set touched [congrelief::grid::pin_gcell $bterm] 1
    }
  }
  set touched [dict keys $touched]

  # First layer with capacity and no overflow in a GCell
  proc free_layer {key} {
    foreach layer [dict keys [dict get $::congrelief::grid layers]] {
      if {[dict exists $::congrelief::grid cap $layer $key]
          && [congrelief::grid::overflow_at $layer $key] == 0} {
        return $layer
      }
    }
    return ""
  }

  # Growth goes to a GCell at least four GCells from anything touched and
  # from the spot (far), to a neighbour of the spot (ring) and to a GCell
  # given to a second spot (other). Blame is looked for next to far (next)
  # and at a GCell as far from the guide but more than two from far
  # (control).
  set far ""
  set control ""
  set other ""
  set cols [dict get $congrelief::grid cols]
  set rows [dict get $congrelief::grid rows]
  for {set c 0} {$c < $cols} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
      set key $c,$r
      if {[nearest $key [concat $touched $edge_keys]] < 4 || [free_layer $key] eq ""
          || $c == 0 || $r == 0 || $c == $cols - 1 || $r == $rows - 1} {
        continue
      }
      if {$far eq ""} {
        set far $key
      } elseif {$control eq "" && [distance $key $far] > 3} {
        set control $key
      } elseif {$other eq "" && $control ne "" && [distance $key $far] > 3 && [distance $key $control] > 3} {
        set other $key
      }
    }
  }
  if {$far eq "" || $control eq "" || $other eq ""} {
    error "the block has too few GCells far from the guide: far '$far' control '$control' other '$other'"
  }
  lassign [split $far ,] far_c far_r
  set next [expr {$far_c + 1}],$far_r
  set ring ""
  foreach key [congrelief::relief::neighbours [lindex $edge_keys 0]] {
    if {$key ni $edge_keys && [free_layer $key] ne ""} {
      set ring $key
      break
    }
  }
  if {$ring eq ""} {
    error "no ring GCell of the spot has a layer free of overflow"
  }
  set far_layer [free_layer $far]
  set ring_layer [free_layer $ring]
  set other_layer [free_layer $other]
  puts "spot $edge_keys, far $far $far_layer, ring $ring $ring_layer, other $other $other_layer,\
    control $control, guide moves $guide_insts"

  #------------------------------------------------------------------------------
  # Growth after the guide
  #------------------------------------------------------------------------------

  # The map that a trial reads after the guide's full route is given one
  # track of overflow on the listed GCells and layers, where the route
  # itself left none. Only that first reading is changed: the reading
  # after an undo is the router's own. The growth is a stand-in for the
  # shifted routes of a real guide, which the block cannot be made to show
  # on demand.
  proc with_growth {cells script} {
    set ::growth $cells
    rename ::congrelief::grid::reread_map ::congrelief::grid::reread_map_real
    proc ::congrelief::grid::reread_map {} {
      set grid [reread_map_real]
      foreach cell $::growth {
        lassign $cell key layer
        dict set grid use $layer $key [expr {[dict get $grid cap $layer $key] + 1}]
      }
      set ::growth {}
      set ::congrelief::grid $grid
      return $grid
    }
    try {
      return [uplevel 1 $script]
    } finally {
      rename ::congrelief::grid::reread_map {}
      rename ::congrelief::grid::reread_map_real ::congrelief::grid::reread_map
    }
  }

  proc macro_places {} {
    return [lmap name {ram0 ram1} {
      set inst [$::block findInst $name]
      list $name {*}[$inst getLocation] [$inst getOrient]
    }]
  }
  set input_places [macro_places]

  # GCells recorded with a change, as "col,row layer"
  proc recorded {record} {
    if {![dict exists $record deferred_overflow]} {
      return {}
    }
    return [lsort [lmap item [dict get $record deferred_overflow] {lrange $item 0 1}]]
  }

  proc names_gcell {text key} {
    lassign [split $key ,] c r
    return [regexp "(^|\[^0-9.+\])${c}(,|, | )${r}(\$|\[^0-9.\])" $text]
  }
}

#------------------------------------------------------------------------------
# Without a final look-ahead
#------------------------------------------------------------------------------

unit::setup {
  dict set congrelief::config lookahead $lookahead_off
  set congrelief::relief::exclude {}
  set off_record [with_growth [list [list $far $far_layer]] {congrelief::trial::run [guide]}]
  set off_places [macro_places]
}

test defer-1 {without a look-ahead, growth far from the guide refuses it as before} -setup unit::ready -body {
  list [dict get $off_record verdict] [regexp {overflow} [dict get $off_record reason]] \
    [names_gcell [dict get $off_record reason] $far] [recorded $off_record] \
    [expr {$off_places eq $input_places}]
} -result {undone 1 1 {} 1}

#------------------------------------------------------------------------------
# Another spot's GCell, with the look-ahead on
#------------------------------------------------------------------------------

unit::setup {
  dict set congrelief::config lookahead $lookahead_on
  lassign [split $other ,] other_c other_r
  dict set congrelief::hotspots HX [dict create id HX class dense_logic result open reason "" \
    gcells [dict create count 1 list [list [list $other_c $other_r]]] overflow {1 1}]
  set other_record [with_growth [list [list $other $other_layer]] {congrelief::trial::run [guide]}]
  dict unset congrelief::hotspots HX
  dict set congrelief::config lookahead $lookahead_off
  set other_places [macro_places]
}

test defer-2 {with the look-ahead on, growth in another spot's GCell still refuses the guide} -setup unit::ready -body {
  list [dict get $other_record verdict] [names_gcell [dict get $other_record reason] $other] \
    [recorded $other_record] [expr {$other_places eq $input_places}]
} -result {undone 1 {} 1}

#------------------------------------------------------------------------------
# A feedback round, whose list a final look-ahead judges
#------------------------------------------------------------------------------

unit::setup {
  set congrelief::relief::exclude {{padding H9 {cells 3}}}
  set round_record [with_growth [list [list $far $far_layer]] {congrelief::trial::run [guide]}]
  set congrelief::relief::exclude {}
  set round_places [macro_places]
  set round_id [dict get $round_record id]
  if {[dict get $round_record verdict] eq "kept"} {
    congrelief::trial::revert $round_id
    congrelief::grid::reread_map
  }
  set reverted_places [macro_places]
}

test defer-3 {in a feedback round, growth in no other spot's GCell is recorded and the guide kept} -setup unit::ready -body {
  list [dict get $round_record verdict] [recorded $round_record] \
    [names_gcell [dict get $round_record reason] $far] [expr {$round_places ne $input_places}]
} -result [list kept [list [list $far $far_layer]] 1 1]

#------------------------------------------------------------------------------
# The look-ahead on
#------------------------------------------------------------------------------

unit::setup {
  if {$reverted_places ne $input_places} {
    error "the round's guide was not taken back: $reverted_places"
  }
  dict set congrelief::config lookahead $lookahead_on
  set on_record [with_growth [list [list $far $far_layer] [list $ring $ring_layer]] \
                   {congrelief::trial::run [guide]}]
  dict set congrelief::config lookahead $lookahead_off
  set on_id [dict get $on_record id]
  set on_places [macro_places]
  puts "round guide: [dict get $round_record reason]"
  puts "guide with the look-ahead on: [dict get $on_record reason]"
}

test defer-4 {with the look-ahead on, growth far away and in the ring is recorded and the guide kept} -setup unit::ready -body {
  list [dict get $on_record verdict] [recorded $on_record] \
    [names_gcell [dict get $on_record reason] $far] [names_gcell [dict get $on_record reason] $ring] \
    [expr {$on_places ne $input_places}] \
    [expr {[dict get $congrelief::changes $on_id verdict] eq "kept"}]
} -result [list kept [lsort [list [list $far $far_layer] [list $ring $ring_layer]]] 1 1 1 1]

#------------------------------------------------------------------------------
# Blame by the final look-ahead
#------------------------------------------------------------------------------

unit::setup {
  # Figures of a look-ahead with overflow in the given GCells only, and
  # the initial one's equal apart from that
  proc metrics_of {cells} {
    set scenes {}
    foreach name [congrelief::timer::scene_names] {
      dict set scenes $name {setup_wns_ns -0.100 setup_tns_ns -1.000 hold_wns_ns 0.010 hold_tns_ns 0.000}
    }
    set total 0
    dict for {key over} $cells {
      incr total $over
    }
    return [dict create overflow $total overflow_cells $cells scenes $scenes failing {} \
              area_um2 100.0 seconds 10.0]
  }

  # Changes blamed for overflow of one track in a GCell, with no spot to
  # reopen or excuse it
  proc blamed_for {key} {
    set saved $::congrelief::hotspots
    set ::congrelief::hotspots {}
    try {
      set metrics [metrics_of [dict create $key 1]]
      set reference [metrics_of {}]
      set lost [congrelief::lookahead::blame [congrelief::lookahead::losses $reference $metrics] \
                  $metrics $reference]
    } finally {
      set ::congrelief::hotspots $saved
    }
    return [lmap loss $lost {list [dict get $loss kind] [dict get $loss changes]}]
  }
}

test defer-5 {the final look-ahead blames the guide for overflow in a recorded GCell} -setup unit::ready -body {
  blamed_for $far
} -result [list [list overflow [list $on_id]]]

test defer-6 {and for overflow next to it} -setup unit::ready -body {
  list [distance $next $far] [expr {[nearest $next $touched] >= 3}] [blamed_for $next]
} -result [list 1 1 [list [list overflow [list $on_id]]]]

test defer-7 {overflow as far from the guide but away from its recorded GCells blames nobody} -setup unit::ready -body {
  list [expr {[distance $control $far] > 2}] [expr {[nearest $control $touched] >= 4}] [blamed_for $control]
} -result {1 1 {{overflow {}}}}

#------------------------------------------------------------------------------
# Figures of an initial look-ahead handed to a run
#------------------------------------------------------------------------------

# Full relief runs on a small block without overflow. The look-ahead
# script is a stand-in that routes the copy without a clock tree and logs
# the database it was started on, one line for each call. The measuring of
# its result, the calibration and the final check are the tool's own.
unit::setup {
  set plain [unit::build_block plain [dict create die {16 16} core {1.08 1.08 14.92 14.92} \
                                        cells 200 flops 24 seed 9]]
  set plain_config [unit::config_for $plain asap7]
  dict set plain_config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  dict set plain_config thresholds {guard_band_ns -1000}
  set calls [unit::path lookahead_calls.txt]
  set stand_in [unit::write_file [unit::path stand_in_lookahead.tcl] [join [list \
    [list set calls $calls] \
    {set handle [open $calls a]} \
    {puts $handle $::env(CONGRELIEF_LOOKAHEAD_IN)} \
    {close $handle} \
    {read_db $::env(CONGRELIEF_LOOKAHEAD_IN)} \
    [list source [dict get $plain_config route_script]] \
    {global_route -allow_congestion} \
    {write_db [file join $::env(CONGRELIEF_LOOKAHEAD_OUT) lookahead.odb]}] \n]\n]
  dict set plain_config lookahead [dict create script $stand_in enable 1 vars {}]

  proc relieve_plain {name args} {
    file delete $::calls
    set config $::plain_config
    dict set config out_dir [unit::path $name]
    set result [unit::tool relieve [unit::write_config $name $config] {*}$args]
    set called {}
    if {[file exists $::calls]} {
      set called [split [string trim [unit::read_file $::calls]] "\n"]
    }
    dict set result called $called
    dict set result out_dir [unit::path $name]
    return $result
  }

  proc report_of {run} {
    set file [file join [dict get $run out_dir] report.json]
    if {![file exists $file]} {
      error "relief wrote no report (exit [dict get $run status]): [unit::tail_of [dict get $run log] 8]"
    }
    return [unit::report_json [dict get $run out_dir]]
  }

  # The run that leaves an initial look-ahead's metrics.tcl
  set first [relieve_plain first]
  set metrics_file [file join [unit::path first] lookahead initial metrics.tcl]
  unit::require_file $metrics_file
  set metrics ""
  source $metrics_file
  set first_metrics $metrics

  # The same figures with a run time no rerun would give
  set given_file [unit::write_file [unit::path given_metrics.tcl] \
    "[unit::read_file $metrics_file]\ndict set metrics seconds 37.25\n"]
  set metrics ""
  source $given_file
  set given $metrics
  set timeless_file [unit::write_file [unit::path timeless_metrics.tcl] \
    "set metrics [list [dict remove $given seconds]]\n"]

  set reused   [relieve_plain reused -calibration $given_file]
  set timeless [relieve_plain timeless -calibration $timeless_file]
  set off      [relieve_plain off -lookahead 0 -calibration $given_file]
  set input [file normalize $plain]
}

test reuse-1 {control: a run without the file starts its initial look-ahead on the input} -setup unit::ready -body {
  set report [report_of $first]
  list [dict get $first status] [lindex [dict get $first called] 0] [llength [dict get $first called]] \
    [dict get $report lookahead outcome] [dict get $report calibration calibrated]
} -result [list 0 [file normalize [unit::path plain.odb]] 2 held true]

test reuse-2 {with the file, no look-ahead runs on the input and only the final one runs} -setup unit::ready -body {
  set called [dict get $reused called]
  list [dict get $reused status] [llength $called] [expr {$input in $called}] \
    [dict get [report_of $reused] lookahead outcome]
} -result {0 1 0 held}

test reuse-3 {the report's initial look-ahead figures are the file's} -setup unit::ready -body {
  set initial [dict get [report_of $reused] lookahead initial]
  set scenes_equal 1
  dict for {name figures} [dict get $given scenes] {
    foreach key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {
      if {abs([dict get $initial scenes $name $key] - [dict get $figures $key]) > 1e-4} {
        set scenes_equal 0
      }
    }
  }
  list [dict get $initial seconds] [expr {[dict get $initial overflow] == [dict get $given overflow]}] \
    [expr {abs([dict get $initial area_um2] - [dict get $given area_um2]) < 1e-3}] \
    [lsort [dict keys [dict get $initial scenes]]] $scenes_equal
} -result [list 37.25 1 1 [lsort [dict keys [dict get $given scenes]]] 1]

test reuse-4 {the map is calibrated from the file as from a look-ahead of its own} -setup unit::ready -body {
  set own [dict get [report_of $first] calibration]
  set from_file [dict get [report_of $reused] calibration]
  list [dict get $from_file calibrated] [lmap key {k b m r} {
    expr {abs([dict get $from_file $key] - [dict get $own $key]) < 1e-4}
  }]
} -result {true {1 1 1 1}}

test reuse-5 {a file without the run time stops the run with LOOKAHEAD, before any look-ahead} -setup unit::ready -body {
  list [dict get $timeless status] [regexp {congrelief: LOOKAHEAD: } [dict get $timeless output]] \
    [dict get $timeless called] [file exists [file join [dict get $timeless out_dir] changes.tcl]] \
    [file exists [file join [dict get $timeless out_dir] relieved.odb]]
} -result {1 1 {} 0 0}

test reuse-6 {with the look-ahead off the file only calibrates the map} -setup unit::ready -body {
  set report [report_of $off]
  list [dict get $off status] [dict get $off called] [dict get $report calibration calibrated] \
    [expr {abs([dict get $report calibration k] - [dict get [report_of $first] calibration k]) < 1e-4}] \
    [dict get $report lookahead initial] [dict get $report lookahead final]
} -result {0 {} true 1 null null}

unit::end
