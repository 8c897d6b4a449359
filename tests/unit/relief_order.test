#==============================================================================
# relief_order.test  Action and candidate order, names and class changes
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # The congested block of relief.test: two clusters, each a hot spot, and
  # a select net of fanout 40 across them for buffer candidates
  set fanout_script [unit::write_file [unit::path fanout.tcl] {
    set block [ord::get_db_block]
    set select [odb::dbNet_create $block sel]
    set port [odb::dbBTerm_create $select sel]
    $port setIoType INPUT
    set count 0
    foreach inst [$block getInsts] {
      if {![string match u_* [$inst getName]] || [$inst getName] in {u_0 u_1}} {
        continue
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL" || [incr count] % 7 != 0} {
        continue
      }
      $iterm disconnect
      $iterm connect $select
      if {$count >= 280} {
        break
      }
    }
    foreach net [$block getNets] {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbNet_destroy $net
      }
    }
  }]
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.3
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {5.70 5.70 8.55 8.55} -layer $layer -adjustment 1.0
      set_global_routing_region_adjustment {9.69 1.71 11.97 3.99} -layer $layer -adjustment 1.0
    }
  }]
  set base [unit::build_block base [unit::congested_spec seed 22 sdc [unit::write_sdc base_func 300] \
    masters [unit::repaired_masters] clusters {{5 5 9 9 0.5} {9.12 1.14 12.54 4.56 0.2}} \
    route_script $route before_place [list $fanout_script]]]

  # Nothing frozen and every budget wide, so that trials are judged on the
  # map alone
  set config [unit::config_for $base asap7 -period 300 -slow_period 600]
  dict set config route_script $route
  dict set config out_dir [unit::path run_out]
  dict set config caps {padding 100 blockage 100 gap 100 macro 2 pin_swap 100 buffer 100}
  dict set config thresholds {fanout_limit 8 guard_band_ns -1000 pin_density 1000}
  dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 100}
  set config_file [unit::write_config order $config]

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

  set block [ord::get_db_block]
  set spots $congrelief::hotspots
  set map $congrelief::grid
  set thresholds [dict get $congrelief::config thresholds]
  foreach id {H1 H2} {
    if {![dict exists $spots $id] || [lindex [dict get $spots $id overflow] 0] == 0} {
      error "the block lacks the overflowing spot $id"
    }
  }

  #------------------------------------------------------------------------------
  # Recording
  #------------------------------------------------------------------------------

  # Each candidate generator is wrapped so that the calls, in order, and
  # what each made are recorded
  set called {}
  set made {}
  foreach action {padding blockage gap macro pin_swap buffer} {
    rename congrelief::relief::$action congrelief::relief::${action}_made
    proc congrelief::relief::$action {id hotspot} [string map [list @ACTION@ $action] {
      lappend ::called @ACTION@
      set result [congrelief::relief::@ACTION@_made $id $hotspot]
      dict set ::made @ACTION@ $result
      return $result
    }]
  }

  # Procedures of the package replaced for one test and put back after it
  proc stub {name arguments body} {
    rename $name ${name}_real
    proc $name $arguments $body
  }

  proc unstub {name} {
    rename $name {}
    rename ${name}_real $name
  }

  # A trial that changes nothing. Its verdict comes from the script in
  # ::verdict_of, which sees the candidate and the count of trials so far.
  set trials {}
  set verdict_of {return undone}
  proc recorded_trial {candidate} {
    set number [expr {[llength $::trials] + 1}]
    set spot [dict get $candidate hotspot]
    set counters_before $congrelief::counters
    set verdict [apply [list {candidate number} $::verdict_of] $candidate $number]
    lappend ::trials [dict create candidate $candidate verdict $verdict \
                        class [dict get $congrelief::hotspots $spot class]]
    if {$verdict ne "kept"} {
      set congrelief::counters $counters_before
    }
    set record [dict create id T$number verdict $verdict kind [dict get $candidate kind] \
                  hotspot $spot steps [dict get $candidate edits] \
                  restore [dict create counters $counters_before]]
    dict set congrelief::changes T$number $record
    set congrelief::trial::blamed {}
    return $record
  }

  # One spot alone, as the relief loop finds it, with its class set
  proc relieve_one {id class {extra {}}} {
    set ::called {}
    set ::made {}
    set ::trials {}
    set congrelief::changes {}
    set congrelief::counters {}
    set congrelief::trial::spot_drift 0
    set congrelief::grid $::map
    dict set congrelief::config thresholds $::thresholds
    set spot [dict merge [dict get $::spots $id] [dict create class $class] $extra]
    set congrelief::hotspots [dict create $id $spot]
    congrelief::relief::run {}
  }

  # Actions whose generator made candidates, in the order called
  proc productive_actions {} {
    return [lmap action $::called {
      expr {[llength [dict get $::made $action]] ? $action : [continue]}
    }]
  }

  proc trial_actions {} {
    set actions {}
    foreach trial $::trials {
      set kind [dict get $trial candidate kind]
      if {[lindex $actions end] ne $kind} {
        lappend actions $kind
      }
    }
    return $actions
  }

  #------------------------------------------------------------------------------
  # Expected gain, worked out here from the steps
  #------------------------------------------------------------------------------

  proc spot_set {id} {
    set keys {}
    foreach cell [dict get $::spots $id gcells list] {
      dict set keys [join $cell ,] 1
    }
    return $keys
  }

  proc in_spot {iterm keys} {
    set location [$iterm getAvgXY]
    if {[lindex $location 0]} {
      lassign [lrange $location 1 2] x y
    } else {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [dict exists $keys [congrelief::grid::gcell_of $x $y]]
  }

  # Tracks in the spot of the nets that the steps move or rewire, and one
  # track for each pin they move or rewire there
  proc carried {candidate keys usage} {
    set nets {}
    set iterms {}
    foreach words [dict get $candidate edits] {
      set options [lrange $words 1 end]
      set cells {}
      switch [lindex $words 0] {
        pad { set cells [dict get $options -insts] }
        place - remove_buffer - macro { set cells [list [dict get $options -inst]] }
        swap_pins {
          foreach pin [dict get $options -pins] {
            lappend iterms [[$::block findInst [dict get $options -inst]] findITerm $pin]
          }
        }
        insert_buffer {
          dict set nets [dict get $options -net] 1
          dict set nets [dict get $options -net_name] 1
          foreach pin [dict get $options -loads] {
            lappend iterms [$::block findITerm $pin]
          }
        }
      }
      foreach name $cells {
        lappend iterms {*}[[$::block findInst $name] getITerms]
      }
    }
    set pins 0
    foreach iterm [lsort -unique $iterms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [[$iterm getNet] getName] 1
      if {[in_spot $iterm $keys]} {
        incr pins
      }
    }
    set tracks 0
    foreach net [dict keys $nets] {
      if {[dict exists $usage $net] && ![congrelief::grid::is_clock_net $net]} {
        incr tracks [dict get $usage $net]
      }
    }
    return [expr {$tracks + $pins}]
  }

  # Problems with the order in which one action's candidates were tried:
  # it must be the generator's order sorted by expected gain, largest first,
  # with ties kept in the generator's order
  proc order_problems {id action} {
    set keys [spot_set $id]
    set usage [congrelief::grid::nets_in [dict keys $keys] [dict keys [dict get $::map layers]]]
    set expected {}
    foreach candidate [dict get $::made $action] {
      lappend expected [list [carried $candidate $keys $usage] [dict get $candidate args]]
    }
    set expected [lsort -integer -decreasing -index 0 $expected]
    set tried {}
    foreach trial $::trials {
      if {[dict get $trial candidate kind] eq $action} {
        lappend tried [dict get $trial candidate args]
      }
    }
    if {$tried ne [lmap entry $expected {lindex $entry 1}]} {
      return [list "$action at $id tried [llength $tried] candidates out of order; by gain:\
        [lmap entry $expected {lindex $entry 0}]"]
    }
    return {}
  }
}

#------------------------------------------------------------------------------
# Pin-access thresholds
#------------------------------------------------------------------------------

unit::setup {
  # A GCell without overflow that holds pins and some usage on the two
  # lowest layers, and its figures
  set probe ""
  set overflowing [congrelief::grid::overflow_cells $map]
  foreach key [lsort -dictionary [dict keys $congrelief::grid::pins]] {
    set ratio 0.0
    foreach layer [congrelief::grid::low_layers] {
      set ratio [expr {max($ratio, [congrelief::grid::ratio_at $layer $key $map])}]
    }
    if {![dict exists $overflowing $key] && $ratio > 0.3 && [congrelief::grid::pins_at $key] >= 3} {
      set probe $key
      set probe_ratio $ratio
      set probe_pins [congrelief::grid::pins_at $key]
      break
    }
  }
  if {$probe eq ""} {
    error "no GCell without overflow holds pins and usage on the lowest layers"
  }
  puts "probe GCell $probe: ratio $probe_ratio, $probe_pins pins"

  proc marked {high_water pin_density} {
    set congrelief::grid $::map
    dict set congrelief::config thresholds [dict merge $::thresholds \
      [dict create high_water $high_water pin_density $pin_density]]
    return [dict exists [congrelief::hotspot::flagged_cells] $::probe]
  }

  proc probe_closed {high_water pin_density} {
    set congrelief::grid $::map
    dict set congrelief::config thresholds [dict merge $::thresholds \
      [dict create high_water $high_water pin_density $pin_density]]
    set spot [dict create class pin_access gcells [dict create count 1 list [list [split $::probe ,]]]]
    return [congrelief::relief::closed pin_access $spot]
  }
}

test relief_order-1 {a GCell whose ratio and pins reach both thresholds exactly is marked} -setup unit::ready -body {
  marked $probe_ratio $probe_pins
} -result 1

test relief_order-2 {a GCell one pin short, or just under the ratio, is not marked} -setup unit::ready -body {
  list [marked $probe_ratio [expr {$probe_pins + 1}]] [marked [expr {$probe_ratio + 0.001}] $probe_pins]
} -result {0 0}

test relief_order-3 {a pin-access spot is open at both thresholds, and closes once either value is below} -setup unit::ready -body {
  list [probe_closed $probe_ratio $probe_pins] \
    [probe_closed $probe_ratio [expr {$probe_pins + 1}]] \
    [probe_closed [expr {$probe_ratio + 0.001}] $probe_pins] \
    [probe_closed [expr {$probe_ratio + 0.001}] [expr {$probe_pins + 1}]]
} -result {0 1 1 1}

#------------------------------------------------------------------------------
# Action order of each class
#------------------------------------------------------------------------------

unit::setup {
  stub congrelief::trial::run {candidate} {
    return [recorded_trial $candidate]
  }
}

test relief_order-4 {a dense_logic spot tries padding, blockage, pin swap, buffer edit} -setup unit::ready -body {
  relieve_one H2 dense_logic
  list $called [expr {[trial_actions] eq [productive_actions]}] [llength $trials]
} -match glob -result {{padding blockage pin_swap buffer} 1 [1-9]*}

test relief_order-5 {a macro_channel spot tries gap, blockage, macro guide, buffer edit} -setup unit::ready -body {
  relieve_one H2 macro_channel
  list $called [expr {[trial_actions] eq [productive_actions]}] [llength $trials]
} -match glob -result {{gap blockage macro buffer} 1 [1-9]*}

test relief_order-6 {a spread_net spot tries buffer edits only} -setup unit::ready -body {
  relieve_one H2 spread_net
  list $called [trial_actions]
} -result {buffer buffer}

test relief_order-7 {a pin_access spot tries padding, pin swap, gap} -setup unit::ready -body {
  # The spot stays open only while one of its GCells passes both thresholds
  set saved $::thresholds
  dict set ::thresholds pin_density 1
  try {
    relieve_one H1 pin_access
  } finally {
    set ::thresholds $saved
  }
  list $called [expr {[trial_actions] eq [productive_actions]}] [llength $trials]
} -match glob -result {{padding pin_swap gap} 1 [1-9]*}

test relief_order-8 {a macro pin edge tries macro guides only} -setup unit::ready -body {
  stub congrelief::trace::edge_hazard_count {edge} {
    return 1
  }
  stub congrelief::relief::edge_guides {id hotspot} {
    return {}
  }
  try {
    relieve_one H2 macro_channel [dict create edge {} edge_pins {1 1} channel {id E1}]
  } finally {
    unstub congrelief::trace::edge_hazard_count
    unstub congrelief::relief::edge_guides
  }
  list $called [llength $trials]
} -result {macro 0}

#------------------------------------------------------------------------------
# Candidate order by expected gain
#------------------------------------------------------------------------------

test relief_order-9 {padding, blockage and pin swaps of H1 are tried by expected gain} -setup unit::ready -body {
  relieve_one H1 dense_logic
  set problems {}
  foreach action {padding blockage pin_swap} {
    lappend problems {*}[order_problems H1 $action]
  }
  list [expr {[llength [dict get $made padding]] >= 2 && [llength [dict get $made blockage]] >= 2}] $problems
} -result {1 {}}

test relief_order-10 {padding, blockage, gap and buffer edits of H2 are tried by expected gain} -setup unit::ready -body {
  set problems {}
  relieve_one H2 dense_logic
  foreach action {padding blockage buffer} {
    lappend problems {*}[order_problems H2 $action]
  }
  relieve_one H2 macro_channel
  lappend problems {*}[order_problems H2 gap]
  list [expr {[llength [dict get $made buffer]] >= 2}] $problems
} -result {1 {}}

#------------------------------------------------------------------------------
# Overflow cleared with pin-access GCells left
#------------------------------------------------------------------------------

unit::setup {
  # The first trial is kept and takes the spot's overflow away: usage is cut
  # to capacity on every layer of its GCells, so that the GCells that were
  # full stay at the ratio 1.0
  set cleared $map
  foreach cell [dict get $spots H1 gcells list] {
    set key [join $cell ,]
    foreach layer [dict keys [dict get $map layers]] {
      if {[congrelief::grid::overflow_at $layer $key $map] > 0} {
        dict set cleared use $layer $key [dict get $map cap $layer $key]
      }
    }
  }
  set first_kept {
    if {$number == 1} {
      set congrelief::grid $::cleared
      return kept
    }
    return undone
  }

  # The most pins in a GCell of the spot that is full on one of the two
  # lowest layers, after the first trial
  set full_pins 0
  foreach cell [dict get $spots H1 gcells list] {
    set key [join $cell ,]
    foreach layer [congrelief::grid::low_layers] {
      if {[congrelief::grid::ratio_at $layer $key $cleared] >= 0.9} {
        set full_pins [expr {max($full_pins, [congrelief::grid::pins_at $key])}]
      }
    }
  }
  if {$full_pins == 0} {
    error "no GCell of H1 stays full on the lowest layers once its overflow is gone"
  }
  puts "H1 without overflow: most pins in a full GCell $full_pins"

  proc clear_then_relieve {pin_density} {
    set ::verdict_of $::first_kept
    set saved $::thresholds
    dict set ::thresholds pin_density $pin_density
    dict set ::thresholds high_water 0.9
    try {
      relieve_one H1 dense_logic
    } finally {
      set ::thresholds $saved
      set ::verdict_of {return undone}
    }
  }

  stub congrelief::trial::resync {} {
    return 0
  }
}

test relief_order-11 {a spot whose overflow is gone while pin-access GCells stay is relieved on as pin_access} -setup unit::ready -body {
  clear_then_relieve $full_pins
  set spot [dict get $congrelief::hotspots H1]
  set classes [lmap trial $trials {dict get $trial class}]
  list $called [lindex $classes 0] [lsort -unique [lrange $classes 1 end]] [dict get $spot class] \
    [dict get $spot overflow] [dict get $spot result]
} -result {{padding padding pin_swap gap} dense_logic pin_access pin_access {57 0} reduced}

test relief_order-12 {without pin-access GCells the same spot closes as dense_logic} -setup unit::ready -body {
  clear_then_relieve [expr {$full_pins + 1000}]
  set spot [dict get $congrelief::hotspots H1]
  list $called [llength $trials] [dict get $spot class] [dict get $spot result]
} -result {padding 1 dense_logic relieved}

test relief_order-13 {a spot whose overflow returns when its change is taken back keeps its first class} -setup unit::ready -body {
  set budget_checks 0
  stub congrelief::relief::within_setup_budget {} {
    return [expr {[incr ::budget_checks] > 1}]
  }
  stub congrelief::trial::revertible {id} {
    return 1
  }
  stub congrelief::trial::revert {id} {
    set congrelief::grid $::map
  }
  try {
    clear_then_relieve $full_pins
  } finally {
    foreach name {congrelief::relief::within_setup_budget congrelief::trial::revertible congrelief::trial::revert} {
      unstub $name
    }
  }
  set spot [dict get $congrelief::hotspots H1]
  list [lindex [lmap trial $trials {dict get $trial class}] end] [dict get $spot class] \
    [dict get $spot overflow] [dict get $spot result]
} -result {pin_access dense_logic {57 57} open}

unit::setup {
  unstub congrelief::trial::resync
}

#------------------------------------------------------------------------------
# Gap reservations
#------------------------------------------------------------------------------

test relief_order-18 {a gap reservation covers empty sites only, also at the spot's edge} -setup unit::ready -body {
  set congrelief::grid $map
  set problems {}
  set count 0
  foreach id {H1 H2} {
    foreach candidate [congrelief::relief::gap_made $id [dict get $spots $id]] {
      incr count
      lassign [unit::step_option [lindex [dict get $candidate edits] 0] -box] x0 y0 x1 y1
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend problems "$id gap {$x0 $y0 $x1 $y1} covers [$inst getName]"
        }
      }
    }
  }
  list [expr {$count > 0}] $problems
} -result {1 {}}

#------------------------------------------------------------------------------
# Names of new objects
#------------------------------------------------------------------------------

# Numbers taken by kept changes, by prefix, in the order the changes were
# kept, and the names that were drawn at all
proc kept_numbers {records} {
  set numbers {}
  foreach record $records {
    foreach words [dict get $record steps] {
      set options [lrange $words 1 end]
      foreach option {-name -net_name} {
        if {[dict exists $options $option]
            && [regexp {^(congrelief_[a-z]+_)(\d+)$} [dict get $options $option] -> prefix number]} {
          dict lappend numbers $prefix $number
        }
      }
    }
  }
  return $numbers
}

proc numbering_problems {numbers} {
  set problems {}
  dict for {prefix list} $numbers {
    set expected {}
    for {set n 1} {$n <= [llength $list]} {incr n} {
      lappend expected $n
    }
    if {$list ne $expected} {
      lappend problems "$prefix kept numbers $list"
    }
  }
  foreach prefix {congrelief_buf_ congrelief_net_ congrelief_gap_ congrelief_soft_} {
    set count [expr {[dict exists $numbers $prefix] ? [llength [dict get $numbers $prefix]] : 0}]
    set next [expr {[dict exists $congrelief::counters $prefix] ? [dict get $congrelief::counters $prefix] : 1}]
    if {$next != $count + 1} {
      lappend problems "$prefix counter at $next after $count kept"
    }
  }
  return $problems
}

test relief_order-14 {candidates are made without drawing a number} -setup unit::ready -body {
  set congrelief::grid $map
  set congrelief::counters {}
  dict set congrelief::config thresholds $thresholds
  set spot [dict merge [dict get $spots H2] {class macro_channel}]
  set names {}
  foreach action {buffer blockage gap} {
    foreach candidate [congrelief::relief::${action}_made H2 $spot] {
      lappend names {*}[regexp -all -inline {congrelief_[a-z]+_\d+} [dict get $candidate edits]]
    }
  }
  list $congrelief::counters $names
} -result {{} {}}

test relief_order-15 {with every other trial undone, kept changes take numbers from 1 without gaps} -setup unit::ready -body {
  set verdict_of {
    return [expr {$number % 2 == 0 ? "kept" : "undone"}]
  }
  try {
    relieve_one H2 macro_channel
  } finally {
    set verdict_of {return undone}
  }
  set kept [lmap record [dict values $congrelief::changes] {
    expr {[dict get $record verdict] eq "kept" ? $record : [continue]}
  }]
  set numbers [kept_numbers $kept]
  list [expr {[dict size $numbers] > 0}] [numbering_problems $numbers]
} -result {1 {}}

test relief_order-16 {a kept change's undo gives back the counters from before its own names} -setup unit::ready -body {
  set verdict_of {
    return [expr {$number % 2 == 0 ? "kept" : "undone"}]
  }
  try {
    relieve_one H2 macro_channel
  } finally {
    set verdict_of {return undone}
  }
  set problems {}
  dict for {id record} $congrelief::changes {
    if {[dict get $record verdict] ne "kept"} {
      continue
    }
    dict for {prefix numbers} [kept_numbers [list $record]] {
      set restored [dict get $record restore counters]
      set next [expr {[dict exists $restored $prefix] ? [dict get $restored $prefix] : 1}]
      if {$next != [lindex $numbers 0]} {
        lappend problems "$id took $prefix[lindex $numbers 0] but its undo restores $next"
      }
    }
  }
  set problems
} -result {}

unit::setup {
  unstub congrelief::trial::run
}

test relief_order-17 {real trials of gaps, blockages and buffer edits keep numbers without gaps} -setup unit::ready -body {
  dict set congrelief::config caps {padding 0 blockage 4 gap 1 macro 0 pin_swap 0 buffer 4}
  relieve_one H2 macro_channel
  set records [dict values $congrelief::changes]
  set named 0
  foreach record $records {
    if {[dict get $record kind] in {gap blockage} || [string match "*split*" [dict get $record args]]} {
      incr named
    }
  }
  set kept [lmap record $records {expr {[dict get $record verdict] eq "kept" ? $record : [continue]}}]
  puts "trials [llength $records], with new names $named, kept [llength $kept]"
  list [expr {$named >= 3}] [numbering_problems [kept_numbers $kept]]
} -result {1 {}}

unit::end
