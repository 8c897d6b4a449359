#==============================================================================
# lookahead_early.test  Early candidates beside the final look-ahead
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# Whole runs use the pin-access block of final_check_spec.test, whose relief
# keeps one padding at H1 and one at H2, with a stand-in look-ahead script.
# Longer lists and the time rules are checked in this process instead, with
# every job of the final check stood in for.

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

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

  #------------------------------------------------------------------------------
  # Stand-in look-ahead
  #------------------------------------------------------------------------------

  # The first call routes the input with its own settings, so that the
  # calibrated map keeps its spots, and later calls route at full capacity.
  # A later call names the list it judges by the spots whose padded cells
  # (STANDIN_MARKS, spot to cells) stand elsewhere than in the input, and
  # then:
  #   STANDIN_PLANT    dict of such a spot list to the spot whose first
  #                    moved padded cell gets 7 tracks of overflow on M2 in
  #                    its GCell
  #   STANDIN_FAIL     spot lists whose call exits with status 1
  #   STANDIN_BARRIER  seconds a later call waits for a second one to start
  # Each call appends {label start_ms end_ms spots planted} to
  # STANDIN_CALLS, the label being initial or later.
  set standin [unit::write_file [unit::path standin.tcl] {
    set start [clock milliseconds]
    set calls_file $::env(STANDIN_CALLS)
    set in [file normalize $::env(CONGRELIEF_LOOKAHEAD_IN)]
    set label [expr {$in eq [file normalize $::env(STANDIN_INPUT)] ? "initial" : "later"}]

    if {$label eq "later" && $::env(STANDIN_BARRIER) > 0} {
      close [open $calls_file.started.[pid] w]
      set until [expr {$start + 1000 * $::env(STANDIN_BARRIER)}]
      while {[llength [glob -nocomplain $calls_file.started.*]] < 2 && [clock milliseconds] < $until} {
        after 100
      }
    }

    read_db $in
    set block [ord::get_db_block]

    # Spots whose padded cells moved
    set input [odb::dbDatabase_create]
    odb::read_db $input $::env(STANDIN_INPUT)
    set input_block [[$input getChip] getBlock]
    set spots {}
    set first_moved {}
    dict for {spot cells} $::env(STANDIN_MARKS) {
      foreach name [lsort $cells] {
        set inst [$block findInst $name]
        set other [$input_block findInst $name]
        if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
          lappend spots $spot
          dict set first_moved $spot $inst
          break
        }
      }
    }
    odb::dbDatabase_destroy $input
    set spots [lsort $spots]

    proc record {text} {
      set handle [open $::env(STANDIN_CALLS) a]
      puts $handle $text
      close $handle
    }

    if {$label eq "later" && [lsearch -exact $::env(STANDIN_FAIL) $spots] >= 0} {
      record [list $label $start [clock milliseconds] $spots failed]
      exit 1
    }

    if {$label eq "initial"} {
      source $::env(STANDIN_TIGHT)
    } else {
      source $::env(STANDIN_FULL)
    }
    global_route -allow_congestion

    set planted {}
    if {$label eq "later" && [dict exists $::env(STANDIN_PLANT) $spots]} {
      set box [[dict get $first_moved [dict get $::env(STANDIN_PLANT) $spots]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gcells [$block getGCellGrid]
      set column 0
      set row 0
      foreach edge [$gcells getGridX] {
        if {$edge <= $x} {
          set column [lsearch -exact [$gcells getGridX] $edge]
        }
      }
      foreach edge [$gcells getGridY] {
        if {$edge <= $y} {
          set row [lsearch -exact [$gcells getGridY] $edge]
        }
      }
      set layer [[ord::get_db_tech] findLayer M2]
      $gcells setUsage $layer $column $row [expr {int([$gcells getCapacity $layer $column $row]) + 7}]
      set planted [list $column $row]
    }

    write_db [file join $::env(CONGRELIEF_LOOKAHEAD_OUT) lookahead.odb]
    record [list $label $start [clock milliseconds] $spots $planted]
  }]

  #------------------------------------------------------------------------------
  # Configurations and runs
  #------------------------------------------------------------------------------

  # Timing budgets so wide that only planted overflow loses
  proc run_config {name args} {
    set options [dict merge {-early 2 -parallel 2 -rounds 0 -plant {} -fail {} -barrier 0 -marks {}} $args]
    set config [unit::config_for $::base asap7]
    dict set config route_script $::tight_route
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps {padding 4 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000 pin_density 6 high_water 0.98}
    dict set config budgets [dict create setup_wns_ns 1000 setup_tns_ns 1000 hold_wns_ns 1000 \
      hold_tns_ns 1000 hold_delta_ns 1000 area_pct 3 lookahead_area_pct 3.0 \
      rounds [dict get $options -rounds] time_min 120 lookahead_parallel [dict get $options -parallel]]
    if {[dict get $options -early] != 0} {
      dict set config budgets lookahead_early [dict get $options -early]
    }
    dict set config lookahead [dict create script $::standin enable 1 vars [dict create \
      STANDIN_INPUT $::base STANDIN_TIGHT $::tight_route STANDIN_FULL $::full_route \
      STANDIN_CALLS [unit::path $name.calls] STANDIN_MARKS [dict get $options -marks] \
      STANDIN_PLANT [dict get $options -plant] STANDIN_FAIL [dict get $options -fail] \
      STANDIN_BARRIER [dict get $options -barrier]]]
    return $config
  }

  proc start_run {name config} {
    file delete -force [unit::path $name.calls] {*}[glob -nocomplain [unit::path $name.calls.started.*]] \
      [dict get $config out_dir]
    set file [unit::write_config $name $config]
    set log [unit::path $name.relieve.log]
    set rc [unit::path $name.rc]
    file delete $rc
    set entry [file join $unit::root bin congrelief]
    exec sh -c "timeout $unit::timeout [list $entry] relieve [list $file] > [list $log] 2>&1;\
      echo \$? > [list $rc]" &
    return [dict create name $name config $config file $file log $log rc $rc]
  }

  proc finish_run {run} {
    set rc [dict get $run rc]
    set until [expr {[clock seconds] + $unit::timeout + 10}]
    while {![file exists $rc] || [string trim [unit::read_file $rc]] eq ""} {
      if {[clock seconds] > $until} {
        error "relieve [dict get $run name] did not end"
      }
      after 500
    }
    set out_dir [dict get $run config out_dir]
    set output [unit::read_file [dict get $run log]]
    set calls {}
    set file [unit::path [dict get $run name].calls]
    if {[file exists $file]} {
      set calls [split [string trim [unit::read_file $file]] "\n"]
    }
    set result [dict merge $run [dict create status [string trim [unit::read_file $rc]] output $output \
      calls $calls out_dir $out_dir report "" text "" \
      tags [lmap {all tag} [regexp -all -inline -line {congrelief: ([A-Z_]+): } $output] {set tag}]]]
    if {[file exists [file join $out_dir report.json]]} {
      dict set result report [unit::report_json $out_dir]
      dict set result text [unit::read_file [file join $out_dir report.txt]]
    }
    return $result
  }

  # Ids of the changes in a change list, in list order
  proc listed_ids {file} {
    set ids {}
    foreach step [unit::change_steps $file] {
      if {[lindex $step 0] eq "change"} {
        lappend ids [unit::step_option $step -id]
      }
    }
    return $ids
  }

  # Padded cells of each kept change of a change list, by hot spot
  proc padded_by_spot {file} {
    set marks {}
    set spot ""
    foreach step [unit::change_steps $file] {
      switch [lindex $step 0] {
        change {
          set spot [unit::step_option $step -hotspot]
        }
        pad {
          dict lappend marks $spot {*}[unit::step_option $step -insts]
        }
      }
    }
    return $marks
  }

  # The relief list judged alone, without early candidates, which also
  # gives the padded cells of each kept change
  set alone [finish_run [start_run alone [run_config alone -early 0]]]
  if {[dict get $alone report] eq ""} {
    error "the run without early candidates wrote no report: [unit::tail_of [dict get $alone log] 8]"
  }
  set relief_list [dict get $alone report lookahead relief kept]
  set marks [padded_by_spot [file join [dict get $alone out_dir] changes.tcl]]
  if {[llength $relief_list] != 2 || [lsort [dict keys $marks]] ne {H1 H2}} {
    error "the relief run kept $relief_list with padded spots [dict keys $marks], not one change at H1 and H2"
  }
  set spot_order {}
  foreach id $relief_list {
    foreach change [dict get $alone report changes] {
      if {[dict get $change id] eq $id} {
        lappend spot_order [dict get $change hotspot]
      }
    }
  }
  lassign $spot_order first_spot second_spot

  # Every run below starts side by side
  set runs [dict create]

  # Nothing is planted, so the relief list holds. Its look-ahead and the
  # early prefix's meet at the barrier.
  dict set runs held [start_run held [run_config held -marks $marks -barrier 60]]

  # Only the relief list loses, by overflow at its second change
  dict set runs early [start_run early [run_config early -marks $marks -barrier 60 \
    -plant [dict create [lsort $spot_order] $second_spot]]]

  # Every list that keeps the first change loses, by overflow at it
  dict set runs blamed [start_run blamed [run_config blamed -marks $marks -barrier 60 \
    -plant [dict create [lsort $spot_order] $first_spot $first_spot $first_spot]]]

  # The relief list's look-ahead fails, with and without early candidates
  dict set runs failed [start_run failed [run_config failed -marks $marks -fail [list [lsort $spot_order]]]]
  dict set runs failed_alone [start_run failed_alone [run_config failed_alone -early 0 -marks $marks \
    -fail [list [lsort $spot_order]]]]

  dict for {name run} $runs {
    dict set runs $name [finish_run $run]
  }

  #------------------------------------------------------------------------------
  # The package in this process
  #------------------------------------------------------------------------------

  unit::load_package
  set local_config_file [unit::write_config local [dict replace [run_config local -early 0] out_dir \
                                                     [unit::path local_out]]]
}

#------------------------------------------------------------------------------
# Report helpers
#------------------------------------------------------------------------------

# A whole run that must have written its report
proc run_of {name} {
  set run [dict get $::runs $name]
  if {[dict get $run report] eq ""} {
    error "run $name wrote no report (exit [dict get $run status]): [unit::tail_of [dict get $run log] 8]"
  }
  return $run
}

proc records_of {run} {
  return [dict get $run report lookahead cut_back]
}

proc is_early {record} {
  return [expr {[dict exists $record early] && [string is true -strict [dict get $record early]]}]
}

proc summary_of {record} {
  return [list [dict get $record name] [dict get $record kept] [dict get $record batch] \
            [expr {[is_early $record] ? "early" : "later"}]]
}

# Empty when a value is the one expected, else both
proc differs {actual expected} {
  if {$actual eq $expected} {
    return {}
  }
  return [list got $actual expected $expected]
}

proc holds {record} {
  return [expr {[string is true -strict [dict get $record built]] && [llength [dict get $record losses]] == 0}]
}

proc blamed_of {run} {
  set ids {}
  foreach loss [dict get $run report lookahead relief losses] {
    lappend ids {*}[dict get $loss changes]
  }
  return [lsort -unique $ids]
}

# Later calls of the stand-in, as {start end spots}
proc later_calls {run} {
  set calls {}
  foreach call [dict get $run calls] {
    if {[lindex $call 0] eq "later"} {
      lappend calls [lrange $call 1 3]
    }
  }
  return $calls
}

# Batch 1 of the cut-back from a list and its blamed changes, as
# {name kept}, leaving out lists already judged
proc batch_one {list blamed judged} {
  set blamed [lmap id $list {expr {$id in $blamed ? $id : [continue]}}]
  set batch {}
  foreach id $blamed {
    lappend batch [lmap other $list {expr {$other eq $id ? [continue] : $other}}]
  }
  if {[llength $blamed] > 1} {
    lappend batch [lmap other $list {expr {$other in $blamed ? [continue] : $other}}]
  }
  if {[llength $blamed]} {
    lappend batch [lrange $list 0 [lsearch -exact $list [lindex $blamed 0]]-1]
  }
  set seen [dict create $list 1]
  foreach kept $judged {
    dict set seen $kept 1
  }
  set result {}
  set number 0
  foreach kept $batch {
    if {[dict exists $seen $kept]} {
      continue
    }
    dict set seen $kept 1
    if {$kept eq [lrange $list 0 [llength $kept]-1]} {
      lappend result [list prefix[llength $kept] $kept]
    } else {
      lappend result [list cut[incr number] $kept]
    }
  }
  return $result
}

# Lines of report.txt that give a judged list, found by its name or, for
# a prefix, by its length
proc text_lines {text name} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp "\\m$name\\M" $line]
        || ([regexp {^prefix([0-9]+)$} $name -> count] && [regexp "first $count change" $line])} {
      lappend lines $line
    }
  }
  return $lines
}

proc says_early {lines} {
  foreach line $lines {
    if {[regexp -nocase {early|beside|side by side} $line]} {
      return 1
    }
  }
  return 0
}

#------------------------------------------------------------------------------
# Final check in this process
#------------------------------------------------------------------------------

# A look-ahead's figures that hold, or that lose by area
proc plain_metrics {holds} {
  return [dict create overflow 0 overflow_cells {} scenes {} failing {} \
            area_um2 [expr {$holds ? 100.0 : 200.0}] seconds 1.0]
}

# Kept paddings with the given ids, and undone ones for ids in undone
proc judged_changes {ids undone} {
  set changes {}
  foreach id $ids {
    dict set changes $id [dict create id $id class padding kind padding args [list $id] hotspot H1 \
      verdict [expr {$id in $undone ? "undone" : "kept"}] reason "" steps {} gain {} cost {} \
      slew_ok 1 moved_neighbours 0]
  }
  return $changes
}

# The final check of a relief list, its jobs, replay, look-ahead and blame
# stood in for. figures NAME KEPT gives a list's {holds closed overflow
# fail}, NAME being relief for the relief list, overflow its map's at
# placement after its build where the input has 10, and fail the step
# that fails. The relief list's losses name the changes in -blamed.
# T_LA is 50 s, the load 10 s and the detailed step T_DS 20 s.
proc early_final {ids early figures args} {
  set options [dict merge {-undone {} -parallel 2 -blamed {} -left_s 3600 -detail 0 -tla 50.0
                           -tds 20.0 -load 10.0} $args]
  set ::standin_figures $figures
  set ::standin_blamed [dict get $options -blamed]
  set ::standin_started {}
  set ::standin_groups {}
  set ::standin_alone {}
  set dir [unit::path local_out]
  file delete -force $dir
  file mkdir $dir
  congrelief::reset
  foreach part {changes trial relief lookahead rebuild} {
    congrelief::${part}::reset
  }
  congrelief::config::read $::local_config_file
  dict set congrelief::config out_dir $dir
  dict set congrelief::config lookahead detail [dict get $options -detail]
  dict set congrelief::config budgets lookahead_early $early
  dict set congrelief::config budgets lookahead_parallel [dict get $options -parallel]
  dict set congrelief::config budgets rounds 0
  dict set congrelief::config budgets time_min 60
  set congrelief::trial::deadline_ms ""
  set congrelief::trial::load_seconds [dict get $options -load]
  set congrelief::trial::time_stopped 0
  set congrelief::trial::run_start [expr {[clock milliseconds] - 3600000 + 1000 * [dict get $options -left_s]}]
  set ::standin_deadline [congrelief::trial::deadline]
  set initial [plain_metrics 1]
  dict set initial seconds [dict get $options -tla]
  dict set initial detail_seconds [dict get $options -tds]
  dict set initial route_scenes {}
  dict set initial route_failing {}
  set congrelief::lookahead::results [dict create initial $initial]
  set congrelief::lookahead::outputs [dict create changes [file join $dir changes.tcl] \
                                        odb [file join $dir relieved.odb]]
  unit::write_file [file join $dir changes.tcl] "relief list\n"
  unit::write_file [file join $dir relieved.odb] "relief database\n"
  set congrelief::changes [judged_changes $ids [dict get $options -undone]]
  set congrelief::hotspots {}
  set ::standin_kept [lmap id $ids {expr {$id in [dict get $options -undone] ? [continue] : $id}}]

  set replaced {start_job poll_jobs replay_list judge blame}
  foreach name $replaced {
    rename congrelief::lookahead::$name ::real_$name
  }
  proc congrelief::lookahead::start_job {dir name limits calibration {extra {}}} {
    set out_dir [dict get $::congrelief::config out_dir]
    if {$name eq "final"} {
      set kept $::standin_kept
      set figures [dict merge {holds 1 fail {}} [{*}$::standin_figures relief $kept]]
      unit::write_file [file join $out_dir lookahead final metrics.tcl] \
        [list set metrics [plain_metrics [dict get $figures holds]]]\n
    } else {
      set spec [unit::read_file [file join $dir rebuild.tcl]]
      set dropped [dict keys [dict get $spec dropped]]
      set kept {}
      dict for {id record} [dict get $spec changes] {
        if {[dict get $record verdict] eq "kept" && $id ni $dropped} {
          lappend kept $id
        }
      }
      set figures [dict merge {holds 0 closed 0 overflow 10 fail {}} [{*}$::standin_figures $name $kept]]
      set changes {}
      dict for {id record} [dict get $spec changes] {
        dict set changes $id [dict replace $record verdict [expr {$id in $kept ? "kept" : "undone"}]]
      }
      unit::write_file [file join $dir summary.tcl] [list set summary [dict create changes $changes \
        hotspots {} closed [dict get $figures closed] overflow_in 10 overflow_after [dict get $figures overflow] \
        refused {}]]\n
      unit::write_file [file join $out_dir lookahead $name metrics.tcl] \
        [list set metrics [plain_metrics [dict get $figures holds]]]\n
      unit::write_file [file join $dir changes.tcl] "list $name\n"
      unit::write_file [file join $dir relieved.odb] "database $name\n"
    }
    if {[dict get $figures fail] ne ""} {
      unit::write_file [file join $dir job.tcl] [list set result [dict create status failed \
        step [dict get $figures fail] message "stand-in failure"]]\n
    } else {
      unit::write_file [file join $dir job.tcl] [list set result [dict create status ok]]\n
    }
    lappend ::standin_started [list $name $kept $limits]
    return [dict create stand_in $name]
  }
  proc congrelief::lookahead::poll_jobs {running} {
    lappend ::standin_groups [lsort [dict keys $running]]
    return {}
  }
  proc congrelief::lookahead::replay_list {changes odb log} {
    lappend ::standin_alone replay
    return $odb
  }
  proc congrelief::lookahead::judge {odb name reference spots} {
    lappend ::standin_alone "judge $name"
    set figures [dict merge {holds 1} [{*}$::standin_figures relief $::standin_kept]]
    set metrics [plain_metrics [dict get $figures holds]]
    dict set congrelief::lookahead::results $name $metrics
    return $metrics
  }
  proc congrelief::lookahead::blame {lost metrics reference args} {
    set named [expr {[llength $args] ? {} : $::standin_blamed}]
    return [lmap loss $lost {dict replace $loss changes $named}]
  }
  try {
    set failure ""
    if {[catch {congrelief::lookahead::final ""} message options]} {
      set failure [list [dict get $options -errorcode] $message]
    }
  } finally {
    foreach name $replaced {
      rename congrelief::lookahead::$name {}
      rename ::real_$name congrelief::lookahead::$name
    }
  }
  set entry [congrelief::lookahead::report_entry]
  set records [expr {[dict exists $entry cut_back] ? [dict get $entry cut_back] : {}}]
  return [dict create entry $entry failure $failure alone $::standin_alone groups $::standin_groups \
            started [lmap job $::standin_started {lindex $job 0}] limits [lmap job $::standin_started {lindex $job 2}] \
            judged [lmap record $records {summary_of $record}] \
            outcome [expr {[dict exists $entry outcome] ? [dict get $entry outcome] : ""}] \
            adopted [expr {[dict exists $entry adopted list] ? [dict get $entry adopted list] : ""}] \
            stopped [expr {[dict exists $entry stopped] ? [dict get $entry stopped] : ""}] \
            time_stopped $congrelief::trial::time_stopped dir $dir]
}

proc early_cleanup {} {
  set congrelief::changes {}
  set congrelief::hotspots {}
  congrelief::lookahead::reset
  congrelief::trial::reset
  set congrelief::trial::run_start 0
  file delete -force [unit::path local_out]
}

# Figures from a table of list names, or a default
proc by_name {table default name kept} {
  if {[dict exists $table $name]} {
    return [dict get $table $name]
  }
  return $default
}

# Only the empty list holds
proc empty_holds {name kept} {
  return [dict create holds [expr {[llength $kept] == 0}]]
}

# Names of the early candidates of a run in this process
proc early_started {run} {
  return [lsort -dictionary [lmap name [dict get $run started] {expr {$name eq "final" ? [continue] : $name}}]]
}

# Every job a run in this process started, the relief list's as final
proc all_started {run} {
  return [lsort -dictionary [dict get $run started]]
}

# Time guard of the trials with a given time left, in this process
proc guard_allows {early left_s args} {
  set options [dict merge {-detail 1 -tla 50.0 -tds 20.0 -load 10.0 -rounds 0} $args]
  congrelief::reset
  foreach part {changes trial relief lookahead rebuild} {
    congrelief::${part}::reset
  }
  congrelief::config::read $::local_config_file
  dict set congrelief::config lookahead detail [dict get $options -detail]
  dict set congrelief::config budgets lookahead_early $early
  dict set congrelief::config budgets rounds [dict get $options -rounds]
  dict set congrelief::config budgets time_min 60
  set congrelief::trial::deadline_ms ""
  set congrelief::trial::load_seconds [dict get $options -load]
  set congrelief::trial::run_start [expr {[clock milliseconds] - 3600000 + 1000 * $left_s}]
  set congrelief::lookahead::results [dict create initial [dict create seconds [dict get $options -tla] \
    detail_seconds [dict get $options -tds] detailed [dict get $options -detail]]]
  return [congrelief::trial::time_allows]
}

#------------------------------------------------------------------------------
# Configuration
#------------------------------------------------------------------------------

proc read_budgets {name budgets} {
  set config [run_config $name]
  dict set config budgets [dict merge [dict get $config budgets] $budgets]
  if {[catch {congrelief::config::read [unit::write_config $name $config]} message options]} {
    return [list refused [lindex [dict get $options -errorcode] end] $message]
  }
  return [list read [dict get $message budgets lookahead_early] [dict get $message budgets rounds]]
}

test early_config-1 {lookahead_early is 0 unless given} -setup unit::ready -body {
  set config [run_config default]
  dict unset config budgets lookahead_early
  set read [congrelief::config::read [unit::write_config default $config]]
  dict get $read budgets lookahead_early
} -result 0

test early_config-2 {every whole number from 0 to 15 is accepted with rounds 0} -setup unit::ready -body {
  set refused {}
  for {set early 0} {$early <= 15} {incr early} {
    set result [read_budgets accepted_$early [dict create lookahead_early $early rounds 0]]
    if {$result ne [list read $early 0]} {
      lappend refused $early $result
    }
  }
  set refused
} -result {}

test early_config-3 {16, -1, 1.5 and text are refused as CONFIG errors that name the budget} -setup unit::ready -body {
  lmap value {16 -1 1.5 two} {
    lassign [read_budgets refused [dict create lookahead_early $value rounds 0]] verdict tag message
    list $value $verdict $tag [regexp {lookahead_early} $message]
  }
} -result {{16 refused CONFIG 1} {-1 refused CONFIG 1} {1.5 refused CONFIG 1} {two refused CONFIG 1}}

test early_config-4 {above 0 with rounds above 0 is refused as a CONFIG error} -setup unit::ready -body {
  lmap pair {{1 1} {2 1} {15 100}} {
    lassign $pair early rounds
    lrange [read_budgets both [dict create lookahead_early $early rounds $rounds]] 0 1
  }
} -result {{refused CONFIG} {refused CONFIG} {refused CONFIG}}

test early_config-5 {0 is accepted with any rounds} -setup unit::ready -body {
  lmap rounds {0 1 2 100} {
    read_budgets zero [dict create lookahead_early 0 rounds $rounds]
  }
} -result {{read 0 0} {read 0 1} {read 0 2} {read 0 100}}

# Bad input ends the entry point with status 2 and one CHECK line
test early_config-6 {the entry point refuses lookahead_early with rounds with status 2 and CONFIG} -setup unit::ready -body {
  set config [run_config entry -early 2 -rounds 1]
  set result [unit::tool relieve [unit::write_config entry $config]]
  list [dict get $result status] [regexp -line {congrelief: CONFIG: .*lookahead_early} [dict get $result output]] \
    [file exists [file join [dict get $config out_dir] report.json]]
} -result {2 1 0}

#------------------------------------------------------------------------------
# Lengths of the early prefixes
#------------------------------------------------------------------------------

test early_length-1 {five kept changes and e = 2 give prefix2 and prefix3, the relief list in the same group} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 {by_name {} {holds 1}}]
  list [lsort -index 0 [lmap job $::standin_started {lrange $job 0 1}]] [dict get $run alone] \
    [dict get $run outcome] [dict get $run adopted]
} -cleanup early_cleanup -result {{{final {C2 C4 C5 C7 C9}} {prefix2 {C2 C4}} {prefix3 {C2 C4 C5}}} {} held relief}

test early_length-2 {one kept change gives no prefix, and the relief list is judged alone} -setup unit::ready -body {
  set run [early_final {C1} 2 {by_name {} {holds 1}}]
  list [all_started $run] [dict get $run alone] [dict get $run outcome] [dict get $run time_stopped] \
    [dict get $run judged]
} -cleanup early_cleanup -result {{} {replay {judge final}} held 0 {}}

# 2/4, 4/4 and 6/4 round to 1, 1 and 2, and 2 is not below the list's length
test early_length-3 {two kept changes and e = 3 give prefix1 once} -setup unit::ready -body {
  early_started [early_final {C1 C2} 3 {by_name {} {holds 1}}]
} -cleanup early_cleanup -result prefix1

test early_length-4 {a half rounds up, so three kept changes and e = 1 give prefix2} -setup unit::ready -body {
  early_started [early_final {C1 C2 C3} 1 {by_name {} {holds 1}}]
} -cleanup early_cleanup -result prefix2

# 5/4, 10/4 and 15/4 round to 1, 3 and 4
test early_length-5 {five kept changes and e = 3 give prefix1, prefix3 and prefix4} -setup unit::ready -body {
  early_started [early_final {C1 C2 C3 C4 C5} 3 {by_name {} {holds 1}}]
} -cleanup early_cleanup -result {prefix1 prefix3 prefix4}

# i x 7 / 16 for i = 1 ... 15 round to 0, 1, 1, 2, 2, 3, 3, 4, 4, 4, 5, 5,
# 6, 6 and 7
test early_length-6 {seven kept changes and e = 15 give each length from 1 to 6 once} -setup unit::ready -body {
  early_started [early_final {C1 C2 C3 C4 C5 C6 C7} 15 {by_name {} {holds 1}}]
} -cleanup early_cleanup -result {prefix1 prefix2 prefix3 prefix4 prefix5 prefix6}

# Of seven changes five are kept, and 5 x 1/3 and 5 x 2/3 round to 2 and
# 3, where seven would give 2 and 5
test early_length-7 {lengths count the kept changes only, and a prefix keeps the first kept ones} -setup unit::ready -body {
  set run [early_final {C1 C2 C3 C4 C5 C6 C7} 2 {by_name {} {holds 1}} -undone {C2 C5}]
  lsort -index 0 [lmap job $::standin_started {expr {[lindex $job 0] eq "final" ? [continue] : [lrange $job 0 1]}}]
} -cleanup early_cleanup -result {{prefix2 {C1 C3}} {prefix3 {C1 C3 C4}}}

test early_length-8 {with lookahead_early 0 no prefix is judged beside the relief list} -setup unit::ready -body {
  set run [early_final {C1 C2 C3 C4 C5} 0 {by_name {} {holds 1}}]
  list [all_started $run] [dict get $run alone] [dict get $run outcome]
} -cleanup early_cleanup -result {{} {replay {judge final}} held}

# lookahead_parallel limits the cut-back's groups, but the early group is
# judged side by side as a whole
test early_length-9 {the relief list and all its early prefixes run at once, even above lookahead_parallel} -setup unit::ready -body {
  set run [early_final {C1 C2 C3 C4 C5} 3 {by_name {} {holds 1}} -parallel 2]
  lindex [dict get $run groups] 0
} -cleanup early_cleanup -result {final prefix1 prefix3 prefix4}

#------------------------------------------------------------------------------
# Relief list held, early prefixes kept in the report
#------------------------------------------------------------------------------

test early_held-1 {a relief list that holds is adopted with outcome held, its early prefixes still reported} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create prefix2 {holds 1 closed 2} \
    prefix3 {holds 0}] {holds 1}]]
  list [dict get $run outcome] [dict get $run adopted] [dict get $run judged]
} -cleanup early_cleanup -result {held relief {{prefix2 {C2 C4} 2 early} {prefix3 {C2 C4 C5} 2 early}}}

test early_held-2 {the outputs of a whole run hold the relief list, adopted with outcome held} -setup unit::ready -body {
  set run [run_of held]
  set lookahead [dict get $run report lookahead]
  list [dict get $run status] [dict get $lookahead outcome] [dict get $lookahead adopted list] \
    [dict get $lookahead final list] [expr {[dict get $lookahead relief kept] eq $relief_list}] \
    [expr {[listed_ids [file join [dict get $run out_dir] changes.tcl]] eq $relief_list}] \
    [lsort -unique [lmap call [dict get $run calls] {lindex $call 0}]]
} -result {0 held relief relief 1 1 {initial later}}

# Two kept changes and e = 2 give 2/3 and 4/3, both 1
test early_held-3 {a whole run reports its early prefix as batch 2 with early true} -setup unit::ready -body {
  set run [run_of held]
  set records [records_of $run]
  list [differs [lmap record $records {summary_of $record}] [list [list prefix1 [lrange $relief_list 0 0] 2 early]]] \
    [lmap record $records {dict get $record early}] [lmap record $records {dict get $record from}] \
    [differs [lmap record $records {dict get $record dropped}] [list [lrange $relief_list 1 end]]]
} -result {{} true relief {}}

#------------------------------------------------------------------------------
# Side by side
#------------------------------------------------------------------------------

# The stand-in holds each later call for up to 60 s until a second one has
# started. Judged one after the other, the relief list's call would end
# before the prefix's began.
test early_side-1 {the relief list's look-ahead and the early prefix's overlap in time} -setup unit::ready -body {
  set calls [later_calls [run_of held]]
  set lists [lmap call $calls {lindex $call 2}]
  lassign [lindex $calls 0] start_one end_one
  lassign [lindex $calls 1] start_two end_two
  list [llength $calls] [differs [lsort $lists] [lsort [list [list $first_spot] [lsort $spot_order]]]] \
    [expr {$start_two < $end_one && $start_one < $end_two}]
} -result {2 {} 1}

# A prefix of the relief list needs no trial, but it is built by a child
# run that leaves its own report, and its look-ahead sees its changes alone
test early_side-2 {the early prefix is built by a child run, and its look-ahead sees that list alone} -setup unit::ready -body {
  set run [run_of held]
  set build [file join [dict get $run out_dir] cut_back prefix1]
  set prefix_calls [lmap call [later_calls $run] {expr {[lindex $call 2] eq [list $first_spot] ? 1 : [continue]}}]
  list [file exists [file join $build report.json]] [file exists [file join $build summary.tcl]] \
    [differs [expr {[file exists [file join $build changes.tcl]] ? [listed_ids [file join $build changes.tcl]] : "none"}] \
       [lrange $relief_list 0 0]] [llength $prefix_calls]
} -result {1 1 {} 1}

test early_side-3 {report.txt names the early prefix as judged beside the final look-ahead} -setup unit::ready -body {
  set lines [text_lines [dict get [run_of held] text] prefix1]
  list [expr {[llength $lines] > 0}] [says_early $lines]
} -result {1 1}

#------------------------------------------------------------------------------
# Relief list lost, an early prefix holds
#------------------------------------------------------------------------------

test early_adopt-1 {an early prefix that holds is adopted with cut_back, and no batch 1 candidate is built} -setup unit::ready -body {
  set run [run_of early]
  set lookahead [dict get $run report lookahead]
  list [dict get $run status] [expr {[llength [dict get $lookahead relief losses]] > 0}] \
    [dict get $lookahead outcome] [dict get $lookahead adopted list] [dict get $lookahead final list] \
    [differs [lmap record [records_of $run] {summary_of $record}] [list [list prefix1 [lrange $relief_list 0 0] 2 early]]] \
    [dict get $lookahead final losses] [llength [later_calls $run]]
} -result {0 1 cut_back prefix1 prefix1 {} {} 2}

test early_adopt-2 {the outputs hold the adopted prefix, and the relief list is kept beside them} -setup unit::ready -body {
  set out_dir [dict get [run_of early] out_dir]
  list [differs [listed_ids [file join $out_dir changes.tcl]] [lrange $relief_list 0 0]] \
    [differs [listed_ids [file join $out_dir relief_changes.tcl]] $relief_list]
} -result {{} {}}

test early_adopt-3 {the early prefix that closes the most spots is adopted, and no batch starts} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create relief {holds 0} \
    prefix2 {holds 1 closed 1 overflow 0} prefix3 {holds 1 closed 2 overflow 9}] {holds 1}] -blamed C7]
  list [dict get $run outcome] [dict get $run adopted] [all_started $run] [dict get $run judged]
} -cleanup early_cleanup -result {cut_back prefix3 {final prefix2 prefix3} {{prefix2 {C2 C4} 2 early} {prefix3 {C2 C4 C5} 2 early}}}

test early_adopt-4 {with spots closed equal, the early prefix with the least overflow at placement is adopted} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create relief {holds 0} \
    prefix2 {holds 1 closed 1 overflow 6} prefix3 {holds 1 closed 1 overflow 3}] {holds 1}] -blamed C7]
  list [dict get $run adopted] [all_started $run]
} -cleanup early_cleanup -result {prefix3 {final prefix2 prefix3}}

test early_adopt-5 {with spots and overflow equal, the early prefix with fewer changes is adopted} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create relief {holds 0}] \
    {holds 1 closed 1 overflow 4}] -blamed C7]
  list [dict get $run adopted] [all_started $run]
} -cleanup early_cleanup -result {prefix2 {final prefix2 prefix3}}

# A longer prefix held, so a bisection would look between 3 and 5, and
# batch 1 would leave out C7
test early_adopt-6 {an early prefix that holds ends the cut-back before batch 1, the bisection and the empty list} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create relief {holds 0} prefix2 {holds 0} \
    prefix3 {holds 1 closed 1}] {holds 1}] -blamed C7]
  list [dict get $run outcome] [dict get $run adopted] [all_started $run] [llength [dict get $run judged]]
} -cleanup early_cleanup -result {cut_back prefix3 {final prefix2 prefix3} 2}

#------------------------------------------------------------------------------
# Relief list lost, no early prefix holds
#------------------------------------------------------------------------------

# With p = 2 and C7 blamed, batch 1 leaves out C7 (cut1), and its prefix
# ahead of C7 is prefix3, already judged. The bisection then has lo = 0 and
# hi = 2, so 2/3 and 4/3 both give prefix1, and batch 3 judges the empty
# list.
test early_cut-1 {five changes with C7 blamed give batch 1 from the blamed changes, then hi = 2 and prefix1 alone} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 empty_holds -blamed C7]
  list [dict get $run judged] [dict get $run outcome] [dict get $run adopted]
} -cleanup early_cleanup -result {{{prefix2 {C2 C4} 2 early} {prefix3 {C2 C4 C5} 2 early} {cut1 {C2 C4 C5 C9} 1 later} {prefix1 C2 2 later} {prefix0 {} 3 later}} cut_back prefix0}

# With C9 blamed, batch 1 gives prefix4 twice. The bisection then counts
# prefix2, prefix3 and prefix4 as lost.
test early_cut-2 {the bisection counts the early prefixes and never judges them again} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 empty_holds -blamed C9]
  list [dict get $run judged] [all_started $run]
} -cleanup early_cleanup -result {{{prefix2 {C2 C4} 2 early} {prefix3 {C2 C4 C5} 2 early} {prefix4 {C2 C4 C5 C7} 1 later} {prefix1 C2 2 later} {prefix0 {} 3 later}} {final prefix0 prefix1 prefix2 prefix3 prefix4}}

# Eight kept changes and e = 2 give prefix3 and prefix5, and C8 blamed
# gives prefix7 in batch 1. With all three lost the bisection has lo = 0
# and hi = 3, so p = 2 gives prefix1 and prefix2. Once prefix1 holds, lo = 1
# and hi = 2 leave nothing between, and no empty list is judged.
test early_cut-3 {the shortest early prefix lost bounds the bisection from above} -setup unit::ready -body {
  set run [early_final {C1 C2 C3 C4 C5 C6 C7 C8} 2 [list by_name [dict create relief {holds 0} \
    prefix1 {holds 1 closed 1}] {holds 0}] -blamed C8]
  list [dict get $run judged] [dict get $run adopted]
} -cleanup early_cleanup -result {{{prefix3 {C1 C2 C3} 2 early} {prefix5 {C1 C2 C3 C4 C5} 2 early} {prefix7 {C1 C2 C3 C4 C5 C6 C7} 1 later} {prefix1 C1 2 later} {prefix2 {C1 C2} 2 later}} prefix1}

test early_cut-4 {with the early prefix lost, the cut-back goes on with batch 1 from the blamed changes} -setup unit::ready -body {
  set run [run_of blamed]
  set records [records_of $run]
  set blamed [blamed_of $run]
  set early [lindex $records 0]
  set later [lmap record [lrange $records 1 end] {list [dict get $record name] [dict get $record kept]}]
  set expected [batch_one $relief_list $blamed [list [dict get $early kept]]]
  list [expr {[lindex $relief_list 0] in $blamed}] [differs [summary_of $early] [list prefix1 [lrange $relief_list 0 0] 2 early]] \
    [holds $early] [expr {[llength $expected] > 0}] [differs [lrange $later 0 [llength $expected]-1] $expected] \
    [lsort -unique [lmap record [lrange $records 1 [llength $expected]] {dict get $record batch}]] \
    [lsort -unique [lmap record [lrange $records 1 end] {dict get $record early}]]
} -result {1 {} 0 1 {} 1 false}

test early_cut-5 {the early prefix is judged once in a whole run, and the list adopted holds} -setup unit::ready -body {
  set run [run_of blamed]
  set records [records_of $run]
  set early_kept [lrange $relief_list 0 0]
  set adopted [dict get $run report lookahead adopted list]
  set adopted_record [lindex [lmap record $records {expr {[dict get $record name] eq $adopted ? $record : [continue]}}] 0]
  list [llength [lmap record $records {expr {[dict get $record kept] eq $early_kept ? 1 : [continue]}}]] \
    [llength [lmap call [later_calls $run] {expr {[lindex $call 2] eq [list $first_spot] ? 1 : [continue]}}]] \
    [dict get $run report lookahead outcome] [expr {$adopted_record ne "" && [holds $adopted_record]}] \
    [expr {$adopted_record ne "" && ![is_early $adopted_record]}]
} -result {1 1 cut_back 1 1}

test early_cut-6 {report.txt names the early prefix as early and no later list} -setup unit::ready -body {
  set run [run_of blamed]
  set text [dict get $run text]
  set problems {}
  foreach record [records_of $run] {
    set name [dict get $record name]
    set lines [text_lines $text $name]
    if {[llength $lines] == 0} {
      lappend problems "no line gives $name"
    } elseif {[says_early $lines] != [is_early $record]} {
      lappend problems "$name is early [dict get $record early] but its lines read: $lines"
    }
  }
  list [expr {[llength [records_of $run]] >= 2}] \
    [llength [lmap record [records_of $run] {expr {[is_early $record] ? 1 : [continue]}}]] $problems
} -result {1 1 {}}

#------------------------------------------------------------------------------
# Time
#------------------------------------------------------------------------------

# T_out = 10 s, T_group = 50 + 3 x 10 = 80 s and e x T_DS = 2 x 20 s, so the
# reserve is 130 s. The look-ahead and one group one after the other would
# take 50 + 10 + 80 = 140 s.
test early_time-1 {the trial guard reserves T_out + T_group + e x T_DS with the detailed step on} -setup unit::ready -body {
  list [guard_allows 2 131] [guard_allows 2 129] [guard_allows 0 135] [guard_allows 0 141]
} -cleanup early_cleanup -result {1 0 0 1}

# Figures taken from a detailed run give detail_seconds, but this run's
# look-ahead takes no detailed step, so T_DS is 0 and the reserve 90 s
test early_time-2 {without the detailed step T_DS is 0 and the reserve is T_out + T_group} -setup unit::ready -body {
  list [guard_allows 2 91 -detail 0] [guard_allows 2 89 -detail 0] [guard_allows 3 91 -detail 0]
} -cleanup early_cleanup -result {1 0 1}

test early_time-3 {the early group starts with T_group + e x T_DS + T_out left} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 {by_name {} {holds 1}} -detail 1 -left_s 131]
  list [dict get $run started] [dict get $run alone] [dict get $run time_stopped] [dict get $run stopped]
} -cleanup early_cleanup -result {{final prefix2 prefix3} {} 0 {}}

test early_time-4 {with less left the relief list is judged alone, stopped says so and time_stopped counts the prefixes} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 {by_name {} {holds 1}} -detail 1 -left_s 129]
  list [dict get $run started] [dict get $run alone] [dict get $run outcome] [dict get $run time_stopped] \
    [expr {[dict get $run stopped] ne ""}] [regexp -nocase {early|prefix} [dict get $run stopped]] \
    [dict get $run judged]
} -cleanup early_cleanup -result {{} {replay {judge final}} held 2 1 1 {}}

# 129 s is short of the early group's 130 s but leaves the cut-back's
# T_group + T_out = 90 s for a candidate, and C7 is blamed
test early_time-5 {without the early group a lost relief list is cut back as without the feature} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create relief {holds 0}] {holds 1 closed 1}] \
    -detail 1 -left_s 129 -blamed C7]
  list [dict get $run alone] [dict get $run judged] [dict get $run time_stopped] [dict get $run outcome]
} -cleanup early_cleanup -result {{replay {judge final}} {{cut1 {C2 C4 C5 C9} 1 later} {prefix3 {C2 C4 C5} 1 later}} 2 cut_back}

test early_time-6 {without the detailed step the early group needs only T_group + T_out} -setup unit::ready -body {
  set started [early_started [early_final {C2 C4 C5 C7 C9} 2 {by_name {} {holds 1}} -detail 0 -left_s 91]]
  early_cleanup
  set refused [early_final {C2 C4 C5 C7 C9} 2 {by_name {} {holds 1}} -detail 0 -left_s 89]
  list $started [early_started $refused] [dict get $refused time_stopped]
} -cleanup early_cleanup -result {{prefix2 prefix3} {} 2}

# A candidate's build is handed the run's end less T_out, T_replay and
# T_LA (10 + 10 + 50 s)
test early_time-7 {an early prefix's build is handed the deadline of a cut-back candidate} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 {by_name {} {holds 1}}]
  lmap name [dict get $run started] limits [dict get $run limits] {
    expr {$name eq "final" ? [continue] : round(($::standin_deadline - [dict get $limits deadline_ms]) / 1000.0)}
  }
} -cleanup early_cleanup -result {70 70}

#------------------------------------------------------------------------------
# Failed replay or look-ahead of the relief list
#------------------------------------------------------------------------------

test early_fail-1 {a failed replay of the relief list in the early group stops the run with LOOKAHEAD} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create relief {holds 1 fail replay}] {holds 1}]]
  list [lindex [dict get $run failure] 0] [dict get $run adopted]
} -cleanup early_cleanup -result {{CONGRELIEF LOOKAHEAD} {}}

test early_fail-2 {a failed look-ahead of the relief list in the early group stops the run with LOOKAHEAD} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create relief {holds 1 fail look-ahead}] {holds 1}]]
  list [lindex [dict get $run failure] 0] [dict get $run adopted]
} -cleanup early_cleanup -result {{CONGRELIEF LOOKAHEAD} {}}

# Only the relief list's own failure stops the run. An early prefix whose
# build fails loses as a cut-back candidate does.
test early_fail-3 {an early prefix whose build fails loses by one loss of kind build, and the run goes on} -setup unit::ready -body {
  set run [early_final {C2 C4 C5 C7 C9} 2 [list by_name [dict create prefix2 {holds 1 closed 2 fail build}] \
    {holds 1}]]
  set record [lindex [dict get $run entry cut_back] 0]
  list [dict get $run failure] [dict get $run outcome] [dict get $record name] [dict get $record built] \
    [lmap loss [dict get $record losses] {dict get $loss kind}] \
    [regexp {build} [dict get [lindex [dict get $record losses] 0] loss]]
} -cleanup early_cleanup -result {{} held prefix2 0 build 1}

test early_fail-4 {a failed look-ahead of the relief list ends a whole run as it does when judged alone} -setup unit::ready -body {
  set failed [dict get $runs failed]
  set alone_run [dict get $runs failed_alone]
  set relief_calls [lmap call [dict get $failed calls] {
    expr {[lindex $call 3] eq [lsort $spot_order] ? [lindex $call 4] : [continue]}}]
  list [expr {[dict get $failed status] in {1 2}}] [expr {"LOOKAHEAD" in [dict get $failed tags]}] \
    [expr {[dict get $failed status] eq [dict get $alone_run status]}] \
    [expr {"LOOKAHEAD" in [dict get $alone_run tags]}] $relief_calls \
    [file exists [file join [dict get $failed out_dir] relief_changes.tcl]]
} -result {1 1 1 1 failed 0}

unit::end
