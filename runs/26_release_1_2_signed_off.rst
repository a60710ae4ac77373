Run 26: release 1.2 signed off
==============================

Release 1.2 had passed its top's whole sign-off outside ``--release`` on the repaired layout (run 25). This run made
its release runs: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a new clone of main, with ``build`` linked to
an empty folder under ``/var/cache``, which builds release 1.1's tile and top, lays release 1.2's top out from the
patched sources with its spares and setup repair, signs off the tile and the patched top, and runs the 20 own checks.
The first release run, at commit ``9b00d12``, passed, and its mutant check showed two survivors in logic that
release 1.2 adds. Commit ``32891d6`` gave the bench runs that catch them, and the second release run, at that
commit, is the sign-off of record of release 1.2.

First release run (``9b00d12``)
-------------------------------

It ran from 20:59 to 00:05 (2026-12-25, UTC), beside the mutant analysis below and, from 23:12, the second release
run in a clone of its own (``runs/excerpts/make_signoff_run26_9b00d12.txt``)::

    part build-eco: passed in 585 s
    part signoff-rtu_tile: passed in 631 s
    part signoff-rtu_eco: passed in 8344 s
    SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 20 passed, 0 failed

The patched top's final DEF has the SHA-256 ``f23c9648...`` of run 25 and of CI, so the layout is the one that run
25 signed off outside ``--release``, and the record check compared all 19 figures of ``runs/signoff.csv`` with it.
The tile's build equals release 1.1's (``make base-check``).

The top's mutant check passed its bars with 27 of 30 mutants caught over all modules and 18 of 20 in control logic,
but two survivors lay in logic that release 1.2 adds::

    note: survivor 15 (all): BUILD/eco/src/rtl/rtu_west_strip.sv:265: u_west_strip.awaited[91] stuck at 1 in 'awaited[slot] <= (awaited[slot]', in the logic of u_west_strip.awaited
    note: survivor 18 (all): BUILD/eco/src/rtl/rtu_clock_gate.sv:10: u_east_strip.gen_tile[0].control.attributes.gen_entry[0].gate.clk stuck at 0 at pin CLK of u_east_strip.gen_tile[1].control.gen_held[7].gate.kit_gate

The sign-off bench holds twelve runs at most, and the twelve of ``designs/rtu_eco.json`` are release 1.1's eleven and
``east_stalls``, so the directed runs of release 1.2 never meet a mutant. Mutant 15 keeps the ``awaited`` bit of
arbiter position 91 (slot 119, tile 7, local slot 7) set, so a return for that slot is kept while the slot is free.
The locked runs offer returns for free slots only to every 13th slot number (0, 13, ..., 117), which misses 119.
Mutant 18 stops the clock of the holding register of tile 1's local slot 7 (slot 113). ``stack_edges`` meets a
leaf visit on a full stack in one local slot of each tile only, local slot 1 in tile 1. The mutant bench that the
check built was run by hand on the directed runs: ``free_slot_returns``, ``free_slot_row``, ``late_updates``,
``stray_returns`` and ``stack_chains`` all passed with either mutant on.

Commit ``32891d6`` changes the bench patch alone. The return for free slots that ``basic``, ``axis_parallel``,
``core_reset`` and ``stack_edges`` offer now goes to every free slot, and ``stack_edges`` ends with a full load of
its overflowing rays, whose leaf visits all come on a full stack, and fails unless every slot held one. A copy of the
mutant bench built with the new bench then failed ``stack_edges`` on both mutants, and ``basic`` and
``axis_parallel`` on mutant 15::

    stack_edges mutant 18: ERROR 4279117 ps cycle 4708: tag 80af: got leaf ref ffffffff dist 7ffff, expected leaf ref 00002022 dist 21340
    stack_edges mutant 15: ERROR 5478997 ps cycle 6028: nreq0: first request of slot 119 is 00001180, not the root 40000000
    basic mutant 15: ERROR 1575751 ps cycle 1734: completion for tag ffff, which has no ray in flight

With no mutant on, all 17 runs of ``rtu_tb`` passed on the new bench. ``signoff run -j 4 signoff/rtu_eco.toml --only
lock,design,bench,coverage,mutants`` on ``32891d6`` then caught 29 of 30 and 18 of 20, with lines at 99.4% (1,080
of 1,086) and branches at 97.2% (444 of 457). The survivors left are 14, 98 and 106, release 1.1's 14, 99 and 109,
listed in the patched ``tb/README.rst``. Mutant 98 changes tile 5's node-buffer entry 7, and the last load of
``stack_edges`` keeps that slot busy, yet it survives; why was not analysed. ``make bench-eco`` on ``32891d6``, the
patched benches with their probes at 7, 11, 12 and 14 tiles, passed 34 of 34 runs.

Second release run (``32891d6``)
--------------------------------

It ran from 23:11 to 02:20 (2026-12-25 and 26, UTC), beside the first run's last hour and the checks above
(``runs/excerpts/make_signoff_run26_32891d6.txt``, ``rtu_eco_whole_run26_32891d6.txt`` and
``rtu_tile_whole_run26_32891d6.txt``)::

    part build-eco: passed in 610 s
    part signoff-rtu_tile: passed in 641 s
    part signoff-rtu_eco: passed in 8476 s
    SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 20 passed, 0 failed

Its builds equal the first run's: the patched top's final DEF has the same SHA-256 ``f23c9648...``. Every figure of
both levels' reports equals the first run's, except the top's share of mutants caught (29 of 30 over all modules,
survivors 14, 98 and 106) and the shortest bench run (3,274 cycles against 3,219), and every own check's verdict
lines are the same but for run times. This run is the sign-off of record of release 1.2.

Figures
-------

The layout, its parasitics and the bench's workload are those of run 25, so the figures below equal run 25's where
both were measured.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rtu_tile``
     - ``rtu_eco`` (release 1.2's top with its tiles)
   * - setup slack, SS / TT / FF
     - +25.85 / +272.2 / +340.9 ps
     - +2.84 / +123.0 / +185.0 ps, at ``nret1_data[155]`` into ``u_skid_buffer1``'s entry 0 at SS
   * - hold slack, SS / TT / FF
     - +25.04 / +15.31 / +6.77 ps
     - +16.15 / +14.93 / +3.09 ps, at FF from a slot-table flop into the next one's scan input
   * - power at TT
     - 9.74 mW
     - 189.79 mW (goal 231)
   * - static IR drop, VDD and VSS
     - 0.20% and 0.22%
     - 1.08% (7.55 mV) and 1.19% (8.30 mV), both at a clock buffer of the tile array
   * - clock slew at TT, port register skew at SS
     - 31.6 ps, 12.4 ps
     - 54.0 ps, 24.5 ps (limits 60 and 45.5 ps)
   * - coverage, lines and branches
     - 100%, 98.6%
     - 99.4%, 97.2%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 18 of 20 (first run); 29 of 30, 18 of 20 (``32891d6``)
   * - cells
     - 35,788 synthesized, 43,656 placed
     - 85,580 synthesized, 149,470 placed, 514,431 with the tiles' logic cells

Own checks of the first release run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing, top with tiles
     - SS setup +4.81 ps, hold +12.85 ps; FF setup +186.92 ps, hold +3.70 ps; flop arrivals spread 94.5 ps late
       and 82.7 ps early at SS, 63.1 and 50.8 ps at FF (limit 120 ps)
   * - SLVT share
     - tile 7.38% of 43,656 logic cells, top 15.09% of 149,470
   * - routed floorplan
     - 55 checks, tile utilization 68.6%, channels 8 to 10 um, 26,338 scan flops of the top each in one chain, the
       28 spare flops on none
   * - scan shift
     - tile 4 of 4 chains, top 57 of 57, the longest 4,034 flops
   * - four-state reset
     - tile 2 checks, top 20
   * - equivalence
     - tile's final netlist 42,755 compare points; patched top's synthesized netlist 62,278 and final netlist
       115,009, all equal to the patched RTL
   * - views and view check
     - tile within 3.05 ps of 2,706 arcs, top within 3.02 ps of 7,648 arcs at each corner, both LEFs equal to their
       DEFs
   * - fairness
     - ``grant_wait_max`` 46 at 12 and 14 tiles (bound 48), 23 bench runs of the patched benches passing
   * - each kit cell once in each stream
     - tile 238 cells, top 308 cells
   * - spares
     - 18 checks, every point of the control regions within 94.7 um of a set (reach 100 um)
   * - ``scan_en`` in shift, top with tiles
     - setup at SS from +3,272.6 ps, hold at FF from +61.87 ps, at all 153,930 scan flops and 635 clock gates
   * - base
     - release 1.1's netlists and DEFs of both levels rebuilt with their SHA-256

Power by corner
---------------

``make power-breakdown LEVEL=top CORNER=TT`` (and ``SS`` with ``TILE_MW=8.01``, ``FF`` with ``TILE_MW=12.59``, the
tile's figures of run 19), with ``SIGNOFF_DIR`` set to the first release run's ``build/signoff/rtu_eco``, read the
same netlist, parasitics and activity as its power check (``runs/excerpts/power_1_2_top_TT.txt`` and the SS and FF
files). At TT the breakdown equals sign-off's 189.785 mW to 0.000%.

.. list-table::
   :header-rows: 1

   * - corner
     - block
     - tiles
     - SRAMs (estimate)
     - the top's own cells
     - leakage
   * - SS
     - 164.44 mW
     - 96.12 mW
     - 28.49 mW
     - 39.83 mW
     - 6.26 mW
   * - TT
     - 189.79 mW
     - 116.84 mW
     - 28.49 mW
     - 44.46 mW
     - 2.26 mW
   * - FF
     - 236.45 mW
     - 151.08 mW
     - 28.49 mW
     - 56.88 mW
     - 2.00 mW

Against release 1.1 (187.91 mW at TT) the top's own cells draw 1.94 mW more: 1.54 mW in repeaters, clock tree and
logic without a unit, 0.24 mW in the east strip's cells without its SRAMs and 0.14 mW in the west strip.

Not done
--------

Peak current and dynamic drop are not measured, and every figure through the SRAMs rests on their typical-only view
and is an estimate. The 11-tile workload figure (1.634) is release 1.1's of run 18, and was not measured again on
release 1.2. ``make eco-picture`` drew the README's picture again from the release run's DEF, and it is the same
file as that of run 24.
