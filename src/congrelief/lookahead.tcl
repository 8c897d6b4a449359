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
  variable round_seconds {}
  variable reopened_marks {}
}

proc congrelief::lookahead::reset {} {
  variable results
  variable calibration_file
  variable outcome
  variable adopted
  variable stopped
  variable new_spots
  variable round_trials
  variable round_seconds
  variable reopened_marks
  set reopened_marks {}
  set results {}
  set calibration_file ""
  set outcome ""
  set adopted {}
  set stopped ""
  set new_spots {}
  set round_trials 0
  set round_seconds {}
}

# Figures in the form the report takes, empty when the look-ahead did not
# run: the initial look-ahead, the final check, and every list judged, the
# relief run's own, each feedback round's and each cut-back candidate's,
# with the losses of each and the changes they name. The final check gives
# the figures of the list that the outputs hold, and the losses of the
# relief run's own list, which the rounds and the cut-back answered.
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
    set name [expr {[dict exists $results $checked] ? $checked : "final"}]
    dict set entry final [dict merge [figures_of [dict get $results $name]] \
                            [dict create list [expr {$name eq "final" ? "relief" : $name}] \
                               losses [losses_of [dict get $results $name]]]]
    dict set entry relief [list_record final [dict get $results final]]
  }
  if {[dict size $entry] == 0} {
    return {}
  }
  set rounds {}
  set candidates {}
  dict for {name metrics} $results {
    if {[regexp {^round([0-9]+)$} $name -> number]} {
      set from [expr {[dict exists $metrics from] ? [dict get $metrics from] : "relief"}]
      set record [dict merge [dict create round $number] [list_record $name $metrics] \
                    [dict create from $from excluded [dict get $metrics excluded]]]
      lappend rounds $record
    } elseif {[regexp {^(prefix|cut)([0-9]+)$} $name -> kind number]} {
      set record [list_record $name $metrics]
      if {![dict exists $metrics info kept] && $kind eq "prefix"} {
        dict set record changes $number
      }
      lappend candidates $record
    }
  }
  dict set entry rounds [lsort -integer -index 1 $rounds]
  dict set entry cut_back $candidates
  dict set entry stopped $stopped
  dict set entry outcome $outcome
  dict set entry adopted $adopted
  return $entry
}

# One judged list as the report gives it. Figures a list lacks, because
# its build failed or a stand-in left them out, stay empty.
proc congrelief::lookahead::list_record {name metrics} {
  set info [expr {[dict exists $metrics info] ? [dict get $metrics info] : {}}]
  set record [dict create name [expr {$name eq "final" ? "relief" : $name}] from "" dropped {} batch "" \
                early 0 kept {} refused {} closed "" overflow_removed "" built 1]
  foreach key {from dropped batch early kept refused closed overflow_removed built} {
    if {[dict exists $info $key]} {
      dict set record $key [dict get $info $key]
    }
  }
  if {[dict exists $info unbuilt]} {
    dict set record built 0
  }
  dict set record changes [llength [dict get $record kept]]
  return [dict merge $record [figures_of $metrics] [dict create losses [losses_of $metrics]]]
}

# Name of the check whose list the outputs hold
proc congrelief::lookahead::checked_list {} {
  variable adopted
  if {![dict exists $adopted list] || [dict get $adopted list] eq "relief"} {
    return final
  }
  return [dict get $adopted list]
}

proc congrelief::lookahead::figures_of {metrics} {
  set figures {}
  foreach key {overflow scenes area_um2 seconds violations} {
    dict set figures $key [expr {[dict exists $metrics $key] ? [dict get $metrics $key] : ""}]
  }
  set detailed [expr {[dict exists $metrics detailed] && [dict get $metrics detailed]}]
  dict set figures detailed $detailed
  if {$detailed} {
    dict set figures route_scenes [dict get $metrics route_scenes]
  } else {
    dict set figures route_scenes [dict get $figures scenes]
  }
  return $figures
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
proc congrelief::lookahead::run_flow_script {odb dir {step route}} {
  set script [dict get $::congrelief::config lookahead script]
  set log [file join $dir [expr {$step eq "route" ? "flow.log" : "flow_$step.log"}]]
  set pairs [list CONGRELIEF_LOOKAHEAD_IN [file normalize $odb] CONGRELIEF_LOOKAHEAD_OUT $dir \
               CONGRELIEF_LOOKAHEAD_STAGE $step]
  if {[dict exists $::congrelief::config lookahead vars]} {
    dict for {name value} [dict get $::congrelief::config lookahead vars] {
      lappend pairs $name $value
    }
  }
  set sdc [file rootname [dict get $::congrelief::config db]].sdc
  if {![file exists [file rootname $odb].sdc] && [file exists $sdc] && [lsearch -exact $pairs LOOKAHEAD_SDC] < 0} {
    lappend pairs LOOKAHEAD_SDC $sdc
  }
  file delete -force [file join $dir reused_seconds]
  set failed [::congrelief::verify::openroad_child $script $pairs $log]
  if {$step eq "detail"} {
    foreach name {detailed.odb detailed.spef detailed_violations} {
      if {$failed || ![file exists [file join $dir $name]]} {
        ::congrelief::fail LOOKAHEAD "look-ahead script's detailed step failed or wrote no $name (see $log)"
      }
    }
    return [file join $dir detailed.odb]
  }
  set result [file join $dir lookahead.odb]
  if {$failed || ![file exists $result]} {
    ::congrelief::fail LOOKAHEAD "look-ahead script failed or wrote no lookahead.odb (see $log)"
  }
  return $result
}

proc congrelief::lookahead::detail_enabled {} {
  set entry [dict get $::congrelief::config lookahead]
  return [expr {[enabled] && [dict exists $entry detail] && [dict get $entry detail]}]
}

# Seconds of the stages that the script took from an earlier run, 0 when
# it ran them all
proc congrelief::lookahead::reused_seconds {dir} {
  set file [file join $dir reused_seconds]
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set reused [string trim [read $channel]]
  close $channel
  if {![regexp {^[0-9]+(\.[0-9]+)?$} $reused]} {
    ::congrelief::fail LOOKAHEAD "look-ahead script gave '$reused' in $file, not a time in seconds"
  }
  return $reused
}

# A script for a child openroad that loads this package and runs one command
proc congrelief::lookahead::child_script {file command} {
  set out [open $file w]
  puts $out [list lappend auto_path [file dirname [::congrelief::verify::package_dir]]]
  puts $out "package require congrelief"
  puts $out $command
  close $out
  return $file
}

proc congrelief::lookahead::measure_script {dir} {
  return [child_script [file join $dir measure.tcl] {congrelief::lookahead::measure_here $::env(CONGRELIEF_CONFIG) $::env(CONGRELIEF_LOOKAHEAD_ODB) $::env(CONGRELIEF_LOOKAHEAD_OUT) $::env(CONGRELIEF_LOOKAHEAD_FROM)}]
}

# A mode's constraints as sign-off reads them on a built tree. Sign-off
# reads one mode in a session with ::clock_tree_built set, and constraints
# may then compute port delays from the tree's clock arrivals while they are
# read (sign-off's at_mean_arrival names the register nearest the mean
# arrival as each port's -reference_pin). In a session that holds both
# modes, those arrivals are not found while an SDC is read, so the ports
# count from the ideal clock edge (the slow mode's hold at the fast corner
# read -194 ps at full size where sign-off read -10 ps), and a second
# constraint file read into the first mode left its clocks ideal. So each
# mode is read alone in a child session on the look-ahead's database, with
# both corners, ::clock_tree_built set and every clock propagated, and
# written back with write_sdc, which keeps the reference pins; the
# measuring session reads the written files.
proc congrelief::lookahead::resolve_sdc {config_file odb mode dir {spef ""} {corners {slow fast}}} {
  set tag [expr {[llength $corners] == 1 ? "${mode}_$corners" : $mode}]
  set out [file join $dir resolved_$tag.sdc]
  file delete -force $out
  set script [child_script [file join $dir resolve_$tag.tcl] {congrelief::lookahead::resolve_sdc_here $::env(CONGRELIEF_CONFIG) $::env(CONGRELIEF_LOOKAHEAD_ODB) $::env(CONGRELIEF_RESOLVE_MODE) $::env(CONGRELIEF_RESOLVE_OUT) $::env(CONGRELIEF_RESOLVE_SPEF) $::env(CONGRELIEF_RESOLVE_CORNERS)}]
  set log [file join $dir resolve_$tag.log]
  set pairs [list CONGRELIEF_CONFIG $config_file CONGRELIEF_LOOKAHEAD_ODB [file normalize $odb] \
               CONGRELIEF_RESOLVE_MODE $mode CONGRELIEF_RESOLVE_OUT $out \
               CONGRELIEF_RESOLVE_SPEF [expr {$spef eq "" ? "" : [file normalize $spef]}] \
               CONGRELIEF_RESOLVE_CORNERS $corners]
  if {[::congrelief::verify::openroad_child $script $pairs $log] || ![file exists $out]} {
    ::congrelief::fail LOOKAHEAD "mode $mode: its constraints could not be read on the look-ahead's tree (see $log)"
  }
  return $out
}

proc congrelief::lookahead::resolve_sdc_here {config_file odb mode out {spef ""} {corners {slow fast}}} {
  ::congrelief::reset
  ::congrelief::config::read $config_file
  set config $::congrelief::config
  if {![dict exists $config modes $mode]} {
    ::congrelief::fail CONFIG "no mode $mode in $config_file"
  }
  suppress_message STA 1111
  suppress_message STA 1212
  ::congrelief::load::read_liberty_files [corner_config $config $corners]
  if {[catch {read_db $odb} message]} {
    ::congrelief::fail DATABASE "cannot read $odb: $message"
  }
  # Ports timed from the tree's clock arrivals pick their reference pin from
  # the arrivals, so a detailed route's parasitics are read first
  set parasitics {}
  if {$spef ne ""} {
    if {[catch {read_spef -name detailed $spef} message]} {
      ::congrelief::fail LOOKAHEAD "$spef does not read: $message"
    }
    set parasitics {-spef detailed}
  }
  foreach corner $corners {
    if {[catch {define_scene ${mode}_$corner -liberty [dict get $config corners $corner liberty] \
                  {*}$parasitics} message]} {
      ::congrelief::fail SDC "scene ${mode}_$corner cannot be defined: $message"
    }
  }
  set ::clock_tree_built 1
  set entry [dict get $config modes $mode]
  dict for {name value} [dict get $entry vars] {
    set ::$name $value
  }
  if {[catch {read_sdc [dict get $entry sdc]} message]} {
    ::congrelief::fail SDC "mode $mode: [dict get $entry sdc] does not read on the built tree: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  write_sdc -no_timestamp $out
}

# Every clock of every mode must be propagated in the measuring session.
# A mode's clocks are those of its scenes' command mode.
proc congrelief::lookahead::check_propagated {} {
  set previous [sta::cmd_scene]
  set ideal {}
  dict for {name scene} $::congrelief::scenes {
    sta::set_cmd_scene [sta::find_scene $name]
    foreach clock [all_clocks] {
      if {![$clock is_virtual] && ![$clock is_propagated]} {
        lappend ideal "[dict get $scene mode]:[sta::get_name $clock]"
      }
    }
  }
  sta::set_cmd_scene $previous
  set ideal [lsort -unique $ideal]
  if {[llength $ideal]} {
    ::congrelief::fail LOOKAHEAD "clocks left ideal on the look-ahead's tree: [join $ideal {, }]"
  }
}

# Setup and hold of every scene, and the worst failing paths of each with
# their pins and nets, for the blame of timing losses
proc congrelief::lookahead::timing_figures {} {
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
  return [list $scenes $failing]
}

# Runs in the measuring child: the look-ahead database is timed with the
# run's own scenes, and its routes are loaded as the stock stage left them.
# They are not routed again, because the repair after the stock route
# changes nets that a fresh route with the run's own settings would not
# reproduce. Each mode's constraints are first resolved on the built tree
# (resolve_sdc), so that the modes are timed with propagated clocks and with
# the port budgets that sign-off gives them.
proc congrelief::lookahead::measure_here {config_file odb dir {from ""}} {
  ::congrelief::reset
  ::congrelief::config::read $config_file
  set modes [dict get $::congrelief::config modes]
  dict for {mode entry} $modes {
    dict set modes $mode [dict create sdc [resolve_sdc $config_file $odb $mode $dir] vars {}]
  }
  dict set ::congrelief::config modes $modes
  dict set ::congrelief::config db $odb
  dict set ::congrelief::config guides ""
  ::congrelief::load::run
  check_propagated
  ::congrelief::grid::load_routes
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

  lassign [timing_figures] scenes failing
  set edges [list $::congrelief::grid::x_edges $::congrelief::grid::y_edges]
  set abutments [::congrelief::trace::abutment_counts]
  set metrics [dict create overflow $total overflow_cells $overflow pin_access_cells $pin_access \
                 abutments $abutments \
                 use [dict get $grid use] \
                 edges $edges scenes $scenes failing $failing area_um2 [::congrelief::trial::cell_area] \
                 added [added_cells $from] clock_tracks $clock_tracks clock_use $clock_use]
  set channel [open [file join $dir metrics.tcl] w]
  puts $channel [list set metrics $metrics]
  close $channel
}

# The configuration with the given corners alone, so that a session reads
# only their Liberty. With both corners' scenes given one SPEF, the fast
# scene was timed with the slow scene's pin capacitances
# (runs/router_scene_parasitics.rst).
proc congrelief::lookahead::corner_config {config corners} {
  set kept {}
  foreach corner $corners {
    dict set kept $corner [dict get $config corners $corner]
  }
  dict set config corners $kept
  return $config
}

# Runs in a measuring child of the detailed step, one for each corner, as
# sign-off times each corner in a session of its own: the database routed in
# detail is timed with its extracted parasitics, each mode's constraints
# resolved on it as for the route step.
proc congrelief::lookahead::measure_detail_here {config_file odb spef dir corner} {
  ::congrelief::reset
  ::congrelief::config::read $config_file
  set config [corner_config $::congrelief::config $corner]
  file mkdir $dir
  set resolved {}
  dict for {mode entry} [dict get $config modes] {
    dict set resolved $mode [resolve_sdc $config_file $odb $mode $dir $spef $corner]
  }

  suppress_message STA 1111
  suppress_message STA 1212
  ::congrelief::load::read_liberty_files $config
  if {[catch {read_db $odb} message]} {
    ::congrelief::fail DATABASE "cannot read $odb: $message"
  }
  if {[catch {read_spef -name detailed $spef} message]} {
    ::congrelief::fail LOOKAHEAD "$spef does not read: $message"
  }
  dict for {mode file} $resolved {
    if {[catch {read_sdc -mode $mode $file} message]} {
      ::congrelief::fail SDC "mode $mode: $file does not read: $message"
    }
  }
  set scenes {}
  dict for {mode file} $resolved {
    set name ${mode}_$corner
    if {[catch {define_scene $name -mode $mode -liberty [dict get $config corners $corner liberty] \
                  -spef detailed} message]} {
      ::congrelief::fail LOOKAHEAD "scene $name cannot be defined with $spef: $message"
    }
    dict set scenes $name [dict create mode $mode corner $corner]
  }
  set ::congrelief::scenes $scenes
  ::congrelief::load::set_timer_options
  check_propagated

  lassign [timing_figures] scenes failing
  set channel [open [file join $dir metrics_$corner.tcl] w]
  puts $channel [list set metrics [dict create scenes $scenes failing $failing]]
  close $channel
}

proc congrelief::lookahead::measure_detail {odb spef dir} {
  set out [file join $dir detail]
  file delete -force $out
  set script [child_script [file join $dir measure_detail.tcl] {congrelief::lookahead::measure_detail_here $::env(CONGRELIEF_CONFIG) $::env(CONGRELIEF_LOOKAHEAD_ODB) $::env(CONGRELIEF_LOOKAHEAD_SPEF) $::env(CONGRELIEF_LOOKAHEAD_OUT) $::env(CONGRELIEF_LOOKAHEAD_CORNER)}]
  set figures [dict create scenes {} failing {}]
  foreach corner {slow fast} {
    set log [file join $dir measure_detail_$corner.log]
    set pairs [list CONGRELIEF_CONFIG [dict get $::congrelief::config source] \
                 CONGRELIEF_LOOKAHEAD_ODB [file normalize $odb] CONGRELIEF_LOOKAHEAD_SPEF [file normalize $spef] \
                 CONGRELIEF_LOOKAHEAD_OUT $out CONGRELIEF_LOOKAHEAD_CORNER $corner]
    set file [file join $out metrics_$corner.tcl]
    if {[::congrelief::verify::openroad_child $script $pairs $log] || ![file exists $file]} {
      ::congrelief::fail LOOKAHEAD "detailed timing at the $corner corner failed[child_error $log] (see $log)"
    }
    set metrics ""
    source $file
    dict set figures scenes [dict merge [dict get $figures scenes] [dict get $metrics scenes]]
    dict lappend figures failing {*}[dict get $metrics failing]
  }

  # Scenes in the order the run defines them
  set ordered {}
  dict for {mode entry} [dict get $::congrelief::config modes] {
    foreach corner {slow fast} {
      dict set ordered ${mode}_$corner [dict get $figures scenes ${mode}_$corner]
    }
  }
  dict set figures scenes $ordered
  return $figures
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

# The child's own stop, as its log gives it
proc congrelief::lookahead::child_error {log} {
  if {![file readable $log]} {
    return ""
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set found ""
  foreach line [split $text \n] {
    if {[regexp {congrelief: [A-Z_]+: (.*)$} $line -> message]} {
      set found ": $message"
    }
  }
  return $found
}

proc congrelief::lookahead::measure {odb dir from} {
  set log [file join $dir measure.log]
  set pairs [list CONGRELIEF_CONFIG [dict get $::congrelief::config source] \
               CONGRELIEF_LOOKAHEAD_ODB [file normalize $odb] CONGRELIEF_LOOKAHEAD_OUT $dir \
               CONGRELIEF_LOOKAHEAD_FROM [file normalize $from]]
  if {[::congrelief::verify::openroad_child [measure_script $dir] $pairs $log]} {
    ::congrelief::fail LOOKAHEAD "look-ahead measurement failed[child_error $log] (see $log)"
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

  # Stages that the script took from an identical earlier run count with
  # the time they took there, so that T_LA stands for a look-ahead that runs
  set reused [reused_seconds $dir]
  if {$reused > 0} {
    dict set metrics reused_seconds $reused
    dict set metrics seconds [expr {[dict get $metrics seconds] + $reused}]
    ::congrelief::log "look-ahead $name: the script took stages from an earlier run, whose $reused s count in its time"
  }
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

# The detailed step of a look-ahead already routed in its folder: the
# scenes and failing paths then come from the detailed route and its
# extraction, and the global route's scenes stay as route_scenes
proc congrelief::lookahead::detail {odb name} {
  variable results
  set start [clock milliseconds]
  set dir [file join [dict get $::congrelief::config out_dir] lookahead $name]
  set detailed [run_flow_script $odb $dir detail]
  set file [file join $dir detailed_violations]
  set channel [open $file]
  set violations [string trim [read $channel]]
  close $channel
  if {![regexp {^[0-9]+$} $violations]} {
    ::congrelief::fail LOOKAHEAD "look-ahead script gave '$violations' in $file, not a count of violations"
  }
  set figures [measure_detail $detailed [file join $dir detailed.spef] $dir]
  set reused [reused_seconds $dir]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0 + $reused}]
  if {$reused > 0} {
    ::congrelief::log "look-ahead $name: the detailed step took stages from an earlier run, whose $reused s count in its time"
  }

  set metrics [dict get $results $name]
  set update [dict create detailed 1 route_scenes [dict get $metrics scenes] \
                route_failing [dict get $metrics failing] scenes [dict get $figures scenes] \
                failing [dict get $figures failing] violations $violations detail_seconds $seconds \
                seconds [expr {[dict get $metrics seconds] + $seconds}]]
  set channel [open [file join $dir metrics.tcl] a]
  dict for {key value} $update {
    puts $channel [list dict set metrics $key $value]
  }
  close $channel
  set metrics [dict merge $metrics $update]
  dict set results $name $metrics
  ::congrelief::log "look-ahead $name: detailed step, $violations violations, $seconds s"
  return $metrics
}

# A judged list takes the detailed step only when it holds at the global
# route in every figure but timing, since it loses otherwise
proc congrelief::lookahead::judge {odb name reference spots} {
  set metrics [run $odb $name]
  if {![detail_enabled]} {
    return $metrics
  }
  set route_lost [route_losses $reference $metrics $spots]
  if {[llength $route_lost]} {
    ::congrelief::log "look-ahead $name: no detailed step, since the list loses at the global route\
      ([join [loss_texts $route_lost] {; }])"
    return $metrics
  }
  return [detail $odb $name]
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
    if {[detail_enabled] && !([dict exists $metrics detailed] && [dict get $metrics detailed])} {
      ::congrelief::fail LOOKAHEAD "look-ahead figures '$calibration_file' hold no detailed step,\
        which this run's look-ahead takes"
    }
    dict set metrics reused $calibration_file
    dict set results initial $metrics
    ::congrelief::log "initial look-ahead figures taken from $calibration_file, not run again"
    return $metrics
  }
  if {![enabled]} {
    return ""
  }
  set metrics [run [dict get $::congrelief::config db] initial]
  if {[detail_enabled]} {
    set metrics [detail [dict get $::congrelief::config db] initial]
  }
  return $metrics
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
proc congrelief::lookahead::unfixable_gcells {spots} {
  set cells {}
  dict for {id spot} $spots {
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
# scene and the figure. A list is judged with its own spots, those it
# closed and those it lists as unfixable, which are this run's unless
# given.
proc congrelief::lookahead::losses {reference metrics {spots ""}} {
  if {$spots eq ""} {
    set spots $::congrelief::hotspots
  }
  set lost {}
  set area_lost {}
  foreach loss [route_losses $reference $metrics $spots] {
    if {[dict get $loss kind] eq "area"} {
      lappend area_lost $loss
    } else {
      lappend lost $loss
    }
  }
  set reference [at_step $reference $metrics]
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
  lappend lost {*}$area_lost
  if {[dict exists $metrics violations] && [dict exists $reference violations]
      && [dict get $metrics violations] > [dict get $reference violations]} {
    lappend lost [dict create kind violations \
                    text "[dict get $metrics violations] detailed-route violations against\
                      [dict get $reference violations]"]
  }
  return $lost
}

# The reference's figures at the step a list was judged at: a list without
# the detailed step is compared with the initial look-ahead's global route
proc congrelief::lookahead::at_step {reference metrics} {
  if {[dict exists $metrics detailed] && [dict get $metrics detailed]} {
    return $reference
  }
  if {[dict exists $reference route_scenes]} {
    dict set reference scenes [dict get $reference route_scenes]
    dict set reference failing [dict get $reference route_failing]
  }
  return $reference
}

# Overflow, reopened spots and area, judged at the global route
proc congrelief::lookahead::route_losses {reference metrics spots} {
  set lost {}
  set excused [unfixable_gcells $spots]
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
  if {![detail_enabled]} {
    lappend lost {*}[reopened $metrics $spots]
  }
  set area_limit [expr {[dict get $reference area_um2] * (1.0 + [budget lookahead_area_pct area_pct] / 100.0)}]
  if {[dict get $metrics area_um2] > $area_limit} {
    lappend lost [dict create kind area \
                    text "area [format %.1f [dict get $metrics area_um2]] um2 over [format %.1f $area_limit]"]
  }
  return $lost
}

# Spots closed by the list that overflow again on the look-ahead's route,
# or whose GCells pass both pin-access thresholds there. A macro pin edge
# is closed by its hazard pins alone, and its GCells hold the macros' own
# pins, so it is judged by the hazard pins of its abutment in the
# look-ahead's database instead.
proc congrelief::lookahead::reopened {metrics {spots ""}} {
  if {$spots eq ""} {
    set spots $::congrelief::hotspots
  }
  set lost {}
  set access {}
  if {[dict exists $metrics pin_access_cells]} {
    foreach key [dict get $metrics pin_access_cells] {
      dict set access $key 1
    }
  }
  dict for {id spot} $spots {
    if {![dict exists $spot result] || [dict get $spot result] ne "relieved"} {
      continue
    }
    if {[dict exists $spot edge]} {
      set pair [list [dict get $spot edge lower] [dict get $spot edge upper]]
      if {[dict exists $metrics abutments] && [dict exists [dict get $metrics abutments] $pair]} {
        set count [dict get [dict get $metrics abutments] $pair]
        lappend lost [dict create kind reopened spot $id gcells [::congrelief::trial::spot_keys $spot] \
                        text "$id open again in the look-ahead's database: $count hazard pins"]
      }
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
        set ids [timing_changes $metrics [at_step $reference $metrics] [dict get $loss scene] \
                   [dict get $loss kind]]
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


#------------------------------------------------------------------------------
# Feedback rounds and cut-back
#------------------------------------------------------------------------------

# A list other than the relief run's own is built in a child run, which
# replays the judged list up to its first dropped change and applies the
# later changes again as trials. Up to rounds feedback rounds bar the
# blamed changes and relieve their spots and the new spots again. Then the
# cut-back builds candidate lists from the last judged list in batches and
# adopts the best that holds, the empty list last. The outcome is held,
# round, cut_back or lost.
proc congrelief::lookahead::final {result_odb} {
  variable results
  variable outputs
  variable outcome
  variable adopted
  variable stopped
  variable new_spots
  if {![enabled]} {
    return [::congrelief::report::status]
  }
  set reference [dict get $results initial]
  set out_dir [dict get $::congrelief::config out_dir]
  set judged [dict create name relief changes $::congrelief::changes hotspots $::congrelief::hotspots \
                calibration [initial_metrics_file]]

  # With early candidates the relief run's list is judged side by side with
  # its first prefixes of the bisection, while the time left holds them
  set state ""
  set list [kept_of $::congrelief::changes]
  set early [budget lookahead_early 0]
  set lengths [early_lengths [llength $list] $early]
  if {[llength $lengths]} {
    # The last trial may end past the guard's reserve and the outputs are
    # written since, so the group needs only its look-aheads to start (8.3)
    set left [expr {([::congrelief::trial::deadline] - [clock milliseconds]) / 1000.0}]
    set needed [expr {[initial_seconds] + $early * [detail_step_seconds]}]
    if {$left >= $needed} {
      set state [dict create judged $judged lost {} reference $reference seen [dict create $list 1] \
                   names {} number 0 timed_out 0]
      set state [judge_batch $state [lmap length $lengths {lrange $list 0 $length-1}] 2 1]
    } else {
      set stopped "early candidates not judged: the time left, [format %.0f $left] s, is less than\
        their look-aheads' [format %.0f $needed] s"
      incr ::congrelief::trial::time_stopped [llength $lengths]
      ::congrelief::log $stopped
    }
  }
  if {$state ne ""} {
    set metrics [dict get $results final]
  } else {
    set replayed [replay_list [dict get $outputs changes] [file join $out_dir lookahead_replayed.odb] \
                    [file join $out_dir lookahead_replay.log]]
    set metrics [judge $replayed final $reference $::congrelief::hotspots]
  }
  set lost [blame [losses $reference $metrics] $metrics $reference]
  dict set results final lost $lost
  dict set results final info [list_info relief "" [own_summary]]
  set adopted [adopted_of relief [dict get $results final info]]
  if {[llength $lost] == 0} {
    set outcome held
    note_reopened $metrics $::congrelief::hotspots
    return [::congrelief::report::status [report_entry]]
  }
  ::congrelief::log "final look-ahead loses: [join [loss_texts $lost] {; }]"

  # Feedback rounds
  # Each round's losses name changes of the list that was judged, the
  # relief run's at first and then the last round's, so the barred
  # signatures are taken from that list.
  set exclude {}
  set rounds [budget rounds 1]
  for {set round 1} {$round <= $rounds} {incr round} {
    set blamed [responsible $lost]
    set fresh [new_spot_gcells $lost $metrics]
    if {[llength $blamed] == 0 && [llength $fresh] == 0} {
      set stopped "round $round not run: no kept change is responsible for the losses"
      break
    }

    # The round's child loads before its first trial and keeps the outputs'
    # reserve, each taken as the load time
    set limits [round_limits $round $rounds]
    if {[dict get $limits deadline_ms] - [clock milliseconds] < 2000.0 * $::congrelief::trial::load_seconds} {
      set stopped "round $round not run: the time left is spent"
      break
    }
    set from [dict get $judged name]
    foreach id $blamed {
      lappend exclude [signature $id [dict get $judged changes]]
    }
    set round_dir [file join $out_dir round$round]
    file mkdir $round_dir
    set dropped {}
    foreach id $blamed {
      dict set dropped $id "barred by feedback round $round of the final check, since the final\
        look-ahead of list $from named it ([join [loss_kinds $lost $id] {, }])"
    }
    write_rebuild [file join $round_dir rebuild.tcl] round$round $judged $dropped 1
    relief_round $round_dir $exclude $limits
    set summary [read_summary $round_dir]
    share_round_counts $round_dir
    set round_odb [replay_list [file join $round_dir changes.tcl] [file join $round_dir replayed.odb] \
                     [file join $round_dir replay.log]]
    set metrics [judge $round_odb round$round $reference [dict get $summary hotspots]]
    set round_lost [blame [losses $reference $metrics [dict get $summary hotspots]] $metrics $reference \
                      [dict get $summary changes]]
    dict set results round$round [dict merge $metrics [dict create excluded $blamed from $from lost $round_lost \
                                    info [list_info round$round $from $summary $blamed]]]
    ::congrelief::log "look-ahead of round $round:\
      [expr {[llength $round_lost] ? [join [loss_texts $round_lost] {; }] : {no loss}}]"
    if {[llength $round_lost] == 0} {
      adopt_round $round_dir round$round $blamed
      set outcome round
      return [::congrelief::report::status [report_entry]]
    }
    set lost $round_lost
    set judged [dict create name round$round changes [dict get $summary changes] \
                  hotspots [dict get $summary hotspots] \
                  calibration [expr {[dict size $new_spots] ? [file join $round_dir calibration.tcl]
                                     : [initial_metrics_file]}]]
  }
  if {$stopped ne ""} {
    ::congrelief::log "feedback rounds stop: $stopped"
  }

  cut_back $judged $lost $reference $state

  # A lost check keeps the relief run's own list in the outputs
  if {$outcome eq "lost"} {
    note_reopened [dict get $results final] $::congrelief::hotspots
  }
  return [::congrelief::report::status [report_entry]]
}

# Kinds of the losses that name a change
proc congrelief::lookahead::loss_kinds {lost id} {
  set kinds {}
  foreach loss $lost {
    if {[dict exists $loss changes] && $id in [dict get $loss changes]} {
      lappend kinds [dict get $loss kind]
    }
  }
  return [lsort -unique $kinds]
}

# This run's own list in the form of a child's summary
proc congrelief::lookahead::own_summary {} {
  set closed 0
  dict for {id spot} $::congrelief::hotspots {
    if {[dict exists $spot result] && [dict get $spot result] eq "relieved"} {
      incr closed
    }
  }
  set summary [dict create changes $::congrelief::changes hotspots $::congrelief::hotspots closed $closed \
                 refused {}]
  if {[dict exists $::congrelief::trial::baseline overflow]} {
    dict set summary overflow_in [dict get $::congrelief::trial::baseline overflow]
    dict set summary overflow_after [::congrelief::grid::overflow_in]
  }
  return $summary
}

# What the report gives of a judged list besides its look-ahead: its kept
# changes, the spots it closed, the overflow its map at placement lost
# against the input's, and the changes its build refused. A summary of an
# older or stand-in child may lack the figures, which are then left out.
proc congrelief::lookahead::list_info {name from summary {dropped {}}} {
  set kept {}
  if {[dict exists $summary changes]} {
    dict for {id change} [dict get $summary changes] {
      if {[dict get $change verdict] eq "kept"} {
        lappend kept $id
      }
    }
  }
  set info [dict create name $name from $from dropped $dropped kept $kept]
  if {[dict exists $summary closed]} {
    dict set info closed [dict get $summary closed]
  }
  if {[dict exists $summary overflow_in] && [dict exists $summary overflow_after]} {
    dict set info overflow_removed [expr {[dict get $summary overflow_in] - [dict get $summary overflow_after]}]
  }
  if {[dict exists $summary refused]} {
    dict set info refused [dict get $summary refused]
  }
  return $info
}

proc congrelief::lookahead::adopted_of {name info} {
  set entry [dict create list $name changes [llength [dict get $info kept]]]
  foreach key {closed overflow_removed} {
    if {[dict exists $info $key]} {
      dict set entry $key [dict get $info $key]
    }
  }
  return $entry
}

proc congrelief::lookahead::read_summary {dir} {
  set summary ""
  source [file join $dir summary.tcl]
  return $summary
}

# The judged list's records and the changes a built list drops, for the
# child's -rebuild option
proc congrelief::lookahead::write_rebuild {file name judged dropped relieve} {
  set channel [open $file w]
  puts $channel [list name $name from [dict get $judged name] changes [dict get $judged changes] \
                   hotspots [dict get $judged hotspots] dropped $dropped relieve $relieve]
  close $channel
}

# Kept changes of a list, in list order
proc congrelief::lookahead::kept_of {changes} {
  set ids {}
  dict for {id change} $changes {
    if {[dict get $change verdict] eq "kept"} {
      lappend ids $id
    }
  }
  return $ids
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

# One group of the cut-back: a build, its load and outputs at the load
# time each, a replay and a look-ahead
proc congrelief::lookahead::group_seconds {} {
  return [expr {[initial_seconds] + 3.0 * $::congrelief::trial::load_seconds}]
}

# The initial look-ahead's detailed step, zero when the look-ahead takes
# none; lists judged side by side take turns on the flow's one detailed
# route, one such step each
proc congrelief::lookahead::detail_step_seconds {} {
  variable results
  if {[detail_enabled] && [dict exists $results initial detail_seconds]} {
    return [dict get $results initial detail_seconds]
  }
  return 0.0
}

# The early group of the final check: one group of the cut-back, whose
# lists' detailed steps wait for each other (8.3)
proc congrelief::lookahead::early_seconds {} {
  return [expr {[group_seconds] + [budget lookahead_early 0] * [detail_step_seconds]}]
}

# Lengths of the prefixes of a list of count changes that are judged
# beside its final look-ahead: those the bisection takes first with
# p = early, strictly between 0 and count (7.7)
proc congrelief::lookahead::early_lengths {count early} {
  set lengths {}
  for {set index 1} {$index <= $early} {incr index} {
    set length [expr {int(round($index * double($count) / ($early + 1)))}]
    if {$length > 0 && $length < $count && $length ni $lengths} {
      lappend lengths $length
    }
  }
  return $lengths
}

# Caps and time left for a feedback round's child. The round shares the
# run's caps, so the child starts from the trial counts of this run. Its
# deadline leaves this round's replay and look-ahead, those of the rounds
# after it, and one group of the cut-back to this process.
proc congrelief::lookahead::round_limits {round rounds} {
  set load $::congrelief::trial::load_seconds
  set deadline [expr {[::congrelief::trial::deadline]
                      - 1000.0 * ($rounds - $round + 1) * ([initial_seconds] + $load)
                      - 1000.0 * [group_seconds]}]
  return [dict create caps [dict get $::congrelief::config caps] tried $::congrelief::trial::tried \
            next_id $::congrelief::trial::next_id deadline_ms [expr {wide($deadline)}]]
}

# A child run of relieve without the look-ahead, which builds its list
# from the rebuild file in its folder when there is one
proc congrelief::lookahead::child_run {dir exclude limits calibration} {
  file mkdir $dir
  set exclude_file [file join $dir exclude.tcl]
  set channel [open $exclude_file w]
  puts $channel $exclude
  close $channel
  set limits_file [file join $dir limits.tcl]
  set channel [open $limits_file w]
  puts $channel $limits
  close $channel
  set options [list -exclude $exclude_file -out_dir $dir -lookahead 0 -limits $limits_file \
                 -calibration $calibration]
  if {[file exists [file join $dir rebuild.tcl]]} {
    lappend options -rebuild [file join $dir rebuild.tcl]
  }
  set script [file join $dir child.tcl]
  set channel [open $script w]
  puts $channel [list lappend auto_path [file dirname [::congrelief::verify::package_dir]]]
  puts $channel "package require congrelief"
  puts $channel [list congrelief::relieve_congestion [dict get $::congrelief::config source] {*}$options]
  close $channel
  ::congrelief::verify::openroad_child $script {} [file join $dir child.log]
  set odb [file join $dir relieved.odb]
  if {![file exists $odb] || ![file exists [file join $dir summary.tcl]]} {
    ::congrelief::fail LOOKAHEAD "the child run in $dir wrote no result (see [file join $dir child.log])"
  }
  return $odb
}

proc congrelief::lookahead::relief_round {dir exclude {limits {}}} {
  variable new_spots
  file mkdir $dir
  set calibration [expr {[dict size $new_spots] ? [round_calibration $dir] : [initial_metrics_file]}]
  return [child_run $dir $exclude $limits $calibration]
}

# The trials of a child count against the caps of the rounds after it and
# in the run's own figures, and its change ids are not used again
proc congrelief::lookahead::share_round_counts {dir} {
  set summary [read_summary $dir]
  share_trials $summary
  if {[dict exists $summary tried]} {
    set ::congrelief::trial::tried [dict get $summary tried]
    set ::congrelief::trial::next_id [dict get $summary next_id]
    incr ::congrelief::trial::time_stopped [dict get $summary time_stopped]
  }
}

# Trials a child ran, counted and timed with the run's own
proc congrelief::lookahead::share_trials {summary} {
  variable round_trials
  variable round_seconds
  if {[dict exists $summary trials]} {
    incr round_trials [dict get $summary trials]
    lappend round_seconds {*}[dict get $summary trial_seconds]
  } elseif {[dict exists $summary changes]} {
    incr round_trials [dict size [dict get $summary changes]]
  }
}

# The outputs take a built list's change list and database. The relief
# run's own list is kept beside them. The child left its spots, changes,
# scenes and area after relief in summary.tcl, from which the report
# describes the adopted list.
proc congrelief::lookahead::adopt_built {dir name {dropped {}}} {
  variable outputs
  variable adopted
  variable results
  set out_dir [dict get $::congrelief::config out_dir]
  set relief_list [file join $out_dir relief_changes.tcl]
  file copy -force [dict get $outputs changes] $relief_list
  file copy -force [file join $dir changes.tcl] [dict get $outputs changes]
  file copy -force [file join $dir relieved.odb] [dict get $outputs odb]
  set summary [read_summary $dir]
  set info [expr {[dict exists $results $name info] ? [dict get $results $name info]
                  : [list_info $name relief $summary $dropped]}]
  set adopted [dict merge [adopted_of $name $info] \
                 [dict create from [dict get $info from] dropped $dropped \
                    overflow_after [dict get $summary overflow_after] \
                    summary [file join $dir summary.tcl] relief_list $relief_list]]
  if {[dict exists $results $name overflow_cells]} {
    note_reopened [dict get $results $name] [dict get $summary hotspots]
  }
  ::congrelief::log "adopted the change list of $dir"
}

# With the detailed step, spots of the adopted list that its look-ahead
# found open again are not a loss, and are reported open instead
proc congrelief::lookahead::note_reopened {metrics spots} {
  variable reopened_marks
  set reopened_marks {}
  if {![detail_enabled]} {
    return
  }
  foreach loss [reopened $metrics $spots] {
    dict set reopened_marks [dict get $loss spot] [dict get $loss text]
  }
}

proc congrelief::lookahead::mark_reopened {} {
  variable reopened_marks
  variable adopted
  dict for {id text} $reopened_marks {
    if {![dict exists $::congrelief::hotspots $id]} {
      continue
    }
    set spot [dict get $::congrelief::hotspots $id]
    if {[dict get $spot result] eq "relieved" && [dict exists $adopted closed]} {
      dict incr adopted closed -1
    }
    dict set spot result open
    dict set spot reason "found open by the final check, which adopted its list since the\
      detailed route and overflow meet the budgets: $text"
    dict set ::congrelief::hotspots $id $spot
    ::congrelief::log "$id reported open: $text"
  }
}

proc congrelief::lookahead::adopt_round {dir name {barred {}}} {
  variable adopted
  adopt_built $dir $name $barred
  dict set adopted barred $barred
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

#------------------------------------------------------------------------------
# Cut-back
#------------------------------------------------------------------------------

# Candidates are built from the last judged list L, whose blamed changes
# are B: batch 1 drops each change of B alone, then all of B, then keeps
# the prefix ahead of B's first change; batch 2 bisects on prefixes;
# batch 3 is the empty list. A batch follows only when none before held.
proc congrelief::lookahead::cut_back {judged lost reference {state ""}} {
  variable results
  variable adopted
  variable outcome
  set list [kept_of [dict get $judged changes]]
  set named [responsible $lost]
  set blamed [lmap id $list {expr {$id in $named ? $id : [continue]}}]
  set parallel [budget lookahead_parallel 2]

  # The early candidates, judged beside the final look-ahead, stand as a
  # batch ahead of batch 1
  if {$state eq ""} {
    set state [dict create judged $judged lost $lost reference $reference seen [dict create $list 1] \
                 names {} number 0 timed_out 0]
  } else {
    dict set state lost $lost
  }
  set holding [holding_of $state]

  # Batch 1
  if {[llength $holding] == 0} {
    set batch {}
    foreach id $blamed {
      lappend batch [lmap other $list {expr {$other eq $id ? [continue] : $other}}]
    }
    if {[llength $blamed] > 1} {
      lappend batch [lmap other $list {expr {$other in $blamed ? [continue] : $other}}]
    }
    if {[llength $blamed]} {
      lappend batch [lrange $list 0 [lsearch -exact $list [lindex $blamed 0]]-1]
    }
    set state [judge_batch $state $batch 1]
    set holding [holding_of $state]
  }

  # Batch 2
  if {[llength $holding] == 0 && ![dict get $state timed_out]} {
    while 1 {
      lassign [prefix_bounds $state $list] low high
      set lengths {}
      for {set index 1} {$index <= $parallel} {incr index} {
        set length [expr {$low + int(round($index * double($high - $low) / ($parallel + 1)))}]
        if {$length > $low && $length < $high && $length ni $lengths
            && ![dict exists [dict get $state seen] [lrange $list 0 $length-1]]} {
          lappend lengths $length
        }
      }
      if {[llength $lengths] == 0} {
        break
      }
      set state [judge_batch $state [lmap length $lengths {lrange $list 0 $length-1}] 2]
      if {[dict get $state timed_out]} {
        break
      }
    }
    set holding [holding_of $state]
  }

  # Batch 3
  if {[llength $holding] == 0} {
    if {![dict exists [dict get $state seen] {}] && ![dict get $state timed_out]} {
      set state [judge_batch $state [list {}] 3]
    }
    set holding [holding_of $state]
    if {[llength $holding] == 0 && [dict get $state timed_out] && ![dict exists $results prefix0]} {
      return [adopt_unbuilt $judged $reference]
    }
  }
  if {[llength $holding] == 0} {
    set outcome lost
    return ""
  }

  # Ranking
  set ranked {}
  foreach name $holding {
    set info [dict get $results $name info]
    lappend ranked [list $name [dict get $info closed] [dict get $info overflow_removed] \
                      [llength [dict get $info kept]] [lsearch -exact [dict get $state names] $name]]
  }
  set ranked [lsort -integer -index 4 $ranked]
  set ranked [lsort -integer -index 3 $ranked]
  set ranked [lsort -integer -decreasing -index 2 $ranked]
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  set best [lindex $ranked 0 0]
  set info [dict get $results $best info]
  adopt_built [file join [dict get $::congrelief::config out_dir] cut_back $best] $best [dict get $info dropped]
  dict set adopted ranked [llength $ranked]
  set outcome cut_back
  ::congrelief::log "cut-back adopts $best of [llength $ranked] lists that hold"
  return $best
}

# Judged lists that hold, in the order judged
proc congrelief::lookahead::holding_of {state} {
  variable results
  set names {}
  foreach name [dict get $state names] {
    if {[dict get $results $name info built] && [llength [dict get $results $name lost]] == 0} {
      lappend names $name
    }
  }
  return $names
}

# Longest prefix known to hold and shortest known to lose above it
proc congrelief::lookahead::prefix_bounds {state list} {
  variable results
  set low 0
  set high [llength $list]
  set lost {}
  foreach name [dict get $state names] {
    set kept [dict get $results $name info kept]
    set length [llength $kept]
    if {$kept ne [lrange $list 0 $length-1]} {
      continue
    }
    if {[llength [dict get $results $name lost]] == 0 && [dict get $results $name info built]} {
      set low [expr {max($low, $length)}]
    } else {
      lappend lost $length
    }
  }
  foreach length $lost {
    if {$length > $low && $length < $high} {
      set high $length
    }
  }
  return [list $low $high]
}

# Builds and judges the candidates of one batch, lookahead_parallel at a
# time, each in its own job process that runs the build, the replay and
# the look-ahead. A candidate starts only while one group of the cut-back
# still fits before the outputs' reserve.
proc congrelief::lookahead::judge_batch {state batch number {early 0}} {
  variable results
  variable stopped
  variable outputs
  set judged [dict get $state judged]
  set list [kept_of [dict get $judged changes]]
  set out_dir [dict get $::congrelief::config out_dir]
  set queue {}
  foreach kept $batch {
    if {[dict exists [dict get $state seen] $kept]} {
      continue
    }
    dict set state seen $kept 1
    if {$kept eq [lrange $list 0 [llength $kept]-1]} {
      set name prefix[llength $kept]
    } else {
      dict incr state number
      set name cut[dict get $state number]
    }
    set dropped [lmap id $list {expr {$id in $kept ? [continue] : $id}}]
    lappend queue [dict create name $name kept $kept dropped $dropped]
  }

  set parallel [budget lookahead_parallel 2]
  set load $::congrelief::trial::load_seconds
  set running {}
  set started {}
  set final_done 0

  # An early group starts the relief run's own list first, by its replay
  # and look-ahead in a job of its own, and every candidate beside it; the
  # time left was checked for the whole group
  if {$early} {
    set parallel [expr {[llength $queue] + 1}]
    set final_dir [file join $out_dir final_check]
    file delete -force $final_dir
    file mkdir $final_dir
    set extra [dict create kind final changes [dict get $outputs changes] \
                 odb [file join $out_dir lookahead_replayed.odb] log [file join $out_dir lookahead_replay.log] \
                 spots $::congrelief::hotspots]
    dict set running final [start_job $final_dir final {} {} $extra]
    ::congrelief::log "final check: the relief list's look-ahead runs beside [llength $queue] early candidates"
  }
  while {[llength $queue] || [dict size $running]} {
    while {[llength $queue] && [dict size $running] < $parallel} {
      set left [expr {([::congrelief::trial::deadline] - [clock milliseconds]) / 1000.0}]
      if {!$early && $left < [group_seconds] + $load} {
        set note "cut-back stopped with [llength $queue] candidates unjudged: the time left is spent"
        incr ::congrelief::trial::time_stopped [llength $queue]
        set stopped [expr {$stopped eq "" ? $note : "$stopped; $note"}]
        ::congrelief::log $note
        dict set state timed_out 1
        set queue {}
        break
      }
      set queue [lassign $queue candidate]
      set name [dict get $candidate name]
      set dir [file join $out_dir cut_back $name]
      file delete -force $dir
      file mkdir $dir
      set reasons {}
      foreach id [dict get $candidate dropped] {
        dict set reasons $id "dropped by the final check, which built list $name from list\
          [dict get $judged name] without [join [dict get $candidate dropped] {, }]\
          in batch $number of its cut-back"
      }
      write_rebuild [file join $dir rebuild.tcl] $name $judged $reasons 0
      set deadline [expr {[::congrelief::trial::deadline] - 1000.0 * (2 * $load + [initial_seconds])}]
      set limits [dict create caps [dict get $::congrelief::config caps] tried $::congrelief::trial::tried \
                    next_id $::congrelief::trial::next_id deadline_ms [expr {wide($deadline)}]]
      dict set running $name [start_job $dir $name $limits [dict get $judged calibration]]
      lappend started $candidate
      dict lappend state names $name
      ::congrelief::log "cut-back batch $number: $name keeps [llength [dict get $candidate kept]] of\
        [llength $list] changes of [dict get $judged name]"
    }
    set running [poll_jobs $running]

    # A relief list that holds is adopted whatever its prefixes give, so
    # the prefixes still running are ended with their whole process trees
    if {$early && !$final_done && ![dict exists $running final]} {
      set final_done 1
      if {[dict get [job_result $final_dir] status] ne "ok"} {
        set running [stop_jobs $running]
      }
      final_result $final_dir $out_dir
      if {[llength [losses [dict get $state reference] [dict get $results final]]] == 0 && [dict size $running]} {
        set ended [lsort [dict keys $running]]
        set running [stop_jobs $running]
        set started [lmap candidate $started {expr {[dict get $candidate name] in $ended ? [continue] : $candidate}}]
        dict set state names [lmap name [dict get $state names] {expr {$name in $ended ? [continue] : $name}}]
        set note "early candidates [join $ended {, }] stopped unjudged: the relief list held"
        set stopped [expr {$stopped eq "" ? $note : "$stopped; $note"}]
        ::congrelief::log $note
      }
    }
  }

  # Figures and losses of each candidate, blamed on its own changes
  foreach candidate $started {
    set name [dict get $candidate name]
    set dir [file join $out_dir cut_back $name]
    set info [dict create name $name from [dict get $judged name] dropped [dict get $candidate dropped] \
                kept [dict get $candidate kept] batch $number early $early built 0 closed 0 overflow_removed 0 \
                refused {}]
    set job [job_result $dir]
    if {[dict get $job status] ne "ok"} {
      set loss [dict create kind build text "[dict get $job step] failed: [dict get $job message]" changes {}]
      dict set results $name [dict create lost [list $loss] info $info]
      ::congrelief::log "cut-back: $name was not judged, [dict get $loss text]"
      continue
    }
    set summary [read_summary $dir]
    share_trials $summary
    set metrics ""
    source [file join $out_dir lookahead $name metrics.tcl]
    set lost [blame [losses [dict get $state reference] $metrics [dict get $summary hotspots]] $metrics \
                [dict get $state reference] [dict get $summary changes]]
    set info [dict merge $info [list_info $name [dict get $judged name] $summary [dict get $candidate dropped]] \
                [dict create batch $number early $early built 1]]
    dict set results $name [dict merge $metrics [dict create lost $lost info $info]]
    ::congrelief::log "cut-back: $name [expr {[llength $lost] ? "loses ([join [loss_texts $lost] {; }])"
                                              : "holds"}], [dict get $info closed] spots closed"
  }
  return $state
}

# The relief run's own list stops the run when its replay or look-ahead
# fails, as it does when judged alone
proc congrelief::lookahead::final_result {final_dir out_dir} {
  variable results
  set job [job_result $final_dir]
  if {[dict get $job status] ne "ok"} {
    ::congrelief::fail LOOKAHEAD "final look-ahead's [dict get $job step] failed: [dict get $job message]\
      (see [file join $final_dir job.log])"
  }
  set metrics ""
  source [file join $out_dir lookahead final metrics.tcl]
  dict set results final $metrics
  ::congrelief::log "look-ahead final: overflow [dict get $metrics overflow],\
    area [format %.1f [dict get $metrics area_um2]] um2, [dict get $metrics seconds] s"
}

proc congrelief::lookahead::stop_jobs {running} {
  dict for {name job} $running {
    stop_tree [pid [dict get $job pipe]]
  }
  while {[dict size $running]} {
    set running [poll_jobs $running]
  }
  return $running
}

# Every process under a job is stopped before any is killed, since a
# process killed first would leave its children to init, outside the tree
proc congrelief::lookahead::stop_tree {root} {
  set tree {}
  while 1 {
    set parents [dict create]
    foreach {child parent} [exec ps -e -o pid= -o ppid=] {
      dict lappend parents $parent $child
    }
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
      set pid [lindex $found $index]
      if {[dict exists $parents $pid]} {
        lappend found {*}[dict get $parents $pid]
      }
    }
    set fresh [lmap pid $found {expr {$pid in $tree ? [continue] : $pid}}]
    if {[llength $fresh] == 0} {
      break
    }
    catch {exec kill -STOP {*}$fresh}
    lappend tree {*}$fresh
  }
  catch {exec kill -KILL {*}$tree}
}

# One candidate's build, replay and look-ahead run in a job process of
# their own, so that candidates are judged side by side. Its output goes
# to job.log in its folder, and it leaves job.tcl with its status.
proc congrelief::lookahead::start_job {dir name limits calibration {extra {}}} {
  set job [dict create config [dict get $::congrelief::config source] \
             out_dir [dict get $::congrelief::config out_dir] dir $dir name $name limits $limits \
             calibration $calibration reference [initial_metrics_file] kind candidate]
  set job [dict merge $job $extra]
  set file [file join $dir job_input.tcl]
  set channel [open $file w]
  puts $channel [list set job $job]
  close $channel
  set script [child_script [file join $dir job_run.tcl] [list congrelief::lookahead::judge_job $file]]
  set pipe [open |[list [::congrelief::verify::tool openroad] -exit -no_init -no_splash $script 2>@1] r]
  fconfigure $pipe -blocking 0
  return [dict create pipe $pipe log [open [file join $dir job.log] w]]
}

# Copies each running job's output to its log and returns the jobs still
# running
proc congrelief::lookahead::poll_jobs {running} {
  after 1000
  dict for {name job} $running {
    set pipe [dict get $job pipe]
    set text [read $pipe]
    if {$text ne ""} {
      puts -nonewline [dict get $job log] $text
      flush [dict get $job log]
    }
    if {[eof $pipe]} {
      fconfigure $pipe -blocking 1
      catch {close $pipe}
      close [dict get $job log]
      dict unset running $name
    }
  }
  return $running
}

proc congrelief::lookahead::job_result {dir} {
  set file [file join $dir job.tcl]
  if {![file exists $file]} {
    return [dict create status failed step job message "the job ended without its status\
      (see [file join $dir job.log])"]
  }
  set result ""
  source $file
  return $result
}

# Runs in a job process: the candidate's build, a fresh replay of its list
# and its look-ahead
proc congrelief::lookahead::judge_job {file} {
  set job ""
  source $file
  ::congrelief::reset
  foreach child {changes trial relief lookahead rebuild} {
    ::congrelief::${child}::reset
  }
  ::congrelief::config::read [dict get $job config]
  dict set ::congrelief::config out_dir [dict get $job out_dir]
  set dir [dict get $job dir]
  set name [dict get $job name]
  set result [dict create status ok]

  # The relief run's own list is built already: its job replays the
  # outputs' list and judges it with the run's spots
  set final [expr {[dict exists $job kind] && [dict get $job kind] eq "final"}]
  foreach step [expr {$final ? {replay look-ahead} : {build replay look-ahead}}] {
    set failed [catch {
      switch $step {
        build {
          child_run $dir {} [dict get $job limits] [dict get $job calibration]
        }
        replay {
          if {$final} {
            replay_list [dict get $job changes] [dict get $job odb] [dict get $job log]
          } else {
            replay_list [file join $dir changes.tcl] [file join $dir replayed.odb] [file join $dir replay.log]
          }
        }
        look-ahead {
          set metrics ""
          source [dict get $job reference]
          if {$final} {
            judge [dict get $job odb] final $metrics [dict get $job spots]
          } else {
            set spots [dict get [read_summary $dir] hotspots]
            judge [file join $dir replayed.odb] $name $metrics $spots
          }
        }
      }
    } message]
    if {$failed} {
      set result [dict create status failed step $step message [regsub {^congrelief: [A-Z_]+: } $message {}]]
      break
    }
  }
  set channel [open [file join $dir job.tcl] w]
  puts $channel [list set result $result]
  close $channel
}

# With no candidate held and no time left for a build, the empty list is
# adopted unbuilt: it replays to the input itself, so the initial
# look-ahead stands for its check. Its spots keep their figures from
# analysis, and none is closed or unfixable. When even that check loses,
# the relief run's own list stays in the outputs.
proc congrelief::lookahead::adopt_unbuilt {judged reference} {
  variable results
  variable outputs
  variable adopted
  variable outcome
  set spots {}
  dict for {id spot} $::congrelief::hotspots {
    dict set spot result open
    dict set spot arithmetic ""
    dict set spots $id $spot
  }
  set metrics $reference
  dict set metrics seconds 0.0
  set lost [losses $reference $metrics $spots]
  set list [kept_of [dict get $judged changes]]
  set info [dict create name prefix0 from [dict get $judged name] dropped $list kept {} batch 3 built 0 \
              closed 0 overflow_removed 0 refused {} unbuilt 1]
  dict set results prefix0 [dict merge $metrics [dict create lost $lost info $info]]
  if {[llength $lost]} {
    set outcome lost
    ::congrelief::log "the empty list loses on the initial look-ahead's figures, so no list holds"
    return ""
  }

  set out_dir [dict get $::congrelief::config out_dir]
  set relief_list [file join $out_dir relief_changes.tcl]
  file copy -force [dict get $outputs changes] $relief_list
  ::congrelief::changes::write [dict get $outputs changes] {}
  file copy -force [dict get $::congrelief::config db] [dict get $outputs odb]
  set why "dropped by the final check, which adopted the empty list unbuilt, since no list held\
    and the time left allowed no further build"
  dict for {id change} $::congrelief::changes {
    if {[dict get $change verdict] eq "kept"} {
      dict set ::congrelief::changes $id verdict undone
      dict set ::congrelief::changes $id reason $why
    }
  }
  set input $::congrelief::rebuild::input
  dict for {id spot} $::congrelief::hotspots {
    set kept [expr {[dict exists $spot changes kept] ? [dict get $spot changes kept] : {}}]
    set tried [expr {[dict exists $spot changes tried] ? [dict get $spot changes tried] : {}}]
    dict set spot changes [dict create tried $tried kept {}]
    if {[dict exists $input $id]} {
      set before [dict get $input $id]
      dict set spot overflow [list [dict get $before overflow] [dict get $before overflow]]
      dict set spot peak_ratio [list [format %.3f [dict get $before peak]] [format %.3f [dict get $before peak]]]
      dict set spot pin_density [list [dict get $before pins] [dict get $before pins]]
      if {[dict exists $before hazards]} {
        set pins [list [dict get $before hazards] [dict get $before hazards]]
        dict set spot edge_pins $pins
        dict set spot channel hazard_pins $pins
      }
    }
    dict set spot result open
    dict set spot arithmetic ""
    set note "left open by the final check, which adopted the empty list unbuilt because the time\
      left allowed no further build, so its figures are the input's and no unfixable test was made"
    if {[llength $kept]} {
      set note "[join $kept {, }] dropped and $note"
    }
    dict set spot reason $note
    dict set ::congrelief::hotspots $id $spot
  }
  set adopted [dict create list prefix0 changes 0 closed 0 overflow_removed 0 from [dict get $judged name] \
                 dropped $list unbuilt 1 relief_list $relief_list]
  set outcome cut_back
  ::congrelief::log "adopted the empty list unbuilt"
  return prefix0
}
