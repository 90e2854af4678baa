Flat timing across the levels
=============================

``make flat-timing`` links the netlists of the top and both partitions in
OpenSTA, reads the parasitics of each level (a partition's once for every copy,
with ``read_spef -path``), reads ``constraints/dbf_top.sdc`` in each mode and
times every mode at SS and FF, one session each (``flow/check_flat_timing.tcl``).
It reports setup WNS and TNS and hold WNS over the boundary paths, which start
at a register of one level (a tile copy, the weight-and-sum or the top) and end
at a register of another, and over the whole design. Any negative slack, a
missing database or parasitics file, a failed session or an unread line of its
output fails the check.

The parasitics are those of the sign-off extraction when a full sign-off run of
a level has read the database that the level's sign-off configuration names.
Until then the script writes each level's netlist and an estimate from
placement (``estimate_parasitics -placement``) from the database itself, and
says so on every run. All figures below rest on that estimate.

Placed levels
-------------

On the placed databases the clocks are ideal. Setup closes in every mode, and
every boundary path has more than 390 ps of setup slack at SS. Hold at FF fails
by 2.3 ps on the history macros' ``wmask_in`` pins, whose 50 ps hold time the
macro clock lead is meant to cover once the tree is built::

  u_tile0/write.write_upper$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        30.7
  u_tile0/_31041_/Y (NAND2x2_ASAP7_75t_L)                           14.8
  u_tile0/g_history[0].ram.macro/wmask_in[63] (fakeregfile_64x64)   10.3
  library hold time                                                 50.0
  slack (VIOLATED)                                                  -2.3

After clock tree synthesis
--------------------------

On the tile and weight-and-sum ``5_cts`` databases with the top's ``4_cts``,
the clocks are propagated. The first run gave -431 ps of hold on the element
ports: the top's constraints had been read before the clocks were propagated,
so the port delays counted from an ideal clock. The script now sets
``clock_tree_built`` before reading the constraints, and the port delays count
from the mean register arrival as in sign-off. The boundary hold then fails by
97 ps at FF, on the paths from the weight-and-sum's ``beam_`` registers to the
top's ``m_beam`` registers. The top's leaf buffer alone adds 119 ps to its
registers' clock, so they are clocked 170 ps after the weight-and-sum's.

=====  ======  ===========  ========  ========  ===========  ========  ========
Mode   Corner  Boundary     Boundary  Boundary  Overall      Overall   Overall
               setup WNS    TNS       hold WNS  setup WNS    TNS       hold WNS
=====  ======  ===========  ========  ========  ===========  ========  ========
placed levels, ideal clocks (ps)
-------------------------------------------------------------------------------
func   SS      394.8        0.0       80.9      12.4         0.0       26.2
func   FF      545.6        0.0       37.1      255.0        0.0       -2.3
mbist  SS      394.8        0.0       80.9      12.4         0.0       26.2
mbist  FF      545.6        0.0       37.1      255.0        0.0       -2.3
shift  SS      3505.8       0.0       80.9      1251.7       0.0       26.2
shift  FF      3656.6       0.0       37.1      1925.8       0.0       -2.3
after clock tree synthesis, propagated clocks (ps)
-------------------------------------------------------------------------------
func   SS      290.5        0.0       -33.7     -4.8         -7.0      -33.7
func   FF      482.0        0.0       -97.0     281.3        0.0       -97.0
mbist  SS      290.5        0.0       -33.7     -4.8         -7.0      -33.7
mbist  FF      482.0        0.0       -97.0     281.3        0.0       -97.0
shift  SS      3401.5       0.0       -33.7     1227.4       0.0       -33.7
shift  FF      3593.0       0.0       -97.0     1918.0       0.0       -97.0
=====  ======  ===========  ========  ========  ===========  ========  ========

Both runs fail, as they should at these stages. The boundary clock skew of the
second run is in the level figures record.

Routed tile and top
-------------------

The routed tile (``6_final`` of 11:59) and top (``6_final`` of 11:44) were then
timed with the weight-and-sum's tree, since the weight-and-sum had not been
routed yet, and again with parasitics estimated from placement. The boundary
paths now hold at both corners. What still fails is the weight-and-sum's own
setup at SS (-4.8 ps inside ``u_wsum``, before its routing) and the hold of the
top's configuration port registers at FF (-43.5 ps from ``s_cfg_tdata[27]``).

=====  ======  ===========  ========  ========  ===========  ========  ========
Mode   Corner  Boundary     Boundary  Boundary  Overall      Overall   Overall
               setup WNS    TNS       hold WNS  setup WNS    TNS       hold WNS
=====  ======  ===========  ========  ========  ===========  ========  ========
func   SS      178.3        0.0       57.0      -4.8         -7.0      15.5
func   FF      479.2        0.0       15.1      218.9        0.0       -43.5
mbist  SS      178.3        0.0       57.0      -4.8         -7.0      15.5
mbist  FF      479.2        0.0       15.1      218.9        0.0       -43.5
shift  SS      3289.3       0.0       57.0      1217.8       0.0       -0.8
shift  FF      3590.2       0.0       15.1      1906.8       0.0       -43.5
=====  ======  ===========  ========  ========  ===========  ========  ========

Final levels
------------

On the final databases of all three levels (tile 11:59, weight-and-sum 12:16,
top 12:18), with every level's parasitics estimated from placement, the flat
design fails in every mode:

=====  ======  ===========  ========  ========  ===========  ========  ========
Mode   Corner  Boundary     Boundary  Boundary  Overall      Overall   Overall
               setup WNS    TNS       hold WNS  setup WNS    TNS       hold WNS
=====  ======  ===========  ========  ========  ===========  ========  ========
func   SS      161.9        0.0       26.2      -7.7         -7.7      -1.0
func   FF      434.4        0.0       -34.5     183.4        0.0       -73.3
mbist  SS      161.9        0.0       26.2      -7.7         -7.7      -1.0
mbist  FF      434.4        0.0       -34.5     183.4        0.0       -73.3
shift  SS      3272.9       0.0       26.2      1197.8       0.0       -17.4
shift  FF      3545.4       0.0       -34.5     1891.1       0.0       -73.3
=====  ======  ===========  ========  ========  ===========  ========  ========

The worst boundary hold runs from tile 1's ``bist.bist_fail[2]`` register to
the top's ``g_channel[1].u_fail_return.stage[2]`` (-34.5 ps at FF). The worst
setup is the top's ``mbist_fail`` output (-7.7 ps at SS), and the worst hold
the top's configuration port registers (-73.3 ps at FF from ``s_cfg_tlast``).
The report of each session now ends with the worst boundary path of each kind.

A first run on these databases took the weight-and-sum's netlist and
extraction from its full sign-off run, which was started again while the
sessions read it. The four sessions that found its files gave -12.9 ps of
setup at SS and -34.5 ps of boundary hold at FF, and the two that did not
failed::

  flat_timing: shift FF: unexpected output: Error: cannot read file build/signoff/dbf_wsum.full/parasitics/FF.spef.
  flat_timing: shift FF: sta exit 1, see build/checks/6_final/timing/shift_FF.log

That sign-off netlist named a few RVT buffers, so the flat sessions read the
RVT views as well as the LVT and SLVT ones.

Released levels
---------------

On the clean ``make signoff`` at commit af16485 (tile run T11, weight-and-sum
W13, top P9), with each level's netlist and parasitics from its whole sign-off
run, ``make flat-timing`` passes in every mode at both corners (260 s)::

  mode   corner boundary setup WNS      TNS  hold WNS  overall setup WNS      TNS  hold WNS  (ps)
  func   SS                  207.9      0.0      20.0               22.0      0.0      13.3  PASS (506 boundary endpoints, 88 s)
  func   FF                  486.9      0.0       6.2              232.2      0.0       1.6  PASS (506 boundary endpoints, 88 s)
  mbist  SS                  207.9      0.0      20.0               22.0      0.0      13.3  PASS (510 boundary endpoints, 85 s)
  mbist  FF                  486.9      0.0       6.2              232.2      0.0       1.6  PASS (510 boundary endpoints, 85 s)
  shift  SS                 3318.9      0.0      20.0              606.2      0.0      11.4  PASS (510 boundary endpoints, 87 s)
  shift  FF                 3597.9      0.0       6.2             1299.7      0.0       1.6  PASS (510 boundary endpoints, 86 s)
  FLAT TIMING PASS (260 s)

Each boundary group's figures are in the partition budgets, generated from
this run. The run before the top's hold swaps (P8) failed the overall hold at
FF by 1.9 ps, from ``scan_in[28]`` into the weight-and-sum's first scan flop
of chain 28, a path that the top's own timing on the view read at +4.5 ps
(run record "Rebuild for the mask pass, macro hold and boundary skew"). The
overall hold of +1.6 ps at FF is again a port path into a partition.

In the previous sign-off (tile T7, weight-and-sum W12, top P5) the same check
passed with a boundary hold of +32.4 ps at SS and +17.7 ps at FF. The overall
hold of +1.0 ps at FF there was the port path ``s_elem3_tdata[13]`` into
``u_tile3/frame.sample[13]``, not a path inside a partition as this record
said before.

Damaged parasitics
------------------

To see the check fail on slack alone, ``--damage-top-parasitics`` times a
scratch copy of the top's parasitics with every net resistance 40 times
larger, here in mode ``func`` at SS on the placed levels::

  flat_timing: deliberate damage, the top's net resistances times 40 in build/checks/4_place/timing_damaged/dbf_top.damaged.spef
  func   SS                -6581.7 -25105.2      83.9            -6581.7 -992011.6      40.7  FAIL (498 boundary endpoints, 43 s)
  flat_timing: func SS: negative slack
  FLAT TIMING FAIL (65 s)

Release 1.1
-----------

With the top's new clock distribution (run P12, partitions T11 and W13 as
released) and each level read with its sign-off parasitics::

  func   SS                  354.7      0.0      55.6               22.0      0.0      25.1  PASS (506 boundary endpoints, 95 s)
  func   FF                  529.7      0.0       8.9              207.5      0.0       7.9  PASS (506 boundary endpoints, 95 s)
  mbist  SS                  354.7      0.0      55.6               22.0      0.0      25.1  PASS (510 boundary endpoints, 99 s)
  mbist  FF                  529.7      0.0       8.9              207.5      0.0       7.9  PASS (510 boundary endpoints, 98 s)
  shift  SS                 3465.7      0.0      55.6              607.2      0.0      14.8  PASS (510 boundary endpoints, 98 s)
  shift  FF                 3640.7      0.0       8.9             1295.0      0.0       7.9  PASS (510 boundary endpoints, 95 s)
  FLAT TIMING PASS (291 s)

The boundary hold at FF rose from +6.2 to +8.9 ps, and the overall hold at
FF from +1.6 to +7.9 ps. The overall setup at SS (+22.0 ps) is inside a
partition and did not change.

The sessions now also print the clock path of the worst boundary pair and
each partition's port registers about its mean (checks_level_figures.rst).
The first two versions of the pair's line (a search for paths into the
launching register, and the fan-in of its clock pin) found no clock path for
the reset register, so every session printed ``worst pair has no clock
path``, which the script does not parse, and the check failed as it must. The
third reads both clock paths from the boundary path itself. It first took its
lists with a loop variable that overwrote the endpoint's name, and the summary read one
boundary endpoint where there are 506; that was caught by reading the
summary, and the lists now have their own variable.

Release 1.2
-----------

The check now times each level on the netlist and parasitics of the sign-off
run that judged its database. A run has judged a database when the
database's sha256 stands among the files that its ``report.json`` lists, and
its extraction passed. Before, the newest sign-off netlist was chosen by file
date, and a database newer than it fell back to an estimate from placement
with one line saying so. The database and the sign-off run of each level come
from the command line (``CHECKS_ODB_dbf_top``, ``CHECKS_SIGNOFF_dbf_top`` and
the same for the partitions), so the top's ECO database can be checked with
its own run. Stages that sign-off never judges (``CHECKS_STAGE=4_place``, for
example) take the estimate only when asked (``--estimate-parasitics``, which
the make rules add for them).

The run of 26 December 2026 (``make flat-timing
CHECKS_BUILD=build/checks/budget_levels``, scripts at commit 7e7e465) read
the release 1.1 databases with runs T11, W13 and P12 and gave the figures of
release 1.1 exactly::

  flat_timing: dbf_top database build/flow/dbf_top/6_final.odb judged by the sign-off run in build/signoff/dbf_top (verdict PASS): netlist build/signoff/dbf_top/layout/final.v, extracted parasitics build/signoff/dbf_top/parasitics/SS.spef, build/signoff/dbf_top/parasitics/FF.spef
  func   SS                  354.7      0.0      55.6               22.0      0.0      25.1  PASS (506 boundary endpoints, 93 s)
  func   FF                  529.7      0.0       8.9              207.5      0.0       7.9  PASS (506 boundary endpoints, 92 s)
  mbist  SS                  354.7      0.0      55.6               22.0      0.0      25.1  PASS (510 boundary endpoints, 95 s)
  mbist  FF                  529.7      0.0       8.9              207.5      0.0       7.9  PASS (510 boundary endpoints, 91 s)
  shift  SS                 3465.7      0.0      55.6              607.2      0.0      14.8  PASS (510 boundary endpoints, 99 s)
  shift  FF                 3640.7      0.0       8.9             1295.0      0.0       7.9  PASS (510 boundary endpoints, 96 s)
  FLAT TIMING PASS (284 s)

Given a sign-off run that judged another database, the check fails before
any session::

  make flat-timing CHECKS_BUILD=build/checks/budget_nosignoff CHECKS_SIGNOFF_dbf_top=build/signoff/dbf_wsum
  flat_timing: dbf_top: the sign-off run in build/signoff/dbf_wsum did not judge build/flow/dbf_top/6_final.odb (sha256 a3220badb1381914), so it has no extraction of this layout
  FLAT TIMING FAIL (0 s)

Each session also prints the longest clock path that the two ends of a
boundary path do not share, over all boundary paths, and, when the level
figures ask for it, writes every boundary path in full for the boundary
budget (checks_level_figures.rst, Release 1.2).

Release 1.3
-----------

Flat timing also reports and judges the transition at every partition input
pin in each session (``checks_input_transition.rst``), which failed on
release 1.2's top with 80 pins over 40 ps at SS. On release 1.3's top (run E4,
``make own-checks-eco2``) it passed with these figures:

======  ======  ===================  ================  =======================  ================
Mode    Corner  Boundary setup (ps)  Boundary hold     Overall setup, hold      Worst input edge
======  ======  ===================  ================  =======================  ================
func    SS      +294.9               +60.6             +22.0, +25.1             35.3 ps
func    FF      +501.0               +13.5             +210.1, +7.9             22.2 ps
mbist   SS      +294.9               +60.6             +22.0, +25.1             35.3 ps
mbist   FF      +501.0               +13.5             +210.1, +7.9             22.2 ps
shift   SS      +3405.9              +60.6             +607.8, +12.4            35.3 ps
shift   FF      +3612.0              +13.5             +1342.6, +7.9            22.2 ps
======  ======  ===================  ================  =======================  ================

The boundary setup slack at SS fell from +354.7 ps, mostly on the reset into
the tiles, which now runs through buffer chains, and the boundary hold at FF
rose from +8.9 ps with the pads on the ``beam_`` paths.
