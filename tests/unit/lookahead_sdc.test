#==============================================================================
# lookahead_sdc.test  Look-ahead timing with each mode read on the tree
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Constraints of both modes
  #------------------------------------------------------------------------------

  # One file serves both modes, and the run configuration's vars choose
  # the reduced one. On a built tree the mission mode propagates its own
  # clock and refers its inputs to the register nearest the mean clock
  # arrival, while the reduced mode leaves propagation to the session and
  # refers its inputs to a register on the busiest tree net. The leaky
  # variant leaves its global set, the broken one calls a sign-off
  # procedure that the look-ahead lacks, and the odd one puts a backslash
  # in the reduced clock's name.
  proc modes_sdc {name {variant plain}} {
    set clear [expr {$variant eq "leaky" ? "" : "unset -nocomplain ::reduced_speed"}]
    set clock_name [expr {$variant eq "odd" ? "{reduced\\core}" : "core_reduced"}]
    if {$variant eq "broken"} {
      set reference {set reference [at_mean_arrival $core]}
    } else {
      set reference {
        set busiest ""
        foreach pin [all_registers -clock_pins] {
          set sinks [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
          if {$busiest eq "" || $sinks > [lindex $busiest 1]} {
            set busiest [list $pin $sinks]
          }
        }
        set reference [lindex $busiest 0]
      }
    }
    set text [string map [list @CLEAR@ $clear @NAME@ $clock_name @REFERENCE@ $reference] {
set mode mission
if {[info exists ::reduced_speed] && $::reduced_speed} {
  set mode reduced
}
@CLEAR@

set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set inputs [get_ports in_*]

if {$mode eq "mission"} {
  create_clock -name core -period 400 [get_ports clk]
  set core [get_clocks core]
  set_clock_uncertainty -hold 25 $core
  if {$tree} {
    set_propagated_clock $core
  }

  # Port budgets
  set outside [list -clock $core]
  if {$tree && [get_property $core is_propagated]} {
    find_timing_paths -path_delay max -group_path_count 1
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
    set mean 0.0
    foreach entry $arrivals {
      set mean [expr {$mean + [lindex $entry 1]}]
    }
    set mean [expr {$mean / [llength $arrivals]}]
    set nearest ""
    foreach entry $arrivals {
      if {$nearest eq "" || abs([lindex $entry 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
        set nearest $entry
      }
    }
    lappend outside -reference_pin [lindex $nearest 0]
  }
  set_input_delay {*}$outside -max 80 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay -clock $core -max 240 [all_outputs]
  set_output_delay -clock $core -min 0 [all_outputs]
} else {
  create_clock -name @NAME@ -period 900 [get_ports clk]
  set core [all_clocks]
  create_clock -name io_reduced -period 900
  set_clock_uncertainty -hold 25 [all_clocks]

  # Port budgets
  set outside [list -clock $core]
  if {$tree} {
    @REFERENCE@
    lappend outside -reference_pin $reference
  }
  set_input_delay {*}$outside -max 20 $inputs
  set_input_delay {*}$outside -min 10 $inputs
  set_output_delay -clock [get_clocks io_reduced] -max 450 [all_outputs]
  set_output_delay -clock [get_clocks io_reduced] -min 0 [all_outputs]
}
}]
    return [unit::write_file [unit::path $name.sdc] [string trimleft $text]]
  }
  set plain_sdc  [modes_sdc modes]
  set leaky_sdc  [modes_sdc modes_leaky leaky]
  set broken_sdc [modes_sdc modes_broken broken]
  set odd_sdc    [modes_sdc modes_odd odd]
  set reduced_vars {reduced_speed 1}

  #------------------------------------------------------------------------------
  # Block and its look-ahead database
  #------------------------------------------------------------------------------

  set base [unit::build_block sdc_block [list die {16 16} core {1.08 1.08 14.92 14.92} flops 40 \
                                           cells 200 seed 5 sdc $plain_sdc]]
  set config [unit::config_for $base asap7]
  dict set config modes [dict create \
    mission [dict create sdc $plain_sdc] \
    reduced [dict create sdc $plain_sdc vars $reduced_vars]]
  dict set config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  set config_file [unit::write_config lookahead_sdc $config]

  # Hold repair is left out, so that the failing hold paths from the
  # inputs keep telling the port budgets apart
  set lookahead_odb [unit::tree_stage $base $config $plain_sdc [unit::path lookahead.odb] 0]

  #------------------------------------------------------------------------------
  # One-mode sessions
  #------------------------------------------------------------------------------

  # Liberty is read in the run configuration's order, slow corner first.
  # With the fast corner read first, one TNS figure of this block moves
  # by 0.5 ps.
  proc session {name script} {
    set text "suppress_message STA 1111\nsuppress_message STA 1212\n"
    foreach file [concat [dict get $::config corners slow liberty] [dict get $::config corners fast liberty]] {
      append text "read_liberty [list $file]\n"
    }
    foreach corner {slow fast} {
      append text "define_scene $corner -liberty [list [dict get $::config corners $corner liberty]]\n"
    }
    append text "read_db [list $::lookahead_odb]\n$script\nputs SESSION_DONE\n"
    set file [unit::write_file [unit::path $name.tcl] $text]
    set log [unit::path $name.log]
    if {[catch {exec openroad -exit -no_init -threads 1 $file > $log 2>@1}]
        || [string first SESSION_DONE [unit::read_file $log]] < 0} {
      error "$name failed: [unit::tail_of $log 20]"
    }
    return [unit::read_file $log]
  }

  # Figures with the clocks propagated, then with every clock ideal
  proc one_mode {name sdc vars tree} {
    set text ""
    if {$tree} {
      append text "set ::clock_tree_built 1\n"
    }
    dict for {variable value} $vars {
      append text "set ::$variable [list $value]\n"
    }
    append text "read_sdc [list $sdc]\n"
    append text "source [list [dict get $::config rc_script]]\n"
    append text "source [list [dict get $::config route_script]]\n"
    append text {
      foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
          set_propagated_clock $clock
        }
      }
      foreach clock [all_clocks] {
        puts "CLOCK [list [get_name $clock] [$clock is_virtual] [$clock is_propagated]]"
      }

      # Sign-off's analyses
      set sta_crpr_enabled 1
      set sta_recovery_removal_checks_enabled 1
      set sta_gated_clock_checks_enabled 1
      if {![sta::crpr_enabled] || ![sta::recovery_removal_checks_enabled] || ![sta::gated_clk_checks_enabled]} {
        error "sign-off analyses stay off"
      }

      if {![grt::have_routes]} {
        error "no global routes in the database"
      }
      estimate_parasitics -global_routing

      proc figures {} {
        set result {}
        foreach scene {slow fast} {
          foreach {check key} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -sort_by_slack] {
              set slack [expr {[$end slack] * 1e9}]
              if {$worst eq "" || $slack < $worst} {
                set worst $slack
              }
            }
            if {$worst eq ""} {
              error "no $key path in scene $scene"
            }
            set total 0.0
            foreach end [find_timing_paths -path_delay $check -scenes $scene -slack_max 0 \
                           -group_path_count 1000000 -endpoint_path_count 1] {
              set total [expr {$total + min(0.0, [$end slack] * 1e9)}]
            }
            dict set result $scene ${key}_wns_ns [format %.4f $worst]
            dict set result $scene ${key}_tns_ns [format %.4f $total]
          }
        }
        return $result
      }
      puts "FIGURES propagated [list [figures]]"
      foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
          unset_propagated_clock $clock
        }
      }
      puts "FIGURES ideal [list [figures]]"
    }
    set output [session $name $text]
    set result [dict create clocks {}]
    foreach {- kind figures} [regexp -all -inline -line {^FIGURES (\S+) (.*)$} $output] {
      dict set result $kind [lindex $figures 0]
    }
    foreach {- clock} [regexp -all -inline -line {^CLOCK (.*)$} $output] {
      dict lappend result clocks $clock
    }
    if {![dict exists $result propagated] || ![dict exists $result ideal]} {
      error "$name gave no figures"
    }
    return $result
  }

  set reference [dict create \
    mission [one_mode mission_tree $plain_sdc {} 1] \
    reduced [one_mode reduced_tree $plain_sdc $reduced_vars 1]]
  set without_tree [dict create \
    mission [one_mode mission_plain $plain_sdc {} 0] \
    reduced [one_mode reduced_plain $plain_sdc $reduced_vars 0]]

  #------------------------------------------------------------------------------
  # Measurements
  #------------------------------------------------------------------------------

  unit::load_package
  proc measured {name config_file} {
    congrelief::reset
    congrelief::config::read $config_file
    set dir [unit::path $name]
    file delete -force $dir
    file mkdir $dir
    return [congrelief::lookahead::measure $::lookahead_odb $dir $::base]
  }
  set measured [measured measure $config_file]

  # Figures more than 0.1 ps apart
  proc mismatches {metrics mode figures} {
    set lines {}
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      if {![dict exists $metrics scenes $scene]} {
        lappend lines "no scene $scene"
        continue
      }
      foreach key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {
        set got [dict get $metrics scenes $scene $key]
        set want [dict get $figures $corner $key]
        if {abs($got - $want) > 0.0001 + 1e-9} {
          lappend lines "$scene $key $got, one-mode session $want"
        }
      }
    }
    return $lines
  }

  # Largest difference of two readings, in ns
  proc largest_difference {first second} {
    set largest 0.0
    foreach corner {slow fast} {
      foreach key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {
        set largest [expr {max($largest, abs([dict get $first $corner $key] - [dict get $second $corner $key]))}]
      }
    }
    return $largest
  }

  #------------------------------------------------------------------------------
  # Relief runs that stop at the initial look-ahead
  #------------------------------------------------------------------------------

  # The stand-in look-ahead hands back the database built above and leaves
  # a marker, so that a stop after it comes from the measurement
  set stopped {}
  proc stopped_run {name sdc} {
    if {[dict exists $::stopped $name]} {
      return [dict get $::stopped $name]
    }
    set marker [unit::path $name.lookahead_done]
    file delete $marker
    set stand_in [unit::write_file [unit::path ${name}_lookahead.tcl] \
      [string map [list @DB@ $::lookahead_odb @MARKER@ $marker] {
        file copy -force {@DB@} [file join $::env(CONGRELIEF_LOOKAHEAD_OUT) lookahead.odb]
        close [open {@MARKER@} w]
      }]]
    set run $::config
    dict set run modes mission sdc $sdc
    dict set run modes reduced sdc $sdc
    dict set run lookahead [dict create script $stand_in enable 1 vars {}]
    dict set run out_dir [unit::path ${name}_out]
    set result [unit::tool relieve [unit::write_config $name $run]]
    dict set result lookahead_done [file exists $marker]
    dict set result tags [lmap {- tag} [regexp -all -inline {congrelief: ([A-Z_]+): } [dict get $result output]] {
      set tag
    }]
    dict set ::stopped $name $result
    return $result
  }
}

#------------------------------------------------------------------------------
# Figures of the four scenes
#------------------------------------------------------------------------------

# The modes differ in clock, period and port budgets, and the tree moves
# the port budgets, so a mix-up of modes or a mode read without the tree
# shows in the figures.
test lookahead_sdc-1 {each scene's setup and hold equal a one-mode session of its mode on the tree} -setup unit::ready -body {
  set lines {}
  foreach mode {mission reduced} {
    lappend lines {*}[mismatches $measured $mode [dict get $reference $mode propagated]]
  }
  set modes_differ [expr {[largest_difference [dict get $reference mission propagated] \
                             [dict get $reference reduced propagated]] > 0.001}]
  set tree_matters [lmap mode {mission reduced} {
    expr {[largest_difference [dict get $reference $mode propagated] [dict get $without_tree $mode propagated]] > 0.001}
  }]
  list $lines $modes_differ $tree_matters
} -result {{} 1 {1 1}}

# The worst setup path of either mode at the slow corner starts at a
# register, so its slack does not depend on how the inputs were read, and
# ideal clocks would drop the launch register's insertion delay (about
# 90 ps) from it.
test lookahead_sdc-2 {both modes are timed with propagated clocks} -setup unit::ready -body {
  lmap mode {mission reduced} {
    set got [dict get $measured scenes ${mode}_slow setup_wns_ns]
    set propagated [dict get $reference $mode propagated slow setup_wns_ns]
    set ideal [dict get $reference $mode ideal slow setup_wns_ns]
    set unresolved [dict get $without_tree $mode propagated slow setup_wns_ns]
    list $mode [expr {abs($propagated - $unresolved) <= 0.0001 + 1e-9}] \
      [expr {abs($got - $ideal) > 0.020}] [expr {abs($got - $propagated) <= 0.0001 + 1e-9}]
  }
} -result {{mission 1 1 1} {reduced 1 1 1}}

# The reduced mode is read first and leaves its global set, so a session
# shared with the mission mode would read that mode as reduced as well.
test lookahead_sdc-3 {each mode is read in a session of its own} -setup unit::ready -body {
  set leaky $config
  dict set leaky modes [dict create \
    reduced [dict create sdc $leaky_sdc vars $reduced_vars] \
    mission [dict create sdc $leaky_sdc]]
  set metrics [measured measure_leaky [unit::write_config lookahead_sdc_leaky $leaky]]
  set lines {}
  foreach mode {reduced mission} {
    set vars [expr {$mode eq "reduced" ? $reduced_vars : {}}]
    lappend lines {*}[mismatches $metrics $mode [dict get [one_mode ${mode}_leaky $leaky_sdc $vars 1] propagated]]
  }
  set lines
} -result {}

test lookahead_sdc-4 {a mode with a virtual clock is measured without a stop} -setup unit::ready -body {
  set virtual {}
  foreach clock [dict get $reference reduced clocks] {
    lassign $clock name is_virtual is_propagated
    if {$is_virtual} {
      lappend virtual [list $name $is_propagated]
    }
  }
  list $virtual [lsort [dict keys [dict get $measured scenes]]]
} -result {{{io_reduced 0}} {mission_fast mission_slow reduced_fast reduced_slow}}

#------------------------------------------------------------------------------
# Stops
#------------------------------------------------------------------------------

# The broken variant reads on the input, where its tree branch is not
# taken
test lookahead_sdc-5 {a mode whose constraints do not read on the tree stops the run with LOOKAHEAD} -setup unit::ready -body {
  set result [stopped_run broken $broken_sdc]
  list [dict get $result status] [dict get $result lookahead_done] [dict get $result tags]
} -result {1 1 LOOKAHEAD}

test lookahead_sdc-6 {the stop names the mode whose constraints do not read} -setup unit::ready -body {
  set result [stopped_run broken $broken_sdc]
  set lines [lsearch -all -inline -regexp [split [dict get $result output] \n] {congrelief: LOOKAHEAD: }]
  list [llength $lines] [regexp {\mreduced\M} [join $lines]] [regexp {\mmission\M} [join $lines]]
} -result {1 1 0}

# write_sdc gives a clock name with a backslash back without it, so the
# written file creates another clock and its propagation finds nothing.
# The first two sessions show that round trip alone.
test lookahead_sdc-7 {a clock left ideal on the tree stops the run with LOOKAHEAD} -setup unit::ready -body {
  set written [unit::path odd_written.sdc]
  session odd_write [join [list \
    "set ::clock_tree_built 1" \
    "set ::reduced_speed 1" \
    [list read_sdc $odd_sdc] \
    {foreach clock [all_clocks] {if {![$clock is_virtual]} {set_propagated_clock $clock}}} \
    [list write_sdc -no_timestamp $written]] \n]
  set output [session odd_read [join [list \
    [list read_sdc $written] \
    {foreach clock [all_clocks] {puts "CLOCK [list [get_name $clock] [$clock is_virtual] [$clock is_propagated]]"}}] \n]]
  set ideal {}
  foreach {- clock} [regexp -all -inline -line {^CLOCK (.*)$} $output] {
    lassign $clock name is_virtual is_propagated
    if {!$is_virtual && !$is_propagated} {
      lappend ideal $name
    }
  }
  set result [stopped_run odd $odd_sdc]
  list $ideal [dict get $result status] [dict get $result lookahead_done] [dict get $result tags]
} -result {reducedcore 1 1 LOOKAHEAD}

unit::end
