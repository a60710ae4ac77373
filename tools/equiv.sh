#!/usr/bin/env bash
# Equivalence of a synthesized netlist with its RTL
# Environment: EQUIV_TOP, EQUIV_NETLIST, EQUIV_STAGES, EQUIV_DIR, EQUIV_FILES, EQUIV_LIBS, EQUIV_CLOCKS, and
# optionally EQUIV_BLACKBOXES and EQUIV_THREADS.
set -euo pipefail

# Work in the real folder
# eqcheck refuses paths through links and inputs in its own folder, so the inputs go one folder down.
mkdir -p "$EQUIV_DIR/in"
work=$(readlink -f "$EQUIV_DIR")
cp "$EQUIV_NETLIST" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Write the reference
echo "reference of $EQUIV_TOP"
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do boxes+=(--blackbox "$box"); done
libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$(readlink -f "$lib")"); done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $EQUIV_FILES

# Write the job
# Held data across the two clocks is proved as logic; crossings are judged by sign-off, so the pulse rule is off.
quoted() { local out=""; for word in "$@"; do out="$out${out:+, }'$word'"; done; echo "[$out]"; }
lib_list=$(quoted $(for lib in $EQUIV_LIBS; do readlink -f "$lib"; done))
dont_care=free
grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" && dont_care=dont_care
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $lib_list
mode: replace
golden_x: $dont_care
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove
echo "proving $EQUIV_NETLIST against the RTL"
cd "$work"
eqcheck --config job.yaml
