#==============================================================================
# lookahead_spec.test  Final look-ahead losses, feedback rounds, cut-back
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# The look-ahead is a stand-in, named as the run configuration's lookahead
# script. It runs no clock tree and no hold repair. It routes the database
# handed to it in CONGRELIEF_LOOKAHEAD_IN, leaves lookahead.odb in
# CONGRELIEF_LOOKAHEAD_OUT, and plants a loss: seven tracks of usage above
# capacity on M2 in one GCell of the database's GCell map, or a few
# unconnected buffers. The tool's measurement, replay, feedback rounds and
# cut-back are real. The first call is the initial look-ahead and routes
# with the input's own pin-access route, so that the calibrated map keeps
# its spots. Every later call routes at full capacity, so that nothing
# overflows or is pin access unless planted.

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # The pin-access block of pinaccess.test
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
  set sdc [unit::write_sdc base_func 400]
  set base [unit::build_block base [dict create \
    die {12 12} core {1.14 1.14 9.12 8.55} cells 100 flops 10 inputs 4 outputs 4 reach 2.0 \
    seed 5 sdc $sdc masters [unit::repaired_masters] clusters {{2.85 2.85 5.70 6.84 1.0}} \
    route_script $tight_route]]
  set before [unit::snapshot $base]

  #------------------------------------------------------------------------------
  # Stand-in look-ahead
  #------------------------------------------------------------------------------

  # Plant modes: "follow" plants the loss in the GCell of the first moved
  # cell (by name) whenever any cell stands elsewhere than in the input,
  # "always" plants it in the GCell at the top right corner on every call
  # after the first, and "area" adds STANDIN_AREA_CELLS unconnected
  # buffers instead, legalized, whenever any cell has moved. Each call
  # appends one line to STANDIN_CALLS: {call moved_cells planted}.
  # STANDIN_SLEEP seconds are spent on the second call only.
  set standin [unit::write_file [unit::path standin.tcl] {
    read_db $::env(CONGRELIEF_LOOKAHEAD_IN)
    set block [ord::get_db_block]

    # Call count
    set calls_file $::env(STANDIN_CALLS)
    set call 1
    if {[file exists $calls_file]} {
      set handle [open $calls_file]
      set call [expr {[llength [split [string trim [read $handle]] "\n"]] + 1}]
      close $handle
    }

    # Cells moved against the input
    set input [odb::dbDatabase_create]
    odb::read_db $input $::env(STANDIN_INPUT)
    set input_block [[$input getChip] getBlock]
    set moved {}
    foreach inst [$block getInsts] {
      set other [$input_block findInst [$inst getName]]
      if {$other eq "NULL" || [$other getLocation] ne [$inst getLocation]
          || [$other getOrient] ne [$inst getOrient]} {
        lappend moved [$inst getName]
      }
    }
    odb::dbDatabase_destroy $input
    set moved [lsort $moved]

    # Planted area
    set planted {}
    if {$call > 1 && $::env(STANDIN_MODE) eq "area" && [llength $moved] > 0} {
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      set core [$block getCoreArea]
      set dbu [$block getDbUnitsPerMicron]
      set area 0.0
      for {set index 0} {$index < $::env(STANDIN_AREA_CELLS)} {incr index} {
        set inst [odb::dbInst_create $block $master standin_area_$index]
        $inst setLocation [$core xMin] [$core yMin]
        $inst setPlacementStatus PLACED
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
      detailed_placement
      set planted [list area $::env(STANDIN_AREA_CELLS) $area]
    }

    # Route
    if {$call == 1} {
      source $::env(STANDIN_TIGHT)
    } else {
      source $::env(STANDIN_FULL)
    }
    global_route -allow_congestion

    # Planted loss
    set gcells [$block getGCellGrid]
    set xs [$gcells getGridX]
    set ys [$gcells getGridY]
    set target ""
    if {$call > 1} {
      switch $::env(STANDIN_MODE) {
        follow {
          if {[llength $moved] > 0} {
            set box [[$block findInst [lindex $moved 0]] getBBox]
            set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
        always {
          set target [list [lindex $xs end] [lindex $ys end]]
        }
      }
    }
    if {$target ne ""} {
      lassign $target x y
      set column 0
      foreach edge $xs {
        if {$edge <= $x} {
          set column [expr {[lsearch -exact $xs $edge]}]
        }
      }
      set row 0
      foreach edge $ys {
        if {$edge <= $y} {
          set row [expr {[lsearch -exact $ys $edge]}]
        }
      }
      set layer [[ord::get_db_tech] findLayer M2]
      set capacity [expr {int([$gcells getCapacity $layer $column $row])}]
      $gcells setUsage $layer $column $row [expr {$capacity + 7}]
      set planted [list M2 $column $row 7]
    }
    if {$call == 2 && $::env(STANDIN_SLEEP) > 0} {
      after [expr {int($::env(STANDIN_SLEEP) * 1000)}]
    }

    write_db [file join $::env(CONGRELIEF_LOOKAHEAD_OUT) lookahead.odb]
    set handle [open $calls_file a]
    puts $handle [list $call [llength $moved] $planted]
    close $handle
  }]

  #------------------------------------------------------------------------------
  # Runs
  #------------------------------------------------------------------------------

  # Timing budgets so wide that only the planted overflow or area loses
  set thresholds {guard_band_ns -1000 pin_density 6 high_water 0.98}
  proc run_config {name mode rounds caps {time_min 120} {sleep 0} {area_cells 0}} {
    set config [unit::config_for $::base asap7]
    dict set config route_script $::tight_route
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps [dict merge {padding 1 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0} $caps]
    dict set config thresholds $::thresholds
    dict set config budgets [dict create setup_wns_ns 1000 setup_tns_ns 1000 hold_wns_ns 1000 \
                               hold_tns_ns 1000 hold_delta_ns 1000 area_pct 3 lookahead_area_pct 3.0 \
                               rounds $rounds time_min $time_min]
    dict set config lookahead [dict create script $::standin enable 1 vars [dict create \
      STANDIN_INPUT $::base STANDIN_TIGHT $::tight_route STANDIN_FULL $::full_route \
      STANDIN_MODE $mode STANDIN_CALLS [unit::path $name.calls] STANDIN_SLEEP $sleep \
      STANDIN_AREA_CELLS $area_cells]]
    return $config
  }

  # A run is kept with its exit status, report, text report, change list,
  # result database and the stand-in's calls
  proc look_run {name mode rounds caps args} {
    set config [run_config $name $mode $rounds $caps {*}$args]
    set file [unit::write_config $name $config]
    file delete [unit::path $name.calls]
    set result [unit::tool relieve $file]
    set out_dir [dict get $config out_dir]
    foreach output {report.json report.txt changes.tcl relieved.odb} {
      if {![file exists [file join $out_dir $output]]} {
        error "relieve $name wrote no $output (exit [dict get $result status]):\
          [unit::tail_of [dict get $result log] 8]"
      }
    }
    set calls {}
    if {[file exists [unit::path $name.calls]]} {
      foreach line [split [string trim [unit::read_file [unit::path $name.calls]]] "\n"] {
        lappend calls $line
      }
    }
    return [dict create status [dict get $result status] output [dict get $result output] \
              file $file out_dir $out_dir report [unit::report_json $out_dir] \
              text [unit::read_file [file join $out_dir report.txt]] \
              changes [file join $out_dir changes.tcl] odb [file join $out_dir relieved.odb] \
              calls $calls]
  }

  # Relief uses both paddings of its cap at the pin-access spot and keeps
  # one. The loss follows the kept padding into one feedback round, where
  # the shared cap allows no further trial.
  set round [look_run round follow 1 {padding 2}]

  # The loss is planted far from every change on every call, so neither
  # the round nor the cut-back can remove it
  set always [look_run always always 1 {padding 2}]

  # No feedback round: the loss that follows the padding is cut back
  set cut [look_run cut follow 0 {padding 2}]

  # The second look-ahead takes 70 s, so the feedback round starts after
  # the one-minute deadline of the run, with caps that would allow trials
  set late [look_run late follow 1 {padding 20} 1 70]

  # Five and six buffers of 0.0729 um2 on a block of about 13.8 um2 of
  # cells lie on either side of the 3% that the final look-ahead may add
  set area_below [look_run area_below area 0 {padding 2} 120 0 5]
  set area_above [look_run area_above area 0 {padding 2} 120 0 6]
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc change_of {run id} {
  foreach entry [dict get $run report changes] {
    if {[dict get $entry id] eq $id} {
      return $entry
    }
  }
  error "report has no change $id"
}

proc spot_of {run id} {
  foreach entry [dict get $run report hotspots] {
    if {[dict get $entry id] eq $id} {
      return $entry
    }
  }
  error "report has no hot spot $id"
}

proc report_kept {run} {
  set ids {}
  foreach entry [dict get $run report changes] {
    if {[dict get $entry verdict] eq "kept"} {
      lappend ids [dict get $entry id]
    }
  }
  return $ids
}

proc listed_ids {run} {
  set ids {}
  foreach step [unit::change_steps [dict get $run changes]] {
    if {[lindex $step 0] eq "change"} {
      lappend ids [unit::step_option $step -id]
    }
  }
  return $ids
}

# Trials of the run's own relief ahead of the final check, as
# {id kind spot verdict}, from its trial lines up to the first look-ahead
# after them
proc relief_trials {run} {
  set trials {}
  foreach line [split [dict get $run output] "\n"] {
    if {[regexp {^congrelief: (C\d+) (\S+) at (H\d+): (kept|undone)} $line -> id kind spot verdict]} {
      lappend trials [list $id $kind $spot $verdict]
    } elseif {[llength $trials] > 0 && [regexp -nocase {look-ahead} $line]} {
      break
    }
  }
  return $trials
}

proc relief_kept {run} {
  return [lmap trial [relief_trials $run] {expr {[lindex $trial 3] eq "kept" ? [lindex $trial 0] : [continue]}}]
}

# The one change that relief kept, which the loss follows
proc kept_id {run} {
  set kept [relief_kept $run]
  if {[llength $kept] != 1} {
    error "relief kept [llength $kept] changes ahead of the final check, not one"
  }
  return [lindex $kept 0]
}

# Records of the report's look-ahead section that mention every pattern.
# Section 5 names no key for a loss, so a record is read from the JSON text
# itself: a string, or an object that holds no object deeper than one
# level, so that a loss and the changes it names may sit in separate keys
# of one record while the whole section never counts as one.
proc json_value_end {text start} {
  set depth 0
  set quoted 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$quoted} {
      if {$char eq "\\"} {
        incr index
      } elseif {$char eq "\""} {
        set quoted 0
      }
      continue
    }
    switch -- $char {
      "\"" { set quoted 1 }
      "\{" - "\[" { incr depth }
      "\}" - "\]" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced JSON from offset $start"
}

proc lookahead_json {run} {
  set text [unit::read_file [file join [dict get $run out_dir] report.json]]
  if {![regexp -indices {"lookahead"\s*:\s*\{} $text match]} {
    error "report.json has no lookahead object"
  }
  set start [expr {[lindex $match 1]}]
  return [string range $text $start [json_value_end $text $start]]
}

proc json_records {text} {
  set records {}
  foreach match [regexp -all -inline -indices {"(?:[^"\\]|\\.)*"} $text] {
    if {![regexp {^\s*:} [string range $text [expr {[lindex $match 1] + 1}] end]]} {
      lappend records [string range $text {*}$match]
    }
  }
  set length [string length $text]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\""} {
      # skip the string
      regexp -indices -start $index {"(?:[^"\\]|\\.)*"} $text match
      set index [lindex $match 1]
      continue
    }
    if {$char ne "\{"} {
      continue
    }
    set stop [json_value_end $text $index]
    set body [string range $text $index $stop]
    set inner [string range $body 1 end-1]
    regsub -all {"(?:[^"\\]|\\.)*"} $inner {""} bare
    set deep [regexp {\{[^{}]*\{} [string map {\[ "" \] ""} $bare]]
    if {!$deep} {
      lappend records $body
    }
  }
  return $records
}

# Records that are not look-ahead figures, which give setup and hold
proc lookahead_records {run patterns} {
  set found {}
  foreach record [json_records [lookahead_json $run]] {
    if {[regexp -nocase {setup|hold} $record]} {
      continue
    }
    set ok 1
    foreach pattern $patterns {
      if {![regexp -nocase -- $pattern $record]} {
        set ok 0
      }
    }
    if {$ok} {
      lappend found $record
    }
  }
  return $found
}

# Seven tracks, as a number of its own
set seven {(^|[^.0-9])7(\.0+)?([^.0-9]|$)}

proc text_lines {run patterns} {
  set found {}
  foreach line [split [dict get $run text] "\n"] {
    set ok 1
    foreach pattern $patterns {
      if {![regexp -nocase $pattern $line]} {
        set ok 0
      }
    }
    if {$ok} {
      lappend found $line
    }
  }
  return $found
}

# Stand-in calls as {call moved planted}
proc calls_of {run} {
  return [dict get $run calls]
}

proc planted_calls {run} {
  return [llength [lmap call [calls_of $run] {expr {[lindex $call 2] ne "" ? 1 : [continue]}}]]
}

proc scene_figures {run when} {
  set figures {}
  foreach scene [dict get $run report scenes] {
    if {[dict get $scene when] eq $when} {
      dict set figures [dict get $scene mode]_[dict get $scene corner] \
        [lmap key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {dict get $scene $key}]
    }
  }
  return $figures
}

# Instances whose master, place or orientation differs from the input
proc moved_from_input {odb} {
  set after [dict get [unit::snapshot $odb] insts]
  set moved {}
  dict for {name entry} [dict get $::before insts] {
    if {![dict exists $after $name] || [lrange [dict get $after $name] 0 3] ne [lrange $entry 0 3]} {
      lappend moved $name
    }
  }
  return $moved
}

#------------------------------------------------------------------------------
# Stand-in and relief ahead of the final check
#------------------------------------------------------------------------------

test lookahead_spec-1 {the initial look-ahead plants nothing, the first final check sees the planted loss} -setup unit::ready -body {
  set first [lindex [calls_of $round] 0]
  set second [lindex [calls_of $round] 1]
  list [lindex $first 0] [lindex $first 1] [lindex $first 2] [lindex $second 0] \
    [expr {[lindex $second 1] > 0}] [lindex $second 2 3]
} -result {1 0 {} 2 1 7}

test lookahead_spec-2 {relief tries both paddings of its cap and keeps one at a pin-access spot} -setup unit::ready -body {
  set trials [relief_trials $round]
  set kept [lsearch -inline -index 0 $trials [kept_id $round]]
  list [llength $trials] [lsort -unique [lmap trial $trials {lindex $trial 1}]] \
    [dict get [spot_of $round [lindex $kept 2]] class]
} -result {2 padding pin_access}

test lookahead_spec-3 {the initial look-ahead has no overflow and calibrates the map} -setup unit::ready -body {
  list [dict get $round report lookahead initial overflow] [dict get $round report calibration calibrated]
} -result {0 true}

#------------------------------------------------------------------------------
# Loss, responsible change and feedback round
#------------------------------------------------------------------------------

# The loss lies in the GCell of a cell that the kept padding moved, so
# that padding is the change responsible. The other padding was undone by
# its trial and is not on the list.
test lookahead_spec-4 {the JSON report gives the overflow loss of 7 tracks and names the kept padding} -setup unit::ready -body {
  set id [kept_id $round]
  set others {}
  foreach trial [relief_trials $round] {
    set other [lindex $trial 0]
    if {$other ne $id && [llength [lookahead_records $round [list {overflow} "\\m$other\\M"]]] > 0} {
      lappend others $other
    }
  }
  list [expr {[llength [lookahead_records $round [list {overflow} $seven "\\m$id\\M"]]] > 0}] $others
} -result {1 {}}

test lookahead_spec-5 {the text report gives the overflow loss of 7 tracks with the padding on one line} -setup unit::ready -body {
  set id [kept_id $round]
  expr {[llength [text_lines $round [list {overflow} $seven "\\m$id\\M"]]] > 0}
} -result 1

test lookahead_spec-6 {one feedback round follows the loss and its look-ahead holds} -setup unit::ready -body {
  # Calls: initial, final, and the final check of the round's list
  set calls [calls_of $round]
  list [llength $calls] [lindex $calls 2 1] [lindex $calls 2 2] \
    [expr {[llength [lookahead_records $round {round}]] > 0}] \
    [expr {[llength [text_lines $round [list {\mround\M}]]] > 0}]
} -result {3 0 {} 1 1}

# The round's final check sees the input's placement, so the round kept
# no trial of its own
test lookahead_spec-7 {the round shares the padding cap of two, so the padding is only removed} -setup unit::ready -body {
  set round_check [lindex [calls_of $round] 2]
  set paddings [lmap entry [dict get $round report changes] {
    expr {[dict get $entry kind] eq "padding" ? [dict get $entry args] : [continue]}}]
  list [lindex $round_check 1] [llength [lsort -unique $paddings]] [dict get $round report caps padding tried] \
    [listed_ids $round] [moved_from_input [dict get $round odb]]
} -result {0 2 2 {} {}}

test lookahead_spec-8 {after the round the report describes the adopted list} -setup unit::ready -body {
  set change [change_of $round [kept_id $round]]
  set spot [spot_of $round [dict get $change hotspot]]
  list [dict get $change verdict] [expr {[string trim [dict get $change reason]] ne ""}] \
    [report_kept $round] [dict get $spot changes kept] [expr {[dict get $spot result] ne "relieved"}] \
    [expr {[dict get $round report status] ne "clean"}]
} -result {undone 1 {} {} 1 1}

# The adopted list is empty, so the figures after relief are the input's
test lookahead_spec-9 {after the round the scenes and area after are those of the input} -setup unit::ready -body {
  set before_figures [scene_figures $round before]
  set after_figures [scene_figures $round after]
  set differences {}
  dict for {scene values} $before_figures {
    if {![dict exists $after_figures $scene]} {
      lappend differences "$scene missing after"
      continue
    }
    foreach value $values other [dict get $after_figures $scene] {
      if {round(abs($value - $other) * 1000) > 0} {
        lappend differences "$scene $value -> $other"
      }
    }
  }
  list [dict size $before_figures] $differences \
    [expr {abs([dict get $round report area after_um2] - [dict get $round report area before_um2]) < 1e-6}]
} -result {4 {} 1}

test lookahead_spec-10 {a final look-ahead that holds after the round ends the run with exit status 0} -setup unit::ready -body {
  list [dict get $round status] [dict get $round report lookahead final overflow]
} -result {0 0}

test lookahead_spec-11 {the text report gives the change as undone with the JSON's status} -setup unit::ready -body {
  list [unit::report_change_problems [dict get $round report] [dict get $round text]] \
    [llength [text_lines $round [list {^\s*status\M} "\\m[dict get $round report status]\\M"]]]
} -result {{} 1}

#------------------------------------------------------------------------------
# A loss that stays
#------------------------------------------------------------------------------

test lookahead_spec-12 {overflow that stays after the round and the cut-back ends the run with exit status 1} -setup unit::ready -body {
  list [dict get $always status] [dict get $always report status] \
    [llength [text_lines $always [list {^\s*status\M.*\mopen\M}]]]
} -result {1 open 1}

test lookahead_spec-13 {the report gives the overflow of 7 tracks that remains at the final check} -setup unit::ready -body {
  list [dict get $always report lookahead final overflow] \
    [expr {[llength [lookahead_records $always [list {overflow} $seven]]] > 0}] \
    [expr {[llength [text_lines $always [list {overflow} $seven]]] > 0}]
} -result {7 1 1}

# Calls: initial, final, the round's final check, and at least the empty
# prefix of the cut-back. No change is responsible, so the round keeps the
# padding and the cut-back must try the empty prefix.
test lookahead_spec-14 {the round and the cut-back each run a look-ahead, and every one after the initial loses} -setup unit::ready -body {
  set calls [calls_of $always]
  set empty [lmap call [lrange $calls 1 end] {expr {[lindex $call 1] == 0 ? 1 : [continue]}}]
  list [expr {[llength $calls] >= 4}] [expr {[llength $empty] >= 1}] \
    [expr {[planted_calls $always] == [llength $calls] - 1}]
} -result {1 1 1}

# The planted GCell is far from every pin, so no kept change is near it
test lookahead_spec-15 {overflow that no kept change is near names no change} -setup unit::ready -body {
  set ids [lmap entry [dict get $always report changes] {dict get $entry id}]
  set naming {}
  foreach id $ids {
    foreach element [lookahead_records $always [list {overflow} "\\m$id\\M"]] {
      lappend naming $id
    }
  }
  set pins [unit::pins_per_gcell $base [dict get $always report grid]]
  set cols [dict get $always report grid cols]
  set rows [dict get $always report grid rows]
  set near 0
  foreach column [list [expr {$cols - 2}] [expr {$cols - 1}]] {
    foreach row [list [expr {$rows - 2}] [expr {$rows - 1}]] {
      if {[dict exists $pins $column,$row]} {
        incr near [dict get $pins $column,$row]
      }
    }
  }
  list $near [lsort -unique $naming]
} -result {0 {}}

#------------------------------------------------------------------------------
# Cut-back without a round
#------------------------------------------------------------------------------

test lookahead_spec-16 {with no round the list is cut back to its empty prefix, which holds} -setup unit::ready -body {
  set calls [calls_of $cut]
  list [llength $calls] [lindex $calls 2 1] [lindex $calls 2 2] [listed_ids $cut] \
    [moved_from_input [dict get $cut odb]] [dict get $cut status] [dict get $cut report lookahead final overflow]
} -result {3 0 {} {} {} 0 0}

test lookahead_spec-17 {the cut change is reported undone and the report says the list was cut back} -setup unit::ready -body {
  set change [change_of $cut [kept_id $cut]]
  set spot [spot_of $cut [dict get $change hotspot]]
  list [dict get $change verdict] [regexp -nocase {cut} [dict get $change reason]] [report_kept $cut] \
    [dict get $spot changes kept] \
    [expr {[llength [lookahead_records $cut {cut}]] > 0
           || [llength [lsearch -all -regexp [dict keys [dict get $cut report lookahead]] {cut}]] > 0}] \
    [llength [lsearch -all -inline -not -regexp [text_lines $cut {cut}] {^\s*C[0-9]+\s}]]
} -match glob -result {undone 1 {} {} 1 [1-9]*}

test lookahead_spec-18 {the cut-back report gives the loss with the change it names} -setup unit::ready -body {
  set id [kept_id $cut]
  list [expr {[llength [lookahead_records $cut [list {overflow} $seven "\\m$id\\M"]]] > 0}] \
    [expr {[llength [text_lines $cut [list {overflow} $seven "\\m$id\\M"]]] > 0}] \
    [expr {[dict get $cut report status] ne "clean"}]
} -result {1 1 1}

#------------------------------------------------------------------------------
# Round after the run's deadline
#------------------------------------------------------------------------------

test lookahead_spec-19 {the slow final check puts the round past the one-minute deadline} -setup unit::ready -body {
  set calls [calls_of $late]
  list [expr {[dict get $late report runtime seconds] > 60}] [expr {[lindex $calls 1 2] ne ""}] \
    [expr {[lindex $calls 0 2] eq ""}]
} -result {1 1 1}

# Past the deadline the round is not run, and the cut-back follows. The
# time left is less than one group of the cut-back and the outputs, so no
# candidate is built, and the empty list is adopted unbuilt with no
# further look-ahead, the initial one standing for its check. The outputs
# are a change list of its header alone and a copy of the input. Every
# spot is open with its figures from analysis and a reason that names the
# final check, and each candidate left unjudged counts once for the time
# guard.
test lookahead_spec-20 {past the deadline no round is run and the empty list is adopted unbuilt} -setup unit::ready -body {
  set lookahead [dict get $late report lookahead]
  set unjudged 0
  regexp {\m([0-9]+) candidates unjudged} [dict get $lookahead stopped] -> unjudged
  set spots {}
  foreach entry [dict get $late report hotspots] {
    lappend spots [list [dict get $entry result] [dict get $entry arithmetic] \
                     [expr {[dict get $entry overflow before] == [dict get $entry overflow after]}] \
                     [regexp {final check} [dict get $entry reason]]]
  }
  list [expr {[llength [relief_kept $late]] > 0}] [expr {[lindex [calls_of $late] 1 1] > 0}] \
    [llength [calls_of $late]] [llength [dict get $lookahead rounds]] \
    [regexp {^round 1 not run: the time left} [dict get $lookahead stopped]] \
    [expr {$unjudged >= 1 && [dict get $late report runtime time_stopped] >= $unjudged}] \
    [dict get $lookahead outcome] [dict get $lookahead adopted list] [dict get $lookahead adopted changes] \
    [lmap record [dict get $lookahead cut_back] {list [dict get $record name] [dict get $record built]}] \
    [dict get $lookahead final list] [dict get $lookahead final losses] \
    [expr {[dict get $lookahead final overflow] == [dict get $lookahead initial overflow]
           && [dict get $lookahead final scenes] eq [dict get $lookahead initial scenes]}] \
    [listed_ids $late] [moved_from_input [dict get $late odb]] \
    [expr {[unit::md5 [dict get $late odb]] eq [unit::md5 $base]}] \
    [lsort -unique $spots] [report_kept $late] [dict get $late status]
} -result {1 1 2 0 1 1 cut_back prefix0 0 {{prefix0 false}} prefix0 {} 1 {} {} 1 {{open null 1 1}} {} 0}

#------------------------------------------------------------------------------
# Area
#------------------------------------------------------------------------------

# Relief adds no area, so the final look-ahead's area is the initial one
# plus the planted buffers, held against lookahead_area_pct of 3.0
proc area_limit {run} {
  return [expr {[dict get $run report lookahead initial area_um2] * 1.03}]
}

proc planted_area {run} {
  set planted [lindex [calls_of $run] 1 2]
  if {[lindex $planted 0] ne "area"} {
    error "the final look-ahead planted no area: $planted"
  }
  return [lindex $planted 2]
}

test lookahead_spec-21 {the planted buffers lie below and above the limit, and add to the final area} -setup unit::ready -body {
  set below [expr {[dict get $area_below report lookahead initial area_um2] + [planted_area $area_below]}]
  set above [expr {[dict get $area_above report lookahead initial area_um2] + [planted_area $area_above]}]
  list [expr {$below < [area_limit $area_below]}] [expr {$above > [area_limit $area_above]}] \
    [expr {abs([dict get $area_below report lookahead final area_um2] - $below) < 1e-3}]
} -result {1 1 1}

test lookahead_spec-22 {area within lookahead_area_pct is no loss: no round, no cut, the list stays} -setup unit::ready -body {
  set kept [relief_kept $area_below]
  list [llength [calls_of $area_below]] [expr {[llength $kept] > 0}] [expr {[listed_ids $area_below] eq $kept}] \
    [dict get $area_below status] [llength [lookahead_records $area_below {area}]]
} -result {2 1 1 0 0}

# No change added area, so the area loss names none, and the cut-back
# to the empty prefix removes the planted buffers with the padding
test lookahead_spec-23 {area above lookahead_area_pct is a loss that names no change and is cut back} -setup unit::ready -body {
  set ids [lmap entry [dict get $area_above report changes] {dict get $entry id}]
  set naming {}
  foreach id $ids {
    if {[llength [lookahead_records $area_above [list {area} "\\m$id\\M"]]] > 0} {
      lappend naming $id
    }
  }
  list [expr {[llength [lookahead_records $area_above {area}]] > 0}] \
    [expr {[llength [text_lines $area_above [list {area} {loss|lost|lose|exceed|over}]]] > 0}] \
    $naming [llength [calls_of $area_above]] [listed_ids $area_above] [dict get $area_above status] \
    [expr {abs([dict get $area_above report lookahead final area_um2]
               - [dict get $area_above report lookahead initial area_um2]) < 1e-3}]
} -result {1 1 {} 3 {} 0 1}

unit::end
