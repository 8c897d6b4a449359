#==============================================================================
# noc_router.mk  ORFS settings shared by both router sizes
#==============================================================================
ROUTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = noc_router_top

export ROUTER_RTL_DIR ?= $(ROUTER_ROOT)/tests/cases/noc_router/rtl
export VERILOG_FILES  ?= $(sort $(wildcard $(ROUTER_RTL_DIR)/*.sv))

# SDC_FILE is gone by the clock-tree stage, which sources the file again.
export SDC_FILE       = $(ROUTER_ROOT)/tests/cases/noc_router/sdc/func.sdc
export BLOCK_SDC_FILE = $(SDC_FILE)

# The slow mode is timed by the tool and by sign-off, not by the stock flow.
export BLOCK_SLOW_SDC_FILE = $(ROUTER_ROOT)/tests/cases/noc_router/sdc/slow.sdc

#------------------------------------------------------------------------------
# Libraries and corners
#------------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(foreach ram,$(ROUTER_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(ROUTER_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Synthesis maps at the slow corner. The flow repairs at both corners, and
# the SRAMs have one view, which serves both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# The channel width comes from each size's config.mk, and the plan that
# places both the pins and the SRAMs from ROUTER_FLOORPLAN_PLAN. The rows
# halo is kept at every utilization, so rows shrink as the core does.
export CORE_UTILIZATION      ?= $(ROUTER_UTILIZATION)
export CORE_ASPECT_RATIO      = 1
export CORE_MARGIN            = 2
export ROUTER_FLOORPLAN_PLAN  = $(ROUTER_ROOT)/flow/floorplan_plan.tcl
export IO_CONSTRAINTS         = $(ROUTER_ROOT)/flow/io_constraints.tcl
export MACRO_PLACEMENT_TCL    = $(ROUTER_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

# Row fill check, once the grid is in and again after detailed placement.
# The cell area, grown as the 82% baseline's grew from placement to its
# final database, must fit the given share of the free rows.
export POST_PDN_TCL           = $(ROUTER_ROOT)/flow/check_rows.tcl
export BLOCK_AREA_GROWTH      = 0.0644
export BLOCK_ROW_FILL         = 0.95

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export PLACE_DENSITY_LB_ADDON = 0.10

# Pins stand one track apart, because two tracks would nearly fill the
# south edge's two stretches at the top of the utilization window.
export PLACE_PINS_ARGS        = -min_distance 1 -min_distance_in_tracks

# Row fill check after detailed placement, on the placed cells
export POST_DETAIL_PLACE_TCL  = $(ROUTER_ROOT)/flow/check_rows.tcl

#------------------------------------------------------------------------------
# Clock tree and repair
#------------------------------------------------------------------------------
# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after
# the SDC is read again with the tree in place. The SRAM clock pins are off
# the net while the tree is built and join the register tree afterwards.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ROUTER_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(ROUTER_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# The tool's gap reservations hold through antenna repair in detailed
# routing and are freed ahead of filler insertion.
export PRE_FILLCELL_TCL       = $(ROUTER_ROOT)/flow/remove_gaps.tcl

#------------------------------------------------------------------------------
# Final report
#------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(ROUTER_ROOT)/flow/pre_final_report.tcl
