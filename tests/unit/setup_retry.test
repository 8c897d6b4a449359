#==============================================================================
# setup_retry.test  Second relief of spots refused by setup alone
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # Three clusters, each under a region of fewer tracks, give three
  # overflowing spots H1, H2 and H3 in rank order
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.3
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {5.70 5.70 8.55 8.55} -layer $layer -adjustment 1.0
      set_global_routing_region_adjustment {9.69 1.71 11.97 3.99} -layer $layer -adjustment 1.0
      set_global_routing_region_adjustment {1.71 9.69 3.99 11.97} -layer $layer -adjustment 1.0
    }
  }]
  set base [unit::build_block base [unit::congested_spec seed 22 sdc [unit::write_sdc base_func 300] \
    masters [unit::repaired_masters] \
    clusters {{5 5 9 9 0.4} {9.12 1.14 12.54 4.56 0.2} {1.14 9.12 4.56 12.54 0.2}} \
    route_script $route]]

  # Every budget wide, so that the verdicts come from the stand-in trial alone
  set config [unit::config_for $base asap7 -period 300 -slow_period 600]
  dict set config route_script $route
  dict set config out_dir [unit::path run_out]
  dict set config caps {padding 100 blockage 100 gap 100 macro 2 pin_swap 100 buffer 100}
  dict set config thresholds {fanout_limit 8 guard_band_ns -1000 pin_density 1000}
  dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 100}
  set config_file [unit::write_config retry $config]

  #------------------------------------------------------------------------------
  # Load as a relief run does
  #------------------------------------------------------------------------------

  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read $config_file
  congrelief::load::run
  set congrelief::changes::input_fingerprint [congrelief::changes::fingerprint]
  congrelief::grid::restore_routes
  congrelief::grid::find_clock_nets
  congrelief::timer::update
  congrelief::grid::read_map
  congrelief::hotspot::find
  congrelief::trace::run
  congrelief::timer::record_scenes before
  congrelief::trial::start
  set congrelief::relief::guard [congrelief::timer::guard_set]

  set spots $congrelief::hotspots
  set map $congrelief::grid
  set thresholds [dict get $congrelief::config thresholds]
  foreach id {H1 H2 H3} {
    if {![dict exists $spots $id] || [lindex [dict get $spots $id overflow] 0] == 0} {
      error "the block lacks the overflowing spot $id"
    }
  }
  foreach id [dict keys $spots] {
    puts "$id [dict get $spots $id class] overflow [dict get $spots $id overflow]\
      bbox [dict get $spots $id bbox_um]"
  }

  #------------------------------------------------------------------------------
  # Recording
  #------------------------------------------------------------------------------

  # Each candidate generator is wrapped so that every call is recorded in
  # ::events, in order with the trials
  foreach action {padding blockage gap macro pin_swap buffer} {
    rename congrelief::relief::$action congrelief::relief::${action}_made
    proc congrelief::relief::$action {id hotspot} [string map [list @ACTION@ $action] {
      lappend ::events [list make $id @ACTION@]
      return [congrelief::relief::@ACTION@_made $id $hotspot]
    }]
  }

  # The stand-in trial changes nothing in the database, so the full route
  # after a spot would give back the routes as they are
  rename congrelief::trial::resync congrelief::trial::resync_real
  proc congrelief::trial::resync {} {
    return 0
  }

  #------------------------------------------------------------------------------
  # Stand-in trial
  #------------------------------------------------------------------------------

  # The plan gives for each spot one list of outcomes per attempt. Trials
  # take the outcomes of their attempt in order, and the last one repeats.
  # An attempt past the plan is refused by the setup WNS budget, so that a
  # third attempt would show as one.
  set outcomes {
    kept      {kept  ""            ""}
    clear     {kept  ""            ""}
    setup_wns {undone setup_wns_ns "setup WNS in func_slow would lose 0.0120 ns, budget 0"}
    setup_tns {undone setup_tns_ns "setup TNS in func_slow would lose 0.0450 ns, budget 0"}
    hold      {undone hold_delta_ns "minimum data-path delay to r_1/D in func_fast would fall by 0.0150 ns against the input, limit 0.0108 ns"}
    area      {undone area_pct     "cell area would grow by 1.20 um2, over the area_pct budget"}
    growth    {undone ""           "overflow grows at 3,4"}
    nogain    {undone ""           "no gain in its hot spot (overflow 57 -> 57)"}
  }

  proc standin_trial {candidate} {
    set spot [dict get $candidate hotspot]
    if {$spot ne $::last_spot} {
      dict incr ::attempts $spot
      dict set ::counts $spot 0
      set ::last_spot $spot
    }
    set attempt [dict get $::attempts $spot]
    set index [dict get $::counts $spot]
    dict incr ::counts $spot

    set plan {}
    if {[dict exists $::plan $spot]} {
      set plan [lindex [dict get $::plan $spot] [expr {$attempt - 1}]]
    }
    if {[llength $plan] == 0} {
      set plan setup_wns
    }
    set outcome [lindex $plan [expr {min($index, [llength $plan] - 1)}]]
    lassign [dict get $::outcomes $outcome] verdict refused reason
    if {$outcome eq "clear"} {
      set congrelief::grid $::cleared
    }

    set id C$congrelief::trial::next_id
    incr congrelief::trial::next_id
    set record [dict create id $id class [dict get $candidate class] kind [dict get $candidate kind] \
                  args [dict get $candidate args] hotspot $spot gain {} cost {} slew_ok 1 \
                  moved_neighbours 0 verdict $verdict reason $reason steps {} \
                  restore [dict create counters $congrelief::counters]]
    dict set congrelief::changes $id $record
    set congrelief::trial::refused_by $refused
    set congrelief::trial::blamed {}
    lappend ::events [list trial $spot $attempt $id $verdict]
    return $record
  }

  rename congrelief::trial::run congrelief::trial::run_real
  proc congrelief::trial::run {candidate} {
    return [standin_trial $candidate]
  }

  # The map with the overflow of H1 taken away: usage is cut to capacity on
  # every overflowing layer of its GCells
  set cleared $map
  foreach key [congrelief::trial::spot_keys [dict get $spots H1]] {
    foreach layer [dict keys [dict get $map layers]] {
      if {[congrelief::grid::overflow_at $layer $key $map] > 0} {
        dict set cleared use $layer $key [dict get $map cap $layer $key]
      }
    }
  }

  #------------------------------------------------------------------------------
  # Relief of some spots under a plan
  #------------------------------------------------------------------------------

  # The spots named in the plan, in rank order, are relieved from the state
  # after analysis, and the report is written and read back
  proc relieve {name plan} {
    set ::plan $plan
    set ::events {}
    set ::attempts {}
    set ::counts {}
    set ::last_spot ""
    set congrelief::changes {}
    set congrelief::counters {}
    set congrelief::trial::next_id 1
    set congrelief::trial::spot_drift 0
    set congrelief::grid $::map
    dict set congrelief::config thresholds $::thresholds
    set congrelief::hotspots {}
    foreach id [dict keys $::spots] {
      if {[dict exists $plan $id]} {
        dict set congrelief::hotspots $id [dict get $::spots $id]
      }
    }
    congrelief::relief::run {}
    congrelief::report::write [unit::path $name] {seconds 0 trials 0 peak_mb 0}
    set ::report [unit::report_json [unit::path $name]]
    set congrelief::grid $::map
  }

  proc attempts {spot} {
    return [expr {[dict exists $::attempts $spot] ? [dict get $::attempts $spot] : 0}]
  }

  # Change ids the stand-in gave a spot in one attempt, or in all
  proc trial_ids {spot {attempt *}} {
    set ids {}
    foreach event $::events {
      lassign $event type id number change
      if {$type eq "trial" && $id eq $spot && [string match $attempt $number]} {
        lappend ids $change
      }
    }
    return $ids
  }

  proc reported {spot} {
    foreach entry [dict get $::report hotspots] {
      if {[dict get $entry id] eq $spot} {
        return $entry
      }
    }
    error "the report has no hot spot $spot"
  }

  proc tried {spot} {
    return [dict get [reported $spot] changes tried]
  }

  proc kept {spot} {
    return [dict get [reported $spot] changes kept]
  }

  proc tried_again {spot} {
    return [string match "tried again after the other spots*" [dict get [reported $spot] reason]]
  }

  proc reported_verdict {change} {
    foreach entry [dict get $::report changes] {
      if {[dict get $entry id] eq $change} {
        return [dict get $entry verdict]
      }
    }
    return missing
  }

  # Index in ::events of the first event that matches a pattern
  proc first_event {pattern} {
    return [lsearch -glob $::events $pattern]
  }
}

#------------------------------------------------------------------------------
# Spot tried again
#------------------------------------------------------------------------------

test setup_retry-1 {a spot refused by setup alone is tried again after a later spot keeps a change} -setup unit::ready -body {
  relieve retry_1 {H1 {{setup_wns setup_tns} {kept nogain}} H2 {{kept nogain}}}
  set first [trial_ids H1 1]
  set second [trial_ids H1 2]
  puts "H1 first attempt $first, second attempt $second, reason: [dict get [reported H1] reason]"
  list [attempts H1] [expr {[llength $first] >= 2 && [llength $second] >= 1}] \
    [expr {[tried H1] eq [concat $first $second]}] \
    [expr {[kept H1] eq [list [lindex $second 0]]}] \
    [reported_verdict [lindex $second 0]] [tried_again H1] [tried_again H2] [attempts H2]
} -result {2 1 1 1 kept 1 0 1}

test setup_retry-2 {the second attempt makes its candidates after the later spot's kept change} -setup unit::ready -body {
  relieve retry_2 {H1 {{setup_wns} {kept nogain}} H2 {{kept nogain}}}
  set kept_at [first_event [list trial H2 1 * kept]]
  set second_at [first_event [list trial H1 2 *]]
  set made_again [lsearch -all -glob [lrange $::events $kept_at $second_at] {make H1 *}]
  list [expr {$kept_at >= 0}] [expr {$second_at > $kept_at}] [expr {[llength $made_again] > 0}]
} -result {1 1 1}

test setup_retry-3 {a spot refused by setup in both attempts lists both attempts and keeps none} -setup unit::ready -body {
  relieve retry_3 {H1 {{setup_wns} {setup_tns}} H2 {{kept nogain}}}
  set first [trial_ids H1 1]
  set second [trial_ids H1 2]
  list [attempts H1] [expr {[llength $second] >= 1}] [expr {[tried H1] eq [concat $first $second]}] \
    [kept H1] [tried_again H1] [dict get [reported H1] result]
} -result {2 1 1 {} 1 open}

#------------------------------------------------------------------------------
# Spots not tried again
#------------------------------------------------------------------------------

test setup_retry-4 {with no change kept anywhere, a spot refused by setup is not tried again} -setup unit::ready -body {
  relieve retry_4 {H1 {{setup_wns setup_tns}} H2 {{setup_wns}}}
  list [attempts H1] [attempts H2] [expr {[tried H1] eq [trial_ids H1 1]}] \
    [tried_again H1] [tried_again H2]
} -result {1 1 1 0 0}

test setup_retry-5 {a change kept only before a spot's relief does not bring it back} -setup unit::ready -body {
  relieve retry_5 {H1 {{kept nogain}} H2 {{setup_wns setup_tns}}}
  list [attempts H1] [attempts H2] [expr {[tried H2] eq [trial_ids H2 1]}] [tried_again H2]
} -result {1 1 1 0}

test setup_retry-6 {a spot with a trial refused for overflow growth is not tried again} -setup unit::ready -body {
  relieve retry_6 {H1 {{growth setup_wns}} H2 {{kept nogain}}}
  list [attempts H1] [expr {[tried H1] eq [trial_ids H1 1]}] [tried_again H1]
} -result {1 1 0}

test setup_retry-7 {a spot with a trial refused for no gain is not tried again} -setup unit::ready -body {
  relieve retry_7 {H1 {{setup_wns nogain setup_tns}} H2 {{kept nogain}}}
  list [attempts H1] [expr {[tried H1] eq [trial_ids H1 1]}] [tried_again H1]
} -result {1 1 0}

test setup_retry-8 {a spot with a trial refused by the hold limit is not tried again} -setup unit::ready -body {
  relieve retry_8 {H1 {{setup_wns hold setup_tns}} H2 {{kept nogain}}}
  list [attempts H1] [expr {[tried H1] eq [trial_ids H1 1]}] [tried_again H1]
} -result {1 1 0}

test setup_retry-9 {a spot with a trial refused by the area budget is not tried again} -setup unit::ready -body {
  relieve retry_9 {H1 {{setup_tns area setup_wns}} H2 {{kept nogain}}}
  list [attempts H1] [expr {[tried H1] eq [trial_ids H1 1]}] [tried_again H1]
} -result {1 1 0}

test setup_retry-10 {a spot that kept a change between setup refusals is not tried again} -setup unit::ready -body {
  relieve retry_10 {H1 {{setup_wns kept setup_tns}} H2 {{kept nogain}}}
  set first [trial_ids H1 1]
  list [attempts H1] [expr {[tried H1] eq $first}] [expr {[kept H1] eq [list [lindex $first 1]]}] \
    [tried_again H1]
} -result {1 1 1 0}

# Only the trials are checked here, since a closed spot is tried no
# further whether or not its reason counts it as tried again
test setup_retry-11 {a spot that a later spot's change relieved gets no further trial} -setup unit::ready -body {
  relieve retry_11 {H1 {{setup_wns}} H2 {{clear nogain}}}
  list [attempts H1] [expr {[tried H1] eq [trial_ids H1 1]}]
} -result {1 1}

#------------------------------------------------------------------------------
# One retry per spot, in rank order
#------------------------------------------------------------------------------

test setup_retry-12 {spots are tried again in rank order, and once only} -setup unit::ready -body {
  relieve retry_12 {H1 {{setup_wns} {setup_tns}} H2 {{setup_tns} {kept nogain}} H3 {{kept nogain}}}
  set again_h1 [first_event {trial H1 2 *}]
  set again_h2 [first_event {trial H2 2 *}]
  set kept_h2 [first_event {trial H2 2 * kept}]
  list [attempts H1] [attempts H2] [attempts H3] \
    [expr {$again_h1 >= 0 && $again_h1 < $again_h2 && $kept_h2 > $again_h1}] \
    [expr {[tried H1] eq [concat [trial_ids H1 1] [trial_ids H1 2]]}] \
    [expr {[kept H2] eq [list [lindex [trial_ids H2 2] 0]]}] \
    [tried_again H1] [tried_again H2] [tried_again H3]
} -result {2 2 1 1 1 1 1 1 0}

unit::end
