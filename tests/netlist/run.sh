#!/bin/bash
# Scan shift and reset simulations of the final netlists

set -u
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/../.."

inputs=${RTU_NETLIST_INPUTS:-build}
build_root=${RTU_NETLIST_BUILD:-build/netlist}
threads=${RTU_NETLIST_THREADS:-4}
time_limit=${RTU_NETLIST_TIMEOUT:-1200}
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sram_model=tb/models/fakeram_256x64.v
tiles=12
fault=""
runs=()

usage() {
  echo "usage: tests/netlist/run.sh [--fault wrong-length|bypass|no-reset] [scan-shift-tile|scan-shift-top|reset-known-tile|reset-known-top ...]"
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=${2:-}; shift ;;
    -h|--help) usage; exit 0 ;;
    scan-shift-tile|scan-shift-top|reset-known-tile|reset-known-top) runs+=("$1") ;;
    *) usage; echo "0 passed, 1 failed"; exit 1 ;;
  esac
  shift
done
case "$fault" in
  ""|wrong-length|bypass|no-reset) ;;
  *) usage; echo "0 passed, 1 failed"; exit 1 ;;
esac
[ ${#runs[@]} -eq 0 ] && runs=(scan-shift-tile scan-shift-top reset-known-tile reset-known-top)

passed=0
failed=0
mkdir -p "$build_root"
build_root=$(cd "$build_root" && pwd)

fail_run() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# Find the cell models
model_files=("$model_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$model_dir/empty.v")
models_ok=1
for file in "${model_files[@]}" "$sram_model"; do
  if [ ! -f "$file" ]; then
    echo "missing cell model: $file"
    models_ok=0
  fi
done

for run in "${runs[@]}"; do
  case "$run" in
    scan-shift-*) bench=scan_shift_tb ;;
    reset-known-*) bench=reset_known_tb ;;
  esac
  build="$build_root/$run"
  rm -rf "$build"
  mkdir -p "$build"
  log="$build/sim.log"

  # List the netlists and chain records of the level
  tile_netlist="$inputs/rtu_tile/finish.v"
  tile_chains="$inputs/rtu_tile/scan_chains.json"
  top_netlist="$inputs/rtu/finish.v"
  top_chains="$inputs/rtu/scan_chains.json"
  if [ "${run##*-}" = tile ]; then
    level_args=(-G TOP_LEVEL=0)
    needed=("$tile_netlist")
    chain_count=4
    control_count=1
  else
    level_args=(-G TOP_LEVEL=1 -G TILES=$tiles)
    needed=("$top_netlist" "$tile_netlist")
    chain_count=$((4 * tiles + 9))
    control_count=10
  fi
  [ "$bench" = scan_shift_tb ] && needed+=("$tile_chains")
  [ "$bench" = scan_shift_tb ] && [ "${run##*-}" = top ] && needed+=("$top_chains")
  missing=""
  for file in "${needed[@]}"; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ] || [ $models_ok -eq 0 ]; then
    fail_run "$run" "missing input${missing:- cell models}"
    continue
  fi

  # Write the cell models
  # The kit models only the RVT cells. The LVT and SLVT cells have the same functions, so their models are copies
  # of the RVT ones under the other suffixes.
  cells="$build/asap7_cells.v"
  for suffix in R L SL; do
    for file in "${model_files[@]}"; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "$file"
      echo
    done
  done > "$cells"

  # Write the chain table, or a faulty copy of a netlist when asked
  plusargs=()
  if [ "$bench" = scan_shift_tb ]; then
    table_args=("$tile_chains" --count 4)
    [ "${run##*-}" = top ] && table_args=("$top_chains" --block "$tile_chains" --count "$chain_count")
    [ "$fault" = wrong-length ] && table_args+=(--wrong-length 0)
    echo "$run: chain table from ${table_args[0]}"
    if ! python3 tests/netlist/chains.py table "${table_args[@]}" --out "$build/chains.hex" > "$build/chains.txt" 2>&1; then
      fail_run "$run" "no chain table: $(tail -n 1 "$build/chains.txt")"
      continue
    fi
    grep 'on purpose' "$build/chains.txt" | sed "s/^/$run: /"
    plusargs+=("+chains=$build/chains.hex")
  fi
  if [ "$fault" = bypass ] && [ "$bench" = scan_shift_tb ]; then
    if [ "${run##*-}" = tile ]; then
      python3 tests/netlist/chains.py bypass "$tile_netlist" "$tile_chains" --chain 0 --out "$build/rtu_tile_fault.v" \
        && tile_netlist="$build/rtu_tile_fault.v" || { fail_run "$run" "no faulty netlist"; continue; }
    else
      python3 tests/netlist/chains.py bypass "$top_netlist" "$top_chains" --chain $((4 * tiles)) --out "$build/rtu_fault.v" \
        && top_netlist="$build/rtu_fault.v" || { fail_run "$run" "no faulty netlist"; continue; }
    fi
  fi
  if [ "$fault" = no-reset ] && [ "$bench" = reset_known_tb ]; then
    if [ "${run##*-}" = tile ]; then
      python3 tests/netlist/chains.py hold "$tile_netlist" --port res_valid --out "$build/rtu_tile_fault.v" \
        && tile_netlist="$build/rtu_tile_fault.v" || { fail_run "$run" "no faulty netlist"; continue; }
    else
      python3 tests/netlist/chains.py hold "$top_netlist" --port ray_ready --out "$build/rtu_fault.v" \
        && top_netlist="$build/rtu_fault.v" || { fail_run "$run" "no faulty netlist"; continue; }
    fi
  fi
  netlists=("$tile_netlist")
  [ "${run##*-}" = top ] && netlists=("$top_netlist" "$tile_netlist" "$sram_model")

  # Simulate, showing the bench's progress
  expected=$chain_count
  [ "$bench" = reset_known_tb ] && expected=$((2 * control_count))
  echo "$run: simulating $bench on ${netlists[*]} with $threads threads"
  start=$(date +%s)
  SIM_TOP=$bench SIM_BUILD=$build SIM_THREADS=$threads timeout "$time_limit" tools/sim_netlist.sh "${level_args[@]}" \
    "tests/netlist/$bench.sv" "${netlists[@]}" "$cells" "${plusargs[@]}" 2>&1 \
    | tee "$log" | grep --line-buffered -v -e '^CHECK ' -e '^INFO ' | sed -u "s/^/  /"
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  grep '^INFO ' "$log" | sed 's/^INFO /  /'

  # Judge each check, and the run itself
  while read -r word verdict rest; do
    if [ "$verdict" = PASS ]; then
      echo "PASS $run: $rest"
      passed=$((passed + 1))
    else
      fail_run "$run" "$rest"
    fi
  done < <(grep -E '^CHECK (PASS|FAIL) ' "$log")
  checks=$(grep -c -E '^CHECK (PASS|FAIL) ' "$log")
  if [ "$status" -eq 124 ]; then
    fail_run "$run" "timed out after $time_limit s"
  elif [ "$status" -ne 0 ]; then
    fail_run "$run" "simulator exited with $status (see $log)"
  elif ! grep -q '^BENCH DONE' "$log"; then
    fail_run "$run" "bench did not finish (see $log)"
  elif [ "$checks" -ne "$expected" ]; then
    fail_run "$run" "$checks checks reported, $expected expected"
  fi
  echo "$run: $seconds s"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
