#!/usr/bin/env bash
#==============================================================================
# run.sh  Build and run the scratchpad testbench
#==============================================================================
set -uo pipefail

form=${1:-short}
plant=${2:-}
root=$(cd "$(dirname "$0")/../../../.." && pwd)
case_dir=$root/tests/cases/scratchpad
build=$root/build/bench/scratchpad

fail() {
  echo "BENCH FAIL: $*"
  exit 1
}

# Forms: three seeds in CI, eight longer seeds for a release, and the planted
# faults that the testbench must catch
case $form in
  short)    seeds=${BENCH_SEEDS:-"1 2 3"}; args="";    limit=${BENCH_LIMIT:-300} ;;
  long)     seeds=${BENCH_SEEDS:-"1 2 3 4 5 6 7 8"}; args="+long +phase_cycles=40000"; limit=${BENCH_LIMIT:-3600} ;;
  selftest) seeds=1; args="";                          limit=300 ;;
  *)
    echo "usage: run.sh [short|long|selftest] [planted fault]" >&2
    exit 2
    ;;
esac

# Sources, with the kit's cell and macro models read where the kit installs them
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=(
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=$case_dir/tb/tb_spm_top.sv
rtl_dir=${BENCH_RTL:-$case_dir/rtl}
for file in "${kit[@]}" "$bench" "$rtl_dir/spm_top.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
rtl=("$rtl_dir"/*.sv)

# Build
mkdir -p "$build"
# Loops are not unrolled, which cuts the build from over two minutes to
# about twenty seconds
verilator --binary --timing -j 4 -O1 --unroll-count 1 --unroll-stmts 1 -Wno-fatal -Wno-WIDTH -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module tb_spm_top -Mdir "$build/obj" -o tb_spm_top \
  "${rtl[@]}" "${kit[@]}" "$bench" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; fail "build"; }

# One run, its verdict taken from its last verdict line
run() {
  local seed=$1 fault=$2 log=$build/run_${form}_${1}${2:+_$2}.log
  timeout "$limit" "$build/obj/tb_spm_top" +verilator+seed+"$seed" +seed="$seed" $args ${fault:++plant=$fault} \
    > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "BENCH FAIL: seed $seed timed out after $limit s" >> "$log"
  grep -E "^BENCH|^  also|^FIGURE" "$log"
  grep "^BENCH" "$log" | tail -n 1 | grep -q "^BENCH PASS"
}

# Each planted fault must stop the run with its own failure, not another
if [ "$form" = selftest ]; then
  declare -A signs=(
    [model_order]="round robin after"
    [model_data]="data [0-9a-f]*, expected"
    [model_flip]="rsp_corrected|rsp_uncorrectable|data [0-9a-f]*, expected"
    [ready_in_reset]="while a reset is asserted"
  )
  caught=0
  for fault in "${!signs[@]}"; do
    first=$(run 1 "$fault" | grep -m 1 "^BENCH FAIL")
    if grep -Eq "${signs[$fault]}" <<< "$first"; then
      echo "selftest: planted fault $fault caught: ${first#BENCH FAIL: }"
      caught=$((caught + 1))
    else
      echo "selftest: planted fault $fault not caught: ${first:-the run passed}"
    fi
  done
  [ $caught -eq ${#signs[@]} ] || fail "$caught of ${#signs[@]} planted faults caught"
  echo "BENCH PASS: $caught of ${#signs[@]} planted faults caught"
  exit 0
fi

failed=0
for seed in $seeds; do
  run "$seed" "$plant" || failed=$((failed + 1))
done
[ $failed -eq 0 ] || fail "$failed of $(wc -w <<< "$seeds") seeds failed"
echo "BENCH PASS: $(wc -w <<< "$seeds") seeds"
