# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
flow::begin floorplan

namespace eval floorplan {}

# Round to a grid
proc floorplan::ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc floorplan::floor_to {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc floorplan::microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc floorplan::dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Size a tile from its cell area
# The area counts every flop as its scan twin, since the swap follows. The width is solved so that the top's plan, at its ratio of sides, holds the rows of tiles exactly.
proc floorplan::outline_from_area {} {
  global settings
  flow::read_settings rtu plan
  set logic [dict get [flow::areas] logic]
  set scan [flow::scan_area]
  set growth $settings(floorplan,growth)
  if {[info exists settings(floorplan,routed_growth)] && $settings(floorplan,routed_growth) ne ""} {
    set growth $settings(floorplan,routed_growth)
  }
  set core [expr {$scan * $growth / $settings(floorplan,utilization)}]
  set margin $settings(floorplan,core_margin)
  lassign $settings(floorplan,grid) grid_x grid_y
  set columns $plan(plan,columns)
  set rows $plan(plan,rows)
  set channel $plan(plan,channel)
  set a [expr {$plan(plan,ratio) * $columns}]
  set b [expr {$plan(plan,ratio) * ($plan(plan,west_strip) + $plan(plan,east_strip)
                + ($columns - 1) * $channel + 2 * $margin * $columns)
               - ($rows - 1) * $channel - $plan(plan,north_strip) - $plan(plan,south_strip)
               - 2 * $margin * $rows}]
  set core_width [expr {(-$b + sqrt($b * $b + 4 * $a * $rows * $core)) / (2 * $a)}]
  set width [floorplan::ceil_to [expr {$core_width + 2 * $margin}] $grid_x]
  set core_height [expr {$core / ($width - 2 * $margin)}]
  set height [floorplan::ceil_to [expr {$core_height + 2 * $margin}] $grid_y]
  set real_core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set lines {}
  lappend lines [format "synthesized cell area   %10.1f um2" $logic]
  lappend lines [format "with scan flops         %10.1f um2" $scan]
  lappend lines [format "target core area        %10.1f um2 (x %.3f / %.2f)" $core \
                   $growth $settings(floorplan,utilization)]
  lappend lines [format "at the first estimate   %10.1f um2 (x %.3f / %.2f)" \
                   [expr {$scan * $settings(floorplan,growth) / $settings(floorplan,utilization)}] \
                   $settings(floorplan,growth) $settings(floorplan,utilization)]
  lappend lines [format "tile outline            %10.3f x %.3f um" $width $height]
  lappend lines [format "core area               %10.1f um2" $real_core]
  lappend lines [format "starting utilization    %10.1f %% (%.1f %% with scan flops)" \
                   [expr {100.0 * $logic / $real_core}] [expr {100.0 * $scan / $real_core}]]
  return [list $width $height $lines]
}

# Size the top from its tiles
proc floorplan::outline_from_blocks {} {
  global settings
  lassign $settings(floorplan,grid) grid_x grid_y
  set master [[ord::get_db] findMaster $settings(floorplan,block_master)]
  set tile_width [floorplan::microns [$master getWidth]]
  set tile_height [floorplan::microns [$master getHeight]]
  set columns $settings(plan,columns)
  set rows $settings(plan,rows)
  set pitch_x [floorplan::ceil_to [expr {$tile_width + $settings(plan,channel)}] $grid_x]
  set pitch_y [floorplan::ceil_to [expr {$tile_height + $settings(plan,channel)}] $grid_y]
  set west [floorplan::ceil_to $settings(plan,west_strip) $grid_x]
  set width [floorplan::ceil_to [expr {$west + ($columns - 1) * $pitch_x + $tile_width
                                       + $settings(plan,east_strip)}] $grid_x]
  set height [floorplan::ceil_to [expr {$settings(plan,ratio) * $width}] $grid_y]
  set array_height [expr {($rows - 1) * $pitch_y + $tile_height}]
  set south [floorplan::floor_to [expr {$height - $settings(plan,north_strip) - $array_height}] $grid_y]
  if {$south < $settings(plan,least_south_strip)} {
    error [format "tiles of %.3f x %.3f um leave a south strip of %.1f um only" \
             $tile_width $tile_height $south]
  }
  set ::floorplan::array [dict create x $west y $south pitch_x $pitch_x pitch_y $pitch_y \
                            width $tile_width height $tile_height]
  set lines {}
  lappend lines [format "tile                    %10.3f x %.3f um" $tile_width $tile_height]
  lappend lines [format "channels                %10.3f x %.3f um" \
                   [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]
  lappend lines [format "block outline           %10.3f x %.3f um (ratio %.3f)" $width $height \
                   [expr {$height / $width}]]
  lappend lines [format "west strip              %10.3f um" $west]
  lappend lines [format "east strip              %10.3f um" \
                   [expr {$width - $west - ($columns - 1) * $pitch_x - $tile_width}]]
  lappend lines [format "south strip             %10.3f um" $south]
  lappend lines [format "north strip             %10.3f um" [expr {$height - $south - $array_height}]]
  return [list $width $height $lines]
}

# Follow a net back through buffers to a port
proc floorplan::source_port {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Number the tiles by the top scan port that feeds their first chain
proc floorplan::tile_numbers {tiles} {
  global settings
  set numbers {}
  foreach tile $tiles {
    set port [floorplan::source_port [$tile findITerm "scan_in\[0\]"]]
    if {![regexp {^scan_in\[([0-9]+)\]$} $port -> bit]} {
      error "tile [$tile getName]: its scan_in\[0\] does not come from a top scan_in port"
    }
    dict set numbers [expr {$bit / $settings(plan,block_chains)}] $tile
  }
  if {[dict size $numbers] != [llength $tiles]} {
    error "tiles share scan ports: [dict keys $numbers]"
  }
  return $numbers
}

# Find the tile whose results reach a memory
# The search walks back from the memory's data inputs through cells until it meets a tile's output.
proc floorplan::memory_tile {memory tiles} {
  set seen [dict create]
  set front {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isInputSignal] && [string match wd_in* [[$iterm getMTerm] getName]]} {
      lappend front $iterm
    }
  }
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[lsearch -exact $tiles $inst] >= 0} {
        return $inst
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend next $other
        }
      }
    }
    set front [lrange $next 0 4000]
  }
  return ""
}

# Place tiles and memories in the top
proc floorplan::place_blocks {} {
  global settings
  set block [ord::get_db_block]
  set tiles {}
  set memories {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $settings(floorplan,block_master)} {
      lappend tiles $inst
    } elseif {[lsearch -exact $settings(libraries,memories) $name] >= 0} {
      lappend memories $inst
    }
  }
  set columns $settings(plan,columns)
  set rows $settings(plan,rows)
  if {[llength $tiles] != $columns * $rows} {
    error "found [llength $tiles] instances of $settings(floorplan,block_master), the plan holds [expr {$columns * $rows}]"
  }
  flow::note "placing [llength $tiles] tiles and [llength $memories] memories"

  # Place tile t at row t % rows and column t / rows
  set numbers [floorplan::tile_numbers $tiles]
  set array $::floorplan::array
  dict for {number tile} $numbers {
    set row [expr {$number % $rows}]
    set column [expr {$number / $rows}]
    set x [expr {[dict get $array x] + $column * [dict get $array pitch_x]}]
    set y [expr {[dict get $array y] + $row * [dict get $array pitch_y]}]
    $tile setOrient R0
    $tile setLocation [floorplan::dbu $x] [floorplan::dbu $y]
    $tile setPlacementStatus FIRM
    flow::note [format "tile %2d  row %d column %d  at %.3f %.3f  %s" $number $row $column $x $y [$tile getName]]
  }

  # Lay out the memory columns
  if {[llength $memories] == 0} {
    return
  }
  set core [$block getCoreArea]
  set core_bottom [floorplan::microns [$core yMin]]
  set core_top [floorplan::microns [$core yMax]]
  set core_right [floorplan::microns [$core xMax]]
  set master [[lindex $memories 0] getMaster]
  set memory_width [floorplan::microns [$master getWidth]]
  set memory_height [floorplan::microns [$master getHeight]]
  set levels [expr {int(ceil([llength $memories] / 2.0))}]
  set array_right [expr {[dict get $array x] + ($columns - 1) * [dict get $array pitch_x]
                         + [dict get $array width]}]
  set site_width [floorplan::microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set inner_x [floorplan::ceil_to [expr {$array_right + $settings(floorplan,memory_gap)}] $site_width]
  set outer_x [floorplan::floor_to [expr {$core_right - $memory_width}] $site_width]
  set level_pitch [expr {($core_top - $core_bottom) / $levels}]
  set slots {}
  for {set level 0} {$level < $levels} {incr level} {
    set y [expr {$core_bottom + ($level + 0.5) * $level_pitch - $memory_height / 2}]
    set y [floorplan::floor_to $y [lindex $settings(floorplan,grid) 1]]
    # Face the pins of both columns to the logic between them
    lappend slots [list $inner_x $y MY]
    lappend slots [list $outer_x $y R0]
  }

  # Give each tile's memory the free slot nearest its row
  set order {}
  dict for {number tile} $numbers {
    lappend order [list $number [expr {$number % $rows}] [expr {$number / $rows}] $tile]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -integer -index 1 $order]
  set owners [dict create]
  foreach memory $memories {
    set tile [floorplan::memory_tile $memory $tiles]
    if {$tile ne ""} {
      dict lappend owners $tile $memory
    }
  }
  set placed {}
  set assignment {}
  set index 0
  foreach entry $order {
    set tile [lindex $entry 3]
    if {![dict exists $owners $tile]} {
      continue
    }
    foreach memory [dict get $owners $tile] {
      if {[lsearch -exact $placed $memory] >= 0} {
        continue
      }
      lappend placed $memory
      lappend assignment [list $memory [lindex $slots $index] "tile [lindex $entry 0]"]
      incr index
    }
  }
  foreach memory [lsort -dictionary [lmap m $memories {$m getName}]] {
    set inst [$block findInst $memory]
    if {[lsearch -exact $placed $inst] < 0} {
      lappend placed $inst
      lappend assignment [list $inst [lindex $slots $index] "no tile found"]
      incr index
    }
  }
  foreach entry $assignment {
    lassign $entry memory slot owner
    lassign $slot x y orient
    $memory setOrient $orient
    $memory setLocation [floorplan::dbu $x] [floorplan::dbu $y]
    $memory setPlacementStatus FIRM
    flow::note [format "memory at %.3f %.3f %s, %s  %s" $x $y $orient $owner [$memory getName]]
  }
}

# Collect ports by patterns of their base names
proc floorplan::ports_of {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set base [regsub {\[[0-9]+\]$} $name ""]
      if {[string match $pattern $base]} {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend found [list $base $index $name]
      }
    }
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Turn fractions of an edge into a region
proc floorplan::region {edge from to width height} {
  set length [expr {$edge eq "left" || $edge eq "right" ? $height : $width}]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# Place the ports
proc floorplan::place_ports {width height} {
  global settings
  set block [ord::get_db_block]
  set placed {}
  foreach group $settings(pins,groups) {
    lassign $group edge from to patterns
    set names [floorplan::ports_of $patterns]
    if {[llength $names] == 0} {
      error "no ports match $patterns"
    }
    set region [floorplan::region $edge $from $to $width $height]
    set_io_pin_constraint -region $region -pin_names $names
    if {[llength $names] > 1} {
      set_io_pin_constraint -group -order -pin_names $names
    }
    lappend placed {*}$names
    flow::note "[llength $names] ports on $region: $patterns"
  }

  # Keep each chain's ports below its share of the flops
  # A level whose flops stand in strips names a stretch of the edge for each of its own chains instead.
  set edge $settings(pins,scan_edge)
  set first [expr {[llength [floorplan::ports_of scan_in]] - [flow::own_chain_count]}]
  set own 0
  foreach domain $settings(scan,chains) {
    lassign $domain clock count
    for {set chain 0} {$chain < $count} {incr chain} {
      set bit [expr {$first + $chain}]
      set names [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
      if {[info exists settings(pins,scan_regions)]} {
        lassign [lindex $settings(pins,scan_regions) $own] from to
        set region [floorplan::region $edge $from $to $width $height]
      } elseif {$settings(pins,scan_stripes)} {
        set region [floorplan::region $edge [expr {double($chain) / $count}] \
                      [expr {double($chain + 1) / $count}] $width $height]
      } else {
        set region "$edge:*"
      }
      set_io_pin_constraint -region $region -pin_names $names
      lappend placed {*}$names
      incr own
    }
    incr first $count
  }

  # Put each block's chain ports on the edge below the block's column
  if {[info exists settings(pins,block_scan_edge)]} {
    set chains $settings(plan,block_chains)
    foreach name [floorplan::ports_of {scan_in scan_out}] {
      if {[lsearch -exact $placed $name] >= 0 || ![regexp {\[([0-9]+)\]$} $name -> bit]} {
        continue
      }
      set column [expr {$bit / $chains / $settings(plan,rows)}]
      set left [expr {[dict get $::floorplan::array x] + $column * [dict get $::floorplan::array pitch_x]}]
      set right [expr {$left + [dict get $::floorplan::array width]}]
      set region [format "%s:%.3f-%.3f" $settings(pins,block_scan_edge) $left $right]
      set_io_pin_constraint -region $region -pin_names [list $name]
      lappend placed $name
    }
  }

  # Refuse ports without a rule
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a place in the pin plan: [lrange $missing 0 20]"
  }

  # Keep pins off edges that macros cover
  set excludes {}
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] >= [$die xMax] - [floorplan::dbu $settings(floorplan,core_margin)]} {
      lappend excludes -exclude [format "right:%.3f-%.3f" \
                                   [floorplan::microns [$box yMin]] [floorplan::microns [$box yMax]]]
    }
  }
  place_pins -hor_layers $settings(pins,horizontal_layers) -ver_layers $settings(pins,vertical_layers) \
    -min_distance $settings(pins,min_distance) -min_distance_in_tracks {*}$excludes
}

# Read the netlist
flow::read_libraries
set netlist [file join $::build_dir synth.v]
if {![file exists $netlist]} {
  error "missing netlist $netlist"
}
flow::note "reading $netlist"
read_verilog $netlist
link_design $::design
flow::read_constraints

# Size the outline
if {$settings(floorplan,outline) eq "area"} {
  lassign [floorplan::outline_from_area] width height lines
} else {
  lassign [floorplan::outline_from_blocks] width height lines
}
set margin $settings(floorplan,core_margin)
initialize_floorplan -site $settings(floorplan,site) -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source [file join [flow::platform_dir] openRoad make_tracks.tcl]
flow::set_layers
set report [open [file join $::reports_dir floorplan.rpt] w]
foreach line $lines {
  flow::note $line
  puts $report $line
}
close $report

# Place the macros
if {$settings(floorplan,outline) eq "blocks"} {
  floorplan::place_blocks
}

# Cut rows and add taps
lassign $settings(floorplan,macro_halo) halo_x halo_y
tapcell -distance $settings(floorplan,tap_distance) -tapcell_master $settings(floorplan,tap_cell) \
  -endcap_master $settings(floorplan,tap_cell) -halo_width_x $halo_x -halo_width_y $halo_y

# Place the ports
floorplan::place_ports $width $height

# Keep modules in their strips
# Each region holds the registers whose names begin with its patterns, less those that its exceptions name, and
# the logic that feeds them alone. Global placement keeps other cells out; the place stage then lifts the regions.
proc floorplan::region_box {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set array $::floorplan::array
  set left [floorplan::dbu [dict get $array x]]
  set columns [expr {$::settings(plan,columns) - 1}]
  set rows [expr {$::settings(plan,rows) - 1}]
  set right [floorplan::dbu [expr {[dict get $array x] + $columns * [dict get $array pitch_x] + [dict get $array width]}]]
  set top [floorplan::dbu [expr {[dict get $array y] + $rows * [dict get $array pitch_y] + [dict get $array height]}]]
  switch -- $name {
    west { return [list [$core xMin] [$core yMin] $left [$core yMax]] }
    east { return [list $right [$core yMin] [$core xMax] [$core yMax]] }
    north_west {
      return [list [$core xMin] $top [expr {[$core xMin] + [floorplan::dbu $::settings(floorplan,control_width)]}] \
                [$core yMax]]
    }
  }
  error "unknown region $name"
}

# Give each logic cell the region of the registers it feeds
# Synthesis names registers by their module but not the logic between them, so a logic cell joins a region when
# every register that its output reaches through logic belongs to that region. The rest stay free.
proc floorplan::is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [flow::is_standard_cell $inst]
                && ![flow::is_physical $inst]}]
}

proc floorplan::logic_regions {members} {
  set reached [dict create]
  dict for {group registers} $members {
    set front {}
    foreach inst $registers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {![floorplan::is_logic $inst]} {
            continue
          }
          dict set reached $inst $group 1
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $reached
}

if {[info exists settings(floorplan,regions)]} {
  set block [ord::get_db_block]
  set groups [dict create]
  set members [dict create]
  foreach entry $settings(floorplan,regions) {
    lassign $entry name place patterns exceptions
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[floorplan::region_box $place]
    $region setRegionType INCLUSIVE
    dict set groups $name [odb::dbGroup_create $region $name]
    dict set members $name {}
    foreach inst [$block getInsts] {
      if {[floorplan::is_logic $inst] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set inst_name [$inst getName]
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          set wanted 1
        }
      }
      foreach pattern $exceptions {
        if {[string match $pattern $inst_name]} {
          set wanted 0
        }
      }
      if {$wanted} {
        [dict get $groups $name] addInst $inst
        dict lappend members $name $inst
      }
    }
  }
  set logic [dict create]
  dict for {inst reached} [floorplan::logic_regions $members] {
    if {[dict size $reached] == 1} {
      set name [lindex [dict keys $reached] 0]
      [dict get $groups $name] addInst $inst
      dict incr logic $name
    }
  }
  foreach entry $settings(floorplan,regions) {
    set name [lindex $entry 0]
    set count [expr {[dict exists $logic $name] ? [dict get $logic $name] : 0}]
    flow::note "region $name ([lindex $entry 1]): [llength [dict get $members $name]] registers, $count logic cells"
  }
}

flow::report_utilization [file join $::reports_dir floorplan_utilization.rpt]
flow::save 1
