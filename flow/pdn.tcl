# Power grid stage

source [file join [file dirname [info script]] common.tcl]
flow::begin pdn
flow::load scan_swap

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $settings(pdn,pin_layer)
foreach layer $settings(pdn,rails) {
  add_pdn_stripe -grid core -layer $layer -width $settings(pdn,rail_width) \
    -pitch $settings(pdn,rail_pitch) -offset 0 -followpins
}
foreach strap $settings(pdn,straps) {
  lassign $strap layer width spacing pitch offset first
  if {$first eq ""} {
    set first GROUND
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with $first
}
foreach connection $settings(pdn,connections) {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Join macros to the straps above them
foreach grid $settings(pdn,macro_grids) {
  lassign $grid master connections halo
  if {$halo eq ""} {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE
  } else {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo $halo
  }
  foreach connection $connections {
    lassign $connection lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $master -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $master -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

flow::note "building the grid"
pdngen

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

flow::save 1
