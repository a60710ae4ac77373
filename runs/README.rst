Runs
====

One row a run that decided something. Slack is at SS with 5% derates and the specification's uncertainty; hold is the
worse of SS and FF where both were read. Area is the standard-cell area of the level.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`01_trial_synthesis`
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - tile 5,679
   * - :doc:`02_tile_first_layout`
     - ``rtu_tile``
     - finish
     - +25.9
     - 0
     - +15.0
     - 0
     - 0
     - 7,035
   * - :doc:`02_tile_first_layout` (hold at both corners)
     - ``rtu_tile``
     - finish
     - +26.7
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 7,005
   * - :doc:`03_first_bench_pass`
     - both
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`04_top_placement_and_route` (first)
     - ``rtu``
     - place
     - -481
     - -191,456
     - -5.4
     - 
     - 
     - 
   * - :doc:`04_top_placement_and_route` (best)
     - ``rtu``
     - route
     - -71.9
     - -2,753
     - 0.0 (FF)
     - 0
     - 95
     - 
   * - :doc:`05_mutants`
     - both
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`06_tile_signoff`
     - ``rtu_tile``
     - whole sign-off
     - +30.2
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 7,030
   * - :doc:`07_top_grid_halo_and_rtl` (run 08)
     - ``rtu``
     - finish
     - -47.5
     - -17,124
     - -14.1 (SS)
     - 0
     - 0
     - 20,516
   * - :doc:`08_top_routed_eco` (run 09)
     - ``rtu``
     - finish, after the routed ECO
     - +0.4
     - 0
     - +5.2 (SS)
     - 0
     - 0
     - 19,656
   * - :doc:`08_top_routed_eco` (run 09, whole sign-off)
     - ``rtu``
     - whole sign-off: 27 pass, ir and clocks fail
     - +2.5
     - 0
     - +4.6
     - 0
     - 0
     - 19,656
   * - :doc:`10_tiles11_workload`
     - ``rtu`` at 11 tiles
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`11_mutant_107_proof`
     - ``rtu``
     - proof
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`12_views_and_view_check`
     - both
     - views
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`13_top_closure` (run 14)
     - ``rtu``
     - finish
     - +1.1
     - 0
     - +3.0 (SS)
     - 0
     - 0
     - 
   * - :doc:`13_top_closure` (run 18, commit ``54c16d7``)
     - ``rtu``
     - finish
     - -0.2
     - -0.2
     - +2.9 (FF)
     - 0
     - 0
     - 
   * - :doc:`14_port_hold_and_tile_clock` (run 21, commit ``76e6b78``, sign-off slack check)
     - ``rtu``
     - finish, after the routed ECO
     - -9.03
     - 
     - +0.83 (FF)
     - 0
     - 0
     - 
   * - :doc:`14_port_hold_and_tile_clock` (run 25, commit ``ec62e88``, sign-off slack check)
     - ``rtu``
     - finish, after the routed ECO
     - +7.77
     - 0
     - +0.87 (FF)
     - 0
     - 0
     - 
   * - :doc:`15_release_1_0` (commit ``97f5795``, whole sign-off)
     - ``rtu_tile``
     - whole sign-off: SIGNOFF PASS
     - +30.18
     - 0
     - +6.30 (FF)
     - 0
     - 0
     - 7,030
   * - :doc:`15_release_1_0` (commit ``97f5795``, whole sign-off)
     - ``rtu``
     - whole sign-off: SIGNOFF OPEN on the goal ``bench_grant_wait_max``, since removed from the limits
     - +7.77
     - 0
     - +0.87 (FF)
     - 0
     - 0
     - 19,660
   * - :doc:`16_release_1_0_signed_off` (commit ``ba166c6``, whole sign-off under ``--release``)
     - ``rtu_tile``
     - whole sign-off: SIGNOFF PASS
     - +30.18
     - 0
     - +6.30 (FF)
     - 0
     - 0
     - 7,030
   * - :doc:`16_release_1_0_signed_off` (commit ``ba166c6``, whole sign-off under ``--release``)
     - ``rtu``
     - whole sign-off: SIGNOFF PASS; release 1.0 signed off
     - +7.77
     - 0
     - +0.87 (FF)
     - 0
     - 0
     - 19,660
   * - :doc:`17_power_breakdown_1_0` (release 1.0 rebuilt, sign-off power check and own breakdown)
     - both
     - power: tile 11.71 mW, top 257.09 mW
     -
     -
     -
     -
     -
     -
   * - :doc:`18_power_recovery` (first 1.1 build, sign-off slack and power checks)
     - ``rtu_tile``
     - power 9.74 mW; slack passes
     - +25.85
     - 0
     - +6.77
     - 0
     -
     -
   * - :doc:`18_power_recovery` (first 1.1 build, sign-off slack and power checks)
     - ``rtu``
     - power 187.8 mW with tiles; slack passes, electrical misses slew at one row-bus bit (329 ps, limit 320)
     - +0.17
     - 0
     - +5.97 (FF)
     - 0
     -
     -
   * - :doc:`19_release_1_1` (build of commit ``d5744c3``, first release 1.1 at ``10760bb``, whole sign-off under ``--release``)
     - ``rtu_tile``
     - whole sign-off: SIGNOFF PASS; power 9.74 mW
     - +25.85
     - 0
     - +6.77 (FF)
     - 0
     - 0
     - 7,129
   * - :doc:`19_release_1_1` (same build, whole sign-off under ``--release``)
     - ``rtu``
     - whole sign-off: SIGNOFF PASS; power 187.80 mW; flat timing missed at SS (-9.03 ps)
     - +0.14
     - 0
     - +5.73 (FF)
     - 0
     - 0
     - 19,997
   * - :doc:`20_release_1_1_all_checks` (release 1.1 at ``9de1eef``, build of commit ``8f41634``, ``make signoff`` under ``--release``)
     - ``rtu_tile``
     - whole sign-off: SIGNOFF PASS; power 9.74 mW
     - +25.85
     - 0
     - +6.77 (FF)
     - 0
     - 0
     - 7,129
   * - :doc:`20_release_1_1_all_checks` (same run)
     - ``rtu``
     - whole sign-off: SIGNOFF PASS; power 187.91 mW; own checks 14 of 14, flat timing +3.56 ps at SS
     - +1.23
     - 0
     - +6.39 (FF)
     - 0
     - 0
     - 20,000
   * - :doc:`21_release_1_2_eco` (ECO stage, first run: new cells at the mean of their neighbours)
     - ``rtu`` (ECO)
     - ECO stage on release 1.1's top, flow's timing
     - -1,044.7
     - -21,523.9
     - 
     - 0
     - 0
     - 
   * - :doc:`21_release_1_2_eco` (placed by module, repair after a first route, gates from a base gate's net)
     - ``rtu`` (ECO)
     - ECO stage, flow's timing
     - -38.9
     - -441.9
     - -208.0 (FF)
     - 0
     - 0
     - 
   * - :doc:`21_release_1_2_eco` (leaf buffers and gates of its own, kept)
     - ``rtu`` (ECO)
     - ECO and finish; frozen check and slack of the ECO sign-off pass (setup +0.6 ps SS)
     - +0.6
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 20,103
   * - :doc:`22_release_1_2` (release 1.2's build, CI by hand and the ECO record; no release run)
     - ``rtu`` (ECO)
     - finish; record run of slack, bench and constraints
     - +0.58
     - 0
     - +6.72 (FF)
     - 
     - 
     - 20,103
   * - :doc:`23_scan_enable_shift` (``scan_en`` timed in the shift mode; the tile's timing record)
     - ``rtu_tile``
     - finish; timing checks and record with the patched shift constraints
     - +25.85
     - 0
     - +6.77 (FF)
     - 
     - 
     - 7,129
   * - :doc:`24_release_1_2_layout` (release 1.2 laid out anew with the return check and the full stack)
     - ``rtu`` (release 1.2)
     - finish with spares; sign-off slack check
     - -6.18
     - -63.6
     - +3.09 (FF)
     - 
     - 0
     - 23,529
   * - :doc:`25_release_1_2_setup_repair` (setup repair against sign-off's parasitics)
     - ``rtu`` (release 1.2)
     - finish with spares and setup repair; sign-off slack check
     - +2.84
     - 0
     - +3.09 (FF)
     - 
     - 0
     - 23,529
   * - :doc:`25_release_1_2_setup_repair` (whole sign-off of release 1.2's top with ``--record``)
     - ``rtu`` (release 1.2)
     - whole sign-off, SIGNOFF PASS (29 checks), not under ``--release``
     - +2.84
     - 0
     - +3.09 (FF)
     - 
     - 0
     - 23,529
   * - :doc:`26_release_1_2_signed_off` (first release run of release 1.2, at ``9b00d12``, ``make signoff`` under ``--release``)
     - ``rtu`` (release 1.2)
     - whole sign-off: SIGNOFF PASS (30 checks); power 189.79 mW; own checks 20 of 20; mutants 27 of 30, two survivors in new logic
     - +2.84
     - 0
     - +3.09 (FF)
     - 0
     - 0
     - 23,529
   * - :doc:`26_release_1_2_signed_off` (second release run, at ``32891d6``, with the bench that catches them)
     - ``rtu_tile`` and ``rtu`` (release 1.2)
     - whole sign-off of both levels: SIGNOFF PASS (28 and 30 checks); own checks 20 of 20; mutants 29 of 30 and 18 of 20
     - +2.84
     - 0
     - +3.09 (FF)
     - 0
     - 0
     - 23,529
