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

Release 1.1 is commit bdde59f. From a clean clone at that commit, `make
signoff` gave SIGNOFF PASS at all three levels (the element tile, the
weight-and-sum and the assembled top, in every mode at SS, TT and FF, with
the partitions' GDS merged into the top's and the locked limits compared),
and every own check passes: scan shift, flat timing, the level figures with
the boundary clock skew, the reset simulation, the floorplan check, the
gate-level self-test and the mutant proofs. The design is signed off. Later
commits change records and documents only. `make handoff` wrote all 36
hand-off files from that build in 2.3 minutes. Release 1.0 (af16485) missed
the boundary clock skew.

Release 1.1 changed the top's clock distribution and nothing in the
partitions, which are the layouts of release 1.0 (af16485). The trunk now
runs to the centre of the row channel and four equal arms reach the tiles,
the weight-and-sum gets an arm of the same buffers and wire, and the top's
register groups hang on the arms' leaves. The boundary skew fell from 38.2
and 40.0 ps to 20.3 and 17.1 ps at SS and FF (`runs/clock_distribution.rst`).

## Targets and results

Every figure is from one clean `make signoff`, run with `make -j2 signoff`
in a fresh clone at commit bdde59f on 26 December 2026 (85 minutes),
and each names the run record that explains it; the runs are in `runs/README.rst`.
Timing is sign-off's: extracted parasitics, 5% OCV, the specification's
uncertainty, setup at SS and hold at FF. The tile's figures are run T11, the
weight-and-sum's W13 and the top's P12, which the clean build reproduced.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | PASS: setup +1.0 ps, hold +3.0 ps, IR 0.37% / 0.48% | T11, runs/closure_rebuild.rst |
| Weight-and-sum, whole sign-off | SIGNOFF PASS | PASS: setup +6.6 ps, hold +1.3 ps, IR 0.37% / 0.35% | W13, runs/closure_rebuild.rst |
| Top, whole sign-off | SIGNOFF PASS | PASS: setup +42.8 ps, hold +13.7 ps, clock slew 33.9 ps at TT, port skew 22.7 ps | P12, runs/clock_distribution.rst |
| Flat timing, every mode and corner | no negative slack | boundary setup +354.7 ps (SS), boundary hold +55.6 ps (SS), +8.9 ps (FF); overall setup +22.0 ps, hold +7.9 ps | runs/checks_flat_timing.rst |
| Boundary clock skew | at most 30 ps | 20.3 ps at SS, 17.1 ps at FF, flat | runs/clock_distribution.rst |
| Boundary registers' insertion | | 662 to 691 ps at SS, 401 to 422 ps at FF (720 to 787 and 417 to 480 in release 1.0) | runs/checks_level_figures.rst |
| Functional macro paths | at least 40 ps setup and hold | setup +265.8 ps, hold +43.9 ps into the macros (FF); read data setup +654.1 ps, hold +54.3 ps (SS) | runs/closure_rebuild.rst |
| Macro clock lead | at least 45 ps at FF | 62.5 to 69.1 ps at FF, 96.9 to 108.9 ps at SS | runs/checks_level_figures.rst |
| MBIST at speed | setup and hold at both corners, gate level passes | mode mbist passes at every level; all levels linked at gate level: done at t + 1939, each of three memory faults caught, also with SDF at SS | runs/checks_mbist_gate.rst |
| Beam interval | at most 8 cycles | 8 | bench run workload |
| Latency, port to beam | at most 32 cycles | 25 | bench run latency |
| Cells, all levels | about 114,000 | 118,313 (tile 18,166, weight-and-sum 40,352, top 5,297) | runs/checks_level_figures.rst |
| Utilization | 56% tile, 62% weight-and-sum | 56.0% and 61.7% at floorplan, 58.4% and 66.4% routed | runs/checks_level_figures.rst |
| Outline | about 3:1, channels at most 10 um | 359.96 x 120.42 um, 2.99:1, channels 2.70, 9.72 and 5.0 um | specification, RTL freeze |
| SLVT share | at most 32% | 1.0% of all cells | runs/checks_level_figures.rst |
| Static IR drop | 3% per rail (1% + 2%) | partitions 0.37% / 0.48% and 0.37% / 0.35% (VDD / VSS); top VDD 0.76%, VSS 1.74%; worst of each level added 1.13% and 2.22% | runs/clock_distribution.rst |
| Scan | at most 40 chains of 800 | 34 chains, all shift on the final netlists | runs/checks_scan_shift.rst |
| Power, workload at TT | | 143.3 mW (tile 28.7 each, weight-and-sum 24.3, top 4.3, of which 1.97 mW the top's clock network); macros estimated | integration notes, Power |
| RTL coverage | 90% lines and branches | passes at every level | signoff coverage, in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30, 20/20; tile 28/30, 17/20; weight-and-sum 29/30, 20/20; every survivor proved | runs/mutant_survivors.rst |

## Status

Closed:

- Specification (`doc/spec.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, every serious row with the run that covers it,
  rows R1 to R19, S1 to S5 and, for the clock distribution of release 1.1,
  C1 to C4, D1 to D6 and E1 to E4), integration notes (`doc/integration.rst`),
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
- Self-checking bench with 11 runs against the model, coverage and mutants at
  every level, three memory faults that the mbist run must catch, the
  four-state reset simulation with its deliberate fault, and SBY proofs for
  every mutant that survives the draw (`make proofs`, about 6 minutes, the
  invalid-sample proof split so that it takes seconds).
- The tile's macro clocks on an early branch, which gives the functional macro
  paths 40 ps of setup and hold at both corners.
- The top's clock distribution, balanced by structure and trimmed on the
  routed top, with the boundary skew within 30 ps at both corners.
- Whole sign-off runs that pass at all three levels, recorded in
  `runs/signoff.csv`, and the hand-off views (`make handoff`).
- The project's own checks on the final databases: scan shift through all 34
  chains, flat timing, the level figures, the gate-level self-test of all
  levels linked, the reset simulation, the floorplan check and the mutant
  proofs pass.

Open: nothing stands in `signoff/pending`.

Known weaknesses:

- The boundary paths between the tiles and the weight-and-sum or the north
  channel share only the clock root, so OCV on their unshared clock path
  (636 and 656 ps on the worst pair at SS) is about 65 ps, more than the
  boundary reserve of 64 ps. The paths pass because they are short, not
  because of the budget (review row E1; specification, Timing budgets). A
  clock pin on the weight-and-sum's south edge would cure it, with the
  partition rebuilt.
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
- No IR run uses the self-test's activity, in which a macro's write clock runs
  every second edge (review row D6).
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
level, takes the tile through placement with `signoff run --early` on it and
on the synthesized netlists of the other levels, and holds the placed tile
and the flow's settings to the floorplan targets.

`make signoff` builds both partitions from a clean checkout to GDS, runs
`signoff` on each, builds the top on views that read the partitions'
sign-off parasitics, runs `signoff` on the top, then the project's own checks
(`make own-checks`: scan shift, flat timing, level figures, reset
simulation, floorplan, the gate-level self-test and the mutant proofs), and
fails at the end if any of them failed. The partitions are built on 8 threads
and the top on 6 (`FLOW_THREADS`, `TOP_THREADS`); the results repeat exactly
at those counts.

`make handoff`, after `make signoff`, collects the views for chip integration
in `build/handoff` (integration notes, Hand-off views) from the signed-off
databases where they stand, and stops if one is missing or is not the one
that sign-off judged. For each level it gives GDS, LEF, the final netlist,
Liberty timing models and sign-off SPEF at SS, TT and FF, and SDC for func,
mbist and shift. The Liberty models carry timing only; OpenSTA's
`write_timing_model` writes no power. On the clean build at af16485 it wrote
all 36 files in 2.5 minutes.

Other targets: `make model`, `make cases`, `make proofs`, `make mbist-gate`,
`make flat-timing`, `make level-figures`, `make floorplan-note` and `make
budget-tables` (the generated tables of the floorplan note and the partition
budgets), `make overview-image`, `make place-dbf_tile` (and `synth-`,
`floorplan-`, `pdn-` for each level), and `make place-dbf_top`, which builds
the partitions first.

| Folder | Contents |
|---|---|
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
