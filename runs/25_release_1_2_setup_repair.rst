Run 25: setup repair of release 1.2's top against sign-off's parasitics
=======================================================================

Run 24 laid release 1.2's top out anew, and sign-off's slack check missed setup at SS by 6.18 ps on 38 node-return
inputs into the skid entries, while the flow's own timing read +0.3 ps. This run found why the two differ, added a
scripted repair stage to the patched top's build (``make eco-repair``) and signed the slack check off on its result.
Every layout below was built at ``THREADS=8`` in a development folder from run 24's databases.

Why the flow read better
------------------------

The port budgets count from the register clock nearest the mean clock arrival. Timed at SS alone in OpenROAD's
timer with the flow's constraints, run 24's final database gives these figures for the worst end, first with the
router's own extraction and then with sign-off's SPEF read in its place:

.. list-table::
   :header-rows: 1

   * - parasitics
     - port reference (clock arrival)
     - capture clock
     - data path
     - setup slack
   * - the router's extraction (``flow/finish.tcl``)
     - ``u_west_strip.u_fetch_arbiter.priority_mask[14]``, 677.6 ps
     - 596.9 ps
     - 310.1 ps
     - +9.25 ps
   * - sign-off's ``parasitics/SS.spef``
     - ``u_east_strip.gen_tile[2].control.held_reference[34]``, 692.8 ps
     - 600.6 ps
     - 313.6 ps
     - -6.03 ps

Both sessions ran the same reference search from the same constraints, so the 15 ps come from the wires. The router's
extraction gave the same delays to 0.01 ps whether or not the cut layers' resistance had been set from the kit's
``setRC.tcl``, with and without ``-for_timing``, and also when written to SPEF and read back. OpenROAD's extraction of
the same DEF with those via resistances wrote a SPEF equal to sign-off's line for line after the date; without them it
wrote a different one. With the router's wires the clock tree is about 2% faster, and the reference moves most,
since it sits 690 ps down the tree. Sign-off itself reads -6.18 ps on this end.

The repair stage
----------------

``eco/parasitics.tcl`` reads the spare cells' DEF in OpenROAD, sets the cut layers' resistance from the kit, extracts
with coupling and writes a SPEF. ``eco/repair.tcl`` then loads the spares' database in the router at SS with that SPEF
and the flow's constraints, reads the constraints again so that the reference follows the extracted tree, and repeats:
take the worst endpoint below 3 ps and swap the slowest cell on its path that has an LVT twin of the same footprint
(RVT to LVT, so no wire moves; flops and clock cells stay). It then checks the hold slack through every swapped cell
at SS in its own session and at FF and TT in a session each, and would undo and bar any swap below 5 ps before picking
again. The finish stage runs on its database as before.

One round sufficed::

    [eco] round 1: 113 swaps, 0 endpoints below 3 ps with no cell left
    [eco] swapped 113 cells to L, listed in build/eco/rtu/reports/repair.txt
    worst slack max 3.01
    worst slack min 16.23

The swaps are 54 ``HB4xp67``, 45 ``HB3xp67`` and 7 ``HB2xp67`` hold cells and 7 ``BUFx2`` and ``BUFx4`` buffers, on
paths into the skid entries of both return ports (98), the intake's ray register (12) and three others. The least hold
through a swapped cell is 13.99 ps at FF and 37.11 ps at TT, so none was undone. The cells keep their places and
areas, and the router reports no new violation, since nothing was rerouted. The finish stage's own timing (the
router's extraction, both corners in one session) reads setup +1.7 ps and hold +12.9 ps at SS and +3.7 ps at FF.

Sign-off slack
--------------

.. list-table::
   :header-rows: 1

   * - item
     - run 24
     - this run
   * - setup, func, SS
     - -6.182 ps (38 ends, -63.6 ps in all)
     - +2.836 ps, ``nret1_data[155]`` into ``u_skid_buffer1.gen_entry[0]``
   * - hold, func, SS
     - +16.15 ps
     - +16.15 ps
   * - setup, func, TT and FF
     - +122.96 and +185.05 ps
     - +122.96 and +185.05 ps
   * - hold, func, TT and FF
     - +14.93 and +3.09 ps
     - +14.93 and +3.09 ps

``signoff run signoff/rtu_eco.toml --only slack`` (``runs/excerpts/rtu_eco_slack_run25.txt``) passed 36 of 37
items. The one failure was the pending row of run 24's miss, which now has nothing under it; the row is gone from
``signoff/pending``.

Shift-mode bounds
-----------------

The early run's exceptions item was tried again on run 24's placed DEF and ended as before::

    fail paths: 2 of 7 exceptions match no path in any mode: set_max_delay at .../rtu_shift.sdc:25,
        set_max_delay at .../rtu_shift.sdc:27

Written ``-through`` the pins that the port's net drives, the two bounds failed the same way. Written ``-from`` the
port to each clock, they passed, but then every path from ``scan_en`` was timed by the bound alone (``constrained``
noted "timed by set_max_delay alone, with no port budget: scan_en"). The kept form bounds every path between
``clk`` and ``ring_clk`` by one shift period in the shift mode, in place of the functional 909 ps, since both clocks
run at 10 ns there. It covers ``scan_en``'s cross-clock paths with no exception on the port, so its 4 ns budget still
times it at each clock's own flops::

    PASS  exceptions   3 of 3 items passed, 357 s
    PASS  constrained  19 of 19 items passed, 358 s
    PASS  sdc          21 of 21 items passed, 360 s
    figures: timed_endpoints=1.4956e+05 exceptions=7 excepted_endpoints=80838 max_delays_ns=10.909

The ``tool:`` row of the early run is gone from ``signoff/pending``, which is now empty. ``make scan-enable-ss-flat``
and ``-ff-flat`` pass 15 of 15 each on the repaired layout with these constraints: setup at SS +3,109.0 ps at the
ring's flops from a ``clk`` edge and +3,339.2 ps at the core's from a ``ring_clk`` edge, hold +61.87 ps at FF. The
layout does not read the shift constraints, so it is unchanged.

CI by hand from a clean clone of commit ``aeec84d`` (the repair stage, with the earlier bounds) built the same final
DEF as the development folder (SHA-256 ``f23c9648...``) and the same swap list.

Whole sign-off and record
-------------------------

With the tile's whole run of this build (SIGNOFF PASS, 28 checks, unchanged since run 23) in place, the top's whole
sign-off ran alone on the development folder at commit ``4c916d6`` with ``--record``
(``runs/excerpts/rtu_eco_whole_run25.txt``)::

    PASS  exceptions   3 of 3 items passed, 8644 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtu_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 2 h 24 min, most of it in the constraint audit of the two modes. An earlier attempt on run 24's layout, beside
CI by hand, was stopped by the machine's memory limit (the kernel ended the command's own process at 11.5 GB) and
left no result.

.. list-table:: Record of release 1.2's top (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - run 22 (ECO top)
     - this run
   * - synthesized cells
     - 75,301
     - 85,580
   * - cell area
     - 20,103.4 um2
     - 23,529.3 um2
   * - wire length
     - 2.72184e6 um
     - 2.87919e6 um
   * - power at TT
     - 187.594 mW
     - 189.785 mW (goal 231)
   * - setup and hold slack
     - +0.584 ps, +6.721 ps
     - +2.836 ps, +3.09 ps
   * - timed endpoints
     - 102,224
     - 149,561
   * - exceptions, excepted endpoints, largest bound
     - 6, 684, 0.909 ns
     - 7, 80,838, 10.909 ns
   * - bench cycles
     - 6,101
     - 6,101

On a second development folder the patched top was laid out again from the changed shift constraints, and its final
DEF had the same SHA-256. There ``make views-eco`` and ``make view-check-eco`` passed (timing views within 2.97 ps at
SS, 3.02 ps at TT and 2.17 ps at FF over 7,648 arcs, LEF equal to DEF), and ``make gds-cells-eco`` passed with 308
cells, each once.

CI by hand from a clean clone of commit ``aca57a9`` with an empty HOME passed 85 of 85 checks in 35 minutes, among
them the repair stage, the early sign-off of the new top (no pending row left) and both flat checks of ``scan_en``,
and its final DEF of the patched top had the same SHA-256 again.

What was not run
----------------

No release run (``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a new clone) was made, so release 1.2 is not
signed off yet. The whole run above is not under ``--release`` and is not that run.
