Power recovery for release 1.1
==============================

The breakdown of release 1.0 (:doc:`17_power_breakdown_1_0`) put most of the power that the design can change into
clocks that run while the data behind them is of no use: the tile's input register and slab-tester stages, the top's
four row registers, and the stack SRAMs' clocks. Every change below gates such a clock with the valid that already
qualifies its readers, so no result, latency or cycle count changes. The tile bench's first run and the top bench's
workload run, whose activity the power check reads, are unchanged and locked.

Changes
-------

RTL (commits ``d9d4e39`` and ``14413b2``, RTL freeze of release 1.1 at ``14413b2``):

* Tile input: ``in_q_kind``, ``in_q_slot`` and ``in_q_data`` load only with ``in_valid``, ``upd_q_slot`` and
  ``upd_q_tmax`` only with ``upd_valid``. The row bus moves for every tile of its row.
* Tile scheduler: the current child ``test_child_data`` loads only while a node starts or is under test.
* Slab tester: each of its seven register stages has its own clock gate, enabled by the valid of the stage before,
  so the datapath holds on idle cycles. The arithmetic units take one gated clock for each of their two stages.
* Top row registers: each row's kind, column, slot and 568 data bits load only when a transfer goes to that row.
  Before, all four rows loaded the first return port's data on every cycle without a transfer and drove their buses
  past three tiles each.
* Stack SRAM: ``rtu_stack_ram`` clocks its macro through a gate enabled by the chip enable. The macro's view
  charges 1.345 pJ on each clock edge whatever its enable, and the enable is high on 8% of the cycles. With the clock
  stopped the read data holds; it is read only in the cycle after a read.

Flow:

* The tree stage gives a memory whose clock comes through a gate back to that gate after the tree is built, and
  sizes the gate to ``ICGx4`` (``settings(cts,memory_gate)``), since the gate alone drives the SRAM's clock pin.
  The stage before took every memory onto a leaf of the register tree and stopped with "no ungated leaf net" once the
  gate was in.
* The routed ECO splits a net over the slew limit whose wire is longer than 250 um, or whose driver is already the
  largest size, with a ``BUFx8`` placed halfway to its farthest load pin (``settings(eco,slew_split_length)``,
  ``settings(eco,slew_buffer)``), and sizes up the drivers of the others as before. Sign-off's electrical check on
  the first 1.1 build read 329 ps against the limit of 320 ps at SS (322.6 ps at TT) at ``rebuffer18865/A``, the far
  end of a 351 um row-bus bit (row 2, bit 273) whose driver the ECO had sized up to ``BUFx16f``, after which its own
  estimate read the net under the limit. The wire's resistance sets the slew there. With the split, the ECO
  buffers that net and one more row-bus bit of 378 um (tile 1's ``in_data[400]``), and ends at setup +0.7 ps and
  hold +19.0 ps SS and +6.4 ps FF in its own timing, as before.

Figures
-------

Sign-off's power check (``signoff run --only power``) on the first 1.1 build (``make THREADS=8``; the tile from
commit ``d9d4e39``, the top from ``14413b2`` with the tree-stage change), and the breakdown of each
(``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - figure at TT
     - release 1.0
     - 1.1 build
     - goal
   * - ``rtu_tile`` power (tile bench, ``test=vectors``)
     - 11.71 mW
     - 9.74 mW (-16.8%)
     - 10.5 mW
   * - ``rtu`` own cells and SRAMs (workload run)
     - 116.60 mW
     - 70.97 mW
     -
   * - ``rtu`` block power, tiles at their own figure
     - 257.09 mW
     - 187.81 mW (-27.0%)
     - 231 mW

By class:

.. list-table::
   :header-rows: 1

   * - class
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - clock tree buffers and clock gates
     - 2.25
     - 2.04
     - 10.90
     - 9.51
   * - flops' clock pins
     - 4.65
     - 3.32
     - 17.38
     - 15.26
   * - flop data
     - 1.78
     - 1.62
     - 2.05
     - 1.52
   * - combinational logic
     - 2.37
     - 2.10
     - 2.52
     - 2.40
   * - repeaters and buffers on long nets
     - 0.66
     - 0.65
     - 22.56
     - 13.73
   * - SRAM Liberty power
     -
     -
     - 37.20
     - 4.55
   * - SRAM allowance
     -
     -
     - 24.00
     - 24.00
   * - tiles
     -
     -
     - 140.50
     - 116.84

The SRAMs' clock energy fell from 35.5 to 3.0 mW, and the row buses' repeaters from 18.6 to 11.0 mW. The largest
part left that the design can change is the stack controllers' t-max copies at the top (1,824 flops, 2.3 mW of clock
pins), which load on every cycle; it was left, since both goals are met.

Timing of the same build: the tile's routed ECO ends at setup +18.0 ps (release 1.0: +23.3), and sign-off's slack
check on the tile reads setup +25.85 ps and hold +6.77 ps. The top's slack check reads setup +0.17 ps at SS (at
``nret0_data[410]`` into the skid buffer, an input-port path that carries hold buffers) and hold +5.97 ps at FF
(release 1.0: +7.77 and +0.87 ps), with the new clock gates timed. The tile's clock check passes.

Function: the benches pass on the RTL (``tb/run.sh``, 17 runs, ``visits_per_cycle`` 1.692 at 12 tiles and 1.634 at
11, ``grant_wait_max`` 46, ``tile_latency_max`` 14), and so does the tester's unit check. The mutant runs catch 28
of 30 and 20 of 20 at the tile and 29 of 30 and 18 of 20 at the top; the survivors are listed in ``tb/README.rst``.

Not done here
-------------

The whole sign-off runs, the equivalence proofs, flat timing and the other own checks ran in the release run
(:doc:`19_release_1_1`). Per-node gating of the tester's ray-derived registers (tmin, tmax, step and offset, which
hold over the four children of a node) would save more, but needs a rule that children of a node come in order on
consecutive cycles, which the tester's unit check does not keep; it was not tried.
