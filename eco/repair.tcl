# Setup repair of the patched top by threshold voltage

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
flow::begin eco
namespace eval eco {}

foreach name {LAYOUT_DB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or names no file"
  }
}

# Load the layout at one corner with the extracted wires
# The port budgets are read again once the wires are in, since their reference register follows the clock
# tree's latencies.
proc eco::load {corner} {
  global settings
  set settings(libraries,corner) $corner
  set settings(libraries,corners) [list $corner]
  set ::clock_tree_built 1
  flow::read_libraries
  read_db $::env(LAYOUT_DB)
  flow::read_constraints
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  flow::read_constraints
  set_propagated_clock [all_clocks]
}

# Name the faster twin of a cell
proc eco::twin {master} {
  global eco
  if {![regsub -- "_$eco(repair_from_vt)\$" $master "_$eco(repair_to_vt)" twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc eco::swap {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Read a file of swaps, one instance and its new master a line
proc eco::read_swaps {file} {
  set swaps [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set swaps {*}$line
    }
  }
  close $channel
  return $swaps
}

# Find the worst hold slack through each swapped cell
proc eco::hold_slacks {names} {
  set slacks [dict create]
  foreach name $names {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no hold path through $name"
    }
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks $name $worst
  }
  return $slacks
}

# Check hold at another corner
# A session of its own loads the layout at that corner, makes the swaps and writes the hold slack through each.
if {[info exists ::env(REPAIR_CHECK)]} {
  set ::stage check_[string tolower $::env(REPAIR_CHECK)]
  eco::load $::env(REPAIR_CHECK)
  set swaps [eco::read_swaps $::env(REPAIR_SWAPS)]
  dict for {name master} $swaps {
    eco::swap $name $master
  }
  set channel [open $::env(REPAIR_OUT) w]
  dict for {name slack} [eco::hold_slacks [dict keys $swaps]] {
    puts $channel [format "%s %.2f" $name $slack]
  }
  close $channel
  flow::note "hold through [dict size $swaps] swapped cells written to $::env(REPAIR_OUT)"
  exit
}

eco::load $eco(repair_corner)
set margin $eco(repair_setup_margin)

# Pick the swaps on the worst paths
# Each round takes the worst endpoint below the margin and swaps the slowest cell of its path that has a faster
# twin of the same footprint, so no wire moves. Clock cells and flops stay. An endpoint whose path has no such
# cell left is set aside.
proc eco::pick {swaps rejected} {
  global eco
  upvar 1 margin margin
  set stuck [dict create]
  while {1} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count $eco(repair_endpoints) \
                -endpoint_path_count 1 -sort_by_slack]
    set chosen ""
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {![dict exists $stuck $endpoint]} {
        set chosen $end
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $chosen points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output" && $previous ne ""} {
        set name [get_full_name $cell]
        set library [get_lib_cells -of_objects $cell]
        set master [get_name $library]
        set delay [expr {$arrival - $previous}]
        if {![get_property $library is_sequential] && ![dict exists $swaps $name] && $name ni $rejected
            && ![string match clk* $name] && [eco::twin $master] ne "" && $delay > $best_delay} {
          set best $name
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      dict set stuck $endpoint [get_property $chosen slack]
      continue
    }
    set master [get_name [get_lib_cells -of_objects [get_cells $best]]]
    dict set swaps $best [list $master [eco::twin $master] $endpoint]
    eco::swap $best [eco::twin $master]
  }
  return [list $swaps $stuck]
}

# Repair, then undo the swaps that hold cannot spare
# Hold is checked at this corner here and at the others in sessions of their own. A swap that leaves less than
# the hold margin through its cell is undone and barred, and the next round picks again.
set swaps [dict create]
set rejected {}
for {set round 1} {$round <= $eco(repair_rounds)} {incr round} {
  lassign [eco::pick $swaps $rejected] swaps stuck
  flow::note "round $round: [dict size $swaps] swaps, [dict size $stuck] endpoints below $margin ps with no cell left"
  set file [file join $::reports_dir repair_swaps.txt]
  set channel [open $file w]
  dict for {name swap} $swaps {
    puts $channel [list $name [lindex $swap 1]]
  }
  close $channel
  set slacks [list $eco(repair_corner) [eco::hold_slacks [dict keys $swaps]]]
  foreach corner $eco(repair_hold_corners) {
    set out [file join $::reports_dir repair_hold_[string tolower $corner].txt]
    file delete $out
    exec env REPAIR_CHECK=$corner REPAIR_SWAPS=$file REPAIR_OUT=$out \
      [info nameofexecutable] -exit -no_splash -threads [thread_count] [info script] \
      > [file join $::build_dir logs repair_check_[string tolower $corner].log] 2>@1
    set checked [dict create]
    set channel [open $out]
    foreach line [split [string trim [read $channel]] \n] {
      dict set checked {*}$line
    }
    close $channel
    if {[dict size $checked] != [dict size $swaps]} {
      error "the $corner check gave [dict size $checked] slacks for [dict size $swaps] swaps"
    }
    lappend slacks $corner $checked
  }
  set undone 0
  foreach {corner checked} $slacks {
    dict for {name slack} $checked {
      if {$slack < $eco(repair_hold_margin) && [dict exists $swaps $name]} {
        flow::note "undo $name: hold $slack ps at $corner"
        eco::swap $name [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
        lappend rejected $name
        incr undone
      }
    }
  }
  if {$undone == 0} {
    break
  }
}
if {$undone > 0} {
  flow::note "swaps were still undone in the last of $eco(repair_rounds) rounds, so their endpoints stay short"
}

# Report the swaps and the timing they leave
set lines {}
dict for {name swap} $swaps {
  lassign $swap from to endpoint
  lappend lines [format "%-32s %-24s %-24s %s" $name $from $to $endpoint]
}
set channel [open [file join $::reports_dir repair.txt] w]
puts $channel [join $lines \n]
dict for {endpoint slack} $stuck {
  puts $channel [format "below the margin: %s %.2f ps" $endpoint $slack]
}
close $channel
flow::note "swapped [dict size $swaps] cells to $eco(repair_to_vt), listed in [file join $::reports_dir repair.txt]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -group_path_count 5 -format end -digits 2

flow::save
