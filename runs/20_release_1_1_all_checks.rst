Release 1.1 with every check passing
====================================

The first build of release 1.1 (:doc:`19_release_1_1`, commit ``10760bb``) signed off at both levels but missed one
own check, flat timing at SS, by 9.03 ps. Commit ``d9c9b79`` mended it in the routed ECO of the top, and this run
builds and signs off a release that carries the fix. Release 1.1 is now commit ``9de1eef``. Commit ``10760bb`` stays
in the history as the first build, and its records are kept.

The run was made in a new clone of main beside the locked limits, with ``build`` linked to an empty folder under
``/var/cache``, in these steps (2026-12-24, UTC):

1. ``make THREADS=8 build/rtu_tile/finish.def build/rtu/finish.def`` at commit ``8f41634`` (09:24 to 09:44). Both
   levels were built from synthesis to GDS with the routed ECO.
2. ``signoff run signoff/rtu_tile.toml --record --only power,routing,size,placement`` on that build. It wrote the
   figures that ``runs/signoff.csv`` already held, because the tile's build equals that of run 19 file for file
   (DEF, netlist and SPEF have the same SHA-256).
3. ``signoff run -j 8 signoff/rtu_tile.toml --out build/signoff/rtu_tile --release``: SIGNOFF PASS, so that the top's
   record counts each tile with the figure of its own whole run.
4. ``signoff run signoff/rtu.toml --record --only power,size,placement,routing``, committed as ``9de1eef``: power
   187.91 mW (was 187.80), cell area 19,999.9 um2, wire length 2.71145e6 um.
5. ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in the same clone after pulling ``9de1eef`` (10:48 to 13:18).
   The build parts found both levels up to date, since the commit changes only ``runs/signoff.csv``. The command
   then ran both levels' whole sign-off and the 14 own checks.

No other target ran in the clone while step 5 ran. ``make power-breakdown`` for the top at TT, SS and FF ran beside
it on the record run's folder (step 4), which holds the same database, parasitics and activity.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - result
   * - build of both levels (step 5)
     - up to date (tile 1 s, top 2 s); built in step 1
   * - ``rtu_tile`` whole run under ``--release``
     - SIGNOFF PASS, 28 checks passed, in 784 s (``runs/excerpts/rtu_tile_whole_run20.txt``)
   * - ``rtu`` whole run under ``--release``
     - SIGNOFF PASS, 30 checks passed, in 7,367 s; goals 3 of 3 (power 187.91 mW against 231), record 19 of 19
       (``runs/excerpts/rtu_whole_run20.txt``)
   * - own checks
     - 14 passed, 0 failed (``runs/excerpts/make_signoff_run20.txt``)
   * - ``make signoff``
     - exits 0, in 2 h 31 min

The tile's figures equal those of run 19: setup +25.85 ps at SS, hold +6.77 ps at FF, power 9.74 mW. The top's
figures against run 19, whose build lacked the fix:

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (``10760bb``)
     - this run (``9de1eef``)
   * - top setup, SS / TT / FF
     - +0.14 / +130.5 / +194.1 ps
     - +1.23 / +130.4 / +195.2 ps
   * - top hold, SS / TT / FF
     - +14.0 / +17.7 / +5.73 ps
     - +13.9 / +17.7 / +6.39 ps
   * - flat timing SS, setup and hold
     - -9.03 ps (30 ends failing), +18.97 ps
     - +3.56 ps, +16.30 ps
   * - flat timing FF, setup and hold
     - +186.47 ps, +6.46 ps
     - +191.51 ps, +6.43 ps
   * - flop skew, top and tiles, late and early (SS / FF)
     - 83.0 and 65.6 / 51.7 and 39.4 ps
     - 82.6 and 63.2 / 49.1 and 39.0 ps
   * - power at TT, block
     - 187.80 mW
     - 187.91 mW
   * - power at SS and FF, block
     - 162.39 and 233.82 mW
     - 162.49 and 233.97 mW
   * - IR drop, VDD and VSS
     - 0.93% and 0.99%
     - 0.93% and 0.99%
   * - clock slew, port register skew
     - 33.6 ps, 34.3 ps
     - 33.6 ps, 34.3 ps

The larger clock cell in front of each tile (``BUFx16f_ASAP7_75t_SL`` in place of ``BUFx4_ASAP7_75t_SL``) brings
the tiles' flops earlier, and flat timing's reference with them, which is what the SS setup needed. It costs
0.11 mW at TT in the clock tree. The top's setup at SS is still thin, at an ``nret0_data`` input end into the first
skid buffer.

Own checks of this run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing, SS and FF
     - passed, as in the table above
   * - SLVT share
     - passed: tile 7.38% of 43,656 logic cells, top 17.01% of 130,701
   * - routed floorplan
     - passed: tile utilization 68.6%, channels 8 to 10 um, 54 checks
   * - scan shift
     - passed: tile 4 of 4 chains, top 57 of 57
   * - four-state reset
     - passed at both levels (2 and 20 checks)
   * - final-netlist equivalence
     - proved: tile 42,755 compare points, top 93,712
   * - views and view check
     - passed: tile within 3.05 ps of 2,706 arcs, top within 3.11 ps of 7,648 arcs, both LEFs equal to their DEFs
   * - fairness
     - passed: ``grant_wait_max`` 46 at 12 and at 14 tiles (bound 48), 12 bench runs passing
   * - each kit cell once in each stream
     - passed: tile 238 cells, top 309 cells

The power breakdowns of the top at TT, SS and FF were made again on this build
(``runs/excerpts/power_1_1_top_TT.txt`` and the SS and FF files). At TT the total equals sign-off's 187.91 mW to
0.000%. The tile's breakdowns of run 19 stand, since its build is unchanged. The floorplan and routed pictures in
``doc/images`` were drawn from this build, the routed ones 600 pixels wide.

Not done
--------

Peak current and dynamic drop are not measured, and every figure through the SRAMs rests on their typical-only view
and is an estimate. CI was last run by hand on commit ``d9c9b79`` (52 passed). It was not run by hand to the end on the
release commit, whose changes since then are the routed ECO's slew-repair table (which this build ran), the record,
documents, pictures and the layout picture's exit status: a run by hand on the documents' commit was started and
stopped after a minute, to land within the time at hand. ``make flat-timing-ss`` also ran once in the clone before
step 5, beside step 4, and gave the figures that step 5 gave.
