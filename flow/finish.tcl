# Finishing stage

source [file join [file dirname [info script]] common.tcl]
flow::begin finish
flow::load eco

# Time the extracted routes
flow::time_extracted
flow::report_timing finish

# Fill the rows
set fillers {}
foreach vt $settings(libraries,threshold_voltages) {
  foreach filler $settings(finish,fillers) {
    lappend fillers ${filler}_$vt
  }
}
filler_placement $fillers
check_placement -verbose

# Write the layout, netlist and parasitics
flow::save 1
write_verilog [file join $::build_dir finish.v]
write_verilog -include_pwr_gnd [file join $::build_dir finish_power.v]
extract_parasitics -for_timing -ext_model_file [file join [flow::platform_dir] rcx_patterns.rules]
write_spef [file join $::build_dir finish.spef]
flow::report_utilization [file join $::reports_dir finish_utilization.rpt]

# Write a block's views, one session a corner
# A session with several corners loaded gives the fast view the slow corner's outputs.
foreach corner $settings(finish,view_corners) {
  flow::note "writing the $corner views"
  set ::env(ABSTRACT_SOURCE) finish
  set ::env(ABSTRACT_CORNER) $corner
  exec [info nameofexecutable] -exit -no_splash -threads [thread_count] \
    [file join [file dirname [info script]] abstract.tcl] \
    > [file join $::build_dir abstract_[string tolower $corner].log] 2>@1
}

# Merge the cells' layouts into the stream
# KLayout reads the DEF through a technology file whose LEF paths count from the DEF's folder, then takes each
# cell's layout from the kit's GDS and then the blocks'. A later stream's copy of a cell already taken is skipped,
# and must match it. A cell left empty stops the stage, unless it is one of the memories, which the kit ships
# without a layout.
set platform [flow::platform_dir]
set lefs [list [file join $platform lef asap7_tech_1x_201209.lef]]
set streams {}
foreach vt $settings(libraries,threshold_voltages) {
  lappend lefs [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  lappend streams [file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds]
}
foreach macro $settings(libraries,memories) {
  lappend lefs [file join $platform lef $macro.lef]
}
foreach block $settings(libraries,blocks) {
  lappend lefs [flow::block_file $block .lef]
  set stream [file join [file dirname [flow::block_file $block .lef]] finish.gds]
  if {![file exists $stream]} {
    error "no layout of $block: $stream"
  }
  lappend streams $stream
}
set technology [file join $::build_dir klayout.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform KLayout asap7.lyt] --output $technology \
  --lef-files {*}$lefs --reference-dir $::build_dir
set stream [file join $::build_dir finish.gds]
file delete -force $stream
flow::note "merging the layout into $stream"
file mkdir [file join $::build_dir logs]
set status [catch {
  exec klayout -zz -rd design=$::design -rd def_file=[file join $::build_dir finish.def] \
    -rd technology=$technology -rd streams=[join $streams " "] \
    -rd memories=[join $settings(libraries,memories) " "] -rd out_file=$stream \
    -r [file join $::flow::root scripts gds_merge.py] \
    > [file join $::build_dir logs gds_merge.log] 2>@1
} message]
if {$status || ![file exists $stream]} {
  error "the merge wrote no $stream: $message (see logs/gds_merge.log)"
}
flow::note "wrote $stream"
