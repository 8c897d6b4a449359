#!/usr/bin/env bash
#==============================================================================
# run.sh  Build and run the router's directed tests
#==============================================================================
set -euo pipefail

usage() { echo "usage: run.sh all|NAME... [-- full|drop|small]" >&2; exit 2; }

root=$(cd "$(dirname "$0")/../../../../.." && pwd)
case_dir=$root/tests/cases/noc_router
here=$case_dir/tb/directed

# Tests and parameter set
names=()
size=full
while [ $# -gt 0 ]; do
  case $1 in
    --) shift; size=${1:-full}; shift || true ;;
    all) for file in "$here"/*.sv; do names+=("$(basename "$file" .sv)"); done; shift ;;
    *) names+=("$1"); shift ;;
  esac
done
[ ${#names[@]} -gt 0 ] || usage

models="$case_dir/models/sram_1rw_model.sv"
case $size in
  full)  defines="" ; models+=" $case_dir/models/fakeram7_128x64.sv $case_dir/models/fakeram_256x64.sv" ;;
  drop)  defines="-DNOC_ROUTER_DROP" ; models+=" $case_dir/models/fakeram7_128x64.sv $case_dir/models/fakeram_256x64.sv" ;;
  small) defines="-DNOC_ROUTER_REDUCED" ; models+=" $case_dir/models/fakeram7_64x21.sv" ;;
  *) usage ;;
esac
rtl=$(ls "${BENCH_RTL:-$case_dir/rtl}"/*.sv | grep -v '/clock_mux.sv$')

# Each test is its own top module, tb_NAME, and prints one DIRECTED PASS or
# DIRECTED FAIL line
failed=0
for name in "${names[@]}"; do
  source_file=$here/$name.sv
  build=$root/build/bench/directed_${size}/$name
  log=$build/run.log
  mkdir -p "$build"
  if [ ! -f "$source_file" ]; then
    echo "$name ($size): DIRECTED FAIL: no test $name.sv"
    failed=$((failed + 1))
    continue
  fi
  # Verilator 5.046 stops in its gate optimization (V3Gate, "Consumer doesn't
  # match lhs of assign") on one full-set build, so that pass is left out.
  if ! verilator --binary --timing -j 4 -O2 -fno-gate -Wno-fatal -Wno-WIDTH -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
       -I"$here" --top-module "tb_$name" $defines -DNOC_ROUTER_PROBES ${BENCH_EXTRA:-} -Mdir "$build/obj" -o "tb_$name" \
       $rtl "$case_dir/models/clock_mux.sv" $models "$source_file" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "$name ($size): DIRECTED FAIL: build"
    failed=$((failed + 1))
    continue
  fi
  timeout "${DIRECTED_TIMEOUT:-600}" "$build/obj/tb_$name" ${BENCH_ARGS:-} > "$log" 2>&1 || true
  if grep -q "^DIRECTED PASS" "$log" && ! grep -q "^DIRECTED FAIL" "$log"; then
    echo "$name ($size): $(grep -m1 '^DIRECTED PASS' "$log")"
  else
    echo "$name ($size): $(grep -m1 '^DIRECTED FAIL' "$log" || echo 'DIRECTED FAIL: no result')"
    failed=$((failed + 1))
  fi
done
echo "DIRECTED: $failed of ${#names[@]} failed ($size)"
[ $failed -eq 0 ]
