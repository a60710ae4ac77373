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
   slot's next fetch. A leaf visit is pushed and popped first, or, when the slot's stack is full, it waits in the
   slot's holding register and leaves ahead of the slot's entries. Popping continues until an internal entry is found,
   which becomes the next fetch, or the stack is empty, which ends the ray. Popped leaves within the slot's t-max become leaf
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

Release 1.2
-----------

Release 1.2 changes the top's function and is laid out anew. Release 1.1's RTL, constraints and layout scripts stay
as they are, so that make still rebuilds release 1.1's databases. The changes are patches in ``eco/`` that the build
applies to a copy of ``rtl/``, ``tb/``, ``tests/`` and ``constraints/``, and the patched top is laid out by release
1.1's flow scripts and settings unchanged, from its synthesis through the flow's last repair, before the spare
cells and a setup repair of its own (below). The tile does not change. It is signed off again with the shift-mode
constraints of the patched copy.

.. list-table::
   :header-rows: 1

   * - change
     - patch
     - what it does
   * - east-stall count
     - ``eco/rtl.patch``
     - ``ID`` reads ``0x52540002``, whose low byte is the functional revision, and the ring register ``EAST_STALLS``
       (index 7) counts the ``clk`` cycles in which an east port offers a transfer that its ready refuses
   * - return check
     - ``eco/rtl_returns.patch``
     - a node return is judged against its slot's outstanding request as it stood at the return's acceptance
   * - full stack
     - ``eco/rtl_stack.patch``
     - a ray keeps 32 pushes, and a leaf visit on a full stack reaches the leaf offer without a stack entry
   * - scan enable timing
     - ``eco/constraints.patch``
     - the shift mode of both levels times ``scan_en`` as a 4 ns input of the 10 ns shift clocks

East-stall count
~~~~~~~~~~~~~~~~

.. list-table:: New registers
   :header-rows: 1

   * - register
     - bits
     - clock and gate
     - place
   * - ``u_east_strip.stat_east_stall``
     - 1
     - ``clk``, reset by the registered core reset
     - east strip, beside the output registers of ``leaf0``, ``leaf1`` and ``done``
   * - ``u_core_ctrl.east_stall_q``
     - 1
     - ``clk``, reset by the registered core reset
     - core control, north strip
   * - ``u_core_ctrl.east_stalls``
     - 32
     - ``clk`` through the gate ``u_east_stalls_gate``, enabled by the registered core reset or the registered flag
     - core control, north strip
   * - ``u_core_ctrl.status_east_stalls``
     - 32
     - ``clk`` through ``u_status_stalls_gate``, enabled when the status word is sampled
     - core control, north strip
   * - ``u_ring.east_stalls``
     - 32
     - ``ring_clk`` through ``u_ring.u_east_stalls_gate``, enabled by the ring reset or the synchronized status request
     - ring, north strip

The flag is registered at the east edge because the ready inputs arrive 365 ps into the cycle, and it takes a whole
cycle to cross the block to core control, as the completion and overflow events already do. The status crossing
grows from 98 to 130 bits: the count travels as a word of its own, ``status_east_stalls``, sampled under the same
condition as the status word and held until the handshake closes, so the ring takes it qualified by the same
synchronized request, whose two-flop synchronizer the ring reset clears. The 909 ps bound on paths between the two
clocks covers it unchanged. The Python model covers the records, the slab arithmetic and traversal but not the
configuration ring, so it has no part in this change.

Return check
~~~~~~~~~~~~

The west strip keeps one bit for each slot, ``awaited``, that is set when the slot's request transfers on either
request port and cleared when a return for the slot is accepted on either return port, or by the core reset. A slot
completes only after its last node has come back, so its bit is clear from before the completion until the next
ray's first request transfers. The skid entries capture ``nretK_slot`` and ``nretK_data`` straight from the pins, as
in release 1.1, and a return is judged in the cycle after its acceptance, from the slot in its entry. Both updates of
the map come from registers (``sent``, ``sent_slot`` and the skid buffers' ``arrived``) and land one edge late, so in
that cycle the map reads as it stood at the acceptance edge. A return is kept when its slot's bit is set, and a
return on ``nret1`` for the slot that ``nret0`` took at the same edge is discarded. The verdict loads into the entry's
``keep_value`` flop, clocked by ``clk`` and loaded only in the cycle after the arrival, and a return that went
straight to the head uses the verdict directly in that cycle. The head is discarded, as in release 1.1, when it is
not kept or the core is halted, and a lookup from a registered slot at the head is what release 1.1 already timed.
A return accepted at the edge after its request transferred is kept, and one that transfers at the same edge as its
request is discarded, which the interface forbids. The check adds 120 flops at 12 tiles.

The distance update keeps its check against the intake's busy map, which frees a slot two edges after the
completion transfer. An update accepted at the first edge after the transfer can still lower the freed slot's t-max
in the tile and in the stack controller, and the next ray's write replaces both before any node of that ray is
tested, so it never reaches the next ray.

Full stack
~~~~~~~~~~

A ray keeps 32 pushes, whatever the other rays do. A leaf visit on a stack with room is written and popped first,
as before. A leaf visit that meets a full stack is not written to the SRAM but waits in its slot's holding register
(``held_valid``, ``held_reference``, ``held_distance``), whose data flops have one clock gate for each slot. A slot
pops only after its leaf visit, so it holds at most one. Its next grant from the round-robin pop arbiter serves the
held visit instead of reading an entry, so the visit leaves ahead of the slot's entries, and no slot waits more than
seven other grants. The served visit takes a leaf credit, is judged against the slot's t-max and counts as a leaf in
flight like a popped leaf, and the stack pointer stays. Pops of other slots go on while a visit is held, and the
slot's full stack holds back its completion until the visit has been served. Only a 33rd push of a ray is dropped,
and it sets the overflow flag. Each stack controller has 417 flops and 8 clock gates for this, 5,004 flops and 96
gates in the east strip.

Scan enable timing
~~~~~~~~~~~~~~~~~~

The shift mode of both levels leaves ``scan_en`` free and times it as an input at 4 ns of the 10 ns shift clock, so
its switch between shift and capture is checked at every scan flop and clock gate, against ``clk`` and, at the
ring's flops, against ``ring_clk``. Both inputs of each scan flop are then timed at the shift clock. Paths between the
two clocks, ``scan_en``'s from one clock's budget to the other clock's flops among them, are bounded by one shift
period in this mode, where the functional mode bounds them by 909 ps. The layout
constraints keep its hold at the core clock and take its setup off, since it switches only at the shift clocks. The
tile's timing view is written from the layout constraints, so it has a hold arc for ``scan_en`` and no setup arc, and
the tile's own shift mode times the enable inside the tile.

Spare cells
~~~~~~~~~~~

For later metal-only changes, ``eco/spares.tcl`` places sets of spare cells where the top's control logic sits, on
the database of the flow's last repair, with every other cell locked. Each set has two ``INVx2``, one ``INVx4``, two
``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``AOI21x1``, two ``SDFHx1`` scan flops and one
``TIELOx1``, which ties every spare input, scan inputs and clocks included. No output is loaded, and the spare flops
are the only flops on no chain. Sets stand in the west strip every 120 um of height (five), at the fetch arbiter, in
core control (two), in the ring, and in the east strip every 120 um (five), 14 in all, so that every point of each
region lies within 100 um of a set by Manhattan distance, which is the length of the wire that a metal change would
add. ``doc/integration.rst`` lists their places and area.

Setup repair
~~~~~~~~~~~~

The node-return inputs count their 455 ps budget from the register clock nearest the mean clock arrival, which the
holding registers' flops in the east strip set about 90 ps later than the skid entries' clock. With the hold delay
cells that the flow put on those inputs, their setup at SS is a few picoseconds either way, and it depends on the
clock tree's wires. The router's own extraction gives the same delays with or without the vias' resistance and reads
the tree about 2% fast, so the flow sees those ends pass where sign-off does not.

``eco/repair.tcl`` therefore times the spare cells' database at SS with wires that OpenROAD extracts from its DEF
with the kit's via resistances (``eco/parasitics.tcl``), as sign-off extracts them. On each path short of 3 ps it
swaps the slowest cell that has an LVT twin for that twin, which keeps the footprint, so no wire moves. A swap that
leaves less than 5 ps of hold through its cell at SS, TT or FF is undone. The finish stage runs on the result.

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
