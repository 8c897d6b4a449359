#==============================================================================
# lookahead_detail.test  Look-ahead detailed step and its judgement
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  set base [unit::build_block detail_block [dict create die {16 16} core {1.08 1.08 14.92 14.92} \
    flops 40 cells 200 seed 9 masters [unit::repaired_masters]]]
  set base_md5 [unit::md5 $base]
  set base_config [unit::config_for $base asap7]

  #------------------------------------------------------------------------------
  # Stand-in look-ahead
  #------------------------------------------------------------------------------

  # The look-ahead script is a stand-in that builds no tree. Started with
  # CONGRELIEF_LOOKAHEAD_STAGE route it routes the database handed to it;
  # started with detail it routes that database again, writes it as
  # detailed.odb and writes the router's estimate as detailed.spef, scaled
  # by a factor, so that detailed timing can be set apart from global-route
  # timing. What each call does is read from STANDIN_PLAN, a dict keyed by
  # initial (the call on the input) and later (every other call):
  #   swap        1: the route step weakens the block's drivers first
  #   slow        1: the detail step weakens them first
  #   plant       overflow or area: the route step plants that route loss
  #   scale       factor on every resistance and capacitance of the SPEF
  #   violations  text of detailed_violations
  #   break       missing_odb, missing_spef, missing_violations,
  #               garbage_spef or fail: the detail step's fault
  #   reused_route, reused_detail
  #               seconds written to reused_seconds by that step
  #   route       route script in place of the run configuration's
  # Each call appends {label stage} to STANDIN_CALLS as it starts.
  set standin [unit::write_file [unit::path standin.tcl] {
    set stage none
    if {[info exists ::env(CONGRELIEF_LOOKAHEAD_STAGE)]} {
      set stage $::env(CONGRELIEF_LOOKAHEAD_STAGE)
    }
    set in [file normalize $::env(CONGRELIEF_LOOKAHEAD_IN)]
    set out $::env(CONGRELIEF_LOOKAHEAD_OUT)
    set label [expr {$in eq [file normalize $::env(STANDIN_INPUT)] ? "initial" : "later"}]
    set handle [open $::env(STANDIN_CALLS) a]
    puts $handle [list $label $stage]
    close $handle

    set plan [dict merge {swap 0 slow 0 plant "" scale 1.0 violations 2 break "" reused_route "" reused_detail ""
                          route ""} [dict get $::env(STANDIN_PLAN) $label]]
    set route $::env(STANDIN_ROUTE)
    if {[dict get $plan route] ne ""} {
      set route [dict get $plan route]
    }

    proc weaken {} {
      set db [ord::get_db]
      foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        foreach {strong weak} {BUFx4 BUFx2 INVx2 INVxp33 NAND2x1 NAND2xp33 NOR2x1 NOR2xp33} {
          if {$name eq "${strong}_ASAP7_75t_R"} {
            $inst swapMaster [$db findMaster ${weak}_ASAP7_75t_R]
          }
        }
      }
    }

    proc scaled_spef {from to factor} {
      set handle [open $from]
      set lines [split [read $handle] "\n"]
      close $handle
      set section ""
      set result {}
      foreach line $lines {
        if {[regexp {^\*(CAP|RES)\s*$} $line -> section]} {
        } elseif {[regexp {^\*} $line]} {
          set section ""
        }
        if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head value]
            || ($section ne "" && [regexp {^(\d+\s.*\s)(\S+)$} $line -> head value])} {
          set line $head[expr {$value * $factor}]
        }
        lappend result $line
      }
      set handle [open $to w]
      puts -nonewline $handle [join $result "\n"]
      close $handle
    }

    foreach file $::env(STANDIN_LIBERTY) {
      read_liberty $file
    }
    read_db $in
    set block [ord::get_db_block]

    if {$stage ne "detail"} {
      if {[dict get $plan swap]} {
        weaken
      }
      if {[dict get $plan plant] eq "area"} {
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set core [$block getCoreArea]
        for {set index 0} {$index < 100} {incr index} {
          set inst [odb::dbInst_create $block $master standin_area_$index]
          $inst setLocation [$core xMin] [$core yMin]
          $inst setPlacementStatus PLACED
        }
        detailed_placement
      }
      source $route
      global_route -allow_congestion
      if {[dict get $plan plant] eq "overflow"} {
        set gcells [$block getGCellGrid]
        set layer [[ord::get_db_tech] findLayer M2]
        set column [expr {[llength [$gcells getGridX]] - 1}]
        set row [expr {[llength [$gcells getGridY]] - 1}]
        $gcells setUsage $layer $column $row [expr {int([$gcells getCapacity $layer $column $row]) + 7}]
      }
      write_db [file join $out lookahead.odb]
      if {[dict get $plan reused_route] ne ""} {
        set handle [open [file join $out reused_seconds] w]
        puts $handle [dict get $plan reused_route]
        close $handle
      }
    } else {
      if {[dict get $plan slow]} {
        weaken
      }
      source $route
      global_route -allow_congestion
      source $::env(STANDIN_RC)
      estimate_parasitics -global_routing -spef_file [file join $out estimate.spef]
      scaled_spef [file join $out estimate.spef] [file join $out detailed.spef] [dict get $plan scale]
      write_db [file join $out detailed.odb]
      set handle [open [file join $out detailed_violations] w]
      puts $handle [dict get $plan violations]
      close $handle
      if {[dict get $plan reused_detail] ne ""} {
        set handle [open [file join $out reused_seconds] w]
        puts $handle [dict get $plan reused_detail]
        close $handle
      }

      switch [dict get $plan break] {
        missing_odb        { file delete [file join $out detailed.odb] }
        missing_spef       { file delete [file join $out detailed.spef] }
        missing_violations { file delete [file join $out detailed_violations] }
        garbage_spef {
          set handle [open [file join $out detailed.spef] w]
          puts $handle "no parasitics here"
          close $handle
        }
        fail { exit 1 }
      }
    }
  }]

  #------------------------------------------------------------------------------
  # Runs
  #------------------------------------------------------------------------------

  # The global route's estimate at a hundredth of its RC times the block
  # faster in detail than at the global route, so that a comparison with
  # the wrong step shows. Budgets of 1 ps leave no room for either.
  set fast 0.01
  set tight_budgets {setup_wns_ns 0.001 setup_tns_ns 0.001 hold_wns_ns 0.001 hold_tns_ns 0.001
                     hold_delta_ns 1000 area_pct 3 lookahead_area_pct 3 rounds 0 time_min 120}

  proc run_config {name plan args} {
    set options [dict merge [list -detail 1 -config $::base_config -input $::base \
                               -budgets $::tight_budgets] $args]
    set config [dict get $options -config]
    dict set config out_dir [unit::path ${name}_out]
    if {![dict exists $config caps]} {
      dict set config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    }
    dict set config thresholds [dict merge {guard_band_ns -1000} \
                                  [expr {[dict exists $config thresholds] ? [dict get $config thresholds] : {}}]]
    dict set config budgets [dict get $options -budgets]
    set lookahead [dict create script $::standin enable 1 vars [dict create \
      STANDIN_INPUT [dict get $options -input] STANDIN_PLAN $plan STANDIN_CALLS [unit::path $name.calls] \
      STANDIN_ROUTE [dict get $config route_script] STANDIN_RC [dict get $config rc_script] \
      STANDIN_LIBERTY [dict get $config corners slow liberty]]]
    if {[dict get $options -detail] ne "none"} {
      dict set lookahead detail [dict get $options -detail]
    }
    dict set config lookahead $lookahead
    return $config
  }

  # Runs are started side by side and collected once all have started
  proc start_run {name plan args} {
    set options [dict merge {-arguments {}} $args]
    set arguments [dict get $options -arguments]
    dict unset options -arguments
    set config [run_config $name $plan {*}$options]
    file delete -force [unit::path $name.calls] [dict get $config out_dir]
    set file [unit::write_config $name $config]
    set log [unit::path $name.relieve.log]
    set rc [unit::path $name.rc]
    file delete $rc
    set entry [file join $unit::root bin congrelief]
    exec sh -c "timeout $unit::timeout [list $entry] relieve [list $file] $arguments > [list $log] 2>&1;\
      echo \$? > [list $rc]" &
    dict set ::runs $name [dict create config $config log $log rc $rc]
  }

  proc finish_run {name} {
    set run [dict get $::runs $name]
    set rc [dict get $run rc]
    set until [expr {[clock seconds] + $unit::timeout + 10}]
    while {![file exists $rc] || [string trim [unit::read_file $rc]] eq ""} {
      if {[clock seconds] > $until} {
        error "relieve $name did not end"
      }
      after 500
    }
    set output [unit::read_file [dict get $run log]]
    set out_dir [dict get $run config out_dir]
    set calls {}
    if {[file exists [unit::path $name.calls]]} {
      set calls [split [string trim [unit::read_file [unit::path $name.calls]]] "\n"]
    }
    set report ""
    if {[file exists [file join $out_dir report.json]]} {
      set report [unit::report_json $out_dir]
    }
    set tags [lmap {all tag} [regexp -all -inline -line {congrelief: ([A-Z_]+): } $output] {set tag}]
    dict set ::runs $name [dict merge $run [dict create status [string trim [unit::read_file $rc]] \
      output $output calls $calls report $report tags $tags out_dir $out_dir]]
    puts "$name: exit [dict get $::runs $name status], tags $tags, calls $calls"
  }

  set runs {}
  set same [dict create scale $fast]

  # Judgement at each step
  start_run plain [dict create initial [dict merge $same {reused_route 300 reused_detail 200}] later $same]
  start_run zero [dict create initial $same later $same] -detail 0
  start_run route_worse [dict create initial $same later [dict merge $same {swap 1}]]
  start_run detail_worse [dict create initial $same later [dict merge $same {slow 1}]]
  start_run overflow [dict create initial $same later [dict merge $same {plant overflow}]]
  start_run area [dict create initial $same later [dict merge $same {plant area swap 1}]]
  start_run fewer [dict create initial [dict merge $same {violations 3}] later [dict merge $same {violations 1}]]

  # Faults of the detailed step
  foreach {name fault} {missing_odb {break missing_odb} missing_spef {break missing_spef}
                        missing_violations {break missing_violations} garbage_spef {break garbage_spef}
                        failed {break fail} fraction {violations 2.5} word {violations many}
                        reused_word {reused_detail twelve}} {
    start_run $name [dict create initial [dict merge $same $fault] later $same]
  }

  #------------------------------------------------------------------------------
  # Block with a kept change
  #------------------------------------------------------------------------------

  # The pin-access block of lookahead_spec.test, whose relief keeps one
  # padding. The initial call routes with the input's own pin-access
  # route, every later call at full capacity, so that only the planted
  # violations can lose.
  set tight_route [unit::write_file [unit::path tight_route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {2.85 2.85 5.70 6.84} -layer $layer -adjustment 0.2
    }
  }]
  set full_route [unit::write_file [unit::path full_route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
  }]
  set padded [unit::build_block padded [dict create \
    die {12 12} core {1.14 1.14 9.12 8.55} cells 100 flops 10 inputs 4 outputs 4 reach 2.0 \
    seed 5 sdc [unit::write_sdc padded_func 400] masters [unit::repaired_masters] \
    clusters {{2.85 2.85 5.70 6.84 1.0}} route_script $tight_route]]
  set padded_config [unit::config_for $padded asap7]
  dict set padded_config route_script $tight_route
  dict set padded_config caps {padding 1 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  dict set padded_config thresholds {guard_band_ns -1000 pin_density 6 high_water 0.98}
  set wide_budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_wns_ns 1000 hold_tns_ns 1000
                    hold_delta_ns 1000 area_pct 3 lookahead_area_pct 3 rounds 0 time_min 120}
  start_run violations [dict create initial {violations 2} later [dict create violations 5 route $full_route]] \
    -config $padded_config -input $padded -budgets $wide_budgets

  foreach name [dict keys $runs] {
    finish_run $name
  }

  #------------------------------------------------------------------------------
  # Calibration figures
  #------------------------------------------------------------------------------

  set route_metrics [file join [dict get $runs zero out_dir] lookahead initial metrics.tcl]
  set detail_metrics [file join [dict get $runs plain out_dir] lookahead initial metrics.tcl]
  start_run from_route [dict create initial $same later $same] -arguments [list -calibration $route_metrics]
  start_run from_detail [dict create initial $same later $same] -arguments [list -calibration $detail_metrics]
  finish_run from_route
  finish_run from_detail
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc run_of {name} {
  return [dict get $::runs $name]
}

proc entry_of {name which} {
  set report [dict get [run_of $name] report]
  if {$report eq ""} {
    error "$name wrote no report (exit [dict get [run_of $name] status]):\
      [unit::tail_of [dict get [run_of $name] log] 8]"
  }
  return [dict get $report lookahead $which]
}

proc loss_kinds {name} {
  return [lsort -unique [lmap loss [dict get [entry_of $name final] losses] {dict get $loss kind}]]
}

proc stages_of {name label} {
  return [lmap call [dict get [run_of $name] calls] {
    expr {[lindex $call 0] eq $label ? [lindex $call 1] : [continue]}
  }]
}

# Setup WNS of each slow-corner scene, from a scenes object of the report
proc slow_setup {scenes} {
  set result {}
  dict for {name figures} $scenes {
    if {[string match *slow $name] || ([dict exists $figures corner] && [dict get $figures corner] eq "slow")} {
      dict set result $name [dict get $figures setup_wns_ns]
    }
  }
  if {[dict size $result] == 0} {
    error "no slow-corner scene in $scenes"
  }
  return $result
}

# Largest amount by which setup WNS at the slow corner is worse in one
# set of scenes than in another, in ns
proc setup_drop {reference scenes} {
  set drop 0.0
  dict for {name wns} [slow_setup $reference] {
    set drop [expr {max($drop, $wns - [dict get [slow_setup $scenes] $name])}]
  }
  return $drop
}

# Exit status 1 or 2 with the LOOKAHEAD tag, no outputs, input untouched
proc stopped {name} {
  set run [run_of $name]
  set outputs [lmap file {changes.tcl relieved.odb} {
    expr {[file exists [file join [dict get $run out_dir] $file]] ? $file : [continue]}
  }]
  list [expr {[dict get $run status] in {1 2}}] [expr {"LOOKAHEAD" in [dict get $run tags]}] \
    $outputs [expr {[unit::md5 $::base] eq $::base_md5}]
}

#------------------------------------------------------------------------------
# Run configuration
#------------------------------------------------------------------------------

proc read_detail {name value} {
  unit::load_package
  set config [run_config $name {} -detail $value]
  dict unset config budgets
  congrelief::reset
  return [dict get [congrelief::config::read [unit::write_config $name $config]] lookahead detail]
}

test config-1 {detail takes 0 and 1, and is 0 when not given} -setup unit::ready -body {
  list [read_detail detail_zero 0] [read_detail detail_one 1] [read_detail detail_none none]
} -result {0 1 0}

test config-2 {detail refuses every other value with a message that names it} -setup unit::ready -body {
  lmap value {2 yes 0.5 -1} {
    set failed [catch {read_detail detail_bad $value} message]
    list $value $failed [regexp {detail} $message]
  }
} -result {{2 1 1} {yes 1 1} {0.5 1 1} {-1 1 1}}

#------------------------------------------------------------------------------
# Starts of the script
#------------------------------------------------------------------------------

test start-1 {with detail 1 the script is started with stage route and then with stage detail, for the initial and the final look-ahead} -setup unit::ready -body {
  list [dict get [run_of plain] status] [dict get [run_of plain] calls]
} -result {0 {{initial route} {initial detail} {later route} {later detail}}}

test start-2 {with detail 0 the script is started once for each look-ahead, never with stage detail} -setup unit::ready -body {
  list [dict get [run_of zero] status] [llength [dict get [run_of zero] calls]] [stages_of zero initial] \
    [lsearch -all -inline -index 1 [dict get [run_of zero] calls] detail]
} -result {0 2 route {}}

#------------------------------------------------------------------------------
# Report entries
#------------------------------------------------------------------------------

test report-1 {the initial look-ahead of a detailed run reports detailed true, its violations and its route scenes} -setup unit::ready -body {
  set initial [entry_of plain initial]
  list [dict get $initial detailed] [dict get $initial violations] \
    [lsort [dict keys [dict get $initial route_scenes]]] [lsort [dict keys [dict get $initial scenes]]] \
    [expr {[setup_drop [dict get $initial scenes] [dict get $initial route_scenes]] > 0.001}]
} -result {true 2 {func_fast func_slow slow_fast slow_slow} {func_fast func_slow slow_fast slow_slow} 1}

# The route step of both runs sees the same database and route
test report-2 {route_scenes are the figures that the same look-ahead gives at the global route without the step} -setup unit::ready -body {
  expr {[dict get [entry_of plain initial] route_scenes] eq [dict get [entry_of zero initial] scenes]}
} -result 1

test report-3 {without the step the look-ahead reports detailed false and no violations} -setup unit::ready -body {
  set initial [entry_of zero initial]
  set final [entry_of zero final]
  list [dict get $initial detailed] [dict get $initial violations] [dict get $final detailed] \
    [dict get $final violations] [expr {[dict get $initial route_scenes] eq [dict get $initial scenes]}] \
    [dict get [entry_of zero final] losses] [dict get [dict get [run_of zero] report] lookahead outcome]
} -result {false null false null 1 {} held}

test report-4 {a list that holds is timed in detail and reported with its violations} -setup unit::ready -body {
  set final [entry_of plain final]
  list [dict get $final detailed] [dict get $final violations] [dict get $final losses] \
    [dict get [dict get [run_of plain] report] lookahead outcome] \
    [expr {[dict get $final scenes] eq [dict get [entry_of plain initial] scenes]}]
} -result {true 2 {} held 1}

#------------------------------------------------------------------------------
# Time of the step
#------------------------------------------------------------------------------

test time-1 {seconds reused by both steps are added to the initial look-ahead's time} -setup unit::ready -body {
  set seconds [dict get [entry_of plain initial] seconds]
  set runtime [dict get [dict get [run_of plain] report] runtime seconds]
  list [expr {$seconds >= 500}] [expr {$seconds - 500 < $runtime}] \
    [expr {[dict get [entry_of plain final] seconds] < $runtime}]
} -result {1 1 1}

#------------------------------------------------------------------------------
# Faults of the step
#------------------------------------------------------------------------------

foreach {name what} {missing_odb {no detailed.odb} missing_spef {no detailed.spef}
                     missing_violations {no detailed_violations} garbage_spef {a detailed.spef that does not read}
                     failed {a failing detailed step} fraction {a count of 2.5} word {a count that is a word}
                     reused_word {reused seconds of the step that are a word}} {
  test fault-$name "$what stops the run with LOOKAHEAD after the initial look-ahead" -setup unit::ready -body {
    list {*}[stopped $name] [dict get [run_of $name] calls]
  } -result {1 1 {} 1 {{initial route} {initial detail}}}
}

#------------------------------------------------------------------------------
# Step at which a list is judged
#------------------------------------------------------------------------------

test judge-1 {a list that loses at the global route only by timing takes the step, and holds on detailed timing} -setup unit::ready -body {
  set final [entry_of route_worse final]
  list [expr {[setup_drop [dict get [entry_of route_worse initial] route_scenes] [dict get $final route_scenes]] > 0.001}] \
    [stages_of route_worse later] [dict get $final detailed] [dict get $final losses] \
    [dict get [dict get [run_of route_worse] report] lookahead outcome]
} -result {1 {route detail} true {} held}

test judge-2 {a list that holds at the global route and loses on detailed timing loses} -setup unit::ready -body {
  set final [entry_of detail_worse final]
  list [expr {[dict get $final route_scenes] eq [dict get [entry_of detail_worse initial] route_scenes]}] \
    [stages_of detail_worse later] [dict get $final detailed] [expr {"setup" in [loss_kinds detail_worse]}]
} -result {1 {route detail} true 1}

# The initial look-ahead is faster in detail than at the global route, so
# only a comparison with its global-route figures finds no timing loss
test judge-3 {a list with overflow takes no step and is timed against the initial global-route figures} -setup unit::ready -body {
  set initial [entry_of overflow initial]
  set final [entry_of overflow final]
  list [expr {[setup_drop [dict get $initial scenes] [dict get $initial route_scenes]] > 0.001}] \
    [stages_of overflow later] [dict get $final detailed] [dict get $final violations] \
    [expr {[dict get $final scenes] eq [dict get $initial route_scenes]}] [loss_kinds overflow]
} -result {1 route false null 1 overflow}

test judge-4 {a list that loses by area takes no step, and its global-route timing loss is still reported} -setup unit::ready -body {
  set kinds [loss_kinds area]
  list [stages_of area later] [dict get [entry_of area final] detailed] [expr {"area" in $kinds}] \
    [expr {"setup" in $kinds}]
} -result {route false 1 1}

#------------------------------------------------------------------------------
# Detailed-route violations
#------------------------------------------------------------------------------

test violations-1 {more violations than the initial look-ahead's is a loss of kind violations that names no change} -setup unit::ready -body {
  set relief [dict get [dict get [run_of violations] report] lookahead relief]
  set losses [dict get [entry_of violations final] losses]
  list [expr {[llength [dict get $relief kept]] > 0}] [dict get [entry_of violations final] violations] \
    [lmap loss $losses {list [dict get $loss kind] [dict get $loss changes]}]
} -result {1 5 {{violations {}}}}

# The empty list is the only candidate of the cut-back, and the stand-in
# gives it the same violations as the relief list
test violations-2 {a cut-back candidate without a route loss takes the step and is judged on its violations} -setup unit::ready -body {
  set candidates [dict get [dict get [run_of violations] report] lookahead cut_back]
  list [llength [stages_of violations later]] [lmap record $candidates {
    list [dict get $record name] [dict get $record detailed] [dict get $record violations] \
      [lmap loss [dict get $record losses] {dict get $loss kind}]
  }]
} -result {4 {{prefix0 true 5 violations}}}

test violations-3 {fewer violations than the initial look-ahead's is no loss} -setup unit::ready -body {
  list [dict get [entry_of fewer final] violations] [dict get [entry_of fewer final] losses] \
    [dict get [dict get [run_of fewer] report] lookahead outcome]
} -result {1 {} held}

#------------------------------------------------------------------------------
# Calibration figures
#------------------------------------------------------------------------------

test calibration-1 {figures without the step stop a detailed run with LOOKAHEAD} -setup unit::ready -body {
  list {*}[stopped from_route] [dict get [run_of from_route] calls]
} -result {1 1 {} 1 {}}

test calibration-2 {figures with the step stand in for the initial look-ahead} -setup unit::ready -body {
  list [dict get [run_of from_detail] status] [dict get [run_of from_detail] calls] \
    [dict get [entry_of from_detail initial] detailed] [dict get [entry_of from_detail final] losses]
} -result {0 {{later route} {later detail}} true {}}

unit::end
