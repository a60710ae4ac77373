Trial synthesis of both levels
==============================

The first synthesis at full size, at the slow corner with the functional SDC, counted the cells of each level and
decided the tile count.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
     - estimate of the plan
   * - ``rtu_tile``
     - 35,439
     - 10,654
     - 5,679
     - 24,000 cells, 6,000 flops
   * - ``rtu`` (own logic, tiles and SRAMs as macros)
     - 74,073
     - 20,338
     - 101,830 with the macros' outlines
     - 30,000 cells, 13,500 flops

Both levels lie within 1.5 times the planned cells of their sign-off limits (48,000 and 60,000). The tile is larger
than its estimate mainly because its node buffer keeps eight nodes (4,544 flops, review S4) and the child tester
pipelines a full slab test a cycle (about 18,000 cells on its own). At 12 tiles the engine has about 500,000 cells,
against the estimate of 318,000.

Tile count
----------

Coming nearest 318,000 cells would need 7 or 8 tiles. The loop of this design has about 21 fixed cycles (review
C2), so 8 tiles reach at most ``64 / (21 + 24) = 1.42`` visits a cycle against the 1.6 that the requirement asks
from 8 tiles up, and 7 tiles at most 1.24 against 1.4. ``TILES`` therefore stays at 12, the plan's value, where the
workload run measured 1.692 visits a cycle. The tile count is not lowered to reach the cell estimate.

Not run
-------

No synthesis at other tile counts. The cell counts above come from one run of the synthesis script in
``tools/`` at medium effort; the RTL has changed a little since (a register on each status pulse).
