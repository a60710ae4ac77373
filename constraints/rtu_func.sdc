# Madiun-RTU functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Hold scan_en low: every flop loads its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Port budgets
# The idle scan chains are timed as ordinary ports, so that no endpoint is left open. They carry no data in this
# mode, so the core clock's chains take 10% of the period outside and leave the rest to the wires that cross the
# block from the far tiles to the south edge. The ring chain keeps 40% of its own clock.
array set delay {intake 410 nodes 455 results 365 ring 4000 core_scan 91 ring_scan 4000}

source constraints/rtu_common.sdc
