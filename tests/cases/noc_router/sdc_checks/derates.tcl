#==============================================================================
# derates.tcl  Router SDC cell derates on every SRAM of one set
#==============================================================================
# Run by run.sh in sta, with its inputs in the environment.

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
set set_name  $::env(ROUTER_SET)
set sdc_file  $::env(ROUTER_SDC)
set srams     $::env(ROUTER_SRAMS)
set data_bits $::env(ROUTER_DW)
set vcs       $::env(ROUTER_VCS)
set netlist   [file join $::env(ROUTER_BUILD) $set_name.v]

set errors 0
proc fail {message} {
    incr ::errors
    if {$::errors <= 6} { puts "  error: $message" }
}

#------------------------------------------------------------------------------
# SRAM instances
#------------------------------------------------------------------------------
# Instance paths and masters of every SRAM in each set, and the clock that
# drives them (router or ni)
set mesh_banks {}
foreach port {0 1 2 3} {
    foreach bank {0 1} {
        lappend mesh_banks "u_router.g_mesh_in\[$port\].u_input.g_sram.u_buffer.g_bank\[$bank\].u_sram"
    }
}
set ni_banks {u_ni.u_rx.g_bank[0].u_sram u_ni.u_rx.g_bank[1].u_sram}

set instances {}
switch $set_name {
    noc_router {
        foreach bank $mesh_banks { lappend instances $bank.g_128x64.u_macro fakeram7_128x64 router }
        foreach bank $ni_banks   { lappend instances $bank.g_128x64.u_macro fakeram7_128x64 ni }
    }
    noc_router_drop {
        foreach bank $mesh_banks { lappend instances $bank.genblk1.g_256x64.u_macro fakeram_256x64 router }
        foreach bank $ni_banks   { lappend instances $bank.g_128x64.u_macro fakeram7_128x64 ni }
    }
    noc_router_small {
        foreach bank $ni_banks   { lappend instances $bank.g_64x21.u_macro fakeram7_64x21 ni }
    }
    default {
        puts "derates: FAIL, unknown set $set_name"
        exit 1
    }
}

# The flow must load a view of every master, and every master it loads
# must be placed here.
set masters {}
foreach {instance master clock} $instances { dict set masters $master 1 }
foreach master [dict keys $masters] {
    if {$master ni $srams} { fail "$master is not among the set's SRAMs ($srams)" }
}
foreach master $srams {
    if {![dict exists $masters $master]} { fail "$master of the set has no instance in the check" }
}

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
# The router top's ports, the clock multiplexer of the RTL, the pointer
# registers that the SDC names, and each SRAM with a flop on its first read
# bit. A flop, a buffer and a flop stand for the standard cells.
set flit_bits [expr {$data_bits + int(ceil(log($vcs) / log(2))) + 2}]
set flop DFFHQNx1_ASAP7_75t_R
set out [open $netlist w]
puts $out "module noc_router_top ("
puts $out "  input clk_core, clk_slow, clk_ni, slow_mode, rst_core_n, rst_ni_n,"
puts $out "  input \[1:0\] node_x, node_y,"
puts $out "  input \[3:0\] link_in_valid, output \[[expr {4 * $flit_bits - 1}]:0\] link_out_flit,"
puts $out "  input \[[expr {4 * $flit_bits - 1}]:0\] link_in_flit, output \[3:0\] link_out_valid,"
puts $out "  output \[[expr {4 * $vcs - 1}]:0\] link_in_credit, input \[[expr {4 * $vcs - 1}]:0\] link_out_credit,"
puts $out "  input host_tx_valid, output host_tx_ready, input \[3:0\] host_tx_dest,"
puts $out "  input \[[expr {$data_bits - 1}]:0\] host_tx_data, input host_tx_last,"
puts $out "  output host_rx_valid, input host_rx_ready, output \[3:0\] host_rx_src,"
puts $out "  output \[[expr {$data_bits - 1}]:0\] host_rx_data, output host_rx_last"
puts $out ");"
puts $out "  wire router_clock, select_func;"
puts $out "  INVx2_ASAP7_75t_R \\u_clock_mux.u_select_inv  (.A(slow_mode), .Y(select_func));"
puts $out "  AO22x2_ASAP7_75t_R \\u_clock_mux.u_mux  (.A1(clk_slow), .A2(slow_mode), .B1(clk_core), .B2(select_func), .Y(router_clock));"
foreach {name clock} {
    u_fifo_to_ni.wr_gray_q       router_clock  u_fifo_to_ni.rd_gray_q       clk_ni
    u_fifo_to_router.wr_gray_q   clk_ni        u_fifo_to_router.rd_gray_q   router_clock
    u_credit_to_ni.src_gray_q    router_clock  u_credit_to_router.src_gray_q clk_ni
} {
    puts $out "  $flop \\$name  (.CLK($clock));"
}
set index 0
foreach {instance master clock} $instances {
    set net [expr {$clock eq "router" ? "router_clock" : "clk_ni"}]
    regexp {x([0-9]+)$} $master -> bits
    puts $out "  wire \[[expr {$bits - 1}]:0\] word$index;"
    puts $out "  $master \\$instance  (.clk($net), .rd_out(word$index));"
    puts $out "  $flop \\capture\[$index\]  (.CLK($net), .D(word$index\[0\]));"
    incr index
}
puts $out "  wire launched, buffered;"
puts $out "  $flop \\cell_launch  (.CLK(clk_ni), .QN(launched));"
puts $out "  BUFx2_ASAP7_75t_R \\cell_buffer  (.A(launched), .Y(buffered));"
puts $out "  $flop \\cell_capture  (.CLK(clk_ni), .D(buffered));"
puts $out "endmodule"
close $out

#------------------------------------------------------------------------------
# Design and constraints, at both corners of the flow
#------------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(ROUTER_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ROUTER_FAST_LIBS) { read_liberty -corner fast $lib }
read_verilog $netlist
link_design noc_router_top
read_sdc $sdc_file

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
# The data arrival at a capture flop, with ideal clocks and no wires, is
# the launching cells' delay. Each is taken with the SDC's derates and
# again with none, and the ratio is the derate applied.
proc arrival {pin corner side} {
    set ends [find_timing_paths -to $pin -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    return [[lindex $ends 0] data_arrival_time]
}

set probes {}
set index 0
foreach {instance master clock} $instances {
    lappend probes $instance $master "capture\[$index\]/D" 1.10 0.90
    incr index
}
lappend probes "cell_launch, cell_buffer" "standard cells" cell_capture/D 1.05 0.95

foreach pass {derated plain} {
    foreach {label master pin late early} $probes {
        foreach corner {slow fast} {
            foreach side {max min} {
                set delay($pass,$pin,$corner,$side) [arrival [get_pins $pin] $corner $side]
            }
        }
    }
    unset_timing_derate
}

# One line for each master and corner, with the ratios its instances took
foreach {label master pin late early} $probes {
    foreach corner {slow fast} {
        set ratios {}
        foreach side {max min} expected [list $late $early] {
            set derated $delay(derated,$pin,$corner,$side)
            set plain   $delay(plain,$pin,$corner,$side)
            if {$derated eq "" || $plain eq "" || $plain <= 0} {
                fail "$label: no $side path at $corner"
                lappend ratios none
                continue
            }
            set ratio [expr {$derated / $plain}]
            lappend ratios [format %.4f $ratio]
            if {abs($ratio - $expected) > 1e-4} {
                fail [format "%s (%s) at %s: %s derate %.4f, not %.2f" $label $master $corner \
                          [expr {$side eq "max" ? "late" : "early"}] $ratio $expected]
            }
        }
        dict set seen [list $master $corner] [join $ratios /] 1
        dict incr count [list $master $corner]
    }
}
dict for {key found} $seen {
    lassign $key master corner
    set noun [expr {$master eq "standard cells" ? "path" : "instances"}]
    puts [format "  %-16s %-4s %2d %-9s late/early %s" $master $corner \
              [dict get $count $key] $noun [join [dict keys $found] ", "]]
}

if {$errors} {
    puts "derates: FAIL, $errors errors"
    exit 1
}
puts "derates: pass"
