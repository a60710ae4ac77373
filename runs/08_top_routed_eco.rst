Routed ECO at the top
=====================

Cause of the top's setup misses
-------------------------------

The routed top of run 08 (commit ``aa2f3f1``) missed setup at 1,394 endpoints, 1,249 of them on input ports into
the west strip (``nret0_data`` into the skid buffer, ``ray_data`` into the intake). The worst paths were full of
hold buffers::

    455.0 1125.3 ^ input external delay
    ...   nreq0_ready (in)
     28.8 1213.4 ^ hold53883/Y (HB1xp67_ASAP7_75t_R)
     32.9 1271.2 ^ hold54548/Y (HB1xp67_ASAP7_75t_R)
     38.1 1364.7 v hold82360/Y (BUFx2_ASAP7_75t_R)
    ...
    -47.5   slack (VIOLATED)

On the same paths, hold had tens of picoseconds in hand: every one of the 1,500 ends that missed setup, timed with
the budgets read again on the extracted routes, had at least 20 ps of hold slack, most 40 to 80 ps
(``ray_data[35]``: +76.8 ps at FF, +210.8 ps at SS). The hold repairs before detailed routing had judged port paths
against the budgets' reference register as the SDC chose it when the stage was loaded, that is from clock
latencies without wires, and on estimated wires.

A second cause was that each stage read the SDC once at load. The port budgets' reference register is the flop
nearest the mean clock arrival, and without parasitics that was a gated flop in tile column 5's control that sits
12 ps early at FF once the tree's wires count. Sign-off chooses it on extracted wires.

Fix
---

A new stage ``eco`` (``flow/eco.tcl``) runs between ``route`` and ``finish``. It extracts the routes, reads the SDC
again, and then:

1. removes each hold buffer on a path that misses setup where the worst hold slack through it, less its slow
   setup delay, keeps 10 ps (``eco,hold_margin``);
2. swaps the hold buffers that stay for faster cells of no greater width where hold keeps the margin;
3. gives each hold miss below 3 ps one delay cell, the smallest of HB1 to HB4 that keeps the margin;
4. sizes up the driver of each net over the slew limit;
5. routes only the nets that changed, with every unchanged cell locked.

The resizer's own hold repair on the extracted routes was tried first for step 3: for three misses it added 2,302
buffers and resized 553 cells, and setup fell to -89.9 ps on a new buffer pair. Its design repair, tried for step 4,
read 1,014 slew misses from its estimates and added 8,482 buffers, so it was stopped. Both were replaced by the
steps above. ``finish`` now also reads the SDC again after extraction, and a stage loaded from ``eco`` counts its
clock tree as built (without that, the first ``finish`` report read -465 ps with ideal port clocks).

On the routed database of run 08 the first version (steps 1 and 2) took setup from -51.2 ps (TNS -22,168 ps) to
-18.0 ps (TNS -131.7 ps) and hold to +3.9 ps SS and +4.1 ps FF, with 1,555 buffers removed, 850 swapped and 0
router violations.

The build that followed also carried one more M7 supply pair over the SRAM column (see below). Its route stage came
out better than run 08 (global route -32.4 ps against -39.1 ps, TNS -169 ps against -7,613 ps), and the ECO had
less to do: 44 buffers removed, 16 swapped, one delay cell, three drivers sized up.

IR drop
-------

The first whole sign-off run of the top read 2.46% static drop on VDD (17.2 mV) at the SRAMs of the east strip,
x = 366 um. The regular M7 pitch of 21.6 um put its last VDD strap at x = 353.1 um on a 375.8 um die, so those
SRAMs were fed over M6 alone. One more M7 pair at offset 366 um lies over the SRAM column now.

A sign-off run on the build of run 09 that started before the tile's own run had ended read 1.14% on VDD, with
the tiles at their Liberty power. The whole run after the tile's run counts each tile with its 11.71 mW and reads
2.36% on VDD and 2.37% on VSS, 16.6 mV at tiles 5 and 7 (rows 1 and 3), against 3.7 mV at tiles 2, 6 and 10 of
row 2. This miss is open. Two trial builds, made outside the repository at 4 threads and judged by
``signoff run --only ir``:

.. list-table::
   :header-rows: 1

   * - grid change
     - IR drop VDD / VSS
     - setup after ``finish`` (ps)
   * - none (run 09, 8 threads)
     - 2.36% / 2.37%
     - +0.4
   * - M7 pitch 10.8 um instead of 21.6 um
     - 1.97% / 1.98%
     - -45.2
   * - M6 pitch 5.4 um instead of 10.8 um
     - 1.44% / 1.45%
     - -103.2

A denser M7 grid passes by 0.03 points only. Denser M6 straps, which cross the tiles' M5 supply pins, cut the drop
by a third, so the current's way from M6 into the tiles sets most of it. Both trials lost setup, the M6 one by
100 ps, since the top crosses the tiles on M6 and M7 alone. M6 straps added over the tiles only, in the tiles'
macro grid, are the next trial.

Result
------

.. list-table::
   :header-rows: 1

   * - routed top (layout flow's extraction)
     - setup (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - router violations
     - logic area (um2)
   * - run 08, ``route``
     - -47.5
     - -17,124
     - -14.1 / -2.4
     - 0
     - 20,516
   * - run 09, ``route``
     - -31.5
     - -150.5
     - +2.5 / -2.1
     - 0
     - 
   * - run 09, ``eco`` and ``finish``
     - +0.4
     - 0
     - +5.2 / +6.1
     - 0
     - 19,656

The top's whole sign-off run on this build (``runs/excerpts/rtu_whole_2.txt``, 105 minutes) passes 27 checks,
with setup +2.5 ps and hold +4.6 ps, and fails two: static IR drop (below) and clock slew at TT, 68.9 ps against
60 ps at 16 of 21,116 clock pins, all control flops of tile 7 in the east strip. The clock slew miss has not been
read further. The constraint audit, which had stopped at the one-hour time-out in the first whole run with 827 of
1,911 ports done, ends in this run at a patience of 9.

Own scripts on run 09: flat timing passes setup at SS (+0.77 ps) and everything at FF (hold +6.15 ps), and misses
hold at SS by 6.86 ps at 3 port ends (flat timing's own port reference). Flop skew 71.3 ps SS and 57.5 ps FF, SLVT
share 15.88% at the top, final netlists equal to the RTL at both levels, 57 of 57 top chains and 4 of 4 tile chains
shift, four-state reset passes at both levels. The routed floorplan check failed once on top chain 49, whose
``scan_out`` the route stage's repair had hung on a buffer of its own; the check now accepts that form (it still
fails on swapped ports) and passes 54 of 54.

Not read: the tile's views were not compared with flat timing beyond the script above, and the ECO's margin of
10 ps was not tried at other values.
