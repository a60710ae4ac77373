Tile whole sign-off
===================

The routed tile was run through the whole sign-off configuration (``signoff run -j 8 signoff/rtu_tile.toml
--record``) from a build made by ``make tile-finish`` at commit ``a4cbbe1``.

The first run failed the electrical check on port buffers (``in_valid``, ``rst_n`` and ``upd_valid`` drove logic
straight from the pin). The placement stage now buffers every input and output port before design repair, and the
scan ports are timed at 10% of the shift period in functional mode, since they idle there. The second run passed.

.. code-block:: text

   PASS  corners      setup +30.2 ps at SS, hold +6.3 ps at FF
   figures: cell_area_um2=7029.6 wire_length_um=2.0991e+05 power_mw=11.708 timed_endpoints=42654
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - result
     - setup (ps)
     - hold (ps)
   * - first
     - electrical fails on three unbuffered ports
     - +30.2
     - +6.3
   * - second, ports buffered
     - SIGNOFF PASS
     - +30.2
     - +6.3

The final tile netlist is also proved equal to the RTL (``make equiv-final-tile``, 42,725 compare points, 13 s).
Note that DRC judges the deck's own classes only, and LVS traces metal to the cells' pins, since ASAP7 has no LVS
deck here.
