#==============================================================================
# floorplan_pockets.test  Macro overlaps and pockets in the floorplan check
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  set check [unit::require_file [file join $unit::root flow check_floorplan.tcl]]
  set full_plan [unit::require_file [file join $unit::root flow floorplan_plan.tcl]]
  set drop_plan [unit::require_file [file join $unit::root flow floorplan_plan_drop.tcl]]
  set builder [unit::require_file [file join $unit::here floorplan router_macros.tcl]]

  # A router floorplan in its own openroad process, the SRAMs placed by
  # the flow's macro_place.tcl with the given plan
  proc router_block {name core mesh plan {placer flow}} {
    set spec [unit::write_file [unit::path $name.spec] [dict create core $core mesh $mesh \
      host fakeram7_128x64 plan $plan channel 2.97 placer $placer out [unit::path $name.odb]]]
    set log [unit::path $name.build.log]
    if {[catch {exec env ROUTER_BLOCK=$spec openroad -exit -no_init -threads 1 $::builder > $log 2>@1}]} {
      error "building $name failed: [unit::tail_of $log 20]"
    }
    return [unit::path $name.odb]
  }

  # The check on a database, with the drop's pocket rule unless told
  # otherwise; returns its status and what it printed
  proc floorplan_check {odb name {settings {}}} {
    set settings [dict merge [dict create \
      MACRO_PLACE_HALO "2 2" POCKET_MIN_WIDTH 34.88 POCKET_EDGES "top 1 right 1 bottom 1 left 1" \
      REPORTS_DIR [unit::path ${name}_reports] BLOCK_AREA_GROWTH 0.0644 BLOCK_ROW_FILL 0.95 \
      TAP_CELL_NAME TAPCELL_ASAP7_75t_R] $settings]
    file mkdir [dict get $settings REPORTS_DIR]
    set script ""
    dict for {key value} $settings {
      if {$value eq "-"} {
        append script "unset -nocomplain ::env($key)\n"
      } else {
        append script "set ::env($key) [list $value]\n"
      }
    }
    append script "if {\[catch {source [list $::check]} message\]} {puts \"CHECK FAILED: \$message\"}\n"
    set output [unit::on_db $odb $script $name]
    return [dict create failed [regexp {CHECK FAILED} $output] output $output]
  }

  # Cores of the drop at 76% and 80% and of the full set at 73%, as the
  # floorplan stage makes them
  set drop_76 {131.004 130.68}
  set drop_80 {127.656 127.44}
  set full_73 {115.182 115.02}

  set mixed   [router_block mixed   $drop_76 fakeram_256x64  $full_plan plan]
  set refused [unit::attempt {router_block refused $drop_76 fakeram_256x64 $full_plan}]
  set drop    [router_block drop    $drop_76 fakeram_256x64  $drop_plan]
  set crowded [router_block crowded $drop_80 fakeram_256x64  $drop_plan]
  set full    [router_block full    $full_73 fakeram7_128x64 $full_plan]
}

#------------------------------------------------------------------------------
# Tests
#------------------------------------------------------------------------------

# The full set's arrangement puts bank 0 of the west and east columns 2C + h
# above the core edge and bank 1 C + h below the top, which leaves
# Y - 3C - 3h = 4.2 um for two 42 um banks at 76%.
test floorplan_check-1 {the full set's arrangement with the drop's banks fails on overlaps} -setup unit::ready -body {
  set result [floorplan_check $mixed mixed]
  set pairs {}
  set pattern {^u_router\.(g_mesh_in\[\d\]\S*g_bank\[\d\])\S* and u_router\.(g_mesh_in\[\d\]\S*g_bank\[\d\])\S* overlap}
  foreach {- first second} [regexp -all -inline -line $pattern [dict get $result output]] {
    lappend pairs [list [regsub {\..*g_bank} $first :] [regsub {\..*g_bank} $second :]]
  }
  list [dict get $result failed] [lsort $pairs]
} -result {1 {{{g_mesh_in[1]:[0]} {g_mesh_in[1]:[1]}} {{g_mesh_in[3]:[0]} {g_mesh_in[3]:[1]}}}}

test floorplan_check-6 {the flow's macro placement stops on the same overlap} -setup unit::ready -body {
  list [expr {[dict exists $refused status] && [dict get $refused status] eq "error"}] \
    [regexp {MPL-0041.*g_mesh_in\[1\].*g_bank\[1\].*overlap} [dict get $refused output]]
} -result {1 1}

test floorplan_check-2 {the drop's arrangement passes at 76%, one pocket on every edge} -setup unit::ready -body {
  set result [floorplan_check $drop drop]
  list [dict get $result failed] [regexp -all -line {^(top|right|bottom|left) +1 of  1 } [dict get $result output]] \
    [regexp {overlap by} [dict get $result output]]
} -result {0 4 0}

# At 80% the west, east and south pockets are Y - 2C - 2h - 4 = 33.5 um
test floorplan_check-3 {the drop's arrangement fails at 80% on pockets narrower than 34.88 um} -setup unit::ready -body {
  set result [floorplan_check $crowded crowded]
  set output [dict get $result output]
  list [dict get $result failed] [regexp {overlap by} $output] \
    [lsort [regexp -all -inline {(?:left|right|bottom|top)(?= holds 0 pockets)} $output]]
} -result {1 0 {bottom left right}}

test floorplan_check-4 {the full set's own arrangement passes at 73%} -setup unit::ready -body {
  set result [floorplan_check $full full]
  list [dict get $result failed] [regexp -all -line {^(top|right|bottom|left) +1 of  1 } [dict get $result output]]
} -result {0 4}

test floorplan_check-5 {the check fails without its pocket rule} -setup unit::ready -body {
  set result [floorplan_check $drop unset [dict create POCKET_EDGES -]]
  list [dict get $result failed] [regexp {POCKET_EDGES is not set} [dict get $result output]]
} -result {1 1}

unit::end
