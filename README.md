# Madiun-RTU

Madiun-RTU is the space-time BVH traversal engine of a GPU ray-tracing core. It walks a bounding volume hierarchy
whose nodes split space or time for up to 96 rays at once, tests four children of a node a cycle per tile with
directed-rounding 1-8-10 arithmetic, keeps per-ray stacks in SRAM, and streams leaf candidates to the intersection
unit. It is hardened on ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) in two levels: a tile `rtu_tile`,
placed 12 times, and the top `rtu` with its 12 stack SRAMs.

![Floorplan of release 1.2's routed top: west strip, 3 x 4 tiles with 8 um channels, east strip with two SRAM columns, north strip with the ring](doc/images/rtu_eco.png)

The picture is drawn by `scripts/floorplan_picture.py` (`make eco-picture`) from release 1.2's routed top of its
release run (run 26), its cells coloured by region, tiles and SRAMs outlined. `doc/images/rtu_floorplan.png` (`make
floorplan-picture`) shows release 1.1's top of its release run, and `doc/images/rtu_routed.png` and
`doc/images/rtu_tile_routed.png` the routed top and tile of that build (`scripts/layout_picture.tcl`).

**Status: release 1.2 is signed off.** It is commit `32891d6`. One run of `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a new clone gave SIGNOFF PASS at the tile (28 checks) and at release 1.2's top (30
checks), and all 20 own checks passed (`runs/26_release_1_2_signed_off.rst`). The top has setup +2.84 ps at SS and
hold +3.09 ps at FF, and draws 189.79 mW at TT. The tile's layout is release 1.1's. To build release 1.2, clone this
repository, link `build` to an empty folder and run `make signoff THREADS=8` at `32891d6` or any later commit; the
commits after it change documents and run records only.

What changed, and why. Release 1.1's RTL, constraints and layout scripts are locked, so that make rebuilds its
databases byte for byte (`eco/base_1_1.sha256`, `make base-check`). Release 1.2's changes are patches that make
applies to a copy of the sources (`make eco-src`), and its top is laid out anew from them by release 1.1's flow,
with 14 sets of spare cells placed after the flow's last repair (`eco/spares.tcl`) and a setup repair that swaps
cells for their LVT twins against sign-off's parasitics (`eco/repair.tcl`; [doc/plan.rst](doc/plan.rst), "Release 1.2").

| patch | change | why |
|---|---|---|
| `eco/rtl.patch` | `ID` reads `0x52540002`, and the ring register `EAST_STALLS` (index 7) counts the `clk` cycles in which `leaf0`, `leaf1` or `done` offered a transfer that its ready refused | a count of the cycles in which the intersection unit holds the engine back, and a revision that software can read |
| `eco/rtl_returns.patch` | each node return is judged, a cycle after its acceptance, against its slot's outstanding request | a return accepted at the first edge after a completion, or one that waited in a skid entry while the slot was reused, reached a tile and gave its leaves to the wrong ray |
| `eco/rtl_stack.patch` | a ray keeps 32 pushes, and a leaf visit on a full stack waits in its slot's holding register instead of taking an entry | pushes stopped at 31, so a ray with 32 pushes lost its last one and reported overflow |
| `eco/constraints.patch` | the shift mode of both levels times `scan_en` as a 4 ns input of the 10 ns shift clocks | the shift mode held it at 1, so no mode timed it |
| `eco/tb.patch` | the benches' runs for each change, at 7, 12 and 14 tiles, and case sets from the model's 32-push rule | each run fails on the RTL without its mend |

The first release 1.2 was made by a functional ECO on release 1.1's routed top (`eco/function.tcl`, runs 21 and 22),
which covered the east-stall count alone. With the two mends it would have taken in the whole cones of 6,339 changed
endpoints (19,493 gates and 9,018 tap buffers), so the top is now laid out anew. The ECO stage and its scripts stay in
the tree outside the build; they run at commit `cd11100` (`make eco-function`).

**Release 1.1** is commit `9de1eef`, signed off at both levels with every own check passing
(`runs/20_release_1_1_all_checks.rst`). To build it, clone this repository, check out `9de1eef`, link `build` to an
empty folder and run `make signoff THREADS=8`; `make build/rtu/finish.def THREADS=8` at any later commit builds the
same databases, as `make base-check` confirms.

Power at TT, with sign-off's activity (the top's workload run, `test=workload`, and the tile bench's first run,
`test=vectors`, for the tile). The units are the first level of the hierarchy; cells that synthesis or layout made
without a hierarchical name count as the level's own.

| level and unit | release 1.0 (mW) | release 1.1 (mW) | release 1.2 (mW) |
|---|---|---|---|
| `rtu_tile` | 11.71 | 9.74 | 9.74 |
| tile: slab tester (`tester`) | 4.10 | 3.20 | 3.20 |
| tile: input registers, logic and clock tree without a unit | 6.29 | 5.26 | 5.26 |
| tile: node buffer, scheduler, hit keeper, ray file | 1.32 | 1.28 | 1.28 |
| `rtu` with tiles and SRAMs | 257.09 | 187.91 | 189.79 |
| top: 12 tiles | 140.50 | 116.84 | 116.84 |
| top: east strip (`u_east_strip`: stack controllers, SRAMs with their 24 mW allowance, queues) | 71.95 | 39.19 | 39.37 |
| top: repeaters, clock tree and logic without a unit | 35.89 | 25.64 | 27.18 |
| top: west strip (`u_west_strip`) | 8.40 | 5.89 | 6.03 |
| top: core control and ring | 0.36 | 0.36 | 0.37 |

What changed, and why: the power breakdown of release 1.0 (`runs/17_power_breakdown_1_0.rst`, `make
power-breakdown`) put most of the power that the design can change into clocks that run while their data is of no
use. Release 1.1 gates them with the valid that their readers already use (`runs/18_power_recovery.rst`): the tile's
row-bus and update input registers, the tester's current child and each of its seven stages; the top's four row
registers, which had followed the first return port's data down their buses on every cycle; and each stack SRAM's
clock, which the SRAM's view charges on every edge whatever its enable. The SRAMs' own power fell from 37.2 to
4.5 mW, the row buses' repeaters from 18.6 to 11.0 mW, and the tile's flops' clock pins from 4.65 to 3.32 mW.
Function, latency, throughput and fairness are unchanged. The flow gives each gated SRAM back to its gate after the
tree, and its routed ECO now splits a long net that sizing cannot bring under the slew limit and puts a larger
clock cell in front of each tile, so that the tiles' gated flops, and flat timing's port reference with them, are not
later than the top's own flops. The top's stream now holds each kit cell once (`make gds-cells`).

**Release 1.0** is commit `ba166c6`, signed off at both levels (`runs/16_release_1_0_signed_off.rst`). To build it,
clone this repository, check out `ba166c6`, link `build` to an empty folder and run `make signoff THREADS=8`. Its
limits files are those of 1.0, without the power goals, so `signoff lock` reports them as changed. The landed
repository holds no tag `v1.0`: the commit alone names the release.

The sign-off limits carry no goal on the fairness figure, because the figure is counted inside the fetch arbiter, at its
pending bits and grant cycles, which no port shows. The specification's bound (no pending slot waits more than 48 grant
cycles) is held by the arbiter's fairness assertion, active in every bench run on the RTL, sign-off's included (its
gate-level runs do not carry it), and by the fairness check of `make signoff` (`make fairness-check`), which reads
`FIGURE grant_wait_max` 46 at 12 tiles (`rtu_tb`, `port_stall`) and 46 at 14 tiles (`rtu_tiles14_tb`,
`both_ports_stall`) from `tb/run.sh`.

**RTL freeze** of release 1.0 was declared at commit `4caed5f`. The RTL freeze of release 1.1 is declared at commit
`14413b2`, after the clock gating that the power breakdown of release 1.0 gave the reason for
(`runs/17_power_breakdown_1_0.rst`). Later RTL changes need a reason from a report, a review or a failing test,
recorded in `runs/`.

## Targets and results

Every figure comes from the release runs of release 1.2 (`runs/26_release_1_2_signed_off.rst`), unless the row
says otherwise. The first, at commit `9b00d12`, and the second, at `32891d6`, signed off the same layout. Release
1.1's figures are in `runs/20_release_1_1_all_checks.rst`. Timing is at SS with 5% OCV derates and the
specification's uncertainty.

| target | limit | measured | from |
|---|---|---|---|
| Power at TT | tile <= 10.5 mW, block <= 231 mW (goals of release 1.1) | tile 9.74 mW; block 189.79 mW with tiles and SRAMs (1.1: 187.91; 1.0: 257.09; SRAMs an estimate) | whole sign-off runs, power check |
| Power at SS and FF | reported | tile 8.01 and 12.59 mW (run 19); block 164.44 and 236.45 mW (estimates) | `make power-breakdown` on the first release run's sign-off folder, same activity |
| Core clock | 909 ps at SS, setup slack >= 0 | tile +25.85 ps; top +2.84 ps at `nret1_data[155]` (TT +123.0, FF +185.0) | whole sign-off runs |
| Hold | >= 0 at SS and FF | tile +25.04 ps SS, +6.77 ps FF; top +16.15 ps SS (an `nret0_data` end), +3.09 ps FF (a slot-table scan input), +14.93 ps TT | whole sign-off runs |
| Sustained workload | >= `0.8 * min(2, TILES / 4)` node visits a cycle, 1.6 from 8 tiles up | 1.692 at 12 tiles; 1.634 at 11 tiles (release 1.1). The rate holds from 11 tiles up. Below that the engine reaches an estimated `8 * TILES / 54` (1.48 at 10 tiles against 1.6), from the 54 cycles a visit of run 10 at 11 tiles | sign-off bench `test=workload`; `tb/run.sh rtu_tiles11_tb` (run 18) |
| Tile latency | <= 15 cycles | 14 | sign-off bench of `rtu_tile`, `test=latency` |
| Fairness | no pending slot waits over 48 grant cycles | `FIGURE grant_wait_max` 46 at 12 tiles (`rtu_tb`, `port_stall`) and 46 at 14 tiles (`rtu_tiles14_tb`, `both_ports_stall`); the arbiter's assertion holds in every RTL run | `make fairness-check-eco` |
| Outline | tile <= 11,000 um2, top <= 231,000 um2 | tile 10,934 um2, top 226,496 um2 | whole sign-off runs |
| SLVT share | <= 28% of cells at each level | tile 7.38% of 43,656, top 15.09% of 149,470 logic cells (final netlists) | `make cell-mix-eco` |
| Tile utilization | 68% routed | 68.6% | `make routed-check-eco` |
| Channels between tiles | <= 10 um | 8.2 um between columns, 8.6 um between rows | `make routed-check-eco` |
| Block aspect | west and east edges 1.6 x the others | 375.8 x 602.6 um (1.603) | `make top-floorplan` report |
| Flop skew, top and tiles | <= 120 ps | 94.5 ps late and 82.7 ps early at SS, 63.1 and 50.8 ps at FF (routed, flat) | `make flat-timing-ss-eco`, `flat-timing-ff-eco` |
| Flat timing, top with tiles | setup and hold >= 0 | SS setup +4.81 ps, hold +12.85 ps; FF setup +186.92 ps, hold +3.70 ps | `make flat-timing-ss-eco`, `flat-timing-ff-eco` |
| View check | each view within 5 ps of its layout | tile within 3.05 ps, top within 3.02 ps of 2,706 and 7,648 arcs at each corner; both LEFs equal to their DEFs | `make view-check-eco` |
| Scan shift, every chain | all chains shift | tile 4 of 4, top 57 of 57 | `make scan-shift-tile`, `scan-shift-top-eco` |
| Four-state reset | no control output unknown after reset | passes at both levels | `make reset-known-tile`, `reset-known-top-eco` |
| Final netlist equivalence | equal to the RTL | tile proved (42,755 points); release 1.2's top proved against the patched RTL, synthesized (62,278) and final (115,009) | `make equiv-final-tile`, `equiv-eco-synth`, `equiv-eco` |
| Static IR drop | 1% tile, 2% top | tile 0.22% (1.56 mV); top 1.08% VDD (7.55 mV), 1.19% VSS (8.30 mV), with each tile's 9.74 mW | whole sign-off runs |
| Clock slew | <= 60 ps at TT | tile 31.6 ps, top 54.0 ps | whole sign-off runs, clocks check |
| Port register skew | <= 45.5 ps from the mean at SS | tile 12.4 ps, top 24.5 ps | whole sign-off runs, clocks check |
| Each kit cell once in the stream | no cell or shape twice | tile 238 cells, top 308 cells | `make gds-cells-eco` |
| Router and DRC violations | 0 | tile 0 and 0, top 0 and 0 | whole sign-off runs |
| Cells | about 318,000 for the engine | tile 35,788 (x 12), top 85,580 of its own, 515,036 in all; 196 spare cells besides | synthesized cells, whole sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% lines, 97.2% branches; tile 100% lines, 98.6% branches | whole sign-off runs |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 18 of 20 (first release run: 27 of 30); tile 28 of 30 (one more proved equivalent) and 20 of 20 | whole sign-off runs |
| Equivalence | synthesized netlist equal to the RTL | proved at both levels | whole sign-off runs |

## What is closed and what is open

Closed:

- Sign-off of release 1.2 under `--release`: SIGNOFF PASS at the tile (28 checks) and the patched top (30 checks),
  and all 20 own checks passing, in one run of `make signoff` at commit `32891d6`
  (`runs/26_release_1_2_signed_off.rst`).
  The two mutants that the first release run left in release 1.2's new logic, the return check's bit of slot 119
  and the holding register of tile 1's local slot 7, are caught by `stack_edges`, which now offers a return to every
  free slot and fills every slot with a ray whose leaf visit comes on a full stack.
- Release 1.2's east-stall count: its specification, its review before the RTL (E1 to E11 in
  `doc/design_review.rst`), the RTL patch and the bench run `east_stalls`, which checks the count with no stall, on
  each east port alone and on all three, the unused indices, and the count against a core reset and a ring reset
  with a read in the first cycle after each; a unit bench checks the count across its wrap.
- Release 1.2's faults F1 to F6 and F8 (`doc/design_review.rst`): node returns are judged against their slot's
  outstanding request, a ray keeps 32 pushes with a holding register for each slot, and `scan_en` is timed in the
  shift mode.
  Each mend has directed runs in the bench patch that fail without it (`free_slot_returns`, `free_slot_row`,
  `stray_returns`, `stack_chains`, `stack_edges`, and `late_updates` for the distance update, which needed no mend),
  at 7, 12 and 14 tiles, and the model and case sets follow the 32-push rule. The mends were reviewed, and the two
  faults that the review found in the first mends (F5, F6) are mended too.
- The rebuilt base equals release 1.1: netlists and DEFs of both levels have release 1.1's SHA-256, and the streams
  differ only in their dates (`runs/21_release_1_2_eco.rst`).
- Release 1.2's top laid out by release 1.1's flow from the patched sources, with the 14 spare sets within 100 um of
  every point of the control regions (`make spare-check-eco`), in CI.
- Sign-off's setup at SS on release 1.2's top, which run 24 missed by 6.18 ps at 38 node-return inputs: the router's
  extraction reads the clock tree about 2% fast, so a scripted repair (`make eco-repair`) times the routed top with
  wires that OpenROAD extracts as sign-off does and swaps 113 cells on short paths for their LVT twins. The slack
  check then passes with setup +2.84 ps at SS (`runs/25_release_1_2_setup_repair.rst`).
- Specification, interface, arithmetic and review table, with the second review round (S1 to S6) and the review of
  the plan's own changes (C1 to C10). The interface states the tile's rules on node-buffer entries and result
  fields, and the top bench asserts the first at every tile.
- Reference model and generated case sets. RTL of both levels at full size, 12 tiles. The benches, locked from
  release 1.0 on, pass with the fairness assertion on, at 11, 12 and 14 tiles. The survivors of the mutant runs and
  why they survive are listed in `tb/README.rst`, with an equivalence proof for the top's mutant 107 of release 1.0
  (`runs/11_mutant_107_proof.rst`).
- The power goals of release 1.1: tile 9.74 mW against 10.5, block 187.91 mW against 231, both in the sign-off
  runs of the release, found by an own power breakdown (`make power-breakdown`) and recovered by clock gating
  (`runs/17_power_breakdown_1_0.rst`, `runs/18_power_recovery.rst`). The power at SS and FF is measured.
- Sign-off of release 1.1 under `--release`: SIGNOFF PASS at the tile (28 checks) and the top (30 checks), and all
  14 own checks passing, in one run of `make signoff` (`runs/20_release_1_1_all_checks.rst`).
- Flat timing of the top with its tiles at SS and FF (+4.81 ps setup at SS in release 1.2, +3.56 ps in release 1.1),
  which the first 1.1 build missed by 9.03 ps.
- The top's hold at FF: +3.09 ps in release 1.2, +6.39 ps in release 1.1 and +0.87 ps in release 1.0.
- The top's stream holds each kit cell once, and the own check `make gds-cells` fails on the 1.0 stream, which held
  220 kit cells' shapes twice.
- The fairness bound: the sign-off limits carry no goal on it, since it is counted inside the arbiter; the
  fairness check among the own checks reads 46 against 48 at 12 and 14 tiles, and is seen to fail at a bound of 45
  (`runs/excerpts/fairness_check_bound45.txt`) and on broken outputs (`tests/unit/fairness_check`).
- The top's static IR drop (1.19% on VSS in release 1.2), hand-off views of both levels (`make views-eco` and
  `views-tile`, `make views` for release 1.1) and their check against the layouts (`make view-check-eco`,
  `view-check`), the integration notes (`doc/integration.rst`).
- RTL freeze of release 1.1 (commit `14413b2`).
- `scan_en` is timed in the shift mode of both levels: release 1.1's constraints held it at 1, and
  `eco/constraints.patch` frees it in the copy that the tile's and the ECO top's sign-off and views read. Its setup
  and hold are met at SS and FF at all 10,681 pins it reaches in the tile (worst hold +60.5 ps at FF, run 23) and at
  all 154,821 at release 1.2's top with its tiles in the release run (worst hold +61.87 ps at FF), and both levels'
  timing checks pass in sign-off with it (`runs/23_scan_enable_shift.rst`, run 26). The two flat checks run in CI.
  In the shift mode every path between `clk` and `ring_clk` is bounded by one shift period, which sign-off's
  exceptions check matches to real paths; the earlier bounds written through the `scan_en` port were reported as
  matching none (run 25).

Open:

- Fault F7 is not mended: a return that transfers at the same edge as its request is discarded, and its ray then
  never completes. The interface forbids such a return, and no run applies one.
- Surviving mutants (tile 4 and 11; release 1.1's top 14, 99 and 109; release 1.2's top 14, 98 and 106, the same
  three) are listed with their reasons in `tb/README.rst` and its patched copy. The top's 106 was proved harmless on
  release 1.1's skid buffer only. The directed runs of release 1.2 are not among the sign-off bench's twelve runs,
  the command's limit, so no mutant is judged by them.
- The locked scoreboard requires a ray's leaves in order across the two leaf ports, which the specification does
  not; with one leaf port stalled and the other free, it fails on the engine's free order. The release 1.2 run works
  around it with one-leaf rays (`tb/README.rst` in the bench patch).
- CI takes 35 min by hand on an idle machine (commit `aca57a9`), against the aim of 30 minutes, and took 52 min at
  commit `aeec84d` beside other runs. The locked benches' lane, whose script is release 1.1's, takes 18 min of it.
- The engine has about 515,000 cells against the 318,000 of the plan's estimate. The tile count stays 12
  (`doc/plan.rst`, `runs/10_tiles11_workload.rst`).
- Peak current and dynamic drop are not measured; figures through the SRAMs rest on their typical-only view and are
  estimates.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3. Make `build/` a link
to a folder outside the checkout (for example under `/var/cache`).

| command | what it does |
|---|---|
| `make ci` | the test command (CI by hand from a clean clone of commit `aca57a9` with an empty HOME: 85 of 85 checks passed in 35 min, and the final DEF of release 1.2's top had the development build's SHA-256; `runs/25_release_1_2_setup_repair.rst`): eleven lanes side by side, the sign-off configuration, lock, design, bench, coverage and mutant checks of the tile, release 1.1's top and release 1.2's top, the benches locked and patched, the fairness checks, the unit checks, synthesis and equivalence of every netlist, every layout stage of release 1.1's tile and top and of release 1.2's top with its spare cells and setup repair, the early sign-off, the floorplan, routed and route checks, flat timing at SS and FF, scan shift and four-state reset of release 1.1's and 1.2's tops, the spare check and the flat checks of `scan_en` in shift |
| `make bench` | all bench runs in the simulator (`tb/run.sh`) |
| `make synth-tile`, `make synth-top` | synthesis of a level |
| `make tile-STAGE`, `make top-STAGE` | one layout stage (floorplan, scan_swap, pdn, place, scan_stitch, cts, route, eco, finish), restarting from the stage before |
| `make signoff` | the sign-off of record: release 1.1's levels to GDS, release 1.2's top to GDS, a whole sign-off run of the tile and of release 1.2's top (`SIGNOFF_CONFIGS`, default `rtu_tile rtu_eco`), then the own checks on release 1.2's top, ending with each level's verdict and one line for the own checks (outside CI; `SIGNOFF_ARGS=--release` for a release) |
| `make base-check` | the rebuilt release 1.1 netlists and DEFs against `eco/base_1_1.sha256` |
| `make eco-src`, `synth-eco`, `eco-STAGE`, `eco-spares`, `eco-repair`, `eco-finish` | the patched sources and constraints in `build/eco/src`, their synthesis, release 1.2's layout stages in `build/eco/layout/rtu`, the spare cells on its last repair, the setup repair on theirs against wires extracted as sign-off extracts them, and the finish stage on its result, in `build/eco/rtu` |
| `make bench-eco`, `function-eco` | the patched benches on the patched RTL, and release 1.2's configuration's lock, design, bench, coverage and mutant checks |
| `make equiv-eco`, `flat-timing-ss-eco`, `scan-shift-top-eco`, `spare-check-eco`, `views-eco`, `view-check-eco` | own checks of release 1.2's top, as their release 1.1 counterparts do for the base |
| `make scan-enable-ss-flat`, `scan-enable-ff-flat` | the own check of `scan_en` in the shift mode of the patched constraints: setup and hold at every scan flop and clock gate it reaches, on release 1.2's top flat with its tiles (`-tile` and `-eco` for the tile alone and the top with the tiles' views) |
| `make views`, `make view-check` | the hand-off views in `build/views/LEVEL/`, and their check against the layouts |
| `make flat-timing-ss`, `flat-timing-ff`, `cell-mix`, `routed-check` | own checks of the routed build |
| `make fairness-check` | the own check of the fairness bound: `tb/run.sh rtu_tb rtu_tiles14_tb`, every run passing and `grant_wait_max` at most 48 in both stress runs (`FAIRNESS_MAX`) |
| `make gds-cells` | the own check that each level's stream holds every cell once and every kit cell as the kit draws it |
| `make power-breakdown LEVEL=tile\|top CORNER=TT\|SS\|FF` | a level's power by unit and class from its sign-off folder, with sign-off's activity (`SIGNOFF_DIR`, and `TILE_MW` for the top at SS and FF) |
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
