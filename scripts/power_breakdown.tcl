# Power per instance for the breakdown

# Take the inputs from the environment
foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_LOADS POWER_TABLE POWER_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_breakdown: error: $name is not set"
    exit 1
  }
}
set inputs [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_LOADS)]
foreach path [concat $::env(POWER_LIBS) $inputs] {
  if {![file readable $path]} {
    puts "power_breakdown: error: missing file $path"
    exit 1
  }
}
set started [clock seconds]

proc progress {text} {
  puts "power_breakdown: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Read the libraries and the database
suppress_message STA 1212
progress "reading [llength $::env(POWER_LIBS)] libraries for corner $::env(POWER_CORNER)"
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
progress "reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)

# Read the parasitics
set divider /
set spef [open $::env(POWER_SPEF)]
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  if {[string match {\*D_NET*} $line]} break
}
close $spef
progress "reading $::env(POWER_SPEF) (divider $divider)"
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# Apply the port loads and drivers
# The load file gives capacitance in pF and time in ns, while the libraries' own units are fF and ps.
set_cmd_units -time ns -capacitance pF -resistance kOhm
progress "reading port loads $::env(POWER_LOADS)"
source $::env(POWER_LOADS)

# Collect the activity table
# The activity file is Tcl that fills ::so::activity and then applies it to the design. It runs here in an
# interpreter of its own, where the design queries find nothing, so that only its table comes out.
progress "reading activity $::env(POWER_ACTIVITY)"
set reader [interp create]
foreach command {get_pins get_ports get_nets get_cells} { $reader eval [list proc $command args {}] }
$reader eval {namespace eval ::so {}; namespace eval ::sta {}}
if {[catch {$reader eval [list source $::env(POWER_ACTIVITY)]} message]} {
  puts "power_breakdown: error: cannot read the activity file: $message"
  exit 1
}
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
if {[array size activity] == 0} {
  puts "power_breakdown: error: the activity file sets no activity"
  exit 1
}
progress "[array size activity] activity entries"

# Name a pin as the activity table does
proc table_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# Apply the activity to ports and leaf pins
# An unconnected output has an entry too, and its activity weighs in its cell's internal power and leakage.
set port_count 0
foreach port [get_ports *] {
  set name [table_name $port]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr port_count
  }
}
set instances [sta::network_leaf_instances]
set pin_count 0
set missing 0
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set name [table_name $pin]
    if {[info exists activity($name)]} {
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr pin_count
    } elseif {[$pin net] ne "NULL"} {
      incr missing
    }
  }
}
progress "activity on $port_count ports and $pin_count pins, $missing connected pins without an entry"

# Find the flops and their clock pins
set flops [dict create]
foreach inst [all_registers -edge_triggered -cells] { dict set flops [get_full_name $inst] 1 }
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
progress "[dict size $flops] edge-triggered registers"

# Sort the instances by kind
proc instance_kind {inst} {
  set cell [$inst liberty_cell]
  set type [[[sta::sta_to_db_inst $inst] getMaster] getType]
  set outputs [llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]
  if {[string match BLOCK* $type]} { return macro }
  if {$cell eq "NULL"} { return [expr {$outputs ? "unlinked" : "physical"}] }
  if {[dict exists $::flops [get_full_name $inst]]} { return flop }
  if {[string match ICG* [get_name $cell]]} { return clock_gate }
  if {$outputs == 0} { return physical }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return logic
}
set kinds [dict create]
foreach inst $instances { dict set kinds [get_full_name $inst] [instance_kind $inst] }
set counts [dict create]
dict for {name kind} $kinds { dict incr counts $kind }
set summary {}
foreach kind [lsort [dict keys $counts]] { lappend summary "$kind [dict get $counts $kind]" }
progress "kinds: [join $summary {, }]"

# Mark the clock network
# Walk back from the clock pins of every flop and macro through buffers, inverters and clock gates to the clock
# ports. A cell of any other kind on the way is marked too, as it carries the clock, but the walk stops there.
progress "tracing the clock network"
set clock_cells [dict create]
set seen_nets [dict create]
set pending [all_registers -edge_triggered -clock_pins]
foreach inst $instances {
  if {[dict get $kinds [get_full_name $inst]] ne "macro"} continue
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[regexp -nocase {clk|clock} [$pin port_name]]} { lappend pending $pin }
  }
}
while {[llength $pending] > 0} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$pin net]
  if {$net eq "NULL"} continue
  set net_name [get_full_name $net]
  if {[dict exists $seen_nets $net_name]} continue
  dict set seen_nets $net_name 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    set name [get_full_name $inst]
    if {[dict exists $clock_cells $name] || ![dict exists $kinds $name]} continue
    set kind [dict get $kinds $name]
    if {$kind in {flop macro}} continue
    dict set clock_cells $name 1
    if {$kind in {buffer inverter}} {
      lappend pending {*}[get_pins -quiet -of_objects $inst -filter "direction == input"]
    } elseif {$kind eq "clock_gate"} {
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[$input port_name] eq "CLK"} { lappend pending $input }
      }
    }
  }
}
progress "[dict size $clock_cells] cells on the clock network"

# Compute the power of every instance
progress "computing the power of [llength $instances] instances"
set scene [sta::cmd_scene]
set rows {}
foreach inst $instances {
  set name [get_full_name $inst]
  lappend rows [list $inst $name [get_property $inst ref_name] [dict get $kinds $name] \
    [dict exists $clock_cells $name] [sta::instance_power $inst $scene]]
}

# Silence the flops' data pins
# Each flop's data pins keep their duty but stop toggling, so that what is left of its internal power is the part
# that the clock alone draws with the flop's state held.
progress "setting the flops' data pins quiet"
set quiet_pins 0
set quiet_flops 0
foreach row $rows {
  lassign $row inst name cell kind
  if {$kind ne "flop"} continue
  incr quiet_flops
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[dict exists $clock_pins [get_full_name $pin]]} continue
    set duty 0.5
    set entry [table_name $pin]
    if {[info exists activity($entry)]} { set duty [lindex $activity($entry) 1] }
    sta::set_power_pin_activity $pin 0 $duty
    incr quiet_pins
  }
}
progress "$quiet_pins data pins of $quiet_flops flops set quiet"

# Recompute the flops and write the table
progress "recomputing the flops and writing $::env(POWER_TABLE)"
set table [open $::env(POWER_TABLE) w]
puts $table "# corner $::env(POWER_CORNER)"
puts $table "# clock_pin_method recomputed with the flops' data pins (D, SI, SE, Q, QN) at zero toggle rate, duty kept"
puts $table "# activity_pins $pin_count"
puts $table "# activity_missing $missing"
puts $table [join {instance cell kind clock_network internal_w switching_w leakage_w total_w clock_pin_w} \t]
set written 0
foreach row $rows {
  lassign $row inst name cell kind clock_network power
  set clock_pin ""
  if {$kind eq "flop"} {
    set clock_pin [lindex [sta::instance_power $inst $scene] 0]
  }
  puts $table [join [list [string map {\\ {}} $name] $cell $kind $clock_network {*}$power $clock_pin] \t]
  incr written
}
close $table
progress "wrote $written instances"
puts "power_breakdown: finished"
