# Layout stage helpers

namespace eval flow {
  variable root [file normalize [file join [file dirname [info script]] ..]]
}

# Start a stage
proc flow::begin {stage} {
  variable root
  global settings
  if {![info exists ::env(DESIGN)]} {
    error "DESIGN is not set (rtu_tile or rtu)"
  }
  set ::design $::env(DESIGN)
  if {[info exists ::env(BUILD_DIR)]} {
    set ::build_dir [file normalize $::env(BUILD_DIR)]
  } else {
    set ::build_dir [file join $root build $::design]
  }
  set ::reports_dir [file join $::build_dir reports]
  file mkdir $::reports_dir
  set ::stage $stage
  array unset settings
  flow::read_settings $::design settings
  flow::note "design $::design, build folder $::build_dir"
}

# Read a level's settings into an array
proc flow::read_settings {design name} {
  variable root
  upvar 1 $name values
  set file [file join $root flow settings $design.tcl]
  if {![file exists $file]} {
    error "no settings for $design ($file)"
  }
  namespace eval ::flow::loading {}
  set ::flow::loading::file $file
  namespace eval ::flow::loading {
    variable settings
    array unset settings
    source $file
  }
  array set values [array get ::flow::loading::settings]
  namespace delete ::flow::loading
}

# Print progress
proc flow::note {text} {
  puts "\[$::stage\] $text"
  flush stdout
}

proc flow::platform_dir {} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    return $::env(PLATFORM_DIR)
  }
  return [file join $::env(FLOW_HOME) platforms asap7]
}

# Find a block's views in its own build folder
proc flow::block_file {block suffix} {
  return [file join [file dirname $::build_dir] $block $block$suffix]
}

# Read LEF and Liberty views
# A session with more than one corner names them slow and fast, and each corner reads its own libraries.
proc flow::read_libraries {} {
  global settings
  set platform [flow::platform_dir]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt $settings(libraries,threshold_voltages) {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $settings(libraries,memories) {
    read_lef [file join $platform lef $macro.lef]
  }
  foreach block $settings(libraries,blocks) {
    set lef [flow::block_file $block .lef]
    if {![file exists $lef]} {
      error "no abstract of $block: $lef"
    }
    read_lef $lef
  }
  suppress_message STA 1212
  set corners [flow::corners]
  set ::flow::scenes {}
  if {[llength $corners] > 1} {
    set ::flow::scenes [lmap corner $corners {flow::scene_name $corner}]
    define_corners {*}$::flow::scenes
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner [flow::scene_name $corner]] : {}}]
    foreach file [flow::liberty_files $corner] {
      read_liberty {*}$scene $file
    }
  }
}

# Name the corners of this session
# ABSTRACT_CORNER or a single corner in the settings gives a one-corner session.
proc flow::corners {} {
  global settings
  if {[info exists settings(libraries,corners)]} {
    return $settings(libraries,corners)
  }
  return [list $settings(libraries,corner)]
}

proc flow::scene_name {corner} {
  return [dict get {SS slow TT typical FF fast} $corner]
}

# List the Liberty files of one corner
proc flow::liberty_files {corner} {
  global settings
  set platform [flow::platform_dir]
  set files {}
  foreach vt $settings(libraries,threshold_voltages) {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib*]]
      if {[llength $found] != 1} {
        error "expected one $group $tag $corner library, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro $settings(libraries,memories) {
    lappend files [file join $platform lib NLDM $macro.lib]
  }
  foreach block $settings(libraries,blocks) {
    set lib [flow::block_file $block _[string tolower $corner].lib]
    if {![file exists $lib]} {
      error "no $corner timing view of $block: $lib"
    }
    lappend files $lib
  }
  return $files
}

# Read the constraints and wire values
proc flow::read_constraints {} {
  variable root
  global settings
  if {[info exists ::env(SDC_FILE)]} {
    set sdc [file normalize $::env(SDC_FILE)]
  } else {
    set sdc [file join $root constraints ${::design}_$settings(timing,constraints).sdc]
  }
  if {![file exists $sdc]} {
    error "no constraints: $sdc"
  }
  flow::note "constraints $sdc"

  # Read them from the repository's root, where their own paths start
  set here [pwd]
  cd $root
  read_sdc $sdc
  cd $here
  source [file join [flow::platform_dir] setRC.tcl]
  set_dont_use $settings(libraries,dont_use)
  if {[info exists settings(timing,memory_derate)]} {
    foreach macro $settings(libraries,memories) {
      set_timing_derate -cell_delay -late $settings(timing,memory_derate) [get_lib_cells */$macro]
    }
  }
}

# Repair hold with the kit's delay cells
# The platform bars every fractional drive, the delay cells too; hold repair alone may take these, which give
# the input pins their padding in one cell where buffers took several.
proc flow::repair_hold {margin} {
  global settings
  set cells $settings(libraries,hold_cells)
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# Set the routing layers
proc flow::set_layers {} {
  global settings
  set_routing_layers -signal $settings(routing,signal_layers) -clock $settings(routing,clock_layers)
  set_global_routing_layer_adjustment $settings(routing,signal_layers) $settings(routing,adjustment)
  if {[info exists settings(routing,layer_adjustments)]} {
    foreach {layer adjustment} $settings(routing,layer_adjustments) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  if {[info exists settings(routing,port_net_layers)]} {
    foreach entry $settings(routing,port_net_layers) {
      lassign $entry patterns layers
      set nets {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
          if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]
          }
        }
      }
      if {[llength $nets] > 0} {
        set_net_routing -layers $layers [get_nets $nets]
      }
    }
  }
}

# Time the extracted routes
# The port budgets are read again on the extracted wires, since their reference register is chosen from the
# clock tree's latencies, which only then carry the tree's real wires, as sign-off chooses it.
proc flow::time_extracted {} {
  extract_parasitics -for_timing -ext_model_file [file join [flow::platform_dir] rcx_patterns.rules]
  flow::read_constraints
  set_propagated_clock [all_clocks]
}

# Load the previous stage
# Port budgets count from the clock tree's mean arrival once the tree stands.
proc flow::load {previous} {
  if {$previous in {cts route eco finish}} {
    set ::clock_tree_built 1
  }
  set db [file join $::build_dir $previous.odb]
  if {![file exists $db]} {
    error "missing $db: run the $previous stage first"
  }
  flow::read_libraries
  flow::note "reading $db"
  read_db $db
  flow::read_constraints
  flow::set_layers
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Join every cell's supply pins
# Scan, the clock tree, repairs and fill add cells after the grid is built, so each stage joins them before it saves.
proc flow::connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are on no net"
  }
}

# Save the stage
proc flow::save {{def 0}} {
  flow::connect_supplies
  set db [file join $::build_dir $::stage.odb]
  write_db $db
  flow::note "wrote $db"
  if {$def} {
    set file [file join $::build_dir $::stage.def]
    write_def $file
    flow::note "wrote $file"
  }
}

# Tell standard cells from macros and physical cells
proc flow::is_standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    return 0
  }
  return 1
}

proc flow::is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match ENDCAP* $type] || $type eq "CORE_WELLTAP"}]
}

proc flow::is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]}]
}

# Sum the areas of standard cells, taps, fill and macros
proc flow::areas {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set logic 0.0
  set physical 0.0
  set macros 0.0
  set fill 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![flow::is_standard_cell $inst]} {
      set macros [expr {$macros + $area}]
    } elseif {[flow::is_fill $inst]} {
      set fill [expr {$fill + $area}]
    } elseif {[flow::is_physical $inst]} {
      set physical [expr {$physical + $area}]
    } else {
      set logic [expr {$logic + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  return [dict create logic $logic physical $physical fill $fill macros $macros core $core_area]
}

# Report utilization
proc flow::report_utilization {file} {
  set areas [flow::areas]
  set free [expr {[dict get $areas core] - [dict get $areas macros]}]
  set cells [expr {[dict get $areas logic] + [dict get $areas physical]}]
  set lines {}
  lappend lines [format "core area          %10.1f um2" [dict get $areas core]]
  lappend lines [format "macro area         %10.1f um2" [dict get $areas macros]]
  lappend lines [format "logic cell area    %10.1f um2" [dict get $areas logic]]
  lappend lines [format "tap cell area      %10.1f um2" [dict get $areas physical]]
  lappend lines [format "fill and decap     %10.1f um2 (not counted)" [dict get $areas fill]]
  lappend lines [format "utilization        %10.1f %%  (cells and taps over the core less macros)" \
                   [expr {100.0 * $cells / $free}]]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    flow::note $line
  }
}

# Report slack and the worst paths
# Setup is read at the slow corner and hold at every corner of the session.
proc flow::report_timing {name} {
  set file [file join $::reports_dir ${name}_timing.rpt]
  set summary [file join $::reports_dir ${name}_summary.rpt]
  report_worst_slack -max -digits 1 > $summary
  report_tns -digits 1 >> $summary
  if {[llength $::flow::scenes] > 1} {
    foreach scene $::flow::scenes {
      set slack [sta::worst_slack_scene [sta::find_scene $scene] min]
      set channel [open $summary a]
      puts $channel [format "worst slack min %s %.1f" $scene [sta::time_sta_ui $slack]]
      close $channel
    }
  } else {
    report_worst_slack -min -digits 1 >> $summary
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set channel [open $summary]
  foreach line [split [string trim [read $channel]] \n] {
    flow::note $line
  }
  close $channel
  flow::note "worst paths in $file"
}

# Count the chains of the level's own flops
proc flow::own_chain_count {} {
  global settings
  set count 0
  foreach domain $settings(scan,chains) {
    incr count [lindex $domain 1]
  }
  return $count
}

# Name the scan twin of a flop master
# A flop with a true output becomes a scan flop with an inverter ahead of its data pin,
# since the kit's scan flops have only an inverted output.
proc flow::scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 1]
  }
  return ""
}

# Sum the cell area as it will be with scan flops
proc flow::scan_area {} {
  global settings
  set db [ord::get_db]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set inverter [$db findMaster $settings(scan,inverter)]
  set extra 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [flow::scan_twin [$master getName]]
    if {$twin eq ""} {
      continue
    }
    set scan [$db findMaster [lindex $twin 0]]
    if {$scan eq "NULL"} {
      continue
    }
    set extra [expr {$extra + double([$scan getWidth] - [$master getWidth]) * [$master getHeight]}]
    if {[lindex $twin 1]} {
      set extra [expr {$extra + double([$inverter getWidth]) * [$inverter getHeight]}]
    }
  }
  return [expr {[dict get [flow::areas] logic] + $extra / $units / $units}]
}
