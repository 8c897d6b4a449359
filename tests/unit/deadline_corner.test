#==============================================================================
# deadline_corner.test  Corner order check and feedback round deadlines
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Liberty sets
  #------------------------------------------------------------------------------

  # ASAP7 RVT views of one corner tag, in the groups and trimmed copies
  # that unit::liberty reads for SS and FF
  proc asap7_liberty {tag} {
    set lib $unit::flow/asap7/lib/NLDM
    set files {}
    foreach {group stamp} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
      set file [unit::require_file $lib/asap7sc7p5t_${group}_RVT_${tag}_nldm_${stamp}.lib.gz]
      if {$group in {AO OA}} {
        set file [unit::trimmed_liberty $file]
      }
      lappend files $file
    }
    lappend files [unit::require_file $lib/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
    return $files
  }
  if {[asap7_liberty SS] ne [unit::liberty asap7 slow] || [asap7_liberty FF] ne [unit::liberty asap7 fast]} {
    error "the ASAP7 sets differ from those of unit::liberty"
  }
  set asap7_ss [asap7_liberty SS]
  set asap7_ff [asap7_liberty FF]
  set asap7_tt [asap7_liberty TT]

  # Run-time copy of a kit view that keeps its library header and the
  # cells whose names match a pattern, or those that do not
  proc cell_copy {source name pattern keep} {
    set target [unit::path $name.lib]
    exec sh -c {zcat -f "$1" | awk -v pattern="$3" -v keep="$4" '
      BEGIN { on = 1 }
      /^  cell \(/ { cell = $2; gsub(/[()"]/, "", cell); on = ((cell ~ pattern) == (keep == 1)) }
      /^\}/ { on = 1 }
      on { print }' > "$2"} sh $source $target $pattern $keep
    if {![regexp -line {^library \(} [unit::read_file $target]]} {
      error "$target lost its library header"
    }
    return $target
  }

  # Each file read alone by the timer, with no warning or error
  proc readable {files} {
    foreach file $files {
      set script [unit::write_file [unit::path read_[file tail $file].tcl] "read_liberty [list $file]\nputs READ\n"]
      set output [exec sta -no_init -no_splash -exit $script 2>@1]
      if {![regexp {READ} $output] || [regexp -nocase {warning|error} $output]} {
        error "$file does not read cleanly: [string range $output 0 400]"
      }
    }
    return $files
  }

  proc replace_invbuf {files replacements} {
    set result {}
    foreach file $files {
      if {[string match *INVBUF* [file tail $file]]} {
        lappend result {*}$replacements
      } else {
        lappend result $file
      }
    }
    return $result
  }

  # FF set whose INVBUF view keeps the inverters and drops every buffer,
  # so that no buffer is held at both corners
  set invbuf_ff [lsearch -inline -glob $asap7_ff *INVBUF*]
  set invbuf_ss [lsearch -inline -glob $asap7_ss *INVBUF*]
  set inverters_ff [cell_copy $invbuf_ff invbuf_ff_inverters {^(BUF|HB)} 0]
  if {[regexp {function\s*:\s*"\(?A\)?"} [unit::read_file $inverters_ff]]
      || ![regexp {cell \(INVx2_ASAP7_75t_R\)} [unit::read_file $inverters_ff]]} {
    error "$inverters_ff still holds a buffer or lost INVx2"
  }
  set asap7_ff_inverters [replace_invbuf $asap7_ff [readable [list $inverters_ff]]]

  # FF set whose BUFx2 is the SS view, so one buffer of sixteen is slower
  # at the fast corner than at TT
  set ff_without_bufx2 [cell_copy $invbuf_ff invbuf_ff_no_bufx2 {^BUFx2_ASAP7_75t_R$} 0]
  set ss_bufx2 [cell_copy $invbuf_ss invbuf_ss_bufx2 {^BUFx2_ASAP7_75t_R$} 1]
  if {[regexp -all {\n  cell \(} [unit::read_file $ss_bufx2]] != 1
      || [regexp {cell \(BUFx2_ASAP7_75t_R\)} [unit::read_file $ff_without_bufx2]]} {
    error "the BUFx2 views were not split as intended"
  }
  set asap7_ff_ss_bufx2 [replace_invbuf $asap7_ff [readable [list $ff_without_bufx2 $ss_bufx2]]]

  #------------------------------------------------------------------------------
  # Synthetic buffers
  #------------------------------------------------------------------------------

  # Buffers in ps and fF. Rows are input transitions of 4, 8 and 16 ps,
  # columns loads of 1, 2, 4 and 8 fF, rise and fall alike. The slow
  # corner's point is 4 ps and its own input capacitance of 1 fF.
  #
  #   Rows      At 4 ps, 1 fF  Own input fF  At own input  At 16 ps, 1 fF
  #   slow      10             1.0           10            20
  #   order      9             8.0           12            21
  #   reverse   11             0.5            9            19
  #
  # Read at the fast corner's own input capacitance or at the largest
  # transition, order would look slower and reverse faster than slow.
  set slow_rows    {{10 12 16 24} {15 17 21 29} {20 22 26 34}}
  set order_rows   {{9 10 11 12} {15 16 17 18} {21 22 23 24}}
  set reverse_rows {{11 15 19 27} {13 17 21 29} {19 23 27 35}}

  proc buffer_cell {name cap rows dont_use} {
    set text "  cell ($name) {\n    area : 0.1;\n"
    if {$dont_use} {
      append text "    dont_use : true;\n"
    }
    append text "    pin (A) {\n      direction : input;\n      capacitance : $cap;\n    }\n"
    append text "    pin (Y) {\n      direction : output;\n      function : \"A\";\n"
    append text "      timing () {\n        related_pin : \"A\";\n        timing_sense : positive_unate;\n"
    set values [join [lmap row $rows {string cat \" [join $row {, }] \"}] {, }]
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      append text "        $table (delay_3x4) {\n          values ($values);\n        }\n"
    }
    append text "      }\n    }\n  }\n"
    return $text
  }

  proc buffer_library {name cells} {
    set text "library ($name) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  capacitive_load_unit (1,ff);
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (delay_3x4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 (\"4, 8, 16\");
    index_2 (\"1, 2, 4, 8\");
  }
"
    foreach cell $cells {
      append text [buffer_cell {*}$cell]
    }
    append text "}\n"
    return [lindex [readable [list [unit::write_file [unit::path $name.lib] $text]]] 0]
  }

  set syn_slow [buffer_library syn_slow [list [list RPT_POINT 1.0 $slow_rows 0] \
                                           [list RPT_DU 1.0 $slow_rows 1]]]
  set syn_order [buffer_library syn_order [list [list RPT_POINT 8.0 $order_rows 0] \
                                             [list RPT_DU 8.0 $order_rows 1]]]
  set syn_reverse [buffer_library syn_reverse [list [list RPT_POINT 0.5 $reverse_rows 0] \
                                                 [list RPT_DU 8.0 $order_rows 1]]]
  set syn_du_slower [buffer_library syn_du_slower [list [list RPT_POINT 8.0 $order_rows 0] \
                                                     [list RPT_DU 0.5 $reverse_rows 1]]]
  set syn_slow_du_only [buffer_library syn_slow_du_only [list [list RPT_DU 1.0 $slow_rows 1]]]
  set syn_fast_du_only [buffer_library syn_fast_du_only [list [list RPT_DU 8.0 $order_rows 1]]]

  set ihp_lib $unit::flow/ihp-sg13g2/lib
  set ihp_slow [list [unit::require_file $ihp_lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
  set ihp_fast [list [unit::require_file $ihp_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
  if {$ihp_slow ne [unit::liberty ihp slow] || $ihp_fast ne [unit::liberty ihp fast]} {
    error "the IHP views differ from those of unit::liberty"
  }

  #------------------------------------------------------------------------------
  # Blocks
  #------------------------------------------------------------------------------

  set asap7_block [unit::build_block corner_asap7 {seed 4}]

  # No buffer master, so that every master has Liberty at both corners
  # even with the buffers taken out of the fast corner
  set plain_masters [lmap name {NAND2x1 NOR2x1 AOI21x1 INVx2 AO22x2 XOR2x1 OA21x2} {
    string cat $name _ASAP7_75t_R
  }]
  set plain_block [unit::build_block corner_plain [dict create seed 6 masters $plain_masters]]

  set ihp_block [unit::build_block corner_ihp {
    kit ihp die {90 90} core {5 5 85 85} cells 300 flops 30 inputs 8 outputs 8 reach 15
    adjustment 0.3 seed 2
  }]

  # Relief with no trial allowed, so that a run that passes the check
  # ends quickly
  set no_caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  proc corner_config {name odb kit slow fast args} {
    set options [dict merge [dict create -period [dict get {asap7 400 ihp 4.0} $kit] \
                               -slow_period [dict get {asap7 800 ihp 8.0} $kit] \
                               -adjustment [dict get {asap7 0.5 ihp 0.3} $kit]] $args]
    set config [unit::config_for $odb $kit {*}$options]
    dict set config corners [dict create slow [dict create liberty $slow] fast [dict create liberty $fast]]
    dict set config caps $::no_caps
    dict set config out_dir [unit::path ${name}_out]
    return $config
  }

  #------------------------------------------------------------------------------
  # Corner runs
  #------------------------------------------------------------------------------

  # Check tags of the tool's "congrelief: CHECK: detail" lines
  proc check_tags {output} {
    set tags {}
    foreach {- tag} [regexp -all -inline -line {congrelief: ([A-Z_]+): } $output] {
      lappend tags $tag
    }
    return $tags
  }

  # Files of a folder with their checksums, or absent
  proc folder_state {dir} {
    if {![file exists $dir]} {
      return absent
    }
    set state {}
    foreach file [lsort [glob -nocomplain -directory $dir *]] {
      lappend state [file tail $file] [expr {[file isfile $file] ? [unit::md5 $file] : "folder"}]
    }
    return $state
  }

  # Lines that give the finding of the corner check: the tool's lines
  # that speak of the corners, other than the hold limit and step times
  proc finding_lines {output} {
    return [regexp -all -inline -line -nocase \
              {^congrelief: (?!hold limit)(?!liberty::).*\mcorners?\M.*$} $output]
  }

  # The output folder holds an earlier run's outputs, which a stopped run
  # must leave as they are
  proc corner_run {command name config} {
    set out_dir [dict get $config out_dir]
    file delete -force $out_dir
    if {$command eq "relieve"} {
      unit::write_file [file join $out_dir report.json] "{\"status\": \"earlier\"}\n"
      unit::write_file [file join $out_dir changes.tcl] "# earlier list\n"
    }
    set before [folder_state $out_dir]
    set db_md5 [unit::md5 [dict get $config db]]
    set result [unit::tool $command [unit::write_config $name $config]]
    set output [dict get $result output]
    set report [file join $out_dir report.json]
    return [dict create status [dict get $result status] tags [check_tags $output] output $output \
              db_same [expr {[unit::md5 [dict get $config db]] eq $db_md5}] \
              folder_same [expr {[folder_state $out_dir] eq $before}] \
              report [expr {[file exists $report] && ![regexp {earlier} [unit::read_file $report]]}] \
              findings [llength [finding_lines $output]]]
  }

  # Corners in the wrong order or without a common buffer
  set ff_ss   [corner_run relieve ff_ss [corner_config ff_ss $asap7_block asap7 $asap7_ff $asap7_ss]]
  set tt_ss   [corner_run relieve tt_ss [corner_config tt_ss $asap7_block asap7 $asap7_tt $asap7_ss]]
  set ihp_swapped [corner_run relieve ihp_swapped \
                     [corner_config ihp_swapped $ihp_block ihp $ihp_fast $ihp_slow]]

  # The fast corner has no buffer, so the hold limit is given
  set no_common_config [corner_config no_common $plain_block asap7 $asap7_ss $asap7_ff_inverters]
  dict set no_common_config budgets {hold_delta_ns 0.02}
  set no_common [corner_run relieve no_common $no_common_config]
  dict set no_common_config out_dir [unit::path no_common_analyze_out]
  set no_common_analyze [corner_run analyze no_common_analyze $no_common_config]

  # Corners in order, and one Liberty set at both
  set ss_ff     [corner_run relieve ss_ff [corner_config ss_ff $asap7_block asap7 $asap7_ss $asap7_ff]]
  set ihp_right [corner_run relieve ihp_right [corner_config ihp_right $ihp_block ihp $ihp_slow $ihp_fast]]
  set ss_ss     [corner_run relieve ss_ss [corner_config ss_ss $asap7_block asap7 $asap7_ss $asap7_ss]]

  # One ASAP7 buffer slower at the fast corner, against TT
  set tt_ff [corner_run relieve tt_ff [corner_config tt_ff $asap7_block asap7 $asap7_tt $asap7_ff]]
  set tt_ff_bufx2 [corner_run relieve tt_ff_bufx2 \
                     [corner_config tt_ff_bufx2 $asap7_block asap7 $asap7_tt $asap7_ff_ss_bufx2]]

  # Synthetic buffers beside the kit's SS and FF sets, which are in order
  proc synthetic_config {name slow fast} {
    return [corner_config $name $::asap7_block asap7 [concat $::asap7_ss $slow] [concat $::asap7_ff $fast]]
  }
  set point_order   [corner_run relieve point_order [synthetic_config point_order $syn_slow $syn_order]]
  set point_reverse [corner_run relieve point_reverse [synthetic_config point_reverse $syn_slow $syn_reverse]]
  set du_slower     [corner_run relieve du_slower [synthetic_config du_slower $syn_slow $syn_du_slower]]

  # The only buffer at both corners is marked dont_use in Liberty
  set du_only_config [corner_config du_only $plain_block asap7 [concat $asap7_ss $syn_slow_du_only] \
                        [concat $asap7_ff_inverters $syn_fast_du_only]]
  dict set du_only_config budgets {hold_delta_ns 0.02}
  set du_only [corner_run relieve du_only $du_only_config]

  # analyze changes nothing, so it goes on past the finding
  set ff_ss_analyze [corner_run analyze ff_ss_analyze \
                       [corner_config ff_ss_analyze $asap7_block asap7 $asap7_ff $asap7_ss]]
  set ihp_analyze [corner_run analyze ihp_analyze \
                     [corner_config ihp_analyze $ihp_block ihp $ihp_fast $ihp_slow]]

  #------------------------------------------------------------------------------
  # Feedback round children
  #------------------------------------------------------------------------------

  # The congested block of lookahead_report.test, whose relief tries
  # paddings when time allows. trial_min 0 leaves the reserve alone as the
  # guard of a run without limits.
  set hot [unit::build_block deadline_hot [unit::congested_spec seed 31]]
  proc hot_config {name time_min} {
    set config [unit::config_for $::hot asap7 -adjustment 0.7]
    dict set config caps {padding 2 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
    dict set config thresholds {guard_band_ns -1000}
    dict set config budgets [dict create setup_wns_ns 1000 setup_tns_ns 1000 hold_delta_ns 1000 \
                               area_pct 10 time_min $time_min trial_min 0]
    dict set config out_dir [unit::path ${name}_out]
    return [unit::write_config $name $config]
  }
  set hot_long  [hot_config hot_long 120]
  set hot_short [hot_config hot_short 1]
  set child_caps {padding 2 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}

  # A round's child as the parent starts it: relieve in its own openroad
  # with its own folder, no look-ahead and a limits file. A load time
  # given replaces the measured one as soon as it is measured, because
  # this block loads in seconds.
  proc child_run {name config_file limits {load ""}} {
    set dir [unit::path $name]
    file delete -force $dir
    file mkdir $dir
    set options [list -out_dir $dir -lookahead 0]
    if {$limits ne ""} {
      lappend options -limits [unit::write_file [unit::path $name.limits.tcl] $limits]
    }
    set override ""
    if {$load ne ""} {
      set override [list trace add variable ::congrelief::trial::load_seconds write \
                      [list apply {{load args} {set ::congrelief::trial::load_seconds $load}} $load]]
    }
    set script [unit::write_file [unit::path $name.run.tcl] [join [list \
      [list lappend auto_path [file join $unit::root src]] \
      "package require congrelief" \
      $override \
      [concat [list congrelief::relieve_congestion $config_file] $options] \
      {puts "CHILD LOAD $::congrelief::trial::load_seconds"}] \n]]
    set log [unit::path $name.log]
    catch {exec timeout $unit::timeout openroad -exit -no_init -threads 1 $script > $log 2>@1}
    set output [unit::read_file $log]
    if {![regexp -line {^CHILD LOAD (\S+)$} $output -> used]} {
      error "child run $name did not finish: [unit::tail_of $log 8]"
    }
    set report [unit::report_json $dir]
    return [dict create dir $dir load $used report $report \
              outputs [lmap file {report.json report.txt changes.tcl relieved.odb} {
                file exists [file join $dir $file]}]]
  }

  # No limits: the block has candidates within two hours
  set child_free [child_run child_free $hot_long ""]

  # time_min 1 and a load time above it: the child's own clock leaves no
  # trial, an hour to the parent's deadline leaves every one
  set child_minute [child_run child_minute $hot_short "" 61.0]
  set child_hour [child_run child_hour $hot_short \
                    [dict create caps $child_caps tried {} deadline_ms [expr {[clock milliseconds] + 3600000}]] 61.0]

  # The child keeps its own output reserve alone, 61 s here: 600 s to the
  # deadline leaves every trial, 50 s none, whatever time_min says. At
  # 90 s the child's start and load took the 29 s left on a loaded
  # machine, and its guard stopped it after one trial.
  set child_near [child_run child_near $hot_short \
                    [dict create caps $child_caps tried {} deadline_ms [expr {[clock milliseconds] + 600000}]] 61.0]
  set child_tight [child_run child_tight $hot_long \
                     [dict create caps $child_caps tried {} deadline_ms [expr {[clock milliseconds] + 50000}]] 61.0]

  # A deadline already passed, through the shell entry point
  set passed_dir [unit::path child_passed]
  file delete -force $passed_dir
  set passed_limits [unit::write_file [unit::path child_passed.limits.tcl] \
    [dict create caps $child_caps tried {} deadline_ms [expr {[clock milliseconds] - 1000}]]]
  set child_passed [unit::tool relieve $hot_long -out_dir $passed_dir -lookahead 0 -limits $passed_limits]

  #------------------------------------------------------------------------------
  # Malformed limits
  #------------------------------------------------------------------------------

  proc limits_run {name text} {
    set dir [unit::path $name]
    file delete -force $dir
    set file [unit::write_file [unit::path $name.limits.tcl] $text]
    set db_md5 [unit::md5 $::hot]
    set result [unit::tool relieve $::hot_long -out_dir $dir -lookahead 0 -limits $file]
    return [list [dict get $result status] [check_tags [dict get $result output]] [folder_state $dir] \
              [expr {[unit::md5 $::hot] eq $db_md5}]]
  }
  set ahead [expr {[clock milliseconds] + 3600000}]
  set no_caps_limits  [limits_run no_caps_limits [dict create tried {} deadline_ms $ahead]]
  set no_tried_limits [limits_run no_tried_limits [dict create caps $child_caps deadline_ms $ahead]]
  set no_deadline     [limits_run no_deadline [dict create caps $child_caps tried {}]]
  set fraction        [limits_run fraction [dict create caps $child_caps tried {} deadline_ms 4300000.5]]
  set word            [limits_run word [dict create caps $child_caps tried {} deadline_ms soon]]
  set empty_deadline  [limits_run empty_deadline [dict create caps $child_caps tried {} deadline_ms {}]]

  #------------------------------------------------------------------------------
  # Parent side of the rounds, in this process
  #------------------------------------------------------------------------------

  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read $hot_long
  read_db $hot
  set buffer_net ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getName] ne "clk"} {
      set buffer_net [$net getName]
      break
    }
  }
}

#------------------------------------------------------------------------------
# Corner order
#------------------------------------------------------------------------------

proc stop_summary {run} {
  return [list [dict get $run status] [dict get $run tags] [dict get $run db_same] [dict get $run folder_same]]
}

proc pass_summary {run} {
  return [list [dict get $run status] [dict get $run tags] [dict get $run report] [dict get $run findings]]
}

test deadline_corner-1 {ASAP7 FF given as slow and SS as fast stops relieve with LIBERTY, files untouched} -setup unit::ready -body {
  stop_summary $ff_ss
} -result {2 LIBERTY 1 1}

test deadline_corner-2 {ASAP7 TT given as slow and SS as fast stops relieve with LIBERTY, files untouched} -setup unit::ready -body {
  stop_summary $tt_ss
} -result {2 LIBERTY 1 1}

test deadline_corner-3 {IHP SG13G2 fast and slow Liberty swapped stops relieve with LIBERTY, files untouched} -setup unit::ready -body {
  stop_summary $ihp_swapped
} -result {2 LIBERTY 1 1}

# analyze on the same configuration loads and times the block, so every
# master has Liberty at both corners and only the corner check can stop it
test deadline_corner-4 {corners with no buffer in common stop relieve with LIBERTY, files untouched} -setup unit::ready -body {
  list {*}[stop_summary $no_common] [dict get $no_common_analyze status] [dict get $no_common_analyze tags] \
    [dict get $no_common_analyze report] [expr {[dict get $no_common_analyze findings] > 0}]
} -result {2 LIBERTY 1 1 0 {} 1 1}

test deadline_corner-5 {ASAP7 SS as slow and FF as fast pass the check} -setup unit::ready -body {
  pass_summary $ss_ff
} -result {0 {} 1 0}

test deadline_corner-6 {IHP SG13G2 slow and fast in order pass the check} -setup unit::ready -body {
  pass_summary $ihp_right
} -result {0 {} 1 0}

test deadline_corner-7 {one Liberty set at both corners passes the check} -setup unit::ready -body {
  pass_summary $ss_ss
} -result {0 {} 1 0}

test deadline_corner-8 {one ASAP7 buffer of sixteen slower at the fast corner stops relieve with LIBERTY} -setup unit::ready -body {
  list [stop_summary $tt_ff_bufx2] [pass_summary $tt_ff]
} -result {{2 LIBERTY 1 1} {0 {} 1 0}}

# Read at its own input capacitance or at the largest transition, the
# fast view of RPT_POINT in order would look slower and the reversed one
# faster
test deadline_corner-9 {buffers are compared at the slow corner's input capacitance and smallest transition} -setup unit::ready -body {
  list [pass_summary $point_order] [stop_summary $point_reverse]
} -result {{0 {} 1 0} {2 LIBERTY 1 1}}

test deadline_corner-10 {a buffer marked dont_use in Liberty is left out of the check} -setup unit::ready -body {
  list [pass_summary $du_slower] [stop_summary $du_only]
} -result {{0 {} 1 0} {2 LIBERTY 1 1}}

test deadline_corner-11 {analyze on swapped corners logs the finding and writes its report} -setup unit::ready -body {
  list [pass_summary $ff_ss_analyze] [dict get $ff_ss_analyze db_same] \
    [pass_summary $ihp_analyze] [dict get $ihp_analyze db_same]
} -match glob -result {{0 {} 1 [1-9]*} 1 {0 {} 1 [1-9]*} 1}

#------------------------------------------------------------------------------
# Deadline handed to a round
#------------------------------------------------------------------------------

proc with_parent {budgets run_start load initial body} {
  set saved [list $congrelief::config $congrelief::trial::run_start $congrelief::trial::load_seconds \
               $congrelief::trial::deadline_ms $congrelief::lookahead::results]
  try {
    dict set congrelief::config budgets [dict merge [dict get $congrelief::config budgets] $budgets]
    set congrelief::trial::run_start $run_start
    set congrelief::trial::load_seconds $load
    set congrelief::trial::deadline_ms ""
    set congrelief::lookahead::results [dict create initial [dict create overflow 0 overflow_cells {} \
                                          scenes {} failing {} area_um2 100.0 seconds $initial]]
    return [uplevel 1 $body]
  } finally {
    lassign $saved congrelief::config congrelief::trial::run_start congrelief::trial::load_seconds \
      congrelief::trial::deadline_ms congrelief::lookahead::results
  }
}

# Start 1,000,000 ms, time_min 60, T_LA 120 s and T_load 30 s: each round
# still to come keeps 150 s of replay and look-ahead, and the cut-back
# keeps one group of 120 + 3 x 30 = 210 s
test deadline_corner-12 {round deadlines of the worked example: 4,090,000 and 4,240,000 ms} -setup unit::ready -body {
  with_parent {time_min 60} 1000000 30.0 120.0 {
    list [dict get [congrelief::lookahead::round_limits 1 2] deadline_ms] \
      [dict get [congrelief::lookahead::round_limits 2 2] deadline_ms] \
      [dict get [congrelief::lookahead::round_limits 1 1] deadline_ms] \
      [dict get [congrelief::lookahead::round_limits 1 3] deadline_ms]
  }
} -result {4090000 4240000 4240000 3940000}

# Stand-ins for the look-aheads, the replays and the round's child. Each
# look-ahead returns the cell area given for its name, a round leaves the
# changes given for it as its list, and every call is recorded.
proc stand_in {areas summaries} {
  set ::stand_areas $areas
  set ::stand_summaries $summaries
  set ::stand_rounds {}
  set ::stand_runs {}
  set ::stand_replays {}
  rename congrelief::lookahead::run ::real_run
  rename congrelief::lookahead::replay_list ::real_replay_list
  rename congrelief::lookahead::relief_round ::real_relief_round
  proc congrelief::lookahead::run {odb name} {
    variable results
    lappend ::stand_runs $name
    set metrics [dict create overflow 0 overflow_cells {} scenes {} failing {} \
                   area_um2 [dict get $::stand_areas $name] seconds 1.0]
    dict set results $name $metrics
    return $metrics
  }
  proc congrelief::lookahead::replay_list {changes odb log} {
    lappend ::stand_replays [list $changes [unit::change_steps $changes]]
    unit::write_file $odb "\n"
    return $odb
  }
  proc congrelief::lookahead::relief_round {dir exclude {limits {}}} {
    set round [llength $::stand_rounds]
    lappend ::stand_rounds [list [clock milliseconds] $limits]
    file mkdir $dir
    set changes [lindex $::stand_summaries $round]
    set steps {}
    dict for {id change} $changes {
      lappend steps {*}[dict get $change steps]
    }
    unit::write_file [file join $dir changes.tcl] "[join $steps \n]\n"
    unit::write_file [file join $dir relieved.odb] "\n"
    unit::write_file [file join $dir summary.tcl] [list set summary [dict create kept [dict size $changes] \
      changes $changes hotspots {} area_after 100.0 scenes_after {} overflow_after 0 status clean]]\n
    return [file join $dir relieved.odb]
  }
}

proc stand_down {} {
  foreach name {run replay_list relief_round} {
    rename congrelief::lookahead::$name {}
    rename ::real_$name congrelief::lookahead::$name
  }
}

# C1 is a padding and C2 a buffer insertion; an area loss names the
# insertion alone, since the padding adds no area
proc kept_change {id kind steps} {
  return [dict create id $id class $kind kind $kind args $id hotspot H1 gain {} cost {} slew_ok 1 \
            moved_neighbours 0 verdict kept reason "" steps $steps]
}

proc relief_list {} {
  return [dict create \
    C1 [kept_change C1 padding [list [list change -id C1 -kind padding -hotspot H1] \
                                   [list pad -insts u_1 -left 1 -right 1] [list legalize -insts u_1]]] \
    C2 [kept_change C2 buffer [list [list change -id C2 -kind buffer -hotspot H1] \
                                  [list insert_buffer -net $::buffer_net -loads {} -cell BUFx4_ASAP7_75t_R \
                                     -location {0 0} -name congrelief_buf_1]]]]
}

# The final check of a parent with the given rounds, load time and
# look-ahead time; run_start is chosen by the caller
proc parent_final {name rounds run_start areas summaries} {
  set out_dir [unit::path $name]
  file delete -force $out_dir
  file mkdir $out_dir
  dict set congrelief::config out_dir $out_dir
  dict set congrelief::config lookahead [dict create script stand_in enable 1 vars {}]
  set congrelief::changes [relief_list]
  set congrelief::hotspots {}
  set congrelief::lookahead::outputs [dict create changes [file join $out_dir changes.tcl] \
                                        odb [file join $out_dir relieved.odb]]
  congrelief::changes::write [file join $out_dir changes.tcl]
  set congrelief::trial::run_start $run_start
  stand_in $areas $summaries
  try {
    set status [congrelief::lookahead::final [file join $out_dir relieved.odb]]
  } finally {
    stand_down
  }
  return [dict create status $status entry [congrelief::lookahead::report_entry] out_dir $out_dir]
}

proc parent_cleanup {} {
  set congrelief::changes {}
  set congrelief::hotspots {}
  congrelief::lookahead::reset
}

# Two rounds, T_LA 50 s and T_load 10 s: round 1 keeps 2 x 60 s for both
# rounds, round 2 keeps 60 s, and both keep the cut-back's group of 80 s. The run started a minute ago, so both
# children are started. Round 1's own list loses by area as well.
test deadline_corner-13 {each round's child is handed the run's end less the rounds still to come} -setup unit::ready -body {
  set start [expr {[clock milliseconds] - 60000}]
  set round_list [dict create R1 [kept_change R1 buffer [list [list change -id R1 -kind buffer -hotspot H1] \
    [list insert_buffer -net $buffer_net -loads {} -cell BUFx4_ASAP7_75t_R -location {0 0} -name congrelief_buf_9]]]]
  with_parent {time_min 60 rounds 2 lookahead_area_pct 3.0} $start 10.0 50.0 {
    set run [parent_final two_rounds 2 $start [dict create final 110.0 round1 110.0 round2 100.0] \
               [list $round_list {}]]
  }
  list [llength $::stand_rounds] \
    [expr {[dict get [lindex $::stand_rounds 0 1] deadline_ms] - $start}] \
    [expr {[dict get [lindex $::stand_rounds 1 1] deadline_ms] - $start}] \
    $::stand_runs [dict get $run entry outcome] [dict get $run entry adopted list]
} -cleanup {
  parent_cleanup
} -result {2 3400000 3460000 {final round1 round2} round round2}

#------------------------------------------------------------------------------
# Child time guard
#------------------------------------------------------------------------------

proc child_summary {run} {
  set report [dict get $run report]
  list [dict get $report runtime trials] [llength [dict get $report changes]] \
    [expr {[dict get $report runtime time_stopped] > 0}]
}

test deadline_corner-14 {without limits the child block has candidates and tries them} -setup unit::ready -body {
  list {*}[child_summary $child_free] [dict get $child_free outputs]
} -match glob -result {[1-9]* [1-9]* 0 {1 1 1 1}}

test deadline_corner-15 {a deadline already passed: no trial, time_stopped above zero, outputs written} -setup unit::ready -body {
  set report [unit::report_json $passed_dir]
  set steps [unit::change_steps [file join $passed_dir changes.tcl]]
  list [dict get $child_passed status] [check_tags [dict get $child_passed output]] \
    [dict get $report runtime trials] [llength [dict get $report changes]] \
    [expr {[dict get $report runtime time_stopped] > 0}] \
    [lmap file {report.json report.txt changes.tcl relieved.odb} {file exists [file join $passed_dir $file]}] \
    [llength [lsearch -all -index 0 $steps change]] [lindex $steps 0 0]
} -result {0 {} 0 0 1 {1 1 1 1} 0 header}

# 61 s of load reserved against a one-minute time_min
test deadline_corner-16 {time_min 1 alone, with trial_min 0, leaves the child no trial} -setup unit::ready -body {
  list [dict get $child_minute load] {*}[child_summary $child_minute]
} -result {61.0 0 0 1}

test deadline_corner-17 {time_min 1 with a deadline an hour ahead still tries changes} -setup unit::ready -body {
  list [dict get $child_hour load] {*}[child_summary $child_hour] [dict get $child_hour outputs]
} -match glob -result {61.0 [1-9]* [1-9]* 0 {1 1 1 1}}

test deadline_corner-18 {the child reserves only its own outputs against the deadline} -setup unit::ready -body {
  list [dict get $child_near load] {*}[child_summary $child_near] \
    [dict get $child_tight load] {*}[child_summary $child_tight] [dict get $child_tight outputs]
} -match glob -result {61.0 [1-9]* [1-9]* 0 61.0 0 0 1 {1 1 1 1}}

#------------------------------------------------------------------------------
# Round start
#------------------------------------------------------------------------------

# One round, T_LA 50 s and T_load 10 s: the round's deadline lies 60 s
# and the cut-back's group of 80 s before the run's end, and the child
# needs 2 x 10 s of it. With 24 s left the child is started.
test deadline_corner-19 {a round with more than 2 x T_load left to its deadline starts its child} -setup unit::ready -body {
  set start [expr {[clock milliseconds] - 3460000 + 24000}]
  with_parent {time_min 60 rounds 1 lookahead_area_pct 3.0} $start 10.0 50.0 {
    set run [parent_final round_started 1 $start [dict create final 110.0 round1 100.0] [list {}]]
  }
  lassign [lindex $::stand_rounds 0] called limits
  list [llength $::stand_rounds] [expr {[dict get $limits deadline_ms] - $start}] \
    [expr {[dict get $limits deadline_ms] - $called >= 20000}] $::stand_runs \
    [dict get $run entry outcome] [dict get $run entry adopted list]
} -cleanup {
  parent_cleanup
} -result {1 3460000 1 {final round1} round round1}

# Stand-ins for the cut-back's jobs, each of which leaves the files of a
# build, a replay and a look-ahead that holds
proc stand_in_jobs {} {
  set ::stand_jobs {}
  foreach name {start_job poll_jobs} {
    rename congrelief::lookahead::$name ::real_$name
  }
  proc congrelief::lookahead::start_job {dir name limits calibration {extra {}}} {
    set spec [unit::read_file [file join $dir rebuild.tcl]]
    set changes [dict get $spec changes]
    set steps {}
    dict for {id reason} [dict get $spec dropped] {
      dict set changes $id [dict replace [dict get $changes $id] verdict undone reason $reason steps {}]
    }
    dict for {id change} $changes {
      lappend steps {*}[dict get $change steps]
    }
    unit::write_file [file join $dir changes.tcl] "[join $steps \n]\n"
    unit::write_file [file join $dir relieved.odb] "\n"
    unit::write_file [file join $dir summary.tcl] [list set summary [dict create changes $changes hotspots {} \
      area_after 100.0 scenes_after {} overflow_after 0 status clean closed 0 overflow_in 0 refused {}]]\n
    unit::write_file [file join [dict get $::congrelief::config out_dir] lookahead $name metrics.tcl] \
      [list set metrics [dict create overflow 0 overflow_cells {} scenes {} failing {} area_um2 100.0 \
                           seconds 1.0]]\n
    unit::write_file [file join $dir job.tcl] [list set result [dict create status ok]]\n
    lappend ::stand_jobs [list [clock milliseconds] $name $limits [dict get $spec dropped]]
    return [dict create stand_in $name]
  }
  proc congrelief::lookahead::poll_jobs {running} {
    return {}
  }
}

proc stand_down_jobs {} {
  foreach name {start_job poll_jobs} {
    rename congrelief::lookahead::$name {}
    rename ::real_$name congrelief::lookahead::$name
  }
}

# With 16 s left to the round's deadline, and so 156 s to the run's end,
# the round is not run, and the cut-back follows. The area loss names the
# buffer insertion C2, so batch 1 builds the list without it, prefix1,
# which needs one group of 80 s and T_out of 10 s. Its build is handed the
# run's end less T_out, T_replay and T_LA, 70 s in all. The stand-in job
# leaves the list and database of C1 alone and a look-ahead that holds, so
# prefix1 is adopted.
test deadline_corner-20 {a round with less than 2 x T_load left is not run, and the cut-back follows} -setup unit::ready -body {
  set start [expr {[clock milliseconds] - 3460000 + 16000}]
  stand_in_jobs
  try {
    with_parent {time_min 60 rounds 1 lookahead_area_pct 3.0} $start 10.0 50.0 {
      set run [parent_final round_skipped 1 $start [dict create final 110.0 round1 110.0] [list {}]]
    }
  } finally {
    stand_down_jobs
  }
  set out_dir [dict get $run out_dir]
  set jobs [lmap job $::stand_jobs {
    lassign $job called name limits dropped
    list $name [dict keys $dropped] [regexp {final check} [dict values $dropped]] \
      [expr {[dict get $limits deadline_ms] - $start}] [expr {[dict get $limits deadline_ms] - $called >= 20000}]
  }]
  set lists {}
  foreach file {changes.tcl relief_changes.tcl} {
    set steps [expr {[file exists [file join $out_dir $file]] ? [unit::change_steps [file join $out_dir $file]] : {}}]
    lappend lists [lmap step [lsearch -all -inline -index 0 $steps change] {unit::step_option $step -id}]
  }
  list [llength $::stand_rounds] $::stand_runs [file exists [file join $out_dir round1]] \
    [dict get $run entry rounds] [dict get $run entry stopped] $jobs \
    [lmap record [dict get $run entry cut_back] {lmap key {name from dropped batch kept} {dict get $record $key}}] \
    {*}$lists [dict get $run entry outcome] [dict get $run entry adopted list] [dict get $run entry final list]
} -cleanup {
  parent_cleanup
} -result [list 0 final 0 {} {round 1 not run: the time left is spent} {{prefix1 C2 1 3530000 1}} \
             {{prefix1 relief C2 1 C1}} C1 {C1 C2} cut_back prefix1 prefix1]

#------------------------------------------------------------------------------
# Limits file
#------------------------------------------------------------------------------

test deadline_corner-21 {limits without caps stop with USAGE, files untouched} -setup unit::ready -body {
  set no_caps_limits
} -result {2 USAGE absent 1}

test deadline_corner-22 {limits without tried stop with USAGE, files untouched} -setup unit::ready -body {
  set no_tried_limits
} -result {2 USAGE absent 1}

test deadline_corner-23 {limits without deadline_ms stop with USAGE, files untouched} -setup unit::ready -body {
  set no_deadline
} -result {2 USAGE absent 1}

test deadline_corner-24 {a deadline_ms that is not a whole number stops with USAGE} -setup unit::ready -body {
  list $fraction $word $empty_deadline
} -result {{2 USAGE absent 1} {2 USAGE absent 1} {2 USAGE absent 1}}

unit::end
