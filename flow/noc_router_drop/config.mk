#==============================================================================
# config.mk  Router block after the netlist drop
#==============================================================================
export DESIGN_NICKNAME    = noc_router_drop
export ROUTER_SRAMS       = fakeram_256x64 fakeram7_128x64
export ROUTER_UTILIZATION = 55

# Channel between macros and from a macro to the core edge
export ROUTER_MACRO_CHANNEL = 2.97

export VERILOG_TOP_PARAMS = VCS 4 DW 62 MESH_SRAM 1 MESH_DEPTH 128 LOCAL_DEPTH 8 LOCAL_CREDITS 2 FIFO_DEPTH 8 WINDOW 4 MAX_BEATS 4 SEQW 8

include $(dir $(lastword $(MAKEFILE_LIST)))../noc_router.mk

# The drop's own arrangement of its taller banks, and a floorplan check
# that fails on a macro overlap or on an edge without its mesh port's
# pocket, ahead of the row fill check
export ROUTER_FLOORPLAN_PLAN = $(ROUTER_ROOT)/flow/floorplan_plan_drop.tcl
export POST_PDN_TCL          = $(ROUTER_ROOT)/flow/check_floorplan.tcl
export POCKET_MIN_WIDTH      = 34.88
export POCKET_EDGES          = top 1 right 1 bottom 1 left 1
