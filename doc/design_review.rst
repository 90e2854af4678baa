MILONGA-DBF design review
=========================

The plan was read twice against the requirements for faults in ordinary
operation, at limits, on errors and across mode changes, and its area, timing,
power and latency budgets were recomputed (rows R1 to R19 from the first
reading, S1 to S5 from the second). Each row gives the failing case, its
severity, the fix now in the design specification and the interface
specification, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covered by
   * - R1
     - The two banks only swapped. After commit A and then commit B, a packet
       that changes the ratio alone and commits brings back all of A's offsets
       and weights, and a repeated commit swaps back again.
     - serious
     - At the end of every swap window each level copies the live bank into
       the inactive one. A partial update then changes only what it writes,
       and a commit with no writes changes nothing.
     - commit run (one weight and commit, then two empty commits), model
       check of the same sequence
   * - R2
     - Order 2 built as the cubic with h3 dropped is off by 0.27 of full scale
       for an fs/4 tone at mu = 0.9, and the output jumps where I steps.
     - serious
     - The parabolic order has its own sub-filters, the 3-point Lagrange
       polynomial through the newest three samples. The model covers both
       orders.
     - model check (both orders against the ideal delayed tone, the fs/4 tone
       at mu = 0.9, a delay ramp across an integer step)
   * - R3
     - The tile counted frames on tag 7, the weight-and-sum on slot 7 and the
       top on tag 0. A lost tag 0 left a tile one frame out of step for good,
       and the phase reached the tiles with 2 cycles of slack.
     - serious
     - Every unit opens a frame on the same event, an accepted tag 0. The top
       broadcasts index, phase and bank one frame ahead, and each tile adopts
       them at its own next opening, 5 cycles into a budget of 8.
     - commit run (commit(M) changes beam sample M in all 32 elements), frames
       run (lost tag 0 on one port, then recovery), model check of a lost
       frame start
   * - R4
     - Nothing required the four element ports to be aligned. With port 1 one
       cycle late, element 15 of frame m lands in beam sample m + 1.
     - serious
     - The interface requires frame-aligned ports and gives the outcome of a
       violation. A frame whose lanes differ or carry a bad mark is not sent,
       and no unwritten memory reaches an output.
     - frames run (gap, repeated tag, lost tag 0 and skews of 1, 4 and 5
       edges on single ports, each followed by correct output)
   * - R5
     - With reset released in mid-frame, the top's copy of port 0 left reset
       one cycle before the tiles. The top started frame 0 on a tag 0 that
       the tiles dropped, so four elements never wrote x(0) and later read
       stale or random memory.
     - serious
     - The copy leaves reset with the tiles, and every unit opens its first
       frame only at an accepted tag 0. The zero rule for old samples starts
       at that first whole frame.
     - reset run (release at each of the 8 tag phases, random memory, a
       transfer at the first accepting edge), model check of reset in
       mid-frame
   * - R6
     - A commit decoded too late for frame M waited 65,536 frames (466 us),
       and writes were discarded all the way from the commit to the swap.
     - serious
     - The distance d = (M - m) mod 2^16 schedules frame M for 2 <= d < 2^15
       and frame m + 2 otherwise. Writes are discarded only inside the swap
       window, and a later commit replaces a pending one.
     - commit run (d = 0, 1, 2, 2^15 - 1, 2^15, two commits back to back),
       model check of the same distances
   * - R7
     - A clock gate whose enable comes from its own register holds X (four
       states) or a stale value (two states) through every reset, so
       ``mbist_done``, ``mbist_fail`` and the collar select stay unknown.
     - serious
     - Every gate's enable includes the registered reset, and its test enable
       is ``scan_en``.
     - four-state reset simulation (Icarus) from all-X at the minimum reset
       length
   * - R8
     - Every macro input needs 50 ps of hold at every corner. About five hold
       buffers an input (710 a macro, 2,840 a tile) do not fit a 5 um pin
       strip, whose ``wdata`` part would be 105% full.
     - serious
     - The macro clocks run on a branch of their own, ahead of the registers
       that launch their inputs by at least 45 ps at FF (built to 55 ps, with
       delay stages at the register tree's root), and the inputs keep over
       250 ps of setup slack. The strip is about 8 um, and the remaining hold
       buffers count in the tile's cells and area.
     - level figures on the routed tile with sign-off's parasitics: the lead
       is 62.5 to 69.1 ps at FF and 96.9 to 108.9 ps at SS, the macro inputs
       keep +43.9 ps of hold at FF and the read data +54.3 ps at SS, and 178
       buffers stand in the macro inputs' fan-in; tile sign-off passes
   * - R9
     - The IR split of 1% in a partition and 2% at the top fails with single
       feed points on a 40 um grid (about 2.2% in the top alone). The macro's
       clock power from Liberty (about 3 mW a clock) with another 3 mW added
       on top would count 9 mW a macro.
     - serious
     - Each bump site feeds the M9 strap segments under a 16 um pad. Each
       macro's write clock is gated, and each macro counts at its Liberty
       power under the workload (about 3.8 mW, not less than the 3 mW
       assumed), with nothing added. The split is checked on a measured tile.
     - sign-off IR at every level: 0.42% in the tile and 0.37% in the
       weight-and-sum (within 1%), 0.76% on VDD and 1.74% on VSS in the top
       (within 2%), with each partition's feed point under its own pair of
       M7 straps; the levels add to at most 2.09%
   * - R10
     - The boundary budget split 864 ps as 300 + 264 + 300 ps and kept
       nothing for the 30 ps of skew, OCV on the unshared clock paths (about
       25 ps) or the error of the timing views (25 to 40 ps).
     - serious
     - Each partition keeps 150 ps, the top route gets at most 500 ps, and at
       least 60 ps is held back. Views are written from routed partitions
       without a driving cell on the clock port, one corner a session.
     - flat timing across both levels in every mode and corner with
       sign-off's parasitics: passes (boundary hold +20.0 ps at SS, +6.2 ps
       at FF); the boundary clock skew is 38.2 ps at SS and 40.0 ps at FF
       (listed as a miss)
   * - R11
     - A Horner chain cannot be prepared from mu alone. It needs about 11
       cycles and leaves 1 cycle of the latency limit.
     - minor
     - Power form, with mu^2 and mu^3 prepared during the macro read.
     - latency run (``FIGURE latency_cycles``)
   * - R12
     - One tile abstract in R0 cannot face the weight-and-sum from both T0 and
       T3.
     - minor
     - T2 and T3 are placed mirrored (MY), and the pin-order note gives both
       orders.
     - floorplan check of the top for pin sides and orientation
   * - R13
     - At 200 by 25 um the weight-and-sum is at 67%, not 62%.
     - minor
     - About 200 by 27 um, with a die of about 360 by 122 um. The outline is
       set from measured areas at RTL freeze.
     - floorplan check for utilization (55.8% and 61.7%, die 3.00:1)
   * - R14
     - A rule of the order nearest to 20,000 cells would keep the cubic at
       21,500 cells against a parabolic tile of 18,000.
     - minor
     - Cubic unless the tile's trial synthesis exceeds 20,000 cells.
     - first tile synthesis, recorded in runs/ (cubic 24,659 cells, so the
       tile is parabolic)
   * - R15
     - A reset inside a packet, or an early or late ``tlast``, lets a payload
       word decode as a header, so a ratio word can read as a commit.
     - minor
     - The length is checked against the opcode, and after reset or a length
       error the decoder drops words up to the next ``tlast``.
     - packets run (malformed, truncated and overlong packets), model check
       of malformed packets
   * - R16
     - With the MBIST active registers held by case analysis in both func and
       mbist, the switch into a run is timed only at 4 ns.
     - minor
     - They are held at 0 in func only and left free in mbist.
     - sign-off timing in mode mbist (tile and weight-and-sum pass)
   * - R17
     - If ``mbist_done`` rises with the last command, faults that only the
       last reads find are missed.
     - minor
     - ``mbist_done`` rises after the last compare has returned.
     - planted fault (a stuck bit at word 63, the last word read), which the
       mbist run must catch
   * - R18
     - The kit's Verilog model of the history macro has other ports and ORs
       its writes, so it cannot bind to the netlist and March C- would fail.
     - minor
     - The project's own model, with the LEF's pins, a 64-bit mask, and X on
       a read and a write of one word in the same cycle.
     - gate-level mbist run in sign-off, testbench assertion that no
       same-word read and write occur
   * - R19
     - The four ``y_`` paths had no stated register depth, so an extra
       register on one lane would shift its slot.
     - minor
     - One stated depth, with no register at the top, counted in the latency
       budget and checked by the lane check at the weight-and-sum.
     - latency run (exact take edge of every beam sample), frames run
   * - S1
     - A second commit during the swap window would restore the old
       configuration, and the copy at the end of the window would then erase
       the new one.
     - serious
     - A commit accepted during a swap is held until the copy and then
       scheduled with the m of that edge (interface specification, section
       Commit).
     - commit run (repeated commit during a swap), model check
   * - S2
     - If the input pauses before frame M, a window timed by the drain alone
       ends early and the copy writes the live bank over the pending update.
     - serious
     - The swap ends only 24 edges after frame M opens, however long the
       pause.
     - commit run (pause before frame M), model check
   * - S3
     - A short frame (tags 0, 1 and 2, then a whole frame) made the tiles
       adopt the previous frame's broadcast once more and left a history slot
       unwritten.
     - serious
     - A frame opens only on a tag 0 at least 8 edges after the previous
       opening, and a tag 0 inside a frame is a wrong tag. Every slot of an
       open frame is written, with zero where its tag was missing, and a tile
       that opens a frame out of order restarts its fill.
     - frames run (short frame), model check
   * - S4
     - No mode timed ``scan_en``, so the change between shift and capture
       could fail in silicon with a clean sign-off.
     - serious
     - In mode shift ``scan_en`` is timed as an input with 0 and 480 ps of
       delay, hold included. It is held at 0 only in func and mbist.
     - sign-off timing in mode shift (tile and weight-and-sum pass, hold
       included)
   * - S5
     - The collars drove all 64 mask pins high whenever ``bist_active`` was
       set, so no self-test write ever held half a word. A mask pin stuck
       enabled in the lower half passed March C- on both backgrounds (and
       scan), and in use every write of sample n + 4 then overwrote one bit
       of sample n.
     - serious
     - A mask pass follows March C- on each background: each half of every
       word is written alone with the inverted background on all data pins
       and the whole word is read back (interface specification, Memory
       self-test). The mask mux takes the command's two half enables in
       place of constant ones, so each macro input still has one collar mux.
       ``mbist_done`` now rises at t + 1939.
     - mbist run (exact done edge), mbist_fault runs with a mask pin stuck
       enabled and one stuck disabled, two planted faults in every macro of
       the top's sign-off configuration, model check of all 192 single-pin
       mask faults

Clock distribution after release 1.0
------------------------------------

The top's clock distribution was redesigned after release 1.0, whose
boundary skew missed 30 ps (38.2 ps at SS and 40.0 ps at FF). The changed
plan was read three times against the requirements: once before any work
(rows C1 to C4), once with the changed specification (rows D1 to D6), and
once more after the drop over the weight-and-sum had proved impossible to
route and the trunk had moved round the block's west end (rows E1 to E4).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covered by
   * - C1
     - A drop to the middle of the row channel with an H-tree balances only
       the four tile pins. The weight-and-sum's pin near the root would
       arrive about 140 ps early at SS and 90 ps at FF, and pads of other
       cells than the arms' scale differently from SS to FF (HB4xp67 1.77,
       BUFx2 1.68, BUFx8 1.55), so a pad matched at SS is 5 to 22 ps off
       at FF.
     - serious
     - The weight-and-sum gets an arm of the same buffers and wire as a
       tile's branch, folded through the north channel and the east region.
       Every pad is made of whole BUFx8 stages, a trim stage stays on every
       partition pin and register group, and the skew is reported after the
       tree and after routing at SS and FF.
     - run P12 (flow reports at the tree, global route and trim), level
       figures and flat timing of the release build
   * - C2
     - The port and the weight-and-sum's middle stand under the dense VDD
       and VSS pair of M7 straps, so a straight drop would take a strap of a
       rail that is at 1.74% of its 2% share.
     - moderate
     - No drop is built: the global router routes nothing across a
       partition (run P10), and the trunk runs round the block's west end.
       The strap pattern is unchanged.
     - top sign-off IR drop of the release build
   * - C3
     - Port registers on a branch of their own from a partition's pin would
       lose about 12 ps of setup at SS and 7 ps of hold at FF to OCV on the
       internal paths that touch them.
     - minor
     - The port registers stay in the shared tree. Five ways of drawing the
       weight-and-sum's port registers toward its mean in its tree stage
       made their spread no smaller (runs W14a to W14e), so the partitions
       are as released, and the top balances to the middle of each
       partition's port registers instead of the mean of all registers.
     - level figures (port registers about each level's mean), partition
       sign-off
   * - C4
     - Port timing seen by chip integration moves by about 200 ps at SS and
       130 ps at FF with the shorter distribution.
     - minor
     - The hand-off views are written again from the release build.
     - ``make handoff`` on the release build
   * - D1
     - The top port table seemed to leave out the insertion delay, so that
       element inputs would miss hold at FF by about 165 ps.
     - none
     - No fault in the design: the top's port delays count from the mean
       clock arrival at its registers, as the partitions' do. The
       specification now says so in Top ports.
     - top sign-off (port budgets, setup and hold of every top port)
   * - D2
     - Boundary paths have no hold budget (partition minimum delays are 0),
       so a ``y_`` bit across the channel needs about 52 ps of hold at FF
       against about 38 ps of data delay.
     - moderate
     - None in the budget. The top's flow repairs hold at FF on the paths
       between partitions, and flat timing judges them with both levels'
       parasitics.
     - flat timing, hold at FF in every mode
   * - D3
     - The boundary budget still described the old trunk, with 52 ps of
       slew at SS and a measured skew of 57.7 ps.
     - moderate
     - Rewritten for the current views and distribution, with the
       measured parts of the reserve in the run record.
     - design specification, Timing budgets
   * - D4
     - The macro lead formula leaves out the derates, which would give 36.7
       ps of hold at FF.
     - moderate
     - No change in this release: the level figures time the macro inputs
       with all derates and read 43.9 ps of hold at FF on the released tile.
     - level figures (macro paths, hold at FF)
   * - D5
     - A trim at the corners' midpoint leaves up to 4.7 ps at each corner,
       and the flavour swaps change the SS to FF ratio.
     - minor
     - The trim target is 3 ps about the median at the midpoint, the
       flavours allowed on the top's clock buffers are LVT, SLVT and RVT,
       and the residual is reported at each corner.
     - trim stage report of run P12, flat timing at SS and FF
   * - D6
     - The IR runs use the workload's activity, while in MBIST a macro's
       write clock runs every second edge (about 4.6 mW against 3.9).
     - minor
     - None needed. Sign-off's power and drop were run at every level with
       the activity of the self-test run (over the whole run and over one
       self-test alone). A macro then draws 4.78 mW, and the tile's drop
       rises to 0.45% on VDD and 0.52% on VSS against its 1%; the
       weight-and-sum's and the top's fall. Added over the levels this is
       1.15% and 1.29% against 3%, under the workload's 1.13% and 2.22%.
     - run record of the static drop with the self-test's activity
       (release 1.2)
   * - E1
     - The paths from the tiles to the weight-and-sum share only the root,
       about 360 ps a side at SS, so OCV on them is about 36 ps and with 30
       ps of skew exceeds the 64 ps reserve.
     - serious
     - The clock pin is not moved, since that rebuilds the partition. The
       reserve is derived from the built design instead: the 30 ps skew
       limit, 5% of the longest unshared clock path at SS (1,314.8 ps) and
       the measured view error (58.1 ps) give 153.8 ps, and the top route
       gets the 410.2 ps left, against a longest boundary route of 114.6 ps.
       The hold side asks 77.7 ps of data delay at FF, and the 119 boundary
       paths under it are listed with their figures. From release 1.3, with
       every partition input held to 40 ps, the view error is 26.0 ps and the
       reserve 121.8 ps (OCV 65.8 ps on 1,316.7 ps), which leaves 442.2 ps
       for a top route of 108.1 ps.
     - level figures of 26 December 2026 on the release 1.1 databases
       (boundary reserve, top route and hold minimum lines), flat timing
       of the same day; from release 1.3 the level figures of run E4 in
       func, mbist and shift
   * - E2
     - The top port budgets hold nothing back for the 5% derate on the
       registers' insertion (about 20 ps at SS).
     - moderate
     - The top port budgets now state the derate on the registers'
       insertion, up to 35 ps of setup at SS and 21 ps of hold at FF,
       which leaves the south ports 359 ps and the tile chains 199 ps for
       the top's buffer and route. Sign-off times every top port with the
       derates against the registers' mean arrival, and the two long routes
       pass there.
     - top sign-off of run P12 (setup and hold of every top port), and the
       boundary registers' insertion in the level figures of 26 December
       2026
   * - E3
     - The specification's figure for a leaf on the root was stale for the
       trunk.
     - minor
     - Corrected in Top distribution.
     - design specification, Clocks
   * - E4
     - The arms' wire does not scale with the cells, so a pad matched at the
       midpoint leaves a residual at each corner.
     - minor
     - The weight-and-sum's arm carries the same wire as a tile's branch,
       and the pads only cover the partitions' own latencies. The residual is
       reported at each corner.
     - flat timing boundary skew at SS and FF

A restructured distribution after release 1.1 (not built)
---------------------------------------------------------

Release 1.1 left row E1 open. A plan to feed every partition pin and register
group from the die's centre, with the weight-and-sum's clock pin moved to its
south edge, was read against the requirements. It was dropped, and E1 is
closed in the budget instead (Partition ports in the specification), so the
layouts of release 1.1 stay.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covered by
   * - G1
     - Fed from the centre, each end of a tile to weight-and-sum path still
       has about 370 ps of clock below the centre at SS. OCV on it is about
       37 ps, and with the 30 ps of allowed skew the sum is 67 ps, over the
       64 ps reserve before any view error.
     - serious
     - Not built. The reserve is derived from the built design (skew limit,
       OCV on the longest unshared path and the measured view error), and
       the top route gets the rest, checked against the longest measured
       boundary route.
     - level figures: longest boundary route, view error and the reserve's
       sum against their budgets
   * - G2
     - Moving the weight-and-sum's clock pin rebuilds a signed-off partition
       (LEF, pin order and views) whose port margins are +6.6 ps setup and
       +1.3 ps hold, to cure an overrun on paper on paths with +354.7 ps of
       flat setup slack.
     - serious
     - Not built. Release 1.1's layouts stay.
     - none needed
   * - G3
     - The north channel's registers would part from the weight-and-sum at
       the centre, not at its leaf, which raises OCV on the short beam and
       reset paths from about 14 to 23 ps at FF, all of the +8.9 ps boundary
       hold margin.
     - moderate
     - Not built.
     - none needed
   * - G4
     - An arm round the east end reaches the north channel only east of
       about x = 120 um within the other branches' arrival.
     - moderate
     - Not built.
     - none needed
   * - G5
     - Flavour swaps do not scale from SS to FF as BUFx8 pads do (skew falls
       from 20.3 to 17.1 ps while insertion falls by 0.61), and the plan
       called every clock buffer LVT.
     - minor
     - The specification names the trim's flavours, and skew and hold are
       judged at FF as well as SS.
     - flat timing at SS and FF

Self-test rerun and the boundary budget (release 1.2)
-----------------------------------------------------

Release 1.2 adds the self-test's rerun without a reset, as a functional ECO
on the routed top, and derives the boundary budget from the built design.
The changed plan (Memory BIST and Partition ports) was read with the built
RTL, constraints and records.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covered by
   * - H1
     - A start held high across the end of a run relaunches at once, so done
       is high for one edge in every 1,939, and a controller that drops start
       on seeing done cannot stop the rerun.
     - serious
     - A rerun launches only on a rising start (low at the accepting edge
       before). One flop holds the start request of the edge before.
     - bench run ``test=mbist_rerun``: a start held across the end of a run
   * - H2
     - If only done and fail are cleared, a rerun resumes at background 1,
       element 7, address 63, makes two operations and reports done at about
       s + 21, a pass on one word. Equivalence cannot see this.
     - serious
     - An accepted start clears background, element, address, step and
       drain count as well as done and fail.
     - bench run ``test=mbist_rerun``: done at s + 1939 on a rerun, and a
       memory fault that appears after a clean run caught by the rerun
   * - H3
     - Done and fail fall one edge after the start is accepted, so a checker
       that samples from s + 1 reads the last run's result, and a start one
       edge before done rises is dropped silently.
     - serious
     - The interface gives the edge from which done and fail are low after a
       start (s + 2) and the first edge at which a start is taken after a run
       (t + 1938).
     - bench run ``test=mbist_rerun``: starts at t + 1937 (ignored) and
       t + 1938 (taken), outputs checked at s + 1 and s + 2
   * - H4
     - The tiles' fail bits are sticky until reset, so after a failing run
       every rerun reports a fault.
     - moderate
     - Kept. The interface says that fail reports any fault since reset and
       that a result for one run needs a reset.
     - bench run ``test=mbist_rerun`` and the gate-level self-test: a rerun
       after a failing run
   * - H5
     - The budget re-split holds a reserve for setup but none for hold. The
       worst boundary hold (+8.9 ps at FF, ``beam_`` to ``m_beam``) would
       fall to about -4 ps if the skew drifted to its 30 ps limit.
     - moderate
     - A hold side of the boundary budget: a minimum data delay at FF of
       30 ps, 5% of the longest unshared FF clock path (793.9 ps) and the
       8 ps uncertainty, 77.7 ps in all. The 119 boundary paths under it
       (beam, phase broadcast, fail return, MBIST command and configuration
       stages) are listed with their data delay and flat hold slack, the
       worst +8.9 ps; they are not padded in this release, and the check
       fails on a negative flat hold slack. From release 1.3 the minimum is
       taken per path (review row K2); the 20 paths under their own were
       padded, and the worst boundary hold in flat timing is +13.5 ps at FF.
     - level figures of the release build: hold minimum and the listed
       paths, and flat timing hold at FF; from release 1.3 the level
       figures and flat timing of run E4
   * - H6
     - The released top is filled, so new cells need fillers removed, which
       the frozen placement check counts as removed cells. A new flop is a
       new clock sink, and it is not scannable unless stitched.
     - minor
     - The ECO removes only the fillers under its cells and lists fillers
       and the new flop under the frozen table's exceptions. The flop is
       stitched into top chain 31.
     - sign-off of the ECO configuration (frozen, goals, structure) and the
       scan shift simulation
   * - H7
     - The south and test port budgets keep no reserve for the 5% early
       derate on the registers' insertion (about 34 ps at SS on the element
       registers).
     - minor
     - The top port budgets state the derate: 5% of the boundary registers'
       insertion (up to 691 ps at SS and 422 ps at FF) takes up to 35 ps of
       setup and asks up to 21 ps more hold data delay, which leaves 359 ps
       for the south ports and 199 ps for the tile chains (specification,
       Timing budgets). Sign-off's port timing includes the derate.
     - top sign-off port timing, and the boundary registers' insertion in
       the level figures

Review of release 1.2 as specified
----------------------------------

One more reviewer read the requirements and the specification of release 1.2
(Memory self-test, Timing budgets, Clocks, the interface's Memory self-test
and Reset, and the partition budgets), without the RTL or the records, and
worked the self-test edge by edge and the budget number by number. The
figures of the budget were recomputed and agree.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covered by
   * - J1
     - A rerun gives no acknowledgement at s + 1: done and fail still show
       the last run's result, and an ignored start leaves them so for good,
       so a controller that polls done right after raising start records the
       old result.
     - moderate
     - The interface states the handshake: done falling is the only sign
       that a start was taken, and the controller waits to see done low
       before it waits for done high. The outputs are not changed.
     - bench run ``test=mbist_rerun`` (outputs checked at s + 1 and s + 2)
   * - J2
     - The clock of the new start register was not stated. On the
       controller's gated clock it would freeze while done, so a start held
       across the end, dropped and raised later would never be seen rising.
     - moderate
     - Both start registers are on the ungated clock, as built; the
       specification now says so.
     - bench run ``test=mbist_rerun``: start held across the end of a run,
       dropped, and raised 100 edges later, accepted
   * - J3
     - The interface's reset paragraph counted edges after the fall of
       ``rst_n`` ambiguously (third edge against r + 3).
     - minor
     - Restated with r, the first edge with ``rst_n`` low: outputs low from
       r + 3, and from r + 2 after a start at r.
     - bench runs ``test=mbist`` and ``test=mbist_rerun`` (outputs judged
       from the third edge after the first low ``rst_n``)
   * - J4
     - A first run needs no rising start, so a start held high through a
       reset for functional use starts a run and stops the beam.
     - minor
     - Kept, as in release 1.1. The interface and the integration notes say
       that start must be low before ``rst_n`` rises.
     - bench run ``test=mbist`` (start held high through reset)
   * - J5
     - The hold minimum is not met: 119 of 506 boundary paths lie under
       77.7 ps, the worst 26.7 ps short, and the partition ports ask for no
       minimum delay, so a faster partition output stage could pass its own
       sign-off and fail flat hold.
     - moderate
     - Not fixed in release 1.2: the paths were listed with their figures
       (worst flat hold +8.9 ps). Release 1.3 takes the minimum per path
       (row K2) and pads the 20 paths under their own in the top; no path
       is under its minimum now. The partition ports still ask for no
       minimum delay.
     - level figures (listed paths) and flat timing hold at FF; release
       1.3: level figures and flat timing of run E4, no listed path
   * - J6
     - The budget's hold minimum is stated at FF and the view error
       measured for setup at SS; at SS the same rule would ask 103.7 ps.
     - moderate
     - The level figures derive the other corner too: a hold minimum at SS
       of 103.7 ps (15 ``beam_`` paths under it, listed, worst flat hold
       +55.6 ps), and at FF a reserve of 106.1 ps with the view error for
       setup at FF (36.4 ps) and the top route checked against it (85.3 ps
       against 457.9 ps). Flat timing checks every mode at both corners.
     - level figures on the ECO's top, and flat timing at SS and FF in
       func, mbist and shift
   * - J7
     - The top route is measured only on partition-launched paths, so
       top-launched boundary paths (reset, MBIST command, weight data) have
       no top share and no budget line.
     - moderate
     - The level figures measure the top's part of top-launched paths, from
       the top register's clock pin to the partition's first cell, against
       864 - 150 - 153.8 = 560.2 ps at SS: 308.0 ps, on the reset into
       tile 1. It is judged at SS only.
     - level figures on the ECO's top
   * - J8
     - The hold minimum leaves out the capture register's hold time and the
       early data derate, so a path just over it can still fail flat hold.
     - minor
     - The screen is a listing, not a bound: flat timing fails on any
       negative boundary slack, whichever path it is. Still so with the
       per-path minimum of release 1.3.
     - flat timing of run E4 (worst boundary hold +13.5 ps at FF)
   * - J9
     - The weight-and-sum's budgets count from its registers' mean arrival,
       about 8 ps before the port-register midpoint to which the top
       balances, so a zero-slack input uses 158 ps of the 150.
     - minor
     - Not fixed; the measured skew and flat timing hold the path. The
       offset is within the partition's port-register spread reported in
       the level figures.
     - level figures of run E4 (weight-and-sum port registers -3.7 to
       +14.5 ps about their mean at SS), flat timing of run E4
   * - J10
     - The budget was derived on release 1.1's layouts, while the ECO adds a
       sink and 27 cells next to the longest top route.
     - minor
     - Flat timing and the level figures were run again on the ECO's top,
       with the same figures.
     - ``make own-checks-eco`` on the release build

Timing ECO on the top's boundary nets (release 1.3)
---------------------------------------------------

Release 1.2 left long top nets driving partition inputs with 117 to 336 ps
of transition at SS on the paths from top registers (and the tiles' scan
inputs with up to 722 ps), a view error of 58 ps in the boundary reserve that
rises with that edge, and 119 boundary paths listed under a single hold
minimum of 77.7 ps. The plan to limit the transition at the partition input
pins and to pad the short paths, as a timing ECO on release 1.2's routed top
(specification, Timing budgets), was read by one reviewer with the
requirements, the plan and the released design's records.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covered by
   * - K1
     - The planned limit of 80 ps is not the edge that the partitions were
       closed with (a BUFx4 into 1.5 to 5 fF, 14.5 to 23.3 ps at SS), and
       the views time data pins at an ideal edge. At 80 ps the first cell is
       16 to 20 ps slower than at an ideal edge, so the view error would
       only fall to about 31 to 35 ps, and a tile input closed at +1.0 ps
       against its 150 ps share would overrun it.
     - moderate
     - The limit is 40 ps at SS, about twice the closing edge, in every mode,
       and the kit's maximum at both corners. The specification derives the
       expected view error (about 25 ps) and reserve (about 121 ps) from the
       kit's BUFx4 table. On release 1.3's top (run E4) every pin is at
       most 35.3 ps at SS and 22.2 ps at FF in every mode, the view error is
       26.0 ps and the reserve 121.8 ps.
     - flat timing's transition check (seen failing on release 1.2's top,
       80 pins over 40 ps), level figures on the ECO's top
   * - K2
     - The hold minimum of 77.7 ps takes 5% of the tile-to-weight-and-sum
       pair's unshared clock path for every path. The ``beam_`` pairs share
       234 ps and need about 56 ps, and the stages on a tile's own leaf about
       52 ps, so padding to 77.7 ps would put about 119 pads into a
       signed-off top, 84 of them at partition pins, where a delay cell's own
       edge is 90.7 ps at SS.
     - moderate
     - The minimum is taken per path from the path's own unshared clock
       path. The list is made after the edges are fixed, and a pad that ends
       at a partition pin gets a buffer behind it. On release 1.2's top 20
       ``beam_`` paths were under their own minimum (0.2 to 3.2 ps short),
       none at a partition pin; the ECO's third round padded them with one
       HB1xp67 each, and on release 1.3's top no path is under its own
       minimum (53.6 to 75.6 ps at FF).
     - level figures (per-path minimum, ``hold_under.csv``), flat hold at
       FF, the ECO's third round
   * - K3
     - The boundary path dump behind both hold lists, and the view
       comparison, ran in func only. ``bist_active`` (4 paths) exists only
       in mbist and shift, and nine partition pins (``bist_active``,
       ``scan_en``) have no edge in func, although ``scan_en`` reaches 7,352
       endpoints a tile in shift.
     - moderate
     - The path dumps, the hold lists, the view comparison and the
       transition check run in func, mbist and shift, and the union is
       judged. The union holds 510 paths at FF (506 in func), and every
       partition input pin has an edge in at least one mode (``scan_en`` in
       shift only).
     - level figures and flat timing in all three modes

Spare cells (release 1.4)
-------------------------

Release 1.3 carries no spare cells, so a functional fix would need new base
layers. The plan to add clusters of spares at every level as a base-layer ECO
on the released routed databases (specification, Spare cells) was read by
one reviewer with the requirements, the plan, the released design's records
and scripts, and sign-off's documentation.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covered by
   * - L1
     - Signals route on M2 to M6 and M2 carries the followpin rails, so a
       cluster spread over several rows needs M3 for its tie net. The
       detailed router on a routed database rips up neighbours (nine in
       release 1.3's ECO, one a clock leaf). About 18 clusters in the row
       channel could repeat that against 3.5 ps left under the 30 ps skew
       limit, +1.0 ps tile setup, +1.3 ps weight-and-sum hold and 0.3 ps
       over the hold minimum at ``m_beam_tdata[33]``.
     - serious
     - A tie cell in each row that a cluster uses. The tie nets are routed
       on M2 to M4 in a scratch session from the DEF with every other net
       held as special wiring, spliced into the database and checked there
       with the router's rule check; a tie net left with a violation has its
       spares placed again. Sign-off counts new nets as rerouted, so the
       goal allows the tie nets alone, and the floorplan check compares
       every released net's wire with the released database. The tile (run
       S5) and the top came clean with no released net changed. In the
       weight-and-sum, where placing the spares again only moved the
       corner-spacing markers, each marker becomes an obstruction for the
       next attempt's tie routing, and run S6 came clean at its sixth
       attempt.

     - each spare configuration's frozen table and goals, the floorplan
       check's wire comparison, flat timing and level figures on the top
       with spares
   * - L2
     - The scan shift simulation counts every SDF* instance as a scan flop
       and fails on flops in no chain, and the floorplan check fails on any
       SDFH outside a chain, so at least 216 spare flops would fail both.
     - serious
     - Both checks set apart the ``spare_*`` flops whose clock, scan input
       and scan enable are tied, report their count, and still fail on any
       other flop outside a chain.
     - scan shift and floorplan check on the top with spares, each seen
       failing on a copy with one such flop untied
   * - L3
     - A later fix that clocks a spare flop adds 1.2 to 2 fF to a leaf
       (1.32 ps/fF behind a BUFx4 at SS, 0.67 ps/fF behind a BUFx8), so
       every sink on the leaf moves 0.8 to 2.6 ps, more than the tile's
       +1.0 ps setup or the weight-and-sum's +1.3 ps hold on port paths.
     - moderate
     - The spare flops stay unclocked. A later fix may use only a leaf whose
       sinks keep 5 ps of setup and hold slack at SS and FF, and is signed
       off again.
     - the specification's rule; the later fix's sign-off
   * - L4
     - One cluster for each 20 um stretch of a 61.5 by 36.4 um top region
       leaves its corners 28.5 um from a cluster.
     - moderate
     - The grid is laid over the level's registers with a pitch of at most
       20.5 um, and each grid cell that holds registers gets a cluster at
       the point nearest to its farthest register. The top gets 27 clusters
       (not the 32 counted for whole regions, since the west region's
       registers sit in one corner), the tile 16 and the weight-and-sum 24.
     - level figures: spare count and the largest distance from a register
       to its nearest cluster, failing over 20 um, at every level
   * - L5
     - Sign-off's frozen clock tree lists every cell with a connected clock
       pin, tied low too, so each spare flop shows as an added sink.
     - moderate
     - ``except = ["spare_*"]`` with its reason in each spare configuration.
     - frozen in each spare configuration
   * - L6
     - OpenROAD refuses to connect or disconnect a pin of a dont_touch
       instance, so a later fix stops at the first spare that it rewires.
     - minor
     - The specification says that a fix clears dont_touch on the spares
       that it uses and sets it again.
     - the later fix's script
