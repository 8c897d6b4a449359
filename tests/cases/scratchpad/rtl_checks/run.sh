#!/usr/bin/env bash
#==============================================================================
# run.sh  Lint, elaboration, cell counts and smoke run of the scratchpad
#==============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
case_dir=$root/tests/cases/scratchpad
checks=$case_dir/rtl_checks
build=$root/build/rtl_checks/scratchpad
export TMPDIR=${TMPDIR:-/tmp}

# Kit views, read where the kit installs them
platform=${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?PDK_ROOT must name the PDK folder}/ihp-sg13g2/libs.ref/sg13g2_sram
kit_models=(
  "$platform/verilog/sg13g2_stdcell.v"
  "$platform/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_lib=$platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
for file in "${kit_models[@]}" "$cell_lib" "$macro_lib"; do
  [ -f "$file" ] || { echo "CHECKS FAIL: missing $file"; exit 1; }
done
rtl=("$case_dir"/rtl/*.sv)

mkdir -p "$build"
failed=()

#------------------------------------------------------------------------------
# Lint
#------------------------------------------------------------------------------
# Specify blocks of the kit's cell models are not simulated, and only those
# models carry a timescale.
lint=(verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL
      --top-module spm_top "$checks/waivers.vlt" "${rtl[@]}" "${kit_models[@]}")
if "${lint[@]}" > "$build/lint.log" 2>&1; then
  echo "lint: pass"
else
  grep -E "^%(Warning|Error)" "$build/lint.log" | head -n 20
  echo "lint: FAIL"
  failed+=(lint)
fi

# A broken parameter rule must stop elaboration on the missing module
if "${lint[@]}" -GPORTS=3 > "$build/lint_ports3.log" 2>&1; then
  echo "parameter rule: FAIL, PORTS=3 elaborated"
  failed+=(parameter_rule)
elif grep -q "spm_top_parameter_error" "$build/lint_ports3.log"; then
  echo "parameter rule: pass"
else
  echo "parameter rule: FAIL, PORTS=3 stopped for another reason"
  failed+=(parameter_rule)
fi

#------------------------------------------------------------------------------
# Elaboration and synthesis, hierarchy kept for the count by unit
#------------------------------------------------------------------------------
cat > "$build/synth.ys" <<YOSYS
read_liberty -lib $cell_lib
read_liberty -lib $macro_lib
read_slang --keep-hierarchy --top spm_top ${rtl[*]}
hierarchy -check -top spm_top
synth -top spm_top
tee -q -o $build/generic.json stat -json
dfflibmap -liberty $cell_lib
abc -liberty $cell_lib
opt_clean
tee -q -o $build/mapped.json stat -json
YOSYS
if yosys -q -l "$build/synth.log" "$build/synth.ys" > /dev/null 2>&1; then
  echo "synthesis, generic cells:"
  python3 "$checks/unit_cells.py" "$build/generic.json" || failed+=(generic_units)
  echo "synthesis, cells of sg13g2_stdcell:"
  python3 "$checks/unit_cells.py" "$build/mapped.json" || failed+=(mapped_units)
else
  grep -E "ERROR|error:" "$build/synth.log" | head -n 20
  echo "synthesis: FAIL"
  failed+=(synthesis)
fi

#------------------------------------------------------------------------------
# Smoke run
#------------------------------------------------------------------------------
if verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL \
     --top-module smoke_spm -Mdir "$build/smoke" -o smoke_spm \
     "${rtl[@]}" "${kit_models[@]}" "$checks/smoke_spm.sv" > "$build/smoke_build.log" 2>&1; then
  "$build/smoke/smoke_spm" > "$build/smoke.log" 2>&1
  grep -E "^(SMOKE|ERROR)" "$build/smoke.log" | head -n 20
  grep -q "^SMOKE PASS" "$build/smoke.log" || failed+=(smoke)
else
  tail -n 20 "$build/smoke_build.log"
  echo "SMOKE FAIL: build"
  failed+=(smoke)
fi

if [ ${#failed[@]} -eq 0 ]; then
  echo "CHECKS PASS"
else
  echo "CHECKS FAIL: ${failed[*]}"
  exit 1
fi
