#==============================================================================
# lookahead.tcl  Stock flow stages on a copy for the look-ahead
#==============================================================================
# Run by congrelief in its own openroad process. The database to look ahead
# from is in CONGRELIEF_LOOKAHEAD_IN, and the routed result must be left as
# lookahead.odb in CONGRELIEF_LOOKAHEAD_OUT. With CONGRELIEF_LOOKAHEAD_STAGE
# set to detail, a second start carries the same work tree through the
# detailed route and final stage and leaves detailed.odb, detailed.spef and
# detailed_violations there. LOOKAHEAD_DESIGN names the flow configuration
# under flow/ and LOOKAHEAD_PLATFORM its ORFS platform. The SDC is the one
# beside the input database, or LOOKAHEAD_SDC. They come from the vars of
# the run configuration's lookahead entry, or from the caller's environment.

set root   [file dirname [file dirname [file normalize [info script]]]]
set input  [file normalize $::env(CONGRELIEF_LOOKAHEAD_IN)]
set out    [file normalize $::env(CONGRELIEF_LOOKAHEAD_OUT)]
foreach name {LOOKAHEAD_DESIGN LOOKAHEAD_PLATFORM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set: the run configuration's lookahead vars must give it"
  }
}
set design   $::env(LOOKAHEAD_DESIGN)
set platform $::env(LOOKAHEAD_PLATFORM)

set sdc [file rootname $input].sdc
if {![file exists $sdc]} {
  set sdc $::env(LOOKAHEAD_SDC)
}

#------------------------------------------------------------------------------
# Private flow variant
#------------------------------------------------------------------------------
# The flow's own stages run through its stage script in a work tree under
# the output folder, so the block's results are never touched. Their stamps
# let a continuation take this tree and route in place of its own when the
# seed and settings are the same (flow/stage.py --from-lookahead).
set work    [file join $out orfs]
set variant lookahead
set results [file join $work results $platform $design $variant]
file mkdir $work
file copy -force $input [file join $out seed.odb]
file copy -force $sdc [file join $out seed.sdc]

set cores 4
if {[info exists ::env(LOOKAHEAD_CORES)]} {
  set cores $::env(LOOKAHEAD_CORES)
}
set ::env(NUM_CORES) $cores
set make_args ""
if {[info exists ::env(LOOKAHEAD_MAKE_ARGS)]} {
  set make_args $::env(LOOKAHEAD_MAKE_ARGS)
}
set stage [list python3 [file join $root flow stage.py] --design $design --platform $platform \
             --variant $variant --work-home $work --from-odb [file join $out seed.odb] \
             --make-args $make_args]

# A finished stock run (WORK_HOME:VARIANT) whose stage stamps equal this
# one's gave the same tree and route, so its results are copied instead.
if {[info exists ::env(LOOKAHEAD_REUSE)]} {
  foreach source $::env(LOOKAHEAD_REUSE) {
    lappend stage --reuse $source
  }
}

# The time guard must see what a look-ahead costs, so a reused stage's own
# run time is passed on to the tool.
proc write_reused {summary_file skip out} {
  set reused 0
  set summary [open $summary_file]
  set lines [lrange [split [read $summary] \n] $skip end]
  close $summary
  foreach line $lines {
    if {[regexp {reused from \S+, which took ([0-9]+) s} $line -> seconds]} {
      incr reused $seconds
    }
  }
  file delete -force [file join $out reused_seconds]
  if {$reused > 0} {
    set channel [open [file join $out reused_seconds] w]
    puts $channel $reused
    close $channel
  }
}

proc summary_lines {summary_file} {
  if {![file exists $summary_file]} {
    return 0
  }
  set channel [open $summary_file]
  set count [llength [split [string trimright [read $channel] \n] \n]]
  close $channel
  return $count
}

set summary_file [file join $work stamps $variant stages.txt]
set step route
if {[info exists ::env(CONGRELIEF_LOOKAHEAD_STAGE)]} {
  set step $::env(CONGRELIEF_LOOKAHEAD_STAGE)
}

#------------------------------------------------------------------------------
# Detailed route and final stage, after the route step
#------------------------------------------------------------------------------
# The flow's own extraction in its final stage gives the parasitics, and
# the detailed router's last report gives the violations.
if {$step eq "detail"} {
  if {![file exists [file join $results 5_1_grt.odb]]} {
    error "no global route to carry on from in $results"
  }
  set skip [summary_lines $summary_file]
  set log [open [file join $out detail.log] w]
  set start [clock seconds]
  exec {*}$stage --stages droute,final >@ $log 2>@ $log
  set detail_seconds [expr {[clock seconds] - $start}]
  close $log

  file copy -force [file join $results 6_final.odb] [file join $out detailed.odb]
  file copy -force [file join $results 6_final.spef] [file join $out detailed.spef]
  set report [file join $work reports $platform $design $variant 5_route_drc.rpt]
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  set channel [open [file join $out detailed_violations] w]
  puts $channel $violations
  close $channel

  write_reused $summary_file $skip $out
  set channel [open [file join $out stages.txt] a]
  puts $channel [format "%-20s %8d" detail_seconds $detail_seconds]
  close $channel
  exit 0
}
if {$step ne "route"} {
  error "CONGRELIEF_LOOKAHEAD_STAGE is '$step', not route or detail"
}

#------------------------------------------------------------------------------
# Clock tree, with the project's POST_CTS_TCL, then global route
#------------------------------------------------------------------------------
set log [open [file join $out stages.log] w]
set start [clock seconds]
exec {*}$stage --stages seed,cts >@ $log 2>@ $log
set cts_seconds [expr {[clock seconds] - $start}]

# An overflowing route stops the stock stage with 5_1_grt-failed.odb, which
# is exactly the result the look-ahead must report.
set start [clock seconds]
set failed [catch {exec {*}$stage --stages grt >@ $log 2>@ $log}]
set grt_seconds [expr {[clock seconds] - $start}]
close $log

set routed [file join $results 5_1_grt.odb]
if {$failed || ![file exists $routed]} {
  set routed [file join $results 5_1_grt-failed.odb]
}
if {![file exists $routed]} {
  error "the global route stage wrote no database (see [file join $out stages.log])"
}
file copy -force $routed [file join $out lookahead.odb]

write_reused $summary_file 0 $out

set channel [open [file join $out stages.txt] w]
puts $channel [format "%-20s %8d" cts_seconds $cts_seconds]
puts $channel [format "%-20s %8d" grt_seconds $grt_seconds]
puts $channel [format "%-20s %8d" grt_failed $failed]
close $channel
