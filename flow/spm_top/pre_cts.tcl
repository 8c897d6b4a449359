#==============================================================================
# pre_cts.tcl  Clocked bank pins off the clock net before the tree
#==============================================================================
# The shared script (flow/pre_cts.tcl) takes off every macro pin that
# Liberty calls a clock. The banks' BIST clock pins are tied off, on nets
# of signal type, so those go back on their nets. The shared script is also read
# by the router's stamped layouts, so this step stands here.
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend unclocked $iterm
        }
    }
}

source [file join [file dirname [info script]] .. pre_cts.tcl]

set kept {}
set restored 0
foreach entry $::router_sram_clocks {
    lassign $entry iterm net_name
    if {$iterm in $unclocked} {
        $iterm connect [[ord::get_db_block] findNet $net_name]
        incr restored
    } else {
        lappend kept $entry
    }
}
set ::router_sram_clocks $kept
if {[llength $kept] == 0} {
    error "pre_cts.tcl: no clocked bank pin taken off"
}
puts "pre_cts: $restored pins that carry no clock put back, [llength $kept] taken off"
