MILONGA-DBF releases
====================

Every release is one commit, built and judged by a single clean ``make
signoff`` in a fresh clone at that commit. The partitions have not changed
since release 1.0 (tile run T11, weight-and-sum run W13). Release 1.1 rebuilt
the top's clock distribution, and releases 1.2 and 1.3 are ECOs on the routed
top of the release before, so one ``make signoff`` still rebuilds and signs
off the tops of releases 1.1, 1.2 and 1.3 together.

The top's main figures, each from its release's clean build:

===================================  ============  ============  ============  ============
Figure                               1.0           1.1           1.2           1.3
===================================  ============  ============  ============  ============
commit                               af16485       bdde59f       1cb9a50       44fca09
top run                              P9            P12           E1            E4
clean build, 2026                    25 December,  26 December,  26 December,  26 December,
                                     93 minutes    85 minutes    106 minutes   120 minutes
sign-off of the top, setup and hold  +52.6 ps,     +42.8 ps,     +43.8 ps,     +44.7 ps,
                                     +7.8 ps       +13.7 ps      +14.1 ps      +11.6 ps
boundary skew, flat, SS and FF       38.2 ps,      20.3 ps,      20.3 ps,      26.5 ps,
                                     40.0 ps       17.1 ps       17.1 ps       16.6 ps
boundary hold, flat, SS and FF       +20.0 ps,     +55.6 ps,     +55.6 ps,     +60.6 ps,
                                     +6.2 ps       +8.9 ps       +8.9 ps       +13.5 ps
worst partition input edge, SS       not checked   not checked   721.6 ps      35.3 ps
cells, all levels (of them the top)  118,299       118,313       118,340       118,525
                                     (5,283)       (5,297)       (5,324)       (5,509)
power, workload at TT                143.0 mW      143.3 mW      143.3 mW      143.3 mW
hand-off, 36 files                   2.5 minutes   2.3 minutes   2.4 minutes   2.3 minutes
signed off                           no            yes           yes           yes
===================================  ============  ============  ============  ============


Release 1.4 (in progress)
-------------------------

Release 1.4 adds clusters of spare cells to every level as a base-layer ECO
on the released routed databases, so that a later functional fix can be made
in the metal layers alone (specification, Spare cells; review rows L1 to L6).
The stage, its sign-off configurations (``signoff/dbf_tile_spare.toml``,
``signoff/dbf_wsum_spare.toml``, ``signoff/dbf_top_spare.toml``) and the own
checks with spares have landed. In local runs (run S6) the tile, the
weight-and-sum and the top with spares, the top on the partitions with
spares, pass sign-off, and no released wire changed at any level. The
weight-and-sum's tie wires came clean once each corner-spacing marker became
an obstruction for the next attempt's tie routing. The own checks on the top
with spares pass but for the weight-and-sum's utilization with spares (67.5%
against 62% within 5 points). Fewer clusters there miss the 20 um reach
before they meet the area (run S7), so that miss needs a change to the plan.
No clean build of the release has run. Release 1.3 stays the released design. The same work showed the cause of the
boundary skew's rise in release 1.3 (``runs/skew_cause.rst``).

``make signoff`` runs the own checks on release 1.3's top, the one that
``make handoff`` collects, beside those on the top with spares. A clean
``make -j2 signoff`` at eac1bfe on 27 December 2026 rebuilt every level on a
new machine, repeated release 1.3's five passes and figures, gave both ECOs'
DEFs byte for byte, and passed every own check on release 1.3's top
(``runs/clean_build.rst``).

Release 1.3
-----------

Release 1.3 is commit 44fca09. It changes no function, no RTL and no
partition. Release 1.2 left long top nets driving partition inputs with up to
722 ps of transition at SS (721.6 ps at ``u_tile3/scan_in[1]``, 80 pins over
40 ps), while the partitions were closed with at most 40 ps. A timing ECO on
release 1.2's routed top now holds every partition input pin to at most 40 ps
at SS and pads the boundary paths that lie under their own hold minimum
(specification, Timing budgets). The stage (``flow/eco_timing.tcl``, three
rounds) adds 165 buffers and 20 hold pads in free sites, moves no placed cell
and keeps the clock tree (run record "Runs E2 to E4: the timing ECO on the
top's boundary nets", run E4). The pads are those of ``eco/hold_pads.csv``,
the list that the level figures wrote. With sharp edges at the partition pins
the views' error in the boundary reserve fell from 58.1 to 26.0 ps, and the
reserve from 153.8 to 121.8 ps.

What the release closed:

* The timing ECO with its own sign-off configuration
  (``signoff/dbf_top_eco2.toml``), whose frozen table is against release
  1.2's top and whose goals come from the ECO's plan.
* The transition check in flat timing at every partition input pin, which
  failed on release 1.2's top (review row K1).
* The level figures judge the boundary budget over the union of func, mbist
  and shift, with the hold minimum of each path from its own unshared clock
  path (review rows K2 and K3). No path is under its own minimum.
* One file for the placement into fillers' sites and the fill of both ECOs
  (``flow/eco_cells.tcl``). Release 1.2's ECO rebuilt with it gives its DEF
  byte for byte.
* Review rows K1 to K3.

The clean build was ``make -j2 signoff SIGNOFF_ARGS=--release`` in a fresh
clone at 44fca09 on 26 December 2026, which took 120 minutes. It gave SIGNOFF
PASS with the release bars at every level: the element tile, the
weight-and-sum, release 1.1's assembled top, release 1.2's top with its
functional ECO and release 1.3's top with the timing ECO, in every mode at SS,
TT and FF, with the ECOs' frozen checks and the locked limits compared. It
rebuilt both ECOs with the same DEFs, byte for byte. The timing ECO's
configuration had been recorded from run E4 (SIGNOFF PASS, 31 checks) in a
run of its own, because sign-off writes the record only in such a run and
refuses ``--record`` together with ``--release``. The figures of the tile
(T11), the weight-and-sum (W13) and the three tops (P12, E1, E4) were
reproduced.

The own checks pass on release 1.3's top (``make own-checks-eco2``). They are
scan shift through all 34 chains, flat timing with the partition input edges,
the level figures with the boundary budget, the per-path hold minimum and the
skew, the four-state reset simulation of the patched RTL with a rerun, the
floorplan check with the functional ECO's cells in the west region and the
timing ECO's buffers beside their pins, the gate-level self-test of all levels
linked with six rerun cases on the ECOs' netlists (one with a reset in the
middle of a rerun), and the mutant proofs. The design is signed off, and
release 1.3's top is the one that ``make handoff`` collects. On the clean
build it wrote all 36 files in 2.3 minutes.


Release 1.2
-----------

Release 1.2 is commit 1cb9a50. It adds one function and changes no layout but
the top's west region. A rising ``mbist_start`` after a self-test run now
starts another run without a reset (interface specification, Memory
self-test). The change is a functional ECO on the routed top of release 1.1.
The frozen RTL and scripts still rebuild release 1.1, and the change to the
controller, the model, the vectors and the bench is the patch
``eco/mbist_rerun.patch``. The scripted stage (``flow/eco_top.tcl``) adds 26
gates and one scan flop in free sites, stitches the flop into chain 31, which
then has 240 flops, and routes 55 nets again (run record "Run E1: the
self-test rerun as a functional ECO on the routed top").

What the release closed:

* The ECO's own sign-off configuration (``signoff/dbf_top_eco.toml``), with
  the frozen table against release 1.1's top and goals from the patch's
  size. It runs six faults: release 1.1's four project faults on the patched
  copy (added at 278bc10) and two fault patches for review rows H1 and H2
  that the bench run ``mbist_rerun`` must catch.
* The bench run ``mbist_rerun``, which gives the bench 12 runs in the ECOs'
  configurations against 11 at the other levels.
* The boundary budget derived from the built design, which closes review row
  E1 (specification, Timing budgets). The level figures fail when a measured
  part exceeds its budget, at both corners and on top-launched paths (review
  rows E1, G1, H5 and H7).
* Flat timing and the level figures take sign-off's parasitics only from the
  sign-off run that judged the database, and fail without one.
* Review rows G1 to G5, H1 to H7 and J1 to J10.

The first clean build, at e72a975, took 102 minutes and passed. The four
project faults and the budget at both corners landed after it, so the
release was built again: ``make -j2 signoff SIGNOFF_ARGS=--record`` in a
fresh clone at 1cb9a50 on 26 December 2026, in 106 minutes. It gave SIGNOFF
PASS at every level and in the ECO's configuration, with the partitions' GDS
merged into the top's, the ECO's frozen checks and the locked limits
compared. Every own check passed on the ECO's top (``make own-checks-eco``),
and ``make handoff`` wrote all 36 files in 2.4 minutes with it.

Two gaps of the boundary budget stayed in release 1.2, and release 1.3 closed
both. The view error in the reserve was 58.1 ps at SS (reserve 153.8 ps, 65.7
ps of OCV on 1,314.8 ps of unshared clock path), and no check looked at the
transition at a partition input pin. The single hold minimum of 77.7 ps at
FF had 119 of the boundary paths under it, all with positive flat hold slack
(worst +8.9 ps), and 15 ``beam_`` paths lay under the SS minimum of 103.7 ps
(+55.6 ps flat). None was padded in that release.


Release 1.1
-----------

Release 1.1 is commit bdde59f. It changed the top's clock distribution and
nothing in the partitions, which are the layouts of release 1.0. The trunk
runs from the port round the weight-and-sum's west end to the centre of the
row channel, four equal arms reach the tiles, the weight-and-sum gets an arm
of the same buffers and wire through the north channel and the east region,
and the top's register groups hang on the arms' leaves. The boundary skew
fell from 38.2 and 40.0 ps to 20.3 and 17.1 ps at SS and FF, and the boundary
registers' insertion from 720 to 787 ps to 662 to 691 ps at SS (run record
"Clock distribution for release 1.1", runs P10 to P12). The trunk could not
drop over the weight-and-sum as planned, so the clock network's power rose
from 1.69 to 1.97 mW. Review rows C1 to C4, D1 to D6 and E1 to E4 cover the
new distribution, which is balanced by structure and trimmed on the routed
top, with the boundary skew within 30 ps at both corners. Row E1 stayed open
until release 1.2.

The clean build was ``make -j2 signoff`` in a fresh clone at bdde59f on 26
December 2026, which took 85 minutes. It gave SIGNOFF PASS at all three levels
in every mode at SS, TT and FF, with the partitions' GDS merged into the top's
and the locked limits compared. Every own check passed: scan shift, flat
timing, the level figures with the boundary clock skew, the reset simulation,
the floorplan check, the gate-level self-test (also with SDF at SS) and the
mutant proofs. Release 1.1 was the first to be signed off, and ``make
handoff`` wrote all 36 files from that build in 2.3 minutes.


Release 1.0
-----------

Release 1.0 is commit af16485, the first release. It holds the
specification, the interface, the review table with rows R1 to R19 and S1 to
S5, the integration notes, the partition budgets and the floorplan note with
the pin order. The bit-exact reference model covers both interpolator orders
and the memory self-test. The RTL of every unit is at full size and was frozen
at commit 7727614, with one change since for review row S5, the self-test's
mask pass (commits f36a08c and cf755b4, specification, RTL freeze). The tile
is parabolic (run record "Synthesis mapping of the partitions"). The outline
was fixed at RTL freeze and is held by the locked limits and the floorplan
check. The self-checking bench has 11 runs against the model, with coverage
and mutants at every level, three memory faults that the mbist run must
catch, the four-state reset simulation with its deliberate fault, and SBY
proofs for every mutant that survives the draw. The tile's macro clocks take
an early branch, which gives the functional macro paths 40 ps of setup and
hold at both corners.

The clean build was ``make -j2 signoff`` in a fresh clone at af16485 on 25
December 2026, which took 93 minutes. It gave SIGNOFF PASS at all three levels
in every mode at SS, TT and FF, with the partitions' GDS merged into the
top's, and flat timing, scan shift, the gate-level self-test, the reset
simulation, the floorplan check and the mutant proofs passed. The gate-level
self-test joined ``make own-checks`` in a later commit and was run by itself
on the same build. ``make handoff`` wrote all 36 files in 2.5 minutes.

One figure that sign-off does not measure missed its target. The clock skew
between the registers at both ends of the boundary paths was 38.2 ps at SS
and 40.0 ps at FF against 30 ps, and it stood in ``signoff/pending`` after
three attempts, so release 1.0 was not signed off. The top's trim brought
every partition's mean arrival within 4 ps of its partners, and what was left
was the spread of the port registers about each level's mean, up to 15 ps in
the weight-and-sum (run record "Rebuild for the mask pass, macro hold and
boundary skew"). Flat timing's overall hold at FF was +1.6 ps.


Known weaknesses
----------------

Nothing stands in ``signoff/pending``. The weaknesses below are those of
release 1.3, with the record that explains each.

Boundary timing
~~~~~~~~~~~~~~~

* The boundary skew rose from 20.3 to 26.5 ps at SS with the timing ECO,
  because the tiles' port registers are clocked 2.0 to 5.7 ps later. The clock
  nets into the tiles kept their wires. Coupling of 5.6 fF from the ECO's new
  wires in the row channel to the west clock branch is the cause (run record
  "Boundary clock skew of release 1.3").
* The top's part of top-launched paths is judged at SS only (review row J7),
  and the partition ports still ask for no minimum delay (row J5).
* The hold pads were sized at one HB1xp67 each from the level figures'
  shortfall. The shortest boundary path at FF now has 0.3 ps over its own
  minimum, and the worst path has +13.5 ps of flat hold slack. The per-path
  minimum takes the unshared clock path as the hold check times it, which is
  about 2 ps less than the late arrivals that the reserve uses.
* The timing ECO's repeaters stand on the straight line from driver to pin.
  One chain runs round tile 0 and so has a longer segment than planned (239.7
  ps at a repeater's input, below the kit's 320 ps).
* The goals' 9 rerouted neighbours come from the trial run E3, not from the
  plan alone.

Clock distribution and partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The planned drop over the weight-and-sum is not built. The global router
  gives no capacity across a hardened partition on any layer, so the trunk
  runs round the block (run record "Clock distribution for release 1.1"), and
  the clock network's power rose from 1.69 to 1.97 mW.
* The weight-and-sum's port registers spread from -3.7 to +14.5 ps about its
  mean at SS. Five attempts in its tree stage (runs W14a to W14e) did not
  narrow that, so the top balances to the middle of the port registers
  instead.
* The partitions close with small margins: the tile with +1.0 ps of setup and
  +3.0 ps of hold, the weight-and-sum with +6.6 ps and +1.3 ps. All are port
  paths, limited by the 150 ps that each partition keeps of a boundary path
  against the spread of its port registers' clocks (run record "Rebuild for
  the mask pass, macro hold and boundary skew").
* The macro inputs' hold at FF (+43.9 ps) rests on the macro's typical-only
  view, as the 40 ps margin intends.

Verification
~~~~~~~~~~~~

* The functional ECO's logic is brought in as the change at each register's D
  pin, not as the resynthesized cones. Sign-off's equivalence check proves it
  against the synthesis of the patched RTL.
* The gate-level self-test runs in Verilator without delays, and the rerun
  cases run without SDF. No gate-level simulation with SDF ran on release
  1.3's netlist. With SDF in Icarus the kit's timing checks are not supported,
  so no setup or hold check runs there (run record "Memory self-test on the
  final netlists").
* The bench's mask-fault runs compare beam edges but not beam values, because
  a stuck mask pin corrupts the history that the beam is computed from.
* The mutant proofs start from zero states and rest on three readings of the
  RTL that are not proved (run record "Surviving mutants").

Power and hand-off
~~~~~~~~~~~~~~~~~~

* The IR run with the self-test's activity is a separate run of sign-off's
  power and drop checks, not part of ``make signoff`` (run record "Static IR
  drop with the self-test's activity"). To run it after ``make signoff``, we
  write for each level a small configuration that includes the level's own
  (``include = "signoff/dbf_tile.toml"``, the same ``name``) and sets
  ``[power] workload = "test=mbist"``, and run ``signoff run`` on it with
  ``--only power,ir`` and an ``--out`` folder of its own. At the top it also
  sets ``macro_mw.dbf_tile`` and ``macro_mw.dbf_wsum`` to the partitions'
  self-test power, as the record shows.
* The Liberty hand-off models carry timing only, because OpenSTA's
  ``write_timing_model`` writes no power into them.
