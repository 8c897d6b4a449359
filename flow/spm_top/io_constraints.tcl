#==============================================================================
# io_constraints.tcl  Scratchpad pins on the logic band's two ends
#==============================================================================
source $::env(SPM_FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The banks cover the north and south edges, so every pin stands on the
# west or east edge, within the logic band's height. Ports 0 and 1 take the
# lower and upper half of the west edge, ports 2 and 3 those of the east
# edge.
lassign [spm_logic_band $block] band_low band_high
set middle [expr {($band_low + $band_high) / 2}]
proc edge_region {edge low high} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%s:%.3f-%.3f" $edge [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
set regions [dict create \
    0 [edge_region left  $band_low $middle] \
    1 [edge_region left  $middle   $band_high] \
    2 [edge_region right $band_low $middle] \
    3 [edge_region right $middle   $band_high]]

#------------------------------------------------------------------------------
# Pins by port
#------------------------------------------------------------------------------
set widths [dict create req_valid 1 req_write 1 req_addr 12 req_wdata 32 \
                        req_ready 1 rsp_valid 1 rsp_rdata 32 rsp_corrected 1 rsp_uncorrectable 1]
set inputs  {req_valid req_write req_addr req_wdata}
set outputs {req_ready rsp_valid rsp_rdata rsp_corrected rsp_uncorrectable}
set known   {}
for {set port 0} {$port < 4} {incr port} {
    foreach direction {inputs outputs} {
        set group {}
        foreach bus [set $direction] {
            set width [dict get $widths $bus]
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend group "$bus\[[expr {$port * $width + $bit}]\]"
            }
        }
        dict set groups $port $direction $group
        lappend known {*}$group
    }
}

set port_control {clk_port clk_slow slow_mode rst_port_n bank_ready}
set bank_control {clk_bank rst_bank_n}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {$name ni $known && $name ni $port_control && $name ni $bank_control} {
        error "io_constraints.tcl: no edge planned for pin $name"
    }
}

#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------
for {set port 0} {$port < 4} {incr port} {
    set_io_pin_constraint -region [dict get $regions $port] \
        -pin_names [concat [dict get $groups $port inputs] [dict get $groups $port outputs]]
    set_io_pin_constraint -group -order -pin_names [dict get $groups $port inputs]
    set_io_pin_constraint -group -order -pin_names [dict get $groups $port outputs]
}
set_io_pin_constraint -region [edge_region left  $band_low $band_high] -pin_names $port_control
set_io_pin_constraint -region [edge_region right $band_low $band_high] -pin_names $bank_control
