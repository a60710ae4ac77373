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

sources=("$root/rtl/rtu_pkg.sv" "$root/rtl/rtu_f32_offset.sv" "$root/rtl/rtu_f32_step.sv"
  "$root/rtl/rtu_r19_difference.sv" "$root/rtl/rtu_r19_product.sv" "$root/rtl/rtu_child_test.sv")

echo "child_test: linting the tester"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module rtu_child_test "${sources[@]}" > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "child_test: lint failed"
  exit 1
}

echo "child_test: building with Verilator"
verilator --binary --timing -j 2 --top-module tb_child_test -Mdir "$build/obj" -o tb_child_test \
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
