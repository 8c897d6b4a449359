#==============================================================================
# holdlimit.test  Hold buffer delay from the fast corner's Liberty
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  set asap7_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  set ihp_fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set invbuf_fast $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

  # Library of four cells written for these tests. Its template puts the
  # load first, two lines leave out their semicolon, and the faster buffer
  # is marked dont_use. The two-input cell and the inverter are faster
  # still, but neither is a buffer.
  proc buffer_library {name fast_dont_use} {
    set text [string map [list @DONT_USE@ $fast_dont_use] {
library (unit_buffers) {
  time_unit : "1ns"
  capacitive_load_unit (1, pf);
  lu_table_template (load_first) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.01, 0.02");
    index_2 ("0.05, 0.1");
  }
  cell (FAST) {
    @DONT_USE@
    pin (A) { direction : input; capacitance : 0.004; }
    pin (Z) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (load_first) { values ("0.010, 0.030", "0.020, 0.040"); }
        cell_fall (load_first) { values ("0.012, 0.030", "0.022, 0.040"); }
      }
    }
  }
  cell (SLOW) {
    pin (A) {
      direction : input
      capacitance : 0.005;
    }
    pin (Z) {
      direction : output;
      function : "(A)";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (load_first) { values ("0.100, 0.300", "0.200, 0.400"); }
        cell_fall (load_first) { values ("0.120, 0.300", "0.220, 0.400"); }
      }
    }
  }
  cell (ANDLIKE) {
    pin (A) { direction : input; capacitance : 0.001; }
    pin (B) { direction : input; capacitance : 0.001; }
    pin (Z) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (load_first) { values ("0.001, 0.001", "0.001, 0.001"); }
        cell_fall (load_first) { values ("0.001, 0.001", "0.001, 0.001"); }
      }
    }
  }
  cell (INV) {
    pin (A) { direction : input; capacitance : 0.001; }
    pin (Z) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (load_first) { values ("0.001, 0.001", "0.001, 0.001"); }
        cell_fall (load_first) { values ("0.001, 0.001", "0.001, 0.001"); }
      }
    }
  }
}
}]
    set path [unit::path $name.lib.gz]
    set handle [open $path wb]
    puts -nonewline $handle [zlib gzip [encoding convertto iso8859-1 $text]]
    close $handle
    return $path
  }

  # Each buffer's rise and fall delay as OpenSTA's own delay calculator
  # gives it in a fresh process, driving its input load from the input
  # transition the tool used, in the library's units
  proc timer_delays {name liberty buffers} {
    set ports {}
    set instances {}
    set constraints {}
    set index 0
    foreach buffer $buffers {
      lappend ports a$index y$index
      append instances "  [dict get $buffer cell] u$index (.[dict get $buffer input](a$index),\
        .[dict get $buffer output](y$index));\n"
      append constraints "set_input_transition [dict get $buffer slew] \[get_ports a$index\]\n"
      append constraints "set_load [dict get $buffer load] \[get_ports y$index\]\n"
      append constraints "puts \"CELL $index\"\n"
      append constraints "report_dcalc -from u$index/[dict get $buffer input]\
        -to u$index/[dict get $buffer output] -digits 6\n"
      incr index
    }
    set inputs [lmap port $ports {if {[string index $port 0] eq "a"} {set port} else continue}]
    set outputs [lmap port $ports {if {[string index $port 0] eq "y"} {set port} else continue}]
    unit::write_file [unit::path $name.v] "module top ([join $ports {, }]);\n\
      input [join $inputs {, }];\n  output [join $outputs {, }];\n$instances\endmodule\n"
    set script [unit::write_file [unit::path $name.sta.tcl] "read_liberty [list $liberty]\n\
      read_verilog [list [unit::path $name.v]]\nlink_design top\n$constraints"]
    set output [exec sta -no_init -no_splash -exit $script 2>@1]
    set delays {}
    foreach section [lrange [split [string map {"CELL " \x01} $output] \x01] 1 end] {
      set index [lindex $section 0]
      set rise {}
      set fall {}
      set edge ""
      foreach line [split $section \n] {
        if {[regexp {^\S+ [\^v] -> \S+ ([\^v])$} $line -> to]} {
          set edge [expr {$to eq "^" ? "rise" : "fall"}]
        } elseif {[regexp {^Delay = (\S+)$} $line -> value] && $edge ne ""} {
          lappend $edge $value
          set edge ""
        }
      }
      dict set delays $index [list $rise $fall]
    }
    return $delays
  }

  # Buffers whose tool delay differs from the timer's by more than a
  # millionth of the time unit, or that the timer did not report
  proc timer_mismatches {name liberty scale} {
    set buffers [congrelief::liberty::buffers [list $liberty] {}]
    set delays [timer_delays $name $liberty $buffers]
    set problems {}
    set index 0
    foreach buffer $buffers {
      set cell [dict get $buffer cell]
      if {![dict exists $delays $index]} {
        lappend problems "$cell: no timer delay"
      } else {
        lassign [dict get $delays $index] rise fall
        foreach edge {rise fall} {
          set timer [set $edge]
          set tool [expr {[dict get $buffer ${edge}_ns] / $scale}]
          if {[llength $timer] != 1} {
            lappend problems "$cell $edge: timer gave '$timer'"
          } elseif {abs($timer - $tool) > 1e-6 * max(1.0, abs($timer))} {
            lappend problems "$cell $edge: tool $tool, timer $timer"
          }
        }
      }
      incr index
    }
    return [list [llength $buffers] $problems]
  }

  proc ps {ns} {
    return [format %.3f [expr {$ns * 1000.0}]]
  }

  set base [unit::build_block base {seed 5}]
  set base_config [unit::config_for $base asap7]
}

#------------------------------------------------------------------------------
# Liberty reading
#------------------------------------------------------------------------------

test holdlimit-1 {ASAP7 RVT at FF with the platform's dont_use list gives BUFx6f} -setup unit::ready -body {
  unit::load_package
  set files [unit::liberty asap7 fast]
  set best [congrelief::liberty::hold_buffer $files $asap7_dont_use]
  set others {}
  foreach buffer [congrelief::liberty::buffers $files $asap7_dont_use] {
    if {[dict get $buffer cell] in {BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}} {
      lappend others [dict get $buffer cell] [ps [dict get $buffer rise_ns]] [ps [dict get $buffer fall_ns]]
    }
  }
  list [dict get $best cell] [ps [dict get $best rise_ns]] [ps [dict get $best fall_ns]] \
    [ps [dict get $best delay_ns]] [dict get $best slew] $others
} -result {BUFx6f_ASAP7_75t_R 10.267 10.786 10.786 5.0 {BUFx3_ASAP7_75t_R 10.733 11.340 BUFx4f_ASAP7_75t_R 10.893 11.460}}

test holdlimit-2 {every buffer's delay agrees with the timer's own table lookup} -setup unit::ready -body {
  unit::load_package
  list [timer_mismatches asap7_invbuf $invbuf_fast 1e-3] [timer_mismatches ihp_fast $ihp_fast 1.0]
} -result {{16 {}} {8 {}}}

test holdlimit-3 {dont_use patterns and the Liberty attribute both take a buffer out} -setup unit::ready -body {
  unit::load_package
  set patterned [congrelief::liberty::hold_buffer [list $invbuf_fast] [concat $asap7_dont_use BUFx6f*]]
  set marked [congrelief::liberty::hold_buffer [list [buffer_library marked {dont_use : true;}]] {}]
  set open [congrelief::liberty::hold_buffer [list [buffer_library open {}]] {}]
  set refused [congrelief::liberty::hold_buffer [list [buffer_library refused {}]] {FAST SLOW}]
  list [dict get $patterned cell] [ps [dict get $patterned delay_ns]] \
    [dict get $marked cell] [ps [dict get $marked rise_ns]] [ps [dict get $marked fall_ns]] \
    [dict get $open cell] [ps [dict get $open delay_ns]] $refused
} -result {BUFx12f_ASAP7_75t_R 11.294 SLOW 50.000 70.000 FAST 6.000 {}}

test holdlimit-4 {IHP SG13G2 at fast_1p32V_m40C with its dont_use list gives sg13g2_buf_1} -setup unit::ready -body {
  unit::load_package
  set best [congrelief::liberty::hold_buffer [list $ihp_fast] \
              {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
  list [dict get $best cell] [ps [dict get $best rise_ns]] [ps [dict get $best fall_ns]]
} -result {sg13g2_buf_1 38.485 39.514}

#------------------------------------------------------------------------------
# Run configuration and report
#------------------------------------------------------------------------------

test holdlimit-5 {the report gives the limit, its buffer and its source} -setup unit::ready -body {
  set from_liberty [dict replace $base_config dont_use $asap7_dont_use out_dir [unit::path liberty_out]]
  set given [dict replace $base_config out_dir [unit::path given_out] budgets {hold_delta_ns 0.02}]
  set results {}
  foreach {name config} [list liberty $from_liberty given $given] {
    set result [unit::tool analyze [unit::write_config $name $config]]
    if {[dict get $result status] != 0} {
      error "analyze of $name failed: [unit::tail_of [dict get $result log] 5]"
    }
    set report [unit::report_json [dict get $config out_dir]]
    set text [unit::read_file [file join [dict get $config out_dir] report.txt]]
    regexp -line {^hold limit .*$} $text line
    lappend results [dict get $report hold_limit] $line
  }
  set results
} -result {{ns 0.010786 buffer BUFx6f_ASAP7_75t_R source liberty} {hold limit 0.0108 ns from Liberty, set by BUFx6f_ASAP7_75t_R} {ns 0.02 buffer null source configuration} {hold limit 0.0200 ns from the configuration}}

test holdlimit-6 {no usable buffer stops the run and asks for hold_delta_ns} -setup unit::ready -body {
  set config [dict replace $base_config dont_use {BUF* HB*} out_dir [unit::path none_out]]
  set result [unit::tool relieve [unit::write_config none $config]]
  set output [dict get $result output]
  list [dict get $result status] [llength [unit::check_lines $output]] \
    [regexp {congrelief: CONFIG: [^\n]*holds no usable buffer[^\n]*hold_delta_ns must be given} $output] \
    [file exists [file join [dict get $config out_dir] report.json]]
} -result {2 1 1 0}

test holdlimit-7 {without a corner named fast the limit is not guessed} -setup unit::ready -body {
  unit::load_package
  set ::congrelief::config [dict create corners [dict create slow [dict create liberty \
                               [unit::liberty asap7 fast]]] dont_use {} budgets {} \
                               hold_limit {ns {} buffer {} source liberty}]
  catch {congrelief::liberty::hold_limit} message options
  list [dict get $options -errorcode] $message
} -result {{CONGRELIEF CONFIG} {congrelief: CONFIG: no corner is named fast, so budgets hold_delta_ns must be given}}

test holdlimit-8 {dont_use and hold_delta_ns are checked when read} -setup unit::ready -body {
  unit::load_package
  set messages {}
  foreach {name change} {
    unbalanced {dont_use "\{BUF"}
    negative   {budgets {hold_delta_ns -0.01}}
    word       {budgets {hold_delta_ns fast}}
  } {
    set config [dict merge $base_config $change]
    catch {congrelief::config::read [unit::write_config $name $config]} message
    lappend messages $message
  }
  set read [congrelief::config::read [unit::write_config plain $base_config]]
  lappend messages [dict get $read dont_use] [dict exists $read budgets hold_delta_ns] \
    [dict get $read hold_limit source]
} -result {{congrelief: CONFIG: dont_use must be a list of cell name patterns} {congrelief: CONFIG: budgets hold_delta_ns must lie in [0, 1e9], got -0.01} {congrelief: CONFIG: budgets hold_delta_ns must be a number, got 'fast'} {} 0 liberty}

unit::end
