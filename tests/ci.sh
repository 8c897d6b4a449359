#!/usr/bin/env bash
#==============================================================================
# ci.sh  Landing checks, each step timed
#==============================================================================
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

# Cores
# The reduced router takes NUM_CORES (8 by default) in pin access only, and
# one or two cores elsewhere. Four unit test files at a time then fit beside
# it, and beside the end-to-end run (three threads) in the planted faults.
export UNIT_JOBS=${UNIT_JOBS:-4}

#------------------------------------------------------------------------------
# Steps
#------------------------------------------------------------------------------
# A step starts as soon as the step that it needs has passed, and fails
# without running if that step failed. The end-to-end run and the planted
# faults share build/noc_router_small. The first writes its relief files
# there and the second reads only 3_place.odb, so the two can run together.
# The SRAM equivalence step reads the end-to-end run's configuration and
# writes only its own folder, beside the planted faults.
steps=(
    "unit_tests        -                tests/unit_with_misses.sh"
    "router_bench      -                tests/cases/noc_router/tb/run.sh small"
    "router_ports      -                env BENCH_PROBES=0 tests/cases/noc_router/tb/run.sh small"
    "scratchpad_rtl    -                tests/cases/scratchpad/rtl_checks/run.sh"
    "scratchpad_bench  -                tests/cases/scratchpad/tb/run.sh short"
    "router_drop_bench -                tests/cases/noc_router/tb/run.sh drop"
    "router_seeds      router_drop_bench make --no-print-directory router_bench_seeds"
    "router_directed   -                tests/cases/noc_router/tb/directed/run.sh all -- full"
    "directed_drop     -                tests/cases/noc_router/tb/directed/run.sh dropped_head_number long_message_dest vc_stream_rate short_ni_reset_local_input window_moves_at_front -- drop"
    "directed_small    -                tests/cases/noc_router/tb/directed/run.sh dropped_head_number long_message_dest resync_window_hang short_ni_reset_local_input short_ni_reset_local_output window_moves_at_front -- small"
    "router_crossings  -                tests/cases/noc_router/rdc/with_misses.sh full"
    "crossing_examples -                tests/cases/noc_router/rdc/run.sh examples"
    "router_sdc        -                tests/cases/noc_router/sdc_checks/run.sh"
    "scratchpad_sdc    -                tests/cases/scratchpad/sdc_checks/run.sh"
    "flow_scripts      -                tests/flow/run.sh"
    "router_small      -                make --no-print-directory router_small_groute"
    "tool_end_to_end   router_small     tests/e2e/run_small.sh"
    "sram_equivalence  tool_end_to_end  tests/e2e/equiv_sram.sh"
    "planted_faults    router_small     tests/faults/run.sh"
)

declare -A needs commands state started names_by_pid
order=()
for entry in "${steps[@]}"; do
    read -r name need command <<<"$entry"
    order+=("$name")
    needs[$name]=$need
    commands[$name]=$command
    state[$name]=waiting
done

passed=0
failed=0

fail() {
    failed=$((failed + 1))
    state[$1]=failed
}

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------
begin=$SECONDS
while :; do
    for name in "${order[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        need=${needs[$name]}
        if [ "$need" = - ] || [ "${state[$need]}" = passed ]; then
            echo "ci: $name started"
            started[$name]=$SECONDS
            ${commands[$name]} >"$log_dir/$name.log" 2>&1 &
            names_by_pid[$!]=$name
            state[$name]=running
        elif [ "${state[$need]}" = failed ]; then
            fail "$name"
            echo "ci: $name FAILED, not run because $need failed"
        fi
    done
    [ ${#names_by_pid[@]} -gt 0 ] || break

    ended=
    wait -n -p ended "${!names_by_pid[@]}"
    status=$?
    if [ -z "$ended" ]; then
        [ $status -eq 127 ] || continue
        for pid in "${!names_by_pid[@]}"; do
            fail "${names_by_pid[$pid]}"
            echo "ci: ${names_by_pid[$pid]} FAILED, its process was lost"
            unset "names_by_pid[$pid]"
        done
        continue
    fi
    name=${names_by_pid[$ended]}
    unset "names_by_pid[$ended]"
    elapsed=$((SECONDS - ${started[$name]}))
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        state[$name]=passed
        echo "ci: $name passed in $elapsed s"
    else
        fail "$name"
        echo "ci: $name FAILED in $elapsed s, last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
done

echo
echo "ci: all steps took $((SECONDS - begin)) s"
for name in "${order[@]}"; do
    [ "${state[$name]}" = passed ] || echo "ci: failed step $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
