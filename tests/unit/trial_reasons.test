#==============================================================================
# trial_reasons.test  Trial rules, scene costs, padding and spot reasons
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block and run configuration
  #------------------------------------------------------------------------------

  # One dense cluster in empty rows, over capacity on every layer, as in
  # accept_pins.test, so that the cluster is a dense-logic spot that no
  # trial closes at once
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {2.28 2.28 6.27 7.41} -layer $layer -adjustment 1.0
    }
  }]
  set sdc [unit::write_sdc reasons_func 400]
  set base [unit::build_block reasons [dict create \
    die {12 12} core {1.14 1.14 9.12 8.55} cells 100 flops 10 inputs 4 outputs 4 reach 2.0 \
    seed 5 sdc $sdc masters [unit::repaired_masters] clusters {{2.85 2.85 5.70 6.84 1.0}} route_script $route]]

  set config [unit::config_for $base asap7]
  dict set config route_script $route
  dict set config caps {padding 1 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  dict set config thresholds {guard_band_ns -1000 pin_density 1000}
  dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}
  set config_file [unit::write_config reasons $config]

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
  congrelief::trace::run
  congrelief::timer::record_scenes before
  congrelief::trial::start

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The cluster's spot is the one that holds the GCell at its centre
  set centre [congrelief::grid::gcell_of [expr {round(4.2 * $dbu)}] [expr {round(4.8 * $dbu)}]]
  set cluster ""
  dict for {id spot} $congrelief::hotspots {
    if {$centre in [congrelief::trial::spot_keys $spot]} {
      set cluster $id
    }
  }
  if {$cluster eq ""} {
    error "no hot spot holds the cluster's centre GCell $centre"
  }
  set cluster_spot [dict get $congrelief::hotspots $cluster]
  set cluster_keys [congrelief::trial::spot_keys $cluster_spot]
  set all_spots $congrelief::hotspots
  set map_before $congrelief::grid
  set pins_before $congrelief::grid::pins
  set low [congrelief::grid::low_layers]

  # Thresholds as read, with some replaced
  set thresholds_read [dict get $congrelief::config thresholds]
  proc thresholds {values} {
    dict set ::congrelief::config thresholds [dict merge $::thresholds_read $values]
  }

  proc budget {name value} {
    dict set ::congrelief::config budgets $name $value
  }

  # Runs a script with the spot's gain and the overflow rule passing, so
  # that a trial is judged by the pin-access rule, the limits and budgets.
  # The pin-access rule itself stays in force.
  proc lenient {script} {
    set names {gained outside_growth}
    foreach name $names {
      rename ::congrelief::trial::$name ::congrelief::trial::${name}_saved
    }
    proc ::congrelief::trial::gained {args} {return 1}
    proc ::congrelief::trial::outside_growth {args} {return {}}
    set code [catch {uplevel 1 $script} result options]
    foreach name $names {
      rename ::congrelief::trial::$name {}
      rename ::congrelief::trial::${name}_saved ::congrelief::trial::$name
    }
    return -options $options $result
  }
}

#------------------------------------------------------------------------------
# Global padding key
#------------------------------------------------------------------------------

test trial_reasons-1 {the global padding is read as a whole number of sites, 0 when not given} -setup unit::ready -body {
  set saved $congrelief::config
  set results {}
  foreach {name value} {given 3 missing "" negative -1 fraction 1.5 word two} {
    set entry $config
    if {$value ne ""} {
      dict set entry global_padding_sites $value
    }
    set file [unit::write_config padding_$name $entry]
    if {[catch {congrelief::config::read $file} read]} {
      lappend results $name [regexp {global_padding_sites must be a whole number} $read]
    } else {
      lappend results $name [dict get $read global_padding_sites]
    }
    file delete $file
  }
  set congrelief::config $saved
  set results
} -result {given 3 missing 0 negative 1 fraction 1 word 1}

#------------------------------------------------------------------------------
# Pin-access GCells outside the spot, on the map as read
#------------------------------------------------------------------------------

unit::setup {
  # A GCell outside the cluster's spot with two pins or more and usage on
  # the lowest routing layer
  set probe ""
  dict for {key count} $pins_before {
    set layer [lindex $low 0]
    if {$key ni $cluster_keys && $count >= 2 && [dict exists $map_before use $layer $key]
        && [dict get $map_before use $layer $key] >= 1 && [dict exists $map_before cap $layer $key]
        && [dict get $map_before cap $layer $key] > 0} {
      set probe $key
      break
    }
  }
  if {$probe eq ""} {
    error "no GCell outside the cluster has two pins and usage on [lindex $low 0]"
  }
  set probe_pins [dict get $pins_before $probe]

  # Every GCell with the probe's pins is a pin-access GCell, whatever its ratio
  proc access_check {before_grid before_pins spot} {
    set congrelief::trial::spot_cells $spot
    return [congrelief::trial::new_pin_access $before_grid $before_pins]
  }
}

test trial_reasons-2 {a pin-access GCell outside the spot that gains a pin is named} -setup unit::ready -body {
  thresholds [dict create high_water 0.0 pin_density [expr {$probe_pins - 1}]]
  set fewer [dict replace $pins_before $probe [expr {$probe_pins - 1}]]
  set problems [access_check $map_before $fewer $cluster_keys]
  set expected [list "pin-access GCell $probe outside the spot rises from [expr {$probe_pins - 1}] to $probe_pins pins"]
  list [expr {$problems eq $expected}] $problems
} -match glob -result {1 *} -cleanup {thresholds {}}

test trial_reasons-3 {a pin-access GCell outside the spot whose ratio rises is named} -setup unit::ready -body {
  thresholds [dict create high_water 0.0 pin_density $probe_pins]
  set layer [lindex $low 0]
  set before $map_before
  dict set before use $layer $probe [expr {[dict get $map_before use $layer $probe] - 1}]
  set problems [access_check $before $pins_before $cluster_keys]
  list [llength $problems] \
    [regexp "^pin-access GCell $probe outside the spot rises from ratio \[0-9.\]+ to \[0-9.\]+\$" [lindex $problems 0]] \
    [expr {[congrelief::grid::peak_ratio_in [list $probe] $low $before]
           < [congrelief::grid::peak_ratio_in [list $probe] $low]}]
} -result {1 1 1} -cleanup {thresholds {}}

test trial_reasons-4 {the spot's own GCells may rise, and a GCell that newly passes is named as before} -setup unit::ready -body {
  thresholds [dict create high_water 0.0 pin_density [expr {$probe_pins - 1}]]
  set fewer [dict replace $pins_before $probe [expr {$probe_pins - 1}]]
  set own [access_check $map_before $fewer [concat $cluster_keys $probe]]
  thresholds [dict create high_water 0.0 pin_density $probe_pins]
  set newly [access_check $map_before $fewer $cluster_keys]
  list $own [expr {$newly eq [list "GCell $probe passes the pin-access thresholds"]}] $newly
} -match glob -result {{} 1 *} -cleanup {thresholds {}}

#------------------------------------------------------------------------------
# One trial that moves a cell into a pin-access GCell
#------------------------------------------------------------------------------

unit::setup {
  # A run of free sites in a row, outside the cluster's spot, in a GCell
  # that holds pins, and a cell from another GCell that fits it
  set mover ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isSequential]
        || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    set home [congrelief::grid::gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$home ni $cluster_keys} {
      set mover $name
      set mover_width [[$inst getMaster] getWidth]
      break
    }
  }
  if {$mover eq ""} {
    error "no movable combinational cell outside the cluster"
  }
  set target ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox yMin] < [$rbox yMax] && [$ibox yMax] > [$rbox yMin]} {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    set x [$rbox xMin]
    foreach span [concat $taken [list [list [$rbox xMax] [$rbox xMax]]]] {
      lassign $span left right
      # Keep one site clear on each side
      set from [expr {$x + $site_width}]
      if {$left - $from >= $mover_width + $site_width} {
        set key [congrelief::grid::gcell_of [expr {$from + $mover_width / 2}] \
                   [expr {([$rbox yMin] + [$rbox yMax]) / 2}]]
        if {$key ni $cluster_keys && $key ne $home && [congrelief::grid::pins_at $key] >= 2
            && [congrelief::grid::gcell_of $from [$rbox yMin]] eq $key} {
          set target [list $key $from [$rbox yMin] [$row getOrient]]
          break
        }
      }
      set x [expr {max($x, $right)}]
    }
    if {$target ne ""} {
      break
    }
  }
  if {$target eq ""} {
    error "no free run of sites outside the cluster for $mover"
  }
  lassign $target target_key target_x target_y target_orient
  set target_pins [congrelief::grid::pins_at $target_key]

  proc move_mover {} {
    set nets [congrelief::trial::nets_of_insts $::mover]
    return [congrelief::trial::run [congrelief::relief::candidate padding padding $::cluster \
      [list to $::target_key] \
      [list [list place -inst $::mover -location [list $::target_x $::target_y] -orient $::target_orient]] \
      $::mover {} $nets]]
  }

  # Control: no pin-access GCell anywhere, and an area budget that refuses
  # every change, so the trial passes its map checks and is undone. The
  # trial's last limit check follows its timing, so the setup figures of
  # every scene are read from the timer there, as the test's own record.
  thresholds {}
  budget area_pct -1
  rename congrelief::trial::limit_violators congrelief::trial::limit_violators_real
  proc congrelief::trial::limit_violators {nets} {
    set ::control_timing {}
    foreach name [congrelief::timer::scene_names] {
      set handle [sta::find_scene $name]
      dict set ::control_timing $name setup_wns_ns [expr {[sta::worst_slack_scene $handle max] * 1e9}]
      dict set ::control_timing $name setup_tns_ns [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}]
    }
    return [congrelief::trial::limit_violators_real $nets]
  }
  set control_scene $congrelief::trial::spot_scene
  if {$control_scene eq ""} {
    set control_scene [dict get [congrelief::timer::worst_setup] scene]
  }
  set code [catch {lenient move_mover} control]
  rename congrelief::trial::limit_violators {}
  rename congrelief::trial::limit_violators_real congrelief::trial::limit_violators
  if {$code} {
    error $control
  }

  # The target GCell is a pin-access GCell before the trial
  thresholds [dict create high_water 0.0 pin_density $target_pins]
  set guarded [lenient move_mover]
  thresholds {}
  budget area_pct 3
  puts "control: [dict get $control reason]; guarded: [dict get $guarded reason]"
}

test trial_reasons-5 {the control's trial passes its map checks} -setup unit::ready -body {
  list [dict get $control verdict] [string match "cell area would grow*" [dict get $control reason]]
} -result {undone 1}

test trial_reasons-6 {a trial that adds pins to a pin-access GCell outside its spot is undone, naming the GCell} -setup unit::ready -body {
  set reason [dict get $guarded reason]
  set named ""
  set from ""
  regexp {^pin-access GCell (\S+) outside the spot rises from (\S+ \S+|\S+) to} $reason -> named from
  list [dict get $guarded verdict] [expr {$named ne ""}] [expr {$named ni $cluster_keys}] \
    [expr {[dict exists $pins_before $named] && [dict get $pins_before $named] >= $target_pins}] \
    [expr {[string match "ratio *" $from]
           || ([dict exists $pins_before $named] && $from == [dict get $pins_before $named])}]
} -result {undone 1 1 1 1}

#------------------------------------------------------------------------------
# Cost per scene
#------------------------------------------------------------------------------

test trial_reasons-7 {a change's setup cost is recorded for every scene, each from its own timing} -setup unit::ready -body {
  set cost [dict get $control cost]
  set scenes [congrelief::timer::scene_names]
  set matches 0
  foreach key {setup_wns_ns setup_tns_ns} {
    foreach name $scenes {
      if {[dict exists $cost $key $name]
          && abs([dict get $cost $key $name] - [dict get $control_timing $name $key]) < 0.00051} {
        incr matches
      }
    }
  }
  set distinct [llength [lsort -unique [lmap name $scenes {dict get $control_timing $name setup_wns_ns}]]]
  list [llength $scenes] [expr {[lsort [dict keys [dict get $cost setup_wns_ns]]] eq [lsort $scenes]}] \
    $matches [expr {$distinct > 1}] [expr {[dict get $cost scene] eq $control_scene}] \
    [string is double -strict [dict get $cost hold_delta_ns]] [string is double -strict [dict get $cost area_um2]]
} -result {4 1 8 1 1 1 1}

#------------------------------------------------------------------------------
# Reasons of a spot left open
#------------------------------------------------------------------------------

unit::setup {
  # One relief run of the cluster's spot alone, from a fresh start
  proc relieve_cluster {} {
    congrelief::trial::reset
    set congrelief::changes {}
    set congrelief::hotspots [dict create $::cluster $::cluster_spot]
    congrelief::trial::start
    congrelief::relief::run {}
    return [dict get $congrelief::hotspots $::cluster]
  }
}

test trial_reasons-8 {a spot whose cells the guard band froze says so with the count} -setup unit::ready -body {
  # The area budget refuses every change, to keep the database as it is
  thresholds {guard_band_ns 1000}
  budget area_pct -1
  set spot [relieve_cluster]
  set reason [dict get $spot reason]
  puts "reason: $reason"
  set cells 0
  regexp {the guard band \(guard_band_ns 1000\) froze (\d+) cells?} $reason -> cells
  set frozen [dict size [dict get $congrelief::relief::guard instances]]

  # Every frozen cell centred in the spot's GCells was left out of the padding
  set inside 0
  foreach name [dict keys [dict get $congrelief::relief::guard instances]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[congrelief::grid::gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] \
           [expr {([$box yMin] + [$box yMax]) / 2}]] in $cluster_keys} {
      incr inside
    }
  }
  list [expr {[dict get $spot result] ne "relieved"}] \
    [regexp {, while the guard band \(guard_band_ns 1000\) froze \d+ cells?( and \d+ nets?)? that its candidates would have moved or rewired$} $reason] \
    [expr {$inside > 0 && $cells >= $inside && $cells <= $frozen}] $reason
} -match glob -result {1 1 1 *} -cleanup {
  thresholds {}
  budget area_pct 3
}

# The guard set itself is replaced here by every placed cell and every net,
# so that no candidate can be made at all
test trial_reasons-9 {a spot whose every cell and net the guard band froze is open for that reason} -setup unit::ready -body {
  set everything [dict create instances {} nets {}]
  foreach inst [$block getInsts] {
    dict set everything instances [$inst getName] 1
  }
  foreach net [$block getNets] {
    dict set everything nets [$net getName] 1
  }
  rename congrelief::timer::guard_set congrelief::timer::guard_set_real
  proc congrelief::timer::guard_set {args} [list return $everything]
  dict set congrelief::config caps {padding 1 blockage 1 gap 0 macro 0 pin_swap 1 buffer 1}
  set code [catch {relieve_cluster} spot]
  rename congrelief::timer::guard_set {}
  rename congrelief::timer::guard_set_real congrelief::timer::guard_set
  dict set congrelief::config caps {padding 1 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  if {$code} {
    error $spot
  }
  set reason [dict get $spot reason]
  list [dict get $spot result] [dict get $spot changes tried] \
    [regexp {^no change was tried, since the guard band \(guard_band_ns [^)]+\) froze \d+ cells? and \d+ nets? that its candidates would have moved or rewired$} $reason] \
    $reason
} -match glob -result {open {} 1 *}

test trial_reasons-10 {a spot whose trials the area budget refused names that budget} -setup unit::ready -body {
  dict set congrelief::config caps padding 2
  budget area_pct -1
  set spot [lenient relieve_cluster]
  set refused 0
  foreach id [dict get $spot changes tried] {
    if {[string match "cell area would grow*" [dict get $congrelief::changes $id reason]]} {
      incr refused
    }
  }
  list [dict get $spot result] [expr {$refused > 0}] \
    [regexp "failed (its|their) checks \\($refused over the area_pct budget\\)" [dict get $spot reason]]
} -result {open 1 1} -cleanup {
  budget area_pct 3
  dict set congrelief::config caps padding 1
}

test trial_reasons-11 {a spot whose trials the hold limit refused names that budget} -setup unit::ready -body {
  budget hold_delta_ns -1
  set spot [lenient relieve_cluster]
  set refused 0
  foreach id [dict get $spot changes tried] {
    if {[string match "minimum data-path delay*" [dict get $congrelief::changes $id reason]]} {
      incr refused
    }
  }
  list [dict get $spot result] [expr {$refused > 0}] \
    [regexp "failed (its|their) checks \\($refused over the hold_delta_ns budget\\)" [dict get $spot reason]]
} -result {open 1 1} -cleanup {budget hold_delta_ns 1000}

test trial_reasons-12 {refusals by several budgets are listed together, in the order of the budgets} -setup unit::ready -body {
  congrelief::relief::budget_text {area_pct 1 setup_wns_ns 2 setup_tns_ns 1}
} -result {2 over the setup_wns_ns budget, 1 over the setup_tns_ns budget, 1 over the area_pct budget}

test trial_reasons-12b {refusals by no budget are named, and none leave an empty text} -setup unit::ready -body {
  list [congrelief::relief::budget_text {other 2 setup_tns_ns 1}] [congrelief::relief::budget_text {}]
} -result {{1 over the setup_tns_ns budget, 2 by the map, the limits or the legalizer} {}}

#------------------------------------------------------------------------------
# Global padding
#------------------------------------------------------------------------------

unit::setup {
  # A run of free sites that starts at the right edge of a placed cell, and
  # a single-row cell from elsewhere to put against that edge
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set padded ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED" && [$master getType] eq "CORE"
        && [$master getHeight] == $row_height && ![$master isSequential]} {
      set padded [$inst getName]
      set padded_width [$master getWidth]
      set padded_home [list [$inst getLocation] [$inst getOrient]]
      break
    }
  }
  if {$padded eq ""} {
    error "no single-row combinational cell to pad"
  }
  set edge ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$inst getName] ne $padded && [$ibox yMin] < [$rbox yMax] && [$ibox yMax] > [$rbox yMin]} {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    set x ""
    foreach span [concat $taken [list [list [$rbox xMax] [$rbox xMax]]]] {
      lassign $span left right
      if {$x ne "" && $left - $x >= $padded_width + 12 * $site_width} {
        set edge [list $x [$rbox yMin] [$row getOrient]]
        break
      }
      set x [expr {$x eq "" ? $right : max($x, $right)}]
    }
    if {$edge ne ""} {
      break
    }
  }
  if {$edge eq ""} {
    error "no free run of twelve sites beside a placed cell"
  }

  # Puts the cell against the edge, legalizes it alone as a change list
  # does, and returns its gap to the edge in sites
  proc gap_after_legalize {} {
    lassign $::edge x y orient
    set inst [$::block findInst $::padded]
    $inst setOrient $orient
    $inst setLocation $x $y
    congrelief::changes::run_step [list legalize -insts $::padded]
    return [expr {([lindex [$inst getLocation] 0] - $x) / $::site_width}]
  }

  proc global_sites {sites} {
    dict set ::congrelief::config global_padding_sites $sites
  }
}

test trial_reasons-13 {a cell against its neighbour stays there without global padding} -setup unit::ready -body {
  global_sites 0
  gap_after_legalize
} -result 0

test trial_reasons-14 {legalization adds the flow's global padding} -setup unit::ready -body {
  global_sites 2
  gap_after_legalize
} -match regexp -result {^([2-9]|1[0-9])$} -cleanup {global_sites 0}

test trial_reasons-15 {padding cleared by the change list returns to the global value} -setup unit::ready -body {
  global_sites 1
  congrelief::changes::run_step [list pad -insts $padded -left 4 -right 4]
  set wide [gap_after_legalize]
  congrelief::changes::run_step [list unpad -insts $padded]
  set cleared [gap_after_legalize]
  list [expr {$wide >= 4}] [expr {$cleared >= 1 && $cleared < 4}] \
    [dict exists $congrelief::cl::padding $padded] $wide $cleared
} -match glob -result {1 1 0 *} -cleanup {global_sites 0}

test trial_reasons-16 {padding cleared by an undone trial returns to the global value} -setup unit::ready -body {
  global_sites 1
  congrelief::changes::run_step [list pad -insts $padded -left 4 -right 4]
  congrelief::trial::restore_padding {}
  set cleared [gap_after_legalize]
  list [expr {$cleared >= 1 && $cleared < 4}] $cleared
} -match glob -result {1 *} -cleanup {global_sites 0}

test trial_reasons-17 {a padding candidate pads by its sites plus the global padding} -setup unit::ready -body {
  global_sites 2
  set candidate [congrelief::relief::padding_candidate $cluster [list $padded] [list $padded] 1 spot]
  list [dict get $candidate edits] [dict get $candidate after] [dict get $candidate args sites]
} -match glob -result {{{pad -insts * -left 3 -right 3}} {{unpad -insts *}} 1} -cleanup {global_sites 0}

unit::setup {
  # The cell goes back where it was, with no padding of its own
  global_sites 0
  set_placement_padding -global -left 0 -right 0
  set inst [$block findInst $padded]
  dpl::set_padding_inst $inst 0 0
  dict unset congrelief::cl::padding $padded
  $inst setOrient [lindex $padded_home 1]
  $inst setLocation {*}[lindex $padded_home 0]
}

#------------------------------------------------------------------------------
# Slew and capacitance limits in every scene
#------------------------------------------------------------------------------

unit::setup {
  # A capacitance limit that every output pin breaks, read into the slow
  # mode only. It stays, so this part comes last.
  set tight [unit::write_file [unit::path tight.sdc] "set_max_capacitance 0.0001 \[current_design\]\n"]
  read_sdc -mode slow $tight
  file delete $tight
  set limited {}
  dict for {key slack} [congrelief::trial::limit_violators_all] {
    dict set limited [lindex $key 0] 1
  }
}

test trial_reasons-18 {slew and capacitance are checked in the scenes of both corners} -setup unit::ready -body {
  lsort [dict keys $limited]
} -result {slow_fast slow_slow}

unit::end
