MILONGA-DBF integration notes
=============================

MILONGA-DBF is the beamformer subsystem of one beam, and the chip carries four
of them. Each is a hardened top level with four element tiles and one
weight-and-sum partition inside, on one clock at 1.125 GHz, with its own
memory self-test and 34 scan chains. The function of every port is given in
the interface specification, section Ports. These notes give what the chip
needs around the block.

Pins
----

Every port sits on the edge that faces its source or its load.

=====  ================================================  ===================================================
Edge   Ports                                             Placement
=====  ================================================  ===================================================
south  ``s_elem{k}_tdata``, ``s_elem{k}_tid``,           port k directly below tile k's ``elem_`` pins, which
       ``s_elem{k}_tvalid`` (k = 0 to 3)                 lie in the middle of the tile's south edge, port 0
                                                         at the west
north  ``clk``                                           at the centre of the edge
north  ``m_beam_tdata``, ``m_beam_tvalid``               above the centre of the weight-and-sum, on both sides
                                                         of ``clk``
north  ``s_cfg_tdata``, ``s_cfg_tvalid``,                above the east top region
       ``s_cfg_tlast``, ``rst_n``
west   ``scan_in``, ``scan_out``, ``scan_en``,           in chain order from the south, ``scan_in[c]`` beside
       ``mbist_start``, ``mbist_done``, ``mbist_fail``   ``scan_out[c]``, with ``scan_en`` and the MBIST pins
                                                         at the north end beside the MBIST controller
=====  ================================================  ===================================================

The exact pin order and positions, with the die, the partitions' and macros'
places, the channels, keep-outs and the power grid, are in the floorplan note,
whose tables are generated from the final layouts. The input and output
delays of every partition interface, and the slack that flat timing measured
on each, are in the partition budgets.

Pin order of the tiles
~~~~~~~~~~~~~~~~~~~~~~

The tile is one abstract, placed R0 as T0 and T1 and mirrored (MY) as T2 and
T3, so that the lane outputs of every tile face the weight-and-sum. The tiles
abut, so all their pins except ``elem_`` lie on the north edge, facing the
channel.

=====================  ================================================  ================================================
Edge of the tile       R0 (T0, T1), west to east                         MY (T2, T3), west to east
=====================  ================================================  ================================================
north                  ``scan_``, ``bist_``, ``rst_n`` and ``cfg_``,     ``y_`` (west part), ``phase_``, ``clk``,
                       ``clk`` (centre), ``phase_``, ``y_`` (east part)  ``cfg_`` and ``rst_n``, ``bist_``, ``scan_``
south                  ``elem_`` in the middle, in the R0 order          ``elem_`` in the middle, in the reversed order
=====================  ================================================  ================================================

The weight-and-sum's ``tile{k}_y_`` pins sit on its south edge above the
``y_`` pins of tile k, in the same order as the pins below them, so the lanes
of T2 and T3 arrive in the mirrored order. Its ``beam_`` pins face the beam
pins on its north edge. The order within each group is again the one that the
floorplan scripts write.

Input requirements
------------------

The four element ports must be frame-aligned, carrying the same sample
instant in the same cycles with the same ``tvalid`` and ``tid`` (interface
specification, section Frames). The receive filters that feed them must
therefore run in step. While one port is skewed by less than a frame, the
frames that it touches are not sent. Once it is aligned again the output
resumes, and the history is kept if the skewed port's frames still opened in
order. A slip by whole frames cannot be seen, and its beams sum samples of
different instants.

After every reset the configuration decoder drops words up to and including
the first word with ``tlast``. The configuration source must send one word
with ``tlast`` (its content is ignored) after reset and before its first
packet, or that packet is lost (interface specification, section
Configuration).

``rst_n`` must stay low for at least 4 edges. If it is first seen high at edge
T, the first transfer that is taken is the one at edge T + 2 (interface
specification, section Reset). A reset is
also needed after every MBIST run before the beamformer is used again, but
not between self-test runs.

The beam output has no backpressure. The beam transport must take every beam
sample in the cycle in which ``m_beam_tvalid`` is high, at a sustained rate of
one sample every 8 cycles.

External delays
---------------

The block is timed with these delays in every mode. They count from the mean
clock arrival at the subsystem's port registers, so the chip's clock to the
registers on the other side must be balanced to the subsystem's insertion
delay, which its Liberty views give. Release 1.1 changed that delay: the mean
arrival at the top's registers is 639 ps at SS and 385 ps at FF, against 713
and 427 ps in release 1.0, so views of the two releases must not be mixed.

=========================  ===============  =========  =========
Interface                  Ports            Max delay  Min delay
=========================  ===============  =========  =========
element ports (south)      ``s_elem*``      320 ps     0
configuration (north)      ``s_cfg*``,      400 ps     0
                           ``rst_n``
beam output (north)        ``m_beam*``      440 ps     0
test controller (west)     ``scan_*``,      480 ps     0
                           ``mbist_*``
=========================  ===============  =========  =========

Inputs are driven by a BUFx4 cell and outputs see a 5 fF load in the
constraints. A stronger load or a weaker driver on the chip eats into the time
left inside, which is smallest at the test ports.

Layers
------

The partitions route on M1 to M6 and the top on M1 to M7, with M8 and M9 for
the power mesh. The subsystem therefore occupies every layer up to M9, and no
chip route may cross it. Chip signals reach it only at its edge pins.

Supply and bumps
----------------

The subsystem has one supply, VDD and VSS. Its supply pins are the M9 strap
segments under a 16 um pad at every site of a 40 um grid, which stand for the
chip's bumps. The chip's bumps must land on these sites, or feed the same
segments at least as densely, because the IR budget of the top rests on that
feed.

The static drop is at most 3% per rail inside the subsystem, shared as 1% in a
partition and 2% in the top, measured from the pads. The drop in the chip's
bumps and package is outside this budget. Each of the 16 history macros
counts with about 3.8 mW from its clock pins under the workload (an estimate,
since the macro model has a typical corner only). The power that this drop
rests on is given in the next section.

Power
-----

The figures come from sign-off's power check at each level. It annotates the
routed netlist and its extracted parasitics with the switching activity of the
bench's sustained workload run (17.13 us, one beam sample every 8 cycles) and
reports the power at the typical corner (TT, 0.7 V, 25 C) in mode func. The
top's run counts each partition with the total of the partition's own run, so
its report breaks down only the top's own cells. The subsystem's internal,
switching and leakage figures below are the sums of the rows above them, with
the tile counted four times.

=======================  ========  =========  =======  ======  ================================
Part                     Internal  Switching  Leakage  Total   Sign-off run
                         (mW)      (mW)       (mW)     (mW)
=======================  ========  =========  =======  ======  ================================
``dbf_tile``, each       22.68     5.47       0.54     28.68   T11, ``build/signoff/dbf_tile``
``dbf_wsum``             11.64     12.61      0.04     24.29   W13, ``build/signoff/dbf_wsum``
top's own cells          2.96      1.31       0.01     4.27    P12, ``build/signoff/dbf_top``
subsystem, ``dbf_top``   105.32    35.80      2.21     143.3   P12, ``build/signoff/dbf_top``
=======================  ========  =========  =======  ======  ================================

Of each tile's 28.68 mW, 15.68 mW are its four history macros, most of it
internal power at their clock pins. These 62.7 mW of the subsystem's total rest
on the macro's typical-only Liberty model and are therefore an estimate. The
activity comes from a simulation without cell delays, so glitch power is not
included. The clock networks take 2.43 mW in a tile, 2.13 mW in the
weight-and-sum and 1.97 mW in the top (1.69 mW in release 1.0, before the
weight-and-sum's arm got a tile's length of wire). The chip's four subsystems
draw about 573 mW together under this workload.

Modes
-----

The chip's test controller drives ``scan_en`` low in functional use and during
a self-test run. It samples ``scan_out`` only while shifting, because the
setup of the scan ports is timed in mode shift alone (4.0 ns); in func and
mbist their paths are false for setup and timed for hold. With ``scan_en``
low, each scan flop takes its functional input and ignores its scan input,
as its Liberty function gives, so no func or mbist path starts at
``scan_in``.

=======  ========  =================================================================
Mode     Period    Case analysis
=======  ========  =================================================================
func     0.889 ns  ``scan_en`` = 0, and the tiles' ``bist_active`` = 0
mbist    0.889 ns  ``scan_en`` = 0, with the MBIST active registers free
shift    4.0 ns    none, ``scan_en`` timed as an input with 0 and 480 ps of delay
=======  ========  =================================================================

A self-test starts with ``mbist_start`` high at an edge out of reset, and
``mbist_done`` is seen high 1,939 edges later with ``mbist_fail`` beside it
(interface specification, section Memory self-test). From release 1.2 the
test controller can run the test again without a reset: ``mbist_start`` must
be low for at least one edge and then high, at the edge at which done is
seen or later. Done and fail are low from the second edge after the start,
and the rerun's done comes 1,939 edges after it. ``mbist_fail`` stays high
after a failing run until a reset, so the result of one run alone needs a
reset before it. A start that is held high through a reset starts a
first run, so ``mbist_start`` must be low before ``rst_n`` rises when the
beamformer is to be used. The scan chains invert
on some stages, because the scan cell has only an inverted output. Patterns
must be generated from the final netlist.

Hand-off views
--------------

``make handoff``, after ``make signoff``, collects the views into
``build/handoff`` from the databases and the sign-off runs of one build, where
they stand. It rebuilds nothing. It stops with a message when an input is
missing, or when a database, a GDS, a constraints file or a partition view is
not the one that its level's sign-off report judged. Every file is named after
its level (``dbf_tile``, ``dbf_wsum`` or ``dbf_top``), then its corner or mode.
From release 1.3 the top's views are those of the top with the timing ECO on
the top of release 1.2 (``HANDOFF_TOP=dbf_top_eco`` gives release 1.2's), and
its ports, pins and outline are release 1.1's. This is the top on which ``make
signoff`` runs the project's own checks. The levels with spare cells of
release 1.4, which is not released, are collected with
``HANDOFF_TOP=dbf_top_spare HANDOFF_SUFFIX=_spare
HANDOFF_ABSTRACT=build/flow/abstract_spare``, and ``make signoff`` runs the
own checks on that top too. The top now delivers at most
40 ps of transition to every partition input pin, so the partitions' views
time their inputs within about 26 ps of flat timing.

==========  =====================================================  ================
View        Contents                                               Per
==========  =====================================================  ================
GDS         layout of each level, with the partitions' layouts     level
            merged into the top's. The history macro has no
            layout in the kit, so its cell is empty.
LEF         abstract of each level, with its pins and an           level
            obstruction over each layer that it uses
Liberty     timing model (see below)                               level and corner
                                                                   (SS, TT, FF)
netlist     final netlist with the scan chains                     level
SPEF        sign-off's extracted parasitics                        level and corner
                                                                   (SS, TT, FF)
SDC         constraints, resolved for one mode                     level and mode
                                                                   (func, mbist,
                                                                   shift)
==========  =====================================================  ================

The partitions' LEF and Liberty views are the ones that the top was built and
signed off on. The kit has one set of RC rules, so the three SPEF files of a
level hold the same parasitics. The SDC files are written in the kit's units
(ps and fF). Each port budget is written against the clock pin of the register
nearest the mean clock arrival at SS, which is also how sign-off resolves it at
that corner. The partition budgets are the port delays in the partitions' SDC
files.

Liberty models
~~~~~~~~~~~~~~

The Liberty views are timing models only. They are written by OpenSTA's
``write_timing_model`` from the routed database with sign-off's parasitics and
propagated clocks, one corner a session, with no driving cell on the ports and
no case analysis, so that one view serves every mode. Each view holds:

* the capacitance of every pin,
* the setup and hold checks of every input against ``clk``, as scalars with no
  input slew dependence,
* the clock-to-output arcs and the combinational arcs from inputs to outputs,
  which depend on the load but not on the input slew,
* the clock insertion delay from ``clk`` to the registers.

The views contain no power. ``write_timing_model`` writes no internal power, no
leakage power and no power pins, and it has no option to do so. A view of the
tile written from its database annotated with the workload's activity holds no
power either. The chip's power budget must therefore take the figures of the
Power section, or run its own analysis on the netlists and SPEF files.
