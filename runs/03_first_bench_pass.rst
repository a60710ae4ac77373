First bench pass
================

The independent benches ran on the assembled RTL, first with ``tb/run.sh`` in both the two-state and the four-state
simulator, then through ``signoff run --only lock,design,bench`` on each level.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - result
     - figures
   * - ``rtu_tb``
     - 11
     - all pass
     - ``visits_per_cycle`` 1.692 (steady window 926 to 3,653 ns)
   * - ``rtu_tile_tb``
     - 4
     - all pass
     - ``tile_latency_max`` 14
   * - ``rtu_tiles14_tb``
     - 1
     - passes
     - 96 rays in flight at most, slots of tiles 12 and 13 used

The workload run saw ``nretK_ready`` low in about 15% of the cycles of its window (464 of 3,000), the price of two
return ports sharing four row buses (reviews R8 and C6). The rate still meets the 1.6 that the specification asks.

Each check of the benches was seen to fail once: 13 corrupted copies of the case files against the real RTL, and 22
faults in a private stand-in of the engine and tile, each ended in BENCH FAIL with the intended message. The fairness
assertion of the arbiter fired on a copy whose pointer never moves.

Weaknesses
----------

- The distance-update run checks that every leaf is in the model's list for its ray, in order, and that leaves
  arriving more than 64 cycles after an update lie within the new t-max. It cannot show that no leaf was pruned
  wrongly, because the case files do not carry the entry distances of each leaf's ancestors.
- The 64-cycle allowance and the port-stall run's one request in four cycles on the free port are the bench's own
  bounds, not figures of the specification.
