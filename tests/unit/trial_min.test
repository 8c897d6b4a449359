#==============================================================================
# trial_min.test  Trial time that the loop keeps beside the reserve
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# The congested block of reused_seconds.test, whose relief tries two
# paddings, with unit::reused_standin as its look-ahead. Recorded stage
# times of 1000 s raise T_LA until the reserve of a 30-minute run without
# feedback rounds, 2 x T_LA + T_out + 3 x T_load, exceeds the whole run,
# as on the slower machine of the specification's section 8.3.
unit::setup {
  #------------------------------------------------------------------------------
  # Block and configuration
  #------------------------------------------------------------------------------

  set base [unit::build_block trial_min [unit::congested_spec seed 31]]
  set standin [unit::reused_standin]
  set recorded 1000
  set time_min 30
  set caps {padding 2 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}

  # Budgets given are merged over the run's own; recorded "none" leaves
  # the stage times out
  proc run_config {name recorded budgets} {
    set config [unit::config_for $::base asap7 -adjustment 0.7]
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps $::caps
    dict set config thresholds {guard_band_ns -1000}
    dict set config budgets [dict merge [dict create setup_wns_ns 1000 setup_tns_ns 1000 \
                                           hold_wns_ns 1000 hold_tns_ns 1000 hold_delta_ns 1000 \
                                           area_pct 10 lookahead_area_pct 10 rounds 0 \
                                           time_min $::time_min] $budgets]
    set vars [dict create STANDIN_ROUTE [dict get $config route_script] \
                STANDIN_CALLS [unit::path $name.calls] STANDIN_WAIT 0]
    if {$recorded ne "none"} {
      dict set vars STANDIN_REUSED [unit::write_file [unit::path $name.reused] "$recorded\n"]
    }
    dict set config lookahead [dict create script $::standin enable 1 vars $vars]
    return $config
  }

  # A relief run from an empty output folder, with its check tags and
  # whether its input kept every byte
  proc relieve {name recorded budgets args} {
    set config [run_config $name $recorded $budgets]
    set out_dir [dict get $config out_dir]
    file delete -force $out_dir
    file delete [unit::path $name.calls]
    set before [unit::md5 $::base]
    set result [unit::tool relieve [unit::write_config $name $config] {*}$args]
    set output [dict get $result output]
    dict set result tags [lmap {all tag} [regexp -all -inline -line {congrelief: ([A-Z_]+): } $output] {
      set tag
    }]
    dict set result out_dir $out_dir
    dict set result input_kept [expr {[unit::md5 $::base] eq $before}]
    puts "$name: exit [dict get $result status], tags [dict get $result tags]"
    return $result
  }

  #------------------------------------------------------------------------------
  # Runs
  #------------------------------------------------------------------------------

  set plain     [relieve plain none {}]
  set zero      [relieve zero $recorded {trial_min 0}]
  set standard  [relieve standard $recorded {}]
  set brief     [relieve brief $recorded {trial_min 0.005}]
  set zero_free [relieve zero_free none {trial_min 0}]
  set negative  [relieve negative $recorded {trial_min -1}]

  # A feedback round's child as the run starts it, without the look-ahead
  # and with a limits file whose deadline passed a second ago
  set limits [unit::write_file [unit::path child.limits.tcl] [dict create caps $caps tried {} \
                                                                deadline_ms [expr {[clock milliseconds] - 1000}]]]
  set child [relieve child none {trial_min 20} -out_dir [unit::path child_out] -lookahead 0 -limits $limits]
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc report_of {run} {
  set file [file join [dict get $run out_dir] report.json]
  if {![file exists $file]} {
    error "relief wrote no report (exit [dict get $run status]): [unit::tail_of [dict get $run log] 8]"
  }
  return [unit::report_json [dict get $run out_dir]]
}

proc text_of {run} {
  return [unit::read_file [file join [dict get $run out_dir] report.txt]]
}

proc runtime_of {run key} {
  set runtime [dict get [report_of $run] runtime]
  if {![dict exists $runtime $key]} {
    error "report runtime has no $key: $runtime"
  }
  return [dict get $runtime $key]
}

proc initial_seconds {run} {
  return [dict get [report_of $run] lookahead initial seconds]
}

proc trials_of {run} {
  return [lmap entry [dict get [report_of $run] changes] {
    list [dict get $entry id] [dict get $entry kind] [dict get $entry args] [dict get $entry verdict]
  }]
}

proc results_of {run} {
  return [lmap spot [dict get [report_of $run] hotspots] {dict get $spot result}]
}

# Hot spots whose reason names the time guard
proc guard_spots {run} {
  set ids {}
  foreach spot [dict get [report_of $run] hotspots] {
    if {[regexp -nocase {time guard} [dict get $spot reason]]} {
      lappend ids [dict get $spot id]
    }
  }
  return $ids
}

# Whether a line of the text report that matches a pattern holds a number
# within a tolerance of a value
proc text_figure {run pattern value tolerance} {
  foreach line [split [text_of $run] "\n"] {
    if {![regexp -nocase -- $pattern $line]} {
      continue
    }
    foreach number [regexp -all -inline {[0-9]+(?:\.[0-9]+)?} $line] {
      if {abs($number - $value) <= $tolerance} {
        return 1
      }
    }
  }
  return 0
}

#------------------------------------------------------------------------------
# Reserve alone
#------------------------------------------------------------------------------

test trial_min-1 {with trial_min 0 a reserve above time_min leaves no trial and the spot open} -setup unit::ready -body {
  set report [report_of $zero]
  list [expr {2 * [initial_seconds $zero] > $time_min * 60}] [dict get $report runtime trials] \
    [llength [dict get $report changes]] [expr {[dict get $report runtime time_stopped] > 0}] \
    [expr {"open" in [results_of $zero]}] [expr {[llength [guard_spots $zero]] > 0}]
} -result {1 0 0 1 1 1}

# The reserve does not bind without the recorded times, so trial_min 0
# must try what the run under the default tries
test trial_min-2 {with trial_min 0 and room in the reserve the trials are those of the default} -setup unit::ready -body {
  list [expr {[llength [trials_of $plain]] > 0}] [expr {[trials_of $zero_free] eq [trials_of $plain]}] \
    [runtime_of $zero_free time_stopped] [runtime_of $plain time_stopped]
} -result {1 1 0 0}

#------------------------------------------------------------------------------
# Trial time kept
#------------------------------------------------------------------------------

# Two trials take seconds, far within 20 minutes, so the guard never fires
test trial_min-3 {the default trial_min of 20 keeps every trial despite the reserve} -setup unit::ready -body {
  list [expr {2 * [initial_seconds $standard] > $time_min * 60}] \
    [expr {[runtime_of $standard trials] > 0}] [expr {[trials_of $standard] eq [trials_of $plain]}] \
    [runtime_of $standard time_stopped] [guard_spots $standard]
} -result {1 1 1 0 {}}

# 0.005 minutes is 0.3 s, which the first trial outlasts, so the guard
# fires before the second
test trial_min-4 {a trial_min of 0.3 s lets the first trial start and stops the loop once it has passed} -setup unit::ready -body {
  list [runtime_of $brief trials] [expr {[runtime_of $brief trial_seconds] > 0.3}] \
    [expr {[llength [trials_of $plain]] > 1}] [expr {[runtime_of $brief time_stopped] > 0}] \
    [expr {[llength [guard_spots $brief]] > 0}]
} -result {1 1 1 1 1}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

test trial_min-5 {the report's runtime gives time_min as configured} -setup unit::ready -body {
  lmap run [list $zero $standard $brief $child] {runtime_of $run time_min}
} -result {30 30 30 30}

test trial_min-6 {trial_loop_seconds is 0 without a trial} -setup unit::ready -body {
  lmap run [list $zero $child] {expr {[runtime_of $run trial_loop_seconds] == 0}}
} -result {1 1}

# The loop runs from the first trial's start to the last trial's end, so
# it holds every trial and lies within the run. The report may round the
# loop to a tenth of a second and the trials' sum to a hundredth.
test trial_min-7 {trial_loop_seconds spans the trials and lies within the run's seconds} -setup unit::ready -body {
  lmap run [list $standard $brief] {
    set loop [runtime_of $run trial_loop_seconds]
    list [expr {$loop > 0}] [expr {$loop >= [runtime_of $run trial_seconds] - 0.06}] \
      [expr {$loop <= [runtime_of $run seconds]}]
  }
} -result {{1 1 1} {1 1 1}}

test trial_min-8 {report.txt gives time_min and the trial loop's wall time} -setup unit::ready -body {
  list [text_figure $standard {\mmin} $time_min 0] \
    [text_figure $standard {\mloop\M} [runtime_of $standard trial_loop_seconds] 0.01]
} -result {1 1}

#------------------------------------------------------------------------------
# Configuration
#------------------------------------------------------------------------------

test trial_min-9 {a negative trial_min is refused with CONFIG naming it, leaving no output} -setup unit::ready -body {
  set output [dict get $negative output]
  list [dict get $negative status] [dict get $negative tags] \
    [regexp -line {congrelief: CONFIG: .*trial_min} $output] \
    [regexp -line -nocase {congrelief: CONFIG: .*unknown} $output] \
    [file exists [dict get $negative out_dir]] [dict get $negative input_kept]
} -result {2 CONFIG 1 0 0 1}

test trial_min-10 {trial_min is 20 unless given, and 0 is read as given} -setup unit::ready -body {
  unit::load_package
  lmap name {standard zero} {
    dict get [congrelief::config::read [unit::path $name.cfg]] budgets trial_min
  }
} -result {20 0}

#------------------------------------------------------------------------------
# Round's child
#------------------------------------------------------------------------------

test trial_min-11 {a round's child stops at its passed deadline without trial_min} -setup unit::ready -body {
  set report [report_of $child]
  list [dict get $child status] [dict get $child tags] [dict get $report runtime trials] \
    [llength [dict get $report changes]] [expr {[dict get $report runtime time_stopped] > 0}] \
    [lmap file {report.json report.txt changes.tcl relieved.odb} {
      file exists [file join [dict get $child out_dir] $file]
    }]
} -result {0 {} 0 0 1 {1 1 1 1}}

#------------------------------------------------------------------------------
# Guard rule
#------------------------------------------------------------------------------

# The guard in this process, look-ahead off so that the reserve is T_out,
# the load time of 10 s. Times are in seconds before now (first trial) and
# after it (time left); a child is handed the deadline at the time left.
proc guard_at {trial_min first_ago left {child 0}} {
  unit::load_package
  congrelief::reset
  foreach part {changes trial relief lookahead rebuild} {
    congrelief::${part}::reset
  }
  congrelief::config::read [unit::path standard.cfg]
  dict set congrelief::config lookahead enable 0
  dict set congrelief::config budgets time_min 60
  dict set congrelief::config budgets trial_min $trial_min
  set now [clock milliseconds]
  set congrelief::trial::load_seconds 10.0
  set congrelief::trial::run_start [expr {$now - 3600000 + round(1000 * $left)}]
  set congrelief::trial::deadline_ms [expr {$child ? $now + round(1000 * $left) : ""}]
  if {$first_ago ne ""} {
    set congrelief::trial::first_trial [expr {$now - round(1000 * $first_ago)}]
  }
  return [congrelief::trial::time_allows]
}

proc guard_cleanup {} {
  foreach part {changes trial relief lookahead rebuild} {
    congrelief::${part}::reset
  }
}

test trial_min-12 {before the first trial only trial_min 0 lets the reserve stop the loop} -setup unit::ready -body {
  list [guard_at 20 "" 5] [guard_at 20 "" -100] [guard_at 0 "" 9] [guard_at 0 "" 11]
} -cleanup guard_cleanup -result {1 1 0 1}

test trial_min-13 {the guard fires once the time left is below the reserve and trial_min has passed} -setup unit::ready -body {
  list [guard_at 1 59 5] [guard_at 1 61 5] [guard_at 1 61 11] [guard_at 0.5 29 -100] [guard_at 0.5 31 -100]
} -cleanup guard_cleanup -result {1 0 1 1 0}

test trial_min-14 {a child handed a deadline keeps the reserve alone, whatever trial_min} -setup unit::ready -body {
  list [guard_at 20 1 5 1] [guard_at 20 "" 5 1] [guard_at 20 1 11 1]
} -cleanup guard_cleanup -result {0 0 1}

unit::end
