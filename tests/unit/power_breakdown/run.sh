# Power breakdown on saved tables
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/power_breakdown
script=$root/scripts/power_breakdown.py
mkdir -p "${RTU_BUILD:-/tmp}"
out=$(mktemp -d "${RTU_BUILD:-/tmp}/power_breakdown.XXXXXX")
trap 'rm -rf "$out"' EXIT

# Case, arguments, expected exit status, a line the breakdown must print
# The good tables pass and show their classes and units; each bad input fails with its own error.
tile="--level tile --report tile_report.json"
top="--level top --limits top.limits.toml --tile-report tile_report.json"
table=(
  "tile|$tile --table tile.tsv|0|power_breakdown: total 0.0252 mW at TT"
  "tile clock tree|$tile --table tile.tsv|0|clock tree buffers and clock gates             3     0.0065     0.0092     0.0000     0.0157"
  "tile clock pins|$tile --table tile.tsv|0|flops' clock pins                              5     0.0049     0.0000     0.0000     0.0049"
  "tile repeaters|$tile --table tile.tsv|0|repeaters and buffers on long nets             4     0.0004     0.0013     0.0000     0.0017"
  "tile logic|$tile --table tile.tsv|0|combinational logic                            4     0.0004     0.0008     0.0000     0.0012"
  "tile units|$tile --table tile.tsv|0|tester.gen_axis[0]         1     0.0014     0.0001     0.0000     0.0015"
  "tile pattern|$tile --table tile.tsv|0|in_q_data[*]                          2     0.0024     9.54  flops' clock pins"
  "tile near|--level tile --report near_report.json --table tile.tsv|0|-0.398% (limit 0.5%)"
  "top alone|$top --report top_report.json --table top.tsv|0|with the tiles at their Liberty power (0.0000 mW), as that report counts them: 10.2136 mW, +0.000%"
  "top whole|$top --report top_whole_report.json --table top.tsv|0|with the tiles as counted here: 10.2639 mW, +0.000%"
  "top sram|$top --report top_report.json --table top.tsv|0|u_east_strip.gen_tile[*].memory.memory           2     4.0000    38.97  SRAM reads and writes, allowance"
  "top SS|$top --corner SS --tile-mw 0.02 --table top.tsv|0|no sign-off figure at SS: the total is only reported"
  "top SS estimate|$top --corner SS --tile-mw 0.02 --table top.tsv|0|SRAM reads and writes, Liberty (estimate)       2     5.9200     0.0180     0.2580     6.1960"
  "negative internal|$tile --table negative_internal.tsv|0|note: instances with a negative internal power from their Liberty tables: 1"
  "off|--level tile --report off_report.json --table tile.tsv|1|total 0.0252 mW is off the sign-off figure 0.0254 mW by -0.990%, more than 0.5%"
  "no figure|--level tile --report no_figure_report.json --table tile.tsv|1|missing report section: no_figure_report.json has no figure power_mw"
  "no report|--level tile --report absent_report.json --table tile.tsv|1|missing file absent_report.json (the sign-off report)"
  "no table|$tile --table absent.tsv|1|missing file absent.tsv (per-instance table)"
  "no folder|$tile --signoff absent|1|power_breakdown/absent/layout/final.odb (layout database)"
  "truncated|$tile --table truncated.tsv|1|cannot parse truncated.tsv:10: 5 fields, not 9"
  "not a number|$tile --table not_a_number.tsv|1|cannot parse not_a_number.tsv:10: internal_w '1.5e-0x6' is not a number"
  "negative leakage|$tile --table negative_leakage.tsv|1|cannot parse negative_leakage.tsv:14: leakage_w -2e-10 is not a power"
  "no clock pin|$tile --table no_clock_pin.tsv|1|cannot parse no_clock_pin.tsv:9: clock_pin_w '' is not a number"
  "unlinked|$tile --table unlinked.tsv|1|instance with no class: _36441_ (cell AO32x1_ASAP7_75t_R, kind unlinked, line 14)"
  "unknown macro|$top --report top_report.json --table unknown_macro.tsv|1|instance with no class: u_east_strip.gen_tile[0].memory.memory (cell fakeram_512x32, kind macro, line 8)"
  "empty|$tile --table empty.tsv|1|empty table: empty.tsv lists no instance"
  "blank|$tile --table blank.tsv|1|empty table: blank.tsv has no header"
  "no allowance|--level top --limits no_allowance.limits.toml --tile-report tile_report.json --report top_report.json --table top.tsv|1|missing limits entry: no_allowance.limits.toml gives no [power] macro_mw.fakeram_256x64"
  "no tile figure|$top --corner FF --table top.tsv|1|at FF the tiles need their figure at that corner: give --tile-mw"
)

# Run each case from the cases folder
passed=0
failed=0
for row in "${table[@]}"; do
  IFS='|' read -r name arguments expected message <<< "$row"
  output=$(cd "$cases" && python3 "$script" $arguments --out "$out/${name// /_}" 2>&1)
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
