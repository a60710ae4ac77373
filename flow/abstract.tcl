# Block abstract stage

source [file join [file dirname [info script]] common.tcl]
flow::begin abstract

# Take the latest layout, or the stage that ABSTRACT_SOURCE names
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set origin $::env(ABSTRACT_SOURCE)
} else {
  set origin ""
  foreach candidate {finish eco route cts scan_stitch place} {
    if {[file exists [file join $::build_dir $candidate.odb]]} {
      set origin $candidate
      break
    }
  }
  if {$origin eq ""} {
    error "no layout to abstract in $::build_dir"
  }
}

# Write into ABSTRACT_DIR if it is set, else beside the layout
if {[info exists ::env(ABSTRACT_DIR)]} {
  set views_dir [file normalize $::env(ABSTRACT_DIR)]
} else {
  set views_dir $::build_dir
}
file mkdir $views_dir

# Read the libraries of one corner, since a session with several gives the fast view slow outputs
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set settings(libraries,corner) [string toupper $::env(ABSTRACT_CORNER)]
}
set settings(libraries,corners) [list $settings(libraries,corner)]

# Leave the clock ports undriven
# The top's constraints give every input a driving cell, clocks included, and the timing view would count that
# cell's delay into each of its arcs. While the constraints are read, set_driving_cell passes clock ports over.
rename set_driving_cell flow::drive_ports
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    flow::drive_ports {*}[lrange $args 0 end-1] $ports
  }
}
flow::load $origin
rename set_driving_cell {}
rename flow::drive_ports set_driving_cell
if {$origin ni {route eco finish}} {
  flow::note "abstract from the $origin stage: an early view, before the tree and routing"
}

# Write the outline, pins and blockages
# A layer that the block does not use yet is blocked as well, so that the top keeps off every layer the
# block routes on.
set lef [file join $views_dir $::design.lef]
write_abstract_lef -bloat_occupied_layers $lef
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set top_layer [lindex [split $settings(routing,signal_layers) -] 1]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
    if {[$layer getName] eq $top_layer} {
      break
    }
  }
}
set channel [open $lef]
set text [read $channel]
close $channel
set blockages ""
foreach layer $layers {
  append blockages [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
}
if {[regexp {\n(\s*)OBS\s*\n} $text]} {
  regsub {\n(\s*)OBS\s*\n} $text "\n\\1OBS\n$blockages" text
} else {
  regsub "\n(\\s*)END $::design" $text "\n  OBS\n$blockages  END\n\\1END $::design" text
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
flow::note "wrote $lef, blocking [join $layers {, }]"

# Write the corner's timing view
if {$origin in {eco finish}} {
  extract_parasitics -for_timing -ext_model_file [file join [flow::platform_dir] rcx_patterns.rules]
} elseif {$origin eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set lib [file join $views_dir $::design\_[string tolower $settings(libraries,corner)].lib]
write_timing_model -library_name $::design\_[string tolower $settings(libraries,corner)] $lib
flow::note "wrote $lib"
