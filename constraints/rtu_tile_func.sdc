# Madiun-RTU tile, functional mode

# Clock
set period 909
create_clock -name clk -period $period [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Mode
# Hold scan_en low: every flop loads its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_tile_common.sdc
