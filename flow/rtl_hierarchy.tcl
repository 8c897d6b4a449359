#==============================================================================
# rtl_hierarchy.tcl  Elaborated RTL hierarchy, coarse and in gates
#==============================================================================
yosys -import

set top $::env(DESIGN_NAME)

# Library cells and SRAMs stay black boxes
read_liberty -lib {*}$::env(LIB_FILES)

set include_args {}
if {[info exists ::env(VERILOG_INCLUDE_DIRS)]} {
    foreach dir $::env(VERILOG_INCLUDE_DIRS) { lappend include_args -I$dir }
}
set defines {}
if {[info exists ::env(VERILOG_DEFINES)]} {
    set defines $::env(VERILOG_DEFINES)
}
set parameters {}
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
    set parameters $::env(VERILOG_TOP_PARAMS)
}

# The sources are read by the front end that synthesis uses. slang reads
# them all at once with the hierarchy kept, as the stock synthesis calls it.
if {[info exists ::env(SYNTH_HDL_FRONTEND)] && $::env(SYNTH_HDL_FRONTEND) eq "slang"} {
    set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
                        --top $top {*}$include_args {*}$defines {*}$::env(VERILOG_FILES)]
    dict for {name value} $parameters { lappend slang_args -G $name=$value }
    read_slang {*}$slang_args
    setattr -unset init
} else {
    if {$defines ne ""} {
        verilog_defaults -add {*}$defines
    }
    foreach file $::env(VERILOG_FILES) {
        read_verilog -defer -sv {*}$include_args $file
    }
    dict for {name value} $parameters { chparam -set $name $value $top }
}

hierarchy -check -top $top
hierarchy -purge_lib
yosys proc
opt_clean

file mkdir $::env(RESULTS_DIR)
write_json $::env(RESULTS_DIR)/rtl_hierarchy.json

# Same hierarchy in simple gates, for simulation signatures
# The stock synthesis passes run without flattening and without ABC, so
# that registers, memory words and recoded state machines take the same
# names and encodings as in the flat netlist. Undefined bits stay
# undefined, because the flat synthesis may give them any value.
synth -top $top -run coarse:fine
synth -top $top -noabc -run fine:check
opt_clean
write_json $::env(RESULTS_DIR)/rtl_gates.json
