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

Release 1.3 is commit 44fca09. From a clean clone at that commit, `make
signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS with the release
bars at every level: the element tile, the weight-and-sum, release 1.1's
assembled top, release 1.2's top with its functional ECO, and release 1.3's
top with the timing ECO (`signoff/dbf_top_eco2.toml`), in every mode at SS,
TT and FF, with the ECOs' frozen checks and the locked limits compared. Every
own check passes on release 1.3's top: scan shift, flat timing with the
transition at every partition input pin, the level figures with the boundary
budget, the per-path hold minimum and skew, the reset simulation, the
floorplan check, the gate-level self-test with its reruns and the mutant
proofs. The design is signed off, and release 1.3's top is the one that
`make handoff` collects. Later commits change documents and records only.

Release 1.3 changes no function and no partition. A timing ECO on release
1.2's routed top holds every partition input pin to at most 40 ps of
transition at SS, as the partitions were closed with, where long top nets
had reached up to 722 ps, and pads the boundary paths under their own hold
minimum (specification, Timing budgets). Its scripted stage adds 165 buffers
and 20 hold pads in free sites, moves no placed cell and keeps the clock tree
(`runs/dbf_top_eco2.rst`, run E4). With sharp edges the views' error in the
boundary reserve fell from 58.1 to 26.0 ps. Release 1.2 (1cb9a50) added the
self-test's rerun without a reset as a functional ECO (`eco/mbist_rerun.patch`,
run E1), release 1.1 (bdde59f) changed the top's clock distribution and
closed the boundary skew, and release 1.0 (af16485) missed it.

## Targets and results

Every figure is from one clean `make signoff`, run with `make -j2 signoff
SIGNOFF_ARGS=--release` in a fresh clone at commit 44fca09 on 26
December 2026 (120 minutes), and each names the run record that
explains it; the runs are in `runs/README.rst`. Timing is sign-off's:
extracted parasitics, 5% OCV, the specification's uncertainty, setup at SS
and hold at FF. The tile's figures are run T11, the weight-and-sum's W13,
release 1.1's top P12, release 1.2's top E1 and release 1.3's top E4, which
the clean build reproduced. The own checks ran on release 1.3's top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | PASS: setup +1.0 ps, hold +3.0 ps, IR 0.37% / 0.48% | T11, runs/closure_rebuild.rst |
| Weight-and-sum, whole sign-off | SIGNOFF PASS | PASS: setup +6.6 ps, hold +1.3 ps, IR 0.37% / 0.35% | W13, runs/closure_rebuild.rst |
| Top of release 1.1, whole sign-off | SIGNOFF PASS | PASS: setup +42.8 ps, hold +13.7 ps, clock slew 33.9 ps at TT, port skew 22.7 ps | P12, runs/clock_distribution.rst |
| Top of release 1.2, whole sign-off | SIGNOFF PASS, frozen to release 1.1's top | PASS: setup +43.8 ps, hold +14.1 ps; 27 cells added, none moved, resized or removed, 55 nets rerouted | E1, runs/dbf_top_eco.rst |
| Top of release 1.3, whole sign-off | SIGNOFF PASS, frozen to release 1.2's top | PASS: setup +44.7 ps, hold +11.6 ps; 185 cells added (goal 185), none moved, resized or removed, 301 nets rerouted (goal 301) | E4, runs/dbf_top_eco2.rst |
| Flat timing, every mode and corner | no negative slack | boundary setup +294.9 ps (SS), boundary hold +60.6 ps (SS), +13.5 ps (FF); overall setup +22.0 ps, hold +7.9 ps | runs/checks_flat_timing.rst |
| Partition input edges | at most 40 ps at SS in every mode, the kit's maximum at SS and FF | 35.3 ps at SS and 22.2 ps at FF at the worst of 624 pins, in func, mbist and shift (721.6 ps and 80 pins over 40 ps in release 1.2) | runs/checks_input_transition.rst, E4 |
| Boundary clock skew | at most 30 ps | 26.5 ps at SS, 16.6 ps at FF, flat (20.3 and 17.1 ps in release 1.2) | runs/dbf_top_eco2.rst |
| Boundary budget | reserve and top route from the built design; hold minimum per path | reserve 121.8 ps (30 ps skew, 65.8 ps OCV on 1,316.7 ps of unshared clock path, 26.0 ps view error), top route 442.2 ps against 108.1 ps measured, top-launched 402.5 ps against 592.2 ps; at FF reserve 83.9 ps, route 76.7 ps against 480.1 ps; hold minimum 53.6 to 75.6 ps at FF and 64.0 to 100.0 ps at SS, no path under its own (20 padded) | runs/checks_level_figures.rst, E4 |
| Boundary registers' insertion | no limit of its own; its 5% derate is counted in the top port budgets (35 ps at SS, 21 ps at FF) | 661.9 to 691.0 ps at SS, 401.9 to 421.3 ps at FF (720 to 787 and 417 to 480 in release 1.0) | runs/checks_level_figures.rst |
| Functional macro paths | at least 40 ps setup and hold | setup +265.8 ps, hold +43.9 ps into the macros (FF); read data setup +654.1 ps, hold +54.3 ps (SS) | runs/closure_rebuild.rst |
| Macro clock lead | at least 45 ps at FF | 62.5 to 69.1 ps at FF, 96.9 to 108.9 ps at SS | runs/checks_level_figures.rst |
| MBIST at speed | setup and hold at both corners, gate level passes | mode mbist passes at every level; all levels linked at gate level: done at t + 1939, each of three memory faults caught (also with SDF at SS in release 1.1) | runs/checks_mbist_gate.rst |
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

Closed:

- Specification (`doc/spec.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, every serious row with the run that covers it,
  rows R1 to R19, S1 to S5, for the clock distribution of release 1.1 C1 to
  C4, D1 to D6 and E1 to E4, for release 1.2 G1 to G5, H1 to H7 and J1 to
  J10, and for release 1.3 K1 to K3),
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
  failing when a measured part exceeds its budget, over func, mbist and
  shift, with a hold minimum for each path (review rows E1, G1, H5, H7, K2
  and K3).
- The timing ECO of release 1.3 on release 1.2's routed top: the stage
  (`flow/eco_timing.tcl`, three rounds), the pad list that the level figures
  wrote (`eco/hold_pads.csv`), its own sign-off configuration with the frozen
  table against release 1.2's top and goals from its plan, and the transition
  check in flat timing that failed on release 1.2's top (review row K1). The
  placement into fillers' sites and the fill are one file
  (`flow/eco_cells.tcl`) for both ECOs, and release 1.2's ECO rebuilt with it
  gives its DEF byte for byte.
- Self-checking bench with 11 runs against the model (12 in the ECOs'
  configurations, with the rerun run), coverage and mutants at
  every level, three memory faults that the mbist run must catch, the
  four-state reset simulation with its deliberate fault, and SBY proofs for
  every mutant that survives the draw (`make proofs`, about 6 minutes, the
  invalid-sample proof split so that it takes seconds).
- The tile's macro clocks on an early branch, which gives the functional macro
  paths 40 ps of setup and hold at both corners.
- The top's clock distribution, balanced by structure and trimmed on the
  routed top, with the boundary skew within 30 ps at both corners.
- Whole sign-off runs that pass with the release bars at all three levels and
  in both ECOs' configurations, recorded in `runs/signoff.csv` from the
  release build, and the hand-off views (`make handoff`).
- The project's own checks on release 1.3's top (`make own-checks-eco2`):
  scan shift through all 34 chains, flat timing with the partition input
  edges, the level figures, the gate-level self-test of all levels linked
  with the rerun cases (a reset in the middle of a rerun among them), the
  reset simulation of the patched RTL with a rerun, the floorplan check with
  the functional ECO's cells in the west region and the timing ECO's buffers
  beside their pins, and the mutant proofs pass. Flat timing and the level
  figures take sign-off's parasitics only from the sign-off run that judged
  the database, and fail without one.

Open: nothing stands in `signoff/pending`.

Known weaknesses:

- The boundary skew rose from 20.3 to 26.5 ps at SS with the timing ECO,
  since the tiles' port registers are clocked 2.0 to 5.7 ps later; the
  clock nets into the tiles kept their wires, and coupling to the new wires
  in the row channel is the inferred cause, not proved
  (`runs/dbf_top_eco2.rst`). The top's part of top-launched paths is judged
  at SS only (row J7), and the partition ports still ask for no minimum
  delay (row J5).
- The hold pads were sized at one HB1xp67 each from the level figures'
  shortfall; the shortest boundary path at FF now has 0.3 ps over its own
  minimum, with +13.5 ps of flat hold slack at the worst path. The per-path
  minimum takes the unshared clock as the hold check times it, about 2 ps
  less than the late arrivals that the reserve uses.
- The timing ECO's repeaters stand on the straight line from driver to pin,
  so one chain round tile 0 has a longer segment than planned (239.7 ps at a
  repeater's input, below the kit's 320 ps). The goals' 9 rerouted
  neighbours come from the trial run E3, not from the plan alone.
- The functional ECO's logic is brought in as the change at each register's
  D pin, not as the resynthesized cones; sign-off's equivalence proves it
  against the patched RTL's synthesis. The gate-level rerun cases run
  without SDF, and no gate-level simulation with SDF ran on release 1.3's
  netlist.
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
  power and drop (`runs/ir_mbist.rst`), not part of `make signoff`. To run
  it after `make signoff`, write for each level a small configuration that
  includes the level's own (`include = "signoff/dbf_tile.toml"`, the same
  `name`) and sets `[power] workload = "test=mbist"`, and run `signoff run`
  on it with `--only power,ir` and an `--out` folder of its own. At the top
  it also sets `macro_mw.dbf_tile` and `macro_mw.dbf_wsum` to the
  partitions' self-test power, as the record shows.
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
level, makes the functional ECO's patched copy and runs lock, design and
bench in both ECOs' configurations, takes the tile through placement with `signoff run --early` on it and
on the synthesized netlists of the other levels, and holds the placed tile
and the flow's settings to the floorplan targets.

`make signoff` builds both partitions from a clean checkout to GDS, runs
`signoff` on each, builds the top on views that read the partitions'
sign-off parasitics, runs `signoff` on the top, then applies the functional ECO's patch
to a copy (`make eco-src`), synthesizes it, makes the functional ECO on the
routed top (`make gds-dbf_top_eco`), runs `signoff` on its configuration,
makes the timing ECO on that top from sign-off's extraction of it (`make
gds-dbf_top_eco2`) and runs `signoff` on its configuration, then the
project's own checks on release 1.3's top (`make own-checks-eco2`: scan
shift, flat timing, level figures, reset simulation, floorplan, the
gate-level self-test with its reruns and the mutant proofs), and fails at the
end if any of them failed. For a release build, give it
`SIGNOFF_ARGS=--release`. `make own-checks-eco` checks release
1.2's top and `make own-checks` release 1.1's. The partitions are built on 8 threads
and the top on 6 (`FLOW_THREADS`, `TOP_THREADS`); the results repeat exactly
at those counts.

`make handoff`, after `make signoff`, collects the views for chip integration
in `build/handoff` (integration notes, Hand-off views) from the signed-off
databases where they stand, and stops if one is missing or is not the one
that sign-off judged. The top is release 1.3's (`HANDOFF_TOP=dbf_top_eco`
gives release 1.2's and `HANDOFF_TOP=dbf_top` release 1.1's). For each level it gives GDS, LEF, the final netlist,
Liberty timing models and sign-off SPEF at SS, TT and FF, and SDC for func,
mbist and shift. The Liberty models carry timing only; OpenSTA's
`write_timing_model` writes no power. On the clean build at 44fca09 it
wrote all 36 files in 2.3 minutes, with release 1.3's top.

Other targets: `make model`, `make cases`, `make proofs`, `make mbist-gate`,
`make flat-timing`, `make level-figures`, `make floorplan-note` and `make
budget-tables` (the generated tables of the floorplan note and the partition
budgets), `make overview-image`, `make route-clock-image` (the top's routed clock
nets), `make eco-image` (the functional ECO's cells in the west region),
`make eco2-image` (the timing ECO's buffers and pads), `make eco-src`, `make
final-dbf_top_eco`, `make final-dbf_top_eco2`, `make place-dbf_tile` (and `synth-`,
`floorplan-`, `pdn-` for each level), and `make place-dbf_top`, which builds
the partitions first.

| Folder | Contents |
|---|---|
| `eco/` | the functional ECO's patch of the RTL, model, vectors and bench, and the timing ECO's list of hold pads |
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
