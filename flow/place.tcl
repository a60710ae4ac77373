# Placement stage

source [file join [file dirname [info script]] common.tcl]
flow::begin place
flow::load pdn

# Spread the cells for timing
flow::note "global placement"
global_placement -timing_driven -density $settings(place,density)

# Mend slew, capacitance and fanout
estimate_parasitics -placement
flow::note "repairing the design rules"
repair_design

# Legalize
flow::note "legalizing"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
flow::report_utilization [file join $::reports_dir place_utilization.rpt]
flow::report_timing place

flow::save 1
