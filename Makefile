#==============================================================================
# Makefile  Test block flows, stage by stage
#==============================================================================
ROOT      := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the ORFS flow folder)
endif
NUM_CORES ?= 8
VARIANT   ?= base
RELIEF_CFG ?= relief_run.cfg
BASELINE  ?= $(VARIANT)_baseline
FLOW_ARGS ?=
RELIEF_ARGS ?=
NOEDIT_FORCE ?= --force

export FLOW_HOME NUM_CORES

STAGE = python3 $(ROOT)/flow/stage.py --variant $(VARIANT) --make-args "$(FLOW_ARGS)"

.PHONY: router router_groute router_hier router_rtl_json router_small router_small_groute \
        router_small_hier router_small_rtl_json router_continue router_small_continue \
        router_relief_config router_relief router_noedit router_small_relief_config \
        router_small_relief router_small_noedit router_small_e2e router_trace_score \
        router_small_trace_score router_fill_check router_small_fill_check router_thresholds \
        router_small_thresholds router_release router_bench router_bench_seeds router_drop router_drop_groute \
        router_drop_continue router_drop_relief_config router_drop_relief router_drop_noedit \
        router_drop_thresholds router_drop_fill_check router_drop_release scratchpad \
        scratchpad_groute scratchpad_continue scratchpad_hier scratchpad_rtl_json \
        scratchpad_relief_config scratchpad_relief scratchpad_noedit scratchpad_thresholds \
        scratchpad_fill_check scratchpad_release

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
# Targets for one block: $(1) is the target prefix, $(2) the design and $(3)
# its platform, ASAP7 unless given. The first runs the stock flow through
# the global route at placement, and the whole flow from there as the
# variant's stock baseline. FROM names a placed database with its SDC beside
# it; CONTINUE names the flow variant whose results folder receives it as
# 3_place.odb.
define stage_targets
$(1): $(1)_groute
	$$(MAKE) --no-print-directory $(1)_continue FROM=$(ROOT)/build/$(2)/results/$(or $(3),asap7)/$(2)/$$(VARIANT)/3_6_groute.odb CONTINUE=$$(VARIANT)_baseline

$(1)_groute:
	$$(STAGE) --design $(2) --platform $(or $(3),asap7) --stages synth,floorplan,place,groute

$(1)_continue:
	python3 $(ROOT)/flow/stage.py --design $(2) --platform $(or $(3),asap7) --variant $$(CONTINUE) \
	    --from-odb $$(FROM) --make-args "$$(FLOW_ARGS)" --stages seed,cts,grt,droute,final
endef

# Full size, reduced size for CI, the netlist drop and the scratchpad
$(eval $(call stage_targets,router,noc_router))
$(eval $(call stage_targets,router_small,noc_router_small))
$(eval $(call stage_targets,router_drop,noc_router_drop))
$(eval $(call stage_targets,scratchpad,spm_top,ihp-sg13g2))

# Cells keep their module names here, as ground truth for tracing
router_hier:
	python3 $(ROOT)/flow/stage.py --design noc_router --variant hier --stages synth \
	    --make-args "SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(FLOW_ARGS)"

router_rtl_json:
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(ROOT)/flow/noc_router/config.mk \
	    WORK_HOME=$(ROOT)/build/noc_router FLOW_VARIANT=$(VARIANT) $(FLOW_ARGS) run-yosys \
	    RUN_YOSYS_ARGS="-c $(ROOT)/flow/rtl_hierarchy.tcl"

router_small_hier:
	python3 $(ROOT)/flow/stage.py --design noc_router_small --variant hier --stages synth \
	    --make-args "SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(FLOW_ARGS)"

router_small_rtl_json:
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(ROOT)/flow/noc_router_small/config.mk \
	    WORK_HOME=$(ROOT)/build/noc_router_small $(FLOW_ARGS) run-yosys \
	    RUN_YOSYS_ARGS="-c $(ROOT)/flow/rtl_hierarchy.tcl"

scratchpad_hier:
	python3 $(ROOT)/flow/stage.py --design spm_top --platform ihp-sg13g2 --variant hier --stages synth \
	    --make-args "SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(FLOW_ARGS)"

scratchpad_rtl_json:
	$(call orfs,spm_top) run-yosys RUN_YOSYS_ARGS="-c $(ROOT)/flow/rtl_hierarchy.tcl"

#------------------------------------------------------------------------------
# Relief
#------------------------------------------------------------------------------
# Folders and ORFS call for design $(1) in variant $(2) on platform $(3),
# ASAP7 unless given
results = $(ROOT)/build/$(1)/results/$(or $(3),asap7)/$(1)/$(2)
reports = $(ROOT)/build/$(1)/reports/$(or $(3),asap7)/$(1)/$(2)
orfs    = $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
          WORK_HOME=$(ROOT)/build/$(1) FLOW_VARIANT=$(VARIANT) $(FLOW_ARGS)
stamps  = $(ROOT)/build/$(1)/stamps/$(2)

# A tool run and a replay are done again only when their inputs or outputs
# changed since they last finished (flow/step_stamp.py), so that a stopped
# target resumes. The tool reads the variant's database, configurations and
# global-route stamp, the files that relief.cfg names, the tool itself, the
# flow's scripts and the design's settings, with the same arguments as $(4).
# A replay reads the database, relief.cfg, the change list $(4) and the tool.
stamped      = python3 $(ROOT)/flow/step_stamp.py run
tool_inputs  = --file '$(call results,$(1),$(2),$(3))/3_6_groute.*' --file '$(call results,$(1),$(2),$(3))/*.cfg' \
               --file '$(call results,$(1),$(2),$(3))/relief_*.tcl' --file $(call stamps,$(1),$(2))/groute \
               --references $(call results,$(1),$(2),$(3))/relief.cfg --tree $(ROOT)/bin --tree $(ROOT)/src \
               --tree $(ROOT)/flow/$(1) --file '$(ROOT)/flow/*.tcl' --file '$(ROOT)/flow/*.mk' \
               --file $(ROOT)/flow/stage.py --text "$(4)"
replay_inputs = --file $(call results,$(1),$(2),$(3))/3_6_groute.odb --file $(4) \
                --references $(call results,$(1),$(2),$(3))/relief.cfg --tree $(ROOT)/bin --tree $(ROOT)/src

# Targets for one block: $(1) is the target prefix, $(2) the design, $(3)
# its platform, ASAP7 unless given, and $(4) the design whose relief
# configurations it takes, $(2) unless given. The tool runs on the variant's
# 3_6_groute.odb with that relief_run.cfg over the flow's configuration, and
# writes to the variant's relief folder.
# Its change list is replayed onto a fresh copy of that database into the
# continuation's own variant, which then runs from the clock tree to final.
# A look-ahead or continuation stage whose stamp equals the stock run
# BASELINE's is copied from there, since it would give the same result.
define relief_targets
$(1)_relief_config: $(1)_groute
	$$(call orfs,$(2)) run-yosys RUN_YOSYS_ARGS="-c $(ROOT)/flow/rtl_hierarchy.tcl"
	$$(call orfs,$(2)) run RUN_SCRIPT=$(ROOT)/flow/relief_config.tcl RUN_LOG_NAME_STEM=3_7_relief_config

$(1)_relief: $(1)_relief_config
	cp $(ROOT)/flow/$(or $(4),$(2))/*.cfg $$(call results,$(2),$$(VARIANT),$(3))/
	LOOKAHEAD_MAKE_ARGS="$$(FLOW_ARGS)" LOOKAHEAD_REUSE="$(ROOT)/build/$(2):$$(BASELINE)" \
	    $$(stamped) $$(call stamps,$(2),$$(VARIANT))/relieve \
	    $$(call tool_inputs,$(2),$$(VARIANT),$(3),$$(RELIEF_CFG) $$(RELIEF_ARGS) $$(FLOW_ARGS) $$(BASELINE)) \
	    --output $$(call results,$(2),$$(VARIANT),$(3))/relief/report.json \
	    --output $$(call results,$(2),$$(VARIANT),$(3))/relief/changes.tcl -- \
	    $(ROOT)/bin/congrelief relieve $$(call results,$(2),$$(VARIANT),$(3))/$$(RELIEF_CFG) $$(RELIEF_ARGS)
	mkdir -p $$(call results,$(2),$$(VARIANT)_relief,$(3))
	$$(stamped) $$(call stamps,$(2),$$(VARIANT)_relief)/replay \
	    $$(call replay_inputs,$(2),$$(VARIANT),$(3),$$(call results,$(2),$$(VARIANT),$(3))/relief/changes.tcl) \
	    --file $$(call results,$(2),$$(VARIANT),$(3))/$$(RELIEF_CFG) \
	    --output $$(call results,$(2),$$(VARIANT)_relief,$(3))/3_8_replayed.odb -- \
	    $(ROOT)/bin/congrelief replay $$(call results,$(2),$$(VARIANT),$(3))/$$(RELIEF_CFG) \
	    -changes $$(call results,$(2),$$(VARIANT),$(3))/relief/changes.tcl \
	    -output $$(call results,$(2),$$(VARIANT)_relief,$(3))/3_8_replayed.odb
	cp $$(call results,$(2),$$(VARIANT),$(3))/3_6_groute.sdc $$(call results,$(2),$$(VARIANT)_relief,$(3))/3_8_replayed.sdc
	python3 $(ROOT)/flow/stage.py --design $(2) --platform $(or $(3),asap7) --variant $$(VARIANT)_relief \
	    --from-odb $$(call results,$(2),$$(VARIANT)_relief,$(3))/3_8_replayed.odb \
	    --from-lookahead $$$$(python3 $(ROOT)/flow/adopted_lookahead.py $$(call results,$(2),$$(VARIANT),$(3))/relief) \
	    --reuse $(ROOT)/build/$(2):$$(BASELINE) \
	    --make-args "$$(FLOW_ARGS)" --stages seed,cts,grt,droute,final

# A header-only list goes through the same replay, write and read. Its
# stages are forced, because the database equals the baseline's input and a
# no-edit run must repeat the flow to measure its noise. NOEDIT_FORCE=
# lets them resume from the no-edit variant's own stamps, which only its
# own runs write.
$(1)_noedit: $(1)_relief_config
	mkdir -p $$(call results,$(2),$$(VARIANT)_noedit,$(3))
	NOEDIT_DB=$$(call results,$(2),$$(VARIANT),$(3))/3_6_groute.odb \
	NOEDIT_CHANGES=$$(call results,$(2),$$(VARIANT)_noedit,$(3))/changes.tcl \
	    openroad -exit -no_init -no_splash $(ROOT)/flow/noedit_changes.tcl
	$$(stamped) $$(call stamps,$(2),$$(VARIANT)_noedit)/replay \
	    $$(call replay_inputs,$(2),$$(VARIANT),$(3),$$(call results,$(2),$$(VARIANT)_noedit,$(3))/changes.tcl) \
	    --output $$(call results,$(2),$$(VARIANT)_noedit,$(3))/3_8_replayed.odb -- \
	    $(ROOT)/bin/congrelief replay $$(call results,$(2),$$(VARIANT),$(3))/relief.cfg \
	    -changes $$(call results,$(2),$$(VARIANT)_noedit,$(3))/changes.tcl \
	    -output $$(call results,$(2),$$(VARIANT)_noedit,$(3))/3_8_replayed.odb
	cp $$(call results,$(2),$$(VARIANT),$(3))/3_6_groute.sdc $$(call results,$(2),$$(VARIANT)_noedit,$(3))/3_8_replayed.sdc
	python3 $(ROOT)/flow/stage.py --design $(2) --platform $(or $(3),asap7) --variant $$(VARIANT)_noedit $$(NOEDIT_FORCE) \
	    --from-odb $$(call results,$(2),$$(VARIANT)_noedit,$(3))/3_8_replayed.odb \
	    --make-args "$$(FLOW_ARGS)" --stages seed,cts,grt,droute,final

# Thresholds set from the stock run BASELINE that continued from the
# variant's database, written beside its final database
$(1)_thresholds: $(1)_relief_config
	THRESHOLDS_CONFIG=$$(call results,$(2),$$(VARIANT),$(3))/relief.cfg \
	THRESHOLDS_DRC=$$(call reports,$(2),$$(BASELINE),$(3))/5_route_drc.rpt \
	THRESHOLDS_FINAL_ODB=$$(call results,$(2),$$(BASELINE),$(3))/6_final.odb \
	THRESHOLDS_FINAL_SPEF=$$(call results,$(2),$$(BASELINE),$(3))/6_final.spef \
	THRESHOLDS_OUT=$$(call results,$(2),$$(BASELINE),$(3))/thresholds.txt \
	    openroad -exit -no_init -no_splash $(ROOT)/flow/thresholds.tcl

$(1)_fill_check:
	FILL_CHECK_DB=$$(or $$(DB),$$(call results,$(2),$$(VARIANT)_baseline,$(3))/6_final.odb) \
	    openroad -exit -no_init -no_splash $(ROOT)/flow/check_fill.tcl
endef

# The drop runs with the full size's relief configuration as it stands
$(eval $(call relief_targets,router,noc_router))
$(eval $(call relief_targets,router_small,noc_router_small))
$(eval $(call relief_targets,router_drop,noc_router_drop,,noc_router))
$(eval $(call relief_targets,scratchpad,spm_top,ihp-sg13g2))

# CI runs the tool end to end on the reduced router and stops before the
# clock tree
router_small_e2e: router_small_relief_config
	$(ROOT)/bin/congrelief relieve $(call results,noc_router_small,$(VARIANT))/relief.cfg $(RELIEF_ARGS)
	$(ROOT)/bin/congrelief replay $(call results,noc_router_small,$(VARIANT))/relief.cfg \
	    -changes $(call results,noc_router_small,$(VARIANT))/relief/changes.tcl \
	    -output $(call results,noc_router_small,$(VARIANT))/3_8_replayed.odb
	$(ROOT)/bin/congrelief verify $(call results,noc_router_small,$(VARIANT))/relief.cfg \
	    -changes $(call results,noc_router_small,$(VARIANT))/relief/changes.tcl

# Release runs: baseline, no-edit run and relief at the frozen utilization,
# or the scratchpad's frozen band rows, each signed off, and the bars judged
router_release:
	$(if $(ROUTER_FREEZE),,$(error ROUTER_FREEZE must give the frozen utilization))
	$(ROOT)/flow/release.sh router $(ROUTER_FREEZE)

router_drop_release:
	$(if $(DROP_FREEZE),,$(error DROP_FREEZE must give the drop's frozen utilization))
	$(ROOT)/flow/release.sh router_drop $(DROP_FREEZE)

scratchpad_release:
	$(if $(SCRATCHPAD_FREEZE),,$(error SCRATCHPAD_FREEZE must give the frozen band rows))
	$(ROOT)/flow/release.sh scratchpad $(SCRATCHPAD_FREEZE)

# Testbench on the full set and the drop, with and without probes, at the
# drifting clocks and at the steady ones of the design file's second run
ROUTER_BENCH_STEADY = +ni_period_ns=2.6 +slow_period_ns=3.2

router_bench:
	@failed=0; \
	for size in full drop; do for probes in 1 0; do for args in "" "$(ROUTER_BENCH_STEADY)"; do \
	    echo "router_bench: $$size, probes $$probes, clocks $${args:-drifting}$(if $(ROUTER_BENCH_SEEDS), (seeds $(ROUTER_BENCH_SEEDS)))"; \
	    BENCH_PROBES=$$probes BENCH_ARGS="$$args" BENCH_SEEDS=$(ROUTER_BENCH_SEEDS) \
	        $(ROOT)/tests/cases/noc_router/tb/run.sh $$size \
	        || failed=$$((failed + 1)); \
	done; done; done; \
	echo "router_bench: $$failed of 8 runs failed"; test $$failed -eq 0

# The same eight runs, each over the Verilator seeds ROUTER_BENCH_SEEDS
router_bench_seeds:
	@$(MAKE) --no-print-directory router_bench ROUTER_BENCH_SEEDS=$(or $(ROUTER_BENCH_SEEDS),1-20)

# Tracing scored against the hierarchical synthesis of each size
router_small_trace_score:
	$(ROOT)/tests/trace_score/run.sh small

router_trace_score:
	$(ROOT)/tests/trace_score/run.sh full
