#==============================================================================
# reused_seconds.test  Look-ahead time taken over from reused stages
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# The look-ahead script is unit::reused_standin, whose initial call leaves
# the recorded stage times of STANDIN_REUSED.
unit::setup {
  #------------------------------------------------------------------------------
  # Block, stand-in and run configuration
  #------------------------------------------------------------------------------

  set base [unit::build_block reused [unit::congested_spec seed 31]]
  set wait 2

  set standin [unit::reused_standin]

  # With no feedback round and trial_min 0 the trials stop once the time
  # left is below 2 x T_LA + T_out + 3 x T_load, so in a 30-minute run a
  # look-ahead of 1000 s stops them and one of 600 s does not.
  proc run_config {name content} {
    set config [unit::config_for $::base asap7 -adjustment 0.7]
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps {padding 2 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000}
    dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_wns_ns 1000 hold_tns_ns 1000
                             hold_delta_ns 1000 area_pct 10 lookahead_area_pct 10 rounds 0
                             time_min 30 trial_min 0}
    set vars [dict create STANDIN_ROUTE [dict get $config route_script] \
                STANDIN_CALLS [unit::path $name.calls] STANDIN_WAIT $::wait]
    if {$content ne "none"} {
      dict set vars STANDIN_REUSED [unit::write_file [unit::path $name.reused] $content]
    }
    dict set config lookahead [dict create script $::standin enable 1 vars $vars]
    return $config
  }

  # A relief run with its check tags, look-ahead calls, outputs and
  # whether its input kept every byte
  proc relieve {name content} {
    set config [run_config $name $content]
    set out_dir [dict get $config out_dir]
    file delete [unit::path $name.calls]
    set before [unit::md5 $::base]
    set result [unit::tool relieve [unit::write_config $name $config]]
    set output [dict get $result output]
    dict set result tags [lmap {all tag} [regexp -all -inline -line {congrelief: ([A-Z_]+): } $output] {
      set tag
    }]
    set calls 0
    if {[file exists [unit::path $name.calls]]} {
      set calls [llength [split [string trim [unit::read_file [unit::path $name.calls]]] "\n"]]
    }
    dict set result calls $calls
    dict set result outputs [lmap file {changes.tcl relieved.odb} {
      expr {[file exists [file join $out_dir $file]] ? $file : [continue]}
    }]
    dict set result input_kept [expr {[unit::md5 $::base] eq $before}]
    dict set result out_dir $out_dir
    puts "$name: exit [dict get $result status], tags [dict get $result tags]"
    return $result
  }

  proc report_of {run} {
    set file [file join [dict get $run out_dir] report.json]
    if {![file exists $file]} {
      error "relief wrote no report (exit [dict get $run status]): [unit::tail_of [dict get $run log] 8]"
    }
    return [unit::report_json [dict get $run out_dir]]
  }

  #------------------------------------------------------------------------------
  # Runs
  #------------------------------------------------------------------------------

  set plain  [relieve plain none]
  set short  [relieve short "600.25\n"]
  set long   [relieve long "1000\n"]
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc initial_seconds {run} {
  return [dict get [report_of $run] lookahead initial seconds]
}

proc tried_count {run} {
  set count 0
  dict for {kind counts} [dict get [report_of $run] caps] {
    incr count [dict get $counts tried]
  }
  return $count
}

proc trials_of {run} {
  return [lmap entry [dict get [report_of $run] changes] {
    list [dict get $entry id] [dict get $entry kind] [dict get $entry args] [dict get $entry verdict]
  }]
}

proc time_stopped {run} {
  return [dict get [report_of $run] runtime time_stopped]
}

# Part of a run's initial look-ahead time beyond the seconds its file gave
proc measured_part {run reused} {
  return [expr {[initial_seconds $run] - $reused}]
}

#------------------------------------------------------------------------------
# Without the file
#------------------------------------------------------------------------------

test reused_seconds-1 {without the file the initial look-ahead's time is what it took, and trials run} -setup unit::ready -body {
  set seconds [initial_seconds $plain]
  list [dict get $plain tags] [expr {$seconds >= $wait}] [expr {$seconds < 300}] \
    [expr {[tried_count $plain] > 0}] [time_stopped $plain] [expr {[dict get $plain calls] >= 2}]
} -result {{} 1 1 1 0 1}

#------------------------------------------------------------------------------
# Reused seconds added to the measured time
#------------------------------------------------------------------------------

test reused_seconds-2 {the file's 1000 s are added to the measured time of the initial look-ahead} -setup unit::ready -body {
  set measured [measured_part $long 1000]
  list [dict get $long tags] [expr {$measured >= $wait}] \
    [expr {$measured <= [initial_seconds $plain] + 30}]
} -result {{} 1 1}

test reused_seconds-3 {a fractional number of seconds is added as it stands} -setup unit::ready -body {
  set measured [measured_part $short 600.25]
  list [dict get $short tags] [expr {$measured >= $wait}] \
    [expr {$measured <= [initial_seconds $plain] + 30}]
} -result {{} 1 1}

# metrics.tcl stands in for the initial look-ahead under -calibration, so
# its time must be the one that the guard used
test reused_seconds-4 {the initial look-ahead's metrics.tcl keeps the time with the reused seconds} -setup unit::ready -body {
  set file [unit::require_file [file join [dict get $long out_dir] lookahead initial metrics.tcl]]
  set metrics ""
  source $file
  expr {abs([dict get $metrics seconds] - [initial_seconds $long]) < 1}
} -result 1

#------------------------------------------------------------------------------
# Time guard
#------------------------------------------------------------------------------

test reused_seconds-5 {a look-ahead of 1000 s leaves too little of 30 minutes, so the guard starts no trial} -setup unit::ready -body {
  set stopped {}
  foreach spot [dict get [report_of $long] hotspots] {
    if {[regexp -nocase {time} [dict get $spot reason]]} {
      lappend stopped [dict get $spot id]
    }
  }
  list [tried_count $long] [expr {[time_stopped $long] >= 1}] [expr {[llength $stopped] >= 1}]
} -result {0 1 1}

test reused_seconds-6 {a look-ahead of 600 s leaves room, and the trials are those of the run without the file} -setup unit::ready -body {
  list [time_stopped $short] [expr {[trials_of $short] eq [trials_of $plain]}] \
    [expr {[llength [trials_of $plain]] > 0}]
} -result {0 1 1}

#------------------------------------------------------------------------------
# Files that do not hold one number
#------------------------------------------------------------------------------

unit::setup {
  set bad {}
  foreach {name content} [list word "twelve\n" negative "-30\n" pair "12 30\n" empty "" \
                             not_a_number "NaN\n"] {
    dict set bad $name [relieve $name $content]
  }
}

# Exit status 1 or 2 with the LOOKAHEAD tag, after the initial look-ahead
# alone, with no output written and the input untouched
proc stop_of {run} {
  list [expr {[dict get $run status] in {1 2}}] [expr {"LOOKAHEAD" in [dict get $run tags]}] \
    [dict get $run calls] [dict get $run outputs] [dict get $run input_kept]
}

test reused_seconds-7 {a file holding a word stops the run with LOOKAHEAD} -setup unit::ready -body {
  stop_of [dict get $bad word]
} -result {1 1 1 {} 1}

test reused_seconds-8 {a file holding a negative number stops the run with LOOKAHEAD} -setup unit::ready -body {
  stop_of [dict get $bad negative]
} -result {1 1 1 {} 1}

test reused_seconds-9 {a file holding two numbers stops the run with LOOKAHEAD} -setup unit::ready -body {
  stop_of [dict get $bad pair]
} -result {1 1 1 {} 1}

test reused_seconds-10 {an empty file stops the run with LOOKAHEAD} -setup unit::ready -body {
  stop_of [dict get $bad empty]
} -result {1 1 1 {} 1}

# Tcl reads NaN as a double, which would pass a check of form alone
test reused_seconds-11 {a file holding NaN stops the run with LOOKAHEAD} -setup unit::ready -body {
  stop_of [dict get $bad not_a_number]
} -result {1 1 1 {} 1}

unit::end
