MILONGA-DBF design specification
================================

MILONGA-DBF forms one beam of a phased-array receiver from 32 antenna
elements. Every element stream is delayed by its own true time delay in a
Farrow interpolator, multiplied by a complex weight and summed with the
others into one 24-bit complex beam sample every 8 cycles. The subsystem runs
on one 1.125 GHz clock in ASAP7 and holds 16 two-port history macros, which
one controller tests at speed. What is seen at its ports, with every format
and outcome, is fixed in the interface specification. Here we describe how
the design is built to it.

Levels and instances
--------------------

The design is a top level with two hardened partitions. The element tile is
placed four times and the weight-and-sum once.

==============  ============  =====================  =============  ===========  ======  ================================
Level           Module        Instances              Planned cells  Utilization  Chains  Signal layers
==============  ============  =====================  =============  ===========  ======  ================================
element tile    ``dbf_tile``  ``u_tile0`` to         20,000 each    56%          6 each  M1 to M6
                              ``u_tile3``
weight-and-sum  ``dbf_wsum``  ``u_wsum``             24,000         62%          6       M1 to M6
top             ``dbf_top``                          10,000 of its  none stated  4       M1 to M7, with M8 and M9 for
                                                     own                                 power
==============  ============  =====================  =============  ===========  ======  ================================

The planned total is 114,000 cells. Tile k serves element port k, which
carries elements 8k to 8k + 7 as tags 0 to 7. Every partition input goes
straight into a register and every partition output comes straight from one,
so each path between two levels runs from register to register and can be
budgeted on its own. The lane outputs ``y_`` of the tiles go directly to the
input registers of the weight-and-sum, with no register at the top.

Data flow
---------

An element sample enters its tile and is written into the element's history.
The same slot then reads the four-sample window that its delay selects, and
the tile's single Farrow lane interpolates it. The lane is shared by the eight
elements of the tile, one element a cycle, so each element runs at 140.625
MS/s. The four tile lanes arrive at the weight-and-sum in step. There every
sample is multiplied by its element's weight, the four lanes are added and
the eight slots of a frame are accumulated into one beam sample, which leaves
through a register at the top.

The top holds the units that serve all elements alike:

* the frame timer, which follows its own registered copy of port 0's valid
  and tag and counts the beam sample index m
* the ratio accumulator, which advances the common phase P once a frame
* the phase broadcast, which sends the next frame's index, phase and bank to
  every tile with equal latency
* the configuration decoder and commit control, which write the inactive
  configuration bank and schedule the swap
* the MBIST controller, the beam output register and the reset registers

Element tile
~~~~~~~~~~~~

The tile has no timer of its own. Each accepted sample triggers the
interpolation of its element for the current frame. At every frame opening
the tile adopts the frame index, phase and bank that the top broadcast for
that frame, so its history index always equals the top's frame index. The
delay of element e is d = P12 + O_e, with 6 integer and 12 fraction bits. The
integer part I selects the window x(n - I) to x(n - I - 3) and the fraction
mu drives the interpolator, as given in the interface specification, sections
Delay and history and Interpolator.

The Farrow lane computes the sub-filters h1 to h3 from the window and
evaluates the polynomial in power form. Because mu is known several cycles
before the window arrives, the factors g1 to g3 are prepared while the macros
are read, and only one multiply level and one sum follow the sub-filters. A
Horner chain would put three multiply-adds in series and needs about 11
cycles, which the latency budget cannot afford. The parameter
``INTERP_ORDER`` selects the cubic (3) or the parabolic (2) sub-filters. The
parabolic form is the 3-point Lagrange polynomial through x0, x1 and x2 with
its own sub-filters. Dropping h3 from the cubic instead would be off by about
a quarter of full scale near mu = 0.9 and would jump where I steps.

Weight-and-sum
~~~~~~~~~~~~~~

The weight-and-sum follows lane 0. Every cycle it compares lanes 1 to 3 with
lane 0 in valid, slot and bank, and a frame with any difference or any bad
mark is not sent. The lane check is logic rather than an assertion, since
skewed ports are an input fault with a stated outcome. The frames run of the
bench shows that such a frame never leaves and that the clean frames after
it do. Each lane multiplies its sample by
the weight W[k][e] from the bank that the sample's bank bit names, so weights
switch on exactly the same sample as the offsets in the tiles. The 32 weights
of both banks sit in clock-gated registers.

Configuration and swap
~~~~~~~~~~~~~~~~~~~~~~

Offsets, weights and the ratio are double-buffered. Writes go to the inactive
bank, and a commit swaps all three at beam sample M in all 32 elements. The
swap window runs from start(M - 1) to start(M) + 24, and at the next edge
every level copies the live bank into the inactive one, so that the next
update changes only what it writes. The rules for writes and commits that
meet the window are in the interface specification, section Commit. The
decoder sends each tile its own write strobe on a shared ``cfg_`` bus, and
the copy travels on the same bus behind the writes that preceded it, so the
order of copy and writes is kept at every level.

Pipeline and latency
--------------------

The limit is 32 cycles from a sample entering a tile port to the first beam
output that uses it, at zero programmed delay. The worst sample is slot 0,
which waits 7 cycles for slot 7 of its frame. The table counts from the edge
t0 at which slot 0 is accepted. The last column gives the edge at which the
next stage takes the result for slot 7.

.. list-table::
   :header-rows: 1
   :widths: 70 10 20

   * - Stage
     - Cycles
     - Taken at
   * - frame fill (slot 0 to slot 7)
     - 7
     - t0 + 7
   * - tile front (input register, delay add beside the write, read address,
       macro read, capture, window)
     - 6
     - t0 + 13
   * - tile lane (sub-filters, multiply in two stages, sum, output register)
     - 5
     - t0 + 18
   * - weight-and-sum (input register, complex multiply in two stages, lane
       sum, slot accumulate, round and output)
     - 6
     - t0 + 24
   * - top beam output register
     - 1
     - t0 + 25
   * - total
     - 25
     -

The total of 25 cycles leaves 7 of the 32 for stages that timing closure may
add. These register loads agree with the interface specification, section
Timing of a frame (tile output register at t0 + s + 10, weight-and-sum input
at t0 + s + 11, ``beam_`` at t0 + 23, ``m_beam`` at t0 + 24). A stage added
later changes those edges, so it must be entered in both documents and in the
reference model.

The sample is written into its bank during the delay add, and the read comes
two stages later. The read of slot s therefore always follows the write of
slot s, and the write made in the read's cycle belongs to a later slot, which
is another element. This is why a read and a write of one word never meet.

Phase broadcast
~~~~~~~~~~~~~~~

At start(m) the top computes the index (m + 1) mod 64, P12(m + 1) and the
bank of frame m + 1. They travel with ``phase_strobe`` through the same
number of registers to every tile, and each tile adopts them at its next
frame opening. With aligned ports the next opening is 8 edges later, and the
values must be in the tile's staging register by the edge at which the tag 0
enters the tile's input register. This gives
a budget of 8 cycles from port 0's tag 0 reaching the top's copy.

=====================================================  ===========
Register                                               Loads at
=====================================================  ===========
top copy of port 0 valid and tag                       start(m)
compute (index, phase, bank)                           start(m) + 1
channel stages 1 and 2                                 start(m) + 2 and + 3
tile ``phase_`` input register                         start(m) + 4
tile staging register                                  start(m) + 5
=====================================================  ===========

The plan uses 5 of the 8 cycles. The interface specification, section Phase
and ratio, states the rule that follows from this depth (a frame opening at t
adopts the values of the latest start(m) with start(m) <= t - 5), so a stage
added here is seen at the ports by a skewed port and must be entered there
too. If more than three stages were ever added, a second staging register in
each tile would buy a whole frame.

Memories
--------

The element history sits in four ``fakeregfile_64x64`` macros a tile, 16 in
all. Bank b holds the frames with n mod 4 = b, so every window reads each bank
once. The figures below come from the kit's LEF and Liberty. The Liberty has
a typical corner only, so the macro's timing and power are estimates, and the
constraints give the macro twice the cell derate.

===============================  ===========================================
Property                         Value
===============================  ===========================================
organization                     64 words of 64 bits, one write port and one
                                 read port, 64-bit write mask
outline                          8.36 by 28.0 um, signal pins on one long
                                 side (M4), supply stripes on M4 across it
read data                        218 ps after ``rclk``
setup and hold of every input    50 ps and 50 ps, at every corner
clock pin energy                 2.69 pJ a cycle for each of ``rclk`` and
                                 ``wclk`` (about 3.0 mW each at 1.125 GHz)
leakage                          0.13 mW
===============================  ===========================================

The macro sits behind the project's wrapper. Its simulation model is the
project's own as well (two ports, the 64-bit mask, read data one cycle after
the read edge, pins as in the LEF), because the kit's Verilog model has other
ports and ORs the writes. A read and a write of one word in the same cycle
give X in that model, and the testbench asserts that this never happens.

The read data go straight into the functional capture registers. The MBIST
collars add one 2:1 mux on each of the 142 macro inputs and nothing between
the read data and their capture. Functional macro paths must keep at least
40 ps of slack with the collars in place.

Clocks
------

There is one clock, ``clk``, at every level, and no other clock or
asynchronous input. It enters at the centre of the north edge, directly above
the weight-and-sum. Each partition builds its own tree from its ``clk`` pin,
and the top's distribution reaches the five partition pins and the top's own
registers so that the registers at both ends of every boundary path lie
within 30 ps of each other at SS and at FF.

Top distribution
~~~~~~~~~~~~~~~~

The top's distribution is laid out from the floorplan. A root buffer
(BUFx16f) beside the port drives a trunk to a centre buffer in the middle of
the row channel, and from the centre equal arms run to the four tiles. The
global router takes no route across a partition on any layer, M7 included,
even with the block's obstructions and the M7 straps removed (runs/, clock
distribution record), so the trunk cannot drop over the weight-and-sum. It
runs along the north channel to the block's west end, down beside it and back
along the row channel, about 280 um with a BUFx8 repeater every 45 um. The
west end is used because the west region holds few cells.

==============  ==============================================================
Branch          Stages after the root
==============  ==============================================================
tiles           six trunk repeaters and the centre buffer, then west and east
                an arm buffer halfway to the branch point, a branch buffer
                halfway between the pins of T0 and T1 (T2 and T3), and a leaf
                buffer at each pin, about 45 um of wire between stages
weight-and-sum  as many BUFx8 and as much wire as a tile's branch (nine
                buffers and about 415 um): out east along the north channel,
                down into the east region and back, home along the channel,
                then the leaf buffer beside the pin on the block's north edge
==============  ==============================================================

The tile pins stand symmetric about the die's centre (about 45 and 135 um
either side), so the four tile arms are alike by construction. The
weight-and-sum's pin lies beside the port. A leaf on the root would bring it
about 450 ps early at SS, and an arm of the same buffers without the wire
was balanced on estimates that read the trunk's wire 175 ps slower than the
extraction did, which left the block 100 ps late after routing (clock
distribution record). With the same buffers and wire as a tile's branch, the
two err alike, and only the two partitions' own latencies differ, which two
stages of pad cover.

Every leaf drives a trim buffer in front of its partition pin and the head of
one group of the top's registers. The north channel's registers (the beam
output register and the weight bus stages there) hang on the weight-and-sum's
leaf. Every other top register hangs on the leaf of the tile whose stretch of
the die it lies in, so the channel stages of each tile share its arm, the
MBIST controller goes with T0 and the configuration units with T3. The tree
builder makes each group's tree below its head, in clusters of at most 20 um.

Each partition and each group is then balanced to the latest of them as
built. A partition counts at its pin's arrival plus the latency of its port
registers from its timing view (midway between the earliest and the latest of
them at that corner), and a group at the mean arrival of its registers that
end a boundary path. The pad is made of whole BUFx8 stages above a
partition's trim buffer or a group's head, so that it scales from SS to FF as
the arms do, about 24 ps a stage at SS and 15 at FF. A pad of other cells
would not, because the ratio of SS to FF delay is about 1.77 for HB4xp67,
1.68 for BUFx2 and 1.55 for BUFx8, so a pad matched at SS would be 5 to 22 ps
off at FF. The balance aims at the midpoint of the two corners and is checked
again on the legal placement. A trim stage on the routed top then reads the
extracted routing and moves every partition and group toward the median of
all of them, midway between SS and FF, until it is within 3 ps or has no
buffer of its own left to swap: flavour swaps on its trim buffer or head and
its pad, SLVT on a late one, RVT on an early one, 2 to 5 ps a swap at SS. A
tile has only its trim buffer, so a tile can stay several ps off (about 8 ps
in the release build). A swap changes no wire and leaves the
shared trunk and arms alone. The swapped buffers are the only clock buffers
of the top that are not LVT, and since each flavour scales a little
differently from SS to FF, what is left after the trim is reported at each
corner. The flow reports
the skew after the tree and again after routing, at SS and FF, and the flat
timing run measures it at the registers with sign-off's parasitics.

Every partition pin is driven by a BUFx8 beside it, and the views are written
at that buffer's edge (15 ps of transition at SS, 12 at TT, 10 at FF), one
corner a session.

Partition trees
~~~~~~~~~~~~~~~

In the tile the macro clock pins (``rclk``, ``wclk``) take an early branch
of their own from the clock pin (see Macro pin hold below). The port
registers, the registers at the partition's end of every path to or from a
port, stay in the shared tree. A branch of their own from the pin would cost
about 12 ps of setup at SS and 7 ps of hold at FF to OCV on the internal paths
that touch them, and in the tile it must never start below the earliest
register that launches a macro input. Their spread about the level's mean
comes from the tree builder and is recorded for each build. The top
balances to the middle of that spread rather than to the mean of all
registers, which in the weight-and-sum lies about 8 ps below it.

Clock gates sit behind the wrapper ``dbf_clock_gate`` (an ICG cell) on three
kinds of load:

* the configuration banks (offsets, weights and ratio), which change only on a
  write or a copy
* the MBIST controller, which is idle outside a run
* each macro's write clock, since a bank is written in 8 of every 32 cycles

The datapath runs ungated. Every gate's enable includes the registered reset,
so a synchronous reset always reaches the flops behind it, and the
four-state reset simulation checks that no control output is unknown after
reset. The test enable of every gate is ``scan_en``.

Macro pin hold
~~~~~~~~~~~~~~

Every macro input needs 50 ps of hold at every corner, on top of the 8 ps hold
uncertainty. Met by delay cells alone, that is about five hold buffers on each
of the 142 inputs, 710 a macro and 2,840 a tile, and they would crowd the pin
strip. Instead the macro clock pins are clocked ahead of the registers that
launch their inputs. The functional macro paths must keep 40 ps of setup and
of hold slack at SS and at FF, because the macro has only a typical view and
its hold time and clock-to-output at FF are estimates.

A lead made of clock delay shrinks at FF with every other delay, so it is set
for FF. The shortest launch path into a macro pin (clock-to-output of the
launch register, one gate and the wire) takes about 53 ps at FF, and
40 = lead + 53 - 50 - 8 gives a lead of at least 45 ps at FF on every pin.
The tile's tree builds it by structure rather than from the nets of the
register tree: the macro clocks take a branch of their own from the tile's
clock pin (a root buffer, then one buffer beside each pin, and for ``wclk``
the write clock gate), while the register tree gets whole buffer stages in
front of its root until every macro pin leads its earliest launch register by
55 ps at FF. At SS the same stages give about 100 ps. The inputs have over
400 ps of setup slack, so the early clock costs them nothing that matters,
and the read data, launched early, keep more than 100 ps of hold at FF. The
remaining hold buffers stay in the strip and count in the tile's cell and
area budget, and their number is recorded in runs/. The extra stages add to
the tile's insertion delay, which the top's tree balances like the rest.

The strip in front of each macro's pins is 8 um wide, which is 224 um² along
the 28 um pin side. It holds the 142 collar muxes (AO22, 0.13 um² each) and
64 capture registers (SDFH, 0.36 um² each), about 42 um² or 19% of the
strip, and leaves the rest for the remaining hold buffers and the read
address drivers.

Reset
-----

``rst_n`` is active low and synchronous. It is registered once at the top and
once more at the input of each partition and of the top's own logic, so the
whole subsystem enters and leaves reset at the same edge, two edges after the
port. The minimum length is 4 edges low. Every register that decides a valid,
a frame or a state is reset. Data registers need no reset, since no output
uses them before a valid that the reset has cleared, and the history reads as
zero until it has been written (the fill rule of the interface specification,
section Delay and history).

Modes
-----

The block is timed in three modes at the slow corner (SS, 0.63 V, 100 C) and
the fast corner (FF), setup and hold at both, with 5% OCV and extracted
parasitics. The clock uncertainty is 25 ps for setup and 8 ps for hold in
every mode.

=======  ========  ==============================================  ==================================================
Mode     Period    Case analysis                                   What it times
=======  ========  ==============================================  ==================================================
func     0.889 ns  ``scan_en`` = 0, the tiles' MBIST active        functional paths, with the macro inputs on the
                   registers = 0                                   functional side of the collar alone
mbist    0.889 ns  ``scan_en`` = 0                                 both sides of every collar mux, and the switch
                                                                   into a run in one cycle
shift    4.0 ns    none                                            scan shift, and ``scan_en`` as an input with 0 and
                                                                   480 ps of delay, so the change between shift and
                                                                   capture is checked for setup and hold
=======  ========  ==============================================  ==================================================

The active registers are left free in mbist because holding them there would
time the switch into a run only at 4 ns. The timer does not carry a constant
through a register, so the constant in func must sit on the output of the
tiles' active registers, which drive the collar selects, and not on the tile
pin ``bist_active`` in front of them. After scan replacement such a register
is an SDFH with only an inverted output, so the constraint finds it by query
and sets the value that its output carries.

Memory BIST
-----------

One controller in the top's west region runs March C- (10 operations a word,
one read or one write an edge) and a mask pass (5 operations a word) with a
solid and a checkerboard background on all 16 macros in parallel at
1.125 GHz. It sends each tile a narrow command through equal register stages
in the channel.

=====================  =====  =======================================================
Tile port              Width  Use
=====================  =====  =======================================================
``bist_active``        1      MBIST owns the macros (collar select)
``bist_write``         2      write in this cycle, upper and lower half enable
``bist_read``          1      read in this cycle
``bist_addr``          6      word address
``bist_invert``        2      upper and lower half are the inverted background
``bist_checker``       1      background is the checkerboard
``bist_fail``          4      sticky compare fail, one bit per bank (out)
=====================  =====  =======================================================

The collars in the tile expand the background to 64 bits, each half with
its own polarity, and in a test the mask pins take the two write bits in
place of constant ones, so each macro input still has exactly one collar
mux. The mask pass writes one half of each word with the inverted background
on all data pins and reads the whole word back, so a mask pin stuck enabled
changes the half that must hold (the interface specification gives the
operations). March C- alone could not see such a fault, because every one
of its writes enables the whole word, and in use it would corrupt one bit of
sample n at every write of sample n + 4.

The compare follows the functional capture registers, and a sticky fail bit
per macro returns to the top. ``mbist_done`` rises only after the compare of
the last read (word 63 in the upper-half element of the mask pass) has come
back, and ``mbist_fail`` is the OR of the 16 fail bits. Each background
takes 960 edges (640 for March C- and 320 for the mask pass) and both take
1,920. With the command and return stages and a margin of 8 edges,
``mbist_done`` is first seen 1,939 edges after the start. The beam output
stays invalid from the start of a run, and a reset is needed before
functional use.

From release 1.2 the controller can run again without a reset. Once a run
has ended, a rising start (low at the edge before) clears the whole
sequencer (background, element, address, step and drain count) and both
results, and runs the full test again, so the rerun's ``mbist_done`` also
comes 1,939 edges after its start. A start that is held high across the end
of a run does not restart it, because the controller keeps the start
request of the edge before in one more register. Both start registers run
on the ungated clock, so the controller's clock gate, closed while it is
done, cannot hide a rising start. The tiles' fail bits are
not cleared, so after a failing run every rerun reports a fault until a
reset. The interface specification gives the exact edges.

The rerun is built as a functional ECO on the routed top of release 1.1, so
that the signed-off partitions and the top's placement stay as they are. The
frozen RTL and flow still rebuild release 1.1, and the change is a patch of
the controller and its tests that the build applies to a copy. In the
database each changed register keeps its logic cone and takes the change at
its D pin: the 20 registers that a start clears get an AND with the
inverted clear, ``running`` an OR with the clear, and the clock gate's
enable an OR with it too. The clear is the new start condition, from one
inverter, an AO21 and a three-input AND and NAND. With the new flop this is
26 gates and one scan flop, placed in free sites next to the controller in
the west region, and the flop is stitched into top chain 31 after the start
request register. Sign-off proves the database equal to the patched RTL's
synthesis and holds the rest of the layout to the released one.

Scan
----

There are 34 chains, each inside one level.

==============  ========================  ======  =============================
Level           Chains                    Count   Flops at 800 a chain, at most
==============  ========================  ======  =============================
tile k          6k to 6k + 5              6 each  4,800 each
weight-and-sum  24 to 29                  6       4,800
top             30 to 33                  4       3,200
==============  ========================  ======  =============================

The limits are 40 chains of at most 800 flops, which leaves room for six
more chains. A
chain of 800 flops shifts in 3.2 us at 250 MHz. The scan ports stand in the
RTL with their outputs tied low and are listed as inserted. After synthesis
every flop is replaced by SDFH, which has only an inverted output, so the
chains invert on some stages and patterns are loaded accordingly. Chains are
stitched by location after global placement. Clock gates take ``scan_en`` on
their test enable, and the reset is synchronous, so no reset bypass is needed.

``scan_en`` is held at 0 by case analysis in func and mbist. In shift it is
timed as an input, like the other test ports, because the change from shift
to capture would otherwise go unchecked. Its minimum delay of 0 makes hold
the binding check there, and the flow adds delay on the enable's tree where
it needs it.

Threshold voltages
------------------

Flops and clock buffers are LVT, which keeps the clock tree and the hold
margins alike at both corners. SLVT is used only where setup needs it, which we
expect mostly in the multipliers of the Farrow lanes and the weight-and-sum,
and it stays at most 32% of the cells at every level. LVT is unrestricted.

Power grid and IR drop
----------------------

Partitions have M1 and M2 rails and M5 and M6 straps, with M5 straps across
each macro to reach its M4 supply stripes, and their supply pins on M6. The
top joins them with M7 straps and carries an M8 and M9 mesh. The top is fed at
bump sites on a 40 um grid, which stand for the chip's bumps. Each site feeds
the M9 strap segments under a 16 um pad, not a single point, because single
feed points on that grid would take about 2.2% in the top alone.

The drops of the two levels add, so the limit of 3% per rail is shared out.

==============  ==================
Part            Static drop, rail
==============  ==================
partition       1%
top             2%
sum             3% (the limit)
==============  ==================

The split is checked against a measured tile before RTL freeze. The IR runs
count each macro at its Liberty power under the workload's activity, with no
added power. The clock pins give about 3.0 mW for ``rclk``, which runs every
cycle, and 0.76 mW for the gated ``wclk``, which runs in one cycle of four.
That is about 3.8 mW a macro, not less than the 3 mW that the requirements
assume.

Floorplan
---------

The die is about 3:1, with the four tiles in a row along the south edge and
T0 at the west. T0 and T1 are placed R0 and T2 and T3 mirrored (MY), so that
the lane outputs of every tile face the weight-and-sum. The north row holds
the weight-and-sum at its centre, a top region to the west and one to the
east. A channel of at most 10 um runs between the rows, and narrow channels
along the die edges hold the port buffers.

::

            clk, m_beam (north centre)       s_cfg, rst_n
   +------+-------------------------------------+-------+
   | West |  weight-and-sum u_wsum              | East  |
   | MBIST|  200 x 27 um                        | cfg   |
   | test |                                     | timer |
   | bufs |                                     | ratio |
   +------+-------------------------------------+-------+
   |  channel (at most 10 um): phase, cfg, MBIST buses   |
   +------------+------------+------------+------------+
   |  u_tile0   |  u_tile1   |  u_tile2   |  u_tile3   |
   |  R0        |  R0        |  MY        |  MY        |
   |  85 x 80   |            |            |            |
   +------------+------------+------------+------------+
     s_elem0      s_elem1      s_elem2      s_elem3    (south)

   test pins on the west edge, in chain order

The west region holds the MBIST controller and the test port buffers, and the
east region holds the configuration decoder, the commit control, the frame
timer and the ratio accumulator. The channel carries the phase, configuration
and MBIST buses with their register stages, and the lane outputs cross it from
each tile's output register straight to the weight-and-sum's input register.
The tiles abut, and the top routes over partitions only on M7, which is
vertical. Every east-west route of the top therefore runs in the channel or in
an edge channel, and every tile pin except ``elem_`` sits on the tile's north
edge.

Inside a tile (R0) two macros stand at the west edge, mirrored, and two at the
east edge, with their pins facing the centre behind the 8 um strip. The write
logic lies to the south, the window and the Farrow lane in the middle, and the
output register to the north, under the ``y_`` pins in the east part of the
north edge.

::

   north edge:  test  bist  rst_n,cfg  clk  phase      y_ (east part)
   +--------------------------------------------------------------+
   |                     output register                          |
   | +----+ strip                                     strip +----+|
   | | M  |  |         window and Farrow lane            |  | M  ||
   | +----+  |                                           |  +----+|
   | +----+  |                                           |  +----+|
   | | M  |  |                                           |  | M  ||
   | +----+                                                 +----+|
   |                       write logic                            |
   +--------------------------------------------------------------+
   south edge:                elem_ pins (middle)

Sizes
~~~~~

The sizes come from the planning estimate of 0.14 um² a cell. Utilization is
the area of cells and macros over the core area. The real outline is fixed at
RTL freeze from the measured synthesis areas at the same utilizations (see
RTL freeze below).

==================================  ===========  ==================
Item                                Tile         Weight-and-sum
==================================  ===========  ==================
cells at 0.14 um²                   2,800 um²    3,360 um²
macros (four of 8.36 by 28 um)      936 um²
cells and macros                    3,736 um²    3,360 um²
core at 56% and 62%                 6,670 um²    5,420 um²
planned outline                     85 by 80 um  200 by 27 um
==================================  ===========  ==================

At 200 by 25 um the weight-and-sum would be at 67%, which is why its height
is 27 um. In the tile the two stacked macros take 56 um of the 80 um height,
and each side column (8.4 um of macro and the 8 um strip) leaves about 52 um
of width for the lane.

The die follows from these.

==========  ============================================================  =======
Direction   Parts                                                         Total
==========  ============================================================  =======
width       four tiles of 85 um, and 10 um edge channels at west and      360 um
            east
height      80 um of tile, the 10 um channel, 27 um of north row, and     122 um
            about 2.5 um edge channels at south and north
==========  ============================================================  =======

That is 2.95 to 1.

Each top region is then (340 - 200) / 2 = 70 um wide, 1,890 um² each. The
top's own 10,000 cells (1,400 um²) fit in the two regions with room to spare,
and the channel adds 3,400 um² for the bus stages and the clock tree. At its
busiest point, beside T3, the channel carries about 180 signals east to west
(the phase and configuration buses of three tiles, the MBIST bus and test
chains of T3, and the copy of port 0). The 10 um channel has 208 M4 tracks and
156 M6 tracks, so the signals take about half of those two layers.

With these sizes the weight-and-sum spans 80 to 280 um, so the ``y_``
groups of T0 and T3 lie only partly under its west and east ends. Those two
lanes take a short jog in the channel, well inside their budget.

Spare cells
-----------

From release 1.4 every level carries clusters of spare cells, so that a fault
found late can be fixed by changing metal layers only. They are added as a
base-layer ECO on each level's released routed database (the tile's run T11,
the weight-and-sum's run W13 and release 1.3's top), and the top with spares
is built on the partitions with spares. Every copy of the tile carries the
same spares, so a fix in the tile applies to all four copies.

A cluster holds 13 LVT spares and the tie cells of the rows it uses:

=================  =====  ==================================================
Cell               Count  Typical use
=================  =====  ==================================================
``SDFHx1``         2      a register (the design's scan flop), stitched into
                          its level's chain by metal (``DFFHQNx1`` in the
                          weight-and-sum)
``NAND2xp5``       2      small functions
``NOR2xp33``       2      small functions
``AOI22xp5``       1      two-level functions
``OAI22xp5``       1      two-level functions
``AO22x1``         1      a 2:1 select, with an inverter
``XOR2xp5``        1      compare and parity
``INVx2``          2
``BUFx4``          1      a repeater, or the edge into a partition pin
``TIELOx1``        a row  ties the inputs of the spares in its row
=================  =====  ==================================================

The clusters stand on a grid over each level's registers. The stage takes
the bounding box of the level's flops, divides it into as many columns and
rows as keep the pitch within a limit (20.5 um in the tile and the top, 15.5
um in the weight-and-sum, whose clusters spread wider), and gives every grid
cell that holds flops one cluster. The cluster's point is the middle of those
flops' spread along both diagonals, which is the point nearest to the
farthest of them in Manhattan distance. The limit is that every register lies
within 20 um of a cluster's centre (the middle of the cluster's cells), and
the level figures fail over it. With the released databases this gives 16
clusters in the tile (a 4 by 4 grid), 44 in the weight-and-sum (15 by 3) and
27 in the top (the cells of a 16 by 3 grid that hold registers).

The spares take the sites of fillers. The two spare flops go first, because
their own M2 shapes cover most of the cell's M2 tracks and must stay clear
of the released wires by the layer's end-of-line spacing (31 nm). They take
the site, within 40 rows of the cluster's point (120 in the weight-and-sum),
that is nearest to the farthest register of the grid cell. The other spares
gather round the flops in the rows within a reach of their row (four rows
either side in the tile and the top, twelve in the weight-and-sum), nearest
first, on fillers under which at least two M2 tracks (one in the
weight-and-sum) are clear for a via, since their pins are reached from M2. No
placed cell moves.

The weight-and-sum has only about 16 sites in all with the five clear M2
tracks that ``SDFHx1`` needs, so its spare flops are ``DFFHQNx1``, whose M2
takes two tracks. A fix that uses one there has a register outside the scan
chains, unless it adds a select in front from the cluster's ``AO22x1``.

Spares are named ``spare_NN_KIND_I`` (``spare_07_sdfh_1``, for example), the
tie cells ``spare_NN_tielo_R`` and their nets ``spare_NN_low_R``, with NN
the cluster and R the row within it. Every spare input is tied low by the tie
cell of its row, and every output is left open. The spare flops have their
clock, data, scan input and scan enable tied (clock and data on a
``DFFHQNx1``), so they are no clock sinks and
in no chain until a fix connects them. The scan shift simulation and the
floorplan check set apart the ``spare_*`` flops whose clock, scan input and
scan enable are tied, report how many there are, and still fail on any other
flop outside a chain. Spares and tie cells are marked dont_touch, so that
later repair leaves them alone; a fix clears dont_touch on the spares that it
uses and sets it again, since OpenROAD refuses to connect a pin of a
dont_touch instance. Spares serve no function yet, so the level figures count
them apart and the cell target is judged on the function's cells.

The tie nets are the only new wiring, on M2 to M4. The plan named M2 and
M3, but in trial routing of the tile the tie nets were left with one to three
violations after three passes on M2 and M3 against none after two attempts
with M4 (horizontal, above the held M2 wires) as well. The detailed router on a
routed database rips up and reroutes neighbouring nets, so the tie nets are
routed in a scratch session from the DEF in which every other net is held as
special wiring with its exact shapes (its vias' metal as wires too), and
their wiring is copied into the database. The router keeps no corner
spacing to held wires, so the spliced database is checked once more with the
detailed router's rule check, in which every net is a plain one. Where the
router or that check leaves a violation at a spare or a tie net, the spares
involved are placed again away from the site and the stage is repeated, at
most twelve times, the last attempt writing what is left for sign-off to
list. In the weight-and-sum, placing the spares again only moved the check's
corner-spacing markers. There a marker between a tie wire and a released wire
becomes an obstruction on its layer, the marker grown by the corner spacing
(20 nm), and the next attempt's scratch router routes the tie wires round it
with the spares where they were. A marker on M2 over a spare, where an
obstruction could take the access to its pins, or one that recurs at an
obstruction, still has its spares placed again. The goal is that no
released net changes its wire. Sign-off counts a new net as rerouted, so
each configuration's goal allows the tie nets alone, and the floorplan check
compares every released net's wire with the released database.

A later fix that clocks a spare flop adds its clock pin and wire (about 1.2
to 2 fF) to a clock leaf, which delays every sink on that leaf by about 0.8
to 2.6 ps at SS. It may use only a leaf whose sinks keep at least 5 ps of
setup and hold slack at SS and FF, and the level is signed off again. The
spare flops are not clocked now, because that would change the partitions'
released trees, whose port paths close at +1.0 ps (tile setup) and +1.3 ps
(weight-and-sum hold).

Timing budgets
--------------

Boundary paths
~~~~~~~~~~~~~~

Every path between two levels runs from a register in one to a register in
the other. Of the 864 ps that remain after the setup uncertainty, each
partition keeps 150 ps on its side. The reserve is derived from the built
design, and the top route gets what is left.

=================================================  ======
Part                                               ps
=================================================  ======
clock period                                       889
setup uncertainty                                  25
left for the path                                  864
launching partition (clock to output, to the pin)  150
capturing partition (pin to register, setup)       150
reserve, as measured at SS                         121.8
top route, what is left                            442.2
=================================================  ======

The reserve holds three parts, each taken at SS from the flat timing of the
final layouts with sign-off's parasitics, over the boundary paths of func,
mbist and shift. The figures are those of release 1.3's top (run E4):

=====================================================  ========
Part of the reserve                                    ps
=====================================================  ========
clock skew at the boundary registers, the limit        30
OCV, 5% of the longest unshared clock path (1,316.7)   65.8
error of the partitions' timing views, optimistic      26.0
reserve                                                121.8
=====================================================  ========

The unshared clock path is the sum of both ends' clock paths after the last
pin that they share, over every boundary path. The longest runs from a
stage of the top's weight write bus (``u_weight_data``) to the
weight-and-sum's ``u_weights`` registers (655.2 and 661.5 ps, with 29.0 ps
shared at the root). The view error is the top's slack on the views less the
flat slack of the same boundary path, and only the side where the views see
more slack counts. In release 1.2 it was 58.1 ps, on the MBIST command input
``bist_read`` of tile 3, whose net reached the pin with a 165 ps edge. With
every partition input at most 40 ps (see Partition input edges) it is
26.0 ps, on the phase input ``phase_value[9]`` of tile 0 in shift, close to
the 25 ps expected.

The top route is the top's part of a path launched in a partition, from the
output of the partition's last cell to the input of the receiving
partition's first cell or to the top register's data pin. It includes the
partitions' short port wires. The longest is 108.1 ps at SS, from tile 0's
``bist_fail`` output to the top's fail return register, well within the
442.2 ps.

On a path that a top register launches into a partition, only the capturing
partition's 150 ps and the reserve lie outside the top, so the top's part
(from the register's clock pin, through its clock to output and the route, to
the partition's first cell) may take 864 - 150 - 121.8 = 592.2 ps. The
longest is 402.5 ps at SS, from the reset stage ``reset_partition_n`` into
tile 1, up from 308.0 ps in release 1.2, since that reset now runs through
its own buffer chain.

The hold side asks a minimum data delay (from the launching clock pin to the
capturing data pin) of every boundary path, taken from that path's own clock
paths. At FF it is the skew limit, 5% of the clock path that the path's two
ends do not share, and the hold uncertainty. The unshared part is taken
from the path's clock paths as the hold check times them (launch early,
capture late), from the last pin that both pass. The beam paths from the
weight-and-sum into the top's ``m_beam`` registers, for example, share 234 ps
of clock and need about 54 ps, while a tile-to-weight-and-sum path shares only
the root and needs up to 75.6 ps. The same rule applies at SS. The
boundary paths are dumped in func, mbist and shift, and the level figures
judge the union of the three modes, since some paths (``bist_active``) exist
only in mbist and shift. A path under its own minimum is padded in the top.

In release 1.2, 20 of the 510 boundary paths were under their own minimum at
FF, all ``beam_`` paths into ``m_beam_tdata[22]`` to ``[46]``, 0.2 to 3.2 ps
short with at least +8.9 ps of flat hold slack, and none at SS (with one
minimum of 77.7 ps, 119 were listed). The timing ECO put an HB1xp67 in front
of each of the 20 registers. On release 1.3's top the minima are 53.6 to
75.6 ps at FF and 64.0 to 100.0 ps at SS, no path is under its own, and the
shortest path at FF has 54.8 ps against its 54.5 ps. The worst boundary hold
slack in flat timing is +13.5 ps at FF.

The reserve at FF is measured the same way, with the views' setup error at
FF: 30 + 39.9 + 14.0 = 83.9 ps, which leaves 480.1 ps for the top route at
FF against the 76.7 ps measured.

The views are written from the routed partitions without a driving cell on
the clock port, which alone would add 25 ps to every arc, with the transition
of the BUFx8 that drives each partition pin (15 ps at SS, 12 at TT, 10 at
FF), one corner a session, on the partition's sign-off parasitics read as
SPEF.

The measured skew is 26.5 ps at SS and 16.6 ps at FF, within its limit.
The paths between the weight-and-sum or the north channel and the tiles
share only the root (review row E1), which is why the unshared path is so
long. A clock pin on the weight-and-sum's south edge fed from the centre
would cut it to the arms, but needs the partition rebuilt. The flat timing
run across both levels with extracted parasitics is the final judge. Every
partition port gets the delays that follow from the 150 ps.

=====================  =========  =========
Partition port         Max delay  Min delay
=====================  =========  =========
every input            714 ps     0
every output           714 ps     0
=====================  =========  =========

Port budgets count from the mean clock arrival at the registers, so the
insertion delay of a tree is not part of them.

Partition input edges
~~~~~~~~~~~~~~~~~~~~~

A partition's timing view gives each input pin one setup and hold value, and
it was written with the edge that the partition was closed with. Every
partition input drives a BUFx4 first, which saw 15 to 23 ps at SS. A slower
edge at the pin slows that first cell, and the view does not see it. In
release 1.2 long top nets reached the tiles' inputs with 117 to 336 ps at SS
(``cfg_wr`` of tile 0 above the kit's 320 ps, and the scan inputs of tiles 2
and 3 higher still), and the views' error rose with that edge.

Every partition input pin, clock pins aside, therefore gets at most 40 ps of
transition at SS in flat timing with sign-off's parasitics, in func, mbist
and shift, and never more than the kit's maximum at SS or FF. That is about
twice the closing edge. In the kit's SS table of BUFx4 at its smallest load
(2.88 fF) the delay grows by 10.6 ps (fall) from a 5 ps to a 40 ps input edge,
against 20.8 ps at 80 ps and 54.2 ps at 320 ps. About 15 ps of view error
remains at a sharp edge from the views' other simplifications, so the error
is expected near 25 ps at 40 ps and the reserve near
30 + 65.7 + 25 = 121 ps.

Both rules were met by a timing ECO on release 1.2's routed top (release
1.3). A pin whose edge is slower than 36 ps at SS gets a BUFx4 in a free site
beside it, and a net longer than 40 um also gets one beside its driver and
repeaters at most 90 um apart, so that no buffer input is slow either. The
first round works from sign-off's extraction of release 1.2's top, a
second one mends the pins whose edge the first round's routing made slower,
and a third adds the hold pads (see Boundary paths).
No placed cell moves, no partition changes, and the clock tree is not
touched. Release 1.3's top has 165 such buffers (run E4). Every partition
input pin is at most 35.3 ps at SS and 22.2 ps at FF in every mode, the worst
being ``scan_in[2]`` of the weight-and-sum, which kept its own input buffer.
The tiles' port registers are clocked 2.0 to 5.7 ps later at SS than in
release 1.2, so the boundary skew rose from 20.3 to 26.5 ps at SS (16.6 ps at
FF), still within the 30 ps limit. The clock nets to the tiles' pins kept
their wires, so we take the cause to be coupling to the new wires along the
row channel, which has not been proved.

Top ports
~~~~~~~~~

The external delays of the top ports hold in every mode, and every minimum is
0. Like the partitions' port delays they count from the mean clock arrival at
the top's registers, so the insertion delay of the top's distribution is not
part of them, and chip integration sees it in the hand-off timing models. The
time left inside follows from the period and the setup uncertainty.

The derate is not part of that count, though. Sign-off times every port with
5% OCV against the registers' mean arrival, so the early derate on a
capturing register's clock (or the late one on a launching register's) takes
5% of that register's insertion from the time left inside. The boundary
registers' insertion reaches 691 ps at SS and 421 ps at FF, so each top port
gives up to 35 ps of its setup budget at SS, and each input needs up to 21 ps
more data delay than the register's hold at FF.

=================  ========  ============  ==================================================
Interface          External  Left inside   Covers
=================  ========  ============  ==================================================
south elements     320 ps    544 ps        top buffer, route, the tile's input stage
                                           (150 ps) and the derate (35 ps), so 359 ps for
                                           buffer and route
configuration      400 ps    464 ps        the top's input registers of ``s_cfg`` and
                                           ``rst_n`` in the east region, and the derate
beam output        440 ps    424 ps        ``m_beam`` register, buffer and route to the pin,
                                           and the derate
test               480 ps    384 ps        test port buffers, the derate, and for the tile
                                           chains the route to the tile's pins (199 ps with
                                           the tile's 150 ps and 35 ps of derate)
=================  ========  ============  ==================================================

Two routes are long for their budget. The top's copy of port 0's valid and tag
runs from below T0 over the tile and along the channel to the frame timer in
the east region, about 330 um in the 359 ps of the south ports. The chains of
T3 run about 300 um from the west edge in 199 ps, and this holds in func and
mbist too, because the scan cell's check on its scan input has a default arc
that ``scan_en`` = 0 does not switch off.

Other budgets
~~~~~~~~~~~~~

===================================  ======  =======
Budget                               Plan    Limit
===================================  ======  =======
latency, tile port to beam sample    25      32
phase broadcast, cycles              5       7
top route on a boundary path, ps     108.1   442.2
static IR drop, partition + top      1 + 2%  3%
MBIST run, edges                     1,939
SLVT share of cells                          32%
===================================  ======  =======

Interpolator order
------------------

``INTERP_ORDER`` is cubic unless the tile's trial synthesis exceeds 20,000
cells, in which case it is parabolic. The rule is a plain threshold on the
tile's measured cell count, which is recorded in runs/ with the first
synthesis. Both orders keep the same pipeline, so throughput and latency do
not change with the choice. The error of each order against the ideal delayed
tone comes from the reference model's checks (``make model``), which also
show that the parabolic form stays continuous where I steps.

Verification
------------

The reference model in model/ is bit-exact at the ports and follows the
interface specification. Its own checks run with ``make model``. The
self-checking top-level testbench is written from the interface specification
and compares every beam sample with the model's result for the same stimulus.

============  =======================================================================
Run           What it checks
============  =======================================================================
workload      sustained frames with configuration traffic, one beam sample every 8
              cycles (``FIGURE beam_interval_cycles``), and the activity for power
latency       zero programmed delay, slot 0 to its beam sample
              (``FIGURE latency_cycles``, limit 32)
commit        commit(M) lands on beam sample M in all 32 elements, d = 0, 1, 2,
              2^15 - 1 and 2^15, back-to-back commits, a partial update followed by
              empty commits, writes at both ends of the swap window, a repeated
              commit during a swap, and a pause before frame M
packets       malformed, truncated and overlong packets, a reset inside a packet, and
              the word with ``tlast`` that a source sends after reset
reset         reset at its minimum length at each of the 8 tag phases in mid-traffic,
              from random memory, and a transfer at the first accepting edge
frames        a gap, a repeated tag, a skewed port, a lost tag 0 and its recovery,
              and a short frame
mbist         a full run of March C- and the mask pass with done and fail, the beam
              output stopped, and a reset back into functional use
mbist_fault   the same run with a memory fault in two macros of the macro model
              (``+memory_fault=1`` a stuck read bit, ``2`` a mask pin stuck enabled,
              ``3`` a mask pin stuck disabled), ``mbist_fail`` high with done
mbist_rerun   (ECO only) reruns after a clean run and after a failing run, starts at
              t + 1937 and t + 1938, a start held across the end of a run, a reset
              in a rerun and a start in reset, a memory fault that appears after a
              clean run, and traffic during and after the reruns
============  =======================================================================

The ECO's configuration runs the patched bench, in which the mbist run's
start after done is a rerun and the new run mbist_rerun is added; its fault
patches must make mbist_rerun fail when a rerun clears only done and fail
(review row H2) or takes a start that was already high (H1).

Three planted faults in every macro (a stuck bit at word 63, a mask pin stuck
enabled and one stuck disabled) are listed in the top's sign-off
configuration, and the mbist run must catch each of them. The project's
own scripts add a four-state reset simulation in Icarus from all-X at the
minimum reset length, a scan shift simulation through every chain, and flat
timing across both levels. The ``signoff`` command judges each partition and
the top, and the design is signed off when every level passes it and those
scripts pass.

RTL freeze
----------

The RTL is frozen at commit 7727614, the last change to ``rtl/``. From then
on an RTL change needs a reason from a report, a review row or a failing
test, and CI keeps checking line and branch coverage against the 90% target.
One change has been made since, for review row S5: the self-test's mask pass
(commit f36a08c, with the write enable taken from the registered halves in
cf755b4, so that every tile input still goes straight to a register). It
widens the tile ports ``bist_write`` and ``bist_invert`` to two bits and adds
no cell to the macro inputs. Every level
was rebuilt from it on the outline below. Release 1.2 changes the self-test
controller again, but as a functional ECO: ``rtl/`` keeps release 1.1's RTL,
and the change is a patch that the build applies to a copy (see Memory
self-test). Release 1.3 changes no RTL: its timing ECO adds buffers and
delay cells to release 1.2's routed top (see Timing budgets).

The outline below is what the frozen netlists give at the utilization
targets, with the die 3:1 and the channels of the top under 10 um. It is fixed
in the flow (``CORE_SIZE`` of each partition), so a later netlist no longer
moves it, and the floorplan check fails a die of any other size.

==========================  ===================  ==================  =============
Level                       Cells and macros     Core at target      Die (um)
==========================  ===================  ==================  =============
``dbf_tile``                2,253 + 936 um²      82.728 by 69.120    84.888 by
                                                 um, 55.8%           71.280
``dbf_wsum``                4,620 um²            234.846 by 31.860   237.006 by
                                                 um, 61.7%           34.020
``dbf_top``                 four tiles, the      channels 2.70 at    359.964 by
                            weight-and-sum and   the edges, 9.72     120.420,
                            582 um² of its own   between the rows,   2.99:1
                                                 5.0 between tiles
==========================  ===================  ==================  =============

The tile's core keeps the aspect of 1.2 that puts the die at 3:1 (run record
"Partition outlines for a 3:1 die"). The weight-and-sum's width follows its
lanes, each above its tile.

