#!/usr/bin/env bash
#==============================================================================
# run.sh  Build and run the router testbench
#==============================================================================
set -euo pipefail

size=${1:-full}
plant=${2:-}
root=$(cd "$(dirname "$0")/../../../.." && pwd)
case_dir=$root/tests/cases/noc_router
build=$root/build/bench/noc_router_$size

# Parameter sets, chosen in the design and the testbench by one define
case $size in
  full)
    defines=""
    models="$case_dir/models/sram_1rw_model.sv $case_dir/models/fakeram7_128x64.sv $case_dir/models/fakeram_256x64.sv"
    ;;
  drop)
    defines="-DNOC_ROUTER_DROP"
    models="$case_dir/models/sram_1rw_model.sv $case_dir/models/fakeram7_128x64.sv $case_dir/models/fakeram_256x64.sv"
    ;;
  small)
    defines="-DNOC_ROUTER_REDUCED"
    models="$case_dir/models/sram_1rw_model.sv $case_dir/models/fakeram7_64x21.sv"
    ;;
  *)
    echo "usage: run.sh [full|drop|small] [planted fault]" >&2
    exit 2
    ;;
esac

# Probes inside the design, on unless BENCH_PROBES=0. Sign-off builds the
# testbench without them, which is the form that also runs on a netlist.
if [ "${BENCH_PROBES:-1}" = 1 ]; then
  defines+=" -DNOC_ROUTER_PROBES"
else
  build+=_ports
fi

rtl=$(ls "${BENCH_RTL:-$case_dir/rtl}"/*.sv | grep -v '/clock_mux.sv$')

# Build
mkdir -p "$build"
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-WIDTH -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tb_noc_router $defines ${BENCH_EXTRA:-} -Mdir "$build/obj" -o tb_noc_router \
  $rtl "$case_dir/models/clock_mux.sv" $models "$case_dir/tb/tb_noc_router.sv" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; echo "BENCH FAIL: build"; exit 1; }

# Run, with any plus arguments of BENCH_ARGS (the steady clocks of the
# design file's second run, for example)
log=$build/run${plant:+_$plant}${BENCH_ARGS:+_args}.log

run_bench() {
  "$build/obj/tb_noc_router" ${plant:++plant=$plant} ${BENCH_ARGS:-} "$@" > "$log" 2>&1 || true
  grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"
}

if [ -z "${BENCH_SEEDS:-}" ]; then
  run_bench && status=0 || status=1
  grep -E "^BENCH|^  also|^FIGURE" "$log" || true
  exit $status
fi

# Seed sweep, BENCH_SEEDS=first-last, each seed set by +verilator+seed+
[[ $BENCH_SEEDS =~ ^([0-9]+)-([0-9]+)$ ]] || { echo "BENCH FAIL: BENCH_SEEDS must be first-last, not '$BENCH_SEEDS'"; exit 2; }
failed=0
for seed in $(seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"); do
  log=$build/run${plant:+_$plant}${BENCH_ARGS:+_args}_seed$seed.log
  if ! run_bench "+verilator+seed+$seed"; then
    failed=$((failed + 1))
    echo "seed $seed: $(grep -m1 "^BENCH FAIL" "$log" || echo "BENCH FAIL: no result")"
  fi
done
echo "BENCH SEEDS $BENCH_SEEDS: $failed failed"
[ $failed -eq 0 ]
