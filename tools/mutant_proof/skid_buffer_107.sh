#!/usr/bin/env bash
# Proof of the top's mutant 107 in the skid buffer
set -euo pipefail

# Read the settings
# Run from the repository root. The work folder is resolved, because eqcheck refuses paths through links.
work=${MUTANT_PROOF_DIR:-build/mutant_proof/107}
budget=${MUTANT_PROOF_BUDGET:-600}
threads=2
mkdir -p "$work"
work=$(readlink -f "$work")
root=$(pwd)
nldm=$(readlink -f "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM")
libs=("$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
      "$nldm/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz" "$nldm/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
      "$nldm/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz")
start=$SECONDS
rm -rf "$work/in" "$work/runs" "$work/formal"
mkdir -p "$work/in" "$work/runs" "$work/formal"
cd "$work"
results=()
failed=0

# Write the designs
# u_skid_buffer1 in rtu_west_strip takes no parameters. Mutant 107 ties arrive to 1 in the turn of the head pointer
# (build/signoff/rtu/mutants/mutants.csv). The control mutant ties spare_valid to 0 in the same term, which delays the
# turn to a held spare entry and must be caught.
original='assign head_turn = head_open & (spare_valid | arrive);'
mutate() {
  local name=$1 change=$2
  mkdir -p "in/$name"
  sed "s/$original/$change/" "$root/rtl/rtu_skid_buffer.sv" > "in/$name/rtu_skid_buffer.sv"
  if [ "$(diff "$root/rtl/rtu_skid_buffer.sv" "in/$name/rtu_skid_buffer.sv" | grep -c '^>')" -ne 1 ]; then
    echo "mutant $name: the line to change was not found exactly once in rtl/rtu_skid_buffer.sv"
    exit 1
  fi
  echo "mutant $name: $(grep -F "${change//\\/}" "in/$name/rtu_skid_buffer.sv" | sed 's/^ *//')"
}
mkdir -p in/original
cp "$root/rtl/rtu_skid_buffer.sv" in/original/
mutate m107 'assign head_turn = head_open \& (spare_valid | 1'"'"'b1);'
mutate control 'assign head_turn = head_open \& (1'"'"'b0 | arrive);'
cp "$root/rtl/rtu_clock_gate.sv" "$root/rtl/rtu_row_distribution.sv" in/

# Write the view of the row distribution
# The row distribution loads head_slot and head_data of the second buffer only where node_wins[row][1], which needs
# head_rows[row], so the view zeroes both while head_rows is zero. The rows level proves that reading.
cat > in/view.sv <<'VERILOG'
module skid_view (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         halted,
  input  logic [127:0] slot_busy,
  input  logic         nret_valid,
  output logic         nret_ready,
  input  logic [6:0]   nret_slot,
  input  logic [567:0] nret_data,
  output logic [3:0]   head_rows,
  output logic [6:0]   head_slot,
  output logic [567:0] head_data,
  input  logic         head_taken
);

  logic [6:0]   slot_out;
  logic [567:0] data_out;

  rtu_skid_buffer u_buffer (
    .clk, .reset, .rst_n, .scan_en, .halted, .slot_busy, .nret_valid, .nret_ready, .nret_slot, .nret_data,
    .head_rows, .head_slot(slot_out), .head_data(data_out), .head_taken
  );

  assign head_slot = head_rows != 4'd0 ? slot_out : 7'd0;
  assign head_data = head_rows != 4'd0 ? data_out : 568'd0;

endmodule
VERILOG

# Write the second buffer with the row distribution
# The first buffer's outputs and the ray write are free inputs, and node_taken[1] closes the loop as in rtu_west_strip.
cat > in/rows.sv <<'VERILOG'
module skid_rows (
  input  logic              clk,
  input  logic              reset,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              halted,
  input  logic [127:0]      slot_busy,
  input  logic              nret_valid,
  output logic              nret_ready,
  input  logic [6:0]        nret_slot,
  input  logic [567:0]      nret_data,
  input  logic [3:0]        ray_rows,
  input  logic [6:0]        ray_slot,
  input  logic [271:0]      ray_data,
  input  logic [3:0]        first_rows,
  input  logic [6:0]        first_slot,
  input  logic [567:0]      first_data,
  output logic [1:0]        node_taken,
  output logic [3:0]        row_valid,
  output logic [3:0][1:0]   row_column,
  output logic [3:0]        row_kind,
  output logic [3:0][2:0]   row_slot,
  output logic [3:0][567:0] row_data
);

  logic [3:0]   second_rows;
  logic [6:0]   second_slot;
  logic [567:0] second_data;

  rtu_skid_buffer u_skid_buffer1 (
    .clk, .reset, .rst_n, .scan_en, .halted, .slot_busy, .nret_valid, .nret_ready, .nret_slot, .nret_data,
    .head_rows(second_rows), .head_slot(second_slot), .head_data(second_data), .head_taken(node_taken[1])
  );

  rtu_row_distribution u_row_distribution (
    .clk, .reset, .ray_rows, .ray_slot, .ray_data,
    .node_rows({second_rows, first_rows}), .node_slot({second_slot, first_slot}), .node_data({second_data, first_data}),
    .node_taken, .row_valid, .row_column, .row_kind, .row_slot, .row_data
  );

endmodule
VERILOG

# Write the references and the netlists
# eqcheck takes word-level cells only in the golden, so each candidate is a netlist.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
for top in rtu_skid_buffer skid_view skid_rows; do
  extra=()
  [ "$top" = skid_view ] && extra=(in/view.sv)
  [ "$top" = skid_rows ] && extra=(in/rows.sv in/rtu_row_distribution.sv)
  echo "reference of $top"
  gatesyn ref --top "$top" "${lib_flags[@]}" --ignore-assertions --findings "in/$top.findings" \
      -o "in/$top.ref.v" "${extra[@]}" in/original/rtu_skid_buffer.sv in/rtu_clock_gate.sv > "in/$top.ref.log" 2>&1
  if grep -qE '^(x|undriven|full_case|parallel_case|latch|stop) ' "in/$top.findings"; then
    echo "reference of $top: findings that the proof does not allow"
    exit 1
  fi
  for design in original m107 control; do
    echo "netlist of $top with the $design buffer"
    gatesyn --top "$top" "${lib_flags[@]}" --period 909 --registers keep --same-polarity --provable \
        --ignore-assertions --dont-use 'SDF*' --dont-use 'DHL*' --dont-use 'DLL*' --threads "$threads" \
        --stages "in/$top.$design.stages" -o "in/$top.$design.v" \
        "${extra[@]}" "in/$design/rtu_skid_buffer.sv" in/rtu_clock_gate.sv > "in/$top.$design.log" 2>&1
    grep -h 'PROOF-001' "in/$top.$design.log" | sed 's/^/  /'
  done
done

# Prove with eqcheck
# Mode reset: reset=1 for the given ticks, then free inputs. Registers are free, so the search looks for a relation of
# its own between the two designs' states. The rows level takes two ticks, so that the row registers, which have no
# reset, load once from reset state.
quoted() { local out=""; for word in "$@"; do out="$out${out:+, }'$word'"; done; echo "[$out]"; }
prove() {
  local name=$1 top=$2 design=$3 ticks=$4
  local folder="runs/$name"
  mkdir -p "$folder/in"
  cp "in/$top.ref.v" "in/$top.ref.v.boxes" "in/$top.$design.v" "$folder/in/"
  cp -r "in/$top.$design.stages" "$folder/in/stages"
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/$top.ref.v', 'in/$top.ref.v.boxes']
  - ['in/$top.$design.v', 'in/$top.ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: reset
reset: {reset: 1}
reset_cycles: $ticks
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB
  echo "eqcheck $name: the original against the $design buffer, ports of $top, budget $budget s"
  status=0
  (cd "$folder" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
  grep -h 'Verdict' "$folder/eqcheck.out" | sed 's/^.*\] /  /'
  if [ ! -s "$folder/report.json" ]; then
    echo "  no report from eqcheck"
    status=5
  fi
  echo "  exit $status"
  proof_status=$status
}

# Read a difference at the ports
# Prints each frame of the trace that eqcheck or the solver wrote, for the ports and the state flags.
cat > in/trace.py <<'PYTHON'
import re
import sys

path, edge = sys.argv[1], sys.argv[2]
names = sys.argv[3:]
codes = {}
scope = []
state = {}
frames = []
time = None
for line in open(path):
    line = line.strip()
    if line.startswith('$scope'):
        scope.append(line.split()[2])
    elif line.startswith('$upscope'):
        scope.pop()
    elif line.startswith('$var'):
        words = line.split()
        codes.setdefault(words[3], []).append(('.'.join(scope + [words[4]]), int(words[2])))
    elif line.startswith('#'):
        if time is not None:
            frames.append((time, dict(state)))
        time = int(line[1:])
    elif line[:1] in '01xz' and not line.startswith('$'):
        for name, width in codes.get(line[1:], []):
            state[name] = line[0]
    elif line.startswith('b'):
        value, code = line[1:].split()
        for name, width in codes.get(code, []):
            state[name] = value.rjust(width, '0')
frames.append((time, dict(state)))


def read(values, name):
    if name in values:
        text = values[name]
    else:
        bits = {}
        for key, value in values.items():
            match = re.fullmatch(re.escape(name) + r'\[(\d+)\]', key)
            if match:
                bits[int(match.group(1))] = value
        if not bits:
            return '?'
        text = ''.join(bits.get(index, 'x') for index in range(max(bits), -1, -1))
    if len(text) == 1:
        return text
    if set(text) <= {'0', '1'}:
        return hex(int(text, 2))[:14]
    return text[:14]


prefix = names[0].split('.')[0] + '.'
shown = [name[len(prefix):] if all(other.startswith(prefix) for other in names) else name for name in names]
last = None
printed = None
for time, values in frames:
    clock = values.get(edge)
    if edge != '-' and not (clock == '1' and last != '1'):
        last = clock
        continue
    last = clock
    text = ' '.join(f"{label}={read(values, name)}" for label, name in zip(shown, names))
    if text != printed:
        print(f"  {time:>3}: {text}")
    printed = text
PYTHON

# Show that the set-up passes on equal designs and fails on the control
for level in "ports rtu_skid_buffer 1" "view skid_view 1" "rows skid_rows 2"; do
  set -- $level
  prove "sanity_$1" "$2" original "$3"
  results+=("equivalence check, original against its own netlist, $1: exit $proof_status (expected 0)")
  [ "$proof_status" -eq 0 ] || failed=1
done

for level in "view skid_view 1" "rows skid_rows 2"; do
  set -- $level
  prove "control_$1" "$2" control "$3"
  results+=("equivalence check, control mutant, $1: exit $proof_status (expected 1)")
  [ "$proof_status" -eq 1 ] || failed=1
done

# Compare mutant 107 at all ports
prove m107_ports rtu_skid_buffer m107 1
results+=("equivalence check, mutant 107, ports: exit $proof_status (1 is a difference)")
if [ "$proof_status" -eq 1 ]; then
  echo "  difference at the ports, frames as eqcheck numbers them:"
  python3 in/trace.py runs/m107_ports/difference.vcd - golden.reset golden.rst_n golden.nret_valid \
      golden.head_taken golden.halted golden.nret_slot golden.nret_ready golden.head_rows golden.head_slot \
      candidate.head_slot golden.head_select golden.head_valid
fi

# Compare mutant 107 in the view and with the row distribution
prove m107_view skid_view m107 1
results+=("equivalence check, mutant 107, view: exit $proof_status (0 proves it, 2 is no answer)")
view_status=$proof_status
[ "$view_status" -ne 1 ] || failed=1

prove m107_rows skid_rows m107 2
results+=("equivalence check, mutant 107, rows: exit $proof_status (0 proves it, 2 is no answer)")
rows_status=$proof_status
[ "$rows_status" -ne 1 ] || failed=1

# Prove with the open prover where eqcheck gives no answer
# Each miter holds both designs. Its extra assertions are the relation that eqcheck did not find: equal valid flags,
# equal head entries while the head is valid and equal spare entries while the spare is held. They are proved with
# the ports by k-induction, so none of them is assumed. The kit's clock gate is modelled as a latch that is open
# while the clock is low, and the clock is a free input.
cat > formal/clock_gate_model.sv <<'VERILOG'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);

  logic open;

  always_latch begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
VERILOG

cat > formal/miter.sv <<'VERILOG'
module mutant_miter #(
  parameter bit VIEW = 1'b1,
  parameter bit SAME_START = 1'b0,
  parameter bit RELATION = 1'b1
) (
  input logic         clk,
  input logic         reset,
  input logic         rst_n,
  input logic         scan_en,
  input logic         halted,
  input logic [127:0] slot_busy,
  input logic         nret_valid,
  input logic [6:0]   nret_slot,
  input logic [567:0] nret_data,
  input logic         head_taken
);

  logic         ready [2];
  logic [3:0]   rows [2];
  logic [6:0]   slot [2];
  logic [567:0] data [2];
  logic [574:0] spare [2];
  logic         started = 1'b0;

  rtu_skid_buffer golden (
    .clk, .reset, .rst_n, .scan_en, .halted, .slot_busy, .nret_valid, .nret_ready(ready[0]), .nret_slot, .nret_data,
    .head_rows(rows[0]), .head_slot(slot[0]), .head_data(data[0]), .head_taken
  );

  rtu_skid_buffer_mutant mutant (
    .clk, .reset, .rst_n, .scan_en, .halted, .slot_busy, .nret_valid, .nret_ready(ready[1]), .nret_slot, .nret_data,
    .head_rows(rows[1]), .head_slot(slot[1]), .head_data(data[1]), .head_taken
  );

  assign spare[0] = golden.head_select ? {golden.gen_entry[0].slot_value, golden.gen_entry[0].data_value}
                                       : {golden.gen_entry[1].slot_value, golden.gen_entry[1].data_value};
  assign spare[1] = mutant.head_select ? {mutant.gen_entry[0].slot_value, mutant.gen_entry[0].data_value}
                                       : {mutant.gen_entry[1].slot_value, mutant.gen_entry[1].data_value};

  always_ff @(posedge clk) started <= 1'b1;

  // Start from reset
  // SAME_START also powers both buffers up alike, so that a difference at all ports comes from the change alone.
  always_comb begin
    if (!started) begin
      assume (reset);
      if (SAME_START) begin
        assume (golden.head_select == mutant.head_select && golden.head_valid == mutant.head_valid);
        assume (golden.spare_valid == mutant.spare_valid && golden.nret_ready == mutant.nret_ready);
        assume (golden.gen_entry[0].slot_value == mutant.gen_entry[0].slot_value);
        assume (golden.gen_entry[1].slot_value == mutant.gen_entry[1].slot_value);
        assume (golden.gen_entry[0].data_value == mutant.gen_entry[0].data_value);
        assume (golden.gen_entry[1].data_value == mutant.gen_entry[1].data_value);
      end
    end
  end

  // Compare the ports
  always_comb begin
    if (started) begin
      assert (ready[0] == ready[1]);
      assert (rows[0] == rows[1]);
      if (!VIEW || rows[0] != 4'd0) begin
        assert (slot[0] == slot[1]);
        assert (data[0] == data[1]);
      end
    end
  end

  // Prove the relation between the two states
  always_comb begin
    if (started && VIEW && RELATION) begin
      assert (golden.head_valid == mutant.head_valid);
      assert (golden.spare_valid == mutant.spare_valid);
      if (golden.head_valid) assert (slot[0] == slot[1] && data[0] == data[1]);
      if (golden.spare_valid) assert (spare[0] == spare[1]);
      assert (!(golden.nret_ready && golden.head_valid && golden.spare_valid));
      assert (!golden.spare_valid || golden.head_valid);
      assert (!(mutant.nret_ready && mutant.head_valid && mutant.spare_valid));
      assert (!mutant.spare_valid || mutant.head_valid);
    end
  end

endmodule
VERILOG

cat > formal/rows_miter.sv <<'VERILOG'
module rows_miter #(
  parameter bit RELATION = 1'b1
) (
  input logic         clk,
  input logic         reset,
  input logic         rst_n,
  input logic         scan_en,
  input logic         halted,
  input logic [127:0] slot_busy,
  input logic         nret_valid,
  input logic [6:0]   nret_slot,
  input logic [567:0] nret_data,
  input logic [3:0]   ray_rows,
  input logic [6:0]   ray_slot,
  input logic [271:0] ray_data,
  input logic [3:0]   first_rows,
  input logic [6:0]   first_slot,
  input logic [567:0] first_data
);

  logic              ready [2];
  logic [1:0]        taken [2];
  logic [3:0]        valid [2];
  logic [3:0][1:0]   column [2];
  logic [3:0]        kind [2];
  logic [3:0][2:0]   slot [2];
  logic [3:0][567:0] data [2];
  logic [574:0]      spare [2];
  logic [1:0]        edges = 2'd0;

  skid_rows golden (
    .clk, .reset, .rst_n, .scan_en, .halted, .slot_busy, .nret_valid, .nret_ready(ready[0]), .nret_slot, .nret_data,
    .ray_rows, .ray_slot, .ray_data, .first_rows, .first_slot, .first_data, .node_taken(taken[0]),
    .row_valid(valid[0]), .row_column(column[0]), .row_kind(kind[0]), .row_slot(slot[0]), .row_data(data[0])
  );

  skid_rows_mutant mutant (
    .clk, .reset, .rst_n, .scan_en, .halted, .slot_busy, .nret_valid, .nret_ready(ready[1]), .nret_slot, .nret_data,
    .ray_rows, .ray_slot, .ray_data, .first_rows, .first_slot, .first_data, .node_taken(taken[1]),
    .row_valid(valid[1]), .row_column(column[1]), .row_kind(kind[1]), .row_slot(slot[1]), .row_data(data[1])
  );

  assign spare[0] = golden.u_skid_buffer1.head_select
      ? {golden.u_skid_buffer1.gen_entry[0].slot_value, golden.u_skid_buffer1.gen_entry[0].data_value}
      : {golden.u_skid_buffer1.gen_entry[1].slot_value, golden.u_skid_buffer1.gen_entry[1].data_value};
  assign spare[1] = mutant.u_skid_buffer1.head_select
      ? {mutant.u_skid_buffer1.gen_entry[0].slot_value, mutant.u_skid_buffer1.gen_entry[0].data_value}
      : {mutant.u_skid_buffer1.gen_entry[1].slot_value, mutant.u_skid_buffer1.gen_entry[1].data_value};

  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 2'd1;
  end

  // Start from two cycles of reset
  always_comb begin
    if (edges != 2'd2) assume (reset);
  end

  // Compare the ports
  always_comb begin
    if (edges == 2'd2) begin
      assert (ready[0] == ready[1]);
      assert (taken[0] == taken[1]);
      assert (valid[0] == valid[1]);
      assert (column[0] == column[1]);
      assert (kind[0] == kind[1]);
      assert (slot[0] == slot[1]);
      assert (data[0] == data[1]);
    end
  end

  // Prove the relation between the two states
  // Both designs leave the first reset edge with empty buffers and the same preference, which an induction from an
  // unreachable state in between would not know.
  always_comb begin
    if (edges == 2'd1 && RELATION) begin
      assert (!golden.u_skid_buffer1.head_valid && !golden.u_skid_buffer1.spare_valid);
      assert (!mutant.u_skid_buffer1.head_valid && !mutant.u_skid_buffer1.spare_valid);
      assert (golden.u_row_distribution.prefer_second == 4'd0 && mutant.u_row_distribution.prefer_second == 4'd0);
    end
  end

  always_comb begin
    if (edges == 2'd2 && RELATION) begin
      assert (golden.u_row_distribution.prefer_second == mutant.u_row_distribution.prefer_second);
      assert (golden.u_skid_buffer1.head_valid == mutant.u_skid_buffer1.head_valid);
      assert (golden.u_skid_buffer1.spare_valid == mutant.u_skid_buffer1.spare_valid);
      if (golden.u_skid_buffer1.head_valid) begin
        assert (golden.u_skid_buffer1.head_slot == mutant.u_skid_buffer1.head_slot);
        assert (golden.u_skid_buffer1.head_data == mutant.u_skid_buffer1.head_data);
      end
      if (golden.u_skid_buffer1.spare_valid) assert (spare[0] == spare[1]);
      assert (!(golden.u_skid_buffer1.nret_ready && golden.u_skid_buffer1.head_valid && golden.u_skid_buffer1.spare_valid));
      assert (!golden.u_skid_buffer1.spare_valid || golden.u_skid_buffer1.head_valid);
      assert (!(mutant.u_skid_buffer1.nret_ready && mutant.u_skid_buffer1.head_valid && mutant.u_skid_buffer1.spare_valid));
      assert (!mutant.u_skid_buffer1.spare_valid || mutant.u_skid_buffer1.head_valid);
    end
  end

endmodule
VERILOG

cp "$root/rtl/rtu_clock_gate.sv" "$root/rtl/rtu_row_distribution.sv" in/rows.sv formal/
cp in/original/rtu_skid_buffer.sv formal/golden.sv
sed 's/^module skid_rows /module skid_rows_mutant /; s/^  rtu_skid_buffer u_skid_buffer1/  rtu_skid_buffer_mutant u_skid_buffer1/' \
    in/rows.sv > formal/rows_mutant.sv
for design in m107 control; do
  sed 's/^module rtu_skid_buffer /module rtu_skid_buffer_mutant /' "in/$design/rtu_skid_buffer.sv" > "formal/$design.sv"
done

solve() {
  local name=$1 design=$2 top=$3 mode=$4 depth=$5 engine=$6
  shift 6
  local files=(clock_gate_model.sv rtu_clock_gate.sv golden.sv "$design.sv")
  [ "$top" = rows_miter ] && files+=(rtu_row_distribution.sv rows.sv rows_mutant.sv rows_miter.sv)
  [ "$top" = mutant_miter ] && files+=(miter.sv)
  {
    printf '[options]\nmode %s\ndepth %s\nmulticlock on\n\n[engines]\n%s\n\n[script]\n' "$mode" "$depth" "$engine"
    echo "read_slang ${files[*]} --top $top $*"
    printf 'prep -top %s\n\n[files]\n' "$top"
    printf '%s\n' "${files[@]}"
  } > "formal/$name.sby"
  echo "sby $name: the original against the $design buffer in $top${*:+ $*}, $mode to depth $depth with $engine"
  status=0
  (cd formal && sby -f "$name.sby" > "$name.out" 2>&1) || status=$?
  grep -h 'summary: \|DONE' "formal/$name.out" | sed 's/^SBY [0-9:]* \[[a-z0-9_]*\] /  /'
  solve_status=$status
}

if [ "$view_status" -ne 0 ]; then
  echo "eqcheck gave no answer in the view (exit $view_status), so the open prover stands in"
  solve m107_view m107 mutant_miter prove 8 'smtbmc yices' -G VIEW=1 -G SAME_START=0
  results+=("sby k-induction, mutant 107, view: exit $solve_status (expected 0)")
  [ "$solve_status" -eq 0 ] || failed=1
fi

if [ "$rows_status" -ne 0 ]; then
  echo "eqcheck gave no answer with the row distribution (exit $rows_status), so the open prover stands in"
  solve m107_rows m107 rows_miter prove 4 'smtbmc yices'
  results+=("sby k-induction, mutant 107, rows: exit $solve_status (expected 0)")
  [ "$solve_status" -eq 0 ] || failed=1
fi

# Show the open prover failing on the control and at all ports
# Without the relation, a failure names a port.
solve control_view control mutant_miter bmc 16 'smtbmc yices' -G VIEW=1 -G SAME_START=0 -G RELATION=0
results+=("sby, control mutant, view: exit $solve_status (expected 2, a difference)")
[ "$solve_status" -eq 2 ] || failed=1

solve control_rows control rows_miter bmc 12 'abc bmc3' -G RELATION=0
results+=("sby, control mutant, rows: exit $solve_status (expected 2, a difference)")
[ "$solve_status" -eq 2 ] || failed=1

solve m107_ports m107 mutant_miter bmc 8 'smtbmc yices' -G VIEW=0 -G SAME_START=1
results+=("sby, mutant 107, ports, alike at power-up: exit $solve_status (2 is a difference)")
if [ "$solve_status" -eq 2 ]; then
  echo "  difference at the ports, at each step of the solver (two or more a clock cycle):"
  python3 in/trace.py formal/m107_ports/engine_0/trace.vcd - mutant_miter.clk mutant_miter.reset \
      mutant_miter.rst_n mutant_miter.nret_valid mutant_miter.head_taken mutant_miter.halted mutant_miter.nret_slot \
      mutant_miter.golden.nret_ready mutant_miter.golden.head_rows mutant_miter.golden.head_slot \
      mutant_miter.mutant.head_slot mutant_miter.golden.head_select mutant_miter.mutant.head_select \
      mutant_miter.golden.head_valid
fi

# Summarize
echo "results:"
for line in "${results[@]}"; do echo "  $line"; done
echo "mutant 107 proof ended with exit $failed after $((SECONDS - start)) s"
exit "$failed"
