#==============================================================================
# thresholds.tcl  Thresholds set from a baseline run
#==============================================================================
# usage: THRESHOLDS_CONFIG=relief.cfg THRESHOLDS_DRC=5_route_drc.rpt
#        THRESHOLDS_FINAL_ODB=6_final.odb THRESHOLDS_FINAL_SPEF=6_final.spef
#        THRESHOLDS_OUT=thresholds.txt openroad -exit -no_init flow/thresholds.tcl
#
# The run configuration is the placement variant's, and the other inputs
# come from the baseline run that continued from its 3_6_groute.odb.

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]
lappend auto_path [file join $root src]

proc stop {message} {
  puts stderr "thresholds: $message"
  exit 1
}

proc readable {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  set path [file join [pwd] $::env($name)]
  if {![file isfile $path] || ![file readable $path]} {
    stop "$name: $path is missing"
  }
  return $path
}

# Nearest rank of an ascending list
proc percentile {sorted percent} {
  set rank [expr {max(1, int(ceil($percent * [llength $sorted] / 100.0)))}]
  return [lindex $sorted [expr {$rank - 1}]]
}

proc share {part whole} {
  if {$whole == 0} {
    return "-"
  }
  return [format "%.1f%%" [expr {100.0 * $part / $whole}]]
}

# Worst setup slack of every endpoint in ns, over the given scenes
proc endpoint_slacks {{scenes ""}} {
  set options [list -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
  if {$scenes ne ""} {
    lappend options -scenes $scenes
  }
  set slacks {}
  foreach end [find_timing_paths {*}$options] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

proc read_parasitics {spef} {
  set channel [open $spef r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

#------------------------------------------------------------------------------
# Final timing of one mode
#------------------------------------------------------------------------------
# The main run starts this script again in its own process for each mode,
# because the final database cannot share a session with the placement one.
# The session is set up as sign-off sets it: the slow corner alone, the SDC
# read with the tree built after the SPEF, and the SPEF read once more
# afterwards, since a load that the SDC sets is otherwise timed on the old
# net models.
proc final_timing {mode out} {
  package require congrelief
  set config [congrelief::config::read [readable THRESHOLDS_CONFIG]]
  set spef [readable THRESHOLDS_FINAL_SPEF]
  if {![dict exists $config modes $mode]} {
    stop "mode $mode is not in the run configuration"
  }
  set entry [dict get $config modes $mode]

  suppress_message STA 1111
  suppress_message STA 1212
  foreach file [dict get $config corners slow liberty] {
    read_liberty $file
  }
  read_db [readable THRESHOLDS_FINAL_ODB]
  read_parasitics $spef

  dict for {name value} [dict get $entry vars] {
    set ::$name $value
  }
  set ::clock_tree_built 1
  read_sdc [dict get $entry sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  congrelief::load::set_timer_options
  read_parasitics $spef

  set slacks [endpoint_slacks]
  set channel [open $out.tmp w]
  dict for {pin slack} $slacks {
    puts $channel [list $pin [format %.6f $slack]]
  }
  close $channel
  file rename -force $out.tmp $out
  puts "thresholds: mode $mode, [dict size $slacks] endpoints written to $out"
}

if {[info exists ::env(THRESHOLDS_TIMING_MODE)]} {
  if {[catch {final_timing $::env(THRESHOLDS_TIMING_MODE) $::env(THRESHOLDS_TIMING_OUT)} message]} {
    stop $message
  }
  exit 0
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
set config_file [readable THRESHOLDS_CONFIG]
set drc_file    [readable THRESHOLDS_DRC]
set final_odb   [readable THRESHOLDS_FINAL_ODB]
set final_spef  [readable THRESHOLDS_FINAL_SPEF]
if {![info exists ::env(THRESHOLDS_OUT)] || $::env(THRESHOLDS_OUT) eq ""} {
  stop "THRESHOLDS_OUT is not set"
}
set out_file [file join [pwd] $::env(THRESHOLDS_OUT)]
file mkdir [file dirname $out_file]

#------------------------------------------------------------------------------
# Detailed-route violations
#------------------------------------------------------------------------------
# Each violation in the router's report is a block that opens with its type
# and holds one box in microns. A block whose box does not read stops the
# run, because a violation left out would shift every share below.
set channel [open $drc_file r]
set lines [split [read $channel] \n]
close $channel

set number_pattern {(-?\d+(?:\.\d*)?)}
set box_pattern [string map [list %n $number_pattern] \
  {^\s*bbox\s*=\s*\(\s*%n\s*,\s*%n\s*\)\s*-\s*\(\s*%n\s*,\s*%n\s*\)\s*on\s+Layer\s+(\S+)\s*$}]
set violations {}
set block ""
set number 0

# A closing line ends the last block
foreach line [concat $lines [list "violation type: end of report"]] {
  incr number
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
    if {$block ne "" && ![dict exists $block box]} {
      stop "$drc_file line [dict get $block line]: violation '[dict get $block type]' has no box\
        of the form 'bbox = ( x1, y1 ) - ( x2, y2 ) on Layer NAME'"
    }
    if {$block ne ""} {
      lappend violations $block
    }
    set block [dict create type [string trim $type] line $number]
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$block eq ""} {
    stop "$drc_file line $number: '[string trim $line]' stands outside any violation"
  } elseif {[regexp {^\s*bbox\M} $line]} {
    if {![regexp $box_pattern $line -> x1 y1 x2 y2 layer]} {
      stop "$drc_file line $number: box '[string trim $line]' does not read"
    }
    if {[dict exists $block box]} {
      stop "$drc_file line $number: violation '[dict get $block type]' has a second box"
    }
    dict set block box [list $x1 $y1 $x2 $y2]
    dict set block layer $layer
  }
}
# Without violations the pin-access pair has nothing to cover, while the
# channel width and the guard band are still set, and the run fails at the end
set pair_unset ""
if {[llength $violations] == 0} {
  set pair_unset "$drc_file holds no detailed-route violations, so high_water and pin_density\
    cannot be set from this run"
}
puts "thresholds: [llength $violations] violations in $drc_file"

#------------------------------------------------------------------------------
# Placement-stage map
#------------------------------------------------------------------------------
# The tool's own steps up to its map, without the hot spots and tracing,
# so that nothing is written into the variant's relief folder.
package require congrelief
if {[catch {
  set config [congrelief::config::read $config_file]
  foreach step {load::run grid::load_routes timer::update grid::read_map} {
    congrelief::timed $step
  }
} message]} {
  stop $message
}

set grid     $::congrelief::grid
set per_um   [congrelief::grid::dbu_per_um]
set gcell_um [expr {double([dict get $grid gcell_dbu]) / $per_um}]
set low      [congrelief::grid::low_layers]
set overflow [congrelief::grid::overflow_cells $grid]

# Each violation goes to the GCell of its box centre
set violation_count {}
set counted_cells {}
foreach violation $violations {
  lassign [dict get $violation box] x1 y1 x2 y2
  set key [congrelief::grid::gcell_of [expr {round(($x1 + $x2) / 2.0 * $per_um)}] \
             [expr {round(($y1 + $y2) / 2.0 * $per_um)}]]
  dict incr violation_count $key
  if {![dict exists $overflow $key]} {
    lappend counted_cells $key
  }
}
set counted [llength $counted_cells]
if {$counted == 0 && $pair_unset eq ""} {
  set pair_unset "all [llength $violations] violations lie in overflowing GCells, so high_water and\
    pin_density cannot be set from this run"
}

#------------------------------------------------------------------------------
# Final timing, in the background
#------------------------------------------------------------------------------
set openroad [lindex [auto_execok openroad] 0]
if {$openroad eq ""} {
  set openroad [info nameofexecutable]
}
set modes [dict keys [dict get $config modes]]
set stem [file rootname $out_file]
set timing_runs {}
foreach mode $modes {
  set slack_file ${stem}_final_$mode.slack
  set log_file ${stem}_final_$mode.log
  file delete $slack_file
  set ::env(THRESHOLDS_TIMING_MODE) $mode
  set ::env(THRESHOLDS_TIMING_OUT) $slack_file
  # The shell keeps the log and hands back only the exit status, so the
  # pipe never fills while this session works on.
  set pipe [open |[list sh -c {log=$1; shift; "$@" > "$log" 2>&1; echo $?} sh $log_file \
                     $openroad -exit -no_init -no_splash -threads 1 $script] r]
  dict set timing_runs $mode [dict create pipe $pipe slacks $slack_file log $log_file]
}
unset ::env(THRESHOLDS_TIMING_MODE) ::env(THRESHOLDS_TIMING_OUT)

#------------------------------------------------------------------------------
# High-water ratio and pin density
#------------------------------------------------------------------------------
# A GCell is marked as hotspot::flagged_cells marks a pin-access GCell.
# Overflowing GCells are flagged whatever the pair, so they and their
# violations stay out of both counts.
set cell_pins  {}
set cell_ratio {}
set counts     {}
dict for {key pins} $::congrelief::grid::pins {
  if {$pins <= 0} {
    continue
  }
  lappend counts $pins
  if {[dict exists $overflow $key]} {
    continue
  }
  set ratio 0.0
  foreach layer $low {
    set ratio [expr {max($ratio, [congrelief::grid::ratio_at $layer $key $grid])}]
  }
  dict set cell_pins $key $pins
  dict set cell_ratio $key $ratio
}
if {[llength $counts] == 0} {
  stop "the map holds no GCell with pins"
}
set counts    [lsort -integer $counts]
set pins_p50  [percentile $counts 50]
set pins_p100 [percentile $counts 100]

# For one ratio, the pin counts of the GCells that reach it are histogrammed,
# and the counts that reach each candidate density are summed from the top down.
set pairs {}
for {set step 10} {$step <= 20 && $pair_unset eq ""} {incr step} {
  set high_water [expr {$step * 5 / 100.0}]
  set cell_histogram {}
  set violation_histogram {}
  dict for {key ratio} $cell_ratio {
    if {$ratio >= $high_water} {
      dict incr cell_histogram [dict get $cell_pins $key]
    }
  }
  foreach key $counted_cells {
    if {[dict exists $cell_ratio $key] && [dict get $cell_ratio $key] >= $high_water} {
      dict incr violation_histogram [dict get $cell_pins $key]
    }
  }
  set marked 0
  set covered 0
  for {set pins $pins_p100} {$pins >= $pins_p50} {incr pins -1} {
    if {[dict exists $cell_histogram $pins]} {
      incr marked [dict get $cell_histogram $pins]
    }
    if {[dict exists $violation_histogram $pins]} {
      incr covered [dict get $violation_histogram $pins]
    }
    dict set pairs [list $high_water $pins] [list $marked $covered]
  }
}

# Fewest marked GCells at 90% or more, then the higher ratio, then the
# higher density
set chosen ""
set best ""
dict for {pair figures} $pairs {
  lassign $pair high_water pins
  lassign $figures marked covered
  if {$best eq "" || $covered > [lindex [dict get $pairs $best] 1]} {
    set best $pair
  }
  if {$covered * 10 < $counted * 9} {
    continue
  }
  if {$chosen ne ""} {
    lassign $chosen chosen_water chosen_pins
    set chosen_marked [lindex [dict get $pairs $chosen] 0]
    if {$marked > $chosen_marked
        || ($marked == $chosen_marked && $high_water < $chosen_water)
        || ($marked == $chosen_marked && $high_water == $chosen_water && $pins < $chosen_pins)} {
      continue
    }
  }
  set chosen $pair
}

# Without a pair that reaches the share, the rest is still derived and
# reported around the pair of best coverage, and the run fails at the end.
set pair_failure $pair_unset
set centre $chosen
if {$pair_unset ne ""} {
  set centre {0.0 0}
  dict set pairs $centre {0 0}
} elseif {$chosen eq ""} {
  set centre $best
  set pair_failure "no pair of high_water 0.50 to 1.00 and pin_density $pins_p50 to $pins_p100\
    marks 90% of the $counted violations outside overflowing GCells (best\
    [share [lindex [dict get $pairs $best] 1] $counted] at\
    [format %.2f [lindex $best 0]], [lindex $best 1])"
}
lassign $centre high_water pin_density
lassign [dict get $pairs $centre] marked covered

#------------------------------------------------------------------------------
# Channel width
#------------------------------------------------------------------------------
# The tool's channel finder without a width limit gives every strip between
# facing macro edges, and between a macro edge and the core edge. A strip
# that crosses another macro is no gap, and one wider than its facing
# length is open floor (the logic between two macro columns, or the bay
# beyond a column's end) rather than a channel.
set core [[congrelief::load::block] getCoreArea]
dict set ::congrelief::config thresholds channel_width_um \
  [expr {2.0 * ([$core dx] + [$core dy]) / $per_um}]
congrelief::trace::find_channels
set macros [congrelief::trace::macros]

set gaps {}
set widest ""
dict for {id channel} $::congrelief::channels {
  lassign [dict get $channel box] x0 y0 x1 y1
  set edges [dict get $channel edges]
  set verdict channel
  foreach macro $macros {
    lassign $macro name mx0 my0 mx1 my1
    if {$name ne [lindex $edges 0] && $name ne [lindex $edges 2]
        && min($x1, $mx1) > max($x0, $mx0) && min($y1, $my1) > max($y0, $my0)} {
      set verdict "crosses a macro"
    }
  }
  set width  [dict get $channel width_um]
  set length [dict get $channel length_um]
  if {$verdict eq "channel" && $width > $length} {
    set verdict "wider than long"
  }
  set over_cells 0
  set hits 0
  foreach key [dict get $channel gcells] {
    if {[dict exists $overflow $key]} {
      incr over_cells
    }
    if {[dict exists $violation_count $key]} {
      incr hits [dict get $violation_count $key]
    }
  }
  if {$verdict eq "channel" && $over_cells == 0 && $hits == 0} {
    set verdict "clean"
  }
  lappend gaps [list $id $edges $width $length $over_cells $hits $verdict]
  if {$verdict eq "channel" && ($widest eq "" || $width > [lindex $widest 1])} {
    set widest [list $id $width]
  }
}

# The finder takes a strip narrower than the limit, so the limit is the
# next whole GCell above the widest gap.
set minimum_cells 2
set channel_cells $minimum_cells
if {$widest ne ""} {
  set channel_cells [expr {max($minimum_cells, int(floor([lindex $widest 1] / $gcell_um)) + 1)}]
}
set channel_width [format %.3f [expr {$channel_cells * $gcell_um}]]

#------------------------------------------------------------------------------
# Guard band
#------------------------------------------------------------------------------
set placement_slacks {}
dict for {scene entry} $::congrelief::scenes {
  if {[dict get $entry corner] eq "slow"} {
    dict set placement_slacks [dict get $entry mode] [endpoint_slacks [list $scene]]
  }
}

set final_slacks {}
dict for {mode run} $timing_runs {
  set status [string trim [read [dict get $run pipe]]]
  if {[catch {close [dict get $run pipe]}] || $status ne "0"} {
    stop "final timing of mode $mode failed, see [dict get $run log]"
  }
  set channel [open [dict get $run slacks] r]
  while {[gets $channel line] >= 0} {
    lassign $line pin slack
    dict set final_slacks $mode $pin $slack
  }
  close $channel
}

# Each endpoint is taken in the mode of its worst final slack and compared
# with its placement slack in that mode.
set worst {}
dict for {mode slacks} $final_slacks {
  dict for {pin slack} $slacks {
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 1]} {
      dict set worst $pin [list $mode $slack]
    }
  }
}
set ranked [lsort -real -index 2 [lmap {pin entry} $worst {list $pin {*}$entry}]]
set ranked [lrange $ranked 0 999]
set losses {}
foreach entry $ranked {
  lassign $entry pin mode slack
  if {[dict exists $placement_slacks $mode $pin]} {
    lappend losses [expr {[dict get $placement_slacks $mode $pin] - $slack}]
  }
}
set matched [llength $losses]
if {$matched < 100} {
  stop "only $matched of the [llength $ranked] worst final endpoints are found in the\
    placement-stage timing, fewer than 100"
}
set losses [lsort -real $losses]
set lost 0
foreach loss $losses {
  if {$loss > 0} {
    incr lost
  }
}
set loss_p95   [percentile $losses 95]
set guard_band [expr {max(0.0, $loss_p95)}]

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
set report {}
lappend report "Thresholds set from the baseline run"
lappend report ""
foreach {label value} [list "run configuration" $config_file "DRC report" $drc_file \
                         "final database" $final_odb "final SPEF" $final_spef] {
  lappend report [format "  %-18s %s" $label $value]
}
lappend report ""

set pair_figures "$marked GCells marked ([share $marked [llength $counts]] of those with pins),\
  $covered of $counted violations covered ([share $covered $counted])"
set water_value [format %.2f $high_water]
set density_value $pin_density
if {$pair_unset ne ""} {
  set pair_figures "not set: $pair_unset"
  set water_value none
  set density_value none
} elseif {$pair_failure ne ""} {
  set pair_figures "under 90% at every pair, best $water_value and $density_value: $pair_figures"
  set water_value none
  set density_value none
}
if {$widest eq ""} {
  set channel_figures "no channel shows overflow or violations, so the least of\
    $minimum_cells GCells"
} else {
  set channel_figures "widest channel with trouble [lindex $widest 0] at [lindex $widest 1] um,\
    $channel_cells GCells of [format %.3f $gcell_um] um"
}
lappend report [format "%-18s %-9s %s" Name Value Figures]
lappend report [format "%-18s %-9s %s" high_water $water_value $pair_figures]
lappend report [format "%-18s %-9s %s" pin_density $density_value \
  "candidates $pins_p50 to $pins_p100 (p50 and p100 of [llength $counts] GCells with pins)"]
lappend report [format "%-18s %-9s %s" channel_width_um $channel_width $channel_figures]
lappend report [format "%-18s %-9.4f %s" guard_band_ns $guard_band \
  "p95 of setup slack lost at [llength $losses] matched endpoints, $lost of them lost slack"]
lappend report ""

lappend report "1. High-water ratio and pin density"
lappend report ""
foreach {label value} [list \
    "violations in the report"                    [llength $violations] \
    "violations in overflowing GCells, left out"  [expr {[llength $violations] - $counted}] \
    "violations counted"                          $counted \
    "overflowing GCells"                          [dict size $overflow] \
    "GCells with pins"                            [llength $counts] \
    "pins in one GCell, p50 / p90 / p100"         "$pins_p50 / [percentile $counts 90] / $pins_p100" \
    "low layers"                                  [join $low " "]] {
  lappend report [format "  %-44s %s" $label $value]
}
lappend report ""
if {$pair_unset ne ""} {
  lappend report "  No pair is judged, since no violation lies outside overflowing GCells."
} elseif {$pair_failure eq ""} {
  lappend report "  The chosen pair (<) and its neighbours:"
} else {
  lappend report "  No pair covers 90%. The pair of best coverage (<) and its neighbours:"
}
lappend report ""
lappend report [format "  %-10s  %-11s  %13s  %18s  %7s" \
                  high_water pin_density "marked GCells" "violations covered" share]
lassign $centre centre_water centre_pins
foreach step [expr {$pair_unset eq "" ? {-1 0 1} : {}}] {
  set water [expr {(round($centre_water * 20) + $step) * 5 / 100.0}]
  foreach pins [list [expr {$centre_pins - 1}] $centre_pins [expr {$centre_pins + 1}]] {
    if {![dict exists $pairs [list $water $pins]]} {
      continue
    }
    lassign [dict get $pairs [list $water $pins]] marked covered
    set flag [expr {$step == 0 && $pins == $centre_pins ? "<" : ""}]
    lappend report [format "  %-10.2f  %-11d  %13d  %18s  %7s %s" $water $pins $marked \
                      "$covered / $counted" [share $covered $counted] $flag]
  }
}
lappend report ""

lappend report "2. Channel width"
lappend report ""
lappend report [format "  %-6s %-8s %-8s %-8s %-10s %-16s %s" gap width length overflow \
                  violations verdict edges]
lappend report [format "  %-6s %-8s %-8s %-8s" "" um um GCells]
foreach gap [lsort -real -decreasing -index 2 $gaps] {
  lassign $gap id edges width length over_cells hits verdict
  lassign $edges from from_side to to_side
  lappend report [format "  %-6s %-8.3f %-8.3f %-8d %-10d %-16s %s %s, %s %s" $id $width \
                    $length $over_cells $hits $verdict [string map {\\ ""} $from] $from_side \
                    [string map {\\ ""} $to] $to_side]
}
lappend report ""

lappend report "3. Guard band"
lappend report ""
foreach mode $modes {
  lappend report [format "  %-44s %d / %d" "endpoints of mode $mode, placement / final" \
    [dict size [dict get $placement_slacks $mode]] [dict size [dict get $final_slacks $mode]]]
}
foreach {label value} [list \
    "worst final endpoints found at placement"  "$matched of [llength $ranked]" \
    "final slack, first and last taken (ns)"     [format "%.4f / %.4f" [lindex $ranked 0 2] \
                                                   [lindex $ranked end 2]] \
    "slack lost p50 / p95 / max (ns)"            [format "%.4f / %.4f / %.4f" \
                                                   [percentile $losses 50] $loss_p95 \
                                                   [lindex $losses end]] \
    "largest gain (ns)"                          [format %.4f [expr {-[lindex $losses 0]}]] \
    "endpoints that lost slack"                  $lost] {
  lappend report [format "  %-44s %s" $label $value]
}

set channel [open $out_file.tmp w]
puts $channel [join $report \n]
close $channel
file rename -force $out_file.tmp $out_file
puts [join $report \n]
puts "thresholds: wrote $out_file"
if {$pair_failure ne ""} {
  stop $pair_failure
}
