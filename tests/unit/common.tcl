#==============================================================================
# common.tcl  Shared setup and checks for the unit tests
#==============================================================================

package require tcltest 2.5
namespace import ::tcltest::*

namespace eval unit {
  variable here    [file dirname [file normalize [info script]]]
  variable root    [file dirname [file dirname $here]]
  variable scratch ""
  variable flow    $::env(FLOW_HOME)/platforms
  variable timeout 300
  variable runs    0

  # Tag of input-check messages, "congrelief: CHECK: detail"
  variable check_tag {[A-Z_]+}
}

#------------------------------------------------------------------------------
# Test file start and end
#------------------------------------------------------------------------------

proc unit::build_dir {} {
  variable root
  if {[info exists ::env(UNIT_BUILD)] && $::env(UNIT_BUILD) ne ""} {
    return [file normalize $::env(UNIT_BUILD)]
  }
  return [file join $root build unit]
}

proc unit::begin {script} {
  variable scratch
  set name [file rootname [file tail $script]]
  set scratch [file join [build_dir] $name]
  file delete -force $scratch
  file mkdir $scratch
  configure -verbose {pass error} -tmpdir $scratch
}

# The runner reads the RESULT line, so it is printed even when cleanupTests
# would print nothing for an empty file.
proc unit::end {} {
  set passed  $::tcltest::numTests(Passed)
  set failed  $::tcltest::numTests(Failed)
  set skipped $::tcltest::numTests(Skipped)
  puts "RESULT [file tail [info script]] passed $passed failed $failed skipped $skipped"
  cleanupTests
}

# Setup at file level runs once; when it fails, every test that needs it
# fails with its message instead of the whole file stopping.
proc unit::setup {script} {
  variable setup_error
  if {[catch {uplevel #0 $script} message]} {
    set setup_error $message
    puts "setup failed: $message"
  }
}

proc unit::ready {} {
  variable setup_error
  if {[info exists setup_error]} {
    error "setup failed: $setup_error"
  }
}

# Result of a tool step that may fail before the tool runs, so that the
# tests that use it fail with the reason
proc unit::attempt {script} {
  if {[catch {uplevel 1 $script} result]} {
    return [dict create status error output $result log "" odb ""]
  }
  return $result
}

# A run that stopped on its own check: exit status 1 or 2 and a message
proc unit::refused {result} {
  return [expr {[dict get $result status] in {1 2}
                && [regexp {congrelief: } [dict get $result output]]}]
}

proc unit::path {name} {
  variable scratch
  return [file join $scratch $name]
}

proc unit::require_file {path} {
  if {![file readable $path]} {
    error "required file $path is missing"
  }
  return $path
}

proc unit::write_file {path text} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  return $path
}

proc unit::append_file {path text} {
  set handle [open $path a]
  puts -nonewline $handle $text
  close $handle
}

proc unit::read_file {path} {
  set handle [open [require_file $path]]
  set text [read $handle]
  close $handle
  return $text
}

proc unit::md5 {path} {
  return [lindex [exec md5sum [require_file $path]] 0]
}

#------------------------------------------------------------------------------
# Kit files
#------------------------------------------------------------------------------

proc unit::liberty {kit corner {macros {}}} {
  variable flow
  set files {}
  switch $kit {
    asap7 {
      set lib $flow/asap7/lib/NLDM
      set tag [dict get {slow SS fast FF} $corner]
      foreach {group stamp} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
        set file $lib/asap7sc7p5t_${group}_RVT_${tag}_nldm_${stamp}.lib.gz
        if {$group in {AO OA}} {
          set file [trimmed_liberty [require_file $file]]
        }
        lappend files $file
      }
      lappend files $lib/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib

      # fakeram7 comes with one view, used at both corners
      foreach macro $macros {
        lappend files $lib/$macro.lib
      }
    }
    ihp {
      set lib $flow/ihp-sg13g2/lib
      set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
      set rams  [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
      lappend files $lib/sg13g2_stdcell_$cells.lib
      foreach macro $macros {
        lappend files $lib/${macro}_$rams.lib
      }
    }
  }
  foreach file $files {
    require_file $file
  }
  return $files
}

# The AO and OA libraries of ASAP7 take most of the time of every read, so
# the tests read run-time copies that hold only the cells the test blocks
# use. A block with another cell of those groups fails the tool's Liberty
# check, which names the cell.
proc unit::trimmed_liberty {source} {
  set cells {AO22x1 AO22x2 AOI21xp33 AOI21x1 OA21x2}
  set folder [file join [build_dir] liberty]
  set name [file rootname [file tail $source]]
  set target [file join $folder $name.[join $cells _].lib]
  if {[file exists $target]} {
    return $target
  }
  file mkdir $folder
  set keep [lmap cell $cells {string cat $cell _ASAP7_75t_R}]
  set partial $target.[pid]
  exec sh -c {zcat "$1" | awk -v keep="$2" '
    BEGIN { count = split(keep, names, " "); for (i = 1; i <= count; i++) wanted[names[i]] = 1; on = 1 }
    /^  cell \(/ { name = $2; gsub(/[()]/, "", name); on = (name in wanted) }
    /^\}/ { on = 1 }
    on { print }' > "$3"} sh $source $keep $partial

  # Two test files may make the same copy at once, so each writes its own
  # and renames it
  file rename -force $partial $target
  return $target
}

proc unit::rc_script {kit} {
  variable flow
  return [require_file [dict get [list asap7 $flow/asap7/setRC.tcl \
                                    ihp $flow/ihp-sg13g2/setRC.tcl] $kit]]
}

proc unit::route_script {kit adjustment} {
  set layers [dict get {asap7 M2-M7 ihp Metal2-Metal5} $kit]
  set clock  [dict get {asap7 M4-M7 ihp Metal2-Metal5} $kit]
  return [write_file [path route_${kit}_$adjustment.tcl] \
            "set_global_routing_layer_adjustment $layers $adjustment\nset_routing_layers -signal $layers -clock $clock\n"]
}

#------------------------------------------------------------------------------
# Databases
#------------------------------------------------------------------------------

# ASAP7 logic cells whose drive leaves the test blocks without slew or
# capacitance violations, as the flow's repair leaves a block before the tool
proc unit::repaired_masters {} {
  return [lmap name {NAND2x1 NOR2x1 AOI21x1 INVx2 BUFx4 AO22x2 XOR2x1 OA21x2} {
    string cat $name _ASAP7_75t_R
  }]
}

# Builds a block in its own openroad process and returns the database path.
# Keys of the spec are described in blocks.tcl; missing ones take the
# defaults below.
proc unit::build_block {name spec} {
  variable here
  set defaults [dict create \
    name         $name \
    kit          asap7 \
    die          {24 24} \
    core         {1.08 1.08 22.92 22.92} \
    macros       {} \
    halo         2 \
    cut_rows     1 \
    seed         1 \
    inputs       8 \
    outputs      8 \
    flops        40 \
    cells        300 \
    cluster      {} \
    clusters     {} \
    reach        2.0 \
    before_place {} \
    after_place  {} \
    route        1 \
    adjustment   0.5 \
    out          [path $name.odb]]
  set spec [dict merge $defaults $spec]
  set kit [dict get $spec kit]
  foreach {key value} [floorplan_scripts $kit] {
    if {![dict exists $spec ${key}_script]} {
      dict set spec ${key}_script $value
    }
  }
  if {![dict exists $spec route_script]} {
    dict set spec route_script [route_script [dict get $spec kit] [dict get $spec adjustment]]
  }
  set out [dict get $spec out]
  if {[dict get $spec route]} {
    dict set spec out [path $name.placed.odb]
  }
  set spec_file [write_file [path $name.spec] $spec]
  set log [path $name.build.log]
  if {[catch {exec env BLOCK_SPEC=$spec_file openroad -exit -no_init -threads 1 \
                 $here/blocks.tcl > $log 2>@1} message]} {
    error "building $name failed: [tail_of $log 20]"
  }
  if {![file exists [dict get $spec out]]} {
    error "building $name wrote no database: [tail_of $log 20]"
  }
  if {[dict get $spec route]} {
    route_block [dict get $spec out] $out $spec ${name}_route
  }
  return $out
}

# Global route at placement as the flow runs it, in a fresh process with
# the Liberty and SDC loaded, so that the clock is routed as a clock and a
# route of the written database gives the same guides.  The route is timing
# driven, so a block whose run configuration has another func SDC than the
# default period names that SDC in its spec (key sdc).
proc unit::route_block {placed out spec name} {
  set kit [dict get $spec kit]
  set masters {}
  foreach macro [dict get $spec macros] {
    lappend masters [lindex $macro 1]
  }
  if {[dict exists $spec sdc]} {
    set sdc [dict get $spec sdc]
  } else {
    set sdc [write_sdc $name [dict get {asap7 400 ihp 4.0} $kit]]
  }
  flow_route $placed $kit $masters $sdc [dict get $spec route_script] $name $out
  if {![file exists $out]} {
    error "routing $name wrote no database"
  }
}

proc unit::flow_route {odb kit masters sdc route_script name {out ""} {report ""}} {
  set script ""
  foreach file [liberty $kit slow [lsort -unique $masters]] {
    append script "read_liberty [list $file]\n"
  }
  append script "read_sdc [list $sdc]\n"
  append script "source [list [rc_script $kit]]\n"
  append script "source [list $route_script]\n"
  if {$report ne ""} {
    append script "global_route -allow_congestion -congestion_report_file [list $report]\n"
  } else {
    append script "global_route -allow_congestion\n"
  }
  append script "puts ROUTED\n"
  if {$out ne ""} {
    append script "write_db [list $out]\n"
  }
  set output [on_db $odb $script $name]
  if {[string first ROUTED $output] < 0} {
    error "global route of $name did not finish: [string range $output end-500 end]"
  }
  return $output
}

# A small stand-in for the clock tree stage: tree, hold repair unless
# told otherwise, legalization and the global route with the run's own
# settings, in a fresh process with the fast corner and one SDC
proc unit::tree_stage {odb config sdc out {hold_repair 1}} {
  set script ""
  foreach file [dict get $config corners fast liberty] {
    append script "read_liberty [list $file]\n"
  }
  append script "read_sdc [list $sdc]\n"
  append script "source [list [dict get $config rc_script]]\n"
  append script {
    clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} -root_buf BUFx4_ASAP7_75t_R \
      -sink_clustering_enable
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  if {$hold_repair} {
    append script "repair_timing -hold -hold_margin 0\n"
  }
  append script "detailed_placement\n"
  append script "source [list [dict get $config route_script]]\n"
  append script "global_route -allow_congestion\n"
  append script "write_db [list $out]\n"
  on_db $odb $script [file rootname [file tail $out]]_stages
  return [require_file $out]
}

# The floorplan stage's scripts of the test blocks, as the run
# configuration names them
proc unit::floorplan_scripts {kit} {
  variable here
  return [dict create \
    rows [require_file $here/floorplan/rows.tcl] \
    taps [require_file $here/floorplan/taps_$kit.tcl] \
    pdn  [require_file $here/floorplan/pdn_$kit.tcl]]
}

proc unit::tail_of {path lines} {
  if {$path eq "" || ![file exists $path]} {
    return ""
  }
  return [join [lrange [split [read_file $path] "\n"] end-$lines end] "\n"]
}

# Runs a Tcl script on a database in a fresh openroad process, with the
# database path in DB, and returns what the script printed.
proc unit::on_db {odb script {name step}} {
  set file [write_file [path $name.tcl] "read_db [list $odb]\n$script\n"]
  set log [path $name.log]
  if {[catch {exec openroad -exit -no_init -threads 1 $file > $log 2>@1}]} {
    error "$name failed: [tail_of $log 20]"
  }
  return [read_file $log]
}

# Second database handle, so that tests can read any number of databases
# without disturbing the one that OpenROAD holds.
proc unit::open_db {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [require_file $odb]
  return $db
}

proc unit::close_db {db} {
  odb::dbDatabase_destroy $db
}

proc unit::block_of {db} {
  return [[$db getChip] getBlock]
}

# Canonical view of a database: instances, signal nets with their pins,
# placement blockages.  Two databases with equal snapshots carry the same
# placement and netlist.
proc unit::snapshot {odb} {
  set db [open_db $odb]
  set block [block_of $db]
  set insts {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set insts [$inst getName] [list [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [list [$net getSigType] [lsort $pins]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$blockage isSoft] [$blockage getMaxDensity]]
  }
  close_db $db
  return [dict create insts $insts nets $nets blockages [lsort $blockages]]
}

# Differences between two snapshots, as readable lines (empty when equal)
proc unit::snapshot_diff {before after {limit 10}} {
  set lines {}
  foreach part {insts nets} {
    set old [dict get $before $part]
    set new [dict get $after $part]
    foreach name [lsort [dict keys $old]] {
      if {![dict exists $new $name]} {
        lappend lines "$part $name removed"
      } elseif {[dict get $old $name] ne [dict get $new $name]} {
        lappend lines "$part $name: [dict get $old $name] -> [dict get $new $name]"
      }
    }
    foreach name [lsort [dict keys $new]] {
      if {![dict exists $old $name]} {
        lappend lines "$part $name added"
      }
    }
  }
  if {[dict get $before blockages] ne [dict get $after blockages]} {
    lappend lines "blockages differ"
  }
  return [lrange $lines 0 [expr {$limit - 1}]]
}

#------------------------------------------------------------------------------
# Run configuration
#------------------------------------------------------------------------------

proc unit::write_sdc {name period {extra {}}} {
  set text "create_clock -name clk -period $period \[get_ports clk\]\n"
  append text "set_input_delay [expr {$period * 0.2}] -clock clk \[all_inputs -no_clocks\]\n"
  append text "set_output_delay [expr {$period * 0.2}] -clock clk \[all_outputs\]\n"
  append text $extra
  return [write_file [path $name.sdc] $text]
}

# A run configuration for a block, as a dictionary; tests change keys of it
# and write it with write_config.
proc unit::config_for {odb kit args} {
  set options [dict merge {-macros {} -period 400 -slow_period 800 -adjustment 0.5} $args]
  set macros [dict get $options -macros]
  set slow [liberty $kit slow $macros]
  set fast [liberty $kit fast $macros]
  set base [file rootname [file tail $odb]]
  return [dict create \
    db           $odb \
    corners      [dict create slow [dict create liberty $slow] fast [dict create liberty $fast]] \
    modes        [dict create \
                    func [dict create sdc [write_sdc ${base}_func [dict get $options -period]]] \
                    slow [dict create sdc [write_sdc ${base}_slow [dict get $options -slow_period]]]] \
    rc_script    [rc_script $kit] \
    route_script [route_script $kit [dict get $options -adjustment]] \
    out_dir      [path ${base}_out] \
    lookahead    {enable 0}]
}

proc unit::write_config {name config} {
  set text "dict create"
  dict for {key value} $config {
    append text " \\\n  [list $key] [list $value]"
  }
  return [write_file [path $name.cfg] "$text\n"]
}

#------------------------------------------------------------------------------
# Running the tool
#------------------------------------------------------------------------------

# Runs bin/congrelief and returns a dictionary of its exit status and output.
# A missing entry point is a failure of the test that needs it.
proc unit::tool {command config args} {
  variable root
  variable timeout
  set entry [file join $root bin congrelief]
  variable runs
  set log [path [file rootname [file tail $config]].$command.[incr runs].log]
  if {![file executable $entry]} {
    write_file $log "entry point bin/congrelief is missing\n"
    return [dict create status missing output [read_file $log] log $log]
  }
  set status 0
  if {[catch {exec timeout $timeout $entry $command $config {*}$args > $log 2>@1} \
         message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      error "bin/congrelief $command could not be run: $message"
    }
  }
  if {$status == 124} {
    append_file $log "\nbin/congrelief $command timed out after $timeout s\n"
    set status timeout
  }
  return [dict create status $status output [read_file $log] log $log]
}

# Lines of the form "congrelief: CHECK: detail" in a tool's output
proc unit::check_lines {output} {
  variable check_tag
  set lines {}
  foreach line [split $output "\n"] {
    if {[regexp "congrelief: $check_tag: (.*)\$" $line -> detail]} {
      lappend lines $detail
    }
  }
  return $lines
}

# Loads the package into this process for tests of its inner procedures
proc unit::load_package {} {
  variable root
  if {[lsearch -exact $::auto_path [file join $root src]] < 0} {
    lappend ::auto_path [file join $root src]
  }
  package require congrelief
}

proc unit::report_json {out_dir} {
  package require json
  return [::json::json2dict [read_file [file join $out_dir report.json]]]
}

# Fingerprint of the input database, as the report gives it
proc unit::fingerprint_of {out_dir} {
  set input [dict get [report_json $out_dir] input]
  if {[dict exists $input fingerprint]} {
    return [dict get $input fingerprint]
  }
  error "report.json input has no fingerprint: $input"
}

#------------------------------------------------------------------------------
# Stand-in look-ahead with recorded stage times
#------------------------------------------------------------------------------

# A look-ahead script that routes the copy without a clock tree. On its
# first call, the initial look-ahead, it routes as the run does, waits
# STANDIN_WAIT seconds and then copies the file named by STANDIN_REUSED,
# when given, to reused_seconds in its output folder, as a script that
# took stages from an earlier run leaves it. Later calls route at full
# capacity, so that the final check holds. Every call appends its input
# to STANDIN_CALLS.
proc unit::reused_standin {} {
  return [write_file [path standin.tcl] {
    set initial [expr {![file exists $::env(STANDIN_CALLS)]}]
    read_db $::env(CONGRELIEF_LOOKAHEAD_IN)
    source $::env(STANDIN_ROUTE)
    if {!$initial} {
      set_global_routing_layer_adjustment M2-M7 0.0
    }
    global_route -allow_congestion
    write_db [file join $::env(CONGRELIEF_LOOKAHEAD_OUT) lookahead.odb]

    set handle [open $::env(STANDIN_CALLS) a]
    puts $handle $::env(CONGRELIEF_LOOKAHEAD_IN)
    close $handle
    if {$initial} {
      after [expr {$::env(STANDIN_WAIT) * 1000}]
      if {[info exists ::env(STANDIN_REUSED)]} {
        file copy -force $::env(STANDIN_REUSED) \
          [file join $::env(CONGRELIEF_LOOKAHEAD_OUT) reused_seconds]
      }
    }
  }]
}

#------------------------------------------------------------------------------
# GCell measures
#------------------------------------------------------------------------------

# GCell of a point in DBU, as "col,row" on the grid of a report
proc unit::gcell_key {grid dbu x y} {
  set size [expr {[dict get $grid gcell_um] * $dbu}]
  lassign [dict get $grid origin] x0 y0
  set col [expr {int(floor(($x - $x0 * $dbu) / $size))}]
  set row [expr {int(floor(($y - $y0 * $dbu) / $size))}]
  set col [expr {min(max($col, 0), [dict get $grid cols] - 1)}]
  set row [expr {min(max($row, 0), [dict get $grid rows] - 1)}]
  return $col,$row
}

# Overflow of every GCell after a full global route in a fresh process, from
# the router's own congestion report, summed over both directions, as a
# dict of "col,row" to tracks.  Only GCells with overflow are listed.
proc unit::router_overflow {odb kit masters sdc route_script grid name} {
  set report [path $name.rpt]
  file delete $report
  set output [flow_route $odb $kit $masters $sdc $route_script $name "" $report]

  # The router writes the report only when it ends with congestion (GRT-0115)
  if {![file exists $report]} {
    if {[string first GRT-0115 $output] >= 0} {
      error "global route of $name ended congested but wrote no congestion report"
    }
    return {}
  }
  set text [read_file $report]
  set entries [regexp -all -inline \
    {overflow:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  if {[llength $entries] / 6 != [regexp -all {violation type:} $text]} {
    error "congestion report of $name has entries that do not parse"
  }
  set overflow {}
  foreach {all tracks x0 y0 x1 y1} $entries {
    set key [gcell_key $grid 1000 [expr {($x0 + $x1) * 500}] [expr {($y0 + $y1) * 500}]]
    dict incr overflow $key $tracks
  }
  return $overflow
}

# Signal pins of instances and of the block in every GCell, each counted in
# the GCell that holds the centre of its shapes, as a dict of "col,row" to
# pins
proc unit::pins_per_gcell {odb grid} {
  set db [open_db $odb]
  set block [block_of $db]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      dict incr pins [gcell_key $grid $dbu [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    dict incr pins [gcell_key $grid $dbu [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  close_db $db
  return $pins
}

# GCells of a hot spot in a report, as "col,row" keys
proc unit::spot_keys {spot} {
  set keys {}
  foreach cell [dict get $spot gcells list] {
    lappend keys [join $cell ,]
  }
  return $keys
}

# Sum of a measure over some GCells
proc unit::sum_over {measure keys} {
  set sum 0
  foreach key $keys {
    if {[dict exists $measure $key]} {
      set sum [expr {$sum + [dict get $measure $key]}]
    }
  }
  return $sum
}

#------------------------------------------------------------------------------
# Relief runs
#------------------------------------------------------------------------------

# A relief run that wrote its report and change list, with the report read
# back. An open spot may end the run with exit status 1.
proc unit::relieve_run {name config} {
  set file [write_config $name $config]
  set result [tool relieve $file]
  set out_dir [dict get $config out_dir]
  foreach output {report.json report.txt changes.tcl} {
    if {![file exists [file join $out_dir $output]]} {
      error "relieve $name wrote no $output (exit [dict get $result status]):\
        [tail_of [dict get $result log] 6]"
    }
  }
  if {[dict get $result status] ni {0 1}} {
    error "relieve $name ended with exit [dict get $result status]"
  }
  dict set result file $file
  dict set result out_dir $out_dir
  dict set result report [report_json $out_dir]
  dict set result changes [file join $out_dir changes.tcl]
  return $result
}

# The one hot spot whose box lies between two x positions, in um
proc unit::spot_in {report x0 x1} {
  set found {}
  foreach spot [dict get $report hotspots] {
    lassign [dict get $spot bbox_um] left bottom right top
    if {$left >= $x0 && $right <= $x1} {
      lappend found $spot
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] hot spots lie between x = $x0 and $x1 um"
  }
  return [lindex $found 0]
}

# The one change of a run whose caps allow a single trial
proc unit::only_change {report} {
  set changes [dict get $report changes]
  if {[llength $changes] != 1} {
    error "[llength $changes] changes were tried where the caps allow one"
  }
  return [lindex $changes 0]
}

#------------------------------------------------------------------------------
# Report content
#------------------------------------------------------------------------------

# Keys of the report that section 5 of the specification names and that
# are missing from a report read by tcllib json
proc unit::report_key_problems {report} {
  set problems {}
  set top {tool input grid scenes hotspots changes caps lookahead area runtime hold_limit status}
  foreach key $top {
    if {![dict exists $report $key]} {
      lappend problems "report has no key $key"
    }
  }
  if {[llength $problems] > 0} {
    return $problems
  }
  foreach key {name version} {
    if {![dict exists [dict get $report tool] $key]} {
      lappend problems "tool has no $key"
    }
  }
  if {![dict exists [dict get $report input] fingerprint]} {
    lappend problems "input has no fingerprint"
  }
  foreach key {ns buffer source} {
    if {![dict exists [dict get $report hold_limit] $key]} {
      lappend problems "hold_limit has no $key"
    }
  }
  foreach scene [dict get $report scenes] {
    foreach key {mode corner when setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns
                 slew_violations cap_violations} {
      if {![dict exists $scene $key]} {
        lappend problems "scene has no $key: $scene"
      }
    }
  }
  dict for {kind counts} [dict get $report caps] {
    foreach key {cap tried kept} {
      if {![dict exists $counts $key]} {
        lappend problems "caps of $kind have no $key"
      }
    }
  }
  foreach key {initial final} {
    if {![dict exists [dict get $report lookahead] $key]} {
      lappend problems "lookahead has no $key"
    }
  }
  foreach spot [dict get $report hotspots] {
    foreach key {id class bbox_um gcells layers overflow peak_ratio pin_density modules channel
                 nets changes result reason arithmetic} {
      if {![dict exists $spot $key]} {
        lappend problems "hot spot [dict get $spot id] has no $key"
      }
    }
    foreach key {overflow peak_ratio pin_density} {
      if {[dict exists $spot $key] && !([dict exists [dict get $spot $key] before]
                                        && [dict exists [dict get $spot $key] after])} {
        lappend problems "hot spot [dict get $spot id] $key has no before and after"
      }
    }
    if {[dict exists $spot modules]} {
      foreach module [dict get $spot modules] {
        foreach key {path share named net_name connectivity inferred} {
          if {![dict exists $module $key]} {
            lappend problems "module of hot spot [dict get $spot id] has no $key"
          }
        }
      }
    }
  }
  foreach change [dict get $report changes] {
    foreach key {id kind args hotspot gain cost slew_ok moved_neighbours verdict reason} {
      if {![dict exists $change $key]} {
        lappend problems "change [dict get $change id] has no $key"
      }
    }
  }
  return $problems
}

# The part of the text report that belongs to a hot spot: from the line
# that starts with its id to the next line that starts with another id
proc unit::spot_section {text id ids} {
  set section ""
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)} $line -> first] && $first in $ids} {
      set inside [expr {$first eq $id}]
    }
    if {$inside} {
      append section $line "\n"
    }
  }
  return $section
}

# Content of the JSON report that the text report lacks: each hot spot's
# id, class, overflow before and after, and modules, and the status
proc unit::report_text_problems {report text} {
  set problems {}
  set ids {}
  foreach spot [dict get $report hotspots] {
    lappend ids [dict get $spot id]
  }
  foreach spot [dict get $report hotspots] {
    set id [dict get $spot id]
    set section [spot_section $text $id $ids]
    if {$section eq ""} {
      lappend problems "text has no section for $id"
      continue
    }
    if {![regexp "\\m[dict get $spot class]\\M" $section]} {
      lappend problems "text of $id lacks its class [dict get $spot class]"
    }
    set before [dict get $spot overflow before]
    set after [dict get $spot overflow after]
    if {![regexp -nocase {overflow[^0-9]*([0-9.]+)[^0-9.]+([0-9.]+)} $section -> text_before text_after]
        || abs($text_before - $before) > 0.05 + 0.001 * $before
        || abs($text_after - $after) > 0.05 + 0.001 * $after} {
      lappend problems "text of $id lacks its overflow $before before and $after after"
    }
    foreach module [dict get $spot modules] {
      if {[string first [dict get $module path] $section] < 0} {
        lappend problems "text of $id lacks module [dict get $module path]"
      }
    }
  }
  if {![regexp -line -nocase "^\\s*status\\M.*\\m[dict get $report status]\\M" $text]} {
    lappend problems "text has no status line with [dict get $report status]"
  }
  return $problems
}

# Changes of the JSON report that no line of the text report gives with
# their kind and verdict
proc unit::report_change_problems {report text} {
  set problems {}
  foreach change [dict get $report changes] {
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp "\\m[dict get $change id]\\M" $line]
          && [regexp "\\m[dict get $change kind]\\M" $line]
          && [regexp "\\m[dict get $change verdict]\\M" $line]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend problems "text has no line with [dict get $change id], [dict get $change kind]\
        and [dict get $change verdict]"
    }
  }
  return $problems
}

# Changes whose kind or verdict section 5 does not name, hot spots whose
# class, result or overflow contradict sections 7.3, 7.6 and 7.7 of the
# specification, and a status that contradicts the results
proc unit::report_rule_problems {report thresholds} {
  set problems {}
  set kept 0
  foreach change [dict get $report changes] {
    if {[dict get $change verdict] eq "kept"} {
      incr kept
    }
  }
  foreach change [dict get $report changes] {
    if {[dict get $change kind] ni {padding blockage gap macro pin_swap buffer}} {
      lappend problems "[dict get $change id] has kind [dict get $change kind]"
    }
    if {[dict get $change verdict] ni {kept undone}} {
      lappend problems "[dict get $change id] has verdict [dict get $change verdict]"
    }
  }
  set results {}
  foreach spot [dict get $report hotspots] {
    set id [dict get $spot id]
    set before [dict get $spot overflow before]
    set after [dict get $spot overflow after]
    lappend results [dict get $spot result]
    if {[dict get $spot class] eq "pin_access"} {
      # A spot whose overflow was relieved becomes pin access (7.3)
      if {$before != 0 && $after != 0} {
        lappend problems "$id is pin_access with overflow $before to $after"
      }
      if {[dict exists $thresholds high_water]
          && [dict get $spot peak_ratio before] < [dict get $thresholds high_water]} {
        lappend problems "$id is pin_access with peak ratio [dict get $spot peak_ratio before]"
      }
      if {[dict exists $thresholds pin_density]
          && [dict get $spot pin_density before] < [dict get $thresholds pin_density]} {
        lappend problems "$id is pin_access with [dict get $spot pin_density before] pins"
      }
    } elseif {$before <= 0} {
      lappend problems "$id is [dict get $spot class] without overflow"
    }
    if {$kept == 0 && $after != $before} {
      lappend problems "$id overflow moved from $before to $after though no change was kept"
    }
    if {[dict get $spot result] in {reduced open unfixable} && [string trim [dict get $spot reason]] eq ""} {
      lappend problems "$id is [dict get $spot result] without a reason"
    }
  }
  set status [dict get $report status]
  set left [lsearch -all -inline -not -exact $results relieved]
  if {$status eq "clean" && [llength $left] > 0} {
    lappend problems "status clean with spots left: [lsort -unique $left]"
  }
  if {$status eq "listed" && [llength [lsearch -all -inline -not -exact $left unfixable]] > 0} {
    lappend problems "status listed with spots left that are not unfixable"
  }
  return $problems
}

#------------------------------------------------------------------------------
# Liberty functions
#------------------------------------------------------------------------------

# Function of the output pin of a cell, read from the Liberty text itself so
# that the check does not depend on the timer.
proc unit::cell_function {liberty_files cell} {
  foreach file $liberty_files {
    if {[string match *.gz $file]} {
      set text [exec zcat $file]
    } else {
      set text [read_file $file]
    }
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {
      set start [string first "cell ($cell)" $text]
    }
    if {$start < 0} {
      continue
    }
    set next [string first "\n  cell (" $text [expr {$start + 1}]]
    if {$next < 0} {
      set next [string length $text]
    }
    set body [string range $text $start $next]
    if {[regexp {function\s*:\s*"([^"]+)"} $body -> function]} {
      return $function
    }
  }
  error "no function for $cell"
}

proc unit::function_inputs {function} {
  return [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
}

proc unit::evaluate_function {function values} {
  set expression [string map {* && + || & && | ||} $function]
  dict for {name value} $values {
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  return [expr $expression]
}

# Two inputs are symmetric when exchanging them leaves the function equal
# for every input vector.
proc unit::symmetric {function pin_a pin_b} {
  set inputs [function_inputs $function]
  if {$pin_a ni $inputs || $pin_b ni $inputs} {
    error "$pin_a or $pin_b is not an input of $function"
  }
  set count [llength $inputs]
  for {set vector 0} {$vector < (1 << $count)} {incr vector} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $inputs $bit] [expr {($vector >> $bit) & 1}]
    }
    set swapped [dict replace $values $pin_a [dict get $values $pin_b] \
                   $pin_b [dict get $values $pin_a]]
    if {[evaluate_function $function $values] != [evaluate_function $function $swapped]} {
      return 0
    }
  }
  return 1
}

#------------------------------------------------------------------------------
# Congested block
#------------------------------------------------------------------------------

# A 14 um ASAP7 block whose cluster window overflows by a few tracks in the
# global route, with the rest of the block clean.
proc unit::congested_spec {args} {
  return [dict merge [dict create \
    die        {14 14} \
    core       {1.08 1.08 12.92 12.92} \
    cells      350 \
    flops      24 \
    cluster    {5 5 9 9 0.85} \
    reach      2.5 \
    adjustment 0.7] [dict create {*}$args]]
}

# Steps of a change list as lists of words, one per command
proc unit::change_steps {file} {
  set steps {}
  foreach line [split [read_file $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend steps $line
  }
  return $steps
}

# Value of an option in a change-list step, or empty
proc unit::step_option {step option} {
  set index [lsearch -exact $step $option]
  if {$index < 0} {
    return ""
  }
  return [lindex $step [expr {$index + 1}]]
}

# Displacement of every instance by the stock legalization of the clock
# tree stage (padding cleared, then detailed_placement), in DBU
proc unit::stock_legalization_moves {odb name} {
  set output [on_db $odb {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst [$block getInsts] {
      lassign [dict get $before [$inst getName]] x y
      lassign [$inst getLocation] new_x new_y
      if {$x != $new_x || $y != $new_y} {
        puts "MOVED [$inst getName] [expr {abs($new_x - $x)}] [expr {abs($new_y - $y)}]"
      }
    }
    puts "LEGALIZED"
  } $name]
  if {[string first LEGALIZED $output] < 0} {
    error "stock legalization did not finish: [string range $output end-500 end]"
  }
  set moves {}
  foreach {- inst dx dy} [regexp -all -inline -line {^MOVED (\S+) (\d+) (\d+)$} $output] {
    lappend moves [list $inst $dx $dy]
  }
  return $moves
}

# Violations that check_placement reports on a database, as a count
proc unit::placement_violations {odb name} {
  set output [on_db $odb {
    if {[catch {check_placement -verbose} message]} {
      puts "PLACEMENT FAILED $message"
    } else {
      puts "PLACEMENT CLEAN"
    }
  } $name]
  if {[string first "PLACEMENT CLEAN" $output] >= 0} {
    return 0
  }
  if {[string first "PLACEMENT FAILED" $output] < 0} {
    error "check_placement did not run: [string range $output end-500 end]"
  }
  return [expr {max(1, [regexp -all {DPL-} $output])}]
}

#------------------------------------------------------------------------------
# Floorplan checks
#------------------------------------------------------------------------------

# Supply pin shapes of an instance that no via of their net lands on
proc unit::unreached_supply_pins {odb inst_name name} {
  set output [on_db $odb [string map [list @INST@ $inst_name] {
    set block [ord::get_db_block]
    set inst [$block findInst @INST@]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts "UNREACHED $pin unconnected"
        continue
      }
      set vias {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set layer [$layer getName]
        set reached 0
        foreach via $vias {
          lassign $via bottom top x0 y0 x1 y1
          if {($bottom eq $layer || $top eq $layer) && $x0 < [$rect xMax] && $x1 > [$rect xMin]
              && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          puts "UNREACHED $pin $layer [$rect xMin] [$rect yMin]"
        }
      }
      puts "SUPPLY $pin [$net getName]"
    }
    puts "PINS CHECKED"
  }] $name]
  if {[string first "PINS CHECKED" $output] < 0 || [string first "SUPPLY " $output] < 0} {
    error "supply pin check did not run: [string range $output end-500 end]"
  }
  return [regexp -all -inline -line {^UNREACHED .*$} $output]
}

# Problems with the supply grid as check_power_grid sees it, per net
proc unit::grid_problems {odb nets name} {
  set output [on_db $odb [string map [list @NETS@ $nets] {
    foreach net {@NETS@} {
      if {[catch {check_power_grid -net $net} message]} {
        puts "GRID FAILED $net $message"
      } else {
        puts "GRID CLEAN $net"
      }
    }
  }] $name]
  set problems [regexp -all -inline -line {^GRID FAILED .*$} $output]
  foreach net $nets {
    if {[string first "GRID CLEAN $net" $output] < 0 && [string first "GRID FAILED $net" $output] < 0} {
      lappend problems "grid check of $net did not run"
    }
  }
  return $problems
}

# Rows must not run under a macro, every ASAP7 row segment starts and ends
# with a tap cell, and taps in a row are at most max_gap_um apart
proc unit::tap_rule_problems {odb tap max_gap_um name} {
  set output [on_db $odb [string map [list @TAP@ $tap @GAP@ $max_gap_um] {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    set by_row {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin]
            && [$box yMin] < [$mbox yMax] && [$box yMax] > [$mbox yMin]} {
          puts "PROBLEM row [$row getName] runs under [$macro getName]"
        }
      }
    }
    if {"@TAP@" ne ""} {
      foreach row [$block getRows] {
        set box [$row getBBox]
        set taps {}
        foreach inst [$block getInsts] {
          set ibox [$inst getBBox]
          if {[[$inst getMaster] getName] eq "@TAP@" && [$ibox yMin] == [$box yMin]
              && [$ibox xMin] >= [$box xMin] && [$ibox xMax] <= [$box xMax]} {
            lappend taps [list [$ibox xMin] [$ibox xMax]]
          }
        }
        set taps [lsort -integer -index 0 $taps]
        if {[llength $taps] == 0} {
          puts "PROBLEM row [$row getName] has no tap cell"
          continue
        }
        if {[lindex $taps 0 0] != [$box xMin]} {
          puts "PROBLEM row [$row getName] does not start with an end cap"
        }
        if {[lindex $taps end 1] != [$box xMax]} {
          puts "PROBLEM row [$row getName] does not end with an end cap"
        }
        for {set i 1} {$i < [llength $taps]} {incr i} {
          if {[lindex $taps $i 0] - [lindex $taps [expr {$i - 1}] 1] > @GAP@ * $dbu} {
            puts "PROBLEM row [$row getName] has taps more than @GAP@ um apart"
          }
        }
      }
    }
    puts "ROWS CHECKED [llength [$block getRows]]"
  }] $name]
  if {![regexp {ROWS CHECKED (\d+)} $output -> rows] || $rows == 0} {
    error "tap rule check did not run: [string range $output end-500 end]"
  }
  return [lsort -unique [regexp -all -inline -line {^PROBLEM .*$} $output]]
}

proc unit::dbu_of {odb} {
  set db [open_db $odb]
  set dbu [[block_of $db] getDbUnitsPerMicron]
  close_db $db
  return $dbu
}
