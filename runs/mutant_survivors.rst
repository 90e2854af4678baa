Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs the top's bench on each. On the current
RTL, with the write-mask pass of the memory self-test and the tile's MBIST write
enable taken from its registered halves, it leaves seven survivors, the same
seven as on the RTL before both changes: five in the tile, one in the
weight-and-sum and one at the top. None of them changes a port of the
subsystem under the inputs that the MILONGA-DBF interface allows, so no bench
case can kill them. Each one is now settled by a proof in ``tests/proofs``, and
``make proofs`` runs every proof and fails if one of them does not pass.

The draw was repeated on the current RTL and bench at each level, each into its
own output folder::

  signoff run signoff/dbf_tile.toml -j 4 --only lock,design,bench,mutants --out build/signoff/dbf_tile.mut
  signoff run signoff/dbf_wsum.toml -j 4 --only lock,design,bench,mutants --out build/signoff/dbf_wsum.mut
  signoff run signoff/dbf_top.toml -D views=rtl -j 4 --only lock,design,bench,mutants --out build/signoff/dbf_top.mut

  PASS  mutants      2 of 2 items passed, 58 s      (tile)
  PASS  mutants      2 of 2 items passed, 58 s      (weight-and-sum)
  PASS  mutants      2 of 2 items passed, 101 s     (top)

Survivors and their proofs
--------------------------

=====  =========================================  ==================================  ====================
No.    Mutant                                     Proof                               Engine
=====  =========================================  ==================================  ====================
T12    bit 15 of the first adder input of         ``tile_mu_g1_bit15``                abc pdr
       ``g1_7`` stuck at 0 (``dbf_tile_mu``)
T28    reset term of the macro write clock        ``history_write_gate_reset_low``    abc pdr
       gate's enable stuck at 0
       (``dbf_history_ram``)
T99    the same term stuck at 1                   ``history_write_gate_reset_high``   abc pdr
T93    ``!request_bank`` stuck at 0 in the        ``tile_offset_copy_bank``,          abc pdr
       offset bank select of a write              ``top_offset_write_copy``
       (``dbf_tile_offsets``)
T90    lost reset of the history write enables    ``tile_write_enable_reset_lost``,   abc pdr, smtbmc z3
       (``dbf_tile_write``)                       ``wsum_invalid_samples``
W4     lane 3 valid stuck at 1                    ``wsum_lane3_valid_high``,          abc pdr
       (``dbf_wsum_lane``)                        ``tile_lane_rule``
P11    clock inverted at the gate of tile 3's     ``top_word_clock_inverted``,        abc pdr, smtbmc z3
       offset word of bank 1, element 0           ``wsum_invalid_samples``
       (``dbf_clock_gate``)
=====  =========================================  ==================================  ====================

The numbers are sign-off's, with T, W or P for the tile's, the weight-and-sum's
or the top's draw. Every proof passes.

T12 changes no output for any input. The term loses 2^15 only when bit 2 of
``g1_scaled_6`` is set, and the low 20 bits of the sum are at least 174,785 for
every mu, so the shift by 20 never sees it. The miter compares the mu factors
of the design and the mutant.

T28 and T99 only add or remove write clock pulses in which the macro's write
enable is low. The miter holds one history bank with a model of the macro, and
its read data are equal for any inputs.

T93 matters only when an offset write and a bank copy reach a tile in one
cycle. ``top_offset_write_copy`` proves that the top never sends both, since
the decoder drops every write while the swap window that issues the copy is
open, and the miter of the offset banks is equal under that rule.

W4 matters only when lane 3 is invalid in lane 0's slot-0 cycle. A tile then
carries slot 0 in that cycle and in the next one, which ``tile_lane_rule``
proves for every tile and every input, so the slot-1 cycle still marks the
frame bad. The miter compares the two outputs of the frame control under that
rule, since the lanes, weights and accumulator of design and mutant are the
same logic on the same inputs.

T90 lets the first edge of a reset write the slot that was in flight. Task
``pins`` shows on the write launch registers that this extra write is the
mutant's only change. Task ``functional`` follows one freely chosen half word
of one bank on the design and proves that the extra write never meets a read
of its word, and that neither an MBIST read nor the window of a valid slot
takes the half word before it is written again. The fill restarts in reset,
so the zero rule covers it. Task ``top`` proves the two rules of the top that
``functional`` assumes of the MBIST command (its active flag falls only after
a reset, and March C- writes a word before it reads it).

P11 loads the word at the falling edge of an enabled cycle, half a cycle
early. Task ``word`` checks on the offset banks that nothing else changes, and
task ``rule`` proves on the top that no valid slot of tile 3 takes the word in
such a cycle. T90 and P11 leave only invalid slots changed, and
``wsum_invalid_samples`` proves that the beam never depends on the sample of
an invalid lane cycle.

How the proofs are built
------------------------

Each proof runs in ``build/proofs/NAME`` on a copy of the RTL. The mutant's
patch is applied to a second copy whose modules are renamed with the suffix
``_mutant``, and a miter holds both. A proof without a patch is a property of
the design. Every register starts from zeros, as in sign-off's own proof, and
every input comes from a launch register on ``clk``. Where a clock gate is in
the logic, the proof runs with several clocks and the kit's clock gate is
modelled as its latch and AND gate. Parts that a property does not need (the
macros, the other partitions, the delay add) are cut out and their outputs are
free, which only widens what is proved. Proofs at the top follow tile 3, whose
element port is free and independent of port 0, and whose MBIST channel is the
same logic as the other three on the same controller outputs. The only
assumption taken from the interface is ``scan_en`` low, as in functional use
(P11).

``make proofs`` took 6 minutes on three cores of a shared machine, with these
result lines (SBY's clock time of each task in brackets)::

  history_write_gate_reset_high: [run] DONE (PASS, rc=0)              (144 s)
  history_write_gate_reset_low: [run] DONE (PASS, rc=0)               (150 s)
  tile_lane_rule: [run] DONE (PASS, rc=0)                             (0 s)
  tile_mu_g1_bit15: [run] DONE (PASS, rc=0)                           (2 s)
  tile_offset_copy_bank: [run] DONE (PASS, rc=0)                      (15 s)
  tile_write_enable_reset_lost: [run_pins] DONE (PASS, rc=0)          (0 s)
  tile_write_enable_reset_lost: [run_functional] DONE (PASS, rc=0)    (1 s)
  tile_write_enable_reset_lost: [run_top] DONE (PASS, rc=0)           (6 s)
  top_offset_write_copy: [run] DONE (PASS, rc=0)                      (0 s)
  top_word_clock_inverted: [run_rule] DONE (PASS, rc=0)               (1 s)
  top_word_clock_inverted: [run_word] DONE (PASS, rc=0)               (14 s)
  wsum_invalid_samples: [run_frame] DONE (PASS, rc=0)                 (0 s)
  wsum_invalid_samples: [run_samples] DONE (PASS, rc=0)               (3 s)
  wsum_lane3_valid_high: [run] DONE (PASS, rc=0)                      (0 s)
  proofs: PASS

The k-induction proofs (tasks ``functional`` and ``top`` of
``tile_write_enable_reset_lost`` and task ``samples`` of
``wsum_invalid_samples``) run on smtbmc with z3. The rest run on abc pdr.
Auxiliary assertions are proved with the rest, so a wrong one fails the proof
rather than weakening it.

Each proof was also run once on a bad input, with ``PROOFS_DIR`` pointing at a
changed copy, and failed as it must:

==================================  ==============================================  ========
Proof                               Change                                          Result
==================================  ==============================================  ========
``tile_mu_g1_bit15``                bit 20 of the term stuck at 0 instead of 15     FAIL
``history_write_gate_reset_low``    the write enable term stuck at 0 instead        FAIL
``tile_offset_copy_bank``           without the top rule                            FAIL
``wsum_lane3_valid_high``           without the slot-0 rule for the cycle after     FAIL
                                    an invalid one
``tile_lane_rule``                  the bank of an invalid slot instead of its      FAIL
                                    slot
``top_word_clock_inverted``         task word without its exception                 FAIL
``wsum_invalid_samples``            slot 5 free even when valid                     FAIL
``tile_write_enable_reset_lost``    task functional without one of its MBIST rules  FAIL
==================================  ==============================================  ========

With the first change ``make proofs`` ends with ``proofs: FAIL:
tile_mu_g1_bit15`` and exit status 1.

Run time of the invalid-sample proof
------------------------------------

``wsum_invalid_samples`` took 1,401 s of its 1,800 s time-out in a clean
``make signoff`` on another machine, so a slower machine would have failed it
on the time-out. The proof was one k-induction on smtbmc z3 at depth 14,
and most of its time went into the base case, a bounded check of both copies
of the weight-and-sum 14 cycles deep in which each step costs more than the one
before::

  engine_0.induction: ##   0:02:01  Temporal induction successful.
  engine_0.basecase: ##   0:00:43  Checking assertions in step 8..
  engine_0.basecase: ##   0:06:20  Checking assertions in step 12..
  engine_0.basecase: ##   0:08:42  Status: passed

The deep induction is needed for the frame rule, which says that a frame is
sent only when the accumulator has summed valid samples only (``beam_send``
implies ``sum_clean``). The frame control keeps no state that says which of
the earlier slots were valid, so the rule only becomes inductive over a whole
frame and its pipeline. Run alone on the old model, the induction fails on
that assertion at depth 8 and passes at depth 12.

We split the proof into two tasks that together prove the same claim. Task
``frame`` proves the frame rule on one copy of the weight-and-sum on abc pdr,
which finds the frame invariant itself in 0.06 s. Task ``samples`` is the old
miter with the frame rule as an assumption, and with two more helper
assertions that carry equal multiplier operands down to the product stage. The
rule reads only the lane controls of the first copy and the valid tags, and in
both tasks these see free inputs through the same launch registers, so the
rule holds in every reachable state of the miter. Both tasks take the valid
tags from one module. Nothing was cut from the miter, and the beam assertions
are unchanged. The helper assertions are now inductive in one step. Task
``samples`` runs at depth 4 to keep the base case short.

========================  ===================  ===========  ==========  =======================================
Proof                     Engine               Time before  Time after  Machine state
========================  ===================  ===========  ==========  =======================================
``wsum_invalid_samples``  smtbmc z3, depth 14  1,401 s                  clean ``make signoff``, another machine
``wsum_invalid_samples``  smtbmc z3, depth 14  522 s                    this machine, 15 cores, other jobs
                                                                        running, load average 4 to 6
task ``frame``            abc pdr                           0 s         this machine, proofs held to three
                                                                        cores, load average 2 to 3
task ``samples``          smtbmc z3, depth 4                3 s         the same
make target                                    523 s        3.4 s       this machine, as in the rows above
========================  ===================  ===========  ==========  =======================================

The time-out stays at 1,800 s. SBY ends a task that reaches it with a non-zero
status, so ``make proofs`` fails. A failed induction step also fails it, as
``UNKNOWN`` with status 4. The split proof was run once on each of three bad
inputs, in a changed copy of the RTL or of the proof, and failed every time
with make status 2:

===========  ==============================================  =============================================
Task         Change                                          Report
===========  ==============================================  =============================================
``frame``    frame sent even when marked bad                 ``returned FAIL``, frame rule at step 14
             (``dbf_wsum_frame``)
``samples``  slot 5 free in the second copy even when valid  ``returned FAIL for basecase``, sample
                                                             assertions at step 2
``samples``  accumulator never restarted                     ``returned FAIL for induction``, sum
             (``dbf_wsum_accumulate``)                       assertion, ``DONE (UNKNOWN, rc=4)``
===========  ==============================================  =============================================

With the first change task ``samples`` still passes, since it assumes the
broken rule, and task ``frame`` fails the proof. The third fault lies past the
reach of the short base case, so it shows as a failed induction step rather
than as a trace from reset.

Mutant check figures
--------------------

The proofs settle the survivors but do not enter sign-off's figures, and no
bench case was added, so the figures of the current draw are those of the last
draw before the two RTL changes. The bars are 85% of all mutants and 70% of the
control mutants. At the top, sign-off's own proof now replaces two drawn
mutants as equivalent.

==============  ===========================  ===========================
Level           Before (all, control)        After (all, control)
==============  ===========================  ===========================
tile            28 of 30, 17 of 20           28 of 30, 17 of 20
weight-and-sum  29 of 30, 20 of 20           29 of 30, 20 of 20
top             29 of 30, 20 of 20           29 of 30, 20 of 20
==============  ===========================  ===========================

What was not proved
-------------------

Three steps rest on reading the RTL rather than on a proof: a valid slot's
output depends only on its own delay and on the present taps and halves of its
window (T90, P11), the write enable registers reach nothing but the macro
collars (T90), and the weight-and-sum's lane 3 valid has no reader but the
frame control (W4). The macro and clock gate models are two-valued, so unknown
values are not covered, and no proof starts from a random state.
