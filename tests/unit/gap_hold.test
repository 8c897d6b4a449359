#==============================================================================
# gap_hold.test  Hold allowance of the map from hand-set hold slacks
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

#------------------------------------------------------------------------------
# Derivation
#------------------------------------------------------------------------------

# Five feedthroughs run from port thru_in_K straight to port thru_out_K
# with no cell between, so that the hold slack of thru_out_K is the SDC's
# own figure less nothing but a wire delay well under 1 ps. With the input
# arriving at 0 and a minimum output delay of -S, the slack is -S. The
# hold limit with the platform's dont-use list is d = 10.786 ps (BUFx6f,
# 10 sites wide), and no look-ahead runs, so m = 1. Each endpoint expects
# ceil((hold_short_ns - h) / d) buffers for its worse mode.
#
# The following table gives S in ps per mode, then the buffers for
# hold_short_ns of 0 and of 0.02 ns.
#
#   Port  func  slow  worst h   buffers at 0            at 0.02
#   1       50    10   -0.050   ceil(4.636) = 5         ceil(6.490) = 7
#   2       20    20   -0.020   ceil(1.854) = 2         ceil(3.708) = 4
#   3        5  -100   -0.005   ceil(0.464) = 1         ceil(2.318) = 3
#   4      -30    40   -0.040   ceil(3.708) = 4         ceil(5.563) = 6
#   5       -5   -10   +0.005   none                    ceil(1.391) = 2
set hold_ports {
  1 {50 10 5 7}
  2 {20 20 2 4}
  3 {5 -100 1 3}
  4 {-30 40 4 6}
  5 {-5 -10 0 2}
}

# Three registers hold_reg_K take their D input straight from port
# hold_in_K, whose minimum input delay A is set per mode, so that
# h = A - t with t the register's hold requirement. The fall constraint of
# DFFHQNx1 at FF is 9.98 ps at the table's smallest transitions (5 ps).
# At the ideal transitions of a port and an ideal clock, the requirement
# less the wire delay (t) is taken to lie between 7 and 12 ps, which a
# test below checks. Each A is chosen so that the buffer count is the same
# anywhere in that window.
#
#   Register  A func  A slow  h at t = 7 .. 12 ps   at 0   at 0.02
#   1            4.6   -17.0  -0.024 .. -0.029      3      5
#   2           -6.2    30.0  -0.013 .. -0.018      2      4
#   3           40.0    40.0  +0.033 .. +0.028      0      0
set hold_registers {
  1 {4.6 -17.0 3 5}
  2 {-6.2 30.0 2 4}
  3 {40.0 40.0 0 0}
}

# The totals are 12 + 5 = 17 buffers for hold_short_ns 0 and 22 + 9 = 31
# for 0.02 ns. The registers of the random logic carry a hold false path,
# and the other outputs a minimum output delay of +80 ps, so no other
# endpoint is short of hold. With hold_buffer_tracks 1.5 each buffer adds
# 0.75 tracks on M2 and on M3, the two lowest routing layers, and takes
# 10 sites of its endpoint's GCell.

unit::setup {
  proc mode_sdc {name period column} {
    set extra "set_false_path -hold -to \[get_pins reg_*/D\]\n"
    append extra "set_input_delay -min 0 -clock clk \[get_ports thru_in_*\]\n"
    dict for {register figures} $::hold_registers {
      append extra "set_input_delay -min [lindex $figures $column] -clock clk\
        \[get_ports hold_in_$register\]\n"
    }
    dict for {port figures} $::hold_ports {
      append extra "set_output_delay -min [expr {-[lindex $figures $column]}] -clock clk\
        \[get_ports thru_out_$port\]\n"
    }
    return [unit::write_sdc $name $period $extra]
  }
  set func_sdc [mode_sdc hold_func 400 0]
  set slow_sdc [mode_sdc hold_slow 800 1]

  set feedthrough [unit::write_file [unit::path feedthrough.tcl] {
    set block [ord::get_db_block]
    foreach port {1 2 3 4 5} {
      set net [odb::dbNet_create $block thru_$port]
      [odb::dbBTerm_create $net thru_in_$port] setIoType INPUT
      [odb::dbBTerm_create $net thru_out_$port] setIoType OUTPUT
    }
    set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
    foreach register {1 2 3} {
      set net [odb::dbNet_create $block hold_d_$register]
      [odb::dbBTerm_create $net hold_in_$register] setIoType INPUT
      set inst [odb::dbInst_create $block $flop hold_reg_$register]
      [$inst findITerm D] connect $net
      [$inst findITerm CLK] connect [$block findNet clk]
    }
  }]
  set base [unit::build_block hold_base [dict create seed 6 flops 24 cells 220 sdc $func_sdc \
                                          before_place [list $feedthrough]]]

  proc hold_config {name short} {
    set config [unit::config_for $::base asap7]
    dict set config modes [dict create func [dict create sdc $::func_sdc] \
                             slow [dict create sdc $::slow_sdc]]
    dict set config dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
    dict set config thresholds [dict create hold_buffer_tracks 1.5 hold_short_ns $short]
    dict set config out_dir [unit::path ${name}_out]
    return $config
  }
  set zero_config  [hold_config zero 0.0]
  set short_config [hold_config short 0.02]
  set zero_run  [unit::attempt {unit::tool analyze [unit::write_config zero $zero_config]}]
  set short_run [unit::attempt {unit::tool analyze [unit::write_config short $short_config]}]

  # The input loaded here as a run loads it, up to the map
  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read [unit::write_config zero_here $zero_config]
  congrelief::liberty::hold_limit
  congrelief::load::run
  congrelief::grid::restore_routes
  congrelief::grid::find_clock_nets
  congrelief::timer::update
  set raw [congrelief::grid::subtract_clock_usage [congrelief::grid::read_router_grid]]
  set thresholds [dict get $congrelief::config thresholds]
  set block [ord::get_db_block]
  set layers [dict keys [dict get $raw layers]]

  proc map_with_short {short} {
    dict set ::congrelief::config thresholds [dict replace $::thresholds hold_short_ns $short]
    set ::congrelief::grid $::raw
    return [congrelief::grid::add_allowances $::raw ""]
  }

  # GCell of a point in DBU from the grid's own edges
  proc gcell_of {x y} {
    set column 0
    foreach edge [lrange $congrelief::grid::x_edges 1 end] {
      if {$x >= $edge} {
        incr column
      }
    }
    set row 0
    foreach edge [lrange $congrelief::grid::y_edges 1 end] {
      if {$y >= $edge} {
        incr row
      }
    }
    set column [expr {min($column, [dict get $::raw cols] - 1)}]
    set row [expr {min($row, [dict get $::raw rows] - 1)}]
    return $column,$row
  }

  proc box_gcell {box} {
    return [gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set endpoint_gcell {}
  foreach port [dict keys $hold_ports] {
    dict set endpoint_gcell ports $port [box_gcell [[$block findBTerm thru_out_$port] getBBox]]
  }
  foreach register [dict keys $hold_registers] {
    dict set endpoint_gcell registers $register \
      [box_gcell [[[$block findInst hold_reg_$register] findITerm D] getBBox]]
  }

  # Expected buffers per GCell of the ports or the registers, column 2 for
  # hold_short_ns 0 and 3 for 0.02
  proc expected_per_gcell {kind column} {
    set table [dict get {ports hold_ports registers hold_registers} $kind]
    set expected {}
    dict for {name figures} [set ::$table] {
      dict incr expected [dict get $::endpoint_gcell $kind $name] [lindex $figures $column]
    }
    return [dict filter $expected value {[1-9]*}]
  }

  proc endpoint_keys {kind} {
    return [dict values [dict get $::endpoint_gcell $kind]]
  }

  # Hold tracks and sites found in some GCells, or outside all of them
  proc hold_tracks {keys {outside 0}} {
    set found {}
    dict for {layer entries} $congrelief::grid::allowance {
      dict for {key parts} $entries {
        if {($key in $keys) == $outside} {
          continue
        }
        if {[dict exists $parts hold] && [dict get $parts hold] != 0} {
          lappend found [list $layer $key [format %.3f [dict get $parts hold]]]
        }
      }
    }
    return [lsort $found]
  }

  proc expected_tracks {kind column} {
    set low [lrange $::layers 0 1]
    set expected {}
    dict for {key count} [expected_per_gcell $kind $column] {
      foreach layer $low {
        lappend expected [list $layer $key [format %.3f [expr {0.75 * $count}]]]
      }
    }
    return [lsort $expected]
  }

  proc hold_sites {keys {outside 0}} {
    set found {}
    dict for {key parts} $congrelief::grid::sites {
      if {($key in $keys) == $outside} {
        continue
      }
      if {[dict exists $parts hold] && [dict get $parts hold] != 0} {
        lappend found [list $key [format %.3f [dict get $parts hold]]]
      }
    }
    return [lsort $found]
  }

  proc expected_sites {kind column} {
    set expected {}
    dict for {key count} [expected_per_gcell $kind $column] {
      lappend expected [list $key [format %.3f [expr {10.0 * $count}]]]
    }
    return [lsort $expected]
  }

  proc calibration_of {run config} {
    if {[dict get $run status] != 0} {
      error "analyze failed: [unit::tail_of [dict get $run log] 6]"
    }
    return [dict get [unit::report_json [dict get $config out_dir]] calibration]
  }
}

#------------------------------------------------------------------------------
# Inputs of the derivation
#------------------------------------------------------------------------------

test gap_hold-1 {the timer gives each feedthrough the hold slack of the SDC within 1 ps} -setup unit::ready -body {
  set off {}
  dict for {port figures} $hold_ports {
    foreach scene {func_fast slow_fast} column {0 1} {
      set paths [find_timing_paths -path_delay min -scenes $scene -to [get_ports thru_out_$port]]
      if {[llength $paths] != 1} {
        lappend off "thru_out_$port $scene has [llength $paths] hold paths"
        continue
      }
      set slack [expr {[[lindex $paths 0] slack] * 1e12}]
      if {abs($slack + [lindex $figures $column]) > 1.0} {
        lappend off "thru_out_$port $scene slack $slack ps"
      }
    }
  }
  set off
} -result {}

test gap_hold-2 {each hold register's requirement less its wire lies between 7 and 12 ps} -setup unit::ready -body {
  set off {}
  dict for {register figures} $hold_registers {
    foreach scene {func_fast slow_fast} column {0 1} {
      set paths [find_timing_paths -path_delay min -scenes $scene -to [get_pins hold_reg_$register/D]]
      if {[llength $paths] != 1} {
        lappend off "hold_reg_$register $scene has [llength $paths] hold paths"
        continue
      }
      set requirement [expr {[lindex $figures $column] - [[lindex $paths 0] slack] * 1e12}]
      if {$requirement < 7.0 || $requirement > 12.0} {
        lappend off "hold_reg_$register $scene requirement $requirement ps"
      }
    }
  }
  set off
} -result {}

# The ASAP7 Liberty gives times in ps, so slack_max is in ps
test gap_hold-3 {no other endpoint is within 50 ps of a hold violation at the fast corner} -setup unit::ready -body {
  set close {}
  foreach scene {func_fast slow_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 50] {
      set name [get_full_name [$path pin]]
      if {![string match thru_out_* $name] && ![string match hold_reg_*/D $name]} {
        lappend close "$name $scene"
      }
    }
  }
  set close
} -result {}

test gap_hold-4 {the hold limit is BUFx6f at 10.79 ps, 10 sites wide} -setup unit::ready -body {
  set limit [dict get $congrelief::config hold_limit]
  set master [[ord::get_db] findMaster [dict get $limit buffer]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  list [dict get $limit buffer] [format %.2f [expr {[dict get $limit ns] * 1000}]] \
    [expr {[$master getWidth] / $site}]
} -result {BUFx6f_ASAP7_75t_R 10.79 10}

#------------------------------------------------------------------------------
# Allowance at registers
#------------------------------------------------------------------------------

test gap_hold-5 {0.75 tracks per buffer on M2 and M3 of each register's GCell} -setup unit::ready -body {
  map_with_short 0.0
  set keys [endpoint_keys registers]
  set found [hold_tracks $keys]
  set expected [expected_tracks registers 2]
  expr {$found eq $expected ? "as derived" : "$found instead of $expected"}
} -result {as derived}

test gap_hold-6 {10 sites per buffer taken from each register's GCell} -setup unit::ready -body {
  map_with_short 0.0
  set found [hold_sites [endpoint_keys registers]]
  set expected [expected_sites registers 2]
  expr {$found eq $expected ? "as derived" : "$found instead of $expected"}
} -result {as derived}

test gap_hold-7 {with hold_short_ns 0.02 the registers expect 5, 4 and no buffers} -setup unit::ready -body {
  map_with_short 0.02
  set keys [endpoint_keys registers]
  set found [list [hold_tracks $keys] [hold_sites $keys]]
  set expected [list [expected_tracks registers 3] [expected_sites registers 3]]
  expr {$found eq $expected ? "as derived" : "$found instead of $expected"}
} -result {as derived}

test gap_hold-8 {no hold allowance lies outside the GCells of the short endpoints} -setup unit::ready -body {
  set keys [concat [endpoint_keys registers] [endpoint_keys ports]]
  set found {}
  foreach short {0.0 0.02} {
    map_with_short $short
    lappend found [hold_tracks $keys 1] [hold_sites $keys 1]
  }
  set found
} -result {{} {} {} {}}

#------------------------------------------------------------------------------
# Allowance at output ports
#------------------------------------------------------------------------------

test gap_hold-9 {0.75 tracks and 10 sites per buffer at each short output port's GCell} -setup unit::ready -body {
  map_with_short 0.0
  set keys [endpoint_keys ports]
  set found [list [hold_tracks $keys] [hold_sites $keys]]
  set expected [list [expected_tracks ports 2] [expected_sites ports 2]]
  expr {$found eq $expected ? "as derived" : "$found instead of $expected"}
} -result {as derived}

test gap_hold-10 {with hold_short_ns 0.02 the ports expect 7, 4, 3, 6 and 2 buffers} -setup unit::ready -body {
  map_with_short 0.02
  set keys [endpoint_keys ports]
  set found [list [hold_tracks $keys] [hold_sites $keys]]
  set expected [list [expected_tracks ports 3] [expected_sites ports 3]]
  expr {$found eq $expected ? "as derived" : "$found instead of $expected"}
} -result {as derived}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

test gap_hold-11 {report: 17 expected hold buffers of 10 sites, m 1 and r 1.5, uncalibrated} -setup unit::ready -body {
  set calibration [calibration_of $zero_run $zero_config]
  list [dict get $calibration calibrated] [dict get $calibration expected_hold_buffers] \
    [format %.1f [dict get $calibration hold_sites]] [format %.1f [dict get $calibration m]] \
    [format %.1f [dict get $calibration r]]
} -result {false 17 10.0 1.0 1.5}

test gap_hold-12 {report: hold_short_ns 0.02 raises the expected hold buffers to 31} -setup unit::ready -body {
  dict get [calibration_of $short_run $short_config] expected_hold_buffers
} -result 31

unit::end
