# MILONGA-DBF

MILONGA-DBF forms one beam of a phased-array receiver from 32 antenna
elements. Each element stream gets its own true time delay through a
64-sample history and a Farrow interpolator, is multiplied by a complex
weight, and the 32 products are summed into one 24-bit I/Q beam sample every
8 cycles. It runs on one 1.125 GHz clock in ASAP7, built as a top level
(`dbf_top`) with two hardened partitions: the element tile (`dbf_tile`,
placed four times, eight elements and four 64x64 two-port history macros
each) and the weight-and-sum (`dbf_wsum`). A memory self-test (March C- and a
write-mask pass on all 16 macros) and 34 scan chains are part of the design.

![Assembled top: four tiles along the south edge with their history macros (pin edge in red), the weight-and-sum between the west and east top regions, the top's own cells as marks, and the top's clock distribution in purple (trunk round the weight-and-sum's west end to the centre of the row channel, equal arms to the tiles, and the weight-and-sum's arm of the same length through the north channel and the east region)](runs/dbf_top_overview.png)

Release 1.3 is commit 44fca09, and it is signed off and the released design.
From a clean clone at that commit, `make -j2 signoff SIGNOFF_ARGS=--release`
gave SIGNOFF PASS with the release bars at every level on 26 December 2026
(120 minutes): the element tile, the weight-and-sum, release 1.1's assembled
top, release 1.2's top with its functional ECO, and release 1.3's top with the
timing ECO (`signoff/dbf_top_eco2.toml`), in every mode and corner. Release
1.3 changes no function and no partition. A clean `make -j2 signoff` at
eac1bfe on 27 December 2026 (231 minutes, on a new machine) built every level
again, gave the same five passes with every figure as recorded, and ran the
current own checks on release 1.3's top, the one that `make handoff` collects:
every one passes (`runs/clean_build.rst`).

Release 1.4, spare cells at every level as a base-layer ECO on the released
databases (specification, Spare cells), is in progress and not released. The
tile with spares gives SIGNOFF PASS in the clean build at eac1bfe, and local
runs of the stage as committed at a16cf89 (run S6, `runs/dbf_spare.rst`) give
SIGNOFF PASS for the weight-and-sum with spares and for the top with spares on
the partitions with spares, with no released wire changed at any level. Of the
own checks on that top, only the level figures fail, on the weight-and-sum's
utilization with spares (67.5% against 62% within 5 points), which stands in
`signoff/pending`. Placing fewer clusters there (run S7) does not cure it:
the plan's 24 clusters would give 67.01% and leave a register 20.66 um from a
cluster, so the cure needs a change to the plan, which has not been made. No
clean build of release 1.4 has run: the clean build at
eac1bfe still had the weight-and-sum's earlier stage, whose tie wires kept 23
markers. What each release changed, its commit and its sign-off are in
[`doc/releases.rst`](doc/releases.rst), with the known weaknesses.

## Targets and results

Each figure is from that build and names the run record that explains it (the
runs are in `runs/README.rst`). Timing is sign-off's: extracted parasitics, 5%
OCV, the specification's uncertainty, setup at SS and hold at FF. The tile's
figures are run T11, the weight-and-sum's W13, release 1.1's top P12, release
1.2's top E1 and release 1.3's top E4, which both clean builds reproduced.
The own checks' figures on release 1.3's top are from the clean build at
eac1bfe. The rows on spare cells (release 1.4) come from the local run S6
instead, not from a clean build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | PASS: setup +1.0 ps, hold +3.0 ps, IR 0.37% / 0.48% | T11, runs/closure_rebuild.rst |
| Weight-and-sum, whole sign-off | SIGNOFF PASS | PASS: setup +6.6 ps, hold +1.3 ps, IR 0.37% / 0.35% | W13, runs/closure_rebuild.rst |
| Top of release 1.1, whole sign-off | SIGNOFF PASS | PASS: setup +42.8 ps, hold +13.7 ps, clock slew 33.9 ps at TT, port skew 22.7 ps | P12, runs/clock_distribution.rst |
| Top of release 1.2, whole sign-off | SIGNOFF PASS, frozen to release 1.1's top | PASS: setup +43.8 ps, hold +14.1 ps; 27 cells added, none moved, resized or removed, 55 nets rerouted | E1, runs/dbf_top_eco.rst |
| Top of release 1.3, whole sign-off | SIGNOFF PASS, frozen to release 1.2's top | PASS: setup +44.7 ps, hold +11.6 ps; 185 cells added (goal 185), none moved, resized or removed, 301 nets rerouted (goal 301) | E4, runs/dbf_top_eco2.rst |
| Spare cells (release 1.4, in progress) | every register within 20 um of a cluster, no released wire changed | tile 16 clusters (208 spares, 113 tie cells), farthest register 19.55 um; weight-and-sum 44 clusters (572 spares, 360 tie cells), 19.71 um; top 27 clusters (351 spares, 142 tie cells), 19.36 um; no released net changed at any level; own checks on the top with spares pass but the weight-and-sum's utilization (67.5% against 62% within 5 points); skew 26.6 ps at SS, 16.1 ps at FF, flat boundary hold +13.8 ps at FF | S6, runs/dbf_spare.rst |
| Tile with spares, whole sign-off | SIGNOFF PASS, frozen to the released tile | PASS: setup +1.0 ps, hold +3.0 ps (as released); 321 cells added, none moved, resized or removed, 113 nets (the tie nets) | S5, runs/dbf_spare.rst; clean build at eac1bfe |
| Weight-and-sum with spares, whole sign-off | SIGNOFF PASS, frozen to the released weight-and-sum | PASS: setup +5.2 ps, hold +0.5 ps (+6.6 and +1.3 as released); 932 cells added, none moved, resized or removed, 360 tie nets | S6, runs/dbf_spare.rst |
| Top with spares, whole sign-off | SIGNOFF PASS, frozen to release 1.3's top | PASS on the partitions with spares: setup +44.8 ps, hold +11.5 ps; 493 cells added, none moved, resized or removed, 142 tie nets | S6, runs/dbf_spare.rst |
| Flat timing, every mode and corner | no negative slack | boundary setup +294.9 ps (SS), boundary hold +60.6 ps (SS), +13.5 ps (FF); overall setup +22.0 ps, hold +7.9 ps | runs/clean_build.rst, runs/checks_flat_timing.rst |
| Partition input edges | at most 40 ps at SS in every mode, the kit's maximum at SS and FF | 35.3 ps at SS and 22.2 ps at FF at the worst of 624 pins, in func, mbist and shift (721.6 ps and 80 pins over 40 ps in release 1.2) | runs/checks_input_transition.rst, E4 |
| Boundary clock skew | at most 30 ps | 26.5 ps at SS, 16.6 ps at FF, flat (20.3 and 17.1 ps in release 1.2) | runs/dbf_top_eco2.rst |
| Boundary budget | reserve and top route from the built design; hold minimum per path | reserve 121.8 ps (30 ps skew, 65.8 ps OCV on 1,316.7 ps of unshared clock path, 26.0 ps view error), top route 442.2 ps against 108.1 ps measured, top-launched 402.5 ps against 592.2 ps; at FF reserve 83.9 ps, route 76.7 ps against 480.1 ps; hold minimum 53.6 to 75.6 ps at FF and 64.0 to 100.0 ps at SS, no path under its own (20 padded) | runs/checks_level_figures.rst, E4 |
| Boundary registers' insertion | no limit of its own; its 5% derate is counted in the top port budgets (35 ps at SS, 21 ps at FF) | 661.9 to 691.0 ps at SS, 401.9 to 421.3 ps at FF (720 to 787 and 417 to 480 in release 1.0) | runs/checks_level_figures.rst |
| Functional macro paths | at least 40 ps setup and hold | setup +265.8 ps, hold +43.9 ps into the macros (FF); read data setup +654.1 ps, hold +54.3 ps (SS) | runs/closure_rebuild.rst |
| Macro clock lead | at least 45 ps at FF | 62.5 to 69.1 ps at FF, 96.9 to 108.9 ps at SS | runs/checks_level_figures.rst |
| MBIST at speed | setup and hold at both corners, gate level passes | mode mbist passes at every level; all levels linked at gate level: done at t + 1939, each of three memory faults caught (also with SDF at SS in release 1.1, and the clean run on release 1.4's netlists with spares) | runs/checks_mbist_gate.rst |
| Self-test rerun without a reset | interface, Memory self-test | bench run mbist_rerun: done at s + 1939 on every rerun, starts at t + 1937 ignored and t + 1938 taken, a held start ignored, a late fault caught, fail sticky; gate level: six rerun cases on the ECOs' netlists, one with a reset in the middle of a rerun | runs/dbf_top_eco.rst, runs/checks_mbist_gate.rst |
| Beam interval | at most 8 cycles | 8 | bench run workload |
| Latency, port to beam | at most 32 cycles | 25 | bench run latency |
| Cells, all levels | about 114,000 | 118,525 (tile 18,166, weight-and-sum 40,352, top 5,509 with both ECOs) | runs/checks_level_figures.rst |
| Utilization | 56% tile, 62% weight-and-sum | 56.0% and 61.7% at floorplan, 58.4% and 66.4% routed | runs/checks_level_figures.rst |
| Outline | about 3:1, channels at most 10 um | 359.96 x 120.42 um, 2.99:1, channels 2.70, 9.72 and 5.0 um | specification, RTL freeze |
| SLVT share | at most 32% | 1.0% of all cells | runs/checks_level_figures.rst |
| Static IR drop | 3% per rail (1% + 2%) | partitions 0.37% / 0.48% and 0.37% / 0.35% (VDD / VSS); top VDD 0.76%, VSS 1.74%; worst of each level added 1.13% and 2.22%; with the self-test's activity 1.15% and 1.29% added | runs/clock_distribution.rst, runs/ir_mbist.rst |
| Scan | at most 40 chains of 800 | 34 chains, all shift on the final netlists; chain 31 has 240 flops with the functional ECO's flop | runs/checks_scan_shift.rst |
| Power, workload at TT | | 143.3 mW (tile 28.7 each, weight-and-sum 24.3, top 4.3, of which 1.97 mW the top's clock network); macros estimated | integration notes, Power |
| RTL coverage | 90% lines and branches | passes at every level | signoff coverage, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30, 20/20, also on the functional ECO's patched RTL; tile 28/30, 17/20; weight-and-sum 29/30, 20/20; every survivor proved | runs/mutant_survivors.rst |

## Status

Closed, with the details of each release in `doc/releases.rst`:

- Specification, interface, review table (every serious row with the run that
  covers it), integration notes, partition budgets and floorplan note, all in
  `doc/`, the last two with tables generated from the final layouts and the
  flat timing run.
- The bit-exact reference model, the RTL of every unit at full size (frozen at
  commit 7727614, one change since for review row S5) and the outline.
- The bench, coverage, mutants and their proofs, and the reset simulation.
- The top's clock distribution (release 1.1), the self-test's rerun without a
  reset (release 1.2) and the timing ECO on the boundary nets (release 1.3).
- Sign-off with the release bars at every level and in both ECOs'
  configurations (`runs/signoff.csv`), the own checks and the hand-off views.
- `make signoff` runs the own checks on release 1.3's top, which `make
  handoff` collects, and they pass in the clean build at eac1bfe.
- The cause of the boundary skew's rise in release 1.3 is shown: the timing
  ECO's new wires in the row channel couple 5.6 fF to the west clock branch
  (`runs/skew_cause.rst`).
- The spare cells' sign-off at every level in local runs (run S6).

Open, in `signoff/pending`: the weight-and-sum's utilization with spares
(67.5% against 62% within 5 points; fewer clusters miss the 20 um reach, run
S7). Release 1.4 has no clean build. The
known weaknesses, chiefly the partitions' small port margins, are listed in
`doc/releases.rst`.

## Using it

Tools the project needs, all on the build machine: the sign-off command
`signoff` (the project's sign-off: only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD and OpenSTA, SymbiYosys with abc and z3,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, Python's Pillow for the
overview picture (Debian's python3-pil), and OpenROAD-flow-scripts' ASAP7
platform at `$FLOW_HOME`.

The test command is

    make ci

It runs the model's checks, regenerates the bench vectors and compares them
with `tests/cases/`, runs the four-state reset simulation, runs `signoff`
(lock, design, bench, coverage, mutants, and faults at the top) at every
level, makes the functional ECO's patched copy and runs lock, design and bench
in both ECOs' configurations, takes the tile through placement with `signoff
run --early` on it and on the synthesized netlists of the other levels, and
holds the placed tile and the flow's settings to the floorplan targets.

`make signoff` builds and signs off both partitions from a clean checkout to
GDS, then the top on views that read the partitions' sign-off parasitics. It
applies the functional ECO's patch to a copy and synthesizes it (`make
eco-src`), makes the functional ECO on the routed top (`make gds-dbf_top_eco`)
and the timing ECO on that top from sign-off's extraction of it (`make
gds-dbf_top_eco2`), signs off each in its own configuration, and runs the
own checks on release 1.3's top (`make own-checks-eco2`), the top that `make
handoff` collects. Beside those it adds spare cells to both partitions (`make gds-dbf_tile_spare
gds-dbf_wsum_spare`), signs them off and writes their views (`make
views-spare`), then adds spare cells to release 1.3's top (`make
gds-dbf_top_spare`), signs it off on the partitions with spares, runs the own
checks on it (`make own-checks-spare`) and fails at the end if any step
failed. A release build takes `SIGNOFF_ARGS=--release`. `make
own-checks-eco` checks release 1.2's top and `make own-checks` release 1.1's.
The partitions are built on 8 threads and the top on 6 (`FLOW_THREADS`,
`TOP_THREADS`), and the results repeat exactly at those counts.

`make handoff`, after `make signoff`, collects the signed-off views of every
level into `build/handoff` (integration notes, Hand-off views), with release
1.3's top, the released design. `HANDOFF_TOP=dbf_top_spare
HANDOFF_SUFFIX=_spare HANDOFF_ABSTRACT=build/flow/abstract_spare` collects
release 1.4's levels with spares, `HANDOFF_TOP=dbf_top_eco` release 1.2 and
`HANDOFF_TOP=dbf_top` release 1.1.

Other targets: `make model`, `make cases`, `make proofs` (about 6 minutes,
the invalid-sample proof split so that it takes seconds), `make mbist-gate`,
`make flat-timing`, `make level-figures`, `make floorplan-note` and `make
budget-tables` (the generated tables of the floorplan note and the partition
budgets), the pictures `make overview-image`, `make route-clock-image` (the
top's routed clock nets), `make eco-image` (the functional ECO's cells in the
west region) and `make eco2-image` (the timing ECO's buffers and pads), `make spare-images`
(the spare clusters of one tile and of the top), `make skew-cause`, `make
eco-src`, `make final-dbf_top_eco`, `make final-dbf_top_eco2`, `make
place-dbf_tile` (and `synth-`, `floorplan-`, `pdn-` for each level), and `make
place-dbf_top`, which builds the partitions first.

| Folder | Contents |
|---|---|
| `eco/` | the functional ECO's patch of the RTL, model, vectors and bench, and the timing ECO's list of hold pads |
| `doc/` | specification, interface, review table, integration notes, partition budgets, floorplan note, releases |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench and the history macro model |
| `model/` | reference model and its checks |
| `tests/` | vector generator, vectors, reset bench, gate-level self-test bench, mutant proofs, deliberate faults |
| `constraints/` | SDC of each level, modes by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make rules |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | runs table, run records and layout pictures |
