Top closure: IR drop, clock slew and flat timing
================================================

The build of run 09 signed off the tile, and the top failed static IR drop and clock slew at TT while flat timing
missed hold at three port ends. This record follows each miss to its cause. Every trial below was built by
``make top-finish THREADS=8`` from the committed flow of its time, in this order (runs 10 to 18 of the build
folder; the final build is the flow of commit ``54c16d7``).

IR drop
-------

The drop map of run 09 read 16.6 mV at tiles 5 and 7 (rows 1 and 3), 13 mV in row 0 and 3.7 to 7.5 mV in row 2,
with identical tiles. The solver's segment currents (``ir/VDD.current.csv``) show where each tile's 16.7 mA
enters. It is fed in along the tile's middle row of pin nodes, and from there runs along the 0.12 um M5 pins to
the nearest M6 strap::

    M5,199.9800,227.8800,M5,199.9800,232.2640,7.217e-04      tile 5, middle row at y = 227.88
    M5,199.9800,221.4640,M5,199.9800,227.8800,5.346e-04
    M6,245.3400,372.6640,M7,245.3520,372.5910,3.647e-03      row 2: an M6 strap lies 0.06 um from the middle

The M6 pitch of 10.8 um against the tile row pitch of 144.72 um put the nearest strap 0.06 um from the middle of
row 2, but 4.4 um (row 1), 2.1 um (row 0) and 5.3 um (row 3) away elsewhere, at about 3.9 ohm per um of M5 pin.
The via counts per tile were nearly equal (180 to 195 from M5 to M6, 48 to 52 from M6 to M7), so density was not
the cause. The M6 pitch is now 144.72 / 13 = 11.132 um, with the offset that puts a VSS and VDD pair astride the
middle of every tile, and the M6 strap count falls by 3%. The whole sign-off run of run 18, with each tile at the
11.71 mW of its own whole run, reads 1.65% on VDD (11.6 mV, at buffers in the channel beside tile 6) and 1.73% on
VSS, against the top's 2% share. The tiles now read 3.7 to 7.5 mV on VDD and 5.0 to 7.2 mV on VSS in every row. A check run on run 10 read 1.32% on VDD and 1.35% on VSS, but with the tiles at 0 W: the top
takes a tile's power from the tile's whole run only, and that run was older than the rebuilt tile. That figure
decides nothing.

Clock slew at TT
----------------

The 16 pins over 60 ps hang on one leaf, ``clknet_leaf_470_clk``, a BUFx12f driving 16 flops of tiles 7 and 11
and the clock pins of both their SRAMs (25 fF each, 50 of the net's 67 fF). The clock stage hung each SRAM on its
nearest leaf, and two SRAMs of one column chose the same one. Each leaf now takes one SRAM at most, and its buffer
is sized up to BUFx16f.

Flat timing
-----------

Flat timing counts the port budgets from the flop nearest the mean clock arrival of all 148,700 flops, of which
127,800 are in the tiles. The top alone sees its own 20,900 flops. In run 09 the tiles' flops arrived 12 ps ahead of
the top's on average, so flat timing's reference sat 12 ps early: the three hold misses were ``nret1_data`` ends
into the skid buffer with +5.2 ps at the top and -6.86 ps flat. Every change below moves the same 12 ps between
the two views.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top after ``eco`` (setup / hold SS, ps)
     - flat SS (setup / hold, ps)
     - flat FF hold (ps)
   * - 09
     - none
     - +0.4 / +5.2
     - +0.77 / -6.86 (3 ends)
     - +6.15
   * - 10
     - ECO: a delay cell at each input-port end under 20 ps
     - -88.0 / +20.8, 2,308 cells, 126 router violations
     - not run
     - not run
   * - 11
     - the same at 16 ps, threshold swaps first (1,936), 1,148 cells
     - -91.8 / -5.6
     - not run
     - not run
   * - 12
     - as 11, delay cells kept 5 ps under setup
     - -77.3 / -6.4
     - not run
     - not run
   * - 14
     - swaps only for the port margin, cells only under 3 ps, a second pass after rerouting
     - +1.1 / +3.0
     - -11.84 (13 output ends) / -11.36 (7 ends)
     - -9.15 (553 ends)
   * - 15
     - one BUFx4 before each tile's clock pin, with 14's ECO
     - -0.2 / +3.2
     - -17.84 (19 input ends) / +18.92
     - +7.22
   * - 18 (final)
     - the tile clock buffer, no port margin, slew sized 8 ps under the limit
     - -0.2 / +3.1
     - -18.02 (14 input ends) / +18.77
     - +7.22

The delay cells of runs 10 to 12 were placed tens of microns from their ends in the crowded west strip, and their
wires cost up to 90 ps of setup, so the ECO now adds cells only under its general margin of 3 ps and slows a path
first by swapping its fast-threshold buffers for standard ones of the same footprint. The tile clock buffer moved
the tiles' flops about 18 ps behind the top's instead of 12 ps ahead: hold now passes flat at both corners and
setup misses at 14 input ports whose setup slack at the top is under 18 ps. One buffer cannot give the 12 ps
exactly, so this miss stays in ``signoff/pending`` after these three kinds of fix (delay on the port paths, the
tree, both together). Flat timing and the top would agree by construction if flat timing counted the port
budgets from the top's own reference. That changes the check, and was not done.

Hold at sign-off
----------------

The top's whole sign-off run on run 18 read hold 3.0 ps under zero at SS at four ``nret1_data`` ends into the
skid buffer, and 0.7 ps under at FF at seven, where the ECO's session, with both corners loaded, read +3.1 and
+2.9 ps. Sign-off times one corner a session. Two more builds followed, judged by ``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - run
     - ECO change
     - flow after ``finish`` (setup / hold, ps)
     - sign-off hold SS / FF (ps)
   * - 18
     - delay cells under 3 ps
     - -0.2 / +2.9
     - -3.00 (4 ends) / -0.69 (7 ends)
   * - 19
     - delay cells under 10 ps (885 cells)
     - -34.8 / +6.3
     - not run
   * - 20
     - threshold swaps under 10 ps (1,078), delay cells under 3 ps
     - -0.1 / +2.9
     - -2.89 (1 end) / -0.65 (5 ends), setup +6.2

Run 20 is the flow of commit ``dcd84a8``. It differs from run 18 in the ECO's swaps alone, and its whole
sign-off run was not made for lack of time; the hold miss stays in ``signoff/pending``.

Not done
--------

The tile's clock delay was tried with one cell (BUFx4) only. The trials of runs 10 to 15 were judged by the flow's
own reports and flat timing, not by sign-off. The tile clock buffer and the one-SRAM-a-leaf rule were not judged by
the top's clock checks before the final whole run.
