#==============================================================================
# calibrate.test  Map allowances calibrated by the initial look-ahead
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block, run configuration and a look-ahead database
  #------------------------------------------------------------------------------

  # A hold uncertainty of 60 ps leaves register paths short of hold at
  # ideal clocks, and the hold repair after the tree then adds buffers.
  # The slow mode's 80 ps makes it the worse of the two.
  set func_sdc [unit::write_sdc calibrate_mode_func 400 "set_clock_uncertainty -hold 60 \[get_clocks clk\]\n"]
  set slow_sdc [unit::write_sdc calibrate_mode_slow 800 "set_clock_uncertainty -hold 80 \[get_clocks clk\]\n"]

  # Sixty registers on a small die, so that some GCells hold several sinks
  set flops 60
  set base [unit::build_block calibrate [list die {16 16} core {1.08 1.08 14.92 14.92} flops $flops \
                                           cells 250 seed 5 sdc $func_sdc]]

  set config [unit::config_for $base asap7]
  dict set config modes [dict create func [dict create sdc $func_sdc] slow [dict create sdc $slow_sdc]]
  dict set config thresholds {clock_tracks_per_sink 0.4 hold_buffer_tracks 1.5}
  dict set config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  set config_file [unit::write_config calibrate $config]

  # Look-ahead database
  set lookahead_odb [unit::tree_stage $base $config $func_sdc [unit::path lookahead.odb]]

  # The look-ahead is measured in its own process, as a run measures it
  unit::load_package
  congrelief::reset
  congrelief::config::read $config_file
  set measure_dir [unit::path measure]
  file mkdir $measure_dir
  set measured [congrelief::lookahead::measure $lookahead_odb $measure_dir $base]
  set measured_file [file join $measure_dir metrics.tcl]

  #------------------------------------------------------------------------------
  # Input loaded as a relief run loads it
  #------------------------------------------------------------------------------

  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read $config_file
  congrelief::liberty::hold_limit
  congrelief::load::run
  congrelief::grid::restore_routes
  congrelief::grid::find_clock_nets
  congrelief::timer::update
  set raw [congrelief::grid::subtract_clock_usage [congrelief::grid::read_router_grid]]
  set thresholds [dict get $congrelief::config thresholds]
  set block [ord::get_db_block]
  set layers [dict keys [dict get $raw layers]]

  # Map from the raw reading, with the configured thresholds each time,
  # since a calibration writes k and r back into them
  proc map_with {metrics} {
    dict set ::congrelief::config thresholds $::thresholds
    set ::congrelief::grid $::raw
    return [congrelief::grid::add_allowances $::raw $metrics]
  }

  proc value_of {table args} {
    if {[dict exists $table {*}$args]} {
      return [dict get $table {*}$args]
    }
    return 0
  }

  # Sum of one allowance part over the layers of a direction, or over all
  proc part_sum {part {direction ""}} {
    set sum 0.0
    dict for {layer entries} $congrelief::grid::allowance {
      if {$direction ne "" && [dict get $::raw layers $layer dir] ne $direction} {
        continue
      }
      dict for {key parts} $entries {
        set sum [expr {$sum + [value_of $parts $part]}]
      }
    }
    return $sum
  }

  # GCell layers of the input's map whose usage differs from a table of
  # layer to GCell to tracks
  proc usage_mismatches {grid table} {
    set count 0
    foreach layer $::layers {
      for {set column 0} {$column < [dict get $grid cols]} {incr column} {
        for {set row 0} {$row < [dict get $grid rows]} {incr row} {
          if {[value_of $grid use $layer $column,$row] != [value_of $table $layer $column,$row]} {
            incr count
          }
        }
      }
    }
    return $count
  }

  # Hold buffers expected at ideal clocks, from each register's worst hold
  # slack over the fast scenes: ceil((hold_short_ns - h) / d)
  proc expected_hold {} {
    set short [dict get $::thresholds hold_short_ns]
    set delay [dict get $::congrelief::config hold_limit ns]
    set total 0
    for {set index 0} {$index < $::flops} {incr index} {
      set worst 1e9
      foreach scene {func_fast slow_fast} {
        foreach end [find_timing_paths -path_delay min -scenes $scene -to [get_pins reg_$index/D]] {
          set worst [expr {min($worst, [$end slack] * 1e9)}]
        }
      }
      if {$worst < $short} {
        incr total [expr {int(ceil(($short - $worst) / $delay - 1e-9))}]
      }
    }
    return $total
  }

  # Routing layers of a direction, lowest first
  proc layers_of {direction} {
    return [lmap layer $::layers {expr {[dict get $::raw layers $layer dir] eq $direction ? $layer : [continue]}}]
  }
  set clock_h [lindex [layers_of H] 1]
  set other_h [lindex [layers_of H] 2]
  set clock_v [lindex [layers_of V] 1]

  # Look-ahead figures chosen for the test: 120 clock tracks (k = 1.0 on
  # 60 sinks), five tree cells of 7 sites, and six hold buffers of 4 sites
  # on two new nets of 5 and 3 tracks and on an input net that grew by 2
  set split_net [[[[$block findInst reg_0] findITerm D] getNet] getName]
  set sinks_at {}
  foreach iterm [congrelief::grid::clock_sinks] {
    dict incr sinks_at [congrelief::grid::iterm_gcell $iterm]
  }
  lassign [lsort -integer -decreasing -stride 2 -index 1 $sinks_at] sink_key most_sinks
  set used_keys [dict keys [value_of $raw use $clock_h]]
  set busy ""
  foreach key $used_keys {
    if {[value_of $raw use $clock_h $key] >= 3} {
      set busy $key
      break
    }
  }
  set empty ""
  for {set column 0} {$column < [dict get $raw cols] && $empty eq ""} {incr column} {
    for {set row 0} {$row < [dict get $raw rows]} {incr row} {
      if {![dict exists $raw use $clock_v $column,$row]} {
        set empty $column,$row
        break
      }
    }
  }
  set la_use [dict get $raw use]
  dict set la_use $clock_h $busy [expr {[dict get $raw use $clock_h $busy] - 3}]
  dict set la_use $clock_v $empty 4
  dict set la_use $other_h $sink_key [expr {[value_of $raw use $other_h $sink_key] + 5}]
  set figures [dict create \
    edges     [list $congrelief::grid::x_edges $congrelief::grid::y_edges] \
    use       $la_use \
    clock_use [dict create $clock_h {0,0 40} $other_h {1,0 20} $clock_v {0,1 60}] \
    added     [dict create \
                 tree_cells [lmap index {1 2 3 4 5} {list clkbuf_$index 0,0 7}] \
                 hold_cells [lmap index {1 2 3 4 5 6} {list hold$index 0,0 4}] \
                 hold_nets  [dict create net_a 5 net_b 3 $split_net \
                               [expr {[congrelief::grid::net_tracks $split_net] + 2}]]]]
}

#------------------------------------------------------------------------------
# Look-ahead measurement
#------------------------------------------------------------------------------

test calibrate-1 {the look-ahead lists its tree cells and hold buffers with GCell and sites} -setup unit::ready -body {
  set added [dict get $measured added]
  set valid {{key} {
    lassign [split $key ,] column row
    expr {$column >= 0 && $column < [dict get $::raw cols] && $row >= 0 && $row < [dict get $::raw rows]}
  }}
  set tree_ok 1
  foreach cell [dict get $added tree_cells] {
    lassign $cell name key sites
    if {![regexp {^clk} $name] || ![apply $valid $key] || $sites < 1} {
      set tree_ok 0
    }
  }
  set hold_ok 1
  foreach cell [dict get $added hold_cells] {
    lassign $cell name key sites
    if {![regexp {^hold[0-9]+$} $name] || ![apply $valid $key] || $sites < 1} {
      set hold_ok 0
    }
  }
  set nets_ok [expr {[dict size [dict get $added hold_nets]] > [llength [dict get $added hold_cells]]}]
  list [expr {[llength [dict get $added tree_cells]] > 0}] [expr {[llength [dict get $added hold_cells]] > 0}] \
    $tree_ok $hold_ok $nets_ok
} -result {1 1 1 1 1}

test calibrate-2 {the look-ahead's usage per layer and grid are those of its database} -setup unit::ready -body {
  set db [unit::open_db $lookahead_odb]
  set gcells [[unit::block_of $db] getGCellGrid]
  set mismatches 0
  foreach layer $layers {
    set object [[$db getTech] findLayer $layer]
    for {set column 0} {$column < [dict get $raw cols]} {incr column} {
      for {set row 0} {$row < [dict get $raw rows]} {incr row} {
        if {int([$gcells getUsage $object $column $row]) != [value_of $measured use $layer $column,$row]} {
          incr mismatches
        }
      }
    }
  }
  set edges [list [$gcells getGridX] [$gcells getGridY]]
  unit::close_db $db
  set clock_sum 0
  dict for {layer entries} [dict get $measured clock_use] {
    dict for {key value} $entries {
      incr clock_sum $value
    }
  }
  list $mismatches [expr {$edges eq [dict get $measured edges]}] \
    [expr {$clock_sum == [dict get $measured clock_tracks] && $clock_sum > 0}]
} -result {0 1 1}

#------------------------------------------------------------------------------
# Without the look-ahead
#------------------------------------------------------------------------------

test calibrate-3 {uncalibrated, k and r keep their values, m is 1, b is 0, no local allowance} -setup unit::ready -body {
  map_with ""
  set figures_now $congrelief::grid::calibration
  list [dict get $figures_now calibrated] [dict get $figures_now k] [dict get $figures_now r] \
    [dict get $figures_now m] [dict get $figures_now b] [part_sum local]
} -result {0 0.4 1.5 1.0 0.0 0.0}

test calibrate-4 {uncalibrated, the tree allowance is k per sink in each direction} -setup unit::ready -body {
  map_with ""
  set sinks [llength [congrelief::grid::clock_sinks]]
  list $sinks [format %.6f [part_sum tree H]] [format %.6f [part_sum tree V]]
} -result [list 60 [format %.6f [expr {0.4 * 60}]] [format %.6f [expr {0.4 * 60}]]]

test calibrate-5 {uncalibrated, the hold allowance holds r per expected buffer on the lowest two layers} -setup unit::ready -body {
  map_with ""
  set expected [expected_hold]
  set low [lrange $layers 0 1]
  set elsewhere 0.0
  dict for {layer entries} $congrelief::grid::allowance {
    if {$layer ni $low} {
      dict for {key parts} $entries {
        set elsewhere [expr {$elsewhere + [value_of $parts hold]}]
      }
    }
  }
  set width [expr {[[[ord::get_db] findMaster [dict get $congrelief::config hold_limit buffer]] getWidth] \
                     / [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set hold_sites 0.0
  dict for {key parts} $congrelief::grid::sites {
    set hold_sites [expr {$hold_sites + [value_of $parts hold]}]
  }
  list [expr {$expected > 2}] [format %.6f [expr {abs([part_sum hold] - 1.5 * $expected)}]] $elsewhere \
    [format %.6f [expr {abs($hold_sites - $expected * $width)}]]
} -result {1 0.000000 0.0 0.000000}

test calibrate-6 {uncalibrated, the report marks the map so} -setup unit::ready -body {
  map_with ""
  list [string match "map uncalibrated:*" [congrelief::report::calibration_text]] \
    [string match {*"calibrated":false*} [congrelief::report::calibration_json]]
} -result {1 1}

#------------------------------------------------------------------------------
# With look-ahead figures made for the test
#------------------------------------------------------------------------------

test calibrate-7 {k, b, m and r are matched to the look-ahead's totals} -setup unit::ready -body {
  map_with $figures
  set figures_now $congrelief::grid::calibration
  set expected [expected_hold]
  list [dict get $figures_now calibrated] \
    [format %.6f [dict get $figures_now k]] [format %.6f [expr {abs([dict get $figures_now b] - 35.0 / $flops)}]] \
    [format %.6f [expr {abs([dict get $figures_now m] - 6.0 / $expected)}]] \
    [format %.6f [expr {abs([dict get $figures_now r] - 10.0 / 6)}]] \
    [format %.6f [dict get $congrelief::config thresholds clock_tracks_per_sink]] \
    [format %.6f [expr {abs([dict get $congrelief::config thresholds hold_buffer_tracks] - 10.0 / 6)}]]
} -result {1 1.000000 0.000000 0.000000 0.000000 1.000000 0.000000}

test calibrate-8 {the input's map equals the look-ahead's usage, with local allowance of either sign} -setup unit::ready -body {
  set grid [map_with $figures]
  set positive 0
  set negative 0
  dict for {layer entries} $congrelief::grid::allowance {
    dict for {key parts} $entries {
      set local [value_of $parts local]
      incr positive [expr {$local > 0}]
      incr negative [expr {$local < 0}]
    }
  }
  list [expr {$busy ne "" && $empty ne ""}] [usage_mismatches $grid $la_use] [expr {$positive > 0}] \
    [expr {$negative > 0}] [value_of $grid use $clock_v $empty]
} -result {1 0 1 1 4}

test calibrate-9 {the tree allowance follows the look-ahead's clock layers in each direction} -setup unit::ready -body {
  map_with $figures
  set sinks $most_sinks
  set parts_of {{layer} {value_of $congrelief::grid::allowance $layer $::sink_key tree}}
  set unused [lmap layer $layers {expr {$layer in [list $clock_h $other_h $clock_v] ? [continue] : [apply $parts_of $layer]}}]
  list [expr {$sinks > 1}] \
    [format %.6f [expr {abs([apply $parts_of $clock_h] - $sinks * 2.0 / 3)}]] \
    [format %.6f [expr {abs([apply $parts_of $other_h] - $sinks * 1.0 / 3)}]] \
    [format %.6f [expr {abs([apply $parts_of $clock_v] - $sinks * 1.0)}]] \
    [lsort -unique $unused]
} -result {1 0.000000 0.000000 0.000000 0}

test calibrate-10 {tree and hold buffers take b sites per sink and their width per expected buffer} -setup unit::ready -body {
  map_with $figures
  set figures_now $congrelief::grid::calibration
  set tree 0.0
  set hold 0.0
  dict for {key parts} $congrelief::grid::sites {
    set tree [expr {$tree + [value_of $parts tree]}]
    set hold [expr {$hold + [value_of $parts hold]}]
  }
  set at_sink [expr {[congrelief::grid::expected_sites $sink_key] \
                       - [value_of $congrelief::grid::sites $sink_key hold]}]
  list [format %.6f $tree] [format %.6f $hold] \
    [format %.6f [expr {abs($at_sink - 35.0 / $flops * $most_sinks)}]] [dict get $figures_now hold_sites] \
    [expr {$most_sinks > 1}]
} -result {35.000000 24.000000 0.000000 4.0 1}

test calibrate-11 {trial readings keep the local allowance in place} -setup unit::ready -body {
  set grid [map_with $figures]
  set ::congrelief::grid $grid
  set before $congrelief::grid::allowance
  set trial [congrelief::trial::read_map]
  set window [congrelief::trial::read_window $grid [list 0 0 [expr {[dict get $grid cols] - 1}] \
                                                     [expr {[dict get $grid rows] - 1}]]]
  list [usage_mismatches $trial $la_use] [usage_mismatches $window $la_use] \
    [expr {$before eq $congrelief::grid::allowance}]
} -result {0 0 1}

test calibrate-12 {a look-ahead on another GCell grid stops the run} -setup unit::ready -body {
  lassign [dict get $figures edges] xs ys
  set shifted [dict replace $figures edges [list [lmap x $xs {expr {$x + 100}}] $ys]]
  set code [catch {map_with $shifted} message options]
  list $code [dict get $options -errorcode] [regexp {GCell grid .* differs from the input's} $message]
} -result {1 {CONGRELIEF LOOKAHEAD} 1}

test calibrate-13 {calibrated, the report gives the factors} -setup unit::ready -body {
  map_with $figures
  list [string match "map calibrated by the initial look-ahead: k 1.000 *" [congrelief::report::calibration_text]] \
    [string match {*"calibrated":true,"k":1.0000,*} [congrelief::report::calibration_json]]
} -result {1 1}

#------------------------------------------------------------------------------
# With the measured look-ahead
#------------------------------------------------------------------------------

test calibrate-14 {with the measured look-ahead the map equals its usage, and m and r are positive} -setup unit::ready -body {
  set grid [map_with $measured]
  set figures_now $congrelief::grid::calibration
  list [usage_mismatches $grid [dict get $measured use]] \
    [expr {[dict get $figures_now m] > 0}] [expr {[dict get $figures_now r] > 0}] \
    [expr {[dict get $figures_now hold_buffers] == [llength [dict get $measured added hold_cells]]}]
} -result {0 1 1 1}

#------------------------------------------------------------------------------
# Gap room
#------------------------------------------------------------------------------

test calibrate-15 {a gap must leave the sites the tree and hold buffers are expected to take} -setup unit::ready -body {
  map_with ""
  lassign [split $sink_key ,] column row
  set cell [congrelief::grid::gcell_box $column $row]
  set site [congrelief::relief::site_width]
  set half [expr {[congrelief::relief::row_height] / 2}]
  set free 0
  set run ""
  foreach candidate [congrelief::relief::free_runs $cell {0 0 0 0}] {
    lassign $candidate left right y
    if {$y + $half >= [lindex $cell 1] && $y + $half < [lindex $cell 3]} {
      incr free [expr {($right - $left) / $site}]
      if {$run eq "" && $right - $left >= 4 * $site} {
        set run $candidate
      }
    }
  }
  lassign $run left right y
  set box [list $left $y [expr {$left + 4 * $site}] [expr {$y + 2 * $half}]]
  set congrelief::grid::sites [dict create $sink_key {tree 0.0}]
  set roomy [congrelief::relief::gap_fits $box]
  set congrelief::grid::sites [dict create $sink_key [list tree [expr {$free - 4}]]]
  set exact [congrelief::relief::gap_fits $box]
  set congrelief::grid::sites [dict create $sink_key [list tree [expr {$free - 3}]]]
  set tight [congrelief::relief::gap_fits $box]
  list [expr {$free >= 4}] $roomy $exact $tight
} -result {1 1 1 0}

#------------------------------------------------------------------------------
# Feedback rounds
#------------------------------------------------------------------------------

test calibrate-16 {a run handed the look-ahead's figures reports a calibrated map} -setup unit::ready -body {
  set result [unit::tool relieve $config_file -lookahead 0 -calibration $measured_file \
                -out_dir [unit::path round]]
  set report [unit::report_json [unit::path round]]
  list [dict get $result status] [dict get $report calibration calibrated] \
    [expr {abs([dict get $report calibration k] - [dict get $measured clock_tracks] / (2.0 * $flops)) < 1e-4}]
} -result {0 true 1}

test calibrate-17 {a missing figures file stops the run} -setup unit::ready -body {
  set result [unit::tool relieve $config_file -lookahead 0 -calibration [unit::path missing.tcl] \
                -out_dir [unit::path missing]]
  list [dict get $result status] [regexp {LOOKAHEAD: look-ahead figures .* cannot be read} [dict get $result output]]
} -result {1 1}

unit::end
