# Top layout settings

set settings(threads) 4

# Libraries
set settings(libraries,threshold_voltages) {R L SL}
set settings(libraries,corner) SS
set settings(libraries,memories) {fakeram_256x64}
set settings(libraries,blocks) {rtu_tile}
set settings(libraries,dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* SDF*}

# Timing
# The layout's constraints leave scan_en free, so that shift paths are timed and repaired too.
set settings(timing,constraints) flow
# The memories have a typical view only: slow them down by hand for the slow corner.
set settings(timing,memory_derate) 1.2

# Routing
# Tiles block M1 to M5, so the top crosses them on M6 and M7.
set settings(routing,signal_layers) M2-M7
set settings(routing,clock_layers) M4-M7
set settings(routing,adjustment) 0.25

# Block plan
# Strips are widths in microns, the ratio is the west edge over the south edge.
set settings(plan,columns) 3
set settings(plan,rows) 4
set settings(plan,channel) 8
set settings(plan,max_channel) 10
set settings(plan,west_strip) 40
set settings(plan,east_strip) 58
set settings(plan,north_strip) 16
set settings(plan,south_strip) 14.4
set settings(plan,least_south_strip) 4
set settings(plan,ratio) 1.6
set settings(plan,block_chains) 4

# Floorplan
set settings(floorplan,outline) blocks
set settings(floorplan,block_master) rtu_tile
set settings(floorplan,memory_gap) 8
set settings(floorplan,core_margin) 1.08
set settings(floorplan,grid) {0.432 2.16}
set settings(floorplan,site) asap7sc7p5t
set settings(floorplan,tap_cell) TAPCELL_ASAP7_75t_R
set settings(floorplan,tap_distance) 25
set settings(floorplan,macro_halo) {2 2}

# Pins
set settings(pins,horizontal_layers) {M4 M6}
set settings(pins,vertical_layers) {M5 M7}
set settings(pins,min_distance) 1
set settings(pins,groups) {
  {left   0.02 0.40 {nret0_* nreq0_*}}
  {left   0.40 0.47 {ray_*}}
  {left   0.48 0.52 {clk rst_n}}
  {left   0.53 0.60 {dist_*}}
  {left   0.60 0.98 {nreq1_* nret1_*}}
  {right  0.02 0.98 {leaf0_* leaf1_* done_*}}
  {top    0.05 0.95 {ring_*}}
  {bottom 0.48 0.52 {scan_en}}
}
set settings(pins,scan_edge) bottom
set settings(pins,scan_stripes) 0
set settings(pins,block_scan_edge) bottom

# Power grid
# Straps are {layer width spacing pitch offset first net}, connections {layer layer cut pitch}.
# The M4 straps are thin and lie midway between rails, since a wider strap, or one over a rail,
# keeps the rails' vias from reaching M5.
set settings(pdn,pin_layer) M7
set settings(pdn,rails) {M1 M2}
set settings(pdn,rail_width) 0.018
set settings(pdn,rail_pitch) 0.54
set settings(pdn,straps) {
  {M4 0.024 0.246 5.4 0.123 POWER}
  {M5 0.12 0.072 5.4 1.5}
  {M6 0.288 0.096 10.8 4.0}
  {M7 0.544 0.128 21.6 6.0}
}
# Vias between M6 and M7 straps need 45 nm between cuts, which the default array misses.
set settings(pdn,connections) {{M1 M2} {M2 M5} {M4 M5} {M5 M6} {M6 M7 {0.08 0.08}}}
set settings(pdn,macro_grids) {
  {rtu_tile {{M5 M6}}}
  {fakeram_256x64 {{M4 M5}}}
}

# Placement
set settings(place,density) 0.60
set settings(place,utilization_range) {0.10 0.70}

# Clock tree
# Tree wires are priced on M5, whose resistance is well under the platform's clock wire value.
set settings(cts,wire_layer) M5
set settings(cts,buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(cts,root_buffer) BUFx16f_ASAP7_75t_R
set settings(cts,max_skew) 40
set settings(cts,setup_margin) 10
set settings(cts,hold_margin) 10

# Routing repairs
# Repairs on global routes are off here: with the scan enable into the tiles missing by far under the
# layout constraints, they ran over ten minutes without an end.
set settings(route,repair) 0
set settings(route,setup_margin) 5
set settings(route,hold_margin) 5

# Finishing
# Fillers are named without their threshold voltage, and each voltage in use gets its own.
set settings(finish,fillers) {FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}
set settings(finish,view_corners) {}

# Scan
# Chains of the top's own flops by root clock: {clock, number of chains}; they take the last scan ports.
set settings(scan,chains) {{clk 8} {ring_clk 1}}
set settings(scan,enable) scan_en
set settings(scan,lockup_rising) DLLx1_ASAP7_75t_R
set settings(scan,lockup_falling) DHLx1_ASAP7_75t_R
set settings(scan,inverter) INVx2_ASAP7_75t_R
set settings(scan,enable_buffer) BUFx4_ASAP7_75t_R
set settings(scan,enable_fanout) 24
set settings(scan,enable_trunk_buffer) BUFx12f_ASAP7_75t_R
set settings(scan,enable_trunk_fanout) 16
