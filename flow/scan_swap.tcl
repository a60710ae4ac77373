# Scan flop swap stage

source [file join [file dirname [info script]] common.tcl]
flow::begin scan_swap
flow::load floorplan

namespace eval scan {}

# Replace one flop, keeping its name, nets and region
proc scan::swap {inst twin invert inverter} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $new
  }
  if {[dict exists $nets CLK]} {
    [$new findITerm CLK] connect [dict get $nets CLK]
  }
  set output [expr {$invert ? "Q" : "QN"}]
  if {[dict exists $nets $output]} {
    [$new findITerm QN] connect [dict get $nets $output]
  }
  if {[dict exists $nets D]} {
    if {$invert} {
      set gate [odb::dbInst_create $block [$db findMaster $inverter] "${name}_data_inverter"]
      if {$group ne "NULL"} {
        $group addInst $gate
      }
      set net [odb::dbNet_create $block "${name}_data_inverted"]
      [$gate findITerm A] connect [dict get $nets D]
      [$gate findITerm Y] connect $net
      [$new findITerm D] connect $net
    } else {
      [$new findITerm D] connect [dict get $nets D]
    }
  }
  return $new
}

# Swap every flop
set block [ord::get_db_block]
set counts [dict create]
set refused {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict incr counts "$master (already scan)"
  } elseif {[string match DFF* $master]} {
    lappend flops $inst
  }
}
flow::note "swapping [llength $flops] flops"
set area_before [dict get [flow::areas] logic]
foreach inst $flops {
  set master [[$inst getMaster] getName]
  set twin [flow::scan_twin $master]
  if {$twin eq ""} {
    lappend refused "[$inst getName] ($master)"
    continue
  }
  lassign $twin name invert
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    lappend refused "[$inst getName] ($master, no $name)"
    continue
  }
  scan::swap $inst $name $invert $settings(scan,inverter)
  dict incr counts "$master -> $name[expr {$invert ? { with a data inverter} : {}}]"
}
set area_after [dict get [flow::areas] logic]

# Report the swap
set report [open [file join $::reports_dir scan_swap.rpt] w]
dict for {kind count} $counts {
  puts $report [format "%6d  %s" $count $kind]
  flow::note [format "%6d  %s" $count $kind]
}
set line [format "cell area %.1f um2 before, %.1f um2 after (+%.1f %%)" $area_before $area_after \
            [expr {100.0 * ($area_after - $area_before) / $area_before}]]
puts $report $line
flow::note $line
foreach entry $refused {
  puts $report "no scan twin: $entry"
}
close $report
if {[llength $refused] > 0} {
  error "[llength $refused] flops have no scan twin, first [lindex $refused 0]"
}

flow::save
