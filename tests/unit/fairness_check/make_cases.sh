#!/bin/bash
# Writes the fairness check's bad cases in tests/cases/fairness from pass.txt, the saved output of tb/run.sh
set -euo pipefail
cd "$(dirname "$0")/../../cases/fairness"

# The figure left out of the 12-tile stress run
sed '/+test=port_stall/s/  grant_wait_max 46$/  /' pass.txt > missing_figure.txt
# The 14-tile stress run failed, and tb/run.sh counts it
sed -e 's/^PASS \(rtu_tiles14_tb *+test=both_ports_stall *[0-9.]* s\)  grant_wait_max 46$/FAIL \1  ERROR: slot 5 of row 3 waited 49 grant cycles/' \
    -e 's/^12 passed, 0 failed$/11 passed, 1 failed/' pass.txt > failed_run.txt
# Output cut short, as by a time-out or a crash of tb/run.sh
head -n 8 pass.txt > no_closing.txt
# A line that the check cannot read
sed '/+test=both_ports_stall/i Segmentation fault (core dumped)' pass.txt > unread_line.txt
# No output at all
: > empty.txt
# A figure that is not a count
sed '/+test=port_stall/s/grant_wait_max 46$/grant_wait_max 4x/' pass.txt > not_a_count.txt
# The 14-tile bench left out
grep -v 'rtu_tiles14_tb' pass.txt | sed 's/^12 passed/11 passed/' > missing_run.txt
