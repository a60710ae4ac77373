Power breakdown of release 1.0
==============================

Release 1.0 (commit ``ba166c6``) was rebuilt with ``make THREADS=8`` into an empty build folder, and sign-off's power
check was run on each level (``signoff run --only power``). Both figures equal the release run's: 11.708 mW for the
tile on the tile bench's first run (``test=vectors``), and 116.60 mW for the top's own cells and SRAMs on the
workload run (``test=workload``). A power-only run counts each tile at its Liberty power, which is zero, so the
block's 257.09 mW is that figure plus twelve times the tile's 11.708 mW, as a whole run counts them.

``scripts/power_breakdown.py`` (``make power-breakdown LEVEL=tile|top CORNER=TT|SS|FF``) reads the same database,
extracted parasitics and activity file as that check, recomputes each instance's power in OpenROAD, and sorts it
by unit and by class. A flop's clock-pin share is its power again with the toggle rates of its data pins (D, SI,
SE, Q, QN) set to zero. At TT the total must equal sign-off's figure within 0.5%: both levels agree to 0.000%, and
the per-instance powers equal sign-off's own table. The script fails on a missing file or report entry, an
instance with no class, a line it cannot read, a total off sign-off's figure, or an empty table; its unit check
(``tests/unit/power_breakdown``) feeds it such inputs and passes 29 of 29.

The reports are ``runs/excerpts/power_1_0_LEVEL_CORNER.txt``.

By class at TT
--------------

.. list-table::
   :header-rows: 1

   * - class
     - tile (mW)
     - top (mW)
   * - clock tree buffers and clock gates
     - 2.25
     - 10.90
   * - flops' clock pins
     - 4.65
     - 17.38
   * - flop data
     - 1.78
     - 2.05
   * - combinational logic
     - 2.37
     - 2.52
   * - repeaters and buffers on long nets
     - 0.66
     - 22.56
   * - SRAM reads and writes (Liberty)
     -
     - 37.20
   * - SRAM allowance of the limits (2 mW each)
     -
     - 24.00
   * - hardened tiles (12 x 11.708)
     -
     - 140.50
   * - total
     - 11.71
     - 257.09

Leakage is 0.03 mW in the tile and 2.2 mW at the top at TT. At SS it is 0.23 and 6.0 mW, so the fast-threshold share
costs little at the corner that sign-off's power check uses.

Ten largest contributors and their cause
----------------------------------------

Tile:

1. Logic gates of the slab tester, 2.33 mW. The tester's inputs change on idle cycles, since the current child and
   every pipeline register load on every clock.
2. Leaf clock buffers, 1.73 mW. Most of them drive flops that no clock gate stops.
3. The row-bus input register ``in_q_data``, 0.70 mW of clock pins. It loads on every cycle, though a node or ray
   arrives on 35% of them.
4. Node buffer entries, 0.46 mW of data power. Their clocks are gated, but their inputs follow the input register.
5. The tester's step registers, 0.36 mW of clock pins. The tester holds a valid child on 75% of the cycles, and
   its stages are clocked on all of them.
6. Timing-repair buffers, 0.32 mW.
7. ``in_q_data``, 0.26 mW of data power, from the bus's own toggling.
8. The tester's reference pipeline, 0.23 mW of clock pins (as 5).
9. Input port buffers, 0.23 mW.
10. Upper clock tree, 0.23 mW.

Top:

1. The 12 tiles, 140.5 mW (above).
2. The stack SRAMs' Liberty power, 37.2 mW. The macro's view charges 1.345 pJ on each clock edge whatever its
   enable, and its clock is never gated, while its enable is high on 8% of the cycles.
3. The SRAM allowance, 24.0 mW, a fixed figure of the limits.
4. Repeaters on the long nets, 18.6 mW. Most lie on the four row buses of 568 bits, which run past three tiles.
5. Leaf clock buffers, 7.1 mW.
6. The row registers ``row_data``, 2.87 mW of clock pins. All four load on every cycle and follow the first return
   port's data when no transfer goes to their row, so their buses toggle with every return.
7. Logic gates, 2.46 mW.
8. The stack controllers' t-max copies, 2.30 mW of clock pins. They load on every cycle, mostly with their own
   value.
9. Slew-repair buffers, 1.88 mW.
10. Upper clock tree, 1.63 mW.

At the other corners
--------------------

With the same activity and TT parasitics, and the tile at its own figure at that corner:

.. list-table::
   :header-rows: 1

   * - level
     - SS (mW)
     - TT (mW)
     - FF (mW)
   * - ``rtu_tile``
     - 9.49
     - 11.71
     - 15.13
   * - ``rtu`` with tiles and SRAMs
     - 223.7
     - 257.1
     - 313.7

The SRAM has a typical view only, so its share at SS and FF is the TT figure and the totals are estimates.

What follows
------------

The largest causes that the design can change are the ungated clocks of registers whose data only matters with a
valid (tile input, tester stages, top row registers) and the SRAM clock. :doc:`18_power_recovery` records the
changes and their figures.
