Madiun-RTU plan
===============

Madiun-RTU walks a space-time bounding volume hierarchy for up to 96 rays at once and streams leaf candidates to the
intersection unit of a GPU ray-tracing core. The GPU has one engine per streaming multiprocessor. The engine is built
in two levels: a hardened tile ``rtu_tile``, placed 12 times, and the top ``rtu``, which holds the shared control, the
12 stack SRAMs and the tiles. It runs at 1.1 GHz (909 ps) at the slow corner (SS, 0.63 V, 100 C) on ASAP7.

This document is the specification. The ports, records, registers and ordering rules are in :doc:`interface`, the
slab arithmetic in :doc:`arithmetic`, and the plan review in :doc:`design_review`.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 909 ps (functional), 10 ns (scan shift)
     - tiles, west and east strips, core side of the ring crossing
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - configuration ring in the north strip

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is high. Every flop is a
scan flop. The clock gates are the kit's ICG cells behind ``rtu_clock_gate``, with ``scan_en`` on their test enable.
They gate the storage arrays (ray file, node buffer, slot table, attribute table) one entry per gate. From release 1.1
they also gate every register whose value matters only with a valid: the tile's row-bus and update input registers (by
their valid), the tester's current child (while a node is under test), each stage of the slab tester (by the valid of
the stage before), each top row register (when a transfer goes to its row), and each stack SRAM's clock (on an
access). A gated register holds its old value on other cycles, which no output shows, because every reader qualifies
it with the same valid.

Both resets are synchronous to their own clock. Inside the core, ``rst_n`` is registered once and the registered copy
resets the control flops. The raw ``rst_n`` also qualifies every port handshake, so that no port accepts a transfer
while the logic behind it is in reset. Datapath and storage flops have no reset. The tiles get their reset from a top
flop for each row and register it again. The configuration crosses to ``clk`` by a four-phase request and acknowledge
through two-flop synchronizers (``rtu_sync``), and the status counters cross back the same way.

Traversal
---------

A slot is free, fetching, testing, popping or completing.

1. Intake takes a ray when a slot is free. The ray is written into its tile's ray file over the row bus, the tag and
   sample time into the attribute table, and the slot's stack state is cleared. The root fetch becomes pending only
   after the ray write has left, so the node can never arrive before the ray.
2. The fetch arbiter grants two pending slots in a grant cycle and moves its pointer past the second grant in the same
   cycle. The grants read their addresses from the slot table in the next cycle and enter the request queues.
3. A node returns on either port. The top registers it at the west edge and sends it on the row bus of the slot's tile.
4. The tile tests the node's children one a cycle. Hits other than the nearest leave as pushes. The nearest leaves last
   as a visit, or the node ends with a pop request when nothing was hit.
5. The tile's stack controller, in the east strip, writes pushes into the tile's SRAM. An internal visit becomes the
   slot's next fetch. A leaf visit is pushed and popped first. Popping continues until an internal entry is found, which
   becomes the next fetch, or the stack is empty, which ends the ray. Popped leaves within the slot's t-max become leaf
   candidates, and entries beyond it are dropped.
6. The completion is queued when the stack is empty, no leaf of the ray is still in flight and no pop of the slot is
   pending. The slot is free again once the completion is transferred.

The nearest-hit order and the stack rules are in :doc:`interface` and in the model (``model/``).

Fetch loop and throughput
-------------------------

The arbiter loop is the pending vector, the thermometer-coded pointer, two parallel-prefix picks with wrap, and the
pointer update, all in the west strip. Every other signal reaches it from a flop. A slot spends ``F`` fixed cycles
per node visit in the engine plus the node memory's latency ``L``. With ``S = min(96, 8 * TILES)`` slots busy, the
engine reaches at most ``S / (F + L)`` visits a cycle. The requirement is ``0.8 * min(2, TILES / 4)``, so with the
workload's memory (``L`` uniform from 16 to 32 cycles, mean 24) the fixed part must stay within:

.. list-table::
   :header-rows: 1

   * - ``TILES``
     - slots
     - required visits a cycle
     - largest ``F`` (cycles)
   * - 7
     - 56
     - 1.4
     - 16
   * - 8
     - 64
     - 1.6
     - 16
   * - 9
     - 72
     - 1.6
     - 21
   * - 10
     - 80
     - 1.6
     - 26
   * - 11
     - 88
     - 1.6
     - 31
   * - 12 to 14
     - 96
     - 1.6
     - 36

The loop of the present design has about 21 fixed cycles with no waiting: grant, slot-table read, request register,
return register, row bus, tile pin register, four children and the seven-cycle tester, keeper and result register,
result bus, stack controller, next-fetch channel and pending bit. Tester load adds a few cycles at the required rate.
So the requirement holds from 11 tiles up with this loop. Below 11 tiles it needs a shorter loop or more slots per
tile, and the plan of 12 tiles leaves about 10 cycles of margin for pops and conflicts. The bound assumes that every
slot is always busy. Pops, intake and row-bus conflicts lower the real rate, so the
workload run of the top bench measures it (``FIGURE visits_per_cycle``).

Fairness holds because two picks a grant cycle over at most 96 pending slots reach every slot within 48 grant cycles.
The arbiter grants only when the two request queues together have room for two requests, so a stalled port halves the
rate but never lets a slot be passed over more than once.
The engine therefore never holds more than 96 rays, even at 13 or 14 tiles. An assertion in the arbiter checks the
bound in every simulation.

Size and tile count
-------------------

The engine is planned at about 500,000 cells at 12 tiles. The figures below are the synthesized cells of the
sign-off runs on the build of run 09, which the release run repeats (``runs/15_release_1_0.rst``). They replace the
first estimate of 24,000 cells a tile, 30,000 for the top and 318,000 in all, which the eight-entry node buffer
(review S4) and a child tester that completes a slab test every cycle outgrew.

.. list-table::
   :header-rows: 1

   * - level
     - cells
   * - ``rtu_tile``, each
     - about 35,400
   * - ``rtu``, own logic
     - about 75,000
   * - engine, 12 tiles and the top
     - about 500,000

``TILES`` is 12 because it is the smallest count that gives each of the 96 rays that the fairness bound allows a
slot of its own, and it keeps a margin on the throughput requirement. Each tile adds eight slots, so a 13th or 14th
tile adds about 35,400 cells and no slot that can hold a ray. Fewer tiles leave part of the 96 rays without a slot
and lower the rate. The workload run measured these rates:

.. list-table::
   :header-rows: 1

   * - ``TILES``
     - slots
     - required visits a cycle
     - measured visits a cycle
     - run
   * - 11
     - 88
     - 1.6
     - 1.634
     - ``rtu_tiles11_tb``, ``test=workload`` (run 10)
   * - 12
     - 96
     - 1.6
     - 1.692
     - ``rtu_tb``, ``test=workload`` (run 10)

At 11 tiles the margin is 2.1% (1.6 to 2.9% over six seeds of the memory's latencies), which a few more cycles in
the loop would use up. At 12 tiles it is 5.8%. A busy slot visits a node about every 54 cycles at 11 tiles, so 10
tiles would reach only about 1.48. The 35,400 cells of the twelfth tile therefore buy the margin.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - left inside at 909 ps
     - design rule
   * - ray intake, distance update, ``rst_n``
     - 410 ps
     - about 470 ps
     - straight into an input flop. The raw ``rst_n`` only gates handshakes.
   * - node request and return
     - 455 ps
     - about 425 ps
     - flop to pin and pin to flop, with the 1,024-bit returns registered at the west edge before the row buses
   * - leaf candidates, completion
     - 365 ps
     - about 515 ps
     - straight from output flops
   * - ring, scan
     - 4 ns of 10 ns
     - about 6 ns
     - ring logic is small and local to the north strip

The inside budget is the period less the external delay and the 27 ps setup uncertainty, before the 5% derate.
The row buses, the next-fetch channels and the tiles' result buses cross up to 300 um, so each crosses in a cycle of
its own, registered at both ends. The tile's ports are registered at its pins.

Floorplan
---------

The block is a rectangle whose west and east edges are 1.6 times its north and south edges. Data flows from west to
east: node returns and rays enter the west strip, cross the tile array on the row buses, and the tiles' results go
east to the stack controllers and the output queues.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - west strip
     - port registers and skid buffers, intake and slot allocation, slot table, fetch arbiter, request queues, row
       multiplexers
   * - tile array
     - 12 tiles in 3 columns and 4 rows, in R0, with 8 um channels. Tile ``t`` sits in row ``t % 4`` and column
       ``t / 4``, so consecutive slots spread over the rows.
   * - east strip
     - stack controllers, 12 SRAMs in two columns of six with their pins facing the logic, attribute table, leaf and
       completion queues, output registers
   * - north strip
     - configuration ring and its crossing

Tiles route M1 to M5 and the top up to M7, crossing the tiles on M6 and M7 only. Ring pins sit on the north edge and
scan pins on the south edge.

The tile outline comes from its synthesized area. Cell area grows by 8 to 24% from the scan netlist to the routed
tile, so the outline is the synthesized area times 1.24 divided by the 0.68 target, and the routed utilization is
measured again from the first routed tile. The block width is the west strip (60 um, widened from 40 um after global
routing overflowed there) plus three tile widths and two channels plus the east strip (58 um), and its height is 1.6
times that. The sizes of the present run are in the README, with the run
that made them.

Power
-----

The tile's grid has M1 and M2 rails and M4 and M5 straps, with its supply pins on M5. The top adds M6 and M7 straps,
with its supply pins on M7. The static IR-drop limit of 3% is shared as 1% inside the tile and 2% at the top, because
the drops add. Each stack SRAM counts 2 mW. At most 28% of each level's cells are SLVT.

Memories
--------

Each tile's stack SRAM is a ``fakeram_256x64`` behind ``rtu_stack_ram``. Its address is ``{local_slot, entry}``, so
each slot owns 32 entries of 64 bits. The SRAM has a typical-only timing view, so every figure that depends on it is
an estimate. Its clock comes through its own clock gate in ``rtu_stack_ram``, enabled by the SRAM's chip enable,
because the SRAM's view charges its clock energy on every edge whatever the enable. The gate's clock pin hangs on the
register tree and the gate alone drives the SRAM's clock pin. With the clock stopped the read data holds, and it is
read only in the cycle after a read.

Release 1.2: east-stall count
-----------------------------

Release 1.2 changes the top's function by an ECO on the routed database of release 1.1, whose RTL, constraints and
layout scripts stay as they are. The tile does not change. ``ID`` reads ``0x52540002``, whose low byte is the
functional revision, and the ring register ``EAST_STALLS`` (index 7) counts the ``clk`` cycles in which an east port
offers a transfer that its ready refuses (:doc:`interface`). The RTL change is ``eco/rtl.patch``, which the build
applies to a copy of ``rtl/``. The Python model covers the records, the slab arithmetic and traversal but not the
configuration ring, so it has no part in this change.

.. list-table:: New registers
   :header-rows: 1

   * - register
     - bits
     - clock and gate
     - place
     - scan chain
   * - ``u_east_strip.stat_east_stall``
     - 1
     - ``clk``, through a leaf buffer of its own, reset by the registered core reset
     - east strip, beside the output registers of ``leaf0``, ``leaf1`` and ``done``
     - chain 48
   * - ``u_core_ctrl.east_stall_q``
     - 1
     - ``clk``, through a leaf buffer of its own, reset by the registered core reset
     - core control, north strip
     - chain 48, which holds core control
   * - ``u_core_ctrl.east_stalls``
     - 32
     - ``clk`` through the gate ``u_east_stalls_gate``, enabled by the registered core reset or the registered flag
     - core control, north strip
     - chain 48
   * - ``u_core_ctrl.status_east_stalls``
     - 32
     - ``clk`` through ``u_status_stalls_gate``, enabled when the status word is sampled
     - core control, north strip
     - chain 48
   * - ``u_ring.east_stalls``
     - 32
     - ``ring_clk`` through ``u_ring.u_east_stalls_gate``, enabled by the ring reset or the synchronized status request
     - ring, north strip
     - chain 56, the ``ring_clk`` chain

The flag is registered at the east edge because the ready inputs arrive 365 ps into the cycle, and it takes a whole
cycle to cross the block to core control, as the completion and overflow events already do. The status crossing
grows from 98 to 130 bits: the count travels as a word of its own, ``status_east_stalls``, sampled under the same
condition as the status word and held until the handshake closes, so the ring takes it qualified by the same
synchronized request, whose two-flop synchronizer the ring reset clears. The 909 ps bound on paths between the two
clocks covers it unchanged. Three clock gates and 98 scan flops are new. The 66 new ``clk`` flops join chain 48,
which already holds core control's flops, and the 32 ``ring_clk`` flops join chain 56, so that each chain takes an
even number and keeps its end cell. Chain 48 grows from 2,537 to 2,603 flops and chain 56 from 224 to 256. Chains 49
to 55 keep 2,354, 2,355, 2,538, 2,686, 2,685, 2,869 and 2,868, and chain 54 still sets the shift length.

The cones that change are those of the new registers and the 32 bits of the ring's read word ``u_ring.frame_data``,
whose multiplexer now has the new index and the new ``ID``. Every other register keeps its cone, since the
status word keeps its 98 bits in place and the count has its own port.

ECO flow
~~~~~~~~

The ECO is a stage of its own on release 1.1's final routed top, ``eco/function.tcl`` with its settings in
``eco/settings.tcl``, written as a script that
finds every object by query:

1. The patched RTL is synthesized with the base's synthesis settings. Synthesis builds many unchanged cones with
   other gates, so each register input, clock gate enable and output port is compared by its values in both
   netlists under the same 32,768 random values of the ports and register outputs. An endpoint whose values differ,
   or that the base lacks, is changed. The proof of the final netlist against the patched RTL then catches a
   change that the patterns missed.
2. The fill is taken out. The new netlist's gates of the changed cones are added under names that begin with
   ``eco_``, and their leaves are joined to the base's nets of the same registers and ports (behind a port's input
   buffer). The new flops become scan flops. Each changed register's input moves to its new cone, and the base
   gates that then drive nothing are removed; the sweep starts from the unhooked inputs only, so no clock, scan or
   other cell is touched. The removed gates are listed for the sign-off's frozen comparison.
3. Each new cell is placed at the mean of the cells and pins it connects to and legalized while every other cell is
   locked. No base leaf net takes a new sink, because its extra load would move the latency of the leaf's flops,
   among them the register that the port budgets count from. A clock gate takes the net above the leaf buffer of
   the nearest base flop of its clock, in the place of a leaf buffer, and a flop on a free clock gets a leaf buffer
   of its own on that net, so that every new flop sits as deep in the tree as its neighbours.
4. Each new flop is stitched in front of the element of its chain where it lengthens the chain's path least.
5. The spare cells are placed, with their inputs tied, and legalized the same way.
6. Timing and electrical repair work on estimated wires for the new cells' paths alone, with every base cell kept
   as it is. Only the nets that changed are routed again, the fill is redrawn, and the stream is merged.

The ECO's budget, which its sign-off holds as goals on the frozen comparison with release 1.1's routed top:

.. list-table::
   :header-rows: 1

   * - figure
     - at most
     - from
   * - cells added
     - 1,100
     - about 340 gates of the new cones, 98 flops and three clock gates, one tap buffer for each base net that the
       cones read (about 190), 196 spare cells, and up to 250 repair, hold and leaf buffers
   * - cells removed
     - 200
     - the old read multiplexer of ``u_ring.frame_data`` and its buffers, about 130 gates
   * - cells resized or moved
     - 0
     - every base cell is locked, and repair touches only the ECO's own cells
   * - nets routed again
     - 3,000
     - about 1,300 nets that the new cells touch, and the neighbours that the router moves

Spare cells
~~~~~~~~~~~

For later metal-only changes the ECO places sets of spare cells where the top's control logic sits. Each set has two
``INVx2``, one ``INVx4``, two ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``AOI21x1``, two
``SDFHx1`` scan flops and one ``TIELOx1``, which ties every spare input, scan inputs and clocks included. No output
is loaded, and the spare flops are the only flops on no chain. Sets stand in the west strip every 120 um of height
(five), at the fetch arbiter, in core control (two), in the ring, and in the east strip every 120 um (five), 14 in
all, so that every point of each region lies within 100 um of a set by Manhattan distance, which is the length of
the wire that a metal change would add. ``doc/integration.rst`` lists their places and area.

Verification
------------

The Python model in ``model/`` defines the records, the slab arithmetic, the time filter, the nearest-hit order and
the stack. Its generator writes the case sets in ``tests/cases``. The testbenches in ``tb/`` are written from this
specification, not from the RTL. See ``tb/README.rst`` for the runs and what each checks.

Changes from the first architecture
-----------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The node buffer holds eight nodes, one for each slot, and needs no credits.
     - With four entries and a credit returned at a node's last result, a busy tile blocks a return port often enough
       to hold the engine near 1.3 visits a cycle. A slot has at most one node in flight, so eight entries never fill.
   * - The drain timer after a core reset is replaced by a halt that ends only when ``CONTROL.run`` is written.
     - No timer bounds the node cache's or the intersection unit's latency, and a stale node or distance update tagged
       with a reused slot would reach a new ray.
   * - A core reset clears the shadow configuration, and the core asks the ring for a fresh copy.
     - Otherwise the core either runs from defaults that the ring registers no longer show or starts with an unknown
       configuration.
   * - The tile's ray file keeps 272 bits per slot.
     - The tag is needed only by the top, which keeps it in the attribute table.
