#==============================================================================
# outputs.test  Change ids in the report, clock nets in reroutes
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # A select net of fanout 40 spread over the block, for buffer candidates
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

  # The odd registers take their clock from port sclk, which only the slow
  # mode's SDC makes a clock
  set slow_clock_script [unit::write_file [unit::path slow_clock.tcl] {
    set block [ord::get_db_block]
    set slow_clock [odb::dbNet_create $block sclk]
    [odb::dbBTerm_create $slow_clock sclk] setIoType INPUT
    foreach inst [$block getInsts] {
      if {[regexp {^reg_(\d+)$} [$inst getName] -> index] && $index % 2 == 1} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $slow_clock
      }
    }
  }]

  # Fewer tracks over the core of each cluster keep the overflow there, as
  # in relief.test
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.3
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {5.70 5.70 8.55 8.55} -layer $layer -adjustment 1.0
      set_global_routing_region_adjustment {9.69 1.71 11.97 3.99} -layer $layer -adjustment 1.0
    }
  }]

  # The global route at placement is timing driven and the tool routes with
  # both modes, so both clocks run at the same period and the block is
  # routed with the slow mode's SDC, which gives every net its worse slack
  set func_sdc [unit::write_sdc func 300]
  set slow_sdc [unit::write_sdc slow 300 "create_clock -name sclk -period 300 \[get_ports sclk\]\n"]
  set clock_nets {clk sclk}

  set routed [unit::build_block routed [unit::congested_spec seed 22 sdc $slow_sdc \
    masters [unit::repaired_masters] clusters {{5 5 9 9 0.5} {9.12 1.14 12.54 4.56 0.2}} \
    route_script $route before_place [list $fanout_script $slow_clock_script]]]

  # The router marks every net that its SDC clocks as CLOCK. The slow clock
  # is set back to SIGNAL, so that only the slow mode's SDC makes it a clock.
  set base [unit::path base.odb]
  unit::on_db $routed [string map [list @BASE@ [list $base]] {
    [[ord::get_db_block] findNet sclk] setSigType SIGNAL
    write_db @BASE@
  }] signal
  set before [unit::snapshot $base]

  proc run_config {name db caps} {
    set config [unit::config_for $db asap7]
    dict set config modes [dict create func [dict create sdc $::func_sdc] \
                             slow [dict create sdc $::slow_sdc]]
    dict set config route_script $::route
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps $caps
    dict set config thresholds {fanout_limit 8 guard_band_ns -1000 pin_density 1000}
    dict set config budgets {setup_wns_ns 0.05 setup_tns_ns 0.5 hold_delta_ns 1000 area_pct 3}
    return $config
  }

  #------------------------------------------------------------------------------
  # Analysis and relief runs
  #------------------------------------------------------------------------------

  set analysis_config [run_config analysis $base {}]
  set analysis [unit::tool analyze [unit::write_config analysis $analysis_config]]
  set analysis_out [dict get $analysis_config out_dir]
  if {[dict get $analysis status] != 0} {
    error "analysis ended with exit [dict get $analysis status]:\
      [unit::tail_of [dict get $analysis log] 6]"
  }

  set relief [unit::relieve_run relief [run_config relief $base \
    {padding 6 blockage 4 gap 2 macro 0 pin_swap 6 buffer 4}]]
  set relief_out [dict get $relief out_dir]
  set relief_report [dict get $relief report]

  #------------------------------------------------------------------------------
  # Replays with and without clock nets in the reroutes
  #------------------------------------------------------------------------------

  # The list as the tool wrote it, and a copy whose every reroute also
  # names both clock nets
  set plain_list [dict get $relief changes]
  set clocked_lines {}
  set clocked_reroutes 0
  foreach line [split [unit::read_file $plain_list] "\n"] {
    if {[lindex $line 0] eq "reroute"} {
      set nets [concat [unit::step_option $line -nets] $clock_nets]
      set line [list reroute -nets $nets]
      incr clocked_reroutes
    }
    lappend clocked_lines $line
  }
  set clocked_list [unit::write_file [unit::path clocked_changes.tcl] [join $clocked_lines "\n"]]

  # Both replays start from the same fresh copy of the input
  set fresh [unit::path fresh.odb]
  file copy -force $base $fresh
  set replay_file [unit::write_config replay [run_config replay $fresh {}]]
  proc replay {name list} {
    set output [unit::path $name.odb]
    file delete $output
    set result [unit::tool replay $::replay_file -changes $list -output $output]
    dict set result odb $output
    return $result
  }
  set plain_replay   [replay plain_replay $plain_list]
  set clocked_replay [replay clocked_replay $clocked_list]
}

#------------------------------------------------------------------------------
# Change ids of each hot spot
#------------------------------------------------------------------------------

# tcllib reads an empty array, an empty string and a missing value alike,
# so the form of each spot's changes is taken from the JSON text: an object
# holding an array under tried and under kept. Spots and their objects come
# in the same order.
proc change_form_problems {out_dir spot_count {empty 0}} {
  set text [unit::read_file [file join $out_dir report.json]]
  set objects [regexp -all -inline {"changes"\s*:\s*\{[^{}]*\}} $text]
  if {[llength $objects] != $spot_count} {
    return [list "[llength $objects] change objects for $spot_count hot spots"]
  }
  set problems {}
  set index 0
  foreach object $objects {
    incr index
    foreach key {tried kept} {
      if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\]\]*)\\\]" $object -> items]} {
        lappend problems "spot $index: $key is not an array in $object"
      } elseif {$empty && [string trim $items] ne ""} {
        lappend problems "spot $index: $key is not empty in $object"
      }
    }
  }
  return $problems
}

# Spots whose changes do not hold exactly the two keys tried and kept
proc change_key_problems {report} {
  set problems {}
  foreach spot [dict get $report hotspots] {
    set changes [dict get $spot changes]
    if {[catch {lsort [dict keys $changes]} keys] || $keys ne {kept tried}} {
      lappend problems "[dict get $spot id] changes is {$changes}"
    }
  }
  return $problems
}

proc spot_ids {spot key} {
  return [lsort [dict get $spot changes $key]]
}

# Tried and kept ids of each spot from the report's list of changes
proc ids_by_spot {report} {
  set ids {}
  foreach change [dict get $report changes] {
    set spot [dict get $change hotspot]
    dict lappend ids $spot,tried [dict get $change id]
    if {[dict get $change verdict] eq "kept"} {
      dict lappend ids $spot,kept [dict get $change id]
    }
  }
  return $ids
}

proc listed_ids {ids spot key} {
  if {[dict exists $ids $spot,$key]} {
    return [lsort [dict get $ids $spot,$key]]
  }
  return {}
}

# Change ids of a change list with the spot each one names
proc list_changes {file} {
  set changes {}
  foreach step [unit::change_steps $file] {
    if {[lindex $step 0] eq "change"} {
      dict set changes [unit::step_option $step -id] [unit::step_option $step -hotspot]
    }
  }
  return $changes
}

# Ids that a line of text gives after the words tried and kept
proc text_ids {line} {
  set ids {tried {} kept {}}
  set label ""
  foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
    if {$word in {tried kept}} {
      set label $word
    } elseif {$label ne "" && [regexp {^C\d+$} $word]} {
      dict lappend ids $label $word
    }
  }
  return [dict create tried [lsort [dict get $ids tried]] kept [lsort [dict get $ids kept]]]
}

test outputs-1 {analysis: every hot spot has empty tried and kept lists} -setup unit::ready -body {
  set report [unit::report_json $analysis_out]
  set spots [dict get $report hotspots]
  set problems [change_key_problems $report]
  foreach spot $spots {
    foreach key {tried kept} {
      if {[dict exists $spot changes $key] && [dict get $spot changes $key] ne ""} {
        lappend problems "[dict get $spot id] $key holds [dict get $spot changes $key]"
      }
    }
  }
  lappend problems {*}[change_form_problems $analysis_out [llength $spots] 1]
  list [expr {[llength $spots] > 0}] $problems
} -result {1 {}}

test outputs-2 {relief: every hot spot's changes is an object of two id arrays} -setup unit::ready -body {
  set spots [dict get $relief_report hotspots]
  list [expr {[llength $spots] > 0}] [change_key_problems $relief_report] \
    [change_form_problems $relief_out [llength $spots]]
} -result {1 {} {}}

test outputs-3 {relief: kept ids are among the tried ids, as the list of changes gives them} -setup unit::ready -body {
  set ids [ids_by_spot $relief_report]
  set kept 0
  set problems {}
  foreach spot [dict get $relief_report hotspots] {
    set id [dict get $spot id]
    foreach key {tried kept} {
      if {[spot_ids $spot $key] ne [listed_ids $ids $id $key]} {
        lappend problems "$id $key {[spot_ids $spot $key]}, changes give {[listed_ids $ids $id $key]}"
      }
    }
    foreach change [spot_ids $spot kept] {
      if {$change ni [spot_ids $spot tried]} {
        lappend problems "$id keeps $change without trying it"
      }
    }
    incr kept [llength [spot_ids $spot kept]]
  }
  list [expr {$kept > 0}] $problems
} -result {1 {}}

test outputs-4 {relief: the kept ids are the change list's changes, each under its spot} -setup unit::ready -body {
  set listed [list_changes [dict get $relief changes]]
  set kept {}
  set problems {}
  foreach spot [dict get $relief_report hotspots] {
    foreach change [spot_ids $spot kept] {
      lappend kept $change
      if {![dict exists $listed $change]} {
        lappend problems "$change is kept by [dict get $spot id] but not in the change list"
      } elseif {[dict get $listed $change] ne [dict get $spot id]} {
        lappend problems "$change is kept by [dict get $spot id] but listed for [dict get $listed $change]"
      }
    }
  }
  foreach change [dict keys $listed] {
    if {$change ni $kept} {
      lappend problems "$change is in the change list but kept by no spot"
    }
  }
  list [expr {[dict size $listed] > 0}] $problems
} -result {1 {}}

test outputs-5 {relief: each spot's text gives its tried and kept ids} -setup unit::ready -body {
  set text [unit::read_file [file join $relief_out report.txt]]
  set spots [dict get $relief_report hotspots]
  set all [lmap spot $spots {dict get $spot id}]
  set problems {}
  foreach spot $spots {
    set id [dict get $spot id]
    set line [lsearch -inline -regexp [split [unit::spot_section $text $id $all] "\n"] {\mtried\M}]
    if {$line eq ""} {
      lappend problems "$id has no line with its tried ids"
      continue
    }
    set found [text_ids $line]
    foreach key {tried kept} {
      if {[dict get $found $key] ne [spot_ids $spot $key]} {
        lappend problems "$id text $key {[dict get $found $key]}, JSON {[spot_ids $spot $key]}"
      }
    }
  }
  set problems
} -result {}

#------------------------------------------------------------------------------
# Clock nets in reroute lists
#------------------------------------------------------------------------------

# Registers that a step of the list legalizes, by the clock net of their
# clock pin in the input
proc freed_registers {file} {
  set clocks {}
  foreach net $::clock_nets {
    foreach pin [lindex [dict get $::before nets $net] 1] {
      dict set clocks [lindex [split $pin /] 0] $net
    }
  }
  set freed {}
  foreach step [unit::change_steps $file] {
    if {[lindex $step 0] ne "legalize"} {
      continue
    }
    foreach inst [unit::step_option $step -insts] {
      if {[dict exists $clocks $inst]} {
        dict lappend freed [dict get $clocks $inst] $inst
      }
    }
  }
  return $freed
}

test outputs-6 {no reroute names a clock net of either mode, though registers of both move} -setup unit::ready -body {
  set freed [freed_registers [dict get $relief changes]]
  set kind ""
  set named {}
  foreach step [unit::change_steps [dict get $relief changes]] {
    switch [lindex $step 0] {
      change {
        set kind [unit::step_option $step -kind]
      }
      reroute {
        foreach net [unit::step_option $step -nets] {
          if {$net in $clock_nets} {
            lappend named "$kind names $net"
          }
        }
      }
    }
  }
  list [lindex [dict get $before nets sclk] 0] [dict exists $freed clk] [dict exists $freed sclk] \
    [lsort -unique $named]
} -result {SIGNAL 1 1 {}}

test outputs-7 {a replay accepts a list whose reroutes name both clock nets} -setup unit::ready -body {
  list [expr {$clocked_reroutes > 0}] [dict get $clocked_replay status] \
    [file exists [dict get $clocked_replay odb]]
} -result {1 0 1}

test outputs-8 {that replay gives the database of the list without the clock nets} -setup unit::ready -body {
  if {[dict get $plain_replay status] != 0 || [dict get $clocked_replay status] != 0} {
    error "replays ended with exit [dict get $plain_replay status] and\
      [dict get $clocked_replay status]: [unit::tail_of [dict get $clocked_replay log] 6]"
  }
  set plain [unit::snapshot [dict get $plain_replay odb]]
  list [expr {[llength [unit::snapshot_diff $before $plain]] > 0}] \
    [unit::snapshot_diff $plain [unit::snapshot [dict get $clocked_replay odb]]]
} -result {1 {}}

unit::end
