#==============================================================================
# lookahead.tcl  Clock tree and global route on a scratch copy
#==============================================================================

namespace eval congrelief::lookahead {
  variable results {}
  variable outputs {}
  variable round_share 0.5
  variable calibration_file ""
}

proc congrelief::lookahead::reset {} {
  variable results
  variable calibration_file
  set results {}
  set calibration_file ""
}

# Initial and final figures in the form the report takes, empty when the
# look-ahead did not run
proc congrelief::lookahead::report_entry {} {
  variable results
  set entry {}
  foreach name {initial final} {
    if {[dict exists $results $name]} {
      set metrics [dict get $results $name]
      dict set entry $name [dict create overflow [dict get $metrics overflow] \
                              scenes [dict get $metrics scenes] area_um2 [dict get $metrics area_um2] \
                              seconds [dict get $metrics seconds]]
    }
  }
  return $entry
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
  set scenes {}
  foreach name [::congrelief::timer::scene_names] {
    dict set scenes $name [::congrelief::timer::scene_figures $name]
  }
  set failing {}
  foreach name [::congrelief::timer::scene_names] {
    foreach {check key} {max setup min hold} {
      set ends [find_timing_paths -path_delay $check -scenes $name -slack_max 0 \
                  -group_path_count 200 -endpoint_path_count 1]
      foreach end $ends {
        set pins {}
        foreach point [[$end path] pins] {
          lappend pins [get_full_name $point]
        }
        lappend failing [list $name $key [get_full_name [$end pin]] $pins]
      }
    }
  }
  set edges [list $::congrelief::grid::x_edges $::congrelief::grid::y_edges]
  set metrics [dict create overflow $total overflow_cells $overflow use [dict get $grid use] \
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
  if {![enabled]} {
    if {$calibration_file ne ""} {
      if {![file readable $calibration_file]} {
        ::congrelief::fail LOOKAHEAD "look-ahead figures '$calibration_file' cannot be read"
      }
      set metrics ""
      source $calibration_file
      dict set results calibration $metrics
      ::congrelief::log "map calibration taken from $calibration_file"
    }
    return ""
  }
  return [run [dict get $::congrelief::config db] initial]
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

proc congrelief::lookahead::losses {reference metrics} {
  set lost {}
  set excused [unfixable_gcells]
  set overflow 0
  dict for {key over} [dict get $metrics overflow_cells] {
    if {![dict exists $excused $key]} {
      incr overflow $over
    }
  }
  if {$overflow > 0} {
    lappend lost "overflow $overflow outside unfixable spots"
  }
  dict for {name figures} [dict get $metrics scenes] {
    if {![dict exists $reference scenes $name]} {
      continue
    }
    set base [dict get $reference scenes $name]
    set corner [dict get $::congrelief::scenes $name corner]
    if {$corner eq "slow"} {
      foreach {key budget} {setup_wns_ns setup_wns_ns setup_tns_ns setup_tns_ns} {
        if {[dict get $base $key] - [dict get $figures $key] > [budget $budget $budget] + 1e-9} {
          lappend lost "$name $key [dict get $figures $key] against [dict get $base $key]"
        }
      }
    } else {
      foreach key {hold_wns_ns hold_tns_ns} {
        if {[dict get $base $key] - [dict get $figures $key] > [budget $key hold_delta_ns] + 1e-9} {
          lappend lost "$name $key [dict get $figures $key] against [dict get $base $key]"
        }
      }
    }
  }
  set area_limit [expr {[dict get $reference area_um2] * (1.0 + [budget lookahead_area_pct area_pct] / 100.0)}]
  if {[dict get $metrics area_um2] > $area_limit} {
    lappend lost "area [format %.1f [dict get $metrics area_um2]] um2 over [format %.1f $area_limit]"
  }
  return $lost
}

# Changes responsible for the losses of a look-ahead: for overflow, the
# kept changes whose moved cells or rerouted nets have pins in a GCell that
# overflows there or next to it; for setup or hold, those that touched a
# cell on a failing path; for area, the changes that added the most area,
# largest first, until the excess is covered.
proc congrelief::lookahead::responsible {metrics {reference ""}} {
  set cells {}
  dict for {key over} [dict get $metrics overflow_cells] {
    dict set cells $key 1
    foreach near [::congrelief::relief::neighbours $key] {
      dict set cells $near 1
    }
  }
  set pins {}
  foreach entry [dict get $metrics failing] {
    foreach pin [lindex $entry 3] {
      dict set pins [file dirname $pin] 1
    }
  }
  set block [ord::get_db_block]
  set blamed {}
  foreach id [::congrelief::changes::kept_ids] {
    set names [changed_instances $id]
    foreach net [changed_nets $id] {
      set object [$block findNet $net]
      if {$object ne "NULL"} {
        foreach iterm [$object getITerms] {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[dict exists $cells [::congrelief::grid::gcell_of $x $y]] || [dict exists $pins $name]} {
        lappend blamed $id
        break
      }
    }
  }
  if {$reference ne ""} {
    set limit [expr {[dict get $reference area_um2] * (1.0 + [budget lookahead_area_pct area_pct] / 100.0)}]
    set excess [expr {[dict get $metrics area_um2] - $limit}]
    set ranked {}
    foreach id [::congrelief::changes::kept_ids] {
      lappend ranked [list $id [added_area $id]]
    }
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      lassign $entry id area
      if {$excess <= 0 || $area <= 0} {
        break
      }
      lappend blamed $id
      set excess [expr {$excess - $area}]
    }
  }
  return [lsort -unique $blamed]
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

proc congrelief::lookahead::signature {id} {
  set change [dict get $::congrelief::changes $id]
  return [list [dict get $change kind] [dict get $change hotspot] [dict get $change args]]
}

# With a losing final check, relief is run again in fresh processes with
# the responsible changes excluded, for a bounded number of rounds within
# a share of the elapsed time. The last resort cuts the list back to its
# longest prefix that does not lose.
proc congrelief::lookahead::final {result_odb} {
  variable results
  variable outputs
  variable round_share
  if {![enabled]} {
    return [::congrelief::report::status]
  }
  set reference [dict get $results initial]
  set out_dir [dict get $::congrelief::config out_dir]
  set replayed [replay_list [dict get $outputs changes] [file join $out_dir lookahead_replayed.odb] \
                  [file join $out_dir lookahead_replay.log]]
  set metrics [run $replayed final]
  set lost [losses $reference $metrics]
  dict set results final lost $lost
  if {[llength $lost] == 0} {
    return clean
  }
  ::congrelief::log "final look-ahead loses: [join $lost {; }]"

  set exclude {}
  set rounds [budget rounds 1]
  set budget_seconds [expr {[dict get $metrics seconds] * 4 * max(1, $rounds)}]
  set start [clock seconds]
  for {set round 1} {$round <= $rounds} {incr round} {
    set blamed [responsible $metrics $reference]
    if {[llength $blamed] == 0} {
      break
    }
    foreach id $blamed {
      lappend exclude [signature $id]
    }
    if {[clock seconds] - $start > $budget_seconds * $round_share} {
      ::congrelief::log "look-ahead rounds stop: time share used"
      break
    }
    set round_dir [file join $out_dir round$round]
    relief_round $round_dir $exclude
    set round_odb [replay_list [file join $round_dir changes.tcl] [file join $round_dir replayed.odb] \
                     [file join $round_dir replay.log]]
    set metrics [run $round_odb round$round]
    set lost [losses $reference $metrics]
    dict set results round$round [dict merge $metrics [dict create excluded [llength $exclude] lost $lost]]
    ::congrelief::log "look-ahead of round $round: [expr {[llength $lost] ? [join $lost {; }] : {no loss}}]"
    if {[llength $lost] == 0} {
      adopt_round $round_dir
      return clean
    }
  }

  set cut [cut_back $reference]
  if {$cut ne ""} {
    return clean
  }
  return [expr {[dict get $metrics overflow] > 0 ? "open" : "lost"}]
}

proc congrelief::lookahead::relief_round {dir exclude} {
  file mkdir $dir
  set exclude_file [file join $dir exclude.tcl]
  set channel [open $exclude_file w]
  puts $channel $exclude
  close $channel
  set script [file join $dir round.tcl]
  set channel [open $script w]
  puts $channel [list lappend auto_path [file dirname [::congrelief::verify::package_dir]]]
  puts $channel "package require congrelief"
  puts $channel [list congrelief::relieve_congestion [dict get $::congrelief::config source] \
                   -exclude $exclude_file -out_dir $dir -lookahead 0 \
                   -calibration [file join [dict get $::congrelief::config out_dir] lookahead initial metrics.tcl]]
  close $channel
  ::congrelief::verify::openroad_child $script {} [file join $dir round.log]
  set odb [file join $dir relieved.odb]
  if {![file exists $odb]} {
    ::congrelief::fail LOOKAHEAD "relief round in $dir wrote no result"
  }
  return $odb
}

proc congrelief::lookahead::adopt_round {dir} {
  variable outputs
  file copy -force [file join $dir changes.tcl] [dict get $outputs changes]
  file copy -force [file join $dir relieved.odb] [dict get $outputs odb]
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
  set ids [::congrelief::changes::kept_ids]
  set out_dir [dict get $::congrelief::config out_dir]
  set low 0
  set high [llength $ids]
  set best ""
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    set prefix [lrange $ids 0 $middle-1]
    set file [file join $out_dir prefix_$middle.tcl]
    ::congrelief::changes::write $file $prefix
    set odb [replay_list $file [file join $out_dir prefix_$middle.odb] [file join $out_dir prefix_$middle.log]]
    set metrics [run $odb prefix$middle]
    set lost [losses $reference $metrics]
    variable results
    dict set results prefix$middle lost $lost
    ::congrelief::log "cut-back: the first $middle of [llength $ids] changes [expr {[llength $lost] ? "lose ([join $lost {; }])" : "do not lose"}]"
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
  set prefix [lrange $ids 0 $best-1]
  dict for {id change} $::congrelief::changes {
    if {$id ni $prefix && [dict get $change verdict] eq "kept"} {
      dict set ::congrelief::changes $id verdict undone
      dict set ::congrelief::changes $id reason "cut back after the final look-ahead"
    }
  }
  variable outputs
  file copy -force [file join $out_dir prefix_$best.tcl] [dict get $outputs changes]
  file copy -force [file join $out_dir prefix_$best.odb] [dict get $outputs odb]
  ::congrelief::log "change list cut back to its first $best changes"
  return $best
}
