# Madiun-RTU

Madiun-RTU is the space-time BVH traversal engine of a GPU ray-tracing core. It walks a bounding volume hierarchy
whose nodes split space or time for up to 96 rays at once, tests four children of a node a cycle per tile with
directed-rounding 1-8-10 arithmetic, keeps per-ray stacks in SRAM, and streams leaf candidates to the intersection
unit. It is hardened on ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) in two levels: a tile `rtu_tile`,
placed 12 times, and the top `rtu` with its 12 stack SRAMs.

![Routed top: west strip, 3 x 4 tiles, SRAM column in the east strip](doc/images/rtu_routed.png)

The picture is drawn by `scripts/layout_picture.tcl` (`PICTURE_WIDTH=600`) from `build/rtu/finish.def` of run 09;
`doc/images/rtu_tile_routed.png` shows the routed tile (`PICTURE_WIDTH=400`).

**Status: not signed off.** The tile passes its whole sign-off run (SIGNOFF PASS, on the build of run 09). The top
meets setup and hold after the routed ECO (run 09), and its whole sign-off run on that build passes 27 checks and
fails two, static IR drop and clock slew at TT (`runs/excerpts/rtu_whole_2.txt`). The open items are listed in
`signoff/pending` and below.

**RTL freeze** is declared at commit `4caed5f`. Later RTL changes need a reason from a report, a review or a failing
test, recorded in `runs/`.

## Targets and results

Figures come from the runs recorded in `runs/`; a figure marked with a run names the run or build that made it.
Timing is at SS with 5% OCV derates and the specification's uncertainty, on the layout flow's own extraction unless a
row says sign-off. Run 09 is the build of commit `f6ba12c`. Later commits change checks and documents, and commit
`785f3e5` moves lines the eco and finish stages shared into one procedure, after which a rebuild gave the same DEF,
netlists, SPEF and timing reports.

| target | limit | measured | from |
|---|---|---|---|
| Core clock | 909 ps at SS, setup slack >= 0 | tile +30.2 ps (sign-off); top +2.5 ps (sign-off), +0.4 ps routed, TNS 0 | whole sign-off runs on the build of run 09 |
| Hold | >= 0 at SS and FF | tile +6.3 ps at FF (sign-off); top +4.6 ps (sign-off), +5.2 ps SS and +6.1 ps FF routed | whole sign-off runs on the build of run 09 |
| Sustained workload | >= 1.6 node visits a cycle | 1.692 | sign-off bench, `test=workload` |
| Tile latency | <= 15 cycles | 14 | sign-off bench of `rtu_tile`, `test=latency` |
| Fairness | no pending slot waits over 48 grant cycles | assertion never fired in any run; fired on a broken copy | all bench runs |
| SLVT share | <= 28% of cells at each level | tile 5.53%, top 15.88% of logic cells (final netlists) | `make cell-mix`, build of run 09 |
| Tile utilization | 68% routed | 67.6% | `make routed-check`, build of run 09 |
| Channels between tiles | <= 10 um | 8.2 um between columns, 8.6 um between rows | `make top-floorplan` report |
| Block aspect | west and east edges 1.6 x the others | 375.8 x 602.6 um (1.603) | `make top-floorplan` report |
| Flop skew, top and tiles | <= 120 ps | 71.3 ps at SS, 57.5 ps at FF (routed, flat) | `make flat-timing-ss`, `flat-timing-ff`, build of run 09 |
| Flat timing, top with tiles | setup and hold >= 0 | SS setup +0.77 ps, hold -6.86 ps at 3 port ends; FF setup +205.9 ps, hold +6.15 ps | `make flat-timing-ss`, `flat-timing-ff`, build of run 09 |
| Scan shift, every chain | all chains shift | tile 4 of 4, top 57 of 57 | `make scan-shift-tile`, `scan-shift-top`, build of run 09 |
| Four-state reset | no control output unknown after reset | passes at both levels | `make reset-known-tile`, `reset-known-top`, build of run 09 |
| Final netlist equivalence | equal to the RTL | tile and top proved (42,725 and 93,664 points) | `make equiv-final-tile`, `equiv-final-top`, build of run 09 |
| Static IR drop | 1% tile, 2% top | tile 0.20% VDD, 0.22% VSS; top 2.36% VDD, 2.37% VSS with each tile's 11.71 mW (missed) | whole sign-off runs on the build of run 09 |
| Clock slew | <= 60 ps at TT | tile passes; top 68.9 ps at 16 of 21,116 clock pins (missed) | whole sign-off runs on the build of run 09 |
| Router violations | 0 | tile 0, top 0 (after the ECO's own routing too) | run 09 |
| Cells | about 318,000 for the engine | tile 35,439 (x 12), top 75,026 of its own, about 500,000 in all | synthesized cells in the whole sign-off runs on the build of run 09 |
| Coverage | 90% of lines and branches | top bench 99.6% lines, 97.2% branches; tile bench 100% lines, 98.6% branches | whole sign-off runs on the build of run 09 |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | whole sign-off runs on the build of run 09 |
| Equivalence | synthesized netlist equal to the RTL | proved at both levels | `make equiv-tile`, `equiv-top` |

## What is closed and what is open

Closed:

- Specification, interface, arithmetic and review table, with the second review round (S1 to S4) and the review of
  the plan's own changes (C1 to C10).
- Reference model and generated case sets. RTL of both levels at full size, 12 tiles. The benches pass with the
  fairness assertion on, at 12 tiles and at 14, and catch the drawn mutants at both levels. The surviving mutants
  and why they survive are listed in `tb/README.rst`.
- The tile passes its whole sign-off run (runs 06 and 09).
- Both levels go to a routed database and GDS with `make`, with no router violation (runs 07 and 09).
- The routed top meets setup and hold after the routed ECO stage, +2.5 ps and +4.6 ps in sign-off, and its whole
  sign-off run on that build passes slack, slew, gate-level simulation, crossings, the constraint audit, DRC, LVS
  and levels (run 09).
- The final netlists of both levels are proved equal to the RTL, the scan shift simulation passes through every
  chain and the four-state reset simulation passes at both levels, all on the build of run 09.
- RTL freeze (commit `4caed5f`).

Open:

- The top's static IR drop is 2.36% on VDD and 2.37% on VSS against its 2% share, once each tile counts with the
  11.71 mW of its own sign-off run (`signoff/pending`, run 09). The worst points are the tiles of rows 1 and 3;
  in trial builds, M6 straps at half the pitch read 1.44% but cost 100 ps of setup, and M7 straps at half the
  pitch read 1.97% (`runs/08_top_routed_eco.rst`).
- Flat timing across the hierarchy misses hold at SS by 6.86 ps at three port ends (`signoff/pending`). It times
  the ports against its own reference register, the flop nearest the mean arrival of top and tile flops together,
  where each level's sign-off takes its own level's flops.
- Clock slew at TT reaches 68.9 ps against 60 ps at 16 of the top's 21,116 clock pins, the control flops of tile 7
  in the east strip (`signoff/pending`). The clock tree stage has not been changed for it yet.
- The top's whole sign-off run takes 105 minutes, most of it the constraint audit, which walks each of the 1,911
  ports' paths; the configuration gives it a patience of 9.
- Two top mutants survive within the limits (listed with reasons in `tb/README.rst`); no run that catches them is
  written yet.
- The engine has about 500,000 cells against the 318,000 of the plan's estimate. The tile count stays 12, because
  the throughput requirement cannot be met below 11 tiles with this loop (see `runs/01_trial_synthesis.rst`).

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3. Make `build/` a link
to a folder outside the checkout (for example under `/var/cache`).

| command | what it does |
|---|---|
| `make ci` | the test command (26 minutes from a clean clone with an empty HOME on 15 cores, 46 checks, at commit `65fb144` while a sign-off run shared the machine): sign-off configuration, lock, design and bench checks of both levels, the unit checks, synthesis, equivalence, every layout stage of both levels with the routed ECO, the early sign-off on the placed layouts, the floorplan and routed checks, the route check against `signoff/pending`, final-netlist equivalence, the SLVT share, scan shift and four-state reset |
| `make bench` | all bench runs in the simulator (`tb/run.sh`) |
| `make synth-tile`, `make synth-top` | synthesis of a level |
| `make tile-STAGE`, `make top-STAGE` | one layout stage (floorplan, scan_swap, pdn, place, scan_stitch, cts, route, eco, finish), restarting from the stage before |
| `make signoff` | both levels to GDS and a whole sign-off run of each (outside CI) |
| `python3 -m model.generate` | writes the case sets in `tests/cases` again |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and the changes from the first
  architecture.
- [doc/interface.rst](doc/interface.rst): ports, records, ring registers and what happens where requests meet.
- [doc/arithmetic.rst](doc/arithmetic.rst): the bit-exact slab arithmetic.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each that decided something.
- [tb/README.rst](tb/README.rst), [flow/README.rst](flow/README.rst), [tools/README.rst](tools/README.rst).
