#==============================================================================
# rules_spec.test  Relief order, classes, acceptance and naming rules
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# Tool runs started from this file take one thread each
set ::env(CONGRELIEF_THREADS) 1

#------------------------------------------------------------------------------
# Parts
#------------------------------------------------------------------------------

# Each part of the file is set up once. A part whose setup fails, or whose
# prerequisite failed, fails each of its tests with the reason.
proc part {name needs script} {
  foreach need $needs {
    if {![info exists ::part_ready($need)]} {
      set ::part_error($name) "needs part $need, which did not finish"
      puts "part $name skipped: needs $need"
      return
    }
  }
  set state [saved_state]
  if {[catch {uplevel #0 $script} message]} {
    set ::part_error($name) $message
    puts "part $name failed: $message\n$::errorInfo"
    unstub_all
    restore_state $state
    return
  }
  set ::part_ready($name) 1
}

proc ready {name} {
  if {![info exists ::part_ready($name)]} {
    set reason [expr {[info exists ::part_error($name)] ? $::part_error($name) : "not run"}]
    error "setup of part $name failed: $reason"
  }
}

# Replaces a procedure of the package for a part and keeps the original
# under the suffix _original
proc stub {name arguments body} {
  set full ::congrelief::$name
  if {![llength [info commands ${full}_original]]} {
    rename $full ${full}_original
  }
  proc $full $arguments $body
}

proc unstub_all {} {
  foreach space [namespace children ::congrelief] {
    foreach command [info commands ${space}::*_original] {
      unstub [string range [regsub {_original$} $command {}] [string length ::congrelief::] end]
    }
  }
}

proc unstub {args} {
  foreach name $args {
    set full ::congrelief::$name
    if {[llength [info commands ${full}_original]]} {
      rename $full {}
      rename ${full}_original $full
    }
  }
}

# Run state of the package, so that a part with stubbed trials, or one
# that fails, leaves no record behind. The database is not part of it.
proc saved_state {} {
  set state {}
  foreach name [concat ::congrelief::changes ::congrelief::counters ::congrelief::hotspots \
                  ::congrelief::grid ::congrelief::config ::congrelief::grid::runs \
                  [info vars ::congrelief::trial::*] [info vars ::congrelief::relief::*]] {
    if {[info exists $name] && ![array exists $name]} {
      dict set state $name [set $name]
    }
  }
  return $state
}

proc restore_state {state} {
  dict for {name value} $state {
    set $name $value
  }
}

#------------------------------------------------------------------------------
# Congested block, loaded in this process
#------------------------------------------------------------------------------

part base {} {
  # A select net of fanout 40 over the block, for buffer candidates
  set fanout_script [unit::write_file [unit::path fanout.tcl] {
    set block [ord::get_db_block]
    set select [odb::dbNet_create $block sel]
    [odb::dbBTerm_create $select sel] setIoType INPUT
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

  # No tracks over the core of the cluster, so that its overflow stays there
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.3
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {5.70 5.70 8.55 8.55} -layer $layer -adjustment 1.0
    }
  }]

  set base [unit::build_block base [unit::congested_spec seed 22 sdc [unit::write_sdc base_func 300] \
    masters [unit::repaired_masters] clusters {{5 5 9 9 0.5}} route_script $route \
    before_place [list $fanout_script]]]

  # The cluster's fullest GCells pass pin-access thresholds of 0.9 and 8
  # pins, so that the spot stays open as a pin-access spot once its
  # overflow is gone. Budgets are wide, so that only the rule under test
  # decides a trial.
  set base_config [unit::config_for $base asap7 -period 300 -slow_period 600]
  dict set base_config route_script $route
  dict set base_config out_dir [unit::path base_out]
  dict set base_config thresholds {guard_band_ns -1000 pin_density 8 high_water 0.9 fanout_limit 8}
  dict set base_config budgets {setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1.0 area_pct 100}
  dict set base_config caps {padding 2 blockage 0 gap 1 macro 0 pin_swap 1 buffer 0}
  set base_file [unit::write_config base $base_config]

  # Load and analysis as relieve_congestion runs them
  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  set congrelief::trial::run_start [clock milliseconds]
  congrelief::config::read $base_file
  congrelief::liberty::hold_limit
  congrelief::load::run
  set congrelief::changes::input_fingerprint [congrelief::changes::fingerprint]
  foreach step {grid::restore_routes grid::find_clock_nets timer::update lookahead::initial
                grid::read_map hotspot::find trace::run {timer::record_scenes before} trial::start} {
    congrelief::[lindex $step 0] {*}[lrange $step 1 end]
  }
  set block [ord::get_db_block]
  set spot_ids [dict keys $congrelief::hotspots]
  if {[llength $spot_ids] != 1} {
    error "the block has [llength $spot_ids] hot spots where the cluster should give one"
  }
  set spot_id [lindex $spot_ids 0]
  set spot_keys [unit::spot_keys [dict get $congrelief::hotspots $spot_id]]
  set first_class [dict get $congrelief::hotspots $spot_id class]

  # Overflow of a set of GCells in the map, summed over every layer
  proc map_overflow {keys} {
    set sum 0
    dict for {layer entries} [dict get $::congrelief::grid use] {
      foreach key $keys {
        if {[dict exists $entries $key] && [dict exists $::congrelief::grid cap $layer $key]} {
          set sum [expr {$sum + max(0, [dict get $entries $key] - [dict get $::congrelief::grid cap $layer $key])}]
        }
      }
    }
    return $sum
  }
}

#------------------------------------------------------------------------------
# 7.3: reclassification to pin access and back
#------------------------------------------------------------------------------

# The first padding trial is kept, and the map it reads shows the spot's
# usage cut to capacity, so that its overflow is zero while its former
# overflow GCells stand at ratio 1.0 with up to 14 pins. With high_water
# 1.0 and pin_density 8 they reach both thresholds exactly or above, so
# the spot must be relieved on as pin_access under the same number. The
# first spot check is made to fail, so that the change is taken back and
# the spot overflows again. Gains are stubbed (first trial gains, later
# ones do not) because no real padding removes all of the cluster's
# overflow.
part reclass base {
  dict set congrelief::config thresholds high_water 1.0
  set clamp 1
  proc clamped {grid} {
    if {!$::clamp} {
      return $grid
    }
    foreach layer [dict keys [dict get $grid use]] {
      foreach key $::spot_keys {
        if {[dict exists $grid use $layer $key] && [dict exists $grid cap $layer $key]
            && [dict get $grid use $layer $key] > [dict get $grid cap $layer $key]} {
          dict set grid use $layer $key [dict get $grid cap $layer $key]
        }
      }
    }
    return $grid
  }
  stub trial::read_window {grid window} {
    return [::clamped [congrelief::trial::read_window_original $grid $window]]
  }
  stub trial::read_map {} {
    return [::clamped [congrelief::trial::read_map_original]]
  }
  stub grid::reread_map {} {
    set ::congrelief::grid [::clamped [congrelief::grid::reread_map_original]]
    return $::congrelief::grid
  }

  set gain_calls 0
  stub trial::gained {class before after} {
    return [expr {[incr ::gain_calls] == 1}]
  }
  stub trial::outside_growth {own_id keys before after} {
    return {}
  }
  stub trial::new_pin_access {grid pins} {
    return {}
  }

  set budget_calls 0
  set class_at_take_back ""
  stub relief::within_setup_budget {} {
    set ::clamp 0
    if {[incr ::budget_calls] == 1} {
      set ::class_at_take_back [dict get $::congrelief::hotspots $::spot_id class]
      return 0
    }
    return [congrelief::relief::within_setup_budget_original]
  }

  set reclass_trials {}
  stub trial::run {candidate} {
    set id [dict get $candidate hotspot]
    set class [dict get $::congrelief::hotspots $id class]
    set record [congrelief::trial::run_original $candidate]
    lappend ::reclass_trials [list $id $class [dict get $candidate kind] [dict get $record verdict]]
    return $record
  }

  congrelief::relief::run {}
  unstub trial::read_window trial::read_map grid::reread_map trial::gained trial::outside_growth \
    trial::new_pin_access relief::within_setup_budget trial::run
  dict set congrelief::config thresholds high_water 0.9
  set reclass_changes $congrelief::changes
}

test rules_spec-1.1 {a spot without overflow whose GCells pass both thresholds is relieved on as pin_access} -setup {ready reclass} -body {
  list $first_class [expr {[dict keys $congrelief::hotspots] eq $spot_ids}] \
    [lmap trial $reclass_trials {lreplace $trial 0 0 [expr {[lindex $trial 0] eq $spot_id}]}]
} -result {dense_logic 1 {{1 dense_logic padding kept} {1 pin_access padding undone} {1 pin_access pin_swap undone} {1 pin_access gap undone}}}

test rules_spec-1.2 {a take-back that makes the spot overflow again returns it to its first class} -setup {ready reclass} -body {
  set first [lindex [dict keys $reclass_changes] 0]
  list $class_at_take_back [dict get $congrelief::hotspots $spot_id class] \
    [dict get $reclass_changes $first verdict] [regexp {^taken back} [dict get $reclass_changes $first reason]] \
    [expr {[map_overflow $spot_keys] > 0}]
} -result {pin_access dense_logic undone 1 1}

#------------------------------------------------------------------------------
# 7.6 and the change list: hold, gap reservations and names
#------------------------------------------------------------------------------

# Gain and the neighbour checks are stubbed in this part, so that each
# trial is judged on the rule under test alone. The hold readings after a
# trial are the input's, less a loss set by each case.
part trials base {
  set gain_mode real
  stub trial::gained {class before after} {
    if {$::gain_mode eq "real"} {
      return [congrelief::trial::gained_original $class $before $after]
    }
    return $::gain_mode
  }
  stub trial::outside_growth {own_id keys before after} {
    return {}
  }
  stub trial::new_pin_access {grid pins} {
    return {}
  }
  set hold_loss_ns ""
  set hold_reads 0
  stub trial::hold_delays {pins} {
    set readings [congrelief::trial::hold_delays_original $pins]
    if {$::hold_loss_ns eq ""} {
      return $readings
    }
    incr ::hold_reads
    dict for {key value} $readings {
      if {[dict exists $::hold_input $key]} {
        dict set readings $key [dict get $::hold_input $key]
      }
    }
    set value [dict get $::hold_input $::hold_endpoint]
    dict set readings $::hold_endpoint [lreplace $value 0 0 [expr {[lindex $value 0] - $::hold_loss_ns}]]
    return $readings
  }
  dict set congrelief::config caps {padding 100 blockage 100 gap 100 macro 100 pin_swap 100 buffer 100}

  proc set_hold_limit {ns} {
    dict set ::congrelief::config budgets hold_delta_ns $ns
    dict set ::congrelief::config hold_limit ns $ns
  }
  # The relief loop names a candidate's new objects just before its trial
  # and takes the numbers back when the trial is undone. These direct
  # trials do the same, so that only the loop's own naming is judged in
  # the names of the change list.
  proc trial_of {candidate} {
    set counters $::congrelief::counters
    set record [congrelief::trial::run [congrelief::relief::named $candidate]]
    if {[dict get $record verdict] ne "kept"} {
      set ::congrelief::counters $counters
    }
    return $record
  }

  #----------------------------------------------------------------------------
  # Hold against the input's figures, at 1 ps
  #----------------------------------------------------------------------------

  # A cell that drives the D pin of a register is placed where it stands,
  # so that the trial changes nothing and the loss is the one set
  set d_net [[[$block findInst reg_0] findITerm D] getNet]
  set driver ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal] && [string match u_* [[$iterm getInst] getName]]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq ""} {
    error "reg_0/D is not driven by a logic cell"
  }
  set driver_inst [$block findInst $driver]
  set still [congrelief::relief::candidate padding padding $spot_id {cells 1 sites 0} \
    [list [list place -inst $driver -location [$driver_inst getLocation] -orient [$driver_inst getOrient]]] \
    [list $driver] {} [congrelief::trial::nets_of_insts [list $driver]] {}]
  set hold_input [congrelief::trial::hold_delays_original \
                    [congrelief::trial::touched_pins [list $driver] {}]]
  set hold_endpoint ""
  foreach key [lsort [dict keys $hold_input]] {
    if {[lindex $key 1] eq "reg_0/D"} {
      set hold_endpoint $key
      break
    }
  }
  if {$hold_endpoint eq ""} {
    error "reg_0/D is not among the endpoints read for $driver: [dict keys $hold_input]"
  }

  # Limit 10.79 ps, which rounds to 11 ps. Losses are cumulative against
  # the input: 6.0 ps kept, then 6.0 + 5.6 = 11.6 ps (12 > 11) undone,
  # then 6.0 + 5.4 = 11.4 ps (11, not above 11) kept.
  set gain_mode 1
  set_hold_limit 0.01079
  set hold_verdicts {}
  foreach loss {0.0060 0.0116 0.0114} {
    set hold_loss_ns $loss
    lappend hold_verdicts [dict get [trial_of $still] verdict]
  }
  set hold_loss_ns ""
  set_hold_limit 1.0

  #----------------------------------------------------------------------------
  # Gap reservation with and without the look-ahead
  #----------------------------------------------------------------------------

  # A gap candidate of the spot as a pin-access spot, tried once with the
  # look-ahead off and real gain, then with a look-ahead script configured
  set saved_spot [dict get $congrelief::hotspots $spot_id]
  dict set congrelief::hotspots $spot_id class pin_access
  set gap_candidates [congrelief::relief::gap $spot_id [dict get $congrelief::hotspots $spot_id]]
  dict set congrelief::hotspots $spot_id $saved_spot
  if {[llength $gap_candidates] == 0} {
    error "the spot gives no gap candidate"
  }
  set gap_candidate [lindex $gap_candidates 0]
  set gain_mode real
  set gap_off [trial_of $gap_candidate]
  set saved_lookahead [dict get $congrelief::config lookahead]
  dict set congrelief::config lookahead [dict create enable 1 \
    script [unit::write_file [unit::path lookahead.tcl] "exit 1\n"] vars {}]
  set gap_on [trial_of $gap_candidate]
  dict set congrelief::config lookahead $saved_lookahead

  #----------------------------------------------------------------------------
  # Names after undone trials
  #----------------------------------------------------------------------------

  # A blockage undone and then kept
  set name_verdicts {}
  set blockage [lindex [congrelief::relief::blockage $spot_id [dict get $congrelief::hotspots $spot_id]] 0]
  if {$blockage eq ""} {
    error "the spot gives no blockage candidate"
  }
  set gain_mode 0
  lappend name_verdicts [dict get [trial_of $blockage] verdict]
  set gain_mode 1
  lappend name_verdicts [dict get [trial_of $blockage] verdict]

  unstub trial::gained trial::outside_growth trial::new_pin_access trial::hold_delays
}

test rules_spec-4.1 {hold losses add up against the input's figures and are compared at 1 ps} -setup {ready trials} -body {
  list [expr {$hold_reads >= 3}] $hold_verdicts
} -result {1 {kept undone kept}}

test rules_spec-5.1 {a gap reservation must gain with the look-ahead off} -setup {ready trials} -body {
  list [dict get $gap_off kind] [dict get $gap_off verdict] [regexp -nocase {gain} [dict get $gap_off reason]]
} -result {gap undone 1}

test rules_spec-5.2 {a gap reservation is kept without gain when a look-ahead will judge it} -setup {ready trials} -body {
  list [dict get $gap_on kind] [dict get $gap_on verdict]
} -result {gap kept}

#------------------------------------------------------------------------------
# Change list: names in a relief loop
#------------------------------------------------------------------------------

# A relief loop over the spot with three buffer trials, whose gains are
# set in turn to 0, 1, 1: one insertion undone, then two kept. The
# generator gives its insertions only, and many more than are tried, so
# the kept ones must be named congrelief_buf_1 and congrelief_buf_2
# (congrelief_net_1 and _2).
part naming {base trials} {
  set saved_caps [dict get $congrelief::config caps]
  dict set congrelief::config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 3}
  set gains {0 1 1}
  stub trial::gained {class before after} {
    set ::gains [lassign $::gains gain]
    return [expr {$gain eq "" ? 0 : $gain}]
  }
  stub trial::outside_growth {own_id keys before after} {
    return {}
  }
  stub trial::new_pin_access {grid pins} {
    return {}
  }
  set insertions_made 0
  stub relief::buffer {id hotspot} {
    set found {}
    foreach candidate [congrelief::relief::buffer_original $id $hotspot] {
      if {[lsearch -glob [dict get $candidate edits] {insert_buffer *}] >= 0} {
        lappend found $candidate
      }
    }
    incr ::insertions_made [llength $found]
    return $found
  }
  set naming_trials {}
  stub trial::run {candidate} {
    set record [congrelief::trial::run_original $candidate]
    set names [lsort -unique [regexp -all -inline {congrelief_[a-z]+_\d+} [dict get $record steps]]]
    lappend ::naming_trials [list [dict get $candidate kind] [dict get $record verdict] $names]
    return $record
  }
  dict set congrelief::hotspots $spot_id class dense_logic
  congrelief::relief::run {}
  unstub trial::gained trial::outside_growth trial::new_pin_access relief::buffer trial::run
  dict set congrelief::config caps $saved_caps
}

test rules_spec-3.1 {two insertions kept after an undone one take numbers 1 and 2} -setup {ready naming} -body {
  list [expr {$insertions_made > 4}] $naming_trials
} -result {1 {{buffer undone {}} {buffer kept {congrelief_buf_1 congrelief_net_1}} {buffer kept {congrelief_buf_2 congrelief_net_2}}}}

#------------------------------------------------------------------------------
# Outputs of the session
#------------------------------------------------------------------------------

part session {trials naming} {
  set session_list [unit::path session_changes.tcl]
  set session_odb [unit::path session.odb]
  congrelief::changes::write $session_list
  write_db $session_odb
}

#------------------------------------------------------------------------------
# 7.5: actions of each class and candidates by expected gain
#------------------------------------------------------------------------------

# Candidate generators and the trial are stubbed, because the test is of the
# order in which the loop tries what it is given, and a real trial of every
# candidate would take minutes. Each generator returns the same candidates,
# each naming a net whose route is set by hand. The spot is taken to be the
# GCell of one cell (inst X) and a strip of eight GCells in one row, on M4:
#
#   Candidate  Route of its net on M4    Tracks in the spot  Expected gain
#   A          first two GCells          2                   2
#   B          all eight GCells          8                   8
#   C          third and fourth GCells   2                   2
#   D          first five GCells         5                   5
#   P          none (moves inst X)       0                   3 pins of X
#
# Only padding offers P. The nets of X are routed outside the spot and no
# other pin of them lies in it. Counting the supply pins of X would give P
# 5, a tie with D, which was made first, so the order is B D P A C in both
# readings, and B D A C for the other actions.
part order base {
  set order_state [saved_state]
  set saved_hotspots $congrelief::hotspots
  set saved_runs $congrelief::grid::runs
  set saved_caps [dict get $congrelief::config caps]

  # GCell of a pin, by the centre of its box
  proc pin_key {term} {
    set box [$term getBBox]
    return [congrelief::grid::column_of [expr {([$box xMin] + [$box xMax]) / 2}]],[congrelief::grid::row_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc net_keys {net} {
    set keys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        dict set keys [pin_key $iterm] 1
      }
    }
    foreach bterm [$net getBTerms] {
      dict set keys [pin_key $bterm] 1
    }
    return [dict keys $keys]
  }

  # Inst X: a two-input cell that lies inside one GCell, which no other pin
  # of its nets reaches
  set inst_x ""
  foreach inst [$block getInsts] {
    if {![string match u_* [$inst getName]]
        || [[$inst getMaster] getName] ni {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}} {
      continue
    }
    set pins [lmap iterm [$inst getITerms] {
      expr {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ? [continue] : $iterm}
    }]
    if {[llength $pins] != 3} {
      continue
    }
    set box [$inst getBBox]
    set keys [lsort -unique [concat [lmap iterm $pins {pin_key $iterm}] \
      [list [congrelief::grid::column_of [$box xMin]],[congrelief::grid::row_of [$box yMin]] \
            [congrelief::grid::column_of [expr {[$box xMax] - 1}]],[congrelief::grid::row_of [expr {[$box yMax] - 1}]]]]]
    if {[llength $keys] != 1} {
      continue
    }
    set alone 1
    foreach iterm $pins {
      set net [$iterm getNet]
      if {[congrelief::grid::is_clock_net [$net getName]]} {
        set alone 0
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ne [$inst getName] && [$other getSigType] ni {POWER GROUND}
            && [pin_key $other] eq [lindex $keys 0]} {
          set alone 0
        }
      }
      foreach bterm [$net getBTerms] {
        if {[pin_key $bterm] eq [lindex $keys 0]} {
          set alone 0
        }
      }
    }
    if {$alone} {
      set inst_x [$inst getName]
      set key_x [lindex $keys 0]
      set nets_x [lmap iterm $pins {[$iterm getNet] getName}]
      break
    }
  }
  if {$inst_x eq ""} {
    error "no two-input cell has its pins alone in one GCell"
  }

  # Nets A to D: signal nets with no pin in the spot or at X's nets
  lassign [split $key_x ,] column_x row_x
  set strip_row [expr {$row_x > 11 ? 2 : 21}]
  set strip [lmap column {4 5 6 7 8 9 10 11} {string cat $column , $strip_row}]
  set avoid [concat $strip [list $key_x]]
  foreach net $nets_x {
    lappend avoid {*}[net_keys [$block findNet $net]]
  }
  set spread {}
  foreach net [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
    if {![regexp {^n_\d+$} $net] || $net in $nets_x} {
      continue
    }
    set keys [net_keys [$block findNet $net]]
    if {[llength [lmap key $keys {expr {$key in $avoid ? $key : [continue]}}]] == 0} {
      lappend spread $net
    }
    if {[llength $spread] == 4} {
      break
    }
  }
  if {[llength $spread] != 4} {
    error "only [llength $spread] nets keep their pins out of the spot"
  }
  lassign $spread net_a net_b net_c net_d

  # Routes by hand, one track in each GCell a run covers
  set runs $congrelief::grid::runs
  dict set runs $net_a [list [list M4 H $strip_row 4 5]]
  dict set runs $net_b [list [list M4 H $strip_row 4 11]]
  dict set runs $net_c [list [list M4 H $strip_row 6 7]]
  dict set runs $net_d [list [list M4 H $strip_row 4 8]]
  set outside_row [expr {$strip_row == 2 ? 0 : 23}]
  foreach net $nets_x {
    dict set runs $net [list [list M4 H $outside_row 0 0]]
  }
  set congrelief::grid::runs $runs
  set congrelief::grid::net_use {}

  proc designed {kind id} {
    set candidates {}
    foreach {label net} [list A $::net_a B $::net_b C $::net_c D $::net_d] {
      lappend candidates [congrelief::relief::candidate $kind $kind $id [list label $label] {} {} {} \
                            [list $net] {}]
    }
    if {$kind eq "padding"} {
      lappend candidates [congrelief::relief::candidate $kind $kind $id [list label P] \
        [list [list pad -insts [list $::inst_x] -left 1 -right 1]] [list $::inst_x] \
        [list [list unpad -insts [list $::inst_x]]] $::nets_x {}]
    }
    return $candidates
  }
  foreach kind {padding blockage pin_swap buffer gap macro} {
    stub relief::$kind {id hotspot} "designed $kind \$id"
  }
  stub relief::edge_guides {id hotspot} {
    return [designed macro $id]
  }

  set order_trials {}
  stub trial::run {candidate} {
    if {[llength $::order_trials] > 200} {
      error "the relief loop keeps trying candidates"
    }
    lappend ::order_trials [list [dict get $candidate kind] [dict get $candidate args label]]
    return [dict create id T[llength $::order_trials] class [dict get $candidate class] \
              kind [dict get $candidate kind] args [dict get $candidate args] \
              hotspot [dict get $candidate hotspot] moved_neighbours 0 gain 0 steps {} \
              verdict undone reason "no gain" cost {} slew_ok 1]
  }
  stub relief::closed {class hotspot} {
    return 0
  }

  # The spot's abutment is not in the block, so its hazard pins are
  # counted as one
  stub trace::edge_hazard_count {edge} {
    return 1
  }
  stub trial::full_route {config} {
    return {undo_drift 0 resyncs 0 resync_drift 0 resync_seconds 0.0 full_route_seconds 0.0}
  }
  stub relief::within_setup_budget {} {
    return 1
  }
  dict set congrelief::config caps {padding 100 blockage 100 gap 100 macro 100 pin_swap 100 buffer 100}

  # One relief loop for each class, and one for a macro pin edge
  set spot [dict get $saved_hotspots $spot_id]
  dict set spot gcells [dict create count 9 list [lmap key [concat $strip [list $key_x]] {split $key ,}]]
  set tried {}
  foreach case {dense_logic macro_channel spread_net pin_access edge} {
    set order_trials {}
    set entry $spot
    if {$case in {macro_channel edge}} {
      dict set entry class macro_channel
      dict set entry channel [dict create id K1 edges {ram_a right ram_b left} width_um 0.5 \
                                length_um 5.0 tracks {} buses {}]
    } else {
      dict set entry class $case
    }
    if {$case eq "edge"} {
      dict set entry edge [dict create lower ram_a upper ram_b orient V]
      dict set entry edge_pins {before 1 after 1}
      dict set entry channel hazard_pins {before 1 after 1}
    }
    set congrelief::hotspots [dict create $spot_id $entry]
    if {[catch {congrelief::relief::run {}} message]} {
      dict set tried $case "error: $message"
      continue
    }
    dict set tried $case $order_trials
  }

  # Inst Y: a two-input cell whose three pins lie in one GCell other than
  # the GCell of its origin, where no other pin of its nets lies. A spot
  # of the strip and Y's pin GCell holds its 3 pins (P 3 > A 2), and a
  # spot of the strip and its origin GCell holds none (P 0 < A 2).
  set pin_places {}
  foreach inst [$block getInsts] {
    if {![string match u_* [$inst getName]]
        || [[$inst getMaster] getName] ni {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}} {
      continue
    }
    set pins [lmap iterm [$inst getITerms] {
      expr {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ? [continue] : $iterm}
    }]
    set keys [lsort -unique [lmap iterm $pins {pin_key $iterm}]]
    lassign [$inst getLocation] x y
    set origin [congrelief::grid::column_of $x],[congrelief::grid::row_of $y]
    if {[llength $pins] != 3 || [llength $keys] != 1 || [lindex $keys 0] eq $origin
        || [lindex $keys 0] in $strip || $origin in $strip} {
      continue
    }
    set alone 1
    foreach iterm $pins {
      foreach other [[$iterm getNet] getITerms] {
        if {[[$other getInst] getName] ne [$inst getName] && [pin_key $other] in [list $origin [lindex $keys 0]]} {
          set alone 0
        }
      }
      if {[congrelief::grid::is_clock_net [[$iterm getNet] getName]]} {
        set alone 0
      }
    }
    if {!$alone} {
      continue
    }
    set inst_y [$inst getName]
    set nets_y [lmap iterm $pins {[$iterm getNet] getName}]
    foreach net $nets_y {
      dict set congrelief::grid::runs $net [list [list M4 H $outside_row 0 0]]
    }
    set congrelief::grid::net_use {}
    foreach {place key} [list pins [lindex $keys 0] origin $origin] {
      set entry $spot
      dict set entry class dense_logic
      dict set entry gcells [dict create count 9 list [lmap each [concat $strip [list $key]] {split $each ,}]]
      set candidates [list \
        [congrelief::relief::candidate padding padding $spot_id {label A} {} {} {} [list $net_a] {}] \
        [congrelief::relief::candidate padding padding $spot_id {label P} \
           [list [list pad -insts [list $inst_y] -left 1 -right 1]] [list $inst_y] \
           [list [list unpad -insts [list $inst_y]]] $nets_y {}]]
      lappend pin_places $place [join [lmap candidate [congrelief::relief::by_expected_gain $entry $candidates] {
        dict get $candidate args label}] ""]
    }
    break
  }
  if {$pin_places eq ""} {
    error "no two-input cell has its pins in a GCell of their own away from its origin"
  }

  unstub {*}[lmap kind {padding blockage pin_swap buffer gap macro edge_guides closed within_setup_budget} {
    string cat relief:: $kind}] trial::run trial::full_route trace::edge_hazard_count
  set congrelief::hotspots $saved_hotspots
  set congrelief::grid::runs $saved_runs
  set congrelief::grid::net_use {}
  dict set congrelief::config caps $saved_caps
  restore_state $order_state
}

# Kinds in the order first tried, each tried as one unbroken run
proc kinds_of {trials} {
  set kinds {}
  set previous ""
  foreach trial $trials {
    set kind [lindex $trial 0]
    if {$kind ne $previous} {
      lappend kinds $kind
      set previous $kind
    }
  }
  return $kinds
}

proc labels_of {trials kind} {
  return [join [lmap trial $trials {expr {[lindex $trial 0] eq $kind ? [lindex $trial 1] : [continue]}}] ""]
}

test rules_spec-2.1 {dense_logic tries padding, blockage, pin swap, buffer edit} -setup {ready order} -body {
  kinds_of [dict get $tried dense_logic]
} -result {padding blockage pin_swap buffer}

test rules_spec-2.2 {macro_channel tries gap, blockage, macro guide, buffer edit} -setup {ready order} -body {
  kinds_of [dict get $tried macro_channel]
} -result {gap blockage macro buffer}

test rules_spec-2.3 {spread_net tries buffer edits only} -setup {ready order} -body {
  kinds_of [dict get $tried spread_net]
} -result {buffer}

test rules_spec-2.4 {pin_access tries padding, pin swap, gap} -setup {ready order} -body {
  kinds_of [dict get $tried pin_access]
} -result {padding pin_swap gap}

test rules_spec-2.5 {a macro pin edge tries macro guides only} -setup {ready order} -body {
  kinds_of [dict get $tried edge]
} -result {macro}

test rules_spec-2.6 {within an action, candidates go by expected gain, ties in the order made} -setup {ready order} -body {
  set orders {}
  dict for {case trials} $tried {
    if {$case eq "edge"} {
      continue
    }
    foreach kind [lsort -unique [lmap trial $trials {lindex $trial 0}]] {
      lappend orders $case/$kind/[labels_of $trials $kind]
    }
  }
  set orders
} -result {dense_logic/blockage/BDAC dense_logic/buffer/BDAC dense_logic/padding/BDPAC dense_logic/pin_swap/BDAC macro_channel/blockage/BDAC macro_channel/buffer/BDAC macro_channel/gap/BDAC macro_channel/macro/BDAC spread_net/buffer/BDAC pin_access/gap/BDAC pin_access/padding/BDPAC pin_access/pin_swap/BDAC}

test rules_spec-2.7 {a moved pin counts where it lies, not at its cell's origin} -setup {ready order} -body {
  set pin_places
} -result {pins PA origin AP}

#------------------------------------------------------------------------------
# Synthetic maps: pin-access marking and peak ratio
#------------------------------------------------------------------------------

# The map of the loaded block is replaced by usage set by hand, with every
# other GCell empty. Pins are the block's own, counted by the centre of
# each signal pin as the test harness counts them.
part synthetic base {
  set real_grid $congrelief::grid
  set real_thresholds [dict get $congrelief::config thresholds]
  set pins [unit::pins_per_gcell $base [dict create gcell_um 0.57 origin {0 0} \
              cols [dict get $real_grid cols] rows [dict get $real_grid rows]]]
  if {[dict get $real_grid gcell_dbu] != 570} {
    error "the GCell is [dict get $real_grid gcell_dbu] DBU, not 570"
  }

  # GCells holding exactly P pins and one holding P - 1, each at least two
  # GCells from the others so that no two touch
  proc apart {key keys} {
    lassign [split $key ,] column row
    foreach other $keys {
      lassign [split $other ,] other_column other_row
      if {abs($column - $other_column) < 3 && abs($row - $other_row) < 3} {
        return 0
      }
    }
    return 1
  }
  set chosen {}
  foreach count [lsort -integer -decreasing -unique [dict values $pins]] {
    if {$count < 3} {
      break
    }
    set with {}
    set fewer {}
    dict for {key value} $pins {
      if {$value == $count && [apart $key $with]} {
        lappend with $key
      }
    }
    dict for {key value} $pins {
      if {$value == $count - 1 && [apart $key $with] && [apart $key $fewer]} {
        lappend fewer $key
      }
    }
    if {[llength $with] >= 5 && [llength $fewer] >= 1} {
      set pin_count $count
      set chosen [concat [lrange $with 0 4] [lrange $fewer 0 0]]
      break
    }
  }
  if {[llength $chosen] != 6} {
    error "no pin count has five GCells apart and one with a pin less"
  }
  lassign $chosen key_a key_b key_c key_e key_f key_d

  proc synthetic_map {usage} {
    set grid $::real_grid
    foreach layer [dict keys [dict get $grid use]] {
      dict set grid use $layer {}
    }
    foreach {layer key capacity tracks} $usage {
      dict set grid cap $layer $key $capacity
      dict set grid use $layer $key $tracks
    }
    return $grid
  }
  proc find_spots {grid thresholds} {
    set ::congrelief::grid $grid
    dict set ::congrelief::config thresholds [dict merge $::real_thresholds $thresholds]
    congrelief::hotspot::find
    set spots {}
    dict for {id spot} $::congrelief::hotspots {
      lappend spots [list [lsort [unit::spot_keys $spot]] [dict get $spot class]]
    }
    return [lsort $spots]
  }

  # Marking at high_water 0.75 and pin_density P, on M2 and M3, the two
  # lowest routing layers:
  #   A  P pins,      M2 6/8 = 0.75   marked (both reach the thresholds)
  #   B  P pins,      M3 6/8 = 0.75   marked
  #   C  P pins,      M2 5/8 = 0.625  ratio below
  #   D  P - 1 pins,  M2 8/8 = 1.0    pins below
  #   E  P pins,      M4 8/8 = 1.0    not one of the two lowest layers
  set marking [synthetic_map [list M2 $key_a 8 6  M3 $key_b 8 6  M2 $key_c 8 5  M2 $key_d 8 8 \
                                   M4 $key_e 8 8]]
  set marked_spots [find_spots $marking [dict create high_water 0.75 pin_density $pin_count]]

  # Closure of spot A, with one input under the threshold at a time
  set closure "spot A was not found"
  set index [lsearch -exact [lmap spot [dict values $congrelief::hotspots] {unit::spot_keys $spot}] $key_a]
  if {$index >= 0} {
    set spot_a [lindex [dict values $congrelief::hotspots] $index]
    set closure {}
    foreach {label usage bump} [list open 6 0 ratio 5 0 pins 6 1] {
      set ::congrelief::grid [synthetic_map [list M2 $key_a 8 $usage]]
      dict set ::congrelief::config thresholds pin_density [expr {$pin_count + $bump}]
      lappend closure $label [congrelief::relief::closed pin_access $spot_a]
    }
  }

  # Peak ratio of one GCell that overflows on M2 (9/8 = 1.125) and on M6
  # (14/8 = 1.75), with M3 at 4/8: 1.75 over every layer, 1.125 on the two
  # lowest. The relief measure's peak must be the same 1.75.
  set peak_map [synthetic_map [list M2 $key_f 8 9  M3 $key_f 8 4  M6 $key_f 8 14]]
  set peak_spots [find_spots $peak_map {high_water 0.9 pin_density 1000}]
  set peak_spot [lindex [dict values $congrelief::hotspots] 0]
  set peak_measure [congrelief::trial::spot_measure $peak_spot $peak_map]

  # Report of an analysis, with no relief state, and of the spot once its
  # relief has started
  set relief_state [saved_state]
  congrelief::trial::reset
  congrelief::report::write [unit::path peak_analysis] {seconds 0 trials 0 peak_mb 0}
  set peak_analysis [unit::report_json [unit::path peak_analysis]]
  congrelief::relief::closed dense_logic $peak_spot
  congrelief::report::write [unit::path peak_relief] {seconds 0 trials 0 peak_mb 0}
  set peak_relief [unit::report_json [unit::path peak_relief]]
  restore_state $relief_state

  set congrelief::grid $real_grid
  dict set congrelief::config thresholds $real_thresholds
}

test rules_spec-1.3 {a GCell is marked for pin access when ratio and pins reach their thresholds} -setup {ready synthetic} -body {
  set expected [lsort [list [list [list $key_a] pin_access] [list [list $key_b] pin_access]]]
  expr {$marked_spots eq $expected ? "A and B marked" : "marked: $marked_spots"}
} -result {A and B marked}

test rules_spec-1.4 {a pin-access GCell is closed when its ratio or its pins fall below} -setup {ready synthetic} -body {
  set closure
} -result {open 0 ratio 1 pins 1}

test rules_spec-7.1 {peak_ratio before is the highest ratio on any routing layer of the spot} -setup {ready synthetic} -body {
  set before {}
  foreach report [list $peak_analysis $peak_relief] {
    lappend before [format %.3f [dict get [lindex [dict get $report hotspots] 0] peak_ratio before]]
  }
  list [llength $peak_spots] $before [format %.3f [dict get $peak_measure peak]]
} -result {1 {1.750 1.750} 1.750}

#------------------------------------------------------------------------------
# Change list of the session: names and replay
#------------------------------------------------------------------------------

# Names that the change list's steps give to new objects, by prefix
proc list_names {file} {
  set names {}
  foreach step [unit::change_steps $file] {
    switch [lindex $step 0] {
      blockage {
        lappend names [unit::step_option $step -name]
      }
      insert_buffer {
        lappend names [unit::step_option $step -name] [unit::step_option $step -net_name]
      }
    }
  }
  return $names
}

# Blockages of a database as {name count box soft}, count being how many
# name properties the blockage carries
proc named_blockages {odb} {
  set db [unit::open_db $odb]
  set found {}
  foreach blockage [[unit::block_of $db] getBlockages] {
    set count 0
    foreach property [odb::dbProperty_getProperties $blockage] {
      if {[$property getName] eq "name"} {
        incr count
      }
    }
    set property [odb::dbStringProperty_find $blockage name]
    set name [expr {$property eq "NULL" ? "" : [$property getValue]}]
    set box [$blockage getBBox]
    lappend found [list $name $count [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                     [$blockage isSoft]]
  }
  unit::close_db $db
  return [lsort $found]
}

# The session kept, in this order, a gap reservation after its undone
# trial, a blockage after its undone trial, and the two insertions of the
# relief loop. The list's names must run from 1 for each prefix.
test rules_spec-3.2 {kept changes take the next free numbers, without gaps} -setup {ready session} -body {
  list $name_verdicts [list_names $session_list]
} -result {{undone kept} {congrelief_gap_1 congrelief_soft_1 congrelief_buf_1 congrelief_net_1 congrelief_buf_2 congrelief_net_2}}

part replayed session {
  set replayed_odb [unit::path session_replayed.odb]
  set session_replay [unit::tool replay $base_file -changes $session_list -output $replayed_odb]
  if {[dict get $session_replay status] != 0} {
    error "replay of the session's list ended with [dict get $session_replay status]:\
      [unit::tail_of [dict get $session_replay log] 6]"
  }
}

test rules_spec-9.1 {the kept blockage carries its own name once and is found by it} -setup {ready replayed} -body {
  set box ""
  foreach step [unit::change_steps $session_list] {
    if {[lindex $step 0] eq "blockage" && [unit::step_option $step -name] eq "congrelief_soft_1"} {
      set box [unit::step_option $step -box]
    }
  }
  set found [lsearch -all -inline -index 0 [named_blockages $session_odb] congrelief_soft_1]
  list [llength $found] [lindex $found 0 1] [expr {[lindex $found 0 2] eq $box}] [lindex $found 0 3]
} -result {1 1 1 1}

test rules_spec-9.2 {every blockage of the result carries exactly one name, that of its step} -setup {ready replayed} -body {
  lmap entry [named_blockages $session_odb] {lrange $entry 0 1}
} -result {{congrelief_gap_1 1} {congrelief_soft_1 1}}

test rules_spec-9.3 {the replay gives the same database, blockage names included} -setup {ready replayed} -body {
  list [unit::snapshot_diff [unit::snapshot $session_odb] [unit::snapshot $replayed_odb]] \
    [expr {[named_blockages $session_odb] eq [named_blockages $replayed_odb]}]
} -result {{} 1}

#------------------------------------------------------------------------------
# 8.2: cell area of standard cells only
#------------------------------------------------------------------------------

# A block with a fakeram7_64x21, taps on every row and fillers in every
# free site. Its standard cells are 20 each of eight masters and 24
# registers, all 0.27 um tall:
#
#   NAND2x1, NOR2x1   0.324 um   0.08748 um2 each
#   AOI21x1           0.432 um   0.11664 um2
#   INVx2             0.216 um   0.05832 um2
#   BUFx4, OA21x2     0.378 um   0.10206 um2 each
#   AO22x2            0.540 um   0.14580 um2
#   XOR2x1            0.648 um   0.17496 um2
#   DFFHQNx1          1.080 um   0.29160 um2
#
# 20 x 0.87480 + 24 x 0.29160 = 17.49600 + 6.99840 = 24.49440 um2
part area {} {
  set fill_script [unit::write_file [unit::path fill.tcl] {
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  }]
  set area_odb [unit::build_block area [dict create die {20 15.5} core {1.08 1.08 18.92 14.04} \
    macros {{ram0 fakeram7_64x21 12.54 1.14 R0}} cells 160 flops 24 seed 7 \
    masters [unit::repaired_masters] after_place [list $fill_script]]]
  set area_config [unit::config_for $area_odb asap7 -macros fakeram7_64x21]
  dict set area_config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}

  set analyze_config [dict replace $area_config out_dir [unit::path area_analyze_out]]
  set area_analysis [unit::tool analyze [unit::write_config area_analyze $analyze_config]]
  set relieve_config [dict replace $area_config out_dir [unit::path area_relieve_out]]
  set area_relief [unit::tool relieve [unit::write_config area_relieve $relieve_config] -lookahead 0]
  foreach {run config} [list $area_analysis $analyze_config $area_relief $relieve_config] {
    if {[dict get $run status] != 0} {
      error "a run on the area block ended with [dict get $run status]: [unit::tail_of [dict get $run log] 6]"
    }
  }
  set analysis_area [dict get [unit::report_json [dict get $analyze_config out_dir]] area]
  set relief_area [dict get [unit::report_json [dict get $relieve_config out_dir]] area]

  # Instances of the block by LEF class, and their area in um2
  set db [unit::open_db $area_odb]
  set by_class {}
  set class_area {}
  foreach inst [[unit::block_of $db] getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    dict incr by_class $class
    if {![dict exists $class_area $class]} {
      dict set class_area $class 0.0
    }
    dict set class_area $class [expr {[dict get $class_area $class]
                                      + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  unit::close_db $db

  # The block must hold what the arithmetic above counts, and the classes
  # that must be left out
  set census [list [dict get $by_class CORE] [format %.5f [dict get $class_area CORE]]]
  foreach class {BLOCK CORE_WELLTAP CORE_SPACER} {
    if {![dict exists $by_class $class]} {
      error "the area block has no $class instance"
    }
  }
  if {$census ne {184 24.49440}} {
    error "the area block's standard cells are {$census}, not 184 cells of 24.49440 um2"
  }
}

test rules_spec-6.2 {analyze and relieve report the standard-cell area, 24.494 um2} -setup {ready area} -body {
  lmap value [list [dict get $analysis_area before_um2] [dict get $relief_area before_um2] \
                [dict get $relief_area after_um2]] {format %.3f $value}
} -result {24.494 24.494 24.494}

test rules_spec-6.3 {area before is identical between analyze and relieve} -setup {ready area} -body {
  expr {[dict get $analysis_area before_um2] == [dict get $relief_area before_um2]}
} -result 1

#------------------------------------------------------------------------------
# Change-list section 5: replay failures
#------------------------------------------------------------------------------

part failures area {
  set area_fingerprint [unit::fingerprint_of [dict get $analyze_config out_dir]]
  set db [unit::open_db $area_odb]
  set u5 [[unit::block_of $db] findInst u_5]
  lassign [$u5 getLocation] u5_x u5_y
  set u5_orient [$u5 getOrient]
  unit::close_db $db

  set plain_file [unit::write_config failures [dict replace $area_config out_dir [unit::path failures_out]]]
  set floorplan_file [unit::write_config failures_floorplan [dict replace $area_config \
    out_dir [unit::path failures_out] floorplan [unit::floorplan_scripts asap7]]]

  # Each list fails at its last line
  set header "header -fingerprint $area_fingerprint -version 0.1.0 -dbu 1000\n"
  append header "change -id C1 -kind padding -hotspot H1\n"
  set cases [list \
    REPLAY   $plain_file     "swap_pins -inst no_such_inst -pins {A B}\n" \
    LEGALIZE $plain_file     "pad -insts u_5 -left 4000 -right 4000\nlegalize -insts u_5\n" \
    EXPECT   $plain_file     "expect -inst u_5 -location {[expr {$u5_x + 54}] $u5_y} -orient $u5_orient\n" \
    MACRO    $plain_file     "macro -inst ram0 -location {12540 1080} -orient R0\n" \
    MACRO    $floorplan_file "macro -inst ram0 -location {2000 1080} -orient R0\n"]
  set failure_results {}
  set index 0
  foreach {check file body} $cases {
    incr index
    set list [unit::write_file [unit::path failure_$index.changes.tcl] "$header$body"]
    set output [unit::path failure_$index.odb]
    file delete $output
    set before [unit::md5 $area_odb]
    set result [unit::tool replay $file -changes $list -output $output]
    set names [regexp -all -inline {congrelief: ([A-Z_]+):} [dict get $result output]]
    lappend failure_results [list $check [dict get $result status] [lsort -unique [lmap {all name} $names {set name}]] \
                               [file exists $output] [expr {[unit::md5 $area_odb] eq $before}]]
  }
}

test rules_spec-8.1 {failed replays exit with status 2, write nothing and leave the input alone} -setup {ready failures} -body {
  set failure_results
} -result {{REPLAY 2 REPLAY 0 1} {LEGALIZE 2 LEGALIZE 0 1} {EXPECT 2 EXPECT 0 1} {MACRO 2 MACRO 0 1} {MACRO 2 MACRO 0 1}}

unit::end
