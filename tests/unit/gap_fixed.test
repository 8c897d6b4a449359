#==============================================================================
# gap_fixed.test  Fixed demand and capacity of the unfixable test
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# Two fakeram7_64x21 macros face their logic with every input pin and the
# clock pin connected. ram_fixed is dont-touch, so no guide may move it;
# ram_free may be moved by a guide, and the run has floorplan scripts so
# that the guide could be applied. Two standard cells are set FIRM, one
# LOCKED and one register FIRM after the route. Two dont-touch nets run
# from a port to the first data pin of each macro.
#
# Hand-set spots over chosen GCells, with an overflow after relief of
# 1000 tracks so that each stays open, are written through the report. The
# terms of F then follow from the block alone:
#
#   Spot            Layers   Term                  Expected
#   fixed cells     all      pins                  signal pins of the FIRM and LOCKED cells
#   fixed inputs    M4       pins                  input pins of ram_fixed there
#   free inputs     M4       pins                  0
#   fixed clock     all      fixed_clock_sinks     2 k = 40 (one sink, two directions)
#   free clock      all      fixed_clock_sinks     0
#   fixed register  all      fixed_clock_sinks     2 k = 40
#   registers       all      fixed_clock_sinks     0
#   ports           M4 M5    pins                  ports there
#   fixed link      all      dont_touch_nets       2 (port GCell and macro pin GCell)
#   free link       all      dont_touch_nets       0
#
# Capacity is checked inside the macros, in GCells that no pin and no
# guide reaches, where all of the router's usage U is blockage:
#
#   Spot            Layers   movable_macro_tracks  capacity
#   under fixed     M4       0                     router capacity - U
#   under free      M4       U                     router capacity
#   over free       M6 M7    0                     router capacity - U
#
# k is the configured 20 tracks per sink and direction, since the
# look-ahead is off. A GCell whose fixed pins include an unconnected pin
# or a clock pin is left out of every pins figure, because how such a pin
# counts is not defined.

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  set connect_script [unit::write_file [unit::path connect.tcl] {
    set block [ord::get_db_block]
    set clock [$block findNet clk]
    set sources {}
    foreach net [$block getNets] {
      if {[string match reg_*_q [$net getName]]} {
        lappend sources $net
      }
    }
    foreach macro {ram_fixed ram_free} {
      set inst [$block findInst $macro]
      [$inst findITerm clk] connect $clock
      set index 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"
            || [$mterm getName] eq "clk"} {
          continue
        }
        [$inst findITerm [$mterm getName]] connect [lindex $sources [expr {$index % [llength $sources]}]]
        incr index
      }
    }
    foreach {macro port name} {ram_fixed link_fixed_in link_fixed ram_free link_free_in link_free} {
      set net [odb::dbNet_create $block $name]
      [odb::dbBTerm_create $net $port] setIoType INPUT
      set iterm [[$block findInst $macro] findITerm wd_in\[0\]]
      $iterm disconnect
      $iterm connect $net
    }
  }]
  set sdc [unit::write_sdc fixed_func 400]
  set routed [unit::build_block fixed_routed [dict create \
    die {32 15.5} core {1.08 1.08 30.92 14.04} cells 240 flops 30 reach 2.5 seed 3 sdc $sdc \
    masters [unit::repaired_masters] port_exclude {right:* top:*} \
    macros {{ram_fixed fakeram7_64x21 9.18 1.14 R0} {ram_free fakeram7_64x21 22.14 1.14 R0}} \
    before_place [list $connect_script]]]

  # Fixed cells are chosen on the routed block, left of ram_fixed, each
  # wholly inside a GCell that holds no pin of a macro or port, so that
  # its pins have one GCell and the route stays as it was
  set base [unit::path fixed_base.odb]
  set output [unit::on_db $routed [string map [list @OUT@ $base] {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set dbu [$block getDbUnitsPerMicron]
    proc index_of {edges value} {
      set index 0
      for {set i 1} {$i < [llength $edges]} {incr i} {
        if {$value >= [lindex $edges $i]} {
          set index $i
        }
      }
      return $index
    }
    proc gcell {x y} {
      return [index_of $::xs $x],[index_of $::ys $y]
    }
    proc centre {box} {
      return [gcell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set taken {}
    foreach bterm [$block getBTerms] {
      dict set taken [centre [$bterm getBBox]] 1
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          dict set taken [centre [$iterm getBBox]] 1
        }
      }
    }

    set chosen {}
    foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
      set inst [$block findInst $name]
      if {![string match u_* $name] || [llength $chosen] == 3} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < 2 * $dbu || [$box xMax] > 8 * $dbu} {
        continue
      }
      set key [gcell [$box xMin] [$box yMin]]
      if {$key ne [gcell [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] || [dict exists $taken $key]} {
        continue
      }
      set open 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          set open 1
        }
      }
      if {$open} {
        continue
      }
      lappend chosen $name
      dict set taken $key 1
    }
    foreach name $chosen status {FIRM FIRM LOCKED} {
      [$block findInst $name] setPlacementStatus $status
      puts "FIXED $name $status"
    }

    foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
      if {![string match reg_* $name]} {
        continue
      }
      set inst [$block findInst $name]
      set pin [[$inst findITerm CLK] getBBox]
      if {[$pin xMin] < 2 * $dbu || [$pin xMax] > 8 * $dbu || [dict exists $taken [centre $pin]]} {
        continue
      }
      $inst setPlacementStatus FIRM
      puts "FIXED $name FIRM"
      break
    }
    write_db @OUT@
  }] fix_cells]
  set fixed_cells [regexp -all -inline -line {^FIXED u_\S+} $output]
  set fixed_register [regexp -all -inline -line {^FIXED reg_\S+} $output]
  if {[llength $fixed_cells] != 3 || [llength $fixed_register] != 1} {
    error "fixed cells were not chosen: $fixed_cells $fixed_register"
  }
  set fixed_cells [lmap line $fixed_cells {lindex $line 1}]
  set fixed_register [lindex $fixed_register 0 1]

  #------------------------------------------------------------------------------
  # Analysis in this process
  #------------------------------------------------------------------------------

  set config [unit::config_for $base asap7 -macros fakeram7_64x21]
  dict set config out_dir [unit::path analyze_out]
  dict set config dont_touch {ram_fixed link_fixed link_free}
  dict set config floorplan [unit::floorplan_scripts asap7]
  dict set config thresholds {clock_tracks_per_sink 20}
  set config_file [unit::write_config fixed $config]
  set bare_config_file [unit::write_config fixed_bare [dict remove $config floorplan]]

  unit::load_package
  foreach child {changes trial relief lookahead} {
    congrelief::${child}::reset
  }
  congrelief::analyze $config_file

  #------------------------------------------------------------------------------
  # Block by GCell
  #------------------------------------------------------------------------------

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set gcells [$block getGCellGrid]
  set x_edges [$gcells getGridX]
  set y_edges [$gcells getGridY]
  lappend x_edges [[$block getDieArea] xMax]
  lappend y_edges [[$block getDieArea] yMax]
  set map_layers [dict keys [dict get $congrelief::grid layers]]

  proc index_of {edges value} {
    set index 0
    for {set i 1} {$i < [llength $edges] - 1} {incr i} {
      if {$value >= [lindex $edges $i]} {
        set index $i
      }
    }
    return $index
  }

  proc centre_key {box} {
    return [index_of $::x_edges [expr {([$box xMin] + [$box xMax]) / 2}]],[index_of $::y_edges \
              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Fixed objects: the dont-touch macro and cells placed FIRM, LOCKED or COVER
  proc fixed_inst {inst} {
    if {[[$inst getMaster] isBlock]} {
      return [expr {[$inst getName] eq "ram_fixed"}]
    }
    return [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  }

  proc pin_layer {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $::map_layers} {
          return [$layer getName]
        }
      }
    }
    return below
  }

  # Fixed pins per GCell and per layer and GCell, all signal pins per GCell,
  # and GCells whose fixed pins include an unconnected or clock pin
  set fixed_pins {}
  set fixed_layer_pins {}
  set all_pins {}
  set unclear {}
  foreach inst [$block getInsts] {
    set fixed [fixed_inst $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set key [centre_key [$iterm getBBox]]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict incr all_pins $key
      }
      if {!$fixed} {
        continue
      }
      if {$net eq "NULL" || [$net getName] eq "clk"} {
        dict set unclear $key 1
        continue
      }
      dict incr fixed_pins $key
      dict incr fixed_layer_pins [pin_layer $iterm],$key
    }
  }
  set port_cells {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set key [centre_key [$bterm getBBox]]
    dict incr all_pins $key
    if {[$bterm getName] eq "clk"} {
      dict set unclear $key 1
      continue
    }
    dict incr fixed_pins $key
    dict lappend port_cells $key [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
      }
    }
    dict incr fixed_layer_pins $layer,$key
  }

  proc sum_of {measure keys {layers ""}} {
    set sum 0
    foreach key $keys {
      if {$layers eq ""} {
        if {[dict exists $measure $key]} {
          incr sum [dict get $measure $key]
        }
        continue
      }
      foreach layer $layers {
        if {[dict exists $measure $layer,$key]} {
          incr sum [dict get $measure $layer,$key]
        }
      }
    }
    return $sum
  }

  proc pin_keys {inst {names ""}} {
    set keys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$names ne "" && [[$iterm getMTerm] getName] ni $names} {
        continue
      }
      dict set keys [centre_key [$iterm getBBox]] 1
    }
    return [dict keys $keys]
  }

  proc without {keys drop} {
    return [lmap key $keys {if {$key in $drop} continue; set key}]
  }

  # Clock sinks: register clock pins and macro clock pins, fixed or not
  set fixed_sinks {}
  set sinks {}
  foreach iterm [[$block findNet clk] getITerms] {
    set key [centre_key [$iterm getBBox]]
    dict incr sinks $key
    if {[fixed_inst [$iterm getInst]]} {
      dict incr fixed_sinks $key
    }
  }

  # Router capacity and usage, and the GCells and layers that some net's
  # guides cover
  set capacity {}
  set usage {}
  foreach name $map_layers {
    set layer [$tech findLayer $name]
    for {set column 0} {$column < [llength $x_edges] - 1} {incr column} {
      for {set row 0} {$row < [llength $y_edges] - 1} {incr row} {
        dict set capacity $name,$column,$row [expr {int([$gcells getCapacity $layer $column $row])}]
        dict set usage $name,$column,$row [expr {int([$gcells getUsage $layer $column $row])}]
      }
    }
  }
  set guided {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set column 0} {$column < [llength $x_edges] - 1} {incr column} {
        if {[lindex $x_edges $column] >= [$box xMax] || [lindex $x_edges $column+1] <= [$box xMin]} {
          continue
        }
        for {set row 0} {$row < [llength $y_edges] - 1} {incr row} {
          if {[lindex $y_edges $row] < [$box yMax] && [lindex $y_edges $row+1] > [$box yMin]} {
            dict set guided [[$guide getLayer] getName],$column,$row 1
          }
        }
      }
    }
  }

  # GCells wholly inside a macro that no pin and no guide on the given
  # layers reaches
  proc inside {name layers} {
    set box [[$::block findInst $name] getBBox]
    set keys {}
    for {set column 0} {$column < [llength $::x_edges] - 1} {incr column} {
      for {set row 0} {$row < [llength $::y_edges] - 1} {incr row} {
        if {[lindex $::x_edges $column] < [$box xMin] || [lindex $::x_edges $column+1] > [$box xMax]
            || [lindex $::y_edges $row] < [$box yMin] || [lindex $::y_edges $row+1] > [$box yMax]
            || [dict exists $::all_pins $column,$row]} {
          continue
        }
        set clear 1
        foreach layer $layers {
          if {[dict exists $::guided $layer,$column,$row]} {
            set clear 0
          }
        }
        if {$clear} {
          lappend keys $column,$row
        }
      }
    }
    return $keys
  }

  proc router_sum {measure keys layers} {
    set sum 0
    foreach key $keys {
      foreach layer $layers {
        incr sum [dict get $measure $layer,$key]
      }
    }
    return $sum
  }

  #------------------------------------------------------------------------------
  # Spots
  #------------------------------------------------------------------------------

  set fixed_ram [$block findInst ram_fixed]
  set free_ram [$block findInst ram_free]
  set fixed_clock [pin_keys $fixed_ram clk]
  set free_clock [pin_keys $free_ram clk]
  set fixed_link [concat [pin_keys $fixed_ram wd_in\[0\]] \
                    [list [centre_key [[$block findBTerm link_fixed_in] getBBox]]]]
  set free_link [concat [pin_keys $free_ram wd_in\[0\]] \
                   [list [centre_key [[$block findBTerm link_free_in] getBBox]]]]
  set fixed_inputs [without [pin_keys $fixed_ram] [concat $fixed_clock $fixed_link [dict keys $unclear]]]
  set free_inputs [without [pin_keys $free_ram] [concat $free_clock $free_link]]

  set cell_keys {}
  foreach name $fixed_cells {
    lappend cell_keys {*}[pin_keys [$block findInst $name]]
  }
  set cell_keys [lsort -unique $cell_keys]
  set register_key [pin_keys [$block findInst $fixed_register] CLK]

  set register_keys {}
  foreach key [dict keys $sinks] {
    if {![dict exists $fixed_sinks $key] && $key ni [concat $fixed_clock $free_clock]} {
      lappend register_keys $key
    }
  }
  set port_keys [without [dict keys $port_cells] [concat [dict keys $unclear] $fixed_link $free_link]]

  set spots [dict create \
    fixed_cells    [list $cell_keys $map_layers 1000] \
    fixed_inputs   [list $fixed_inputs M4 1000] \
    free_inputs    [list $free_inputs M4 1000] \
    fixed_clock    [list $fixed_clock $map_layers 1000] \
    free_clock     [list $free_clock $map_layers 1] \
    fixed_register [list $register_key $map_layers 1000] \
    registers      [list $register_keys $map_layers 1000] \
    ports          [list $port_keys {M4 M5} 1000] \
    fixed_link     [list $fixed_link $map_layers 1000] \
    free_link      [list $free_link $map_layers 1000] \
    under_fixed    [list [inside ram_fixed M4] M4 1000] \
    under_free     [list [inside ram_free M4] M4 1000] \
    over_free      [list [inside ram_free {M6 M7}] {M6 M7} 1000]]

  # Spots as the report gives them, by name
  proc write_spots {name spots} {
    set hotspots {}
    set names {}
    set rank 0
    dict for {label entry} $spots {
      lassign $entry keys layers after
      set figures [congrelief::hotspot::measure_cells $keys]
      set record [congrelief::hotspot::record 0 dense_logic $keys $layers $figures]
      dict set record overflow [list $after $after]
      set id H[incr rank]
      dict set hotspots $id [dict merge [dict create id $id] $record]
      dict set names $id $label
    }
    set ::congrelief::hotspots $hotspots
    set out [unit::path $name]
    congrelief::report::write $out [dict create seconds 0 trials 0 peak_mb 0]
    set found {}
    foreach spot [dict get [unit::report_json $out] hotspots] {
      dict set found [dict get $names [dict get $spot id]] $spot
    }
    return $found
  }

  proc term {spot name} {
    set arithmetic [dict get $spot arithmetic]
    if {$arithmetic eq "" || $arithmetic eq "null"} {
      error "spot [dict get $spot id] has no arithmetic (result [dict get $spot result])"
    }
    if {$name in {fixed_demand capacity excess}} {
      return [format %.1f [dict get $arithmetic $name]]
    }
    return [format %.1f [dict get $arithmetic terms $name]]
  }

  set report [write_spots spots_out $spots]
}

#------------------------------------------------------------------------------
# Inputs of the derivation
#------------------------------------------------------------------------------

test gap_fixed-1 {the chosen GCells hold the objects the derivation expects} -setup unit::ready -body {
  list [llength $cell_keys] \
    [expr {[sum_of $all_pins $cell_keys] > [sum_of $fixed_pins $cell_keys]}] \
    [expr {[llength $fixed_inputs] >= 8}] [expr {[llength $free_inputs] >= 8}] \
    [dict get $fixed_sinks $fixed_clock] [dict get $sinks $free_clock] \
    [dict exists $fixed_sinks $free_clock] [dict get $fixed_sinks $register_key] \
    [expr {[llength $register_keys] > 0}] [expr {[llength $port_keys] > 0}] \
    [llength $fixed_link] [llength $free_link] \
    [expr {[llength [inside ram_fixed M4]] > 0 && [llength [inside ram_free M4]] > 0}] \
    [expr {[llength [inside ram_free {M6 M7}]] > 0}]
} -result {3 1 1 1 1 1 0 1 1 1 2 2 1 1}

test gap_fixed-2 {no GCell of a pins figure holds an unconnected or clock pin of a fixed object} -setup unit::ready -body {
  set found {}
  foreach label {fixed_cells fixed_inputs free_inputs ports} {
    foreach key [lindex [dict get $spots $label] 0] {
      if {[dict exists $unclear $key]} {
        lappend found "$label $key"
      }
    }
  }
  set found
} -result {}

#------------------------------------------------------------------------------
# Pins of fixed objects
#------------------------------------------------------------------------------

# Every signal pin of the three cells, and nothing else, is fixed in their
# GCells (on this block two INVx2 and a NAND2x1, so 2 + 2 + 3 = 7 tracks)
test gap_fixed-3 {pins of standard cells placed FIRM or LOCKED count in F, other cells' pins do not} -setup unit::ready -body {
  set expected 0
  foreach name $fixed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        incr expected
      }
    }
  }
  set found [term [dict get $report fixed_cells] pins]
  expr {$found == $expected && $expected > 0 && $expected == [sum_of $fixed_pins $cell_keys]
        ? "as derived" : "$found instead of $expected.0"}
} -result {as derived}

test gap_fixed-4 {pins of the dont-touch macro count one track each on M4} -setup unit::ready -body {
  set expected [sum_of $fixed_layer_pins $fixed_inputs M4]
  set found [term [dict get $report fixed_inputs] pins]
  expr {$found == $expected && $expected >= 20 ? "as derived" : "$found instead of $expected.0"}
} -result {as derived}

test gap_fixed-5 {pins of the macro that a guide may move are not fixed demand} -setup unit::ready -body {
  set spot [dict get $report free_inputs]
  list [expr {[llength $free_inputs] >= 8}] [term $spot pins] [term $spot fixed_demand]
} -result {1 0.0 0.0}

test gap_fixed-6 {ports count one track each on their pin layer} -setup unit::ready -body {
  set expected [sum_of $fixed_layer_pins $port_keys {M4 M5}]
  set found [term [dict get $report ports] pins]
  expr {$found == $expected && $expected > 0 && $expected == [sum_of $fixed_pins $port_keys]
        ? "as derived" : "$found instead of $expected.0"}
} -result {as derived}

#------------------------------------------------------------------------------
# Tree allowance of fixed sinks
#------------------------------------------------------------------------------

test gap_fixed-7 {the dont-touch macro's clock sink counts 2 k = 40 tracks} -setup unit::ready -body {
  term [dict get $report fixed_clock] fixed_clock_sinks
} -result 40.0

test gap_fixed-8 {the clock sink of the macro that a guide may move is not fixed demand} -setup unit::ready -body {
  set spot [dict get $report free_clock]
  list [dict get $sinks $free_clock] [term $spot fixed_clock_sinks] [term $spot fixed_demand] \
    [term $spot excess]
} -result {1 0.0 0.0 0.0}

test gap_fixed-9 {a FIRM register's clock sink counts 2 k = 40 tracks} -setup unit::ready -body {
  term [dict get $report fixed_register] fixed_clock_sinks
} -result 40.0

test gap_fixed-10 {clock sinks of registers that may move are not fixed demand} -setup unit::ready -body {
  list [expr {[sum_of $sinks $register_keys] > 0}] [term [dict get $report registers] fixed_clock_sinks]
} -result {1 0.0}

#------------------------------------------------------------------------------
# Dont-touch nets
#------------------------------------------------------------------------------

test gap_fixed-11 {a dont-touch net between fixed pins counts one track in each GCell of its pins} -setup unit::ready -body {
  term [dict get $report fixed_link] dont_touch_nets
} -result 2.0

test gap_fixed-12 {a dont-touch net to the macro that a guide may move is not fixed demand} -setup unit::ready -body {
  list [llength $free_link] [term [dict get $report free_link] dont_touch_nets]
} -result {2 0.0}

#------------------------------------------------------------------------------
# Capacity
#------------------------------------------------------------------------------

# M4 inside either macro is covered by its obstruction and no net routes
# there, so all of the router's usage is blockage: U = 12 of 12 tracks in
# a full GCell.
test gap_fixed-13 {under the dont-touch macro its obstruction stays taken from C} -setup unit::ready -body {
  set keys [inside ram_fixed M4]
  set spot [dict get $report under_fixed]
  set blocked [router_sum $usage $keys M4]
  set expected [list [format %.1f $blocked] 0.0 [format %.1f [expr {[router_sum $capacity $keys M4] - $blocked}]]]
  set found [list [term $spot blocked_tracks] [term $spot movable_macro_tracks] [term $spot capacity]]
  expr {$found eq $expected && $blocked > 0 ? "as derived" : "$found instead of $expected"}
} -result {as derived}

test gap_fixed-14 {under the macro that a guide may move its obstruction is given back to C} -setup unit::ready -body {
  set keys [inside ram_free M4]
  set spot [dict get $report under_free]
  set blocked [router_sum $usage $keys M4]
  set expected [list [format %.1f $blocked] [format %.1f $blocked] \
                  [format %.1f [router_sum $capacity $keys M4]]]
  set found [list [term $spot blocked_tracks] [term $spot movable_macro_tracks] [term $spot capacity]]
  expr {$found eq $expected && $blocked > 0 ? "as derived" : "$found instead of $expected"}
} -result {as derived}

# The macro has no shape on M6 or M7, so the usage there that no net
# accounts for (layer adjustment and supply stripes) is not its
# obstruction and stays taken from C
test gap_fixed-15 {above the macro that a guide may move nothing is given back on M6 and M7} -setup unit::ready -body {
  set keys [inside ram_free {M6 M7}]
  set spot [dict get $report over_free]
  set blocked [router_sum $usage $keys {M6 M7}]
  set expected [list [format %.1f $blocked] 0.0 \
                  [format %.1f [expr {[router_sum $capacity $keys {M6 M7}] - $blocked}]]]
  set found [list [term $spot blocked_tracks] [term $spot movable_macro_tracks] [term $spot capacity]]
  expr {$found eq $expected && $blocked > 0 ? "as derived" : "$found instead of $expected"}
} -result {as derived}

#------------------------------------------------------------------------------
# Arithmetic of the report
#------------------------------------------------------------------------------

test gap_fixed-16 {F is the sum of its three terms and E the excess of the GCells listed} -setup unit::ready -body {
  set problems {}
  if {[dict size $report] != [dict size $spots]} {
    lappend problems "[dict size $report] of [dict size $spots] spots in the report"
  }
  dict for {label spot} $report {
    set arithmetic [dict get $spot arithmetic]
    if {$arithmetic eq "" || $arithmetic eq "null"} {
      lappend problems "$label has no arithmetic"
      continue
    }
    set terms [dict get $arithmetic terms]
    set sum [expr {[dict get $terms pins] + [dict get $terms fixed_clock_sinks]
                   + [dict get $terms dont_touch_nets]}]
    if {abs($sum - [dict get $arithmetic fixed_demand]) > 0.051} {
      lappend problems "$label F [dict get $arithmetic fixed_demand] terms $sum"
    }
    set excess 0.0
    foreach cell [dict get $arithmetic gcells] {
      set demand [dict get $cell fixed_demand]
      set cell_terms [dict get $cell terms]
      set cell_sum [expr {[dict get $cell_terms pins] + [dict get $cell_terms fixed_clock_sinks]
                          + [dict get $cell_terms dont_touch_nets]}]
      if {abs($cell_sum - $demand) > 0.051 || $demand <= [dict get $cell capacity]} {
        lappend problems "$label [dict get $cell gcell] [dict get $cell layer] F $demand\
          terms $cell_sum C [dict get $cell capacity]"
      }
      set excess [expr {$excess + $demand - [dict get $cell capacity]}]
    }
    if {abs($excess - [dict get $arithmetic excess]) > 0.051} {
      lappend problems "$label E [dict get $arithmetic excess] listed $excess"
    }
  }
  set problems
} -result {}

# The fixed clock spot has E of at least one track from its 40 tracks of
# tree allowance, so an overflow of floor(E) is within it and one more is
# not
test gap_fixed-17 {a spot is unfixable when 0 < R <= E and open when R > E} -setup unit::ready -body {
  set excess [dict get [dict get $report fixed_clock] arithmetic excess]
  set within [expr {int(floor($excess))}]
  set trial [write_spots rule_out [dict create \
    within [list $fixed_clock $map_layers $within] \
    beyond [list $fixed_clock $map_layers [expr {$within + 1}]]]]
  list [expr {$within >= 1}] [dict get $trial within result] [dict get $trial beyond result]
} -result {1 unfixable open}

test gap_fixed-18 {the free macro's clock spot with one track left is not unfixable} -setup unit::ready -body {
  dict get $report free_clock result
} -result open

#------------------------------------------------------------------------------
# Without floorplan scripts
#------------------------------------------------------------------------------

# A guide may move any macro that is not dont-touch. Without floorplan
# scripts the move is only recommended, and the macro is still one that a
# guide may move.
test gap_fixed-19 {without floorplan scripts the free macro still adds no pins, sinks or blockage} -setup unit::ready -body {
  congrelief::config::read $bare_config_file
  set bare [write_spots bare_out [dict filter $spots key free_inputs free_clock under_free]]
  set keys [inside ram_free M4]
  list [term [dict get $bare free_inputs] pins] [term [dict get $bare free_clock] fixed_clock_sinks] \
    [expr {[term [dict get $bare under_free] movable_macro_tracks]
           == [format %.1f [router_sum $usage $keys M4]]}]
} -result {0.0 0.0 1}

unit::end
