Tile layout, first pass
=======================

The tile went through every stage (floorplan, scan swap, power grid, placement, scan stitching, clock tree, routing,
finish) at full size with the first outline.

Outline
-------

The first outline followed the plan: synthesized area 5,674 um2, 6,439 um2 with scan flops, times 1.24 over 0.68,
for an 11,742 um2 core (88.6 x 138.2 um). The cells grew only 7% from the scan netlist to routing, so the routed
tile sat at 58.8%, ten points under the 68% target (review R9). The outline was then set again from this routed tile
with the measured growth (``floorplan,routed_growth`` in ``flow/settings/rtu_tile.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - setup WNS / TNS (ps)
     - hold (ps)
   * - place, ideal clocks
     - 64.5%
     - +13.1 / 0
     - -5.4
   * - clock tree
     - 
     - +29.2 / 0
     - +10.3
   * - finish, extracted
     - 67.6% routed
     - +25.9 / 0
     - +15.0

The router left no DRC violation. The worst path at placement ran inside the child tester
(``tester.gen_axis[1].offset.aligned_q[22]`` to ``offset_up[5]``). Four chains of 2,622 to 2,623 flops were stitched,
and ``scan_en`` got a tree of 469 buffers.

Open
----

A later run with another SDC showed hold misses of 4 to 8 ps at the ``in_data`` pins at SS and FF, and 958 supply pins
of cells added by scan stitching had no supply net. Both went to the flow.

Hold at both corners
--------------------

Every stage now loads SS and FF, so hold is repaired at both with a 3 ps margin, and a last repair runs on the
extracted routes with the kit's HB delay cells allowed for hold alone. The layout SDC asks 10 ps more hold at the
inputs than the port budget, which put two delay cells (167 ps at SS) on each ``in_data`` input. Result: setup
+26.7 ps, hold +19.1 ps at SS and +4.6 ps at FF, 67.4% routed, no router violation.
