Level figures
=============

``make level-figures`` measures the targets of each level that sign-off does
not judge, and prints each figure with its target and PASS or FAIL. One
OpenROAD session counts each level's cells (``flow/check_level_figures.tcl``),
and the tile gets one more session at each corner for its macro paths, the
buffers in front of its macros and the macro clock lead. The boundary clock
skew comes from two flat OpenSTA sessions in mode ``func`` at SS and FF, with
the views and parasitics that the flat timing check uses.

==============================================  ===========================================
Figure                                          Target
==============================================  ===========================================
tile and weight-and-sum utilization             56% and 62%, within 5 points
SLVT share, each level and all levels           at most 32% of cells
cells of all levels (4 tiles)                   about 114,000, within 15%
functional macro paths in and out, func         at least 40 ps of setup slack at SS and FF
buffers in the fan-in of the macro inputs       at most 1,420 a tile
macro clock lead over the launching registers   35 to 65 ps on every macro input, each corner
clock skew between boundary registers           at most 30 ps at each corner
==============================================  ===========================================

Utilization counts cells and macros over the core. The macro paths are timed
with the tile's own constraints in mode ``func``, which hold the MBIST active
registers at 0. The buffer count takes every buffer and delay cell in the
combinational fan-in of the 568 macro data, address and enable pins, back to
the registers. Without the clock lead the plan counted 2,840 hold buffers a
tile, and the lead must replace most of them, so at most half may remain. The
clock lead is the late clock arrival at the register that launches each macro
input's worst path, less the arrival at the macro clock pin that captures it.
The skew is taken the same way at both ends of every boundary path.

Results
-------

All figures rest on parasitics estimated from placement, since no sign-off
extraction of these layouts existed.

==========================================  ====================  ========================  ======
Figure                                      Placed (ideal clock)  After clock tree          Result
==========================================  ====================  ========================  ======
tile utilization                            56.6%                 58.5%                     PASS
weight-and-sum utilization                  63.0%                 65.8%                     PASS
cells: tile, weight-and-sum, top            17,318 36,876 4,084   18,208 38,851 4,534
cells of all levels                         110,232               116,217                   PASS
SLVT share, all levels                      0.0%                  0.2%                      PASS
macro paths into the macros, SS and FF      467.6, 628.1 ps       390.6, 584.8 ps           PASS
macro paths out of the macros, SS and FF    595.6, 608.5 ps       641.9, 633.6 ps           PASS
buffers in the macro input fan-in           129 of 335 cells      129 of 335 cells          PASS
macro clock lead, SS                        not measurable        38.9 to 85.3 ps           FAIL
macro clock insertion, SS                                         137.5 to 180.5 ps
macro clock lead, FF                        not measurable        25.2 to 55.3 ps           FAIL
macro clock insertion, FF                                         76.4 to 103.9 ps
boundary clock skew, SS                     not measurable        131.0 ps                  FAIL
boundary register insertion, SS                                   426.8 to 562.6 ps
boundary clock skew, FF                     not measurable        137.9 ps                  FAIL
boundary register insertion, FF                                   253.1 to 396.5 ps
==========================================  ====================  ========================  ======

The second column is the tile and weight-and-sum after clock tree synthesis
(``5_cts``) with the top's ``4_cts``. The levels were being rebuilt during
these runs, so the two columns are not one design: the placed run read the
tile and weight-and-sum placed at 10:52 and 10:54 and the top placed at 11:12,
and the second run read the tile's tree of 11:52, the weight-and-sum's of
11:03 and the top's of 11:48. An earlier tree of the tile (11:04) gave a lead
of 27.6 to 65.6 ps at SS. The placed databases have no clock tree,
so the clock figures fail there as not measurable. After the tree, the macro
clocks lead by about 50 ps at SS only on some pins, and the lead shrinks with
the clock delays at FF. The boundary skew comes from the top's tree: its
registers at ``m_beam`` are clocked about 170 ps after the weight-and-sum's
``beam_`` registers (see the flat timing record). Neither the hold buffers nor
the final routing had been added when these runs were made, so the buffer
count shows only the buffers of placement repair.

The routed tile (``6_final`` of 11:59) was then measured with the routed top
(``6_final`` of 11:44) and the weight-and-sum's tree, since the weight-and-sum
had not been routed yet. Its parasitics are again estimated from placement::

  level_figures: PASS buffers in the fan-in of the macro inputs: 129 of 335 cells in a tile, target at most 1420
  level_figures: FAIL macro clock lead over the launching registers, SS: 28.6 to 66.0 ps on 568 pins, macro clock insertion 161.8 to 190.7 ps, target about 50 ps (35 to 65) on every pin
  level_figures: FAIL macro clock lead over the launching registers, FF: 17.2 to 48.8 ps on 568 pins, macro clock insertion 90.1 to 113.6 ps, target about 50 ps (35 to 65) on every pin
  level_figures: FAIL clock skew between boundary registers, SS: 131.2 ps, insertion 427.2 to 563.9 ps, target at most 30 ps
  level_figures: FAIL clock skew between boundary registers, FF: 137.7 ps, insertion 253.5 to 397.3 ps, target at most 30 ps
  level_figures: PASS placed cells: 117596 (4 x 18218 + 38851 + 5873), target about 114000 (within 15%)

The routed tile has no buffer in front of its macros beyond those of placement
repair, so the lead alone holds the macro inputs.

On the final databases of all three levels (tile 11:59, weight-and-sum 12:16,
top 12:18) the tile figures are the same, and the top's tree still leaves the
boundary registers far apart::

  level_figures: PASS placed cells: 117263 (4 x 18218 + 38839 + 5552), target about 114000 (within 15%)
  level_figures: PASS all levels SLVT share: 0.2% of 117263 cells, target at most 32%
  level_figures: FAIL clock skew between boundary registers, SS: 137.2 ps, insertion 448.7 to 589.5 ps, target at most 30 ps
  level_figures: FAIL clock skew between boundary registers, FF: 157.0 ps, insertion 251.5 to 412.2 ps, target at most 30 ps
  LEVEL FIGURES FAIL (4 figures failed, 0 problems, 197 s)

The tile's parasitics were estimated from placement there too, and the weight-
and-sum's came from its sign-off extraction for the flat sessions.

Released levels
---------------

On the clean ``make signoff`` at commit af16485 (tile run T11, weight-and-sum
W13, top P9), every level read with its sign-off parasitics, ``make
level-figures`` passes every figure but the boundary clock skew::

  level_figures: PASS all levels SLVT share: 1.0% of 118299 cells, target at most 32%
  level_figures: PASS placed cells: 118299 (4 x 18166 + 40352 + 5283), target about 114000 (within 15%)
  level_figures: PASS macro paths into the macros, setup, func SS: 265.8 ps (write.write_lower$_DFF_P_/QN to g_history[2].ram.macro/wmask_in[0]), target at least 40 ps
  level_figures: PASS macro paths into the macros, hold, func SS: 119.7 ps (address.read_address[8]$_DFF_P_/QN to g_history[1].ram.macro/raddr_in[2]), target at least 40 ps
  level_figures: PASS macro paths out of the macros, hold, func SS: 54.3 ps (g_history[2].ram.macro/rdata_out[28] to g_history[2].ram.read_data[28]$_DFF_P_/D), target at least 40 ps
  level_figures: PASS macro paths into the macros, hold, func FF: 43.9 ps (address.read_address[8]$_DFF_P_/QN to g_history[1].ram.macro/raddr_in[2]), target at least 40 ps
  level_figures: PASS macro paths out of the macros, hold, func FF: 102.6 ps (g_history[2].ram.macro/rdata_out[28] to g_history[2].ram.read_data[28]$_DFF_P_/D), target at least 40 ps
  level_figures: PASS buffers in the fan-in of the macro inputs: 178 of 425 cells in a tile, target at most 1420
  level_figures: PASS macro clock lead over the launching registers, SS: 96.9 to 108.9 ps on 568 pins, macro clock insertion 152.5 to 161.6 ps, target at least 45 ps on every pin
  level_figures: PASS macro clock lead over the launching registers, FF: 62.5 to 69.1 ps on 568 pins, macro clock insertion 85.0 to 89.8 ps, target at least 45 ps on every pin
  level_figures: FAIL clock skew between boundary registers, SS: 38.2 ps, insertion 719.9 to 787.4 ps, target at most 30 ps
  level_figures: FAIL clock skew between boundary registers, FF: 40.0 ps, insertion 416.8 to 479.5 ps, target at most 30 ps

The setup of the macro paths passes too (+497.9 ps into and +654.1 and
+667.7 ps out of the macros). The macro paths now have hold figures beside
setup, and the lead's target is at least 45 ps on every pin, the lead that
gives 40 ps of hold at FF (design specification, Macro pin hold); before, it
was about 50 ps at both corners. Utilization is 58.4% in the tile and 66.4%
in the weight-and-sum after routing. The skew is listed in
``signoff/pending`` with its cause. The sign-off before (tile T7,
weight-and-sum W12, top P5) read a lead of 24.5 to 36.9 ps at FF and a skew
of 57.7 ps at SS and 28.1 ps at FF.

Damaged flavours
----------------

To see the check fail on a figure, ``--damage-slvt dbf_tile`` swaps every
second logic cell of the tile to its SLVT twin, in the session's copy of the
database alone::

  level_figures: deliberate damage, 8659 cells of dbf_tile swapped to SLVT in the session
  level_figures: FAIL dbf_tile SLVT share: 50.0% of 17318 cells, target at most 32%
  level_figures: PASS all levels SLVT share: 31.4% of 110232 cells, target at most 32%
  LEVEL FIGURES FAIL (5 figures failed, 0 problems, 101 s)

The other four failures are the clock figures, which the placed databases
cannot give.

Release 1.1
-----------

With the top's new clock distribution (run P12, partitions T11 and W13 as
released), each level read with its sign-off parasitics, every figure passes::

  PASS clock skew between boundary registers, SS: 20.3 ps, insertion 662.4 to 690.8 ps, target at most 30 ps
  MEASURED clock path of the worst boundary pair, SS: reset_partition_n$_DFF_P_/CLK to u_tile0/reset_n_q$_DFF_P_/CLK, 29.0 ps shared, 636.0 and 656.2 ps unshared
  MEASURED u_tile0 port registers about the level's mean, SS: -3.9 to +3.8 ps on 107 registers, mean 681.5 ps
  MEASURED u_wsum port registers about the level's mean, SS: -3.7 to +14.5 ps on 246 registers, mean 676.3 ps
  PASS clock skew between boundary registers, FF: 17.1 ps, insertion 400.8 to 421.7 ps, target at most 30 ps
  MEASURED clock path of the worst boundary pair, FF: u_wsum/u_accumulate.beam_i[6]$_SDFFCE_PN1P_/CLK to m_beam_tdata[6]$_DFF_P_/CLK, 234.3 ps shared, 169.4 and 186.5 ps unshared
  MEASURED u_wsum port registers about the level's mean, FF: -3.2 to +11.7 ps on 246 registers, mean 406.0 ps
  LEVEL FIGURES PASS (0 figures failed, 0 problems, 214 s)

The two kinds of MEASURED line are new. The first gives the clock path that
the two ends of the worst boundary pair do not share, from the last pin that
both pass; the second the spread of each partition's port registers (those at
its end of a boundary path) about the mean of all its registers. Neither has a
target. A session that prints no such line, or one that the script cannot
read, fails the check. The four tiles read the same spread, since they are
one layout. On the release 1.0 build the skew read 38.2 ps at SS and 40.0 ps
at FF and the port registers spread the same (run record "Clock distribution
for release 1.1"); the worst pair's clock path was not measured there, since
the versions of that line run on it could not find the path.

Release 1.2
-----------

The level figures now derive the boundary budget from the built design
(design specification, Boundary paths). Both flat sessions in mode ``func``
write every boundary path in full, and two more OpenSTA sessions time the
same paths on the top alone, with the partitions as the Liberty views that
the top's sign-off judged (``flow/check_view_timing.tcl``). A boundary path
is matched at both levels by its launching level and the pin where it ends
in the top's own timing: the receiving partition's input pin, or the top
register's data pin. Every one of the 506 paths matched at both corners.

The run of 26 December 2026 (``make level-figures
CHECKS_BUILD=build/checks/budget_levels``, scripts at commit 7e7e465) read
the release 1.1 databases, each with the sign-off run that judged it: tile
``6_final.odb`` (sha256 772c0fbd...) with run T11, weight-and-sum
(02940004...) with W13 and top (a3220bad...) with P12. Every earlier figure
read as in release 1.1, and the new lines were::

  MEASURED longest clock path not shared by the ends of a boundary path, SS: 1314.8 ps (653.3 and 661.5) from u_weight_data.stage[26]$_DFF_P_/CLK to u_wsum/u_weights.request_bank$_DFF_P_/CLK, 29.0 ps shared, over 506 paths
  MEASURED longest clock path not shared by the ends of a boundary path, FF: 793.9 ps (396.4 and 397.5) from u_tile0/farrow_q.sample[3]$_DFF_P_/CLK to u_wsum/g_lane[0].u_lane.sample_q[3]$_DFF_P_/CLK, 16.5 ps shared, over 506 paths
  MEASURED view error on the boundary paths, setup SS: views +58.1 ps (top to u_tile3/bist_read) to -8.9 ps (u_tile1 to g_channel[1].u_fail_return.stage[0]$_SDFF_PN0_/D) against flat slack over 506 paths
  MEASURED view error on the boundary paths, hold FF: views +16.7 ps (u_tile3 to u_wsum/tile3_y_q[2]) to -12.3 ps (top to u_tile0/cfg_wr) against flat slack over 506 paths
  MEASURED longest top route on a boundary path, SS: 114.6 ps from u_tile0/output1601/Y to g_channel[0].u_fail_return.stage[0]$_SDFF_PN0_/D, over 233 paths launched in a partition
  BUDGET boundary reserve, SS: 153.8 ps (30 ps skew limit, 65.7 ps OCV on 1314.8 ps of unshared clock path, 58.1 ps view error)
  PASS longest top route on a boundary path, SS: 114.6 ps, target at most 864 - 2 x 150 - 153.8 = 410.2 ps
  BUDGET boundary hold minimum, FF: 77.7 ps of data delay (30 ps skew limit, 39.7 ps OCV on 793.9 ps of unshared clock path, 8 ps hold uncertainty)
  MEASURED shortest boundary data delay, FF: 51.0 ps from u_wsum/u_accumulate.beam_q[19]$_SDFFCE_PN1P_/QN to m_beam_tdata[43]$_DFF_P_/D, over 506 paths
  LISTED MISS boundary data delay under the hold minimum, FF: 51.0 ps from u_wsum/u_accumulate.beam_q[19]$_SDFFCE_PN1P_/QN to m_beam_tdata[43]$_DFF_P_/D, flat hold slack +10.7 ps, minimum 77.7 ps
  (118 more listed misses)
  PASS flat hold slack of the boundary paths under the hold minimum, FF: 119 of 506 paths, worst +8.9 ps, target at least 0 ps
  LEVEL FIGURES PASS (0 figures failed, 0 problems, 119 listed misses, 129 s)

The longest unshared clock path is not the worst skew pair's. At SS the
two nearly agree (636.0 and 656.2 ps on the worst pair), but at FF the worst
pair (a ``beam_`` path, 169.4 and 186.5 ps) shares 234 ps of the clock, while
the tile to weight-and-sum paths share only 16.5 ps. The hold minimum takes
the longest, so it is 77.7 ps rather than the 55.8 ps that the worst pair
would give. Under 55.8 ps lie only the 23 ``beam_`` paths.

The view error at SS comes from the capture side in the tiles. On the worst
path, into tile 3's ``bist_read``, flat timing and the views reach the pin at
the same time (839.2 ps), but the view's setup check at the pin asks 58 ps
less than the tile's path from the pin through its hold and input buffers to
``bist.read``. The other large errors are on the tiles' other inputs from
the top's registers (``rst_n``, ``bist_write``, ``bist_addr``, ``cfg_wr``,
``phase_value``, 32 to 55 ps) and the weight-and-sum's ``rst_n`` (32.5 ps).
Over the 273 paths from the top's registers into a partition, the error
follows the transition at the partition's first cell (correlation 0.85). It
is about 18 ps where the transition is 15 to 18 ps, and 40 to 58 ps where
long top nets arrive with 117 to 336 ps (``cfg_wr`` of tile 0 has 336 ps at
SS, from a 42.7 fF net). The views' setup checks are single values, so they
cannot follow the transition, and they carry no OCV on the partition's own
clock and data paths, which likely makes up most of the 18 ps. This is an
inference from the figures and was not checked inside the views, and the
error stays in the reserve as measured.

The 119 paths under the hold minimum are short hops between neighbouring
registers of the two levels:

====================================================  =====
Paths                                                 Count
====================================================  =====
``beam_`` into the top's ``m_beam`` registers         24
phase broadcast stages into the tiles (with strobe)   77
tiles' fail bits into the top's fail return stages    11
MBIST command stages into the tiles                   4
configuration stages into the tiles' offsets          2
weight write stage into the weight-and-sum            1
====================================================  =====

All keep positive flat hold slack at FF, so they stand as listed misses, to
be padded in a later ECO round.

To see the new lines fail, ``--damage-top-parasitics`` times scratch copies
of the top's SS and FF parasitics with every net resistance 40 times larger,
in the flat and the view sessions alike (``build/checks/budget_damaged``)::

  level_figures: deliberate damage, the top's net resistances times 40 in build/checks/budget_damaged/figures/dbf_top_SS.damaged.spef
  MEASURED view error on the boundary paths, setup SS: views +760.0 ps (top to u_tile1/rst_n) to +2.3 ps (u_tile3 to g_channel[3].u_fail_return.stage[3]$_SDFF_PN0_/D) against flat slack over 506 paths
  MEASURED longest top route on a boundary path, SS: 1961.0 ps from u_tile0/output1601/Y to g_channel[0].u_fail_return.stage[0]$_SDFF_PN0_/D, over 233 paths launched in a partition
  BUDGET boundary reserve, SS: 1077.0 ps (30 ps skew limit, 287.1 ps OCV on 5741.0 ps of unshared clock path, 760.0 ps view error)
  FAIL longest top route on a boundary path, SS: 1961.0 ps, target at most 864 - 2 x 150 - 1077.0 = -513.0 ps
  FAIL flat hold slack of the boundary paths under the hold minimum, FF: 481 of 506 paths, worst -1227.0 ps, target at least 0 ps
  LEVEL FIGURES FAIL (4 figures failed, 0 problems, 481 listed misses, 146 s)

The other two failures are the boundary skew at both corners, which the
damaged clock nets spread to over 1,200 ps.

The parasitics are now taken only from the sign-off run that judged each
database, found by the database's sha256 among the files that the run's
``report.json`` judged, with a passing extraction. Before, the newest
sign-off netlist was taken by file date, and a database newer than it was
timed on an estimate from placement with one line saying so. A database that
no run judged now fails, here the top's ECO database while its sign-off run
does not exist yet::

  make level-figures CHECKS_BUILD=build/checks/budget_nosignoff CHECKS_ODB_dbf_top=build/flow/dbf_top_eco/6_final.odb CHECKS_SIGNOFF_dbf_top=build/signoff/dbf_top_eco
  level_figures: dbf_top: no sign-off report with judged files in build/signoff/dbf_top_eco ([Errno 2] No such file or directory: 'build/signoff/dbf_top_eco/report.json')
  LEVEL FIGURES FAIL (0 figures failed, 1 problems, 0 listed misses, 0 s)

The view comparison runs in mode ``func`` only, where the views serve every
mode. The top route is measured between cells, so it includes the short port
wires inside both partitions and errs long.

Release 1.2, both corners and top-launched paths
------------------------------------------------

The budget lines above left two gaps (design review, rows J6 and J7). The top
route was measured only on paths that a partition launches, so the 273
boundary paths from the top's registers into a partition had no top share,
and the hold minimum and the reserve were derived at one corner each. The
level figures now add three lines from the same flat and view sessions. The
top part of a top-launched path runs from the top register's clock pin,
through its clock to output and the route, to the partition's first cell, and
it is held to 864 - 150 - reserve, since only the capturing partition's side
and the reserve lie beyond it. The hold minimum is also taken at SS, with the
paths under it listed and a failure only on negative flat hold slack at SS.
The reserve is also taken at FF, with the views' setup error measured at FF
from the FF view session (the script falls back to the SS error, with a line
saying so, if that session gives no setup paths), and the top route at FF is
held to what it leaves.

The run on the ECO's top (``make level-figures
CHECKS_ODB_dbf_top=build/flow/dbf_top_eco/6_final.odb
CHECKS_SIGNOFF_dbf_top=build/signoff/dbf_top_eco
CHECKS_BUILD=build/checks/budget_j``, scripts at commit 241c016) read the
tile (772c0fbd...) and the weight-and-sum (02940004...) as before and the
ECO's top ``6_final.odb`` (60b94ddc...) with its sign-off run. Every earlier
line read exactly as in the ECO's own checks, and the new ones were::

  MEASURED longest top part of a boundary path launched in the top, SS: 308.0 ps from reset_partition_n$_DFF_P_/CLK to u_tile1/hold2104/A, over 273 paths launched in the top
  PASS longest top part of a boundary path launched in the top, SS: 308.0 ps, target at most 864 - 150 - 153.8 = 560.2 ps
  BUDGET boundary hold minimum, SS: 103.7 ps of data delay (30 ps skew limit, 65.7 ps OCV on 1314.8 ps of unshared clock path, 8 ps hold uncertainty)
  MEASURED shortest boundary data delay, SS: 97.4 ps from u_wsum/u_accumulate.beam_q[19]$_SDFFCE_PN1P_/QN to m_beam_tdata[43]$_DFF_P_/D, over 506 paths
  LISTED MISS boundary data delay under the hold minimum, SS: 97.4 ps from u_wsum/u_accumulate.beam_q[19]$_SDFFCE_PN1P_/QN to m_beam_tdata[43]$_DFF_P_/D, flat hold slack +55.6 ps, minimum 103.7 ps
  (14 more listed misses at SS)
  PASS flat hold slack of the boundary paths under the hold minimum, SS: 15 of 506 paths, worst +55.6 ps, target at least 0 ps
  MEASURED view error on the boundary paths, setup FF: views +36.4 ps (top to u_tile1/rst_n) to -5.6 ps (u_wsum to m_beam_tdata[37]$_DFF_P_/D) against flat slack over 506 paths
  MEASURED longest top route on a boundary path, FF: 85.3 ps from u_tile0/output1601/Y to g_channel[0].u_fail_return.stage[0]$_SDFF_PN0_/D, over 233 paths launched in a partition
  BUDGET boundary reserve, FF: 106.1 ps (30 ps skew limit, 39.7 ps OCV on 793.9 ps of unshared clock path, 36.4 ps view error at FF)
  PASS longest top route on a boundary path, FF: 85.3 ps, target at most 864 - 2 x 150 - 106.1 = 457.9 ps
  LEVEL FIGURES PASS (0 figures failed, 0 problems, 134 listed misses, 141 s)

The 15 paths under the SS minimum are all ``beam_`` paths into the top's
``m_beam`` registers (97.4 to 103.3 ps), a subset of the 24 listed at FF. The
longest top part of a top-launched path is the reset into tile 1, whose first
cell is a hold buffer. The count of listed misses in the summary rises from
119 to 134 by the SS lines.

=========================================  ============  ===================
Figure                                     Before        After
=========================================  ============  ===================
top part, top-launched paths, SS           not measured  308.0 ps of 560.2
hold minimum, SS                           not derived   103.7 ps, 15 listed
flat hold slack under the minimum, SS      not judged    +55.6 ps
view error, setup FF                       not measured  36.4 ps
reserve, FF                                not derived   106.1 ps
top route, FF                              not judged    85.3 ps of 457.9
=========================================  ============  ===================

The same command with ``--damage-top-parasitics`` (top's net resistances 40
times larger, ``build/checks/budget_j_damaged``) fails every new line::

  FAIL longest top part of a boundary path launched in the top, SS: 4501.0 ps, target at most 864 - 150 - 1077.0 = -363.0 ps
  FAIL flat hold slack of the boundary paths under the hold minimum, SS: 473 of 506 paths, worst -1217.0 ps, target at least 0 ps
  BUDGET boundary reserve, FF: 870.9 ps (30 ps skew limit, 240.9 ps OCV on 4818.9 ps of unshared clock path, 600.0 ps view error at FF)
  FAIL longest top route on a boundary path, FF: 1905.0 ps, target at most 864 - 2 x 150 - 870.9 = -306.9 ps
  LEVEL FIGURES FAIL (7 figures failed, 0 problems, 954 listed misses, 176 s)

The other four failures are the ones of the earlier damaged run (the skew at
both corners, the SS top route and the FF hold screen). The fallback to the
SS view error was not exercised, since the FF view session gave every setup
path. The top part of top-launched paths is judged at SS only, and the view
comparison still runs in mode ``func`` only.

Per-path hold minimum in every mode
-----------------------------------

The level figures now dump the boundary paths flat and on the views in func,
mbist and shift at SS and FF (12 sessions, up to three at a time), report
each mode's figures and judge the union, where a path known in several modes
counts with its worst figure. The hold minimum is taken per path: 30 ps, 5%
of the clock path that the path's two ends do not share, and 8 ps. The
unshared part comes from the path's own clock paths in the hold check's JSON
(launch early, capture late), from the last pin that both pass, found by
walking both paths from the clock port; a path without a clock path to
compare is a problem and fails the check. Paths under their own minimum are
listed and also written to ``hold_under.csv``, which the timing ECO's pad
round reads. The worst partition input transition of each mode is reported
from the flat sessions' transition lines (flat timing judges it).

On release 1.2's top (``build/checks/eco2_figures_before``) the check passed
with 20 listed misses, all ``beam_`` paths into ``m_beam_tdata[22..46]``, 0.2
to 3.2 ps short of minima of 53.6 to 75.4 ps at FF, with flat hold slack of at
least +8.9 ps, and none at SS; with the single 77.7 ps minimum 119 were
listed. The same run with ``--damage-top-parasitics`` failed 11 figures (the
skew in all six sessions, the top route at SS and FF, the top part, and the
hold slack of the listed paths at both corners) with 444 listed misses. Run E3's
database gave the list of ``eco/hold_pads.csv``, and on run E4's no path is
under its own minimum (``dbf_top_eco2.rst``).

Before and after, on release 1.2's and release 1.3's tops:

=========================================  =================  =================
Figure                                     release 1.2 (E1)   release 1.3 (E4)
=========================================  =================  =================
boundary paths in the union                506 (func only)    510
hold minimum, FF                           77.7 ps, one       53.6 to 75.6 ps
paths under it, FF                         119                0
view error, setup SS                       58.1 ps            26.0 ps
reserve, SS                                153.8 ps           121.8 ps
=========================================  =================  =================

The minimum counts the unshared clock as the hold check times it, about 2 ps
less at the longest path than the late arrivals at both ends that the reserve
uses (797.7 ps at FF), so the longest minimum is 75.6 ps and not 77.8 ps. The
CSV names one mode for a path that several modes share (the first, func).
