# Madiun-RTU tile: sign-off configuration
include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"
# The tile's slowest tools end about 8 minutes into a whole run on this machine (the constraint audit at 505 s in the
# release run of commit 97f5795); a patience of 3 leaves room for a machine of this kind two or three times slower.
patience = 3

# The layout stage whose DEF is judged; CI sets it to the placed stage.
[vars]
layout = "finish"

[files]
synth = "build/rtu_tile/synth.v"
def = "build/rtu_tile/$layout.def"
gds = "build/rtu_tile/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile_func.sdc"]

# The shift mode's constraints are the patched copy that make eco-src writes, which times scan_en.
[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/rtu_tile_shift.sdc"]

# Ports, budgeted from the top's plan
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for its scan twin and stitches the four chains by location; the RTL ties scan_out low."
