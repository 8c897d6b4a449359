#!/usr/bin/env bash
#==============================================================================
# run.sh  Router SDC derates on the SRAMs of all three sets
#==============================================================================
# Usage: run.sh [SDC_DIR], where SDC_DIR holds func.sdc and slow.sdc
# (tests/cases/noc_router/sdc unless given).
set -uo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
checks=$root/tests/cases/noc_router/sdc_checks
sdc_dir=$(cd "${1:-$root/tests/cases/noc_router/sdc}" 2>/dev/null && pwd) || {
  echo "SDC CHECKS FAIL: no folder ${1:-}"; exit 1; }
build=$root/build/sdc_checks/noc_router
export TMPDIR=${TMPDIR:-/tmp}

for tool in sta make timeout; do
  command -v "$tool" > /dev/null || { echo "SDC CHECKS FAIL: $tool not on PATH"; exit 1; }
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || {
  echo "SDC CHECKS FAIL: FLOW_HOME must name the ORFS flow folder"; exit 1; }
for file in "$sdc_dir/func.sdc" "$sdc_dir/slow.sdc"; do
  [ -f "$file" ] || { echo "SDC CHECKS FAIL: missing $file"; exit 1; }
done
mkdir -p "$build"
start=$SECONDS

# One ORFS variable of a set, as the flow sees it
flow_value() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$1/config.mk" WORK_HOME="$build/flow" \
    "print-$2" 2> /dev/null | sed -n "s/^$2: *//p"
}

# Top parameter of a set, from its VERILOG_TOP_PARAMS pairs
top_parameter() {
  awk -v name="$2" '{ for (i = 1; i < NF; i += 2) if ($i == name) print $(i + 1) }' <<< "$1"
}

#------------------------------------------------------------------------------
# Each set, in each mode
#------------------------------------------------------------------------------
failed=()
for set_name in noc_router noc_router_drop noc_router_small; do
  srams=$(flow_value "$set_name" ROUTER_SRAMS)
  slow_libs=$(flow_value "$set_name" SLOW_LIB_FILES)
  fast_libs=$(flow_value "$set_name" FAST_LIB_FILES)
  parameters=$(flow_value "$set_name" VERILOG_TOP_PARAMS)
  data_bits=$(top_parameter "$parameters" DW)
  vcs=$(top_parameter "$parameters" VCS)
  if [ -z "$srams" ] || [ -z "$slow_libs" ] || [ -z "$fast_libs" ] || [ -z "$data_bits" ] || [ -z "$vcs" ]; then
    echo "$set_name: the flow settings could not be read"
    failed+=("$set_name")
    continue
  fi
  missing=0
  for lib in $slow_libs $fast_libs; do
    [ -f "$lib" ] || { echo "$set_name: missing $lib"; missing=1; }
  done
  [ $missing -eq 0 ] || { failed+=("$set_name"); continue; }

  for mode in func slow; do
    log=$build/${set_name}_$mode.log
    echo "$set_name, $mode mode ($srams):"
    ROUTER_SET=$set_name ROUTER_SDC=$sdc_dir/$mode.sdc ROUTER_SRAMS=$srams \
    ROUTER_DW=$data_bits ROUTER_VCS=$vcs ROUTER_BUILD=$build \
    ROUTER_SLOW_LIBS=$slow_libs ROUTER_FAST_LIBS=$fast_libs \
      timeout 600 sta -no_splash -exit "$checks/derates.tcl" > "$log" 2>&1
    status=$?
    grep -E "^  |^derates:|^Error" "$log"
    grep -q "^derates: pass" "$log" && [ $status -eq 0 ] || failed+=("${set_name}_$mode")
  done
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "SDC CHECKS PASS in $((SECONDS - start)) s"
else
  echo "SDC CHECKS FAIL: ${failed[*]}"
  exit 1
fi
