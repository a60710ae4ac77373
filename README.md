# Madiun-RTU

Madiun-RTU is the space-time BVH traversal engine of a GPU ray-tracing core. It walks a bounding volume hierarchy
whose nodes split space or time for up to 96 rays at once, tests four children of a node a cycle per tile with
directed-rounding 1-8-10 arithmetic, keeps per-ray stacks in SRAM, and streams leaf candidates to the intersection
unit. It is hardened on ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) in two levels: a tile `rtu_tile`,
placed 12 times, and the top `rtu` with its 12 stack SRAMs.

![Routed top: west strip, 3 x 4 tiles, SRAM column in the east strip](doc/images/rtu_routed.png)

The picture is drawn by `scripts/layout_picture.tcl` (`PICTURE_WIDTH=600`) from `build/rtu/finish.def` of run 09;
`doc/images/rtu_tile_routed.png` shows the routed tile (`PICTURE_WIDTH=400`).

**Status: not signed off.** The tile passes its whole sign-off run (SIGNOFF PASS). Both levels go to a routed
database and GDS with `make`, and the top misses setup and hold after routing. The open items are listed in
`signoff/pending` and below.

**RTL freeze** is declared at commit `4caed5f`. Later RTL changes need a reason from a report, a review or a failing
test, recorded in `runs/`.

## Targets and results

Figures come from the runs recorded in `runs/` at commit `b80e7ed` and later; a figure marked with a run name was
read from that run. Timing is at SS with 5% OCV derates and the specification's uncertainty, on the layout flow's own
extraction unless a row says sign-off. The tile's sign-off figures come from its whole run (run 06); the top's whole
run has not finished yet, and its failed checks so far stand in `signoff/pending`.

| target | limit | measured | from |
|---|---|---|---|
| Core clock | 909 ps at SS, setup slack >= 0 | tile +30.2 ps (sign-off); top -47.5 ps routed, TNS -17,124 ps | runs 06, 07 |
| Hold | >= 0 at SS and FF | tile +6.3 ps at FF (sign-off); top -14.1 ps SS, -2.4 ps FF routed | runs 06, 07 |
| Sustained workload | >= 1.6 node visits a cycle | 1.692 | sign-off bench, `test=workload` |
| Tile latency | <= 15 cycles | 14 | sign-off bench of `rtu_tile`, `test=latency` |
| Fairness | no pending slot waits over 48 grant cycles | assertion never fired in any run; fired on a broken copy | all bench runs |
| SLVT share | <= 28% of cells at each level | tile 5.5%, top 16.0% of logic cells (final netlists) | `make cell-mix`, build of run 08 |
| Tile utilization | 68% routed | 67.6% | `make routed-check`, build of run 08 |
| Channels between tiles | <= 10 um | 8.2 um between columns, 8.6 um between rows | `make top-floorplan` report |
| Block aspect | west and east edges 1.6 x the others | 375.8 x 602.6 um (1.603) | `make top-floorplan` report |
| Flop skew, top and tiles | <= 120 ps | 102 ps at SS, 57 ps at FF (routed, flat) | `make flat-timing-ss`, `flat-timing-ff`, build of run 08 |
| Flat timing, top with tiles | setup and hold >= 0 | SS setup -37.1 ps, hold -14.1 ps; FF hold -2.4 ps | `make flat-timing-ss`, `flat-timing-ff`, build of run 08 |
| Scan shift, every chain | all chains shift | tile 4 of 4, top 57 of 57 | `make scan-shift-tile`, `scan-shift-top` |
| Four-state reset | no control output unknown after reset | passes at both levels | `make reset-known-tile`, `reset-known-top` |
| Final netlist equivalence | equal to the RTL | tile and top proved | `make equiv-final-tile`, `equiv-final-top` |
| Static IR drop | 1% tile, 2% top | tile 0.19% (sign-off); top in its whole run | run 06 |
| Router violations | 0 | tile 0, top 0 | runs 06, 07 |
| Cells | about 318,000 for the engine | tile 35,439 (x 12), top 74,073 of its own, about 500,000 in all | run 01 |
| Coverage | 90% of lines and branches | top bench 99.6% lines, 97.2% branches; tile bench passes | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | sign-off mutants |
| Equivalence | synthesized netlist equal to the RTL | proved at both levels | `make equiv-tile`, `equiv-top` |

## What is closed and what is open

Closed:

- Specification, interface, arithmetic and review table, with the second review round (S1 to S4) and the review of
  the plan's own changes (C1 to C10).
- Reference model and generated case sets. RTL of both levels at full size, 12 tiles. The benches pass with the
  fairness assertion on, at 12 tiles and at 14, and catch the drawn mutants at both levels. The surviving mutants
  and why they survive are listed in `tb/README.rst`.
- The tile passes its whole sign-off run (run 06).
- Both levels go to a routed database and GDS with `make`, and the top routes with no router violation (run 07).
- The final netlists of both levels are proved equal to the RTL, the scan shift simulation passes through every
  chain and the four-state reset simulation passes at both levels.
- RTL freeze (commit `4caed5f`).

Open (each is in `signoff/pending`):

- The routed top misses setup by 47.5 ps and hold by 14.1 ps at SS and 2.4 ps at FF, and flat timing across the
  hierarchy misses as well.
- The top's whole sign-off run has not finished. Of its checks that ended, gate-level simulation, crossings, slew and
  IR drop fail.
- The mutant counts in the table above are from before the last RTL changes. The top's function run after them
  passes its mutant check with two named survivors, whose counts are not copied here.
- The engine has about 500,000 cells against the 318,000 of the plan's estimate. The tile count stays 12, because
  the throughput requirement cannot be met below 11 tiles with this loop (see `runs/01_trial_synthesis.rst`).

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3. Make `build/` a link
to a folder outside the checkout (for example under `/var/cache`).

| command | what it does |
|---|---|
| `make ci` | the test command (about 28 minutes from a clean clone on 15 cores, 36 checks): sign-off configuration, lock, design and bench checks of both levels, the unit checks, synthesis, equivalence, the layout flow of both levels and the early sign-off on the placed layouts |
| `make bench` | all bench runs in the simulator (`tb/run.sh`) |
| `make synth-tile`, `make synth-top` | synthesis of a level |
| `make tile-STAGE`, `make top-STAGE` | one layout stage (floorplan, scan_swap, pdn, place, scan_stitch, cts, route, finish), restarting from the stage before |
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
