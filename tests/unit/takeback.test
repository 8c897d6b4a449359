#==============================================================================
# takeback.test  Take-back of a spot's changes over the setup budget
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # A buffer from port thru_in to port thru_out in the upper left corner,
  # away from both clusters. Its output delay in the func mode makes func_slow
  # the worst setup scene, with this one failing endpoint, so that the trials
  # are judged on a scene that padding in the clusters hardly touches.
  set thru_script [unit::write_file [unit::path thru.tcl] {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input [odb::dbNet_create $block thru_in]
    [odb::dbBTerm_create $input thru_in] setIoType INPUT
    set output [odb::dbNet_create $block thru_out]
    [odb::dbBTerm_create $output thru_out] setIoType OUTPUT
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] thru_buf]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int(2.0 * $dbu)}] [expr {int(11.5 * $dbu)}]
    $buffer setPlacementStatus PLACED
  }]

  # Fewer tracks over the core of each cluster keep the overflow there, as
  # in relief.test. The large cluster is H1, the small one H2.
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.3
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {5.70 5.70 8.55 8.55} -layer $layer -adjustment 1.0
      set_global_routing_region_adjustment {9.69 1.71 11.97 3.99} -layer $layer -adjustment 1.0
    }
  }]

  # The slow mode at 300 ps fails setup on many endpoints through both
  # clusters, so that every padding there moves its TNS. The func mode at
  # 2000 ps fails only at thru_out, by some 930 ps, and leaves every other
  # endpoint hundreds of picoseconds of slack.
  set func_sdc [unit::write_sdc func 2000 "set_output_delay 2500 -clock clk \[get_ports thru_out\]\n"]
  set slow_sdc [unit::write_sdc slow 300]

  # The global route at placement is timing driven and the tool routes with
  # both modes, so the block is routed with one SDC that gives every net the
  # worse of its two slacks: the slow mode's, and the func mode's at
  # thru_out (300 - 60 - 1140 = 2000 - 400 - 2500).
  set route_sdc [unit::write_sdc route 300 "set_output_delay 1140 -clock clk \[get_ports thru_out\]\n"]
  set base [unit::build_block base [unit::congested_spec seed 22 sdc $route_sdc \
    masters [unit::repaired_masters] clusters {{5 5 9 9 0.5} {9.12 1.14 12.54 4.56 0.2}} \
    route_script $route before_place [list $thru_script]]]

  #------------------------------------------------------------------------------
  # Relief run
  #------------------------------------------------------------------------------

  # Zero setup budgets, as after a no-edit run identical to the baseline,
  # and padding as the only action
  set budgets {setup_wns_ns 0 setup_tns_ns 0 hold_delta_ns 1000 area_pct 3}
  set config [unit::config_for $base asap7]
  dict set config modes [dict create func [dict create sdc $func_sdc] slow [dict create sdc $slow_sdc]]
  dict set config route_script $route
  dict set config out_dir [unit::path out]
  dict set config caps {padding 12 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  dict set config thresholds {guard_band_ns -1000 pin_density 1000}
  dict set config budgets $budgets
  set config_file [unit::write_config takeback $config]

  # Relief in its own openroad process. The spot check is wrapped, not
  # changed, so that each call prints its verdict with the slow scenes'
  # setup figures and the baseline they are held against.
  set script [unit::write_file [unit::path relieve.tcl] \
    [string map [list @SRC@ [list [file join $unit::root src]] @CONFIG@ [list $config_file]] {
      lappend auto_path @SRC@
      package require congrelief
      rename ::congrelief::relief::within_setup_budget ::congrelief::relief::within_setup_budget_checked
      proc ::congrelief::relief::within_setup_budget {} {
        set verdict [::congrelief::relief::within_setup_budget_checked]
        set figures {}
        foreach name [::congrelief::timer::scene_names slow] {
          dict set figures $name [dict create now [::congrelief::timer::setup_of $name] \
            base [dict get $::congrelief::trial::baseline scenes $name]]
        }
        puts "SPOT CHECK $verdict $figures"
        return $verdict
      }
      set status [congrelief::relieve_congestion @CONFIG@ -lookahead 0]
      puts "RELIEF STATUS $status"
    }]]
  set log [unit::path relieve.log]
  catch {exec timeout $unit::timeout openroad -exit -no_init -threads 1 $script > $log 2>@1}
  set output [unit::read_file $log]
  if {![regexp -line {^RELIEF STATUS (\S+)$} $output -> status]} {
    error "relief run did not finish: [unit::tail_of $log 8]"
  }
  set out_dir [dict get $config out_dir]
  set report [unit::report_json $out_dir]
  set changes_file [unit::require_file [file join $out_dir changes.tcl]]
  set result_odb [unit::require_file [file join $out_dir relieved.odb]]

  # Events of the relief loop in log order: trials, take-backs, full
  # routes and spot checks
  set events {}
  foreach line [split $output "\n"] {
    if {[regexp {^congrelief: (C\d+) \S+ at (H\d+): (kept|undone)} $line -> id spot verdict]} {
      lappend events [list trial $id $spot $verdict]
    } elseif {[regexp {^congrelief: (C\d+) taken back, (H\d+) } $line -> id spot]} {
      lappend events [list taken_back $id $spot]
    } elseif {[regexp {^congrelief: routes re-synchronized by a full route} $line]} {
      lappend events [list full_route]
    } elseif {[regexp {^SPOT CHECK ([01]) (.*)$} $line -> verdict figures]} {
      lappend events [list check $verdict $figures]
    } elseif {[regexp {^congrelief: .*relief stops} $line]} {
      lappend events [list stopped]
    }
  }
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc spot {id} {
  foreach entry [dict get $::report hotspots] {
    if {[dict get $entry id] eq $id} {
      return $entry
    }
  }
  error "report has no hot spot $id"
}

proc change {id} {
  foreach entry [dict get $::report changes] {
    if {[dict get $entry id] eq $id} {
      return $entry
    }
  }
  error "report has no change $id"
}

proc spot_changes {id key} {
  set changes [dict get [spot $id] changes]
  return [expr {[dict exists $changes $key] ? [dict get $changes $key] : {}}]
}

proc first_spot {} {
  return [dict get [lindex [dict get $::report hotspots] 0] id]
}

proc second_spot {} {
  return [dict get [lindex [dict get $::report hotspots] 1] id]
}

# Changes of a spot that their trial kept and the spot check took back,
# in the order they were taken back
proc taken_back {spot_id} {
  set kept {}
  set taken {}
  foreach event $::events {
    lassign $event type id spot
    if {$type eq "trial" && $spot eq $spot_id && [lindex $event 3] eq "kept"} {
      lappend kept $id
    } elseif {$type eq "taken_back" && $spot eq $spot_id} {
      if {$id ni $kept} {
        error "$id was taken back without having been kept"
      }
      lappend taken $id
    }
  }
  return $taken
}

# Events from the last trial of a spot to the first trial of the next
proc after_trials {spot_id} {
  set last -1
  set index 0
  foreach event $::events {
    if {[lindex $event 0] eq "trial" && [lindex $event 2] eq $spot_id} {
      set last $index
    }
    incr index
  }
  if {$last < 0} {
    error "$spot_id had no trial"
  }
  set tail {}
  foreach event [lrange $::events [expr {$last + 1}] end] {
    if {[lindex $event 0] eq "trial"} {
      break
    }
    lappend tail $event
  }
  return $tail
}

# Losses are held against their budget at 1 ps, as the specification
# compares them
proc over {loss name} {
  return [expr {round($loss * 1000.0) > round([dict get $::budgets $name] * 1000.0)}]
}

# Slow scenes over a setup budget in the figures of one spot check
proc scenes_over {figures} {
  set names {}
  dict for {name entry} $figures {
    set now [dict get $entry now]
    set base [dict get $entry base]
    if {[over [expr {[dict get $base wns_ns] - [dict get $now wns_ns]}] setup_wns_ns]
        || [over [expr {[dict get $base tns_ns] - [dict get $now tns_ns]}] setup_tns_ns]} {
      lappend names $name
    }
  }
  return $names
}

#------------------------------------------------------------------------------
# Tests
#------------------------------------------------------------------------------

test takeback-1 {the run finishes with report, change list and database, two spots and trials} -setup unit::ready -body {
  list [expr {$status in {clean listed open}}] [expr {[llength [dict get $report hotspots]] >= 2}] \
    [expr {[llength [lsearch -all -index 0 $events trial]] > 0}] \
    [expr {[llength [lsearch -all -index 0 $events check]] > 0}]
} -result {1 1 1 1}

test takeback-2 {a change kept at the first spot is reported undone and taken back} -setup unit::ready -body {
  set id [first_spot]
  set taken [taken_back $id]
  set problems {}
  if {[llength $taken] == 0} {
    lappend problems "no change of $id was taken back"
  }
  foreach change_id $taken {
    set entry [change $change_id]
    if {[dict get $entry verdict] ne "undone"} {
      lappend problems "$change_id has verdict [dict get $entry verdict]"
    }
    if {![regexp {^taken back} [dict get $entry reason]]} {
      lappend problems "$change_id has reason '[dict get $entry reason]'"
    }
    if {$change_id ni [spot_changes $id tried] || $change_id in [spot_changes $id kept]} {
      lappend problems "$id lists $change_id as [dict get [spot $id] changes]"
    }
  }
  set problems
} -result {}

test takeback-3 {the taken-back change is absent from the change list} -setup unit::ready -body {
  set listed {}
  foreach step [unit::change_steps $changes_file] {
    if {[lindex $step 0] eq "change"} {
      lappend listed [unit::step_option $step -id]
    }
  }
  set kept {}
  foreach entry [dict get $report changes] {
    if {[dict get $entry verdict] eq "kept"} {
      lappend kept [dict get $entry id]
    }
  }
  list [expr {[llength [taken_back [first_spot]]] > 0}] [expr {[lsort $listed] eq [lsort $kept]}]
} -result {1 1}

# The trial judged the worst setup scene only, so the first spot check must
# have found the block over budget in the other slow scene
test takeback-4 {the spot check failed in a slow scene that the trial did not judge} -setup unit::ready -body {
  set id [first_spot]
  set taken [taken_back $id]
  set checks [lsearch -all -inline -index 0 [after_trials $id] check]
  if {[llength $taken] == 0 || [llength $checks] == 0} {
    error "$id took back [llength $taken] changes after [llength $checks] spot checks"
  }
  lassign [lindex $checks 0] type verdict figures
  set judged {}
  foreach change_id $taken {
    lappend judged [dict get [change $change_id] cost scene]
  }
  set judged [lsort -unique $judged]
  set over [scenes_over $figures]
  set others [lmap name $over {expr {$name in $judged ? [continue] : $name}}]
  list $verdict $judged [expr {[llength $over] > 0}] [expr {[llength $others] == [llength $over]}]
} -result {0 func_slow 1 1}

test takeback-5 {take-backs go newest first, each with a full route and a new check} -setup unit::ready -body {
  set id [first_spot]
  set tail [after_trials $id]
  set types [lmap event $tail {lindex $event 0}]
  set taken [lmap event [lsearch -all -inline -index 0 $tail taken_back] {lindex $event 1}]
  set numbers [lmap change_id $taken {string range $change_id 1 end}]

  # full route and failed check, then a take-back, full route and check for
  # each change until a check passes
  set expected [list full_route check]
  foreach change_id $taken {
    lappend expected taken_back full_route check
  }
  set verdicts [lmap event [lsearch -all -inline -index 0 $tail check] {lindex $event 1}]
  set passing [lrepeat [expr {[llength $verdicts] - 1}] 0]
  lappend passing 1
  list [expr {[llength $taken] > 0}] [expr {$types eq $expected}] \
    [expr {$numbers eq [lsort -integer -decreasing $numbers]}] [expr {$verdicts eq $passing}]
} -result {1 1 1 1}

test takeback-6 {the second spot gets trials after the take-back} -setup unit::ready -body {
  set id [second_spot]
  set last_take_back -1
  set trials {}
  set index 0
  foreach event $events {
    lassign $event type change_id spot
    if {$type eq "taken_back" && $spot eq [first_spot]} {
      set last_take_back $index
    } elseif {$type eq "trial" && $spot eq $id} {
      lappend trials $index
    }
    incr index
  }
  list [expr {[llength [spot_changes $id tried]] >= 1}] [expr {[llength $trials] >= 1}] \
    [expr {$last_take_back >= 0 && [lindex $trials 0] > $last_take_back}]
} -result {1 1 1}

test takeback-7 {the final slow scenes are within the setup budgets of the input's} -setup unit::ready -body {
  set figures {}
  foreach scene [dict get $report scenes] {
    if {[dict get $scene corner] eq "slow"} {
      dict set figures [dict get $scene mode] [dict get $scene when] $scene
    }
  }
  set problems {}
  foreach mode {func slow} {
    if {![dict exists $figures $mode before] || ![dict exists $figures $mode after]} {
      lappend problems "report lacks the slow scene of $mode before or after"
      continue
    }
    set before [dict get $figures $mode before]
    set after [dict get $figures $mode after]
    foreach key {setup_wns_ns setup_tns_ns} {
      set loss [expr {[dict get $before $key] - [dict get $after $key]}]
      if {[over $loss $key]} {
        lappend problems "$mode slow $key lost $loss ns"
      }
    }
  }
  set problems
} -result {}

test takeback-8 {relief visits every spot and does not stop} -setup unit::ready -body {
  set unvisited {}
  foreach entry [dict get $report hotspots] {
    if {![dict exists [dict get $entry changes] tried]} {
      lappend unvisited [dict get $entry id]
    }
    if {[regexp {cannot be taken back} [dict get $entry reason]]} {
      lappend unvisited "[dict get $entry id] stopped relief"
    }
  }
  list [llength [lsearch -all -index 0 $events stopped]] $unvisited
} -result {0 {}}

# The padding taken back moved cells of the first spot, which must stand
# where they stood in the input unless a kept change names them
test takeback-9 {cells move only where a kept change names them} -setup unit::ready -body {
  set named {}
  foreach step [unit::change_steps $changes_file] {
    foreach word [concat {*}[lrange $step 1 end]] {
      dict set named $word 1
    }
  }
  set before [dict get [unit::snapshot $base] insts]
  set after [dict get [unit::snapshot $result_odb] insts]
  set moved {}
  dict for {name entry} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $entry && ![dict exists $named $name]} {
      lappend moved $name
    }
  }
  lrange $moved 0 9
} -result {}

unit::end
