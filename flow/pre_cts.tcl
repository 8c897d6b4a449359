#==============================================================================
# pre_cts.tcl  SRAM clock pins off the clock net before the tree
#==============================================================================

# The tree builder puts the SRAMs on a macro tree of their own, balanced
# apart from the registers with no regard to the SRAMs' hold time. Their
# clock pins are therefore taken off the net here and clocked ahead of the
# register tree in post_cts.tcl.
set ::router_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne "" && [get_property $pin is_clock]} {
            lappend ::router_sram_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "pre_cts: [llength $::router_sram_clocks] SRAM clock pins taken off their clock nets"
