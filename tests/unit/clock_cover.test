#==============================================================================
# clock_cover.test  Clock give-back on hand-set guides
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

# A bare block with GCells of 1000 DBU and guide boxes set by hand, in
# GCells, on M4 and M5 of the ASAP7 stack.
#
#   Net   Guide boxes                    GCells covered
#   clk   M4 columns 0..4 of row 2       M4 0..6 of row 2 (2..4 twice)
#         M4 columns 2..6 of row 2
#         M5 rows 2..3 of column 4       M5 4,2 and 4,3
#   clk2  M4 columns 4..5 of row 2       M4 4,2 and 5,2
#   data  M4 columns 0..7 of row 2       not a clock net
#
# Every M4 GCell of row 2 starts at 5 tracks except 5,2 at 1, and the M5
# GCells at 3, so the give-back is one track for each clock net covering
# a GCell, and 5,2 loses two tracks and stops at zero.

unit::setup {
  unit::load_package
  congrelief::reset
  congrelief::grid::reset

  read_lef $unit::flow/asap7/lef/asap7_tech_1x_201209.lef
  set db [ord::get_db]
  set tech [$db getTech]
  set block [odb::dbBlock_create [odb::dbChip_create $db $tech] cover]
  $block setDieArea [odb::new_Rect 0 0 8000 8000]
  set congrelief::grid::x_edges {0 1000 2000 3000 4000 5000 6000 7000}
  set congrelief::grid::y_edges {0 1000 2000 3000 4000 5000 6000 7000}

  proc guide {net layer c0 r0 c1 r1} {
    set object [$::tech findLayer $layer]
    odb::dbGuide_create $net $object $object \
      [odb::new_Rect [expr {$c0 * 1000}] [expr {$r0 * 1000}] \
         [expr {($c1 + 1) * 1000}] [expr {($r1 + 1) * 1000}]] 0
  }
  set clk [odb::dbNet_create $block clk]
  set clk2 [odb::dbNet_create $block clk2]
  set data [odb::dbNet_create $block data]
  guide $clk M4 0 2 4 2
  guide $clk M4 2 2 6 2
  guide $clk M5 4 2 4 3
  guide $clk2 M4 4 2 5 2
  guide $data M4 0 2 7 2
  set congrelief::grid::clock_nets [dict create clk $clk clk2 $clk2]

  set m4 {}
  for {set column 0} {$column <= 7} {incr column} {
    dict set m4 $column,2 5
  }
  dict set m4 5,2 1
  set grid [dict create use [dict create M4 $m4 M5 {4,2 3 4,3 3 4,4 3}]]
  set given [congrelief::grid::subtract_clock_usage $grid]

  proc use_of {layer key} {
    if {[dict exists $::given use $layer $key]} {
      return [dict get $::given use $layer $key]
    }
    return 0
  }
}

test clock_cover-1 {overlapping boxes of one net give back once, last GCell included} -setup unit::ready -body {
  lmap column {0 1 2 3 6 7} {use_of M4 $column,2}
} -result {4 4 4 4 4 5}

test clock_cover-2 {each clock net gives back its own track} -setup unit::ready -body {
  use_of M4 4,2
} -result 3

test clock_cover-3 {usage stops at zero} -setup unit::ready -body {
  list [use_of M4 5,2] [dict exists $given use M4 5,2]
} -result {0 0}

test clock_cover-4 {a vertical box gives back on both end GCells and no further} -setup unit::ready -body {
  list [use_of M5 4,2] [use_of M5 4,3] [use_of M5 4,4]
} -result {2 2 3}

unit::end
