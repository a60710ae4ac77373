Integration notes
=================

You place ``rtu`` as one hard block in the streaming multiprocessor. It holds its twelve tiles and twelve stack
SRAMs, so you need only the block's own views. This page lists what the block expects from its surroundings. The
ports and their behaviour are in :doc:`interface`.

Views
-----

``make`` writes the hand-off views of both levels under ``build/``. The block's views are the ones you integrate.
The tile's views are used only inside the block.

.. list-table::
   :header-rows: 1

   * - view
     - block
     - tile
   * - layout
     - ``build/rtu/finish.gds``
     - ``build/rtu_tile/finish.gds``
   * - abstract
     - ``build/rtu/rtu.lef``
     - ``build/rtu_tile/rtu_tile.lef``
   * - timing, one file a corner
     - ``build/rtu/rtu_{ss,tt,ff}.lib``
     - ``build/rtu_tile/rtu_tile_{ss,tt,ff}.lib``
   * - netlist
     - ``build/rtu/finish.v``
     - ``build/rtu_tile/finish.v``
   * - parasitics
     - ``build/rtu/finish.spef``
     - ``build/rtu_tile/finish.spef``
   * - constraints
     - ``constraints/rtu_func.sdc``, ``constraints/rtu_shift.sdc``
     - ``constraints/rtu_tile_func.sdc``, ``constraints/rtu_tile_shift.sdc``

The SRAMs have a typical-only timing view, so every figure that depends on them is an estimate. Each timing view was
written in a session with only its own corner loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses.

Clocks and resets
-----------------

Drive ``clk`` at 1.1 GHz and ``ring_clk`` at up to 100 MHz, from unrelated sources if you like. The core's status
crossing waits 64 ``clk`` cycles after a core reset, which covers three ``ring_clk`` cycles of up to 19 ns. Keep
``ring_clk`` faster than that. Drive ``rst_n`` and ``ring_rst_n`` from flops of their own clock. Drive ``rst_n`` low
for at least two ``clk`` cycles.

After power-up, release both resets, then program the engine over the ring in this order:

1. Read ``STATUS`` until it reads 3 (configuration valid, halted).
2. Write ``ROOT``.
3. Write ``CONTROL`` with ``run`` set.

Repeat the same steps after every core reset, and only once the node cache and the intersection unit hold no work
from before it. After a ring reset alone, write ``ROOT`` and then ``CONTROL`` again.

Ring
----

Chain the engines' ``ring_out`` to the next engine's ``ring_in``. A frame reaches engine ``n`` of the chain with hop
count ``n``. Send each frame's six bytes with at most six idle cycles between them, and leave at least eight idle
cycles between frames if you want frames to resynchronize after a ring reset of one engine.

Scan
----

The block has ``4 * 12 + 9 = 57`` chains. Chains 0 to 47 are the tiles' (tile ``t`` has chains ``4t`` to ``4t + 3``),
chains 48 to 55 hold the top's ``clk`` flops and chain 56 its ``ring_clk`` flops. The layout flow writes the chain order
to ``build/rtu/scan_chains.json`` and ``build/rtu_tile/scan_chains.json``. Chains were stitched by location, so their
lengths differ a little. The ASAP7 scan flop has only an inverted output, so bits can invert along a chain. The file lists
each chain's flops in shift order and marks the inverted ones. Shift at 100 MHz with ``scan_en`` high. ``scan_en`` also holds the clock gates open.

Floorplan and pins
------------------

The block is a rectangle whose west and east edges are 1.6 times its north and south edges. Inputs of the ray,
distance and node interfaces, ``clk`` and ``rst_n`` are on the west edge. Leaf and completion outputs are on the east
edge. Ring pins are on the north edge and scan pins on the south edge. The block routes up to M7 and has its supply
pins on M7. Route over the block on M8 and above only.

Power
-----

The block's grid has M1 and M2 rails, M4 and M5 straps inside the tiles, and M6 and M7 straps at the top. The static
IR-drop budget inside the block is 3% of the supply, split as 1% in the tiles and 2% at the top. Feed the M7 supply pins
from your grid along their whole length. Each SRAM counts 2 mW.
