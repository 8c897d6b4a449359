#==============================================================================
# config.tcl  Run configuration reading and checks
#==============================================================================

namespace eval congrelief::config {
  variable top_keys {
    db guides tech_lef corners modes rc_script route_script floorplan
    rtl_hierarchy rtl_gates out_dir lookahead thresholds budgets caps dont_touch dont_use
    global_padding_sites
  }
  variable required_keys {db corners modes rc_script out_dir}

  variable default_thresholds {
    high_water             0.90
    pin_density            16
    channel_width_um       1.14
    fanout_limit           32
    spread_share           0.25
    guard_band_ns          0.249
    clock_tracks_per_sink  0.25
    hold_buffer_tracks     1.0
    hold_short_ns          0.0
  }

  # A run that does not give hold_delta_ns takes it from the fast corner's
  # Liberty at load, so it has no default.
  variable default_budgets {
    setup_wns_ns        0
    setup_tns_ns        0
    hold_wns_ns         0
    hold_tns_ns         0
    area_pct            0.94
    lookahead_area_pct  3.0
    rounds              1
    lookahead_parallel  2
    lookahead_early     0
    time_min            120
    trial_min           20
  }
  variable optional_budgets {hold_delta_ns}

  # The baseline gives no pin-access pair, so these two stay provisional.
  # The report lists each one that a run takes from these defaults.
  variable provisional {
    thresholds {high_water pin_density}
  }
  variable default_caps {
    padding 40 blockage 20 gap 10 macro 2 pin_swap 200 buffer 60
  }
}

proc congrelief::config::reset {} {}

proc congrelief::config::error {message} {
  ::congrelief::fail CONFIG $message
}

proc congrelief::config::absolute {base path} {
  if {$path eq ""} {
    return ""
  }
  return [file normalize [file join $base $path]]
}

proc congrelief::config::check_dict {what value allowed} {
  if {[catch {dict size $value}]} {
    error "$what is not a dictionary"
  }
  foreach key [dict keys $value] {
    if {$key ni $allowed} {
      error "unknown key '$key' in $what (allowed: [join $allowed {, }])"
    }
  }
}

proc congrelief::config::check_number {what value} {
  if {![string is double -strict $value]} {
    error "$what must be a number, got '$value'"
  }
}

proc congrelief::config::existing {what path} {
  if {![file readable $path]} {
    error "$what '$path' does not exist or cannot be read"
  }
  return $path
}

# The configuration runs in its own interpreter, so that it can compute
# paths freely without touching the OpenROAD session. The working folder
# belongs to the whole process and is left alone, so a script that needs
# its own folder takes it from [info script].
proc congrelief::config::evaluate {file} {
  set interp [interp create]
  try {
    if {[catch {$interp eval [list source $file]} result]} {
      error "$file: $result"
    }
  } finally {
    interp delete $interp
  }
  return $result
}

proc congrelief::config::check_range {cfg key name low high} {
  set value [dict get $cfg $key $name]
  if {$value < $low || $value > $high} {
    error "$key $name must lie in \[$low, $high\], got $value"
  }
}

proc congrelief::config::check_ranges {cfg} {
  if {[dict get $cfg thresholds high_water] <= 0 || [dict get $cfg thresholds high_water] > 1.5} {
    error "thresholds high_water must lie in (0, 1.5]"
  }
  check_range $cfg thresholds spread_share 0 1
  foreach name {clock_tracks_per_sink hold_buffer_tracks fanout_limit} {
    check_range $cfg thresholds $name 0 1e9
  }
  foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns hold_delta_ns area_pct
                lookahead_area_pct} {
    if {[dict exists $cfg budgets $name]} {
      check_range $cfg budgets $name 0 1e9
    }
  }
  foreach name {rounds lookahead_parallel lookahead_early time_min} {
    if {![string is integer -strict [dict get $cfg budgets $name]]} {
      error "budgets $name must be a whole number, got '[dict get $cfg budgets $name]'"
    }
  }
  check_range $cfg budgets rounds 0 100
  check_range $cfg budgets lookahead_parallel 1 16
  check_range $cfg budgets lookahead_early 0 15

  # Early candidates are judged before the relief run's list has lost, so
  # no blamed change is known to build a feedback round from (7.7)
  if {[dict get $cfg budgets lookahead_early] > 0 && [dict get $cfg budgets rounds] > 0} {
    error "budgets lookahead_early [dict get $cfg budgets lookahead_early] needs rounds 0,\
      got rounds [dict get $cfg budgets rounds]"
  }
  check_range $cfg budgets time_min 1 1e6
  check_range $cfg budgets trial_min 0 1e6
}

proc congrelief::config::read {file} {
  variable top_keys
  variable required_keys
  variable default_thresholds
  variable default_budgets
  variable default_caps
  variable optional_budgets
  variable provisional

  if {![file readable $file]} {
    error "run configuration '$file' cannot be read"
  }
  set file [file normalize $file]
  set base [file dirname $file]
  set raw [evaluate $file]

  check_dict "the run configuration" $raw $top_keys
  foreach key $required_keys {
    if {![dict exists $raw $key]} {
      error "missing key '$key'"
    }
  }

  # Paths
  set cfg [dict create source $file]
  dict set cfg db [existing db [absolute $base [dict get $raw db]]]
  foreach key {guides tech_lef rtl_hierarchy rtl_gates} {
    set value ""
    if {[dict exists $raw $key] && [dict get $raw $key] ne ""} {
      set value [existing $key [absolute $base [dict get $raw $key]]]
    }
    dict set cfg $key $value
  }
  if {[dict get $cfg rtl_gates] ne "" && [dict get $cfg rtl_hierarchy] eq ""} {
    error "rtl_gates is given without rtl_hierarchy, whose modules it matches"
  }
  dict set cfg rc_script [existing rc_script [absolute $base [dict get $raw rc_script]]]
  set route_script ""
  if {[dict exists $raw route_script] && [dict get $raw route_script] ne ""} {
    set route_script [existing route_script [absolute $base [dict get $raw route_script]]]
  }
  dict set cfg route_script $route_script
  dict set cfg out_dir [absolute $base [dict get $raw out_dir]]

  # Corners
  set corners [dict get $raw corners]
  check_dict corners $corners {slow fast}
  foreach corner {slow fast} {
    if {![dict exists $corners $corner]} {
      error "corners must hold 'slow' and 'fast', '$corner' is missing"
    }
    set entry [dict get $corners $corner]
    check_dict "corner $corner" $entry {liberty}
    if {![dict exists $entry liberty] || [llength [dict get $entry liberty]] == 0} {
      error "corner $corner has no liberty files"
    }
    set files {}
    foreach lib [dict get $entry liberty] {
      lappend files [existing "liberty of corner $corner" [absolute $base $lib]]
    }
    dict set cfg corners $corner liberty $files
  }

  # Modes
  set modes [dict get $raw modes]
  if {[catch {dict size $modes} count] || $count == 0} {
    error "modes must be a non-empty dictionary"
  }
  dict for {mode entry} $modes {
    if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $mode]} {
      error "mode name '$mode' must be a plain identifier"
    }
    check_dict "mode $mode" $entry {sdc vars}
    if {![dict exists $entry sdc] || [llength [dict get $entry sdc]] != 1} {
      error "mode $mode needs exactly one sdc file"
    }
    set vars {}
    if {[dict exists $entry vars]} {
      set vars [dict get $entry vars]
      if {[catch {dict size $vars}]} {
        error "vars of mode $mode is not a dictionary"
      }
    }
    dict set cfg modes $mode [dict create \
      sdc [existing "sdc of mode $mode" [absolute $base [lindex [dict get $entry sdc] 0]]] \
      vars $vars]
  }

  # Floorplan scripts
  set floorplan {}
  if {[dict exists $raw floorplan] && [dict get $raw floorplan] ne ""} {
    set entry [dict get $raw floorplan]
    check_dict floorplan $entry {rows taps pdn}
    foreach key {rows taps pdn} {
      if {![dict exists $entry $key]} {
        error "floorplan needs '$key'"
      }
      dict set floorplan $key [existing "floorplan $key" [absolute $base [dict get $entry $key]]]
    }
  }
  dict set cfg floorplan $floorplan

  # Look-ahead
  set lookahead [dict create script "" enable 1 detail 0 vars {}]
  if {[dict exists $raw lookahead]} {
    set entry [dict get $raw lookahead]
    check_dict lookahead $entry {script enable detail vars}
    foreach key {enable detail} {
      if {[dict exists $entry $key]} {
        set value [dict get $entry $key]
        if {$value ni {0 1}} {
          error "lookahead $key must be 0 or 1"
        }
        dict set lookahead $key $value
      }
    }
    if {[dict exists $entry script] && [dict get $entry script] ne ""} {
      dict set lookahead script [existing "lookahead script" [absolute $base [dict get $entry script]]]
    }
    if {[dict exists $entry vars]} {
      set vars [dict get $entry vars]
      if {[catch {dict size $vars}]} {
        error "lookahead vars is not a dictionary"
      }
      dict for {name value} $vars {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
          error "lookahead vars: '$name' is not an environment variable name"
        }
      }
      dict set lookahead vars $vars
    }
  }
  if {[dict get $lookahead enable] && [dict get $lookahead script] eq ""} {
    dict set lookahead enable 0
  }
  dict set cfg lookahead $lookahead

  # Thresholds, budgets and caps
  set defaulted {}
  foreach {key defaults optional} [list thresholds $default_thresholds {} \
                                     budgets $default_budgets $optional_budgets \
                                     caps $default_caps {}] {
    set given {}
    if {[dict exists $raw $key]} {
      set given [dict get $raw $key]
      check_dict $key $given [concat [dict keys $defaults] $optional]
      dict for {name number} $given {
        check_number "$key $name" $number
      }
    }
    dict set cfg $key [dict merge $defaults $given]
    if {[dict exists $provisional $key]} {
      foreach name [dict get $provisional $key] {
        if {![dict exists $given $name]} {
          lappend defaulted $key.$name
        }
      }
    }
  }
  dict set cfg provisional $defaulted
  check_ranges $cfg

  if {[dict exists $cfg budgets hold_delta_ns]} {
    dict set cfg hold_limit [dict create ns [dict get $cfg budgets hold_delta_ns] buffer "" \
                               source configuration]
  } else {
    dict set cfg hold_limit [dict create ns "" buffer "" source liberty]
  }

  # Legalizer padding of the flow's own stages, in sites on each side
  set padding 0
  if {[dict exists $raw global_padding_sites]} {
    set padding [dict get $raw global_padding_sites]
    if {![string is integer -strict $padding] || $padding < 0} {
      error "global_padding_sites must be a whole number of sites, 0 or more, got '$padding'"
    }
  }
  dict set cfg global_padding_sites $padding

  # Name patterns
  foreach {key what} {dont_touch "name patterns" dont_use "cell name patterns"} {
    set patterns {}
    if {[dict exists $raw $key]} {
      set patterns [dict get $raw $key]
      if {[catch {llength $patterns}]} {
        error "$key must be a list of $what"
      }
    }
    dict set cfg $key $patterns
  }

  set ::congrelief::config $cfg
  return $cfg
}
