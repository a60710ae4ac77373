Run 21: the release 1.2 ECO on release 1.1's top
===============================================

Release 1.2 adds the ``EAST_STALLS`` register and revision 2 in ``ID`` by an ECO on release 1.1's final top
(:doc:`../doc/plan`, "Release 1.2: east-stall count"). These runs developed the ECO stage, ``eco/function.tcl``, on
a copy of release 1.1's build (``/var/cache/rtu-rel11b``, the build of commit ``8f41634`` that release 1.1 signed
off), with the patched top synthesized by ``make synth-eco`` settings. Each run below started again from release
1.1's ``finish.odb``. Timing is the flow's own, on the extracted routes at SS with the flow's constraints.

The rebuilt base
----------------

A new clone of commit ``6bbd0e1`` (release 1.1 and its documents) built both levels from an empty build folder at ``THREADS=8``. Its synthesized,
final netlists and final DEFs of both levels have the same SHA-256 as release 1.1's build, now listed in
``eco/base_1_1.sha256``. The streams differ only in the dates of the library and of each cell, which
``scripts/gds_compare.py`` leaves out::

    /var/cache/rtu-rel11b/rtu/finish.gds: 33957920 records, 5a14be214f114a26
    /var/cache/rtu-base12/rtu/finish.gds: 33957920 records, 5a14be214f114a26
    the streams are equal but for their dates

The patch
---------

Synthesis builds most unchanged cones of the patched top with other gates than the base's, so a comparison of the
cones' structure named 12,455 of 51,742 endpoints as changed. The stage compares each endpoint by its values under
random values of the ports and register outputs, the same in both netlists. With 2,048 patterns it found 31 of the 32
``u_ring.frame_data`` inputs changed, because the new index 7 of the read multiplexer is selected by one pattern in
2,048; with 32,768 it finds all 32 and 237 endpoints in all: the 32 ``frame_data`` inputs, the 98 new flops' data and
clock pins, and the three new clock gates' pins. The final netlist's proof against the patched RTL is what holds
the patch correct; the patterns only choose what to take in.

=============================================  ======
patch of the ECO stage                         count
=============================================  ======
gates of the new cones                         339
new flops and clock gates                      101
register inputs moved onto new cones           32
base gates swept from the old cones            129
=============================================  ======

Runs of the stage
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - run
     - setup (ps)
     - hold (ps)
     - what decided the next run
   * - new cells at the mean of all their neighbours
     - -1,044.7
     - 
     - The counter landed in the tile array at (270, 300) um, pulled by the reset register, and its cells spread
       over 50 um. New registers now sit at the median of their module's flops, or at the mean of their cone's
       ports for the east flag, and nets of more than 16 pins pull no gate.
   * - placement by module, new loads on base nets
     - -17.4
     - +19.0
     - ``leaf1_ready`` to ``u_east_strip.leaves.out_data[90]`` lost 18 ps to the flag's gate on the ready's net.
       Every base net that the new cones read now drives them through a tap buffer of their own beside its driver.
   * - tap buffers, repair on estimated wires
     - -155.8
     - +19.0
     - Repair on placement estimates found 731 failing base ends it could not touch and gave up. Repair now runs
       after a first route, on extracted wires.
   * - repair on extracted wires, gates from the nearest base gate's net
     - -38.9
     - -208.0
     - The nearest base gate to core control clocks the slot table in the west strip, so the count's flops were
       clocked 290 ps late. Each new gate now takes the net above the nearest flop's leaf buffer, and each free new
       flop gets a leaf buffer of its own there, so no base leaf takes a new sink.
   * - leaf buffers of its own (kept)
     - +0.6
     - +19.0 SS, +6.1 FF
     - Release 1.1's top reads +0.4 and +19.0, +6.3 in the same session.

The last run's layout passed the frozen check against release 1.1's routed top except for the names not yet
listed: placement named the 129 swept gates, and the clock tree the 98 new flops and three gates, which
``signoff/rtu_eco.toml`` now lists. Its figures were 968 cells added, 129 removed, none resized or moved, and 1,366
nets routed again, within the plan's budget of 1,100, 200, 0 and 3,000. On that layout, flat timing of the top with
its tiles at SS gave setup +4.37 ps, hold +17.29 ps and a flop arrival spread of 82.25 ps late and 62.92 ps early
(release 1.1: +3.56, +16.30, 82.6 and 63.2), and the scan shift and four-state reset simulations of the ECO top
passed every chain and control output (77 passed).

The spare check failed on that layout: the north strip's corner at (298, 602.6) um was 109.5 um from the nearest
set, against the plan's 100. Core control's east set moves from x 200 to 230 um.

Sign-off's frozen, placement, size, structure, design, equiv, crossings, electrical, slack and routing checks
passed on that layout (``signoff run signoff/rtu_eco.toml --only frozen,goals,slack,electrical,clocks,placement,
routing``, stopped before its clocks and goals checks to free the machine for the release build). Slack read:

=====  ==============  ===================  ===================
corner  setup (ps)      hold (ps)            release 1.1
=====  ==============  ===================  ===================
SS      +0.6            +13.8                +1.23, +13.9
TT      +128.5          +17.7                +130.4, +17.7
FF      +195.1          +6.6                 +195.2, +6.39
=====  ==============  ===================  ===================

The worst setup ends are release 1.1's, the ``nret0_data`` inputs into the first skid buffer. Their budget counts
from the flop nearest the mean clock arrival, which the new flops and their leaf buffers move by 0.6 ps.
