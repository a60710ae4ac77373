# Madiun-RTU ports, derates and the ring crossing

source constraints/variation.sdc

# Stack SRAM derate
# Derate the stack SRAMs by 10% both ways, since their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Ring crossing
# Bound every path between clk and ring_clk by one core period: the request and acknowledge pass two-flop
# synchronizers and the configuration and status words are held until the far side has captured them, so
# only the wire and gate delay matters, and hold across asynchronous clocks means nothing.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc budget {clock delay patterns} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Ray intake, distance update and core reset
budget $core $delay(intake) {ray_* dist_* rst_n}

# Node requests and returns
budget $core $delay(nodes) {nreq* nret*}

# Leaf candidates and completions
budget $core $delay(results) {leaf* done_*}

# Configuration ring
budget $ring $delay(ring) {ring_in* ring_out* ring_rst_n}

# Scan ports
# The last chain is the ring_clk chain, and every other one runs on clk.
set chains [llength [get_ports scan_out*]]
set ring_chain [expr {$chains - 1}]
set core_scan {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
budget $core $delay(core_scan) [concat $core_scan scan_en]
budget $ring $delay(ring_scan) [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]
