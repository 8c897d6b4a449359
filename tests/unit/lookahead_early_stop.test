#==============================================================================
# lookahead_early_stop.test  Early prefixes stopped when the relief list holds
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# Whole runs on the pin-access block of lookahead_early.test, whose relief
# keeps one padding at H1 and one at H2, so that lookahead_early 2 judges
# prefix1 beside the relief list. The stand-in look-ahead of each later
# call writes its process and every ancestor to a trace file, and a call
# can wait for the other list's call to start or for its job to end. The
# job's own processes are those of the call's ancestors that the other
# list's call does not share.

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
  # Processes
  #------------------------------------------------------------------------------

  # Shared by this process and the stand-in. A process is {pid start}, its
  # start in clock ticks from /proc, so that a reused pid is not taken for
  # the process that had it.
  set process_procs {
    proc process_fields {pid} {
      if {[catch {
        set handle [open /proc/$pid/stat]
        set text [read $handle]
        close $handle
      }]} {
        return {}
      }
      set fields [string range $text [string last ")" $text]+2 end]
      return [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 19]]
    }

    proc lineage {pid} {
      set chain {}
      while {$pid > 1} {
        set fields [process_fields $pid]
        if {$fields eq ""} {
          break
        }
        lassign $fields state parent start
        lappend chain [list $pid $start]
        set pid $parent
      }
      return $chain
    }

    # A zombie has ended, though its pid still answers
    proc running {process} {
      lassign $process pid start
      set fields [process_fields $pid]
      return [expr {$fields ne "" && [lindex $fields 0] ni {Z X} && [lindex $fields 2] eq $start}]
    }

    proc own_part {chain other} {
      return [lmap process $chain {expr {$process in $other ? [continue] : $process}}]
    }

    proc still_running {processes} {
      return [lmap process $processes {expr {[running $process] ? $process : [continue]}}]
    }
  }
  eval $process_procs

  #------------------------------------------------------------------------------
  # Stand-in look-ahead
  #------------------------------------------------------------------------------

  # The first call routes the input with its own settings, so that the
  # calibrated map keeps its spots, and later calls route at full capacity.
  # A later call names its list by the spots whose padded cells
  # (STANDIN_MARKS, spot to cells) stand elsewhere than in the input,
  # joined by "_" as its key, writes KEY.tcl in STANDIN_TRACE and then
  # takes its entries of:
  #   STANDIN_HOLDER  keys whose call starts a helper that holds
  #                   STANDIN_LOCK, a flock process with a sleep under it
  #   STANDIN_WAIT    key to {other event seconds}: the call waits until
  #                   the other key's call has started, or until its job
  #                   has ended, for up to the seconds given
  #   STANDIN_HANG    key to seconds the call then sleeps
  #   STANDIN_PLANT   key to the spot whose first moved padded cell gets 7
  #                   tracks of overflow on M2 in its GCell
  # Each call that ends appends {label start_ms end_ms key planted waited}
  # to STANDIN_CALLS, the label being initial or later.
  set standin [unit::write_file [unit::path standin.tcl] [string cat $process_procs {
    set start [clock milliseconds]
    set in [file normalize $::env(CONGRELIEF_LOOKAHEAD_IN)]
    set label [expr {$in eq [file normalize $::env(STANDIN_INPUT)] ? "initial" : "later"}]

    proc record {text} {
      set handle [open $::env(STANDIN_CALLS) a]
      puts $handle $text
      close $handle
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
    set key [join [lsort $spots] _]

    # Trace and lock holder
    set waited {}
    if {$label eq "later"} {
      set trace_dir $::env(STANDIN_TRACE)
      set helpers {}
      if {$key in $::env(STANDIN_HOLDER)} {
        set holder_file [file join $trace_dir $key.holder]
        set flock_pid [exec flock -n $::env(STANDIN_LOCK) sh -c {echo $$ > "$0"; exec sleep 600} \
                         $holder_file </dev/null >/dev/null 2>/dev/null &]
        set until [expr {[clock milliseconds] + 10000}]
        while {(![file exists $holder_file] || [file size $holder_file] == 0) && [clock milliseconds] < $until} {
          after 100
        }
        set handle [open $holder_file]
        set sleep_pid [string trim [read $handle]]
        close $handle
        foreach pid [list $flock_pid $sleep_pid] {
          lappend helpers [list $pid [lindex [process_fields $pid] 2]]
        }
      }
      set mine [lineage [pid]]
      set handle [open [file join $trace_dir $key.part] w]
      puts $handle [dict create lineage $mine helpers $helpers started_ms [clock milliseconds]]
      close $handle
      file rename -force [file join $trace_dir $key.part] [file join $trace_dir $key.tcl]

      if {[dict exists $::env(STANDIN_WAIT) $key]} {
        lassign [dict get $::env(STANDIN_WAIT) $key] other event seconds
        set other_file [file join $trace_dir $other.tcl]
        set until [expr {[clock milliseconds] + 1000 * $seconds}]
        set waited timeout
        while {[clock milliseconds] < $until} {
          if {[file exists $other_file]} {
            set handle [open $other_file]
            set trace [read $handle]
            close $handle
            if {$event eq "started" || [llength [still_running [own_part [dict get $trace lineage] $mine]]] == 0} {
              set waited $event
              break
            }
          }
          after 200
        }
      }
      if {[dict exists $::env(STANDIN_HANG) $key]} {
        after [expr {1000 * [dict get $::env(STANDIN_HANG) $key]}]
      }
    }

    if {$label eq "initial"} {
      source $::env(STANDIN_TIGHT)
    } else {
      source $::env(STANDIN_FULL)
    }
    global_route -allow_congestion

    set planted {}
    if {$label eq "later" && [dict exists $::env(STANDIN_PLANT) $key]} {
      set box [[dict get $first_moved [dict get $::env(STANDIN_PLANT) $key]] getBBox]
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
    record [list $label $start [clock milliseconds] $key $planted $waited]
  }]]

  #------------------------------------------------------------------------------
  # Configurations and runs
  #------------------------------------------------------------------------------

  # Timing budgets so wide that only planted overflow loses
  proc run_config {name args} {
    set options [dict merge {-early 2 -marks {} -holder {} -wait {} -hang {} -plant {}} $args]
    set config [unit::config_for $::base asap7]
    dict set config route_script $::tight_route
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps {padding 4 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000 pin_density 6 high_water 0.98}
    dict set config budgets [dict create setup_wns_ns 1000 setup_tns_ns 1000 hold_wns_ns 1000 \
      hold_tns_ns 1000 hold_delta_ns 1000 area_pct 3 lookahead_area_pct 3.0 rounds 0 time_min 120 \
      lookahead_parallel 2 lookahead_early [dict get $options -early]]
    set trace_dir [unit::path ${name}_trace]
    file delete -force $trace_dir
    file mkdir $trace_dir
    dict set config lookahead [dict create script $::standin enable 1 vars [dict create \
      STANDIN_INPUT $::base STANDIN_TIGHT $::tight_route STANDIN_FULL $::full_route \
      STANDIN_CALLS [unit::path $name.calls] STANDIN_MARKS [dict get $options -marks] \
      STANDIN_TRACE $trace_dir STANDIN_LOCK [unit::path $name.lock] \
      STANDIN_HOLDER [dict get $options -holder] STANDIN_WAIT [dict get $options -wait] \
      STANDIN_HANG [dict get $options -hang] STANDIN_PLANT [dict get $options -plant]]]
    return $config
  }

  # One thread a run, since several runs and their jobs share the machine
  proc start_run {name config} {
    file delete -force [unit::path $name.calls] [dict get $config out_dir]
    set file [unit::write_config $name $config]
    set log [unit::path $name.relieve.log]
    set rc [unit::path $name.rc]
    file delete $rc
    set entry [file join $unit::root bin congrelief]
    exec sh -c "CONGRELIEF_THREADS=1 timeout $unit::timeout [list $entry] relieve [list $file] > [list $log] 2>&1;\
      echo \$? > [list $rc]" &
    return [dict create name $name config $config file $file log $log rc $rc \
              started_ms [clock milliseconds]]
  }

  proc finish_run {run} {
    set rc [dict get $run rc]
    set until [expr {[clock seconds] + $unit::timeout + 10}]
    while {![file exists $rc] || [string trim [unit::read_file $rc]] eq ""} {
      if {[clock seconds] > $until} {
        error "relieve [dict get $run name] did not end"
      }
      after 200
    }
    set ended_ms [clock milliseconds]
    set name [dict get $run name]
    set out_dir [dict get $run config out_dir]
    set calls {}
    if {[file exists [unit::path $name.calls]]} {
      set calls [split [string trim [unit::read_file [unit::path $name.calls]]] "\n"]
    }
    set traces {}
    foreach file [glob -nocomplain -directory [unit::path ${name}_trace] *.tcl] {
      dict set traces [file rootname [file tail $file]] [unit::read_file $file]
    }
    set result [dict merge $run [dict create status [string trim [unit::read_file $rc]] \
      output [unit::read_file [dict get $run log]] calls $calls traces $traces ended_ms $ended_ms \
      out_dir $out_dir report "" text ""]]
    if {[file exists [file join $out_dir report.json]]} {
      dict set result report [unit::report_json $out_dir]
      dict set result text [unit::read_file [file join $out_dir report.txt]]
    }
    return $result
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

  # Whatever of a job a run left behind was started by this file, so it is
  # ended here by pid once its start still matches. A job's own processes
  # are known only when both lists' calls left their traces.
  proc end_left {name} {
    set traces [lmap file [glob -nocomplain -directory [unit::path ${name}_trace] *.tcl] {
      unit::read_file $file
    }]
    foreach trace $traces {
      set left [dict get $trace helpers]
      if {[llength $traces] == 2} {
        set others [concat {*}[lmap other $traces {expr {$other eq $trace ? [continue] : [dict get $other lineage]}}]]
        lappend left {*}[own_part [dict get $trace lineage] $others]
      }
      foreach process [still_running $left] {
        catch {exec kill [lindex $process 0]}
      }
    }
  }

  # The relief list judged alone gives the padded cells of each change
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
  set prefix_key [lindex $spot_order 0]
  set relief_key [join [lsort $spot_order] _]
  set hang_seconds 90

  # Stopped: prefix1 holds the lock and hangs, and the relief list holds
  # once prefix1 has started
  set stopped_run [start_run stopped [run_config stopped -marks $marks -holder [list $prefix_key] \
    -hang [dict create $prefix_key $hang_seconds] -wait [dict create $relief_key [list $prefix_key started 240]]]]

  # Ended first: the relief list holds once prefix1's job has ended
  set first_run [start_run ended_first [run_config ended_first -marks $marks \
    -wait [dict create $relief_key [list $prefix_key ended 240]]]]

  try {
    set stopped_run [finish_run $stopped_run]

    # Processes of prefix1's job, looked at as soon as the run has ended
    set prefix_trace [expr {[dict exists $stopped_run traces $prefix_key]
                            ? [dict get $stopped_run traces $prefix_key] : {lineage {} helpers {}}}]
    set relief_trace [expr {[dict exists $stopped_run traces $relief_key]
                            ? [dict get $stopped_run traces $relief_key] : {lineage {}}}]
    set job_processes [own_part [dict get $prefix_trace lineage] [dict get $relief_trace lineage]]
    set watched [concat $job_processes [dict get $prefix_trace helpers]]
    set until [expr {[clock milliseconds] + 5000}]
    while {[llength [still_running $watched]] && [clock milliseconds] < $until} {
      after 100
    }
    set survivors {}
    foreach process [still_running $watched] {
      set command ?
      catch {set command [string trim [unit::read_file /proc/[lindex $process 0]/comm]]}
      lappend survivors "[lindex $process 0] ($command)"
    }
    set lock_free [expr {![catch {exec flock -n [unit::path stopped.lock] true}]}]
  } finally {
    end_left stopped
  }
  set first_run [finish_run $first_run]

  # Relief lost: the relief list loses by overflow at its second change,
  # and prefix1 goes on only once the relief list's job has ended
  set lost_run [finish_run [start_run relief_lost [run_config relief_lost -marks $marks \
    -plant [dict create $relief_key [lindex $spot_order 1]] \
    -wait [dict create $prefix_key [list $relief_key ended 240]]]]]
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc report_of {run} {
  if {[dict get $run report] eq ""} {
    error "run [dict get $run name] wrote no report (exit [dict get $run status]):\
      [unit::tail_of [dict get $run log] 8]"
  }
  return [dict get $run report]
}

# The later call of one key, empty unless it ended
proc call_of {run key} {
  foreach call [dict get $run calls] {
    if {[lindex $call 0] eq "later" && [lindex $call 3] eq $key} {
      return $call
    }
  }
  return {}
}

# Processes of one list's job that the other list's call does not share,
# its stand-in included
proc job_of {run key other} {
  set traces [dict get $run traces]
  if {![dict exists $traces $key] || ![dict exists $traces $other]} {
    return {}
  }
  return [own_part [dict get $traces $key lineage] [dict get $traces $other lineage]]
}

proc stopped_of {run} {
  set stopped [dict get [report_of $run] lookahead stopped]
  return [expr {$stopped eq "null" ? "" : $stopped}]
}

proc names_prefix {text} {
  return [regexp {\mprefix1\M} $text]
}

proc says_relief_held {text} {
  return [regexp -nocase {\mrelief\M.*\m(held|holds)\M} $text]
}

# Names of every list the report gives as judged
proc listed_names {report} {
  set lookahead [dict get $report lookahead]
  set names [list [dict get $lookahead relief name]]
  foreach part {rounds cut_back} {
    foreach record [dict get $lookahead $part] {
      lappend names [dict get $record name]
    }
  }
  return $names
}

proc change_ids {file} {
  set ids {}
  foreach step [unit::change_steps $file] {
    if {[lindex $step 0] eq "change"} {
      lappend ids [unit::step_option $step -id]
    }
  }
  return $ids
}

# A record's name, batch, early and built, and whether it keeps the first
# change of the relief list alone
proc early_record {record} {
  return [list [dict get $record name] [dict get $record batch] [dict get $record early] \
            [dict get $record built] [expr {[dict get $record kept] eq [lrange $::relief_list 0 0]}]]
}

#------------------------------------------------------------------------------
# Relief list held while prefix1 runs
#------------------------------------------------------------------------------

# prefix1's job and its stand-in are what its lineage does not share with
# the relief list's, so there are at least two
test early_stop-1 {prefix1 had started, with its lock holder, when the relief list's look-ahead went on} -setup unit::ready -body {
  list [expr {[llength $job_processes] >= 2}] [llength [dict get $prefix_trace helpers]] \
    [lindex [call_of $stopped_run $relief_key] 5]
} -result {1 2 started}

# Without the stop the run waits for prefix1's 90 s, and then for its
# route and timing. A relief list that holds ends the run within a few
# seconds on this block.
test early_stop-2 {the run ends at least 60 s before prefix1's look-ahead would have ended} -setup unit::ready -body {
  set started [dict get $prefix_trace started_ms]
  set early_by [expr {($started + 1000 * $hang_seconds - [dict get $stopped_run ended_ms]) / 1000}]
  list [dict get $stopped_run status] [expr {$early_by >= 60 ? "prompt" : "ended $early_by s before"}] \
    [call_of $stopped_run $prefix_key]
} -result {0 prompt {}}

test early_stop-3 {the relief list is adopted with outcome held} -setup unit::ready -body {
  set lookahead [dict get [report_of $stopped_run] lookahead]
  list [dict get $lookahead outcome] [dict get $lookahead adopted list] [dict get $lookahead final list] \
    [expr {[change_ids [file join [dict get $stopped_run out_dir] changes.tcl]] eq $relief_list}]
} -result {held relief relief 1}

test early_stop-4 {the stopped prefix appears in no list of report.json} -setup unit::ready -body {
  list [listed_names [report_of $stopped_run]] [llength [dict get [report_of $stopped_run] lookahead cut_back]]
} -result {relief 0}

test early_stop-5 {stopped names prefix1 and says that the relief list held} -setup unit::ready -body {
  set stopped [stopped_of $stopped_run]
  list [names_prefix $stopped] [says_relief_held $stopped]
} -result {1 1}

test early_stop-6 {no process of prefix1's job is left once the run has ended} -setup unit::ready -body {
  list [expr {[llength $watched] >= 4}] $survivors
} -result {1 {}}

test early_stop-7 {the lock that prefix1's stage flow took is free once the run has ended} -setup unit::ready -body {
  list [expr {[llength [dict get $prefix_trace helpers]] > 0}] $lock_free
} -result {1 1}

# report.txt gives a prefix as "prefix1" or "the first 1 changes"
test early_stop-8 {report.txt gives the stopped note and no judged line for prefix1} -setup unit::ready -body {
  set stopped [stopped_of $stopped_run]
  set text [dict get $stopped_run text]
  set noted 0
  set judged {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$stopped ne "" && [string first $stopped $line] >= 0} {
      set noted 1
    } elseif {[names_prefix $line] || [regexp {first 1 change} $line]} {
      lappend judged $line
    }
  }
  list [names_prefix $stopped] $noted $judged
} -result {1 1 {}}

#------------------------------------------------------------------------------
# Prefix ended before the relief list's look-ahead
#------------------------------------------------------------------------------

test early_stop-9 {the relief list's look-ahead went on only once prefix1's job had ended} -setup unit::ready -body {
  list [lindex [call_of $first_run $relief_key] 5] [expr {[llength [call_of $first_run $prefix_key]] > 0}] \
    [expr {[llength [job_of $first_run $prefix_key $relief_key]] >= 2}]
} -result {ended 1 1}

test early_stop-10 {a prefix that ended first stays judged as batch 2 with early true, and the relief list is held} -setup unit::ready -body {
  set lookahead [dict get [report_of $first_run] lookahead]
  list [dict get $first_run status] [dict get $lookahead outcome] [dict get $lookahead adopted list] \
    [lmap record [dict get $lookahead cut_back] {early_record $record}] [names_prefix [stopped_of $first_run]]
} -result {0 held relief {{prefix1 2 true true 1}} 0}

#------------------------------------------------------------------------------
# Relief list lost, prefix1 slower
#------------------------------------------------------------------------------

test early_stop-11 {prefix1 went on after the relief list's job had ended and ran to its end} -setup unit::ready -body {
  set call [call_of $lost_run $prefix_key]
  list [lindex $call 5] [expr {[llength [call_of $lost_run $relief_key]] > 0}] \
    [expr {[llength [job_of $lost_run $relief_key $prefix_key]] >= 2}] \
    [expr {[llength [dict get [report_of $lost_run] lookahead relief losses]] > 0}]
} -result {ended 1 1 1}

test early_stop-12 {when the relief list loses, the slower prefix is judged, holds and is adopted} -setup unit::ready -body {
  set lookahead [dict get [report_of $lost_run] lookahead]
  set record [lindex [dict get $lookahead cut_back] 0]
  list [dict get $lost_run status] [early_record $record] [dict get $record losses] \
    [dict get $lookahead outcome] [dict get $lookahead adopted list] [names_prefix [stopped_of $lost_run]]
} -result {0 {prefix1 2 true true 1} {} cut_back prefix1 0}

unit::end
