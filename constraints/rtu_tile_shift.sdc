# Madiun-RTU tile, scan shift mode

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Mode
# Hold scan_en high: every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/rtu_tile_common.sdc
