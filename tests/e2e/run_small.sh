#!/usr/bin/env bash
#==============================================================================
# run_small.sh  Tool end to end on the reduced router
#==============================================================================
# CI leaves the look-ahead out, since its two clock-tree and route stages
# take about 15 minutes on the reduced router; full-size runs keep it.
# Make gets no variable on its command line here, because the stage stamps
# would then differ from those of the build step and synthesis would rerun.
set -u
cd "$(dirname "$0")/../.."
results=build/noc_router_small/results/asap7/noc_router_small/base
config=$results/relief.cfg
changes=$results/relief/changes.tcl

make --no-print-directory router_small_relief_config || exit 1

# CI's own configuration: the flow's, with few trials per class, so that
# the step stays within its share of the CI time. The reduced router has
# no overflow at placement, so lower pin-access thresholds mark its densest
# GCells for relief.
ci_config=$results/relief_ci.cfg
cat > "$ci_config" <<'CFG'
set config [source [file join [file dirname [info script]] relief.cfg]]
dict set config thresholds {high_water 0.7 pin_density 16}
dict set config caps {padding 3 blockage 2 gap 1 macro 1 pin_swap 4 buffer 2}
set config
CFG
config=$ci_config

bin/congrelief relieve "$config" -lookahead 0 || exit 1
bin/congrelief replay "$config" -changes "$changes" -output "$results/3_8_replayed.odb" || exit 1
bin/congrelief verify "$config" -changes "$changes" || exit 1
tclsh tests/e2e/check_report.tcl "$results/relief/report.json" "$results/relief/report.txt" \
    "$changes" "$results/3_8_replayed.odb"
