#==============================================================================
# lookahead.tcl  Clock tree and global route on a scratch copy
#==============================================================================

namespace eval congrelief::lookahead {
  variable results {}
  variable outputs {}
  variable calibration_file ""
  variable outcome ""
  variable adopted {}
  variable stopped ""
  variable new_spots {}
  variable round_trials 0
}

proc congrelief::lookahead::reset {} {
  variable results
  variable calibration_file
  variable outcome
  variable adopted
  variable stopped
  variable new_spots
  variable round_trials
  set results {}
  set calibration_file ""
  set outcome ""
  set adopted {}
  set stopped ""
  set new_spots {}
  set round_trials 0
}

# Figures in the form the report takes, empty when the look-ahead did not
# run: the initial and final look-aheads, each feedback round and each
# prefix of the cut-back, every loss with the changes it names, the outcome
# and the list that the outputs hold. Once a round's list or a prefix is
# adopted, the final figures are those of its own check, while the final
# losses stay those of the first check, which named the changes barred.
proc congrelief::lookahead::report_entry {} {
  variable results
  variable outcome
  variable adopted
  variable stopped
  set entry {}
  if {[dict exists $results initial overflow]} {
    dict set entry initial [figures_of [dict get $results initial]]
  }
  set checked [checked_list]
  if {[dict exists $results final overflow]} {
    set name [expr {[dict exists $results $checked overflow] ? $checked : "final"}]
    dict set entry final [dict merge [figures_of [dict get $results $name]] \
                            [dict create list [expr {$name eq "final" ? "relief" : $name}] \
                               losses [losses_of [dict get $results final]]]]
  }
  if {[dict size $entry] == 0} {
    return {}
  }
  set rounds {}
  set prefixes {}
  dict for {name metrics} $results {
    if {[regexp {^round([0-9]+)$} $name -> number]} {
      set from [expr {[dict exists $metrics from] ? [dict get $metrics from] : "relief"}]
      set figures [dict merge [dict create round $number from $from excluded [dict get $metrics excluded]] \
                     [figures_of $metrics] [dict create losses [losses_of $metrics]]]
      lappend rounds $figures
    } elseif {[regexp {^prefix([0-9]+)$} $name -> number]} {
      lappend prefixes [dict merge [dict create changes $number] [figures_of $metrics] \
                          [dict create losses [losses_of $metrics]]]
    }
  }
  dict set entry rounds [lsort -integer -index 1 $rounds]
  dict set entry cut_back $prefixes
  dict set entry stopped $stopped
  dict set entry outcome $outcome
  dict set entry adopted $adopted
  return $entry
}

# Name of the check whose list the outputs hold
proc congrelief::lookahead::checked_list {} {
  variable adopted
  if {![dict exists $adopted list]} {
    return final
  }
  switch -- [dict get $adopted list] {
    relief {
      return final
    }
    prefix {
      return prefix[dict get $adopted changes]
    }
    default {
      return [dict get $adopted list]
    }
  }
}

proc congrelief::lookahead::figures_of {metrics} {
  return [dict create overflow [dict get $metrics overflow] scenes [dict get $metrics scenes] \
            area_um2 [dict get $metrics area_um2] seconds [dict get $metrics seconds]]
}

proc congrelief::lookahead::losses_of {metrics} {
  set list {}
  if {[dict exists $metrics lost]} {
    foreach loss [dict get $metrics lost] {
      lappend list [dict create loss [dict get $loss text] kind [dict get $loss kind] \
                      changes [expr {[dict exists $loss changes] ? [dict get $loss changes] : {}}]]
    }
  }
  return $list
}

# A final look-ahead that still loses after the rounds and the cut-back
proc congrelief::lookahead::lost {} {
  variable outcome
  return [expr {$outcome eq "lost"}]
}

proc congrelief::lookahead::initial_seconds {} {
  variable results
  if {[dict exists $results initial seconds]} {
    return [dict get $results initial seconds]
  }
  return 0.0
}

proc congrelief::lookahead::enabled {} {
  set entry [dict get $::congrelief::config lookahead]
  return [expr {[dict get $entry enable] && [dict get $entry script] ne ""}]
}

proc congrelief::lookahead::work_dir {name} {
  set dir [file join [dict get $::congrelief::config out_dir] lookahead $name]
  file delete -force $dir
  file mkdir $dir
  return $dir
}

#------------------------------------------------------------------------------
# Child processes
#------------------------------------------------------------------------------

# The flow's script gets the database in CONGRELIEF_LOOKAHEAD_IN and must
# leave its routed result as lookahead.odb in CONGRELIEF_LOOKAHEAD_OUT.
# The flow's script gets the variables of the configuration's lookahead
# vars in its environment as well (LOOKAHEAD_DESIGN, LOOKAHEAD_SDC).
# A replayed copy has no constraints file beside it, as the flow's own
# results have, so the one beside the input database is named instead.
proc congrelief::lookahead::run_flow_script {odb dir} {
  set script [dict get $::congrelief::config lookahead script]
  set log [file join $dir flow.log]
  set pairs [list CONGRELIEF_LOOKAHEAD_IN [file normalize $odb] CONGRELIEF_LOOKAHEAD_OUT $dir]
  if {[dict exists $::congrelief::config lookahead vars]} {
    dict for {name value} [dict get $::congrelief::config lookahead vars] {
      lappend pairs $name $value
    }
  }
  set sdc [file rootname [dict get $::congrelief::config db]].sdc
  if {![file exists [file rootname $odb].sdc] && [file exists $sdc] && [lsearch -exact $pairs LOOKAHEAD_SDC] < 0} {
    lappend pairs LOOKAHEAD_SDC $sdc
  }
  set failed [::congrelief::verify::openroad_child $script $pairs $log]
  set result [file join $dir lookahead.odb]
  if {$failed || ![file exists $result]} {
    ::congrelief::fail LOOKAHEAD "look-ahead script failed or wrote no lookahead.odb (see $log)"
  }
  return $result
}

proc congrelief::lookahead::measure_script {dir} {
  set file [file join $dir measure.tcl]
  set out [open $file w]
  puts $out [list lappend auto_path [file dirname [::congrelief::verify::package_dir]]]
  puts $out "package require congrelief"
  puts $out {congrelief::lookahead::measure_here $::env(CONGRELIEF_CONFIG) $::env(CONGRELIEF_LOOKAHEAD_ODB) $::env(CONGRELIEF_LOOKAHEAD_OUT) $::env(CONGRELIEF_LOOKAHEAD_FROM)}
  close $out
  return $file
}

# Runs in the measuring child: the look-ahead database is timed with the
# run's own scenes and propagated clocks, and its routes are loaded as the
# stock stage left them. They are not routed again, because the repair
# after the stock route changes nets that a fresh route with the run's own
# settings would not reproduce.
proc congrelief::lookahead::measure_here {config_file odb dir {from ""}} {
  ::congrelief::reset
  ::congrelief::config::read $config_file
  dict set ::congrelief::config db $odb
  dict set ::congrelief::config guides ""
  ::congrelief::load::run
  ::congrelief::grid::load_routes
  # Each mode's clocks are propagated through the built tree, by one more
  # constraint file read into that mode.
  set propagated [::congrelief::scratch_file propagated.sdc]
  set channel [open $propagated w]
  puts $channel {set_propagated_clock [all_clocks]}
  close $channel
  foreach mode [dict keys [dict get $::congrelief::config modes]] {
    read_sdc -mode $mode $propagated
  }
  ::congrelief::grid::find_clock_nets
  ::congrelief::timer::update
  set grid [::congrelief::grid::read_router_grid]

  # Tracks of the built clock tree, one for each GCell a clock route crosses
  ::congrelief::grid::subtract_clock_usage $grid
  set clock_use $::congrelief::grid::clock_use
  set clock_tracks 0
  dict for {layer entries} $clock_use {
    incr clock_tracks [::congrelief::grid::sum_of $entries]
  }

  set overflow {}
  set total 0
  dict for {layer entries} [dict get $grid use] {
    dict for {key usage} $entries {
      set capacity 0
      if {[dict exists $grid cap $layer $key]} {
        set capacity [dict get $grid cap $layer $key]
      }
      if {$usage > $capacity} {
        dict incr overflow $key [expr {$usage - $capacity}]
        incr total [expr {$usage - $capacity}]
      }
    }
  }

  # GCells that pass both pin-access thresholds on the look-ahead's route
  set pin_access {}
  dict for {key count} [::congrelief::grid::count_pins] {
    if {[::congrelief::hotspot::pin_access_at $key $count $grid]} {
      lappend pin_access $key
    }
  }

  set scenes {}
  foreach name [::congrelief::timer::scene_names] {
    dict set scenes $name [::congrelief::timer::scene_figures $name]
  }
  set failing {}
  set block [ord::get_db_block]
  foreach name [::congrelief::timer::scene_names] {
    foreach {check key} {max setup min hold} {
      set ends [find_timing_paths -path_delay $check -scenes $name -slack_max 0 \
                  -group_path_count 200 -endpoint_path_count 1]
      foreach end $ends {
        set pins {}
        set nets {}
        foreach point [[$end path] pins] {
          set pin [get_full_name $point]
          lappend pins $pin
          set iterm [$block findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
          }
        }
        set slack [format %.4f [::congrelief::timer::seconds_to_ns [$end slack]]]
        lappend failing [list $name $key [get_full_name [$end pin]] $pins $slack [lsort -unique $nets]]
      }
    }
  }
  set edges [list $::congrelief::grid::x_edges $::congrelief::grid::y_edges]
  set metrics [dict create overflow $total overflow_cells $overflow pin_access_cells $pin_access \
                 use [dict get $grid use] \
                 edges $edges scenes $scenes failing $failing area_um2 [::congrelief::trial::cell_area] \
                 added [added_cells $from] clock_tracks $clock_tracks clock_use $clock_use]
  set channel [open [file join $dir metrics.tcl] w]
  puts $channel [list set metrics $metrics]
  close $channel
}

# Cells that the tree stage and the repairs after it added, by kind, with
# the GCell of each: tree cells touch a clock net, every other new cell is a
# repair cell. Tree cells and hold buffers are listed as {name gcell sites},
# and the signal nets on the hold buffers' pins with the tracks of each.
# Hold buffers are told from other repair cells by the name that the
# resizer's hold repair gives them (hold1, hold2 ...).
proc congrelief::lookahead::added_cells {from} {
  set result [dict create tree 0 repair 0 repair_area_um2 0.0 repair_gcells {} \
                tree_cells {} hold_cells {} hold_nets {}]
  if {$from eq "" || ![file exists $from]} {
    return $result
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $from
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set names [$inst getName] 1
  }
  odb::dbDatabase_destroy $db
  set dbu [::congrelief::grid::dbu_per_um]
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set sites [expr {max(1, int(round(double([$master getWidth]) / $site)))}]
    lassign [$inst getLocation] x y
    set key [::congrelief::grid::gcell_of $x $y]
    set clock 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [::congrelief::grid::is_clock_net [$net getName]]} {
        set clock 1
      }
      lappend nets [$net getName]
    }
    if {$clock} {
      dict incr result tree
      dict lappend result tree_cells [list [$inst getName] $key $sites]
      continue
    }
    dict incr result repair
    dict set result repair_area_um2 [expr {[dict get $result repair_area_um2] \
      + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set gcells [dict get $result repair_gcells]
    dict incr gcells $key
    dict set result repair_gcells $gcells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict lappend result hold_cells [list [$inst getName] $key $sites]
      foreach net $nets {
        dict set result hold_nets $net [::congrelief::grid::net_tracks $net]
      }
    }
  }
  return $result
}

proc congrelief::lookahead::measure {odb dir from} {
  set log [file join $dir measure.log]
  set pairs [list CONGRELIEF_CONFIG [dict get $::congrelief::config source] \
               CONGRELIEF_LOOKAHEAD_ODB [file normalize $odb] CONGRELIEF_LOOKAHEAD_OUT $dir \
               CONGRELIEF_LOOKAHEAD_FROM [file normalize $from]]
  if {[::congrelief::verify::openroad_child [measure_script $dir] $pairs $log]} {
    ::congrelief::fail LOOKAHEAD "look-ahead measurement failed (see $log)"
  }
  set metrics ""
  source [file join $dir metrics.tcl]
  return $metrics
}

proc congrelief::lookahead::run {odb name} {
  variable results
  set start [clock milliseconds]
  set dir [work_dir $name]
  set routed [run_flow_script $odb $dir]
  set metrics [measure $routed $dir $odb]
  dict set metrics seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set channel [open [file join $dir metrics.tcl] a]
  puts $channel [list dict set metrics seconds [dict get $metrics seconds]]

  # A later run may reuse these figures only on the same input
  if {$name eq "initial"} {
    dict set metrics input $::congrelief::changes::input_fingerprint
    puts $channel [list dict set metrics input [dict get $metrics input]]
  }
  close $channel
  dict set results $name $metrics
  ::congrelief::log "look-ahead $name: overflow [dict get $metrics overflow],\
    area [format %.1f [dict get $metrics area_um2]] um2, [dict get $metrics seconds] s"
  return $metrics
}

#------------------------------------------------------------------------------
# Initial run and calibration
#------------------------------------------------------------------------------

# The map is calibrated from these figures when it is read
proc congrelief::lookahead::initial {} {
  variable results
  variable calibration_file
  if {$calibration_file ne ""} {
    if {![file readable $calibration_file]} {
      ::congrelief::fail LOOKAHEAD "look-ahead figures '$calibration_file' cannot be read"
    }
    set metrics ""
    source $calibration_file
    if {![enabled]} {
      dict set results calibration $metrics
      ::congrelief::log "map calibration taken from $calibration_file"
      return ""
    }

    # An initial look-ahead of this input already ran, so its figures
    # stand in for another one. The time guard needs its run time.
    if {![dict exists $metrics seconds]} {
      ::congrelief::fail LOOKAHEAD "look-ahead figures '$calibration_file' give no run time"
    }
    if {![dict exists $metrics input]} {
      ::congrelief::fail LOOKAHEAD "look-ahead figures '$calibration_file' name no input fingerprint"
    }
    if {[dict get $metrics input] ne $::congrelief::changes::input_fingerprint} {
      ::congrelief::fail LOOKAHEAD "look-ahead figures '$calibration_file' come from another input\
        ([dict get $metrics input], this run's is $::congrelief::changes::input_fingerprint)"
    }
    dict set metrics reused $calibration_file
    dict set results initial $metrics
    ::congrelief::log "initial look-ahead figures taken from $calibration_file, not run again"
    return $metrics
  }
  if {![enabled]} {
    return ""
  }
  return [run [dict get $::congrelief::config db] initial]
}

# The initial look-ahead's figures as a file, for a feedback round: the
# file they were taken from when reused, else the one the run left
proc congrelief::lookahead::initial_metrics_file {} {
  variable results
  if {[dict exists $results initial reused]} {
    return [dict get $results initial reused]
  }
  return [file join [dict get $::congrelief::config out_dir] lookahead initial metrics.tcl]
}

# Figures that calibrate the map: the initial look-ahead's, or those a
# feedback round was handed; empty when the map stays uncalibrated
proc congrelief::lookahead::calibration {} {
  variable results
  foreach name {initial calibration} {
    if {[dict exists $results $name]} {
      return [dict get $results $name]
    }
  }
  return ""
}

#------------------------------------------------------------------------------
# Final check
#------------------------------------------------------------------------------

proc congrelief::lookahead::budget {name fallback} {
  set budgets [dict get $::congrelief::config budgets]
  if {[dict exists $budgets $name]} {
    return [dict get $budgets $name]
  }
  if {[dict exists $budgets $fallback]} {
    return [dict get $budgets $fallback]
  }
  return $fallback
}

# GCells of the spots listed as unfixable, whose overflow the final check
# excuses
# A macro pin edge listed as unfixable excuses the spacing at its pins,
# never overflow, so its GCells are not counted
proc congrelief::lookahead::unfixable_gcells {} {
  set cells {}
  dict for {id spot} $::congrelief::hotspots {
    if {[dict exists $spot edge]} {
      continue
    }
    if {[dict exists $spot result] && [dict get $spot result] eq "unfixable"} {
      foreach key [::congrelief::trial::spot_keys $spot] {
        dict set cells $key 1
      }
    }
  }
  return $cells
}

# Each loss is a dict of kind (overflow, reopened, setup, hold or area),
# text, and for overflow or a reopened spot the GCells lost, for timing the
# scene and the figure
proc congrelief::lookahead::losses {reference metrics} {
  set lost {}
  set excused [unfixable_gcells]
  set overflow 0
  set gcells {}
  dict for {key over} [dict get $metrics overflow_cells] {
    if {![dict exists $excused $key]} {
      incr overflow $over
      lappend gcells $key
    }
  }
  if {$overflow > 0} {
    lappend lost [dict create kind overflow gcells $gcells \
                    text "overflow $overflow outside unfixable spots"]
  }
  lappend lost {*}[reopened $metrics]
  dict for {name figures} [dict get $metrics scenes] {
    if {![dict exists $reference scenes $name]} {
      continue
    }
    set base [dict get $reference scenes $name]
    set corner [dict get $::congrelief::scenes $name corner]
    if {$corner eq "slow"} {
      set checks {setup_wns_ns setup_wns_ns setup_tns_ns setup_tns_ns}
    } else {
      set checks {hold_wns_ns hold_delta_ns hold_tns_ns hold_delta_ns}
    }
    foreach {key fallback} $checks {
      if {[dict get $base $key] - [dict get $figures $key] > [budget $key $fallback] + 1e-9} {
        lappend lost [dict create kind [lindex [split $key _] 0] scene $name figure $key \
                        text "$name $key [dict get $figures $key] against [dict get $base $key]"]
      }
    }
  }
  set area_limit [expr {[dict get $reference area_um2] * (1.0 + [budget lookahead_area_pct area_pct] / 100.0)}]
  if {[dict get $metrics area_um2] > $area_limit} {
    lappend lost [dict create kind area \
                    text "area [format %.1f [dict get $metrics area_um2]] um2 over [format %.1f $area_limit]"]
  }
  return $lost
}

# Spots closed during relief that overflow again on the look-ahead's
# route, or whose GCells pass both pin-access thresholds there
proc congrelief::lookahead::reopened {metrics} {
  set lost {}
  set access {}
  if {[dict exists $metrics pin_access_cells]} {
    foreach key [dict get $metrics pin_access_cells] {
      dict set access $key 1
    }
  }
  dict for {id spot} $::congrelief::hotspots {
    if {![dict exists $spot result] || [dict get $spot result] ne "relieved"} {
      continue
    }
    set over 0
    set crowded 0
    set gcells {}
    foreach key [::congrelief::trial::spot_keys $spot] {
      set hit 0
      if {[dict exists $metrics overflow_cells $key]} {
        incr over [dict get $metrics overflow_cells $key]
        set hit 1
      }
      if {[dict exists $access $key]} {
        incr crowded
        set hit 1
      }
      if {$hit} {
        lappend gcells $key
      }
    }
    if {[llength $gcells] == 0} {
      continue
    }
    set figures {}
    if {$over > 0} {
      lappend figures "overflow $over"
    }
    if {$crowded > 0} {
      lappend figures "$crowded GCells past both pin-access thresholds"
    }
    lappend lost [dict create kind reopened spot $id gcells $gcells \
                    text "$id open again on the look-ahead's route: [join $figures {, }]"]
  }
  return $lost
}

proc congrelief::lookahead::loss_texts {lost} {
  return [lmap loss $lost {dict get $loss text}]
}

# The losses with the kept changes responsible for each under changes, by
# the rule of its kind, and for overflow the GCells that no kept change is
# near under free. A feedback round's list is judged by lending its
# changes to the rules for a while, since this process holds only the
# relief run's own.
proc congrelief::lookahead::blame {lost metrics reference args} {
  if {[llength $args]} {
    set own $::congrelief::changes
    set ::congrelief::changes [lindex $args 0]
    try {
      return [blame $lost $metrics $reference]
    } finally {
      set ::congrelief::changes $own
    }
  }
  set result {}
  foreach loss $lost {
    switch [dict get $loss kind] {
      overflow - reopened {
        set ids [overflow_changes [dict get $loss gcells]]
        dict set loss free [unclaimed_gcells [dict get $loss gcells] $metrics]
      }
      setup - hold {
        set ids [timing_changes $metrics $reference [dict get $loss scene] [dict get $loss kind]]
      }
      area {
        set ids [area_changes $metrics $reference]
      }
      default {
        set ids {}
      }
    }
    lappend result [dict replace $loss changes $ids]
  }
  return $result
}

proc congrelief::lookahead::responsible {lost} {
  set ids {}
  foreach loss $lost {
    lappend ids {*}[dict get $loss changes]
  }
  return [lsort -unique $ids]
}

# Overflow: the kept changes whose moved cells or rerouted nets have pins
# or guides in a lost GCell or next to it. A gap or blockage moves no cell
# when it is made, so its box is taken in their place.
proc congrelief::lookahead::overflow_changes {gcells} {
  set near {}
  foreach key $gcells {
    dict set near $key 1
    foreach next [::congrelief::relief::neighbours $key] {
      dict set near $next 1
    }
  }
  set blamed {}
  foreach id [::congrelief::changes::kept_ids] {
    foreach key [change_gcells $id] {
      if {[dict exists $near $key]} {
        lappend blamed $id
        break
      }
    }
  }
  return $blamed
}

# GCells where a kept change left cells, pins, guides or boxes
proc congrelief::lookahead::change_gcells {id} {
  set block [ord::get_db_block]
  set keys {}
  set recorded [changed_locations $id]
  foreach name [changed_instances $id] {
    set inst [$block findInst $name]
    if {[dict exists $recorded $name]
        && ($inst eq "NULL" || [$inst getLocation] ne [dict get $recorded $name])} {
      lappend keys [::congrelief::grid::gcell_of {*}[dict get $recorded $name]]
    } elseif {$inst ne "NULL"} {
      lappend keys {*}[pin_gcells [$inst getITerms] $inst]
    }
  }
  foreach net [changed_nets $id] {
    lappend keys {*}[::congrelief::grid::net_gcells $net]
    set object [$block findNet $net]
    if {$object ne "NULL"} {
      lappend keys {*}[pin_gcells [$object getITerms]]
    }
  }
  foreach box [changed_boxes $id] {
    lappend keys {*}[box_gcells $box]
  }
  if {[dict exists $::congrelief::changes $id deferred_overflow]} {
    foreach item [dict get $::congrelief::changes $id deferred_overflow] {
      lappend keys [lindex $item 0]
    }
  }
  return $keys
}

# Lost GCells that overflow with no kept change in them or next to them
proc congrelief::lookahead::unclaimed_gcells {gcells metrics} {
  set claimed {}
  foreach id [::congrelief::changes::kept_ids] {
    foreach key [change_gcells $id] {
      dict set claimed $key 1
    }
  }
  set free {}
  foreach key $gcells {
    if {![dict exists $metrics overflow_cells $key] || [dict exists $claimed $key]} {
      continue
    }
    set near 0
    foreach next [::congrelief::relief::neighbours $key] {
      if {[dict exists $claimed $next]} {
        set near 1
      }
    }
    if {!$near} {
      lappend free $key
    }
  }
  return $free
}

proc congrelief::lookahead::pin_gcells {iterms {inst ""}} {
  set keys {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend keys [::congrelief::grid::gcell_of $x $y]
    }
  }
  if {[llength $keys] == 0 && $inst ne ""} {
    lassign [$inst getLocation] x y
    lappend keys [::congrelief::grid::gcell_of $x $y]
  }
  return $keys
}

proc congrelief::lookahead::box_gcells {box} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set column [::congrelief::grid::column_of $x0]} {$column <= [::congrelief::grid::column_of [expr {max($x0, $x1 - 1)}]]} {incr column} {
    for {set row [::congrelief::grid::row_of $y0]} {$row <= [::congrelief::grid::row_of [expr {max($y0, $y1 - 1)}]]} {incr row} {
      lappend keys $column,$row
    }
  }
  return $keys
}

# Where a change left its cells, from its expect, place and buffer lines.
# A round's list was made in another process, so its cells stand there
# and not in this database.
proc congrelief::lookahead::changed_locations {id} {
  set locations {}
  foreach words [dict get $::congrelief::changes $id steps] {
    set options [lrange $words 1 end]
    switch [lindex $words 0] {
      expect - place {
        dict set locations [dict get $options -inst] [dict get $options -location]
      }
      insert_buffer {
        dict set locations [dict get $options -name] [dict get $options -location]
      }
    }
  }
  return $locations
}

proc congrelief::lookahead::changed_boxes {id} {
  set boxes {}
  foreach words [dict get $::congrelief::changes $id steps] {
    if {[lindex $words 0] eq "blockage"} {
      lappend boxes [dict get [lrange $words 1 end] -box]
    }
  }
  return $boxes
}

# Setup or hold: the kept changes that touched a cell or net on the worst
# path to an endpoint of the lost scene whose slack is worse than in the
# initial look-ahead. Only endpoints at or below zero slack are measured,
# so one missing from the initial list had positive slack there.
proc congrelief::lookahead::timing_changes {metrics reference scene check} {
  set before {}
  foreach entry [dict get $reference failing] {
    lassign $entry name key endpoint pins slack
    if {$name eq $scene && $key eq $check && $slack ne ""} {
      dict set before $endpoint $slack
    }
  }
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach entry [dict get $metrics failing] {
    lassign $entry name key endpoint pins slack path_nets
    if {$name ne $scene || $key ne $check} {
      continue
    }
    if {$slack ne "" && [dict exists $before $endpoint] && $slack >= [dict get $before $endpoint] - 1e-4} {
      continue
    }
    foreach net $path_nets {
      dict set nets $net 1
    }
    foreach pin $pins {
      dict set cells [file dirname $pin] 1
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  set blamed {}
  foreach id [::congrelief::changes::kept_ids] {
    set hit 0
    foreach name [changed_instances $id] {
      if {[dict exists $cells $name]} {
        set hit 1
      }
    }
    foreach net [changed_nets $id] {
      if {[dict exists $nets $net]} {
        set hit 1
      }
    }
    if {$hit} {
      lappend blamed $id
    }
  }
  return $blamed
}

# Area: the kept changes that added the most area, largest first, until
# the excess is covered
proc congrelief::lookahead::area_changes {metrics reference} {
  set limit [expr {[dict get $reference area_um2] * (1.0 + [budget lookahead_area_pct area_pct] / 100.0)}]
  set excess [expr {[dict get $metrics area_um2] - $limit}]
  set ranked {}
  foreach id [::congrelief::changes::kept_ids] {
    lappend ranked [list $id [added_area $id]]
  }
  set blamed {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lassign $entry id area
    if {$excess <= 0 || $area <= 0} {
      break
    }
    lappend blamed $id
    set excess [expr {$excess - $area}]
  }
  return $blamed
}

# Cell area a kept change added, in um2, from the buffers it inserted and
# removed
proc congrelief::lookahead::added_area {id} {
  set dbu [::congrelief::grid::dbu_per_um]
  set area 0.0
  set change [dict get $::congrelief::changes $id]
  foreach words [dict get $change steps] {
    set options [lrange $words 1 end]
    switch [lindex $words 0] {
      insert_buffer {
        set master [[ord::get_db] findMaster [dict get $options -cell]]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
      remove_buffer {
        if {[dict exists $change restore removed [dict get $options -inst]]} {
          set record [dict get $change restore removed [dict get $options -inst]]
          set master [[ord::get_db] findMaster [dict get $record master]]
          set area [expr {$area - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
      }
    }
  }
  return $area
}

proc congrelief::lookahead::changed_nets {id} {
  set nets {}
  foreach words [dict get $::congrelief::changes $id steps] {
    if {[lindex $words 0] eq "reroute"} {
      lappend nets {*}[dict get [lrange $words 1 end] -nets]
    }
  }
  return [lsort -unique $nets]
}

proc congrelief::lookahead::changed_instances {id} {
  set names {}
  foreach words [dict get $::congrelief::changes $id steps] {
    set options [lrange $words 1 end]
    foreach key {-inst -name} {
      if {[dict exists $options $key]} {
        lappend names [dict get $options $key]
      }
    }
    if {[lindex $words 0] eq "legalize"} {
      lappend names {*}[dict get $options -insts]
    }
  }
  return [lsort -unique $names]
}

proc congrelief::lookahead::signature {id args} {
  set changes [expr {[llength $args] ? [lindex $args 0] : $::congrelief::changes}]
  set change [dict get $changes $id]
  return [list [dict get $change kind] [dict get $change hotspot] [dict get $change args]]
}

# With a losing final check, relief is run again in fresh processes with
# the responsible changes barred and the overflow that no kept change is
# near as new spots, for up to rounds rounds, each within the caps and time
# that the run has left. A round with no time left for trials only removes.
# The last resort cuts the list back to its longest prefix that does not
# lose. The outcome is held, round, cut_back or lost.
proc congrelief::lookahead::final {result_odb} {
  variable results
  variable outputs
  variable outcome
  variable adopted
  variable stopped
  if {![enabled]} {
    return [::congrelief::report::status]
  }
  set reference [dict get $results initial]
  set out_dir [dict get $::congrelief::config out_dir]
  set replayed [replay_list [dict get $outputs changes] [file join $out_dir lookahead_replayed.odb] \
                  [file join $out_dir lookahead_replay.log]]
  set metrics [run $replayed final]
  set lost [blame [losses $reference $metrics] $metrics $reference]
  dict set results final lost $lost
  set adopted [dict create list relief changes [llength [::congrelief::changes::kept_ids]]]
  if {[llength $lost] == 0} {
    set outcome held
    return [::congrelief::report::status [report_entry]]
  }
  ::congrelief::log "final look-ahead loses: [join [loss_texts $lost] {; }]"

  # Feedback rounds
  # Each round's losses name changes of the list that was judged, the
  # relief run's at first and then the last round's, so the barred
  # signatures are taken from that list.
  set exclude {}
  set judged $::congrelief::changes
  set from relief
  set rounds [budget rounds 1]
  for {set round 1} {$round <= $rounds} {incr round} {
    set blamed [responsible $lost]
    set fresh [new_spot_gcells $lost $metrics]
    if {[llength $blamed] == 0 && [llength $fresh] == 0} {
      set stopped "round $round not run: no kept change is responsible for the losses"
      break
    }
    # The round's child loads before its first trial and keeps the outputs'
    # reserve, each taken as the load time. With less than twice that left
    # its time guard would allow no trial, and its list would be empty.
    set limits [round_limits $round $rounds]
    set late [expr {[dict get $limits deadline_ms] - [clock milliseconds]
                    < 2000.0 * $::congrelief::trial::load_seconds}]
    if {$late && [llength $blamed] == 0} {
      set stopped "round $round not run: no kept change is responsible, and the time left allows\
        no trial at the new spots"
      break
    }
    foreach id $blamed {
      lappend exclude [signature $id $judged]
    }
    set round_dir [file join $out_dir round$round]
    if {$late} {
      set ids [::congrelief::changes::kept_ids]
      set count [barred_prefix $ids $exclude]
      if {$count == [llength $ids]} {
        set stopped "round $round not run: the time left allows no trial, and no change of this\
          run's own list is barred"
        break
      }
      set note "round $round only removes: the time left allows no trial, so this run's own list\
        is replayed up to its first barred change"
      set stopped [expr {$stopped eq "" ? $note : "$stopped; $note"}]
      ::congrelief::log $note
      incr ::congrelief::trial::time_stopped [expr {[llength $ids] - $count}]
      file mkdir $round_dir
      ::congrelief::changes::write [file join $round_dir changes.tcl] [lrange $ids 0 $count-1]
      set judged $::congrelief::changes
      foreach id [lrange $ids $count end] {
        dict set judged $id verdict undone
      }
    } else {
      relief_round $round_dir $exclude $limits
      set judged [round_changes $round_dir]
      share_round_counts $round_dir
    }
    set round_odb [replay_list [file join $round_dir changes.tcl] [file join $round_dir replayed.odb] \
                     [file join $round_dir replay.log]]
    set metrics [run $round_odb round$round]
    set round_lost [blame [losses $reference $metrics] $metrics $reference $judged]
    dict set results round$round [dict merge $metrics \
                                    [dict create excluded $blamed from $from lost $round_lost]]
    ::congrelief::log "look-ahead of round $round:\
      [expr {[llength $round_lost] ? [join [loss_texts $round_lost] {; }] : {no loss}}]"
    if {[llength $round_lost] == 0} {
      if {$late} {
        cut_to $ids $count round$round
        file copy -force [file join $round_dir changes.tcl] [dict get $outputs changes]
        file copy -force $round_odb [dict get $outputs odb]
      } else {
        adopt_round $round_dir round$round [barred_ids $exclude]
      }
      set outcome round
      return [::congrelief::report::status [report_entry]]
    }
    set lost $round_lost
    set from round$round
  }
  if {$stopped ne ""} {
    ::congrelief::log "feedback rounds stop: $stopped"
  }

  set cut [cut_back $reference]
  set outcome [expr {$cut ne "" ? "cut_back" : "lost"}]
  return [::congrelief::report::status [report_entry]]
}

# Kept changes ahead of the first one whose signature is barred. Later
# changes would need a trial each to be applied again after it.
proc congrelief::lookahead::barred_prefix {ids exclude} {
  set count 0
  foreach id $ids {
    if {[signature $id] in $exclude} {
      break
    }
    incr count
  }
  return $count
}

# Kept changes of this run whose signature is barred
proc congrelief::lookahead::barred_ids {exclude} {
  return [lmap id [::congrelief::changes::kept_ids] {
    expr {[signature $id] in $exclude ? $id : [continue]}
  }]
}

# Overflow that no kept change is near, outside every spot of the run,
# goes to the next round as a local allowance that matches the map to this
# look-ahead's usage there, so that it forms a new spot. GCells handed down
# by an earlier round are not counted again.
proc congrelief::lookahead::new_spot_gcells {lost metrics} {
  variable new_spots
  set spotted {}
  dict for {id spot} $::congrelief::hotspots {
    foreach key [::congrelief::trial::spot_keys $spot] {
      dict set spotted $key 1
    }
  }
  set fresh {}
  foreach loss $lost {
    if {![dict exists $loss free] || ![dict exists $metrics use]} {
      continue
    }
    foreach key [dict get $loss free] {
      if {[dict exists $spotted $key] || [dict exists $new_spots $key]} {
        continue
      }
      set use {}
      dict for {layer entries} [dict get $metrics use] {
        if {[dict exists $entries $key]} {
          dict set use $layer [dict get $entries $key]
        }
      }
      dict set new_spots $key $use
      lappend fresh $key
    }
  }
  if {[llength $fresh]} {
    ::congrelief::log "overflow near no kept change forms a new spot at [join $fresh { }]"
  }
  return $fresh
}

# Initial look-ahead's figures for a round whose map takes new spots: the
# usage of their GCells is the losing look-ahead's
proc congrelief::lookahead::round_calibration {dir} {
  variable results
  variable new_spots
  set metrics [dict get $results initial]
  dict for {key use} $new_spots {
    foreach layer [dict keys [dict get $metrics use]] {
      dict set metrics use $layer $key [expr {[dict exists $use $layer] ? [dict get $use $layer] : 0}]
    }
  }
  dict set metrics new_spots [dict keys $new_spots]
  set file [file join $dir calibration.tcl]
  set channel [open $file w]
  puts $channel [list set metrics $metrics]
  close $channel
  return $file
}

# Caps and time left for a feedback round's child. The round shares the
# run's caps, so the child starts from the trial counts of this run. Its
# deadline leaves this round's replay and look-ahead, and those of the
# rounds after it, to this process.
proc congrelief::lookahead::round_limits {round rounds} {
  set load $::congrelief::trial::load_seconds
  set deadline [expr {[::congrelief::trial::deadline]
                      - 1000.0 * ($rounds - $round + 1) * ([initial_seconds] + $load)}]
  return [dict create caps [dict get $::congrelief::config caps] tried $::congrelief::trial::tried \
            next_id $::congrelief::trial::next_id deadline_ms [expr {wide($deadline)}]]
}

proc congrelief::lookahead::relief_round {dir exclude {limits {}}} {
  variable new_spots
  file mkdir $dir
  set exclude_file [file join $dir exclude.tcl]
  set channel [open $exclude_file w]
  puts $channel $exclude
  close $channel
  set limits_file [file join $dir limits.tcl]
  set channel [open $limits_file w]
  puts $channel $limits
  close $channel
  set script [file join $dir round.tcl]
  set channel [open $script w]
  puts $channel [list lappend auto_path [file dirname [::congrelief::verify::package_dir]]]
  puts $channel "package require congrelief"
  set calibration [expr {[dict size $new_spots] ? [round_calibration $dir] : [initial_metrics_file]}]
  puts $channel [list congrelief::relieve_congestion [dict get $::congrelief::config source] \
                   -exclude $exclude_file -out_dir $dir -lookahead 0 -limits $limits_file \
                   -calibration $calibration]
  close $channel
  ::congrelief::verify::openroad_child $script {} [file join $dir round.log]
  set odb [file join $dir relieved.odb]
  if {![file exists $odb] || ![file exists [file join $dir summary.tcl]]} {
    ::congrelief::fail LOOKAHEAD "relief round in $dir wrote no result"
  }
  return $odb
}

# Changes of a round's own run, as its summary holds them
proc congrelief::lookahead::round_changes {dir} {
  set summary ""
  source [file join $dir summary.tcl]
  return [dict get $summary changes]
}

# The trials of a round count against the caps of the rounds after it and
# in the run's own figures, and its change ids are not used again
proc congrelief::lookahead::share_round_counts {dir} {
  variable round_trials
  set summary ""
  source [file join $dir summary.tcl]
  incr round_trials [dict size [dict get $summary changes]]
  if {[dict exists $summary tried]} {
    set ::congrelief::trial::tried [dict get $summary tried]
    set ::congrelief::trial::next_id [dict get $summary next_id]
    incr ::congrelief::trial::time_stopped [dict get $summary time_stopped]
  }
}

# The relief run's own list is kept beside the outputs, because the
# losses of the final look-ahead name its changes. The round's run leaves
# its spots, changes, scenes and area after relief in summary.tcl, from
# which the report describes the adopted list.
proc congrelief::lookahead::adopt_round {dir name {barred {}}} {
  variable outputs
  variable adopted
  set out_dir [dict get $::congrelief::config out_dir]
  file copy -force [dict get $outputs changes] [file join $out_dir relief_changes.tcl]
  file copy -force [file join $dir changes.tcl] [dict get $outputs changes]
  file copy -force [file join $dir relieved.odb] [dict get $outputs odb]
  set summary ""
  source [file join $dir summary.tcl]
  set adopted [dict create list $name changes [dict get $summary kept] \
                 overflow_after [dict get $summary overflow_after] summary [file join $dir summary.tcl] \
                 relief_list [file join $out_dir relief_changes.tcl] barred $barred]
  ::congrelief::log "adopted the change list of $dir"
}

# A change list replayed onto a fresh copy of the input in its own process
proc congrelief::lookahead::replay_list {changes odb log} {
  set script [file join [file dirname $odb] [file rootname [file tail $odb]].replay.tcl]
  set channel [open $script w]
  puts $channel [list lappend auto_path [file dirname [::congrelief::verify::package_dir]]]
  puts $channel "package require congrelief"
  puts $channel [list congrelief::replay_congestion_changes [dict get $::congrelief::config source] $changes $odb]
  close $channel
  if {[::congrelief::verify::openroad_child $script {} $log] || ![file exists $odb]} {
    ::congrelief::fail LOOKAHEAD "replay of $changes failed (see $log)"
  }
  return $odb
}

proc congrelief::lookahead::cut_back {reference} {
  variable results
  variable outputs
  variable stopped
  set ids [::congrelief::changes::kept_ids]
  set out_dir [dict get $::congrelief::config out_dir]
  set low 0
  set high [llength $ids]
  set best ""
  while {$low < $high} {
    if {$::congrelief::trial::run_start > 0
        && [::congrelief::trial::deadline] - [clock milliseconds]
           < 1000.0 * ($::congrelief::trial::load_seconds + [initial_seconds])} {
      set note "cut-back stopped with [expr {$high - $low}] prefix lengths undecided: the time left is spent"
      set stopped [expr {$stopped eq "" ? $note : "$stopped; $note"}]
      ::congrelief::log $note
      break
    }
    set middle [expr {($low + $high) / 2}]
    set prefix [lrange $ids 0 $middle-1]
    set file [file join $out_dir prefix_$middle.tcl]
    ::congrelief::changes::write $file $prefix
    set odb [replay_list $file [file join $out_dir prefix_$middle.odb] [file join $out_dir prefix_$middle.log]]
    set metrics [run $odb prefix$middle]
    set lost [losses $reference $metrics]
    dict set results prefix$middle lost $lost
    ::congrelief::log "cut-back: the first $middle of [llength $ids] changes\
      [expr {[llength $lost] ? "lose ([join [loss_texts $lost] {; }])" : "do not lose"}]"
    if {[llength $lost] == 0} {
      set best $middle
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  if {$best eq ""} {
    return ""
  }
  cut_to $ids $best
  file copy -force [file join $out_dir prefix_$best.tcl] [dict get $outputs changes]
  file copy -force [file join $out_dir prefix_$best.odb] [dict get $outputs odb]
  ::congrelief::log "change list cut back to its first $best changes"
  return $best
}

# The changes after the prefix are marked undone, and taken from the kept
# changes of their spots. The cut database is not loaded here, so its cell
# area is taken as the relief result's less the area those changes added,
# and its scenes and spots are not timed or measured again. A feedback
# round that only removes leaves such a prefix too, under its own name.
proc congrelief::lookahead::cut_to {ids best {name ""}} {
  variable adopted
  set cut [lrange $ids $best end]
  set why [expr {$name eq "" ? "cut back after the final look-ahead"
                 : "removed by feedback $name, since the run's time guard left no time for a trial\
                    to replace it or apply it again"}]
  set removed 0.0
  foreach id $cut {
    set removed [expr {$removed + [added_area $id]}]
    dict set ::congrelief::changes $id verdict undone
    dict set ::congrelief::changes $id reason $why
  }
  dict for {spot entry} $::congrelief::hotspots {
    if {![dict exists $entry changes kept]} {
      continue
    }
    set kept [dict get $entry changes kept]
    set dropped [lmap id $kept {expr {$id in $cut ? $id : [continue]}}]
    if {[llength $dropped] == 0} {
      continue
    }
    dict set ::congrelief::hotspots $spot changes kept [lmap id $kept {expr {$id in $cut ? [continue] : $id}}]
    set reason [dict get $entry reason]
    set note "[join $dropped {, }] $why, so its overflow\
      and ratio after relief describe the full list and were not measured again"
    dict set ::congrelief::hotspots $spot reason [expr {$reason eq "" ? $note : "$reason; $note"}]
  }
  set adopted [dict create list [expr {$name eq "" ? "prefix" : $name}] changes $best \
                 area_removed_um2 $removed]
}
