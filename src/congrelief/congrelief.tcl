#==============================================================================
# congrelief.tcl  Namespace, run state and the analysis command
#==============================================================================

namespace eval congrelief {
  variable version 0.1.0

  variable config   {}
  variable grid     {}
  variable hotspots {}
  variable owners   {}
  variable channels {}
  variable changes  {}
  variable scenes   {}
  variable counters {}

  namespace export analyze_congestion
}

proc congrelief::fail {check message} {
  return -code error -errorcode [list CONGRELIEF $check] \
    "congrelief: $check: $message"
}

proc congrelief::reset {} {
  foreach name {config grid hotspots owners channels changes scenes counters} {
    variable $name
    set $name {}
  }
  foreach child {load timer grid hotspot trace signature report} {
    if {[namespace exists ::congrelief::$child] \
          && [llength [info commands ::congrelief::${child}::reset]]} {
      ::congrelief::${child}::reset
    }
  }
}

proc congrelief::scratch_file {name} {
  variable scratch
  if {![info exists scratch] || ![file isdirectory $scratch]} {
    set base /tmp
    if {[info exists ::env(TMPDIR)] && [file isdirectory $::env(TMPDIR)]} {
      set base $::env(TMPDIR)
    }
    set scratch [file join $base congrelief-[pid]]
    file mkdir $scratch
  }
  return [file join $scratch $name]
}

proc congrelief::log {message} {
  puts "congrelief: $message"
}

# Runs one step of a command and logs its wall time, so that a slow step of a
# large block shows in the log as it ends.
proc congrelief::timed {step} {
  set start [clock milliseconds]
  set result [uplevel 1 [list namespace eval [namespace current] $step]]
  set label [string range [string map {"\n" " "} $step] 0 39]
  log [format "%-40s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $result
}

#------------------------------------------------------------------------------
# Analysis
#------------------------------------------------------------------------------

proc congrelief::analyze {config_file} {
  reset
  set start [clock milliseconds]

  config::read $config_file
  foreach step {liberty::hold_limit {liberty::check_corners 0} load::run grid::restore_routes
                timer::update grid::read_map hotspot::find trace::run {timer::record_scenes before}} {
    timed $step
  }

  variable config
  set runtime [dict create seconds [expr {([clock milliseconds] - $start) / 1000.0}] \
                 trials 0 peak_mb [load::peak_memory_mb] time_min [dict get $config budgets time_min] \
                 trial_loop_seconds 0.0]
  report::write [dict get $config out_dir] $runtime
  return [llength [dict keys [set [namespace current]::hotspots]]]
}

proc congrelief::analyze_congestion {args} {
  if {[llength $args] != 1} {
    fail USAGE "usage: analyze_congestion CONFIG"
  }
  set count [analyze [lindex $args 0]]
  log "$count hot spots, report in [dict get $::congrelief::config out_dir]"
  return $count
}

#------------------------------------------------------------------------------
# Tracing score against a hierarchical synthesis
#------------------------------------------------------------------------------

# The truth table names, for every cell of a flat netlist made from the
# hierarchical synthesis, the instance that held it there.
proc congrelief::score_tracing {truth_file} {
  variable owners
  if {$owners eq ""} {
    fail TRACE "run the analysis before scoring its tracing"
  }
  if {![file readable $truth_file]} {
    fail TRACE "truth table $truth_file cannot be read"
  }

  # The analysis traces the cells of its spots only
  trace::find_owners
  return [trace::score $truth_file]
}
