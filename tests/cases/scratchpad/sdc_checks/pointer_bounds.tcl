#==============================================================================
# pointer_bounds.tcl  Scratchpad FIFO crossing bounds in one mode
#==============================================================================
# Run by run.sh in sta, with its inputs in the environment.

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
set netlist  $::env(SPM_NETLIST)
set sdc_file $::env(SPM_SDC)
set mode     $::env(SPM_MODE)

foreach lib $::env(SPM_LIBS) { read_liberty $lib }
read_verilog $netlist
link_design spm_top
read_sdc $sdc_file

set errors 0
proc fail {message} {
    incr ::errors
    if {$::errors <= 8} { puts "  error: $message" }
}

#------------------------------------------------------------------------------
# Clocks of the mode
#------------------------------------------------------------------------------
set port_clock [expr {$mode eq "func" ? "clk_port" : "clk_slow"}]
set bank_clock clk_bank
foreach clock [list $port_clock $bank_clock] {
    if {[get_clocks -quiet $clock] eq ""} {
        puts "$mode: clock $clock not created by [file tail $sdc_file]"
        puts "bounds: FAIL"
        exit 1
    }
    set period($clock) [get_property [get_clocks $clock] period]
}
set other($port_clock) $bank_clock
set other($bank_clock) $port_clock
set smaller [expr {min($period($port_clock), $period($bank_clock))}]
puts [format "%s: %s %.3f ns, %s %.3f ns, pointers bounded by %.3f ns" \
          $mode $port_clock $period($port_clock) $bank_clock $period($bank_clock) $smaller]

# Registers of each clock, by instance name
foreach clock [list $port_clock $bank_clock] {
    foreach cell [all_registers -cells -clock $clock] {
        set domain([get_full_name $cell]) $clock
    }
}

#------------------------------------------------------------------------------
# Path helpers
#------------------------------------------------------------------------------
# The max-delay value of a path-delay end, in ns: OpenSTA's required time
# is the value less the endpoint's setup, and no uncertainty is taken.
proc path_bound {end} {
    if {![$end is_path_delay]} { return "" }
    return [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
}

proc start_instance {end} {
    return [get_full_name [[[[$end path] start_path] pin] instance]]
}

proc end_instance {end} {
    return [get_full_name [[$end pin] instance]]
}

proc same_value {a b} {
    return [expr {$a ne "" && abs($a - $b) < 1e-4}]
}

proc describe {bound} {
    return [expr {$bound eq "" ? "a clock check" : [format "%.3f ns" $bound]}]
}

# Worst path to every endpoint from the given startpoints, several
# startpoints an endpoint
proc crossing_paths {from to} {
    return [find_timing_paths -path_delay max -from $from -to $to \
                -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint]
}

#------------------------------------------------------------------------------
# Pointer registers
#------------------------------------------------------------------------------
# Each FIFO pointer with the clock that launches it. The synchronizer of a
# pointer is named after it, in the other clock's domain.
set pointers [list \
    u_req_fifo.u_wr_ptr $port_clock \
    u_rsp_fifo.u_rd_ptr $port_clock \
    u_req_fifo.u_rd_ptr $bank_clock \
    u_rsp_fifo.u_wr_ptr $bank_clock]

foreach {pointer clock} $pointers {
    set cells [get_cells -quiet *$pointer.*]
    set registers {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![info exists domain($name)]} continue
        if {$domain($name) ne $clock} { fail "$name is clocked by $domain($name), not $clock" }
        lappend registers $cell
    }
    set pointer_cells($pointer) $registers
    if {![llength $registers]} { fail "no register matches *$pointer.*" }
}

#------------------------------------------------------------------------------
# Pointer to synchronizer
#------------------------------------------------------------------------------
# Every path from a pointer register into the other domain must end at that
# pointer's synchronizer and be bounded by the smaller period.
foreach {pointer clock} $pointers {
    set crossing {}
    set count 0
    if {[llength $pointer_cells($pointer)]} {
        foreach end [crossing_paths $pointer_cells($pointer) [get_clocks $other($clock)]] {
            set start [start_instance $end]
            set target [end_instance $end]
            set bound [path_bound $end]
            incr count
            dict set crossing $start 1
            if {![string match "*${pointer}_sync.meta_q*" $target]} {
                fail "$start reaches $target, which is no synchronizer of $pointer"
            }
            if {![same_value $bound $smaller]} {
                fail "$start to $target bounded by [describe $bound], not [format %.3f $smaller] ns"
            }
        }
    }
    puts [format "  %-22s %-8s %3d registers, %3d crossing, %3d paths" \
              *$pointer.* $clock [llength $pointer_cells($pointer)] [dict size $crossing] $count]
    set crossing_count($pointer) [dict size $crossing]
    incr direction_count($clock) [dict size $crossing]
}

# A pointer whose synchronizer synthesis removed (an unread full flag) does
# not cross, but each direction must keep at least one that does.
foreach clock [list $port_clock $bank_clock] {
    if {![info exists direction_count($clock)] || !$direction_count($clock)} {
        fail "no pointer register crosses from $clock to $other($clock)"
    }
}

# Every synchronizer bit must be reached from its pointer, so that a pointer
# register missed by the patterns shows here.
foreach {pointer clock} $pointers {
    set bits 0
    set reached 0
    foreach cell [get_cells -quiet *${pointer}_sync.meta_q*] {
        set name [get_full_name $cell]
        incr bits
        set found 0
        foreach end [crossing_paths [get_clocks $clock] $cell] {
            set start [start_instance $end]
            if {![info exists domain($start)] || $domain($start) ne $clock} continue
            set bound [path_bound $end]
            if {![string match "*$pointer.*" $start]} {
                fail "$name is reached from $start, which is not $pointer"
            } elseif {![same_value $bound $smaller]} {
                fail "$start to $name bounded by [describe $bound], not [format %.3f $smaller] ns"
            } else {
                set found 1
            }
        }
        if {$found} { incr reached } else { fail "$name is reached from no $pointer register within $smaller ns" }
    }
    if {!$bits && !$crossing_count($pointer)} {
        puts [format "  %-22s no synchronizer in the netlist, %s does not cross" *${pointer}_sync.meta_q* $pointer]
        continue
    }
    puts [format "  %-22s %3d of %3d synchronizer bits reached within %.3f ns" \
              *${pointer}_sync.meta_q* $reached $bits $smaller]
}

#------------------------------------------------------------------------------
# Data words
#------------------------------------------------------------------------------
# The words are read a whole receiving period after the pointer shows them,
# so they keep that bound.
foreach {fifo clock} [list u_req_fifo $port_clock u_rsp_fifo $bank_clock] {
    set receiving $other($clock)
    set words [get_cells -quiet *$fifo.mem*]
    set count 0
    set wrong 0
    if {[llength $words]} {
        foreach end [crossing_paths $words [get_clocks $receiving]] {
            incr count
            set bound [path_bound $end]
            if {![same_value $bound $period($receiving)]} {
                incr wrong
                fail "[start_instance $end] to [end_instance $end] bounded by [describe $bound], not [format %.3f $period($receiving)] ns"
            }
        }
    }
    puts [format "  %-22s %3d words, %4d paths into %s, %d not bounded by %.3f ns" \
              *$fifo.mem* [llength $words] $count $receiving $wrong $period($receiving)]
    if {!$count} { fail "no word of $fifo reaches $receiving" }
}

if {$errors} {
    puts "bounds: FAIL, $errors errors"
    exit 1
}
puts "bounds: pass"
