#==============================================================================
# timeguard.test  Run-time guard on trials, freeze guard on slow setup
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Relief runs against the time guard
  #------------------------------------------------------------------------------

  # A cluster under a region without tracks overflows in every GCell, and
  # its cells are padding candidates
  set route [unit::write_file [unit::path route.tcl] {
    set_global_routing_layer_adjustment M2-M7 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment {2.28 2.28 5.13 6.84} -layer $layer -adjustment 1.0
    }
  }]
  set hot [unit::build_block hot [dict create \
    die {20 14} core {2.28 2.28 14.25 6.84} cells 200 flops 24 reach 2.0 seed 3 \
    sdc [unit::write_sdc hot_func 400] masters [unit::repaired_masters] \
    clusters {{2.28 2.28 5.70 6.84 0.7} {5.70 2.28 14.25 6.84 0.3}} route_script $route]]

  # The kit's full AO and OA views, not the trimmed copies, so that the
  # load takes seconds
  proc full_liberty {corner} {
    set files {}
    foreach file [unit::liberty asap7 $corner] {
      if {[regexp {^(asap7sc7p5t_(AO|OA)_RVT_[A-Z]+_nldm_[0-9]+\.lib)\.} [file tail $file] -> name]} {
        set file [unit::require_file $unit::flow/asap7/lib/NLDM/$name.gz]
      }
      lappend files $file
    }
    return $files
  }

  # Look-ahead off, so the reserve of the guard is the outputs alone, at
  # the measured load time, and the replays of the hundred feedback rounds
  # are not reserved. The load of this block takes seconds, so each run
  # sets the load time that the guard sees: 61 s is above a one-minute
  # budget, and 100 s is within two hours but would not be with the
  # rounds' replays added. trial_min 0 leaves the reserve alone as the
  # guard.
  set rounds 100
  proc time_config {name time_min} {
    set config [unit::config_for $::hot asap7]
    dict set config corners [dict create slow [dict create liberty [full_liberty slow]] \
                               fast [dict create liberty [full_liberty fast]]]
    dict set config route_script $::route
    dict set config out_dir [unit::path ${name}_out]
    dict set config caps {padding 1 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000 pin_density 1000}
    dict set config budgets [dict create setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 \
                               area_pct 3 rounds $::rounds time_min $time_min trial_min 0]
    return $config
  }

  # Relief in its own openroad process, with the load time replaced as
  # soon as it is measured, which prints the load time the guard used
  proc relieve {name config load} {
    set file [unit::write_config $name $config]
    set script [unit::write_file [unit::path $name.relieve.tcl] \
      [string map [list @SRC@ [list [file join $unit::root src]] @CONFIG@ [list $file] \
                     @LOAD@ [list $load]] {
        lappend auto_path @SRC@
        package require congrelief
        trace add variable ::congrelief::trial::load_seconds write \
          [list apply {{load args} {set ::congrelief::trial::load_seconds $load}} @LOAD@]
        set status [congrelief::relieve_congestion @CONFIG@ -lookahead 0]
        puts "RELIEF STATUS $status"
        puts "RELIEF LOAD $::congrelief::trial::load_seconds"
      }]]
    set log [unit::path $name.relieve.log]
    catch {exec timeout $unit::timeout openroad -exit -no_init -threads 1 $script > $log 2>@1}
    set output [unit::read_file $log]
    if {![regexp -line {^RELIEF LOAD ([0-9.eE+-]+)$} $output -> load]} {
      error "relief run $name did not finish: [unit::tail_of $log 8]"
    }
    set out_dir [dict get $config out_dir]
    return [dict create load $load out_dir $out_dir report [unit::report_json $out_dir] \
              changes [file join $out_dir changes.tcl]]
  }

  set stopped [relieve stopped [time_config stopped 1] 61.0]
  set free    [relieve free [time_config free 120] 100.0]

  #------------------------------------------------------------------------------
  # Freeze guard
  #------------------------------------------------------------------------------

  set slow_scenes {func_slow slow_slow}
  set fast_scenes {func_fast slow_fast}
  set clock_net clk

  # Worst slow-corner setup slack of every path through each pin, in
  # seconds, with the pin's own slack property in user units
  proc path_table {} {
    set table {}
    foreach pin [get_pins -hierarchical *] {
      set worst ""
      foreach end [find_timing_paths -through $pin -path_delay max -scenes $::slow_scenes \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < $worst} {
          set worst [$end slack]
        }
      }
      set net [$pin net]
      dict set table [get_full_name $pin] [dict create \
        inst  [get_full_name [$pin instance]] \
        net   [expr {$net eq "NULL" || $net eq "" ? "" : [get_full_name $net]}] \
        slack $worst \
        property [get_property $pin slack_max]]
    }
    return $table
  }

  proc worst_slack {scenes} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -scenes $scenes -group_path_count 1 \
                   -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
    return $worst
  }

  set guard_db [unit::build_block guard {seed 5}]
  set guard_config [unit::config_for $guard_db asap7]
  dict set guard_config out_dir [unit::path guard_out]

  # The slower Liberty given as the fast corner puts fast scenes below the
  # band on paths whose slow-corner slack is above it
  set swapped_config $guard_config
  dict set swapped_config corners [dict create \
    slow [dict get $guard_config corners fast] fast [dict get $guard_config corners slow]]
  dict set swapped_config out_dir [unit::path swapped_out]
  set swapped_file [unit::write_config swapped $swapped_config]
  set script [unit::write_file [unit::path swapped.tcl] [string map [list \
    @SRC@ [list [file join $unit::root src]] @CONFIG@ [list $swapped_file] \
    @RESULT@ [list [unit::path swapped.result]] \
    @TABLE@ [list proc path_table {} [info body path_table]] \
    @WORST@ [list proc worst_slack {scenes} [info body worst_slack]]] {
      lappend auto_path @SRC@
      package require congrelief
      set slow_scenes {func_slow slow_slow}
      @TABLE@
      @WORST@
      congrelief::analyze @CONFIG@
      set slow [worst_slack $slow_scenes]
      set band_ns [expr {$slow * 1e9 + 0.05}]
      set result [dict create band_ns $band_ns slow $slow \
                    fast [worst_slack {func_fast slow_fast}] table [path_table] \
                    guard [congrelief::timer::guard_set $band_ns]]
      set handle [open @RESULT@ w]
      puts $handle $result
      close $handle
    }]]
  set log [unit::path swapped.log]
  catch {exec timeout $unit::timeout openroad -exit -no_init -threads 1 $script > $log 2>@1}
  if {![file exists [unit::path swapped.result]]} {
    error "guard run with exchanged corners did not finish: [unit::tail_of $log 8]"
  }
  set swapped [unit::read_file [unit::path swapped.result]]

  unit::load_package
  congrelief::analyze [unit::write_config guard $guard_config]
  set table [path_table]
  set slow_wns [worst_slack $slow_scenes]
  set fast_wns [worst_slack $fast_scenes]
}

#------------------------------------------------------------------------------
# Time guard
#------------------------------------------------------------------------------

# Hot spots whose reason names the time guard
proc time_stopped_spots {report} {
  set ids {}
  foreach spot [dict get $report hotspots] {
    if {[regexp -nocase {time guard} [dict get $spot reason]]} {
      lappend ids [dict get $spot id]
    }
  }
  return $ids
}

proc tried_count {report} {
  set count 0
  dict for {kind counts} [dict get $report caps] {
    incr count [dict get $counts tried]
  }
  return $count
}

proc change_count {file} {
  return [llength [lsearch -all -index 0 [unit::change_steps $file] change]]
}

test timeguard-1 {an output reserve above the one-minute budget leaves every candidate untried} -setup unit::ready -body {
  set report [dict get $stopped report]
  list [expr {[dict get $stopped load] > 60}] \
    [dict get $report runtime trials] [llength [dict get $report changes]] \
    [tried_count $report] [change_count [dict get $stopped changes]]
} -result {1 0 0 0 0}

test timeguard-2 {the report counts the candidates that the time guard left} -setup unit::ready -body {
  set report [dict get $stopped report]
  set count [dict get $report runtime time_stopped]
  list [expr {$count > 0}] [expr {$count >= [llength [time_stopped_spots $report]]}]
} -result {1 1}

# A spot tried in the free run had candidates, and the stopped run starts
# from the same database
test timeguard-3 {every spot with candidates gives the time guard as its reason} -setup unit::ready -body {
  set had {}
  foreach spot [dict get $free report hotspots] {
    if {[llength [dict get $spot changes tried]] > 0} {
      lappend had [dict get $spot id]
    }
  }
  set named [time_stopped_spots [dict get $stopped report]]
  set missing {}
  foreach id $had {
    if {$id ni $named} {
      lappend missing $id
    }
  }
  list [expr {[llength $had] > 0}] $missing
} -result {1 {}}

test timeguard-4 {with two hours and no look-ahead the rounds' replays are not reserved} -setup unit::ready -body {
  set report [dict get $free report]
  set load [dict get $free load]
  list [expr {$load < 120 * 60 - [dict get $report runtime seconds] && (1 + $rounds) * $load > 120 * 60}] \
    [expr {[dict get $report runtime trials] >= 1}] [expr {[llength [dict get $report changes]] >= 1}] \
    [dict get $report runtime time_stopped] [time_stopped_spots $report]
} -result {1 1 1 0 {}}

#------------------------------------------------------------------------------
# Freeze guard
#------------------------------------------------------------------------------

# Instances with a pin on a path whose slow-corner slack is below the band,
# and the nets of those pins
proc expected_guard {table band_ns} {
  set instances {}
  set nets {}
  dict for {pin entry} $table {
    set slack [dict get $entry slack]
    if {$slack eq "" || $slack >= $band_ns * 1e-9} {
      continue
    }
    dict set instances [dict get $entry inst] 1
    if {[dict get $entry net] ni [list "" $::clock_net]} {
      dict set nets [dict get $entry net] 1
    }
  }
  return [dict create instances [lsort [dict keys $instances]] nets [lsort [dict keys $nets]]]
}

# Nets of some instances, the clock left out
proc nets_of {table instances} {
  set nets {}
  dict for {pin entry} $table {
    if {[dict get $entry inst] in $instances && [dict get $entry net] ni [list "" $::clock_net]} {
      dict set nets [dict get $entry net] 1
    }
  }
  return [dict keys $nets]
}

# Differences between a guard set and the expected one: the instance sets
# must be equal, every net of a path below the band frozen, and every frozen
# net one of a frozen cell
proc guard_problems {table guard band_ns} {
  set expected [expected_guard $table $band_ns]
  set frozen [lsort [dict keys [dict get $guard instances]]]
  set problems {}
  foreach inst [dict get $expected instances] {
    if {$inst ni $frozen} {
      lappend problems "$inst is on a path below the band but not frozen"
    }
  }
  foreach inst $frozen {
    if {$inst ni [dict get $expected instances]} {
      lappend problems "$inst is frozen but on no path below the band"
    }
  }
  foreach net [dict get $expected nets] {
    if {![dict exists $guard nets $net]} {
      lappend problems "net $net is on a path below the band but not frozen"
    }
  }
  set allowed [nets_of $table $frozen]
  foreach net [dict keys [dict get $guard nets]] {
    if {$net ni $allowed} {
      lappend problems "net $net is frozen but belongs to no frozen cell"
    }
  }
  return [lrange $problems 0 9]
}

proc instance_count {table} {
  set instances {}
  dict for {pin entry} $table {
    if {[dict get $entry slack] ne ""} {
      dict set instances [dict get $entry inst] 1
    }
  }
  return [dict size $instances]
}

test timeguard-5 {no fast scene within the band: exactly the cells on slow paths below it} -setup unit::ready -body {
  set band_ns [expr {($slow_wns + $fast_wns) * 0.5e9}]
  set count [llength [dict get [expected_guard $table $band_ns] instances]]
  list [expr {$slow_wns < $band_ns * 1e-9 && $band_ns * 1e-9 <= $fast_wns}] \
    [expr {$count > 0 && $count < [instance_count $table]}] \
    [guard_problems $table [congrelief::timer::guard_set $band_ns] $band_ns]
} -result {1 1 {}}

# The slack property of a register's clock pin lies below every path
# through the register, so a band between the two must not freeze it
proc register_window {table fast_wns slow_wns} {
  set best {}
  dict for {pin entry} $table {
    if {![string match reg_*/CLK $pin]} {
      continue
    }
    set inst [dict get $entry inst]
    set floor $fast_wns
    dict for {other item} $table {
      if {[dict get $item inst] eq $inst && [dict get $item slack] ne ""} {
        set floor [expr {min($floor, [dict get $item slack])}]
      }
    }
    set low [expr {[dict get $entry property] * 1e-12}]
    set width [expr {$floor - max($low, $slow_wns)}]
    if {$width > 2e-12 && ($best eq "" || $width > [lindex $best 1])} {
      set best [list $inst $width [expr {(max($low, $slow_wns) + $floor) * 0.5e9}]]
    }
  }
  return $best
}

test timeguard-6 {a register whose clock pin alone is below the band is not frozen} -setup unit::ready -body {
  set window [register_window $table $fast_wns $slow_wns]
  if {$window eq ""} {
    error "no register has a clock-pin slack below all its paths, so the case cannot be set up"
  }
  lassign $window inst width band_ns
  set guard [congrelief::timer::guard_set $band_ns]
  list [expr {$inst in [dict get [expected_guard $table $band_ns] instances]}] \
    [guard_problems $table $guard $band_ns]
} -result {0 {}}

test timeguard-7 {a fast scene within the band: still exactly the cells on slow paths below it} -setup unit::ready -body {
  set band_ns [expr {$fast_wns * 1e9 + 0.05}]
  list [expr {$fast_wns < $band_ns * 1e-9}] \
    [expr {[llength [dict get [expected_guard $table $band_ns] instances]] > 0}] \
    [guard_problems $table [congrelief::timer::guard_set $band_ns] $band_ns]
} -result {1 1 {}}

# Instances with any pin whose slack over every scene is below the band
proc any_scene_instances {table band_ns} {
  set instances {}
  dict for {pin entry} $table {
    set property [dict get $entry property]
    if {[string is double -strict $property] && $property < $band_ns * 1e3} {
      dict set instances [dict get $entry inst] 1
    }
  }
  return [dict keys $instances]
}

test timeguard-8 {fast scenes slower than slow ones: only slow-corner paths freeze} -setup unit::ready -body {
  set band_ns [dict get $swapped band_ns]
  set swapped_table [dict get $swapped table]
  set expected [dict get [expected_guard $swapped_table $band_ns] instances]
  list [expr {[dict get $swapped fast] < $band_ns * 1e-9}] [expr {[llength $expected] > 0}] \
    [expr {[llength [any_scene_instances $swapped_table $band_ns]] > [llength $expected]}] \
    [guard_problems $swapped_table [dict get $swapped guard] $band_ns]
} -result {1 1 1 {}}

unit::end
