#==============================================================================
# floorplan_check.test  Floorplan check on macro overlaps and row fill
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  set check [unit::require_file [file join $unit::root flow check_rows.tcl]]

  # Two macros apart on each kit, rows cut around them
  set blocks [dict create \
    ihp [unit::build_block check_ihp {
      kit ihp die {1700 220} core {5.28 5.04 1694.88 214.2} halo 5 cells 300 flops 30
      reach 60 route 0
      macros {{ram0 RM_IHPSG13_1P_64x64_c2_bm_bist 50 60 R0}
              {ram1 RM_IHPSG13_1P_64x64_c2_bm_bist 880 60 MY}}
    }] \
    asap7 [unit::build_block check_asap7 {
      kit asap7 die {40 30} core {1.08 1.08 38.92 28.92} cells 400 flops 30 reach 3 route 0
      macros {{ram0 fakeram7_64x21 10.0 9.0 R0} {ram1 fakeram7_64x21 24.0 9.0 MY}}
    }]]

  # Runs the check on a block after an edit, with the flow's settings, and
  # returns {status report message}: status 0 when the check passed
  proc run_check {kit name edit {growth 0.20}} {
    set reports [unit::path reports_$name]
    file mkdir $reports
    set script [string map [list @REPORTS@ $reports @GROWTH@ $growth @CHECK@ $::check] {
      set ::env(REPORTS_DIR) @REPORTS@
      set ::env(BLOCK_AREA_GROWTH) @GROWTH@
      set ::env(BLOCK_ROW_FILL) 0.95
    }]
    append script $edit "\n" "source [list $::check]\n"
    set status [catch {unit::on_db [dict get $::blocks $kit] $script check_$name} message]
    set report ""
    foreach file [glob -nocomplain -directory $reports *_row_fill.rpt] {
      append report [unit::read_file $file]
    }
    return [list $status $report $message]
  }

  # The second macro moved onto the first, half its width along
  set overlap {
    set block [ord::get_db_block]
    set first [$block findInst ram0]
    set second [$block findInst ram1]
    lassign [$first getLocation] x y
    $second setPlacementStatus PLACED
    $second setLocation [expr {$x + [[$first getMaster] getWidth] / 2}] $y
    $second setPlacementStatus FIRM
  }

  # One row with room for half the cells in place of all rows, as a ramp
  # step with far too few rows
  set few_rows {
    set block [ord::get_db_block]
    set first [lindex [$block getRows] 0]
    set site [$first getSite]
    set origin [$first getOrigin]
    set area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
    set sites [expr {int($area / 2 / [$site getHeight] / [$site getWidth])}]
    odb::dbRow_create $block ROW_LEFT $site {*}$origin R0 HORIZONTAL $sites [$site getWidth]
  }
}

#------------------------------------------------------------------------------
# Tests
#------------------------------------------------------------------------------

test floorplan_check-1 {IHP block with macros apart and room in the rows passes} -setup unit::ready -body {
  lassign [run_check ihp ihp_good {}] status report
  list $status [regexp {macro overlaps\s+0\n} $report] [regexp {fill final, estimate\s+[0-9.]+ %} $report]
} -result {0 1 1}

test floorplan_check-2 {IHP block with two overlapping macros fails} -setup unit::ready -body {
  lassign [run_check ihp ihp_overlap $overlap] status report message
  list $status [regexp {macro overlaps\s+1\n} $report] \
    [regexp {1 pairs of macros overlap, first ram0 and ram1} $message]
} -result {1 1 1}

test floorplan_check-3 {IHP step with too few rows fails on the row fill} -setup unit::ready -body {
  lassign [run_check ihp ihp_few_rows $few_rows] status report message
  list $status [regexp {exceeds 95% of the free rows} $message]
} -result {1 1}

test floorplan_check-4 {IHP block fails on the fill once growth takes it past 95%} -setup unit::ready -body {
  # The good block's estimate, raised until it just passes the limit
  lassign [run_check ihp ihp_measure {}] status report
  regexp {cells (?:to place|placed)\s+([0-9.]+) um2} $report -> cells
  regexp {rows free\s+([0-9.]+) um2} $report -> free
  set growth [expr {0.95 * $free / $cells - 1 + 0.001}]
  lassign [run_check ihp ihp_growth {} $growth] status report message
  list $status [regexp {exceeds 95% of the free rows} $message]
} -result {1 1}

test floorplan_check-5 {ASAP7 block with taps passes, and fails once two macros overlap} -setup unit::ready -body {
  lassign [run_check asap7 asap7_good {}] good good_report
  lassign [run_check asap7 asap7_overlap $overlap] bad bad_report message
  list $good [regexp {taps and end caps\s+[1-9][0-9.]* um2} $good_report] \
    $bad [regexp {pairs of macros overlap} $message]
} -result {0 1 1 1}

unit::end
