Top grid halo and the last RTL changes
======================================

Router violations
-----------------

The routed top of run 04 left 95 router violations (M3 end-of-line keep-out, V3 cut spacing), every one at
x = 148.5 um. A core-grid M5 VSS strap ran at x = 148.32 to 148.44 um, 0.17 um from the west pins of tile column
1, and no other column had a strap that close. The tile's macro grid now keeps a halo of 1 um
(``flow/settings/rtu.tcl``), and the next routed top had no router violation.

RTL changes
-----------

The routed top's worst paths asked for registers nearer the ports.

.. list-table::
   :header-rows: 1

   * - report line (routed top, run 04)
     - change
   * - ``nreq1_ready`` to request-queue entries, -72 ps, fanout 120 and hold buffers
     - entries are written at a pointer whatever the port does, and ``nreqK_ready`` reaches only the output
       register and the pointers
   * - ``nret0_data`` to the skid buffer's head data, -54.5 ps
     - returns land in one of two entries straight from the port
   * - ``nret`` slot to the skid buffer's ``head_busy``, -46 ps
     - the 128-to-1 slot lookup reads the registered slot
   * - ``rst_n`` to the east leaf queue's output data, -36 ps
     - the data registers move on valid and ready, and only the valid flags see ``rst_n``
   * - stack pointer to SRAM address, -40 ps
     - the pop engine reads registered state, depth and top-index copies

The benches passed on the changed RTL (12 runs, ``visits_per_cycle 1.692``), and the sign-off function checks of
``rtu`` passed (coverage and mutants included).

Result
------

.. list-table::
   :header-rows: 1

   * - routed top
     - setup (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - router violations
   * - run 04, best
     - -71.9
     - -2,753
     - +18.6 / 0.0
     - 95
   * - run 08, halo and new RTL
     - -47.5
     - -17,124
     - -14.1 / -2.4
     - 0

The worst slack improved, but more endpoints now miss and hold misses at SS appeared. These paths have not been
read yet, so the cause of the larger TNS is open.
