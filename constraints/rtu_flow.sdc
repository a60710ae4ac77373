# Madiun-RTU layout constraints

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Leave scan_en free, so that the layout also repairs the shift paths and buffers the enable.

# Port budgets
array set delay {intake 410 nodes 455 results 365 ring 4000 core_scan 91 ring_scan 4000}

source constraints/rtu_common.sdc

# Scan enable
# Keep hold on scan_en but take setup off it at the core clock: it changes only in shift, with the 10 ns clock
# that the shift mode times it against. The chains' data ports stay timed, as the functional mode times them too.
set_false_path -setup -from [get_ports scan_en]
