# Functional ECO of the top

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
flow::begin eco
namespace eval eco {}

foreach name {BASE_DB BASE_NETLIST BASE_CHAINS ECO_NETLIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or names no file"
  }
}

# Load release 1.1's final top
set ::clock_tree_built 1
flow::read_libraries
flow::note "reading $::env(BASE_DB)"
read_db $::env(BASE_DB)
flow::read_constraints
flow::set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Compare the two netlists
set platform [flow::platform_dir]
set patch_file [file join $::build_dir eco_patch.tcl]
set arguments [list --base $::env(BASE_NETLIST) --new $::env(ECO_NETLIST) --width $eco(patterns) \
                 --out $patch_file --report [file join $::reports_dir eco_patch.rpt] \
                 --lef [flow::block_file rtu_tile .lef]]
foreach macro $settings(libraries,memories) {
  lappend arguments --lef [file join $platform lef $macro.lef]
}
foreach file [flow::liberty_files SS] {
  if {[string match *asap7sc7p5t_* $file] && ![string match *_SEQ_* $file]} {
    lappend arguments --liberty $file
  }
}
flow::note "comparing the base and patched netlists"
exec python3 [file join $::flow::root scripts eco_patch.py] {*}$arguments >@ stdout 2>@ stderr
source $patch_file

# Take out the fill, which the finishing stage draws again, and open the routes for changes
remove_fillers
global_route -start_incremental
set base_insts {}
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}

# Find the net for a reference of the patch
# New loads of a base net hang behind a tap buffer of their own beside the net's driver, so that the base's paths
# see one small pin more and no new wire.
set eco_taps [dict create]
set tap_places [dict create]
proc eco::tap {net x y} {
  global eco eco_taps tap_places
  set block [ord::get_db_block]
  if {[dict exists $eco_taps [$net getName]]} {
    return [dict get $eco_taps [$net getName]]
  }
  set index [dict size $eco_taps]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco(tap_buffer)] eco_tap_$index]
  set output [odb::dbNet_create $block eco_tap_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  dict set eco_taps [$net getName] $output
  dict set tap_places eco_tap_$index [list $x $y]
  return $output
}
proc eco::net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the base"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin is on no net"
      }
      lassign [eco::centre $inst] x y
      return [eco::tap $net $x $y]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set box [$bterm getBBox]
      return [eco::tap [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "unknown reference $reference"
}
proc eco::centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Add the new cones' gates and the new registers and clock gates
# Clock, scan enable and scan input pins are joined after placement, since they depend on where the cell lands.
set new_insts {}
set late_pins {}
set touched {}
foreach entry [concat $eco_patch(gates) $eco_patch(boundary)] {
  lassign $entry name master pins
  set scan 0
  if {[string match DFF* $master]} {
    lassign [flow::scan_twin $master] master invert
    if {$invert} {
      error "$name: $master has no scan twin of the same polarity"
    }
    set scan 1
  } elseif {[string match ICG* $master]} {
    set master $eco(clock_gate)
  }
  # Write brackets escaped, as the base's register names have them
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot add $name ($master)"
  }
  lappend new_insts $inst
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "port" && [lindex $reference 1] in {clk ring_clk scan_en}} {
      lappend late_pins [list $inst $pin [lindex $reference 1]]
      continue
    }
    set net [eco::net_of $reference]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
  if {$scan} {
    lappend late_pins [list $inst SE scan_en]
  }
}
foreach name [dict keys $tap_places] {
  lappend new_insts [$block findInst $name]
}
flow::note "added [llength $eco_patch(gates)] gates, [llength $eco_patch(boundary)] registers and clock gates, and\
  [dict size $tap_places] tap buffers"

# Move the changed registers onto their new cones
set old_nets {}
foreach entry $eco_patch(rewired) {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [eco::net_of $reference]
  $iterm connect $net
  lappend old_nets [$old getName]
  lappend touched [$net getName] [$old getName]
}
flow::note "moved [llength $eco_patch(rewired)] register inputs onto new cones"

# Sweep the gates that now drive nothing
# Only the old cones' gates can have lost their loads, so the sweep starts from the nets that were unhooked.
set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
      || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend work [$input getName]
      lappend touched [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
flow::note "swept [llength $removed] gates of the old cones"
set channel [open [file join $::reports_dir eco_removed.txt] w]
puts $channel [join [lsort $removed] \n]
close $channel

# Find where each new register and clock gate belongs
# One whose cone reads a port sits at the mean of its cone's ports and base registers, so the east flag stays at
# the east edge with the ready pins. Any other sits at the median of its own module's base flops.
proc eco::median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc eco::cone_leaves {inst base_insts} {
  set leaves {}
  set seen [dict create]
  set work [list $inst]
  while {[llength $work] > 0} {
    set cell [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set driver [$other getInst]
        if {[dict exists $base_insts [$driver getName]]} {
          lappend leaves [concat [eco::centre $driver] cell]
        } elseif {[string match eco_* [$driver getName]]} {
          lappend work $driver
        }
      }
    }
  }
  return $leaves
}
set anchors [dict create]
foreach entry $eco_patch(boundary) {
  set name [string map {[ \\[ ] \\]} [lindex $entry 0]]
  set inst [$block findInst $name]
  set leaves [eco::cone_leaves $inst $base_insts]
  if {[lsearch -index 2 $leaves port] >= 0} {
    set xs [lmap leaf $leaves {lindex $leaf 0}]
    set ys [lmap leaf $leaves {lindex $leaf 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set rule "its cone's [llength $leaves] ports and registers"
  } else {
    set module [lindex [split $name .] 0]
    set xs {}
    set ys {}
    foreach other [$block getInsts] {
      if {[string match $module.* [$other getName]] && [dict exists $base_insts [$other getName]]
          && [string match SDF* [[$other getMaster] getName]]} {
        lassign [eco::centre $other] other_x other_y
        lappend xs $other_x
        lappend ys $other_y
      }
    }
    if {[llength $xs] == 0} {
      error "$name: no base flop of $module to sit by"
    }
    set x [eco::median $xs]
    set y [eco::median $ys]
    set rule "the median of [llength $xs] flops of $module"
  }
  dict set anchors [$inst getName] [list $x $y]
  flow::note [format "%s goes to (%.1f, %.1f), %s" $name [expr {$x / $units}] [expr {$y / $units}] $rule]
}

set anchors [dict merge $anchors $tap_places]

# Place each new gate at the mean of the cells it connects to
# Registers and clock gates stay at their places, and nets with many pins, such as the reset's, do not pull.
set placed $anchors
for {set pass 0} {$pass < $eco(placement_passes) || [dict size $placed] < [llength $new_insts]} {incr pass} {
  if {$pass >= 100} {
    break
  }
  set next $anchors
  foreach inst $new_insts {
    if {[dict exists $anchors [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set small 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $eco(pull_pins)} {
        set small 1
      }
    }
    set limit [expr {$small ? $eco(pull_pins) : 1000000}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $base_insts [$neighbour getName]]} {
          lassign [eco::centre $neighbour] x y
        } elseif {[dict exists $placed [$neighbour getName]]} {
          lassign [dict get $placed [$neighbour getName]] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set placed $next
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells among locked ones
proc eco::legalize {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}
eco::legalize $new_insts

# Read the base's scan chains
set chains_file [file join $::build_dir base_chains.tcl]
exec python3 [file join $::flow::root scripts eco_chains.py] tcl --chains $::env(BASE_CHAINS) --out $chains_file
set channel [open $chains_file]
set chains [read $channel]
close $channel

# List the base's flops of each clock with their places
set domain_flops [dict create]
foreach chain $chains {
  lassign $chain index clock elements
  foreach element $elements {
    lassign $element name kind
    if {$kind eq "flop"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $index lists $name, which the base lacks"
      }
      dict lappend domain_flops $clock $inst
    }
  }
}

proc eco::distance {a b} {
  lassign [eco::centre $a] ax ay
  lassign [eco::centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco::nearest {inst candidates} {
  set best ""
  foreach other $candidates {
    set distance [eco::distance $inst $other]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Join the clock and scan enable pins
# No base leaf net takes a new sink, since a leaf's extra load would move the latency of its flops, among them the
# register that the port budgets count from. A clock gate takes the net above the leaf buffer of the nearest base
# flop of its clock, in the place of a leaf buffer, so that its flops sit as deep in the tree as their neighbours.
# The base's gates are no guide here: the nearest one to core control clocks the slot table in the west strip. A
# flop on a free clock gets a leaf buffer of its own, of the nearest flop's leaf buffer's kind, on the net above
# it. Scan enables take the nearest base flop's enable net.
proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set clock_buffers 0
foreach entry $late_pins {
  lassign $entry inst pin port
  if {$port eq "scan_en"} {
    set nearest [eco::nearest $inst [dict get $domain_flops clk]]
    set net [[$nearest findITerm SE] getNet]
  } else {
    set nearest [eco::nearest $inst [dict get $domain_flops $port]]
    set leaf_buffer [eco::driver [[$nearest findITerm CLK] getNet]]
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "[$nearest getName] has no leaf buffer on its clock"
    }
    set net [[$leaf_buffer findITerm A] getNet]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_$clock_buffers]
      set leaf [odb::dbNet_create $block eco_clock_net_$clock_buffers]
      incr clock_buffers
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      lassign [eco::centre $inst] x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      lappend touched [$net getName] [$leaf getName]
      set net $leaf
    }
  }
  [$inst findITerm $pin] connect $net
  lappend touched [$net getName]
  flow::note "[$inst getName]/$pin on [$net getName], by [$nearest getName]"
}
eco::legalize $new_insts

# Stitch the new flops into their chains
# Each flop goes in front of the chain element where it lengthens the chain's path least, taking that element's
# scan input net; the element then shifts from the new flop. The record's polarity is written again for every flop.
proc eco::clock_of {inst late_pins} {
  foreach entry $late_pins {
    if {[lindex $entry 0] eq $inst && [lindex $entry 1] eq "CLK"} {
      return [lindex $entry 2]
    }
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco::clock_of [$iterm getInst] $late_pins]
    }
  }
  error "[$inst getName]: no clock found"
}
set flops_of [dict create]
foreach inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_of [eco::clock_of $inst $late_pins] $inst
  }
}
set insertions {}
foreach clock [dict keys $flops_of] {
  set flops [dict get $flops_of $clock]
  if {[llength $flops] % 2} {
    error "[llength $flops] new $clock flops, an odd count, would change the end cell of their chain"
  }

  # Take the chain that holds most flops of the pattern
  set best ""
  foreach chain $chains {
    lassign $chain index chain_clock elements
    if {$chain_clock ne $clock} {
      continue
    }
    set count [llength [lsearch -all -glob [lmap element $elements {lindex $element 0}] $eco(chain_$clock)]]
    if {$best eq "" || $count > $best_count} {
      set best $index
      set best_count $count
      set best_elements $elements
    }
  }
  flow::note "[llength $flops] new $clock flops join chain $best, which holds $best_count flops of $eco(chain_$clock)"
  set members [lmap element $best_elements {$block findInst [lindex $element 0]}]
  foreach inst $flops {
    set position -1
    for {set next 1} {$next < [llength $members]} {incr next} {
      set before [lindex $members [expr {$next - 1}]]
      set after [lindex $members $next]
      set cost [expr {[eco::distance $before $inst] + [eco::distance $inst $after] - [eco::distance $before $after]}]
      if {$position < 0 || $cost < $best_cost} {
        set position $next
        set best_cost $cost
      }
    }
    set after [lindex $members $position]
    set pin [expr {[string match SDF* [[$after getMaster] getName]] ? "SI" : "A"}]
    set iterm [$after findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    [$inst findITerm SI] connect $net
    set output [[$inst findITerm QN] getNet]
    $iterm connect $output
    lappend touched [$net getName] [$output getName]
    lappend insertions "$best [string map {\\ {}} [$after getName]] [string map {\\ {}} [$inst getName]]"
    set members [linsert $members $position $inst]
  }
}
set insertions_file [file join $::build_dir eco_insertions.txt]
set channel [open $insertions_file w]
puts $channel [join $insertions \n]
close $channel
exec python3 [file join $::flow::root scripts eco_chains.py] record --chains $::env(BASE_CHAINS) \
  --insertions $insertions_file --out [file join $::build_dir scan_chains.json] >@ stdout

# Place the spare cells
# Each set goes to its place, its tie cell first, and is legalized with the other new cells.
set spares {}
foreach {region x y} $eco(spare_places) {
  set location [list [expr {int($x * $units)}] [expr {int($y * $units)}]]
  set tie [odb::dbInst_create $block [$db findMaster $eco(spare_tie)] spare_${region}_tie]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set tie_net [odb::dbNet_create $block spare_${region}_low]
  [$tie findITerm L] connect $tie_net
  set index 0
  foreach {master count} $eco(spare_set) {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name spare_${region}_[incr index]_[lindex [split $master _] 0]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
    }
  }
}
eco::legalize $spares
flow::note "placed [llength $spares] spare cells in [expr {[llength $eco(spare_places)] / 3}] sets"
set lines {}
foreach inst $spares {
  lassign [$inst getLocation] x y
  lappend lines [format "%-40s %-24s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
                   [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set channel [open [file join $::reports_dir eco_spares.txt] w]
puts $channel [join $lines \n]
close $channel
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

# Route the nets that changed
proc eco::route {names report} {
  set block [ord::get_db_block]
  set names [lsort -unique $names]
  flow::note "routing [llength $names] nets again"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::reports_dir $report] -verbose 1
  check_placement -verbose
  flow::time_extracted
}
flow::connect_supplies
eco::route $touched eco_function_drc.rpt
flow::report_timing eco_routed

# Repair the new paths on their extracted wires
# Every base cell, and every base net that no new cell reaches, is kept as it is, so that repair sizes and
# buffers only the ECO's own cells and nets.
set touched_nets [dict create]
foreach inst [concat $new_insts $spares] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] || [string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] || [string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
set masters [dict create]
foreach inst $new_insts {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
repair_timing -setup -setup_margin $eco(setup_margin)

# Pad the hold of new ends with delay cells
# Repair can't buffer in front of a pin whose net a kept base cell drives, so each new end under the margin gets
# a delay cell of its own, the smallest that keeps the margin and leaves setup positive.
set padded {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $eco(hold_margin)] {
  set endpoint [get_property $path_end endpoint]
  set end_inst [$block findInst [get_full_name [get_property $endpoint instance]]]
  if {$end_inst eq "NULL"} {
    continue
  }
  set end_net [[$end_inst findITerm [get_name [get_property $endpoint liberty_port]]] getNet]
  if {[dict exists $base_insts [$end_inst getName]] && ![dict exists $touched_nets [$end_net getName]]} {
    continue
  }
  set cells $eco(delay_cells)
  set before [get_property $endpoint slack_min]
  unset_dont_use [lindex $cells 0]
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $endpoint \
                -buffer_name eco_hold_[llength $padded] -net_name eco_hold_net_[llength $padded]]
  foreach cell [lrange $cells 1 end] {
    if {[get_property $endpoint slack_min] >= $eco(hold_margin)} {
      break
    }
    unset_dont_use $cell
    set previous [get_property $buffer liberty_cell]
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    if {[get_property $endpoint slack_max] < 0} {
      replace_cell $buffer $previous
      break
    }
  }
  flow::note [format "hold at %s: %.1f ps, now %.1f ps with %s" [get_full_name $endpoint] $before \
                [get_property $endpoint slack_min] [get_name [get_property $buffer liberty_cell]]]
  lappend padded [$block findInst [get_full_name $buffer]]
}
set_dont_use $settings(libraries,hold_cells)

# Name the repair's cells as the ECO's own and route what changed
set known [dict create]
foreach inst [concat $new_insts $spares] {
  dict set known [$inst getName] 1
}
set repaired {}
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_insts $name] && ![dict exists $known $name]} {
    if {![string match eco_* $name]} {
      $inst rename eco_repair_[incr index]
    }
    lappend repaired $inst
  }
}
set changed {}
foreach inst $new_insts {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
flow::note "repair added [llength $repaired] cells and sized [llength $changed]"
set new_insts [concat $new_insts $repaired]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
eco::legalize $new_insts
set names {}
foreach inst [concat $repaired $changed] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
}
eco::route $names eco_function_drc.rpt
flow::report_timing eco_function
flow::report_utilization [file join $::reports_dir eco_function_utilization.rpt]

# Record the ECO's own cells
set channel [open [file join $::reports_dir eco_cells.txt] w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_insts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

flow::save 1
