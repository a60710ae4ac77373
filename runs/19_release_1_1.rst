Release 1.1
===========

This was the first build of release 1.1. It missed flat timing at SS, and release 1.1 was built again with the fix
as commit ``9de1eef`` (:doc:`20_release_1_1_all_checks`).

The release build is that of commit ``d5744c3``, made by ``make signoff THREADS=8`` in a new clone of main with
``build`` linked to an empty folder under ``/var/cache``, beside the locked limits. The record was then renewed on
that build in runs of its own, and both levels were then run under ``--release`` on it. Release 1.1 is commit
``10760bb``, the commit of the renewed record; it changes no input of the build, so the build stands for it. The
steps, in order:

1. ``make signoff THREADS=8 SIGNOFF_ARGS="--release --record"`` at ``d5744c3`` (04:43 to 05:24 UTC). The builds
   passed (tile 102 s, top 1,096 s). Both sign-off runs stopped at once with ``SIGNOFF ERROR: CI and releases compare
   figures with the record; write it in a run of your own``: the record cannot be written in a release run. The
   own checks ran on the build: 13 passed, and flat timing at SS failed (below).
2. ``signoff run signoff/rtu_tile.toml --record --only power,routing,size,placement`` on the same build, committed as
   ``d1a8021``. The tile's power moved from 11.71 to 9.74 mW and its wire length by 2.3%, past the record's 2%.
3. ``signoff run -j 8 signoff/rtu_tile.toml --out build/signoff/rtu_tile --release``, the command of ``make
   signoff``, in the same clone after pulling ``d1a8021``: SIGNOFF PASS, 28 checks passed, in 13 min
   (``runs/excerpts/rtu_tile_whole_1_1.txt``).
4. ``signoff run signoff/rtu.toml --record --only power,size,placement,routing``, after the tile's whole run so that
   each tile counts with its 9.74 mW, committed as ``10760bb``: power 187.8 mW.
5. ``signoff run -j 8 signoff/rtu.toml --out build/signoff/rtu --release`` in the same clone after pulling ``10760bb``
   (from 05:51 UTC): SIGNOFF PASS, 30 checks passed, in 2 h 13 min; goals 3 of 3 (power 187.8 mW against 231), record
   19 of 19 (``runs/excerpts/rtu_whole_1_1.txt``).

A slip during step 5: ``make floorplan-picture`` was started in the release clone without ``THREADS=8``, and since
the thread count is part of every layout stage's stamp it began to rebuild the tile, and then the top, at four
threads (05:56 to 05:58 UTC). It was stopped at the top's placement. The tile it wrote at four threads was compared
with the release build first: its LEF, Liberty views, DEF, netlist, parasitics and database were byte-identical, and
its stream differed only in the header's date. The release build's tile folder and the top's first three stages
were then put back from a copy taken at 05:13 UTC, so every file of the build is again the one that the flow wrote
at eight threads. The top's run had started five minutes before; it read the tile's files in that window only as
they were, identical in content.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - result
   * - build of both levels
     - passed (tile 102 s, top 1,096 s)
   * - ``rtu_tile`` whole run under ``--release``
     - SIGNOFF PASS, 28 checks passed; goals 3 of 3 (power 9.74 mW against 10.5, latency 14, area 10,934 um2);
       record 16 of 16 figures within 2%
   * - ``rtu`` whole run under ``--release``
     - SIGNOFF PASS, 30 checks passed; goals 3 of 3 (power 187.80 mW against 231); record 19 of 19
   * - own checks (step 1)
     - 13 passed, 1 failed: flat timing at SS

Figures of the tile's run: setup +25.85 ps at SS, hold +6.77 ps at FF, IR drop 0.22% (1.56 mV) on VSS, clock slew 31.6
ps at TT, port register skew 12.4 ps at SS, 100% of lines and 98.6% of branches covered, mutants 28 of 30 (one more
proved equivalent) and 20 of 20. Figures of the top's run: setup +0.14 ps at SS, +130.5 ps at TT and +194.1 ps at FF;
hold +14.0, +17.7 and +5.73 ps (release 1.0: +0.87 ps at FF); IR drop 0.93% (6.5 mV) on VDD and 0.99% (6.9 mV) on VSS;
0 router and DRC violations; clock slew 33.6 ps at TT; port register skew 34.3 ps at SS; mutants 29 of 30 and 18 of 20.

Own checks on the release build (step 1):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing, SS
     - failed: setup -9.03 ps at 30 input ends (TNS -118.41 ps); hold +18.97 ps, flop skew 83.0 ps late and 65.6 ps
       early
   * - flat timing, FF
     - passed: setup +186.47 ps, hold +6.46 ps, skew 51.7 and 39.4 ps
   * - SLVT share
     - passed: tile 7.38% of 43,656 logic cells, top 17.01% of 130,701
   * - routed floorplan
     - passed: tile utilization 68.6%, channels 8 to 10 um
   * - scan shift
     - passed: tile 4 of 4 chains, top 57 of 57
   * - four-state reset
     - passed at both levels
   * - final-netlist equivalence
     - proved: tile 42,755 points, top 93,712
   * - views and view check
     - passed: tile within 3.05 ps of 2,706 arcs, top within 3.11 ps of 7,648 arcs, both LEFs equal to their DEFs
   * - fairness
     - passed: ``grant_wait_max`` 46 at 12 and at 14 tiles (bound 48)
   * - each kit cell once in each stream
     - passed: tile 238 cells, top 309 cells, every kit cell's shape count as in the kit

Flat timing at SS
-----------------

The 30 failing ends are all inputs of the first node return port into the skid buffer (``nret0_data`` to
``u_skid_buffer0.gen_entry[k].data_value``), the same ends that are the top's worst in sign-off's own slack check.
Flat timing counts port budgets from the flop nearest the mean arrival of all 148,740 flops, which is a tile flop
behind a ray-file clock gate at 706 ps, while the capturing skid-buffer flops are clocked at 605 ps. The tile's new
clock gates put 3,345 of each tile's 10,654 flops behind a gate, so the tiles' flops, six in seven of the block's, and
the reference with them, came later than the top's own. Sign-off's block-level reference reads the tiles through
their timing views and keeps the top's ends at +0.14 ps.

The flow trims the tiles' clock arrival in the routed ECO by the cell in front of each tile's clock pin
(``settings(eco,block_clock_cell)``). Release 1.0 took a ``BUFx4`` there to delay the tiles. Two runs of the ECO
and finish stages on a copy of the release build, followed by flat timing and by sign-off's slack and electrical
checks, gave:

.. list-table::
   :header-rows: 1

   * - tile clock cell
     - flat SS setup
     - flat SS hold
     - flat FF hold
     - top setup SS (sign-off)
     - top hold FF (sign-off)
   * - ``BUFx4_ASAP7_75t_SL`` (release build)
     - -9.03 ps
     - +18.97 ps
     - +6.46 ps
     - +0.14 ps
     - +5.73 ps
   * - ``BUFx8_ASAP7_75t_SL``
     - -0.73 ps
     - +18.97 ps
     - +6.43 ps
     -
     -
   * - ``BUFx16f_ASAP7_75t_SL``
     - +3.56 ps
     - +16.30 ps
     - +6.43 ps
     - +1.23 ps
     - +6.39 ps

Commit ``d9c9b79``, after the release, sets the ``BUFx16f``. It was not in a whole sign-off run, and release 1.1 does
not carry it. ``signoff/pending`` lists the miss of the release build.

Power
-----

The power at TT is sign-off's, with the workload run's activity for the top and the tile bench's first run
(``test=vectors``) for the tile; SS and FF come from ``make power-breakdown`` with the same activity and the TT
parasitics, the SRAMs at their typical view (estimates).

.. list-table::
   :header-rows: 1

   * - level
     - SS (mW)
     - TT (mW)
     - FF (mW)
     - release 1.0 at TT (mW)
   * - ``rtu_tile``
     - 8.01
     - 9.74
     - 12.59
     - 11.71
   * - ``rtu`` with tiles and SRAMs
     - 162.39
     - 187.80
     - 233.82
     - 257.09

The reports are ``runs/excerpts/power_1_1_LEVEL_CORNER.txt``; at TT each equals sign-off's figure to 0.000%. At SS
the leakage is 0.27 mW in the tile and 5.7 mW in the top's own cells and SRAMs.

Not done
--------

The release build does not carry the
flat-timing fix, and no whole sign-off run was made of a build that does. CI was run by hand on commit ``d9c9b79``,
from a clean clone with an empty build folder and an empty HOME: 52 checks passed, 0 failed, in 52 minutes beside the
top's release run, flat timing at SS among them at +3.56 ps. Peak current and dynamic drop are not measured, and the
SRAM figures are estimates.
