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
                          {calibration ""} {limits {}} {rebuild {}}} {
  reset
  foreach child {changes trial relief lookahead rebuild} {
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

  # Relief loop, or the list that the final check of another run asked for
  timed rebuild::measure_input
  if {[string trim $rebuild] ne ""} {
    timed [list rebuild::run $rebuild $exclude]
  } else {
    timed [list relief::run $exclude]
  }

  # Outputs and final check
  # The unfixable test comes first, since the final check excuses the
  # overflow of unfixable spots.
  timed {timer::record_scenes after}
  report::reset
  timed report::prepare_spots
  timed [list changes::write $changes_file]
  timed [list write_db $result_odb]
  set own_trials [llength $::congrelief::trial::seconds]
  timed [list lookahead::final $result_odb]

  set runtime [dict merge [dict create seconds [expr {([clock milliseconds] - $start) / 1000.0}] \
                 trials [expr {$own_trials + $::congrelief::lookahead::round_trials}] \
                 peak_mb [load::peak_memory_mb] \
                 trial_seconds [concat $::congrelief::trial::seconds $::congrelief::lookahead::round_seconds] \
                 time_stopped $::congrelief::trial::time_stopped \
                 time_min [dict get $config budgets time_min] \
                 trial_loop_seconds [trial::loop_seconds]] $::congrelief::trial::routes]
  set area [dict create before [dict get $::congrelief::trial::baseline area] after [trial::cell_area]]
  set lookahead [lookahead::report_entry]
  set area [adopted_figures $lookahead $area]
  lookahead::mark_reopened
  set lookahead [lookahead::report_entry]
  trial::write_runtime [file join $out_dir runtime.txt] $runtime
  report::write $out_dir $runtime $lookahead $area 0
  if {[string trim $limits] ne ""} {
    write_summary [file join $out_dir summary.tcl] $area
  }
  return [report::status $lookahead]
}

# What the run that asked for this child reads back: the spots and
# changes as the report gives them, the scenes and area after relief, the
# overflow of the map before and after, the spots closed, the trials run
# here, and the trial counts, next change number and time guard count that
# the rounds after it share
proc congrelief::write_summary {file area} {
  set scenes {}
  foreach record $::congrelief::timer::records {
    if {[dict get $record when] eq "after"} {
      lappend scenes $record
    }
  }
  set summary [dict merge [dict create kept [llength [changes::kept_ids]] changes $::congrelief::changes \
                 hotspots $::congrelief::hotspots area_after [dict get $area after] scenes_after $scenes \
                 overflow_after [grid::overflow_in] status [report::status] \
                 tried $::congrelief::trial::tried next_id $::congrelief::trial::next_id \
                 time_stopped $::congrelief::trial::time_stopped \
                 trials [llength $::congrelief::trial::seconds] trial_seconds $::congrelief::trial::seconds] \
                 [rebuild::summary_figures]]
  set channel [open $file w]
  puts $channel [list set summary $summary]
  close $channel
}

# Once the final check adopts a built list, that list's spots, changes,
# scenes and area after relief replace this run's, from its child's
# summary. An empty list adopted unbuilt has the input's scenes and area,
# and the final check has already set its spots and changes.
proc congrelief::adopted_figures {lookahead area} {
  if {![dict exists $lookahead adopted list]} {
    return $area
  }
  set adopted [dict get $lookahead adopted]
  set records {}
  foreach record $::congrelief::timer::records {
    if {[dict get $record when] ne "after"} {
      lappend records $record
    }
  }
  if {[dict exists $adopted unbuilt]} {
    set ::congrelief::timer::records [concat $records [lmap record $records {dict replace $record when after}]]
    dict set area after [dict get $area before]
    return $area
  }
  if {![dict exists $adopted summary]} {
    return $area
  }
  set summary ""
  source [dict get $adopted summary]
  set ::congrelief::timer::records [concat $records [dict get $summary scenes_after]]
  set ::congrelief::hotspots [dict get $summary hotspots]
  set ::congrelief::changes [dict get $summary changes]
  dict set area after [dict get $summary area_after]
  return $area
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
  check_options relieve_congestion $options {-exclude -out_dir -lookahead -output -changes -calibration -limits
                                             -rebuild}
  set exclude [option_file $options -exclude]
  set limits [option_file $options -limits]
  set rebuild [option_file $options -rebuild]
  set status [relieve $config_file $exclude [option_value $options -out_dir ""] \
                [option_value $options -lookahead 1] [option_value $options -output ""] \
                [option_value $options -changes ""] [option_value $options -calibration ""] $limits $rebuild]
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
