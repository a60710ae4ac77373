Madiun-RTU design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and got only the requirements and the
plan. Each finding was worked through as a concrete case and the plan was fixed. A second round of cases, read from the
plan and the requirements, followed (S1 to S6). The plan's changes from S1 to S4 were reviewed again the same way
(C1 to C10). The table gives each case, its severity, the fix, and the test or run
that covers it. Test names are the testbench runs in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A slot pops its last entry, a leaf. The completion could overtake the leaf while ``leafK_ready`` is low, the slot
       would be reused, and the leaf's distance update would hit the new ray. Twelve controllers could also overfill the
       leaf queue from one flopped room bit.
     - high
     - Per-slot count of leaves in flight, completion only at zero with no pop in flight, two leaf-queue credits per
       stack controller.
     - ``test=leaf_backpressure``
   * - R2
     - ``nreq0_ready`` drops for two cycles and grants made from a stale ready find the request register full, losing
       two slots.
     - high
     - Two-entry queue behind each request port; grants count against flopped free space including grants in flight.
     - ``test=request_stalls``
   * - R3
     - All 96 slots pending with ``nreq1_ready`` low for 200 cycles. One pick a cycle makes a slot wait 95 grant cycles.
     - high
     - A grant cycle needs room for two requests in the two queues together, and either pick can go to either port.
     - ``test=port_stall``
   * - R4
     - At 13 or 14 tiles, 104 or 112 slots wait up to 52 or 56 grant cycles against 48.
     - high
     - At most 96 rays in flight at any ``TILES``.
     - ``rtu_tiles14_tb`` (own bench at ``TILES = 14``)
   * - R5
     - A slot holds 31 or 32 entries and a node's nearest hit is a leaf. The farther hits fill the stack and the nearest
       leaf is lost.
     - high
     - Release 1.2: a ray keeps 32 pushes, and a leaf visit on a full stack waits in its slot's holding register, so
       it needs no entry (F4). A dropped push sets the overflow flag.
     - ``test=stack_edges`` (case set ``stack_edges``)
   * - R6
     - ``rst_n`` low for 10 cycles while node returns are offered, and the plan accepted returns during reset.
     - high
     - No transfer while ``rst_n`` is low, every ready and valid low during reset, returns accepted and discarded only
       after it.
     - ``test=core_reset``
   * - R7
     - A 47-cycle loop limits the rate to ``8 * TILES / 47``, short of the requirement below 10 tiles.
     - medium
     - Loop budget stated for each ``TILES`` in :doc:`plan`.
     - ``test=workload`` (``FIGURE visits_per_cycle``)
   * - R8
     - A two-node tile buffer blocks a fifth of the arrivals.
     - medium
     - Node buffer enlarged (now eight entries, see S4).
     - ``test=workload``, cycles with ``nretK_ready`` low
   * - R9
     - A tile outline at exactly the synthesized area over 0.68 ends at 73 to 85% after scan, tree and repair growth.
     - medium
     - Outline from the synthesized area times 1.24 over 0.68, reset from the first routed tile.
     - floorplan check in CI
   * - R10
     - The listed units already need more flops than the first size estimates.
     - medium
     - Estimates restated, floorplan sized from trial synthesis.
     - trial synthesis of both levels (``runs/``)
   * - S1
     - After a core reset, a node request that missed in the node cache, or a distance update for a leaf already sent,
       can come back after any drain time and reach a new ray in the reused slot.
     - high
     - No drain timer. The core halts after a reset and discards node returns and distance updates until
       ``CONTROL.run`` is written again, which software does only after the node cache and the intersection unit are
       empty.
     - ``test=core_reset``
   * - S2
     - A ray with a zero direction component lies on a face shared by two children. Zero times an infinite inverse
       direction has no defined rounding, so one child is lost.
     - high
     - A zero difference times an infinite step gives minus infinity for a near plane and plus infinity for a far
       plane (:doc:`arithmetic`).
     - ``test=axis_parallel`` (case set ``axis_parallel``), child-tester unit check
   * - S3
     - After a core reset alone the shadow configuration is either stale against the ring registers or undefined.
     - high
     - The core reset clears the shadow and the core requests a fresh copy. ``ray_ready`` stays low until it is
       captured with ``run`` set.
     - ``test=core_reset``, ``test=ring_reset``
   * - S4
     - With four node-buffer credits returned at a node's last result, blocked return ports cap the engine near 1.3
       visits a cycle.
     - medium
     - Eight node-buffer entries, one for each slot, and no credits.
     - ``test=workload`` (``FIGURE visits_per_cycle`` and blocked cycles)
   * - S5
     - A child's time range ends past 65535, the largest sample time, for example time base 65280, scale 65535 and
       time high 255, which ends at 130815. A filter that forms the range's end in 16 bits wraps it and drops the
       child for a ray at sample time 65535.
     - high
     - The time filter compares in exact integer arithmetic, with ``s - tb`` signed in 17 bits, both products in 24
       bits and the middle term in 25 bits with its sign (:doc:`arithmetic`). The model does the same.
     - ``test=basic`` (case set ``time_edges``, rays at 65535 and below compared with the model)
   * - S6
     - At 13 or 14 tiles the 96 rays may sit in any of 104 or 112 slots. The arbiter's pointer has just passed slot
       0 when both request ports stall, 16 rays complete and new rays take free slots that the sweep has not reached
       yet. A slot just behind the pointer then meets up to 111 other positions before its turn, 56 grant cycles
       against 48.
     - high
     - Intake allocates only among the first 96 slots in the arbiter's order, so at any ``TILES`` the busy slots
       come from a fixed set of 96 and a waiting slot has at most 95 others ahead of it.
     - ``rtu_tiles14_tb`` ``test=both_ports_stall`` (this case, with every requesting slot and the intake's busy
       slots checked against the first 96, and ``FIGURE grant_wait_max``)
   * - C1
     - A ring write under way during a core reset completes after release and carries ``run = 1``, so the core would
       leave its halt before the refresh cleared ``run``.
     - high
     - While its refresh request is up, the core takes only a transfer that began after the reset with ``run``
       cleared, and acknowledges and drops any other, so an open request is still closed.
     - ``test=core_reset`` (write of ``ROOT`` during the reset)
   * - C2
     - The loop has about 21 fixed cycles, so the requirement cannot hold at 7 to 10 tiles with eight slots a tile.
     - medium
     - Loop length stated in :doc:`plan`. The requirement holds from 11 tiles up. The plan keeps 12.
     - ``test=workload``
   * - C3
     - A ring reset in the middle of a frame loses the frame count for good, and a later byte can be taken as a write.
     - medium
     - Eight idle ring cycles in a row end a frame and restart the byte count.
     - ``test=ring_reset``
   * - C4
     - The nearest-hit tie and the push order were not written down, so a bench could not be bit-exact.
     - medium
     - Stated in :doc:`interface` (strictly nearer displaces, ties keep the lower child).
     - tile bench ``test=vectors`` (case set ``tile`` has ties)
   * - C5
     - A write of ``run`` just after a core reset can be cleared by the refresh.
     - low
     - You write ``run`` once ``STATUS`` bit 1 reads 1.
     - ``test=core_reset``
   * - C6
     - The skid buffer cannot absorb returns that keep arriving two a cycle for one row.
     - low
     - The interface states when ``nretK_ready`` falls.
     - ``test=workload``, cycles with ``nretK_ready`` low
   * - C7
     - Granting one slot a cycle under a stalled port breaks the bound of 48 grant cycles.
     - low
     - Grants only with room for two requests, stated in :doc:`plan`.
     - ``test=port_stall``
   * - C8
     - Writing ``CONTROL`` before ``ROOT`` transfers ``run = 1`` with the old root.
     - low
     - You write ``ROOT`` first, at bring-up and after a ring reset.
     - every top bench run programs the ring in that order
   * - C9
     - A distance update in the same cycle as its ray's completion had no stated outcome.
     - low
     - It belongs to the old ray, and the new ray's write overwrites the tile's t-max later.
     - ``test=distance_updates``
   * - C10
     - A short core reset can reload the status snapshot while the ring captures it.
     - low
     - The core holds its status word through a core reset and for 64 ``clk`` cycles after it, so the word does not
       change while the ring can still take it.
     - ``test=east_stalls`` (``EAST_STALLS`` read in the first ``clk`` cycle after two core resets). No run checks
       the other status registers there or the 64 cycles after release.

Release 1.2 review
------------------

The plan of the release 1.2 ECO (the east-stall count, :doc:`plan`) was reviewed before its RTL by a reviewer who had
no part in it and got only the requirements, the changed specification and the plan. Each case was worked through
and the plan was fixed. Release 1.2's top is now laid out anew from the patched sources, so E1 to E7 and E11, which
concern the ECO stage on release 1.1's routed top, have no run in the present build. They were covered by that stage
and its checks, which run at commit ``cd11100``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Removing the gates that drive only changed registers removes the old read multiplexer of
       ``u_ring.frame_data``, which the frozen comparison counts as removed start cells. A sweep that walked clock or
       scan nets would also remove their buffers.
     - high
     - The sweep starts only from the unhooked register inputs and walks data nets. The removed gates are written to
       ``eco_removed.txt`` and listed under the frozen table's exceptions with their reason.
     - ECO sign-off, frozen check against release 1.1's routed top
   * - E2
     - A new cell starts at the origin, so the east flag would be legalized hundreds of micrometres from the ready
       pins that it samples.
     - medium
     - A new register whose cone reads a port sits at the mean of its cone's ports and registers, any other at the
       median of its module's flops, and gates at the mean of their neighbours, before legalizing.
     - ECO stage log (each register's place and rule), ECO sign-off slack
   * - E3
     - The base is filled, so with every base cell locked no site is free for the new cells and spares.
     - medium
     - The fill is removed first and drawn again by the finishing stage.
     - ECO stage (legal placement), frozen check
   * - E4
     - Repair after routing leaves its buffers unrouted, and repair may resize base cells.
     - medium
     - Repair runs on estimated wires before routing, with every base cell and untouched base net marked not to be
       touched. Its cells are named as the ECO's own and routed with the changed nets.
     - ECO stage route check (router DRC, unrouted nets), frozen check
   * - E5
     - An ungated new flop joined to the ``clk`` port sits at the root of the tree, a whole insertion delay ahead of
       every other flop.
     - medium
     - Such a flop gets a leaf buffer of its own, and a clock gate takes the place of a leaf buffer, each on the net
       above the leaf buffer of the nearest base flop of its clock.
     - flat timing of the ECO top with its tiles at SS and FF (flop skew within 120 ps)
   * - E6
     - Three spare sets cannot bring the east strip within 100 um of a set: 125 um remains by Manhattan distance.
     - medium
     - Five sets in each of the west and east strips, 14 in all, at 120 um steps, with the distance stated as
       Manhattan.
     - spare cell list of the ECO stage against the stated distance
   * - E7
     - Plain spare flops would be flops outside full scan that a later metal change cannot stitch.
     - medium
     - The spare flops are ``SDFHx1`` scan flops with every input tied, the only flops on no chain.
     - scan shift of the ECO top through every chain
   * - E8
     - A count gate enabled by the raw ``rst_n`` leaves the count at its old value plus one after a one-cycle reset.
     - medium
     - The gate's enable and the count's reset are the registered core reset.
     - ``test=east_stalls``, whose core resets last 8 cycles or more. No run applies the one-cycle reset of this case.
   * - E9
     - A core reset inside an open status handshake lets the ring take the word sampled before the reset after the
       reset, so a read does not return the ring's last copy as stated.
     - low
     - The interface states that such a read returns a count sampled before the reset, either of the two.
     - ``test=east_stalls``
   * - E10
     - The ring-reset row needs the ring's status-request synchronizer to be cleared by the ring reset.
     - low
     - The plan states it. It is cleared, as in release 1.1.
     - ``test=east_stalls``
   * - E11
     - The chain of the east flag was not named, so the chain lengths had no target.
     - low
     - All 66 new ``clk`` flops join chain 48 and the 32 ``ring_clk`` flops chain 56, and every chain length is stated.
     - scan shift of the ECO top through every chain

Release 1.2 faults
------------------

Two faults of the release 1.2 RTL and one gap in its constraints were found after the ECO, and the mends were
reviewed by a reviewer who had no part in them, working cases through the patched RTL. Each row names the directed run
that fails without the mend and passes with it, or the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - A ray completes in slot s at edge T, and a node return for s is accepted at T+1. The busy map still shows s
       busy, so the node reaches the tile and its leaves leave with the finished ray's tag, or with the next ray's
       when the slot is reused at T+4.
     - high
     - Each return is judged against the slot's outstanding request, not the busy map (``eco/rtl_returns.patch``).
     - ``test=free_slot_returns`` at 7, 12 and 14 tiles
   * - F2
     - Every slot but s busy, s completes at T, two returns for busy slots of s's row at T+6 so that one waits in its
       skid entry, strays for s on both ports at T+7, a new ray in s at T+8. The waiting strays are judged at the
       head, when s is busy again, and one is tested as the new ray's node.
     - high
     - The verdict is taken in the cycle after acceptance and travels with the skid entry.
     - ``test=free_slot_row`` at 7, 12 and 14 tiles, and ``test=stray_returns`` with strays at random edges
   * - F3
     - A distance update for s accepted at T+1 after s's completion lowers the freed slot's t-max, which could cut
       the next ray's leaves.
     - low
     - None needed: the next ray's write replaces the t-max in the tile and in the stack controller before any of
       its nodes is tested.
     - ``test=late_updates`` (updates at T+1 to T+3, the next ray at T+4)
   * - F4
     - A ray pushes 32 entries. Pushes stopped at 31, so its last push was dropped and its completion carried the
       overflow flag. Raising the limit alone writes a leaf visit on a full stack at entry 0.
     - high
     - A ray keeps 32 pushes, and a leaf visit on a full stack waits in its slot's holding register
       (``eco/rtl_stack.patch``).
     - ``test=stack_chains`` (32, 33 and 34 pushes, and 32 before a leaf visit), ``test=stack_edges``
   * - F5
     - The first mend judged a return from the ``nretK_slot`` pins into a flop on the skid entry's gated clock. The
       layout could not meet both its setup, 455 ps into the cycle, and its hold against the earlier ``awaited``
       flops.
     - high
     - The entries capture the pins straight, and the verdict comes from the registered slot a cycle later.
     - the patched top's layout and sign-off slack
   * - F6
     - The first stack mend had one holding register per stack controller. Two rays of one tile push 32 entries and
       meet a leaf visit while the register waits for the leaf credits, and the second ray loses its last push.
     - medium
     - One holding register for each slot.
     - ``test=stack_chains``, whose full loads of chain rays failed with the shared register at 7 and 12 tiles (a
       ray of the 32-push chain lost its 32nd push and reported overflow) and pass with one register a slot
   * - F7
     - A memory answers a request at the edge that transfers it. The return is judged against the map as it stood
       before the request, so it is discarded and the ray never completes.
     - medium
     - The interface requires a return to transfer at a later edge than its request.
     - none: the bench's memory answers after 16 to 32 cycles
   * - F8
     - The shift mode held ``scan_en`` at 1 by case analysis, so no path from it was timed in any mode, while the
       layout constraints took its setup off on the claim that the shift mode timed it.
     - medium
     - The shift mode of both levels times ``scan_en`` as a 4 ns input of the 10 ns shift clocks
       (``eco/constraints.patch``).
     - sign-off's shift mode at both levels, ``make scan-enable-ss-flat`` and ``scan-enable-ff-flat``
