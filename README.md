# Madiun-RTU

Madiun-RTU is the space-time BVH traversal engine of a GPU ray-tracing core. It walks a bounding volume hierarchy
whose nodes split space or time for up to 96 rays at once, tests four children of a node a cycle per tile with
directed-rounding 1-8-10 arithmetic, keeps per-ray stacks in SRAM, and streams leaf candidates to the intersection
unit. It is hardened on ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) in two levels: a tile `rtu_tile`,
placed 12 times, and the top `rtu` with its 12 stack SRAMs.

![Floorplan of the routed top: west strip, 3 x 4 tiles with 8 um channels, east strip with two SRAM columns, north strip with the ring](doc/images/rtu_floorplan.png)

The floorplan picture is drawn by `scripts/floorplan_picture.py` (as `make floorplan-picture` runs it) from
`build/rtu/finish.def` of the release run; the top's cells are coloured by region, tiles and SRAMs outlined.
`doc/images/rtu_routed.png` and `doc/images/rtu_tile_routed.png` show the routed top and tile of the same build
(`scripts/layout_picture.tcl`).

**Status: release 1.0 is signed off at both levels.** Release 1.0 is commit `ba166c6`, the commit that the
release run built: `make signoff THREADS=8 SIGNOFF_ARGS=--release` in a new clone of main with an empty build folder,
beside the locked limits so that the lock was compared, in 2 h 39 min (`runs/16_release_1_0_signed_off.rst`). On that
one build:

- `rtu_tile`: SIGNOFF PASS under `--release`, 28 checks passed (`runs/excerpts/rtu_tile_whole.txt`).
- `rtu`: SIGNOFF PASS under `--release`, 30 checks passed, among them slack, clocks, IR drop, DRC, LVS,
  routing, gate-level simulation, crossings, mutants, the constraint audit and the goals
  (`runs/excerpts/rtu_whole_5.txt`).
- Both levels' record checks agree with `runs/signoff.csv`, which is unchanged from the run of commit `97f5795`.
- The own checks: 13 passed, 0 failed (flat timing at SS and FF with flop skew, SLVT share, routed utilization and
  channels, scan shift of every chain, four-state reset, final-netlist equivalence, views and view check, and the
  fairness check).

The sign-off limits carry no goal on the fairness figure, because the figure is counted inside the fetch arbiter, at its
pending bits and grant cycles, which no port shows. The specification's bound (no pending slot waits more than 48 grant
cycles) is held by the arbiter's fairness assertion, active in every bench run on the RTL, sign-off's included (its
gate-level runs do not carry it), and by the fairness check of `make signoff` (`make fairness-check`), which reads
`FIGURE grant_wait_max` 46 at 12 tiles (`rtu_tb`, `port_stall`) and 46 at 14 tiles (`rtu_tiles14_tb`,
`both_ports_stall`) from `tb/run.sh`.

The tag `v1.0` is set on commit `ba166c6` in the repository that this submission carries. Whether a tag lands with a
submission cannot be seen before it lands: if the landed repository has no `v1.0`, commit `ba166c6` alone names
release 1.0.

**RTL freeze** of release 1.0 was declared at commit `4caed5f`. The RTL freeze of release 1.1 is declared at commit
`14413b2`, after the clock gating that the power breakdown of release 1.0 gave the reason for
(`runs/17_power_breakdown_1_0.rst`). Later RTL changes need a reason from a report, a review or a failing test,
recorded in `runs/`.

## Targets and results

Every figure comes from the release run (build of commit `ba166c6`, `runs/16_release_1_0_signed_off.rst`) unless the
row says otherwise; each equals that of the run of commit `97f5795` (`runs/15_release_1_0.rst`). Timing is at SS
with 5% OCV derates and the specification's uncertainty.

| target | limit | measured | from |
|---|---|---|---|
| Core clock | 909 ps at SS, setup slack >= 0 | tile +30.18 ps; top +7.77 ps (TT +118.08, FF +173.17) | whole sign-off runs |
| Hold | >= 0 at SS and FF | tile +25.33 ps SS, +6.30 ps FF; top +9.44 ps SS, +0.87 ps FF (an `nret1_data` end), +5.17 ps TT | whole sign-off runs |
| Sustained workload | >= 1.6 node visits a cycle | 1.692 at 12 tiles; 1.634 at 11 tiles (target 1.6 there too) | sign-off bench `test=workload`; `runs/10_tiles11_workload.rst` |
| Tile latency | <= 15 cycles | 14 | sign-off bench of `rtu_tile`, `test=latency` |
| Fairness | no pending slot waits over 48 grant cycles | `FIGURE grant_wait_max` 46 at 12 tiles (`rtu_tb`, `port_stall`) and 46 at 14 tiles (`rtu_tiles14_tb`, `both_ports_stall`); the arbiter's assertion holds in every RTL run | `make fairness-check` (own check, release run), through `tb/run.sh`'s probe build |
| Outline | tile <= 11,000 um2, top <= 231,000 um2 | tile 10,934 um2, top 226,496 um2 | whole sign-off runs |
| SLVT share | <= 28% of cells at each level | tile 5.53% of 42,189, top 19.24% of 130,447 logic cells (final netlists) | `make cell-mix` |
| Tile utilization | 68% routed | 67.6% | `make routed-check` |
| Channels between tiles | <= 10 um | 8.2 um between columns, 8.6 um between rows | `make routed-check` |
| Block aspect | west and east edges 1.6 x the others | 375.8 x 602.6 um (1.603) | `make top-floorplan` report |
| Flop skew, top and tiles | <= 120 ps | 72.5 ps late and 58.2 ps early at SS, 50.2 and 39.8 ps at FF (routed, flat) | `make flat-timing-ss`, `flat-timing-ff` |
| Flat timing, top with tiles | setup and hold >= 0 | SS setup +4.86 ps, hold +3.07 ps; FF setup +174.09 ps, hold +4.15 ps | `make flat-timing-ss`, `flat-timing-ff` |
| View check | each view within 5 ps of its layout | tile within 3.83 ps (SS), top within 2.39 ps (SS) of 2,706 and 7,648 arcs at each corner; both LEFs equal to their DEFs | `make view-check` |
| Scan shift, every chain | all chains shift | tile 4 of 4, top 57 of 57 | `make scan-shift-tile`, `scan-shift-top` |
| Four-state reset | no control output unknown after reset | passes at both levels | `make reset-known-tile`, `reset-known-top` |
| Final netlist equivalence | equal to the RTL | tile and top proved (42,725 and 93,664 points) | `make equiv-final-tile`, `equiv-final-top` |
| Static IR drop | 1% tile, 2% top | tile 0.22% (1.52 mV); top 1.56% VDD (10.9 mV), 1.71% VSS (12.0 mV), with each tile's 11.71 mW | whole sign-off runs |
| Clock slew | <= 60 ps at TT | tile 31.4 ps, top 38.0 ps | whole sign-off runs, clocks check |
| Port register skew | <= 45.5 ps from the mean at SS | tile 12.2 ps, top 28.8 ps | whole sign-off runs, clocks check |
| Power at TT | reported | tile 11.71 mW; top 257.1 mW with tiles and SRAMs (SRAMs an estimate) | whole sign-off runs, workload run |
| Router and DRC violations | 0 | tile 0 and 0, top 0 and 0 | whole sign-off runs |
| Cells | about 318,000 for the engine | tile 35,439 (x 12), top 75,026 of its own, 500,033 in all | synthesized cells, whole sign-off runs |
| Coverage | 90% of lines and branches | top 99.6% lines, 97.2% branches; tile 100% lines, 98.6% branches | whole sign-off runs |
| Mutants | 26 of 30 and 14 of 20 caught | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 | whole sign-off runs |
| Equivalence | synthesized netlist equal to the RTL | proved at both levels | whole sign-off runs; `make equiv-tile`, `equiv-top` |

## What is closed and what is open

Closed:

- Specification, interface, arithmetic and review table, with the second review round (S1 to S6) and the review of
  the plan's own changes (C1 to C10). The interface states the tile's rules on node-buffer entries and result
  fields, and the top bench asserts the first at every tile.
- Reference model and generated case sets. RTL of both levels at full size, 12 tiles. The benches pass with the
  fairness assertion on, at 11, 12 and 14 tiles. The top's mutant 20 is caught by `core_reset`; the survivors and
  why they survive are listed in `tb/README.rst`, with an equivalence proof for the top's mutant 107
  (`runs/11_mutant_107_proof.rst`).
- Sign-off of both levels: SIGNOFF PASS under `--release` at the tile and at the top in the release run, with the
  13 own checks passing; release 1.0 is commit `ba166c6`.
- The fairness bound: the sign-off limits carry no goal on it, since it is counted inside the arbiter; the
  fairness check among the own checks reads 46 against 48 at 12 and 14 tiles, and is seen to fail at a bound of 45
  (`runs/excerpts/fairness_check_bound45.txt`) and on broken outputs (`tests/unit/fairness_check`).
- The top's timing: sign-off slack passes at every corner and mode (`runs/14_port_hold_and_tile_clock.rst`), and
  flat timing across both levels passes at SS and FF, where before it missed setup at 14 input ports. The routed
  ECO mends setup ahead of hold, slows the buffer at a hold end where that is enough, and trims the tiles' clock
  cells so that the tiles' flops sit level with the top's.
- The top's static IR drop: the tiles' current is fed in along each tile's middle row, and the M6 straps lie
  astride it in every row (`runs/13_top_closure.rst`).
- The top's clock slew at TT: each SRAM hangs on a leaf of its own.
- Hand-off views of both levels (`make views`) and their check against the layouts (`make view-check`), the
  integration notes (`doc/integration.rst`), and `make signoff`, which runs the builds, both whole sign-off runs
  and the own checks.
- RTL freeze (commit `4caed5f`).

Open:

- The top's hold at FF is +0.87 ps, the thinnest figure of the build. The flow's timer and sign-off's differ by a
  few picoseconds from path to path, and the ECO's 10 ps margin at input-port hold ends rests on two paths that were
  compared (`runs/14_port_hold_and_tile_clock.rst`).
- Two surviving tile mutants rest on interface rules that `doc/interface.rst` states; the top's survivor 107 is
  proved to change nothing the design reads (`tb/README.rst`).
- The engine has about 500,000 cells against the 318,000 of the plan's estimate. The tile count stays 12
  (`doc/plan.rst`, `runs/10_tiles11_workload.rst`).
- Power and current at SS and FF, peak current and dynamic drop are not measured; figures through the SRAMs rest on
  their typical-only view and are estimates.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3. Make `build/` a link
to a folder outside the checkout (for example under `/var/cache`).

| command | what it does |
|---|---|
| `make ci` | the test command (48 checks passed from a clean clone with an empty HOME at commit `97f5795`, in 33 minutes while another build of the same commit shared the 15 cores; the fairness check and its unit check were added to it after that run, and it has not been run by hand with them): sign-off configuration, lock, design and bench checks of both levels, the unit checks, synthesis, equivalence, every layout stage of both levels with the routed ECO, the early sign-off on the placed layouts, the floorplan and routed checks, the route check against `signoff/pending`, final-netlist equivalence, the SLVT share, flat timing at SS and FF, scan shift and four-state reset, and the fairness check |
| `make bench` | all bench runs in the simulator (`tb/run.sh`) |
| `make synth-tile`, `make synth-top` | synthesis of a level |
| `make tile-STAGE`, `make top-STAGE` | one layout stage (floorplan, scan_swap, pdn, place, scan_stitch, cts, route, eco, finish), restarting from the stage before |
| `make signoff` | the sign-off of record: both levels to GDS, a whole sign-off run of each, then the own checks, ending with each level's verdict and one line for the own checks (outside CI; `SIGNOFF_ARGS=--release` for a release) |
| `make views`, `make view-check` | the hand-off views in `build/views/LEVEL/`, and their check against the layouts |
| `make flat-timing-ss`, `flat-timing-ff`, `cell-mix`, `routed-check` | own checks of the routed build |
| `make fairness-check` | the own check of the fairness bound: `tb/run.sh rtu_tb rtu_tiles14_tb`, every run passing and `grant_wait_max` at most 48 in both stress runs (`FAIRNESS_MAX`) |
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
