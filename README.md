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

Release 1.2 is commit 1cb9a50. From a clean clone at that commit, `make
signoff` gave SIGNOFF PASS at every level: the element tile, the
weight-and-sum, release 1.1's assembled top, and the top with its functional
ECO (`signoff/dbf_top_eco.toml`), in every mode at SS, TT and FF, with the
partitions' GDS merged into the top's, the ECO's frozen checks against the
released top and the locked limits compared. Every own check passes on the
ECO's top: scan shift, flat timing, the level figures with the boundary
budget and skew, the reset simulation, the floorplan check, the gate-level
self-test with its reruns and the mutant proofs. The design is signed off,
and the ECO's top is the one that `make handoff` collects. Later commits
change records and documents only.

Release 1.2 adds one function and changes no layout but the top's west
region. A rising `mbist_start` after a self-test run now starts another run
without a reset (interface specification, Memory self-test). It is made as a
functional ECO on the routed top of release 1.1: the frozen RTL and scripts
still rebuild release 1.1, the change to the controller and its tests is
the patch `eco/mbist_rerun.patch`, and a scripted stage adds 26 gates and one
scan flop in free sites, stitches the flop into chain 31 and routes 55 nets
again (`runs/dbf_top_eco.rst`, run E1). The boundary budget is now derived
from the built design, which closes review row E1 (specification, Timing
budgets). Release 1.1 (bdde59f) changed the top's clock distribution and
closed the boundary skew; release 1.0 (af16485) missed it.

## Targets and results

Every figure is from one clean `make signoff`, run with `make -j2 signoff
SIGNOFF_ARGS=--record` in a fresh clone at commit 1cb9a50 on 26 December
2026 (106 minutes), and each names the run record that explains it; the runs are in `runs/README.rst`. Timing is sign-off's:
extracted parasitics, 5% OCV, the specification's uncertainty, setup at SS
and hold at FF. The tile's figures are run T11, the weight-and-sum's W13,
release 1.1's top P12 and the ECO's top E1, which the clean build
reproduced. The own checks ran on the ECO's top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | PASS: setup +1.0 ps, hold +3.0 ps, IR 0.37% / 0.48% | T11, runs/closure_rebuild.rst |
| Weight-and-sum, whole sign-off | SIGNOFF PASS | PASS: setup +6.6 ps, hold +1.3 ps, IR 0.37% / 0.35% | W13, runs/closure_rebuild.rst |
| Top of release 1.1, whole sign-off | SIGNOFF PASS | PASS: setup +42.8 ps, hold +13.7 ps, clock slew 33.9 ps at TT, port skew 22.7 ps | P12, runs/clock_distribution.rst |
| Top with the ECO, whole sign-off | SIGNOFF PASS, frozen to the released top | PASS: setup +43.8 ps, hold +14.1 ps; 27 cells added, none moved, resized or removed, 55 nets rerouted | E1, runs/dbf_top_eco.rst |
| Flat timing, every mode and corner | no negative slack | boundary setup +354.7 ps (SS), boundary hold +55.6 ps (SS), +8.9 ps (FF); overall setup +22.0 ps, hold +7.9 ps | runs/checks_flat_timing.rst |
| Boundary clock skew | at most 30 ps | 20.3 ps at SS, 17.1 ps at FF, flat | runs/clock_distribution.rst |
| Boundary budget | reserve and top route from the built design | reserve 153.8 ps (30 ps skew, 65.7 ps OCV on 1,314.8 ps of unshared clock path, 58.1 ps view error), top route 410.2 ps against 114.6 ps measured, top-launched 308.0 ps against 560.2 ps; at FF reserve 106.1 ps, route 85.3 ps against 457.9 ps; hold minimum 77.7 ps at FF (119 paths under it listed, worst flat hold +8.9 ps) and 103.7 ps at SS (15 listed, +55.6 ps) | runs/checks_level_figures.rst |
| Boundary registers' insertion | | 662 to 691 ps at SS, 401 to 422 ps at FF (720 to 787 and 417 to 480 in release 1.0) | runs/checks_level_figures.rst |
| Functional macro paths | at least 40 ps setup and hold | setup +265.8 ps, hold +43.9 ps into the macros (FF); read data setup +654.1 ps, hold +54.3 ps (SS) | runs/closure_rebuild.rst |
| Macro clock lead | at least 45 ps at FF | 62.5 to 69.1 ps at FF, 96.9 to 108.9 ps at SS | runs/checks_level_figures.rst |
| MBIST at speed | setup and hold at both corners, gate level passes | mode mbist passes at every level; all levels linked at gate level: done at t + 1939, each of three memory faults caught (also with SDF at SS in release 1.1) | runs/checks_mbist_gate.rst |
| Self-test rerun without a reset | interface, Memory self-test | bench run mbist_rerun: done at s + 1939 on every rerun, starts at t + 1937 ignored and t + 1938 taken, a held start ignored, a late fault caught, fail sticky; gate level: five rerun cases on the ECO's netlist | runs/dbf_top_eco.rst, runs/checks_mbist_gate.rst |
| Beam interval | at most 8 cycles | 8 | bench run workload |
| Latency, port to beam | at most 32 cycles | 25 | bench run latency |
| Cells, all levels | about 114,000 | 118,340 (tile 18,166, weight-and-sum 40,352, top 5,324 with the ECO) | runs/checks_level_figures.rst |
| Utilization | 56% tile, 62% weight-and-sum | 56.0% and 61.7% at floorplan, 58.4% and 66.4% routed | runs/checks_level_figures.rst |
| Outline | about 3:1, channels at most 10 um | 359.96 x 120.42 um, 2.99:1, channels 2.70, 9.72 and 5.0 um | specification, RTL freeze |
| SLVT share | at most 32% | 1.0% of all cells | runs/checks_level_figures.rst |
| Static IR drop | 3% per rail (1% + 2%) | partitions 0.37% / 0.48% and 0.37% / 0.35% (VDD / VSS); top VDD 0.76%, VSS 1.74%; worst of each level added 1.13% and 2.22%; with the self-test's activity 1.15% and 1.29% added | runs/clock_distribution.rst, runs/ir_mbist.rst |
| Scan | at most 40 chains of 800 | 34 chains, all shift on the final netlists; chain 31 has 240 flops with the ECO's flop | runs/checks_scan_shift.rst |
| Power, workload at TT | | 143.3 mW (tile 28.7 each, weight-and-sum 24.3, top 4.3, of which 1.97 mW the top's clock network); macros estimated | integration notes, Power |
| RTL coverage | 90% lines and branches | passes at every level | signoff coverage, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30, 20/20, also on the ECO's patched RTL; tile 28/30, 17/20; weight-and-sum 29/30, 20/20; every survivor proved | runs/mutant_survivors.rst |

## Status

Closed:

- Specification (`doc/spec.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, every serious row with the run that covers it,
  rows R1 to R19, S1 to S5, for the clock distribution of release 1.1 C1 to
  C4, D1 to D6 and E1 to E4, and for release 1.2 G1 to G5 and H1 to H7),
  integration notes (`doc/integration.rst`),
  partition budgets (`doc/budgets.rst`) and the floorplan note with the pin
  order (`doc/floorplan.rst`); the tables of the last two are generated from
  the final layouts and the flat timing run.
- Bit-exact reference model (`model/`, `make model`) of both interpolator
  orders and of the memory self-test.
- RTL of every unit at full size, frozen at commit 7727614, with one change
  since for review row S5 (commits f36a08c and cf755b4, the self-test's mask
  pass; specification, RTL freeze). The tile is parabolic (`runs/synthesis_mapping.rst`).
- The outline fixed at RTL freeze, held by the locked limits and the
  floorplan check.
- The self-test's rerun without a reset, as a functional ECO on the routed
  top: the patch of the controller, model, vectors and bench (`eco/`), the
  scripted stage (`flow/eco_top.tcl`), its own sign-off configuration with
  the frozen table and goals from the patch's size, and two fault patches
  for review rows H1 and H2 that the rerun bench run must catch.
- The boundary budget derived from the built design, with the level figures
  failing when a measured part exceeds its budget (review rows E1, G1, H5
  and H7).
- Self-checking bench with 11 runs against the model (12 in the ECO's
  configuration, with the rerun run), coverage and mutants at
  every level, three memory faults that the mbist run must catch, the
  four-state reset simulation with its deliberate fault, and SBY proofs for
  every mutant that survives the draw (`make proofs`, about 6 minutes, the
  invalid-sample proof split so that it takes seconds).
- The tile's macro clocks on an early branch, which gives the functional macro
  paths 40 ps of setup and hold at both corners.
- The top's clock distribution, balanced by structure and trimmed on the
  routed top, with the boundary skew within 30 ps at both corners.
- Whole sign-off runs that pass at all three levels and in the ECO's
  configuration, recorded in `runs/signoff.csv` from the release build, and
  the hand-off views (`make handoff`).
- The project's own checks on the ECO's top (`make own-checks-eco`): scan
  shift through all 34 chains, flat timing, the level figures, the
  gate-level self-test of all levels linked with the rerun cases, the reset
  simulation of the patched RTL with a rerun, the floorplan check with the
  ECO's cells in the west region and the mutant proofs pass. Flat timing and
  the level figures take sign-off's parasitics only from the sign-off run
  that judged the database, and fail without one.

Open: nothing stands in `signoff/pending`.

Known weaknesses:

- The boundary hold budget is not met on every path: 119 of 506 boundary
  paths have less data delay at FF than the 77.7 ps hold minimum (beam,
  phase broadcast, fail return, MBIST command and configuration stages).
  They are listed with their figures by the level figures, all with positive
  flat hold slack (worst +8.9 ps), and none is padded in this release
  (review rows H5 and J5); at SS 15 `beam_` paths lie under the SS minimum
  of 103.7 ps, with +55.6 ps of flat hold. The top's part of top-launched
  paths is judged at SS only (row J7).
- The reserve's view error (58.1 ps at SS, views optimistic) grows with the
  transition at a partition's first cell; its cause is inferred, not proved
  (`runs/checks_level_figures.rst`). The net into `u_tile0/cfg_wr` reaches a
  transition of 336 ps at SS, above the 320 ps that sign-off's slew check
  allows at the top's own cells; no check looks at transitions on partition
  input pins.
- The ECO's logic is brought in as the change at each register's D pin, not
  as the resynthesized cones; sign-off's equivalence proves it against the
  patched RTL's synthesis. The gate-level rerun cases run without SDF, and no
  case resets during a rerun at gate level.
- The planned drop over the weight-and-sum is not built: the global router
  gives no capacity across a hardened partition on any layer, and the trunk
  runs round the block (`runs/clock_distribution.rst`). The clock network's
  power therefore rose from 1.69 to 1.97 mW.
- The weight-and-sum's port registers spread from -3.7 to +14.5 ps about its
  mean at SS; five attempts in its tree stage did not narrow that, so the top
  balances to the middle of the port registers instead (runs W14a to W14e).
- The partitions close with small margins: the tile +1.0 ps of setup and +3.0
  ps of hold, the weight-and-sum +6.6 ps and +1.3 ps. All are port paths,
  limited by the 150 ps that each partition keeps of a boundary path against
  the spread of its port registers' clocks (`runs/closure_rebuild.rst`).
- The IR run with the self-test's activity is a separate run of sign-off's
  power and drop (`runs/ir_mbist.rst`), not part of `make signoff`.
- The macro inputs' hold at FF (+43.9 ps) rests on the macro's typical-only
  view, as the 40 ps margin intends.
- The gate-level self-test runs in Verilator without delays; with SDF in
  Icarus the kit's timing checks are not supported, so no setup or hold check
  runs there (`runs/checks_mbist_gate.rst`).
- The bench's mask-fault runs compare beam edges but not beam values, since a
  stuck mask pin corrupts the history that the beam is computed from.
- The mutant proofs start from zero states and rest on three readings of the
  RTL that are not proved (`runs/mutant_survivors.rst`).
- The Liberty hand-off models carry timing only, since OpenSTA writes no power
  into them.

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
level, makes the ECO's patched copy and runs lock, design and bench in its
configuration, takes the tile through placement with `signoff run --early` on it and
on the synthesized netlists of the other levels, and holds the placed tile
and the flow's settings to the floorplan targets.

`make signoff` builds both partitions from a clean checkout to GDS, runs
`signoff` on each, builds the top on views that read the partitions'
sign-off parasitics, runs `signoff` on the top, then applies the ECO's patch
to a copy (`make eco-src`), synthesizes it, makes the ECO on the routed top
(`make gds-dbf_top_eco`), runs `signoff` on the ECO's configuration, then the
project's own checks on the ECO's top (`make own-checks-eco`: scan shift,
flat timing, level figures, reset simulation, floorplan, the gate-level
self-test with its reruns and the mutant proofs), and fails at the end if
any of them failed. `make own-checks` still checks release 1.1's top. The partitions are built on 8 threads
and the top on 6 (`FLOW_THREADS`, `TOP_THREADS`); the results repeat exactly
at those counts.

`make handoff`, after `make signoff`, collects the views for chip integration
in `build/handoff` (integration notes, Hand-off views) from the signed-off
databases where they stand, and stops if one is missing or is not the one
that sign-off judged. The top is the ECO's (`HANDOFF_TOP=dbf_top` gives
release 1.1's). For each level it gives GDS, LEF, the final netlist,
Liberty timing models and sign-off SPEF at SS, TT and FF, and SDC for func,
mbist and shift. The Liberty models carry timing only; OpenSTA's
`write_timing_model` writes no power. On the clean build at 1cb9a50 it
wrote all 36 files in 2.4 minutes, with the ECO's top.

Other targets: `make model`, `make cases`, `make proofs`, `make mbist-gate`,
`make flat-timing`, `make level-figures`, `make floorplan-note` and `make
budget-tables` (the generated tables of the floorplan note and the partition
budgets), `make overview-image`, `make route-clock-image` (the top's routed clock
nets), `make eco-image` (the ECO's cells in the west region), `make
eco-src`, `make final-dbf_top_eco`, `make place-dbf_tile` (and `synth-`,
`floorplan-`, `pdn-` for each level), and `make place-dbf_top`, which builds
the partitions first.

| Folder | Contents |
|---|---|
| `eco/` | the ECO's patch of the RTL, model, vectors and bench |
| `doc/` | specification, interface, review table, integration notes, partition budgets, floorplan note |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench and the history macro model |
| `model/` | reference model and its checks |
| `tests/` | vector generator, vectors, reset bench, gate-level self-test bench, mutant proofs, deliberate faults |
| `constraints/` | SDC of each level, modes by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make rules |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | runs table, run records and layout pictures |
