Top placement, clock tree and routing
=====================================

The top went through placement, scan stitching, the clock tree and routing at full size with the tile's abstract and
per-corner timing views. This record follows the runs that decided the flow's settings.

First placement
---------------

The first placement missed by 481 ps. The worst paths had three causes.

- ``scan_en`` into the tiles and the tiles' ``scan_out`` to the ports were timed at the 909 ps clock, because the
  layout SDC leaves ``scan_en`` free so that shift paths get hold repair. The layout SDC now drops setup from
  ``scan_en`` and keeps its hold, with the reason beside it. The shift mode of sign-off still times it at 10 ns.
- The status pulses ran from the west strip to the core control's counters in the north-east corner (-451 ps). The
  RTL now registers each pulse before its counter.
- The slot table, arbiter and request queues had drifted into the east strip (3,600 west-strip flops), and the SRAM
  read paths carried 260 ps of wire.

Regions for the west strip, the east strip and the ring with the configuration registers now steer global placement,
and are lifted after it. Scan swapping had dropped the flops' region membership and now keeps it. Placement then read
-161 ps, and the chains were split so that none reaches from the west strip into the east strip (one chain end 568 um
from its port had given -538 ps).

Clock tree
----------

SRAM clock pins are taken off before the tree is built and hung on the nearest ungated leaf after it. Clock wires are
priced on M5, and the tiles are balanced by the insertion delay of their timing view (242 ps). Latency went from 407 to
706 ps at 19 levels down to 352 to 630 ps with a buffer distance of 150 um and leaf clusters of 16. The top's flops
arrive at 630 to 659 ps and the tiles' flops about 25 ps earlier. The latency itself costs 55 to 90 ps of OCV on
every port path, since port budgets count from the mean arrival.

Routing
-------

Global routing first overflowed in the west strip (160% near x = 40 um). Widening the west strip from 40 to 60 um,
layer adjustments from 0.35 on M2 to 0.15 on M7, and tile input pins spread along the west edge removed the overflow.
Repair on global-route parasitics (``repair_design``) did not end in 30 minutes at the top and is off there.

.. list-table:: Best complete run (west strip 60 um, channels 8 um)
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
   * - place
     - -25.6
     - 
   * - scan stitch
     - +14.5
     - 
   * - clock tree
     - -52.5
     - 
   * - global route
     - -78.7
     - +9.5 / +5.7
   * - detailed route
     - -71.9 (28 endpoints, TNS -2,753)
     - +18.6 / 0.0

The router left 95 violations, V3 cut spacing and M3 end-of-line keep-out at the pin columns of the tiles and SRAMs.
Channels of 9.5 um between the tile columns did not remove them (91, moved to the SRAM columns) and, with the tile
re-solved for them, made timing worse (-184 ps), so that change was reverted.

Open
----

The top's setup miss after routing and the router's violations at the pin columns are listed in ``signoff/pending``.
No whole sign-off run has been made on this layout.
