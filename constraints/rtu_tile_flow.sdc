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

# Scan enable
# Keep hold on scan_en but take setup off it at the core clock: it changes only in shift, with the 10 ns clock
# that the shift mode times it against.
set_false_path -setup -from [get_ports scan_en]

# Hold margin at the inputs
# Ask the layout for 10 ps more hold at the input pins than the port budget gives: the top reads these paths through
# the tile's timing view on its own wires, and flat timing there came out a few picoseconds worse than here.
set_input_delay {*}$core -min -10 [all_inputs -no_clocks]
