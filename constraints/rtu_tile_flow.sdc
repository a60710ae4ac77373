# Madiun-RTU tile layout constraints

# Clock
set period 909
create_clock -name clk -period $period [get_ports clk]

# Clock driver
# Leave clk undriven here: the tile's timing views are written from this file, and a driving cell on the clock
# port would be counted into every arc of them.

# Mode
# Leave scan_en free, so that the layout also repairs the shift paths and buffers the enable.

source constraints/rtu_tile_common.sdc
