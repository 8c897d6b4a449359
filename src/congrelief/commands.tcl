#==============================================================================
# commands.tcl  Relief, replay and verification commands
#==============================================================================

namespace eval congrelief {
  namespace export relieve_congestion replay_congestion_changes verify_congestion_changes
}

proc congrelief::option_value {args_list name default} {
  set index [lsearch -exact $args_list $name]
  if {$index < 0} {
    return $default
  }
  if {$index + 1 >= [llength $args_list]} {
    fail USAGE "$name needs a value"
  }
  return [lindex $args_list $index+1]
}

proc congrelief::check_options {command args_list allowed} {
  foreach {name value} $args_list {
    if {$name ni $allowed} {
      fail USAGE "$command: unknown option '$name' (allowed: [join $allowed {, }])"
    }
  }
  if {[llength $args_list] % 2} {
    fail USAGE "$command: options come in pairs"
  }
}

#------------------------------------------------------------------------------
# Relief
#------------------------------------------------------------------------------

proc congrelief::relieve {config_file {exclude {}} {out_dir ""} {final 1} {result_odb ""} {changes_file ""}
                          {calibration ""} {limits {}}} {
  reset
  foreach child {changes trial relief lookahead} {
    ::congrelief::${child}::reset
  }
  set ::congrelief::lookahead::calibration_file $calibration
  set start [clock milliseconds]
  set ::congrelief::trial::run_start $start
  variable config

  # Analysis
  config::read $config_file
  if {$out_dir ne ""} {
    dict set config out_dir [file normalize $out_dir]
  }
  if {!$final} {
    dict set config lookahead enable 0
  }

  # Caps and deadline handed down by the run that started this round. The
  # time guard counts down to that deadline, not from this process's start.
  if {[string trim $limits] ne ""} {
    if {[catch {dict size $limits}] || ![dict exists $limits caps] || ![dict exists $limits tried]
        || ![dict exists $limits deadline_ms] || ![string is wide -strict [dict get $limits deadline_ms]]} {
      fail USAGE "-limits must give caps, tried and deadline_ms (a time in ms)"
    }
    dict set config caps [dict get $limits caps]
    set ::congrelief::trial::tried [dict get $limits tried]
    if {[dict exists $limits next_id]} {
      set ::congrelief::trial::next_id [dict get $limits next_id]
    }
    set ::congrelief::trial::deadline_ms [dict get $limits deadline_ms]
  }
  foreach path [list $result_odb $changes_file] {
    if {$path ne "" && ![file isdirectory [file dirname $path]]} {
      fail OUTPUT "folder of '$path' does not exist"
    }
  }
  set load_start [clock milliseconds]
  timed liberty::hold_limit
  timed liberty::check_corners
  timed load::run
  set ::congrelief::changes::input_fingerprint [timed changes::fingerprint]
  foreach step {grid::restore_routes grid::find_clock_nets timer::update} {
    timed $step
  }
  set out_dir [dict get $config out_dir]
  file mkdir $out_dir
  if {$result_odb eq ""} {
    set result_odb [file join $out_dir relieved.odb]
  }
  if {$changes_file eq ""} {
    set changes_file [file join $out_dir changes.tcl]
  }
  set ::congrelief::lookahead::outputs [dict create odb $result_odb changes $changes_file]

  set lookahead_start [clock milliseconds]
  timed lookahead::initial
  set lookahead_ms [expr {[clock milliseconds] - $lookahead_start}]
  foreach step {grid::read_map hotspot::find trace::run {timer::record_scenes before} trial::start} {
    timed $step
  }

  # Load time, everything ahead of the trials but the initial look-ahead
  set ::congrelief::trial::load_seconds [expr {([clock milliseconds] - $load_start - $lookahead_ms) / 1000.0}]

  # Relief loop
  timed [list relief::run $exclude]

  # Outputs and final check
  timed {timer::record_scenes after}
  timed [list changes::write $changes_file]
  timed [list write_db $result_odb]
  timed [list lookahead::final $result_odb]

  set runtime [dict merge [dict create seconds [expr {([clock milliseconds] - $start) / 1000.0}] \
                 trials [expr {[dict size $::congrelief::changes] + $::congrelief::lookahead::round_trials}] \
                 peak_mb [load::peak_memory_mb] \
                 trial_seconds $::congrelief::trial::seconds \
                 time_stopped $::congrelief::trial::time_stopped] $::congrelief::trial::routes]
  set area [dict create before [dict get $::congrelief::trial::baseline area] after [trial::cell_area]]
  set lookahead [lookahead::report_entry]
  set area [adopted_figures $lookahead $area]
  trial::write_runtime [file join $out_dir runtime.txt] $runtime
  report::write $out_dir $runtime $lookahead $area [expr {![dict exists $lookahead adopted summary]}]
  if {[string trim $limits] ne ""} {
    write_summary [file join $out_dir summary.tcl] $area
  }
  return [report::status $lookahead]
}

# What a feedback round's parent reads back when it adopts the round's
# list: the spots and changes as the report gives them, the scenes and
# area after relief, the overflow left in the map and the status, and the
# trial counts, next change number and time guard count that the rounds
# after it share
proc congrelief::write_summary {file area} {
  set scenes {}
  foreach record $::congrelief::timer::records {
    if {[dict get $record when] eq "after"} {
      lappend scenes $record
    }
  }
  set summary [dict create kept [llength [changes::kept_ids]] changes $::congrelief::changes \
                 hotspots $::congrelief::hotspots area_after [dict get $area after] scenes_after $scenes \
                 overflow_after [grid::overflow_in] status [report::status] \
                 tried $::congrelief::trial::tried next_id $::congrelief::trial::next_id \
                 time_stopped $::congrelief::trial::time_stopped]
  set channel [open $file w]
  puts $channel [list set summary $summary]
  close $channel
}

# After a feedback round or a cut-back, the outputs hold another list than
# the one relieved here. An adopted round's spots, scenes and area after
# relief replace this run's, from the round's own summary, and its changes
# follow this run's, which it shares the caps with and which are no longer
# kept. A cut list, or the list of a round that only removed, keeps this
# run's scenes, which the report marks as not timed again, and its area
# drops by the area of the changes cut.
proc congrelief::adopted_figures {lookahead area} {
  if {![dict exists $lookahead adopted list]} {
    return $area
  }
  set adopted [dict get $lookahead adopted]
  if {[dict exists $adopted area_removed_um2]} {
    dict set area after [expr {[dict get $area after] - [dict get $adopted area_removed_um2]}]
    return $area
  }
  if {![dict exists $adopted summary]} {
    return $area
  }
  set summary ""
  source [dict get $adopted summary]
  set records {}
  foreach record $::congrelief::timer::records {
    if {[dict get $record when] ne "after"} {
      lappend records $record
    }
  }
  set ::congrelief::timer::records [concat $records [dict get $summary scenes_after]]
  set ::congrelief::hotspots [dict get $summary hotspots]
  set ::congrelief::changes [dict merge [own_changes_left $adopted] [dict get $summary changes]]
  dict set area after [dict get $summary area_after]
  return $area
}

# This run's changes as the report gives them once a round's list is
# adopted: every kept one is undone, and each spot of the round lists the
# changes tried at it here with its own
proc congrelief::own_changes_left {adopted} {
  set name [dict get $adopted list]
  set barred [expr {[dict exists $adopted barred] ? [dict get $adopted barred] : {}}]
  set changes $::congrelief::changes
  set tried {}
  dict for {id change} $changes {
    if {[dict exists $change hotspot]} {
      dict lappend tried [dict get $change hotspot] $id
    }
    if {[dict get $change verdict] ne "kept"} {
      continue
    }
    dict set changes $id verdict undone
    if {$id in $barred} {
      dict set changes $id reason "barred by feedback $name, since a final look-ahead named it"
    } else {
      dict set changes $id reason "left out of the list of feedback $name, which relieved the\
        block again without the barred changes"
    }
  }
  dict for {spot ids} $tried {
    if {[dict exists $::congrelief::hotspots $spot changes tried]} {
      set own [dict get $::congrelief::hotspots $spot changes tried]
      dict set ::congrelief::hotspots $spot changes tried [concat $ids $own]
      set reason [dict get $::congrelief::hotspots $spot reason]
      set note "[join $ids {, }] tried here by this run's own relief before feedback $name"
      dict set ::congrelief::hotspots $spot reason [expr {$reason eq "" ? $note : "$reason; $note"}]
    }
  }
  return $changes
}

# Content of the file that an option names, empty without the option
proc congrelief::option_file {options name} {
  set file [option_value $options $name ""]
  if {$file eq ""} {
    return ""
  }
  set channel [open $file r]
  set content [read $channel]
  close $channel
  return $content
}

proc congrelief::relieve_congestion {args} {
  if {[llength $args] < 1} {
    fail USAGE "relieve_congestion CONFIG"
  }
  set config_file [lindex $args 0]
  set options [lrange $args 1 end]
  check_options relieve_congestion $options {-exclude -out_dir -lookahead -output -changes -calibration -limits}
  set exclude [option_file $options -exclude]
  set limits [option_file $options -limits]
  set status [relieve $config_file $exclude [option_value $options -out_dir ""] \
                [option_value $options -lookahead 1] [option_value $options -output ""] \
                [option_value $options -changes ""] [option_value $options -calibration ""] $limits]
  log "relief finished: $status, report in [dict get $::congrelief::config out_dir]"
  if {[lookahead::lost]} {
    fail LOOKAHEAD "overflow or a timing loss remains after the final look-ahead ($status)"
  }
  return $status
}

#------------------------------------------------------------------------------
# Replay and verification
#------------------------------------------------------------------------------

proc congrelief::replay_congestion_changes {args} {
  if {[llength $args] != 3} {
    fail USAGE "replay_congestion_changes CONFIG CHANGES OUT_ODB"
  }
  return [changes::replay {*}$args]
}

proc congrelief::verify_congestion_changes {args} {
  if {[llength $args] < 1} {
    fail USAGE "verify_congestion_changes CONFIG ?-changes FILE? ?-result ODB? ?-output ODB?"
  }
  set options [lrange $args 1 end]
  check_options verify_congestion_changes $options {-changes -result -output}
  return [verify::run [lindex $args 0] [option_value $options -changes ""] \
            [option_value $options -result ""] [option_value $options -output ""]]
}
