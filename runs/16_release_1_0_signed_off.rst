Release 1.0 signed off
======================

Release run of commit ``ba166c6``. It is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a new clone of main,
with ``build`` linked to an empty folder under ``/var/cache``. The clone lay beside the main checkout, where the
locked limits are found, so both sign-off runs compared the lock. No other target ran in that clone and no heavy run
beside it while it ran. The command rebuilt both levels from synthesis to GDS with the routed ECO, ran
``signoff run --release`` whole on the tile and then on the top, and then the 13 own checks. It took 2 h 39 min
(from 2026-12-23 22:37 to 2026-12-24 01:16 UTC).

What changed since the run of commit ``97f5795`` (:doc:`15_release_1_0`):

* The locked top limits no longer carry the goal ``bench_grant_wait_max``, and ``signoff/rtu.limits.toml`` is a new
  copy of them. The goal could not be measured by any sign-off run: the grant cycles are counted at the fetch
  arbiter's pending bits, which no port shows. ``signoff/pending`` is empty.
* The fairness bound is an own check (``make fairness-check``, ``scripts/fairness_check.py``). It runs ``tb/run.sh
  rtu_tb rtu_tiles14_tb`` as it stands and passes only when every run passes and the stress runs ``port_stall`` and
  ``both_ports_stall`` each print ``FIGURE grant_wait_max`` at most 48. Run with the bound given as 45 on the same
  benches, it failed on both figures of 46 (``runs/excerpts/fairness_check_bound45.txt``). Its unit check feeds it
  broken outputs (a figure missing, a failed run, output cut short, a line it cannot read, no output, a figure that
  is not a count, a bench missing, no file), and each fails.
* Sign-off's patience is 18 at the top (from 9) and 3 at the tile (from 1). A run of the top took 3 h 53 min on a
  slower machine of this kind, against 1 h 41 min here, and a time-out fails a check.
* ``make signoff`` passes an own check's empty need as an argument of its own (commit ``ba166c6``).

None of these touches the RTL, the constraints or the layout flow, so the build is that of commit ``97f5795``.

A first release run, of commit ``e550c19``, was not the run of record. Both levels gave SIGNOFF PASS under
``--release`` in it (tile 28 passed, top 30 passed, both record checks agreeing), and 12 own checks passed, but the
fairness check failed at once without running: ``make signoff`` passed its empty need unquoted, so the shell
dropped it and took ``make`` for the need (``environment: line 8: --no-print-directory: command not found``). That
run took 150 min 22 s. Commit ``ba166c6`` quotes the need, and the run was made again from a new clone with an
empty build folder.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - result
   * - build of both levels
     - passed (tile 88 s, top 399 s)
   * - ``rtu_tile`` whole run under ``--release``
     - SIGNOFF PASS, 28 checks passed, in 600 s; the lock compared, and the record check agreed with
       ``runs/signoff.csv`` on 16 figures (``runs/excerpts/rtu_tile_whole.txt``)
   * - ``rtu`` whole run under ``--release``
     - SIGNOFF PASS, 30 checks passed, in 7461 s; the lock compared, the goals passed (2 of 2), and the
       record check agreed with ``runs/signoff.csv`` on 19 figures (``runs/excerpts/rtu_whole_5.txt``)
   * - own checks
     - 13 passed, 0 failed; the fairness check read ``grant_wait_max`` 46 in ``port_stall`` (12 tiles) and 46 in
       ``both_ports_stall`` (14 tiles), bound 48, with all 12 runs of the two benches passing
       (``runs/excerpts/fairness_check_release.txt``)
   * - ``make signoff``
     - exits 0

``runs/signoff.csv`` is not renewed: no figure moved. Every figure of the top's report equals that of the run of
commit ``97f5795`` (setup +7.77 ps SS, +118.08 TT, +173.17 FF; hold +9.44 ps SS, +5.17 TT, +0.87 FF; IR drop 1.71%
on VSS, 12.0 mV; clock slew 38.0 ps at TT; port skew 28.8 ps; power 257.09 mW), as do the tile's, and the own
checks' figures (flat timing, SLVT share, routed utilization, scan shift, reset, equivalence, view check) read as in
:doc:`15_release_1_0`.

The top's constraint audit ended 7442 s into its run, at a patience of 18, which gives each of its tools 18
times its base time-out; in the run of commit ``97f5795`` on this machine it ended at 6,051 s.

Not done
--------

CI was not run by hand on this commit: the release run took the cores for the rest of the session. The last local
CI run was of commit ``97f5795`` (48 passed, 33 minutes); this commit adds the fairness check and its unit check to
CI's function lane. The figures through the SRAMs rest on their typical-only view and are estimates, as sign-off
notes; power and current at SS and FF, peak current and dynamic drop are not measured.

