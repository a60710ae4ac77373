# Placement stage

source [file join [file dirname [info script]] common.tcl]
flow::begin place
flow::load pdn

# Spread the cells for timing
flow::note "global placement"
global_placement -timing_driven -density $settings(place,density)

# Lift the regions once the cells stand in them
# Buffers that the repairs add join no region, and legalizing would push them out of one, so the regions steer
# global placement alone.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports
# Every port that switches gets a buffer of its own, so that no port pin meets logic directly and each port
# sees one known load.
flow::note "buffering the ports"
buffer_ports -inputs -outputs

# Mend slew, capacitance and fanout, then setup
estimate_parasitics -placement
flow::note "repairing the design rules"
repair_design
if {$settings(place,repair_timing)} {
  flow::note "repairing setup"
  repair_timing -setup -setup_margin $settings(place,setup_margin)
}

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
