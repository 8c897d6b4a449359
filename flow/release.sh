#!/usr/bin/env bash
#==============================================================================
# release.sh  Block release run at the frozen utilization
#==============================================================================
# The baseline, the no-edit run and the relief run start from one global
# route. The baseline and the no-edit run go side by side, and the relief
# run follows the baseline's final stage. Their detailed routes run at once
# as far as the route budget of flow/stage.py allows.
set -u
cd "$(dirname "$0")/.."
usage="usage: release.sh router|router_drop|scratchpad FREEZE"
[ $# = 2 ] || { echo "$usage" >&2; exit 2; }
block=$1
freeze=$2

#------------------------------------------------------------------------------
# Blocks
#------------------------------------------------------------------------------
# Make prefix, design and platform, the variant's letters and the flow
# variable that the freeze sets, sign-off configuration, checks and
# corners, the folder of the relief configurations, and the name of the
# release's log and sign-off folders. The drop leaves out the rtl check,
# because its design file elaborates the RTL at the full set's parameters.
case $block in
    router)
        design=noc_router      platform=asap7      letters=u    setting=ROUTER_UTILIZATION
        config=signoff/noc_router.toml       checks=timing,layout,logic,decks
        slow=SS                fast=FF
        relief_dir=flow/noc_router           name=release ;;
    router_drop)
        design=noc_router_drop platform=asap7      letters=d    setting=ROUTER_UTILIZATION
        config=signoff/noc_router_drop.toml  checks=timing,layout,size,equiv,structure,crossings,frozen,decks
        slow=SS                fast=FF
        relief_dir=flow/noc_router           name=router_drop_release ;;
    scratchpad)
        design=spm_top         platform=ihp-sg13g2 letters=rows setting=SPM_LOGIC_ROWS
        config=signoff/spm_top.toml          checks=timing,layout,logic,decks
        slow=slow_1p08V_125C   fast=fast_1p32V_m40C
        relief_dir=flow/spm_top              name=scratchpad_release ;;
    *)
        echo "$usage" >&2
        exit 2 ;;
esac
case $freeze in
    ''|*[!0-9]*) echo "$usage: FREEZE is a whole number" >&2; exit 2 ;;
esac

prefix=$block
variant=$letters$freeze
flow_args="$setting=$freeze"
results=build/$design/results/$platform/$design
logs=build/$name/$variant
mkdir -p "$logs"

# RELIEF_CFG and RELIEF_ARGS reach the relief run's make through the
# environment, "-lookahead 0" leaves the look-ahead out, and relief_run_nola.cfg
# holds it to the specification's default limit;
# the log names what was given
echo "release: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)," \
    "RELIEF_CFG='${RELIEF_CFG:-relief_run.cfg}', RELIEF_ARGS='${RELIEF_ARGS:-}', NUM_CORES=${NUM_CORES:-default}"

# A later start resumes from build/ and says so. Every step below runs
# again, and finds the stages and stamped steps that ended on the same
# inputs up to date.
if [ -f "$logs/starts" ]; then
    echo "release: resumed in $logs, begun before at $(paste -sd ';' "$logs/starts" | sed 's/;/, /g')"
fi
date -u "+%Y-%m-%d %H:%M:%S UTC" >> "$logs/starts"

# Names the parts of a step that an earlier start had finished
resumed() {
    local found
    found=$(sed -n -e 's/^stage\.py: [^ ]* \([a-z]*\) is up to date$/\1/p' \
                   -e 's/^step_stamp: \([a-z_]*\) up to date.*/\1/p' "$logs/$1.log" | paste -sd, -)
    [ -z "$found" ] || echo "release: $1 resumed, up to date in build/: ${found//,/, }"
}

step() {
    local name=$1
    shift
    echo "release: $name started $(date -u +%H:%M:%S)"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "release: $name passed $(date -u +%H:%M:%S)"
        resumed $name
    else
        echo "release: $name FAILED, see $logs/$name.log"
        return 1
    fi
}

# A step of this script that ended on the same inputs is not run again.
# Its options up to "--" name them for flow/step_stamp.py.
stamped_step() {
    local name=$1 options=()
    shift
    while [ "$1" != -- ]; do
        options+=("$1")
        shift
    done
    shift
    if python3 flow/step_stamp.py check $logs/$name.stamp "${options[@]}" > "$logs/$name.stamp.log" 2>&1; then
        echo "release: $name up to date, $(sed -n 's/.* up to date, //p' "$logs/$name.stamp.log")"
        return 0
    fi
    step $name "$@" && python3 flow/step_stamp.py done $logs/$name.stamp "${options[@]}" >> "$logs/$name.stamp.log"
}

# Sign-off's verdict is left to judge_bars.py, which reads its report. A
# report is stamped as finished when every check of it ran, and is taken
# as it stands while its inputs, the sign-off configurations, the pending
# list, the checks and the variants are the same.
signoff_run() {
    local out=build/signoff/${name}_$1
    local options=(--file $config --file 'signoff/*.toml' --file signoff/pending --file 'designs/*.json'
                   --text "$checks $variant $2" --output $out/report.json --signoff $out)
    if python3 flow/step_stamp.py check $logs/signoff_$1.stamp "${options[@]}" \
            > "$logs/signoff_$1.stamp.log" 2>&1; then
        echo "release: signoff_$1 up to date, $(sed -n 's/.* up to date, //p' "$logs/signoff_$1.stamp.log")"
        return 0
    fi
    echo "release: signoff_$1 started $(date -u +%H:%M:%S)"
    signoff run $config --only $checks \
        -D variant=$variant -D final=$2 --out $out > "$logs/signoff_$1.log" 2>&1
    echo "release: signoff_$1 $(tail -n 1 "$logs/signoff_$1.log")"
    local stamped=0
    python3 flow/step_stamp.py done $logs/signoff_$1.stamp "${options[@]}" >> "$logs/signoff_$1.stamp.log" 2>&1 ||
        stamped=$?
    [ $stamped = 0 ] || echo "release: signoff_$1 not stamped, see $logs/signoff_$1.stamp.log"
    test -f $out/report.json && [ $stamped = 0 ]
}

# Global route at placement and the tool's configuration
step groute make --no-print-directory ${prefix}_relief_config VARIANT=$variant FLOW_ARGS="$flow_args" || exit 1

# The configuration is written once, as the three runs read it
made="make --no-print-directory -o ${prefix}_relief_config VARIANT=$variant"

# Three runs from it. The relief run waits for the baseline of this start.
passed=$logs/baseline.passed
rm -f $passed
(
    step baseline make --no-print-directory ${prefix}_continue \
        FROM=$PWD/$results/$variant/3_6_groute.odb CONTINUE=${variant}_baseline FLOW_ARGS="$flow_args" &&
    touch $passed &&
    signoff_run baseline ${variant}_baseline || exit 1

    # A clean baseline sets no pin-access pair, and the thresholds step then
    # fails with the rest written; that judges no bar
    step thresholds $made ${prefix}_thresholds FLOW_ARGS="$flow_args" || true
) &
baseline=$!
(
    step noedit $made ${prefix}_noedit NOEDIT_FORCE= FLOW_ARGS="$flow_args" &&
    signoff_run noedit ${variant}_noedit
) &
noedit=$!
# With the look-ahead on, the relief run waits for the baseline's final
# stage, so that its initial look-ahead takes every stage from there, the
# detailed route and final stage of its detailed step included. Started
# after the global route only, its detailed step found no finished route to
# take, waited for the baseline's and the no-edit run's on the one route,
# and counted the wait in T_LA, which left no time for trials.
(
    case "${RELIEF_ARGS:-}" in
        *"-lookahead 0"*) ;;
        *) until [ -f $passed ]; do
               kill -0 $baseline 2> /dev/null || exit 1
               sleep 60
           done ;;
    esac
    step relief $made ${prefix}_relief FLOW_ARGS="$flow_args" &&
    stamped_step verify --file $results/$variant/3_6_groute.odb --file $results/$variant/relief.cfg \
        --file $results/$variant/relief/changes.tcl --references $results/$variant/relief.cfg \
        --tree bin --tree src -- \
        bin/congrelief verify $results/$variant/relief.cfg -changes $results/$variant/relief/changes.tcl &&
    signoff_run relief ${variant}_relief
) &
relief=$!

status=0
for job in $baseline $noedit $relief; do
    wait $job || status=1
done
[ $status = 0 ] || { echo "release: a run failed"; exit 1; }

# A relief run that tried nothing with spots open hands back the baseline
# itself, which the bars cannot tell apart, so it fails the release after
# the bars are judged
python3 flow/relief_tried.py $results/$variant/relief/report.json 2>&1
tried=$?

# Bars
step bars python3 flow/judge_bars.py --baseline build/signoff/${name}_baseline \
    --noedit build/signoff/${name}_noedit --relief build/signoff/${name}_relief \
    --grt-log build/$design/logs/$platform/$design/${variant}_relief/5_1_grt.log \
    --slow-corner $slow --fast-corner $fast
status=$?
cat "$logs/bars.log"
echo "release: thresholds derived from this baseline, against $relief_dir/relief_run.cfg:"
cat $results/${variant}_baseline/thresholds.txt
case $tried in
    0) ;;
    1) echo "release: failure to relieve"; status=1 ;;
    *) echo "release: the relief report could not be judged"; status=1 ;;
esac
exit $status
