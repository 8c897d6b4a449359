#!/usr/bin/env bash
#==============================================================================
# run.sh  Reset-domain crossing check of the router RTL
#==============================================================================
set -uo pipefail

usage() { echo "usage: run.sh [full|small|drop|examples]" >&2; exit 2; }

root=$(cd "$(dirname "$0")/../../../.." && pwd)
case_dir=$root/tests/cases/noc_router
here=$case_dir/rdc
build=$root/build/rdc
export TMPDIR=${TMPDIR:-/tmp}

for tool in yosys python3; do
  command -v $tool > /dev/null || { echo "RDC FAIL: $tool not found"; exit 1; }
done

# Flattened netlist of one design, once in words for the register names and
# once in single-bit cells for the check. Nothing is optimized beyond
# removing unused wires, so that no path is folded away.
elaborate() {
  local name=$1 top=$2 options=$3
  shift 3
  local out=$build/$name
  mkdir -p "$out"
  cat > "$out/elaborate.ys" <<YOSYS
read_slang $options --top $top $*
hierarchy -check -top $top
proc
flatten
opt_clean
write_json $out/words.json
memory -nomap
memory_map
opt_clean
techmap
opt_clean
write_json $out/gates.json
YOSYS
  if ! timeout 600 yosys -q -l "$out/yosys.log" "$out/elaborate.ys" > /dev/null 2>&1; then
    grep -E "ERROR|error" "$out/yosys.log" | head -n 10
    echo "RDC FAIL: elaboration of $name"
    return 2
  fi
}

check() {
  local name=$1 top=$2
  timeout 600 python3 "$here/rdc.py" "$build/$name/gates.json" "$build/$name/words.json" \
    --top "$top" --reset rst_core_n --reset rst_ni_n > "$build/$name/rdc.log" 2>&1
  local status=$?
  [ -s "$build/$name/rdc.log" ] || echo "RDC FAIL: no output from the check" > "$build/$name/rdc.log"
  return $status
}

#------------------------------------------------------------------------------
# Router, one parameter set
#------------------------------------------------------------------------------
router() {
  local size=$1 options="" macro
  case $size in
    full)  ;;
    small) options="-D NOC_ROUTER_REDUCED" ;;
    drop)  options="-G MESH_DEPTH=128 -G LOCAL_DEPTH=8" ;;
  esac
  for macro in fakeram7_128x64 fakeram_256x64 fakeram7_64x21; do
    options+=" --blackboxed-module $macro"
  done

  # The behavioural clock mux stands for the two kit cells of the RTL's, and
  # the SRAM models are read for their ports only
  rtl=$(ls "${RDC_RTL:-$case_dir/rtl}"/*.sv | grep -v '/clock_mux.sv$')
  models=$(ls "$case_dir"/models/*.sv | grep -v '/clock_mux.sv$')
  elaborate "router_$size" noc_router_top "$options" $rtl "$case_dir/models/clock_mux.sv" $models || exit 1
  check "router_$size" noc_router_top
  local status=$?
  cat "$build/router_$size/rdc.log"
  [ $status -eq 0 ] && grep -q "^RDC PASS" "$build/router_$size/rdc.log"
}

#------------------------------------------------------------------------------
# Hand-made examples: bad_* must be caught, good_* must pass
#------------------------------------------------------------------------------
examples() {
  local failed=0 file name status shared

  # The synchronizer examples share a source and use the router's synchronizer
  shared="$(ls "$here"/examples/lib/*.sv) $case_dir/rtl/sync_2ff.sv"
  for file in "$here"/examples/*.sv; do
    name=$(basename "$file" .sv)
    if ! elaborate "$name" "$name" "" "$file" $shared; then
      failed=$((failed + 1))
      continue
    fi
    check "$name" "$name"
    status=$?
    grep "^RDC CROSSING\|^RDC exempt" "$build/$name/rdc.log" | sed 's/^/  /'
    case $name:$status in
      bad_*:1|good_*:0) echo "$name: as expected, $(tail -n 1 "$build/$name/rdc.log")" ;;
      *) echo "$name: NOT as expected, $(tail -n 1 "$build/$name/rdc.log")"; failed=$((failed + 1)) ;;
    esac
  done
  if [ $failed -eq 0 ]; then
    echo "RDC EXAMPLES PASS"
  else
    echo "RDC EXAMPLES FAIL: $failed"
    exit 1
  fi
}

case ${1:-full} in
  full|small|drop) router "${1:-full}" ;;
  examples) examples ;;
  *) usage ;;
esac
