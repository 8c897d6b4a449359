#==============================================================================
# lookahead_reopened.test  Closed spots found open by a detailed look-ahead
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # Two pin-access spots in one column of GCells, H1 below H2, each closed
  # by its own padding. A pin density of 8 leaves the block clean after
  # relief, so that one spot found open shows in the status.
  set tight_route [unit::write_file [unit::path tight_route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {2.85 2.85 5.70 6.84} -layer $layer -adjustment 0.2
    }
  }]
  set full_route [unit::write_file [unit::path full_route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
  }]
  set base [unit::build_block base [dict create \
    die {12 12} core {1.14 1.14 9.12 8.55} cells 60 flops 10 inputs 4 outputs 4 reach 2.0 \
    seed 5 sdc [unit::write_sdc base_func 400] masters [unit::repaired_masters] \
    clusters {{2.85 2.85 5.70 6.84 1.0}} route_script $tight_route]]

  proc base_config {name} {
    set config [unit::config_for $::base asap7]
    dict set config route_script $::tight_route
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps {padding 4 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000 pin_density 8 high_water 0.98}
    return $config
  }

  set analysis [unit::tool analyze [unit::write_config analysis [base_config analysis]]]
  set spots [dict get [unit::report_json [unit::path analysis_out]] hotspots]
  if {[lmap spot $spots {dict get $spot class}] ne {pin_access pin_access}} {
    error "analysis found [llength $spots] spots, not two of pin access:\
      [unit::tail_of [dict get $analysis log] 6]"
  }
  set h1_box [dict get [lindex $spots 0] bbox_um]
  set h2_box [dict get [lindex $spots 1] bbox_um]

  #------------------------------------------------------------------------------
  # Stand-in look-ahead
  #------------------------------------------------------------------------------

  # The stand-in builds no tree. Its route step routes the database handed
  # to it, the input with the input's own route and every later call at
  # full capacity. Its detail step routes it again and writes the router's
  # estimate as detailed.spef, with two detailed-route violations on every
  # call. Later calls may change what they route:
  #   STANDIN_CROWD  box in um: cells that stood in the box and moved are
  #                  put back, and the route step fills M2 to its capacity
  #                  plus STANDIN_EXTRA tracks in the GCells of the box
  #   STANDIN_PLANT  box in um: the route step adds 7 tracks of overflow
  #                  on M2 in the GCell of the first moved cell (by name)
  #                  that stood in the box
  # Each call appends {label stage} to STANDIN_CALLS.
  set standin [unit::write_file [unit::path standin.tcl] {
    set stage route
    if {[info exists ::env(CONGRELIEF_LOOKAHEAD_STAGE)]} {
      set stage $::env(CONGRELIEF_LOOKAHEAD_STAGE)
    }
    set in [file normalize $::env(CONGRELIEF_LOOKAHEAD_IN)]
    set out $::env(CONGRELIEF_LOOKAHEAD_OUT)
    set label [expr {$in eq [file normalize $::env(STANDIN_INPUT)] ? "initial" : "later"}]
    set handle [open $::env(STANDIN_CALLS) a]
    puts $handle [list $label $stage]
    close $handle

    foreach file $::env(STANDIN_LIBERTY) {
      read_liberty $file
    }
    read_db $in
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    proc inside {point box} {
      lassign $point x y
      lassign $box x0 y0 x1 y1
      return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
    }

    # Cells moved against the input, with the centre each had there
    set input [odb::dbDatabase_create]
    odb::read_db $input $::env(STANDIN_INPUT)
    set input_block [[$input getChip] getBlock]
    set moved {}
    foreach inst [$block getInsts] {
      set other [$input_block findInst [$inst getName]]
      if {$other ne "NULL" && ([$other getLocation] ne [$inst getLocation]
                               || [$other getOrient] ne [$inst getOrient])} {
        set box [$other getBBox]
        dict set moved [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$other getLocation] [$other getOrient]]
      }
    }
    odb::dbDatabase_destroy $input

    # Moved cells put back
    set crowd [string trim $::env(STANDIN_CROWD)]
    if {$label eq "later" && $crowd ne ""} {
      foreach name [lsort [dict keys $moved]] {
        lassign [dict get $moved $name] x y location orient
        if {[inside [list $x $y] $crowd]} {
          set inst [$block findInst $name]
          $inst setOrient $orient
          $inst setLocation {*}$location
        }
      }
    }

    if {$label eq "initial"} {
      source $::env(STANDIN_TIGHT)
    } else {
      source $::env(STANDIN_FULL)
    }
    global_route -allow_congestion

    # Usage of M2 in the GCells of a box, or of a cell
    set gcells [$block getGCellGrid]
    set xs [$gcells getGridX]
    set ys [$gcells getGridY]
    set layer [[ord::get_db_tech] findLayer M2]
    proc fill {column row extra} {
      global gcells layer
      $gcells setUsage $layer $column $row [expr {int([$gcells getCapacity $layer $column $row]) + $extra}]
    }
    proc index_of {edges value} {
      set index 0
      foreach edge $edges {
        if {$edge <= $value} {
          set index [lsearch -exact $edges $edge]
        }
      }
      return $index
    }
    if {$label eq "later" && $crowd ne ""} {
      set half [expr {([lindex $xs 1] - [lindex $xs 0]) / 2.0}]
      for {set column 0} {$column < [llength $xs]} {incr column} {
        for {set row 0} {$row < [llength $ys]} {incr row} {
          set centre [list [expr {([lindex $xs $column] + $half) / $dbu}] [expr {([lindex $ys $row] + $half) / $dbu}]]
          if {[inside $centre $crowd]} {
            fill $column $row $::env(STANDIN_EXTRA)
          }
        }
      }
    }
    set plant [string trim $::env(STANDIN_PLANT)]
    if {$label eq "later" && $plant ne ""} {
      foreach name [lsort [dict keys $moved]] {
        if {[inside [lrange [dict get $moved $name] 0 1] $plant]} {
          set box [[$block findInst $name] getBBox]
          fill [index_of $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [index_of $ys [expr {([$box yMin] + [$box yMax]) / 2}]] 7
          break
        }
      }
    }

    if {$stage eq "detail"} {
      source $::env(STANDIN_RC)
      estimate_parasitics -global_routing -spef_file [file join $out detailed.spef]
      write_db [file join $out detailed.odb]
      set handle [open [file join $out detailed_violations] w]
      puts $handle 2
      close $handle
    } else {
      write_db [file join $out lookahead.odb]
    }
  }]

  #------------------------------------------------------------------------------
  # Runs
  #------------------------------------------------------------------------------

  # Timing budgets so wide that only the route and the violations can lose
  proc look_run {name detail args} {
    set options [dict merge {-crowd {} -extra 0 -plant {}} $args]
    set config [base_config $name]
    dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_wns_ns 1000 hold_tns_ns 1000
                             hold_delta_ns 1000 area_pct 3 lookahead_area_pct 3 rounds 0 time_min 120}
    dict set config lookahead [dict create script $::standin enable 1 detail $detail vars [dict create \
      STANDIN_INPUT $::base STANDIN_TIGHT $::tight_route STANDIN_FULL $::full_route \
      STANDIN_RC [dict get $config rc_script] STANDIN_LIBERTY [dict get $config corners slow liberty] \
      STANDIN_CALLS [unit::path $name.calls] STANDIN_CROWD [dict get $options -crowd] \
      STANDIN_EXTRA [dict get $options -extra] STANDIN_PLANT [dict get $options -plant]]]
    file delete [unit::path $name.calls]
    set run [unit::relieve_run $name $config]
    dict set run calls [split [string trim [unit::read_file [unit::path $name.calls]]] "\n"]
    dict set run text [unit::read_file [file join [dict get $run out_dir] report.txt]]
    dict set ::runs $name $run
  }

  set runs {}
  look_run plain 1
  look_run reopened 1 -crowd $h2_box
  look_run reopened_zero 0 -crowd $h2_box
  look_run overflowing 1 -crowd $h2_box -extra 7
  look_run overflowing_zero 0 -crowd $h2_box -extra 7

  # H1's padding brings overflow with it, so the cut-back keeps H2's
  # padding alone
  look_run cut 1 -crowd $h2_box -plant $h1_box
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc report_of {name} {
  return [dict get $::runs $name report]
}

proc spot_of {name id} {
  foreach spot [dict get [report_of $name] hotspots] {
    if {[dict get $spot id] eq $id} {
      return $spot
    }
  }
  error "$name reports no hot spot $id"
}

proc results_of {name} {
  return [lmap spot [dict get [report_of $name] hotspots] {list [dict get $spot id] [dict get $spot result]}]
}

# Kept changes of the relief run's own list at one spot
proc spot_changes {name id} {
  set ids {}
  foreach change [dict get [report_of $name] changes] {
    if {[dict get $change hotspot] eq $id && [dict get $change id] in [dict get [report_of $name] lookahead relief kept]} {
      lappend ids [dict get $change id]
    }
  }
  return $ids
}

proc loss_kinds {record} {
  return [lsort -unique [lmap loss [dict get $record losses] {dict get $loss kind}]]
}

# Losses of a list that name a spot
proc losses_naming {record id} {
  return [lmap loss [dict get $record losses] {
    expr {[regexp "\\m$id\\M" [dict get $loss loss]] ? $loss : [continue]}
  }]
}

proc listed_ids {name} {
  set ids {}
  foreach step [unit::change_steps [file join [dict get $::runs $name out_dir] changes.tcl]] {
    if {[lindex $step 0] eq "change"} {
      lappend ids [unit::step_option $step -id]
    }
  }
  return $ids
}

proc later_stages {name} {
  return [lmap call [dict get $::runs $name calls] {
    expr {[lindex $call 0] eq "later" ? [lindex $call 1] : [continue]}
  }]
}

# Numbers in a text, as written
proc figures_of {text} {
  return [regexp -all -inline {\d+(?:\.\d+)?} $text]
}

# Numbers of a loss other than those in the ids of spots and changes
proc loss_figures {loss} {
  return [figures_of [regsub -all {\mH\d+\M|\mC\d+\M} [dict get $loss loss] ""]]
}

# Items of a list that another list lacks
proc missing {items from} {
  return [lmap item $items {expr {$item in $from ? [continue] : $item}}]
}

# The one loss of a run's relief list that names a spot
proc loss_naming {name id} {
  set losses [losses_naming [dict get [report_of $name] lookahead relief] $id]
  if {[llength $losses] != 1} {
    error "$name names $id in [llength $losses] losses: $losses"
  }
  return [lindex $losses 0]
}

#------------------------------------------------------------------------------
# Lists that close both spots
#------------------------------------------------------------------------------

test plain-1 {a detailed check that finds no spot open keeps every closed spot relieved and the report clean} -setup unit::ready -body {
  set report [report_of plain]
  list [dict get $::runs plain status] [dict get $report lookahead outcome] [results_of plain] \
    [dict get $report status]
} -result {0 held {{H1 relieved} {H2 relieved}} clean}

#------------------------------------------------------------------------------
# Spot open again with the detailed step
#------------------------------------------------------------------------------

test held-1 {a list whose closed spot is open again, and that has no other loss, is held after its detailed step} -setup unit::ready -body {
  set report [report_of reopened]
  set final [dict get $report lookahead final]
  list [dict get $::runs reopened status] [dict get $report lookahead outcome] [dict get $final list] \
    [dict get $final losses] [dict get $report lookahead relief losses] [later_stages reopened] \
    [dict get $final detailed]
} -result {0 held relief {} {} {route detail} true}

test held-2 {the outputs keep the relief run's own list} -setup unit::ready -body {
  set report [report_of reopened]
  set kept [dict get $report lookahead relief kept]
  list [expr {[llength [spot_changes reopened H2]] > 0}] [expr {[listed_ids reopened] eq $kept}] \
    [dict get $report lookahead adopted list] [expr {[dict get $report lookahead adopted changes] == [llength $kept]}] \
    [file exists [file join [dict get $::runs reopened out_dir] relief_changes.tcl]]
} -result {1 1 relief 1 0}

test held-3 {the spot open again is reported open, with its changes kept} -setup unit::ready -body {
  set spot [spot_of reopened H2]
  list [dict get $spot result] [expr {[dict get $spot changes kept] eq [spot_changes reopened H2]}] \
    [expr {[dict get $spot reason] ne ""}]
} -result {open 1 1}

# Without the step the same look-ahead makes the spot a loss, whose text
# holds the figures that the reason must give
test held-4 {the reason of the spot open again gives the figures of the loss it would have been} -setup unit::ready -body {
  set figures [loss_figures [loss_naming reopened_zero H2]]
  list [expr {[llength $figures] > 0}] [missing $figures [figures_of [dict get [spot_of reopened H2] reason]]]
} -result {1 {}}

test held-5 {the report's status is open and the text report gives the spot as open} -setup unit::ready -body {
  set text [dict get $::runs reopened text]
  set section [unit::spot_section $text H2 {H1 H2}]
  list [dict get [report_of reopened] status] [regexp {\mopen\M} $section] [regexp {\mrelieved\M} $section] \
    [unit::report_text_problems [report_of reopened] $text]
} -result {open 1 0 {}}

test held-6 {a spot that is not open again keeps its result and reason} -setup unit::ready -body {
  set spot [spot_of reopened H1]
  list [dict get $spot result] [expr {[dict get $spot reason] eq [dict get [spot_of plain H1] reason]}] \
    [expr {[dict get $spot changes] eq [dict get [spot_of plain H1] changes]}]
} -result {relieved 1 1}

#------------------------------------------------------------------------------
# Spot open again without the detailed step
#------------------------------------------------------------------------------

test zero-1 {without the step the spot open again is a loss of kind reopened that names its changes, and the list is not held} -setup unit::ready -body {
  set report [report_of reopened_zero]
  set loss [loss_naming reopened_zero H2]
  list [loss_kinds [dict get $report lookahead relief]] [dict get $loss kind] \
    [missing [spot_changes reopened_zero H2] [dict get $loss changes]] \
    [expr {[dict get $report lookahead outcome] ne "held"}] [expr {[dict get $report lookahead final list] ne "relief"}] \
    [expr {"detail" in [later_stages reopened_zero]}]
} -result {reopened reopened {} 1 1 0}

#------------------------------------------------------------------------------
# Spot open again by overflow
#------------------------------------------------------------------------------

test overflow-1 {with the step a closed spot that overflows loses through the overflow item alone} -setup unit::ready -body {
  set relief [dict get [report_of overflowing] lookahead relief]
  set blamed [concat {*}[lmap loss [dict get $relief losses] {dict get $loss changes}]]
  list [loss_kinds $relief] [missing [spot_changes overflowing H2] $blamed] [lindex [later_stages overflowing] 0] \
    [dict get $relief detailed] [expr {[dict get [report_of overflowing] lookahead outcome] ne "held"}]
} -result {overflow {} route false 1}

test overflow-2 {without the step the same route gives both the overflow and the reopened loss} -setup unit::ready -body {
  loss_kinds [dict get [report_of overflowing_zero] lookahead relief]
} -result {overflow reopened}

# No list holds, so the outputs keep the relief run's own list
test overflow-3 {the list that the outputs keep reports the overflowing spot open, with the figures of its reopened loss} -setup unit::ready -body {
  set report [report_of overflowing]
  set spot [spot_of overflowing H2]
  list [dict get $report lookahead outcome] [dict get $report lookahead adopted list] [dict get $spot result] \
    [missing [loss_figures [loss_naming overflowing_zero H2]] [figures_of [dict get $spot reason]]]
} -result {lost relief open {}}

#------------------------------------------------------------------------------
# Cut-back candidate with a spot open again
#------------------------------------------------------------------------------

test cut-1 {a cut-back candidate that keeps the spot's padding holds and is adopted} -setup unit::ready -body {
  set report [report_of cut]
  set adopted [dict get $report lookahead adopted list]
  set record {}
  foreach candidate [dict get $report lookahead cut_back] {
    if {[dict get $candidate name] eq $adopted} {
      set record $candidate
    }
  }
  list [loss_kinds [dict get $report lookahead relief]] [dict get $report lookahead outcome] \
    [expr {$record ne "" && [dict get $record kept] eq [spot_changes cut H2]}] [dict get $record losses] \
    [dict get $record detailed] [expr {[listed_ids cut] eq [spot_changes cut H2]}]
} -result {overflow cut_back 1 {} true 1}

test cut-2 {the spot of the adopted candidate that is open again is reported open with its figures} -setup unit::ready -body {
  set spot [spot_of cut H2]
  list [dict get $spot result] [expr {[dict get $spot changes kept] eq [spot_changes cut H2]}] \
    [missing [loss_figures [loss_naming reopened_zero H2]] [figures_of [dict get $spot reason]]]
} -result {open 1 {}}

unit::end
