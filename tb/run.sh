#!/bin/bash
# Build and run the testbenches

set -u
cd "$(dirname "$0")/.."

build_root=${RTU_BENCH_BUILD:-build/bench}
threads=${RTU_BENCH_THREADS:-3}
period_ns=0.909
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
simulator=verilator
extra_args=()
benches=()

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=four_state ;;
    --cases) extra_args+=("+cases=$2"); shift ;;
    --rtl) rtl_override=$2; shift ;;
    -h|--help)
      echo "usage: tb/run.sh [--four-state] [--cases FOLDER] [--rtl FILELIST] [rtu_tb|rtu_tile_tb|rtu_tiles14_tb|rtu_tiles11_tb ...]"
      exit 0 ;;
    *) benches+=("$1") ;;
  esac
  shift
done
[ ${#benches[@]} -eq 0 ] && benches=(rtu_tb rtu_tile_tb rtu_tiles14_tb rtu_tiles11_tb)

# List the sources, the package first
if [ -n "${rtl_override:-}" ]; then
  mapfile -t rtl_files < "$rtl_override"
else
  rtl_files=()
  [ -f rtl/rtu_pkg.sv ] && rtl_files+=(rtl/rtu_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/rtu_pkg.sv ] || rtl_files+=("$file")
  done
fi
if [ ! -f "$cell_models" ]; then
  echo "missing kit cell models: $cell_models"
  echo "0 passed, 1 failed"
  exit 1
fi
model_files=(tb/models/fakeram_256x64.v "$cell_models")

# Build the top benches with their probes inside the design, which the sign-off bench leaves out
defines=(+define+RTU_BENCH_PROBES)

# List the runs of each bench
runs_of() {
  case "$1" in
    rtu_tb)
      printf '%s\n' +test=workload +test=basic +test=request_stalls +test=port_stall +test=leaf_backpressure \
        +test=stack_edges +test=core_reset +test=ring_reset +test=ring_config +test=distance_updates +test=axis_parallel ;;
    rtu_tile_tb)
      printf '%s\n' +test=vectors +test=buffer_full +test=latency +test=updates ;;
    rtu_tiles14_tb)
      printf '%s\n' +test=both_ports_stall ;;
    rtu_tiles11_tb)
      printf '%s\n' +test=workload ;;
  esac
}

passed=0
failed=0
mkdir -p "$build_root"

for bench in "${benches[@]}"; do
  build="$build_root/$simulator/$bench"
  mkdir -p "$build"
  sources=("tb/$bench.sv" "${rtl_files[@]}" "${model_files[@]}")

  # Build once per bench
  if [ "$simulator" = verilator ]; then
    echo "building $bench"
    start=$(date +%s)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb -j "$threads" "${defines[@]}" \
         --top-module "$bench" -Mdir "$build" "${sources[@]}" > "$build/build.log" 2>&1; then
      echo "FAIL $bench build (see $build/build.log)"
      grep -m 10 '%Error' "$build/build.log"
      failed=$((failed + $(runs_of "$bench" | wc -l)))
      continue
    fi
    echo "built $bench in $(( $(date +%s) - start )) s"
  fi

  # Run each one and judge it by its last line
  bench_seconds=0
  while read -r run; do
    log="$build/${run#+}.log"
    log=${log//=/_}
    start=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
      timeout 600 "$build/V$bench" "$run" "${extra_args[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    else
      BENCH_TOP=$bench BENCH_BUILD=$build BENCH_THREADS=$threads timeout 600 tools/sim_four_state.sh "${defines[@]}" "${sources[@]}" \
        "$run" "${extra_args[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    fi
    status=$?
    seconds=$(awk -v end="$(date +%s.%N)" -v start="$start" 'BEGIN { printf "%.2f", end - start }')
    bench_seconds=$(awk -v total="$bench_seconds" -v add="$seconds" 'BEGIN { printf "%.2f", total + add }')
    last=$(grep -v -e '^- ' -e '^\s*$' -e 'warning:' "$log" | tail -n 1)
    figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | paste -sd ' ' -)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
      printf 'PASS %-16s %-26s %6.2f s  %s\n' "$bench" "$run" "$seconds" "$figures"
      passed=$((passed + 1))
    else
      printf 'FAIL %-16s %-26s %6.2f s  %s\n' "$bench" "$run" "$seconds" "$(grep -m 1 -E 'ERROR|%Error|Assertion' "$log" | cut -c 1-160)"
      failed=$((failed + 1))
    fi
  done < <(runs_of "$bench")
  printf '%s: all runs took %.1f s\n' "$bench" "$bench_seconds"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
