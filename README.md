# Madiun-RTU

Madiun-RTU is the space-time BVH traversal engine of a GPU ray-tracing core. It walks a bounding volume hierarchy
whose nodes split space or time for up to 96 rays at once, tests four children of a node a cycle per tile with
directed-rounding 1-8-10 arithmetic, keeps per-ray stacks in SRAM, and streams leaf candidates to the intersection
unit. It is hardened on ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) in two levels: a tile `rtu_tile`,
placed 12 times, and the top `rtu` with its 12 stack SRAMs.

![Floorplan of the routed top: west strip, 3 x 4 tiles with 8 um channels, east strip with two SRAM columns, north strip with the ring](doc/images/rtu_floorplan.png)

The floorplan picture is drawn by `make floorplan-picture` (`scripts/floorplan_picture.py`) from
`build/rtu/finish.def` of run 09; the top's cells are coloured by region, tiles and SRAMs outlined. The floorplan
did not change after it. `doc/images/rtu_routed.png` and `doc/images/rtu_tile_routed.png` show the routed top and
tile of run 09 (`scripts/layout_picture.tcl`).

**Status: not signed off.** The tile passes its whole sign-off run (SIGNOFF PASS, run 18, `runs/excerpts/rtu_tile_whole.txt`). The top's whole sign-off run on run 18 ends SIGNOFF FAIL with 28 checks passed, among them IR drop (1.65% VDD, 1.73% VSS), clocks, DRC, LVS, routing, gate-level simulation, crossings, the constraint audit and mutants; slack fails on hold by 3.0 ps at four input-port ends, and the fairness goal is open because sign-off's bench cannot measure it (`runs/excerpts/rtu_whole_3.txt`). Flat timing misses setup at 14 input ports. The open items are listed in `signoff/pending` and below.

**RTL freeze** is declared at commit `4caed5f`. Later RTL changes need a reason from a report, a review or a failing
test, recorded in `runs/`. No RTL changed after it.

**Release 1.0** is not made. The clean-clone run of `make signoff` that it needs (about three hours here) was not
run; the figures below come from builds of commit `54c16d7` (run 18) and `dcd84a8` (run 20) in the build folder,
and the sign-off runs on them.

## Targets and results

Timing is at SS with 5% OCV derates and the specification's uncertainty. "Run 18" is the build of commit
`54c16d7` (`runs/13_top_closure.rst`), and run 20 the build of commit `dcd84a8`, which changes the routed ECO's
hold repair alone. Later commits change documents and `signoff/pending`, and restructure the ECO script (commit `aed185c`, which rebuilt both levels' ECO databases byte-identical).

| target | limit | measured | from |
|---|---|---|---|
| Core clock | 909 ps at SS, setup slack >= 0 | tile +30.2 ps (sign-off); top +5.6 ps in sign-off on run 18, +6.2 ps on run 20 (slack check), -0.2 ps in the flow (run 18) | whole sign-off runs on run 18; `signoff run --only slack` on run 20 (commit `dcd84a8`) |
| Hold | >= 0 at SS and FF | tile +6.3 ps at FF (sign-off); top -3.00 ps SS at 4 ends and -0.69 ps FF at 7 (run 18), -2.89 ps SS at 1 end and -0.65 ps FF at 5 (run 20), all input-port ends (missed); the flow reads +3.1 ps SS, +2.9 ps FF | whole sign-off runs on run 18; `signoff run --only slack` on run 20 (commit `dcd84a8`) |
| Sustained workload | >= 1.6 node visits a cycle | 1.692 at 12 tiles; 1.634 at 11 tiles (target 1.6 there too) | sign-off bench `test=workload`; `runs/10_tiles11_workload.rst` |
| Tile latency | <= 15 cycles | 14 | sign-off bench of `rtu_tile`, `test=latency` |
| Fairness | no pending slot waits over 48 grant cycles | `FIGURE grant_wait_max` 46 at 12 tiles (`rtu_tb`, `port_stall`) and 46 at 14 tiles (`rtu_tiles14_tb`); the arbiter's assertion holds in every run | `tb/run.sh` (probe build); sign-off cannot read it (`signoff/pending`) |
| Outline | tile <= 11,000 um2, top <= 231,000 um2 | tile 10,934 um2, top 226,496 um2 | whole sign-off runs, run 18 |
| SLVT share | <= 28% of cells at each level | tile 5.53%, top 18.93% of logic cells (final netlists) | `make cell-mix`, run 18 |
| Tile utilization | 68% routed | 67.6% | `make routed-check`, run 18 |
| Channels between tiles | <= 10 um | 8.2 um between columns, 8.6 um between rows | `make routed-check`, run 18 |
| Block aspect | west and east edges 1.6 x the others | 375.8 x 602.6 um (1.603) | `make top-floorplan` report |
| Flop skew, top and tiles | <= 120 ps | 94.5 ps at SS, 59.3 ps at FF (routed, flat) | `make flat-timing-ss`, `flat-timing-ff`, run 18 |
| Flat timing, top with tiles | setup and hold >= 0 | SS setup -18.02 ps at 14 input-port ends (missed), hold +18.77 ps; FF setup +191.97 ps, hold +7.22 ps | `make flat-timing-ss`, `flat-timing-ff`, run 18 |
| View check | each view within 5 ps of its layout | tile within 3.83 ps (SS), top within 2.32 ps (TT) of 2,706 and 7,648 arcs; both LEFs equal to their DEFs | `make view-check`, run 18; `runs/12_views_and_view_check.rst` |
| Scan shift, every chain | all chains shift | tile 4 of 4, top 57 of 57 | `make scan-shift-tile`, `scan-shift-top`, run 18 |
| Four-state reset | no control output unknown after reset | passes at both levels | `make reset-known-tile`, `reset-known-top`, run 18 |
| Final netlist equivalence | equal to the RTL | tile and top proved (42,725 and 93,664 points) | `make equiv-final-tile`, `equiv-final-top`, run 18 |
| Static IR drop | 1% tile, 2% top | tile 0.20% VDD, 0.22% VSS; top 1.65% VDD (11.6 mV), 1.73% VSS, with each tile's 11.71 mW | whole sign-off runs, run 18 |
| Clock slew | <= 60 ps at TT | tile passes; top passes (clocks check, 16 of 16 items); 40.4 ps worst by a one-corner TT timing of the routed top | whole sign-off runs, run 18 |
| Router violations | 0 | tile 0, top 0 | run 18 |
| Cells | about 318,000 for the engine | tile 35,439 (x 12), top 75,026 of its own, about 500,000 in all | synthesized cells, whole sign-off runs |
| Coverage | 90% of lines and branches | top 99.6% lines, 97.2% branches; tile 100% lines, 98.6% branches | whole sign-off runs, run 18 |
| Mutants | 26 of 30 and 14 of 20 caught | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | whole sign-off runs, run 18 |
| Equivalence | synthesized netlist equal to the RTL | proved at both levels | `make equiv-tile`, `equiv-top` |

## What is closed and what is open

Closed:

- Specification, interface, arithmetic and review table, with the second review round (S1 to S6) and the review of
  the plan's own changes (C1 to C10). The interface states the tile's rules on node-buffer entries and result
  fields, and the top bench asserts the first at every tile.
- Reference model and generated case sets. RTL of both levels at full size, 12 tiles. The benches pass with the
  fairness assertion on, at 11, 12 and 14 tiles. The top's mutant 20 is caught by `core_reset`; the survivors and
  why they survive are listed in `tb/README.rst`, with an equivalence proof for the top's mutant 107 where one
  was made (`runs/11_mutant_107_proof.rst`).
- The tile passes its whole sign-off run (SIGNOFF PASS, run 18, `runs/excerpts/rtu_tile_whole.txt`).
- The top's static IR drop: the tiles' current is fed in along each tile's middle row, and the M6 straps now lie
  astride it in every row (`runs/13_top_closure.rst`).
- The top's clock slew at TT: each SRAM hangs on a leaf of its own.
- Hand-off views of both levels (`make views`) and their check against the layouts (`make view-check`), and
  `make signoff`, which runs the builds, both whole sign-off runs and the own checks.
- RTL freeze (commit `4caed5f`).

Open:

- The top misses hold in sign-off by 2.89 ps at SS at one `nret1_data` end and by 0.65 ps at FF at five input-port
  ends (run 20), where the routed ECO, timing both corners in one session, reads +3.1 ps. A delay-cell margin of
  10 ps cost 35 ps of setup (`runs/13_top_closure.rst`).
- Flat timing across the hierarchy misses setup at SS by 18.02 ps at 14 input-port ends; its hold passes at SS and
  FF. It counts the port budgets from the flop nearest the mean of all flops, tiles included, where the top's
  sign-off takes the top's own flops; the tiles' flops came 12 ps ahead of the top's before one buffer was put
  before each tile's clock pin, and about 18 ps behind after it. Each of three kinds of fix moved the miss between
  setup and hold.
- `FIGURE grant_wait_max` (46 at 12 and 14 tiles, limit 48) comes from the probe build of `tb/run.sh`; sign-off's
  bench may not reach inside the design, so the locked goal has no figure there (a `tool:` row in
  `signoff/pending`).
- Release 1.0 is not made: the clean-clone run of `make signoff` with `--release` was not run, and
  `runs/signoff.csv` still holds the figures of run 09.
- The whole sign-off run of the top is on run 18; run 20, the flow of the present commits, differs in the routed
  ECO's threshold swaps alone and was judged by the slack check only.
- Two surviving tile mutants rest on interface rules that `doc/interface.rst` states; the top's survivor 107 is
  proved to change nothing the design reads (`tb/README.rst`).
- The engine has about 500,000 cells against the 318,000 of the plan's estimate. The tile count stays 12
  (`doc/plan.rst`, `runs/10_tiles11_workload.rst`).

## Using the repository

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3. Make `build/` a link
to a folder outside the checkout (for example under `/var/cache`).

| command | what it does |
|---|---|
| `make ci` | the test command (46 checks passed from a clean clone with an empty HOME at commit `78986c1`, in 43 minutes while a sign-off run and an own-check run shared the 15 cores): sign-off configuration, lock, design and bench checks of both levels, the unit checks, synthesis, equivalence, every layout stage of both levels with the routed ECO, the early sign-off on the placed layouts, the floorplan and routed checks, the route check against `signoff/pending`, final-netlist equivalence, the SLVT share, scan shift and four-state reset |
| `make bench` | all bench runs in the simulator (`tb/run.sh`) |
| `make synth-tile`, `make synth-top` | synthesis of a level |
| `make tile-STAGE`, `make top-STAGE` | one layout stage (floorplan, scan_swap, pdn, place, scan_stitch, cts, route, eco, finish), restarting from the stage before |
| `make signoff` | the sign-off of record: both levels to GDS, a whole sign-off run of each, then the own checks, ending with each level's verdict and one line for the own checks (outside CI; `SIGNOFF_ARGS=--release` for a release) |
| `make views`, `make view-check` | the hand-off views in `build/views/LEVEL/`, and their check against the layouts |
| `make flat-timing-ss`, `flat-timing-ff`, `cell-mix`, `routed-check` | own checks of the routed build |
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
