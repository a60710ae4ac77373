#!/bin/bash
# Child tester check in Verilator
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RTU_BUILD:-$root/build/unit}/child_test
count=${CHILD_TEST_VECTORS:-8000}
mkdir -p "$build"

echo "child_test: writing $count vectors"
python3 "$root/tests/unit/child_test/make_vectors.py" --count "$count" --out "$build/vectors" "$@"

cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || { echo "child_test: missing kit cell models $cell_models"; exit 1; }
sources=("$root/rtl/rtu_pkg.sv" "$root/rtl/rtu_clock_gate.sv" "$root/rtl/rtu_f32_offset.sv" "$root/rtl/rtu_f32_step.sv"
  "$root/rtl/rtu_r19_difference.sv" "$root/rtl/rtu_r19_product.sv" "$root/rtl/rtu_child_test.sv" "$cell_models")

# Lint the project's files alone, since the kit's clock gate model is not written to this standard
echo "child_test: linting the tester"
printf '`verilator_config\nlint_off -file "%s"\n' "$cell_models" > "$build/kit_models.vlt"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module rtu_child_test "$build/kit_models.vlt" "${sources[@]}" \
  > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "child_test: lint failed"
  exit 1
}

echo "child_test: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN -j 2 --top-module tb_child_test -Mdir "$build/obj" -o tb_child_test \
  "${sources[@]}" "$root/tests/unit/child_test/tb_child_test.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "child_test: build failed"
  exit 1
}

echo "child_test: running"
lines=$(wc -l < "$build/vectors/stimulus.hex")
conversions=$(wc -l < "$build/vectors/conversions.hex")
"$build/obj/tb_child_test" +vectors="$build/vectors" +count="$lines" +conversions="$conversions" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "child_test: simulation exited with $status"
  exit "$status"
fi
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log" || {
  echo "child_test: no clean closing line"
  exit 1
}
