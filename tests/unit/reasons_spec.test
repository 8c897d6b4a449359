#==============================================================================
# reasons_spec.test  Trial costs, limits, padding and spot reasons
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# The cases are grouped by the block and the run they need. A group whose
# setup fails fails its own tests only, with the setup's message.
namespace eval reasons {
  variable broken {}
}

proc reasons::setup {group script} {
  variable broken
  if {[catch {uplevel #0 $script} message]} {
    dict set broken $group $message
    puts "setup of $group failed: $message"
  }
}

proc reasons::ready {args} {
  variable broken
  foreach group $args {
    if {[dict exists $broken $group]} {
      error "setup of $group failed: [dict get $broken $group]"
    }
  }
}

# Scenes of the run, as the tool defines them at load
set scene_names {func_slow func_fast slow_slow slow_fast}

# Setup WNS and TNS of one scene in a change's cost, wherever the cost
# keeps them: each figure keyed by scene, a record under a key per scene,
# or a list of records that name their scene, either at the top of the
# cost or below one of its keys
proc reasons::scene_cost {cost scene} {
  # Each figure keyed by scene
  set wns ""
  set tns ""
  if {![catch {dict keys $cost} keys]} {
    foreach key $keys {
      set value [dict get $cost $key]
      if {[string match -nocase *hold* $key] || [catch {dict exists $value $scene} found] || !$found} {
        continue
      }
      if {[string match -nocase *wns* $key]} {
        set wns [dict get $value $scene]
      } elseif {[string match -nocase *tns* $key]} {
        set tns [dict get $value $scene]
      }
    }
  }
  if {[string is double -strict $wns] && [string is double -strict $tns]} {
    return [list $wns $tns]
  }

  # Records of one scene each
  set places [list $cost]
  if {![catch {dict keys $cost} keys]} {
    foreach key $keys {
      lappend places [dict get $cost $key]
    }
  }
  foreach place $places {
    if {![catch {scene_of $place} name] && $name eq $scene} {
      return [setup_figures $place]
    }
    if {![catch {dict exists $place $scene} found] && $found} {
      return [setup_figures [dict get $place $scene]]
    }
    if {[catch {llength $place}]} {
      continue
    }
    foreach item $place {
      if {![catch {scene_of $item} name] && $name eq $scene} {
        return [setup_figures $item]
      }
    }
  }
  error "cost has no setup figures for $scene: $cost"
}

# Scene that a record names, or an error
proc reasons::scene_of {record} {
  if {[dict exists $record scene]} {
    return [dict get $record scene]
  }
  if {[dict exists $record mode] && [dict exists $record corner]} {
    return [dict get $record mode]_[dict get $record corner]
  }
  error "no scene"
}

proc reasons::setup_figures {entry} {
  set wns ""
  set tns ""
  dict for {key value} $entry {
    if {[string match -nocase *wns* $key] && ![string match -nocase *hold* $key]} {
      set wns $value
    }
    if {[string match -nocase *tns* $key] && ![string match -nocase *hold* $key]} {
      set tns $value
    }
  }
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    error "no setup WNS and TNS in $entry"
  }
  return [list $wns $tns]
}

# Scenes of a cost that lack their setup WNS and TNS
proc reasons::scenes_missing {cost} {
  set missing {}
  foreach scene $::scene_names {
    if {[catch {scene_cost $cost $scene}]} {
      lappend missing $scene
    }
  }
  return $missing
}

# A spot reason names a budget or a guard by its name in the run
# configuration, or in the words of the specification
proc reasons::names_guard {text} {
  return [regexp -nocase {guard_band_ns|guard band|freeze guard} $text]
}

#------------------------------------------------------------------------------
# Block
#------------------------------------------------------------------------------

# A dense cluster under a region without tracks, so that every GCell of the
# cluster overflows and every GCell around it has its full capacity, and a
# buffer that drives an output port alone, for the limit checks
reasons::setup block {
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {2.28 2.28 6.27 7.41} -layer $layer -adjustment 1.0
    }
  }]

  set probe_script [unit::write_file [unit::path probe.tcl] {
    set block [ord::get_db_block]
    set register [$block findInst reg_0]
    set source [[$register findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block reg_0_q]
      [$register findITerm QN] connect $source
    }
    set probe [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] probe_buffer]
    [$probe findITerm A] connect $source
    set net [odb::dbNet_create $block probe_out]
    [$probe findITerm Y] connect $net
    set port [odb::dbBTerm_create $net probe_out]
    $port setIoType OUTPUT
  }]

  set block_spec [dict create \
    die {12 12} core {1.14 1.14 9.12 8.55} cells 100 flops 10 inputs 4 outputs 4 reach 2.0 \
    seed 5 masters [unit::repaired_masters] clusters {{2.85 2.85 5.70 6.84 1.0}}]
  set sdc [unit::write_sdc reasons_func 400]
  set base [unit::build_block reasons [dict merge $block_spec [dict create \
    sdc $sdc route_script $route before_place [list $probe_script]]]]

  # One padding trial, nothing frozen and wide budgets, with the thresholds
  # of a case on top
  proc reasons_config {name {thresholds {}}} {
    set config [unit::config_for $::base asap7]
    dict set config route_script $::route
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps {padding 1 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds [dict merge {guard_band_ns -1000 pin_density 1000} $thresholds]
    dict set config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}
    return $config
  }
}

#------------------------------------------------------------------------------
# Control run
#------------------------------------------------------------------------------

reasons::setup control {
  reasons::ready block
  set control [unit::relieve_run control [reasons_config control]]
  set control_report [dict get $control report]
  set control_change [unit::only_change $control_report]
  set cluster [unit::spot_in $control_report 2 6.5]
}

test reasons_spec-1 {control: the cluster's one padding trial is kept} -body {
  reasons::ready block control
  list [dict get $control_change kind] \
    [expr {[dict get $control_change hotspot] eq [dict get $cluster id]}] \
    [dict get $control_change verdict]
} -result {padding 1 kept}

test reasons_spec-2 {the kept change's cost gives setup WNS and TNS in all four scenes} -body {
  reasons::ready block control
  reasons::scenes_missing [dict get $control_change cost]
} -result {}

test reasons_spec-3 {the cost also gives the hold delta and the area} -body {
  reasons::ready block control
  set cost [dict get $control_change cost]
  list [string is double -strict [dict get $cost hold_delta_ns]] \
    [string is double -strict [dict get $cost area_um2]]
} -result {1 1}

test reasons_spec-4 {control: its change list replays onto the input to the same placement} -body {
  reasons::ready block control
  set replayed [unit::path control_replayed.odb]
  set replay [unit::tool replay [dict get $control file] -changes [dict get $control changes] \
                -output $replayed]
  list [dict get $replay status] [unit::snapshot_diff \
    [unit::snapshot [file join [dict get $control out_dir] relieved.odb]] [unit::snapshot $replayed] 5]
} -result {0 {}}

#------------------------------------------------------------------------------
# Spot reason naming a budget
#------------------------------------------------------------------------------

# The configuration check takes no negative budget, so each run reads the
# control's configuration and then sets one budget to a negative figure.
# Every trial that reaches that budget is then refused on it, even one that
# loses nothing.
reasons::setup budget_runs {
  reasons::ready block control
  proc budget_run {name budget value} {
    set config [reasons_config $name]
    set file [unit::write_config $name $config]
    set script [unit::write_file [unit::path $name.run.tcl] [string map \
      [list @SRC@ [file join $unit::root src] @CONFIG@ $file @BUDGET@ $budget @VALUE@ $value] {
      lappend auto_path @SRC@
      package require congrelief
      rename ::congrelief::config::read ::congrelief::config::read_as_given
      proc ::congrelief::config::read {args} {
        set result [uplevel 1 [list ::congrelief::config::read_as_given {*}$args]]
        dict set ::congrelief::config budgets @BUDGET@ @VALUE@
        return $result
      }
      catch {congrelief::relieve_congestion @CONFIG@} message
      puts "RELIEF ENDED $message"
    }]]
    set log [unit::path $name.run.log]
    catch {exec timeout 600 openroad -exit -no_init -threads 1 $script > $log 2>@1}
    if {![file exists [file join [dict get $config out_dir] report.json]]} {
      error "the $name run wrote no report: [unit::tail_of $log 8]"
    }
    set report [unit::report_json [dict get $config out_dir]]
    set change [unit::only_change $report]
    set spot [unit::spot_in $report 2 6.5]
    puts "$name run: [dict get $change verdict] ([dict get $change reason]),\
      spot [dict get $spot result]: [dict get $spot reason]"
    return [list $change $spot]
  }
}

# Cell area: padding adds none, which a budget of -1 percent still refuses
reasons::setup area {
  reasons::ready budget_runs
  lassign [budget_run area area_pct -1] area_change area_spot
}

test reasons_spec-5 {the control's trial is refused on cell area under a negative area budget} -body {
  reasons::ready area
  list [expr {[dict get $area_change args] eq [dict get $control_change args]}] \
    [dict get $area_change verdict] [regexp -nocase {area} [dict get $area_change reason]]
} -result {1 undone 1}

test reasons_spec-6 {the spot is left open and its reason names the area budget} -body {
  reasons::ready area
  list [dict get $area_spot result] [regexp -nocase {area_pct|area budget} [dict get $area_spot reason]]
} -result {open 1}

# Hold: a trial that shortens no path still loses more than -1 ns
reasons::setup hold {
  reasons::ready budget_runs
  lassign [budget_run hold hold_delta_ns -1] hold_change hold_spot
}

test reasons_spec-7 {the control's trial is refused on hold under a negative hold limit} -body {
  reasons::ready hold
  list [expr {[dict get $hold_change args] eq [dict get $control_change args]}] \
    [dict get $hold_change verdict] [regexp -nocase {hold|data-path delay} [dict get $hold_change reason]]
} -result {1 undone 1}

test reasons_spec-8 {the spot is left open and its reason names the hold limit} -body {
  reasons::ready hold
  list [dict get $hold_spot result] \
    [regexp -nocase {hold_delta_ns|hold (budget|limit)} [dict get $hold_spot reason]]
} -result {open 1}

#------------------------------------------------------------------------------
# Spot reason naming the freeze guard
#------------------------------------------------------------------------------

# The same block with every gate output that drives nothing taken to a
# register of its own, so that every cell lies on a timed path. A guard
# band of 1000 ns then freezes every cell and net, no candidate can be
# made, and the guard alone stops relief.
reasons::setup guard {
  reasons::ready block
  set registers_script [unit::write_file [unit::path tail_registers.tcl] {
    set block [ord::get_db_block]
    set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {![string match u_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" && [$iterm getNet] eq "NULL"} {
          set net [odb::dbNet_create $block tail_[$inst getName]]
          $iterm connect $net
          set register [odb::dbInst_create $block $flop tail_reg_[$inst getName]]
          [$register findITerm D] connect $net
          [$register findITerm CLK] connect [$block findNet clk]
        }
      }
    }
  }]
  set timed_block [unit::build_block timed [dict merge $block_spec [dict create \
    sdc $sdc route_script $route before_place [list $probe_script $registers_script]]]]

  # Logic cells that no timed path of the func mode at the slow corner
  # passes through
  set script ""
  foreach file [unit::liberty asap7 slow] {
    append script "read_liberty [list $file]\n"
  }
  append script "read_sdc [list [unit::write_sdc timed_func 400]]\n"
  append script {
    set untimed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(u_|reg_|tail_reg_|probe)} [$inst getName]]} {
        continue
      }
      set timed 0
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          set timed 1
        }
      }
      if {!$timed} {
        incr untimed
      }
    }
    puts "UNTIMED $untimed"
  }
  if {![regexp {UNTIMED (\d+)} [unit::on_db $timed_block $script timed_slack] -> untimed]} {
    error "the slack check of the timed block did not run"
  }

  set guard_config [reasons_config guard {guard_band_ns 1000}]
  dict set guard_config db $timed_block
  set guard [unit::relieve_run guard $guard_config]
  set guard_spot [unit::spot_in [dict get $guard report] 2 6.5]
  puts "guard run: spot [dict get $guard_spot result]: [dict get $guard_spot reason]"
}

test reasons_spec-9 {with every cell on a timed path no change is tried and the spot stays open} -body {
  reasons::ready guard
  list $untimed [llength [dict get $guard report changes]] [dict get $guard_spot changes tried] \
    [dict get $guard_spot result]
} -result {0 0 {} open}

test reasons_spec-10 {the reason of the frozen spot names the guard band} -body {
  reasons::ready guard
  reasons::names_guard [dict get $guard_spot reason]
} -result 1

test reasons_spec-11 {the control's spot reason names no guard, since none stopped it} -body {
  reasons::ready control
  reasons::names_guard [dict get $cluster reason]
} -result 0

#------------------------------------------------------------------------------
# Padding with the flow's global padding
#------------------------------------------------------------------------------

# The same block placed with a global padding of one site, as a flow that
# sets CELL_PAD_IN_SITES_DETAIL_PLACEMENT to 1 places it. The flow's value
# reaches the tool in the configuration's global_padding_sites, as the
# flow's relief.cfg carries it, and in the route settings.
reasons::setup padded {
  reasons::ready block
  set global_sites 1
  set padding_script [unit::write_file [unit::path global_padding.tcl] \
    "set_placement_padding -global -left $global_sites -right $global_sites\n"]
  set padded_text "set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $global_sites\n"
  append padded_text [unit::read_file $route] "\n"
  append padded_text "set_placement_padding -global -left $global_sites -right $global_sites\n"
  set padded_route [unit::write_file [unit::path padded_settings.tcl] $padded_text]
  set padded [unit::build_block padded [dict merge $block_spec [dict create \
    sdc $sdc route_script $padded_route before_place [list $padding_script]]]]

  # Cells that the tree stage's legalization moves, with the flow's global
  # padding set as cts.tcl sets it
  proc padded_moves {odb sites name} {
    set output [unit::on_db $odb [string map [list @SITES@ $sites] {
      set block [ord::get_db_block]
      set before {}
      foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
      }
      set_placement_padding -global -left @SITES@ -right @SITES@
      detailed_placement
      foreach inst [$block getInsts] {
        if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
          puts "MOVED [$inst getName] [dict get $before [$inst getName]] -> [$inst getLocation]"
        }
      }
      puts "LEGALIZED"
    }] $name]
    if {[string first LEGALIZED $output] < 0} {
      error "legalization of $name did not finish: [string range $output end-500 end]"
    }
    return [regexp -all -inline -line {^MOVED .*$} $output]
  }

  set padded_config [unit::config_for $padded asap7]
  dict set padded_config route_script $padded_route
  dict set padded_config global_padding_sites $global_sites
  dict set padded_config out_dir [unit::path padded_out]
  dict set padded_config caps {padding 3 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  dict set padded_config thresholds {guard_band_ns -1000 pin_density 1000}
  dict set padded_config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 area_pct 3}

  set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $global_sites
  try {
    set padded_run [unit::relieve_run padded $padded_config]
    set padded_replayed [unit::path padded_replayed.odb]
    set padded_replay [unit::tool replay [dict get $padded_run file] \
                         -changes [dict get $padded_run changes] -output $padded_replayed]
  } finally {
    unset ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  set padded_result [file join [dict get $padded_run out_dir] relieved.odb]
  set padded_kept {}
  foreach change [dict get $padded_run report changes] {
    if {[dict get $change kind] eq "padding" && [dict get $change verdict] eq "kept"} {
      lappend padded_kept [dict get $change id]
    }
  }
  set input_moves [padded_moves $padded $global_sites padded_input_legalize]
  set result_moves [padded_moves $padded_result $global_sites padded_result_legalize]
  puts "padded run kept [llength $padded_kept] padding changes, tree-stage legalization moves\
    [llength $input_moves] cells of the input and [llength $result_moves] of the result"
  foreach line [lrange $result_moves 0 9] {
    puts "  $line"
  }
}

test reasons_spec-12 {the input is legal under the flow's global padding} -body {
  reasons::ready padded
  llength $input_moves
} -result 0

test reasons_spec-13 {relief keeps at least one padding change on that input} -body {
  reasons::ready padded
  expr {[llength $padded_kept] > 0}
} -result 1

test reasons_spec-14 {the tree stage's legalization with the same padding moves no cell of the result} -body {
  reasons::ready padded
  llength $result_moves
} -result 0

test reasons_spec-15 {the change list replays onto the input to the same placement} -body {
  reasons::ready padded
  list [dict get $padded_replay status] \
    [unit::snapshot_diff [unit::snapshot $padded_result] [unit::snapshot $padded_replayed] 5]
} -result {0 {}}

#------------------------------------------------------------------------------
# Trials run directly on the loaded block
#------------------------------------------------------------------------------

# Load as a relief run does, then run single trials on a spot of one GCell.
# The spot's gain and the overflow rule are taken as met, so that each
# trial is judged by the rule under test.
set load_steps {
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

  proc lenient {script} {
    set names {}
    foreach name {gained outside_growth} {
      if {[llength [info procs ::congrelief::trial::$name]]} {
        rename ::congrelief::trial::$name ::congrelief::trial::${name}_saved
        lappend names $name
      }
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

  # One trial that places an instance at a point in DBU and legalizes it,
  # charged to a spot of the one GCell given
  proc move_instance {name x y orient spot_key} {
    dict set ::congrelief::hotspots HT [dict create id HT class dense_logic \
      gcells [dict create count 1 list [list [split $spot_key ,]]] overflow {0 0}]
    set nets [congrelief::trial::nets_of_insts $name]
    return [lenient [list congrelief::trial::run [congrelief::relief::candidate padding padding HT \
      [list to [list $x $y]] [list [list place -inst $name -location [list $x $y] -orient $orient]] \
      $name {} $nets]]]
  }

  # The core corner farthest from the probe's port, a few sites inside
  proc far_point {} {
    set block [ord::get_db_block]
    set box [[$block findBTerm probe_out] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set best {}
    set far -1
    foreach x [list [expr {[$core xMin] + 540}] [expr {[$core xMax] - 1080}]] {
      foreach y [list [$core yMin] [expr {[$core yMax] - 540}]] {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance > $far} {
          set far $distance
          set best [list $x $y]
        }
      }
    }
    return $best
  }

  proc probe_spot {} {
    return [congrelief::grid::iterm_gcell [[[ord::get_db_block] findInst probe_buffer] findITerm A]]
  }
}

# Load of the probe's port net in one scene, in the Liberty unit
proc reasons::probe_load {scene} {
  sta::redirect_string_begin
  report_net -scene $scene -digits 5 probe_out
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:?\s*([0-9.eE+-]+)(?:\s*-\s*([0-9.eE+-]+))?} $text -> low high]} {
    error "no total capacitance in: $text"
  }
  if {$high eq ""} {
    set high $low
  }
  return [expr {max($low, $high)}]
}

# Runs the probe's far move in a process of its own on a run configuration
# and returns the line that the move prints: its verdict, whether no limit
# broke, and the probe's load at each corner before and after
proc reasons::probe_move {name config_file} {
  set script [unit::write_file [unit::path $name.tcl] [string map \
    [list @SRC@ [file join $unit::root src] @CONFIG@ $config_file] {
    lappend auto_path @SRC@
    package require congrelief
    set config_file @CONFIG@
  }]]
  unit::append_file $script $::load_steps
  unit::append_file $script "proc probe_load {scene} {[info body reasons::probe_load]}\n"
  unit::append_file $script {
    set before [list [probe_load func_slow] [probe_load func_fast]]
    lassign [far_point] x y
    set record [move_instance probe_buffer $x $y R0 [probe_spot]]
    puts "PROBE [dict get $record verdict] [dict get $record slew_ok] $before\
      [probe_load func_slow] [probe_load func_fast]"
    puts "REASON [dict get $record reason]"
  }
  set log [unit::path $name.log]
  catch {exec timeout $unit::timeout openroad -exit -no_init -threads 1 $script > $log 2>@1}
  set text [unit::read_file $log]
  if {![regexp -line {^PROBE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $text -> verdict slew_ok \
          slow_before fast_before slow_after fast_after]} {
    error "the probe move of $name did not run: [unit::tail_of $log 8]"
  }
  regexp -line {^REASON (.*)$} $text -> reason
  return [dict create verdict $verdict slew_ok $slew_ok reason $reason \
            slow [list $slow_before $slow_after] fast [list $fast_before $fast_after]]
}

# A copy of one corner's buffer library with BUFx2's output limit set
proc reasons::limited_liberty {corner limit} {
  set files [unit::liberty asap7 $corner]
  set tag [dict get {slow SS fast FF} $corner]
  set index [lsearch -glob $files *INVBUF_RVT_${tag}*]
  set limited [unit::path INVBUF_${tag}_probe_limit.lib]
  exec sh -c {zcat "$1" | awk -v limit="$2" '
    /^  cell \(/ { inside = ($2 ~ /BUFx2_ASAP7_75t_R/) ; output = 0 }
    inside && /pin \(Y\)/ { output = 1 }
    inside && output && /max_capacitance/ { sub(/max_capacitance : [0-9.]+;/, "max_capacitance : " limit ";"); output = 0; changed++ }
    { print }
    END { if (changed != 1) exit 1 }' > "$3"} sh [lindex $files $index] $limit $limited
  lset files $index $limited
  return $files
}

# The probe's far move on the kit's own Liberty gives the probe's load at
# each corner before and after the move, and each limit is set midway
reasons::setup probe_loads {
  reasons::ready block
  set trial_config [reasons_config trials]
  set measured [reasons::probe_move probe_loads [unit::write_config trials $trial_config]]
  foreach corner {slow fast} {
    lassign [dict get $measured $corner] before after
    dict set load_limit $corner [format %.5f [expr {($before + $after) / 2.0}]]
    puts "probe load at the $corner corner $before before and $after after its move,\
      limit [dict get $load_limit $corner]"
  }
}

test reasons_spec-16 {control: on the kit's Liberty the probe's far move is kept with no limit broken} -body {
  reasons::ready probe_loads
  list [dict get $measured verdict] [dict get $measured slew_ok] \
    [expr {[lindex [dict get $measured fast] 1] - [lindex [dict get $measured fast] 0] >= 0.2}] \
    [expr {[lindex [dict get $measured slow] 1] - [lindex [dict get $measured slow] 0] >= 0.2}]
} -result {kept 1 1 1}

# The limit at the slow corner alone, in a process of its own
reasons::setup slow_limited {
  reasons::ready probe_loads
  set slow_config $trial_config
  dict set slow_config corners slow liberty [reasons::limited_liberty slow [dict get $load_limit slow]]
  set slow_probe [reasons::probe_move slow_limited [unit::write_config trials_slow_limited $slow_config]]
  puts "probe move with the slow limit: [dict get $slow_probe verdict] ([dict get $slow_probe reason])"
}

test reasons_spec-17 {the move is undone on the limit that only the slow corner sets} -body {
  reasons::ready slow_limited
  list [expr {[lindex [dict get $slow_probe slow] 0] < [dict get $load_limit slow]}] \
    [dict get $slow_probe verdict] [dict get $slow_probe slew_ok] \
    [regexp -nocase {capacitance|\mcap\M} [dict get $slow_probe reason]]
} -result {1 undone 0 1}

# The rest of the trials run in this process, with the limit at the fast
# corner alone
reasons::setup loaded {
  reasons::ready block probe_loads
  dict set trial_config corners fast liberty [reasons::limited_liberty fast [dict get $load_limit fast]]
  set config_file [unit::write_config trials_limited $trial_config]

  unit::load_package
  eval $load_steps
  set block [ord::get_db_block]
}

#------------------------------------------------------------------------------
# Pin-access GCell outside the spot
#------------------------------------------------------------------------------

# The target GCell lies clear of the cluster, carries usage on the lowest
# layers and has a free run of sites in a row that it holds whole. Two
# cells from two GCells away are placed on that run in turn.
reasons::setup targets {
  reasons::ready loaded
  set cluster_near {}
  foreach id [dict keys $congrelief::hotspots] {
    foreach key [congrelief::trial::spot_keys [dict get $congrelief::hotspots $id]] {
      lassign [split $key ,] c r
      foreach dc {-1 0 1} {
        foreach dr {-1 0 1} {
          dict set cluster_near [expr {$c + $dc}],[expr {$r + $dr}] 1
        }
      }
    }
  }

  proc low_ratio {key} {
    set ratio 0.0
    foreach layer [congrelief::grid::low_layers] {
      set ratio [expr {max($ratio, [congrelief::grid::ratio_at $layer $key])}]
    }
    return $ratio
  }

  # Longest free run of sites, in DBU, in a row that lies whole in a box
  proc free_run {box} {
    lassign $box x0 y0 x1 y1
    set best {0 0 0 R0}
    foreach row [$::block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1} {
        continue
      }
      set site [[$row getSite] getWidth]
      set start [expr {max($x0, [$rbox xMin])}]
      set start [expr {[$rbox xMin] + (($start - [$rbox xMin] + $site - 1) / $site) * $site}]
      set end [expr {min($x1, [$rbox xMax])}]
      set taken {}
      foreach inst [$::block getInsts] {
        set ibox [$inst getBBox]
        if {[$ibox yMin] < [$rbox yMax] && [$ibox yMax] > [$rbox yMin]
            && [$ibox xMax] > $start && [$ibox xMin] < $end} {
          lappend taken [list [$ibox xMin] [$ibox xMax]]
        }
      }
      lappend taken [list $end $end]
      set cursor $start
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        set first [expr {[$rbox xMin] + (($cursor - [$rbox xMin] + $site - 1) / $site) * $site}]
        if {$left - $first > [lindex $best 2]} {
          set best [list $first [$rbox yMin] [expr {$left - $first}] [$row getOrient]]
        }
        set cursor [expr {max($cursor, $right)}]
      }
    }
    return $best
  }

  proc width_of {name} {
    return [[[$::block findInst $name] getMaster] getWidth]
  }

  proc gcell_of_inst {name} {
    set box [[$::block findInst $name] getBBox]
    return [congrelief::grid::gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] \
              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Candidates ranked by pins, then the first with room for two cells
  set ranked {}
  dict for {key count} $congrelief::grid::pins {
    if {![dict exists $cluster_near $key] && [low_ratio $key] > 0} {
      lappend ranked [list $key $count]
    }
  }
  set target ""
  foreach pair [lsort -integer -decreasing -index 1 $ranked] {
    set key [lindex $pair 0]
    lassign [split $key ,] tc tr
    set movers {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match u_* $name]} {
        continue
      }
      lassign [split [gcell_of_inst $name] ,] c r
      set distance [expr {max(abs($c - $tc), abs($r - $tr))}]
      if {$distance >= 2 && $distance <= 3 && ![dict exists $cluster_near $c,$r]} {
        lappend movers $name
      }
    }
    if {[llength $movers] < 2} {
      continue
    }
    set movers [lrange $movers 0 1]
    set run [free_run [congrelief::grid::gcell_box $tc $tr]]
    if {[lindex $run 2] >= [width_of [lindex $movers 0]] + [width_of [lindex $movers 1]]} {
      set target $key
      break
    }
  }
  if {$target eq ""} {
    error "no GCell clear of the cluster has room for two cells"
  }
  lassign $movers first_mover second_mover
  lassign $run run_x run_y run_width run_orient
  puts "target GCell $target with [dict get $congrelief::grid::pins $target] pins, movers $first_mover\
    and $second_mover, run of $run_width DBU at $run_x $run_y"

  # Control: the target is no pin-access GCell, and the first cell's move
  # into it is kept
  set pins_before [dict get $congrelief::grid::pins $target]
  set first_spot [gcell_of_inst $first_mover]
  set first [move_instance $first_mover $run_x $run_y $run_orient $first_spot]
  set pins_after [congrelief::grid::pins_at $target]

  # Timer figures of every scene straight after the kept trial
  set scene_figures {}
  foreach scene $scene_names {
    set handle [sta::find_scene $scene]
    dict set scene_figures $scene [list \
      [expr {[sta::worst_slack_scene $handle max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}]]
  }
  set start_figures {}
  foreach scene $scene_names {
    dict set start_figures $scene [list [dict get $congrelief::trial::baseline scenes $scene wns_ns] \
                                     [dict get $congrelief::trial::baseline scenes $scene tns_ns]]
  }
}

test reasons_spec-18 {control: a cell moved into a GCell that passes no threshold is kept} -body {
  reasons::ready targets
  list [dict get $first verdict] [expr {$pins_after > $pins_before}] \
    [expr {[gcell_of_inst $first_mover] eq $target}]
} -result {kept 1 1}

test reasons_spec-19 {the kept trial's cost gives every scene's setup WNS and TNS as the timer has them} -body {
  reasons::ready targets
  set wrong {}
  foreach scene $scene_names {
    lassign [reasons::scene_cost [dict get $first cost] $scene] wns tns
    lassign [dict get $scene_figures $scene] now_wns now_tns
    lassign [dict get $start_figures $scene] start_wns start_tns

    # The figure itself, or its loss against the input, at 1 ps
    set wns_ok [expr {abs($wns - $now_wns) < 0.001 || abs($wns - max(0.0, $start_wns - $now_wns)) < 0.001}]
    set tns_ok [expr {abs($tns - $now_tns) < 0.001 || abs($tns - max(0.0, $start_tns - $now_tns)) < 0.001}]
    if {!$wns_ok || !$tns_ok} {
      lappend wrong "$scene cost $wns $tns, timer $now_wns $now_tns"
    }
  }
  set wrong
} -result {}

# The target is made a pin-access GCell by taking its pins as the pin
# threshold and, as the ratio threshold, the lowest ratio of any GCell with
# that many pins. Every GCell that has the pins then passes both, and only
# the target gains pins, so no GCell can become a pin-access GCell and the
# trial can fail only for the target's new pins.
reasons::setup access {
  reasons::ready targets
  set access_pins [congrelief::grid::pins_at $target]
  set access_ratio [low_ratio $target]
  dict for {key count} $congrelief::grid::pins {
    if {$count >= $access_pins} {
      set access_ratio [expr {min($access_ratio, [low_ratio $key])}]
    }
  }
  if {$access_ratio <= 0} {
    error "a GCell with $access_pins pins has no usage on the lowest layers"
  }
  set saved_thresholds [dict get $congrelief::config thresholds]
  dict set congrelief::config thresholds pin_density $access_pins
  dict set congrelief::config thresholds high_water $access_ratio
  set marked [congrelief::hotspot::pin_access_at $target $access_pins]
  set second_spot [gcell_of_inst $second_mover]
  set second [move_instance $second_mover [expr {$run_x + [width_of $first_mover]}] $run_y \
                $run_orient $second_spot]
  dict set congrelief::config thresholds $saved_thresholds
  puts "second move into $target: [dict get $second verdict] ([dict get $second reason])"
}

test reasons_spec-20 {the target passes both thresholds before the second move} -body {
  reasons::ready access
  list $marked [expr {$second_spot ne $target}]
} -result {1 1}

test reasons_spec-21 {a move that gives a pin-access GCell outside the spot more pins is undone} -body {
  reasons::ready access
  list [dict get $second verdict] [expr {[congrelief::grid::pins_at $target] == $access_pins}] \
    [expr {[gcell_of_inst $second_mover] eq $second_spot}]
} -result {undone 1 1}

#------------------------------------------------------------------------------
# Slew and capacitance in every scene
#------------------------------------------------------------------------------

reasons::setup limited {
  reasons::ready loaded
  set limited_before [reasons::probe_load func_fast]
  lassign [far_point] probe_x probe_y
  set probe [move_instance probe_buffer $probe_x $probe_y R0 [probe_spot]]
  puts "probe move with the fast limit: [dict get $probe verdict] ([dict get $probe reason])"
}

test reasons_spec-22 {the probe's load starts below the fast corner's limit} -body {
  reasons::ready limited
  expr {$limited_before < [dict get $load_limit fast]}
} -result 1

test reasons_spec-23 {the same move is undone on the limit that only the fast corner sets} -body {
  reasons::ready limited
  list [dict get $probe verdict] [dict get $probe slew_ok] \
    [regexp -nocase {capacitance|\mcap\M} [dict get $probe reason]]
} -result {undone 0 1}

unit::end
