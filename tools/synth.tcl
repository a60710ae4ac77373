# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports [file dirname $netlist]
puts "synthesizing $top into $netlist"

# Read libraries
# The first file sets the units (ps and fF), so the RVT flops lead and the macro views come last.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}
read_lef [setting SYNTH_LEFS]

# Bar cells
# Scan flops, clock gates and latches come only from the RTL or the layout's scan swap, and flops without a
# scan twin would block that swap.
set_dont_use [setting SYNTH_DONT_USE]

# Price the leakage of low thresholds
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.3]]

# Keep the registers of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [setting SYNTH_THREADS 4]

# Read sources
set boxes [setting SYNTH_BLACKBOXES none]
foreach box $boxes {
    if {$box ne "none"} { read_rtl -blackbox $box }
}
foreach folder [setting SYNTH_INCLUDES none] {
    if {$folder ne "none"} { read_rtl -include $folder }
}
read_rtl -top $top [setting SYNTH_FILES]
set_reset_inputs [setting SYNTH_RESETS]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Count port budgets from the registers' clock edge
# Sign-off measures a port's delay from the mean clock arrival at the registers, so the tree's depth must not be
# added to inputs and taken from outputs, as it is for a clock without latency.
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages [file join $reports stages]

# Write netlist and reports
write_netlist $netlist
report_results > [file join $reports results.txt]
report_cell_usage > [file join $reports cells.txt]
report_estimate > [file join $reports estimate.txt]
report_checks -path_count 20 > [file join $reports paths.txt]
report_worst_slack -max > [file join $reports slack.txt]
report_results
