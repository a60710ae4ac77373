# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
flow::begin cts
flow::load scan_stitch

namespace eval tree {}

# Find a macro's clock pin
proc tree::clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
      return $iterm
    }
  }
  return ""
}

proc tree::pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the memories off the clock before the tree is built
# The tree builder puts memories and blocks on one tree of their own, which clocked a memory far ahead of the
# registers beside it; hung on the register tree after, each memory sees the clock of its neighbours.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $settings(libraries,memories)} {
    set pin [tree::clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
      error "memory [$inst getName] has no clock pin on a net"
    }
    lappend memories [list $pin [$pin getNet]]
    $pin disconnect
  }
}
if {[llength $memories] > 0} {
  flow::note "took [llength $memories] memory clock pins off the clock"
}

# Price the tree's wires on the layer it will take
set_wire_rc -clock -layer $settings(cts,wire_layer)

# Build the tree
# Blocks count with the insertion delay of their timing views, so the tree reaches their clock pins earlier.
# The builder's own spacing of buffers made a tree of up to 19 levels at the top; a longer reach and smaller
# leaf clusters cut its latency from 700 to 640 ps.
flow::note "building the clock tree"
set tree_options {}
if {[info exists settings(cts,cluster_size)]} {
  lappend tree_options -sink_clustering_size $settings(cts,cluster_size)
}
clock_tree_synthesis -buf_list $settings(cts,buffers) -root_buf $settings(cts,root_buffer) \
  -max_skew $settings(cts,max_skew) -distance_between_buffers $settings(cts,buffer_distance) {*}$tree_options

# Clock the tiles a little later
# The builder balances each tile's clock pin with the insertion delay of its timing view, which ends at the tile's
# latest flops, so that the tiles' flops, six in seven of the block's, came 12 ps ahead of the top's on average.
# Flat timing's port reference, the flop nearest the mean of all of them, then sat 12 ps ahead of the top's own,
# and port paths missed hold flat by up to 11 ps at SS and 9 ps at FF where the top passed. One buffer before
# each tile's clock pin brings the tiles' flops level with the top's. A standard-threshold BUFx4 added 32 ps at SS
# and put them 21 ps behind, so that flat timing missed setup at input ports instead (run 18). A fast-threshold
# BUFx8 puts them 9 ps ahead (run 21). A fast-threshold BUFx4 gave a tree whose routed repair took 760 um2 more
# and missed setup by 32 ps at the ECO's start (run 22), where the BUFx8's missed by 18.
if {[info exists settings(cts,block_clock_delay_cell)]} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [tree::clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
      continue
    }
    insert_buffer -buffer_cell $settings(cts,block_clock_delay_cell) \
      -load_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]] \
      -buffer_name clkdelay_$count -net_name clkdelay_net_$count
    incr count
  }
  flow::note "delayed the clock of $count blocks by one $settings(cts,block_clock_delay_cell)"
}

# Hang each memory on the nearest leaf net of the register tree
# A leaf net drives register clock pins and reaches the memory's own clock port through tree buffers alone, never
# through a clock gate. A memory's clock pin loads as much as 20 flops, so each leaf takes one memory at most and
# its buffer is sized up to the largest of the tree: two memories on one leaf gave 69 ps of slew at TT.
proc tree::ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

if {[llength $memories] > 0} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $settings(cts,buffers)} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set source [tree::ungated_source $net]
      if {$source ne ""} {
        dict lappend leaves $source [list $net {*}[tree::pin_centre $output]]
      }
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach memory $memories {
    lassign $memory pin root

    # Give a gated memory back to its own gate
    # The gate's clock pin sits on the register tree like a flop's, so the memory is clocked one gate delay after
    # its neighbours. The gate alone drives the memory's clock pin, which loads as much as 40 flops, so it is
    # sized up in place.
    set gate [$root getFirstOutput]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
      $pin connect $root
      set gate [$gate getInst]
      $gate swapMaster [[ord::get_db] findMaster $settings(cts,memory_gate)]
      flow::note "memory [[$pin getInst] getName] on its clock gate [$gate getName], sized to $settings(cts,memory_gate)"
      continue
    }

    set source [tree::ungated_source $root]
    if {$source eq "" || ![dict exists $leaves $source]} {
      error "no ungated leaf net of $source for memory [[$pin getInst] getName]"
    }
    lassign [tree::pin_centre $pin] x y
    set best ""
    foreach leaf [dict get $leaves $source] {
      lassign $leaf net leaf_x leaf_y
      if {[info exists taken([$net getName])]} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no free leaf net of $source for memory [[$pin getInst] getName]"
    }
    set taken([$best getName]) 1
    $pin connect $best

    # Size up the leaf's buffer
    set driver [[$best getFirstOutput] getInst]
    set largest [lindex $settings(cts,buffers) end]
    if {[[$driver getMaster] getName] ne $largest} {
      $driver swapMaster [[ord::get_db] findMaster $largest]
    }
    flow::note [format "memory %s on %s, %.1f um away, driven by %s" [[$pin getInst] getName] [$best getName] \
                  [expr {double($best_distance) / $units}] $largest]
  }
}

# Read the port budgets again against the built tree
set ::clock_tree_built 1
flow::read_constraints
set_wire_rc -clock -layer $settings(cts,wire_layer)
set_propagated_clock [all_clocks]

# Repair setup and hold with the tree in place
estimate_parasitics -placement
flow::note "repairing timing"
repair_design
repair_timing -setup -setup_margin $settings(cts,setup_margin)
flow::repair_hold $settings(cts,hold_margin)
detailed_placement
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
report_clock_skew > [file join $::reports_dir cts_skew.rpt]
flow::report_utilization [file join $::reports_dir cts_utilization.rpt]
flow::report_timing cts

flow::save 1
