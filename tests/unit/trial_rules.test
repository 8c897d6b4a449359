#==============================================================================
# trial_rules.test  Hold reference, gaps, cell area and exit status
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block and run configuration
  #------------------------------------------------------------------------------

  # A buffer between register reg_0 and a data input of a fakeram7, placed
  # on the far side of the macro, so that moving it towards the pin takes
  # picoseconds off the path
  set bus_script [unit::write_file [unit::path bus.tcl] {
    set block [ord::get_db_block]
    set ram [$block findInst ram0]
    [$ram findITerm clk] connect [$block findNet clk]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bus_driver]
    [$driver findITerm A] connect [$block findNet reg_0_q]
    set bus [odb::dbNet_create $block bus_0]
    [$driver findITerm Y] connect $bus
    [$ram findITerm {wd_in[0]}] connect $bus
  }]
  set base [unit::build_block rules [list \
    die {30 24} core {1.08 1.08 28.92 22.92} cells 300 flops 30 reach 3 adjustment 0.5 seed 17 \
    macros {{ram0 fakeram7_64x21 12.0 6.0 R0}} before_place [list $bus_script]]]

  # Nothing frozen and setup budgets wide, so that timing verdicts rest on
  # the hold loss alone
  set config [unit::config_for $base asap7 -macros fakeram7_64x21]
  dict set config thresholds {guard_band_ns -1000}
  dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}
  set config_file [unit::write_config rules $config]

  #------------------------------------------------------------------------------
  # Load as a relief run does
  #------------------------------------------------------------------------------

  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read $config_file
  congrelief::liberty::hold_limit
  congrelief::load::run
  set congrelief::changes::input_fingerprint [congrelief::changes::fingerprint]
  congrelief::grid::restore_routes
  congrelief::grid::find_clock_nets
  congrelief::timer::update
  congrelief::grid::read_map
  congrelief::hotspot::find
  congrelief::timer::record_scenes before
  congrelief::trial::start

  set block [ord::get_db_block]
  set ram_pin {ram0/wd_in[0]}
  set ram_gcell [congrelief::grid::iterm_gcell [[$block findInst ram0] findITerm {wd_in[0]}]]

  # The block has no hot spot, so the trials are charged to one of a
  # single GCell without overflow
  dict set congrelief::hotspots HT [dict create id HT class dense_logic \
    gcells [dict create count 1 list {{5 5}}] overflow {0 0}]

  proc budget {name value} {
    dict set ::congrelief::config budgets $name $value
  }

  # Runs a script with the trial's map checks passing, so that a trial is
  # judged on timing and area only
  proc lenient {script} {
    set names {gained outside_growth new_pin_access}
    foreach name $names {
      rename ::congrelief::trial::$name ::congrelief::trial::${name}_saved
    }
    proc ::congrelief::trial::gained {args} {return 1}
    proc ::congrelief::trial::outside_growth {args} {return {}}
    proc ::congrelief::trial::new_pin_access {args} {return {}}
    set code [catch {uplevel 1 $script} result options]
    foreach name $names {
      rename ::congrelief::trial::$name {}
      rename ::congrelief::trial::${name}_saved ::congrelief::trial::$name
    }
    return -options $options $result
  }

  # One trial that places the bus driver at a point (DBU) and legalizes it
  proc move_driver {x y} {
    set nets [congrelief::trial::nets_of_insts bus_driver]
    return [congrelief::trial::run [congrelief::relief::candidate padding padding HT \
      [list to [list $x $y]] [list [list place -inst bus_driver -location [list $x $y] -orient R0]] \
      bus_driver {} $nets]]
  }

  proc hold_cost {record} {
    return [dict get $record cost hold_delta_ns]
  }
}

#------------------------------------------------------------------------------
# Hold reference
#------------------------------------------------------------------------------

test trial_rules-1 {the hold reference covers both fast scenes and no slow one} -setup unit::ready -body {
  set scenes {}
  foreach key [dict keys $congrelief::trial::hold_reference] {
    dict set scenes [lindex $key 0] 1
  }
  list [lsort [dict keys $scenes]] \
    [dict exists $congrelief::trial::hold_reference [list func_fast $ram_pin]] \
    [dict exists $congrelief::trial::hold_reference [list slow_fast $ram_pin]]
} -result {{func_fast slow_fast} 1 1}

test trial_rules-2 {the reference of the RAM pin is the data arrival that report_checks gives} -setup unit::ready -body {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes func_fast -to [get_pins $ram_pin] -digits 4
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*([0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "no data arrival time in: $text"
  }
  set reference [lindex [dict get $congrelief::trial::hold_reference [list func_fast $ram_pin]] 0]
  list [expr {abs($reference - [congrelief::timer::user_to_ns $arrival]) < 0.0001}] \
    [lindex [dict get $congrelief::trial::hold_reference [list func_fast $ram_pin]] 1]
} -result {1 clk}

test trial_rules-3 {a loss is taken on arrival under the same launching clock, on hold slack under another} -setup unit::ready -body {
  set saved $congrelief::trial::hold_reference
  set congrelief::trial::hold_reference [dict create \
    {func_fast a/D} {0.050 clk 0.010} {func_fast b/D} {0.050 clk 0.010} {slow_fast c/D} {0.020 clk 0.0}]
  set loss [congrelief::trial::hold_loss [dict create \
    {func_fast a/D} {0.0395 clk 0.0} {func_fast b/D} {0.030 clk2 0.008} {slow_fast d/D} {0.0 clk -1.0}]]
  set congrelief::trial::hold_reference $saved
  list [format %.4f [lindex $loss 0]] [lindex $loss 1]
} -result {0.0105 {func_fast a/D}}

# Two moves of the bus driver towards the RAM pin, each tried first with
# an area budget that refuses it, which gives its loss against the input.
# The limit is then set above the loss of either move alone and below
# their sum.
unit::setup {
  set half_point {8000 4860}
  set full_point {8000 10530}
  budget area_pct -1
  set half_dry [lenient {move_driver {*}$half_point}]
  set full_dry [lenient {move_driver {*}$full_point}]
  set half_loss [hold_cost $half_dry]
  set full_loss [hold_cost $full_dry]
  set limit [format %.4f [expr {(max($half_loss, $full_loss - $half_loss) + $full_loss) / 2.0}]]
  puts "losses against the input: half move $half_loss ns, full move $full_loss ns, limit $limit ns"

  budget area_pct 3
  budget hold_delta_ns $limit
  set half [lenient {move_driver {*}$half_point}]
  set full [lenient {move_driver {*}$full_point}]
  puts "half move [dict get $half verdict] at [hold_cost $half] ns, full move [dict get $full verdict]\
    at [hold_cost $full] ns: [dict get $full reason]"
  budget hold_delta_ns 1000
}

# Compared at 1 ps, as the trial compares them
proc within_limit {loss} {
  return [expr {round($loss * 1000) <= round($::limit * 1000)}]
}

test trial_rules-4 {each move alone stays within the limit and both together exceed it} -setup unit::ready -body {
  list [dict get $half_dry verdict] [dict get $full_dry verdict] [within_limit $half_loss] \
    [within_limit [expr {$full_loss - $half_loss}]] [within_limit $full_loss] \
    [expr {round($half_loss * 1000) >= 2}]
} -result {undone undone 1 1 0 1}

test trial_rules-5 {the first move is kept with its loss against the input} -setup unit::ready -body {
  list [dict get $half verdict] [expr {abs([hold_cost $half] - $half_loss) < 0.0005}]
} -result {kept 1}

test trial_rules-6 {the second move is refused, since the losses of the two add up} -setup unit::ready -body {
  set own [expr {[hold_cost $full] - [hold_cost $half]}]
  list [dict get $full verdict] [within_limit $own] \
    [regexp {minimum data-path delay to ram0/wd_in\[0\] in (func|slow)_fast .* against the input} \
       [dict get $full reason]]
} -result {undone 1 1}

#------------------------------------------------------------------------------
# Gap reservation
#------------------------------------------------------------------------------

unit::setup {
  # Eight empty sites side by side in the first row that has them
  proc empty_box {} {
    set site 54
    foreach row [$::block getRows] {
      set box [$row getBBox]
      set taken {}
      foreach inst [$::block getInsts] {
        set ibox [$inst getBBox]
        if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
          lappend taken [list [$ibox xMin] [$ibox xMax]]
        }
      }
      set cursor [$box xMin]
      foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span start end
        set first [expr {[$box xMin] + (($cursor - [$box xMin] + $site - 1) / $site) * $site}]
        if {$start - $first >= 8 * $site} {
          return [list $first [$box yMin] [expr {$first + 8 * $site}] [$box yMax]]
        }
        set cursor [expr {max($cursor, $end)}]
      }
    }
    error "no row has eight empty sites"
  }

  proc try_gap {name} {
    set box [empty_box]
    return [congrelief::trial::run [congrelief::relief::candidate gap gap HT [list box $box] \
      [list [list blockage -name $name -box $box -soft 0 -max_density 0]] {} {} {}]]
  }
  proc blockage_count {} {
    return [llength [$::block getBlockages]]
  }
  set blockages [blockage_count]
}

test trial_rules-7 {with the look-ahead off a gap without gain is refused} -setup unit::ready -body {
  set record [try_gap congrelief_gap_91]
  list [dict get $record verdict] [regexp {^no gain} [dict get $record reason]] \
    [expr {[blockage_count] - $blockages}]
} -result {undone 1 0}

test trial_rules-8 {with the look-ahead on the gap is left to it and kept} -setup unit::ready -body {
  set saved [dict get $congrelief::config lookahead]
  dict set congrelief::config lookahead [dict create enable 1 script [unit::path lookahead.tcl] vars {}]
  set record [try_gap congrelief_gap_92]
  dict set congrelief::config lookahead $saved
  list [dict get $record verdict] [dict get $record reason] [expr {[blockage_count] - $blockages}]
} -result {kept {} 1}

test trial_rules-9 {a feedback round, whose list the look-ahead judges, keeps the gap} -setup unit::ready -body {
  set congrelief::relief::exclude {{padding H1 {cells 3}}}
  set record [try_gap congrelief_gap_93]
  set congrelief::relief::exclude {}
  list [dict get $record verdict] [expr {[blockage_count] - $blockages}]
} -result {kept 2}

#------------------------------------------------------------------------------
# Cell area
#------------------------------------------------------------------------------

unit::setup {
  proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  }

  # Standard cells by name: everything but the macro, taps, fillers and
  # decaps, the last two being the kit's fill cells
  proc standard_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
    return $area
  }

  proc count_masters {pattern} {
    set count 0
    foreach inst [$::block getInsts] {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        incr count
      }
    }
    return $count
  }

  # Area after adding one instance of each master, which is then removed
  proc area_with {masters} {
    set added {}
    foreach name $masters {
      lappend added [odb::dbInst_create $::block [[ord::get_db] findMaster $name] area_probe_[llength $added]]
    }
    set area [list [congrelief::trial::cell_area] [congrelief::report::cell_area]]
    foreach inst $added {
      odb::dbInst_destroy $inst
    }
    return $area
  }
}

test trial_rules-10 {the block holds a macro and taps, and both area readings count standard cells only} -setup unit::ready -body {
  set area [congrelief::trial::cell_area]
  list [count_masters fakeram7*] [expr {[count_masters TAPCELL*] > 0}] \
    [expr {abs($area - [standard_area]) < 0.001}] \
    [expr {abs($area - [congrelief::report::cell_area]) < 0.001}]
} -result {1 1 1 1}

test trial_rules-11 {fillers, decaps and taps add no cell area} -setup unit::ready -body {
  set before [congrelief::trial::cell_area]
  lassign [area_with {FILLERxp5_ASAP7_75t_R DECAPx2_ASAP7_75t_R TAPCELL_ASAP7_75t_R}] trial report
  list [expr {abs($trial - $before) < 0.0001}] [expr {abs($report - $before) < 0.0001}]
} -result {1 1}

test trial_rules-12 {a buffer adds its own area to both readings} -setup unit::ready -body {
  set before [congrelief::trial::cell_area]
  lassign [area_with {BUFx2_ASAP7_75t_R}] trial report
  set buffer [master_area BUFx2_ASAP7_75t_R]
  list [expr {abs($trial - $before - $buffer) < 0.0001}] [expr {abs($report - $before - $buffer) < 0.0001}]
} -result {1 1}

#------------------------------------------------------------------------------
# Pin-access GCells
#------------------------------------------------------------------------------

unit::setup {
  # The GCell with the most pins among those whose lowest layers carry
  # usage, with its pins and its higher ratio on those layers
  set access_key ""
  set access_pins 0
  set access_ratio 0.0
  dict for {key count} $congrelief::grid::pins {
    set ratio 0.0
    foreach layer [congrelief::grid::low_layers] {
      set ratio [expr {max($ratio, [congrelief::grid::ratio_at $layer $key])}]
    }
    if {$ratio > 0 && $count > $access_pins} {
      lassign [list $key $count $ratio] access_key access_pins access_ratio
    }
  }
  if {$access_key eq ""} {
    error "no GCell has pins and usage on the lowest layers"
  }

  proc marked {high_water pin_density} {
    set saved [dict get $::congrelief::config thresholds]
    dict set ::congrelief::config thresholds high_water $high_water
    dict set ::congrelief::config thresholds pin_density $pin_density
    set cells [congrelief::trial::pin_access_cells $::congrelief::grid $::congrelief::grid::pins]
    dict set ::congrelief::config thresholds $saved
    return [dict exists $cells $::access_key]
  }
}

test trial_rules-13 {a GCell whose ratio and pins reach both thresholds exactly is marked} -setup unit::ready -body {
  marked $access_ratio $access_pins
} -result 1

test trial_rules-14 {one pin or a thousandth of ratio short leaves it unmarked} -setup unit::ready -body {
  list [marked $access_ratio [expr {$access_pins + 1}]] [marked [expr {$access_ratio + 0.001}] $access_pins]
} -result {0 0}

#------------------------------------------------------------------------------
# Unfixable test of reduced spots
#------------------------------------------------------------------------------

unit::setup {
  # Spots on the GCell of the RAM's data pin, whose M4 capacity the macro
  # takes, so that the pin alone exceeds it. The RAM is named dont-touch
  # here, since a guide may move any other macro and its pins would then
  # not be fixed demand.
  set saved_config $congrelief::config
  dict set congrelief::config dont_touch {ram0}
  lassign [split $ram_gcell ,] column row
  set layers [dict keys [dict get $congrelief::grid layers]]
  proc spot {id class result overflow layers} {
    return [dict create id $id class $class result $result reason "1 of 2 changes kept" \
      overflow $overflow layers $layers gcells [dict create count 1 list [list [list $::column $::row]]] \
      arithmetic {}]
  }
  set saved_spots $congrelief::hotspots
  set saved_thresholds [dict get $congrelief::config thresholds]
  set congrelief::hotspots [dict create R0 [spot R0 dense_logic open {9 9} $layers]]
  congrelief::report::reset
  set excess [dict get [congrelief::report::arithmetic R0] excess]
  set fixed_pins [dict get [congrelief::report::fixed_objects] cell_pins $ram_gcell]
  set within [expr {int($excess)}]

  set congrelief::hotspots [dict create \
    R1 [spot R1 pin_access reduced {0 0} [congrelief::grid::low_layers]] \
    R2 [spot R2 dense_logic reduced [list 4 $within] $layers] \
    R3 [spot R3 dense_logic reduced [list 4 [expr {$within + 1}]] $layers] \
    R4 [spot R4 dense_logic open [list 4 [expr {$within + 1}]] $layers]]
  dict set congrelief::config thresholds pin_density $fixed_pins
  congrelief::report::reset
  congrelief::report::prepare_spots
  set prepared $congrelief::hotspots
  set congrelief::hotspots $saved_spots
  dict set congrelief::config thresholds $saved_thresholds
  set congrelief::config $saved_config
  puts "fixed excess $excess tracks, fixed pins $fixed_pins at $ram_gcell"

  proc field {id key} {
    return [dict get $::prepared $id $key]
  }
}

test trial_rules-15 {the data pin's GCell has a fixed excess of at least one track} -setup unit::ready -body {
  list [expr {$excess >= 1}] [expr {$fixed_pins >= 1}]
} -result {1 1}

test trial_rules-16 {a reduced pin-access spot whose fixed pins reach the limit is unfixable} -setup unit::ready -body {
  list [field R1 result] [expr {[field R1 arithmetic] ne ""}]
} -result {unfixable 1}

test trial_rules-17 {a reduced spot whose overflow left is within the fixed excess is unfixable} -setup unit::ready -body {
  list [field R2 result] [expr {[field R2 arithmetic] ne ""}] [regexp {within} [field R2 reason]]
} -result {unfixable 1 1}

test trial_rules-18 {a reduced spot with more overflow left stays reduced without arithmetic} -setup unit::ready -body {
  list [field R3 result] [field R3 arithmetic] [field R3 reason]
} -result {reduced {} {1 of 2 changes kept}}

test trial_rules-19 {an open spot with the same overflow keeps its arithmetic} -setup unit::ready -body {
  list [field R4 result] [dict get [field R4 arithmetic] unfixable] \
    [expr {abs([dict get [field R4 arithmetic] excess] - $excess) < 0.01}]
} -result {open 0 1}

#------------------------------------------------------------------------------
# Exit status of a stopped replay
#------------------------------------------------------------------------------

unit::setup {
  set replay_config [unit::write_config rules_replay [dict replace $config out_dir [unit::path replay_out]]]
  set analysis [unit::tool analyze $replay_config]
  if {[dict get $analysis status] != 0} {
    error "analyze ended with exit [dict get $analysis status]: [unit::tail_of [dict get $analysis log] 5]"
  }
  set fingerprint [unit::fingerprint_of [unit::path replay_out]]
  set base_md5 [unit::md5 $base]
  set u5 [$block findInst u_5]
  lassign [$u5 getLocation] u5_x u5_y
  set u5_orient [$u5 getOrient]
  set core [$block getCoreArea]

  # Replays a list and returns its exit status, the checks its messages
  # name, and whether it wrote the output database
  proc replay {name body {fingerprint ""} {output ""}} {
    if {$fingerprint eq ""} {
      set fingerprint $::fingerprint
    }
    if {$output eq ""} {
      set output [unit::path $name.odb]
    }
    set text "header -fingerprint $fingerprint -version 0 -dbu 1000\n"
    append text "change -id C1 -kind padding -hotspot H1\n$body"
    set changes [unit::write_file [unit::path $name.changes.tcl] $text]
    set result [unit::tool replay $::replay_config -changes $changes -output $output]
    set checks {}
    foreach line [split [dict get $result output] "\n"] {
      if {[regexp {congrelief: ([A-Z_]+): } $line -> check]} {
        lappend checks $check
      }
    }
    return [list [dict get $result status] [lsort -unique $checks] [file exists $output]]
  }
}

test trial_rules-20 {an unknown command stops replay with CHANGES and exit 2} -setup unit::ready -body {
  replay changes "shuffle -inst u_5\n"
} -result {2 CHANGES 0}

test trial_rules-21 {a foreign fingerprint stops replay with FINGERPRINT and exit 2} -setup unit::ready -body {
  replay fingerprint "" [string repeat 0 40]
} -result {2 FINGERPRINT 0}

test trial_rules-22 {a missing instance stops replay with REPLAY and exit 2} -setup unit::ready -body {
  replay missing "place -inst no_such_cell -location {$u5_x $u5_y} -orient R0\n"
} -result {2 REPLAY 0}

test trial_rules-23 {a cell padded wider than its row stops replay with LEGALIZE and exit 2} -setup unit::ready -body {
  set sites [expr {([$core xMax] - [$core xMin]) / 54}]
  replay legalize "pad -insts u_5 -left $sites -right $sites\nlegalize -insts u_5\n"
} -result {2 LEGALIZE 0}

test trial_rules-24 {an instance away from its expected place stops replay with EXPECT and exit 2} -setup unit::ready -body {
  replay expect "expect -inst u_5 -location {[expr {$u5_x + 54}] $u5_y} -orient $u5_orient\n"
} -result {2 EXPECT 0}

test trial_rules-25 {an output folder that does not exist stops replay with OUTPUT and exit 2} -setup unit::ready -body {
  replay output "" "" [unit::path no_such_folder/out.odb]
} -result {2 OUTPUT 0}

test trial_rules-26 {a macro move without floorplan scripts stops replay with MACRO and exit 2} -setup unit::ready -body {
  lassign [[$block findInst ram0] getLocation] ram_x ram_y
  replay macro "macro -inst ram0 -location {[expr {$ram_x + 540}] $ram_y} -orient R0\n"
} -result {2 MACRO 0}

test trial_rules-27 {no stopped replay changed the input database} -setup unit::ready -body {
  expr {[unit::md5 $base] eq $base_md5}
} -result 1

#------------------------------------------------------------------------------
# Peak ratio of a relieved spot
#------------------------------------------------------------------------------

# Every routing layer keeps a tenth of its tracks over the cluster, so the
# lowest layers fill no faster than the others and a spot's peak over all
# layers lies above its peak on the lowest two. The padding cap of one
# gives the first spot one trial.
unit::setup {
  set upper_route [unit::write_file [unit::path upper_layers.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {2.28 2.28 5.13 6.84} -layer $layer -adjustment 0.9
    }
  }]
  set upper_sdc [unit::write_sdc upper_func 400]
  set upper [unit::build_block upper [dict create \
    die {20 14} core {2.28 2.28 14.25 6.84} cells 200 flops 24 reach 2.0 seed 3 sdc $upper_sdc \
    masters [unit::repaired_masters] clusters {{2.28 2.28 5.70 6.84 0.7} {5.70 2.28 14.25 6.84 0.3}} \
    route_script $upper_route]]
  set upper_config [unit::config_for $upper asap7]
  dict set upper_config route_script $upper_route
  dict set upper_config caps {padding 1 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  dict set upper_config thresholds {guard_band_ns -1000 pin_density 1000}
  dict set upper_config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}

  dict set upper_config out_dir [unit::path upper_analysis]
  set analysis [unit::tool analyze [unit::write_config upper_analysis $upper_config]]
  if {[dict get $analysis status] != 0} {
    error "analyze ended with exit [dict get $analysis status]: [unit::tail_of [dict get $analysis log] 5]"
  }
  set analysis_spot [lindex [dict get [unit::report_json [unit::path upper_analysis]] hotspots] 0]

  dict set upper_config out_dir [unit::path upper_relief]
  set relief [unit::relieve_run upper_relief $upper_config]
  set relief_spot [lindex [dict get $relief report hotspots] 0]
  puts "analysis peak ratio [dict get $analysis_spot peak_ratio], relief [dict get $relief_spot peak_ratio]"
}

test trial_rules-28 {the first spot of the analysis is the first that relief tried} -setup unit::ready -body {
  list [dict get $analysis_spot id] [dict get $relief_spot id] \
    [llength [dict get $relief_spot changes tried]]
} -result {H1 H1 1}

test trial_rules-29 {relief reports the peak over all layers that analysis reports} -setup unit::ready -body {
  expr {[dict get $relief_spot peak_ratio before] == [dict get $analysis_spot peak_ratio before]}
} -result 1

test trial_rules-30 {the peak after relief is no lower than the overflow left implies} -setup unit::ready -body {
  expr {[dict get $relief_spot overflow after] == 0 || [dict get $relief_spot peak_ratio after] > 1.0}
} -result 1

unit::end
