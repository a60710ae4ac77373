# Scan stitch stage

source [file join [file dirname [info script]] common.tcl]
flow::begin scan_stitch
flow::load place

namespace eval stitch {
  variable units [[ord::get_db_tech] getDbUnitsPerMicron]
  variable block [ord::get_db_block]
  variable created 0
}

# Find an instance's centre in microns
proc stitch::centre {inst} {
  variable units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc stitch::port_centre {name} {
  variable units
  variable block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Follow a clock pin back to its port
# Buffers and clock gates pass the edge on, inverters turn it over.
proc stitch::clock_root {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "falling" : "rising"}]
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $edge]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $edge]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "net [$net getName]" $edge]
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$gate findITerm CLK]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set edge [expr {$edge eq "rising" ? "falling" : "rising"}]
      set iterm [$gate findITerm A]
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match CKBUF* $master]} {
      set iterm [$gate findITerm A]
    } else {
      return [list "net [$net getName]" $edge]
    }
  }
  return [list "net [$net getName]" $edge]
}

# Mark flops whose data comes from another clock's flops
# These are the first stages of synchronizers; a chain must not end on one.
proc stitch::first_stages {flops roots} {
  set domains [lsort -unique [dict values $roots]]
  set first [dict create]
  if {[llength $domains] < 2} {
    return $first
  }
  foreach domain $domains {
    set front {}
    foreach flop $flops {
      if {[dict get $roots $flop] eq $domain} {
        set net [[$flop findITerm QN] getNet]
        if {$net ne "NULL"} {
          lappend front $net
        }
      }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        set name [$net getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[dict exists $roots $inst]} {
            if {[[$iterm getMTerm] getName] eq "D" && [dict get $roots $inst] ne $domain} {
              dict set first $inst $domain
            }
            continue
          }
          if {[$master isBlock] || [$master isSequential]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $first
}

# Split items {id x y} into groups of near equal size
# Each cut goes along the axis that leaves the smaller outlines.
proc stitch::bounds {items} {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach item $items {
    lassign $item id x y
    if {$x < $x0} { set x0 $x }
    if {$x > $x1} { set x1 $x }
    if {$y < $y0} { set y0 $y }
    if {$y > $y1} { set y1 $y }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc stitch::perimeter {items} {
  lassign [stitch::bounds $items] x0 y0 x1 y1
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

# A cut may move by up to a sixth of the items to the widest gap near its place, so that a group does not reach
# across a macro from one strip of flops into another.
proc stitch::split {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set low_count [expr {$count / 2}]
  set total [llength $items]
  set size [expr {round(double($total) * $low_count / $count)}]
  set reach [expr {$total / 6}]
  set best ""
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $items]
    set cut $size
    set widest 0.0
    for {set index [expr {max(1, $size - $reach)}]} {$index <= min($total - 1, $size + $reach)} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    if {$widest < 5.0} {
      set cut $size
    }
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    set cost [expr {[stitch::perimeter $low] + [stitch::perimeter $high]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set halves [list $low $high]
    }
  }
  lassign $halves low high
  return [concat [stitch::split $low $low_count] [stitch::split $high [expr {$count - $low_count}]]]
}

# Turn coordinates so that the scan edge lies below
proc stitch::turn {edge x y} {
  switch -- $edge {
    bottom { return [list $x $y] }
    top { return [list $x [expr {-$y}]] }
    left { return [list $y $x] }
    right { return [list $y [expr {-$x}]] }
  }
  error "unknown edge $edge"
}

# Order items along bands, moving away from the scan edge or back to it
proc stitch::bands {items away} {
  if {[llength $items] == 0} {
    return {}
  }
  lassign [stitch::bounds $items] u0 v0 u1 v1
  set area [expr {max(($u1 - $u0) * ($v1 - $v0), 1.0)}]
  set height [expr {max(0.54, 2.0 * sqrt($area / [llength $items]))}]
  set banded {}
  foreach item $items {
    lassign $item id u v
    set band [expr {int(($v - $v0) / $height)}]
    if {!$away} {
      set band [expr {-$band}]
    }
    set key [expr {$band % 2 == 0 ? $u : -$u}]
    lappend banded [list $id $band $key]
  }
  set ordered [lsort -real -index 2 $banded]
  return [lmap item [lsort -integer -index 1 $ordered] {lindex $item 0}]
}

# Order a group as a U from its scan_in pin to its scan_out pin
proc stitch::order {group edge in_pin out_pin} {
  set turned {}
  foreach item $group {
    lassign $item id x y
    lappend turned [list $id {*}[stitch::turn $edge $x $y]]
  }
  set in_u [lindex [stitch::turn $edge {*}$in_pin] 0]
  set out_u [lindex [stitch::turn $edge {*}$out_pin] 0]
  set sorted [lsort -real -index 1 $turned]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  if {$in_u <= $out_u} {
    return [concat [stitch::bands $low 1] [stitch::bands $high 0]]
  }
  return [concat [stitch::bands $high 1] [stitch::bands $low 0]]
}

# Make cells and nets
proc stitch::new_inst {master name location} {
  variable block
  variable units
  variable created
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  incr created
  return $inst
}

proc stitch::new_net {name} {
  variable block
  return [odb::dbNet_create $block $name]
}

proc stitch::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [stitch::new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Free a port from what drives it now, dropping tie cells and buffers left without loads
proc stitch::free_output {name} {
  variable block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match TIE* $master]} {
        return
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Gather the flops by clock
set flops {}
foreach inst [$stitch::block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
flow::note "[llength $flops] scan flops"
set roots [dict create]
set edges [dict create]
foreach flop $flops {
  lassign [stitch::clock_root $flop] root edge
  dict set roots $flop $root
  dict set edges $flop $edge
  foreach pin {SE SI} {
    if {[[$flop findITerm $pin] getNet] ne "NULL"} {
      error "[$flop getName]/$pin is connected already"
    }
  }
}
set first_stages [stitch::first_stages $flops $roots]
flow::note "[dict size $first_stages] synchronizer first stages"

# Check that every flop has a chain
set wanted [dict create]
foreach domain $settings(scan,chains) {
  dict set wanted [lindex $domain 0] [lindex $domain 1]
}
set strays [dict create]
foreach flop $flops {
  if {![dict exists $wanted [dict get $roots $flop]]} {
    dict lappend strays [dict get $roots $flop] [$flop getName]
  }
}
if {[dict size $strays] > 0} {
  dict for {root names} $strays {
    flow::note "[llength $names] flops on $root, first [lindex $names 0]"
  }
  error "flops on clocks without chains: [dict keys $strays]"
}

# Split each clock's flops into chains and order them
set ports [llength [lsearch -all -glob [lmap b [$stitch::block getBTerms] {$b getName}] {scan_in\[*\]}]]
set bit [expr {$ports - [flow::own_chain_count]}]
set edge $settings(pins,scan_edge)
set chains {}
foreach domain $settings(scan,chains) {
  lassign $domain clock count
  set items {}
  foreach flop $flops {
    if {[dict get $roots $flop] eq $clock} {
      lappend items [list $flop {*}[stitch::centre $flop]]
    }
  }
  if {[llength $items] < $count} {
    error "$clock has [llength $items] flops for $count chains"
  }
  set groups [stitch::split $items $count]

  # Give each group the free chain whose scan_in is nearest
  set free {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend free [expr {$bit + $chain}]
  }
  set pairs {}
  set index 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    foreach port $free {
      lassign [stitch::port_centre "scan_in\[$port\]"] x y
      lappend pairs [list $index $port [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    }
    incr index
  }
  set taken_groups {}
  set taken_ports {}
  foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair index port
    if {[lsearch -exact $taken_groups $index] >= 0 || [lsearch -exact $taken_ports $port] >= 0} {
      continue
    }
    lappend taken_groups $index
    lappend taken_ports $port
    set group [lindex $groups $index]

    # Put falling-edge flops first, as a shift then moves each bit once a cycle
    set classes [dict create]
    foreach item $group {
      set flop [lindex $item 0]
      dict lappend classes [dict get $edges $flop] $item
    }
    set order {}
    foreach class {falling rising} {
      if {[dict exists $classes $class]} {
        lappend order {*}[stitch::order [dict get $classes $class] $edge \
                            [stitch::port_centre "scan_in\[$port\]"] [stitch::port_centre "scan_out\[$port\]"]]
      }
    }

    # Keep synchronizer first stages off the chain's end
    set last [expr {[llength $order] - 1}]
    if {[dict exists $first_stages [lindex $order end]]} {
      for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
        if {![dict exists $first_stages [lindex $order $swap]]} {
          break
        }
      }
      if {$swap < 0} {
        error "chain $port holds synchronizer first stages only"
      }
      set moved [lindex $order $swap]
      set order [lreplace $order $swap $swap [lindex $order end]]
      lset order end $moved
    }
    lappend chains [list $port $clock $order]
  }
  incr bit $count
}

# Stitch the chains
set scan_enable_sinks {}
set records {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain port clock order
  set bterm [$stitch::block findBTerm "scan_in\[$port\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [stitch::new_net "scan_in_$port"]
    $bterm connect $net
  } elseif {[llength [$net getITerms]] > 0} {
    error "scan_in\[$port\] drives cells already"
  }
  set previous ""
  set elements {}
  set flips 0
  set lockups 0
  foreach flop $order {
    set class [list [dict get $roots $flop] [dict get $edges $flop]]

    # Hold the bit in a latch where the clock or its edge changes
    if {$previous ne "" && $class ne $previous_class} {
      set latch_master [expr {[lindex $previous_class 1] eq "rising" ? $settings(scan,lockup_rising) : $settings(scan,lockup_falling)}]
      set name "scan_chain${port}_lockup$lockups"
      set latch [stitch::new_inst $latch_master $name [stitch::centre $previous]]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [stitch::new_net "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend elements [dict create instance $name kind lockup clock [lindex $previous_class 0] \
                          edge [lindex $previous_class 1]]
      incr lockups
    }
    [$flop findITerm SI] connect $net
    lappend scan_enable_sinks [$flop findITerm SE]
    set flips [expr {1 - $flips}]
    lappend elements [dict create instance [$flop getName] kind flop clock [lindex $class 0] \
                        edge [lindex $class 1] inverted $flips \
                        first_stage [dict exists $first_stages $flop]]
    set net [stitch::output_net $flop QN]
    set previous $flop
    set previous_class $class
  }

  # Drive the scan output, turning an odd chain back to the input's sense
  set name "scan_chain${port}_end"
  set out_name "scan_out\[$port\]"
  stitch::free_output $out_name
  set master [expr {$flips ? $settings(scan,inverter) : $settings(scan,enable_buffer)}]
  set end [stitch::new_inst $master $name [stitch::centre $previous]]
  [$end findITerm A] connect $net
  set out_net [stitch::new_net "scan_out_$port"]
  [$end findITerm Y] connect $out_net
  [$stitch::block findBTerm $out_name] connect $out_net
  lappend elements [dict create instance $name kind [expr {$flips ? "inverter" : "buffer"}]]
  set length [llength $order]
  lappend records [dict create index $port scan_in "scan_in\[$port\]" scan_out $out_name clock $clock \
                     length $length lockups $lockups elements $elements]
  flow::note [format "chain %2d on %-8s %5d flops, %d lockup latches" $port $clock $length $lockups]
}

# Gather the other loads of the scan enable, taking apart buffers that earlier steps put on it
proc stitch::enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [llength [[$output getNet] getBTerms]] == 0} {
      set inner [$output getNet]
      lappend loads {*}[stitch::enable_loads $inner]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
    } else {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  return $loads
}

# Build the scan enable tree
# Leaf buffers drive groups of nearby flops, and trunk buffers gather them into one root below the port.
# Clock gates and blocks hang on the root, since their checks come a level sooner.
set enable [$stitch::block findBTerm $settings(scan,enable)]
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [stitch::new_net $settings(scan,enable)]
  $enable connect $enable_net
}
set other_loads [stitch::enable_loads $enable_net]
set sinks {}
foreach iterm $scan_enable_sinks {
  lappend sinks [list $iterm {*}[stitch::centre [$iterm getInst]]]
}
set level 0
set buffers 0
set tree {}
set fanout $settings(scan,enable_fanout)
set master $settings(scan,enable_buffer)
while {$level == 0 || [llength $sinks] > 1} {
  set groups [stitch::split $sinks [expr {int(ceil(double([llength $sinks]) / $fanout))}]]
  set next {}
  set index 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set name "scan_enable_level${level}_$index"
    set buffer [stitch::new_inst $master $name $centre]
    lappend tree $buffer
    set net [stitch::new_net "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next [list [$buffer findITerm A] {*}$centre]
    incr index
    incr buffers
  }
  flow::note "scan enable level $level: [llength $groups] buffers of $master"
  set sinks $next
  set fanout $settings(scan,enable_trunk_fanout)
  set master $settings(scan,enable_trunk_buffer)
  incr level
}
set root [lindex $sinks 0 0]
$root connect $enable_net
set root_net [[[$root getInst] findITerm Y] getNet]
foreach iterm $other_loads {
  $iterm connect $root_net
}
flow::note "[llength $other_loads] clock gates and block pins on the scan enable root"

# Note the chains that run through blocks, following buffers back to the ports
proc stitch::source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set block_chains {}
foreach inst [$stitch::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
      continue
    }
    if {[regexp {^scan_in\[([0-9]+)\]$} [stitch::source_port $iterm] -> outer]} {
      lappend block_chains [dict create index $outer scan_in "scan_in\[$outer\]" scan_out "scan_out\[$outer\]" \
                              instance [$inst getName] block [[$inst getMaster] getName] block_chain $inner]
    }
  }
}

# Buffer long scan wires, repair setup and legalize the new cells
# The tree's own buffers keep their size here, so that the repair adds repeaters on long wires only.
flow::note "placing $stitch::created new cells"
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach buffer $tree {
  $buffer setDoNotTouch 0
}
if {$settings(scan,repair_timing)} {
  repair_timing -setup -setup_margin $settings(place,setup_margin)
}
detailed_placement
check_placement -verbose

# Write the chain record
# Names lose the database's escapes and keep the netlist's characters.
proc stitch::json {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  set value [string map {\\\[ \[ \\\] \] \\/ /} $value]
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc stitch::json_object {entries} {
  set fields {}
  dict for {key value} $entries {
    if {$key eq "elements"} {
      set items [lmap element $value {stitch::json_object $element}]
      lappend fields "\"$key\": \[\n      [join $items ",\n      "]\n    \]"
    } elseif {$key in {inverted first_stage}} {
      lappend fields "\"$key\": [expr {$value ? "true" : "false"}]"
    } else {
      lappend fields "\"$key\": [stitch::json $value]"
    }
  }
  return "{[join $fields {, }]}"
}

set file [file join $::build_dir scan_chains.json]
set channel [open $file w]
puts $channel "{"
puts $channel "  \"design\": \"$::design\","
puts $channel "  \"scan_enable\": \"$settings(scan,enable)\","
puts $channel "  \"note\": \"Elements are in shift order from scan_in. Each flop's QN output is the inverse of its scan input, and inverted tells whether a flop's QN shows the inverse of the bit that entered the chain. A chain with an odd number of flops ends on an inverter, so that every chain shifts its input to its output unchanged, length cycles later.\","
puts $channel "  \"chains\": \["
puts $channel "    [join [lmap record $records {stitch::json_object $record}] ",\n    "]"
puts $channel "  \],"
puts $channel "  \"block_chains\": \["
puts $channel "    [join [lmap record [lsort -integer -index 1 $block_chains] {stitch::json_object $record}] ",\n    "]"
puts $channel "  \]"
puts $channel "}"
close $channel
flow::note "wrote $file"

# Report the stitch
set report [open [file join $::reports_dir scan_stitch.rpt] w]
foreach record $records {
  puts $report [format "chain %2d  %-8s %5d flops  %d lockup latches" [dict get $record index] \
                  [dict get $record clock] [dict get $record length] [dict get $record lockups]]
}
puts $report "[llength $block_chains] chains run through blocks"
puts $report "[dict size $first_stages] synchronizer first stages, none at a chain's end"
puts $report "scan enable tree: $level levels, $buffers buffers"
close $report

estimate_parasitics -placement
flow::report_utilization [file join $::reports_dir scan_stitch_utilization.rpt]
flow::report_timing scan_stitch

flow::save 1
