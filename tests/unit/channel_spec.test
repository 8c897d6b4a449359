#==============================================================================
# channel_spec.test  Macro channels in the report and their guides
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Blocks
  #------------------------------------------------------------------------------

  # Every block holds a column of two fakeram7 macros from the core's
  # bottom edge up, and a bus from registers on its left (u_vsrc) to
  # inverters on its right (u_vdst). Signals route on M2 to M4 only, which
  # the macros block, so the bus passes the column through its channels.
  # The router spreads the excess over the GCells of the whole column, so
  # one spot covers the column and every channel in it.
  set bus_script [unit::write_file [unit::path bus.tcl] {
    set block [ord::get_db_block]
    set flop [blocks::master DFFHQNx1_ASAP7_75t_R]
    set inverter [blocks::master INVx1_ASAP7_75t_R]
    set clock [$block findNet clk]
    set bus [dict get $::blocks::spec bus]
    dict with bus {
      for {set bit 0} {$bit < $bits} {incr bit} {
        set net [odb::dbNet_create $block "vbus\[$bit\]"]
        set driver [odb::dbInst_create $block $flop u_vsrc/vbus_reg_$bit]
        set load [odb::dbInst_create $block $inverter u_vdst/vbus_load_$bit]
        blocks::connect $driver CLK $clock
        blocks::connect $driver QN $net
        blocks::connect $load A $net
        set column [expr {$bit / $rows}]
        set y [expr {$centre + ($bit % $rows - $rows / 2) * 0.27}]
        dict set ::blocks::where $driver [list [expr {$driver_x - 1.2 * $column}] $y]
        dict set ::blocks::where $load [list [expr {$load_x + 0.4 * $column}] $y]
      }
    }
  }]

  # M2 and M4 obstructions over the column outside the core, and over any
  # room left above the upper macro, so that no route passes the column
  # there. They hold no row and are added after the supply grid, because
  # pdngen places no via through an obstruction when it rebuilds the grid.
  set wall_script [unit::write_file [unit::path walls.tcl] {
    set block [ord::get_db_block]
    foreach name {M2 M4} {
      set layer [[ord::get_db_tech] findLayer $name]
      foreach box [dict get $::blocks::spec walls] {
        lassign [lmap value $box {expr {int(round($value * 1000))}}] x0 y0 x1 y1
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      }
    }
  }]

  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M4 0.0
    set_routing_layers -signal M2-M4 -clock M2-M4
  }]

  # ramA lies lower_gap above the core's bottom edge and ramB channel_gap
  # above ramA. The core's top edge lies room above ramB, and the core
  # height must come out in whole rows of 0.27 um.
  proc column_block {name master lower_gap channel_gap room bits rows left} {
    set size [dict get {fakeram7_64x21 {5.51 11.2} fakeram7_64x25 {13.11 6.0}} $master]
    lassign $size width height
    set margin 1.08
    set x [expr {$margin + $left}]
    set lower_y [expr {$margin + $lower_gap}]
    set upper_y [expr {$lower_y + $height + $channel_gap}]
    set top [expr {$upper_y + $height + $room}]
    set core_rows [expr {($top - $margin) / 0.27}]
    if {abs($core_rows - round($core_rows)) > 1e-6} {
      error "$name: the core height [expr {$top - $margin}] um is not whole rows"
    }
    set right [expr {$x + $width + 8.1}]
    set die [list [expr {$right + $margin}] [expr {$top + $margin}]]
    set walls [list [list $x 0 [expr {$x + $width}] $margin] \
                 [list $x [expr {$upper_y + $height}] [expr {$x + $width}] [lindex $die 1]]]
    set bus [dict create bits $bits rows $rows centre [expr {$lower_y + $height + $channel_gap / 2}] \
               driver_x [expr {$x - 3.0}] load_x [expr {$x + $width + 2.2}]]
    return [unit::build_block $name [dict create \
      die $die core [list $margin $margin $right $top] cells 40 flops 6 reach 2 seed 3 \
      cluster {1.5 1.5 5.0 4.0 1.0} route_script $::route \
      port_exclude [list top:* right:* bottom:[expr {int($x - 1)}]-[expr {int(ceil([lindex $die 0]))}]] \
      macros [list [list ramA $master $x $lower_y R0] [list ramB $master $x $upper_y R0]] \
      bus $bus walls $walls before_place [list $::bus_script] after_place [list $::wall_script]]]
  }

  # Two channels in one column, 0.27 um and 0.55 um: the core edge to ramA
  # and ramA to ramB, and the same with the widths exchanged
  set wide_pair [column_block wide_pair fakeram7_64x21 0.27 0.55 0 100 34 8.1]
  set wide_edge [column_block wide_edge fakeram7_64x21 0.55 0.27 0 100 34 8.1]

  # Two fakeram7_64x25 (13.11 x 6 um), ramA on the core's bottom edge and
  # 0.54 um up to ramB. Above ramB lie 1.77 um of room, more than the
  # channel width, under a bus of 250 bits, or only 0.15 um under 330 bits.
  set guided [column_block guided fakeram7_64x25 0 0.54 1.77 250 30 12.96]
  set screened [column_block screened fakeram7_64x25 0 0.54 0.15 330 30 17.28]

  #------------------------------------------------------------------------------
  # Runs
  #------------------------------------------------------------------------------

  proc base_config {odb name master} {
    set config [unit::config_for $odb asap7 -macros $master]
    dict set config route_script $::route
    dict set config out_dir [unit::path ${name}_out]
    dict set config thresholds {guard_band_ns -1000 pin_density 1000 channel_width_um 1.14}
    return $config
  }

  proc analysis {odb name} {
    set config [base_config $odb $name fakeram7_64x21]
    set result [unit::tool analyze [unit::write_config $name $config]]
    if {[dict get $result status] != 0} {
      error "analyze $name failed: [unit::tail_of [dict get $result log] 6]"
    }
    return [unit::report_json [dict get $config out_dir]]
  }

  # Only macro guides may be tried, and timing does not stop them
  proc guide_config {odb name master {floorplan 1}} {
    set config [base_config $odb $name $master]
    if {$floorplan} {
      dict set config floorplan [unit::floorplan_scripts asap7]
    }
    dict set config caps {padding 0 blockage 0 gap 0 macro 2 pin_swap 0 buffer 0}
    dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}
    return $config
  }

  set wide_pair_report [unit::attempt {analysis $wide_pair wide_pair}]
  set wide_edge_report [unit::attempt {analysis $wide_edge wide_edge}]
  set guided_run  [unit::attempt {unit::relieve_run guided [guide_config $guided guided fakeram7_64x25]}]
  set plain_run   [unit::attempt {unit::relieve_run plain [guide_config $guided plain fakeram7_64x25 0]}]
  set screen_run  [unit::attempt {unit::relieve_run screened [guide_config $screened screened fakeram7_64x25]}]

  #------------------------------------------------------------------------------
  # Helpers
  #------------------------------------------------------------------------------

  proc report_of {result} {
    if {[dict exists $result hotspots]} {
      return $result
    }
    if {[dict exists $result report]} {
      return [dict get $result report]
    }
    error "run failed: [dict get $result output]"
  }

  proc three {value} {
    return [format %.3f $value]
  }

  # Channel edges as a sorted pair of {name side}
  proc edge_pair {edges} {
    return [lsort [list [lrange $edges 0 1] [lrange $edges 2 3]]]
  }

  proc channel_spots {report} {
    return [lmap spot [dict get $report hotspots] {
      if {[dict get $spot channel] in {"" null}} continue
      set spot
    }]
  }

  # The one spot of a report charged to a channel
  proc channel_spot {report} {
    set spots [channel_spots $report]
    if {[llength $spots] != 1} {
      error "[llength $spots] spots are charged to a channel where one is expected"
    }
    return [lindex $spots 0]
  }

  proc changes_of {report spot} {
    return [lmap change [dict get $report changes] {
      if {[dict get $change hotspot] ne [dict get $spot id]} continue
      set change
    }]
  }

  proc macro_places {odb} {
    set places {}
    dict for {name entry} [dict get [unit::snapshot $odb] insts] {
      if {[regexp {^ram[AB]$} $name]} {
        lappend places [list $name {*}[lrange $entry 1 3]]
      }
    }
    return [lsort -index 0 $places]
  }

  # Gap between ramA's top and ramB's bottom, in DBU
  proc gap_of {places} {
    set lower [lindex [lsearch -inline -index 0 $places ramA] 2]
    set upper [lindex [lsearch -inline -index 0 $places ramB] 2]
    return [expr {$upper - $lower - $::macro_height}]
  }
  set macro_height 6000

  #------------------------------------------------------------------------------
  # Channel figures from the input database
  #------------------------------------------------------------------------------

  # Strip of a horizontal channel of the column in DBU, between ramA's top
  # and ramB's bottom, or between the core's bottom edge and ramA's bottom
  proc strip {odb which} {
    set db [unit::open_db $odb]
    set block [unit::block_of $db]
    set lower [[$block findInst ramA] getBBox]
    set upper [[$block findInst ramB] getBBox]
    set core [$block getCoreArea]
    switch $which {
      pair { set box [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]] }
      edge { set box [list [$lower xMin] [$core yMin] [$lower xMax] [$lower yMin]] }
    }
    unit::close_db $db
    return $box
  }

  # The same strip for a channel's reported edges
  proc channel_strip {odb edges} {
    switch -- [edge_pair $edges] {
      {{ramA top} {ramB bottom}}    { return [strip $odb pair] }
      {{core bottom} {ramA bottom}} { return [strip $odb edge] }
    }
    error "no channel of the column has the edges $edges"
  }

  # Area in um2 that the GCells of a spot share with a strip
  proc overlap_um2 {grid spot box} {
    set size [expr {[dict get $grid gcell_um] * 1000}]
    lassign [dict get $grid origin] origin_x origin_y
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach cell [dict get $spot gcells list] {
      lassign $cell column row
      set gx0 [expr {$origin_x * 1000 + $column * $size}]
      set gy0 [expr {$origin_y * 1000 + $row * $size}]
      set width [expr {min($x1, $gx0 + $size) - max($x0, $gx0)}]
      set height [expr {min($y1, $gy0 + $size) - max($y0, $gy0)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + $width * $height / 1e6}]
      }
    }
    return $area
  }

  # Tracks along a horizontal strip: the track positions of each horizontal
  # routing layer that lie strictly inside it
  proc tracks_inside {odb y0 y1} {
    set db [unit::open_db $odb]
    set block [unit::block_of $db]
    set counts {}
    foreach name {M2 M4} {
      set grid [$block findTrackGrid [[$db getTech] findLayer $name]]
      set count 0
      foreach y [lsort -unique -integer [$grid getGridY]] {
        if {$y > $y0 && $y < $y1} {
          incr count
        }
      }
      dict set counts $name $count
    }
    unit::close_db $db
    return $counts
  }

  # Signal nets whose saved guides enter the strip, with their stem, the
  # modules of their driver and loads, and the GCells of the strip that
  # each uses on M2 and on M4
  proc crossing_nets {odb box} {
    lassign $box x0 y0 x1 y1
    set db [unit::open_db $odb]
    set block [unit::block_of $db]
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set along {}
      set inside 0
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
          set inside 1
          set layer [[$guide getLayer] getName]
          if {$layer in {M2 M4}} {
            lappend along [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      if {!$inside} {
        continue
      }
      set from {}
      set to {}
      foreach iterm [$net getITerms] {
        set module [join [lrange [split [[$iterm getInst] getName] /] 0 end-1] /]
        if {[$iterm isOutputSignal]} {
          lappend from $module
        } else {
          lappend to $module
        }
      }
      regsub {\[\d+\]$} [$net getName] {} stem
      dict set nets [$net getName] [dict create stem $stem from [lsort -unique $from] \
        to [lsort -unique $to] along [lsort -unique $along]]
    }
    unit::close_db $db
    return $nets
  }

  # Buses by the rule of the specification: crossing nets grouped by stem
  # and by the modules of driver and loads, each as {stem nets from to}
  proc expected_buses {nets} {
    set groups {}
    dict for {name net} $nets {
      dict incr groups [list [dict get $net stem] [dict get $net from] [dict get $net to]]
    }
    set buses {}
    dict for {key count} $groups {
      lassign $key stem from to
      lappend buses [list $stem $count $from $to]
    }
    return [lsort $buses]
  }

  proc reported_buses {channel} {
    return [lsort [lmap bus [dict get $channel buses] {
      list [dict get $bus stem] [dict get $bus nets] [dict get $bus from] [dict get $bus to]
    }]]
  }

  # GCell columns and rows of the report's grid that a box overlaps
  proc gcell_span {grid box} {
    lassign $box x0 y0 x1 y1
    set size [expr {int(round([dict get $grid gcell_um] * 1000))}]
    set columns [expr {($x1 - 1) / $size - $x0 / $size + 1}]
    set rows [expr {($y1 - 1) / $size - $y0 / $size + 1}]
    return [list $columns $rows]
  }

  # A layer's figure in a channel's tracks, which may be a dictionary by
  # layer or, for a single layer, a number
  proc layer_tracks {tracks layer} {
    if {[string is double -strict $tracks]} {
      return $tracks
    }
    if {[dict exists $tracks $layer]} {
      return [dict get $tracks $layer]
    }
    return 0
  }
}
#------------------------------------------------------------------------------
# A spot over two channels
#------------------------------------------------------------------------------

# The bus overflows the whole column, so one spot covers both channels of
# the column. Both are 5.51 um long, so the one twice as wide (0.55 um
# against 0.27 um) is the one the spot overlaps most, by the area that the
# spot's GCells share with each strip.
proc charge_result {odb result} {
  set report [report_of $result]
  set spot [channel_spot $report]
  set channel [dict get $spot channel]
  set areas {}
  foreach which {pair edge} {
    dict set areas $which [overlap_um2 [dict get $report grid] $spot [strip $odb $which]]
  }
  set most [expr {[dict get $areas pair] > [dict get $areas edge] ? "pair" : "edge"}]
  set charged [expr {[channel_strip $odb [dict get $channel edges]] eq [strip $odb $most]}]
  list [llength [dict get $report hotspots]] [dict get $spot class] \
    [expr {[dict get $areas pair] > 0 && [dict get $areas edge] > 0}] \
    [expr {$charged ? "charged to $most" : "charged to [edge_pair [dict get $channel edges]], not $most"}] \
    [three [dict get $channel width_um]] [three [dict get $channel length_um]]
}

test channel_spec-1 {a spot over both channels is charged to the wider one, between ramA and ramB} -setup unit::ready -body {
  charge_result $wide_pair $wide_pair_report
} -result {1 macro_channel 1 {charged to pair} 0.550 5.510}

test channel_spec-2 {with the widths exchanged the spot is charged to the channel at the core edge} -setup unit::ready -body {
  charge_result $wide_edge $wide_edge_report
} -result {1 macro_channel 1 {charged to edge} 0.550 5.510}

# The channel between the macros is also named alone, by the spot of a
# column whose only channel it is (ramA sits on the core edge, and the
# room above ramB is wider than channel_width_um)
test channel_spec-3 {the spot of a column with one channel names it with its edges, width and length} -setup unit::ready -body {
  set spot [channel_spot [report_of $guided_run]]
  set channel [dict get $spot channel]
  list [dict get $spot class] [edge_pair [dict get $channel edges]] [three [dict get $channel width_um]] \
    [three [dict get $channel length_um]]
} -result {macro_channel {{ramA top} {ramB bottom}} 0.540 13.110}

#------------------------------------------------------------------------------
# Buses and tracks of the charged channel
#------------------------------------------------------------------------------

# The expected buses come from the saved guides of the input: every signal
# net with a guide in the channel's strip, grouped by stem and by the
# modules of its driver and loads. Only the bus reaches the column.
proc bus_result {odb result} {
  set channel [dict get [channel_spot [report_of $result]] channel]
  set expected [expected_buses [crossing_nets $odb [channel_strip $odb [dict get $channel edges]]]]
  set reported [reported_buses $channel]
  list [llength $expected] [expr {[lindex $expected 0 1] >= 5}] \
    [expr {$reported eq $expected ? "equal" : "$reported instead of $expected"}]
}

test channel_spec-4 {the buses of both channels are the nets that cross them, by stem and modules} -setup unit::ready -body {
  list [bus_result $guided $guided_run] [bus_result $wide_edge $wide_edge_report]
} -result {{1 1 equal} {1 1 equal}}

# The tracks along a horizontal channel are those of M2 and M4 inside its
# gap, from the block's track grids: M2 has seven tracks in every 0.27 um
# row and M4 one every 0.048 um, so the 0.54 um gap between the macros
# and the 0.55 um gap at the core edge hold about 14 and 11. The figure
# may be given for one cross-section or summed over the GCell columns that
# the channel spans, so it lies between the two, and it never counts
# tracks under the macros.
proc tracks_result {odb result} {
  set report [report_of $result]
  set channel [dict get [channel_spot $report] channel]
  set box [channel_strip $odb [dict get $channel edges]]
  set inside [tracks_inside $odb [lindex $box 1] [lindex $box 3]]
  lassign [gcell_span [dict get $report grid] $box] columns
  set verdicts {}
  foreach layer {M2 M4} {
    set count [dict get $inside $layer]
    set figure [layer_tracks [dict get $channel tracks] $layer]
    if {$figure >= $count && $figure <= $count * $columns} {
      lappend verdicts "$layer ok"
    } else {
      lappend verdicts "$layer $figure, not from $count to $count x $columns"
    }
  }
  return $verdicts
}

test channel_spec-5 {the tracks of both channels are the M2 and M4 tracks of their gaps} -setup unit::ready -body {
  list [tracks_result $guided $guided_run] [tracks_result $wide_edge $wide_edge_report]
} -result {{{M2 ok} {M4 ok}} {{M2 ok} {M4 ok}}}

# A bus needs one track along the channel for each of its nets, or, summed
# over the channel's GCells as the tracks may be, one for every GCell of
# the strip where a net runs along it. Guides hold every GCell and layer
# of the route and the boxes of its via stacks, so the GCells of the strip
# that a net's M2 and M4 guides cover bound that sum from above.
proc bus_tracks_result {odb result} {
  set report [report_of $result]
  set channel [dict get [channel_spot $report] channel]
  set box [channel_strip $odb [dict get $channel edges]]
  lassign $box x0 y0 x1 y1
  set size [expr {int(round([dict get $report grid gcell_um] * 1000))}]
  set nets [crossing_nets $odb $box]
  set verdicts {}
  foreach bus [dict get $channel buses] {
    set count 0
    set summed 0
    dict for {name net} $nets {
      if {[dict get $net stem] ne [dict get $bus stem]} continue
      incr count
      foreach guide [dict get $net along] {
        lassign $guide layer gx0 gy0 gx1 gy1
        set columns [expr {(min($gx1, $x1) - 1) / $size - max($gx0, $x0) / $size + 1}]
        set rows [expr {(min($gy1, $y1) - 1) / $size - max($gy0, $y0) / $size + 1}]
        incr summed [expr {max(0, $columns) * max(0, $rows)}]
      }
    }
    set figure [dict get $bus tracks]
    if {$count > 0 && $figure >= $count && $figure <= $summed} {
      lappend verdicts "[dict get $bus stem] ok"
    } else {
      lappend verdicts "[dict get $bus stem] $figure, not from $count to $summed"
    }
  }
  return $verdicts
}

test channel_spec-6 {each bus gives the tracks its nets need along the channel} -setup unit::ready -body {
  list [bus_tracks_result $guided $guided_run] [bus_tracks_result $wide_edge $wide_edge_report]
} -result {{{vbus ok}} {{vbus ok}}}

#------------------------------------------------------------------------------
# A guide that the track screen lets through
#------------------------------------------------------------------------------

# ramA sits on the core edge and cannot move, and ramB has 1.77 um of room
# above it. The 0.54 um gap between them holds about 14 M2 and 11 M4
# tracks, far fewer than the 250 bits of the bus, so a guide that moves
# ramB up is tried and kept.
test channel_spec-7 {a macro guide that moves ramB up is tried and kept for the channel's spot} -setup unit::ready -body {
  set report [report_of $guided_run]
  set spot [channel_spot $report]
  set guides [lmap change [changes_of $report $spot] {
    if {[dict get $change kind] ne "macro"} continue
    set change
  }]
  set kept [lmap change $guides {
    if {[dict get $change verdict] ne "kept"} continue
    dict get $change id
  }]
  list [edge_pair [dict get $spot channel edges]] [expr {[llength $guides] >= 1 && [llength $guides] <= 2}] \
    [llength $kept] [expr {[dict get $spot changes kept] eq $kept}]
} -result {{{ramA top} {ramB bottom}} 1 1 1}

# The screen of section 7.5: a move is tried only if the tracks along the
# widened channel cover the tracks its buses need. Each net that crosses
# the channel needs one track, and the widened gap holds the M2 and M4
# tracks inside it once ramB has moved, counted on the block's track grids.
# About 34 nets cross the channel, more than the 25 tracks (14 on M2, 11
# on M4) of its gap before the move, so only a move that widens it enough
# passes.
test channel_spec-8 {every guide tried widens the channel to hold a track for each net that crosses it} -setup unit::ready -body {
  set report [report_of $guided_run]
  set spot [channel_spot $report]
  set box [strip $guided pair]
  set need [dict size [crossing_nets $guided $box]]
  set now [tracks_inside $guided [lindex $box 1] [lindex $box 3]]
  set short [expr {$need > [dict get $now M2] + [dict get $now M4]}]
  set steps [unit::change_steps [dict get $guided_run changes]]
  set verdicts {}
  foreach change [changes_of $report $spot] {
    if {[dict get $change kind] ne "macro"} continue
    set upper_bottom ""
    set inside 0
    foreach step $steps {
      if {[lindex $step 0] eq "change"} {
        set inside [expr {[unit::step_option $step -id] eq [dict get $change id]}]
      } elseif {$inside && [lindex $step 0] eq "macro" && [unit::step_option $step -inst] eq "ramB"} {
        set upper_bottom [lindex [unit::step_option $step -location] 1]
      }
    }
    if {$upper_bottom eq ""} {
      lappend verdicts "[dict get $change id] [dict get $change verdict] without a place for ramB"
      continue
    }
    set tracks [tracks_inside $guided [lindex $box 1] $upper_bottom]
    set holds [expr {[dict get $tracks M2] + [dict get $tracks M4]}]
    lappend verdicts [expr {$holds >= $need ? "covers" : "$holds tracks for $need nets"}]
  }
  list $short $verdicts
} -result {1 covers}

test channel_spec-9 {the kept guide lowers the spot's overflow, and the result has ramB higher and ramA in place} -setup unit::ready -body {
  set report [report_of $guided_run]
  set spot [channel_spot $report]
  set before [macro_places $guided]
  set after [macro_places [file join [dict get $guided_run out_dir] relieved.odb]]
  list [expr {[dict get $spot overflow after] <= [dict get $spot overflow before] - 1}] \
    [dict get $spot result] [expr {[lindex $after 0] eq [lindex $before 0]}] \
    [expr {[gap_of $after] > [gap_of $before]}] \
    [unit::placement_violations [file join [dict get $guided_run out_dir] relieved.odb] guided_placement]
} -result {1 reduced 1 1 0}

# Without floorplan scripts the guide is only recommended, with its
# arithmetic, and never applied. The only macro that can move is ramB.
test channel_spec-10 {without floorplan scripts the guide of ramB is recommended and no macro moves} -setup unit::ready -body {
  set report [report_of $plain_run]
  set spot [channel_spot $report]
  set applied [lmap step [unit::change_steps [dict get $plain_run changes]] {
    if {[lindex $step 0] ne "macro"} continue
    set step
  }]
  set reason [dict get $spot reason]
  list [expr {[macro_places [file join [dict get $plain_run out_dir] relieved.odb]] eq [macro_places $guided]}] \
    $applied [regexp -nocase {recommend} $reason] \
    [regexp "\\m[dict get $spot channel id]\\M" $reason] [regexp {\mramB\M} $reason]
} -result {1 {} 1 1 1}

#------------------------------------------------------------------------------
# A guide that the track screen refuses
#------------------------------------------------------------------------------

# The same column with 0.15 um of room above ramB, so no move can widen
# the 0.54 um channel beyond 0.69 um, which holds 18 M2 and 14 M4 tracks.
# The bus of 330 bits sends about 40 nets through the channel, so the
# screen passes no move and no guide is tried.
test channel_spec-11 {a channel whose buses need more tracks than any widening holds gets no guide} -setup unit::ready -body {
  set report [report_of $screen_run]
  set spot [channel_spot $report]
  set box [strip $screened pair]
  set need [dict size [crossing_nets $screened $box]]
  set widest [tracks_inside $screened [lindex $box 1] [expr {[lindex $box 3] + 150}]]
  set holds [expr {[dict get $widest M2] + [dict get $widest M4]}]
  set guides [lmap change [changes_of $report $spot] {
    if {[dict get $change kind] ne "macro"} continue
    dict get $change id
  }]
  list [edge_pair [dict get $spot channel edges]] [expr {$need > $holds ? "short" : "$need nets fit $holds tracks"}] \
    $guides [expr {[macro_places [file join [dict get $screen_run out_dir] relieved.odb]] eq [macro_places $screened]}]
} -result {{{ramA top} {ramB bottom}} short {} 1}

unit::end
