# Parasitics of the patched top for its repair

source [file join [file dirname [info script]] .. flow common.tcl]
flow::begin parasitics

foreach name {DEF_IN SPEF_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Read the layout as DEF
set platform [flow::platform_dir]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt $settings(libraries,threshold_voltages) {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $settings(libraries,memories) {
  read_lef [file join $platform lef $macro.lef]
}
foreach block $settings(libraries,blocks) {
  read_lef [flow::block_file $block .lef]
}
read_def $::env(DEF_IN)

# Give the cut layers the kit's via resistance
# The technology LEF gives the vias none, so without this every via is a short. The kit states them in kOhm
# beside its wire estimates.
set channel [open [file join $platform setRC.tcl]]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "the kit names via layer $via, which the technology LEF lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "no via resistance found in [file join $platform setRC.tcl]"
}
flow::note "set the resistance of $cuts cut layers"

# Extract with coupling and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(SPEF_OUT)
flow::note "wrote $::env(SPEF_OUT)"
