# Madiun-RTU tile ports and derates

source constraints/variation.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# The top launches the row bus, the distance update, reset and scan from flops in its west strip, 100 to 200 um
# from a tile's west pins, and captures the results in the east strip as far beyond the east pins. That wire
# with its repeaters and the top's clock-to-output take about 40% of a cycle, so inputs arrive at 40% and
# outputs leave 40% to the top; the remaining 60% covers the wire from each pin to the flop that registers it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set share [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max $share $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $share $outputs
set_output_delay {*}$core -min 0 $outputs
