# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
flow::begin cts
flow::load scan_stitch

# Price the tree's wires on the layer it will take
set_wire_rc -clock -layer $settings(cts,wire_layer)

# Build the tree
flow::note "building the clock tree"
clock_tree_synthesis -buf_list $settings(cts,buffers) -root_buf $settings(cts,root_buffer) \
  -max_skew $settings(cts,max_skew)

# Read the port budgets again against the built tree
set ::clock_tree_built 1
flow::read_constraints
set_wire_rc -clock -layer $settings(cts,wire_layer)
set_propagated_clock [all_clocks]

# Repair setup and hold with the tree in place
estimate_parasitics -placement
flow::note "repairing timing"
repair_design
repair_timing -setup -setup_margin $settings(cts,setup_margin)
repair_timing -hold -hold_margin $settings(cts,hold_margin)
detailed_placement
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
report_clock_skew > [file join $::reports_dir cts_skew.rpt]
flow::report_utilization [file join $::reports_dir cts_utilization.rpt]
flow::report_timing cts

flow::save 1
