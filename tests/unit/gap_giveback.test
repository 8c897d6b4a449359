#==============================================================================
# gap_giveback.test  Tracks that clock guides give back to the map
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# The block has two clock nets: clk, a clock of both modes, and clk2, which
# only the slow mode's SDC makes a clock, so that the flow's route of the
# mission mode took it for a signal. The map is read as relief reads it,
# with k = 0 and no endpoint short of hold, so that no allowance is added
# and the map is the router's usage less what the clock guides give back.
#
# For every GCell and layer of the map, with U the router's usage and N the
# number of clock nets whose guides cover it, the map must hold
# max(0, U - N). Each net counts once however many of its guide boxes
# cover the GCell, and a guide box covers every GCell it spans, its last
# one included. A GCell under both clocks gives back one track for each.

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # Six registers on clk2 spread over the core by the placement of added
  # cells, each fed by a register of clk and driving a port of its own
  set second_clock [unit::write_file [unit::path second_clock.tcl] {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block clk2]
    [odb::dbBTerm_create $net clk2] setIoType INPUT
    set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
    for {set i 0} {$i < 6} {incr i} {
      set inst [odb::dbInst_create $block $flop slow_reg_$i]
      [$inst findITerm CLK] connect $net
      [$inst findITerm D] connect [$block findNet reg_${i}_q]
      set q [odb::dbNet_create $block slow_q_$i]
      [$inst findITerm QN] connect $q
      [odb::dbBTerm_create $q slow_out_$i] setIoType OUTPUT
    }
  }]
  set func_sdc [unit::write_sdc giveback_func 400]
  set slow_sdc [unit::write_sdc giveback_slow 800 \
                  "create_clock -name clk2 -period 800 \[get_ports clk2\]\n"]
  set base [unit::build_block giveback_base [dict create seed 4 sdc $func_sdc \
                                               masters [unit::repaired_masters] \
                                               before_place [list $second_clock]]]

  set config [unit::config_for $base asap7]
  dict set config modes [dict create func [dict create sdc $func_sdc] slow [dict create sdc $slow_sdc]]
  dict set config thresholds [dict create clock_tracks_per_sink 0]
  dict set config out_dir [unit::path giveback_out]

  #------------------------------------------------------------------------------
  # Map as relief reads it
  #------------------------------------------------------------------------------

  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read [unit::write_config giveback $config]
  congrelief::liberty::hold_limit
  congrelief::load::run
  congrelief::grid::restore_routes
  congrelief::grid::find_clock_nets
  congrelief::timer::update
  congrelief::lookahead::initial
  set map [congrelief::grid::read_map]

  #------------------------------------------------------------------------------
  # Router usage and clock guides
  #------------------------------------------------------------------------------

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set gcells [$block getGCellGrid]
  set x_edges [$gcells getGridX]
  set y_edges [$gcells getGridY]
  lappend x_edges [[$block getDieArea] xMax]
  lappend y_edges [[$block getDieArea] yMax]
  set layers [dict keys [dict get $map layers]]
  if {[llength $layers] == 0} {
    error "the map holds no layer"
  }

  set raw {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    for {set column 0} {$column < [llength $x_edges] - 1} {incr column} {
      for {set row 0} {$row < [llength $y_edges] - 1} {incr row} {
        dict set raw $name,$column,$row [expr {int([$gcells getUsage $layer $column $row])}]
      }
    }
  }

  # Indices of the GCells whose span overlaps [low, high)
  proc spanned {edges low high} {
    set found {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
      if {[lindex $edges $i] < $high && [lindex $edges $i+1] > $low} {
        lappend found $i
      }
    }
    return $found
  }

  # Per clock net: guide boxes over each GCell and layer, and the last
  # GCell of every box that spans two or more along its layer's direction
  set boxes {}
  set ends {}
  foreach name {clk clk2} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      error "clock net $name is missing"
    }
    set counts {}
    dict set ends $name {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      set box [$guide getBox]
      set columns [spanned $x_edges [$box xMin] [$box xMax]]
      set rows [spanned $y_edges [$box yMin] [$box yMax]]
      foreach column $columns {
        foreach row $rows {
          dict incr counts [$layer getName],$column,$row
        }
      }
      if {[$layer getDirection] eq "HORIZONTAL" && [llength $columns] > 1} {
        foreach row $rows {
          dict set ends $name [$layer getName],[lindex $columns end],$row 1
        }
      } elseif {[$layer getDirection] eq "VERTICAL" && [llength $rows] > 1} {
        foreach column $columns {
          dict set ends $name [$layer getName],$column,[lindex $rows end] 1
        }
      }
    }
    dict set boxes $name $counts
  }

  set cover {}
  foreach name {clk clk2} {
    foreach place [dict keys [dict get $boxes $name]] {
      dict incr cover $place
    }
  }

  proc expected_at {place} {
    set covered [expr {[dict exists $::cover $place] ? [dict get $::cover $place] : 0}]
    return [expr {max(0, [dict get $::raw $place] - $covered)}]
  }

  proc map_at {grid place} {
    lassign [split $place ,] layer column row
    if {[dict exists $grid use $layer $column,$row]} {
      return [dict get $grid use $layer $column,$row]
    }
    return 0
  }

  # Places where the map differs from the derivation: a count of those
  # given back too little and too much, then the first eight
  proc mismatches {grid places} {
    set found {}
    set low 0
    set high 0
    foreach place [lsort -dictionary $places] {
      set expected [expected_at $place]
      set value [map_at $grid $place]
      if {$value != $expected} {
        set covered [expr {[dict exists $::cover $place] ? [dict get $::cover $place] : 0}]
        lappend found "$place usage [dict get $::raw $place] clocks $covered map $value expected $expected"
        incr [expr {$value > $expected ? "high" : "low"}]
      }
    }
    if {[llength $found] == 0} {
      return {}
    }
    return [list "[llength $found] of [llength $places] differ, $high given back too little,\
      $low too much" {*}[lrange $found 0 7]]
  }

  # Places covered by the given clocks and no other
  proc covered_only_by {names} {
    set found {}
    dict for {place count} $::cover {
      set owners {}
      foreach name {clk clk2} {
        if {[dict exists $::boxes $name $place]} {
          lappend owners $name
        }
      }
      if {$owners eq $names} {
        lappend found $place
      }
    }
    return $found
  }

  # Places where two or more boxes of one clock overlap, under that clock
  # alone
  set overlaps {}
  foreach name {clk clk2} {
    dict for {place count} [dict get $boxes $name] {
      if {$count > 1 && [dict get $cover $place] == 1} {
        lappend overlaps $place
      }
    }
  }

  set last_cells {}
  foreach name {clk clk2} {
    foreach place [dict keys [dict get $ends $name]] {
      if {[dict get $cover $place] == 1 && [dict get [dict get $boxes $name] $place] == 1} {
        lappend last_cells $place
      }
    }
  }

  proc count_where {places test} {
    set count 0
    foreach place $places {
      set usage [dict get $::raw $place]
      if $test {
        incr count
      }
    }
    return $count
  }
}

#------------------------------------------------------------------------------
# Map without allowances
#------------------------------------------------------------------------------

test gap_giveback-1 {no allowance is added with k = 0 and no endpoint short of hold} -setup unit::ready -body {
  set found {}
  dict for {layer entries} $congrelief::grid::allowance {
    dict for {key parts} $entries {
      if {[congrelief::grid::allowance_tracks $parts] != 0} {
        lappend found "$layer $key $parts"
      }
    }
  }
  lrange $found 0 9
} -result {}

#------------------------------------------------------------------------------
# One track back under each clock
#------------------------------------------------------------------------------

test gap_giveback-2 {every GCell and layer under the guides of clk alone gives back one track} -setup unit::ready -body {
  set places [covered_only_by clk]
  list [expr {[count_where $places {$usage >= 1}] > 0}] [mismatches $map $places]
} -result {1 {}}

test gap_giveback-3 {clk2, a clock of the slow mode only, gives back one track under its guides} -setup unit::ready -body {
  set places [covered_only_by clk2]
  list [expr {[count_where $places {$usage >= 1}] > 0}] [mismatches $map $places]
} -result {1 {}}

test gap_giveback-4 {a GCell under both clocks gives back one track for each} -setup unit::ready -body {
  set both [covered_only_by {clk clk2}]
  list [expr {[count_where $both {$usage >= 2}] > 0}] [mismatches $map $both]
} -result {1 {}}

# A usage of two or more shows a second track given back
test gap_giveback-5 {overlapping guide boxes of one clock give back one track, not one per box} -setup unit::ready -body {
  list [expr {[count_where $overlaps {$usage >= 2}] > 0}] [mismatches $map $overlaps]
} -result {1 {}}

test gap_giveback-6 {the last GCell of each guide box gives back its track} -setup unit::ready -body {
  list [expr {[count_where $last_cells {$usage >= 1}] > 0}] [mismatches $map $last_cells]
} -result {1 {}}

test gap_giveback-7 {GCells under no clock guide keep the router's usage} -setup unit::ready -body {
  set free {}
  foreach place [dict keys $raw] {
    if {![dict exists $cover $place]} {
      lappend free $place
    }
  }
  list [expr {[llength $free] > 0}] [mismatches $map $free]
} -result {1 {}}

test gap_giveback-8 {usage never falls below zero} -setup unit::ready -body {
  set below {}
  dict for {layer entries} [dict get $map use] {
    dict for {key value} $entries {
      if {$value < 0} {
        lappend below "$layer,$key $value"
      }
    }
  }
  set short {}
  foreach place [dict keys $cover] {
    if {[dict get $raw $place] < [dict get $cover $place]} {
      lappend short $place
    }
  }
  list [lrange $below 0 9] [expr {[llength $short] > 0}] [mismatches $map $short]
} -result {{} 1 {}}

#------------------------------------------------------------------------------
# Map read again
#------------------------------------------------------------------------------

test gap_giveback-9 {the map read a second time gives back the same tracks} -setup unit::ready -body {
  set again [congrelief::grid::reread_map]
  mismatches $again [dict keys $raw]
} -result {}

unit::end
