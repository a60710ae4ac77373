# Flat timing of the top with its tiles

set root [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0
set report {}

# Print and keep a line of the report
proc say {text} {
  puts "flat_timing: $text"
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
proc input_file {name} {
  set path [file normalize [setting $name]]
  if {![file isfile $path]} {
    error "$name names a missing file: $path"
  }
  return $path
}

proc picoseconds {value} {
  return [format "%.2f" $value]
}

proc name_of {object} {
  return [get_full_name $object]
}

# Slacks of the failing ends of one check
# One path per end, so that the sum is the total negative slack.
proc failing_ends {side group} {
  set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max 0]
  set slacks {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      lappend slacks $slack
      dict incr ::failing_kinds "[place_of [get_property $end startpoint]] to [place_of [get_property $end endpoint]]"
    }
  }
  return $slacks
}

# Tell a port, a pin of the top and a pin in a tile apart
proc place_of {pin} {
  set name [name_of $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [expr {[string match g_tile* $name] ? "tile" : "top"}]
}

# Worst slack of one group, or nothing if it has no path
proc group_worst {side group} {
  set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Judge setup or hold over every group
proc judge_check {side label} {
  set total_worst ""
  set total_negative 0.0
  set total_failing 0
  set ::failing_kinds {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst [group_worst $side $group]
    if {$worst eq ""} {
      continue
    }
    set slacks [failing_ends $side $group]
    set negative [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    say [format "%s %-12s worst %8s ps, TNS %9s ps, %d failing ends" $label $group [picoseconds $worst] \
           [picoseconds $negative] [llength $slacks]]
    if {$total_worst eq "" || $worst < $total_worst} {
      set total_worst $worst
    }
    set total_negative [expr {$total_negative + $negative}]
    incr total_failing [llength $slacks]
  }
  if {$total_worst eq ""} {
    verdict 0 "$label: no timed path at all"
    return
  }
  verdict [expr {$total_worst >= 0}] [format "%s worst %s ps, TNS %s ps, %d failing ends" $label \
    [picoseconds $total_worst] [picoseconds $total_negative] $total_failing]
  if {$total_failing > 0} {
    say "$label failing ends from and to: [join [lmap {kind count} $::failing_kinds {string cat "$kind $count"}] {, }]"
  }
}

# One line for a path end
proc path_line {end} {
  return [format "%8s ps  %s -> %s" [picoseconds [get_property $end slack]] \
            [name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]]]
}

# Worst paths through a set of tile pins
proc boundary_paths {side label pins count} {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count $count \
              -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$count - 1}]]
  if {[llength $ends] == 0} {
    verdict 0 "$label: no path found"
    return
  }
  say "$label, worst [llength $ends]:"
  foreach end $ends {
    say "  [path_line $end]"
  }
  return $ends
}

proc main {} {
  global root

  # Inputs
  set corner [string tolower [setting CORNER]]
  if {$corner ni {ss ff}} {
    error "CORNER is ss or ff, not $corner"
  }
  set out [file normalize [setting OUT]]
  set top_netlist [input_file TOP_NETLIST]
  set tile_netlist [input_file TILE_NETLIST]
  set top_spef [input_file TOP_SPEF]
  set tile_spef [input_file TILE_SPEF]
  set sdc [file normalize [file join $root [setting SDC constraints/rtu_func.sdc]]]
  if {![file isfile $sdc]} {
    error "SDC names a missing file: $sdc"
  }
  set skew_limit [setting SKEW_MAX 120]
  set path_count [setting PATH_COUNT 1000]
  set tile_count [setting TILES 12]
  set libraries [setting LIBERTY]
  file mkdir $out
  say "corner $corner, thread count [thread_count], report in $out"

  # Read the corner's libraries
  # The stack SRAM has a typical view only, which the constraints derate by 10% both ways.
  set tag [string toupper $corner]
  foreach library $libraries {
    if {![file isfile $library]} {
      error "LIBERTY names a missing file: $library"
    }
    set name [file tail $library]
    if {[string match asap7sc7p5t_* $name] && ![string match *_${tag}_* $name]} {
      error "$name is not a library of the $tag corner"
    }
    read_liberty $library
  }
  say "read [llength $libraries] Liberty files"

  # Link the top with the tile as a module
  # Fill, decap and tap cells have no Liberty view and become empty boxes, which time nothing.
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -hier rtu
  set tiles [get_cells -quiet -filter "ref_name == rtu_tile" *]
  if {[llength $tiles] != $tile_count} {
    error "found [llength $tiles] rtu_tile instances, not $tile_count"
  }
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      error "[name_of $tile] is a leaf, not the tile's netlist"
    }
  }
  say "linked rtu with [llength $tiles] tiles, [sta::network_leaf_instance_count] leaf instances"

  # Read the parasitics
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [name_of $tile] $tile_spef
  }
  say "read the top's SPEF and the tile's SPEF under [llength $tiles] instances"

  # Read the functional constraints
  # The port budgets count from the mean clock arrival, which the SDC's procedure measures only once it is told that the
  # tree stands. Read flat, the tiles' flops count in that mean as sign-off counts them.
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc $sdc
  cd $here
  set_propagated_clock [all_clocks]

  # Name the flop that the port budgets count from
  set reference [dict get [at_mean_arrival clk] -reference_pin]
  say "clk port budgets count from [name_of $reference], the flop nearest the mean arrival"

  # Read the parasitics again
  # A load set after the SPEF is timed wrongly until the SPEF is read again.
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [name_of $tile] $tile_spef
  }

  # Check the annotation
  # A driver whose net reaches no load (an unused adder carry, the SRAMs' unused read bits) has no wire in
  # the SPEF and times nothing; any other unannotated driver is a failure.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set dangling 0
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net]])} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  regexp {Found (\d+) partially} $text -> partial
  if {![info exists partial]} {
    error "report_parasitic_annotation printed no count of partial drivers"
  }
  verdict [expr {[llength $missing] == 0 && $partial == 0}] \
    "parasitics on every loaded driver: [llength $missing] unannotated, $partial partial, $dangling without a load[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"

  # Setup and hold by path group
  judge_check max "$corner setup"
  judge_check min "$corner hold"

  # Paths across the tile boundary
  # The tile registers its ports at the pins, so each such path crosses the boundary once.
  set outputs {}
  set inputs {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {[get_property $pin direction] eq "input" && [file tail [name_of $pin]] ne "clk"} {
        lappend inputs $pin
      }
    }
  }
  set side [expr {$corner eq "ss" ? "max" : "min"}]
  set check [expr {$corner eq "ss" ? "setup" : "hold"}]
  boundary_paths $side "$corner $check, tile to top" $outputs 5
  boundary_paths $side "$corner $check, top to tile" $inputs 5

  # Clock arrival at every register
  # Each register's rising clock edge, late and early, as the timer sees it with derates. Flops alone count in
  # the spread, and the SRAMs' clock pins serve only as launch or capture points below.
  foreach clock {clk ring_clk} {
    set flops {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [name_of [get_property $pin instance]]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        error "no clock arrival at [name_of $pin]"
      }
      set arrival($clock,$name) [list $early $late]
      if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
        lappend flops $name
      }
    }
    set others [expr {[llength [all_registers -clock $clock -edge_triggered -clock_pins]] - [llength $flops]}]
    set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    if {[llength $flops] == 0} {
      error "no flop on $clock"
    }
    foreach name $flops {
      set flop($clock,$name) 1
    }
    set counts [dict create top 0 tiles 0]
    foreach name $flops {
      lassign $arrival($clock,$name) early late
      set part [expr {[string match g_tile* $name] ? "tiles" : "top"}]
      dict incr counts $part
      foreach {kind value} [list early $early late $late] {
        foreach scope [list all $part] {
          set key $clock,$scope,$kind
          if {![info exists least($key)] || $value < [lindex $least($key) 0]} {
            set least($key) [list $value $name]
          }
          if {![info exists most($key)] || $value > [lindex $most($key) 0]} {
            set most($key) [list $value $name]
          }
        }
      }
    }
    say "$clock: [llength $flops] flops ([dict get $counts top] top, [dict get $counts tiles] in tiles),\
      $others other clock pins left out, $falling on the falling edge"
    foreach scope {top tiles} {
      if {[info exists least($clock,$scope,late)]} {
        say [format "  %-5s late arrival %s to %s ps, early %s to %s ps" $scope \
               [picoseconds [lindex $least($clock,$scope,late) 0]] [picoseconds [lindex $most($clock,$scope,late) 0]] \
               [picoseconds [lindex $least($clock,$scope,early) 0]] [picoseconds [lindex $most($clock,$scope,early) 0]]]
      }
    }
    foreach kind {late early} {
      set spread($kind) [expr {[lindex $most($clock,all,$kind) 0] - [lindex $least($clock,all,$kind) 0]}]
    }
    set middles [lmap name $flops {expr {([lindex $arrival($clock,$name) 0] + [lindex $arrival($clock,$name) 1]) / 2}}]
    say "  mean arrival [picoseconds [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]] ps, midway between early and late"
    say "  earliest [lindex $least($clock,all,late) 1] at [picoseconds [lindex $least($clock,all,late) 0]] ps (late)"
    say "  latest   [lindex $most($clock,all,late) 1] at [picoseconds [lindex $most($clock,all,late) 0]] ps (late)"
    set text [format "%s flop arrival spread %s ps late, %s ps early" $clock \
                [picoseconds $spread(late)] [picoseconds $spread(early)]]
    if {$clock eq "clk"} {
      verdict [expr {max($spread(late), $spread(early)) <= $skew_limit}] "$text, limit $skew_limit ps"
    } else {
      say "$text, reported apart"
    }
  }

  # Launch against capture on the worst setup paths between registers
  # Both arrivals are late ones, so that the difference is the tree's and not the derate's. Port paths are left
  # out, since their launch is the constraints' reference flop.
  set ends [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
              -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  set pairs 0
  set largest ""
  set largest_flops ""
  foreach end $ends {
    set start [name_of [get_property [get_property $end startpoint] instance]]
    set capture [name_of [get_property [get_property $end endpoint] instance]]
    set launch_clock [name_of [get_property $end startpoint_clock]]
    set capture_clock [name_of [get_property $end endpoint_clock]]
    if {![info exists arrival($launch_clock,$start)] || ![info exists arrival($capture_clock,$capture)]} {
      continue
    }
    incr pairs
    set difference [expr {[lindex $arrival($launch_clock,$start) 1] - [lindex $arrival($capture_clock,$capture) 1]}]
    set entry [list $difference $start $capture [get_property $end slack]]
    if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
      set largest $entry
    }
    if {[info exists flop($launch_clock,$start)] && [info exists flop($capture_clock,$capture)]
        && ($largest_flops eq "" || abs($difference) > abs([lindex $largest_flops 0]))} {
      set largest_flops $entry
    }
  }
  if {$pairs == 0} {
    verdict 0 "launch against capture: none of [llength $ends] setup paths between registers has both arrivals"
  } else {
    say [format "launch minus capture arrival over the %d worst setup paths between registers (%d timed): largest %s ps" \
           [llength $ends] $pairs [picoseconds [lindex $largest 0]]]
    say "  from [lindex $largest 1] to [lindex $largest 2], slack [picoseconds [lindex $largest 3]] ps"
    if {$largest_flops ne ""} {
      say "  between flops alone [picoseconds [lindex $largest_flops 0]] ps, from [lindex $largest_flops 1]\
        to [lindex $largest_flops 2], slack [picoseconds [lindex $largest_flops 3]] ps"
    }
  }

  # Write the report
  set file [file join $out flat_timing_$corner.rpt]
  set channel [open $file w]
  puts $channel [join $::report \n]
  close $channel
  with_output_to_variable paths {
    foreach group {clk ring_clk} {
      report_checks -path_delay $side -path_group $group -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    }
    report_checks -path_delay $side -through $outputs -group_path_count 2 -endpoint_path_count 1 -sort_by_slack -digits 1
    report_checks -path_delay $side -through $inputs -group_path_count 2 -endpoint_path_count 1 -sort_by_slack -digits 1
    if {$side eq "max"} {
      report_checks -path_delay min -path_group clk -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    }
  }
  set channel [open $file a]
  puts $channel "\nWorst paths\n$paths"
  close $channel
  say "wrote $file"
}

if {[catch main message]} {
  puts "flat_timing: error: $message"
  puts $::errorInfo
  puts "flat_timing: $passed passed, [expr {$failed + 1}] failed"
  exit 1
}
puts "flat_timing: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
