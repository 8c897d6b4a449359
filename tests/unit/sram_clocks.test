#==============================================================================
# sram_clocks.test  SRAM clock pins joined to the built tree
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  set pre_cts  [unit::require_file [file join $unit::root flow pre_cts.tcl]]
  set post_cts [unit::require_file [file join $unit::root flow post_cts.tcl]]
  set util     [unit::require_file $::env(FLOW_HOME)/scripts/util.tcl]
  set srams    {ram0 clk ram1 clk ram2 clk_ni}

  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # Two clocks, each with enough registers for the tree builder to cluster
  # them under leaf buffers. The clk_ni registers are packed below ram2, so
  # that the nearest leaf to ram2 belongs to the other tree, and ram0 and
  # ram1 stand in opposite halves of the clk tree. Every SRAM input is read
  # from a register of its own clock.
  set wiring [unit::write_file [unit::path wiring.tcl] {
    set block [ord::get_db_block]
    set clocks [dict create clk [$block findNet clk] clk_ni [blocks::port clk_ni INPUT]]
    [dict get $clocks clk_ni] setSigType CLOCK
    set domains {}
    foreach inst [$block getInsts] {
      if {![regexp {^reg_(\d+)$} [$inst getName] -> index]} {
        continue
      }
      set clock [expr {$index < 210 ? "clk_ni" : "clk"}]
      blocks::connect $inst CLK [dict get $clocks $clock]
      set q [blocks::net reg_${index}_q]
      blocks::connect $inst QN $q
      dict lappend domains $clock $q
      if {$clock eq "clk_ni"} {
        dict set ::blocks::where $inst [list [expr {60.0 + rand() * 50.0}] [expr {10.0 + rand() * 45.0}]]
      }
    }
    foreach {ram clock} {ram0 clk ram1 clk ram2 clk_ni} {
      set inst [$block findInst $ram]
      blocks::connect $inst clk [dict get $clocks $clock]
      set sources [dict get $domains $clock]
      set index 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"
            && [[$iterm getMTerm] getName] ne "clk"} {
          $iterm connect [lindex $sources [expr {$index % [llength $sources]}]]
          incr index
        }
      }
    }
  }]
  set placed [unit::build_block sram_block [dict create \
    die {120 120} core {1.08 1.08 118.92 118.92} flops 460 cells 600 route 0 seed 7 reach 2.5 \
    macros {{ram0 fakeram7_64x21 20 20 R0} {ram1 fakeram7_64x21 85 85 R0} {ram2 fakeram7_64x21 80 60 R0}} \
    before_place [list $wiring]]]

  # Clocks are propagated once the flow marks the tree built
  set sdc [unit::write_file [unit::path sram_clocks.sdc] {
    create_clock -name clk    -period 400 [get_ports clk]
    create_clock -name clk_ni -period 600 [get_ports clk_ni]
    set_clock_groups -asynchronous -group clk -group clk_ni
    set_clock_uncertainty -setup 30 [all_clocks]
    set_clock_uncertainty -hold  10 [all_clocks]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set_input_delay  80 -clock clk [get_ports in_*]
    set_output_delay 80 -clock clk [get_ports out_*]
  }]
  set fast_liberty [unit::liberty asap7 fast fakeram7_64x21]

  #------------------------------------------------------------------------------
  # Tree stage
  #------------------------------------------------------------------------------

  # The steps of the flow's cts.tcl with its timing repair skipped, as the
  # router's configuration sets it, and both hooks sourced through ORFS's
  # own source_step_tcl. The database is written once before POST_CTS_TCL.
  # A buffer every 20 um (the flow's CTS_BUF_DISTANCE) gives the clk tree
  # a level between its root buffer and the leaves' parents, as the
  # router's larger trees have, so that two levels up differs by branch.
  set tree [unit::path tree.odb]
  set joined [unit::path joined.odb]
  set script ""
  foreach file $fast_liberty {
    append script "read_liberty [list $file]\n"
  }
  append script [string map [list @UTIL@ $util @REPORTS@ [unit::path reports] @SDC@ $sdc \
                               @PRE@ $pre_cts @POST@ $post_cts @RC@ [unit::rc_script asap7] \
                               @TREE@ $tree @JOINED@ $joined] {
    file mkdir @REPORTS@
    set ::env(REPORTS_DIR)        @REPORTS@
    set ::env(BLOCK_SDC_FILE)     @SDC@
    set ::env(PRE_CTS_TCL)        @PRE@
    set ::env(POST_CTS_TCL)       @POST@
    set ::env(HOLD_SLACK_MARGIN)  10
    set ::env(SETUP_SLACK_MARGIN) 0
    source @UTIL@
    read_sdc @SDC@
    source @RC@

    source_step_tcl PRE CTS
    repair_clock_inverters
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 20
    estimate_parasitics -placement
    detailed_placement
    estimate_parasitics -placement
    write_db @TREE@

    source_step_tcl POST CTS
    write_db @JOINED@
  }]
  unit::on_db $placed $script tree_stage

  # Arrival of the rising edge at a pin, midway between early and late,
  # in ps at the fast corner with propagated clocks
  set arrivals [unit::on_db $joined [string cat \
    [join [lmap file $fast_liberty {list read_liberty $file}] "\n"] "\n" \
    [string map [list @SDC@ $sdc @RC@ [unit::rc_script asap7]] {
      set ::clock_tree_built 1
      read_sdc @SDC@
      source @RC@
      estimate_parasitics -placement
      proc arrival {pin} {
        set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
        set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
        set late  [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
        return [expr {($early + $late) / 2 * 1e12}]
      }
      foreach clock {clk clk_ni} {
        foreach pin [get_pins reg_*/CLK] {
          if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
            puts [format "REGISTER %s %s %.3f" $clock [get_full_name $pin] [arrival $pin]]
          }
        }
      }
      foreach ram {ram0 ram1 ram2} {
        puts [format "SRAM %s %.3f" $ram [arrival [get_pins $ram/clk]]]
      }
    }]] arrivals]

  #------------------------------------------------------------------------------
  # Tree readers
  #------------------------------------------------------------------------------

  # Input or output net of a buffer
  proc buffer_net {inst direction} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {($direction eq "in" && [$iterm isInputSignal])
          || ($direction eq "out" && [$iterm isOutputSignal])} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # The nets from a leaf buffer's output up to its tree's root net, which
  # no clock buffer drives
  proc chain_of {leaf} {
    set nets [list [buffer_net $leaf out]]
    while 1 {
      set driver [[lindex $nets end] getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        return $nets
      }
      lappend nets [buffer_net [$driver getInst] in]
    }
  }

  # Leaf buffers of the tree at the pin's clock, nearest first, each as
  # {distance name chain} in DBU, measured from the pin's centre to the
  # leaf's origin as post_cts.tcl measures it
  proc leaves_near {block iterm root} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
      }
      set chain [lmap net [chain_of $inst] {$net getName}]
      if {$root ne "" && [lindex $chain end] ne $root} {
        continue
      }
      lassign [$inst getLocation] leaf_x leaf_y
      lappend found [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] [$inst getName] $chain]
    }
    return [lsort -integer -index 0 $found]
  }

  # The tree before the hook: per SRAM its nearest own leaf, that leaf's
  # chain of nets and master, the net two levels up or the chain's top,
  # and the root of the nearest leaf of any tree
  set db [unit::open_db $tree]
  set block [unit::block_of $db]
  set before {}
  foreach {ram clock} $srams {
    set iterm [[$block findInst $ram] findITerm clk]
    set own [lindex [leaves_near $block $iterm $clock] 0]
    set any [lindex [leaves_near $block $iterm ""] 0]
    set chain [lindex $own 2]
    dict set before $ram [dict create leaf [lindex $own 1] chain $chain \
      source [lindex $chain [expr {min(2, [llength $chain] - 1)}]] \
      master [[[$block findInst [lindex $own 1]] getMaster] getName] \
      nearest_root [lindex $any 2 end]]
  }
  set tree_insts [lmap inst [$block getInsts] {$inst getName}]
  unit::close_db $db

  set placement_violations [unit::placement_violations $joined joined_placement]
}

#------------------------------------------------------------------------------
# Tests
#------------------------------------------------------------------------------

# The leaves sit under at least two more buffers, so two levels up is a
# net inside the tree, ram0 and ram1 take different ones, and the nearest
# leaf to ram2 is on the other tree.
test sram_clocks-1 {the block covers deep branches and a nearer leaf of the other clock} -setup unit::ready -body {
  set found {}
  dict for {ram entry} $before {
    lappend found $ram [expr {[llength [dict get $entry chain]] >= 4}]
  }
  lappend found [expr {[dict get $before ram0 source] ne [dict get $before ram1 source]}]
  lappend found [dict get $before ram2 nearest_root]
} -result {ram0 1 ram1 1 ram2 1 1 clk}

test sram_clocks-2 {every SRAM clock pin is driven by a new buffer of its own} -setup unit::ready -body {
  set problems {}
  set db [unit::open_db $joined]
  set block [unit::block_of $db]
  set index_seen {}
  foreach {ram clock} $srams {
    set net [[[$block findInst $ram] findITerm clk] getNet]
    if {$net eq "NULL"} {
      lappend problems "$ram/clk is unconnected"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend problems "$ram/clk on [$net getName] has no driving cell"
      continue
    }
    set buffer [$driver getInst]
    set name [$buffer getName]
    set index ""
    if {$name in $tree_insts} {
      lappend problems "$ram/clk is driven by $name of the tree"
    }
    if {![regexp "^clkbuf_sram_(\\d+)_$clock\$" $name -> index] || $index in $index_seen} {
      lappend problems "$ram/clk is driven by $name"
    }
    lappend index_seen $index
    if {[$net getName] ne "clknet_sram_${index}_$clock"} {
      lappend problems "$ram/clk is on net [$net getName]"
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    if {$loads ne [list $ram/clk] || [llength [$net getBTerms]] > 0} {
      lappend problems "$name drives $loads"
    }
    if {[[$buffer getMaster] getName] ne [dict get $before $ram master]} {
      lappend problems "$name is a [[$buffer getMaster] getName], the leaves [dict get $before $ram master]"
    }
    if {[$net getSigType] ne "CLOCK"} {
      lappend problems "[$net getName] is [$net getSigType]"
    }
  }
  unit::close_db $db
  set problems
} -result {}

# Levels count from the leaf's output net. The chain ends at the root
# net, so a shallower tree gives its top net.
test sram_clocks-3 {each buffer is driven from two levels above the nearest leaf of its own tree} -setup unit::ready -body {
  set found {}
  set db [unit::open_db $joined]
  set block [unit::block_of $db]
  foreach {ram clock} $srams {
    set expected [dict get $before $ram source]
    set buffer [[[[$block findInst $ram] findITerm clk] getNet] getFirstOutput]
    set source ""
    if {$buffer ne "NULL"} {
      set source [[buffer_net [$buffer getInst] in] getName]
    }
    if {$source ne $expected} {
      lappend found "$ram on $source, not $expected above [dict get $before $ram leaf]"
    }
  }
  unit::close_db $db
  set found
} -result {}

test sram_clocks-4 {the buffers are placed legally beside their pins} -setup unit::ready -body {
  set problems {}
  set db [unit::open_db $joined]
  set block [unit::block_of $db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach {ram clock} $srams {
    set iterm [[$block findInst $ram] findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      lappend problems "$ram/clk has no driving cell"
      continue
    }
    set buffer [$driver getInst]
    set box [$buffer getBBox]
    if {[$buffer getPlacementStatus] ne "PLACED"} {
      lappend problems "[$buffer getName] is [$buffer getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "[$buffer getName] lies outside the core"
    }
    foreach macro $macros {
      set other [$macro getBBox]
      if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin]
          && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
        lappend problems "[$buffer getName] overlaps [$macro getName]"
      }
    }

    # The rows stop 2 um short of each macro, so the buffer stands a few
    # microns from the pin
    set pin [$iterm getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0)
                         + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
    if {$distance > 5.0} {
      lappend problems [format "%s stands %.2f um from %s/clk" [$buffer getName] $distance $ram]
    }
  }
  unit::close_db $db
  lappend problems $placement_violations
} -result {0}

test sram_clocks-5 {each SRAM is clocked ahead of its registers' mean at the fast corner} -setup unit::ready -body {
  set found {}
  foreach {ram clock} $srams {
    set times [lmap {- pin time} [regexp -all -inline -line "^REGISTER $clock (\\S+) (\\S+)\$" $arrivals] {
      set time
    }]
    if {![regexp -line "^SRAM $ram (\\S+)\$" $arrivals -> sram] || [llength $times] == 0} {
      lappend found "$ram not timed"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %.1f ps against the mean %.1f ps of %d registers" $ram $sram $mean [llength $times]]
    lappend found $ram [expr {$sram < $mean}]
  }
  set found
} -result {ram0 1 ram1 1 ram2 1}

unit::end
