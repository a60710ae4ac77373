# Madiun-RTU scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Hold scan_en high: every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port budgets
# Every port, scan or functional, is timed at 4 ns of the 10 ns shift clock.
array set delay {intake 4000 nodes 4000 results 4000 ring 4000 core_scan 4000 ring_scan 4000}

source constraints/rtu_common.sdc
