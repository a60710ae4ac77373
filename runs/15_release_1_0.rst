Release run of commit 97f5795
=============================

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a new clone of main at commit
``97f5795``, with ``build`` linked to an empty folder. It rebuilt both levels from synthesis to GDS with the
routed ECO, ran ``signoff run`` whole on the tile and on the top, and then the twelve own checks. Its
``runs/signoff.csv`` is the one committed with this record, and ``runs/excerpts/rtu_tile_whole.txt`` and
``runs/excerpts/rtu_whole_4.txt`` hold the output of both whole runs.

The clone lay beside the main checkout, so the sign-off runs found the lock and compared it. The tile was also
judged under the release bars, ``signoff run signoff/rtu_tile.toml --release``, on the same build folder.

A first run of the same command at the same commit was thrown away. While its top sign-off run was ending, a
picture target, started by hand in that clone without ``THREADS=8``, rebuilt both levels at another thread
count, and ``make signoff`` then rebuilt them again at 8 threads for its own checks. Its final layout matched
the release run's byte for byte (``rtu/finish.def`` has the same SHA-256), but the top's sign-off run may have
read files while they were being replaced, so none of its figures stand here.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - result
   * - build of both levels
     - passed; the ECO ends at setup +5.9 ps, hold +3.2 ps SS and +3.0 ps FF in the flow (top), as run 25
   * - ``rtu_tile`` whole run
     - SIGNOFF PASS, 27 checks passed; under ``--release`` SIGNOFF PASS, 28 passed (the record check compares)
   * - ``rtu`` whole run
     - SIGNOFF OPEN, 28 checks passed; open: goals, at ``bench_grant_wait_max``, the ``tool:`` row of
       ``signoff/pending``
   * - own checks
     - 12 passed, 0 failed
   * - ``make signoff``
     - exits 1, since the top is not SIGNOFF PASS

``--release`` was not given to the top's run, since it fails on any open item. The limits of this run still
held the goal ``bench_grant_wait_max``, which no sign-off run can measure, because the grant cycles are counted at
the arbiter's pending bits inside the design, which no port shows, and sign-off's bench does not reach inside.
The probe build of ``tb/run.sh`` prints ``FIGURE grant_wait_max 46`` at 12 and 14 tiles against the bound of
48, and the arbiter's fairness assertion is active in every RTL bench run that sign-off makes (the gate-level
runs do not carry it).

Later: the locked limits no longer carry that goal, the bound is held by the fairness check among the own
checks, and the release run of record is :doc:`16_release_1_0_signed_off`.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``rtu_tile``
     - ``rtu``
   * - setup slack, SS / TT / FF (ps)
     - +30.18 / +285.79 / +363.00
     - +7.77 / +118.08 / +173.17
   * - hold slack, SS / TT / FF (ps)
     - +25.33 / +15.91 / +6.30
     - +9.44 / +5.17 / +0.87
   * - worst setup end (SS)
     - 
     - ``nreq0_ready`` to the fetch arbiter's room counter
   * - worst hold end (FF)
     - 
     - ``nret1_data[271]`` into the second skid buffer
   * - clock slew at TT (ps, limit 60)
     - 31.4
     - 38.0
   * - port register skew from the mean, ``clk`` at SS (ps, limit 45.5)
     - 12.2
     - 28.8
   * - static IR drop (limit 1% tile, 2% top)
     - 0.22% (1.52 mV)
     - 1.56% VDD (10.9 mV), 1.71% VSS (12.0 mV)
   * - power at TT on the workload run (mW)
     - 11.71
     - 257.09, tiles and SRAMs included
   * - die area (um2)
     - 10,934
     - 226,496
   * - synthesized cells
     - 35,439
     - 75,026 (500,033 at both levels)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - mutants caught (all / control)
     - 96.7% / 95%
     - 100% / 95%
   * - lines / branches covered
     - 100% / 98.6%
     - 99.6% / 97.2%
   * - ``bench_visits_per_cycle``
     - 
     - 1.692
   * - ``bench_tile_latency_max``
     - 14
     - 

The own checks on the same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``flat-timing-ss``
     - setup +4.86 ps, hold +3.07 ps; flop arrival spread 72.50 ps late and 58.21 ps early (limit 120 ps)
   * - ``flat-timing-ff``
     - setup +174.09 ps, hold +4.15 ps; spread 50.17 ps late and 39.81 ps early
   * - ``cell-mix``
     - SLVT share 5.53% of the tile's 42,189 logic cells, 19.24% of the top's 130,447 (limit 28%)
   * - ``routed-check``
     - tile utilization 67.6% (66 to 70%), channels of 8 to 10 um, 54 of 54 floorplan and scan items
   * - ``scan-shift-tile``, ``scan-shift-top``
     - 4 of 4 and 57 of 57 chains shift their length
   * - ``reset-known-tile``, ``reset-known-top``
     - 2 and 20 items pass
   * - ``equiv-final-tile``, ``equiv-final-top``
     - proved, 42,725 and 93,664 compare points
   * - ``views``, ``view-check``
     - both levels' views written; every Liberty arc within 3.83 ps (tile, SS) and 2.39 ps (top, SS) of the
       routed netlist with its SPEF, 0 over the 5 ps bound, and both LEFs equal to their DEFs

CI at the same commit, from a clean clone with an empty HOME (``.ci/run`` with ``CI=true``), passed 48 checks
and failed none in 33 minutes, while another build of the same commit shared the cores.

Not done
--------

The top is not SIGNOFF PASS, so this run did not sign off release 1.0, and no ``v1.0`` tag was set from it. The figures above
are those of this one run; the drop, power and slack through the SRAMs rest on the SRAMs' typical-only view
and are estimates, as sign-off notes.
