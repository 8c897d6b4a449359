#==============================================================================
# timer.tcl  Scene timing, guard set and path delay queries
#==============================================================================

namespace eval congrelief::timer {
  variable records {}
}

proc congrelief::timer::reset {} {
  variable records
  set records {}
}

proc congrelief::timer::to_user_time {ns} {
  return [sta::time_sta_ui [expr {$ns * 1e-9}]]
}

proc congrelief::timer::user_to_ns {value} {
  return [expr {[sta::time_ui_sta $value] * 1e9}]
}

proc congrelief::timer::seconds_to_ns {value} {
  return [expr {$value * 1e9}]
}

proc congrelief::timer::scene_names {{corner ""}} {
  set names {}
  dict for {name scene} $::congrelief::scenes {
    if {$corner eq "" || [dict get $scene corner] eq $corner} {
      lappend names $name
    }
  }
  return $names
}

# Parasitics from the global routes, with each wire's own layer and vias.
proc congrelief::timer::update {} {
  if {![grt::have_routes]} {
    ::congrelief::fail TIMER "no global routes to estimate parasitics from"
  }
  ::estimate_parasitics -global_routing
}

proc congrelief::timer::count_violations {scene check} {
  return [dict size [limit_violations $scene $check]]
}

# Pins that break a slew or capacitance limit in one scene, as a dict of
# pin to slack in the report's units. The report's -violators option
# counts a slack within 1e-15 of zero as met, and the timer keeps
# capacitance in farads, so every overshoot under 1 fF is dropped. The
# worst pins are read from the full check instead, and their count is
# doubled until a met pin shows.
proc congrelief::timer::limit_violations {scene check} {
  set count 1000
  while {1} {
    sta::redirect_string_begin
    set failed [catch {report_check_types $check -scenes $scene -max_count $count} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      ::congrelief::fail TIMER "report_check_types $check for $scene failed: $message"
    }
    set violators {}
    set listed 0
    set met 0
    set header 0
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance)} $line]} {
        set header 1
        continue
      }
      if {![string match "*(VIOLATED)*" $line] && ![string match "*(MET)*" $line]} {
        continue
      }
      if {!$header || ![regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin slack status]} {
        ::congrelief::fail TIMER "unexpected line in the $check report of $scene: $line"
      }
      incr listed
      if {$status eq "MET"} {
        incr met
      } else {
        dict set violators $pin $slack
      }
    }
    if {$listed < $count || $met} {
      return $violators
    }
    set count [expr {$count * 2}]
  }
}

proc congrelief::timer::scene_figures {name} {
  set handle [sta::find_scene $name]
  if {$handle eq "NULL" || $handle eq ""} {
    ::congrelief::fail TIMER "scene $name is not defined"
  }
  set figures {}
  foreach {key check} {setup max hold min} {
    set wns [seconds_to_ns [sta::worst_slack_scene $handle $check]]
    set tns [seconds_to_ns [sta::total_negative_slack_scene_cmd $handle $check]]
    dict set figures ${key}_wns_ns [format %.4f [expr {min($wns, 1e6)}]]
    dict set figures ${key}_tns_ns [format %.4f $tns]
  }
  dict set figures slew_violations [count_violations $name -max_slew]
  dict set figures cap_violations [count_violations $name -max_capacitance]
  return $figures
}

proc congrelief::timer::record_scenes {when} {
  variable records
  dict for {name scene} $::congrelief::scenes {
    set figures [scene_figures $name]
    dict set ::congrelief::scenes $name [dict merge $scene $figures]
    lappend records [dict merge [dict create mode [dict get $scene mode] \
                                   corner [dict get $scene corner] when $when] $figures]
  }
  return $records
}

# Worst setup scene over all scenes, for the per-trial timing judgement.
# The slow-corner scene with the lower setup WNS
proc congrelief::timer::worst_setup {} {
  set worst ""
  set worst_wns 1e30
  foreach name [scene_names slow] {
    set wns [seconds_to_ns [sta::worst_slack_scene [sta::find_scene $name] max]]
    if {$wns < $worst_wns} {
      set worst $name
      set worst_wns $wns
    }
  }
  set tns [seconds_to_ns [sta::total_negative_slack_scene_cmd [sta::find_scene $worst] max]]
  return [dict create scene $worst wns_ns $worst_wns tns_ns $tns]
}

proc congrelief::timer::setup_of {name} {
  set handle [sta::find_scene $name]
  return [dict create \
    wns_ns [seconds_to_ns [sta::worst_slack_scene $handle max]] \
    tns_ns [seconds_to_ns [sta::total_negative_slack_scene_cmd $handle max]]]
}

#------------------------------------------------------------------------------
# Guard set
#------------------------------------------------------------------------------

# Setup slack at the slow corner of each mode decides, pin by pin. A pin's
# max slack over all scenes is never above its slow-corner slack, so only
# pins below the band there are timed again in the slow scenes alone, and
# only while their cell or net is not yet frozen. Hold takes no part,
# because the flow repairs it after the tree.
proc congrelief::timer::guard_set {{guard_ns ""}} {
  if {$guard_ns eq ""} {
    set guard_ns [dict get $::congrelief::config thresholds guard_band_ns]
  }
  set limit [to_user_time $guard_ns]
  set limit_seconds [expr {$guard_ns * 1e-9}]
  set slow [scene_names slow]
  set instances {}
  set nets {}

  set worst 1e30
  foreach name $slow {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $name] max])}]
  }
  if {$worst >= $limit_seconds} {
    return [dict create instances $instances nets $nets]
  }

  # A pin's slack property is its worst over every scene. Where no fast scene
  # comes within the band, that worst is a slow one and needs no path search.
  # A register's clock pin is left to its outputs then, because its property
  # lies below every path through the register.
  set fast_clear 1
  foreach name [scene_names fast] {
    if {[sta::worst_slack_scene [sta::find_scene $name] max] < $limit_seconds} {
      set fast_clear 0
    }
  }

  foreach pin [get_pins -hierarchical *] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $limit} {
      continue
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    if {$fast_clear && [get_property $pin is_register_clock]} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    set net_name ""
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      set net_name [get_full_name $net]
      if {[::congrelief::grid::is_clock_net $net_name]} {
        set net_name ""
      }
    }
    if {[dict exists $instances $inst] && ($net_name eq "" || [dict exists $nets $net_name])} {
      continue
    }
    if {!$fast_clear} {
      set ends [find_timing_paths -through $pin -path_delay max -scenes $slow \
                  -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0 || [[lindex $ends 0] slack] >= $limit_seconds} {
        continue
      }
    }
    dict set instances $inst 1
    if {$net_name ne ""} {
      dict set nets $net_name 1
    }
  }
  return [dict create instances $instances nets $nets]
}

#------------------------------------------------------------------------------
# Hold measure
#------------------------------------------------------------------------------

# Timing endpoints in the fan-out of a set of pins, given by name
proc congrelief::timer::fanout_endpoints {pins} {
  set objects {}
  foreach pin $pins {
    lappend objects {*}[get_pins -quiet $pin]
  }
  if {[llength $objects] == 0} {
    return {}
  }
  return [lsort -unique [get_fanout -from $objects -endpoints_only]]
}

# Minimum data arrival at each endpoint, from its worst hold path in each
# of the scenes, as a dict of "scene endpoint" to {arrival_ns clock
# slack_ns}, the clock being the one that launches the path. Clocks are
# ideal before the tree, so the launch time of a path is set by its clock
# alone and a loss of arrival is a loss of data-path delay. Without a list
# of endpoint pins every endpoint is read.
proc congrelief::timer::min_path_delays {scenes {endpoints all}} {
  set result {}
  set target {}
  if {$endpoints ne "all"} {
    if {[llength $endpoints] == 0} {
      return $result
    }
    set target [list -to $endpoints]
  }
  foreach scene $scenes {
    set ends [find_timing_paths {*}$target -path_delay min -scenes [list $scene] \
                -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set clock [get_property $end startpoint_clock]
      set clock [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
      set key [list $scene [get_full_name [$end pin]]]
      set figures [list [seconds_to_ns [$end data_arrival_time]] $clock [seconds_to_ns [$end slack]]]
      if {![dict exists $result $key] || [lindex $figures 0] < [lindex [dict get $result $key] 0]} {
        dict set result $key $figures
      }
    }
  }
  return $result
}
