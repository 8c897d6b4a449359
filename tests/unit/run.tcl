#==============================================================================
# run.tcl  Unit test runner
#==============================================================================

# Every *.test file runs in its own openroad process, UNIT_JOBS at a time
# (two by default).  A file that ends without its RESULT line (crash,
# time-out, missing tool) counts as one failed test.

set here    [file dirname [file normalize [info script]]]
set root    [file dirname [file dirname $here]]
set build   [file join $root build unit]
if {[info exists ::env(UNIT_BUILD)] && $::env(UNIT_BUILD) ne ""} {
  set build [file normalize $::env(UNIT_BUILD)]
}
set logs    [file join $build logs]
set jobs    2
if {[info exists ::env(UNIT_JOBS)] && $::env(UNIT_JOBS) ne ""} {
  if {![string is integer -strict $::env(UNIT_JOBS)] || $::env(UNIT_JOBS) < 1} {
    puts "UNIT_JOBS must be a whole number of at least 1, not '$::env(UNIT_JOBS)'"
    puts "0 passed, 1 failed"
    exit 1
  }
  set jobs $::env(UNIT_JOBS)
}
set timeout 600

set pattern *.test
if {[info exists ::env(UNIT_TESTS)] && $::env(UNIT_TESTS) ne ""} {
  set pattern $::env(UNIT_TESTS)
}
set files [lsort [glob -nocomplain -directory $here $pattern]]
if {[llength $files] == 0} {
  puts "no test files match $pattern"
  puts "0 passed, 1 failed"
  exit 1
}

file delete -force $logs
file mkdir $logs

#------------------------------------------------------------------------------
# Launch and wait
#------------------------------------------------------------------------------

proc launch {file} {
  global logs timeout started
  set name [file rootname [file tail $file]]
  set started($name) [clock seconds]
  set log  [file join $logs $name.log]
  set rc   [file join $logs $name.rc]
  set command "timeout $timeout openroad -exit -no_init -threads 1 [list $file] > [list $log] 2>&1; echo \$? > [list $rc]"
  exec sh -c $command &
  return $name
}

# Files that took longest in the last run start first, so that the jobs
# end close together; files without a record count as longest
set record [file join $build durations.txt]
set last {}
if {[file readable $record]} {
  set handle [open $record]
  set last [read $handle]
  close $handle
}
set ranked {}
foreach file $files {
  set name [file rootname [file tail $file]]
  lappend ranked [list $file [expr {[dict exists $last $name] ? [dict get $last $name] : 1e9}]]
}
set pending {}
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lappend pending [lindex $entry 0]
}
set running {}
set start [clock seconds]
while {[llength $pending] > 0 || [llength $running] > 0} {
  while {[llength $running] < $jobs && [llength $pending] > 0} {
    set pending [lassign $pending file]
    lappend running [launch $file]
  }
  after 200
  set still {}
  foreach name $running {
    if {[file exists [file join $logs $name.rc]]} {
      set handle [open [file join $logs $name.rc]]
      set code [string trim [read $handle]]
      close $handle
      if {$code ne ""} {
        set seconds($name) [expr {[clock seconds] - $started($name)}]
        continue
      }
    }
    lappend still $name
  }
  set running $still
}

#------------------------------------------------------------------------------
# Tally
#------------------------------------------------------------------------------

set passed  0
set failed  0
set skipped 0
foreach file $files {
  set name [file rootname [file tail $file]]
  set handle [open [file join $logs $name.log]]
  set text [read $handle]
  close $handle
  set handle [open [file join $logs $name.rc]]
  set code [string trim [read $handle]]
  close $handle

  set found [regexp -line {^RESULT \S+ passed (\d+) failed (\d+) skipped (\d+)$} $text \
               -> file_passed file_failed file_skipped]
  if {!$found} {
    puts "$name: ended without a result (exit $code) after $seconds($name) s"
    foreach line [lrange [split [string trimright $text] "\n"] end-15 end] {
      puts "    $line"
    }
    incr failed
    continue
  }
  incr passed  $file_passed
  incr failed  $file_failed
  incr skipped $file_skipped
  puts [format "%-24s %3d passed %3d failed %3d skipped %5d s" $name $file_passed $file_failed \
          $file_skipped $seconds($name)]
  foreach line [split $text "\n"] {
    if {[regexp {^==== (\S+) FAILED$} $line -> test]} {
      puts "    FAILED $test"
    }
  }
}

foreach name [array names seconds] {
  dict set last $name $seconds($name)
}
set handle [open $record w]
puts $handle $last
close $handle

puts "unit tests took [expr {[clock seconds] - $start}] s, logs in $logs"
if {$skipped > 0} {
  puts "$passed passed, $failed failed, $skipped skipped"
} else {
  puts "$passed passed, $failed failed"
}
exit [expr {$failed > 0 ? 1 : 0}]
