Madiun-RTU interface
====================

The engine takes rays on its west edge, fetches BVH nodes through two node request ports, and streams leaf candidates
and ray completions out of its east edge. Every interface is valid/ready on the core clock ``clk``. A transfer takes
place at a rising edge of ``clk`` at which ``valid``, ``ready`` and ``rst_n`` are all high, so no transfer takes place
while the core is in reset. Every ``ready`` and ``valid`` output comes straight from a flop, and no input reaches an
output through logic alone. The configuration ring runs on its own clock ``ring_clk``.

The parameter ``TILES`` (default 12, legal 7 to 14) sets the number of tiles. The required rate of
``0.8 * min(2, TILES / 4)`` node visits a cycle holds from 11 tiles up. Below 11 tiles the engine falls short of
it: a busy slot visits a node about every 54 cycles (run 10, at 11 tiles), so the engine reaches an estimated
``8 * TILES / 54`` visits a cycle, 1.48 at 10 tiles and 1.04 at 7. No run has measured fewer than 11 tiles. The engine has ``8 * TILES`` ray slots and never holds more than 96 rays.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``ray_valid``, ``ray_ready``
     - in, out
     - 1
     - ray intake handshake
   * - ``ray_data``
     - in
     - 288
     - ray record
   * - ``dist_valid``, ``dist_ready``
     - in, out
     - 1
     - distance update handshake
   * - ``dist_slot``, ``dist_tmax``
     - in
     - 7, 32
     - slot and new t-max (FP32)
   * - ``nreqK_valid``, ``nreqK_ready``
     - out, in
     - 1
     - node request K (K = 0, 1)
   * - ``nreqK_addr``, ``nreqK_slot``
     - out
     - 32, 7
     - node byte address and requesting slot
   * - ``nretK_valid``, ``nretK_ready``
     - in, out
     - 1
     - node return K
   * - ``nretK_slot``, ``nretK_data``
     - in
     - 7, 1024
     - slot tag and the 128-byte node
   * - ``leafK_valid``, ``leafK_ready``
     - out, in
     - 1
     - leaf candidate K
   * - ``leafK_data``
     - out
     - 96
     - leaf candidate record
   * - ``done_valid``, ``done_ready``
     - out, in
     - 1
     - ray completion
   * - ``done_data``
     - out
     - 32
     - completion record
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock (100 MHz, asynchronous) and ring reset (active low, synchronous to ``ring_clk``)
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - ring bytes from the previous block
   * - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - ring bytes to the next block
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``4 * TILES + 9``
     - scan chains

Scan chain ``4 * t + c`` is chain ``c`` of tile ``t``. The next eight are the top's own ``clk`` chains, and the last is
the ``ring_clk`` chain.

Records
-------

Fields are listed from bit 0 up.

.. list-table:: Ray record (``ray_data``)
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - origin x, y, z (FP32)
   * - 191:96
     - inverse direction x, y, z (FP32)
   * - 223:192
     - t-min (FP32)
   * - 255:224
     - t-max (FP32)
   * - 271:256
     - sample time (16-bit unsigned, units of the shutter interval)
   * - 287:272
     - tag

.. list-table:: Node (``nretK_data``)
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - node origin x, y, z (FP32)
   * - 119:96
     - scale exponents x, y, z (signed 8 bit, the scale is 2^e)
   * - 135:120
     - time base (16-bit unsigned)
   * - 151:136
     - time scale (16-bit unsigned)
   * - 152 + 104 i + (103:0)
     - child i, i = 0 to 3
   * - 1023:568
     - reserved, never read

.. list-table:: Child i of a node, from the child's bit 0
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - time low, time high (8 bits each)
   * - 63:16
     - bounds x low, x high, y low, y high, z low, z high (8-bit unsigned each)
   * - 95:64
     - reference: a node byte address for an internal child, a leaf identifier for a leaf
   * - 103:96
     - type: 0 empty, 1 internal, 2 leaf, any other value is treated as empty

A plane's world coordinate is ``origin[a] + q * 2^e[a]``, where ``q`` is the 8-bit bound. A child holds the sample
time ``s`` when ``tlo * ts <= 256 * (s - tb) <= (thi + 1) * ts``, with ``s - tb`` signed. Only children that hold the
sample time and are internal or leaf are box-tested. The slab test and its rounding are defined in
:doc:`arithmetic`, and the Python model in ``model/`` is bit-exact with the RTL.

.. list-table:: Leaf candidate (``leafK_data``)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag
   * - 22:16
     - slot
   * - 54:23
     - leaf reference
   * - 73:55
     - entry distance (1-8-10 float, rounded down)
   * - 89:74
     - sample time
   * - 95:90
     - reserved, zero

.. list-table:: Completion (``done_data``)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag
   * - 22:16
     - slot
   * - 23
     - stack overflow: at least one push of the ray was dropped
   * - 31:24
     - reserved, zero

Nearest-hit order
-----------------

A tile tests a node's children in order 0 to 3 and keeps the nearest hit so far. A hit whose entry distance is
strictly smaller than the kept one displaces it, and the displaced hit is pushed. Otherwise the new hit is pushed. So a
tie keeps the lower child index. After child 3 the kept hit leaves as the visit. Distances compare in the order of the
1-8-10 values, with zero always positive.

Slots
-----

A slot number is ``{local[2:0], tile[3:0]}``, so the eight slots of a tile are 16 apart. Numbers whose tile field is
``TILES`` or more do not exist, and a distance update or a node return for such a number is accepted and ignored. A slot
is free until a ray is accepted into it and free again after its completion is transferred on ``done``. The freed slot
reaches intake in time for a ray to be accepted into it at the fourth rising edge after the completion transfer. While
busy, a slot has at most one node request outstanding.

Normal operation
----------------

Rays
   A ray is accepted when ``ray_ready`` is high, which needs a free slot, fewer than 96 rays in flight, a captured
   configuration with ``run`` set, and no halt. The engine then requests the root node (the ring register ``ROOT``)
   for the ray's slot. A ray accepted while a write of ``ROOT`` is on its way to the core may start from the old or
   the new root.

Node requests and returns
   Each request port carries at most one request a cycle. A request may appear on either port. The memory may return
   nodes on either return port in any order, tagged with the slot of the request. A slot's request is outstanding
   from the edge at which it transfers on a request port until a return for the slot is accepted. Each return is
   judged in the cycle that accepts it and is kept only when its slot has a request outstanding and the core is not
   halted. Any other return is accepted and discarded. When both return ports take a return for one slot in one
   cycle, the one on ``nret0`` is judged first and the one on ``nret1`` is discarded. A return must transfer at a
   later edge than its request, since one at the request's own edge is discarded and its ray then never completes.
   Each return port accepts a node a cycle unless its skid buffer is full, which happens only when
   returns and ray writes keep arriving for one tile row faster than one a cycle. Tile ``t`` is on row ``t % 4``.

Leaf candidates and completions
   A popped leaf whose entry distance is within the ray's t-max leaves as a leaf candidate on either leaf port. All leaf
   candidates of a ray are transferred before its completion is offered. Each ray keeps up to 32 pushes on its slot's
   stack, whatever the other rays do. A leaf visit takes no stack entry of its own and leaves before the ray's
   remaining entries. A push is dropped only when the ray already has 32 entries on its stack, and the drop sets the
   ray's overflow flag. The completion reports the tag, the slot and whether the ray's stack overflowed. The slot is reused only after the completion transfer.

Distance updates
   An update lowers the slot's t-max to the smaller of the old and new values, in the tile and in the stack controller
   (rounded up to 19 bits there). Nodes and stack entries that the engine handles after the update use the new value.
   Work already under way may use the old one, which only costs extra candidates. You must send every update of a ray
   before you accept its completion. An update for a free slot is accepted and never reaches a ray.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - distance update and ray write of one slot
     - cannot meet: an update names a busy slot, and a slot is written only when it is free. If one arrives anyway it
       is ignored, because the slot was free when the update was checked.
   * - distance update and the completion of one slot
     - an update accepted before or in the cycle of the completion transfer belongs to the old ray and never reaches a
       new ray in that slot, because the new ray's write reaches the tile later and overwrites its t-max. An update
       accepted at the first edge after the transfer may still lower the free slot's old t-max, which the next ray's
       write replaces before any of its nodes is tested, and a later one is ignored. The engine does not hold the
       completion for a late update.
   * - pushes against pops at a tile's stack SRAM
     - pushes from the tile always win, since the tile's result stream cannot stall. Pops wait.
   * - both node returns for one row or one tile in one cycle
     - a pending ray write wins the row, then the two returns alternate. The loser waits in its port's input register,
       and the port's skid entry takes the next return. A port's ``nretK_ready`` falls when both are full, which
       happens when returns and ray writes keep arriving for one row faster than one a cycle.
   * - two leaf candidates or two completions ready in one cycle
     - round-robin over the stack controllers. Order between different rays is free. The order of one ray's candidates
       across the two ports is free too.
   * - leaf candidates against the completion of their ray
     - every leaf candidate of a ray is transferred before its completion is offered (a per-slot count of leaves in
       flight gates the completion).
   * - slot reuse
     - a slot freed by a completion transfer can take a new ray from the fourth edge after the transfer on. Its stack pointer, overflow
       flag and leaf count restart at zero when the new ray is accepted.
   * - node return for a free slot
     - accepted and discarded at any edge after the completion transfer, also while a new ray enters the slot, because
       the slot has no request outstanding until its next ray's first request transfers.
   * - node return or distance update while the core is halted after a reset
     - accepted and discarded.
   * - ring write against a core reset
     - the write completes in the ring domain. The configuration transfer that follows it carries the ring registers as
       they are, and the refresh after the core reset carries ``run`` cleared.
   * - ring reset against a configuration transfer in flight
     - the ring side drops its request. The core captures only on a rising synchronized request, so it either keeps
       the old shadow or captures the complete new one.
   * - ``EAST_STALLS`` count against a core reset
     - the core's count is zero from the second edge of the reset on and counts again from the first stall after
       release. Until the first status transfer after the reset, which the core starts 64 ``clk`` cycles after
       release, a read returns a count that the core sampled before the reset: the ring's last copy, or the word of
       a transfer that was in flight when the reset came, which the ring can still take up to three ``ring_clk``
       cycles later. A read in the first cycle after the reset ends therefore returns one of those two. Every later
       transfer carries the new count.
   * - ``EAST_STALLS`` count against a ring reset
     - the ring's copy is zero while the ring reset is asserted and after it, and the core's count goes on. The
       ring takes the core's next status word no earlier than the third ``ring_clk`` edge after release, through
       its two-flop synchronizer, so a read whose command byte arrives at one of the first two edges after release
       returns 0.
       A read a few frames later returns the core's count again, lagging it as any read does.

Resets
------

Core reset (``rst_n``)
   While ``rst_n`` is low no transfer takes place on any port. From the second edge of the reset on, every ``ready``
   and ``valid`` output is low. The reset drops every ray, empties every queue, clears the shadow configuration and
   halts the core. From the second edge of the reset on, the core asks the ring for a fresh copy of its registers.
   The ring answers during the reset once the request has crossed, unless a transfer was still waiting for the core
   when the reset came, and again after release. It clears ``CONTROL.run`` in each answer, so ``CONTROL`` reads 0
   during a long reset until it is written, and a ``run`` written during the reset is lost. While halted,
   ``ray_ready`` is low and node returns and distance updates are
   accepted and discarded. While the refresh request is up, the core takes only a transfer that began after
   the reset and carries ``run`` cleared, which is the ring's answer. It acknowledges and drops any other, so a write
   that was under way during the reset cannot end the halt. The halt ends when
   the core captures a configuration with ``run`` set after the refresh, that is, when you write ``CONTROL.run = 1``
   again once ``STATUS`` bit 1 reads 1. Write it only once the node cache and the intersection unit hold no work from
   before the reset, because slot tags are reused and cannot tell old work from new.

Ring reset (``ring_rst_n``)
   It returns the ring registers to their reset values and aborts a frame in progress. The core keeps its shadow
   configuration and traffic goes on. The next ring write transfers the whole register set, so rewrite ``ROOT`` and
   then ``CONTROL`` after a ring reset. Write ``ROOT`` first at bring-up too, because each write transfers both.

Configuration ring
------------------

The ring links the engines of the GPU in a chain. Each byte that arrives with ``ring_in_valid`` is forwarded on
``ring_out`` one ``ring_clk`` cycle later. Six bytes form a frame, counted from the ring reset.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count, forwarded decremented by one. The frame is for this engine when it arrives as zero.
   * - 1
     - command: bit 7 set for a write, bits 6:0 the register index
   * - 2 to 5
     - data, least significant byte first. A read replaces them with the register value.

The bytes of a frame may have idle cycles between them, up to six in a row. Eight idle ``ring_clk`` cycles in a row
end a frame and restart the byte count, so the engine finds the next frame again after a ring reset that fell in the
middle of a frame. A write takes effect after
byte 5. The frame is forwarded whether or not it was for this engine.

.. list-table:: Ring registers
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - content
   * - 0
     - ``ID``
     - read
     - ``0x52540002``
     - engine identifier. The low byte is the functional revision: 1 in releases 1.0 and 1.1, 2 from release 1.2 on
   * - 1
     - ``ROOT``
     - read/write
     - 0
     - byte address of the root node
   * - 2
     - ``CONTROL``
     - read/write
     - 0
     - bit 0 ``run``: rays are accepted while set, and setting it ends the halt after a core reset. Bits 31:1 read 0,
       writes to them are ignored
   * - 3
     - ``STATUS``
     - read
     - 0
     - bit 0 core halted, bit 1 core configuration valid, as last reported by the core
   * - 4
     - ``RAYS_DONE``
     - read
     - 0
     - completions transferred, wrapping
   * - 5
     - ``NODES``
     - read
     - 0
     - node returns accepted and kept (for a slot with a request outstanding), wrapping
   * - 6
     - ``OVERFLOWS``
     - read
     - 0
     - completions with the overflow flag, wrapping
   * - 7
     - ``EAST_STALLS``
     - read
     - 0
     - ``clk`` cycles in which at least one east port (``leaf0``, ``leaf1``, ``done``) holds its valid high while its
       ready is low, wrapping. Release 1.2 on
   * - 8 to 127
     - none
     - read
     - 0
     - read as zero, writes are ignored

The counters count in the core and reach the ring registers through the status crossing, so a read may lag the core
by a few ``ring_clk`` cycles. A core reset clears them. A ring reset clears the ring's copies, and the next status
transfer brings the core's counts back.

``EAST_STALLS`` counts a cycle once however many east ports stall in it. The stall is taken at each ``clk`` edge from
the valid output and the ready input of the same edge, so it counts exactly the cycles in which a transfer was offered
and refused. Cycles up to and including the edge at which the core reset is released are not counted, since every
valid output is low from the second edge of the reset on. Two registers carry the flag from the east edge to the
count, so a stall reaches the count two cycles after its edge.

The core samples its counters into the status word every time the previous status handshake has closed, which takes
about seven ``ring_clk`` cycles, and the ring copies the word in every cycle of its synchronized request. A read
returns the copy that the ring holds when the command byte arrives. Software can tell the revision from ``ID``: a part
of release 1.1 or earlier reads ``0x52540001`` there and zero at index 7.

Tile ports
----------

The hardened tile ``rtu_tile`` registers every port at its pins.

.. list-table::
   :header-rows: 1
   :widths: 25 6 8 61

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, reset from a top flop (registered again inside)
   * - ``in_valid``, ``in_kind``, ``in_slot``
     - in
     - 1, 1, 3
     - row-bus transfer: kind 0 is a node, kind 1 a ray write, for a local slot
   * - ``in_data``
     - in
     - 568
     - node bits 567:0, or ray bits 271:0 with the upper bits zero
   * - ``upd_valid``, ``upd_slot``, ``upd_tmax``
     - in
     - 1, 3, 32
     - distance update for a local slot
   * - ``res_valid``, ``res_kind``, ``res_slot``
     - out
     - 1, 2, 3
     - result: kind 0 push, 1 visit, 2 pop request
   * - ``res_leaf``, ``res_ref``, ``res_dist``
     - out
     - 1, 32, 19
     - leaf flag, child reference, entry distance
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The tile keeps one node per local slot and tests nodes in arrival order, one child a cycle, four cycles a node. For
each node, ``k`` hits give ``k - 1`` pushes followed by a visit of the nearest hit, and no hit gives one pop request.
Each result leaves the east pins at most 15 cycles after its node entered the west pins, when no other node is in the
tile. A distance update takes effect for nodes whose testing starts after it.

The result fields (``res_kind``, ``res_slot``, ``res_leaf``, ``res_ref`` and ``res_dist``) hold a result only in a
cycle in which ``res_valid`` is high. While ``res_valid`` is low they are undefined and may change from cycle to cycle,
so you read them only together with ``res_valid``.

Node buffer
~~~~~~~~~~~

The tile has one node-buffer entry for each local slot. A node that is on the west pins in cycle ``t`` is written into
the entry of its slot at the rising edge at the end of cycle ``t + 1``. The entry counts as being read from cycle
``t + 2`` up to and including the cycle in which the tile reads child 3 of that node, as the table shows.

.. list-table::
   :header-rows: 1

   * - node
     - testing starts
     - entry read in cycles
   * - alone in the tile
     - cycle ``t + 1``, from the input register
     - ``t + 2`` to ``t + 4`` (children 1 to 3)
   * - behind other nodes
     - cycle ``s``, at least ``t + 2`` and four cycles after the node ahead starts
     - ``s`` to ``s + 3`` (header and child 0, then children 1 to 3)

You must not send another node for the same slot while its entry is being read. A node that is on the west pins in
cycle ``u`` changes the entry from cycle ``u + 2`` on, so ``u + 2`` must come after the last cycle in the table. Child 3
is read before the node's closing result (its visit or pop request) leaves the east pins. It is therefore enough to
send the next node for a slot no earlier than the cycle after that closing result. A ray write for the slot does not
touch the node buffer.

The top keeps this rule because a slot has at most one node request outstanding, which works as a credit of one node
per slot. The stack controller makes the slot's next request only from the closing result, at the earliest two cycles
after it has left the tile: a visit of an internal node becomes the next fetch, and a pop request starts the pop whose
internal entry becomes it. The request then passes the fetch arbiter, a request queue, the node memory and the west
strip before the node reaches the tile's west pins. A return for a slot that has no request outstanding, such as one
for a free slot, or one that arrives while the core is halted after a reset, is discarded in the west strip and never
reaches a tile.
