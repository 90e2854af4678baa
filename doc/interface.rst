MILONGA-DBF interface
=====================

MILONGA-DBF forms one beam from 32 antenna elements. Every element stream is
delayed by its own true time delay with a Lagrange interpolator, parabolic
in the delivered design, multiplied by a complex weight and summed into one
beam sample per frame of 8 cycles. This page gives what is seen at the ports of the subsystem and of its
two partitions, in enough detail to build a bit-exact model and a testbench
from it. Sizes, floorplan and timing budgets are in the design specification.

All logic runs on the rising edge of ``clk`` (1.125 GHz). An *edge* below
means a rising edge of ``clk``, and edges are counted from any fixed origin.
A transfer on a port *is accepted at edge t* when the port's valid is high at
edge t and the logic behind the port is out of reset (see Reset).

Ports
-----

Top level (``dbf_top``)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  =================================================
Port                   Width  Dir  Use
=====================  =====  ===  =================================================
``clk``                1      in   core clock
``rst_n``              1      in   reset, active low, synchronous to ``clk``
``s_elem{k}_tdata``    32     in   element sample of port k (k = 0 to 3)
``s_elem{k}_tid``      3      in   element tag of port k
``s_elem{k}_tvalid``   1      in   sample valid of port k
``s_cfg_tdata``        32     in   configuration word
``s_cfg_tvalid``       1      in   configuration word valid
``s_cfg_tlast``        1      in   last word of a configuration packet
``m_beam_tdata``       48     out  beam sample, I in [23:0], Q in [47:24]
``m_beam_tvalid``      1      out  beam sample valid, high for one cycle
``mbist_start``        1      in   starts the memory self-test
``mbist_done``         1      out  memory self-test has finished
``mbist_fail``         1      out  memory self-test found a fault
``scan_en``            1      in   scan shift enable
``scan_in``            34     in   scan chain inputs
``scan_out``           34     out  scan chain outputs (tied low in the RTL)
=====================  =====  ===  =================================================

No port has backpressure. The receiver of ``m_beam`` must take every beam
sample in the cycle in which it is offered.

Element tile (``dbf_tile``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition input goes straight into a register and every partition
output comes straight from one.

=====================  =====  ===  =================================================
Port                   Width  Dir  Use
=====================  =====  ===  =================================================
``clk``, ``rst_n``     1      in   clock, and reset registered once at the top
``elem_tdata``         32     in   element sample from top port k
``elem_tid``           3      in   element tag
``elem_tvalid``        1      in   sample valid
``phase_index``        6      in   frame index of the next frame
``phase_value``        17     in   common phase P of the next frame, 5.12 format
``phase_bank``         1      in   live configuration bank of the next frame
``phase_strobe``       1      in   the three phase fields are valid
``cfg_wr``             1      in   offset write strobe for this tile
``cfg_addr``           3      in   element of the tile (the tag)
``cfg_data``           17     in   offset, 5.12 format
``cfg_bank``           1      in   bank written, or bank copied from
``cfg_copy``           1      in   copy bank ``cfg_bank`` into the other bank
``bist_active``        1      in   MBIST owns the macros
``bist_write``         2      in   MBIST write in this cycle, upper and lower half
``bist_read``          1      in   MBIST read in this cycle
``bist_addr``          6      in   MBIST word address
``bist_invert``        2      in   upper and lower half are the inverted background
``bist_checker``       1      in   background is the checkerboard, else solid
``bist_fail``          4      out  sticky compare fail, one bit per bank
``y_valid``            1      out  interpolated sample valid
``y_slot``             3      out  slot in the frame (the element tag)
``y_bad``              1      out  the frame is bad so far
``y_bank``             1      out  configuration bank of the frame
``y_i``, ``y_q``       18     out  interpolated sample, half-LSB units
``scan_en``            1      in   scan shift enable
``scan_in``            6      in   scan chain inputs
``scan_out``           6      out  scan chain outputs (tied low in the RTL)
=====================  =====  ===  =================================================

Every slot s of an open frame gives ``y_valid`` with ``y_slot`` = s and y
from the history as written (zero for a slot without its tag). ``y_bad`` is
high from the first slot without its tag to slot 7.

A command at the ``bist_`` pins taken at edge c acts on all four macros at
edge c + 1. Bit 1 of ``bist_write`` and ``bist_invert`` is the upper half
[63:32], bit 0 the lower. A write drives the background of its command
(``bist_checker`` with ``bist_addr[0]``, each half inverted by its
``bist_invert`` bit) and enables the halves that ``bist_write`` names. A read
is compared with the background of its own command, and a mismatch in bank b
sets ``bist_fail[b]`` at edge c + 3, where it stays until reset.

Weight-and-sum (``dbf_wsum``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ===  ============================================
Port                       Width  Dir  Use
=========================  =====  ===  ============================================
``clk``, ``rst_n``         1      in   clock, and reset registered once at the top
``tile{k}_y_valid``        1      in   lane k valid (k = 0 to 3)
``tile{k}_y_slot``         3      in   lane k slot
``tile{k}_y_bad``          1      in   lane k bad mark
``tile{k}_y_bank``         1      in   lane k bank
``tile{k}_y_i``, ``_y_q``  18     in   lane k sample
``cfg_wr``                 1      in   weight write strobe
``cfg_addr``               5      in   element 0 to 31
``cfg_data``               20     in   weight, I in [9:0], Q in [19:10]
``cfg_bank``               1      in   bank written, or bank copied from
``cfg_copy``               1      in   copy bank ``cfg_bank`` into the other bank
``beam_valid``             1      out  beam sample valid
``beam_i``, ``beam_q``     24     out  beam sample
``scan_en``                1      in   scan shift enable
``scan_in``                6      in   scan chain inputs
``scan_out``               6      out  scan chain outputs (tied low in the RTL)
=========================  =====  ===  ============================================

Tile k serves port k and elements 8k to 8k + 7, whose tags are 0 to 7. The
four ``y_`` outputs go straight from each tile's output register to the
input registers of the weight-and-sum, with no register at the top.

Formats
-------

=================  ======  =======================================================
Quantity           Bits    Format
=================  ======  =======================================================
sample x           2 x 16  two's complement, I in [15:0], Q in [31:16]
offset O           17      unsigned, 5 integer and 12 fraction bits, [0, 32)
phase P            33      unsigned, 5 integer and 28 fraction bits, [0, 32)
ratio R            32      two's complement, 2^-28 samples per frame
weight W           2 x 10  two's complement, value W / 512
tile output y      2 x 18  two's complement, value y / 2 sample LSB
beam sample        2 x 24  two's complement, value / 8 sample LSB
=================  ======  =======================================================

Frames
------

A frame is the sample instant of all 32 elements: tags 0 to 7 in 8
consecutive cycles on each of the four element ports. The ports must be
frame-aligned, so that all four carry the same sample instant in the same
cycles, with the same ``tvalid`` and ``tid``.

Every unit (the top on port 0, and each tile on its own port) follows the
same frame rule:

* A frame *opens* at an edge where a sample with tag 0 is accepted, unless
  a frame opened at one of the 7 edges before it.
* The frame covers its opening edge and the 7 edges after it, and slot s
  (s = 0 to 7) is the edge s after the opening.
* Slot s expects an accepted sample with tag s. The frame is *bad* if any
  slot does not have one. A tag 0 inside an open frame is a wrong tag, so
  it opens nothing and makes the frame bad.
* Samples accepted while no frame is open are dropped.

The beam sample of a bad frame is not sent. The tile writes the history of
every slot of an open frame: the sample if the slot had its tag, else zero.
So the history never holds a sample that was not written after reset, and
the weight-and-sum never sends a mix of frames.

The top numbers the frames that open on port 0 with a 16-bit index m. The
first frame after reset has m = 0. start(m) is the edge at which frame m
opens.

Example: tags 0, 1, 2 at edges 0 to 2, then a whole frame 0 to 7 at edges
3 to 10, then tag 0 at edge 11. Frame m opens at edge 0 and is bad (edges 3
to 7 carry wrong tags, and elements 3 to 7 are written as zero). Edges 8 to
10 are dropped. Frame m + 1 opens at edge 11.

Delay and history
-----------------

Each element e has an offset O_e from the live bank, and every frame has the
common phase P. The tile adds P12 = floor(P / 2^16), the phase cut to 12
fraction bits, and O_e to get d = P12 + O_e (6 integer and 12 fraction bits).
The integer part is I = floor(d / 4096) and the fraction is mu = d mod 4096.
If I is more than 60, the tile uses I = 60 and mu = 4095.

The tile keeps the last 64 samples of each of its elements, indexed by the
low 6 bits n of the frame index. For the slot of element e in frame n, the
window is

    x0 = x_e(n - I),  x1 = x_e(n - I - 1),  x2 = x_e(n - I - 2),  x3 = x_e(n - I - 3)

with the index taken mod 64. A window sample that lies in a frame before the
tile's *fill* reads as zero. The fill F counts the frames that the tile has
opened in unbroken order, this one included, up to 64: x_j is x_e(n - I - j)
if I + j < F, else 0.

The tile's fill restarts at 1 when it opens a frame whose index is not one
more (mod 64) than the index of the frame that it opened before, and after
reset. So a tile that lost a frame start forgets its history older than the
new frame, and never reads a slot that it did not write.

The samples sit in four banks of 64 words of 64 bits. Bank b holds frames
with n mod 4 = b, the word address is {e[2:0], n[5:3]}, and n[2] selects the
half word ([31:0] or [63:32]), written with the write mask. The read for a
slot of element e happens after the write of the same slot, and only
element e's words are read for it. The write of that cycle belongs to
another element, so a read and a write of one word never meet in one cycle.

Interpolator
------------

The interpolator evaluates the Lagrange polynomial through the window at mu
samples before x0, in power form with integer sub-filters. With order 3
(cubic):

    h1 = -11 x0 + 18 x1 - 9 x2 + 2 x3
    h2 =   2 x0 -  5 x1 + 4 x2 -   x3
    h3 =    -x0 +  3 x1 - 3 x2 +   x3

With order 2 (parabolic, through x0, x1 and x2 alone):

    h1 = -9 x0 + 12 x1 - 3 x2
    h2 =    x0 -  2 x1 +   x2
    h3 = 0

The delivered tiles use order 2 (parabolic). Order 3 is available through the
tile parameter ``INTERP_ORDER``.

The factors of mu have 18 fraction bits and are rounded half up:

    g1 = round(mu * 32 / 3)                 = ((64 mu + 3) * 174763) >> 20
    g2 = round(mu^2 / 128)                  = (mu^2 + 64) >> 7
    g3 = round(mu^3 / 1572864)              = (((mu^3 + 786432) >> 19) * 174763) >> 19

Both forms of each factor are equal for every mu from 0 to 4095. The sum and
the output are

    Y = x0 * 2^18 + h1 * g1 + h2 * g2 + h3 * g3
    y = (Y + 2^16) >> 17                     (arithmetic shift)

which is the interpolated sample in half-LSB units. I and Q are computed
alike. The output always fits 18 bits, since the Lagrange weights add up to
at most 1.625 in magnitude. With d = 0, y = 2 x(n) exactly.

Weight and sum
--------------

Each interpolated sample is multiplied by the weight of its element from the
bank that the frame uses, W = WI + j WQ:

    pI = yI * WI - yQ * WQ,      pQ = yI * WQ + yQ * WI

The 32 products of a frame (4 lanes by 8 slots) are summed exactly into SI
and SQ. The beam sample is

    beamI = sat24((SI + 64) >> 7),     beamQ = sat24((SQ + 64) >> 7)

where sat24 limits to [-2^23, 2^23 - 1]. Unit weights (511) and equal samples
on all elements give about 32 times the sample, in units of 1/8 LSB.

The weight-and-sum follows lane 0. Its frame is the 8 cycles in which lane 0
carries slots 0 to 7. The frame is bad, and its beam sample is not sent, if
in any of those cycles another lane differs from lane 0 in valid, slot or
bank, or if any lane marks the frame bad. Lane samples in other cycles are
ignored.

Example: port 1 carries every tag one cycle late for two frames and is
aligned again at an idle edge after them. Tile 1's lane is one cycle behind
lane 0, so both frames are not sent. The frames after them are good, and
tile 1 has kept its history because its frames opened in order. Without the
idle edge, port 1's next tag 0 would fall into slot 7 of tile 1's open frame,
so that tile would lose one more frame and restart its fill.

Timing of a frame
-----------------

The pipeline has a fixed depth. For the frame that opens at port edge t0,
slot 7 is accepted at t0 + 7 and the beam sample is offered on ``m_beam``
after edge t0 + 24, so a receiver takes it at edge t0 + 25. This latency of
25 cycles from slot 0 to the beam sample is within the required 32. The
frames of a sustained stream give one beam sample every 8 cycles.

====================================================  ====================
Register                                              Loads at edge
====================================================  ====================
tile input register (sample of slot s)                t0 + s
tile output register ``y_`` (slot s)                  t0 + s + 10
weight-and-sum input register                         t0 + s + 11
weight-and-sum output register ``beam_``              t0 + 23
top output register ``m_beam``                        t0 + 24
====================================================  ====================

Phase and ratio
---------------

The top keeps P with 28 fraction bits and the ratio R of the live bank. At
the first frame after reset P(0) = 0, and

    P(m + 1) = min(max(P(m) + R, 0), 2^33 - 1)

where R is the ratio of the bank that is live in frame m. So a ratio that
arrives with a swap at frame M first changes P(M + 1).

At start(m) the top computes the index (m + 1) mod 64, P12(m + 1) and the
live bank of frame m + 1, and sends them with ``phase_strobe`` to all four
tiles through registers of equal depth. Each tile stores them and adopts them
at its next frame opening. A tile frame that opens at port edge t adopts the
values sent at the latest start(m) with start(m) <= t - 5. With aligned ports
that is the frame before, since frames open at least 8 edges apart. Before the
first broadcast after reset, the stored values are index 0, phase 0 and
bank 0.

At the tile's ports, a frame whose tag 0 is taken at edge t adopts the fields
of the latest ``phase_strobe`` taken at or before t - 1.

Configuration
-------------

Configuration arrives on ``s_cfg`` in packets of 32-bit words that end with
``tlast``. The header gives the opcode in [31:28].

======  =============  =====  ======================================================
Opcode  Packet         Words  Fields
======  =============  =====  ======================================================
1       write offset   2      header [4:0] element; payload [16:0] offset
2       write weight   2      header [4:0] element; payload [9:0] WI, [25:16] WQ
3       write ratio    2      payload [31:0] R
4       commit         1      header [15:0] beam sample index M
======  =============  =====  ======================================================

Bits that the table does not name are ignored. A packet is *malformed* when
its opcode is unknown or when ``tlast`` does not come with its last word. A
malformed packet is dropped whole. If ``tlast`` came early the next word is a
header; otherwise the decoder drops every word up to and including the next
word with ``tlast``. A header with an unknown opcode and ``tlast`` ends its
packet, and the next word is a header. After reset the decoder drops words
in the same way up to and including the first word with ``tlast``, so a
source that has just left reset sends one word with ``tlast`` (its content
is ignored) before its first packet.

Offsets, weights and the ratio have two banks. One bank is live and is used
by the datapath. Writes go into the other, inactive bank. Both banks are zero
after reset, and bank 0 is live. A write takes effect at the edge at which
its payload is accepted.

Commit
~~~~~~

A commit accepted at edge t reads m, the index of the latest frame that
opened at or before t (65535 if none has opened since reset), and computes
d = (M - m) mod 2^16. If 2 <= d < 2^15 the swap is scheduled for frame M.
Otherwise (M has passed or is less than two frames ahead) it is scheduled for
frame m + 2. A commit replaces a scheduled swap that has not started.

The swap of frame M starts at start(M - 1), when the top sends the new bank
in the broadcast for frame M. From frame M on, ratio, offsets and weights of
the new bank are used by all 32 elements, and the old live bank becomes the
inactive one. The swap ends at edge start(M) + 24, when the old bank has left
the weight-and-sum. At the next edge, start(M) + 25, every level copies the
live bank into the inactive one, ahead of any write accepted at that edge or
later. So the next write changes only what it writes, and a commit with no
writes changes nothing.

During a swap, from start(M - 1) to start(M) + 24 inclusive:

* a write whose payload is accepted is discarded;
* a commit is held, and a later commit replaces a held one. At the end of
  the swap the held commit is handled as if it had been accepted at edge
  start(M) + 25, with that edge's m, so a held commit is a swap of its own,
  with its own window.

If the input pauses before frame M, the swap waits with it: it ends only 24
edges after frame M opens.

Example: commit(100) is accepted in frame 95, and frames open every 8
edges, frame 99 at edge 1000 and frame 100 at edge 1008. Writes accepted from
edge 1000 to 1032 are discarded, and the copy happens at edge 1033. A second
commit(100) accepted at edge 1010 is held. At edge 1033 frame 103 is the
latest (it opened at 1032), so d = (100 - 103) mod 2^16 = 65533 and the swap
is scheduled for frame 105. That swap makes live what the inactive bank holds
at edge 1040, so it changes nothing only if no write is accepted from 1033 to
1039, and writes accepted from 1040 to 1072 are discarded.

Requests that meet
~~~~~~~~~~~~~~~~~~

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
two writes to one element before a swap         the later one is kept
write payload and a frame opening in one edge   the write is discarded if that opening is
                                                start(M - 1), else it is kept
commit and a frame opening in one edge          m counts the frame that opens
commit while a swap is scheduled                the new commit replaces it
commit during a swap                            held until the swap ends, see above
copy and a write accepted at start(M) + 25      the copy comes first, so the write is kept
commit accepted at start(M) + 25                it is later than a held commit and replaces it
history read and write of one word              cannot occur, see Delay and history
==============================================  ==============================================

Reset
-----

``rst_n`` is active low and synchronous. It is registered once at the top and
once more at the input of each partition and of the top's own logic, so the
whole subsystem enters and leaves reset together, two edges after the port.
The minimum reset length is 4 edges with ``rst_n`` low, which covers the two
register stages with margin, since every pipeline stage is cleared directly.

A reset clears all of the subsystem: both configuration banks (offsets,
weights and ratio to zero, bank 0 live), the frame index, the phase, the
tiles' fill (so all history reads as zero), every frame in flight, a
scheduled or held commit, the decoder state and the MBIST controller.

If ``rst_n`` is high at edge T after being low, the first edge at which a
transfer can be accepted on ``s_elem`` and ``s_cfg`` is T + 2. Transfers at
edges while rst_n is low, and at T and T + 1, are ignored. Transfers at the
two edges after rst_n falls may still be taken in, but they are lost in the
reset that follows.

Inside, the subsystem is in reset at edge e when ``rst_n`` was low at edge
e - 2. A frame that opens at t0 gives its beam sample at t0 + 25 only if the
subsystem is out of reset at every edge from t0 to t0 + 24. So no beam
sample is offered while the logic is in reset or before the first whole
frame after it. A frame that is partly received when reset falls is
lost, and a frame whose tag 0 came before the first accepting edge is dropped
like any sample outside a frame.

Memory self-test
----------------

One controller at the top tests all 16 history macros at speed. On each
background it runs March C- (w0; up r0, w1; up r1, w0; down r0, w1; down r1,
w0; up r0) and then a pass over the write mask, first with a solid
background (all zeros) and then with a checkerboard (0x5555... in even words,
0xAAAA... in odd words). The mask pass has two elements, both upward:

===========  ==========================================================
Element      Operations on each word, in order
===========  ==========================================================
lower half   write 1 with only the lower 32 mask pins enabled, read the
             whole word (upper half 0, lower half 1), write 0 with only
             the lower mask pins enabled
upper half   write 1 with only the upper 32 mask pins enabled, read the
             whole word (upper half 1, lower half 0)
===========  ==========================================================

Here 0 is the background and 1 its inverse. A half write drives the
inverted background on all 64 data pins, so every mask pin is seen enabled
(its bit must change) and disabled (its bit must hold while the data pin
differs) on every macro. A mask pin that is stuck enabled in the lower half
is found by the read of the upper-half element, and one that is stuck
disabled by the reads of March C-. The last word read is word 63. A read
and a write are never made to one word in the same cycle, and every word of
all 16 macros is tested in parallel.

==============================================  ==============================================
Event                                           Outcome
==============================================  ==============================================
``mbist_start`` high at an accepting edge,      the run starts, and no beam sample after the
controller idle since reset                     one taken at edge t + 2 is offered until the
                                                next reset
``mbist_start`` high at an accepting edge       a rerun starts, as a full run from the first
after a run, low at the accepting edge before   operation
``mbist_start`` high at the edge before too     ignored, so a start held high across the end
                                                of a run does not restart it
``mbist_start`` while running                   ignored
``mbist_start`` during reset                    ignored
run finished                                    ``mbist_done`` is high from edge t + 1939 on,
                                                after the last compare has returned
fault found since reset                         ``mbist_fail`` high together with
                                                ``mbist_done``
==============================================  ==============================================

If ``mbist_start`` is accepted at edge t, the last beam sample that can be
taken is the one at edge t + 2. The run takes 1,920 single operations (on 64
words and two backgrounds, 10 operations a word for March C- and 5 for the
mask pass, one read or write a cycle), and with the command and return stages
and a margin of 8 edges ``mbist_done`` is first seen high at edge t + 1939.

Both outputs are low from reset until the end of the first run. They then
keep their values until the next reset or the next accepted start. The
history content is lost, so a reset is needed before the beamformer is used
again. Element and configuration traffic during and after a run is ignored
for the beam output.

A rerun
~~~~~~~

Since release 1.2 a run can be repeated without a reset. The controller
accepts a start again once the run has ended, at the edge at which it sets
``mbist_done``. For a run accepted at edge t:

==============================================  ==============================================
Edge of ``mbist_start``                         Outcome
==============================================  ==============================================
t + 1937 or earlier                             ignored (the run is still going)
t + 1938 or later, low at the edge before       a rerun accepted at that edge, s
t + 1938 or later, high at the edge before      ignored
==============================================  ==============================================

Note that the first edge at which a start is taken, t + 1938, comes one edge
before ``mbist_done`` is seen high, so a test controller that waits for done
and then raises start is always in time. A rerun accepted at edge s clears
the whole sequencer (background, element, address, step and drain count) as
well as both outputs: ``mbist_done`` and ``mbist_fail`` are still seen with
the last run's values at edge s + 1 and are low from edge s + 2. The rerun is
a full run, so ``mbist_done`` is seen high again from edge s + 1939.

Done falling is the only sign that a start was taken. A test controller
that raises start after a run must therefore see ``mbist_done`` low before it
waits for done again, since done stays high with the old result when a
start is ignored (for example one that was already high at the edge before).

The tiles keep their fail bits until a reset, so ``mbist_fail`` at the end of
a rerun reports any fault that a run has found since the reset, not only in
this run. After a failing run, every rerun reports a fault, and a result for
one run alone needs a reset ahead of it. A reset during a rerun stops it like
any run. If ``rst_n`` is first low at edge r, both outputs are low from edge
r + 3. A start at edge r or r + 1 is still taken in, like any transfer
there, so after a finished run it starts a rerun that the reset then stops,
and after a start at r done and fail are already low from edge r + 2.
A start held high through a reset starts a first run at the first accepting
edge, because a first run needs no rising start. A test controller that
wants the beamformer after a reset must therefore hold ``mbist_start`` low
before ``rst_n`` rises.

Note that a rerun accepted at exactly t + 1938 leaves ``mbist_done`` high for
a single edge (t + 1939, which is s + 1). A controller that samples done
slowly should wait for it before it raises start.

Scan
----

The subsystem has 34 scan chains: 6 in each tile (chains 6k to 6k + 5), 6 in
the weight-and-sum (24 to 29) and 4 at the top (30 to 33). Chain c runs from
``scan_in[c]`` to ``scan_out[c]``. The flip-flops are replaced by scan
flip-flops after synthesis and stitched by placement. The scan cell has only
an inverted output, so a chain inverts the data on some stages, and a
pattern is loaded accordingly. In functional use ``scan_en`` is held low.
