# Mode constraints of a routed level for hand-off

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "set $name"
  }
  return $::env($name)
}

proc note {text} {
  puts "views: $text"
  flush stdout
}

set ::design [setting DESIGN]
set ::build_dir [file normalize [setting BUILD_DIR]]
set ::stage views
set mode [setting MODE]
set out [file normalize [setting OUT]]
set sdc [file join $root [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}] ${::design}_$mode.sdc]
foreach file [list [file join $::build_dir finish.v] [file join $::build_dir finish.spef] $sdc] {
  if {![file isfile $file]} {
    error "missing $file"
  }
}

# Read the routed level at the corners of the layout stages
flow::read_settings $::design settings
flow::read_libraries
read_verilog [file join $::build_dir finish.v]
link_design $::design
read_spef [file join $::build_dir finish.spef]

# Read the mode's constraints on the routed clock tree
# The port budgets then count from the register nearest the tree's mean arrival, as sign-off chooses it, and the
# file below names that register.
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]
note "$::design, $mode mode: [file tail $sdc] read on the routed netlist"

# Write the constraints
# The driving cells are written with the library that holds them at the slow corner. The library's name goes,
# so that each corner's own buffer drives the ports.
set written $out.raw
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set count [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text]
if {[regexp -- {-library } $text]} {
  error "a -library option is left in the written constraints"
}
set channel [open $out w]
puts -nonewline $channel $text
close $channel
note "wrote $out, $count driving cells without their library"
