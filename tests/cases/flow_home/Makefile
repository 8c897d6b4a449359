#==============================================================================
# Makefile  Stand-in ORFS flow for the stage script tests
#==============================================================================
# Answers vars as ORFS does. Every do-* target writes its results from its
# input's content and logs its start and end in WORK_HOME/calls.log. The
# platform is asap7 unless PLATFORM is given, as a design's config.mk would
# set another.

#------------------------------------------------------------------------------
# Folders
#------------------------------------------------------------------------------
export PLATFORM       ?= asap7
export DESIGN_DIR      = $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export DESIGN_NICKNAME = $(notdir $(DESIGN_DIR))
export FLOW_VARIANT   ?= base
export WORK_HOME      ?= .
export RESULTS_DIR     = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
export LOG_DIR         = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
export OBJECTS_DIR     = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
export REPORTS_DIR     = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
export SDC_FILE_CLOCK_PERIOD = $(RESULTS_DIR)/clock_period.txt
export DESIGN_CONFIG

#------------------------------------------------------------------------------
# Settings, in place of the design's config.mk
#------------------------------------------------------------------------------
export NUM_CORES                    ?= 1
export OPENROAD_ARGS                 = -no_init -threads $(NUM_CORES)
export LIB_FILES                    ?= $(FLOW_HOME)/platforms/demo/cells.lib
export DONT_USE_CELLS               ?= *x1p*
export OPENROAD_HIERARCHICAL        ?= 0
export SDC_FILE                     ?= $(FLOW_HOME)/designs/demo/constraint.sdc
export BLOCK_SDC_FILE               ?= $(SDC_FILE)
export ROUTER_UTILIZATION           ?= 50
export CORE_UTILIZATION             ?= $(ROUTER_UTILIZATION)
export PLACE_DENSITY                ?= 0.60
export PRE_CTS_TCL                  ?= $(FLOW_HOME)/designs/demo/pre_cts.tcl
export POST_CTS_TCL                 ?= $(FLOW_HOME)/designs/demo/post_cts.tcl
export HOLD_SLACK_MARGIN            ?= 10
export SKIP_INCREMENTAL_REPAIR      ?= 0
export ROUTING_LAYER_ADJUSTMENT     ?= 0.5
export DETAILED_ROUTE_END_ITERATION ?= 64
export PRE_FILLCELL_TCL             ?= $(FLOW_HOME)/designs/demo/pre_fillcell.tcl
export GDS_ALLOW_EMPTY              ?=

VARIABLES = PLATFORM DESIGN_DIR DESIGN_NICKNAME FLOW_VARIANT WORK_HOME RESULTS_DIR \
            LOG_DIR OBJECTS_DIR REPORTS_DIR SDC_FILE_CLOCK_PERIOD DESIGN_CONFIG \
            OPENROAD_ARGS LIB_FILES DONT_USE_CELLS OPENROAD_HIERARCHICAL SDC_FILE \
            BLOCK_SDC_FILE ROUTER_UTILIZATION CORE_UTILIZATION PLACE_DENSITY \
            PRE_CTS_TCL POST_CTS_TCL HOLD_SLACK_MARGIN SKIP_INCREMENTAL_REPAIR \
            ROUTING_LAYER_ADJUSTMENT DETAILED_ROUTE_END_ITERATION PRE_FILLCELL_TCL \
            GDS_ALLOW_EMPTY

#------------------------------------------------------------------------------
# Variables file
#------------------------------------------------------------------------------
# Paths under FLOW_HOME are written as ${FLOW_HOME}, as ORFS writes them.
.PHONY: vars
vars:
	@mkdir -p $(OBJECTS_DIR)
	@{ echo 'export FLOW_HOME=$${FLOW_HOME:-$$(pwd)}'; \
	   for name in $(VARIABLES); do \
	     printf 'export %s="%s"\n' "$$name" "$$(printenv $$name | sed 's|$(FLOW_HOME)|$${FLOW_HOME}|g')"; \
	   done; } > $(OBJECTS_DIR)/vars.sh

#------------------------------------------------------------------------------
# Steps: input and results of each
#------------------------------------------------------------------------------
input.do-yosys-canonicalize  =
output.do-yosys-canonicalize = 1_synth.rtlil
input.do-yosys               = 1_synth.rtlil
output.do-yosys              = 1_2_yosys.v
input.do-1_synth             = 1_2_yosys.v
output.do-1_synth            = 1_synth.odb 1_synth.sdc
input.do-floorplan           = 1_synth.odb
output.do-floorplan          = 2_floorplan.odb 2_floorplan.sdc
input.do-place               = 2_floorplan.odb
output.do-place              = 3_place.odb 3_place.sdc
input.run                    = 3_place.odb
output.run                   = $(RUN_LOG_NAME_STEM).odb $(RUN_LOG_NAME_STEM).sdc
input.do-cts                 = 3_place.odb
output.do-cts                = 4_cts.odb 4_cts.sdc
input.do-5_1_grt             = 4_cts.odb
output.do-5_1_grt            = 5_1_grt.odb 5_1_grt.sdc route.guide
input.do-5_2_route           = 5_1_grt.odb
output.do-5_2_route          = 5_2_route.odb
input.do-5_3_fillcell        = 5_2_route.odb
output.do-5_3_fillcell       = 5_3_fillcell.odb
input.do-5_route             = 5_3_fillcell.odb
output.do-5_route            = 5_route.odb
input.do-5_route.sdc         = 5_route.odb
output.do-5_route.sdc        = 5_route.sdc
input.do-finish              = 5_route.odb
output.do-finish             = 6_final.odb 6_final.sdc 6_final.v 6_final.spef
input.do-gds                 = 6_final.odb
output.do-gds                = 6_final.gds

step = @sh $(FLOW_HOME)/scripts/step.sh $@ "$(input.$@)" "$(output.$@)"

.PHONY: run
run:
	$(step)

do-%:
	$(step)
