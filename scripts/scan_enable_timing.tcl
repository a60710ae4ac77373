# Shift-mode timing of scan_en

set root [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0
set report {}

# Print and keep a line of the report
proc say {text} {
  puts "scan_enable: $text"
  flush stdout
  lappend ::report $text
}

# Record one verdict
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    say "PASS  $text"
  } else {
    incr ::failed
    say "FAIL  $text"
  }
}

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "set $name"
  }
  return $default
}

# Stop on a missing input
proc input_file {path} {
  set path [file normalize $path]
  if {![file isfile $path]} {
    error "missing file: $path"
  }
  return $path
}

# Short kind of a pin, as cell/pin with the drive and threshold taken off
proc kind_of {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  regsub {_ASAP7_75t_.*$} $cell {} cell
  regsub {x[0-9p]+f?$} $cell {} cell
  return "$cell/[get_property $pin lib_pin_name]"
}

# Pins that the scan_en tree ends on
# Walk from the port's net through the buffers and inverters of the tree, which the layout inserted, and into
# each tile when the level is linked flat.
proc enable_loads {} {
  set loads {}
  set buffers 0
  set ::tree_drivers [list scan_en]
  set nets [get_nets -quiet scan_en]
  if {[llength $nets] == 0} {
    error "no net scan_en at the port"
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
          lappend next {*}[get_nets [string map {[ \\[ ] \\]} [get_full_name $pin]]]
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          incr buffers
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend ::tree_drivers [get_full_name $output]
          lappend next {*}[get_nets -of_objects $output]
        } else {
          lappend loads $pin
        }
      }
    }
    set nets $next
  }
  return [list $buffers $loads]
}

# Worst end of each pairing of launch clock, capture clock and pin kind
proc judge_side {side label loads} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 10000000 \
              -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  set counts {}
  set timed {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    set key "$launch to $capture, [kind_of $pin]"
    dict incr counts $key
    dict set timed [get_full_name $pin] 1
    if {![dict exists $worst $key]} {
      dict set worst $key $end
    }
  }
  if {[llength $ends] == 0} {
    verdict 0 "$label: no path from scan_en is timed"
    return $loads
  }
  dict for {key end} $worst {
    set slack [get_property $end slack]
    verdict [expr {$slack >= 0}] [format "%s %-36s %6d ends, worst %9.2f ps at %s" $label $key \
      [dict get $counts $key] $slack [get_full_name [get_property $end endpoint]]]
  }
  set missing {}
  foreach pin $loads {
    if {![dict exists $timed [get_full_name $pin]]} {
      lappend missing $pin
    }
  }
  return $missing
}

# Pins left without a check, for a verdict
proc missing {pins} {
  if {[llength $pins] == 0} {
    return ""
  }
  return ", none at [get_full_name [lindex $pins 0]] and [expr {[llength $pins] - 1}] more"
}

# Read the level's parasitics, and the tile's under each tile when it is timed flat
proc read_parasitics {spef tiles} {
  read_spef $spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [input_file [setting TILE_SPEF]]
  }
}

proc main {} {
  global root

  # Inputs
  set design [setting DESIGN]
  set corner [string toupper [setting CORNER]]
  if {$corner ni {SS FF}} {
    error "CORNER is ss or ff, not $corner"
  }
  set out [file normalize [setting OUT]]
  set netlist [input_file [setting NETLIST]]
  set spef [input_file [setting SPEF]]
  set sdc [setting SDC]
  input_file [file join $root $sdc]
  set flat [expr {[setting TILE_NETLIST none] ne "none"}]
  file mkdir $out
  say "$design at $corner, [expr {$flat ? "flat with its tiles" : "tiles by their timing views"}], $sdc"

  # Read the corner's libraries
  set libraries [setting LIBERTY]
  foreach library $libraries {
    set name [file tail [input_file $library]]
    if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} {
      error "$name is not a library of the $corner corner"
    }
    if {[string match rtu_tile_* $name] && ![string match *_[string tolower $corner].lib $name]} {
      error "$name is not the tile's view at $corner"
    }
    read_liberty $library
  }
  say "read [llength $libraries] Liberty files"

  # Link the level
  # Fill, decap and tap cells have no Liberty view and become empty boxes, which time nothing.
  set tiles {}
  if {$flat} {
    read_verilog [input_file [setting TILE_NETLIST]]
    read_verilog $netlist
    link_design -hier $design
    set tiles [get_cells -quiet -filter "ref_name == rtu_tile" *]
    if {[llength $tiles] == 0} {
      error "no rtu_tile instance to time flat"
    }
  } else {
    read_verilog $netlist
    link_design $design
  }

  # Read the parasitics and the shift constraints
  # The port budgets count from the mean flop arrival, which the constraints measure only on a built tree. A load
  # set after the SPEF is timed wrongly until the SPEF is read again.
  read_parasitics $spef $tiles
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc $sdc
  cd $here
  set_propagated_clock [all_clocks]
  read_parasitics $spef $tiles
  set linked [expr {$flat ? "$design with [llength $tiles] tiles" : $design}]
  say "linked $linked, [sta::network_leaf_instance_count] leaf instances"

  # Find what scan_en reaches
  lassign [enable_loads] buffers loads
  set kinds {}
  foreach pin $loads {
    dict incr kinds [kind_of $pin]
  }
  say "scan_en tree: $buffers buffers and inverters, [llength $loads] pins reached:\
    [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"

  # Check the tree's parasitics
  # Every driver in the scan_en tree must be annotated from the SPEF, or its delays are estimates.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially} $text -> partial]} {
    error "report_parasitic_annotation printed no count of partial drivers"
  }
  set unannotated [lmap line [split $text \n] {string trim $line}]
  set bare [lmap name $::tree_drivers {expr {$name in $unannotated ? $name : [continue]}}]
  set first [expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]
  verdict [expr {[llength $bare] == 0 && $partial == 0}] "parasitics on all [llength $::tree_drivers] drivers of the\
    scan_en tree: [llength $bare] unannotated$first, $partial partial drivers in the level"

  # Judge setup and hold from scan_en
  # A tile's timing view has a hold arc for scan_en and no setup arc, so at the top the tile pins are timed for
  # hold alone and their flops' setup only flat.
  set unset {}
  set tile_pins 0
  foreach pin [judge_side max "$corner setup" $loads] {
    if {[string match rtu_tile/* [kind_of $pin]]} {
      incr tile_pins
    } else {
      lappend unset $pin
    }
  }
  verdict [expr {[llength $unset] == 0}] "$corner setup checked at every pin that scan_en reaches[expr {$tile_pins ?
    " but the $tile_pins tile pins, whose view has no setup arc" : ""}][missing $unset]"
  set unheld [judge_side min "$corner hold" $loads]
  verdict [expr {[llength $unheld] == 0}] "$corner hold checked at every pin that scan_en reaches[missing $unheld]"

  # Write the report with the worst paths
  set file [file join $out scan_enable_[string tolower $corner].rpt]
  set channel [open $file w]
  puts $channel [join $::report \n]
  close $channel
  with_output_to_variable paths {
    foreach side {max min} {
      report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 2
    }
  }
  set channel [open $file a]
  puts $channel "\nWorst paths from scan_en\n$paths"
  close $channel
  say "wrote $file"
}

if {[catch main message]} {
  puts "scan_enable: error: $message"
  puts $::errorInfo
  puts "scan_enable: $passed passed, [expr {$failed + 1}] failed"
  exit 1
}
puts "scan_enable: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
