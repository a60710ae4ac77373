Run 23: scan_en timed in the shift mode
=======================================

Release 1.1's shift constraints hold ``scan_en`` at 1 by case analysis, and the functional ones at 0. A port under
case analysis is a constant to the timer, so no path from ``scan_en`` to a scan flop's scan enable or a clock gate's
test enable was timed in any mode, at either level, while the layout constraints took its setup off on the ground
that the shift mode times it. The switch of the enable between shift and capture was checked nowhere.

The constraints of release 1.1 are locked, so the change is ``eco/constraints.patch``, which ``make eco-src``
applies to its copy in ``build/eco/src/constraints``. The tile's and the ECO top's sign-off configurations and the
views of both read their shift mode from that copy. The tile keeps one configuration, ``signoff/rtu_tile.toml``,
because its layout is release 1.1's and release 1.2 signs it off again with the copy. Release 1.1's own tile
sign-off stays reproducible at its commit.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file in the copy
     - change
   * - ``rtu_tile_shift.sdc``
     - ``scan_en`` is free, and the common port budget (0 to 4 ns against ``clk``) times it like every input
   * - ``rtu_shift.sdc``
     - ``scan_en`` is free and keeps the common file's ``clk`` budget, and gets the same budget against ``ring_clk``
       (``-add_delay``) for the ring's 256 flops and one clock gate
   * - ``rtu_shift.sdc``
     - two ``set_max_delay 10000 -ignore_clock_latency -through [get_ports scan_en]``, from ``clk`` to ``ring_clk`` and
       back, in place of the crossings' 909 ps
   * - ``rtu_flow.sdc``, ``rtu_tile_flow.sdc``
     - the comment on the setup false path of ``scan_en`` says what the shift mode now times

Without the two bounds the enable's ``clk`` arrival at the ring's flops fell under the common file's 909 ps crossing
bound, which counts the 4 ns input delay: -5,836.9 ps at SS on 257 ends. A false path there would leave those paths
unbounded, which sign-off's constraint check fails on a pair of unrelated clocks. Each bound is met by over 3.2 ns,
and each flop's real check is the setup and hold against its own clock. Both exceptions lie between two clocks, so
they need a reason and no proof. No exception lies inside one clock.

What else changes in the shift mode
-----------------------------------

* OpenSTA passes no rising edge through an ICG whose test enable is held at 1. With the locked constraints,
  ``check_setup`` in OpenSTA listed 17,602 items in the tile and 17,760 at the ECO top, the registers behind clock
  gates and the paths they start. With ``scan_en`` free only the 28 spare flops' tied clocks remain at the top, and
  nothing in the tile. Sign-off already timed the gated registers by its own means.
* Both inputs of every scan flop are timed at the shift clock. Setup has nanoseconds to spare, and hold on the
  functional paths is the functional mode's: the tile's shift hold is +6.77 ps at FF (sign-off, an ``SI`` path, as
  in ``func``), the ECO top's +6.62 ps at FF (OpenSTA with the tile's views, at a gated row register's ``D``).
* The clock gates' test enables are data pins with the gate's setup and hold checks.
* The port budgets count from the flop nearest the mean arrival, which in OpenSTA now includes the gated flops.
* Sign-off's crossing search takes a free ``scan_en`` as 0 and so searches the shift mode as the functional one. The
  tile has no crossing there. At the top the two reset entries, which applied to ``func`` alone, now apply in both
  modes, or the shift mode would find their crossings unlisted.
* The tile's timing view is written from ``rtu_tile_flow.sdc``, whose setup false path leaves it a hold arc on
  ``scan_en`` and no setup arc. The top's sign-off, which times the tiles by their views, so checks only hold at the
  12 tile pins. The flat own check below times the enable's setup at the tiles' flops.

Results
-------

The layouts are those of release 1.2's ``make signoff`` build of 25 December, copied into the clone's build folder:
the tile (its netlist and DEF with release 1.1's SHA-256), its views, and the ECO top's final netlist and SPEF. Each
figure is the worst end from ``scan_en`` in the shift mode of the patched copy, with the layout's SPEF, 5% derates and
the specification's uncertainty, one corner a session. "Own clock" is the flops' setup against their own clock,
"bound" the one-period bound between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 8 34 36

   * - level, ends reached
     - corner
     - setup
     - hold
   * - tile: 10,654 scan flops and 27 clock gates, through 473 buffers
     - SS
     - +5,137.49 ps, ``tester.gen_axis[2].offset.offset_undefined`` ``SE``
     - +129.03 ps, ``upd_gate.kit_gate`` ``SE``
   * - 
     - FF
     - +5,558.85 ps, same flop
     - +60.46 ps, same clock gate
   * - ECO top with the tiles' views: 21,214 scan flops, 215 clock gates and 12 tile pins, through 1,489 buffers
     - SS
     - own clock +3,775.05 ps (``clk``, ``u_west_strip.u_intake.init_time[7]``) and +3,899.47 ps (``ring_clk``,
       ``u_ring.idle_cycles[2]``), bound +3,254.11 ps
     - ``clk`` +191.95 ps at ``u_east_strip.gen_tile[4].control.update_tmax[9]``, ``ring_clk`` +1,052.09 ps, tile pins
       +440.60 ps
   * - 
     - FF
     - own clock +4,826.67 ps and +4,909.07 ps, bound +4,544.77 ps
     - ``clk`` +86.68 ps at ``u_west_strip.u_row_distribution.row_valid[1]``, ``ring_clk`` +568.37 ps, tile pins
       +214.45 ps
   * - ECO top flat with the tiles: 149,062 scan flops and 539 clock gates, through 7,165 buffers
     - SS
     - own clock +3,776.67 ps, bound +3,255.53 ps
     - +186.30 ps
   * - 
     - FF
     - own clock +4,814.29 ps at a tile flop, bound +4,543.78 ps
     - +84.52 ps

The tile and the ECO top with the tiles' views were timed in OpenSTA 3.1.0 (``sta``) by
``scripts/scan_enable_timing.tcl`` with the settings of ``make scan-enable-ss-tile``, ``scan-enable-ff-tile``,
``scan-enable-ss-eco`` and ``scan-enable-ff-eco``. The flat rows are ``make scan-enable-ss-flat`` and
``scan-enable-ff-flat``, which run the same script in the layout tool. That tool's figures for the other rows lie
within 2 ps of OpenSTA's. Every end is met, so no buffer needs to be added to the enable's tree at either level.

Release 1.1's top, timed the same way with the patched shift constraints in the layout tool, meets them too: setup
+3,858.5 ps at SS against its own clock, hold +86.10 ps at FF, at 21,340 pins.

The same script fails on the locked constraints (no path from ``scan_en`` timed, every reached pin without a check)
and on a SPEF without the port's net.

The tile's timing checks and crossing search ran in sign-off on a scratch copy of ``signoff/rtu_tile.toml``
(``signoff run -j 2 TILE.toml --only timing,crossings``, 23 min): 9 of 9 checks passed. In the shift mode, setup is
+5,156.4 ps at SS from ``scan_en`` (+5,566.5 ps at FF), and hold +25.0 ps at SS and +6.77 ps at FF on a scan path,
as in ``func``. It counted 53,355 timed endpoints (42,654 recorded) and one exception (two recorded), the functional
case analysis.

The tile's record was then renewed with the configuration itself, ``signoff run -j 2 signoff/rtu_tile.toml --only
timing --record`` (23 min, ``runs/excerpts/rtu_tile_record_run23.txt``): 8 of 8 checks passed, and
``runs/signoff.csv`` takes 53,355 timed endpoints, one exception, setup +25.854 ps at SS and hold +6.773 ps at FF.
The last two are the functional mode's and equal release 1.1's sign-off (run 20), against the +30.179 ps and
+6.299 ps that the file held.

Not run
-------

Sign-off did not run on the top, whose memory the release build's sign-off held. Its crossing, constraint and
exception checks with the patched shift mode are still to be run, and so is the ECO configuration's record, whose
figures will move (one exception more, the 10 ns bound among the bounded delays, more timed endpoints), so that its
record check fails until then. Neither ``make views-tile`` nor ``views-eco`` ran whole: their shift constraints were
written from the copy by ``scripts/views.tcl`` alone. The TT corner was not timed for ``scan_en``, and CI did not run.
