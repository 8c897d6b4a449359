#==============================================================================
# config.mk  Scratchpad block on IHP SG13G2
#==============================================================================
SPM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = spm_top
export DESIGN_NICKNAME = spm_top

# The RTL declares variables with initial values inside its package's
# functions, which the default front end refuses
export SPM_RTL_DIR        ?= $(SPM_ROOT)/tests/cases/scratchpad/rtl
export VERILOG_FILES      ?= $(sort $(wildcard $(SPM_RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND  = slang

# SDC_FILE is gone by the clock-tree stage, which sources the file again.
# The slow mode is timed by the tool and by sign-off, not by the stock flow.
export SDC_FILE            = $(SPM_ROOT)/tests/cases/scratchpad/sdc/func.sdc
export BLOCK_SDC_FILE      = $(SDC_FILE)
export BLOCK_SLOW_SDC_FILE = $(SPM_ROOT)/tests/cases/scratchpad/sdc/slow.sdc

#------------------------------------------------------------------------------
# Libraries and corners
#------------------------------------------------------------------------------
# The bank has no view at -40 C, so the fast corner takes its -55 C view.
# Its timing views come from the PDK, because the platform's copies give the
# read data's capacitance limit in farads (6.4e-14 where the unit is pF),
# which stops repair_design (RSZ-0169).
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must name the PDK folder)
endif
export SPM_BANK             = RM_IHPSG13_1P_256x48_c2_bm_bist
SPM_BANK_LIB                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SPM_BANK)
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SPM_BANK).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SPM_BANK).gds
export ADDITIONAL_SLOW_LIBS = $(SPM_BANK_LIB)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SPM_BANK_LIB)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SPM_BANK_LIB)_typ_1p20V_25C.lib

# Synthesis maps at the slow corner, and the flow repairs at both
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
# The kit's default ABC script leaves slow logic, and its area script maps
# for delay (about 5% more area).
export ABC_AREA = 1

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Four banks a row, two rows above the logic band and two below. The core
# width is set by the banks and channels, and the ramp changes only the
# logic band's rows (SPM_LOGIC_ROWS). Each bank stack takes SPM_STACK_ROWS
# rows from its core edge: outer bank, channel, inner bank and halo row.
# The channels are counted in whole GCells at the capacity that
# FASTROUTE_TCL leaves, so a change of the layer adjustment resizes them.
export SPM_LOGIC_ROWS      ?= 112
export SPM_STACK_ROWS       = 80
export SPM_CORE_WIDTH       = 2883.36
export SPM_CHANNEL_EDGE     = 64.80
export SPM_CHANNEL_INNER    = 122.40
export SPM_CHANNEL_STACK    = 57.60
export SPM_CHANNEL_CELL_ROWS = 4
export SPM_FLOORPLAN_PLAN   = $(SPM_ROOT)/flow/spm_top/floorplan_plan.tcl

# The core's origin lies on the Metal2 and Metal3 track grids and on the
# row grid, and the ring takes 16.5 um of the margin.
SPM_ORIGIN_X = 17.76
SPM_ORIGIN_Y = 18.90
SPM_CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", (2 * $(SPM_STACK_ROWS) + $(SPM_LOGIC_ROWS)) * 3.78 }')
export CORE_AREA = $(SPM_ORIGIN_X) $(SPM_ORIGIN_Y) \
                   $(shell awk 'BEGIN { printf "%.2f %.2f", $(SPM_ORIGIN_X) + $(SPM_CORE_WIDTH), $(SPM_ORIGIN_Y) + $(SPM_CORE_HEIGHT) }')
export DIE_AREA  = 0 0 \
                   $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(SPM_ORIGIN_X) + $(SPM_CORE_WIDTH), 2 * $(SPM_ORIGIN_Y) + $(SPM_CORE_HEIGHT) }')

export MAKE_TRACKS         = $(SPM_ROOT)/flow/spm_top/make_tracks.tcl
export FASTROUTE_TCL       = $(SPM_ROOT)/flow/spm_top/fastroute.tcl
export IO_CONSTRAINTS      = $(SPM_ROOT)/flow/spm_top/io_constraints.tcl
export MACRO_PLACEMENT_TCL = $(SPM_ROOT)/flow/spm_top/macro_place.tcl
export TAPCELL_TCL         = $(SPM_ROOT)/flow/spm_top/tapcell.tcl
export PDN_TCL             = $(SPM_ROOT)/flow/spm_top/pdn.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Row fill check, once the grid is in and again after detailed placement,
# with the kit's growth from placement to the final database
export POST_PDN_TCL        = $(SPM_ROOT)/flow/spm_top/post_pdn.tcl
export BLOCK_AREA_GROWTH   = 0.20
export BLOCK_ROW_FILL      = 0.95

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export PLACE_PINS_ARGS        = -min_distance 1 -min_distance_in_tracks
export PRE_RESIZE_TCL         = $(SPM_ROOT)/flow/spm_top/pre_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(SPM_ROOT)/flow/check_rows.tcl

#------------------------------------------------------------------------------
# Clock tree and repair
#------------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree's leaves too. The block is
# 2.8 mm wide, so the root is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after
# the SDC is read again with the tree in place.
# Each bank's clock pin is taken off before the tree and clocked ahead of
# the register tree on a buffer of its own (flow/post_cts.tcl). On its
# macro tree a bank's clock came 125 ps after the registers that feed it,
# and its 0.961 ns hold time at the slow corner left 7 data inputs short.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SPM_ROOT)/flow/spm_top/pre_cts.tcl
export POST_CTS_TCL           = $(SPM_ROOT)/flow/spm_top/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.03
export SETUP_SLACK_MARGIN     = 0

# clk_slow is data in the mode that the flow times, and post_cts.tcl gives
# its input buffer the root buffer's cell.
export MODE_CLOCK_PORTS       = clk_slow

# The platform's Metal5 capacitance is 41% of the extraction's, so the
# estimates take the fitted table instead. Sign-off scales the extracted
# capacitance by 1.12 at the slow corner, which the margins cover.
export LAYER_PARASITICS_FILE = $(SPM_ROOT)/flow/spm_top/layer_rc.tcl
export CAP_MARGIN            = 20
export SLEW_MARGIN           = 20

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Repair once more after the stage's last reroute, with the banks' input
# drivers sized between the two repairs. The slow mode, which the flow does
# not time, read its inputs' hold up to 0.14 ns below the func mode's at
# sign-off, so that last repair keeps 0.08 ns of hold.
export POST_GLOBAL_ROUTE_TCL = $(SPM_ROOT)/flow/spm_top/post_grt.tcl
export GRT_HOLD_SLACK_MARGIN = 0.08

# Decap cells break Metal1 spacing next to some cells, so fill is plain
export FILL_CELLS       = sg13g2_fill_1 sg13g2_fill_2
export PRE_FILLCELL_TCL = $(SPM_ROOT)/flow/remove_gaps.tcl

#------------------------------------------------------------------------------
# Final report
#------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(SPM_ROOT)/flow/pre_final_report.tcl
