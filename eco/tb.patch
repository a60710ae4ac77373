diff --git a/tb/README.rst b/tb/README.rst
index e8292ea..063713d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,10 +1,11 @@
 Testbenches
 ===========
 
-Four self-checking testbenches verify the engine against the interface specification. ``rtu_tb`` drives the top
+Five self-checking testbenches verify the engine against the interface specification. ``rtu_tb`` drives the top
 ``rtu`` at its default of 12 tiles, ``rtu_tile_tb`` drives one ``rtu_tile``, ``rtu_tiles14_tb`` builds the top with
 14 tiles to check the ray limit and the fairness bound at the largest size, and ``rtu_tiles11_tb`` builds it with 11
-tiles to measure the workload one tile below the plan. The benches read the case sets in
+tiles to measure the workload one tile below the plan. ``rtu_east_stalls_tb`` joins core control and the ring alone
+to take the ``EAST_STALLS`` count across its wrap, which the top bench cannot reach. The benches read the case sets in
 ``tests/cases``, which the reference model writes, and every run ends with the line ``BENCH PASS`` or
 ``BENCH FAIL``. Errors are printed as they are found, each with its time and cycle.
 
@@ -18,14 +19,14 @@ when a build or a run fails. A run passes when it exits cleanly, its last line i
 
 .. code-block:: sh
 
-   tb/run.sh                      # all four benches in Verilator
+   tb/run.sh                      # all five benches in Verilator
    tb/run.sh rtu_tile_tb          # one bench
    tb/run.sh --four-state         # the same runs in the four-state simulator (tools/)
    tb/run.sh --cases /tmp/cases   # other case files
 
 Builds and logs go to ``build/bench/SIMULATOR/BENCH``. You can change the folder with ``RTU_BENCH_BUILD`` and the
 build threads with ``RTU_BENCH_THREADS`` (3 by default). A top build takes four to five minutes, depending on the load
-of the machine, and the eleven runs of ``rtu_tb`` take about thirteen seconds of simulation together.
+of the machine, and the twelve runs of ``rtu_tb`` take about seventeen seconds of simulation together.
 
 ``tb/run.sh`` builds the engine benches with the macro ``RTU_BENCH_PROBES`` defined, which adds the probes of
 ``rtu_probes.svh`` (see below). They read signals inside the top by hierarchical reference. The sign-off flow builds
@@ -104,8 +105,8 @@ Intake readiness
 
 Counters
    At the end of every run the bench waits until all rays are complete and all requests are answered, and then polls
-   ``RAYS_DONE``, ``NODES`` and ``OVERFLOWS`` until they equal its own counts since the last core reset. It also
-   checks ``STATUS`` and ``ID``.
+   ``RAYS_DONE``, ``NODES``, ``OVERFLOWS`` and ``EAST_STALLS`` until they equal its own counts since the last core
+   reset. It also checks ``STATUS`` and ``ID`` (``0x52540002`` from release 1.2 on).
 
 Probes inside the top
    With ``RTU_BENCH_PROBES`` the bench follows the fetch arbiter's pending vector, grant cycles and grants from the
@@ -178,6 +179,11 @@ Probes inside the top
      - The axis_parallel set in waves of 36 rays, each wave offered to an empty engine, then node returns for free
        slots. The waves rotate the 36 kinds of ray, so that every tile meets every kind. The run fails unless every
        tile completed rays parallel to each axis with both signs of the zero component.
+   * - ``east_stalls``
+     - ``EAST_STALLS`` after five phases of 200 one-leaf workload rays: every east port ready, stalls on ``leaf0``
+       alone, on ``leaf1`` alone, on ``done`` alone, and on all three. Then writes to indices 8 and up and a read of
+       every index from 8 to 127, which must return 0. Then the same rays run on through two core resets in mid-traffic
+       and a ring reset alone, each with a read of ``EAST_STALLS`` just after release. See below.
 
 The ring monitor runs in every run. Each byte taken with ``ring_in_valid`` must leave on ``ring_out`` exactly one
 ``ring_clk`` cycle later, byte 0 decremented and the other bytes unchanged, except bytes 2 to 5 of a read for this
@@ -236,6 +242,69 @@ requested before release. The read of the third reset therefore shows either a r
 before any capture, whose bit 1 must be 0, or the reset value 0 if no report has arrived. This engine reads 1 there,
 and a core that marks its configuration valid before the refresh answer reads 3.
 
+East stalls
+~~~~~~~~~~~
+
+The bench counts the stalled cycles itself. At every ``clk`` edge with ``rst_n`` high it takes ``leaf0``, ``leaf1``
+and ``done`` from their ``valid`` and ``ready`` of that edge, and a cycle counts once when one or more of them has its
+``valid`` high and its ``ready`` low. An edge with ``rst_n`` low clears the count. ``EAST_STALLS`` is compared once the
+traffic has stopped, by polling as for the other counters, since a read lags the core by a few ``ring_clk`` cycles.
+``check_counters`` compares it at the end of every run of the engine benches, so the random east stalls of
+``request_stalls`` and the held leaf ports of ``leaf_backpressure`` count as well.
+
+In ``east_stalls`` a port under test has its ``ready`` low in two cycles of three, drawn at random, and the other
+ports stay ready. When both leaf ports are under test they share one draw. The run offers only the workload rays with
+exactly one leaf (278 of 600), because with the leaf ports stalling the engine can send the leaves of one ray out of
+the order that the scoreboard requires (see the limits below). Each phase must stall each of its ports in at least 20
+cycles and no other port at all, and the phase with all three ports must have at least 20 cycles in which two or more
+stall at once, which a count per port would add up twice. The reads of indices 8 to 127 run at a ``ring_clk`` period
+of 700 ps to keep the run short. They come while every lower register but ``OVERFLOWS`` reads a value other than 0, so
+a decoder that ignores an index bit reads a live register there. Before them the bench writes ``0xFFFFFF80`` to
+indices 8, 9, 10, 15, 71 and 127 and to ``EAST_STALLS``. ``ROOT``, ``CONTROL`` and ``EAST_STALLS`` must keep their
+values.
+
+Once the counters have been compared, ``east_stalls`` goes on with the same rays on the running engine and checks the
+two conflict rules of the count. The intake now repeats them without a pause.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 80
+
+   * - step
+     - what it checks
+   * - first core reset
+     - The east ports stall while the engine fills, and the count must grow. They then stay ready while traffic goes
+       on, until ``EAST_STALLS`` equals the bench's count. A core reset follows in mid-traffic. After 8 cycles the
+       bench starts an ``EAST_STALLS`` read and releases the reset at the last ``clk`` negedge before the ring edge
+       that takes its command byte, about 100 cycles after the reset began, and fails unless that byte arrives in the
+       first ``clk`` cycle after release. The read must return the count from before the reset. ``EAST_STALLS`` must
+       then fall to 0 and stay 0 through the restart.
+   * - second core reset
+     - The same with every east port stalling up to the reset. The read after release must lie between a read taken
+       just before the reset and the bench's count when the reset began. After the restart the dropped rays run with
+       stalls, and ``EAST_STALLS`` must equal the count since the reset.
+   * - ring reset
+     - With every east port stalling, ``ring_rst_n`` is low for five ring cycles. A read of ``EAST_STALLS`` whose
+       hop byte arrives at the first ring edge after release and its command byte at the second must return 0. The
+       stalls go on, the bench rewrites ``ROOT`` and ``CONTROL``, and at the end ``EAST_STALLS`` must equal the
+       bench's count since the second core reset, which shows that the ring reset left the core's count alone.
+
+With ``RTU_BENCH_PROBES`` the bench also follows ``u_core_ctrl.east_stalls`` at every edge. Two registers carry a
+stall to the count, so before each edge the register must hold the bench's count of three edges earlier, and from the
+third edge of a core reset on it must be 0.
+
+Count wrap
+~~~~~~~~~~
+
+The count wraps after 2\ :sup:`32` stalls, which no top run can reach. ``rtu_east_stalls_tb`` joins
+``rtu_core_ctrl`` and ``rtu_ring`` by their crossing ports, drives ``stat_east_stall`` (the registered flag of the east
+strip) and reads ``EAST_STALLS`` on the ring. Its one run, ``wrap``, checks ``ID``, counts 8 stalls, then loads
+``u_core_ctrl.east_stalls`` with ``0xFFFFFFFC`` by a force and release while the flag is low and steps it across the
+wrap one stall at a time, reading each value from ``0xFFFFFFFD`` to 3 on the ring. A second load of ``0xFFFFFFF0``
+and a burst of 40 stalls must read ``0x18``, which carries through every bit. After every step the register itself
+must hold the expected value four cycles after the flag falls. A core reset must then clear the count, and two more
+stalls must read 2. The run takes under a second.
+
 Row contention
 ~~~~~~~~~~~~~~
 
@@ -454,7 +523,29 @@ Limits of the checks
 * Every requesting slot must lie among the first 96 in the arbiter's order, which is the fix of review case S6. The
   interface specification states only that the engine holds at most 96 rays, not which slots it uses.
 * The reset timing of ``core_reset`` assumes the bench's clock periods. The bench checks where byte 5 of each write
-  fell and fails when the timing no longer gives the intended case.
+  fell and fails when the timing no longer gives the intended case. The reads after the resets of ``east_stalls`` are
+  placed the same way, and the bench fails when a command byte misses its cycle.
+* The scoreboard of the locked bench is stricter than the specification, which orders the leaves of a ray only before
+  its completion. The scoreboard wants them in the order of ``expect.hex`` and forgives only two leaves taken in one
+  cycle. When one leaf port stalls and the other does not, a ray's leaves can leave out of that order across the two
+  ports, and the scoreboard fails an engine that meets the specification (seen with ``leaf1`` refusing a third of the
+  cycles, and with both leaf ports refusing by separate draws). The bench is locked, so ``east_stalls`` works around
+  it. It offers only one-leaf rays, and two stalled leaf ports share one draw of ``ready``. The shared draw alone does
+  not avoid it, since a run of the whole workload set with both leaf ports stalling by one draw still failed on a
+  ray's leaf order after the second core reset.
+* The read in the first cycle after the second core reset of ``east_stalls`` is checked against a range, from a
+  read taken just before the reset to the bench's count when the reset began, since the value of the last status
+  transfer before the reset is not visible at the ports. The first reset, taken with every port ready, checks the
+  exact value.
+* At the top the count stays below a few thousand, so its high bits are only ever 0 there. The wrap and the high bits
+  of the ring's copy are checked by ``rtu_east_stalls_tb`` alone, which loads the core's register by a force and
+  joins core control to the ring directly, not through the top's wiring.
+* Without ``RTU_BENCH_PROBES``, as in the sign-off bench, ``EAST_STALLS`` is compared only once traffic has stopped,
+  so a count that is wrong for a while and then right again passes there. The probes compare the core's register at
+  every edge.
+* ``OVERFLOWS`` reads 0 while indices 8 to 127 are read, so a decoder that maps one of them onto index 6 is not seen.
+* The read of ``EAST_STALLS`` after a ring reset can bring its command byte no earlier than the second ring edge
+  after release, since the hop byte takes the first. The case of the first edge cannot occur.
 
 Surviving mutants
 -----------------
@@ -500,6 +591,32 @@ survivors are listed in the history of this file, and the proof of its top mutan
        the row distribution is proved equal to the original from reset at all its ports by k-induction
        (``runs/11_mutant_107_proof.rst``, ``tools/mutant_proof/skid_buffer_107.sh``)
 
+Release 1.2
+~~~~~~~~~~~
+
+The mutant run of the release 1.2 top (``signoff run -j 4 signoff/rtu_eco.toml --only
+lock,design,bench,coverage,mutants``, with the twelve runs of the patched ``rtu_tb``) caught 29 of the 30 mutants
+drawn over all modules and 18 of the 20 in control logic, against bars of 26 and 14. Lines reached 99.4% (1,033 of
+1,039) and branches 97.1% (428 of 441), and no point that was missed lies in logic that release 1.2 adds. The draw
+takes each mutant from the text of its own expression, so the unchanged RTL gave the same mutants as release 1.1.
+None of the 50 lies in the new logic (the ring's read of ``ID`` and ``EAST_STALLS``, the stall flag of the east
+strip, and the flag, count, clock gates and status copy of core control), and the new checks are not measured by
+this draw. These mutants survive.
+
+.. list-table::
+   :header-rows: 1
+
+   * - mutant
+     - why it survives
+   * - 14: bit 12 of ``special_value_q`` in tile 6's near-plane product, axis x, stuck at 0
+     - the same mutant and reason as in release 1.1 above. The east-stall checks watch the east handshakes and the
+       ring, not a tile's arithmetic.
+   * - 99: ``write_valid`` stuck at 1 in the clock enable of tile 5's node-buffer entry 7
+     - the same as in release 1.1. Like the locked runs, ``east_stalls`` keeps at most 96 rays in flight while
+       intake takes the lowest free slot, so it does not keep tile 5's slot 7 busy under such traffic either.
+   * - 109: ``arrive`` stuck at 1 in ``head_turn`` of the second skid buffer
+     - no run can catch it, since it changes nothing that the design reads (proved, see above).
+
 Some checks rest on bounds of the bench's own (``ray_ready`` within four edges of a freed slot, a tile's first leaf
 behind at most 15 others, the distance-update window of 64 cycles), and the axis, overflow and row-contention runs
 rely on intake taking the lowest free slot. They fail loudly if that changes.
diff --git a/tb/rtu_bench.svh b/tb/rtu_bench.svh
index 899b8f2..be01d32 100644
--- a/tb/rtu_bench.svh
+++ b/tb/rtu_bench.svh
@@ -28,7 +28,9 @@
   localparam int HALT_HOLD_CYCLES = 600;
   localparam int RING_RESET_HOLD = 200;
   localparam int STATUS_COMMAND_GAP = 3;
-  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
+  localparam int EAST_PHASE_RAYS = 200;
+  localparam int EAST_PHASE_STALLS = 20;
+  localparam logic [31:0] ID_VALUE = 32'h5254_0002;
   localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;
 
   // Register indices
@@ -39,6 +41,7 @@
   localparam logic [6:0] REGISTER_RAYS_DONE = 7'd4;
   localparam logic [6:0] REGISTER_NODES = 7'd5;
   localparam logic [6:0] REGISTER_OVERFLOWS = 7'd6;
+  localparam logic [6:0] REGISTER_EAST_STALLS = 7'd7;
 
   // Instance states
   localparam int INSTANCE_OFFERED = 1;
@@ -160,6 +163,8 @@
   bit done_wait_updates = 1'b0;
   bit update_modes = 1'b0;
   bit expect_halt = 1'b1;
+  bit [2:0] east_stall_ports = '0;
+  int east_rays [$];
 
   // Counters
   longint cycle = 0;
@@ -185,6 +190,13 @@
   int stall_requests [2];
   bit high_tile_seen = 1'b0;
 
+  // East stalls as the bench sees them, since the last core reset
+  logic [31:0] east_stall_count = '0;
+  int east_port_stalls [3];
+  int east_shared_stalls = 0;
+  longint ring_rise_ps = 0;
+  longint ring_command_ps = 0;
+
   // Ray intake check
   bit ready_check = 1'b0;
   bit ready_arm_pending = 1'b0;
@@ -376,8 +388,12 @@
 
   // Queue rays for intake
   task automatic queue_all_rays();
-    for (int ray = 0; ray < ray_count; ray++)
-      offer_queue.push_back(ray);
+    if (east_rays.size() != 0)
+      foreach (east_rays[index])
+        offer_queue.push_back(east_rays[index]);
+    else
+      for (int ray = 0; ray < ray_count; ray++)
+        offer_queue.push_back(ray);
   endtask
 
   // Pick an unused tag, the file's own first
@@ -1074,12 +1090,18 @@
       leaf_ready <= (cycle % 30 < 20) ? 2'b00 : 2'b11;
     else if (east_random_stalls)
       leaf_ready <= {random_range(0, 3) != 0, random_range(0, 3) != 0};
+    else if (east_stall_ports[1:0] == 2'b11)
+      leaf_ready <= {2{random_range(0, 2) == 0}};
+    else if (east_stall_ports[1:0] != 2'b00)
+      leaf_ready <= ~(east_stall_ports[1:0] & {random_range(0, 2) != 0, random_range(0, 2) != 0});
     else
       leaf_ready <= 2'b11;
     if (done_wait_updates)
       done_ready <= update_slot_queue.size() == 0 && !update_offered;
     else if (east_random_stalls)
       done_ready <= random_range(0, 2) != 0;
+    else if (east_stall_ports[2])
+      done_ready <= random_range(0, 2) == 0;
     else
       done_ready <= 1'b1;
 
@@ -1098,6 +1120,7 @@
     bit transfer;
     logic [7:0] value;
     ring_cycle++;
+    ring_rise_ps = $time;
 
     // Check the byte forwarded at the previous edge, once the reset has acted
     if (ring_reset_cycles < 2)
@@ -1144,8 +1167,10 @@
         ring_hop = value;
         ring_expect_byte = value - 8'd1;
       end
-      else if (ring_position == 1)
+      else if (ring_position == 1) begin
         ring_command = value;
+        ring_command_ps = $time;
+      end
       else
         ring_expect_replaced = ring_hop == 8'd0 && !ring_command[7];
       ring_position = ring_position == 5 ? 0 : ring_position + 1;
@@ -1371,10 +1396,12 @@
     ring_settle(REGISTER_RAYS_DONE, 32'(rays_completed), "RAYS_DONE");
     ring_settle(REGISTER_NODES, 32'(returns_counted), "NODES");
     ring_settle(REGISTER_OVERFLOWS, 32'(overflow_completions), "OVERFLOWS");
+    ring_settle(REGISTER_EAST_STALLS, east_stall_count, "EAST_STALLS");
     ring_expect(REGISTER_STATUS, 32'h0000_0002, "STATUS");
     ring_expect(REGISTER_ID, ID_VALUE, "ID");
     note($sformatf("%0d rays, %0d node returns, %0d leaves (%0d pairs of one ray in one cycle), %0d overflows, %0d updates, peak %0d rays in flight", rays_completed, returns_counted, leaves_seen, same_cycle_pairs, overflow_completions, updates_sent, in_flight_peak));
     note($sformatf("%0d cycles at full load, ray_ready low at most %0d edges in a row below it", full_load_cycles, ready_low_longest));
+    note($sformatf("%0d east stall cycles since the core reset", east_stall_count));
   endtask
 
   // Run the queued rays to the end
@@ -2264,6 +2291,265 @@
       fail("hardly any ray was written into the contended row");
   endtask
 
+  // Count the cycles in which an east port offers and is refused
+  // The count starts again at every core reset, and a cycle counts once however many ports stall in it.
+  task automatic count_east_stalls();
+    bit [2:0] stalled;
+    stalled[0] = leaf_valid[0] === 1'b1 && leaf_ready[0] !== 1'b1;
+    stalled[1] = leaf_valid[1] === 1'b1 && leaf_ready[1] !== 1'b1;
+    stalled[2] = done_valid === 1'b1 && done_ready !== 1'b1;
+    if (rst_n !== 1'b1)
+      east_stall_count = '0;
+    else begin
+      for (int port = 0; port < 3; port++)
+        east_port_stalls[port] += int'(stalled[port]);
+      if ($countones(stalled) > 1)
+        east_shared_stalls++;
+      if (stalled != 3'b000)
+        east_stall_count++;
+    end
+    follow_core_east_stalls();
+  endtask
+
+  always @(posedge clk)
+    if (!finished)
+      count_east_stalls();
+
+  // Run a phase of rays with stalls on the given east ports, then compare EAST_STALLS
+  // The run offers only rays with exactly one leaf, also where the intake repeats the set. With the leaf ports
+  // stalling, the leaves of one ray can leave out of the order that the scoreboard requires, and for the same reason
+  // two stalled leaf ports share one draw of ready.
+  int next_east_ray = 0;
+
+  task automatic east_stall_phase(input bit [2:0] ports, input string name);
+    int stalls_before [3];
+    int shared_before;
+    logic [31:0] count_before;
+    int phase_stalls [3];
+    count_before = east_stall_count;
+    shared_before = east_shared_stalls;
+    for (int port = 0; port < 3; port++)
+      stalls_before[port] = east_port_stalls[port];
+    note($sformatf("east stall phase '%s' from cycle %0d", name, cycle));
+
+    // Run the phase's rays to the end
+    east_stall_ports = ports;
+    for (int ray = 0; ray < EAST_PHASE_RAYS; ray++) begin
+      offer_queue.push_back(east_rays[next_east_ray]);
+      next_east_ray = (next_east_ray + 1) % east_rays.size();
+    end
+    run_rays(15000);
+    east_stall_ports = 3'b000;
+
+    // Check that only the phase's ports stalled, and often
+    for (int port = 0; port < 3; port++) begin
+      phase_stalls[port] = east_port_stalls[port] - stalls_before[port];
+      if (ports[port] && phase_stalls[port] < EAST_PHASE_STALLS)
+        fail($sformatf("phase '%s': east port %0d stalled only %0d cycles, the check needs %0d", name, port, phase_stalls[port], EAST_PHASE_STALLS));
+      if (!ports[port] && phase_stalls[port] != 0)
+        fail($sformatf("phase '%s': east port %0d stalled %0d cycles with its ready held high", name, port, phase_stalls[port]));
+    end
+    if ($countones(ports) > 1 && east_shared_stalls - shared_before < EAST_PHASE_STALLS)
+      fail($sformatf("phase '%s': only %0d cycles stalled more than one port", name, east_shared_stalls - shared_before));
+    note($sformatf("phase '%s': %0d stall cycles (leaf0 %0d, leaf1 %0d, done %0d, %0d on more than one port), %0d in all", name, east_stall_count - count_before, phase_stalls[0], phase_stalls[1], phase_stalls[2], east_shared_stalls - shared_before, east_stall_count));
+    ring_settle(REGISTER_EAST_STALLS, east_stall_count, $sformatf("EAST_STALLS after phase '%s'", name));
+  endtask
+
+  // Check that indices 8 and up read zero and ignore writes
+  // The reads come while every lower register but OVERFLOWS holds a value other than zero, so a decoder that drops
+  // index bits shows up.
+  task automatic check_unused_indices();
+    logic [31:0] value;
+    int nonzero;
+    if (east_stall_count == 0)
+      fail("EAST_STALLS is still zero before the unused indices are read");
+    ring_write(7'd8, 32'hFFFF_FF80);
+    ring_write(7'd9, 32'hFFFF_FF80);
+    ring_write(7'd10, 32'hFFFF_FF80);
+    ring_write(7'd15, 32'hFFFF_FF80);
+    ring_write(7'h47, 32'hFFFF_FF80);
+    ring_write(7'h7F, 32'hFFFF_FF80);
+    ring_write(REGISTER_EAST_STALLS, 32'hFFFF_FF80);
+
+    // Read every unused index with the fast ring clock, which keeps the run short
+    nonzero = 0;
+    ring_fast_period(0);
+    for (int index = 8; index < 128; index++) begin
+      ring_read(7'(index), value);
+      if (value !== 32'd0) begin
+        nonzero++;
+        fail($sformatf("unused index %0d reads %h, expected 0", index, value));
+      end
+    end
+    @(negedge ring_clk);
+    ring_period_ps = RING_PERIOD_PS;
+    repeat (2) @(negedge ring_clk);
+    note($sformatf("indices 8 to 127 read with a ring_clk period of %0d ps, %0d of them not zero", RING_FAST_PS, nonzero));
+    ring_expect(REGISTER_ROOT, ROOT_ADDRESS, "ROOT after writes to unused indices");
+    ring_expect(REGISTER_CONTROL, 32'd1, "CONTROL after writes to unused indices");
+    ring_settle(REGISTER_EAST_STALLS, east_stall_count, "EAST_STALLS after a write");
+  endtask
+
+  // East stall count with no stall, each east port alone and all three together, then across both resets
+  task automatic test_east_stalls();
+    load_cases("workload");
+    for (int ray = 0; ray < ray_count; ray++)
+      if (ray_leaves[ray] == 1 && !ray_overflow[ray])
+        east_rays.push_back(ray);
+    note($sformatf("%0d one-leaf rays", east_rays.size()));
+    if (east_rays.size() == 0) begin
+      fail("the workload set has no ray with exactly one leaf");
+      return;
+    end
+    start_engine();
+    ring_expect(REGISTER_EAST_STALLS, 32'd0, "EAST_STALLS after start-up");
+    east_stall_phase(3'b000, "no stall");
+    east_stall_phase(3'b001, "leaf0");
+    east_stall_phase(3'b010, "leaf1");
+    east_stall_phase(3'b100, "done");
+    east_stall_phase(3'b111, "all east ports");
+    check_unused_indices();
+    check_counters();
+    east_stall_resets();
+  endtask
+
+  // Pulse the core reset and read a register whose command byte arrives in the first clk cycle after release
+  task automatic reset_core_reading(input int length, input logic [6:0] index, output logic [31:0] value,
+                                    output logic [31:0] count_at_reset);
+    logic [7:0] forwarded [6];
+    int frames;
+    longint release_ps;
+    @(negedge clk);
+    note($sformatf("core reset from cycle %0d with %0d rays in flight, %0d returns pending and %0d east stalls counted", cycle, in_flight, pending_count, east_stall_count));
+    expect_halt = 1'b1;
+    stop_ready_check();
+    rst_n = 1'b0;
+    count_at_reset = east_stall_count;
+    wait_cycles(length);
+
+    // Start the frame, then release at the last clk negedge before the ring edge that takes its command byte
+    @(negedge ring_clk);
+    frames = ring_frames_done;
+    ring_queue_frame(8'd0, {1'b0, index}, 32'h0, 0);
+    wait_ring_byte(0);
+    while ($time + period_ps < ring_rise_ps + ring_period_ps)
+      @(negedge clk);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+    release_ps = $time;
+    ring_wait_frame(frames, {1'b0, index}, forwarded);
+    value = frame_data(forwarded);
+    note($sformatf("core reset released at cycle %0d, command byte %0d ps later", cycle, ring_command_ps - release_ps));
+    if (ring_command_ps <= release_ps || ring_command_ps > release_ps + period_ps)
+      fail($sformatf("the command byte came %0d ps after the core reset ended, not in the first clk cycle", ring_command_ps - release_ps));
+  endtask
+
+  // Let the halted core take the stale returns, then restart it with the dropped rays
+  task automatic restart_after_reset();
+    int waited;
+    waited = 0;
+    while (pending_count != 0 && waited < 1000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (pending_count != 0)
+      fail($sformatf("%0d stale node returns not accepted while halted", pending_count));
+    intake_repeat = 1'b0;
+    while (offer_queue.size() > FULL_LOAD + 32)
+      void'(offer_queue.pop_back());
+    restart_engine(1'b1, ROOT_ADDRESS);
+  endtask
+
+  // EAST_STALLS across core resets and a ring reset, on the running engine
+  task automatic east_stall_resets();
+    logic [31:0] value;
+    logic [31:0] settled;
+    logic [31:0] count_at_reset;
+    logic [7:0] forwarded [6];
+    int frames;
+    longint release_ps;
+
+    // Stall the east ports at full load, then let the count reach the ring while traffic goes on
+    settled = east_stall_count;
+    east_stall_ports = 3'b111;
+    fill_for_reset();
+    east_stall_ports = 3'b000;
+    wait_cycles(20);
+    if (east_stall_count == settled)
+      fail("no east stall while the engine filled before the first core reset");
+    ring_settle(REGISTER_EAST_STALLS, east_stall_count, "EAST_STALLS before the first core reset");
+    settled = east_stall_count;
+
+    // Reset the core in mid-traffic without stalls, so the ring holds the final count
+    fill_for_reset();
+    if (east_stall_count != settled)
+      fail($sformatf("%0d east stalls counted with every east port ready", east_stall_count - settled));
+    reset_core_reading(8, REGISTER_EAST_STALLS, value, count_at_reset);
+    if (value !== settled)
+      fail($sformatf("EAST_STALLS reads %h in the first cycle after the core reset, expected the count before it, %h", value, settled));
+    ring_settle(REGISTER_EAST_STALLS, 32'd0, "EAST_STALLS after the first core reset");
+    restart_after_reset();
+    ring_expect(REGISTER_EAST_STALLS, 32'd0, "EAST_STALLS after the restart");
+
+    // Reset the core while every east port stalls
+    east_stall_ports = 3'b111;
+    fill_for_reset();
+    ring_read(REGISTER_EAST_STALLS, settled);
+    reset_core_reading(8, REGISTER_EAST_STALLS, value, count_at_reset);
+    note($sformatf("EAST_STALLS read %0d before the second core reset and %0d after it, %0d counted when it began", settled, value, count_at_reset));
+    if (value < settled || value > count_at_reset)
+      fail($sformatf("EAST_STALLS reads %h in the first cycle after the core reset, outside %h to %h", value, settled, count_at_reset));
+    if (count_at_reset == settled)
+      fail("the east ports did not stall between the read and the second core reset");
+    restart_after_reset();
+
+    // Run the dropped rays with stalls, and count from the reset on
+    run_rays(15000);
+    east_stall_ports = 3'b000;
+    ring_settle(REGISTER_EAST_STALLS, east_stall_count, "EAST_STALLS counted after the second core reset");
+    if (east_stall_count == 0)
+      fail("no east stall after the second core reset");
+
+    // Reset the ring alone while every east port stalls
+    east_stall_ports = 3'b111;
+    intake_repeat = 1'b1;
+    intake_enable = 1'b1;
+    wait_load(FULL_LOAD / 2, 3000);
+    wait_cycles(200);
+    @(negedge ring_clk);
+    stop_ready_check();
+    ring_rst_n = 1'b0;
+    note($sformatf("ring reset from ring cycle %0d with %0d east stalls counted", ring_cycle, east_stall_count));
+    repeat (5) @(negedge ring_clk);
+
+    // Release with a read whose hop byte arrives at the first edge after release and command byte at the second
+    frames = ring_frames_done;
+    ring_rst_n = 1'b1;
+    release_ps = $time;
+    ring_queue_frame(8'd0, {1'b0, REGISTER_EAST_STALLS}, 32'h0, 0);
+    ring_in = ring_send_byte.pop_front();
+    ring_gap_left = ring_send_gap.pop_front();
+    ring_in_valid = 1'b1;
+    ring_wait_frame(frames, {1'b0, REGISTER_EAST_STALLS}, forwarded);
+    if (ring_command_ps <= release_ps + ring_period_ps || ring_command_ps > release_ps + 2 * ring_period_ps)
+      fail($sformatf("the command byte came %0d ps after the ring reset ended, not at the second ring edge", ring_command_ps - release_ps));
+    if (frame_data(forwarded) !== 32'd0)
+      fail($sformatf("EAST_STALLS reads %h at the second ring edge after the ring reset, expected 0", frame_data(forwarded)));
+    note($sformatf("EAST_STALLS reads %0d at the second ring edge after the ring reset, %0d counted", frame_data(forwarded), east_stall_count));
+
+    // Rewrite the registers, and let the core's count come back with the stalls still going
+    wait_cycles(300);
+    ring_write(REGISTER_ROOT, ROOT_ADDRESS);
+    ring_write(REGISTER_CONTROL, 32'd1);
+    wait_cycles(300);
+    intake_enable = 1'b0;
+    intake_repeat = 1'b0;
+    offer_queue.delete();
+    wait_quiet(15000);
+    east_stall_ports = 3'b000;
+    check_counters();
+  endtask
+
   // Probes inside the top, for the benches that tb/run.sh builds
   // The sign-off bench must not reach inside the design, and the gate netlists lack these signals, so the probes
   // are compiled only where RTU_BENCH_PROBES is defined.
@@ -2273,6 +2559,28 @@
   function automatic bit probes_built();
     return 1'b1;
   endfunction
+
+  // Follow the core's own EAST_STALLS count from its value before each edge
+  // A stall reaches the count two edges after its own, so before an edge the count holds the stalls up to three
+  // edges back. From the third edge of a core reset on it must be zero.
+  logic [31:0] east_stall_history [3] = '{default: '0};
+  int east_reset_edges = 0;
+  bit east_probe_armed = 1'b0;
+
+  function automatic void follow_core_east_stalls();
+    logic [31:0] core_count;
+    core_count = dut.u_core_ctrl.east_stalls;
+    east_reset_edges = rst_n === 1'b1 ? 0 : east_reset_edges + 1;
+    if (east_reset_edges >= 3)
+      east_probe_armed = 1'b1;
+    if (east_probe_armed && east_reset_edges >= 3 && core_count !== 32'd0)
+      fail($sformatf("u_core_ctrl.east_stalls is %0d at reset edge %0d, expected 0", core_count, east_reset_edges));
+    else if (east_probe_armed && east_reset_edges < 3 && core_count !== east_stall_history[2])
+      fail($sformatf("u_core_ctrl.east_stalls is %0d, the bench counted %0d stalls up to three edges back", core_count, east_stall_history[2]));
+    east_stall_history[2] = east_stall_history[1];
+    east_stall_history[1] = east_stall_history[0];
+    east_stall_history[0] = east_stall_count;
+  endfunction
 `else
   function automatic bit probes_built();
     return 1'b0;
@@ -2285,6 +2593,9 @@
   task automatic report_grant_waits();
     note("grant waits not counted: the bench was built without its probes");
   endtask
+
+  function automatic void follow_core_east_stalls();
+  endfunction
 `endif
 
   // Pick the run
@@ -2302,6 +2613,7 @@
       "ring_reset": test_ring_reset();
       "ring_config": test_ring_config();
       "both_ports_stall": test_both_ports_stall();
+      "east_stalls": test_east_stalls();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
@@ -2366,6 +2678,7 @@
     end
     previous_nreq_pending = '0;
     previous_leaf_pending = '0;
+    east_port_stalls = '{0, 0, 0};
     note($sformatf("test %s, TILES %0d, clk period %0d ps", test_name, TILES, period_ps));
 
     // Reset both domains together
diff --git a/tb/rtu_east_stalls_tb.sv b/tb/rtu_east_stalls_tb.sv
new file mode 100644
index 0000000..d8eb0ef
--- /dev/null
+++ b/tb/rtu_east_stalls_tb.sv
@@ -0,0 +1,264 @@
+// East-stall count bench
+
+module rtu_east_stalls_tb;
+
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  localparam int RING_PERIOD_PS = 10000;
+  localparam logic [6:0] REGISTER_ID = 7'd0;
+  localparam logic [6:0] REGISTER_EAST_STALLS = 7'd7;
+  localparam logic [31:0] ID_VALUE = 32'h5254_0002;
+  localparam int SETTLE_READS = 20;
+
+  logic clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic ring_rst_n = 1'b0;
+  logic [7:0] ring_in = '0;
+  logic ring_in_valid = 1'b0;
+  wire [7:0] ring_out;
+  wire ring_out_valid;
+  logic stat_east_stall = 1'b0;
+
+  wire cfg_req;
+  wire [32:0] cfg_data;
+  wire cfg_ack;
+  wire refresh;
+  wire status_req;
+  wire [97:0] status_data;
+  wire status_ack;
+  wire [31:0] status_east_stalls;
+
+  string test_name;
+  real period_ns;
+  int period_ps;
+  int errors = 0;
+  bit finished = 1'b0;
+  longint cycle = 0;
+  logic [31:0] expected = '0;
+
+  rtu_core_ctrl u_core_ctrl (
+    .clk(clk),
+    .rst_n(rst_n),
+    .reset(),
+    .tile_rst_n(),
+    .cfg_req(cfg_req),
+    .cfg_data(cfg_data),
+    .cfg_ack(cfg_ack),
+    .refresh(refresh),
+    .status_req(status_req),
+    .status_data(status_data),
+    .status_ack(status_ack),
+    .cfg_valid(),
+    .cfg_run(),
+    .cfg_root(),
+    .halted(),
+    .stat_done(1'b0),
+    .stat_node_accepted(2'b00),
+    .stat_overflow(1'b0),
+    .stat_east_stall(stat_east_stall),
+    .scan_en(1'b0),
+    .status_east_stalls(status_east_stalls)
+  );
+
+  rtu_ring u_ring (
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_n),
+    .ring_in(ring_in),
+    .ring_in_valid(ring_in_valid),
+    .ring_out(ring_out),
+    .ring_out_valid(ring_out_valid),
+    .cfg_req(cfg_req),
+    .cfg_data(cfg_data),
+    .cfg_ack(cfg_ack),
+    .refresh(refresh),
+    .status_req(status_req),
+    .status_data(status_data),
+    .status_ack(status_ack),
+    .status_east_stalls(status_east_stalls),
+    .scan_en(1'b0)
+  );
+
+  // Report failures and close the run
+  function automatic void fail(input string message);
+    if (finished)
+      return;
+    errors++;
+    $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
+  endfunction
+
+  function automatic void finish_run();
+    if (finished)
+      return;
+    finished = 1'b1;
+    $display("FIGURE cycles %0d", cycle);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  endfunction
+
+  // Collect the bytes forwarded on the ring
+  logic [7:0] forwarded [6];
+  int forwarded_position = 0;
+
+  always @(posedge ring_clk)
+    if (!ring_rst_n)
+      forwarded_position = 0;
+    else if (ring_out_valid === 1'b1) begin
+      forwarded[forwarded_position] = ring_out;
+      forwarded_position = forwarded_position == 5 ? 0 : forwarded_position + 1;
+    end
+
+  always @(posedge clk)
+    cycle++;
+
+  // Read a ring register of this engine
+  task automatic ring_read(input logic [6:0] index, output logic [31:0] value);
+    logic [7:0] bytes [6];
+    bytes = '{8'h00, {1'b0, index}, 8'h3C, 8'h5A, 8'hC3, 8'hA5};
+    @(negedge ring_clk);
+    for (int i = 0; i < 6; i++) begin
+      ring_in = bytes[i];
+      ring_in_valid = 1'b1;
+      @(negedge ring_clk);
+    end
+    ring_in_valid = 1'b0;
+    @(negedge ring_clk);
+    if (forwarded[0] !== 8'hFF || forwarded[1] !== {1'b0, index})
+      fail($sformatf("read of index %0d forwarded with hop %h and command %h", index, forwarded[0], forwarded[1]));
+    value = {forwarded[5], forwarded[4], forwarded[3], forwarded[2]};
+  endtask
+
+  // Poll EAST_STALLS until it shows the expected count
+  task automatic ring_settle(input string name);
+    logic [31:0] value;
+    for (int attempt = 0; attempt < SETTLE_READS; attempt++) begin
+      ring_read(REGISTER_EAST_STALLS, value);
+      if (value === expected) begin
+        $display("%s: EAST_STALLS reads %h", name, value);
+        return;
+      end
+    end
+    fail($sformatf("%s: EAST_STALLS reads %h, expected %h", name, value, expected));
+  endtask
+
+  // Raise the stall flag for a number of clk cycles, then check the core's register once the flag has passed
+  task automatic stall(input int cycles);
+    @(negedge clk);
+    stat_east_stall = 1'b1;
+    repeat (cycles) @(negedge clk);
+    stat_east_stall = 1'b0;
+    expected = expected + 32'(cycles);
+    repeat (4) @(negedge clk);
+    if (u_core_ctrl.east_stalls !== expected)
+      fail($sformatf("u_core_ctrl.east_stalls is %h after %0d stall cycles, expected %h", u_core_ctrl.east_stalls, cycles, expected));
+  endtask
+
+  // Load the count in the core, with the flag low
+  // The force takes a static copy, since a force may not name an automatic variable.
+  logic [31:0] preload_value = '0;
+
+  task automatic preload(input logic [31:0] value);
+    preload_value = value;
+    @(negedge clk);
+    force u_core_ctrl.east_stalls = preload_value;
+    @(negedge clk);
+    release u_core_ctrl.east_stalls;
+    @(negedge clk);
+    if (u_core_ctrl.east_stalls !== value)
+      fail($sformatf("u_core_ctrl.east_stalls holds %h after a preload of %h", u_core_ctrl.east_stalls, value));
+    expected = value;
+    $display("count preloaded with %h at cycle %0d", value, cycle);
+  endtask
+
+  // Count across the wrap, one stall at a time and in a burst
+  task automatic test_wrap();
+    logic [31:0] value;
+    ring_read(REGISTER_ID, value);
+    if (value !== ID_VALUE)
+      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
+    ring_settle("after reset");
+    stall(5);
+    stall(3);
+    ring_settle("after 8 stalls");
+
+    // Step across the wrap
+    preload(32'hFFFF_FFFC);
+    ring_settle("after the preload");
+    for (int step = 0; step < 7; step++) begin
+      stall(1);
+      ring_settle($sformatf("step %0d", step + 1));
+    end
+    if (expected !== 32'd3)
+      fail($sformatf("the steps end at %h, expected 00000003", expected));
+
+    // Carry through every bit in one burst
+    preload(32'hFFFF_FFF0);
+    ring_settle("after the second preload");
+    stall(40);
+    ring_settle("after a burst of 40 across the wrap");
+
+    // Clear with a core reset
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    expected = '0;
+    if (u_core_ctrl.east_stalls !== 32'd0)
+      fail($sformatf("u_core_ctrl.east_stalls is %h after the core reset", u_core_ctrl.east_stalls));
+    ring_settle("after the core reset");
+    stall(2);
+    ring_settle("after 2 stalls");
+  endtask
+
+  // Generate the clocks
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 0.909;
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    #(period_ps / 2);
+    forever begin
+      clk = 1'b1;
+      #(period_ps / 2);
+      clk = 1'b0;
+      #(period_ps - period_ps / 2);
+    end
+  end
+
+  initial begin
+    #1234;
+    forever begin
+      ring_clk = 1'b1;
+      #(RING_PERIOD_PS / 2);
+      ring_clk = 1'b0;
+      #(RING_PERIOD_PS - RING_PERIOD_PS / 2);
+    end
+  end
+
+  // Stop a run that hangs
+  initial begin
+    #20ms;
+    fail("watchdog: run not finished after 20 ms");
+    finish_run();
+  end
+
+  // Sequence the run
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "wrap";
+    $display("test %s, clk period %0d ps", test_name, period_ps);
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    case (test_name)
+      "wrap": test_wrap();
+      default: fail({"unknown test ", test_name});
+    endcase
+    finish_run();
+  end
+
+endmodule
diff --git a/tb/run.sh b/tb/run.sh
index e7bf0ab..67b250e 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -19,13 +19,13 @@ while [ $# -gt 0 ]; do
     --cases) extra_args+=("+cases=$2"); shift ;;
     --rtl) rtl_override=$2; shift ;;
     -h|--help)
-      echo "usage: tb/run.sh [--four-state] [--cases FOLDER] [--rtl FILELIST] [rtu_tb|rtu_tile_tb|rtu_tiles14_tb|rtu_tiles11_tb ...]"
+      echo "usage: tb/run.sh [--four-state] [--cases FOLDER] [--rtl FILELIST] [rtu_tb|rtu_tile_tb|rtu_tiles14_tb|rtu_tiles11_tb|rtu_east_stalls_tb ...]"
       exit 0 ;;
     *) benches+=("$1") ;;
   esac
   shift
 done
-[ ${#benches[@]} -eq 0 ] && benches=(rtu_tb rtu_tile_tb rtu_tiles14_tb rtu_tiles11_tb)
+[ ${#benches[@]} -eq 0 ] && benches=(rtu_tb rtu_tile_tb rtu_tiles14_tb rtu_tiles11_tb rtu_east_stalls_tb)
 
 # List the sources, the package first
 if [ -n "${rtl_override:-}" ]; then
@@ -52,13 +52,16 @@ runs_of() {
   case "$1" in
     rtu_tb)
       printf '%s\n' +test=workload +test=basic +test=request_stalls +test=port_stall +test=leaf_backpressure \
-        +test=stack_edges +test=core_reset +test=ring_reset +test=ring_config +test=distance_updates +test=axis_parallel ;;
+        +test=stack_edges +test=core_reset +test=ring_reset +test=ring_config +test=distance_updates +test=axis_parallel \
+        +test=east_stalls ;;
     rtu_tile_tb)
       printf '%s\n' +test=vectors +test=buffer_full +test=latency +test=updates ;;
     rtu_tiles14_tb)
       printf '%s\n' +test=both_ports_stall ;;
     rtu_tiles11_tb)
       printf '%s\n' +test=workload ;;
+    rtu_east_stalls_tb)
+      printf '%s\n' +test=wrap ;;
   esac
 }
 
