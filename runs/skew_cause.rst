Boundary clock skew of release 1.3
===================================

The top's clock reaches each tile through the trunk (``clock_root``,
``clock_trunk_0`` to ``clock_trunk_5``), the centre buffer, a west or east arm
and branch buffer, one leaf buffer per tile and its trim buffer. The
weight-and-sum has an arm of its own from ``clock_root`` (``clock_sum_arm_1``
to ``clock_sum_arm_9``, its leaf, two pads and its trim buffer). The top's
registers in the row channel hang off the tile leaves through pad chains into
``clock_group_channel0`` to ``clock_group_channel3``, and the north registers
(``m_beam_tdata``, ``reset_partition_n``) hang off the weight-and-sum leaf
through ``clock_group_north``.

Flat timing put the boundary skew of release 1.2's top (run E1) at 20.3 ps at
SS and that of release 1.3 (run E4) at 26.5 ps, with the tiles' port
registers clocked 2.0 to 5.7 ps later and the clock nets into the tiles on the
same wires (``dbf_top_eco2.rst``). This run finds where the later clock comes
from.

Method
------

``make skew-cause`` (``flow/skew.mk``) times both releases' databases
(``build/flow/dbf_top_eco/6_final.odb`` and
``build/flow/dbf_top_eco2/6_final.odb``) in ``flow/check_skew_cause.tcl``, on
the partitions' views in ``build/flow/abstract`` with the top's constraints in
mode func and sign-off's parasitics of each release
(``build/signoff/<release>/parasitics/{SS,FF}.spef``). The script follows each
partition clock pin back to the clock port, and likewise the top registers of
the flat timing's worst pairs, and prints the late rising arrival and slew at
every driver and load on the way. It prints the mean arrival of the top's
registers on every clock net, and decodes the wire of every net with
``odb::dbWireDecoder``, keeping a checksum of the decoded shapes and one of
the raw wire stream. ``scripts/skew_cause.py`` reads the SPEF for the total,
ground and coupling capacitance of every arm net, with each coupled net by
name. It then writes two copies of release 1.3's SPEF, which are timed again.
In the first, the arm nets' sections are replaced by release 1.2's, renumbered,
with the coupling grounded as OpenSTA reduces it. In the second, the arm nets'
coupling to the ECO's nets (``edge_`` and ``hold_``) is removed. The
comparison also reads the flat timing of each release's own checks
(``build/checks/eco_final/timing`` and ``build/checks/eco2_final/timing``)
for the port registers and the worst pair. The run below was made on the
checkout at ed9b006 with these scripts added. The target takes about 2 minutes
on 4 threads and writes only to ``build/skew``.

Cause
-----

The ECO's new wires run beside the clock branches in the row channel, and
their coupling makes the branches slower. The arms' cells are the same in
both releases (46 cells, trim flavours included), and so is every arm net's
wire (decoded shapes and raw stream). Both releases were extracted by the
same OpenROAD 26Q2 with the same rules and via resistances. The
partition views model the clock tree path as a scalar, which does not depend
on the pin's slew, and the slew at every partition clock pin moved by at most
0.02 ps. What changed is the capacitance of the arm nets. On
``clock_west_branch_net``, which feeds the leaves of tiles 0 and 1, it went
from 14.75 to 17.56 fF. The net now couples 5.56 fF to four chains of the ECO
(``edge_1_u_tile3_scan_in_4_0`` 2.68 fF, ``edge_1_u_tile2_scan_in_5_0``
1.34 fF, ``edge_1_u_tile0_bist_active_0`` 0.95 fF and
``edge_1_u_tile1_scan_in_5_1`` 0.58 fF). Half of that is offset by the
neighbours that the new wires screen off, whose own wires did not move
(``net597`` lost 0.75 fF, ``net498`` 0.72 fF and ``bist_invert[0]``
0.41 fF), and by 0.54 fF less to ground. ``clock_east_branch_net`` gained
0.62 fF, with 0.85 fF to ``edge_1_u_tile3_scan_in_5_1``. The branch buffer
then drives a slower edge into the leaf buffers (42.4 to 49.3 ps at SS at
``clock_leaf_u_tile0/A``), so the leaves are later too.

For tile 0 at SS the 5.75 ps add up as 2.82 ps in the west branch stage,
1.47 ps in its leaf (the slower input edge), 0.99 ps in the trunk, 0.36 ps in
the west arm and 0.11 ps in the trim stage. The trunk part comes from more
ground capacitance on ``clock_trunk_2_net`` (0.34 fF) and smaller gains on
the other trunk nets, with no coupled net above the listing's 0.05 fF. The
extraction grounds every coupling under 0.1 fF, so a new wire close by shows
up there as ground. This is why tiles 2 and 3 stay 0.55 and 0.96 ps late at
SS in the stripped copy.

The north registers on the weight-and-sum's side are 0.53 ps earlier at SS.
``clock_leaf_u_wsum_net`` lost 0.45 fF of coupling to ``beam_q[18]``,
``beam_q[19]`` and ``beam_q[14]``, which the hold pads rerouted, so the edge
at the first north pad (``cts1_north_pad_8991/A``) is faster (52.3 to
50.9 ps). That branch gains 0.44 ps and the pad behind it 0.28 ps, against
0.2 ps more in the weight-and-sum's arm above the leaf. The worst pair at SS runs from ``reset_partition_n`` (north)
to ``u_tile0/reset_n_q``, so the skew grew by 5.75 + 0.53 = 6.3 ps, and flat
timing gives 6.2 ps. At FF the worst pair lies on the weight-and-sum's side
and the skew fell by 0.5 ps for the same reason.

The cause is shown, not inferred. With release 1.2's arm parasitics in
place, release 1.3 gives release 1.2's arrival at every partition clock pin
to 0.01 ps at both corners, so nothing but the arm nets' parasitics moved the
clock. Those nets kept their wires, and the coupled nets that account for
the added capacitance are named in the extraction. The flat port registers
moved by the same amount as the clock pins (to within the 0.1 ps of their
report), so nothing inside the tiles adds to it. Only one part is still an
inference: that the extra ground capacitance of about 0.35 fF on
``clock_trunk_2_net`` and on ``clock_west_arm_net`` comes from new wires below
the coupling threshold. It gives about 1 ps of every tile's shift. The one clock net whose wire changed,
``clknet_4_8__leaf_clock_group_channel1_net``, clocks only top registers of
channel 1, which follow tile 1's leaf (+5.84 ps at SS, within 0.4 ps of the
other 15 leaves of the group), and it plays no part in the skew.

.. code-block:: text

   skew: arm cells 46 changed 0
   skew: wires nets 5756 and 5941 common 5756 changed 116 arm_nets_changed 0 clock_nets_changed clknet_4_8__leaf_clock_group_channel1_net
   skew: partners net clock_west_branch_net total +2.82 ground -0.54 coupling +3.35 by partner
     edge_1_u_tile3_scan_in_4_0=+2.68(eco),edge_1_u_tile2_scan_in_5_0=+1.34(eco),edge_1_u_tile0_bist_active_0=+0.95(eco),
     net597=-0.75(same wire),net498=-0.72(same wire),edge_1_u_tile1_scan_in_5_1=+0.58(eco),bist_invert\[0\]=-0.41(same wire),...
   skew: view dbf_tile corner SS clock_tree_path_ps min 133.32 max 242.98 (scalar) mean_register_latency_ps 233.15
   skew: register corner SS pin reset_partition_n$_DFF_P_/CLK arrival_ps 664.99 664.46 change -0.53 transplanted 664.99
   skew: flat corner SS boundary_skew_ps 20.3 26.5 worst_pair reset_partition_n$_DFF_P_/CLK u_tile0/reset_n_q$_DFF_P_/CLK
     unshared_ps 636.0 656.2 to 635.4 662.0

Figures
-------

Arrival and slew at the partition clock pins (ps), with the flat timing's
mean arrival at each partition's port registers. The last two columns are
release 1.3 timed with release 1.2's arm parasitics and without the arms'
coupling to ECO nets.

=========  ======  =================  ===============  ================  ======================  ===============  ==========
Partition  Corner  Clock pin arrival  Clock pin slew   View clock path   Port registers (flat)   1.2's arm        No ECO
                   1.2 / 1.3          1.2 / 1.3        max (both)        1.2 / 1.3               parasitics       coupling
=========  ======  =================  ===============  ================  ======================  ===============  ==========
u_tile0    SS      432.44 / 438.19    17.42 / 17.40    242.98            681.5 / 687.2           432.44           429.67
u_tile1    SS      428.91 / 434.26    17.28 / 17.29    242.98            677.9 / 683.2           428.91           425.95
u_tile2    SS      424.50 / 427.01    20.60 / 20.61    242.98            674.5 / 677.0           424.50           425.05
u_tile3    SS      426.47 / 428.47    20.35 / 20.35    242.98            676.3 / 678.3           426.47           427.43
u_wsum     SS      475.18 / 475.20    27.47 / 27.47    205.06            676.3 / 676.3           475.18           475.20
u_tile0    FF      263.48 / 267.22    9.70 / 9.69      145.60            411.5 / 415.3           263.48           262.08
u_tile1    FF      261.53 / 264.84    9.63 / 9.63      145.60            409.6 / 412.9           261.53           260.00
u_tile2    FF      255.15 / 256.71    10.44 / 10.44    145.60            403.4 / 404.9           255.15           255.45
u_tile3    FF      255.89 / 256.95    10.29 / 10.29    145.60            404.1 / 405.1           255.89           256.55
u_wsum     FF      284.50 / 284.59    15.16 / 15.16    128.74            406.0 / 406.1           284.50           284.59
=========  ======  =================  ===============  ================  ======================  ===============  ==========

Arm nets whose capacitance or stage delay moved (fF, and ps for the stage:
the driving cell and its net, on the first tile arm that holds the net). Sign-off's SS and FF extractions are the same
file. Every wire is unchanged.

=========================  ===============  ===============  ===========  ===============
Net                        Total 1.2 / 1.3  Coupling         To ECO nets  Stage SS / FF
                                            1.2 / 1.3        in 1.3       change
=========================  ===============  ===============  ===========  ===============
clock_trunk_2_net          4.04 / 4.40      0.10 / 0.12      0.03         +0.43 / +0.26
clock_trunk_3_net          4.83 / 4.87      1.35 / 1.35      0.00         +0.25 / +0.14
clock_west_arm_net         8.49 / 8.84      6.40 / 6.41      0.00         +0.36 / +0.23
clock_west_branch_net      14.75 / 17.56    9.54 / 12.89     5.56         +2.82 / +1.92
clock_leaf_u_tile0_net     2.64 / 2.67      0.10 / 0.14      0.06         +1.47 / +0.91
clock_leaf_u_tile1_net     0.35 / 0.35      0.18 / 0.18      0.00         +1.33 / +0.78
clock_east_arm_net         5.98 / 6.12      1.75 / 1.48      0.00         +0.11 / +0.05
clock_east_branch_net      13.50 / 14.12    7.95 / 9.04      0.85         +0.85 / +0.59
clock_leaf_u_tile2_net     0.55 / 0.55      0.23 / 0.23      0.00         +0.51 / +0.28
clock_leaf_u_tile3_net     2.33 / 2.38      0.05 / 0.10      0.01         +0.42 / +0.16
clock_leaf_u_wsum_net      12.71 / 12.40    8.86 / 8.41      0.00         -0.01 / +0.01
=========================  ===============  ===============  ===========  ===============

==============================  ==============  ==============
Figure                          release 1.2     release 1.3
==============================  ==============  ==============
boundary skew, SS and FF        20.3, 17.1 ps   26.5, 16.6 ps
top registers, channel 0 (SS)   reference       +6.11 to +6.31 ps
top registers, channel 3 (SS)   reference       +1.95 to +2.02 ps
top registers, north (SS)       reference       -0.55 to -0.51 ps
nets with changed wires         reference       116 of 5,756
==============================  ==============  ==============

Checks of the scripts
---------------------

The target fails when a sign-off extraction is missing (``make skew-cause
SKEW_SIGNOFF=build/nonexistent`` stopped at the first session on ``cannot
read file``). The timing script stops on a database without the partitions
(the tile's database gave ``no pin u_tile0/clk``) and on flat timing logs
without a worst pair. The comparison failed on a copy of release 1.3's logs
with one clock pin line removed (``no corner line or no arm and clock pin
for u_wsum``) and with one clock pin line altered (``unread line``).

What was not checked
--------------------

Neither database was extracted again; the figures rest on sign-off's SPEF,
which is one extraction copied to SS, FF and TT. OpenSTA grounds the
coupling at a factor of 1, so no crosstalk delta delay or switching window
was considered. The coupled chains carry scan and MBIST signals, which switch
only in the test modes. Only mode
func was timed, and TT was not run. The wire comparison covers every net,
but the decoder cannot read a patch rectangle from Tcl, so a moved patch
would show in the raw stream's checksum alone. The ground capacitance that
the extraction adds below its coupling threshold cannot be traced to a net
from the SPEF. No fix was tried. Moving the four scan and MBIST chains off
the west branch, or trimming tiles 0 and 1 again, would be the next step.
