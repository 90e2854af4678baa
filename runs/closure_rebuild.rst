Rebuild for the mask pass, macro hold and boundary skew
=======================================================

Review row S5 changed the RTL after freeze: the self-test got a pass over the
write mask, and the tile's ``bist_write`` and ``bist_invert`` pins became two
bits wide. Every level was rebuilt from it on the frozen outline. The same
rebuild took up the functional macro paths, whose hold now has to reach 40 ps
like their setup, and the boundary clock skew, which missed 30 ps at SS.
These runs were made in a build folder of their own from committed files
(commits f36a08c to the trim stage), at the thread counts that ``make
signoff`` uses (8 for a partition, 6 for the top).

Tile
----

The macro clock lead used to come from the register tree's own nets: each
macro pin hung on the net that arrived about 50 ps before its launch
registers. A lead made of clock delay shrinks at FF with every other delay, and
it read 24.5 to 36.9 ps there, which left the write-mask inputs 12.0 ps of
hold at FF (``write.write_lower`` to ``wmask_in[31]``, through the write
clock gate)::

  HOLD into FF slack 12.0 from write.write_lower$_DFF_P_/QN to g_history[0].ram.macro/wmask_in[31]

In the new clock structure the macro pins take a branch of their own from the
tile's clock pin (a BUFx12 root, a BUFx4 beside each pin, then the write clock
gate for ``wclk``), and the register tree gets BUFx8 stages in front of its
root until every pin leads its earliest launch register by 55 ps at FF. Three
stages did it::

  cts: macro branch built, lowest lead at FF 16.9 ps
  cts: register tree delay 1, lowest lead at FF 35.4 ps
  cts: register tree delay 2, lowest lead at FF 49.0 ps
  cts: register tree delay 3, lowest lead at FF 62.4 ps

Run T9 failed sign-off on hold in every mode (-14.3 ps at FF) at a path that
the RTL change had made: ``bist_write[1]`` through the OR of the two halves
into the command register. That broke the rule that every partition input
goes straight to a register, so the OR now follows the register (commit
"Tile: the MBIST write enable is the OR of the registered halves").

The level-figure sessions on T9 also showed the other side of a long lead.
The read clock led by up to 134 ps at SS, where the macro's clock-to-output,
taken from its typical view, does not grow, and the read data kept only
32.9 ps of hold at SS. Each pin that leads by more than 15 ps over the
target at FF now gets a delay buffer in front of its own buffer, which put
the read clocks at 65 to 67 ps at FF and 106 to 108 ps at SS.

Run T10 then missed hold by 1.2 ps at FF on four ``elem_`` inputs. The port
delays count from a register at the mean clock arrival, and with about 70
ps more insertion at SS the 5% derates on the unshared clock paths take a few
ps more from every input path. The flavour-swap ECO that the weight-and-sum
already had is now run on the tile too; it moved 99 hold and input buffers to
RVT, and run T11 passes.

=====================================  ==============  ==============  ==============
Item (sign-off)                        T9              T10             T11
=====================================  ==============  ==============  ==============
setup (SS)                             +7.9 ps         +4.8 ps         +1.0 ps
hold (FF)                              -14.3 ps        -1.2 ps         +3.0 ps
verdict                                FAIL            FAIL            record only
wire length                            75,964 um       76,196 um       76,196 um
=====================================  ==============  ==============  ==============

The record check of T11 failed on the wire length alone (76,196 um against
the 70,736 um recorded for T7), which the macro branch and the delay stages
add; the figures were recorded again with ``--record``.

Functional macro paths of T11, from the level-figure sessions with sign-off's
parasitics:

=========================================  ========  ========  ========  ========
Path, mode func                            setup SS  setup FF  hold SS   hold FF
=========================================  ========  ========  ========  ========
registers to macro inputs                  +265.8    +497.9    +119.7    +43.9
read data to capture registers             +667.7    +654.1    +54.3     +102.6
=========================================  ========  ========  ========  ========

The lead is 96.9 to 108.9 ps at SS and 62.5 to 69.1 ps at FF on all 568 macro
inputs, and 178 buffers stand in the fan-in of the macro inputs. The mean
register latency of the tile's views rose from 162.7 to 233.5 ps at SS and
from 98.0 to 139.9 ps at FF.

Weight-and-sum
--------------

Run W13 is the weight-and-sum rebuilt with the new tile pins and the ECO
reading only the platform's extraction. It passes sign-off with the same
figures as W12: setup +6.6 ps at SS, hold +1.3 ps at FF, IR 0.37% and 0.35%.
Dropping sign-off's SPEF as the ECO's input changed no swap that mattered, so
the 8 ps hold margin of the ECO stays; it covers the 4.4 ps by which the
platform's extraction reads one input path better than sign-off's.

What limits the partitions
--------------------------

The worst paths of both partitions are port paths, and they are limited by
the port budget rather than by logic. The 150 ps that each partition keeps of
a boundary path must hold the input buffer, the wire to the input register
and the clock offset of that register from the mean arrival that the port
delays count from, at SS for setup, while at FF the same path must still be
long enough for hold. In the weight-and-sum, 237 um wide, the lane input
registers under the tile pins spread about the mean by up to 22 ps at SS and
27 ps at FF (5% derates included), so the FF hold repair puts up to three
hold buffers (about 75 ps at SS) on an input that then has +6.6 ps of setup
at SS (``tile0_y_q[3]`` to ``g_lane[0].u_lane.sample_q[3]``); the worst hold is
``tile3_y_q[10]`` at the far end. In the tile the same holds for
``elem_tdata[2]`` (setup +1.0 ps at SS after the ECO's swaps) and
``scan_in[0]`` (hold +3.0 ps at FF). A larger share of the boundary budget
inside the partitions, or a clock tree balanced tighter over the port
registers, would widen the window. Neither is cheap at this stage, and
neither was done.

Top
---

Run P6 built the top on the new views. Each partition clock pin is now driven
by BUFx8 delay buffers, as the trunk's repeaters are, where x2 buffers gave 52
to 77 ps of transition at SS, and the views are written at a BUFx8's edge
(15 ps at SS, 12 at TT, 10 at FF) instead of an ideal one. The final stage
reads the transitions back::

  clock: transition at the partition pins, u_tile0 17.2 9.5, u_tile1 17.1 9.5, u_tile2 17.0 9.4, u_tile3 16.9 9.4, u_wsum 27.5 15.1 ps

Sign-off failed P6 on two items: hold at FF by 1.3 ps from ``scan_in[28]``
into ``u_wsum/scan_in[4]``, and the port skew at SS (45.9 ps against 44.45)
at ``u_mbist_ctrl.start_request``, which the tree builder had put on an inner
net of the west register tree, a whole buffer level early. The flow's own
estimate on the extracted routing also showed that the tree, balanced on
global-route estimates, left the weight-and-sum 24.7 ps and ``u_tile3`` 18.0
ps late at SS::

  clock: final     ss top registers 714.5 ps, partitions u_tile0 +3.7 u_tile1 +0.4 u_tile2 +8.4 u_tile3 +18.0 u_wsum +24.7
  clock: boundary skew at ss 55.2 ps over 678 paths, worst from u_weight_data.stage[36]$_DFF_P_/CLK to u_wsum/clk

Three changes followed. Registers on an inner tree net get a buffer of their
own in front of the clock pin (one register). A trim stage on the routed
database (``flow/top_trim.tcl``) reads the extracted routing and swaps LVT
buffers on a late partition's branch to SLVT, about 2 ps each, until every
partition's mean is within 4 ps of its partners; a swap keeps every wire. And
the same stage takes the top's hold and input buffers on paths into a
partition pin with less than 22 ps of hold (in the flow's own timing) to RVT
where they have setup to give. Run P7 extracted in the trim's own session,
which rewrote the routes and dropped the router's patches; sign-off found
4,593 minimum-area markers on M2 and corner spacing on M2 to M4. The
extraction now runs in a session of its own (run P8). In P8 flat timing read
the ``scan_in[28]`` path 1.9 ps short at FF, where the view read +4.5 ps, which
the hold swaps of run P9 took back.

==============================  ===============  ===============  ===============
Item                            P5               P8               P9
==============================  ===============  ===============  ===============
sign-off verdict                PASS             PASS             PASS
sign-off setup (SS)             +90.3 ps         +52.6 ps         +52.6 ps
sign-off hold (FF)              +12.7 ps         +4.5 ps          +7.8 ps
sign-off port skew (SS)         41.2 ps          30.9 ps          30.9 ps
flow's boundary skew SS / FF    32.0 / 32.1 ps   31.3 / 33.1 ps   31.3 / 33.1 ps
flat boundary skew SS / FF      57.7 / 28.1 ps   38.2 / 40.0 ps   38.2 / 40.0 ps
flat overall hold (FF)          +1.0 ps          -1.9 ps          +1.6 ps
==============================  ===============  ===============  ===============

Boundary skew
-------------

The skew between the registers at both ends of the boundary paths is the
largest difference of clock arrival over all 678 paths, so it takes in the
spread of the port registers about each level's mean as well as the offsets
of the partitions. The trim brings the partitions' means within 4 ps of their
partners at both corners, but the weight-and-sum's port registers spread by
up to 15 ps about its mean (sign-off's port skew of W13), and the top's
registers at the other end spread too. Flat timing reads 38.2 ps at SS and
40.0 ps at FF, against 57.7 and 28.1 ps before. This is the third attempt
on the figure (views from the partitions' sign-off SPEF in run P5, the BUFx8
drivers with views at their edge, and the trim), and it stays in
``signoff/pending``. A trim per port register group, or views that carry
each port register's own latency, would be the next step.

Clean build
-----------

``make -j2 signoff`` in a fresh clone at commit af16485 took 93 minutes and
reproduced runs T11, W13 and P9 figure for figure: the three netlists are the
same files, and sign-off's figures equal those recorded in
``runs/signoff.csv``::

  SIGNOFF PASS dbf_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dbf_wsum: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dbf_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  SCAN SHIFT PASS (247 s)
  FLAT TIMING PASS (260 s)
  LEVEL FIGURES FAIL (2 figures failed, 0 problems, 198 s)
  RESET XCHECK PASS
  check_floorplan: 0 failed
  proofs: PASS
  own-checks: FAIL: level-figures

The level figures fail on the boundary skew alone. ``make mbist-gate`` was not
yet among the own checks at that commit and was run by itself on the same
netlists (``MBIST GATE PASS``), and ``make handoff`` wrote its 36 files from
that build in 2.5 minutes.
