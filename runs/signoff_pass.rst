Sign-off at every level
=======================

This record takes the weight-and-sum and the top from the open items of the
first routed pass to a whole sign-off run that passes, and the tile's pass
stands on the same GDS. The three runs:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 26 passed; not applicable: ...          (run T7, commit 02ec8cb)
   SIGNOFF PASS dbf_wsum: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The weight-and-sum's run is ``signoff run signoff/dbf_wsum.toml -j 6
--record`` on run W12 at commit febc908. The top's passing run is ``signoff
run signoff/dbf_top.toml -j 12 --record`` on run P5 at commit 26e0348 (run P4
had passed as well, on views that flat timing then showed to be wrong). The
figures are in ``signoff.csv``.

Weight-and-sum rebuilt at the frozen RTL
----------------------------------------

The routed weight-and-sum of runs W10 and W11 had been synthesized before
the last RTL change (7727614, which removed the lane assertions), so its
stages had to run again. The new netlist has 37,024 cells against 36,138, and
at 62% the die grew to 237.006 by 34.020 um. Run W12 took it from synthesis
to GDS in about an hour on 8 threads.

Three faults of the ECO stage showed on the way:

* ``extract_parasitics`` rewrites the routes of the database it runs on and
  drops the router's patches. The ECO extracted in its own session and then
  saved the database, so sign-off's lvs found 8 M2 wires of the database
  missing from the GDS. The platform's extraction now runs in a stage of its
  own (``flow/extract.tcl``) and the ECO reads its SPEF.
* A hold pass that cost setup anywhere was taken back whole, so no swap
  survived. Each hold or input buffer on a path within 8 ps of a hold miss is
  now swapped to RVT where it has setup slack to give, and a swap is taken
  back only if its own path then misses setup.
* The paths that ``find_timing_paths`` returns go stale with the first
  swap; reading them afterwards crashed OpenSTA. The buffers are listed first.

The setup slack that a buffer must have was set from the sign-off run:

====================  ===========  ===========  =====================
Setup slack needed    Swaps kept   Setup (ps)   Hold at FF (ps)
====================  ===========  ===========  =====================
20 ps                 72           +6.6         -1.6 (4 endpoints)
10 ps                 128          +6.6         +1.3
====================  ===========  ===========  =====================

The four misses were lane 3's inputs (``tile3_y_*`` to
``g_lane[3].u_lane.sample_*``), whose leaf clock comes about 28 ps after the
mean arrival that the port budget counts from. Their two hold buffers had 18.5
ps of setup slack, so only the 10 ps setting swaps them. The platform's
extraction reads that path 4.4 ps better for hold than sign-off does, which is
why the ECO looks 8 ps ahead. Settings of 8 and 2 ps were judged on the
flow's own final figures only, where setup fell to +3.9 and +0.1 ps. No slew
buffer was needed: the long scan jump of
W10 is not in the new placement.

.. image:: dbf_wsum_route.png

Top
---

Run P4 rebuilt the top from its synthesis on the new weight-and-sum's views,
with these changes, each from a failure of run P3:

* Power grid (``flow/top_pdn.tcl``). Sign-off's drop check feeds each
  partition's whole current in at one point of its supply pins, in the middle
  of the block, and M6 and M7 lose over 1 ohm a micron at the straps' widths.
  A VSS and VDD pair of M7 straps 0.096 um apart now stands over the middle
  of every partition (pitch 2.808 um, a 32nd of the tiles' spacing, and the
  weight-and-sum half a spacing from its neighbours), and the M8 and M9 straps
  are 2 um wide every 3 um. The grid's halo around the partitions is 0.9 um,
  so the M5 straps reach past the first rail beside a partition and put a via
  on it. Along the weight-and-sum the north edge channel's lowest VSS rail
  had no via for 227 um, which was the 20.8% at the clock root.
* GDS merge (``flow/top_gds.py``). The merge shared any cell that the top
  already held by name, the top DEF's vias included. One via of pdngen's is
  named alike in both levels and differs by 1 nm of M6 enclosure, so the
  merged ``dbf_tile`` did not match its library GDS and lvs stopped. Only the
  standard cells are shared now.
* Clock tree (``flow/top_cts.tcl``). The MBIST controller's gated clock net
  was not in the tree builder's net list, so its gate drove 32 registers
  directly (165 ps of clock slew at TT). Gated nets are listed now, and sink
  clusters are at most 20 um across, since one leaf reached round the
  weight-and-sum's end (68 ps).
* Repair keeps 20 ps of hold margin and a 20% slew margin, and frees
  ``scan_en`` from its case analysis for design repair after the tree as at
  placement, since a constant net is otherwise left alone.

The drop with the partitions' currents alone, on the grid stage, with
sign-off's sheet resistances and sources (own experiment, not a sign-off
run):

=============================  ==========  ==========
Grid                           VDD         VSS
=============================  ==========  ==========
P3 (M7 10.8 um, M8/M9 1.6 um)  3.53%       5.47%
M7 pairs over the middles      2.40%       4.16%
and M8/M9 2 um every 3 um      0.98%       1.95%
and M7 pitch 2.808 um (P4)     0.73%       1.66%
=============================  ==========  ==========

Results of the whole run, against run P3:

==============================  =====================  ======================
Item                            P3                     P4
==============================  =====================  ======================
setup (SS)                      +49.3 ps               +97.4 ps
hold (FF)                       -2.2 ps                +3.5 ps
clock slew (TT, limit 60 ps)    165 ps                 46.4 ps
port skew (SS, limit 44.5 ps)   passed                 43.4 ps
data slew (FF, limit 320 ps)    324 ps                 310 ps
IR drop VDD / VSS (limit 2%)    3.53% / 20.8%          0.76% / 1.74%
lvs                             stopped                7 of 7
drc                             not run                0 (244,677 stock markers)
cells                           4,525                  5,312
==============================  =====================  ======================

The worst VSS point is the weight-and-sum's feed point; with its own drop
(0.35%) the two levels add to 2.09%, and the tile's VDD to 0.76 + 0.42 =
1.18%, both within the 3% of the requirements. The flow's own figures at the
final stage: setup +92.5 ps, hold +14.1 ps, and a boundary skew of 40.4 ps at
SS and 36.5 ps at FF (against 37.7 and 17.6 before), which stays over the 30
ps target and is listed.

.. image:: dbf_top_route.png

Views and flat timing
---------------------

Flat timing on run P4 (``make flat-timing``, every level's netlist with its
sign-off parasitics) failed hold in every mode, by 39.0 ps at SS and 24.9 ps
at FF on the boundary, and the level figures read 133.1 ps of boundary clock
skew at SS. In the flat paths a tile's own tree took 192 ps at SS where its
view said 127.7 ps. The views' session timed the tile straight after
``extract_parasitics``, and OpenSTA then gave the clock nets about a third of
their wire capacitance (2.3 fF on the clock port's net, 7.7 fF from the same
extraction written out and read back, which equals sign-off's SPEF). The
views now read the partition's sign-off SPEF, or write the extraction and read
it back, and ``make signoff`` runs the partitions' sign-off before it builds
the top. The mean register latency of the views at SS went from 127.7 to
162.7 ps (tile) and from 143.0 to 182.9 ps (weight-and-sum).

Run P5 rebuilt the top from its floorplan on those views:

==============================  =====================  ======================
Item                            P4                     P5
==============================  =====================  ======================
sign-off setup (SS)             +97.4 ps               +90.3 ps
sign-off hold (FF)              +3.5 ps                +12.7 ps
sign-off clock slew (TT)        46.4 ps                35.3 ps
sign-off port skew (SS)         43.4 ps                41.2 ps
flat boundary hold SS / FF      -39.0 / -24.9 ps       +32.4 / +17.7 ps
flat overall setup / hold       +20.3 / -39.0 ps       +21.5 / +1.0 ps
flat boundary skew SS / FF      133.1 / 59.0 ps        57.7 / 28.1 ps
cells                           5,312                  5,210
==============================  =====================  ======================

Flat timing passes in every mode and corner. The boundary skew at SS stays
over the 30 ps target: the flow's own estimate, from the views, puts it at 32
ps, so the views still leave out part of a partition's insertion delay, most
likely the slower clock edge that the top's trunk delivers to the partition
pin (the views are timed from an ideal edge). It is listed. The partition
flows' own final reports still time straight after extraction, so their
figures are off from sign-off's (the weight-and-sum's final report reads -2.7
ps of hold where sign-off reads +1.3 ps) and are not used.

Clean rebuild
-------------

``make -j2 signoff TOP_THREADS=6`` in a fresh clone at commit 851f561, with an
empty build folder, rebuilt every level and ran every sign-off and own check
in 75 minutes:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dbf_wsum: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dbf_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SCAN SHIFT PASS (268 s)
   FLAT TIMING PASS (226 s)
   LEVEL FIGURES FAIL (2 figures failed, 0 problems, 165 s)
   RESET XCHECK PASS
   check_floorplan: 0 failed

``lock`` is not applicable there, since a clone outside the project's folder
has no locked copy to compare with. The weight-and-sum and the top came out
with the same figures as runs W12 and P5 (the same 129 ECO swaps, setup +90.3
ps at the top); the tile had 18,222 cells against 18,218. The level figures
fail on the two clock figures listed in ``signoff/pending``.

Not done
--------

In the main build folder the tile was not run again; its pass (run T7) is on
the same GDS and RTL, which the top's ``levels`` check confirmed. The frozen
outline was set in the flow after runs W12 and P5; it gives a byte-identical
tile floorplan, and the clean rebuild above ran with it. The weight-and-sum's
slack stays small (+6.6 ps setup, +1.3 ps hold), and the tile's macro clock
lead and the boundary skew were not worked on.
