#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
set -euo pipefail

# Read the settings
top=$EQUIV_TOP
netlist=$EQUIV_NETLIST
scan_outputs=${EQUIV_SCAN_OUTPUTS:-}
start=$SECONDS

# Work in the real folder
# eqcheck refuses paths through links and inputs in its own folder, so the inputs go one folder down.
mkdir -p "$EQUIV_DIR/in"
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work/in/stages" "$work/report.json" "$work/eqcheck.log"
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Copy the netlist without scan outputs and empty cells
# The stitched chains drive the scan outputs, which the RTL ties low, so these ports become inner wires of the
# copy and leave the reference too. Fill, decap and tap cells have no pins and no library view: dropping them
# here lets the check below refuse any cell that eqcheck would drop on its own.
echo "copying $netlist${scan_outputs:+ without $scan_outputs}, sha256 $(sha256sum < "$netlist" | cut -c1-16)"
python3 - "$netlist" "$work/in/net.v" $scan_outputs <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r'^\s*module\s+\S+\s*\((.*?)\);', text, re.S | re.M)
if header is None or len(re.findall(r'^\s*module\s', text, re.M)) != 1:
    sys.exit(f"{source}: expected one module")
names = [name.strip() for name in header.group(1).split(',')]
for port in ports:
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
body = text[header.end():]
for port in ports:
    declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
    body, count = declaration.subn(lambda match: match.group(1) + 'wire' + match.group(2) + port + ';', body)
    if count != 1:
        sys.exit(f"{source}: {count} declarations of output {port}")
body, empty = re.subn(r'^[ \t]*\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n', '', body, flags=re.M)
open(target, 'w').write(text[:header.start(1)] + ',\n    '.join(names) + ');' + body)
print(f"dropped {empty} cells without pins")
PYTHON

# Write the reference
echo "reference of $top"
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do boxes+=(--blackbox "$box"); done
for port in $scan_outputs; do boxes+=(--remove-port "$port"); done
libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$(readlink -f "$lib")"); done
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" --findings "$work/in/findings.txt" \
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
verilog_design1_top: '$top'
verilog_design2_top: '$top'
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
echo "proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# Read the report
# Only exit 0 passes. A pass fails here too if eqcheck dropped a cell of the copy, which would go unproved.
read_ok=1
python3 - "$work/report.json" "$status" <<'PYTHON' || read_ok=0
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f"no report from eqcheck: {error}")
print(f"verdict {report.get('verdict')}, exit {status}: {report.get('claim') or report.get('why')}")
print(f"  hints: {report.get('hints')}")
for reason in report.get('reasons') or []:
    print(f"  reason: {reason}")
for design in report.get('designs') or []:
    points = design.get('compare_points') or {}
    counts = ', '.join(f"{key} {points.get(key, 0)}" for key in ('open', 'agreed_open', 'broken', 'one_sided'))
    print(f"  {design.get('role')} compare points: {points.get('common', 0)} common, {counts}")
comparison = report.get('comparison') or {}
for difference in comparison.get('differences') or []:
    print(f"  difference: {json.dumps(difference)[:400]}")
dropped = (report.get('counted') or {}).get('instances_dropped') or [0, 0]
if any(dropped):
    sys.exit(f"eqcheck dropped instances: {dropped[0]} in the reference, {dropped[1]} in the netlist")
if status == 0 and report.get('exit_code') != 0:
    sys.exit(f"the report says exit {report.get('exit_code')}")
PYTHON
if [ "$read_ok" -eq 0 ] && [ "$status" -eq 0 ]; then
    status=1
fi
echo "equivalence of $top ended with exit $status after $((SECONDS - start)) s"
exit "$status"
