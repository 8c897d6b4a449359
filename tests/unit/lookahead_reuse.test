#==============================================================================
# lookahead_reuse.test  Reuse of an initial look-ahead's figures
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# Relief runs on two small blocks of the same die, so that a file of one
# matches the other's GCell grid and only the fingerprint tells them apart.
# The look-ahead script is a stand-in that routes the copy without a clock
# tree and logs the database it was started on, one line for each call.
# Measuring its result and every check on the figures are the tool's own.
unit::setup {
  # Expected values of the tests, filled in below
  set fingerprint         ""
  set altered_fingerprint ""
  set given_seconds       ""

  #------------------------------------------------------------------------------
  # Blocks and run configurations
  #------------------------------------------------------------------------------

  set plain [unit::build_block plain [dict create die {16 16} core {1.08 1.08 14.92 14.92} \
                                        cells 200 flops 24 seed 9]]
  set other [unit::build_block other [dict create die {16 16} core {1.08 1.08 14.92 14.92} \
                                        cells 220 flops 24 seed 11]]

  set calls [unit::path lookahead_calls.txt]
  set route [unit::route_script asap7 0.5]
  set stand_in [unit::write_file [unit::path stand_in_lookahead.tcl] [join [list \
    [list set calls $calls] \
    {set handle [open $calls a]} \
    {puts $handle $::env(CONGRELIEF_LOOKAHEAD_IN)} \
    {close $handle} \
    {read_db $::env(CONGRELIEF_LOOKAHEAD_IN)} \
    [list source $route] \
    {global_route -allow_congestion} \
    {write_db [file join $::env(CONGRELIEF_LOOKAHEAD_OUT) lookahead.odb]}] \n]\n]

  proc config_of {odb} {
    set config [unit::config_for $odb asap7]
    dict set config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000}
    dict set config lookahead [dict create script $::stand_in enable 1 vars {}]
    return $config
  }

  #------------------------------------------------------------------------------
  # Run and inspection helpers
  #------------------------------------------------------------------------------

  # A relief run with the look-ahead calls it made and whether its input
  # database kept every byte
  proc relieve {name config args} {
    file delete $::calls
    dict set config out_dir [unit::path $name]
    set input [dict get $config db]
    set before [unit::md5 $input]
    set result [unit::tool relieve [unit::write_config $name $config] {*}$args]
    set called {}
    if {[file exists $::calls]} {
      set called [split [string trim [unit::read_file $::calls]] "\n"]
    }
    dict set result called $called
    dict set result out_dir [unit::path $name]
    dict set result input [file normalize $input]
    dict set result input_kept [expr {[unit::md5 $input] eq $before}]
    puts "$name: exit [dict get $result status], look-ahead calls $called"
    foreach line [unit::check_lines [dict get $result output]] {
      puts "$name: $line"
    }
    return $result
  }

  proc report_of {run} {
    set file [file join [dict get $run out_dir] report.json]
    if {![file exists $file]} {
      error "relief wrote no report (exit [dict get $run status]): [unit::tail_of [dict get $run log] 8]"
    }
    return [unit::report_json [dict get $run out_dir]]
  }

  # Fingerprint on the header line of a run's change list
  proc header_fingerprint {run} {
    set file [file join [dict get $run out_dir] changes.tcl]
    set header [lindex [unit::change_steps $file] 0]
    if {[lindex $header 0] ne "header"} {
      error "first step of $file is not a header: $header"
    }
    return [unit::step_option $header -fingerprint]
  }

  # Every SHA-1 digest written in a file
  proc digests_in {file} {
    return [lsort -unique [regexp -all -inline {\m[0-9a-f]{40}\M} [unit::read_file $file]]]
  }

  proc figures_of {file} {
    set ::metrics ""
    uplevel #0 [list source $file]
    if {$::metrics eq ""} {
      error "$file sets no look-ahead figures"
    }
    return $::metrics
  }

  # The figures written back with some top-level entries removed, as
  # metrics.tcl in a folder of their own
  proc rewrite {name file remove} {
    set figures [figures_of $file]
    foreach key $remove {
      if {![dict exists $figures $key]} {
        error "$file has no entry $key to remove"
      }
      set figures [dict remove $figures $key]
    }
    return [unit::write_file [unit::path $name/metrics.tcl] "set metrics [list $figures]\n"]
  }

  # Top-level entries of the figures whose value is a given text
  proc keys_holding {figures value} {
    set keys {}
    dict for {key entry} $figures {
      if {$entry eq $value} {
        lappend keys $key
      }
    }
    return $keys
  }

  # How a run ended that must stop on its figures file: exit status 1 or
  # 2, its check tags, look-ahead calls, outputs written, input intact
  proc stop_of {run} {
    set tags [lmap {all tag} [regexp -all -inline -line {congrelief: ([A-Z_]+): } \
                                [dict get $run output]] {set tag}]
    set out_dir [dict get $run out_dir]
    list [expr {[dict get $run status] in {1 2}}] $tags [dict get $run called] \
      [file exists [file join $out_dir changes.tcl]] [file exists [file join $out_dir relieved.odb]] \
      [dict get $run input_kept]
  }

  #------------------------------------------------------------------------------
  # Initial look-aheads of both blocks
  #------------------------------------------------------------------------------

  set plain_config [config_of $plain]
  set first [relieve first $plain_config]
  set metrics_file [unit::require_file [file join [unit::path first] lookahead initial metrics.tcl]]
  set fingerprint [header_fingerprint $first]

  set other_first [relieve other_first [config_of $other]]
  set other_file [unit::require_file [file join [unit::path other_first] lookahead initial metrics.tcl]]
  set other_fingerprint [header_fingerprint $other_first]

  set figures [figures_of $metrics_file]
  set given_seconds [dict get $figures seconds]
  set fingerprint_keys [keys_holding $figures $fingerprint]
  if {[llength $fingerprint_keys] == 0} {
    error "the initial look-ahead's figures hold no entry equal to the input's fingerprint $fingerprint"
  }
}

#------------------------------------------------------------------------------
# Figures that stand in for the initial look-ahead
#------------------------------------------------------------------------------

unit::setup {
  set metrics_md5 [unit::md5 $metrics_file]
  set reused [relieve reused $plain_config -calibration $metrics_file]

  # Written back unchanged, in a folder of its own, as a control for the
  # edited files below
  set unedited_file [rewrite unedited $metrics_file {}]
  set unedited [relieve unedited $plain_config -calibration $unedited_file]

  # The input written again by OpenROAD under another name
  set copy [unit::path copy.odb]
  unit::on_db $plain "write_db [list $copy]" copy_write
  unit::require_file $copy
  set copied [relieve copied [dict replace $plain_config db $copy] -calibration $metrics_file]
}

test lookahead_reuse-1 {the initial look-ahead's metrics.tcl names the input's fingerprint, as the change list and report do} -setup unit::ready -body {
  list [dict get $first status] [regexp {^[0-9a-f]{40}$} $fingerprint] \
    [expr {[unit::fingerprint_of [unit::path first]] eq $fingerprint}] \
    [expr {[digests_in $metrics_file] eq [list $fingerprint]}] \
    [expr {[digests_in $other_file] eq [list $other_fingerprint]}] \
    [expr {$other_fingerprint ne $fingerprint}]
} -result {0 1 1 1 1 1}

test lookahead_reuse-2 {reused on the same input, the file replaces the initial look-ahead and the report gives its figures} -setup unit::ready -body {
  set report [report_of $reused]
  set initial [dict get $report lookahead initial]
  set scenes_equal 1
  dict for {name scene} [dict get $figures scenes] {
    foreach key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {
      if {abs([dict get $initial scenes $name $key] - [dict get $scene $key]) > 1e-4} {
        set scenes_equal 0
      }
    }
  }
  set called [dict get $reused called]
  list [dict get $reused status] [llength $called] [expr {[dict get $reused input] in $called}] \
    [dict get $report input fingerprint] [dict get $report lookahead outcome] \
    [dict get $report calibration calibrated] \
    [expr {[dict get $initial seconds] == [dict get $figures seconds]}] \
    [expr {[dict get $initial overflow] == [dict get $figures overflow]}] \
    [expr {abs([dict get $initial area_um2] - [dict get $figures area_um2]) < 1e-3}] \
    [expr {[lsort [dict keys [dict get $initial scenes]]] eq [lsort [dict keys [dict get $figures scenes]]]}] \
    $scenes_equal [expr {[unit::md5 $metrics_file] eq $metrics_md5}]
} -result [list 0 1 0 $fingerprint held true 1 1 1 1 1 1]

test lookahead_reuse-3 {control: the figures written back unchanged elsewhere are reused too} -setup unit::ready -body {
  set called [dict get $unedited called]
  list [dict get $unedited status] [llength $called] [expr {[dict get $unedited input] in $called}] \
    [dict get [report_of $unedited] lookahead initial seconds]
} -result [list 0 1 0 $given_seconds]

test lookahead_reuse-4 {the input written again under another name keeps its fingerprint and reuses the file} -setup unit::ready -body {
  set called [dict get $copied called]
  list [dict get $copied status] [dict get [report_of $copied] input fingerprint] [llength $called] \
    [expr {[dict get $copied input] in $called}] [dict get [report_of $copied] lookahead outcome]
} -result [list 0 $fingerprint 1 0 held]

#------------------------------------------------------------------------------
# Figures of another database
#------------------------------------------------------------------------------

unit::setup {
  set foreign [relieve foreign $plain_config -calibration $other_file]

  # The input with one logic cell renamed, which changes its fingerprint
  # and nothing the router or timer sees
  set renamed_odb [unit::path renamed.odb]
  set output [unit::on_db $plain [string map [list @OUT@ [list $renamed_odb]] {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [string match NAND2* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
    set name [lindex [lsort $names] 0]
    [$block findInst $name] rename ${name}_renamed
    puts "RENAMED $name"
    write_db @OUT@
  }] rename]
  if {![regexp -line {^RENAMED (\S+)$} $output -> renamed_inst]} {
    error "no instance of the input was renamed"
  }
  set renamed_config [dict replace $plain_config db $renamed_odb out_dir [unit::path renamed_analysis]]
  set renamed_analysis [unit::tool analyze [unit::write_config renamed_analysis $renamed_config]]
  set renamed [relieve renamed $renamed_config -calibration $metrics_file]

  # One digit of the fingerprint changed
  set last [string index $fingerprint end]
  set altered_fingerprint [string range $fingerprint 0 end-1][expr {$last eq "0" ? "1" : "0"}]
  set altered_file [unit::write_file [unit::path altered/metrics.tcl] \
                      [string map [list $fingerprint $altered_fingerprint] [unit::read_file $metrics_file]]]
  set altered [relieve altered $plain_config -calibration $altered_file]
}

test lookahead_reuse-5 {a real look-ahead's file of another block on the same grid stops the run with LOOKAHEAD} -setup unit::ready -body {
  concat [stop_of $foreign] [expr {[digests_in $other_file] eq [list $fingerprint]}]
} -result {1 LOOKAHEAD {} 0 0 1 0}

test lookahead_reuse-6 {the input's own file on a copy with one cell renamed stops the run with LOOKAHEAD} -setup unit::ready -body {
  set analysis_fingerprint ""
  if {[dict get $renamed_analysis status] == 0} {
    set analysis_fingerprint [unit::fingerprint_of [unit::path renamed_analysis]]
  }
  concat [stop_of $renamed] [dict get $renamed_analysis status] \
    [regexp {^[0-9a-f]{40}$} $analysis_fingerprint] [expr {$analysis_fingerprint ne $fingerprint}]
} -result {1 LOOKAHEAD {} 0 0 1 0 1 1}

test lookahead_reuse-7 {a file whose fingerprint differs in one digit stops the run with LOOKAHEAD} -setup unit::ready -body {
  concat [stop_of $altered] [digests_in $altered_file]
} -result [list 1 LOOKAHEAD {} 0 0 1 $altered_fingerprint]

#------------------------------------------------------------------------------
# Figures missing an entry
#------------------------------------------------------------------------------

unit::setup {
  set unnamed_file [rewrite unnamed $metrics_file $fingerprint_keys]
  set unnamed [relieve unnamed $plain_config -calibration $unnamed_file]

  set timeless_file [rewrite timeless $metrics_file seconds]
  set timeless [relieve timeless $plain_config -calibration $timeless_file]
}

test lookahead_reuse-8 {a file without the fingerprint stops the run with LOOKAHEAD} -setup unit::ready -body {
  concat [stop_of $unnamed] [llength [digests_in $unnamed_file]] \
    [dict exists [figures_of $unnamed_file] seconds]
} -result {1 LOOKAHEAD {} 0 0 1 0 1}

test lookahead_reuse-9 {a file without the run time stops the run with LOOKAHEAD} -setup unit::ready -body {
  concat [stop_of $timeless] [digests_in $timeless_file] [dict exists [figures_of $timeless_file] seconds]
} -result [list 1 LOOKAHEAD {} 0 0 1 $fingerprint 0]

unit::end
