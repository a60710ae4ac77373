# Routing stage

source [file join [file dirname [info script]] common.tcl]
flow::begin route
flow::load cts

# Route globally and repair on the routes' wires
flow::note "global routing"
global_route -congestion_report_file [file join $::reports_dir route_congestion.rpt]
estimate_parasitics -global_routing
if {$settings(route,repair)} {
  flow::note "repairing timing on global routes"
  global_route -start_incremental
  if {$settings(route,repair_design)} {
    repair_design
  }
  repair_timing -setup -setup_margin $settings(route,setup_margin)
  flow::repair_hold $settings(route,hold_margin)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
flow::report_timing global_route

# Route in detail
flow::note "detailed routing"
detailed_route -output_drc [file join $::reports_dir route_drc.rpt] -verbose 1
check_placement -verbose

# Repair on extracted wires
# Hold near the ports read a few picoseconds better on estimates than once extracted, so the last repair of
# setup and hold looks at the extracted routes at both corners, and routes its changes.
set rules [file join [flow::platform_dir] rcx_patterns.rules]
if {$settings(route,routed_repair)} {
  flow::note "repairing timing on extracted routes"
  unset_dont_use $settings(libraries,hold_cells)
  repair_routed_timing -setup_margin $settings(route,routed_setup_margin) \
    -hold_margin $settings(route,routed_hold_margin) -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc [file join $::reports_dir route_drc.rpt]]
  set_dont_use $settings(libraries,hold_cells)
}

# Report timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $rules
flow::report_timing route

flow::report_utilization [file join $::reports_dir route_utilization.rpt]

# Tell the growth since the scan netlist, from which the tile's outline is set again
set floorplan_report [file join $::reports_dir floorplan.rpt]
if {[file exists $floorplan_report]} {
  set channel [open $floorplan_report]
  set text [read $channel]
  close $channel
  if {[regexp {with scan flops\s+([0-9.]+)} $text -> scan]} {
    set areas [flow::areas]
    set growth [expr {([dict get $areas logic] + [dict get $areas physical]) / $scan}]
    set line [format "cell area growth since the scan netlist: %.3f" $growth]
    flow::note $line
    set channel [open [file join $::reports_dir route_utilization.rpt] a]
    puts $channel $line
    close $channel
  }
}

flow::save 1
