# Port timing of a routed level for the view check

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common.tcl]

# Read a setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "set $name"
  }
  return $::env($name)
}

proc note {text} {
  puts "view_check: $text"
  flush stdout
}

set ::design [setting DESIGN]
set ::build_dir [file normalize [setting BUILD_DIR]]
set ::stage view_check
set corner [string toupper [setting CORNER]]
set out [file normalize [setting OUT]]
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}
foreach file {finish.v finish.spef} {
  if {![file isfile [file join $::build_dir $file]]} {
    error "missing [file join $::build_dir $file]"
  }
}

# Read the corner's libraries alone, as the view of this corner was written
flow::read_settings $::design settings
set settings(libraries,corner) $corner
set settings(libraries,corners) [list $corner]
flow::read_libraries
read_verilog [file join $::build_dir finish.v]
link_design $::design
read_spef [file join $::build_dir finish.spef]
note "$::design at $corner: routed netlist and its parasitics read"

# Read the constraints that the views were written from, with the clock ports undriven
rename set_driving_cell drive_ports
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    drive_ports {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
flow::read_constraints
rename set_driving_cell {}
rename drive_ports set_driving_cell
set_propagated_clock [all_clocks]

# Take the clock uncertainty off
# The view's setup and hold values hold no uncertainty, which the level above adds for itself.
set_clock_uncertainty 0 [all_clocks]

# Rising edge of a clock in the session's time unit
proc rise_time {clock} {
  return [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

set channel [open $out w]
foreach clock [all_clocks] {
  puts $channel [join [list clock [get_full_name $clock] [get_property $clock period] [rise_time $clock]] \t]
}
foreach port [get_ports *] {
  puts $channel [join [list port [get_full_name $port] [get_property $port direction]] \t]
}

# Clock slews at the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    lappend clock_ports $name
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $channel [join [list clock_slew [get_full_name $clock] $side $edge \
                               [get_property $source slew_${side}_$edge]] \t]
      }
    }
  }
}

# Worst path of each path group from or to a port, one edge and side at a time
proc worst_ends {port edge side direction} {
  set from_or_to [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  return [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
}

# Setup and hold at the inputs
# For a data edge that reaches the port at time A and a capture clock of period T, the slack of the worst path
# is T + latency - setup - arrival at the flop, so setup as a view gives it (the flop's arrival less A, less the
# capture latency, plus the flop's setup) is T - slack - A, and hold likewise is A - slack.
proc time_inputs {channel clock_ports tag} {
  global seen
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    incr count
    foreach edge {rise fall} {
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [worst_ends $port $edge $side input]
        if {[llength $ends] == 0 && $tag eq "kept"} {
          puts $channel [join [list none $name $edge $check] \t]
          continue
        }
        set slew [get_property $port slew_${side}_$edge]
        foreach end $ends {
          set start_clock [get_full_name [get_property $end startpoint_clock]]
          set end_clock [get_property $end endpoint_clock]
          set key [list $name $edge $check [get_full_name $end_clock]]
          if {[info exists seen($key)]} {
            continue
          }
          set seen($key) 1
          set slack [get_property $end slack]
          set first [lindex [get_property $end points] 0]
          if {[get_full_name [get_property $first pin]] ne $name} {
            error "a path from $name starts at [get_full_name [get_property $first pin]]"
          }
          set arrival [get_property $first arrival]
          if {$side eq "max"} {
            set value [expr {[get_property $end_clock period] - $slack - $arrival}]
          } else {
            set value [expr {$arrival - $slack}]
          }
          puts $channel [join [list input $name $edge $check [get_full_name $end_clock] $value $slew $start_clock \
                                 [get_full_name [get_property $end endpoint]] $tag] \t]
        }
      }
    }
  }
  return $count
}
set inputs [time_inputs $channel $clock_ports kept]
note "setup and hold at $inputs inputs"

# Lift the exceptions between clocks
# The views leave out every exception with a -to or -through, so the clock crossings' false paths and delays
# too, and hold their arcs to the other clock. Those arcs are timed here with the crossings' exceptions lifted.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      unset_path_exceptions -from $launch -to $capture
    }
  }
}
time_inputs $channel $clock_ports lifted
note "setup and hold at the inputs, with the exceptions between clocks lifted"

# Total load of each output's net
proc net_load {port} {
  set net [get_nets -of_objects $port]
  with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
  if {![regexp {Total capacitance: *([-0-9.eE+]+)} $text -> load]} {
    error "report_net printed no total capacitance for [get_full_name $port]"
  }
  return $load
}

# Clock to output without derates
# A view's clock-to-output arcs are cell delays, which the level above derates itself, so they are measured here
# with every derate taken off.
unset_timing_derate
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  incr outputs
  set load [net_load $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set group [expr {$side eq "max" ? "late" : "early"}]
      set ends [worst_ends $port $edge $side output]
      if {[llength $ends] == 0} {
        puts $channel [join [list none $name $edge $group] \t]
        continue
      }
      foreach end $ends {
        set clock [get_property $end startpoint_clock]
        set last [lindex [get_property $end points] end]
        set value [expr {[get_property $last arrival] - [rise_time $clock]}]
        puts $channel [join [list output $name $edge $group [get_full_name $clock] $value $load \
                               [get_full_name [get_property $end startpoint]]] \t]
      }
    }
  }
}
note "clock to output at $outputs outputs"

puts $channel "end"
close $channel
note "wrote $out"
