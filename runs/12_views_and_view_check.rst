Hand-off views and the view check
=================================

``make views`` writes each level's views into ``build/views/DESIGN/`` from its final routed database, and
``make view-check`` holds them against that layout. The tile's views feed the top's build, and the block's views
are the hand-off. Sign-off times the top through the tile's timing view and never compares a view with its layout,
so the view check is one of the own checks of ``make signoff``. The figures come from the routed build that
``build/`` held when this work began, made by the flow of commit ``016ed44``. The tile was built again at 8 threads
meanwhile and came out with the same netlist, parasitics and views, byte for byte.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - made by
   * - ``DESIGN.gds``
     - the finish stage's stream, after a check that the top's holds the tile as the tile's own stream gives it
   * - ``DESIGN.lef``, ``DESIGN_{ss,tt,ff}.lib``
     - the abstract stage on ``finish.odb``, one session a corner, with only that corner's libraries and the clock
       ports undriven
   * - ``DESIGN.v``, ``DESIGN_power.v``
     - the finish stage's netlists
   * - ``DESIGN_{ss,tt,ff}.spef``
     - the finish stage's extraction, once under each corner's name
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - ``scripts/views.tcl``: the mode's constraints read on the routed netlist and written out
   * - ``DESIGN_scan.json``
     - the chains of ``scan_chains.json`` in shift order with each flop's polarity, the tiles' chains expanded
   * - ``MANIFEST``
     - the checksum of each file and the notes below

The top's constraints give every input a driving cell, ``clk`` and ``ring_clk`` included, while the tile's layout
constraints leave ``clk`` undriven. The abstract stage now reads the constraints with ``set_driving_cell`` passing
clock ports over, so no view counts that cell into its arcs. With the present place-and-route tool the top's SS view
came out byte-identical with and without the cell, since its timing model writer takes the clock pin over its own
slew index, so this guards a change of tool rather than a present error. The stage writes into ``ABSTRACT_DIR``
when that is set, which keeps the views out of the stage's own files that the top's build reads. The tile's views
in ``build/views/rtu_tile`` are checked to be those files byte for byte.

The kit's extraction rules (``rcx_patterns.rules``) hold one model, ``DensityModel 0``, so there is one RC corner.
Sign-off's own parasitics are the same file under SS, TT and FF too. The three SPEF views are therefore copies, and
the manifest says so.

The written mode constraints name the port budgets' reference register (the tile's
``nodes.entries[1].node[484]$_DFF_P_/CLK``) and leave out the driving cell's library, which names the slow corner.
Read back on the routed netlist they time as the source files do:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``rtu_tile`` func
     - +22.88
     - +26.01
     - +358.31
     - +7.22
   * - ``rtu_tile`` shift
     - +5635.00
     - +26.01
     - +5812.91
     - +7.22
   * - ``rtu`` func
     - +0.45
     - +5.25
     - +203.11
     - +6.15
   * - ``rtu`` shift
     - +431.14
     - +5.25
     - +667.53
     - +6.15

Each figure is the same, to the last digit, from ``constraints/DESIGN_MODE.sdc`` and from the written file.

The top's stream holds the tile's cell with the same shapes and 519,834 instances as ``build/rtu_tile/finish.gds``,
placed 12 times, and ``fakeram_256x64`` empty, since the kit has no layout for it. The merge reads the kit's cell
streams and the tile's stream, which holds the same cells again, so the 227 standard cells that the tile uses hold
each of their shapes twice in ``rtu.gds``::

   views: build/rtu/finish.gds: 227 cells under rtu_tile hold each of their shapes up to 2 times where
   build/rtu_tile/finish.gds holds it once, first AND2x2_ASAP7_75t_L

The copies are exact, so the layout is unchanged, and sign-off's DRC and LVS passed on the top's stream of run 09,
which was merged the same way. The views keep the stream as sign-off judges it. Reading each block's stream with
the kit's cells skipped would remove the copies in the finish stage.

View check
----------

``scripts/view_check.tcl`` times each level's routed netlist with its SPEF in a session of one corner, from the
constraints that the views were written from, with the clock ports undriven and the clock uncertainty set to zero.
``scripts/view_check.py`` reads the Liberty and looks each arc up at the operating point of that session: the clock
port's slew, the data port's slew under its driving cell, and the total load on an output's net (10 fF outside
plus the wire). Matching the tables to the netlist gave the model's definition:

* setup is the arrival at the capturing flop from a port edge at time zero, less the capture clock's latency, plus
  the flop's setup time, with the 5% derates and without uncertainty; hold likewise, with the late latency;
* clock to output is the arrival at the port without derates, which the level above applies to the arc as a cell
  delay; the arcs with an ``sdf_cond`` hold the earliest arrival, the others the latest;
* exceptions with a ``-to`` are left out, as the place-and-route tool warns. At the top this gives two hold arcs from
  ``scan_en`` to ``ring_clk``, which the netlist times once the clock crossings' exceptions are lifted. They differ
  by 0.16 ps.

The abstract is read against the routed DEF: the outline, every pin's direction, use, layers and shapes, and that
the blockages cover every metal layer that carries a wire or pin in the DEF and no layer above them.

The bound is 5 ps on any arc. It is half the 10 ps of extra hold that the tile's layout keeps at its inputs for the
top's timing through the view, and a 20 ps error on any arc exceeds it. It is no share of the arc, because the
differences do not grow with the arc, and 2% of the top's longest arcs (1,180 ps, through the tiles' scan outputs)
would let 20 ps pass. A port, pin or arc in one view and not the other, an unreadable line or a missing file fails
the check.

The first build is the one named above. The second is a later build of the top, made while this record was written
by clock tree and ECO stages that were not yet committed, with the same tile.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - arcs
     - worst difference, first build (ps)
     - worst difference, second build (ps)
   * - ``rtu_tile``
     - SS
     - 2,706
     - +3.83, setup, ``scan_in[0]`` falling
     - the same
   * - ``rtu_tile``
     - TT
     - 2,706
     - +3.63, setup, ``scan_in[0]`` falling
     - the same
   * - ``rtu_tile``
     - FF
     - 2,706
     - +2.14, setup, ``scan_in[0]`` falling
     - the same
   * - ``rtu``
     - SS
     - 7,648
     - +2.86, setup, ``nret0_data[298]`` rising
     - -1.24, early clock to output, ``scan_out[10]`` rising
   * - ``rtu``
     - TT
     - 7,648
     - +2.53, setup, ``nret0_data[298]`` falling
     - +1.13, late clock to output, ``done_data[8]`` falling
   * - ``rtu``
     - FF
     - 7,648
     - +2.00, setup, ``nret0_data[298]`` falling
     - +0.88, setup, ``nret1_data[15]`` falling

A positive difference is a view larger than the netlist. The tile's arcs are 1,228 setup, 1,230 hold and 248 clock
to output, the top's 3,108, 3,112 and 1,428. On the first build the largest differences sit on inputs with a long
wire inside the level: ``scan_in[0]`` loads the tile's pin with 9.9 fF, where the median input has 0.9 fF, and
``scan_en`` with 7.2 fF differs by 1.7 ps. The tile's other ports agree within 0.81 ps. Both abstracts match their
DEF on both builds::

   view_check: rtu_tile LEF: PASS  outline 80.352 x 136.080 um, 680 pins with 708 shapes, blockages over M1, M2,
   M3, M4, M5, 0 differences from build/rtu_tile/finish.def
   view_check: rtu LEF: PASS  outline 375.840 x 602.640 um, 2848 pins with 2883 shapes, blockages over M1, M2, M3,
   M4, M5, M6, M7, 0 differences from build/rtu/finish.def

The check takes 48 s for both levels, most of it in reading the top's DEF. On the second build the top's SS view
from ``make views`` was byte-identical to the one that the finish stage wrote with the changed abstract stage.

Failing on a damaged view
-------------------------

A copy of the tile's views had the SS setup arc of ``in_data[0]`` (data rising) raised by 20 ps in every table entry,
and the LEF shape of ``in_data[0]`` moved up by 0.1 um:

.. code-block:: sh

   mkdir -p /tmp/damaged && cp build/views/rtu_tile/rtu_tile.lef build/views/rtu_tile/rtu_tile_*.lib /tmp/damaged/
   # in rtu_tile_ss.lib, pin in_data[0], setup_rising, rise_constraint: every value plus 20
   sed -i 's/RECT  0 49.488 0.084 49.512 ;/RECT  0 49.588 0.084 49.612 ;/' /tmp/damaged/rtu_tile.lef
   python3 scripts/view_check.py --design rtu_tile --views /tmp/damaged --timing build/view_check \
     --def build/rtu_tile/finish.def

.. code-block:: text

   view_check: rtu_tile SS: FAIL  2706 arcs, worst +20.04 ps at setup rise in_data[0] (clk) (view -7.88, netlist
   -27.92), 1 over 5 ps, 0 unmatched
   view_check: rtu_tile LEF: FAIL  outline 80.352 x 136.080 um, 680 pins with 708 shapes, blockages over M1, M2,
   M3, M4, M5, 1 differences from build/rtu_tile/finish.def
       pin in_data[0]: shapes differ, DEF only [('M4', (0, 49488, 84, 49512))], LEF only [('M4', (0, 49588, 84,
       49612))]
   view_check: rtu_tile: FAIL

It exited 1. A ``timing_type`` line without its colon stopped the TT comparison (``unexpected 'hold_rising' after
timing_type``), a missing FF view stopped the FF one, and a view without ``res_valid`` gave five unmatched items.

Sign-off of record
------------------

``make signoff`` builds both levels, runs the sign-off command whole on the tile and then the top (``--out
build/signoff/DESIGN``, with ``SIGNOFF_ARGS`` added to both), and then the 12 own checks, each after the part it
needs. It ends with each level's verdict and one line for the own checks, and fails unless both levels give
SIGNOFF PASS and every own check passes. It was not run here. Its part logic was run once with a stand-in for the
sign-off command and a missing check (``own checks: 1 passed, 2 failed: no-such-check, view-check``, exit 1). Each
own check was run once on the first build, with the layout stages held (``make -o``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``cell-mix``, ``flat-timing-ff``
     - pass
   * - ``flat-timing-ss``
     - fail, hold -6.86 ps at 3 port ends, the miss that ``signoff/pending`` lists
   * - ``routed-check``
     - the tile passed; the top failed on its chains, since the second build had already rewritten its
       ``scan_chains.json`` but not yet its DEF. On the second build, complete, both passed (35 and 54 items)
   * - ``equiv-final-tile``, ``equiv-final-top``
     - pass, exit 0
   * - ``scan-shift-tile``, ``scan-shift-top``
     - pass, 4 and 57 chains
   * - ``reset-known-tile``, ``reset-known-top``
     - pass
   * - ``views``, ``view-check``
     - pass

Not checked
-----------

The view check leaves out the clock tree latency arcs, minimum period and pulse width, pin capacitances, the
limits on slew and load, and leakage. It compares each arc at the one slew and load that the constraints give, not
across the table. The abstracts carry no antenna figures and none are compared.
