Mutant runs
===========

The sign-off mutant check ran on both levels with ``--only lock,design,bench,mutants -j 4``. A first run on the top
caught 25 of the 30 mutants drawn over all modules, one short of the 26 needed, and 17 of 20 in control logic. The tile
caught only 17 of 30, because its case set reached the child tester's special cases of rounding, infinities and zeros
too seldom.

Each survivor got a better test, with no change to the RTL:

- rays with zero direction components now reach every tile on every axis (432 axis-parallel rays);
- the ring clock runs faster than the core clock in part of ``ring_config``, which shows the crossing's handshake;
- every run checks that ``ray_ready`` is high while a slot is free;
- leaf back-pressure checks the round-robin order of the stack controllers, and ``port_stall`` the alternation of two
  returns on one row;
- overflowing and clean rays share a tile in ``stack_edges``;
- the tile's set gains 1,600 nodes at the corners of the arithmetic, bursts are timed, and one reset lasts two cycles.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``rtu``
     - all modules
     - 25 of 30
     - 29 of 30
   * - ``rtu``
     - control
     - 17 of 20
     - 19 of 20
   * - ``rtu_tile``
     - all modules
     - 17 of 30
     - 29 of 30
   * - ``rtu_tile``
     - control
     - 17 of 20
     - 19 of 20

The four survivors left, and why no run catches them, are listed in ``tb/README.rst``. The top's full mutant run
took 843 s on four threads and the tile's about 290 s.
