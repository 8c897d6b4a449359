#==============================================================================
# unfixable_objects.test  Fixed objects of the unfixable arithmetic
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# A fakeram7 whose clock pin and four data outputs are connected. A guide
# may move the macro unless it is dont-touch, with floorplan scripts or
# without them, and then its four pins and its clock sink are not fixed
# demand and its obstruction (M1 to M4) is given back to capacity. A
# register placed FIXED adds its connected pins and its clock sink.

unit::setup {
  set connect_script [unit::write_file [unit::path connect.tcl] {
    set block [ord::get_db_block]
    set ram [$block findInst ram0]
    [$ram findITerm clk] connect [$block findNet clk]
    foreach bit {0 1 2 3} {
      set net [odb::dbNet_create $block ram_q_$bit]
      [odb::dbBTerm_create $net ram_out_$bit] setIoType OUTPUT
      [$ram findITerm rd_out\[$bit\]] connect $net
    }
  }]
  set sdc [unit::write_sdc objects_func 400]
  set base [unit::build_block objects [dict create \
    die {20 15.5} core {1.08 1.08 18.92 14.04} cells 120 flops 16 seed 3 sdc $sdc \
    masters [unit::repaired_masters] macros {{ram0 fakeram7_64x21 12.54 1.14 R0}} \
    before_place [list $connect_script]]]

  # The input loaded as a run loads it, up to the map
  set config [unit::config_for $base asap7 -macros fakeram7_64x21]
  dict set config thresholds {clock_tracks_per_sink 4}
  dict set config out_dir [unit::path run_out]
  unit::load_package
  congrelief::reset
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::config::read [unit::write_config here $config]
  congrelief::liberty::hold_limit
  congrelief::load::run
  congrelief::grid::restore_routes
  congrelief::grid::find_clock_nets
  congrelief::timer::update
  set raw [congrelief::grid::subtract_clock_usage [congrelief::grid::read_router_grid]]
  set congrelief::grid $raw
  set congrelief::grid [congrelief::grid::add_allowances $raw ""]
  set layers [dict keys [dict get $raw layers]]

  # Clock sinks by GCell, and the register whose clock pin is farthest
  # from the macro's
  set block [ord::get_db_block]
  set ram [$block findInst ram0]
  set ram_key [congrelief::grid::iterm_gcell [$ram findITerm clk]]
  set sinks {}
  foreach iterm [congrelief::grid::clock_sinks] {
    dict incr sinks [congrelief::grid::iterm_gcell $iterm]
  }
  set register ""
  set farthest -1
  foreach inst [$block getInsts] {
    if {![string match reg_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set key [congrelief::grid::iterm_gcell [$inst findITerm CLK]]
    lassign [split $key ,] column row
    lassign [split $ram_key ,] ram_column ram_row
    set distance [expr {abs($column - $ram_column) + abs($row - $ram_row)}]
    if {$distance > $farthest} {
      lassign [list $inst $key $distance] register register_key farthest
    }
  }
  if {$farthest <= 0} {
    error "no register has its clock pin outside the macro's GCell"
  }
  set register_pins 0
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
        && ![congrelief::grid::is_clock_net [$net getName]]} {
      incr register_pins
    }
  }

  # Fixed pins over the block, the fixed sink share of a GCell, whether
  # its M4 and M6 give blockage back, and the clock-sink term of F in a
  # spot on that GCell
  proc figures {floorplan dont_touch key} {
    dict set ::congrelief::config floorplan $floorplan
    dict set ::congrelief::config dont_touch $dont_touch
    congrelief::report::reset
    set pins 0
    dict for {cell count} [dict get [congrelief::report::fixed_objects] cell_pins] {
      incr pins $count
    }
    lassign [split $key ,] column row
    set ::congrelief::hotspots [dict create R0 [dict create id R0 class dense_logic result open \
      overflow {1 1} layers $::layers gcells [dict create count 1 list [list [list $column $row]]]]]
    set arithmetic [congrelief::report::arithmetic R0]
    return [list $pins [format %.3f [congrelief::report::fixed_sink_share $key]] \
              [congrelief::report::movable_macro_at M4 $key] [congrelief::report::movable_macro_at M6 $key] \
              [dict get $arithmetic terms fixed_clock_sinks]]
  }
  set scripts [unit::floorplan_scripts asap7]
  set bare        [figures "" "" $ram_key]
  set guided      [figures $scripts "" $ram_key]
  set pinned      [figures $scripts ram0 $ram_key]
  set bare_pinned [figures "" ram0 $ram_key]
  set placed      [figures $scripts "" $register_key]
  $register setPlacementStatus FIRM
  set fixed       [figures $scripts "" $register_key]
  set def [unit::path objects.def]
  write_def $def
  $register setPlacementStatus PLACED
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

test unfixable_objects-1 {a macro that is not dont-touch adds no pin, sink or tree term} -setup unit::ready -body {
  list [expr {[lindex $pinned 0] - [lindex $guided 0]}] [lindex $guided 1] [lindex $guided 4] \
    [expr {[lindex $bare 0] == [lindex $guided 0]}] [lindex $bare 1] [lindex $bare 4]
} -result {4 0.000 0.0 1 0.000 0.0}

test unfixable_objects-2 {a dont-touch macro is fixed with its clock sink and tree term} -setup unit::ready -body {
  list [expr {[lindex $pinned 1] == [format %.3f [expr {1.0 / [dict get $sinks $ram_key]}]]}] \
    [expr {[lindex $pinned 4] > 0}] [expr {$bare_pinned eq $pinned}]
} -result {1 1 1}

test unfixable_objects-3 {only the obstruction layers of a macro that a guide may move give blockage back} -setup unit::ready -body {
  list [lrange $bare 2 3] [lrange $guided 2 3] [lrange $pinned 2 3]
} -result {{1 0} {1 0} {0 0}}

#------------------------------------------------------------------------------
# Standard cells placed FIXED
#------------------------------------------------------------------------------

test unfixable_objects-4 {a register placed FIXED adds its pins and its clock sink} -setup unit::ready -body {
  set added_share [expr {[lindex $fixed 1] - [lindex $placed 1]}]
  list [expr {$register_pins > 0 && [lindex $fixed 0] - [lindex $placed 0] == $register_pins}] \
    [expr {abs($added_share - 1.0 / [dict get $sinks $register_key]) < 1e-3}] \
    [expr {[lindex $fixed 4] > [lindex $placed 4]}]
} -result {1 1 1}

test unfixable_objects-5 {the database's FIRM is written to DEF as FIXED} -setup unit::ready -body {
  regexp -line "^\\s*- [$register getName] \\S+ \\+ FIXED " [unit::read_file $def]
} -result 1

unit::end
