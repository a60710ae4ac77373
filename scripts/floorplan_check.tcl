# Floorplan and scan check

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0

# Record one verdict
proc verdict {ok name {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "floorplan_check: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# Stop on a missing input
proc need {path what} {
  if {![file exists $path]} {
    verdict 0 "input $what" "missing $path"
    finish
  }
}

# Targets of each level, from the floorplan and scan plans
set targets(rtu_tile) {
  top_layer M5 supply_pin_layer M5 routed_utilization {0.66 0.70} clock_position 0.25
  own_chains {clk 4} block_chains 0
}
set targets(rtu) {
  top_layer M7 supply_pin_layer M7 ratio 1.6 ratio_tolerance 0.01 clock_position 0.5
  block rtu_tile columns 3 rows 4 channel {8 10} memory fakeram_256x64 memories 12 memory_columns 2
  own_chains {clk 8 ring_clk 1} block_chains 4
}

# Take the level, its build folder and the stage from the environment
if {![info exists ::env(DESIGN)]} {
  puts "floorplan_check: set DESIGN"
  exit 1
}
set design $::env(DESIGN)
if {![info exists targets($design)]} {
  puts "floorplan_check: no targets for $design"
  exit 1
}
set target $targets($design)
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir [file join $root build $design]
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "scan_stitch"}]
set def [expr {[info exists ::env(DEF)] ? [file normalize $::env(DEF)] : [file join $build_dir $stage.def]}]
set settings_file [file join $root flow settings $design.tcl]
need $settings_file "settings"
need $def "layout"
puts "floorplan_check: $design, $def"

# Read the flow's settings
namespace eval loading {
  variable settings
  source $::settings_file
}
array set settings [array get loading::settings]
namespace eval plan {
  variable settings
  source [file join $::root flow settings rtu.tcl]
}
array set plan [array get plan::settings]

# Read the layout
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [file join $::env(FLOW_HOME) platforms asap7]
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt $settings(libraries,threshold_voltages) {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach memory $settings(libraries,memories) {
  read_lef [file join $platform lef $memory.lef]
}
foreach block $settings(libraries,blocks) {
  set lef [file join [file dirname $build_dir] $block $block.lef]
  need $lef "abstract of $block"
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]

proc microns {value} {
  return [expr {$value / $::units}]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Collect cells and macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check placement status
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
verdict [expr {[llength $unplaced] == 0}] "every instance placed" "[llength $unplaced] unplaced, first [lindex $unplaced 0]"

# Check the routing layers
set top_layer [lindex [split $settings(routing,signal_layers) -] 1]
verdict [expr {$top_layer eq [dict get $target top_layer]}] "signal routing ends on [dict get $target top_layer]" \
  "settings route up to $top_layer"
set clock_top [lindex [split $settings(routing,clock_layers) -] 1]
verdict [expr {$clock_top eq [dict get $target top_layer]}] "clock routing ends on [dict get $target top_layer]" \
  "settings route clocks up to $clock_top"
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set channel [open $def]
set text [read $channel]
close $channel
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
set high {}
if {$first >= 0} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} [string range $text $first $last]] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high $layer
    }
  }
}
unset text
verdict [expr {[llength $high] == 0}] "no signal wire above [dict get $target top_layer]" \
  "[llength $high] wires on [join [lsort -unique $high] {, }]"

# Check the supply pins and straps
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq [list [dict get $target supply_pin_layer]]}] \
  "supply pins on [dict get $target supply_pin_layer]" "found [join $supply_layers {, }]"
set strap_layers [lsort -unique [lmap strap $settings(pdn,straps) {lindex $strap 0}]]
foreach layer [expr {$design eq "rtu" ? {M4 M5 M6 M7} : {M4 M5}}] {
  verdict [expr {$layer in $strap_layers}] "straps on $layer" "settings have straps on [join $strap_layers {, }]"
}

# Check the pin plan
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

proc position_of {bterm edge} {
  global die
  set box [$bterm getBBox]
  if {$edge in {left right}} {
    return [expr {double([$box yMin] + [$box yMax]) / 2 / [$die dy]}]
  }
  return [expr {double([$box xMin] + [$box xMax]) / 2 / [$die dx]}]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set planned [dict create]
foreach group $settings(pins,groups) {
  lassign $group edge from to patterns
  foreach bterm [$block getBTerms] {
    set base [regsub {\[[0-9]+\]$} [$bterm getName] ""]
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        dict set planned [$bterm getName] [list $edge $from $to]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && ![dict exists $planned [$bterm getName]]} {
    dict set planned [$bterm getName] [list $settings(pins,scan_edge) 0 1]
  }
}
set misplaced {}
set bad_layers {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $planned $name]} {
    lappend unplanned $name
    continue
  }
  lassign [dict get $planned $name] edge from to
  set actual [edge_of $bterm]
  if {$actual ne $edge} {
    lappend misplaced "$name on $actual, not $edge"
    continue
  }
  set where [position_of $bterm $edge]
  if {$where < $from - 0.01 || $where > $to + 0.01} {
    lappend misplaced [format "%s at %.3f of the %s edge, not %.2f to %.2f" $name $where $edge $from $to]
  }
  set allowed [expr {$edge in {left right} ? $settings(pins,horizontal_layers) : $settings(pins,vertical_layers)}]
  foreach layer [pin_layers $bterm] {
    if {$layer ni $allowed} {
      lappend bad_layers "$name on $layer"
    }
  }
}
verdict [expr {[llength $unplanned] == 0}] "every port in the pin plan" "[llength $unplanned] not, first [lindex $unplanned 0]"
verdict [expr {[llength $misplaced] == 0}] "ports on their edges" "[llength $misplaced], first [lindex $misplaced 0]"
verdict [expr {[llength $bad_layers] == 0}] "ports on the edges' layers" "[llength $bad_layers], first [lindex $bad_layers 0]"
set expected_edges [expr {$design eq "rtu_tile" ?
  {in_data left upd_tmax left rst_n left clk left res_ref right scan_in bottom scan_out bottom scan_en bottom} :
  {ray_data left dist_tmax left nreq0_addr left nret1_data left clk left rst_n left leaf0_data right done_data right
   ring_in top ring_out top scan_in bottom scan_out bottom scan_en bottom}}]
foreach {port edge} $expected_edges {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regsub {\[[0-9]+\]$} [$bterm getName] ""] eq $port} {
      lappend found [edge_of $bterm]
    }
  }
  set found [lsort -unique $found]
  verdict [expr {$found eq [list $edge]}] "$port on the $edge edge" "found on [join $found {, }]"
}
set clock [$block findBTerm clk]
set position [position_of $clock left]
set wanted [dict get $target clock_position]
verdict [expr {[edge_of $clock] eq "left" && abs($position - $wanted) < 0.05}] "clk at $wanted of the west edge" \
  [format "at %.3f of the %s edge" $position [edge_of $clock]]

# Sum the cell area of a netlist, with flops counted as their scan twins
proc netlist_area {file} {
  set db [ord::get_db]
  set channel [open $file]
  set area 0.0
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
      continue
    }
    set master [$db findMaster $name]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    set extra 0
    if {[regexp {^DFF([HL])QN?x([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> edge drive vt]} {
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      if {$twin ne "NULL"} {
        set master $twin
      }
      if {[string match DFF?Qx* $name]} {
        set inverter [$db findMaster INVx2_ASAP7_75t_R]
        set extra [expr {double([$inverter getWidth]) * [$inverter getHeight]}]
      }
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] + $extra}]
  }
  close $channel
  return [expr {$area / $::units / $::units}]
}

# Check the outline
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $units / $units}]
}
lassign $settings(floorplan,grid) grid_x grid_y
set on_grid [expr {abs($width / $grid_x - round($width / $grid_x)) < 1e-3
                   && abs($height / $grid_y - round($height / $grid_y)) < 1e-3}]
verdict $on_grid "outline on the $grid_x x $grid_y um grid" [format "%.3f x %.3f um" $width $height]
if {$settings(floorplan,outline) eq "area"} {
  set netlist [file join $build_dir synth.v]
  need $netlist "netlist"
  set scan_area [netlist_area $netlist]
  set growth $settings(floorplan,growth)
  if {[info exists settings(floorplan,routed_growth)] && $settings(floorplan,routed_growth) ne ""} {
    set growth $settings(floorplan,routed_growth)
  }
  set wanted [expr {$scan_area * $growth / $settings(floorplan,utilization)}]
  set ratio [expr {$core_area / $wanted}]
  verdict [expr {$ratio >= 0.995 && $ratio <= 1.05}] \
    [format "core sized from the scan netlist (%.1f um2 x %.3f / %.2f)" $scan_area \
       $growth $settings(floorplan,utilization)] \
    [format "core %.1f um2 against %.1f um2" $core_area $wanted]
  verdict [expr {abs($settings(floorplan,growth) - 1.24) < 0.05 && abs($settings(floorplan,utilization) - 0.68) < 0.005
                 && $growth >= 1.0 && $growth <= 1.3}] \
    "sizing at about 1.24 / 0.68 first, at the routed growth then" \
    "settings use $settings(floorplan,growth), then $growth, over $settings(floorplan,utilization)"

  # The top's rectangle must hold four rows of these tiles
  set top_width [expr {$plan(plan,west_strip) + $plan(plan,columns) * $width
                       + ($plan(plan,columns) - 1) * $plan(plan,channel) + $plan(plan,east_strip)}]
  set rows_height [expr {$plan(plan,rows) * $height + ($plan(plan,rows) - 1) * $plan(plan,channel)
                         + $plan(plan,north_strip) + $plan(plan,least_south_strip)}]
  verdict [expr {$rows_height <= $plan(plan,ratio) * $top_width + $grid_y}] "tile fits the block plan" \
    [format "rows need %.1f um, the top is %.1f um high" $rows_height [expr {$plan(plan,ratio) * $top_width}]]
} else {
  set ratio [expr {$height / $width}]
  verdict [expr {abs($ratio - [dict get $target ratio]) <= [dict get $target ratio_tolerance]}] \
    "west edge [dict get $target ratio] times the south edge" [format "ratio %.3f" $ratio]
}

# Check utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $units / $units}]
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set routed [expr {$stage in {route finish}}]
set range [expr {$routed && [dict exists $target routed_utilization] ? [dict get $target routed_utilization] : $settings(place,utilization_range)}]
lassign $range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f %% within %.0f to %.0f %%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]] \
  "outside"

# Check keep-outs around macros
lassign $settings(floorplan,macro_halo) halo_x halo_y
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $units)}]
  set y0 [expr {[$box yMin] - round($halo_y * $units)}]
  set x1 [expr {[$box xMax] + round($halo_x * $units)}]
  set y1 [expr {[$box yMax] + round($halo_y * $units)}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "no cell within $halo_x x $halo_y um of a macro" \
  "[llength $intruders], first [lindex $intruders 0]"
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
    lappend overlaps "[[lindex $macros $i] getName] leaves the core"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] on [[lindex $macros $j] getName]"
    }
  }
}
verdict [expr {[llength $overlaps] == 0}] "macros inside the core and apart" "[lindex $overlaps 0]"

# Tell a buffer or a hold delay cell
proc passes_through {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Follow a pin back through buffers to a port
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {$driver eq "NULL" || ![passes_through [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

proc sink_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [passes_through [[[$other getInst] getMaster] getName]]} {
        set next [[$other getInst] findITerm Y]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# List the nets from a pin back through buffers and inverters, with the inversions on the way
# Repairs may feed a scan input from a pair of inverters on the output before it, which keeps the chain.
proc upstream {net} {
  set nets {}
  set parity 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend nets [list $net $parity]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![passes_through $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Check the array of tiles and the memory columns
if {$design eq "rtu"} {
  set tiles {}
  set memories {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $target block]} {
      lappend tiles $inst
    } elseif {$master eq [dict get $target memory]} {
      lappend memories $inst
    }
  }
  set columns [dict get $target columns]
  set rows [dict get $target rows]
  verdict [expr {[llength $tiles] == $columns * $rows}] "$columns x $rows tiles" "found [llength $tiles]"
  set turned {}
  set numbers [dict create]
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      lappend turned "[$tile getName] [$tile getOrient]"
    }
    set port [source_port [$tile findITerm "scan_in\[0\]"]]
    if {[regexp {^scan_in\[([0-9]+)\]$} $port -> bit]} {
      dict set numbers [expr {$bit / [dict get $target block_chains]}] $tile
    }
  }
  verdict [expr {[llength $turned] == 0}] "tiles in R0" "[lindex $turned 0]"
  verdict [expr {[dict size $numbers] == [llength $tiles]}] "tiles numbered by their scan ports" \
    "[dict size $numbers] of [llength $tiles]"

  # Tile t sits at row t % rows and column t / rows, with even channels
  set xs [lsort -unique -integer [lmap tile $tiles {[$tile getBBox] xMin}]]
  set ys [lsort -unique -integer [lmap tile $tiles {[$tile getBBox] yMin}]]
  set wrong {}
  dict for {number tile} $numbers {
    set box [$tile getBBox]
    set row [lsearch -exact $ys [$box yMin]]
    set column [lsearch -exact $xs [$box xMin]]
    if {$row != $number % $rows || $column != $number / $rows} {
      lappend wrong "tile $number at row $row column $column"
    }
  }
  verdict [expr {[llength $xs] == $columns && [llength $ys] == $rows && [llength $wrong] == 0}] \
    "tile t at row t % $rows, column t / $rows" "[llength $xs] columns, [llength $ys] rows, [lindex $wrong 0]"
  lassign [dict get $target channel] least most
  set gaps {}
  set tile_box [[lindex $tiles 0] getBBox]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend gaps [microns [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] - ([$tile_box xMax] - [$tile_box xMin])}]]
  }
  for {set i 1} {$i < [llength $ys]} {incr i} {
    lappend gaps [microns [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] - ([$tile_box yMax] - [$tile_box yMin])}]]
  }
  set bad [lmap gap $gaps {expr {$gap < $least - 1e-3 || $gap > $most + 1e-3 ? $gap : [continue]}}]
  verdict [expr {[llength $bad] == 0}] "channels of $least to $most um" "found [join $gaps {, }]"
  set west [microns [expr {[lindex $xs 0] - [$die xMin]}]]
  set array_right [expr {[lindex $xs end] + ([$tile_box xMax] - [$tile_box xMin])}]
  set east [microns [expr {[$die xMax] - $array_right}]]
  set north [microns [expr {[$die yMax] - [lindex $ys end] - ([$tile_box yMax] - [$tile_box yMin])}]]
  verdict [expr {abs($west - $plan(plan,west_strip)) <= $grid_x}] "west strip of about $plan(plan,west_strip) um" \
    [format "%.2f um" $west]
  verdict [expr {abs($east - $plan(plan,east_strip)) <= $grid_x}] "east strip of about $plan(plan,east_strip) um" \
    [format "%.2f um" $east]
  verdict [expr {abs($north - $plan(plan,north_strip)) <= $grid_y}] "north strip of about $plan(plan,north_strip) um" \
    [format "%.2f um" $north]

  # Memories stand in two columns of six in the east strip, their pins facing the logic between them
  verdict [expr {[llength $memories] == [dict get $target memories]}] "[dict get $target memories] memories" \
    "found [llength $memories]"
  set memory_xs [lsort -unique -integer [lmap memory $memories {[$memory getBBox] xMin}]]
  set counts [lmap x $memory_xs {llength [lsearch -all -exact [lmap memory $memories {[$memory getBBox] xMin}] $x]}]
  verdict [expr {[llength $memory_xs] == [dict get $target memory_columns]
                 && [lsort -unique $counts] eq [list [expr {[dict get $target memories] / [dict get $target memory_columns]}]]}] \
    "memories in [dict get $target memory_columns] even columns" "columns at [llength $memory_xs] places, [join $counts /] each"
  set outside {}
  set facing {}
  set middle [expr {([lindex $memory_xs 0] + [lindex $memory_xs end] + [[[lindex $memories 0] getMaster] getWidth]) / 2.0}]
  foreach memory $memories {
    set box [$memory getBBox]
    if {[$box xMin] < $array_right} {
      lappend outside [$memory getName]
    }
    set pins_east [expr {[$memory getOrient] in {MY R180}}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {($centre < $middle) != $pins_east} {
      lappend facing "[$memory getName] [$memory getOrient]"
    }
  }
  verdict [expr {[llength $outside] == 0}] "memories in the east strip" "[lindex $outside 0]"
  verdict [expr {[llength $facing] == 0}] "memory pins facing the logic between the columns" "[lindex $facing 0]"
}

# Check the scan chains
set json_file [file join $build_dir scan_chains.json]
need $json_file "chain record"
set channel [open $json_file]
set record [json::json2dict [read $channel]]
close $channel
set chains [dict get $record chains]

# Chains by clock
set counts [dict create]
foreach chain $chains {
  dict incr counts [dict get $chain clock]
}
set expected [dict get $target own_chains]
verdict [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] "chains by clock: $expected" "found $counts"

# Every scan flop in exactly one chain, wired as recorded
proc find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc clock_of {inst} {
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
      return [list none $edge]
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$gate findITerm CLK]
    } elseif {[string match INV* $master]} {
      set edge [expr {$edge eq "rising" ? "falling" : "rising"}]
      set iterm [$gate findITerm A]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set iterm [$gate findITerm A]
    } else {
      return [list "net [$net getName]" $edge]
    }
  }
  return [list none $edge]
}

set members [dict create]
set faults {}
set enable_faults {}
set clock_faults {}
set lockup_faults {}
set end_faults {}
# Spare flops stand on no chain by design. SPARES names a list of spare cells, one name first on each line (the ECO's
# reports/eco_spares.txt); its flops are left out of the chains' count and checked on their own below.
set spare_names [dict create]
if {[info exists ::env(SPARES)]} {
  set channel [open $::env(SPARES)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] > 0 && ![string match "#*" [lindex $line 0]]} {
      dict set spare_names [string map {\\ ""} [lindex $line 0]] 1
    }
  }
  close $channel
  if {[dict size $spare_names] == 0} {
    puts "floorplan_check: no spare names in $::env(SPARES)"
    exit 1
  }
}
set flops {}
set spare_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[dict exists $spare_names [string map {\\ ""} [$inst getName]]]} {
      lappend spare_flops $inst
    } else {
      lappend flops $inst
    }
  }
}
foreach chain $chains {
  set index [dict get $chain index]
  set net [[$block findBTerm [dict get $chain scan_in]] getNet]
  set count 0
  set previous ""
  set elements [dict get $chain elements]
  foreach element $elements {
    set inst [find [dict get $element instance]]
    set kind [dict get $element kind]

    # Timing repair may take out a chain's end buffer, leaving the wire
    if {$inst eq "NULL" && $kind eq "buffer"} {
      continue
    }
    if {$inst eq "NULL"} {
      lappend faults "chain $index: no instance [dict get $element instance]"
      break
    }
    set input [dict get {flop SI lockup D inverter A buffer A} $kind]
    set output [dict get {flop QN lockup Q inverter Y buffer Y} $kind]
    if {[list $net 0] ni [upstream [[$inst findITerm $input] getNet]]} {
      lappend faults "chain $index: [$inst getName]/$input is not fed by the element before it"
      break
    }
    if {$kind eq "flop"} {
      incr count
      dict incr members [$inst getName]
      if {[source_port [$inst findITerm SE]] ne [dict get $record scan_enable]} {
        lappend enable_faults [$inst getName]
      }
      set class [clock_of $inst]
      if {[lindex $class 0] ne [dict get $chain clock]} {
        lappend clock_faults "[$inst getName] on [lindex $class 0] in the [dict get $chain clock] chain"
      }
      if {$previous ne "" && $class ne $previous && $previous_kind ne "lockup"} {
        lappend lockup_faults "chain $index at [$inst getName]"
      }
      set previous $class
    }
    set previous_kind $kind
    set feeding $net
    set net [[$inst findITerm $output] getNet]
  }
  set last [lindex $elements end]

  # Timing repair may also split the net ahead of the end buffer, so that scan_out hangs on a buffer of its own
  # and the end buffer serves logic; the chain then reaches scan_out from the net that feeds the end buffer.
  set reached [upstream [[$block findBTerm [dict get $chain scan_out]] getNet]]
  if {[list $net 0] ni $reached
      && !([dict get $last kind] eq "buffer" && [list $feeding 0] in $reached)} {
    lappend faults "chain $index does not reach [dict get $chain scan_out]"
  }
  set wanted [expr {$count % 2 ? "inverter" : "buffer"}]
  if {[dict get $last kind] ne $wanted} {
    lappend end_faults "chain $index of $count flops ends on a [dict get $last kind]"
  }
}
verdict [expr {[llength $faults] == 0}] "chains wired from scan_in to scan_out as recorded" \
  "[lindex $faults 0]"
set missing {}
set repeated {}
foreach flop $flops {
  set name [$flop getName]
  if {![dict exists $members $name]} {
    lappend missing $name
  } elseif {[dict get $members $name] > 1} {
    lappend repeated $name
  }
}
verdict [expr {[llength $flops] > 0 && [llength $missing] == 0 && [llength $repeated] == 0}] \
  "each of [llength $flops] scan flops in one chain" "[llength $missing] missing, [llength $repeated] twice"
verdict [expr {[llength $enable_faults] == 0}] "scan_en reaches every chain flop through buffers" \
  "[llength $enable_faults], first [lindex $enable_faults 0]"
verdict [expr {[llength $clock_faults] == 0}] "each chain on one clock" "[lindex $clock_faults 0]"
verdict [expr {[llength $lockup_faults] == 0}] "lockup latch at each change of clock or edge" "[lindex $lockup_faults 0]"
verdict [expr {[llength $end_faults] == 0}] "chains shift without inversion" "[lindex $end_faults 0]"
if {[dict size $spare_names] > 0} {
  # Each spare flop: on no chain, every input on a net that only a tie cell drives, and its output unloaded
  set spare_faults {}
  foreach inst $spare_flops {
    if {[dict exists $members [$inst getName]]} {
      lappend spare_faults "[$inst getName] on a chain"
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend spare_faults "[$inst getName]/[$mterm getName] not tied"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend spare_faults "[$inst getName]/[$mterm getName] loaded"
      }
    }
  }
  verdict [expr {[llength $spare_flops] > 0 && [llength $spare_faults] == 0}] \
    "each of [llength $spare_flops] spare flops on no chain, inputs tied and output unloaded" \
    "[llength $spare_faults] faults, first [lindex $spare_faults 0]"
}
set others [lsearch -all -inline -regexp [lmap inst $cells {[$inst getMaster] getName}] {^DFF}]
verdict [expr {[llength $others] == 0}] "no flop without scan" "[llength $others], first [lindex $others 0]"

# No chain ends on a synchronizer's first stage
# A first stage is a flop whose data input is reached through logic from a flop of another clock.
set roots [dict create]
foreach flop $flops {
  dict set roots $flop [lindex [clock_of $flop] 0]
}
set first [dict create]
foreach domain [lsort -unique [dict values $roots]] {
  set front {}
  foreach flop $flops {
    if {[dict get $roots $flop] eq $domain && [[$flop findITerm QN] getNet] ne "NULL"} {
      lappend front [[$flop findITerm QN] getNet]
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
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $roots $inst]} {
          if {[[$iterm getMTerm] getName] eq "D" && [dict get $roots $inst] ne $domain} {
            dict set first $inst 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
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
set ending {}
foreach chain $chains {
  set last_flop [find [dict get [lindex [lmap element [dict get $chain elements] {
    expr {[dict get $element kind] eq "flop" ? $element : [continue]}}] end] instance]]
  if {[dict exists $first $last_flop]} {
    lappend ending "chain [dict get $chain index] ends on [$last_flop getName]"
  }
}
verdict [expr {[llength $ending] == 0}] "no chain ends on one of [dict size $first] synchronizer first stages" "[lindex $ending 0]"

# Chains through blocks run straight from port to block and back
if {[dict get $target block_chains] > 0} {
  set through 0
  set crooked {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne [dict get $target block]} {
      continue
    }
    set tile_number ""
    for {set chain 0} {$chain < [dict get $target block_chains]} {incr chain} {
      set in [source_port [$inst findITerm "scan_in\[$chain\]"]]
      set out [sink_port [$inst findITerm "scan_out\[$chain\]"]]
      if {![regexp {^scan_in\[([0-9]+)\]$} $in -> in_bit] || ![regexp {^scan_out\[([0-9]+)\]$} $out -> out_bit]
          || $in_bit != $out_bit || $in_bit % [dict get $target block_chains] != $chain} {
        lappend crooked "[$inst getName] chain $chain: $in, $out"
        continue
      }
      incr through
    }
  }
  set wanted [expr {[llength $tiles] * [dict get $target block_chains]}]
  verdict [expr {$through == $wanted && [llength $crooked] == 0}] "$wanted tile chains on scan ports 4t+c" \
    "$through straight, [lindex $crooked 0]"
  set recorded [llength [dict get $record block_chains]]
  verdict [expr {$recorded == $wanted}] "$wanted tile chains in the chain record" "found $recorded"
}

finish
