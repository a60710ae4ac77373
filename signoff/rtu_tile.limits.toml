# Madiun-RTU tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Child result at the east pins at most 15 cycles after its node enters the west pins
[[goal]]
figure = "bench_tile_latency_max"
max = 15

# Outline at RTL freeze: the routed tile at 68% utilization
[[goal]]
figure = "die_area_um2"
max = 11000

# Power recovery for release 1.1: total power at TT on the tile bench's activity at most 10.5 mW, 10% under the
# 11.71 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 10.5
