Spare cells at every level (release 1.4)
=========================================

Release 1.4 adds clusters of spare cells to the tile, the weight-and-sum and
the top as a base-layer ECO on their released routed databases
(specification, Spare cells). The stage is ``make final-dbf_tile_spare``,
``final-dbf_wsum_spare`` and ``final-dbf_top_spare`` (``flow/spare.mk``,
``flow/eco_spare.tcl``, ``flow/eco_spare_route.tcl``, ``flow/spare_def.py``,
``flow/spare_avoid.tcl``). Runs S1 to S4 were trials on the tile and the
weight-and-sum that decided how the stage places and routes; run S5 is the
stage as released, with its sign-off and own checks.

Trials
------

**S1, tie nets held as RECT shapes.** The first stage placed the clusters
in three rows round each grid point and routed the tie nets on M2 and M3 in
a scratch session, with every other net held as special wiring written as
DEF ``RECT`` shapes. The router finished with no violations, but sign-off of
the tile failed::

  FAIL  routing      4 of 10 items passed
          fail rules/Short/M2: 34 ... _00191_ and spare_15_low_4 at 70.776 64.845 um ...
          fail rules/Lef58EolKeepOut/M2: 6 ... _13598_ and inst:spare_14_sdfh_0 ...
  FAIL  lvs          6 of 7 items passed
          fail shorts: 28 shorts: _12068_ to the inside of spare_06_sdfh_1 ...
  ERROR ir           0 of 1 items passed
          error run: the current of spare_02_nor2_1 ... cannot be counted, since their
          supply pins are on no supply net

Three causes: the router ignores held shapes written as ``RECT`` (a VIA23 of
``spare_09_low_0`` landed on the M2 wire of ``net1276``); the scan flop
``SDFHx1`` has M2 shapes of its own on five of the row's six M2 tracks, which
shorted to released wires passing over the filler it took; and OpenROAD left
the supply pins of the dont_touch spares unconnected. Fixes: held shapes are
written as special wire paths with flush ends, the spare flops go only where
each of their M2 shapes is clear of released M2 by the end-of-line spacing
(31 nm), and the supplies are connected before dont_touch is set.

**S2, M2 and M3 against M2 to M4.** On the tile, three routing passes on M2
and M3 left one to three violations on the first attempt and 25.7 um from a
register to its nearest cluster once the affected spares were placed again;
with M4 as well, one violation and 19.4 um. The tie nets route on M2 to M4.

**S3, scan flops in the weight-and-sum.** Placing the flops first with their
clear-M2 rule found no site at all for ``spare_08_sdfh_0`` anywhere in the
weight-and-sum: the level has about 16 sites with five clear M2 tracks. Its
spare flops are ``DFFHQNx1``, whose M2 takes two tracks; with a pitch of
15.5 um (44 clusters) and twelve rows of reach, every register was within
19.1 um of a cluster.

**S4, corner spacing.** A trial sign-off of the top with spares failed one
item, ``Corner_Spacing/M3`` between ``_2473_`` and ``spare_13_low_1`` at
301.599 83.256 um: a tie wire 3 nm off the M3 enclosure of a held VIA23,
which the router of the scratch session did not judge. Holding the vias'
metal as wire paths did not change that; growing every held shape by 2 nm
left 72 violations in the tile's first pass, and routing the failing tie
nets again on the database started from 87 markers that the released tile
already carries and would have taken up released nets. The stage now checks
the spliced database with the detailed router's rule check and places the
spares of any tie net that fails there again, like those the router leaves
with a violation.

**S4 (continued), the weight-and-sum.** With the check on the database the
tile came clean on its fourth attempt and the top on its sixth. The
weight-and-sum did not: its spliced tie wires met 40, 19 and 20
corner-spacing markers on the database at the attempts that routed clean,
and lengthening every held wire by 20 nm at its ends in the scratch session
(the layers' corner spacing) still left 23 at the fourth attempt. Routing the
failing tie nets again on the database in the router's first pass stopped on
``DRT-1231`` (``g_lane[3].u_lane.sample_q[6]$_DFF_P_/SE`` had no access
point left beside the new spares). The weight-and-sum's stage therefore stops
at its fourth attempt and writes what is left, which sign-off's routing check
lists.

Run S5
------

The stage as it stands: flops first on sites with their M2 clear, the other
spares round them on fillers with two clear M2 tracks (one in the
weight-and-sum), tie nets on M2 to M4 with every released net held, and the
spliced database checked with the router's rule check. Each level started
from its released database, on 8 threads. The figures are the databases' and
sign-off's (local runs, not a clean build).

===============================  ==============  ================  ===============
Figure                           Tile            Weight-and-sum    Top
===============================  ==============  ================  ===============
grid, pitch (um)                 4 x 4, 20.1     15 x 3, 15.2      16 x 3, 20.3
clusters                         16              44                27
spares (flops)                   208 (32 SDFH)   572 (88 DFFHQN)   351 (54 SDFH)
tie cells and tie nets           113             364               142
attempts                         4               4 (the last)      6
farthest register (um)           19.55           19.06             19.36
released nets changed            0 of 18,332     0 of 40,397       0 of 5,941
markers left on the database     0               23                0
sign-off                         PASS (29)       FAIL (26 passed)  PASS (31)
setup, hold (ps), released       +1.0, +3.0      +6.6, +1.3        +44.7, +11.6
setup, hold (ps), with spares    +1.0, +3.0      +5.7, +0.5        +44.8, +11.5
cells added (goal)               321 (384)       936 (1,760)       493 (648)
nets rerouted (goal)             113 (176)       364 (1,188)       142 (297)
===============================  ==============  ================  ===============

The top's sign-off in this table ran on the released partitions' views
(``-D views=routed``), and it recorded the top's figures in
``runs/signoff.csv``. Its run on the partitions with spares fails only
``levels`` (the weight-and-sum's verdict) and ``drc`` (two corner-to-corner
markers, both inside the weight-and-sum). Its power and IR checks errored in
the first try because the weight-and-sum's run had not yet written its
report, which also left ``record`` without the power figure; run again with
``--only power,ir,levels`` they pass (143.32 mW, against 143.31 mW recorded)
and ``levels`` stays open. Released nets were compared wire by wire with the released databases
by the floorplan check (``--unchanged-wires``).

The weight-and-sum's sign-off fails routing and DRC at the tie wires::

  FAIL  routing      5 of 7 items passed
          fail rules/Corner_Spacing/M2: 4 ... _20507_ and spare_09_low_7 at 151.083 5.229 um ...
          fail rules/Corner_Spacing/M3: 14 ... _05075_ and spare_12_low_4 at 198.063 6.996 um ...
  FAIL  drc          3 of 4 items passed
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (130.56, 7.62)

and its hold margin fell from +1.3 to +0.5 ps, which is the coupling of the
new tie wires. Everything else passes, frozen and goals among them. The miss
stands in ``signoff/pending``; release 1.3 stays the released design.

Not done in this run: a clean build of release 1.4 from a fresh clone, and a
sign-off of the top on the partitions with spares that passes.

Pictures: ``dbf_tile_spares.png`` (one tile) and ``dbf_top_spares.png``
(the top), each cluster numbered with its 20 um reach (``make spare-images``).

Own checks on the top with spares
---------------------------------

``make own-checks-spare`` ran on the top with spares and the partitions with
spares. Flat timing and the level figures ran first while the top's sign-off
was still writing its report, and failed for want of it
(``no sign-off report with judged files in build/signoff/dbf_top_spare``);
both were run again once it stood. Results:

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
scan shift                             PASS: 34 chains of 239 to 445 flops, the same
                                       flops as release 1.3; 270 spare flops set apart
                                       (32 in each tile copy, 88 in the weight-and-sum,
                                       54 in the top)
flat timing                            PASS: boundary setup +294.5 ps (SS), hold
                                       +60.6 ps (SS) and +13.8 ps (FF); overall setup
                                       +21.9 ps, hold +7.9 ps; partition input edges
                                       35.3 ps at SS and 22.2 ps at FF
level figures                          FAIL on one figure: the weight-and-sum's
                                       utilization, 67.5% against 62% within 5 points.
                                       Skew 26.6 ps at SS and 16.1 ps at FF, reserve
                                       121.9 ps, no boundary path under its own hold
                                       minimum, the farthest register 19.6, 19.1 and
                                       19.4 um from a cluster; 1,755 spares and 958 tie
                                       cells in 135 clusters with the tile counted four
                                       times (2.3% of the function's 118,525 cells)
reset simulation                       PASS
floorplan check                        PASS (0 failed), released wires unchanged at
                                       every level
gate-level self-test                   PASS, with the six rerun cases
proofs                                 PASS
gate-level self-test with SDF at SS    PASS on the netlists with spares (below)
=====================================  ===============================================

Against release 1.3 the boundary setup fell 0.4 ps and the FF hold rose
0.3 ps; the skew moved from 26.5 to 26.6 ps at SS and from 16.6 to 16.1 ps at
FF.

The gate-level self-test ran once with SDF at SS on the netlists with spares
of all three levels, as release 1.1's did (``make mbist-gate-sdf`` with
``MBIST_GATE_CORNERS=SS``, the functional ECO's bench and macro model, the
spare levels' sign-off parasitics and views)::

  mbist_gate: dbf_tile SS SDF in 16 s, 29482 arcs, 34999 conditional arcs, 41828 wires, 832 macro wires, 1870 timing checks, 4 blocks
  mbist_gate: SDF SS clean  seed 1: mbist_done at t + 1939, mbist_fail 0 (855 ps after the edge), ... 1935.5 s, pass
  MBIST GATE SDF PASS (2008 s)

Only the clean case ran with SDF; the fault cases and FF were not run with
delays on these netlists. The weight-and-sum's netlist is the one with its
18 routing markers, which do not change its connections (LVS passes).

The new own checks seen failing
-------------------------------

Each new part of the own checks was run once on a damaged copy of a
database or netlist with spares (copies made by odb scripts in a scratch
folder, not committed):

================================  ==========================================  ===============================================
Check                             Bad input                                   Failing line
================================  ==========================================  ===============================================
floorplan check, spare flops      ``spare_00_sdfh_0`` clock pin moved to a    ``FAIL dbf_tile spare flops: 31 ... 1 more not
                                  clock leaf                                  tied, first ['spare_00_sdfh_0 (CLK not tied)']``
floorplan check, chains           one ordinary flop's SI moved to a tie cell  ``FAIL dbf_tile chains: ... 45 flops in no chain``
floorplan check, unchanged wires  wire of ``_00000_`` destroyed, an M3        ``FAIL dbf_tile unchanged wires: ... 2 changed
                                  segment added to ``_00001_``                (['_00000_', '_00001_'])``
scan shift                        the copy with the untied spare flop         ``4 spare flops in no chain without CLK, SE and
                                                                              SI tied ...``, ``SCAN SHIFT FAIL``
level figures, spare reach        ``--spares`` on release 1.3's databases     ``FAIL dbf_tile register to the nearest spare
                                                                              cluster centre: no spare clusters``
level figures, spare reach        a test top without its north-channel        ``FAIL dbf_top ... 53.8 um, from
                                  clusters                                    m_beam_tdata[24]$_DFF_P_ to cluster 09``
================================  ==========================================  ===============================================

The unchanged-wires comparison goes entry by entry through each wire's
opcodes and data, so identical geometry encoded differently would fail (never
pass) it. Of the spare flops' pins only CLK, SE and SI (CLK and D of a flop
without scan) are checked to be tied; the other spares' inputs are not.

Run S6, keep-outs in the weight-and-sum
---------------------------------------

Placing the spares again never ended the weight-and-sum's corner-spacing
markers: each new placement met a fresh set at other held vias. In run S6 a
marker that the database check finds between a tie wire and a released wire
becomes an obstruction on its layer, the marker grown by the corner spacing
(20 nm), and the next attempt routes the tie nets round it in the scratch
session with the spares where they were. Markers on M2 over a spare, where
the obstruction could take a pin's access, and markers that recur at an
obstruction still place their spares again (specification, Spare cells).
The stage ran from the released weight-and-sum of the clean build at
eac1bfe, on 8 threads, with up to twelve attempts:

=======  ==========================  ==========================  ================================
Attempt  Scratch router (3 passes)   Markers on the database     Action
=======  ==========================  ==========================  ================================
1        21 violations               not spliced                 14 tie nets' spares placed again
2        5                           not spliced                 5 placed again
3        1                           not spliced                 1 placed again
4        0                           23 (14 on M3)               14 keep-outs, 5 placed again
5        0                           4 (M3)                      4 keep-outs
6        0                           0                           database written
=======  ==========================  ==========================  ================================

The stage took 43 minutes. Sign-off of the result
(``signoff run signoff/dbf_wsum_spare.toml -j 4``, local)::

  FAIL  routing      6 of 7 items passed, 469 s
          fail pending/*: nothing fails under the pending row dbf_wsum_spare:routing: remove the row
  FAIL  drc          3 of 4 items passed, 992 s
          fail pending/*: nothing fails under the pending row dbf_wsum_spare:drc: remove the row
  SIGNOFF FAIL dbf_wsum_spare (not signed off): 26 passed; failed: routing, drc; open: record; ...

so the routing and DRC checks pass, and only the rows that listed their
misses fail. With those rows taken out of the pending list, the run with
``--record`` gave ``SIGNOFF PASS dbf_wsum_spare: 28 passed`` and wrote the
level's record in ``runs/signoff.csv``.

The top with spares was then built on these partitions (the tile with spares
and release 1.3's top from the same clean build, ``make views-spare`` and
``make gds-dbf_top_spare``). Its stage, with keep-outs off, wrote a DEF and a
netlist identical byte for byte to those of the clean build's stage at
eac1bfe (DEF sha256 2075c1aedf5f), in six attempts. Sign-off on the
partitions with spares, with the top's two pending rows taken out
(``signoff run signoff/dbf_top_spare.toml -j 4``)::

  SIGNOFF PASS dbf_top_spare: 32 passed; not applicable: antenna, rebuilt

===============================  ================  ================
Figure                           S5                S6
===============================  ================  ================
weight-and-sum attempts          4 (the last)      6
markers left on its database     23                0
its routing and DRC              18 markers, 1     pass
its spares and tie cells         572, 364          572, 360
its farthest register (um)       19.06             19.71
its setup, hold (ps)             +5.7, +0.5        +5.2, +0.5
top on the spare partitions      levels, drc fail  PASS (32)
top setup, hold (ps)             +44.8, +11.5      +44.8, +11.5
===============================  ================  ================

``make own-checks-spare`` on this top and these partitions ended with
``own-checks-eco: dbf_top_spare FAIL: level-figures-eco``:

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
scan shift                             PASS
flat timing                            PASS: boundary setup +294.5 ps (SS), hold
                                       +60.6 ps (SS) and +13.8 ps (FF); partition
                                       input edges 35.3 ps at SS and 22.2 ps at FF
level figures                          FAIL on one figure: the weight-and-sum's
                                       utilization, 67.5% against 62% within 5 points.
                                       Skew 26.6 ps at SS and 16.1 ps at FF, reserve
                                       121.8 ps, no boundary path under its own hold
                                       minimum, the farthest register 19.6, 19.7 and
                                       19.4 um from a cluster; 1,755 spares and 954 tie
                                       cells in 135 clusters with the tile counted four
                                       times
reset simulation                       PASS
floorplan check                        PASS (0 failed): 0 of 18,332, 40,397 and 5,941
                                       released nets changed, 113, 360 and 142 new tie
                                       nets
gate-level self-test                   PASS, with the six rerun cases
proofs                                 PASS
=====================================  ===============================================

The utilization is the one miss left in release 1.4, and it stands in
``signoff/pending``: the spares are the same cells as in S5, so only fewer or
smaller clusters in the weight-and-sum would bring it within 67%. The
gate-level self-test with SDF was not run again on the new weight-and-sum
netlist. These are local runs, not a clean build.

Run S7, fewer clusters in the weight-and-sum
--------------------------------------------

The released weight-and-sum holds 4,969.0 um² of cells in a core of 7,482.2
um² (66.4%), so 44.1 um² of spares fit under 67%. There a cluster with its
tie cells takes about 1.83 um² (1.47 um² of spares and eight or nine tie
cells), so at most 24 clusters fit. To see whether that many still keep every
register within 20 um, the stage's placement step was run alone from the
released database with a larger pitch limit (``flow/eco_spare.tcl`` with
``SPARE_STEP=place`` and ``SPARE_PITCH`` of 18 and 20.5, the stage's other
settings as in ``flow/spare.mk``), and ``flow/check_level_figures.tcl`` read
the placed database. Nothing was routed or signed off, and the stage in
the repository stays as in S6.

=====  ===========  ========  ============  ===========  ===========  ==============
Run    Pitch limit  Grid      Clusters      Tie cells    Utilization  Farthest
                                                                      register (um)
=====  ===========  ========  ============  ===========  ===========  ==============
S6     15.5 um      15 by 3   44 (572)      360          67.49%       19.06
S7b    18 um        13 by 2   26 (338)      215          67.05%       24.95
S7a    20.5 um      12 by 2   24 (312)      214          67.01%       20.66
=====  ===========  ========  ============  ===========  ===========  ==============

The spares are in brackets, and S6's farthest register is the one at its
first placement. With six rows of reach in place of twelve, the tie cells
fell by one or two at either pitch, so the tie cells come from the flops'
rows, not from the reach. Fewer clusters miss the reach, because a cluster's
centre drifts from its grid point towards the few sites where its flops fit,
and even the plan's 24 clusters are 0.6 um² over the area. With this
cluster, the weight-and-sum cannot meet both the 20 um reach and 67%, so the
utilization stays listed with S6's figure. Bringing it within 67% needs a
change to the plan, such as a smaller cluster in the weight-and-sum (its two
flops are 40% of its spares' area), and that change has not been reviewed or
built.
