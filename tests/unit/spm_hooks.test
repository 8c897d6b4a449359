#==============================================================================
# spm_hooks.test  Scratchpad flow hooks: banks, channel rows, clock pins
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

namespace eval spm {
  variable flow     [file join $unit::root flow]
  variable kit      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  variable plan     [file join $unit::root flow spm_top floorplan_plan.tcl]

  # Floorplan settings of the plan block
  variable settings {
    SPM_STACK_ROWS        12
    SPM_CHANNEL_CELL_ROWS 3
    SPM_CHANNEL_EDGE      6
    SPM_CHANNEL_INNER     10
    SPM_CHANNEL_STACK     8
    MACRO_PLACE_HALO      {2 2}
    MACRO_ROWS_HALO_X     2
    MACRO_ROWS_HALO_Y     2
    BLOCK_AREA_GROWTH     0.20
    BLOCK_ROW_FILL        0.95
  }
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

# Runs a script in a fresh openroad process, on a database when one is
# given, and returns what it printed, stopping it after the given seconds
proc spm::run {name script {odb ""} {seconds 0}} {
  set text ""
  if {$odb ne ""} {
    append text "read_db [list $odb]\n"
  }
  set file [unit::write_file [unit::path $name.tcl] "$text$script\n"]
  set log [unit::path $name.log]
  set command [list openroad -exit -no_init -threads 1 $file]
  if {$seconds > 0} {
    set command [list timeout $seconds {*}$command]
  }
  if {[catch {exec {*}$command > $log 2>@1}]} {
    error "$name failed: [unit::tail_of $log 20]"
  }
  return [unit::read_file $log]
}

# Environment lines for a hook, from the block settings and overrides
proc spm::environment {name overrides} {
  variable settings
  variable plan
  file mkdir [unit::path reports_$name]
  set text "set ::env(SPM_FLOORPLAN_PLAN) [list $plan]\n"
  append text "set ::env(REPORTS_DIR) [list [unit::path reports_$name]]\n"
  dict for {name value} [dict merge $settings $overrides] {
    append text "set ::env($name) [list $value]\n"
  }
  return $text
}

# A hook sourced at the top level; a stop is printed, not raised
proc spm::hook {script} {
  return "if {\[catch {source [list $script]} message\]} {\n  puts \"STOPPED \$message\"\n}\n"
}

proc spm::stopped {output} {
  if {[regexp -line {^STOPPED (.*)$} $output -> message]} {
    return $message
  }
  return ""
}

proc spm::lefs {} {
  variable kit
  return [list $kit/sg13g2_tech.lef $kit/sg13g2_stdcell.lef [unit::path spm_test_bank.lef]]
}

proc spm::read_lefs {} {
  return [join [lmap lef [lefs] {list read_lef $lef}] "\n"]
}

# Every row of a database as {name site x y orient direction sites spacing},
# in the order of their origins
proc spm::rows {odb} {
  set db [unit::open_db $odb]
  set rows [rows_of [unit::block_of $db]]
  unit::close_db $db
  return $rows
}

proc spm::rows_of {block} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] \
                    [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  return [lsort -integer -index 3 [lsort -integer -index 2 $rows]]
}

# Row numbers counted from the core's bottom edge, with their extent in x
proc spm::row_numbers {odb} {
  set db [unit::open_db $odb]
  set block [unit::block_of $db]
  set core [$block getCoreArea]
  set numbers {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend numbers [list [expr {([$box yMin] - [$core yMin]) / [$box dy]}] \
                       [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]]
  }
  unit::close_db $db
  return [lsort -integer -index 0 $numbers]
}

# Rows of one list missing from or added to the other, empty when equal
proc spm::row_difference {actual expected} {
  set found {}
  foreach row $expected {
    if {$row ni $actual} {
      lappend found "missing $row"
    }
  }
  foreach row $actual {
    if {$row ni $expected} {
      lappend found "added $row"
    }
  }
  return $found
}

proc spm::sequence {first last} {
  set numbers {}
  for {set number $first} {$number <= $last} {incr number} {
    lappend numbers [list $number 0 0]
  }
  return $numbers
}

proc spm::property {odb name} {
  set db [unit::open_db $odb]
  set block [unit::block_of $db]
  set property [odb::dbStringProperty_find $block $name]
  set value [expr {$property eq "NULL" ? "NONE" : [$property getValue]}]
  unit::close_db $db
  return $value
}

#------------------------------------------------------------------------------
# Plan block
#------------------------------------------------------------------------------

# Thirty rows of 3.78 um over a core 440 sites wide: twelve rows in each
# stack and six in the logic band. The banks are 40 by 10 um, so that an
# outer bank's top edge falls inside row 2, and with a halo of 2 um the
# first channel row is row 4, not row 3. Banks are made in a mixed
# order, so that their places follow their names.
unit::setup {
  unit::write_file [unit::path spm_test_bank.lef] {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO spm_test_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 10 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.8 9.6 20.2 10 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
      RECT 0 0 40 10 ;
  END
END spm_test_bank
END LIBRARY
}

  set spm::base [unit::path plan.odb]
  spm::run plan_block [string cat [spm::read_lefs] "\n" [string map [list @OUT@ $spm::base @ROWS@ [file join $unit::here floorplan rows.tcl]] {
    set db [ord::get_db]
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip spm_plan]
    $block setDieArea [odb::new_Rect 0 0 231360 136080]
    $block setCoreArea [odb::new_Rect 10080 11340 221280 124740]
    source @ROWS@
    set master [$db findMaster spm_test_bank]
    foreach bank {5 12 0 9 15 3 7 10 1 14 4 11 6 2 13 8} {
      odb::dbInst_create $block $master "g_bank\\\[$bank\\\].u_bank.u_macro"
    }

    # Logic to place, 980 um2
    set flop [$db findMaster sg13g2_dfrbpq_1]
    for {set index 0} {$index < 20} {incr index} {
      odb::dbInst_create $block $flop reg_$index
    }
    write_db @OUT@
  }]]

  # Hook runs on the plan block
  proc spm::place {name overrides} {
    variable flow
    set out [unit::path $name.odb]
    set output [run $name [string cat [environment $name $overrides] [hook $flow/spm_top/macro_place.tcl] \
                             "write_db [list $out]\n"] $::spm::base]
    return [dict create output $output odb $out]
  }
  set spm::placed       [spm::place placed {}]
  set spm::tall_halo    [spm::place tall_halo {MACRO_PLACE_HALO {2 6}}]
  set spm::flush_halo   [spm::place flush_halo {MACRO_PLACE_HALO {2 5.12}}]
  set spm::eight_rows   [spm::place eight_rows {SPM_CHANNEL_CELL_ROWS 8}]
  set spm::nine_rows    [spm::place nine_rows {SPM_CHANNEL_CELL_ROWS 9}]

  # Rows cut at the banks as the floorplan's tap step cuts them, then the
  # hook after the grid
  proc spm::after_grid {name overrides {before ""}} {
    variable flow
    set out [unit::path $name.odb]
    set output [run $name [string cat [environment $name $overrides] \
                             "source [list $flow/spm_top/tapcell.tcl]\n" $before \
                             [hook $flow/spm_top/post_pdn.tcl] "write_db [list $out]\n"] \
                  [dict get $::spm::placed odb]]
    return [dict create output $output odb $out]
  }
  set spm::cut [unit::path cut.odb]
  spm::run cut [string cat [spm::environment cut {}] \
                  "source [list $spm::flow/spm_top/tapcell.tcl]\nwrite_db [list $spm::cut]\n"] \
    [dict get $spm::placed odb]
  # Rows with values no flow row of this block has: an odd origin, a wide
  # spacing, a short count, both orientations
  set spm::written_rows {
    {spare_low  CoreSite 20160 15120 MX HORIZONTAL 100 960}
    {spare_high CoreSite 30240 98280 R0 HORIZONTAL 37 480}
  }
  set spm::off [spm::after_grid off {}]

  # The channel rows replaced by the odd ones, one a stack
  set spm::odd [spm::after_grid odd {SPM_CHANNEL_CELL_ROWS 1} [string map [list @ROWS@ [list $spm::written_rows]] {
    source $::env(SPM_FLOORPLAN_PLAN)
    set block [ord::get_db_block]
    lassign [spm_logic_band $block] band_low band_high
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
        odb::dbRow_destroy $row
      }
    }
    set site [[lindex [$block getRows] 0] getSite]
    foreach entry @ROWS@ {
      lassign $entry name - x y orient direction sites spacing
      odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
    }
  }]]
  set spm::miscounted [spm::after_grid miscounted {SPM_CHANNEL_CELL_ROWS 2}]

  # With the block's own flops, 6,614 um2 to place fits 95% of the 9,580
  # um2 of band and channel rows after a growth of 20%, but not 95% of the
  # band's 4,790 um2
  set spm::crowded [spm::after_grid crowded {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
    for {set index 0} {$index < 115} {incr index} {
      odb::dbInst_create $block $master crowd_$index
    }
  }]

  proc spm::before_repair {name odb {before ""}} {
    variable flow
    set out [unit::path $name.odb]
    set output [run $name [string cat $before [hook $flow/spm_top/pre_resize.tcl] \
                             "write_db [list $out]\n"] $odb]
    return [dict create output $output odb $out]
  }
  set spm::back [spm::before_repair back [dict get $spm::off odb]]
  set spm::no_property [spm::before_repair no_property $spm::cut]

  set spm::written [spm::before_repair written $spm::cut [string map [list @ROWS@ [list $spm::written_rows]] {
    odb::dbStringProperty_create [ord::get_db_block] spm_channel_rows @ROWS@
  }]]
}

#------------------------------------------------------------------------------
# Bank places and channel rows
#------------------------------------------------------------------------------

# Columns from the core's left edge: 6 um snapped up to the 0.48 um site,
# then bank width and inner channel, each snapped up, so 6.24, 56.64, 107.04
# and 157.44 um. Rows from the core's bottom edge: 0, then (12 - 1) rows of
# 3.78 um less the bank height (31.58 um), the core height of 113.4 um less
# that stack (71.82 um), and the core height less the bank height (103.4 um).
test spm_hooks-1 {macro_place puts each bank at its planned corner, flush with the core edges} -setup unit::ready -body {
  set found {}
  set db [unit::open_db [dict get $spm::placed odb]]
  set block [unit::block_of $db]
  set core [$block getCoreArea]
  set columns {6240 56640 107040 157440}
  set rows {{0 MX} {31580 MX} {71820 R0} {103400 R0}}
  for {set bank 0} {$bank < 16} {incr bank} {
    set inst [$block findInst "g_bank\\\[$bank\\\].u_bank.u_macro"]
    set box [$inst getBBox]
    lassign [lindex $rows [expr {$bank / 4}]] y orient
    set expected [list [expr {[$core xMin] + [lindex $columns [expr {$bank % 4}]]}] \
                    [expr {[$core yMin] + $y}] $orient FIRM]
    set actual [list [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]]
    if {$actual ne $expected} {
      lappend found "bank $bank at $actual, not $expected"
    }
  }

  # Outer rows flush with the core edges
  foreach bank {0 1 2 3} {
    set box [[$block findInst "g_bank\\\[$bank\\\].u_bank.u_macro"] getBBox]
    lappend found [expr {[$box yMin] == [$core yMin]}]
  }
  foreach bank {12 13 14 15} {
    set box [[$block findInst "g_bank\\\[$bank\\\].u_bank.u_macro"] getBBox]
    lappend found [expr {[$box yMax] == [$core yMax]}]
  }
  unit::close_db $db
  lappend found [spm::stopped [dict get $spm::placed output]]
} -result {1 1 1 1 1 1 1 1 {}}

# The band is rows 12 to 17. The lower outer banks' top edge plus the halo
# is 12 um up, so rows 4 to 6 (bottom at 15.12 um, not row 3 at 11.34 um)
# stay. The upper banks' bottom edge less the halo is 101.4 um up, so the
# last rows whose top is at or below it are 23 to 25 (row 25 ends at
# 98.28 um, row 26 at 102.06 um).
test spm_hooks-2 {macro_place keeps the band's rows and three channel rows in each stack} -setup unit::ready -body {
  list [spm::stopped [dict get $spm::placed output]] [spm::row_numbers [dict get $spm::placed odb]]
} -result [list {} [lsort -integer -index 0 [concat [spm::sequence 4 6] [spm::sequence 12 17] \
                                              [spm::sequence 23 25]]]]

# A halo of 6 um in y puts the lower edge at 16 um (row 5 at 18.9 um) and
# the upper edge at 97.4 um (row 24 ends at 94.5 um, row 25 at 98.28 um)
test spm_hooks-3 {macro_place measures the channel from the bank edge plus the halo's y} -setup unit::ready -body {
  list [spm::stopped [dict get $spm::tall_halo output]] [spm::row_numbers [dict get $spm::tall_halo odb]]
} -result [list {} [lsort -integer -index 0 [concat [spm::sequence 5 7] [spm::sequence 12 17] \
                                              [spm::sequence 22 24]]]]

# A halo of 5.12 um in y puts the lower edge on row 4's bottom (15.12 um)
# and the upper edge on row 25's top (98.28 um), and both rows count
test spm_hooks-4 {macro_place keeps a row that starts or ends on the channel edge} -setup unit::ready -body {
  list [spm::stopped [dict get $spm::flush_halo output]] [spm::row_numbers [dict get $spm::flush_halo odb]]
} -result [list {} [lsort -integer -index 0 [concat [spm::sequence 4 6] [spm::sequence 12 17] \
                                              [spm::sequence 23 25]]]]

# Each stack has exactly eight rows between its outer bank's edge plus
# halo and the band: rows 4 to 11 and 18 to 25
test spm_hooks-5 {macro_place keeps eight channel rows a stack when eight fit} -setup unit::ready -body {
  list [spm::stopped [dict get $spm::eight_rows output]] [spm::row_numbers [dict get $spm::eight_rows odb]]
} -result [list {} [lsort -integer -index 0 [concat [spm::sequence 4 17] [spm::sequence 18 25]]]]

test spm_hooks-6 {macro_place stops when nine channel rows a stack are asked for} -setup unit::ready -body {
  set message [spm::stopped [dict get $spm::nine_rows output]]
  list [expr {$message ne ""}] [regexp {\m18\M} $message]
} -result {1 1}

#------------------------------------------------------------------------------
# Rows off after the grid
#------------------------------------------------------------------------------

test spm_hooks-7 {post_pdn leaves the band's rows and keeps the channel rows' fields in a property} -setup unit::ready -body {
  set before [spm::rows $spm::cut]
  set band {}
  set channel {}
  set db [unit::open_db $spm::cut]
  set core [[unit::block_of $db] getCoreArea]
  unit::close_db $db
  foreach row $before {
    set number [expr {([lindex $row 3] - [$core yMin]) / 3780}]
    if {$number >= 12 && $number <= 17} {
      lappend band $row
    } else {
      lappend channel $row
    }
  }
  set saved [spm::property [dict get $spm::off odb] spm_channel_rows]
  list [llength $before] [llength $channel] [spm::stopped [dict get $spm::off output]] \
    [spm::row_difference [spm::rows [dict get $spm::off odb]] $band] \
    [spm::row_difference $saved $channel] [llength $saved]
} -result {12 6 {} {} {} 6}

test spm_hooks-8 {post_pdn stores each row's own site count, spacing, origin and orientation} -setup unit::ready -body {
  set written [lmap row $spm::written_rows {list {*}$row}]
  set saved [spm::property [dict get $spm::odd odb] spm_channel_rows]
  list [spm::stopped [dict get $spm::odd output]] [spm::row_difference $saved $written] [llength $saved]
} -result {{} {} 2}

# The band's six rows are 211.2 um long, 4,790.0 um2 in all
test spm_hooks-9 {post_pdn runs the row check on the band's rows alone} -setup unit::ready -body {
  set report [unit::read_file [unit::path reports_off/2_4_row_fill.rpt]]
  regexp -line {^rows\s+(\S+) um2$} $report -> rows
  list $rows [expr {[spm::stopped [dict get $spm::crowded output]] ne ""}] \
    [regexp {check_rows.tcl: estimated final cell area} [spm::stopped [dict get $spm::crowded output]]]
} -result {4790.0 1 1}

test spm_hooks-10 {post_pdn stops when the rows outside the band are not twice the channel rows} -setup unit::ready -body {
  set message [spm::stopped [dict get $spm::miscounted output]]
  list [regexp {\m6\M.*\m4\M} $message]
} -result 1

#------------------------------------------------------------------------------
# Rows back for repair
#------------------------------------------------------------------------------

test spm_hooks-11 {pre_resize puts back the channel rows exactly and drops the property} -setup unit::ready -body {
  list [spm::stopped [dict get $spm::back output]] \
    [spm::row_difference [spm::rows [dict get $spm::back odb]] [spm::rows $spm::cut]] \
    [llength [spm::rows [dict get $spm::back odb]]] [spm::property [dict get $spm::back odb] spm_channel_rows]
} -result {{} {} 12 NONE}

test spm_hooks-12 {pre_resize builds each stored row with its own name, site, origin, orientation, count and spacing} -setup unit::ready -body {
  set written [lmap row $spm::written_rows {list {*}$row}]
  set rows [spm::rows [dict get $spm::written odb]]
  list [spm::stopped [dict get $spm::written output]] \
    [spm::row_difference $rows [concat [spm::rows $spm::cut] $written]] [llength $rows] \
    [spm::property [dict get $spm::written odb] spm_channel_rows]
} -result {{} {} 14 NONE}

test spm_hooks-13 {pre_resize stops on a block without the property} -setup unit::ready -body {
  set message [spm::stopped [dict get $spm::no_property output]]
  list [expr {$message ne ""}] [regexp {keeps no channel rows} $message] \
    [spm::row_difference [spm::rows [dict get $spm::no_property odb]] [spm::rows $spm::cut]]
} -result {1 1 {}}

#------------------------------------------------------------------------------
# Clock block
#------------------------------------------------------------------------------

# A hand-built tree of the clk clock under a root buffer and one level
# buffer at (100, 100) um, four leaves and a second tree clk2, with
# registers hung where the tree builder can leave them. Leaf 0 drives
# eight registers (nine terminals), leaf 1 seven (eight terminals). Lower
# left corners in um.
unit::setup {
  set spm::clock_block {
    set db [ord::get_db]
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip spm_clocks]
    $block setDieArea [odb::new_Rect 0 0 400000 400000]
    $block setCoreArea [odb::new_Rect 0 0 400000 400000]

    proc net {name {type SIGNAL}} {
      set block [ord::get_db_block]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
      }
      return $net
    }
    proc port {name {type SIGNAL}} {
      set bterm [odb::dbBTerm_create [net $name $type] $name]
      $bterm setIoType INPUT
    }
    proc cell {name master x y pins} {
      set block [ord::get_db_block]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $inst setPlacementStatus PLACED
      foreach {pin net} $pins {
        set type [expr {[string match clk* $net] ? "CLOCK" : "SIGNAL"}]
        [$inst findITerm $pin] connect [net $net $type]
      }
    }

    port clk CLOCK
    port clk2 CLOCK
    port clk_slow
    port clk_test
    port data_in

    # Trees
    cell clkbuf_0_clk        @ROOT@       200 200 {A clk X clknet_0_clk}
    cell clkbuf_1_0_clk      sg13g2_buf_8 100 100 {A clknet_0_clk X clknet_1_0_clk}
    cell clkbuf_leaf_0_clk   sg13g2_buf_8 300 100 {A clknet_1_0_clk X clknet_leaf_0_clk}
    cell clkbuf_leaf_1_clk   sg13g2_buf_8 300 160 {A clknet_1_0_clk X clknet_leaf_1_clk}
    cell clkbuf_leaf_2_clk   sg13g2_buf_8  50 300 {A clknet_1_0_clk X clknet_leaf_2_clk}
    cell clkbuf_leaf_3_clk   sg13g2_buf_8 100 260 {A clknet_1_0_clk X clknet_leaf_3_clk}
    cell clkbuf_0_clk2       @ROOT@        20  20 {A clk2 X clknet_0_clk2}
    cell clkbuf_leaf_0_clk2  sg13g2_buf_8 305 125 {A clknet_0_clk2 X clknet_leaf_0_clk2}
    for {set index 0} {$index < 8} {incr index} {
      cell full_$index sg13g2_dfrbpq_1 [expr {280 + 14 * $index}] 90 {CLK clknet_leaf_0_clk}
    }
    for {set index 0} {$index < 7} {incr index} {
      cell room_$index sg13g2_dfrbpq_1 [expr {280 + 14 * $index}] 170 {CLK clknet_leaf_1_clk}
    }
    cell leaf_2_reg  sg13g2_dfrbpq_1  50 310 {CLK clknet_leaf_2_clk}
    cell leaf_3_reg  sg13g2_dfrbpq_1 100 270 {CLK clknet_leaf_3_clk}
    cell leaf_clk2_reg sg13g2_dfrbpq_1 300 135 {CLK clknet_leaf_0_clk2}

    # Loads above the leaves, 230, 230, 150 and 30 um from the level
    # buffer and 360 um from the root buffer
    cell reg_far_a    sg13g2_dfrbpq_1 310 120 {CLK clknet_1_0_clk}
    cell reg_far_b    sg13g2_dfrbpq_1  60 290 {CLK clknet_1_0_clk}
    cell reg_mid      sg13g2_dfrbpq_1 110 240 {CLK clknet_1_0_clk}
    cell reg_near     sg13g2_dfrbpq_1 120 110 {CLK clknet_1_0_clk}
    cell reg_root_far sg13g2_dfrbpq_1  20 380 {CLK clknet_0_clk}

    # Far loads that stay: a dummy load, a bank, a leaf's own register and
    # a register behind a gate outside the tree
    cell clkload0      sg13g2_buf_1   300 300 {A clknet_1_0_clk}
    cell bank0         spm_test_bank  200 350 {clk clknet_1_0_clk}
    cell reg_leaf_far  sg13g2_dfrbpq_1 350 350 {CLK clknet_leaf_2_clk}
    cell gate0         sg13g2_buf_1   150 150 {A clk X clk_gated}
    cell reg_gated     sg13g2_dfrbpq_1 390 390 {CLK clk_gated}

    # Port loads
    cell in_slow_buf  sg13g2_buf_1   10 200 {A clk_slow X slow_out}
    cell in_slow_nand sg13g2_nand2_1 10 210 {A clk_slow B data_in Y nand_out}
    cell in_slow_root @ROOT@         10 220 {A clk_slow X root_out}
    cell in_test_buf  sg13g2_buf_2   10 230 {A clk_test X test_out}
    cell in_data_buf  sg13g2_buf_1   10 240 {A data_in X data_out}
    write_db @OUT@
  }
  foreach {name root} {clocks_16 sg13g2_buf_16 clocks_4 sg13g2_buf_4} {
    spm::run $name [string cat [spm::read_lefs] "\n" \
      [string map [list @ROOT@ $root @OUT@ [unit::path $name.odb]] $spm::clock_block]]
  }

  # The hook runs from a copy beside a stand-in for the shared script,
  # which repairs timing and needs Liberty, parasitics and rows. The
  # stand-in prints what it finds, so that the order shows.
  set spm::hooks [unit::path hooks]
  file mkdir $spm::hooks/flow/spm_top
  file copy -force $spm::flow/spm_top/post_cts.tcl $spm::hooks/flow/spm_top/post_cts.tcl
  unit::write_file $spm::hooks/flow/post_cts.tcl {
    set block [ord::get_db_block]
    puts "SHARED reg_far_a [[[[$block findInst reg_far_a] findITerm CLK] getNet] getName]"
    puts "SHARED in_slow_buf [[[$block findInst in_slow_buf] getMaster] getName]"
  }

  proc spm::tree {name odb environment} {
    variable hooks
    set out [unit::path $name.odb]
    set text "unset -nocomplain ::env(CTS_BUF_DISTANCE) ::env(MODE_CLOCK_PORTS)\n"
    dict for {setting value} $environment {
      append text "set ::env($setting) [list $value]\n"
    }
    set output [run $name [string cat $text [hook $hooks/flow/spm_top/post_cts.tcl] \
                             "write_db [list $out]\n"] $odb]
    return [dict create output $output odb $out]
  }
  set spm::near [spm::tree near [unit::path clocks_16.odb] \
                   {CTS_BUF_DISTANCE 50 MODE_CLOCK_PORTS {clk_slow clk_test}}]
  set spm::default [spm::tree default [unit::path clocks_4.odb] {MODE_CLOCK_PORTS clk_slow}]
  set spm::missing [spm::tree missing [unit::path clocks_16.odb] \
                      {CTS_BUF_DISTANCE 50 MODE_CLOCK_PORTS {clk_slow clk_fast}}]
}

proc spm::pin_nets {odb} {
  set db [unit::open_db $odb]
  set block [unit::block_of $db]
  set found {}
  foreach {inst pin} {reg_far_a CLK reg_far_b CLK reg_mid CLK reg_near CLK reg_root_far CLK
                      clkload0 A bank0 clk reg_leaf_far CLK reg_gated CLK} {
    lappend found $inst [[[[$block findInst $inst] findITerm $pin] getNet] getName]
  }
  unit::close_db $db
  return $found
}

proc spm::terminals {odb} {
  set db [unit::open_db $odb]
  set block [unit::block_of $db]
  set found {}
  foreach net {clknet_leaf_0_clk clknet_leaf_1_clk clknet_leaf_2_clk clknet_leaf_3_clk
               clknet_leaf_0_clk2 clknet_1_0_clk clknet_0_clk} {
    lappend found $net [llength [[$block findNet $net] getITerms]]
  }
  unit::close_db $db
  return $found
}

proc spm::masters {odb} {
  set db [unit::open_db $odb]
  set block [unit::block_of $db]
  set found {}
  foreach inst {in_slow_buf in_slow_nand in_slow_root in_test_buf in_data_buf} {
    lappend found $inst [[[$block findInst $inst] getMaster] getName]
  }
  unit::close_db $db
  return $found
}

#------------------------------------------------------------------------------
# Clock pins after the tree
#------------------------------------------------------------------------------

test spm_hooks-14 {post_cts moves each register pin beyond twice the buffer distance to the nearest leaf with room within that distance} -setup unit::ready -body {
  list [spm::stopped [dict get $spm::near output]] [spm::pin_nets [dict get $spm::near odb]]
} -result {{} {reg_far_a clknet_leaf_1_clk reg_far_b clknet_leaf_2_clk reg_mid clknet_leaf_3_clk reg_near clknet_1_0_clk reg_root_far clknet_0_clk clkload0 clknet_1_0_clk bank0 clknet_1_0_clk reg_leaf_far clknet_leaf_2_clk reg_gated clk_gated}}

# Leaf 0 stays at nine terminals, leaf 1 takes one load to nine, leaf 2
# one to four, leaf 3 one to three, and the clk2 leaf none. reg_root_far's
# nearest leaf is 110 um away, beyond the 100 um limit, so it stays.
test spm_hooks-15 {post_cts skips a full leaf and leaves the other tree's leaves alone} -setup unit::ready -body {
  list [spm::terminals [unit::path clocks_16.odb]] [spm::terminals [dict get $spm::near odb]]
} -result {{clknet_leaf_0_clk 9 clknet_leaf_1_clk 8 clknet_leaf_2_clk 3 clknet_leaf_3_clk 2 clknet_leaf_0_clk2 2 clknet_1_0_clk 11 clknet_0_clk 3} {clknet_leaf_0_clk 9 clknet_leaf_1_clk 9 clknet_leaf_2_clk 4 clknet_leaf_3_clk 3 clknet_leaf_0_clk2 2 clknet_1_0_clk 8 clknet_0_clk 3}}

# Without CTS_BUF_DISTANCE the limit is 200 um, so reg_mid at 150 um stays
test spm_hooks-16 {post_cts takes a buffer distance of 100 um when none is set} -setup unit::ready -body {
  list [spm::stopped [dict get $spm::default output]] [spm::pin_nets [dict get $spm::default odb]]
} -result {{} {reg_far_a clknet_leaf_1_clk reg_far_b clknet_leaf_2_clk reg_mid clknet_1_0_clk reg_near clknet_1_0_clk reg_root_far clknet_leaf_2_clk clkload0 clknet_1_0_clk bank0 clknet_1_0_clk reg_leaf_far clknet_leaf_2_clk reg_gated clk_gated}}

# The nand has five terminals with its supply pins, the buffers four
test spm_hooks-17 {post_cts gives the named clock ports' small input cells the root buffer's master} -setup unit::ready -body {
  list [spm::masters [unit::path clocks_16.odb]] [spm::masters [dict get $spm::near odb]] \
    [spm::masters [dict get $spm::default odb]]
} -result {{in_slow_buf sg13g2_buf_1 in_slow_nand sg13g2_nand2_1 in_slow_root sg13g2_buf_16 in_test_buf sg13g2_buf_2 in_data_buf sg13g2_buf_1} {in_slow_buf sg13g2_buf_16 in_slow_nand sg13g2_nand2_1 in_slow_root sg13g2_buf_16 in_test_buf sg13g2_buf_16 in_data_buf sg13g2_buf_1} {in_slow_buf sg13g2_buf_4 in_slow_nand sg13g2_nand2_1 in_slow_root sg13g2_buf_4 in_test_buf sg13g2_buf_2 in_data_buf sg13g2_buf_1}}

test spm_hooks-18 {post_cts runs its own steps before the shared script, from an unchanged copy} -setup unit::ready -body {
  list [expr {[unit::md5 $spm::hooks/flow/spm_top/post_cts.tcl] eq [unit::md5 $spm::flow/spm_top/post_cts.tcl]}] \
    [regexp -all -inline -line {^SHARED .*$} [dict get $spm::near output]]
} -result {1 {{SHARED reg_far_a clknet_leaf_1_clk} {SHARED in_slow_buf sg13g2_buf_16}}}

test spm_hooks-19 {post_cts stops on a clock port that does not exist, before the shared script} -setup unit::ready -body {
  set output [dict get $spm::missing output]
  list [regexp {clk_fast} [spm::stopped $output]] [regexp -line {^SHARED } $output]
} -result {1 0}

#------------------------------------------------------------------------------
# Route block
#------------------------------------------------------------------------------

# One bank of the scratchpad's master is placed R0 with its pins on the
# lower edge at y = 860 um, and its drivers stand below it on the cut rows,
# each (dx, dy) um from the pin it feeds. The two drivers of A_WEN share
# one net. The stray cell stands 0.1 um off the site grid, where any
# legalization moves it. The probe before the hook (probe_mixed) gives
# these slews at the slow corner with the fitted layer table:
#
#   Pin        Driver         Slew (ns)
#   A_ADDR[0]  buf_1          0.279
#   A_ADDR[1]  buf_1          0.695
#   A_DIN[0]   buf_1          1.022
#   A_CLK      buf_1          1.046
#   A_MEN      inv_1          0.887
#   A_DIN[47]  buf_16         0.524
#   A_WEN      two buf_1      1.244
#
# With its net estimated again on each cell (ladder_probe), A_DIN[0] is at
# 0.558 ns on buf_2 and 0.353 ns on buf_4.
unit::setup {
  # Bank views as the flow reads them
  set spm::sram RM_IHPSG13_1P_256x48_c2_bm_bist
  set spm::sram_lef [unit::require_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$spm::sram.lef]
  set spm::sram_lib [unit::require_file \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${spm::sram}_slow_1p08V_125C.lib]
  set spm::cell_lib [lindex [unit::liberty ihp slow] 0]
  set spm::ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

  set spm::route_block {
    read_lef @TECH@
    read_lef @CELLS@
    read_lef @SRAM@
    set db [ord::get_db]
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip spm_route]
    $block setDieArea [odb::new_Rect 0 0 1000000 1000000]
    $block setCoreArea [odb::new_Rect 10080 11340 989280 986580]
    source @ROWS@

    set bank [odb::dbInst_create $block [$db findMaster @MASTER@] bank]
    $bank setLocation 20160 860000
    $bank setPlacementStatus FIRM
    cut_rows -halo_width_x 5 -halo_width_y 5
    source @TRACKS@

    # Drivers on the site grid and rows below their pins
    proc output_of {master} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          return [$mterm getName]
        }
      }
    }
    set core [$block getCoreArea]
    foreach {name master_name pin dx dy} {@DRIVERS@} {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      set terminal [$bank findITerm $pin]
      set box [$terminal getBBox]
      set x [expr {[$box xMin] + round($dx * 1000) - [$core xMin]}]
      set y [expr {[$box yMin] - round($dy * 1000) - [$core yMin]}]
      set row [expr {$y / 3780}]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation [expr {[$core xMin] + $x / 480 * 480}] [expr {[$core yMin] + $row * 3780}]
      $inst setPlacementStatus PLACED
      set net [$block findNet net_$pin]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block net_$pin]
        $terminal connect $net
      }
      [$inst findITerm [output_of $master]] connect $net
    }
    set stray [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] stray]
    $stray setLocation [expr {[$core xMin] + 1500 * 480 + 100}] [expr {[$core yMin] + 20 * 3780}]
    $stray setPlacementStatus PLACED
    write_db @OUT@
  }

  # Name, master, bank pin and dx, dy in um
  set spm::mixed_drivers {
    drive_near    sg13g2_buf_1  A_ADDR[0]    0  150
    drive_step    sg13g2_buf_1  A_ADDR[1] -100  350
    drive_climb   sg13g2_buf_1  A_DIN[0]     0  700
    drive_clock   sg13g2_buf_1  A_CLK      100  600
    drive_invert  sg13g2_inv_1  A_MEN      200  400
    drive_strong  sg13g2_buf_16 A_DIN[47]  350  820
    drive_pair_a  sg13g2_buf_1  A_WEN     -150  550
    drive_pair_b  sg13g2_buf_1  A_WEN      150  550
  }
  set spm::calm_drivers {
    drive_near    sg13g2_buf_1  A_ADDR[0]    0  150
    drive_clock   sg13g2_buf_1  A_CLK       50  100
    drive_invert  sg13g2_inv_1  A_MEN        0  120
    drive_strong  sg13g2_buf_16 A_DIN[47]    0  300
  }
  foreach name {mixed calm} {
    spm::run route_$name [string map [list @TECH@ $spm::kit/sg13g2_tech.lef @CELLS@ $spm::kit/sg13g2_stdcell.lef \
                                        @SRAM@ $spm::sram_lef @MASTER@ $spm::sram \
                                        @ROWS@ [file join $unit::here floorplan rows.tcl] \
                                        @TRACKS@ $spm::flow/spm_top/make_tracks.tcl \
                                        @DRIVERS@ [set spm::${name}_drivers] @OUT@ [unit::path route_$name.odb]] \
                            $spm::route_block]
  }

  # Global route as the flow sets it, on the slow corner
  set spm::route_setup [string cat \
    "read_liberty [list $spm::cell_lib]\nread_liberty [list $spm::sram_lib]\n" \
    "source [list $spm::flow/spm_top/layer_rc.tcl]\n" \
    "set ::env(MIN_ROUTING_LAYER) Metal2\nset ::env(MAX_ROUTING_LAYER) Metal5\n" \
    "source [list $spm::flow/spm_top/fastroute.tcl]\nglobal_route\n"]

  # Masters, places and bank input slews as a script finds them
  set spm::route_state {
    set block [ord::get_db_block]
    foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
      set inst [$block findInst $name]
      puts "CELL $name [[$inst getMaster] getName] [$inst getLocation]"
    }
    foreach pin [get_pins bank/* -filter "direction==input"] {
      if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
        puts "SLEW [get_full_name $pin] [get_property $pin slew_max]"
      }
    }
  }

  # Slews before the hook, and drive_climb's slew on each cell of the
  # ladder with the net estimated again
  foreach name {mixed calm} {
    set spm::before_$name [spm::run probe_$name [string cat $spm::route_setup \
      "estimate_parasitics -global_routing\n" $spm::route_state] [unit::path route_$name.odb]]
  }
  set spm::ladder_probe [spm::run ladder_probe [string cat $spm::route_setup \
    [string map [list @LADDER@ $spm::ladder] {
      foreach master {@LADDER@} {
        replace_cell drive_climb $master
        estimate_parasitics -global_routing
        puts "LADDER $master [get_property [get_pins bank/A_DIN\[0\]] slew_max]"
      }
    }]] [unit::path route_mixed.odb]]

  # The hook runs from a copy, with a stand-in for the shared repair one
  # folder above it. The stand-in estimates again as the shared script
  # does, prints the drivers as it finds them, and resizes a cell when told.
  set spm::route_hooks [unit::path route_hooks]
  file mkdir $spm::route_hooks/flow/spm_top
  file copy -force $spm::flow/spm_top/post_grt.tcl $spm::route_hooks/flow/spm_top/post_grt.tcl
  unit::write_file $spm::route_hooks/flow/post_grt.tcl {
    estimate_parasitics -global_routing
    set found {}
    foreach name [lsort [lmap inst [get_cells drive_*] {get_full_name $inst}]] {
      lappend found $name [get_property [get_cells $name] ref_name]
    }
    puts "SHARED [list $found]"
    if {[info exists ::env(SPM_STANDIN_RESIZE)]} {
      replace_cell {*}$::env(SPM_STANDIN_RESIZE)
    }
  }

  # A hook run is stopped after 120 s, so that a sizing loop that never
  # ends fails the tests of that run and not the whole file
  proc spm::route_hook {name odb {resize ""}} {
    variable route_hooks
    variable route_setup
    variable route_state
    set text $route_setup
    if {$resize ne ""} {
      append text "set ::env(SPM_STANDIN_RESIZE) [list $resize]\n"
    }
    set out [unit::path $name.odb]
    catch {run $name [string cat $text [hook $route_hooks/flow/spm_top/post_grt.tcl] \
                        $route_state "write_db [list $out]\n"] $odb 120} output
    return [dict create output $output odb $out]
  }
  set spm::mixed [spm::route_hook grt_mixed [unit::path route_mixed.odb]]
  set spm::repaired [spm::route_hook grt_repaired [unit::path route_mixed.odb] {drive_invert sg13g2_inv_16}]
  set spm::calm [spm::route_hook grt_calm [unit::path route_calm.odb]]
}

# Values of the lines that start with a tag, as a dictionary on their
# first field
proc spm::tagged {output tag} {
  set found {}
  foreach {- key value} [regexp -all -inline -line "^$tag (\\S+) (.*)\$" $output] {
    dict set found $key $value
  }
  return $found
}

proc spm::master {output inst} {
  return [lindex [dict get [tagged $output CELL] $inst] 0]
}

proc spm::slew {output pin} {
  return [dict get [tagged $output SLEW] $pin]
}

# Steps, left-over count and listed pins of the hook's first line, and
# count and pins of its line after the shared script
proc spm::counts {output} {
  set found {}
  if {[regexp -line {^spm_post_grt: (\d+) driver steps, (\d+) bank inputs left over 0\.428 ns ?(.*)$} \
         $output -> steps count pins]} {
    lappend found $steps $count [lsort $pins]
  }
  if {[regexp -line {^spm_post_grt: (\d+) bank inputs over 0\.428 ns after repair ?(.*)$} \
         $output -> count pins]} {
    lappend found $count [lsort $pins]
  }
  return $found
}

#------------------------------------------------------------------------------
# Bank input drivers
#------------------------------------------------------------------------------

test spm_hooks-20 {post_grt steps an over-limit bank input's buffer up the ladder to the smallest cell that meets 0.428 ns} -setup unit::ready -body {
  set output [dict get $spm::mixed output]
  set ladder [spm::tagged $spm::ladder_probe LADDER]
  set first ""
  foreach master $spm::ladder {
    if {$first eq "" && [dict get $ladder $master] <= 0.428} {
      set first $master
    }
  }
  list [spm::stopped $output] $first \
    [expr {[spm::slew $spm::before_mixed bank/A_DIN\[0\]] > 0.428}] \
    [expr {[spm::slew $spm::before_mixed bank/A_ADDR\[1\]] > 0.428}] \
    [spm::master $output drive_climb] [spm::master $output drive_step] \
    [expr {[spm::slew $output bank/A_DIN\[0\]] <= 0.428}] \
    [expr {[spm::slew $output bank/A_ADDR\[1\]] <= 0.428}] [lindex [spm::counts $output] 0]
} -result {{} sg13g2_buf_4 1 1 sg13g2_buf_4 sg13g2_buf_2 1 1 3}

test spm_hooks-21 {post_grt keeps the driver of a bank input already under 0.428 ns} -setup unit::ready -body {
  set output [dict get $spm::mixed output]
  list [expr {[spm::slew $spm::before_mixed bank/A_ADDR\[0\]] <= 0.428}] [spm::stopped $output] \
    [spm::master $spm::before_mixed drive_near] [spm::master $output drive_near]
} -result {1 {} sg13g2_buf_1 sg13g2_buf_1}

test spm_hooks-22 {post_grt leaves the driver of the bank's clock pin alone and unlisted, though over} -setup unit::ready -body {
  set output [dict get $spm::mixed output]
  list [expr {[spm::slew $spm::before_mixed bank/A_CLK] > 0.428}] [spm::stopped $output] \
    [spm::master $output drive_clock] [expr {[spm::slew $output bank/A_CLK] > 0.428}] \
    [llength [regexp -all -inline -line {^spm_post_grt: .*$} $output]] \
    [regexp {A_CLK} [regexp -all -inline -line {^spm_post_grt: .*$} $output]]
} -result {1 {} sg13g2_buf_1 1 2 0}

test spm_hooks-23 {post_grt leaves an inverter and a buf_16 still over unchanged and lists their pins} -setup unit::ready -body {
  set output [dict get $spm::mixed output]
  list [expr {[spm::slew $spm::before_mixed bank/A_MEN] > 0.428}] \
    [expr {[spm::slew $spm::before_mixed bank/A_DIN\[47\]] > 0.428}] \
    [spm::master $output drive_invert] [spm::master $output drive_strong] [lrange [spm::counts $output] 1 2]
} -result [list 1 1 sg13g2_inv_1 sg13g2_buf_16 [list 2 {{bank/A_DIN[47]} bank/A_MEN}]]

test spm_hooks-24 {post_grt skips a bank input with two drivers and goes on} -setup unit::ready -body {
  set output [dict get $spm::mixed output]
  set counts [spm::counts $output]
  list [expr {[spm::slew $spm::before_mixed bank/A_WEN] > 0.428}] [spm::stopped $output] \
    [spm::master $output drive_pair_a] [spm::master $output drive_pair_b] \
    [llength $counts] [lsearch [lindex $counts 2] bank/A_WEN]
} -result {1 {} sg13g2_buf_1 sg13g2_buf_1 5 -1}

# The stray cell is 0.1 um right of a site before, and on it after
test spm_hooks-25 {post_grt legalizes after a step} -setup unit::ready -body {
  set before [lindex [dict get [spm::tagged $spm::before_mixed CELL] stray] 1]
  set after [lindex [dict get [spm::tagged [dict get $spm::mixed output] CELL] stray] 1]
  list [expr {([lindex $before 0] - 10080) % 480}] [expr {([lindex $after 0] - 10080) % 480}]
} -result {100 0}

# The stand-in finds the drivers already stepped. The count after it
# takes every input but the clock, so A_WEN, skipped for its two drivers,
# is counted there. With the inverter resized to inv_16 by the stand-in,
# as a repair may do, A_MEN drops out of that count.
test spm_hooks-26 {post_grt runs the shared script after the sizing and counts the bank inputs again after it} -setup unit::ready -body {
  set found {}
  foreach run [list $spm::mixed $spm::repaired] {
    set output [dict get $run output]
    set order [lmap line [regexp -all -inline -line {^(?:spm_post_grt:|SHARED) .*$} $output] {
      lindex [split $line] 0
    }]
    regexp -line {^SHARED (.*)$} $output -> shared
    lappend found $order [dict get [lindex $shared 0] drive_climb] [lrange [spm::counts $output] 3 4] \
      [spm::master $output drive_invert]
  }
  list [expr {[unit::md5 $spm::route_hooks/flow/spm_top/post_grt.tcl] eq [unit::md5 $spm::flow/spm_top/post_grt.tcl]}] \
    {*}$found
} -result [list 1 {spm_post_grt: SHARED spm_post_grt:} sg13g2_buf_4 \
              [list 3 {{bank/A_DIN[47]} bank/A_MEN bank/A_WEN}] sg13g2_inv_1 \
              {spm_post_grt: SHARED spm_post_grt:} sg13g2_buf_4 [list 2 {{bank/A_DIN[47]} bank/A_WEN}] \
              sg13g2_inv_16]

# The stray cell keeps its place off the site grid
test spm_hooks-27 {post_grt takes no step and does not legalize when no bank input is over} -setup unit::ready -body {
  set output [dict get $spm::calm output]
  set over {}
  dict for {pin slew} [spm::tagged $spm::before_calm SLEW] {
    if {$slew > 0.428} {
      lappend over $pin
    }
  }
  list $over [spm::counts $output] [regexp -line {^SHARED } $output] \
    [expr {[spm::tagged $spm::before_calm CELL] eq [spm::tagged $output CELL]}]
} -result {{} {0 0 {} 0 {}} 1 1}

unit::end
