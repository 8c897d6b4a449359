#==============================================================================
# gap_trace.test  Module paths from instance names and register groups
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  unit::load_package

  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef [unit::require_file $platform/asap7_tech_1x_201209.lef]
  read_lef [unit::require_file $platform/asap7sc7p5t_28_R_1x_220121a.lef]
  set db [ord::get_db]
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] names]
  set dbu [$block getDbUnitsPerMicron]
  $block setDieArea [odb::new_Rect 0 0 [expr {40 * $dbu}] [expr {40 * $dbu}]]
  $block setCoreArea [odb::new_Rect [expr {2 * $dbu}] [expr {2 * $dbu}] \
                        [expr {38 * $dbu}] [expr {38 * $dbu}]]

  proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }

  # One cell with its pins on the given nets
  set spot 0
  proc cell {name master pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] $name]
    set x [expr {(4 + 2 * ($::spot % 15)) * $::dbu}]
    set y [expr {(4 + 2 * ($::spot / 15)) * $::dbu}]
    incr ::spot
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin name} $pins {
      [$inst findITerm $pin] connect [net $name]
    }
    return $inst
  }
  [net clk] setSigType CLOCK

  # Cells named by hand, each on nets whose names carry no path, so that
  # only the cell's own name can give its module. Braces keep the
  # backslashes of escaped brackets in the names.
  set named_cells {
    u_core/u_alu/acc_reg                         DFFHQNx1 {D _n1_ CLK clk QN _n2_}
    u_core.u_alu.sum_q                           NAND2xp33 {A _n2_ B _n3_ Y _n4_}
    u_core/u_dec.sel_q                           NAND2xp33 {A _n4_ B _n2_ Y _n5_}
    {gen_lane\[2\].u_buf.data_q_reg\[3\]}        DFFHQNx1 {D _n5_ CLK clk QN _n6_}
    {u_noc/gen_port\[0\].u_fifo/mem_reg\[1\]\[7\]} DFFHQNx1 {D _n6_ CLK clk QN _n7_}
    g_ecc.u_enc.parity_q                         INVx1 {A _n7_ Y _n8_}
    u_top/u_mid/u_leaf/x_reg                     DFFHQNx1 {D _n8_ CLK clk QN _n3_}
    {u_sp.bank\[5\].u_ecc.syn_q}                 INVx1 {A _n7_ Y _n9_}
  }
  foreach {name master pins} $named_cells {
    cell $name $master $pins
  }

  # Cells that synthesis named, between registers of known modules. _40_
  # and _41_ run in series from u_top/u_a to u_top/u_b. _42_ joins two
  # registers of u_y/u_a/u_1 and u_y/u_a/u_2 and feeds one of u_y/u_a/u_3.
  # _43_ lies between a register of u_x/u_p and one of its submodule
  # u_x/u_p/u_q.
  cell u_top/u_a/src_reg DFFHQNx1 {D _n8_ CLK clk QN _i1_}
  cell _40_ INVx1 {A _i1_ Y _i2_}
  cell _41_ INVx1 {A _i2_ Y _i3_}
  cell u_top/u_b/dst_reg DFFHQNx1 {D _i3_ CLK clk QN _n10_}

  cell u_y/u_a/u_1/one_reg DFFHQNx1 {D _n10_ CLK clk QN _i4_}
  cell u_y/u_a/u_2/two_reg DFFHQNx1 {D _n10_ CLK clk QN _i5_}
  cell _42_ NAND2xp33 {A _i4_ B _i5_ Y _i6_}
  cell u_y/u_a/u_3/three_reg DFFHQNx1 {D _i6_ CLK clk QN _n11_}

  cell u_x/u_p/a_reg DFFHQNx1 {D _n11_ CLK clk QN _i7_}
  cell _43_ INVx1 {A _i7_ Y _i8_}
  cell u_x/u_p/u_q/b_reg DFFHQNx1 {D _i8_ CLK clk QN _n12_}

  # The tracer's view of this block, without RTL
  congrelief::reset
  set congrelief::config [dict create rtl_hierarchy "" \
    thresholds [dict create channel_width_um 1.14 high_water 0.9 fanout_limit 32]]
  dict set congrelief::grid::clock_nets clk [$block findNet clk]
  congrelief::trace::build_netlist
  congrelief::trace::find_owners

  proc owner_of {inst} {
    if {![dict exists $::congrelief::owners $inst]} {
      return "no owner"
    }
    set owner [dict get $::congrelief::owners $inst]
    return [list [dict get $owner module] [dict get $owner how]]
  }
}

#------------------------------------------------------------------------------
# Paths from the instance's own name
#------------------------------------------------------------------------------

test gap_trace-1 {slash and dot separators, alone or mixed, give the same path} -setup unit::ready -body {
  lmap inst {u_core/u_alu/acc_reg u_core.u_alu.sum_q u_core/u_dec.sel_q g_ecc.u_enc.parity_q} {
    owner_of $inst
  }
} -result {{u_core/u_alu named} {u_core/u_alu named} {u_core/u_dec named} {g_ecc/u_enc named}}

test gap_trace-2 {a generate scope with its escaped index stays one element of the path} -setup unit::ready -body {
  list [owner_of {gen_lane\[2\].u_buf.data_q_reg\[3\]}] [owner_of {u_sp.bank\[5\].u_ecc.syn_q}]
} -result {{{gen_lane[2]/u_buf} named} {{u_sp/bank[5]/u_ecc} named}}

test gap_trace-3 {escaped indices of the last element are dropped with it} -setup unit::ready -body {
  list [owner_of {u_noc/gen_port\[0\].u_fifo/mem_reg\[1\]\[7\]}] [owner_of u_top/u_mid/u_leaf/x_reg]
} -result {{{u_noc/gen_port[0]/u_fifo} named} {u_top/u_mid/u_leaf named}}

#------------------------------------------------------------------------------
# Inferred cells
#------------------------------------------------------------------------------

test gap_trace-4 {a chain between two sibling modules goes to their parent} -setup unit::ready -body {
  list [owner_of _40_] [owner_of _41_]
} -result {{u_top inferred} {u_top inferred}}

test gap_trace-5 {two fan-in groups and one fan-out group share their common parent} -setup unit::ready -body {
  owner_of _42_
} -result {u_y/u_a inferred}

test gap_trace-6 {a module and its own submodule have the module as common parent} -setup unit::ready -body {
  owner_of _43_
} -result {u_x/u_p inferred}

unit::end
