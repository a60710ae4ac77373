# Spare cells of the top

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
flow::begin spares
namespace eval eco {}

if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
  error "LAYOUT_DB is not set or names no file"
}

# Load the routed top
set ::clock_tree_built 1
flow::read_libraries
flow::note "reading $::env(LAYOUT_DB)"
read_db $::env(LAYOUT_DB)
flow::read_constraints
flow::set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
global_route -start_incremental

# Legalize new cells among locked ones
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

# Place the sets
# Each set goes to its place, its tie cell first, and is legalized among the locked layout.
set spares {}
set touched {}
foreach {region x y} $eco(spare_places) {
  set location [list [expr {int($x * $units)}] [expr {int($y * $units)}]]
  set tie [odb::dbInst_create $block [$db findMaster $eco(spare_tie)] spare_${region}_tie]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set tie_net [odb::dbNet_create $block spare_${region}_low]
  [$tie findITerm L] connect $tie_net
  lappend touched [$tie_net getName]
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

# List the spares with their places
set lines {}
foreach inst $spares {
  lassign [$inst getLocation] x y
  lappend lines [format "%-40s %-24s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
                   [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set channel [open [file join $::reports_dir eco_spares.txt] w]
puts $channel [join $lines \n]
close $channel

# Route the tie nets
# Every other cell stayed locked while the spares were legalized, so only the tie nets are new.
flow::connect_supplies
set names [lsort -unique $touched]
flow::note "routing [llength $names] nets again"
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $::reports_dir spares_drc.rpt] -verbose 1
check_placement -verbose
flow::time_extracted
flow::report_timing spares

flow::save 1
