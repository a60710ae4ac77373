Workload at 11 tiles
====================

The engine was built at ``TILES = 11`` in the simulator and run on the sustained workload, to see how much margin
the throughput requirement keeps one tile below the planned 12. The requirement is ``0.8 * min(2, TILES / 4)`` node
visits a cycle, which is ``0.8 * min(2, 2.75) = 1.6`` at 11 tiles, the same as at 12.

The bench ``tb/rtu_tiles11_tb.sv`` is the engine bench with ``rtu #(.TILES(11))`` and all its checks. Its one run,
``workload``, is the top bench's workload run: rays offered without a pause, leaf and completion ports always ready,
and a window of 3,000 cycles that starts 200 cycles after the engine first holds its full load, here 88 rays. The
12-tile figure was measured again in the same session with the workload run of ``rtu_tb``.

.. code-block:: sh

   tb/run.sh rtu_tiles11_tb rtu_tb
   build/bench/verilator/rtu_tiles11_tb/Vrtu_tiles11_tb +test=workload +seed=N +period_ns=0.909

The second line repeats the run with other seeds of the node memory's latencies (1 to 6), and likewise for
``Vrtu_tb``.

.. code-block:: text

   test workload, TILES 11, clk period 909 ps
   window cycles 1209 to 4209: 4902 node returns accepted
   nret0_ready low 467 cycles, nret1_ready low 462 cycles of 3000
   FIGURE visits_per_cycle 1.634
   550 rays, 5899 node returns, 1061 leaves (0 pairs of one ray in one cycle), 0 overflows, 0 updates, peak 88 rays in flight

Results
-------

.. list-table::
   :header-rows: 1

   * - ``TILES``
     - slots
     - required
     - ``visits_per_cycle`` (fixed seed)
     - seeds 1 to 6
     - margin at the fixed seed
   * - 11
     - 88
     - 1.6
     - 1.634
     - 1.626 to 1.646
     - 2.1%
   * - 12
     - 96
     - 1.6
     - 1.692
     - 1.675 to 1.692
     - 5.8%

Eleven tiles still meet the requirement, with a margin of 1.6 to 2.9% over the seeds. Each busy slot visits a node
about every 54 cycles at 11 tiles and every 57 at 12, against the 45 of the plan's bound (about 21 fixed cycles and
24 of memory latency), because pops, row-bus conflicts and the tester's load add to the loop. Both ``nretK_ready``
were low in about 15% of the window at either count. The twelfth tile adds eight slots, and with them the 96 rays
that the fairness bound allows, and raises the rate by 3.5%. The plan keeps ``TILES = 12`` (see the plan's section
on size and tile count).

Not run
-------

Only the workload run was made at 11 tiles, in Verilator and again in the four-state simulator
(``tb/run.sh --four-state``), which gave the same 1.634. There was no synthesis, layout or timing at this count, and
none of the other top runs. The margin at 11 tiles is small enough that a
longer loop, for instance from a pipeline stage added in timing closure, would take it below 1.6.
