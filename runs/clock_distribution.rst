Clock distribution for release 1.1
==================================

Release 1.0 missed the boundary clock skew, 38.2 ps at SS and 40.0 ps at FF
against 30 ps, with the registers at both ends of the boundary paths 720 to
787 ps after the clock port at SS. Its trunk ran from the port along the north
edge to one end of the weight-and-sum and back along the row channel, and the
top balanced whole partitions to each other by delay stages at their pins.
This record covers the redesign of the top's distribution (runs P10 to P12)
and the attempts on the port registers inside the weight-and-sum (runs W14a to
W14e). The partitions themselves are as released (tile T11, weight-and-sum
W13). All runs were made in build folders of our own from the committed
scripts, at 8 threads for a partition's tree stage and 6 for the top.

What release 1.0 measured
-------------------------

The level figures got two new measurements for this work, both from the flat
sessions with sign-off's parasitics: the spread of each partition's port
registers (the registers at the partition's end of every boundary path) about
the mean of all its registers, and the clock path that the two ends of the
worst boundary pair do not share. On the release build::

  FAIL clock skew between boundary registers, SS: 38.2 ps, insertion 719.9 to 787.4 ps
  MEASURED u_tile0 port registers about the level's mean, SS: -3.9 to +3.8 ps on 107 registers
  MEASURED u_wsum port registers about the level's mean, SS: -3.8 to +14.3 ps on 246 registers
  MEASURED u_wsum port registers about the level's mean, FF: -3.1 to +11.8 ps on 246 registers
  FAIL clock skew between boundary registers, FF: 40.0 ps, insertion 416.8 to 479.5 ps

The tile's port registers sit within 4 ps of its mean. The weight-and-sum's
lie mostly above its mean, by up to 14.3 ps at SS, at the far ends of its
237 um tree. The top balanced each partition to the mean of all its registers,
so the weight-and-sum's port registers came out late by about 5 ps on
average and by up to 14 ps at the ends.

Port registers in the weight-and-sum
------------------------------------

We tried to draw the weight-and-sum's port registers toward its mean in its
tree stage, on copies of its placed database. The figures are the spread of
its 257 port registers about the mean at the tree stage, with placement
parasitics.

======  ==================================================  ================  ================
Run     Change in the tree stage                            SS (ps)           FF (ps)
======  ==================================================  ================  ================
W13     as released                                         -0.7 to +15.4     -1.9 to +9.9
W14a    late ones to a buffer on their leaf's parent net    -2.0 to +29.9     -2.7 to +21.5
W14b    leaf buffers of late ones upsized, three rounds     -1.0 to +15.3     -2.2 to +12.7
W14c    a copy of the leaf buffer for the late ones         -1.1 to +17.1     -2.2 to +13.4
W14d    sink clusters of 16 within 30 um                    -9.4 to +7.8      -10.6 to +7.2
W14e    a buffer every 25 um on the tree's wires            -2.1 to +11.9     -2.4 to +8.2
======  ==================================================  ================  ================

The late registers are late because of the upper levels of the builder's
tree: a level-3 buffer 34 um from its parent and a level-4 buffer 22 um from
the leaves that it drives, whose slow edge makes every leaf below it slow
whatever the leaf drives. Moving registers up (W14a) or copying their leaf
buffer (W14c) loads those same slow nets and made the far end later. Other
tree settings moved the spread without shrinking it: W14d centres it on the
mean but widens it to 17 ps, W14e narrows it to 14 ps at SS but keeps it
above the mean. W14a to W14c reached the tree stage with setup -6.8, -1.1 and
-1.1 ps and hold -3.5, +0.1 and +1.2 ps in the flow's own timing, W14d and
W14e were stopped after their tree figures, and none was routed. Since none
was clearly better and each would have put the weight-and-sum's thin margins
(+6.6 ps of setup, +1.3 ps of hold at sign-off) at risk, the partitions stay
as released, and the top now balances each partition to the middle of its
port registers' arrivals, which its timing views give, instead of the mean of
all registers.

The drop over the weight-and-sum (run P10)
------------------------------------------

The planned distribution dropped from the port over the weight-and-sum on M7
to the middle of the row channel. Built as planned, its tree stage looked
right: every tile and register group within 16 ps at SS, the flow's boundary
skew 19.0 ps at SS and 11.1 ps at FF, and the tiles' registers about 440 ps
after the port at SS. The global router then took both the drop and the
weight-and-sum's climb to its north-edge pin round the block's ends, about
280 um each, and the estimate at global route left the weight-and-sum 91 ps
late::

  clock: global    ss top registers 616.3 ps, partitions u_tile0 -85.8 u_tile1 -92.4 u_tile2 -92.7 u_tile3 -85.4 u_wsum +91.2
  clock: boundary skew at ss 183.0 ps over 678 paths, worst from u_tile2/clk to u_wsum/clk

We probed the global router on the tree stage's database, reading the routes
of the two nets each time:

============================================================  ==================
Probe                                                         Route of the drop
============================================================  ==================
as built, clock layers M4 to M7                               round the east end
M7's layer adjustment 0 instead of 0.25                       round the east end
clock layers M6 to M7                                         round the east end
two strap pairs next to the centre removed                    round the east end
every M7 strap removed                                        round the east end
the weight-and-sum's obstructions removed                     round the east end
obstructions and every M7 strap removed                       round the east end
the CUGR router in place of FastRoute                         round the east end
infinite capacity                                             straight, M4 and M5
the weight-and-sum instance removed                           straight, M3
============================================================  ==================

Test nets from the north channel to the row channel at x = 100, 140 and
250 um went round the block too, on M2 and M3, and nets from the row channel
to the south edge went round the tiles through the gaps between them. So the
global router gives no capacity across a hardened partition on any layer,
whatever the partition's abstract and the top's straps hold. The drop is not
buildable with this router, and the trunk goes round the block instead.

Trunk round the block (runs P11 and P12)
----------------------------------------

Run P11 takes the trunk from the port along the north channel to the
weight-and-sum's west end, down beside it and back along the row channel to
the centre, about 280 um with six BUFx8 repeaters. The tiles' arms from the
centre are as planned. The weight-and-sum's pin lies beside the port, and its
arm got as many buffers as a tile's branch strung along the north channel but
without the wire. After routing and extraction it came out about 100 ps late
at SS, since the balance runs on placement estimates, which read the trunk's
long wires much slower than the extraction does::

  chain spef  clock_trim_u_tile0  ss  272.5 ff  161.0
  chain place clock_trim_u_tile0  ss  448.0 ff  289.2
  chain spef  clock_trim_u_wsum   ss  416.8 ff  245.6
  chain place clock_trim_u_wsum   ss  442.7 ff  259.7

The same pins read 387 ps with M7's wire values and 417 ps with M5's, so no
wire setting brings the estimate to the extraction. In run P12 the
weight-and-sum's arm therefore gets the same nine buffers and the same 415 um
of wire as a tile's branch, out east along the north channel, down into the
east region and back, so that the estimates err alike on both. Only the two
partitions' own latencies then differ, which two BUFx8 stages of pad cover.

Its first build named each new net after the buffer that drives it. Sign-off
refused that netlist (Yosys: ``Cannot add cell `\clock_centre' because a
signal with the same name was already created``). The flow's trim had also
read that layout about 130 ps faster than the same structure with the nets
renamed: all four tile pins at exactly 272.5 ps at SS, against 401 to 409 ps
in P12, which sign-off's own extraction confirms. We take it that the shared
names kept the parasitics off those nets when the flow read its SPEF back,
and the P11 figures above were read the same way, so the 100 ps that the
weight-and-sum came out late in P11 is partly that error. The placement
estimate still reads the trunk 40 to 50 ps slower than P12's extraction. With
the nets renamed (``clock_centre_net`` and so on) run P12 gives, after the
trim::

  clock: weight-and-sum arm of 9 buffers and 415 um, a tile's branch 9 and 415 um
  clock: trimmed   ss latest 641.7 ps, units u_tile0 -0.0 u_tile1 -3.4 u_tile2 -7.7 u_tile3 -5.8 u_wsum -0.4 channel3 -2.1 north -8.2 channel0 -0.8 channel2 +0.0 channel1 -0.8
  clock: trimmed   ff latest 390.8 ps, units u_tile0 -1.7 u_tile1 -3.6 u_tile2 -9.7 u_tile3 -9.0 u_wsum -2.5 channel3 -8.0 north +0.0 channel0 -0.4 channel2 -6.4 channel1 -0.9
  clock: boundary skew at ss 16.2 ps over 678 paths, worst from u_weight_data.stage[36]$_DFF_P_/CLK to u_wsum/clk
  clock: boundary skew at ff 9.1 ps over 678 paths, worst from u_wsum/clk to m_beam_tdata[1]$_DFF_P_/CLK

The units are the five partitions and the five groups of the top's registers
(the channel stages beside each tile with the regions at the ends, and the
north channel). Seven flavour swaps did the trim. The east tiles stay about 8
ps early because a tile's only buffer of its own is its trim buffer, and the
shared arms are not touched.

Results
-------

Sign-off of run P12 passes at the top in every mode and corner::

  SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

=====================================  ==================  ==================
Figure                                 P9 (release 1.0)    P12
=====================================  ==================  ==================
top setup, sign-off (SS)               +52.6 ps            +42.8 ps
top hold, sign-off (FF)                +7.8 ps             +13.7 ps
top port skew, sign-off (SS)           34.0 ps             22.7 ps
top clock slew, sign-off (TT)          40.3 ps             33.9 ps
top registers' mean arrival (SS)       713.0 ps            639.2 ps
clock network power, sign-off          1.69 mW             1.97 mW
static IR drop of the top              1.74%               1.74%
boundary skew, flat (SS / FF)          38.2 / 40.0 ps      20.3 / 17.1 ps
boundary registers' insertion (SS)     720 to 787 ps       662 to 691 ps
boundary registers' insertion (FF)     417 to 480 ps       401 to 422 ps
boundary hold, flat (SS / FF)          +20.0 / +6.2 ps     +55.6 / +8.9 ps
overall hold, flat (FF)                +1.6 ps             +7.9 ps
overall setup, flat (SS)               +22.0 ps            +22.0 ps
=====================================  ==================  ==================

The worst boundary pair at SS is now the top's reset register in the north
channel to the reset register of ``u_tile0``, which share only the root
(29.0 ps) and then run 636.0 and 656.2 ps apart. That is review row E1: the
paths between the north channel, the weight-and-sum and the tiles share only
the root, so OCV on them is as large as it was in release 1.0. A clock pin on
the weight-and-sum's south edge, fed from the centre, would share the trunk,
and it needs the partition rebuilt.

Not better, and why:

* The clock network's power rose by 0.28 mW, because the weight-and-sum's arm
  now carries as much wire as a tile's branch and the register groups have
  pads of their own. The distribution is shorter only by the 74 ps that the
  trunk round the block still costs; the drop that the plan counted on was
  not buildable.
* The partitions' port windows (tile +1.0 ps of setup and +3.0 ps of hold,
  weight-and-sum +6.6 and +1.3 ps) are as released, since the partitions were
  not rebuilt.
* The top's setup fell from +52.6 to +42.8 ps. Its worst path is the input
  ``mbist_start`` into the MBIST controller's start register in the west
  region, whose group now hangs on T0's leaf behind a pad.

What was not run: sign-off's power at the workload was not compared path by
path, and no IR run with the self-test's activity was made (review row D6).

The routed top of run P12 with its clock distribution, drawn from the routed
databases by ``make route-clock-image``. Every routed wire of the top's 173
clock nets is drawn at a fixed width in the colour of its part of the
distribution, with the top's clock buffers as squares, over the partition
outlines and a faint picture of the cells and macros of every level. The
trunk runs from ``clock_root`` round the weight-and-sum's west end to
``clock_centre``, equal arms reach the four tile pins, and the weight-and-sum's
arm folds east through the north channel and the east region before it
returns to the pin beside the port:

.. image:: dbf_top_route_clock.png
   :width: 100%

Clean build
-----------

``make -j2 signoff`` in a fresh clone at commit bdde59f, with the locked
limits beside it, took 85 minutes and reproduced runs T11, W13 and P12 figure
for figure::

  SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dbf_wsum: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SCAN SHIFT PASS (249 s)
  FLAT TIMING PASS (272 s)
  LEVEL FIGURES PASS (0 figures failed, 0 problems, 206 s)
  RESET XCHECK PASS
  check_floorplan: 0 failed
  MBIST GATE PASS (106 s)
  proofs: PASS
  own-checks: PASS

``make handoff`` then wrote its 36 files from that build in 2.3 minutes, and
``make budget-tables`` regenerated the partition budgets' slack tables from
its flat timing run.
