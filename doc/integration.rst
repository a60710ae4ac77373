Integration notes
=================

You place ``rtu`` as one hard block in the streaming multiprocessor. It holds its twelve tiles and twelve stack SRAMs,
so you need only the block's own views. This guide gives what the block expects from its surroundings and the figures
you plan with. The ports, records and ring registers are specified in :doc:`interface`.

These notes hand off release 1.2, commit ``32891d6``, signed off by ``make signoff`` under ``--release`` from a clean
clone (the record "Run 26: release 1.2 signed off" in ``runs/``). Every figure names the run that made it. "Top
sign-off" is the whole sign-off run of release 1.2's top in that release run
(``runs/excerpts/rtu_eco_whole_run26_32891d6.txt``), "tile sign-off" is the tile's
(``runs/excerpts/rtu_tile_whole_run26_32891d6.txt``), and "release run" is the whole ``make signoff`` run with its
own checks (``runs/excerpts/make_signoff_run26_32891d6.txt``).

Release 1.2 changes the top's function and leaves the tile's layout as it is. It adds the ring register
``EAST_STALLS`` and the revision 2 in ``ID``, judges every node return against its slot's outstanding request, keeps
32 pushes a ray, and times ``scan_en`` in the shift mode (:doc:`interface`, :doc:`plan`). Its top is laid out anew by
release 1.1's flow from the patched sources, with 14 sets of spare cells and a setup repair, in the same outline,
pins, pin order and supply grid as release 1.1, whose DEF (``build/rtu/finish.def``) gave the pin places below.

Views
-----

``make views-eco`` writes the hand-off views of release 1.2's top into ``build/eco/views/rtu/``, and ``make
views-tile`` the tile's into ``build/views/rtu_tile/``. Integrate the top's. The tile's views are used only inside the
block, and its layout is already merged into the block's GDS. ``make view-check-eco`` checks both against their
layouts. In the release run it found the top's timing views within 2.97 ps of its routed netlist at SS, 3.02 ps at TT
and 2.17 ps at FF over 7,648 arcs, and its LEF equal to its DEF. ``make views`` writes release 1.1's views.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``rtu.gds``
     - layout, with the twelve tiles merged in. The kit ships the ``fakeram_256x64`` SRAMs without a layout, so
       their cells are empty. Put your SRAM layout in them.
   * - ``rtu.lef``
     - abstract: outline, pins, supply pins on M7, and obstructions on M1 to M7 over the whole outline
   * - ``rtu.v``
     - final netlist, with the scan chains stitched and the tiles as instances of ``rtu_tile``
   * - ``rtu_ss.spef``, ``rtu_tt.spef``, ``rtu_ff.spef``
     - parasitics of the routed top, one file a corner. The kit has one set of RC rules, so the three hold the same
       values.
   * - ``rtu_ss.lib``, ``rtu_tt.lib``, ``rtu_ff.lib``
     - timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``rtu_func.sdc``, ``rtu_shift.sdc``
     - the block's constraints in functional and scan shift mode
   * - ``rtu_scan.json``
     - scan chains in shift order, each flop with its polarity

Each timing view is written in a session that loads only its own corner, because with several corners loaded the
fast view takes the slow clock-to-output and hides hold misses. No driving cell is set on the clock ports while the
views are written, so your own clock driver is counted once. For a gate-level simulation or flat timing of the block
you also need the tile's netlist and SPEF from ``build/views/rtu_tile/``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - clock
     - period
     - insertion delay, pin to mean flop (SS / TT / FF)
     - domain
   * - ``clk``
     - 909 ps functional, 10 ns in scan shift
     - 689.4 / 501.6 / 397.2 ps
     - tiles, west and east strips, core side of the ring crossing
   * - ``ring_clk``
     - 10 to 19 ns, asynchronous to ``clk``
     - 124.4 / 86.9 / 66.1 ps
     - configuration ring in the north strip

Insertion delays are the late clock tree paths of a rising edge in release 1.2's Liberty views, at the smallest
input slew. The timing assumes
27 ps of setup and 8 ps of hold uncertainty on both clocks. The port budgets count from the block's mean flop arrival,
not from the ``clk`` pin, so drive the block's clock pins earlier than your own flops' clock by the insertion delay,
which the Liberty carries as the clock tree path. Flop skew across the top and the tiles, the spread of late flop
arrivals, is 94.5 ps at SS and 63.1 ps at FF (``make flat-timing-ss-eco``, ``flat-timing-ff-eco``, release run).

``ring_clk`` must not be slower than 19 ns. After a core reset the core holds its first status word for 64 ``clk``
cycles, which covers three ``ring_clk`` cycles of up to 19 ns, the time in which the ring can still take a request
that the reset dropped.

Drive ``rst_n`` and ``ring_rst_n`` from flops of their own clock, since each is synchronous at its pin. Hold ``rst_n``
low for at least two ``clk`` cycles. Hold ``scan_en`` low in functional mode.

Programming the ring
--------------------

Chain the engines' ``ring_out`` and ``ring_out_valid`` to the next engine's ``ring_in`` and ``ring_in_valid``. A
frame is six bytes: the hop count, the command (bit 7 set for a write, bits 6:0 the register index) and four data
bytes, least significant first. Send hop count ``n`` to reach engine ``n`` of the chain. A read comes back in the data
bytes at the end of the chain. Leave at most six idle ``ring_clk`` cycles between the bytes of a frame and at least
eight between frames, so that every engine finds the next frame again after a ring reset.

Bring the engine up with both clocks running:

1. Assert ``rst_n`` and ``ring_rst_n``, then release them.
2. Read ``STATUS`` (index 3) until it reads 3, that is, configuration valid and halted.
3. Write ``ROOT`` (index 1) with the byte address of the root node.
4. Write ``CONTROL`` (index 2) with ``run`` (bit 0) set. The halt ends and ``ray_ready`` can rise.

Write ``ROOT`` before ``CONTROL``, because each write carries the whole register set to the core. A ``run`` written
before ``STATUS`` reads 3 is lost, because the ring clears ``run`` when it answers the core's refresh. ``STATUS`` lags
the core by a few ``ring_clk`` cycles.

``ID`` (index 0) tells the releases apart. Its low byte is the functional revision: a part of release 1.0 or 1.1
reads ``0x52540001``, a part of release 1.2 reads ``0x52540002``. Read ``EAST_STALLS`` (index 7) only on a part of
revision 2 or later; an older part reads 0 there, as at every unused index. It counts the ``clk`` cycles in which
``leaf0``, ``leaf1`` or ``done`` offered a transfer that its ready refused, one count a cycle, wrapping at 2\ :sup:`32`.
A core reset clears it, and like the other counters it lags the core by a few ``ring_clk`` cycles. Its rise between
two reads over the ``clk`` cycles between them gives the share of cycles in which the intersection unit held the
engine back.

After a core reset alone, the engine has dropped its rays and stays halted. Wait until the node cache and the
intersection unit hold no work from before the reset, since slot tags are reused, then repeat steps 2 to 4. After a
ring reset alone, traffic goes on with the core's old configuration, but the ring registers are back at their reset
values, so write ``ROOT`` and then ``CONTROL`` again before any other write. Intake stops between the two writes,
because the first carries ``run`` cleared.

Scan
----

The block has 57 chains (``4 * 12 + 9``), all on the south edge. Shift them at 100 MHz with ``scan_en`` high, which
also holds the clock gates open. The lengths are those that the scan shift checks measured in the release run.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 20 18

   * - ports
     - chains
     - clock
     - flops a chain
     - pins, x (um)
   * - ``4t`` to ``4t + 3``
     - chains 0 to 3 of tile ``t`` (t = 0 to 11)
     - ``clk``
     - 2,664, 2,664, 2,663, 2,663
     - below the tile's column
   * - 48 to 51
     - top, west side, and core control
     - ``clk``
     - 2,486, 2,496, 2,496, 2,487
     - 1.9 to 41.3
   * - 52 to 55
     - top, east side and core control
     - ``clk``
     - 4,034, 4,034, 4,024, 4,025
     - 315.7 to 315.9
   * - 56
     - ring
     - ``ring_clk``
     - 256
     - 165.4 to 176.6

The block has 154,186 scan flops in its chains (26,338 in the top and 10,654 in each tile), and a full load takes
4,034 shift cycles, since the stack controllers' holding registers lengthen the east chains (release 1.1: 2,869). No
chain has a lock-up latch. The 28 spare flops are scan flops on no chain, with every input tied low.

The kit's scan flop has only an inverted output, and each flop feeds the next from it, so polarity alternates along a
chain. Counting positions from 0 at ``scan_in``, a flop at an even position stores the bit you shifted in and a flop
at an odd position stores its inverse. A chain of odd length ends on an inverter, so every chain passes its input to
its output unchanged after as many cycles as it has flops. ``rtu_scan.json`` lists every chain's flops in shift order
and marks their polarity.

Spare cells
-----------

Release 1.2 places 14 sets of spare cells for later metal-only changes where the top's control logic sits, after the flow's last repair. Every
input of a set is tied low by the set's own tie cell, no output is loaded, and no spare is used. A set holds 14 cells
of 1.79 um2 (25.1 um2 in all, 196 cells):

.. list-table::
   :header-rows: 1

   * - cell
     - in a set
   * - ``INVx2_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 2, 1
   * - ``BUFx4_ASAP7_75t_R``
     - 2
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2, 2
   * - ``AOI22x1_ASAP7_75t_R`` (a multiplexer with an inverter), ``AOI21x1_ASAP7_75t_R``
     - 1, 1
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop)
     - 2
   * - ``TIELOx1_ASAP7_75t_R``
     - 1

.. list-table::
   :header-rows: 1

   * - region
     - sets, at (x, y) um
   * - west strip
     - ``west_1`` to ``west_5`` at x 30, y 60, 180, 300, 420 and 540
   * - fetch arbiter
     - ``arbiter`` at (15, 280)
   * - core control, north strip
     - ``control_west`` at (60, 590), ``control_east`` at (230, 590)
   * - ring
     - ``ring`` at (100, 594)
   * - east strip
     - ``east_1`` to ``east_5`` at x 345, y 60, 180, 300, 420 and 540

The cells of a set are named ``spare_REGION_N_CELL`` and stand within a few micrometres of the set's place, as
``build/eco/rtu/reports/eco_spares.txt`` lists them. Every point of the west, east and north strips is within
100 um of a set by Manhattan distance (``make spare-check-eco``). The README counts the spares apart from the
function's cells.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains. The supply pins are vertical M7 straps
0.544 um wide that run the whole height of the core (y 1.07 to 601.57 um), 18 for ``VDD`` and 19 for ``VSS``. At the
regular pitch of 21.6 um they run from x = 7.08 um (``VSS``) and 7.75 um (``VDD``) to 352.68 and 353.35 um. One more
pair lies over the SRAM column at x = 367.08 um (``VDD``) and 367.75 um (``VSS``), and ``VSS`` has a last strap at
x = 374.28 um. Feed every strap from your grid on M8 along its length.

Power was measured at TT, on the top bench's workload run (``test=workload``, functional mode) with the final
netlist and its parasitics, by the power check of the top sign-off; each tile counts with the figure of its own
sign-off, on the tile bench's first run (``test=vectors``). SS and FF come from ``make power-breakdown`` on the same
netlists, parasitics and activity, with each corner's Liberty; the SRAMs have a typical view only, so their share
is the TT figure at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - figure
     - SS
     - TT
     - FF
     - source
   * - block power
     - 164.44 mW
     - 189.79 mW
     - 236.45 mW
     - top sign-off; ``make power-breakdown`` (run 26)
   * - supply current
     - 261 mA
     - 271 mA
     - 307 mA
     - the power above at 0.63, 0.70 and 0.77 V
   * - the top's own cells
     - 39.83 mW
     - 44.46 mW
     - 56.88 mW
     - the block power less the tiles and SRAMs
   * - 12 stack SRAMs (estimate)
     - 28.49 mW
     - 28.49 mW
     - 28.49 mW
     - 4.49 mW from the SRAMs' typical view, plus the 2 mW each that the limits add
   * - 12 tiles
     - 96.12 mW
     - 116.84 mW
     - 151.08 mW
     - 8.01, 9.74 and 12.59 mW each, on the tile bench's own vectors, not on the top's workload
   * - leakage of the top's own cells and SRAMs
     - 6.26 mW
     - 2.26 mW
     - 2.00 mW
     - ``make power-breakdown`` (run 26)
   * - peak current, dynamic drop
     - not measured
     -
     -
     -

Release 1.0 drew 257.1 mW at TT, 140.5 of them in the tiles and 61.2 in the SRAMs; release 1.1 gates the clocks of
the tiles' input registers and slab tester, the top's row registers and the SRAMs (``runs/18_power_recovery.rst``),
and drew 187.9 mW. Release 1.2 draws 1.9 mW more, in its top's own cells.
The activity comes from a simulation without cell delays, so glitch power is left out.

The static IR-drop limit of the block is 3% of the supply on each rail, shared as 1% inside the tile and 2% at the
top, because the drops of the two levels add. Both analyses take ideal supplies at their own level's pins (M5 for the
tile, M7 for the block), at TT (0.70 V) with the power above.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - tile (tile sign-off)
     - 1%
     - 0.20% (1.38 mV)
     - 0.22% (1.56 mV)
   * - top (top sign-off)
     - 2%
     - 1.08% (7.6 mV)
     - 1.19% (8.3 mV)
   * - block, sum of both
     - 3%
     - 1.28%
     - 1.41%

The sum adds the worst point of each level, so it bounds the block from above. The drop of your grid up to the M7
pins comes on top of the block's. Plan your grid for whatever your chip allows at the cells less the block's full
3% (21 mV at 0.70 V) less the 1.41% measured on ``VSS``, which leaves you 1.59% (11.1 mV).

Placement
---------

.. image:: images/rtu_eco.png
   :width: 480
   :alt: Floorplan of release 1.2's routed top with its strips, tiles, channels and SRAMs

The outline is 375.84 x 602.64 um (226,496 um2), with the west and east edges 1.603 times the others, and the
origin at the south-west corner. Inside are the twelve tiles (80.352 x 136.08 um each) in three columns and four rows,
with channels of 8.2 um between columns and 8.6 um between rows, and the twelve SRAMs (16.72 x 42 um) in two columns
in the east strip. The picture is drawn from the DEF of the release run by ``scripts/floorplan_picture.py``, as
``make eco-picture`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - pins
     - edge
     - layer
     - along the edge (um from the south-west corner)
   * - ``nret0_*``, ``nreq0_*``
     - west
     - M4
     - 189.5 to 241.0
   * - ``ray_*``
     - west
     - M6
     - 248.5 to 267.0
   * - ``clk``, ``rst_n``
     - west
     - M4
     - 298.7
   * - ``dist_*``
     - west
     - M6
     - 351.4 to 354.0
   * - ``nreq1_*``, ``nret1_*``
     - west
     - M4
     - 361.6 to 413.1
   * - ``leaf0_*``, ``leaf1_*``, ``done_*``
     - east
     - M6
     - 249.2 to 263.8
   * - ``ring_*``
     - north
     - M5
     - 74.2 to 75.1
   * - ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - 1.9 to 320.0, see Scan
   * - ``scan_en``
     - south
     - M7
     - 188.2
   * - ``VDD``, ``VSS``
     - 
     - M7
     - straps over the whole core, see Power

Signals are routed on M2 to M5 inside the tiles and on M2 to M7 at the top, and the supply grid uses M1, M2 and M4
to M7. The abstract blocks M1 to M7 over the whole outline. You may route over the block on M8 and M9 only, which it
leaves free (wire length 0 on both in the top sign-off).

Timing
------

The budgets below are the external delays of the block's constraints. Each counts from the block's mean flop arrival
of the port's clock, with 0 as the minimum (hold) delay. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see
10 fF. In functional mode the block keeps the rest of the period, less the 27 ps setup uncertainty and a 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - ports
     - clock
     - ``func`` (``clk`` 909 ps, ``ring_clk`` 10 ns)
     - ``shift`` (both clocks 10 ns)
   * - ``ray_*``, ``dist_*``, ``rst_n``
     - ``clk``
     - 410 ps
     - 4 ns
   * - ``nreq0_*``, ``nreq1_*``, ``nret0_*``, ``nret1_*``
     - ``clk``
     - 455 ps
     - 4 ns
   * - ``leaf0_*``, ``leaf1_*``, ``done_*``
     - ``clk``
     - 365 ps
     - 4 ns
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in`` and ``scan_out`` 0 to 55
     - ``clk``
     - 91 ps (idle)
     - 4 ns
   * - ``scan_in[56]``, ``scan_out[56]``
     - ``ring_clk``
     - 4 ns (idle)
     - 4 ns
   * - ``scan_en``
     - ``clk``, ``ring_clk``
     - held at 0
     - 4 ns against each clock, at that clock's flops and clock gates

Paths between ``clk`` and ``ring_clk`` stay inside the block and are bounded by 909 ps in the functional mode and by
one shift period (10 ns) in the shift mode, with hold not timed, because they pass two-flop synchronizers.

In scan shift ``scan_en`` is timed as an input, for setup and hold, at every scan flop and clock gate it reaches
(154,186 scan flops and 635 clock gates with the tiles', ``make scan-enable-ss-flat`` in the release run). When you
switch between shift and capture, change it 0 to 4 ns after the rising edge of ``clk`` and of ``ring_clk`` alike,
counted as every budget from the mean flop arrival. Its arrival counted from one clock at the other clock's flops is
bounded by one shift period. The shift constraints of release 1.1 hold it at 1 and time neither its setup nor its
hold.

The Liberty views hold, for every input, setup and hold against its clock, and for every output the clock-to-output
delay. They also hold each clock's insertion delay (clock tree path), minimum pulse width and minimum period, and the
pin capacitances. They have no path from an input to an output, because every port is registered. They leave out
power, path exceptions given with ``-through`` or ``-to`` (so they can be slightly tighter than the block), and the
shift mode. Time the shift mode from the netlist, the SPEF and ``rtu_shift.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - setup slack, ``func``
     - SS +2.84 ps, TT +123.0 ps, FF +185.0 ps
     - top sign-off
   * - hold slack, ``func``
     - SS +16.15 ps, TT +14.93 ps, FF +3.09 ps
     - top sign-off
   * - setup slack, ``shift``
     - SS +3,153.5 ps, from ``scan_en`` into a ring flop
     - top sign-off
   * - ``scan_en`` in ``shift``, top with tiles
     - setup at SS +3,272.6 ps, hold at FF +61.87 ps, at every scan flop and clock gate against each clock
     - ``make scan-enable-ss-flat``, ``scan-enable-ff-flat``, release run
   * - port register skew from the mean, ``clk``
     - 24.5 ps at SS (limit 45.5 ps)
     - top sign-off
   * - tile setup and hold
     - +25.9 ps at SS, +6.8 ps at FF
     - tile sign-off
   * - flat timing, top with tiles
     - SS setup +4.81 ps, hold +12.85 ps; FF setup +186.92 ps, hold +3.70 ps
     - ``make flat-timing-ss-eco``, ``flat-timing-ff-eco``, release run

The SRAMs have a typical-only timing view, derated by 10% both ways in the block's constraints. Slack on any path
through an SRAM, and the SRAMs' share of power and IR drop, are therefore estimates. The Liberty's port arcs do
not pass through an SRAM.

Open items
----------

``signoff/pending`` is empty: both levels of release 1.2 are SIGNOFF PASS under ``--release`` and every own check
passes (release run). The top's setup at SS has little margin: +2.84 ps at ``nret1_data[155]`` into the skid entry of
``nret1`` (top sign-off), so time your paths into the node return ports with the block's Liberty view.

The fetch arbiter's fairness bound (no pending slot waits more than 48 grant cycles) has no goal in the sign-off
limits, because it is counted inside the arbiter, at its pending bits and grant cycles, which no port shows. What
holds it is the arbiter's fairness assertion, active in every bench run on the RTL, sign-off's included (its
gate-level runs do not carry it), and the fairness check among the own checks of ``make signoff``, which reads
``FIGURE grant_wait_max`` 46 at 12 tiles and 46 at 14 tiles from the probe benches (release build). Peak current
and dynamic drop have not been measured, and every figure that rests on the SRAMs' typical view is an estimate.
