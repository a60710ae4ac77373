Run 22: release 1.2 built, CI by hand and the ECO record
========================================================

Release 1.2 is release 1.1's tile and release 1.1's top changed by the functional ECO of :doc:`21_release_1_2_eco`:
``ID`` reads ``0x52540002`` and the ring's new register ``EAST_STALLS`` (index 7) counts the ``clk`` cycles in which
an east port offered a transfer that its ready refused. This run built release 1.1 from the locked sources in a new
clone, applied the ECO, ran CI by hand, wrote the ECO configuration's record and ran the own checks of the ECO top
that CI does not run. **The release run, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, was not made**: the
record's constraint audit took longer than the time left for it (below), so release 1.2 is not yet signed off.

Steps (2026-12-24, UTC), each in a new clone of main with ``build`` linked to an empty folder under ``/var/cache``
and an empty HOME for CI:

1. CI by hand, ``bash .ci/run``, at commit ``067a1f1`` (19:31 to 21:17, 6,349 s). Its layout lane built both levels
   of release 1.1 and the ECO at ``THREADS=8`` into the clone's build folder, which steps 3 and 5 use. 70 checks
   passed and one failed: the routed check of the ECO top counted the 28 spare flops as scan flops missing from
   the chains. Commit ``dce0093`` takes the spares out of that count and gives them a verdict of their own (on no
   chain, every input tied, output unloaded): on this build it passed (55 passed), and it failed with a chain flop
   listed as a spare.
2. CI by hand at commit ``dce0093`` in a second clone (20:46 to 22:36, 6,622 s): 71 passed, 0 failed, while steps 1
   and 3 shared the 15 cores. The longest lane ran the patched benches (4,156 s) and then the fairness check on
   the patched RTL (2,451 s); each builds its benches in the simulator, 10 to 20 minutes a bench.
3. ``signoff run -j 8 signoff/rtu_eco.toml --record --only bench,slack,exceptions,constrained`` on step 1's build
   (from 20:14), for the ECO figures that ``runs/signoff.csv`` did not yet hold: the bench's, the slack, the period, the
   timed and excepted endpoints, the exceptions and the bounded delays. The other six figures were recorded on the same
   ECO database in run 21's release build (commit ``2c08dce``). It ended at 00:29 (25 December): bench 16 of 16, slack
   36 of 36, exceptions 3 of 3 and constrained 19 of 19 passed, and 11 figures were written
   (``runs/excerpts/rtu_eco_record_run22.txt``): setup +0.584 ps at SS, hold +6.721 ps at FF, 102,224 timed endpoints, 6
   exceptions over 684 endpoints (release 1.1: 101,794 and 556; the new crossing's 32 bits and the new registers add
   them), 6,101 bench cycles. The constraint audit behind the exceptions and constrained checks took 15,302 s, against
   7,354 s in run 20, while steps 1, 2 and 4 shared the cores for most of it.
4. CI by hand at commit ``e525fac``, which puts the fairness checks in lanes of their own beside the benches, in a
   third clone (23:31 to 00:37, 3,973 s): 71 passed, 0 failed, while step 3's audit shared the cores. The longest
   lane was the patched benches' (3,958 s); the fairness checks took 1,193 and 2,408 s in their own lanes.
5. ``make base-check views-eco view-check-eco gds-cells-eco THREADS=8`` on step 1's build (23:30 to 23:37), the own
   checks of the release run that CI does not run, but for ``views-tile``, which was not run.
6. ``signoff run -j 8 signoff/rtu_eco.toml --only frozen,goals`` on step 1's build, with the clone at commit
   ``20a510e`` (00:38 to 00:44): frozen PASS, 7 of 7 items (ports, pins, pin order, outline, placement and clock
   tree unchanged against release 1.1's routed top but for the listed exceptions, and no exception unused); the
   ECO's goals passed at 967 cells added, 129 removed, none resized or moved and 1,376 nets routed again, against
   the plan's 1,100, 200, 0, 0 and 3,000. The limits' three goals on bench, size and power errored, since this run
   measures none of those figures (``runs/excerpts/rtu_eco_frozen_run22.txt``).

Results on step 1's build
-------------------------

The rebuilt base is release 1.1's: ``make base-check`` found each level's synthesized netlist, final netlist and
final DEF with the SHA-256 of release 1.1's build (6 passed). The ECO stage gave the development layout's results
of run 21 again: flow setup +0.6 ps at SS, hold +19.0 ps at SS and +6.1 ps at FF, 771 function cells and 196 spare
cells placed, 129 cells removed.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - check (where it ran)
     - release 1.2 (this build)
     - release 1.1 (run 20)
   * - flat timing SS, top with tiles (CI, step 2)
     - setup +2.48 ps, hold +15.41 ps
     - setup +3.56 ps, hold +16.30 ps
   * - flat timing FF (CI, step 2)
     - setup +191.17 ps, hold +6.21 ps
     - setup +191.51 ps, hold +6.43 ps
   * - flop arrival spread, top and tiles, SS / FF (CI)
     - 82.29 and 62.95 / 48.91 and 38.86 ps (limit 120)
     - 82.6 and 63.2 / 49.1 and 39.0 ps
   * - ECO sign-off slack, setup and hold at SS / TT / FF (step 3)
     - +0.58 / +128.7 / +195.2 ps; hold +13.7 / +17.7 / +6.72 ps
     - +1.23 / +130.4 / +195.2 ps; hold +13.9 / +17.7 / +6.39 ps
   * - scan shift, top (CI)
     - 57 of 57 chains; chain 56 (``ring_clk``) 256 flops
     - 57 of 57; chain 56 224 flops
   * - four-state reset, top (CI)
     - 20 passed
     - 20 passed
   * - final netlist against the patched RTL (CI)
     - proved, 94,225 compare points
     - 93,712 against release 1.1's RTL
   * - SLVT share, top (CI)
     - 16.97% of 131,539 logic cells
     - 17.01% of 130,701
   * - routed floorplan, ECO top (CI, step 2)
     - 55 passed, with the 28 spare flops on no chain
     - 54 passed
   * - spare reach (CI)
     - 18 passed; farthest point 94.7 um from a set (north strip), reach 100 um
     - no spares
   * - views and view check (step 5)
     - top within 3.11 ps of 7,648 arcs at SS, 3.02 at TT, 2.14 at FF; LEF equal to the DEF
     - within 3.11 ps of 7,648 arcs
   * - each kit cell once in the stream (step 5)
     - tile 238 cells, top 309 cells
     - 238 and 309
   * - fairness on the patched RTL (CI)
     - ``grant_wait_max`` 46 at 12 and at 14 tiles (bound 48)
     - 46 and 46

Flat timing's setup at SS is 1.08 ps below release 1.1's, at the same ``nret0_data`` input ends, whose budget counts
from the flop nearest the mean clock arrival; the ECO's new flops and leaf buffers move that mean.

Not done
--------

The release run of 1.2 (``make signoff THREADS=8 SIGNOFF_ARGS=--release``: the tile's and the ECO top's whole sign-off
under ``--release`` and the 17 own checks) was not made, so release 1.2 has no SIGNOFF PASS yet. The ECO top's whole
sign-off, whose constraint audit alone took 2 h 3 min in run 20, and the tile's run need about three hours on an idle
machine. The record's audit in step 3 ran beside the CI runs and took 4 h 15 min, so a release run on a shared machine
can need five hours. The tile's whole sign-off under ``--release`` passed on this ECO's first release build, in run 21's
release clone at commit ``ed4ad89`` (28 passed, setup +25.85 ps, hold +6.77 ps at FF, power 9.7363 mW); its build is
unchanged, but that is not the release run, and its log, kept under ``/var/cache``, was lost with that machine and is
not committed.
