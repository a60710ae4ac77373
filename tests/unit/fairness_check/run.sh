#!/bin/bash
# Fairness check on saved outputs of tb/run.sh: the good one passes at the bound of 48 and fails at 45, and each
# bad one fails with its own error
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/fairness
check=$root/scripts/fairness_check.py

# Case, bound, expected exit status, a line the check must print
table=(
  "pass.txt|48|0|fairness check: passed, grant_wait_max 46 at most (bound 48)"
  "pass.txt|45|1|rtu_tb +test=port_stall: grant_wait_max 46 exceeds the bound of 45"
  "missing_figure.txt|48|1|rtu_tb +test=port_stall printed 0 grant_wait_max figures, not one"
  "failed_run.txt|48|1|rtu_tiles14_tb +test=both_ports_stall failed"
  "no_closing.txt|48|1|no closing line 'N passed, M failed'"
  "unread_line.txt|48|1|not read: Segmentation fault (core dumped)"
  "empty.txt|48|1|tb/run.sh printed nothing"
  "not_a_count.txt|48|1|grant_wait_max '4x' is not a count"
  "missing_run.txt|48|1|no result for rtu_tiles14_tb +test=both_ports_stall"
  "absent.txt|48|1|cannot read"
)

passed=0
failed=0
for row in "${table[@]}"; do
  IFS='|' read -r name bound expected message <<< "$row"
  output=$(python3 "$check" --output "$cases/$name" --max "$bound" 2>&1)
  status=$?
  if [ "$status" -eq "$expected" ] && grep -qF -- "$message" <<< "$output"; then
    echo "PASS $name at $bound: exit $status, '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL $name at $bound: exit $status (expected $expected), output:"
    sed 's/^/    /' <<< "$output"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#table[@]}" ]
