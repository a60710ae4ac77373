Top hold at sign-off, the tiles' clock and flat timing
=====================================================

Run 20 left the top's sign-off 2.9 ps short of hold at SS and 0.65 ps at FF at input-port ends, and flat timing
18 ps short of setup at 14 input ports. Every run below was built by ``make top THREADS=8`` from the committed
flow of its time; the top was judged by ``signoff run signoff/rtu.toml --only slack`` and by both corners of the
own flat timing (``make flat-timing-ss flat-timing-ff``).

Why the flow and sign-off disagree at the ports
-----------------------------------------------

A probe on run 20's routed top (``nret1_data[348]`` into the skid buffer) set the two sessions' paths side by
side. The flow's two-corner session counted the port budget from a reference flop 7.6 ps earlier than the one
that sign-off's one-corner session chose, which alone would have given sign-off the better slack. Against that,
sign-off timed the capture clock 8.4 ps later (about 1% over 17 tree stages) and the data path 5.4 ps faster
(the port net and a BUFx2 after it), for -2.9 ps against +3.4 ps. The parasitics of the clock nets on that path
agree within 2% between the flow's extraction and sign-off's, so the difference lies in the timers' delay
calculation, not in a corner that one of them mixes up. It changes from path to path: of the 997 port ends under
12 ps in the flow, sign-off failed one at SS and five at FF.

The fix is therefore margin where it is cheap. The ECO now swaps the buffer that drives a hold end alone for a
slower cell of its own width or less (``eco,slower_cells``: BUFx2, then HB1 to HB4), up to 10 ps at input-port
ends (``eco,port_hold_margin``). Such a swap keeps the cell in place, adds no cell and reroutes two nets; a
threshold swap could not slow these buffers where their nets also feed a path with little setup.

The tiles' clock
----------------

Run 18 clocked each tile through a standard-threshold BUFx4, which put the tiles' flops 21 ps behind the top's at
SS (the tiles' mean 690.1 ps against 668.6 ps, from flat timing's mean over all 148,740 flops and the top's own).
Flat timing's port reference, the flop nearest the mean of all flops, then sat 21 ps after the top's, and rst_n
and port paths with less setup than that at the top missed flat. Swapping the cell on run 20's routed top
(``replace_cell`` in a probe, routes kept) moved the tiles' clock pins by these amounts against the BUFx4:

.. list-table::
   :header-rows: 1

   * - cell
     - SS (ps)
     - FF (ps)
   * - BUFx4 R (run 18)
     - 0
     - 0
   * - BUFx2 L
     - -6.7
     - -2.9
   * - BUFx2 SL
     - -13.4
     - -5.1
   * - BUFx4 SL
     - -16.0
     - -5.2
   * - BUFx8 SL
     - -21.5
     - -7.9
   * - BUFx6f SL
     - -25.9
     - -11.2
   * - no cell
     - -32.0
     - -16.5

Runs
----

.. list-table::
   :header-rows: 1

   * - run (commit)
     - change
     - flow after ``eco`` (setup / hold SS / hold FF, ps)
     - sign-off slack (setup / hold, ps)
     - flat SS (setup / hold, ps)
     - flat FF hold (ps)
   * - 21 (``76e6b78``)
     - slower-cell swaps (56) up to 10 ps at port ends; the tile clock cell a BUFx8 SL
     - -2.0 / +4.5 / +3.0
     - -9.03 (1 end, top to tile 8) / +0.83
     - -4.19 (1 end, top to tile) / -4.08 (3 port ends)
     - +4.56
   * - 22
     - as 21 with the tile clock cell a BUFx4 SL
     - -10.8 / +5.4 / +3.3
     - not run
     - not run
     - not run
   * - 23 (``8fc3ce5``)
     - as 21, with sizing and threshold swaps on paths under 10 ps of setup before hold is mended (4 cells)
     - +5.8 / +6.7 / +3.0
     - +7.77 / +4.03 (FF)
     - +11.35 / -1.80 (3 port ends)
     - +2.02

   * - 24 (``795a468``)
     - as 23, and the ECO swaps the 12 tile clock cells for a BUFx2 SL in place
     - +6.1 / +5.4 / +3.0
     - +6.40 / +0.84 (FF)
     - -4.45 (3 ``nreq_ready`` ends) / +8.73
     - +6.23
   * - 25 (``ec62e88``)
     - as 24 with a BUFx4 SL in place
     - +5.9 / +3.2 / +3.0
     - +7.77 / +0.87 (FF): passes, 36 of 36 items
     - +4.86 / +3.07: passes
     - +4.15 (FF setup +174.09, flop skew 72.5 ps SS and 50.2 ps FF)

Run 21 put the tiles' flops 9 ps ahead of the top's (flat timing's mean 659.6 ps), and its one setup miss at
sign-off was a chain of sixteen buffers from the distance update to tile 8, which sign-off read 7 ps worse than
the flow. Run 22 changed only the tree stage's cell, and the tree builder and the repairs after it gave a
different tree whose routed repair took 760 um2 more and started the ECO 32 ps short of setup, against 18 ps; it
was not judged further. Run 23 went back to run 21's tree, which rebuilt identically, and sizes the cells of paths
under 10 ps of setup before hold is mended (``eco,setup_repair_margin``).

Flat timing's reference sits where the tiles' flops sit, since they are six in seven of all flops, while the
top's own sign-off counts the port budgets from the top's flops alone. Both agree only when the tiles' mean
arrival equals the top's. The tree builder's result changes as a whole with any change of its inputs (run 22), so
the tiles' arrival is trimmed after routing instead: the ECO swaps each tile's clock cell for a smaller one of
the same kind in its place and reroutes its two nets. In run 24 a BUFx2 delayed the tiles by 14 ps at SS,
against 8 ps in the probe on run 20, and flat timing's mean moved from 659.6 to 673.6 ps, 5 ps past the top's
own: hold passed flat, and setup missed at three ``nreq_ready`` ends by 4.45 ps. A BUFx4 in run 25 put the mean
at 666.9 ps, and both flat timing and the top's sign-off slack pass. The top's hold at FF (+0.87 ps at
``nret1_data`` ends) is the thinnest figure of the build.

Not done
--------

The flow's timer and sign-off's were compared on two paths only; the port-end margin of 10 ps rests on them.
Run 22's tree was not judged by sign-off.
