Run E1: the self-test rerun as a functional ECO on the routed top
==================================================================

Release 1.2 lets a rising ``mbist_start`` after a finished run start the
self-test again without a reset (interface specification, Memory self-test).
We made it as a functional ECO on the routed top of release 1.1
(``build/flow/dbf_top/6_final.odb``), so the partitions and every placed cell
of the top stay as signed off, and ``make`` still rebuilds release 1.1 from
the frozen RTL and scripts. The change to the controller and its tests is the
patch ``eco/mbist_rerun.patch``, which ``make eco-src`` applies to a copy in
``build/eco/src`` before it generates that copy's vectors again.

What the stage does
-------------------

``flow/eco_top.tcl`` (``make final-dbf_top_eco``) reads the released top and
edits it by script. Each register whose next state the patch changes keeps
its cone and takes the change at its D pin, which is far smaller than copying
the resynthesized cones in:

==========================================  =====  ==========================================
Change                                      Cells  Where
==========================================  =====  ==========================================
start request of the edge before            2      INVx1 and SDFHx1 ``start_previous``, in chain
                                                   31 after ``start_request``
the clear (new start condition), and its    3      AO21x1, AND3x1, NAND3x2
inverse
registers that an accepted start clears     20     AND2x2 at each D pin: background,
                                                   draining, done, fail, address (6), element
                                                   (3), step (2), drain count (5)
``running`` set, clock gate enabled         2      OR2x2 at the D pin and at ENA
==========================================  =====  ==========================================

Every new cell is placed on the nearest run of fillers that it fits, measured
from the middle of the cells on its nets; 97 fillers were removed and 2 put
back in the rest of the gaps. The 28 nets whose pins changed lose their wires
and are routed again with 27 new nets, between ``global_route
-start_incremental`` and ``-end_incremental``, then ``detailed_route``. The
whole stage took 3 minutes on 8 threads. The stage's log:

.. code-block:: text

   eco: reset net518, done net909
   eco: start_previous in the chain after start_request, before scan_hop_buffer_31_1
   eco: 27 cells added
   eco: placed eco_clear_nand (NAND3x2_ASAP7_75t_L) at 55.188 88.020, 0.33 um from its neighbours' centre
   eco: 28 nets rewired, 27 cells added
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 2 filler instances.
   worst slack max 48.36
   worst slack min 8.81

The equivalence check of sign-off compares the database with the patched
RTL's synthesis (``build/flow/dbf_top_eco/1_synth.v``). That synthesis names
the 20 cleared registers with another type suffix (``$_SDFFE_PP0P_`` for
``$_SDFFE_PN0P_``, since their synchronous clear is now active high), and the
check matched them without a setting.

Sign-off of the ECO's configuration
-----------------------------------

``signoff/dbf_top_eco.toml`` includes the top's locked limits for the ECO,
names the patched copy (``designs/dbf_top_eco.json``) and holds the layout
to the released top in its frozen table. The first runs were made on 26 Dec
2026 in parts while the bench was written (``build/signoff/eco_try_*``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 28 s
   PASS  rtl          6 of 6 items passed, 32 s
   FAIL  frozen       6 of 7 items passed, 31 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   PASS  slack        45 of 45 items passed, 64 s
   PASS  frozen       7 of 7 items passed, 38 s
           note: clock_tree: frozen.except allows 1 changes

The first frozen run failed on our own exception for the removed fillers:
the check does not count physical cells, so the entry matched nothing and was
taken out. The goals were first set before that run from the patch's size
with room (at most 60 cells added, 150 removed and 100 nets rerouted). The
run measured exactly the patch (27 added, 0 removed, 0 moved, 0 resized and
55 nets rerouted, the 28 rewired and the 27 new ones), so the router touched
no other net, and the goals were tightened to those figures.

==============================  ==================  ==================
Figure (sign-off)               Release 1.1 top     ECO's top (E1)
==============================  ==================  ==================
setup, worst mode at SS         +42.8 ps            +43.8 ps
hold, worst mode and corner     +13.7 ps            +14.1 ps (shift, FF)
top's own placed cells          5,297               5,324
top's cell area                 781.9 um2           784.7 um2
power, all levels (workload)    143.29 mW           143.29 mW
top's drop, worst rail          1.74% (VSS)         1.74% (VSS)
==============================  ==================  ==================

The worst setup path of the ECO's own logic runs from ``start_previous``
through the AO21, the AND3 and the enable's OR to the clock gate's enable,
with 565.7 ps to spare at SS in the flow's own timing.

The layout and deck checks passed in the same way (placement, grid,
routing, power, drop, LVS by tracing and the DRC deck in 601 s, and levels),
as did size, crossings, coverage, the gate simulations and the mutants,
whose one survivor is the clock-gate mutant that release 1.1 already has
(``mutant_survivors.rst``). ``dbf_top_eco_west.png`` shows the controller's
cells in the west region, the 27 new cells and the wires of their nets.

What was not run here: the whole configuration in one run (the release
build makes it), and the own checks on the ECO's top, which are recorded
with the release build.

Release build
-------------

A first clean ``make -j2 signoff SIGNOFF_ARGS=--record`` at commit e72a975
passed at every level in 102 minutes. The ECO's configuration then got
release 1.1's four project faults on the patched copy and the level figures
two more budget lines, so the release run was made again in a fresh clone
at commit 1cb9a50, beside the locked limits, in 106 minutes. Both gave the
same databases as the development build (the same DEFs, byte for byte), and
every verdict passed:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_wsum: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  faults       6 of 6 items passed, 60 s
   SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   SCAN SHIFT PASS (293 s)
   FLAT TIMING PASS (268 s)
   LEVEL FIGURES PASS (0 figures failed, 0 problems, 134 listed misses, 130 s)
   RESET XCHECK PASS
   check_floorplan: 0 failed
   MBIST GATE PASS (112 s)
   proofs: PASS
   own-checks-eco: PASS

The record check reads "not applicable" because the run wrote
``runs/signoff.csv`` rather than comparing with it; the file it wrote equals
the committed one. ``make handoff`` then collected all 36 views in 2.4
minutes, with the ECO's top as ``dbf_top``.
