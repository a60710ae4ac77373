#!/bin/bash
# GDS cell check on small streams: a good one passes, and a doubled kit cell, a doubled structure, a cell unknown
# to the kit, a file that is not a GDS and a missing file each fail with their own message
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RTU_BUILD:-$root/build/unit}/gds_cells
check=$root/scripts/gds_cells_check.py
python=${PYTHON_EXE:-python3}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
[ -f "$kit" ] || { echo "gds_cells: missing kit stream $kit"; exit 1; }
mkdir -p "$build"

# Write the cases
echo "gds_cells: writing the cases in $build"
"$python" - "$kit" "$build" <<'PYTHON' || { echo "gds_cells: could not write the cases"; exit 1; }
import os
import struct
import sys

import klayout.db as db

kit, build = sys.argv[1], sys.argv[2]
CELL = "INVx1_ASAP7_75t_R"


# Place one kit cell under a top cell
def write_case(name, double=False, rename=None):
    layout = db.Layout()
    layout.read(kit)
    cell = layout.cell(CELL)
    for other in [c.cell_index() for c in layout.each_cell() if c.cell_index() != cell.cell_index()]:
        layout.delete_cell(other)
    if double:
        for layer in layout.layer_indexes():
            copies = db.Shapes()
            copies.insert(cell.shapes(layer))
            cell.shapes(layer).insert(copies)
    if rename:
        cell.name = rename
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    layout.write(os.path.join(build, name))


write_case("good.gds")
write_case("doubled_shapes.gds", double=True)
write_case("unknown_cell.gds", rename="INVx99_ASAP7_75t_R")

# Define the kit cell's structure a second time, before the end of the library
with open(os.path.join(build, "good.gds"), "rb") as stream:
    data = stream.read()
position = 0
start = end = None
while True:
    length, kind = struct.unpack_from(">HB", data, position)
    if kind == 0x05:
        begin = position
    if kind == 0x06 and data[position + 4:position + length].rstrip(b"\0").decode() == CELL:
        start = begin
    if kind == 0x07 and start is not None and end is None:
        end = position + length
    if kind == 0x04:
        break
    position += length
with open(os.path.join(build, "doubled_structure.gds"), "wb") as stream:
    stream.write(data[:position] + data[start:end] + data[position:])

# A file that is not a GDS
with open(os.path.join(build, "not_a_gds.gds"), "w") as stream:
    stream.write("HEADER 600\nBGNLIB\n")
PYTHON
rm -f "$build/missing.gds"

# Case, expected exit status, a line the check must print
table=(
  "good.gds|0|gds cells check: passed, 2 cells once each, 1 kit cell as in the kit"
  "doubled_shapes.gds|1|INVx1_ASAP7_75t_R has 102 shapes, the kit's has 51"
  "doubled_structure.gds|1|cell INVx1_ASAP7_75t_R appears 2 times"
  "unknown_cell.gds|1|INVx99_ASAP7_75t_R is not in the kit"
  "not_a_gds.gds|1|cannot read $build/not_a_gds.gds: no GDS header record"
  "missing.gds|1|cannot read $build/missing.gds"
)

passed=0
failed=0
for row in "${table[@]}"; do
  IFS='|' read -r name expected message <<< "$row"
  output=$("$python" "$check" "$build/$name" 2>&1)
  status=$?
  if [ "$status" -eq "$expected" ] && grep -qF -- "$message" <<< "$output"; then
    echo "PASS $name: exit $status, '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status (expected $expected), output:"
    sed 's/^/    /' <<< "$output"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#table[@]}" ]
