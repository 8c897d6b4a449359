#==============================================================================
# trace_spec.test  Spot nets, module names, channels and hazard pins
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

#------------------------------------------------------------------------------
# Facing block
#------------------------------------------------------------------------------

unit::setup {
  # A 2.16 um macro whose M4 obstruction stays 0.6 um inside both side
  # edges, so that its M4 pin shapes at the edges face only the pin shapes
  # of a neighbour. The shapes 0.024 um wide are narrow (spacing 0.024 um),
  # the others wide (spacing 0.072 um).
  set ip_lef [unit::write_file [unit::path spec_ip.lef] {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO spec_ip
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN spec_ip 0 0 ;
  SIZE 2.160 BY 2.160 ;
  SYMMETRY X Y ;
  PIN east_0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.136 0.480 2.160 0.504 ;
    END
  END east_0
  PIN east_1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.136 0.960 2.160 0.984 ;
    END
  END east_1
  PIN east_2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.136 1.440 2.160 1.464 ;
    END
  END east_2
  PIN east_3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.136 1.920 2.160 1.944 ;
    END
  END east_3
  PIN west_nc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.936 0.048 1.008 ;
    END
  END west_nc
  PIN west_2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.440 0.024 1.464 ;
    END
  END west_2
  PIN west_3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.896 0.048 1.968 ;
    END
  END west_3
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.444 0.096 0.540 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.900 1.000 1.260 1.096 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 2.160 2.160 ;
    LAYER M2 ;
      RECT 0 0 2.160 2.160 ;
    LAYER M3 ;
      RECT 0 0 2.160 2.160 ;
    LAYER M4 ;
      RECT 0.600 0 1.560 2.160 ;
  END
END spec_ip

END LIBRARY
}]
  set ip_lib [unit::write_file [unit::path spec_ip.lib] {library (spec_ip) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 0.7 ;
  cell (spec_ip) {
    area : 4.6656 ;
    pin (east_0) { direction : input ; capacitance : 0.5 ; }
    pin (east_1) { direction : input ; capacitance : 0.5 ; }
    pin (east_2) { direction : input ; capacitance : 0.5 ; }
    pin (east_3) { direction : input ; capacitance : 0.5 ; }
    pin (west_nc) { direction : input ; capacitance : 0.5 ; }
    pin (west_2) { direction : input ; capacitance : 0.5 ; }
    pin (west_3) { direction : input ; capacitance : 0.5 ; }
  }
}
}]

  # ip_b sits 0.048 um right of ip_a. The macros are placed by the rows
  # script, ahead of the end caps, because the block builder reads the LEF
  # and Liberty of listed macros from the kit.
  set facing_rows [unit::write_file [unit::path facing_rows.tcl] [string map \
    [list @LEF@ $ip_lef @ROWS@ [dict get [unit::floorplan_scripts asap7] rows]] {
    read_lef @LEF@
    source @ROWS@
    set block [ord::get_db_block]
    foreach {name x} {ip_a 6000 ip_b 8208} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster spec_ip] $name]
      $inst setOrient R0
      $inst setLocation $x 6000
      $inst setPlacementStatus FIRM
    }
  }]]
  set facing_connect [unit::write_file [unit::path facing_connect.tcl] {
    set block [ord::get_db_block]
    foreach {inst pin net_name} {ip_a east_0 ip_a_e0 ip_a east_1 ip_a_e1 ip_a east_2 ip_a_e2
                                 ip_a east_3 shared_3 ip_b west_3 shared_3 ip_b west_2 ip_b_w2} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [blocks::port $net_name INPUT]
      }
      [[$block findInst $inst] findITerm $pin] connect $net
    }
  }]

  # Supply pins are connected without a grid, since the grid script knows
  # only the kit's macros
  set supply_only [unit::write_file [unit::path supply_only.tcl] {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
  }]
  set facing [unit::build_block facing [dict create \
    die {16 16} core {1.08 1.08 14.92 14.92} cells 80 flops 8 reach 3 seed 3 \
    rows_script $facing_rows pdn_script $supply_only before_place [list $facing_connect]]]

  set facing_config [unit::config_for $facing asap7]
  foreach corner {slow fast} {
    dict set facing_config corners $corner liberty \
      [concat [dict get $facing_config corners $corner liberty] [list $ip_lib]]
  }
  dict set facing_config budgets {hold_delta_ns 0.011}
  set facing_run [unit::attempt {unit::tool analyze [unit::write_config facing $facing_config]}]
  set facing_ready 1
}

#------------------------------------------------------------------------------
# Traced block, analyzed in this process
#------------------------------------------------------------------------------

unit::setup {
  # Cells named by synthesis, so that the first way of tracing never applies
  # and each is charged from the names of its nets. Every net reaches a port
  # of its own, so that it is routed and has one instance on its pins.
  set named_cells {
    _9001_ NAND2xp33_ASAP7_75t_R {A u_core/u_alu/a_0 B u_core/u_alu/b_0 Y _9001_y}
    _9002_ NAND2xp33_ASAP7_75t_R {A u_core/u_alu/a_1 B u_core/u_dec/sel_0 Y _9002_y}
    _9003_ NAND2xp33_ASAP7_75t_R {A u_core/u_alu/a_2 B u_io/rx_0 Y _9003_y}
    _9004_ NAND2xp33_ASAP7_75t_R {A u_core/u_alu/a_3 B plain_4 Y _9004_y}
    _9005_ DFFHQNx1_ASAP7_75t_R  {D u_core/u_alu/d_5 CLK clk QN _9005_q}
    _9006_ NAND2xp33_ASAP7_75t_R {A u_io/rx_1 B u_io/rx_2 Y u_core/u_fifo/q_6}
  }
  set named_script [unit::write_file [unit::path named_cells.tcl] [string map [list @CELLS@ $named_cells] {
    set block [ord::get_db_block]
    set port 0
    foreach {name master pins} {@CELLS@} {
      set inst [odb::dbInst_create $block [blocks::master $master] $name]
      foreach {pin net_name} $pins {
        set net [blocks::net $net_name]
        blocks::connect $inst $pin $net
        if {$net_name eq "clk"} {
          continue
        }
        set direction [expr {$pin in {Y QN} ? "OUTPUT" : "INPUT"}]
        [odb::dbBTerm_create $net named_port_[incr port]] setIoType $direction
      }
    }
  }]]

  # Five pairs of fakeram7_64x21 (5.51 x 11.2 um) in one row, 4 um apart.
  # The left macro of each pair is R0 and the right one MY, so that the
  # pins of both face away from the gap, except in the abutted pair, whose
  # right macro is R0 and drives one buffer from rd_out[0].
  set pair_gaps {m1 0.036 m2 0.035 m3 1.14 m4 1.141 m5 0.0}
  set macros {}
  set x 4.0
  dict for {pair gap} $pair_gaps {
    lappend macros [list ${pair}a fakeram7_64x21 $x 4.32 R0]
    set x [expr {$x + 5.51 + $gap}]
    lappend macros [list ${pair}b fakeram7_64x21 $x 4.32 [expr {$pair eq "m5" ? "R0" : "MY"}]]
    set x [expr {$x + 5.51 + 4.0}]
  }
  set abutted_script [unit::write_file [unit::path abutted.tcl] {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block m5b_rd_0]
    [[$block findInst m5b] findITerm "rd_out\[0\]"] connect $net
    set load [odb::dbInst_create $block [blocks::master BUFx2_ASAP7_75t_R] m5b_load_0]
    [$load findITerm A] connect $net
    set out [odb::dbNet_create $block m5b_q_0]
    [$load findITerm Y] connect $out
    [odb::dbBTerm_create $out m5b_q_0] setIoType OUTPUT
  }]
  set traced [unit::build_block traced [dict create \
    die {82 21.6} core {1.08 1.08 80.92 20.52} cells 160 flops 16 reach 3 seed 7 \
    macros $macros before_place [list $named_script $abutted_script]]]

  # Analysis up to the map, as analyze_congestion runs it
  set config [unit::config_for $traced asap7 -macros fakeram7_64x21]
  dict set config thresholds {high_water 0.75 pin_density 1000 channel_width_um 1.14}
  dict set config budgets {hold_delta_ns 0.011}
  unit::load_package
  congrelief::reset
  congrelief::config::read [unit::write_config traced $config]
  foreach step {liberty::hold_limit load::run grid::load_routes timer::update grid::read_map} {
    congrelief::$step
  }

  # The map is replaced by hand-made usage and routes, set directly in
  # ::congrelief::grid as calibrate.test does. The routes are the router's segments
  # as grid.tcl keeps them in ::congrelief::grid::runs, each {layer
  # direction row_or_column first last}, so that every net's tracks in a
  # spot are known exactly.
  set grid $congrelief::grid
  foreach layer {M2 M3 M4 M5 M6 M7} {
    if {![dict exists $grid layers $layer]} {
      error "the map has no layer $layer"
    }
  }
  dict for {layer entries} [dict get $grid use] {
    dict set grid use $layer {}
  }
  proc usage {layer key capacity tracks} {
    dict set ::grid cap $layer $key $capacity
    dict set ::grid use $layer $key $tracks
  }

  # Names spot: one GCell above m2b whose M2 overflows
  set names_column [congrelief::grid::column_of 25000]
  set spot_row [congrelief::grid::row_of 19000]
  set names_key $names_column,$spot_row
  usage M2 $names_key 8 20

  # Nets spot: GCells g1 and g2 side by side between the m4 and m5 pairs,
  # with high_water 0.75
  #   g1: M2 9/8 over, M3 5/8 = 0.625, M4 5/8 = 0.625, M6 6/8 = 0.75, M7 3/4 = 0.75
  #   g2: M4 9/8 over, M3 7/8 = 0.875, M5 6/8 = 0.75, M6 5/8 = 0.625
  set nets_column [congrelief::grid::column_of 64000]
  set g1 $nets_column,$spot_row
  set g2 [expr {$nets_column + 1}],$spot_row
  usage M2 $g1 8 9
  usage M3 $g1 8 5
  usage M4 $g1 8 5
  usage M6 $g1 8 6
  usage M7 $g1 4 3
  usage M4 $g2 8 9
  usage M3 $g2 8 7
  usage M5 $g2 8 6
  usage M6 $g2 8 5
  set congrelief::grid $grid

  # Seven nets of the random logic take the roles A to G
  set block [ord::get_db_block]
  set roles {}
  foreach net [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
    if {[regexp {^n_\d+$} $net] && [llength [[$block findNet $net] getITerms]] >= 2} {
      dict set roles [lindex {A B C D E F G} [dict size $roles]] $net
      if {[dict size $roles] == 7} {
        break
      }
    }
  }
  if {[dict size $roles] != 7} {
    error "the traced block has [dict size $roles] nets for the seven roles"
  }
  proc role {name} {
    return [dict get $::roles $name]
  }

  # Routes of the roles and of the clock, and one M2 track in the names
  # spot for every net of the named cells
  set c $nets_column
  set d [expr {$nets_column + 1}]
  set r $spot_row
  set runs [dict create \
    [role A] [list [list M2 H $r $c $c] [list M4 H $r $d $d]] \
    [role B] [list [list M3 V $c $r $r]] \
    [role C] [list [list M3 V $d $r $r]] \
    [role D] [list [list M5 V $d $r $r]] \
    [role E] [list [list M7 V $c $r $r]] \
    [role F] [list [list M6 H $r $c $d]] \
    [role G] [list [list M4 H $r $c $d]] \
    clk      [list [list M2 H $r $c $c] [list M2 H $r $names_column $names_column]]]
  foreach {name master pins} $named_cells {
    foreach {pin net} $pins {
      if {$net ne "clk"} {
        dict set runs $net [list [list M2 H $r $names_column $names_column]]
      }
    }
  }
  set congrelief::grid::runs $runs
  set congrelief::grid::net_use {}

  congrelief::hotspot::find
  congrelief::trace::run
  set traced_ready 1
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

# A part whose setup stopped fails each of its tests with the message
proc ready {part} {
  if {![info exists ::${part}_ready]} {
    set message [expr {[info exists unit::setup_error] ? $unit::setup_error : "unknown"}]
    error "setup of the $part block failed: $message"
  }
}

# The one spot of the analysis whose GCells are exactly the given keys
proc spot_at {keys} {
  set found {}
  dict for {id spot} $::congrelief::hotspots {
    if {[lsort [unit::spot_keys $spot]] eq [lsort $keys]} {
      lappend found $spot
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] spots hold exactly the GCells $keys"
  }
  return [lindex $found 0]
}

proc three {value} {
  return [format %.3f $value]
}

# Nets of a spot as {name share}, by name
proc spot_nets {keys} {
  set nets {}
  foreach net [dict get [spot_at $keys] nets] {
    lappend nets [list [dict get $net name] [three [dict get $net share]]]
  }
  return [lsort -index 0 $nets]
}

proc expected_nets {pairs} {
  return [lsort -index 0 [lmap {name share} $pairs {list [role $name] $share}]]
}

proc owner {inst} {
  if {![dict exists $::congrelief::owners $inst]} {
    return "no owner"
  }
  set entry [dict get $::congrelief::owners $inst]
  return [list [dict get $entry module] [dict get $entry how]]
}

proc how {inst} {
  return [lindex [owner $inst] end]
}

# Channels as {first_macro second_macro width length}, macro pin edges
# (the records with a spot) apart from the others
proc channel_list {edge} {
  set list {}
  dict for {id channel} $::congrelief::channels {
    if {[dict exists $channel spot] != $edge} {
      continue
    }
    set names [lsort [lmap {name side} [lrange [dict get $channel edges] 0 3] {set name}]]
    lappend list [list {*}$names [three [dict get $channel width_um]] [three [dict get $channel length_um]]]
  }
  return [lsort $list]
}

proc channels_of {macro} {
  set found {}
  dict for {id channel} $::congrelief::channels {
    if {[regexp "\\m$macro\\M" [dict get $channel edges]]} {
      lappend found $id
    }
  }
  return $found
}

proc facing_spot {} {
  if {[dict get $::facing_run status] != 0} {
    error "analyze failed: [unit::tail_of [dict get $::facing_run log] 8]"
  }
  set found {}
  foreach spot [dict get [unit::report_json [dict get $::facing_config out_dir]] hotspots] {
    set channel [dict get $spot channel]
    if {$channel ne "" && $channel ne "null" && [dict get $channel hazard_pins] ne "null"} {
      lappend found $spot
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macro pin edge spots where one is expected"
  }
  return [lindex $found 0]
}

proc hazard_list {spot} {
  return [lsort [lmap hazard [dict get $spot channel hazards] {
    list [dict get $hazard inst] [dict get $hazard pin] [dict get $hazard net] \
      [dict get $hazard layer] [three [dict get $hazard spacing_um]] \
      [three [dict get $hazard distance_um]]
  }]]
}

#------------------------------------------------------------------------------
# Module paths from net names
#------------------------------------------------------------------------------

test name-1 {a cell with path-less output net takes the common path of its inputs} -setup {ready traced} -body {
  owner _9001_
} -result {u_core/u_alu net_name}

test name-2 {the longest common path of u_core/u_alu and u_core/u_dec is u_core} -setup {ready traced} -body {
  owner _9002_
} -result {u_core net_name}

test name-3 {inputs whose common path is the top do not count} -setup {ready traced} -body {
  how _9003_
} -result inferred

test name-4 {inputs do not count when one of them carries no path} -setup {ready traced} -body {
  how _9004_
} -result inferred

test name-5 {the clock input is left out of the common path} -setup {ready traced} -body {
  owner _9005_
} -result {u_core/u_alu net_name}

test name-6 {an output net with a path is taken before the inputs} -setup {ready traced} -body {
  owner _9006_
} -result {u_core/u_fifo net_name}

# Each of the 17 nets has weight 1 and one instance, so a module's share is
# its cells' nets over 17: u_core/u_alu 5/17 (_9001_ and _9005_), u_core
# 3/17, u_core/u_fifo 3/17
test name-7 {module shares and net_name counts of the names spot} -setup {ready traced} -body {
  set modules {}
  foreach module [dict get [spot_at [list $names_key]] modules] {
    if {[dict get $module path] in {u_core/u_alu u_core u_core/u_fifo}} {
      lappend modules [list [dict get $module path] [three [dict get $module share]] \
                         [dict get $module net_name]]
    }
  }
  lsort -index 0 $modules
} -result {{u_core 0.176 1} {u_core/u_alu 0.294 2} {u_core/u_fifo 0.176 1}}

#------------------------------------------------------------------------------
# Nets of a spot
#------------------------------------------------------------------------------

# Hot layers: g1 M2 (over), M6 and M7 (0.75); g2 M4 (over), M3 (0.875),
# M5 (0.75). Tracks: A 2 (g1 M2, g2 M4), C, D, E 1 each, F 1 (g1 only),
# G 1 (g2 only), 7 in all, so A has 2/7 and the others 1/7.
test nets-1 {a spot's nets and shares from its hot layers in each GCell} -setup {ready traced} -body {
  set expected [expected_nets {A 0.286 C 0.143 D 0.143 E 0.143 F 0.143 G 0.143}]
  set nets [spot_nets [list $g1 $g2]]
  expr {$nets eq $expected ? "as expected" : "$nets instead of $expected"}
} -result {as expected}

test nets-2 {a usage ratio exactly at high_water makes a layer hot, the top layer included} -setup {ready traced} -body {
  set names [lmap net [spot_nets [list $g1 $g2]] {lindex $net 0}]
  lmap name {D E F} {expr {[role $name] in $names}}
} -result {1 1 1}

test nets-3 {a layer below the ratio in its GCell adds nothing though it passes next door} -setup {ready traced} -body {
  set nets [spot_nets [list $g1 $g2]]
  list [expr {[role B] in [lmap net $nets {lindex $net 0}]}] \
    [lmap name {F G} {lindex [lsearch -inline -index 0 $nets [role $name]] 1}]
} -result {0 {0.143 0.143}}

test nets-4 {a clock net on an overflowing layer is not traced} -setup {ready traced} -body {
  list [expr {"clk" in [lmap net [spot_nets [list $g1 $g2]] {lindex $net 0}]}] \
    [expr {"clk" in [lmap net [spot_nets [list $names_key]] {lindex $net 0}]}]
} -result {0 0}

#------------------------------------------------------------------------------
# Macro channels
#------------------------------------------------------------------------------

test channel-1 {gaps of one M2 pitch and of exactly channel_width_um are channels} -setup {ready traced} -body {
  channel_list 0
} -result {{m1a m1b 0.036 11.200} {m3a m3b 1.140 11.200}}

test channel-2 {a gap just below the pitch is no channel} -setup {ready traced} -body {
  list [channels_of m2a] [channels_of m2b]
} -result {{} {}}

test channel-3 {a gap 0.001 um above channel_width_um is no channel} -setup {ready traced} -body {
  list [channels_of m4a] [channels_of m4b]
} -result {{} {}}

test channel-4 {abutted macros are a macro pin edge of width 0, not a channel} -setup {ready traced} -body {
  list [channel_list 1] [lsearch -all -inline -regexp [channel_list 0] {\mm5[ab]\M}]
} -result {{{m5a m5b 0.000 11.200}} {}}

#------------------------------------------------------------------------------
# Hazard pins
#------------------------------------------------------------------------------

# At 0.048 um: east_0 faces the 0.096 um VDD shape of ip_b and east_1 the
# unconnected 0.048 um pin west_nc, both below the wide spacing of 0.072 um.
# east_2 faces the narrow west_2 (0.024 um needed), and east_3 faces west_3
# on its own net.
test hazard-1 {pins next to the other macro's supply and unconnected pins are hazards} -setup {ready facing} -body {
  hazard_list [facing_spot]
} -result {{ip_a east_0 ip_a_e0 M4 0.072 0.048} {ip_a east_1 ip_a_e1 M4 0.072 0.048}}

test hazard-2 {no supply or unconnected pin is itself a hazard pin} -setup {ready facing} -body {
  lmap hazard [hazard_list [facing_spot]] {
    if {[lindex $hazard 1] ni {VDD VSS west_nc}} continue
    set hazard
  }
} -result {}

test hazard-3 {the facing pair is one macro_channel spot with two hazard pins} -setup {ready facing} -body {
  set spot [facing_spot]
  list [dict get $spot class] [dict get $spot channel hazard_pins before] [dict get $spot layers]
} -result {macro_channel 2 M4}

unit::end
