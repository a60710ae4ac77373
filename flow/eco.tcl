# Routed timing ECO stage

source [file join [file dirname [info script]] common.tcl]
flow::begin eco
flow::load route

# Time the extracted routes
flow::time_extracted
flow::report_timing eco_start

# List the hold buffers on paths that miss setup, with their largest delay there
# Hold repair before routing judged port paths against a reference register chosen without wires, and many of
# its buffers now hold tens of picoseconds more than hold needs while the same paths miss setup at the slow corner.
namespace eval eco {}
proc eco::failing_hold_buffers {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set previous ""
    set previous_arrival 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name ""
      if {![catch {get_property $pin instance} instance] && $instance ne ""} {
        set name [get_full_name $instance]
      }
      if {$name ne "" && $name eq $previous && [string match hold* $name]} {
        set buffer_delay [expr {$arrival - $previous_arrival}]
        if {![dict exists $found $name] || [dict get $found $name] < $buffer_delay} {
          dict set found $name $buffer_delay
        }
      }
      set previous $name
      set previous_arrival $arrival
    }
  }
  return $found
}

# Collect the signal nets of an instance for rerouting
proc eco::signal_nets {instance} {
  set nets {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Legalize new or resized cells while every other cell stays where it is
proc eco::place_among_fixed {instances} {
  if {[llength $instances] == 0} {
    return
  }
  set fixed {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && $instance ni $instances} {
      $instance setPlacementStatus LOCKED
      lappend fixed $instance
    }
  }
  detailed_placement
  foreach instance $fixed {
    $instance setPlacementStatus PLACED
  }
}

# Name the endpoints whose hold slack is under a margin
proc eco::hold_ends {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  return $names
}

# Give each end under the general margin one delay cell
# It is made slower until it keeps the margin, and never takes the end below the setup guard.
proc eco::add_delay_cells {names} {
  global settings
  set block [ord::get_db_block]
  set added {}
  foreach name $names {
    set endpoint [get_pins $name]
    set target $settings(eco,repair_hold_margin)
    if {[get_property $endpoint slack_min] >= $target} {
      continue
    }
    set cells $settings(eco,delay_cells)
    set before [get_property $endpoint slack_min]
    set instance [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $endpoint -buffer_name hold_eco]
    set instance_name [get_full_name $instance]
    if {[get_property $endpoint slack_max] < $settings(eco,setup_guard)} {
      remove_buffers $instance_name
      flow::note [format "hold at %s: %.1f ps left (margin %s), no delay cell fits its setup" $name $before $target]
      continue
    }
    set kept [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if {[get_property $endpoint slack_min] >= $target} {
        break
      }
      replace_cell $instance [lindex [get_lib_cells */$cell] 0]
      if {[get_property $endpoint slack_max] < $settings(eco,setup_guard)} {
        replace_cell $instance [lindex [get_lib_cells */$kept] 0]
        break
      }
      set kept $cell
    }
    flow::note [format "hold at %s: %.1f ps (margin %s), setup %.1f ps, with %s" $name \
                  [get_property $endpoint slack_min] $target [get_property $endpoint slack_max] $kept]
    lappend added [$block findInst $instance_name]
  }
  return $added
}

# Route the nets that changed, and extract them
proc eco::reroute {names} {
  set block [ord::get_db_block]
  set names [lsort -unique $names]
  flow::note "rerouting [llength $names] nets"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $names] > 0} {
    detailed_route -output_drc [file join $::reports_dir eco_drc.rpt] -verbose 1
    check_placement -verbose
    extract_parasitics -for_timing -ext_model_file [file join [flow::platform_dir] rcx_patterns.rules]
  } else {
    file copy -force [file join $::reports_dir route_drc.rpt] [file join $::reports_dir eco_drc.rpt]
  }
}

set margin $settings(eco,hold_margin)
set block [ord::get_db_block]
set touched {}
global_route -start_incremental

# Trim the tiles' clock arrival
# The tree is built and repaired with the tile clock cell of cts,block_clock_delay_cell. Flat timing's port
# reference, the flop nearest the mean of all flops, sits among the tiles' flops, so where they come earlier or
# later than the top's own, port ends that pass at the top miss flat (run 23; runs/19_release_1_1.rst). A
# cell of another size in the same place moves the tiles by a few picoseconds (a BUFx4 about 8 ps later than the
# BUFx8 at SS, 3 ps at FF). Only its two clock nets are rerouted, and the tree stays as it is.
if {[info exists settings(eco,block_clock_cell)]} {
  set trimmed 0
  foreach instance [get_cells -quiet clkdelay_*] {
    replace_cell $instance [lindex [get_lib_cells */$settings(eco,block_clock_cell)] 0]
    foreach iterm [[$block findInst [get_full_name $instance]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched [$net getName]
      }
    }
    incr trimmed
  }
  flow::note "swapped $trimmed tile clock cells for $settings(eco,block_clock_cell)"
}

# Remove the hold buffers that hold allows
# A buffer goes only if the worst hold slack through it, less its slow-corner setup delay, keeps the margin. That
# delay is the largest the buffer has at either corner, so hold at both corners keeps at least the margin.
set candidates [eco::failing_hold_buffers]
flow::note "[dict size $candidates] hold buffers on paths that miss setup"
set removed 0
foreach {name buffer_delay} [lsort -stride 2 -real -index 1 -decreasing $candidates] {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[get_property $output slack_min] - $buffer_delay < $margin} {
    continue
  }
  lappend touched {*}[eco::signal_nets [$block findInst $name]]
  remove_buffers $name
  incr removed
}
flow::note "removed $removed hold buffers"

# Swap the remaining ones for faster cells where hold allows
# The faster cells are listed fastest first and only those no wider than the buffer's own are tried, so that the
# cell keeps its place. A swap that leaves less than the margin of hold slack is taken back.
set candidates [eco::failing_hold_buffers]
set swapped 0
foreach name [dict keys $candidates] {
  set instance [$block findInst $name]
  set master [$instance getMaster]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach cell $settings(eco,faster_cells) {
    if {$cell eq [$master getName]} {
      break
    }
    set faster [[ord::get_db] findMaster $cell]
    if {$faster eq "NULL" || [$faster getWidth] > [$master getWidth]} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    if {[get_property $output slack_min] >= $margin} {
      lappend touched {*}[eco::signal_nets $instance]
      incr swapped
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
  }
}
flow::note "swapped $swapped hold buffers for faster cells"

# Size the cells of the paths under a setup margin
# Sign-off read the longest top-to-tile path 7 ps worse than this session (run 21: -9.0 ps against -2.0), on a
# chain of sixteen buffers. Setup is repaired here to eco,setup_repair_margin by sizing and threshold swaps alone,
# before hold is mended; only the cells that changed are legalized, and their nets rerouted.
if {[info exists settings(eco,setup_repair_margin)]} {
  set masters {}
  foreach instance [$block getInsts] {
    dict set masters [$instance getName] [[$instance getMaster] getName]
  }
  repair_timing -setup -setup_margin $settings(eco,setup_repair_margin) -sequence size,vt_swap -skip_cell_moves
  set sized {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$instance getMaster] getName]} {
      lappend sized $instance
      lappend touched {*}[eco::signal_nets $instance]
    }
  }
  eco::place_among_fixed $sized
  flow::note "sized [llength $sized] cells for setup"
}

# List the last hold misses
# The resizer's hold repair on these extracted routes added over 2,000 buffers for three misses, so each miss is
# mended on its own path below: by threshold swaps up to eco,swap_hold_margin, and by a delay cell where it is
# still under eco,repair_hold_margin.
set misses [eco::hold_ends $settings(eco,swap_hold_margin)]
flow::note "[llength $misses] hold endpoints under their margin"

# Slow the path's own buffers first
# Setup repair left fast-threshold buffers on hold-critical paths that have setup to spare. Their
# standard-threshold twins have the same footprint and pins, so a swap adds delay with no new cell and no new
# wire. A swap that leaves the buffer's output below the setup guard is taken back.
set slowed 0
set target $settings(eco,swap_hold_margin)
foreach name $misses {
  set endpoint [get_pins $name]
  if {[get_property $endpoint slack_min] >= $target} {
    continue
  }
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [catch {get_property $pin instance} instance]} {
      continue
    }
    set instances [linsert $instances 0 $instance]
  }
  foreach instance $instances {
    set cell [get_property $instance liberty_cell]
    set cell_name [get_name $cell]
    if {![regexp {^((?:BUF|INV|HB)\w+_ASAP7_75t_)(L|SL)$} $cell_name -> stem vt]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${stem}R] 0]
    if {$twin eq ""} {
      continue
    }
    set output [get_pins -of_objects $instance -filter "direction == output"]
    replace_cell $instance $twin
    if {[get_property $output slack_max] < $settings(eco,setup_guard)} {
      replace_cell $instance $cell
      continue
    }
    incr slowed
    if {[get_property $endpoint slack_min] >= $target} {
      break
    }
  }
}
flow::note "swapped $slowed fast-threshold buffers for standard ones"

# Slow the end's own buffers in place
# A threshold swap can't slow a buffer whose output also feeds a path with little setup to spare, and most port
# ends lack only a few picoseconds. A buffer that drives the end alone is swapped for a slower cell of its own
# width or less (eco,slower_cells, least delay first), which keeps its place and needs only its two nets rerouted.
# Sign-off read input-port hold up to 6 ps worse than this session does (runs 18 and 20), so port ends are slowed up
# to eco,port_hold_margin.
proc eco::is_port_end {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  return [expr {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $start]]] == 1}]
}
set slower 0
foreach name [eco::hold_ends $settings(eco,port_hold_margin)] {
  set endpoint [get_pins $name]
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  set target [expr {[eco::is_port_end $path_end] ? $settings(eco,port_hold_margin) : $settings(eco,swap_hold_margin)}]
  if {[get_property $endpoint slack_min] >= $target} {
    continue
  }
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [catch {get_property $pin instance} instance]} {
      continue
    }
    set instances [linsert $instances 0 $instance]
  }
  foreach instance $instances {
    set output [get_pins -of_objects $instance -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_property $instance liberty_cell]
    set cell_name [get_name $cell]
    set position [lsearch -exact $settings(eco,slower_cells) $cell_name]
    if {$position < 0 && ![regexp {^(BUF|HB)\w+_ASAP7_75t_R$} $cell_name]} {
      continue
    }
    set db_instance [$block findInst [get_full_name $instance]]
    set width [[$db_instance getMaster] getWidth]
    set kept $cell
    foreach candidate [lrange $settings(eco,slower_cells) [expr {$position + 1}] end] {
      set master [[ord::get_db] findMaster $candidate]
      if {$master eq "NULL" || [$master getWidth] > $width} {
        continue
      }
      replace_cell $instance [lindex [get_lib_cells */$candidate] 0]
      if {[get_property $output slack_max] < $settings(eco,setup_guard)} {
        replace_cell $instance $kept
        break
      }
      set kept [lindex [get_lib_cells */$candidate] 0]
      if {[get_property $endpoint slack_min] >= $target} {
        break
      }
    }
    if {$kept ne $cell} {
      incr slower
      lappend touched {*}[eco::signal_nets $db_instance]
      flow::note [format "hold at %s: %s to %s, %.1f ps (target %s), setup %.1f ps" $name [get_full_name $instance] \
                    [get_name $kept] [get_property $endpoint slack_min] $target [get_property $endpoint slack_max]]
    }
    if {[get_property $endpoint slack_min] >= $target} {
      break
    }
  }
}
flow::note "swapped $slower buffers that drive a hold end alone for slower cells"

# Give the ends still under the margin a delay cell
set added [eco::add_delay_cells $misses]
foreach instance $added {
  lappend touched {*}[eco::signal_nets $instance]
}
eco::place_among_fixed $added

# Size up the drivers of nets over the slew limit
# The resizer's design repair on these routes read over a thousand misses from its own estimates and added 8,000
# buffers, so the driver of each net that the extracted routes show over the limit is sized up instead, a step
# at a time. The limit is taken a few picoseconds tighter (eco,slew_margin), since rerouting the changed nets
# moved slews by up to 5 ps in trials. Delay cells that a larger size would take below the hold margin stay.
proc eco::repair_slew {} {
  global settings
  set block [ord::get_db_block]
  if {[info exists settings(eco,slew_margin)]} {
    set_max_transition [expr {$settings(eco,slew_limit) - $settings(eco,slew_margin)}] [current_design]
  }
  set resized {}
  foreach round {1 2 3} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set instance [get_property $driver instance]
        if {![[[$block findInst [get_full_name $instance]] getMaster] isBlock]} {
          dict set drivers [get_full_name $instance] 1
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    foreach name [dict keys $drivers] {
      set cell [get_property [get_cells $name] liberty_cell]
      set area [get_property $cell area]
      set library [get_name [get_property $cell library]]
      set best ""
      foreach candidate [get_lib_cells $library/*] {
        set candidate_area [get_property $candidate area]
        if {$candidate_area > $area && [sta::equiv_cells $cell $candidate]
            && ($best eq "" || $candidate_area < [get_property $best area])} {
          set best $candidate
        }
      }

      # Leave a long net's driver as it is, since its wire sets the slew
      set net [[[$block findInst $name] getFirstOutput] getNet]
      set length 0
      if {[$net getWire] ne "NULL"} {
        set length [expr {double([[$net getWire] getLength]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      }
      if {$length > $settings(eco,slew_split_length)} {
        set best ""
      }
      if {$best ne ""} {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        replace_cell [get_cells $name] $best
        if {[string match hold* $name] && [get_property $output slack_min] < $settings(eco,repair_hold_margin)} {
          replace_cell [get_cells $name] $cell
          flow::note "slew: $name stays [get_name $cell], since [get_name $best] would break hold"
          continue
        }
        flow::note "slew: $name from [get_name $cell] to [get_name $best]"
        lappend resized [$block findInst $name]
        continue
      }

      # Split a long net, or one whose driver is the largest
      # A row-bus bit of 351 um read 329 ps at its far end in sign-off behind a BUFx16f, which the estimate here
      # had put under the limit, since the wire's resistance sets the slew there. A buffer halfway to the
      # farthest load pin drives that pin instead.
      lassign [[$block findInst $name] getLocation] driver_x driver_y
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set farthest ""
      foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$farthest eq "" || $distance > $farthest_distance} {
          set farthest $pin
          set farthest_distance $distance
          set load_x $x
          set load_y $y
        }
      }
      if {$farthest eq ""} {
        continue
      }
      set buffer [insert_buffer -buffer_cell $settings(eco,slew_buffer) -load_pins $farthest -buffer_name slew_eco]
      set inserted [$block findInst [get_full_name $buffer]]
      $inserted setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
      $inserted setPlacementStatus PLACED
      flow::note [format "slew: %s behind %s on %.0f um of wire, now through %s" [get_full_name $farthest] $name \
                    $length [$inserted getName]]
      lappend resized $inserted
    }
  }
  return [lsort -unique $resized]
}

# Repair the last slew misses
set resized [eco::repair_slew]
foreach instance $resized {
  lappend touched {*}[eco::signal_nets $instance]
}
eco::place_among_fixed $resized

# Route the nets that changed
eco::reroute $touched

# Mend what the new wires left, once more
# Rerouted nets and resized neighbours moved a few port ends by up to 12 ps of hold in trials, and some slews
# over the limit.
set names [eco::hold_ends $settings(eco,repair_hold_margin)]
flow::note "[llength $names] hold ends under the margin after rerouting"
global_route -start_incremental
set added [eco::add_delay_cells $names]
set resized [eco::repair_slew]
if {[llength $added] + [llength $resized] > 0} {
  set touched {}
  foreach instance [concat $added $resized] {
    lappend touched {*}[eco::signal_nets $instance]
  }
  eco::place_among_fixed [concat $added $resized]
  eco::reroute $touched
} else {
  global_route -end_incremental
}
flow::report_timing eco
flow::report_utilization [file join $::reports_dir eco_utilization.rpt]

flow::save 1
