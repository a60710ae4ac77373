# Finishing stage

source [file join [file dirname [info script]] common.tcl]
flow::begin finish
flow::load route

# Fill the rows
set fillers {}
foreach vt $settings(libraries,threshold_voltages) {
  foreach filler $settings(finish,fillers) {
    lappend fillers ${filler}_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the layout and netlist before extraction
flow::save 1
write_verilog [file join $::build_dir finish.v]
write_verilog -include_pwr_gnd [file join $::build_dir finish_power.v]

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file [file join [flow::platform_dir] rcx_patterns.rules]
write_spef [file join $::build_dir finish.spef]
flow::report_utilization [file join $::reports_dir finish_utilization.rpt]
flow::report_timing finish

# Write a block's views, one session a corner
# A session with several corners loaded gives the fast view the slow corner's outputs.
foreach corner $settings(finish,view_corners) {
  flow::note "writing the $corner views"
  set ::env(ABSTRACT_SOURCE) finish
  set ::env(ABSTRACT_CORNER) $corner
  exec [info nameofexecutable] -exit [file join [file dirname [info script]] abstract.tcl] \
    > [file join $::build_dir abstract_[string tolower $corner].log] 2>@1
}
