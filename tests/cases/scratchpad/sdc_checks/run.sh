#!/usr/bin/env bash
#==============================================================================
# run.sh  Scratchpad SDC crossing bounds on the flow's netlist
#==============================================================================
# Usage: run.sh [SDC_DIR], where SDC_DIR holds func.sdc and slow.sdc
# (tests/cases/scratchpad/sdc unless given).
set -uo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
checks=$root/tests/cases/scratchpad/sdc_checks
sdc_dir=$(cd "${1:-$root/tests/cases/scratchpad/sdc}" 2>/dev/null && pwd) || {
  echo "SDC CHECKS FAIL: no folder ${1:-}"; exit 1; }
build=$root/build/sdc_checks/scratchpad
work=$build/flow
export TMPDIR=${TMPDIR:-/tmp}

# Tools and views, the bank's timing view from the PDK as the flow reads it
for tool in sta yosys python3 timeout; do
  command -v "$tool" > /dev/null || { echo "SDC CHECKS FAIL: $tool not on PATH"; exit 1; }
done
for folder in FLOW_HOME PDK_ROOT; do
  [ -d "${!folder:-}" ] || { echo "SDC CHECKS FAIL: $folder must name the kit folder"; exit 1; }
done
platform=$FLOW_HOME/platforms/ihp-sg13g2
bank=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "${bank}_slow_1p08V_125C.lib")
for file in "${libs[@]}" "$sdc_dir/func.sdc" "$sdc_dir/slow.sdc"; do
  [ -f "$file" ] || { echo "SDC CHECKS FAIL: missing $file"; exit 1; }
done
mkdir -p "$build"
start=$SECONDS

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
# The flow's own synthesis, so that the registers carry the flow's names.
# The stage runs again only when its inputs change.
netlist=$work/results/ihp-sg13g2/spm_top/sdc_checks/1_2_yosys.v
if ! NUM_CORES=${NUM_CORES:-2} timeout 1800 python3 "$root/flow/stage.py" --design spm_top \
       --platform ihp-sg13g2 --variant sdc_checks --work-home "$work" --stages synth \
       > "$build/synth.log" 2>&1 || [ ! -f "$netlist" ]; then
  tail -n 20 "$build/synth.log"
  echo "SDC CHECKS FAIL: synthesis"
  exit 1
fi
echo "synthesis: $(grep -oE "synth (done in .*|is up to date)" "$build/synth.log" | tail -n 1)"

#------------------------------------------------------------------------------
# Bounds in each mode, and the pattern guard
#------------------------------------------------------------------------------
export SPM_NETLIST=$netlist SPM_LIBS="${libs[*]}" SPM_BUILD=$build
failed=()
for mode in func slow; do
  SPM_MODE=$mode SPM_SDC=$sdc_dir/$mode.sdc timeout 900 \
    sta -no_splash -exit "$checks/pointer_bounds.tcl" > "$build/$mode.log" 2>&1
  status=$?
  grep -E "^(func|slow):|^  |^bounds:|^Error" "$build/$mode.log"
  grep -q "^bounds: pass" "$build/$mode.log" && [ $status -eq 0 ] || failed+=("$mode")
done

SPM_SDC=$sdc_dir/func.sdc timeout 300 sta -no_splash -exit "$checks/pattern_guard.tcl" \
  > "$build/guard.log" 2>&1
status=$?
grep -E "^guard:|^Error" "$build/guard.log"
grep -q "^guard: pass" "$build/guard.log" && [ $status -eq 0 ] || failed+=(guard)

if [ ${#failed[@]} -eq 0 ]; then
  echo "SDC CHECKS PASS in $((SECONDS - start)) s"
else
  echo "SDC CHECKS FAIL: ${failed[*]}"
  exit 1
fi
