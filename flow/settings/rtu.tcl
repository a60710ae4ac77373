# Top layout settings

# Libraries
set settings(libraries,threshold_voltages) {R L SL}
set settings(libraries,corner) SS
# Layout stages load the slow and the fast corner, so that every repair of hold sees both.
set settings(libraries,corners) {SS FF}
set settings(libraries,memories) {fakeram_256x64}
set settings(libraries,blocks) {rtu_tile}
set settings(libraries,dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* SDF*}
set settings(libraries,hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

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
# Upper layers carry long straight wires and lose little to pin access, so global routing keeps less of them
# in reserve.
set settings(routing,layer_adjustments) {M2 0.35 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
# The tiles' chains run from the south edge to tiles up to 450 um away, over the tiles, so their port nets and
# the repeaters on them keep to M6 and M7.
set settings(routing,port_net_layers) {
  {{scan_in* scan_out*} M6-M7}
}

# Block plan
# Strips are widths in microns, the ratio is the west edge over the south edge.
set settings(plan,columns) 3
set settings(plan,rows) 4
set settings(plan,channel) 8
set settings(plan,max_channel) 10
# The west strip carries both node returns and the ray to all four rows; at 40 um its middle asked for
# 160% of the tracks in global routing.
set settings(plan,west_strip) 60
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

# Regions
# Each entry is a name, a place, the register names that it holds and those that it leaves out. The strips
# keep their modules' registers beside their ports. The ring and the core control's configuration and crossing
# registers share the north strip's west end, while the reset register and the status counters stay free to
# sit between their loads and sources.
set settings(floorplan,control_width) 120
set settings(floorplan,regions) {
  {west_strip west {u_west_strip.*} {}}
  {east_strip east {u_east_strip.*} {}}
  {control north_west {u_ring.* u_core_ctrl.*}
    {u_core_ctrl.reset* u_core_ctrl.tile_rst_n* u_core_ctrl.rays_done* u_core_ctrl.nodes* u_core_ctrl.overflows*}}
}

# Pins
set settings(pins,horizontal_layers) {M4 M6}
set settings(pins,vertical_layers) {M5 M7}
set settings(pins,min_distance) 1
# The ring's pins sit at the west end of the north edge, above the ring and the core control. Each node
# return port keeps its valid, ready and slot pins at the end of its data nearest the middle, where the skid
# buffers' control logic stands.
set settings(pins,groups) {
  {left   0.02 0.40 {nret0_* nreq0_*}}
  {left   0.40 0.47 {ray_*}}
  {left   0.48 0.52 {clk rst_n}}
  {left   0.53 0.60 {dist_*}}
  {left   0.60 0.98 {nreq1_* nret1_valid nret1_ready nret1_slot nret1_data}}
  {right  0.02 0.98 {leaf0_* leaf1_* done_*}}
  {top    0.02 0.20 {ring_*}}
  {bottom 0.48 0.52 {scan_en}}
}
# The top's own clk chains split between the strips, four below each, and the ring_clk chain goes between.
set settings(pins,scan_edge) bottom
set settings(pins,scan_stripes) 0
set settings(pins,scan_regions) {
  {0.005 0.11} {0.005 0.11} {0.005 0.11} {0.005 0.11}
  {0.84 0.995} {0.84 0.995} {0.84 0.995} {0.84 0.995}
  {0.44 0.47}
}
# A tile's chain ports sit on the south edge below the tile's column.
set settings(pins,block_scan_edge) bottom

# Power grid
# Straps are {layer width spacing pitch offset first net}, connections {layer layer cut pitch}.
# The M4 straps are thin and lie midway between rails, since a wider strap, or one over a rail,
# keeps the rails' vias from reaching M5. The last M7 pair of the regular pitch ends 22 um short of the east
# edge, where the stack SRAMs stand, and the drop there read 2.46% over M6 alone, so one more pair lies over
# the SRAM column.
# Static drop analysis feeds each tile's current in along the tile's middle row. The M6 pitch is a thirteenth of
# the tile row pitch (144.72 um) and its offset puts a VSS and VDD pair astride the middle of every tile, so that
# each tile meets the same grid. With 10.8 um the pairs fell 0.1 to 5.3 um from the middles, and tiles read 3.7
# to 16.6 mV.
set settings(pdn,pin_layer) M7
set settings(pdn,rails) {M1 M2}
set settings(pdn,rail_width) 0.018
set settings(pdn,rail_pitch) 0.54
set settings(pdn,straps) {
  {M4 0.024 0.246 5.4 0.123 POWER}
  {M5 0.12 0.072 5.4 1.5}
  {M6 0.288 0.096 11.132 3.964}
  {M7 0.544 0.128 21.6 6.0}
  {M7 0.544 0.128 21.6 366.0 POWER}
}
# Vias between M6 and M7 straps need 45 nm between cuts, which the default array misses.
set settings(pdn,connections) {{M1 M2} {M2 M5} {M4 M5} {M5 M6} {M6 M7 {0.08 0.08}}}
# The core grid keeps 1 um from the tiles, since a channel strap 0.17 um from column 1's west pins left the
# router 95 faults there (M3 end-of-line, V3 cut spacing) and none at the other columns. Each channel keeps at
# least one M5 strap at this halo.
set settings(pdn,macro_grids) {
  {rtu_tile {{M5 M6}} {1.0 1.0 1.0 1.0}}
  {fakeram_256x64 {{M4 M5}}}
}

# Placement
set settings(place,density) 0.60
set settings(place,utilization_range) {0.10 0.70}
set settings(place,repair_timing) 1
set settings(place,setup_margin) 0

# Clock tree
# Tree wires are priced on M5, whose resistance is well under the platform's clock wire value.
set settings(cts,wire_layer) M5
set settings(cts,buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set settings(cts,root_buffer) BUFx16f_ASAP7_75t_R
set settings(cts,max_skew) 40
set settings(cts,buffer_distance) 150
set settings(cts,cluster_size) 16
set settings(cts,setup_margin) 10
set settings(cts,hold_margin) 3
# One buffer before each tile's clock pin (see flow/cts.tcl)
set settings(cts,block_clock_delay_cell) BUFx8_ASAP7_75t_SL
# Clock gate of each stack memory, which drives the memory's clock pin alone
set settings(cts,memory_gate) ICGx4_ASAP7_75t_R

# Routing repairs
# Design rule repair on global routes ran over half an hour at the top without an end, while the tree stage's
# repair on placed wires had left no slew or load to mend; setup and hold repair take half a minute there.
set settings(route,repair) 1
set settings(route,repair_design) 0
set settings(route,setup_margin) 5
set settings(route,hold_margin) 5
# The repair on extracted routes is off here: at the top its rounds of rerouting left 6,000 to 13,000
# router faults where the first route left 95.
set settings(route,routed_repair) 0
set settings(route,routed_setup_margin) 0
set settings(route,routed_hold_margin) 3

# Routed ECO
# Hold buffers on paths that miss setup go where hold keeps this margin in picoseconds without them.
set settings(eco,hold_margin) 10
# Faster cells for the hold buffers that stay, fastest first
set settings(eco,faster_cells) {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
# Hold misses on the extracted routes get one delay cell each, the first of these that keeps the margin
set settings(eco,repair_hold_margin) 3
# Sign-off, one corner a session, read input-port hold up to 6 ps worse than this stage's two-corner session (run
# 18: -3.0 ps SS and -0.7 ps FF at nret1_data ends that read +3.1 and +2.9 here). Ends under 10 ps get threshold
# swaps, which add no cell; delay cells for all of them (margin 10, run 19) cost 35 ps of setup.
set settings(eco,swap_hold_margin) 10
# Input-port ends are slowed up to this margin by swapping the buffer that drives the end alone for a slower cell
set settings(eco,port_hold_margin) 10
# Slower cells for those swaps, least delay first; each swap takes a cell no wider than the buffer's own
set settings(eco,slower_cells) {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Delay cells from the least delay up; the smallest buffer comes first, since most port ends lack only a few ps
set settings(eco,delay_cells) {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
# The tile clock cell on the routed tree. Release 1.0 took a BUFx4 to delay the tiles' flops level with the top's.
# With the tiles' clock gates of release 1.1 their flops come later, and flat timing's port reference, the flop
# nearest the mean of all of them, with them: a BUFx16f brings them forward (runs/19_release_1_1.rst).
set settings(eco,block_clock_cell) BUFx16f_ASAP7_75t_SL
# Setup slack in picoseconds that sizing aims for on the extracted routes, before hold is mended
set settings(eco,setup_repair_margin) 10
# Setup slack in picoseconds that a slower buffer or a delay cell must leave, for the rerouted wires
set settings(eco,setup_guard) 5
# Slew limit of the kit's cells and tile pins in picoseconds, and the margin that the ECO's sizing keeps under it
set settings(eco,slew_limit) 320
set settings(eco,slew_margin) 8
# Nets over the slew limit are split by a buffer halfway along when their wire is longer than this in um, or when
# their driver is the largest size, and their drivers are sized up otherwise
set settings(eco,slew_split_length) 250
set settings(eco,slew_buffer) BUFx8_ASAP7_75t_R

# Finishing
# Fillers are named without their threshold voltage, and each voltage in use gets its own.
set settings(finish,fillers) {FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}

# Hand-off views of the block, one session a corner
set settings(finish,view_corners) {SS TT FF}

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
set settings(scan,repair_timing) 1
