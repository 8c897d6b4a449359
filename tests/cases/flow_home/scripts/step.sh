#!/bin/sh
#==============================================================================
# step.sh  One stand-in ORFS step: log, check input, write results
#==============================================================================
# STAND_IN_ROUTE_HOLD names a file that do-5_2_route waits for, up to a
# minute. STAND_IN_FAIL names a step that fails, leaving its first result
# as *-failed.odb as ORFS does. STAND_IN_ROUTE_VIOLATIONS makes
# do-5_2_route write a detailed-route report with that many violations.
set -u
target=$1
inputs=$2
outputs=$3
log=$WORK_HOME/calls.log

mkdir -p "$RESULTS_DIR"
echo "$(date +%s.%N) start $target $FLOW_VARIANT" >> "$log"

# Input
digest=none
for input in $inputs; do
    if [ ! -f "$RESULTS_DIR/$input" ]; then
        echo "step.sh: $target: $RESULTS_DIR/$input is missing" >&2
        echo "$(date +%s.%N) missing $target $FLOW_VARIANT" >> "$log"
        exit 1
    fi
    digest=$(sha256sum "$RESULTS_DIR/$input" | cut -c1-16)
done

# Hold
if [ "$target" = do-5_2_route ] && [ -n "${STAND_IN_ROUTE_HOLD:-}" ]; then
    tries=0
    while [ ! -e "$STAND_IN_ROUTE_HOLD" ]; do
        tries=$((tries + 1))
        if [ $tries -gt 1200 ]; then
            echo "step.sh: $target: $STAND_IN_ROUTE_HOLD never appeared" >&2
            exit 1
        fi
        sleep 0.05
    done
fi

# Results, each unique to this call
if [ "${STAND_IN_FAIL:-}" = "$target" ]; then
    set -- $outputs
    echo "failed $1 from $digest" > "$RESULTS_DIR/${1%.odb}-failed.odb"
    echo "$(date +%s.%N) failed $target $FLOW_VARIANT" >> "$log"
    exit 1
fi
for output in $outputs; do
    echo "$output from $digest by $target in $FLOW_VARIANT at $(date +%s.%N) pid $$" \
        > "$RESULTS_DIR/$output"
done

# Stage logs that the stage script looks for, as ORFS names them
case $target in
    do-cts)       stage_log=4_1_cts ;;
    do-5_1_grt)   stage_log=5_1_grt ;;
    do-5_2_route) stage_log=5_2_route ;;
    do-finish)    stage_log=6_report ;;
    *)            stage_log= ;;
esac
if [ -n "$stage_log" ]; then
    mkdir -p "$LOG_DIR"
    echo "$target in $FLOW_VARIANT from $digest" > "$LOG_DIR/$stage_log.log"
fi

# Detailed-route report, in the router's marker format
if [ "$target" = do-5_2_route ] && [ -n "${STAND_IN_ROUTE_VIOLATIONS:-}" ]; then
    mkdir -p "$REPORTS_DIR"
    : > "$REPORTS_DIR/5_route_drc.rpt"
    count=0
    while [ $count -lt "$STAND_IN_ROUTE_VIOLATIONS" ]; do
        count=$((count + 1))
        printf 'violation type: Metal Spacing\n\tsrcs: net:n%d net:n%d\n' $count $((count + 1)) \
            >> "$REPORTS_DIR/5_route_drc.rpt"
        printf '\tbbox = ( %d.1, 2.0 ) - ( %d.2, 2.1 ) on Layer M2\n' $count $count \
            >> "$REPORTS_DIR/5_route_drc.rpt"
    done
fi
echo "$(date +%s.%N) end $target $FLOW_VARIANT" >> "$log"
