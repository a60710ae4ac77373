--- a/constraints/rtu_flow.sdc
+++ b/constraints/rtu_flow.sdc
@@ -13,6 +13,9 @@
 source constraints/rtu_common.sdc
 
 # Scan enable
-# Keep hold on scan_en but take setup off it at the core clock: it changes only in shift, with the 10 ns clock
-# that the shift mode times it against. The chains' data ports stay timed, as the functional mode times them too.
+# Keep hold on scan_en but take setup off it at the core clock: it switches only in test, at the 10 ns shift
+# clocks. The shift mode times its setup and hold against clk at the core's flops and clock gates, and against
+# ring_clk at the ring's, whose hold this file cuts with the other crossings. Inside the tiles the tile's own shift
+# mode times it, because the tile's view has a hold arc for scan_en and no setup arc. The chains' data ports stay
+# timed, as the functional mode times them too.
 set_false_path -setup -from [get_ports scan_en]
--- a/constraints/rtu_shift.sdc
+++ b/constraints/rtu_shift.sdc
@@ -5,11 +5,24 @@
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 
 # Mode
-# Hold scan_en high: every flop loads its scan input and every clock gate is open.
-set_case_analysis 1 [get_ports scan_en]
+# Leave scan_en free and time it as an input like the others, so that its switch between shift and capture is
+# checked at every scan flop, clock gate and tile. Both inputs of each scan flop are then timed at the shift clock.
 
 # Port budgets
 # Every port, scan or functional, is timed at 4 ns of the 10 ns shift clock.
 array set delay {intake 4000 nodes 4000 results 4000 ring 4000 core_scan 4000 ring_scan 4000}
 
 source constraints/rtu_common.sdc
+
+# Scan enable into the ring
+# scan_en also reaches the ring's flops and clock gates, which shift on ring_clk, so it is timed against ring_clk
+# as well, at the same budget. Setup and hold at each flop are checked against the flop's own clock.
+set_input_delay {*}$ring -max $delay(ring_scan) -add_delay [get_ports scan_en]
+set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
+
+# Crossings
+# Bound every path between the two clocks by one shift period. These replace the core period that the functional
+# bounds of rtu_common.sdc give, since both clocks run at 10 ns in this mode, and scan_en's 4 ns budget against each
+# clock could never meet 909 ps at the flops of the other. Hold between them stays cut, as in the functional mode.
+set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
+set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
--- a/constraints/rtu_tile_flow.sdc
+++ b/constraints/rtu_tile_flow.sdc
@@ -14,8 +14,9 @@
 source constraints/rtu_tile_common.sdc
 
 # Scan enable
-# Keep hold on scan_en but take setup off it at the core clock: it changes only in shift, with the 10 ns clock
-# that the shift mode times it against.
+# Keep hold on scan_en but take setup off it at the core clock: it switches only in test, at the 10 ns shift
+# clock. The shift mode times its setup and hold at every scan flop and clock gate. The timing views are written
+# from this file, so they carry a hold arc for scan_en and no setup arc.
 set_false_path -setup -from [get_ports scan_en]
 
 # Hold margin at the inputs
--- a/constraints/rtu_tile_shift.sdc
+++ b/constraints/rtu_tile_shift.sdc
@@ -6,7 +6,7 @@
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
 
 # Mode
-# Hold scan_en high: every flop loads its scan input and every clock gate is open.
-set_case_analysis 1 [get_ports scan_en]
+# Leave scan_en free and time it as an input like the others, so that its switch between shift and capture is
+# checked at every scan flop and clock gate. Both inputs of each scan flop are then timed at the shift clock.
 
 source constraints/rtu_tile_common.sdc
