#==============================================================================
# pre_final_report.tcl  Upper-metal resistance and parasitics per corner
#==============================================================================

# ASAP7's platform gives M8 and M9 no resistance, which stops the drop
# analysis (PSM-0021). These are the extraction rules' values. Other kits
# have no such layers.
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# The stock report reads the extracted SPEF once, with no corner, and the
# fast corner then times with other parasitics than the slow one. A read
# without a corner is therefore made once for every corner. A -name must not
# be given, because a named set is left out of the corner's timing.
proc ::read_spef {args} {
    if {"-corner" in $args} {
        return [::sta::read_spef {*}$args]
    }
    foreach corner [sta::scenes] {
        ::sta::read_spef -corner $corner {*}$args
    }
}
