# MILONGA-DBF

MILONGA-DBF forms one beam of a phased-array receiver from 32 antenna
elements. Each element stream gets its own true time delay through a
64-sample history and a Farrow interpolator, is multiplied by a complex
weight, and the 32 products are summed into one 24-bit I/Q beam sample every
8 cycles. It runs on one 1.125 GHz clock in ASAP7, built as a top level
(`dbf_top`) with two hardened partitions: the element tile (`dbf_tile`,
placed four times, eight elements and four 64x64 two-port history macros
each) and the weight-and-sum (`dbf_wsum`). Memory self-test (March C- on all
16 macros) and 34 scan chains are part of the design.

![Routed top level: four tiles along the south edge, the weight-and-sum in the north row](runs/dbf_top_route.png)

Every level passes its whole sign-off run (SIGNOFF PASS): the element tile,
the weight-and-sum and the assembled top, in every mode at SS, TT and FF, with
the partitions' GDS merged into the top's. Flat timing across all levels
passes too. The RTL is frozen, and the outline is fixed. Two clock figures that
`signoff` does not measure still miss their targets (below and in
`signoff/pending`), so the design is not closed.

## Targets and results

Each figure names the run that made it; the runs are recorded in `runs/`
(table in `runs/README.rst`). The tile's sign-off run reads its flow at commit
02ec8cb; the weight-and-sum's is run W12 at commit febc908, and the top's is
run P5 at commit 26e0348. Flat timing and the level figures ran on those
databases at commit 26e0348. Timing is sign-off's: extracted parasitics, 5%
OCV, the specification's uncertainty, setup at SS and hold at FF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | PASS: setup +4.2 ps, hold +6.0 ps, IR 0.42% | T7, runs/dbf_tile_signoff.rst |
| Weight-and-sum, whole sign-off | SIGNOFF PASS | PASS: setup +6.6 ps, hold +1.3 ps, IR 0.37% | W12, runs/signoff_pass.rst |
| Top, whole sign-off | SIGNOFF PASS | PASS: setup +90.3 ps, hold +12.7 ps, clock slew 35.3 ps at TT | P5, runs/signoff_pass.rst |
| Flat timing, every mode and corner | no negative slack | boundary hold +32.4 ps (SS), +17.7 ps (FF); overall setup +21.5 ps, hold +1.0 ps | runs/checks_flat_timing.rst |
| Boundary clock skew | at most 30 ps | **57.7 ps at SS** (miss), 28.1 ps at FF, flat | runs/checks_level_figures.rst |
| Macro clock lead | about 50 ps | 35.3 to 52.4 ps at SS, **24.5 to 36.9 ps at FF** (miss) | runs/checks_level_figures.rst |
| Beam interval | at most 8 cycles | 8 | bench run workload |
| Latency, port to beam | at most 32 cycles | 25 | bench run latency |
| Cells, all levels | about 114,000 | 118,434 (tile 18,218, weight-and-sum 40,352, top 5,210) | runs/checks_level_figures.rst |
| Utilization | 56% tile, 62% weight-and-sum | 55.8% and 61.7% at floorplan, 58.5% and 66.4% routed | runs/checks_level_figures.rst |
| Outline | about 3:1, channels at most 10 um | 359.96 x 120.42 um, 2.99:1, channels 2.70, 9.72 and 5.0 um | specification, RTL freeze |
| SLVT share | at most 32% | 0.5% of all cells (0.2%, 1.0%, 0.2% by level) | runs/checks_level_figures.rst |
| Static IR drop | 3% per rail (1% + 2%) | partitions 0.42% and 0.37%; top VDD 0.76%, VSS 1.74%; added 1.18% and 2.09% | runs/signoff_pass.rst |
| Scan | at most 40 chains of 800 | 34 chains of 232 to 445 flops, all shift on the final netlists | runs/checks_scan_shift.rst |
| Functional macro slack | at least 40 ps | +400.8 ps in, +618.1 ps out (SS, extracted) | runs/checks_level_figures.rst |
| RTL coverage | 90% lines and branches | top 100% and 99.5%, tile and weight-and-sum 100% | signoff coverage, in CI |
| Mutants | 85% caught, 70% of control | top 29/30, 20/20; tile 28/30, 17/20; weight-and-sum 29/30, 20/20 | signoff mutants |
| MBIST | at speed, both corners, gate level | gate-level runs pass at every level | signoff gatesim |

## Status

Closed:

- Specification (`doc/spec.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, every serious row with the run that covers it)
  and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`, `make model`) of both interpolator
  orders.
- RTL of every unit at full size, frozen at commit 7727614 (specification,
  RTL freeze). The tile is parabolic, because the cubic trial synthesis gave
  24,659 cells, over the 20,000 at which the plan switches
  (`runs/synthesis_mapping.rst`). From now on an RTL change needs a reason
  from a report, a review row or a failing test.
- The outline that the frozen netlists give at 56% and 62%, fixed in the flow
  (`CORE_SIZE`) and held by the floorplan check.
- Self-checking bench with 9 runs against the model, coverage and mutants at
  every level, the stuck-bit fault that the mbist run must catch, and the
  four-state reset simulation (`make reset-xcheck`) with its deliberate fault.
- Constraints in all three modes for every level, and the flow from synthesis
  to GDS at every level, with scan chains stitched by location.
- Whole sign-off runs that pass at all three levels, recorded in
  `runs/signoff.csv`.
- Hand-off views (`make handoff`), written once from the signed-off
  databases.
- The project's own checks on the signed-off databases: scan shift through
  all 34 chains, flat timing, reset simulation and floorplan pass.

Open (each with its figure in `signoff/pending`):

- Boundary clock skew at SS, 57.7 ps in flat timing against 30 ps. The
  partitions' views are timed from an ideal clock edge, so the top's tree is
  balanced a little short of their real insertion delay.
- Macro clock lead at FF, 24.5 to 36.9 ps against about 50 ps. Hold at the
  macro inputs passes with the buffers that repair added.

Known weaknesses:

- The partition flows' final stages time the design straight after
  `extract_parasitics`, which OpenSTA annotates with about a third of the
  wire capacitance; their reports are not used, and the views and the ECO
  read SPEF instead (`runs/signoff_pass.rst`).
- The weight-and-sum's hold and setup margins are small (+1.3 ps and +6.6
  ps). Its ECO reads the platform's extraction, which put one input path 4.4
  ps better for hold than sign-off does, so it swaps with 8 ps of margin.
- The Makefile's partition settings now fix the outline, so a `make` in a
  build folder from before that change runs the partition flows again. The
  clean rebuild gave a tile of 18,222 cells against the signed-off 18,218, and
  the same verdicts.
- The surviving mutants are argued in `runs/mutant_survivors.rst`, not
  proved, to change no port under any input that the interface allows.

## Using it

Tools the project needs, all on the build machine: the sign-off command
`signoff` (the project's sign-off: only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout, Python 3.11, and OpenROAD-flow-scripts' ASAP7 platform at
`$FLOW_HOME`.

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
(`make own-checks`: scan shift, flat timing, level figures, reset simulation,
floorplan), and fails at the end if any of them failed. From a clean clone
at commit 851f561, `make -j2 signoff` took 75 minutes and gave SIGNOFF PASS at
all three levels with the figures above, and every own check passed but the
level figures, on the two misses listed below. The top is built on 6 threads
(`TOP_THREADS`), as for run P5.

`make handoff`, after `make signoff`, collects the views for chip integration
in `build/handoff` (integration notes, Hand-off views): the merged GDS, the
top's LEF and its Liberty timing model at SS, TT and FF, every level's final
netlist and sign-off SPEF, and the top's SDC for each mode. The Liberty
models carry timing only, no power.

Other targets: `make model`, `make cases`, `make place-dbf_tile` (and
`synth-`, `floorplan-`, `pdn-` for each level), `make place-dbf_top`, which
builds the partitions first.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench and the history macro model |
| `model/` | reference model and its checks |
| `tests/` | vector generator, vectors, reset bench, deliberate faults |
| `constraints/` | SDC of each level, modes by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make rules |
| `scripts/` | floorplan check and reset check |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | runs table, run records and layout pictures |
