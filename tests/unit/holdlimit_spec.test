#==============================================================================
# holdlimit_spec.test  Hold limit, defaults and budget rounding
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Synthetic Liberty
  #------------------------------------------------------------------------------

  # A cell with output Y. Its delay tables hold the given row at the
  # smallest input transition, and each larger transition adds one step.
  proc cell_text {name inputs function cap rise fall {options {}}} {
    set options [dict merge {attributes {} output {} index {} sense positive_unate
                             arcs {} steps {0 3 8}} $options]
    set arcs [dict get $options arcs]
    if {$arcs eq ""} {
      set arcs $inputs
    }
    set text "  cell ($name) {\n    area : 1.0;\n"
    foreach line [dict get $options attributes] {
      append text "    $line\n"
    }
    foreach pin $inputs {
      append text "    pin ($pin) {\n      direction : input;\n      capacitance : $cap;\n    }\n"
    }
    append text "    pin (Y) {\n      direction : output;\n      function : \"$function\";\n"
    foreach line [dict get $options output] {
      append text "      $line\n"
    }
    foreach pin $arcs {
      append text "      timing () {\n        related_pin : \"$pin\";\n"
      append text "        timing_sense : [dict get $options sense];\n"
      foreach {table row} [list cell_rise $rise rise_transition $rise cell_fall $fall \
                             fall_transition $fall] {
        set rows {}
        foreach step [dict get $options steps] {
          lappend rows "\"[join [lmap value $row {format %g [expr {$value + $step}]}] {, }]\""
        }
        append text "        $table (delay_3x3) {\n"
        foreach line [dict get $options index] {
          append text "          $line\n"
        }
        append text "          values ([join $rows {, }]);\n        }\n"
      }
      append text "      }\n"
    }
    append text "    }\n  }\n"
    return $text
  }

  proc library_text {name time_unit cap_unit index_1 index_2 cells} {
    return "library ($name) {
  delay_model : table_lookup;
  time_unit : \"$time_unit\";
  capacitive_load_unit (1,$cap_unit);
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 (\"$index_1\");
    index_2 (\"$index_2\");
  }
[join $cells {}]}
"
  }

  # Fast corner in ps and fF, template transitions 4, 8, 16 ps and loads
  # 1, 2, 4, 8 fF. RPT_EXT has tables of its own, transitions 2, 8, 16 ps
  # and loads 1, 3, 5, 7 fF, so its 0.5 fF input lies below the first load.
  #
  #   Cell       Input fF  Rise ps                Fall ps                  Delay  Left out
  #   RPT_A      3.0       6.1 + 1 x 1.4 = 7.5    6.0 + 1 x 0.5 = 6.5      7.5
  #   RPT_EXT    0.5       7 - 0.5 x 2 = 6.0      7.6 - 0.5 x 0.8 = 7.2    7.2
  #   RPT_NS     2.0       8.0                    8.5                      8.5
  #   RPT_NOUSE  6.0       4.5 + 2 x 0.25 = 5.0   5 + 2 x 0.5 = 6.0        6.0    configuration pattern
  #   RPT_DU     1.0       5.0                    5.5                      5.5    dont_use in Liberty
  #   BUF_INV    1.0       2.0                    2.0                      2.0    inverter
  #   AND2_F     1.0       1.5                    1.5                      1.5    two inputs
  #   RPT_TRI    1.0       1.0                    1.0                      1.0    two inputs, tristate
  #
  # RPT_NS is in a second fast file written in ns and pF (0.0085 ns). The
  # limit is RPT_EXT at 7.2 ps, and RPT_NOUSE at 6.0 ps without the
  # configuration's pattern. Every larger transition row is slower, so the
  # largest transition would give 15.2 ps. Clamping RPT_EXT to its first
  # load would give 7.6 ps, and reading RPT_A on its first load segment
  # 6.5 ps, each handing the limit to RPT_A.
  set own_index {{index_1 ("2, 8, 16");} {index_2 ("1, 3, 5, 7");}}
  set fast_cells [list \
    [cell_text RPT_A     A      A       3.0 {6.0 6.1 8.9 12} {5.5 6.0 7.0 9}] \
    [cell_text RPT_EXT   A      A       0.5 {7 11 15 19}     {7.6 9.2 10.8 12.4} [list index $own_index]] \
    [cell_text RPT_NOUSE A      A       6.0 {3 4 4.5 5.5}    {3 4 5 7}] \
    [cell_text RPT_DU    A      A       1.0 {5 6 8 12}       {5.5 6.5 8.5 12.5} {attributes {{dont_use : true;}}}] \
    [cell_text BUF_INV   A      !A      1.0 {2 3 5 9}        {2 3 5 9} {sense negative_unate}] \
    [cell_text AND2_F    {A B}  {(A*B)} 1.0 {1.5 2.5 4.5 8.5} {1.5 2.5 4.5 8.5}] \
    [cell_text RPT_TRI   {A EN} A       1.0 {1 2 4 8}        {1 2 4 8} \
       {output {{three_state : "!EN";}} arcs A}]]
  set fast_lib [unit::write_file [unit::path syn_ff.lib] \
    [library_text syn_ff 1ps ff {4, 8, 16} {1, 2, 4, 8} $fast_cells]]
  set fast_ns_lib [unit::write_file [unit::path syn_ff_ns.lib] \
    [library_text syn_ff_ns 1ns pf {0.004, 0.008, 0.016} {0.001, 0.002, 0.004, 0.008} \
       [list [cell_text RPT_NS A A 0.002 {0.007 0.008 0.010 0.014} {0.0075 0.0085 0.0105 0.0145} \
                {steps {0 0.003 0.008}}]]]]

  # Slow corner, where RPT_A would set the limit at 22 ps
  set slow_lib [unit::write_file [unit::path syn_ss.lib] \
    [library_text syn_ss 1ps ff {4, 8, 16} {1, 2, 4, 8} [list \
       [cell_text RPT_A   A A 3.0 {20 21 23 27} {19 20 22 26}] \
       [cell_text RPT_EXT A A 0.5 {30 34 38 42} {31 32.6 34.2 35.8} [list index $own_index]]]]]

  # The files must read cleanly in the timer, so that the limit is not judged
  # on malformed input
  foreach file [list $fast_lib $fast_ns_lib $slow_lib] {
    read_liberty $file
  }

  #------------------------------------------------------------------------------
  # Block and configurations
  #------------------------------------------------------------------------------

  set base [unit::build_block base {seed 9}]
  set base_config [unit::config_for $base asap7]
  set asap7_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

  # The hold limit is computed from the configuration alone, before the
  # database is loaded, so the synthetic cells need no masters in it
  set synthetic_config [dict replace $base_config \
    corners [dict create slow [dict create liberty [list $slow_lib]] \
                         fast [dict create liberty [list $fast_lib $fast_ns_lib]]] \
    dont_use {*_NOUSE}]

  unit::load_package

  proc hold_limit_for {name config} {
    congrelief::config::read [unit::write_config $name $config]
    congrelief::liberty::hold_limit
    set limit [dict get $::congrelief::config hold_limit]
    return [list [dict get $limit buffer] [format %.6f [dict get $limit ns]] [dict get $limit source]]
  }

  proc limit_ps {limit} {
    lassign $limit buffer ns source
    return [list $buffer [format %.2f [expr {$ns * 1000.0}]] $source]
  }

  #------------------------------------------------------------------------------
  # Analysis runs
  #------------------------------------------------------------------------------

  set liberty_config [dict replace $base_config dont_use $asap7_dont_use \
                        out_dir [unit::path liberty_out]]
  set liberty_run [unit::attempt {unit::tool analyze [unit::write_config liberty_run $liberty_config]}]

  set given_config [dict replace $base_config dont_use $asap7_dont_use \
                      budgets {hold_delta_ns 0.02} out_dir [unit::path given_out]]
  set given_run [unit::attempt {unit::tool analyze [unit::write_config given_run $given_config]}]

  proc report_of {run config} {
    if {[dict get $run status] != 0} {
      error "analyze ended with [dict get $run status]: [string range [dict get $run output] end-400 end]"
    }
    set out_dir [dict get $config out_dir]
    return [list [unit::report_json $out_dir] [unit::read_file $out_dir/report.json] \
              [unit::read_file $out_dir/report.txt]]
  }

  # Hold limit line of the text report, as the buffer named in it, the
  # limit in ps and whether it names the configuration
  proc text_limit {text} {
    set lines [regexp -all -inline -line -nocase {^.*hold limit.*$} $text]
    if {[llength $lines] != 1} {
      error "text report has [llength $lines] hold limit lines"
    }
    set line [lindex $lines 0]
    if {![regexp {([0-9]*\.?[0-9]+)\s*(ns|ps)\M} $line -> value unit]} {
      error "hold limit line gives no value in ns or ps: $line"
    }
    set ps [expr {$unit eq "ns" ? $value * 1000.0 : $value}]
    set buffer ""
    regexp {\m([A-Za-z0-9]+_ASAP7_75t_R)\M} $line -> buffer
    return [list $buffer $ps [regexp -nocase {configuration} $line]]
  }
}

#------------------------------------------------------------------------------
# Limit from Liberty
#------------------------------------------------------------------------------

test holdlimit_spec-1 {synthetic fast corner: smallest buffer delay, extrapolated below the first load} -setup unit::ready -body {
  hold_limit_for synthetic $synthetic_config
} -result {RPT_EXT 0.007200 liberty}

test holdlimit_spec-2 {without the configuration's dont_use the buffer it matched sets the limit} -setup unit::ready -body {
  hold_limit_for synthetic_all [dict remove $synthetic_config dont_use]
} -result {RPT_NOUSE 0.006000 liberty}

test holdlimit_spec-3 {a fast corner with no usable buffer stops with an input error} -setup unit::ready -body {
  set config [dict replace $synthetic_config dont_use {RPT_*}]
  dict set config corners fast liberty [list $fast_lib]
  set failed [catch {hold_limit_for no_buffer $config} message options]
  set code ""
  if {$failed} {
    set code [lindex [dict get $options -errorcode] 0]
  }
  list $failed $code [regexp {^congrelief: [A-Z_]+: } $message]
} -result {1 CONGRELIEF 1}

test holdlimit_spec-4 {a computed limit is the hold_delta_ns budget of the trials} -setup unit::ready -body {
  hold_limit_for synthetic_budget $synthetic_config
  list [congrelief::trial::over_budget 0.006 hold_delta_ns] [congrelief::trial::over_budget 0.009 hold_delta_ns]
} -result {0 1}

# BUFx6f_ASAP7_75t_R: 1.33316 fF input, first loads 2.88 and 5.76 fF at 5 ps,
# rise 11.1796 - 1.54684 x 1.6987 / 2.88 = 10.267 ps,
# fall 11.6621 - 1.54684 x 1.6309 / 2.88 = 10.786 ps
test holdlimit_spec-5 {ASAP7 RVT FF with the platform's dont-use list gives 10.79 ps, BUFx6f} -setup unit::ready -body {
  set lib $unit::flow/asap7/lib/NLDM
  set files {}
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files [unit::require_file $lib/asap7sc7p5t_${group}_RVT_FF_nldm_${stamp}.lib.gz]
  }
  lappend files [unit::require_file $lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib] \
    [unit::require_file $lib/fakeram7_128x64.lib]
  set config [dict replace $base_config dont_use $asap7_dont_use]
  dict set config corners fast liberty $files
  limit_ps [hold_limit_for asap7_ff $config]
} -result {BUFx6f_ASAP7_75t_R 10.79 liberty}

# sg13g2_buf_1: 2.44642 fF input between loads 1 and 23.4 fF at 18.6 ps,
# rise 35.7513 + 1.44642 x 42.3411 / 22.4 = 38.485 ps,
# fall 37.1153 + 1.44642 x 37.1477 / 22.4 = 39.514 ps
test holdlimit_spec-6 {IHP SG13G2 at 1.32 V and -40 C gives 39.51 ps, sg13g2_buf_1} -setup unit::ready -body {
  set config [dict replace $base_config dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
  dict set config corners fast liberty \
    [list [unit::require_file $unit::flow/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
  limit_ps [hold_limit_for ihp_fast $config]
} -result {sg13g2_buf_1 39.51 liberty}

#------------------------------------------------------------------------------
# Limit from the configuration
#------------------------------------------------------------------------------

test holdlimit_spec-7 {a given hold_delta_ns is the limit, with no buffer} -setup unit::ready -body {
  set config [dict replace $synthetic_config budgets {hold_delta_ns 0.02}]
  list [hold_limit_for given $config] [congrelief::trial::over_budget 0.019 hold_delta_ns] \
    [congrelief::trial::over_budget 0.021 hold_delta_ns]
} -result {{{} 0.020000 configuration} 0 1}

#------------------------------------------------------------------------------
# Defaults and provisional values
#------------------------------------------------------------------------------

test holdlimit_spec-8 {thresholds and budgets not given take the defaults of section 8} -setup unit::ready -body {
  set config [congrelief::config::read [unit::write_config defaults $base_config]]
  set wrong {}
  foreach {key name value} {
    thresholds guard_band_ns      0.249
    thresholds channel_width_um   1.14
    thresholds pin_density        16
    thresholds high_water         0.90
    budgets    setup_wns_ns       0
    budgets    setup_tns_ns       0
    budgets    hold_wns_ns        0
    budgets    hold_tns_ns        0
    budgets    area_pct           0.94
    budgets    lookahead_area_pct 3.0
  } {
    if {![dict exists $config $key $name]} {
      lappend wrong "$key $name missing"
    } elseif {[dict get $config $key $name] != $value} {
      lappend wrong "$key $name [dict get $config $key $name], not $value"
    }
  }
  set wrong
} -result {}

test holdlimit_spec-9 {only the pin-access pair is provisional} -setup unit::ready -body {
  set plain [congrelief::config::read [unit::write_config provisional_plain $base_config]]
  set given [congrelief::config::read [unit::write_config provisional_given \
    [dict replace $base_config thresholds {high_water 0.7 pin_density 16}]]]
  list [lsort [dict get $plain provisional]] [dict get $given provisional]
} -result {{thresholds.high_water thresholds.pin_density} {}}

test holdlimit_spec-10 {losses are compared with the budgets at 1 ps} -setup unit::ready -body {
  congrelief::config::read [unit::write_config rounding \
    [dict replace $base_config budgets {setup_wns_ns 0.002}]]
  list [lmap loss {0.0004 0.0009 0.0014 -0.003} {congrelief::trial::over_budget $loss setup_tns_ns}] \
    [lmap loss {0.0024 0.0026} {congrelief::trial::over_budget $loss setup_wns_ns}]
} -result {{0 1 1 0} {0 1}}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

test holdlimit_spec-11 {JSON report gives the Liberty limit, its buffer and source} -setup unit::ready -body {
  lassign [report_of $liberty_run $liberty_config] report
  set limit [dict get $report hold_limit]
  list [dict get $limit buffer] [format %.2f [expr {[dict get $limit ns] * 1000.0}]] [dict get $limit source]
} -result {BUFx6f_ASAP7_75t_R 10.79 liberty}

test holdlimit_spec-12 {text report gives the Liberty limit and its buffer} -setup unit::ready -body {
  lassign [report_of $liberty_run $liberty_config] report json text
  lassign [text_limit $text] buffer ps configuration
  list $buffer [expr {abs($ps - 10.786) <= 0.05}] $configuration
} -result {BUFx6f_ASAP7_75t_R 1 0}

test holdlimit_spec-13 {JSON report gives a configured limit with a null buffer} -setup unit::ready -body {
  lassign [report_of $given_run $given_config] report json
  set limit [dict get $report hold_limit]
  list [format %.6f [dict get $limit ns]] [dict get $limit source] \
    [regexp {"hold_limit"\s*:\s*\{[^\}]*"buffer"\s*:\s*null\M} $json]
} -result {0.020000 configuration 1}

test holdlimit_spec-14 {text report gives a configured limit and names no buffer} -setup unit::ready -body {
  lassign [report_of $given_run $given_config] report json text
  lassign [text_limit $text] buffer ps configuration
  list $buffer [expr {abs($ps - 20.0) <= 0.05}] $configuration
} -result {{} 1 1}

test holdlimit_spec-15 {report lists the pin-access pair as provisional and nothing else} -setup unit::ready -body {
  lassign [report_of $liberty_run $liberty_config] report json text
  set lines [regexp -all -inline -line -nocase {^.*provisional.*$} $text]
  set others {}
  foreach name {guard_band_ns channel_width_um fanout_limit spread_share setup_wns_ns setup_tns_ns
                hold_wns_ns hold_tns_ns hold_delta_ns area_pct lookahead_area_pct} {
    if {[string first $name [join $lines]] >= 0} {
      lappend others $name
    }
  }
  list [lsort [dict get $report provisional]] [llength $lines] \
    [regexp {high_water} [join $lines]] [regexp {pin_density} [join $lines]] $others
} -result {{thresholds.high_water thresholds.pin_density} 1 1 1 {}}

unit::end
