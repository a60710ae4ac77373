# Tile layout settings

# Libraries
set settings(libraries,threshold_voltages) {R L SL}
set settings(libraries,corner) SS
# Layout stages load the slow and the fast corner, so that every repair of hold sees both.
set settings(libraries,corners) {SS FF}
set settings(libraries,memories) {}
set settings(libraries,blocks) {}
set settings(libraries,dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* SDF*}
set settings(libraries,hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Timing
# The layout's constraints leave scan_en free, so that shift paths are timed and repaired too.
set settings(timing,constraints) flow

# Routing
set settings(routing,signal_layers) M2-M5
set settings(routing,clock_layers) M4-M5
set settings(routing,adjustment) 0.25

# Floorplan
# The core holds the scan netlist's cell area times its growth over the routed utilization. The growth of
# 1.24 is the first estimate; the growth that the first routed tile showed replaces it.
set settings(floorplan,outline) area
set settings(floorplan,growth) 1.24
set settings(floorplan,routed_growth) 1.097
set settings(floorplan,utilization) 0.68
set settings(floorplan,core_margin) 1.08
set settings(floorplan,grid) {0.432 2.16}
set settings(floorplan,site) asap7sc7p5t
set settings(floorplan,tap_cell) TAPCELL_ASAP7_75t_R
set settings(floorplan,tap_distance) 25
set settings(floorplan,macro_halo) {0 0}

# Pins
# Each entry is an edge, the stretch of it as fractions, and the ports kept together in order.
set settings(pins,horizontal_layers) {M4}
set settings(pins,vertical_layers) {M5}
set settings(pins,min_distance) 1
# The input bus spreads over most of the west edge, since the top brings it down from M6 in the channel
# beside the tile, where 575 pins on 57 um crowded the routes.
set settings(pins,groups) {
  {left   0.30 0.98 {in_valid in_kind in_slot in_data}}
  {left   0.24 0.27 {clk}}
  {left   0.02 0.22 {rst_n upd_valid upd_slot upd_tmax}}
  {right  0.04 0.96 {res_valid res_kind res_slot res_leaf res_ref res_dist}}
  {bottom 0.47 0.53 {scan_en}}
}
# Each chain's scan_in and scan_out sit on the bottom edge below its share of the flops.
set settings(pins,scan_edge) bottom
set settings(pins,scan_stripes) 1

# Power grid
# Straps are {layer width spacing pitch offset first net}. The M4 straps are thin and lie midway
# between rails, since a wider strap, or one over a rail, keeps the rails' vias from reaching M5.
set settings(pdn,pin_layer) M5
set settings(pdn,rails) {M1 M2}
set settings(pdn,rail_width) 0.018
set settings(pdn,rail_pitch) 0.54
set settings(pdn,straps) {
  {M4 0.024 0.246 5.4 0.123 POWER}
  {M5 0.12 0.072 5.4 1.5}
}
set settings(pdn,connections) {{M1 M2} {M2 M5} {M4 M5}}
set settings(pdn,macro_grids) {}

# Placement
set settings(place,density) 0.70
set settings(place,utilization_range) {0.50 0.72}
set settings(place,repair_timing) 1
set settings(place,setup_margin) 0

# Clock tree
# Tree wires are priced on M5, whose resistance is well under the platform's clock wire value.
set settings(cts,wire_layer) M5
set settings(cts,buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(cts,root_buffer) BUFx16f_ASAP7_75t_R
set settings(cts,max_skew) 40
set settings(cts,buffer_distance) 150
set settings(cts,setup_margin) 10
# Hold at the scan inputs of neighbouring flops misses by a few picoseconds at the fast corner, where a margin
# of 10 ps took 1,000 more cells than one of 3 ps; the repair on extracted routes keeps the last margin.
set settings(cts,hold_margin) 3

# Routing repairs
set settings(route,repair) 1
set settings(route,repair_design) 1
set settings(route,setup_margin) 5
set settings(route,hold_margin) 3
set settings(route,routed_repair) 1
set settings(route,routed_setup_margin) 0
set settings(route,routed_hold_margin) 3

# Routed ECO
# Hold buffers on paths that miss setup go where hold keeps this margin in picoseconds without them.
set settings(eco,hold_margin) 10
# Faster cells for the hold buffers that stay, fastest first
set settings(eco,faster_cells) {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
# Hold misses on the extracted routes get one delay cell each, the first of these that keeps the margin
set settings(eco,repair_hold_margin) 3
# Ends under this margin get threshold swaps first
set settings(eco,swap_hold_margin) 3
# Input-port ends are slowed to the same margin as the rest, by swapping the buffer that drives an end alone
set settings(eco,port_hold_margin) 3
set settings(eco,slower_cells) {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set settings(eco,delay_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Setup slack in picoseconds that a delay cell must leave, for the rerouted wires
set settings(eco,setup_guard) 5
# Nets over the slew limit are split by a buffer halfway along when their wire is longer than this in um, or when
# their driver is the largest size, and their drivers are sized up otherwise
set settings(eco,slew_split_length) 250
set settings(eco,slew_buffer) BUFx8_ASAP7_75t_R

# Finishing
# Fillers are named without their threshold voltage, and each voltage in use gets its own.
set settings(finish,fillers) {FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}
set settings(finish,view_corners) {SS TT FF}

# Scan
# Chains by root clock: {clock, number of chains}; they take the last bits of scan_in and scan_out.
set settings(scan,chains) {{clk 4}}
set settings(scan,enable) scan_en
set settings(scan,lockup_rising) DLLx1_ASAP7_75t_R
set settings(scan,lockup_falling) DHLx1_ASAP7_75t_R
set settings(scan,inverter) INVx2_ASAP7_75t_R
set settings(scan,enable_buffer) BUFx4_ASAP7_75t_R
set settings(scan,enable_fanout) 24
set settings(scan,enable_trunk_buffer) BUFx12f_ASAP7_75t_R
set settings(scan,enable_trunk_fanout) 16
set settings(scan,repair_timing) 1
