# Functional ECO of the top

# Patch
# Random patterns for each endpoint when the base and patched netlists are compared.
set eco(patterns) 32768

# Scan
# The clk flops join the chain that holds core control, and the ring_clk flops the ring's chain. Each chain takes an
# even number, so that its end cell keeps its kind.
set eco(chain_clk) u_core_ctrl.*
set eco(chain_ring_clk) u_ring.*

# Clock gates
# A new gate drives 32 flops, so it is sized like the tree's memory gates.
set eco(clock_gate) ICGx4_ASAP7_75t_R

# Taps
# New loads of a base net are driven by a buffer of their own beside the net's driver.
set eco(tap_buffer) BUFx2_ASAP7_75t_R

# Placement
# New cells go near the cells they connect to and are then legalized among locked ones.
set eco(placement_passes) 8
set eco(pull_pins) 16

# Repair
set eco(setup_margin) 10
set eco(hold_margin) 10
set eco(delay_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Spare cells
# One set of each kind per place, every input tied low by the set's own tie cell and no output loaded. The flops
# are scan flops, so that a later change can stitch them.
set eco(spare_set) {
  INVx2_ASAP7_75t_R 2
  INVx4_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}
set eco(spare_tie) TIELOx1_ASAP7_75t_R

# Places of the sets in um, by region
# The west and east strips get a set every 120 um of height, so that no point of a strip is more than 100 um
# from a set by Manhattan distance. Core control and the ring share the north strip, with the fetch arbiter's set
# in the west strip beside its flops.
set eco(spare_places) {
  west_1        30  60
  west_2        30 180
  west_3        30 300
  west_4        30 420
  west_5        30 540
  arbiter       15 280
  control_west  60 590
  control_east 230 590
  ring         100 594
  east_1       345  60
  east_2       345 180
  east_3       345 300
  east_4       345 420
  east_5       345 540
}
set eco(spare_reach) 100

# Setup repair
# Cells on paths short of the margin at the slow corner go from RVT to LVT, one at a time, slowest first. A swap
# that leaves less than the hold margin through its cell at any corner is undone.
set eco(repair_corner) SS
set eco(repair_hold_corners) {FF TT}
set eco(repair_setup_margin) 3
set eco(repair_hold_margin) 5
set eco(repair_rounds) 3
set eco(repair_endpoints) 1000
set eco(repair_from_vt) R
set eco(repair_to_vt) L
