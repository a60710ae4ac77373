# Bad cases of the power breakdown
set -euo pipefail

# Write them beside the good tables and reports
cd "$(dirname "$0")/../../cases/power_breakdown"

# Cut the tenth line short
{ head -n 9 tile.tsv; sed -n 10p tile.tsv | cut -f 1-5; sed -n '11,$p' tile.tsv; } > truncated.tsv
# Spoil a number
sed '/^in_q_data\[1\]/s/\t1.5e-06\t/\t1.5e-0x6\t/' tile.tsv > not_a_number.tsv
# Drop a flop's clock pin power
sed '/^in_q_data\[0\]/s/\t1.2e-06$/\t/' tile.tsv > no_clock_pin.tsv
# Leave a cell without a library
sed '/^_36441_/s/\tlogic\t/\tunlinked\t/' tile.tsv > unlinked.tsv
# Use a macro of no known class
sed '0,/fakeram_256x64/s/fakeram_256x64\tmacro/fakeram_512x32\tmacro/' top.tsv > unknown_macro.tsv
# Keep the header alone, or nothing
head -n 5 tile.tsv > empty.tsv
: > blank.tsv
# Move the sign-off figure 1% and 0.4% off
sed 's/"power_mw": 0.025154311/"power_mw": 0.025405854/' tile_report.json > off_report.json
sed 's/"power_mw": 0.025154311/"power_mw": 0.025254928/' tile_report.json > near_report.json
# Take the figure out of the report
sed 's/"power_mw": 0.025154311/"clock_power_mw": 0.01/' tile_report.json > no_figure_report.json
# Leave the allowance out of the limits
sed 's/^macro_mw.fakeram_256x64/macro_mw.fakeram_512x32/' top.limits.toml > no_allowance.limits.toml
# Make a leakage negative, and an internal power, which some Liberty tables give
sed '/^_36441_/s/\t2e-10\t/\t-2e-10\t/' tile.tsv > negative_leakage.tsv
sed "/^remap17/s/\t5e-08\t8e-08\t1e-10\t1.301e-07\t/\t-5e-08\t8e-08\t1e-10\t3.01e-08\t/" tile.tsv \
    > negative_internal.tsv
