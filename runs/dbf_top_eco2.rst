Runs E2 to E4: the timing ECO on the top's boundary nets
========================================================

Release 1.3 holds what the top delivers to a partition pin to what the
partition was closed with (specification, Timing budgets, Partition input
edges) and pads the boundary paths under their own hold minimum. Both are a
timing ECO on release 1.2's routed top (run E1,
``build/flow/dbf_top_eco/6_final.odb``), made by ``flow/eco_timing.tcl``
(``make final-dbf_top_eco2``). The partitions, every placed cell of the top
and its clock tree stay as they are, and ``make`` still rebuilds releases 1.1
and 1.2.

Before the ECO
--------------

The flat timing check, run on release 1.2's top with sign-off's parasitics,
found 80 partition input pins over 40 ps at SS and 13 over the kit's 320 ps
(``checks_input_transition.rst``). The level figures of the same database,
with the hold minimum now taken per path, listed 20 ``beam_`` paths under
their own minimum at FF, 0.2 to 3.2 ps short, and none at SS.

The stage
---------

Each round reads the database before it and the edges at the partition input
pins from an extraction of that database made in an earlier session. The
first round takes sign-off's extraction of release 1.2's top, the later ones
the round before's own. A pin slower than 36 ps at SS, 4 ps inside the
budget since the flow's extraction and sign-off's can differ, gets a BUFx4 in
a free site beside it. When the pin's driver is more than 40 um away, the
chain also gets a BUFx4 beside the driver and repeaters at most 90 um apart,
so that the long wire never drives a slow edge into a new cell. Each chain
takes the pin alone, and the rest of the old net stays on its driver. The
third round reads ``eco/hold_pads.csv``, the level figures' list of the paths
under their own minimum on the second round's database, and puts an HB1xp67
in front of each listed register pin. A pad that ended at a partition pin
would get a BUFx4 behind it, to keep the 40 ps edge; none of the 20 does.

Cells go to the nearest run of fillers within 10 um of rows, with the
placement and fill of ``flow/eco_cells.tcl``, which the functional ECO uses
too. The functional ECO rebuilt with that file gave release 1.2's DEF and
netlist byte for byte (DEF sha256 68075ffe94e3). The nets whose pins changed
lose their wires and are routed again between ``global_route
-start_incremental`` and ``-end_incremental``, then ``detailed_route``. The
stage prints each chain with its net, driver, places and the edge before and
after:

.. code-block:: text

   eco: round 1, 624 partition input pins, 86 over 36 ps at SS
   eco: edge u_tile0/cfg_wr net g_channel\[0\].u_cfg_control.q\[1\] driver _5639_/Y 173.5 um,
     edge_1_u_tile0_cfg_wr_buffer0 (200.18, 75.06), edge_1_u_tile0_cfg_wr_buffer1 (113.72, 75.06),
     edge_1_u_tile0_cfg_wr_buffer2 (27.43, 75.06), SS 336.2 to 13.1 ps, worst buffer input 15.1 ps
   eco: edge u_tile3/scan_in[1] net net202 driver wire203/Y 270.3 um, edge_1_u_tile3_scan_in_1_buffer0
     (90.40, 66.42), ... edge_1_u_tile3_scan_in_1_buffer4 (353.70, 75.06), SS 721.5 to 12.8 ps, ...
   eco: 246 nets rerouted, 162 cells added
   eco: over the target after round 1: u_tile0/elem_tid[0] 45.1 ps (28.7 ps before)
   eco: over the target after round 1: u_tile2/cfg_copy 40.4 ps (35.4 ps before)
   eco: over the target after round 1: u_tile3/cfg_addr[1] 37.8 ps (35.9 ps before)
   eco: round 2, 624 partition input pins, 3 over 36 ps at SS
   eco: worst partition input edge at SS after round 2 35.2 ps at u_wsum/scan_in[2]
   eco: round 3, 624 partition input pins, 0 over 36 ps at SS
   eco: pad m_beam_tdata[43]$_DFF_P_/D net beam_q\[19\], hold_m_beam_tdata_43_DFF_P__D_pad (201.96, 119.61),
     3.2 ps short of its minimum, hold slack 21.7 to 33.2 ps
   eco: 20 hold pads from eco/hold_pads.csv

The 86 pins of the first round are the 24 scan inputs of the tiles, the five
``scan_en`` and four ``rst_n`` pins, 51 MBIST command, configuration and
phase pins, most driven by the small inverters behind the channel's register
stages, and
two element inputs of tile 0. After it every one of them is between 12.7 and
24.2 ps at SS. The slowest edge at a new buffer's input is 239.7 ps, below
the kit's 320 ps, at the repeater of tile 1's ``scan_in[2]`` in the gap
between tiles 0 and 1. The chain places its stops on the straight line from
driver to pin, but the wire from the west edge to that gap runs round tile 0
through the row channel, about 40% longer than the line. The first round's routing made three untouched pins slower, the worst
``elem_tid[0]`` of tile 0 from 28.7 to 45.1 ps, whose net now runs beside two
new buffers in the south channel; the second round mended them. Each round
took about 3 minutes on 8 threads, two thirds of it in detailed routing, with
no routing violation left.

Run E2: the detailed router broke nets
--------------------------------------

The first try measured the edges with the flow's own extraction in the same
session, ahead of the edits. The detailed router then found 120,441
violations in its first pass and crashed:

.. code-block:: text

   Completing 100% with 120441 violations.
   Error2: bp.y() >= ep.y()( 175617 75825 ) ( 175617 75825 )
   Error: checkConnectivity break, net scan_in[22]
   Segmentation fault

The same edits with the extraction read from a file written in an earlier
session routed clean (run E3), so every round now reads its edges that way
and extracts only after its database is saved.

Run E3: two rounds, signed off but for two items
------------------------------------------------

The first two rounds (165 buffers) passed every check of
``signoff run signoff/dbf_top_eco2.toml`` but two. The goals failed on 261
rerouted nets against the 252 of the plan, since the detailed router also
took up 9 neighbours, and the record had no row yet for the configuration.
Flat timing passed with every partition input pin at most 35.3 ps at SS and
22.2 ps at FF in all three modes, and the level figures measured a view error
of 25.9 ps and a reserve of 121.7 ps at SS, against 58.1 and 153.8 ps before.
The 20 ``beam_`` paths stayed under their own minimum, which the edges do not
touch, and ``eco/hold_pads.csv`` is that run's list.

Run E4: three rounds
--------------------

The third round found no pin over 36 ps and padded the 20 paths of
``eco/hold_pads.csv``; each pad took 11 to 12 ps of hold slack at FF in the
flow's own timing. ``signoff run signoff/dbf_top_eco2.toml`` then passed 31
checks in func, mbist and shift at SS, TT and FF, among them frozen (ports,
pins, pin order, outline, placement and clock tree unchanged against release
1.2's top), equivalence with the patched RTL's synthesis, DRC, LVS, IR and
the six faults. Only the record failed, since ``runs/signoff.csv`` had no row
for the configuration yet. A run of its own with ``--record`` then wrote the
row (SIGNOFF PASS, 31 checks), since sign-off refuses ``--record`` together
with ``--release``, and a first release build started with both stopped at
every sign-off step with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``.

The clean release build (``make -j2 signoff SIGNOFF_ARGS=--release`` in a
fresh clone at 44fca09, 120 minutes) rebuilt both ECOs with the same DEFs,
byte for byte (sha256 68075ffe94e3 for release 1.2's top and 04b57d377cb4
for release 1.3's), and gave SIGNOFF PASS with the release bars (32 checks,
the record compared) and the same figures, and ``make own-checks-eco2``
passed on it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed
   figures: ... cell_area_um2=802.67 wire_length_um=61358 setup_slack_ns=0.044744 hold_slack_ns=0.011555

=================================  ===================  ====================
Figure                             release 1.2 (E1)     release 1.3 (E4)
=================================  ===================  ====================
sign-off setup, hold               +43.8 ps, +14.1 ps   +44.7 ps, +11.6 ps
cells added, nets rerouted         27, 55               185, 301 (goals 185, 301)
partition input edge, SS worst     721.6 ps             35.3 ps
pins over 40 ps at SS              80                   0
view error, SS                     58.1 ps              26.0 ps
boundary reserve, SS               153.8 ps             121.8 ps
top route at SS, budget            114.6 of 410.2 ps    108.1 of 442.2 ps
top-launched part at SS, budget    308.0 of 560.2 ps    402.5 of 592.2 ps
paths under own hold minimum, FF   20 (3.2 ps worst)    0
flat boundary setup, SS            +354.7 ps            +294.9 ps
flat boundary hold, FF             +8.9 ps              +13.5 ps
boundary skew, SS and FF           20.3 and 17.1 ps     26.5 and 16.6 ps
=================================  ===================  ====================

Flat timing and the level figures of the own checks ran on this database
(``make own-checks-eco2``). The top-launched part grew by 94 ps on the reset
into tile 1, which now runs through a chain of its own, and the flat
boundary setup slack fell by 60 ps for the same reason; both stay well inside
their budgets. The boundary skew grew because the tiles' port registers are
clocked 2.0 to 5.7 ps later at SS. The clock nets into the tile pins kept
their wires. Of the 5,754 nets of release 1.2's top the ECO changed the
wires of 116 (compared in the DEF): the 107 whose pins it moved and 9
neighbours, one of them a clock leaf of the row channel's stages. We take
the cause to be coupling between the tiles' clock arms in the row channel
and the new wires beside them; it has not been proved. The picture
``dbf_top_eco2_channels.png`` (``make eco2-image``) shows the buffers of each
round and the pads with the routed wires of their nets.

What was not checked
--------------------

No gate-level simulation with SDF ran on the new netlist. The pads were
sized on one HB1xp67 each from the level figures' shortfall, not on a hold
target of their own, and the shortest boundary path at FF now has 0.3 ps
over its minimum (``m_beam_tdata[33]``, not on the list of run E3). The
repeaters of a chain stand on the straight line from driver to pin, so a
chain whose wire runs round a tile has a longer segment than planned (239.7
ps at one repeater's input, below the kit's 320 ps).
