#==============================================================================
# trace_rules.test  Owners by net name, spot nets, channels and hazards
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  lappend auto_path [file join $unit::root src]
  package require congrelief

  #------------------------------------------------------------------------------
  # Macros
  #------------------------------------------------------------------------------

  # probe_block has no pins and is obstructed on M1 to M4 over its whole
  # area. probe_ram has signal pins p0 to p2 along its bottom edge, and
  # VDD, t1 and t2 along its top edge, each facing one bottom pin of a
  # copy placed directly above. Its M4 obstruction keeps 0.5 um clear of
  # both edges, so only pin shapes face across an abutment.
  set macro_lef [unit::write_file [unit::path probe_macros.lef] {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO probe_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.000 BY 3.000 ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 4.000 3.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 4.000 3.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 4.000 3.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 4.000 3.000 ;
  END
END probe_block

MACRO probe_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.000 BY 3.000 ;
  SYMMETRY X Y ;
  PIN p0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.300 0.024 0.900 0.048 ;
    END
  END p0
  PIN p1
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.500 0.024 2.100 0.048 ;
    END
  END p1
  PIN p2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.700 0.024 3.300 0.048 ;
    END
  END p2
  PIN t1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.400 2.928 2.200 2.976 ;
    END
  END t1
  PIN t2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.600 2.928 3.400 2.976 ;
    END
  END t2
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.200 2.928 1.000 2.976 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT 0.000 0.500 4.000 2.500 ;
  END
END probe_ram

END LIBRARY
}]

  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef [unit::require_file $platform/asap7_tech_1x_201209.lef]
  read_lef [unit::require_file $platform/asap7sc7p5t_28_R_1x_220121a.lef]
  read_lef $macro_lef
  set db [ord::get_db]
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] rules]
  set dbu [$block getDbUnitsPerMicron]
  proc dbu {um} {
    return [expr {int(round($um * $::dbu))}]
  }
  $block setDieArea [odb::new_Rect 0 0 [dbu 60] [dbu 60]]
  $block setCoreArea [odb::new_Rect [dbu 2] [dbu 2] [dbu 58] [dbu 58]]

  proc place {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    return $inst
  }

  proc net {name {type SIGNAL}} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $net setSigType $type
    }
    return $net
  }

  proc hook {inst pin name} {
    [$inst findITerm $pin] connect [net $name]
  }

  # Channel pairs: gaps of 0.035 um (under the 0.036 um pitch of M2 and
  # M3), one pitch, exactly the 1.14 um channel width, 1.141 um, and 0
  foreach {row gap} {A 0.035 B 0.036 C 1.14 D 1.141 E 0} y {10 15 20 25 30} {
    place ${row}0 probe_block 10 $y
    place ${row}1 probe_block [expr {14 + $gap}] $y
  }
  place V0 probe_block 30 10
  place V1 probe_block 30 14.14
  place V2 probe_block 30 20
  place V3 probe_block 30 23.02

  # Macro edges to the core edge at 1.14, 0.035, 0.036 and 1.141 um
  place K0 probe_block 3.14 40
  place K1 probe_block 2.035 46
  place K2 probe_block 53.964 40
  place T0 probe_block 45 53.859

  # Two abutted pairs of probe_ram. In the first, VDD of the lower macro
  # is on the supply net, t1 is open and t2 shares the net of p2 above it.
  # In the second, VDD and p1 above are open, and t2 and p2 are on
  # different nets.
  set L1 [place L1 probe_ram 40 10]
  set U1 [place U1 probe_ram 40 13]
  hook $L1 VDD VDD
  [net VDD] setSpecial
  [net VDD] setSigType POWER
  hook $L1 t2 shared
  hook $U1 p2 shared
  hook $U1 p0 u1_p0
  hook $U1 p1 u1_p1
  set L2 [place L2 probe_ram 40 20]
  set U2 [place U2 probe_ram 40 23]
  hook $L2 t1 l2_t1
  hook $L2 t2 l2_t2
  hook $U2 p0 u2_p0
  hook $U2 p2 u2_p2

  # Logic named as a flat synthesis leaves it
  proc cell {name master inputs output} {
    set inst [place $name ${master}_ASAP7_75t_R 20 50]
    $inst setPlacementStatus PLACED
    foreach pin {A B} net $inputs {
      if {$net ne ""} {
        hook $inst $pin $net
      }
    }
    hook $inst Y $output
    return $inst
  }
  cell _10_ NAND2xp33 {u_a.u_b.x u_a.u_b.y} _n10_
  cell _11_ NAND2xp33 {u_a.u_b.x u_a.z} _n11_
  cell _12_ NAND2xp33 {u_a.z _n10_} _n12_
  cell _13_ NAND2xp33 {u_a.u_b.x u_a.u_b.y} u_c.q
  cell _14_ NAND2xp33 {u_a.z u_d.w} _n14_
  cell _15_ NAND2xp33 {clk u_d.w} _n15_
  cell _16_ NAND2xp33 {{gen_port\[1\].u_in.data\[3\]} {gen_port\[1\].u_in.data\[4\]}} _n16_
  cell _17_ INVx1 {u_a.u_b.y} _n17_
  cell u_e/u_f/_18_ NAND2xp33 {u_a.z u_d.w} _n18_
  cell _19_ NAND2xp33 {_n11_ _n12_} u_a.u_b.y

  #------------------------------------------------------------------------------
  # Run state
  #------------------------------------------------------------------------------

  # Thresholds of the run configuration, and a map of 6 um GCells on the
  # routing layers of the flow
  proc fresh_state {} {
    congrelief::reset
    set ::congrelief::config [dict create rtl_hierarchy "" \
      thresholds [dict create channel_width_um 1.14 high_water 0.9 fanout_limit 32]]
    set edges {}
    for {set x 0} {$x < 60} {incr x 6} {
      lappend edges [dbu $x]
    }
    set ::congrelief::grid::x_edges $edges
    set ::congrelief::grid::y_edges $edges
    set layers {}
    foreach name {M2 M3 M4 M5 M6 M7} dir {H V H V H V} {
      dict set layers $name [dict create dir $dir capacity 0]
    }
    set ::congrelief::grid [dict create layers $layers cap {} use {}]
    dict set ::congrelief::grid::clock_nets clk NULL
  }

  # Map of four layers over GCells 0,0, 1,0 and 5,5, given as
  # {layer key usage capacity}
  proc load_map {entries} {
    set layers {}
    set cap {}
    set use {}
    foreach entry $entries {
      lassign $entry layer key usage capacity
      dict set layers $layer [dict create dir H capacity 0]
      dict set cap $layer $key $capacity
      dict set use $layer $key $usage
    }
    dict set ::congrelief::grid layers $layers
    dict set ::congrelief::grid cap $cap
    dict set ::congrelief::grid use $use
    set ::congrelief::grid::layer_order [dict keys $layers]
  }

  proc spot {id class cells} {
    dict set ::congrelief::hotspots $id [dict create id $id class $class \
      gcells [dict create count [llength $cells] list $cells] layers {}]
  }

  proc owner_of {inst} {
    set owner [dict get $::congrelief::owners $inst]
    return [list [dict get $owner module] [dict get $owner how]]
  }

  # Yosys JSON of a two-level hierarchy whose names match the flat nets
  set rtl_source [unit::write_file [unit::path probe_rtl.v] {
    module leaf(input [3:0] x, input [3:0] y, output [3:0] q);
      assign q = x & y;
    endmodule
    module mid(input [3:0] a, input [3:0] b, output [3:0] o);
      wire [3:0] z = a ^ b;
      leaf u_b(.x(a), .y(z), .q(o));
    endmodule
    module top(input [3:0] i0, input [3:0] i1, output [3:0] o0);
      mid u_a(.a(i0), .b(i1), .o(o0));
    endmodule
  }]
  set rtl_json [unit::path probe_rtl.json]
  exec yosys -q -p "read_verilog -sv $rtl_source; hierarchy -check -top top; proc; opt_clean;\
                    write_json $rtl_json" 2>@1
  unit::require_file $rtl_json
}

#------------------------------------------------------------------------------
# Owners from net names
#------------------------------------------------------------------------------

test trace-1 {a cell whose input nets all carry a path goes to their longest common path} -setup unit::ready -body {
  fresh_state
  congrelief::trace::build_netlist
  congrelief::trace::find_owners
  list [owner_of _10_] [owner_of _11_] [owner_of _17_] [owner_of _15_] [owner_of _16_]
} -result {{u_a/u_b net_name} {u_a net_name} {u_a/u_b net_name} {u_d net_name} {{gen_port[1]/u_in} net_name}}

test trace-2 {the output net's path comes first, and the own name before both} -setup unit::ready -body {
  fresh_state
  congrelief::trace::build_netlist
  congrelief::trace::find_owners
  list [owner_of _13_] [owner_of u_e/u_f/_18_] [owner_of _19_]
} -result {{u_c net_name} {u_e/u_f named} {u_a/u_b net_name}}

test trace-3 {an input net without a path, or no common path, leaves the cell to the later steps} -setup unit::ready -body {
  fresh_state
  congrelief::trace::build_netlist
  congrelief::trace::find_owners
  list [lindex [owner_of _12_] 1] [lindex [owner_of _14_] 1]
} -result {inferred inferred}

test trace-4 {with the RTL the input net names resolve through its instances} -setup unit::ready -body {
  fresh_state
  dict set ::congrelief::config rtl_hierarchy $rtl_json
  congrelief::trace::build_netlist
  congrelief::trace::read_rtl $rtl_json
  lmap inst {_10_ _11_ _12_ _14_} {congrelief::trace::direct_owner $inst logic}
} -result {{u_a/u_b net_name} {u_a net_name} {} {}}

#------------------------------------------------------------------------------
# Nets of a spot, per GCell and layer
#------------------------------------------------------------------------------

# GCell 0,0: M2 at 0.9, M4 overflowing. GCell 1,0: M3 overflowing, M5 at
# 0.95. GCell 5,5: M2 full, M3 at 0.6, M4 at 0.9.
set map {
  {M2 0,0 9 10} {M3 0,0 5 10} {M4 0,0 12 10} {M5 0,0 8 10}
  {M2 1,0 3 10} {M3 1,0 11 10} {M4 1,0 5 10} {M5 1,0 19 20}
  {M2 5,5 10 10} {M3 5,5 6 10} {M4 5,5 9 10} {M5 5,5 0 10}
}

test trace-5 {an overflow spot takes each GCell's own overflowing and high-water layers} -setup unit::ready -body {
  fresh_state
  load_map $map
  spot H1 dense_logic {{0 0} {1 0}}
  lsort [congrelief::trace::spot_pairs H1]
} -result {M2,0,0 M3,1,0 M4,0,0 M5,1,0}

test trace-6 {a pin-access spot takes only the layers at or above the high-water ratio} -setup unit::ready -body {
  fresh_state
  load_map $map
  spot H2 pin_access {{5 5}}
  lsort [congrelief::trace::spot_pairs H2]
} -result {M2,5,5 M4,5,5}

test trace-7 {spot nets count only runs on those GCells and layers, clock nets left out} -setup unit::ready -body {
  fresh_state
  load_map $map
  spot H1 dense_logic {{0 0} {1 0}}
  spot H2 pin_access {{5 5}}
  set ::congrelief::grid::runs [dict create \
    n_a {{M2 H 0 0 0}} n_b {{M4 H 0 0 1}} n_c {{M3 V 1 0 0}} n_d {{M3 V 0 0 0}} \
    n_e {{M5 V 1 0 0}} n_f {{M3 V 5 5 5}} n_g {{M2 H 5 5 5} {M4 H 5 5 5}} clk {{M2 H 0 0 0}}]
  congrelief::trace::collect_spot_nets
  lmap id {H1 H2} {
    lsort -stride 2 [dict get $congrelief::trace::spot_nets $id]
  }
} -result {{n_a 1 n_b 1 n_c 1 n_e 1} {n_g 2}}

#------------------------------------------------------------------------------
# Macro channels
#------------------------------------------------------------------------------

test trace-8 {the track pitch is the smallest preferred-direction pitch of the map's layers} -setup unit::ready -body {
  fresh_state
  set pitches [list [congrelief::trace::track_pitch]]
  foreach names {{M4 M5} {M6 M7} {M7}} {
    set layers {}
    foreach name $names {
      dict set layers $name {dir H capacity 0}
    }
    dict set ::congrelief::grid layers $layers
    lappend pitches [congrelief::trace::track_pitch]
  }
  set pitches
} -result {36 48 64 64}

test trace-9 {channels run from one track pitch to channel_width_um, both ends included} -setup unit::ready -body {
  fresh_state
  congrelief::trace::find_channels
  lsort [lmap {id channel} $::congrelief::channels {
    list [dict get $channel edges] [dict get $channel width_um]
  }]
} -result {{{B0 right B1 left} 0.036} {{C0 right C1 left} 1.140} {{K0 left core left} 1.140} {{K2 right core right} 0.036} {{V0 top V1 bottom} 1.140}}

#------------------------------------------------------------------------------
# Hazard pins at abutted macros
#------------------------------------------------------------------------------

test trace-10 {supply pins and open pins of the other macro count, a shared net does not} -setup unit::ready -body {
  fresh_state
  lmap edge [congrelief::trace::macro_edges] {
    list [dict get $edge edges] [lsort [lmap hazard [dict get $edge hazards] {
      list [dict get $hazard inst]/[dict get $hazard pin] [dict get $hazard net] \
        [dict get $hazard spacing_dbu] [dict get $hazard distance_dbu]
    }]]
  }
} -result {{{L1 top U1 bottom} {{U1/p0 u1_p0 72 48} {U1/p1 u1_p1 72 48}}} {{L2 top U2 bottom} {{L2/t1 l2_t1 72 48} {L2/t2 l2_t2 72 48} {U2/p0 u2_p0 72 48} {U2/p2 u2_p2 72 48}}}}

unit::end
