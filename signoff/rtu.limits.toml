# Madiun-RTU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Configuration ring clock, 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ray intake, distance update and core reset
[[timing.port]]
name = ["ray_*", "dist_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Node request and node return
[[timing.port]]
name = ["nreq*", "nret*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Leaf candidates and ray completion
[[timing.port]]
name = ["leaf*", "done_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Configuration ring
[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained workload, 0.8 * min(2, TILES/4) node visits per cycle at 12 tiles
[[goal]]
figure = "bench_visits_per_cycle"
min = 1.6

# Outline at RTL freeze: twelve tiles at 68% utilization with channels of 10 um at most, the strips, and west and
# east edges 1.6 times the others
[[goal]]
figure = "die_area_um2"
max = 231000

# Power recovery for release 1.1: block power at TT on the workload run, tiles and SRAMs included, at most 231 mW,
# 10% under the 257.1 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 231
