Memory self-test on the final netlists
======================================

``make mbist-gate`` links the final netlists of all three levels, the top
(``dbf_top``, with four tiles and the weight-and-sum as blocks) and the tile
and weight-and-sum netlists that fill those blocks, with the macro model
``tb/fakeregfile_64x64.sv``. It runs the whole memory self-test in Verilator
under the bench ``tests/mbist_gate/dbf_mbist_gate_tb.sv``. The cells are
modelled from the functions in the kit's Liberty at SS, as in the scan shift
check, including the clock gates from their clock-gating groups. The netlist
paths are the make variables ``MBIST_GATE_TOP``, ``MBIST_GATE_TILE`` and
``MBIST_GATE_WSUM``, which default to ``build/flow/<level>/6_final.v``.

Every variable of the simulation, so every flop, clock-gate latch and macro
word, starts from Verilator's random reset with the seed of the run, which the
bench prints. The bench also prints the start value of the 34 scan outputs and
a checksum of each of the 16 macros, and the check fails if a macro does not
start with about half its bits set or two macros start alike. ``rst_n`` is
then held low for exactly 4 edges, the minimum of the specification's Reset
section, and ``mbist_start`` is high at edge t = 6, the first accepting edge.
Traffic, configuration and scan stay low. Outputs are judged from edge 3:
``mbist_done`` and ``mbist_fail`` low up to edge t + N - 1, ``mbist_done``
high from t + N on with ``mbist_fail`` as the case expects, for 32 more edges,
and ``m_beam_tvalid`` low throughout. N comes from ``BistLength`` in
``tb/dbf_tb.sv`` unless ``MBIST_GATE_LENGTH`` gives it. Each case and seed is a
separate simulation (seeds 1, 2 and 3 by default), and the check prints one
line ``MBIST GATE PASS`` or ``MBIST GATE FAIL: ...`` and exits non-zero on a
failure, a missing file, a tool warning or any simulator line that it does not
read.

=======  ==================  =================================  ==================
Case     ``+memory_fault``   Fault (two macros)                 ``mbist_fail``
=======  ==================  =================================  ==================
clean    none                none                               low
fault1   1                   data bit read stuck                high with done
fault2   2                   write-mask bit stuck enabled       high with done
fault3   3                   write-mask bit stuck disabled      high with done
=======  ==================  =================================  ==================

A fault case also fails if the macro model does not announce its fault.

Results on the released netlists
--------------------------------

On the final netlists of the clean ``make signoff`` at commit af16485 (tile
run T11, weight-and-sum W13, top P9), ``make mbist-gate`` passes every case
with the mask pass in place, at the edge that the testbench and the
reference model give::

  mbist_gate: clean  seed 1: mbist_done at t + 1939, mbist_fail 0, start scan_out 05226094f done 1 fail 0, 0.2 s, pass
  mbist_gate: fault1 seed 1: mbist_done at t + 1939, mbist_fail 1, start scan_out 05226094f done 1 fail 0, 0.2 s, pass
  mbist_gate: fault2 seed 1: mbist_done at t + 1939, mbist_fail 1, start scan_out 05226094f done 1 fail 0, 0.2 s, pass
  mbist_gate: fault3 seed 1: mbist_done at t + 1939, mbist_fail 1, start scan_out 05226094f done 1 fail 0, 0.2 s, pass
  MBIST GATE PASS (106 s)

=======  ==========================  ===============  ======
Case     First ``mbist_done``        ``mbist_fail``   Result
=======  ==========================  ===============  ======
clean    t + 1939, seeds 1 to 3      0                pass
fault1   t + 1939, seeds 1 to 3      1                pass
fault2   t + 1939, seeds 1 to 3      1                pass
fault3   t + 1939, seeds 1 to 3      1                pass
=======  ==========================  ===============  ======

With SDF from those levels' sign-off parasitics (``make mbist-gate-sdf``, the
clean case, on the same netlists built in a second folder from the same
commits), both corners pass in Icarus, without timing checks::

  mbist_gate: SDF SS clean  seed 1: mbist_done at t + 1939, mbist_fail 0 (887 ps after the edge), start scan_out xxxxxxxxx done x fail x, 1042.5 s, pass
  mbist_gate: SDF FF clean  seed 1: mbist_done at t + 1939, mbist_fail 0 (507 ps after the edge), start scan_out xxxxxxxxx done x fail x, 1010.8 s, pass
  MBIST GATE SDF PASS (1150 s)

The cases fault1 to fault3 were not run with SDF on these netlists (about 17
minutes each). The three fault patches of the macro model were, at SS, and are
described in the section on fault patches with SDF below.

Results on the netlists before the mask pass
--------------------------------------------

The netlists then in the build folder came from the controller before the mask
pass, whose ``mbist_done`` rises at t + 1299, while the testbench expects
t + 1939. They were therefore run with ``MBIST_GATE_LENGTH=1299``::

  mbist_gate: 99 cell types from the Liberty, 63789 instances in 3 modules, 16 macros
  mbist_gate: clean  seed 1: mbist_done at t + 1299, mbist_fail 0, start scan_out 3923c097c done 1 fail 0, 0.3 s, pass
  mbist_gate: fault1 seed 1: mbist_done at t + 1299, mbist_fail 1, start scan_out 3923c097c done 1 fail 0, 0.2 s, pass
  mbist_gate: fault2 seed 1: mbist_done at t + 1299, mbist_fail 0, start scan_out 3923c097c done 1 fail 0, 0.1 s, FAIL
  mbist_gate: fault3 seed 1: mbist_done at t + 1299, mbist_fail 1, start scan_out 3923c097c done 1 fail 0, 0.2 s, pass
  mbist_gate: fault2 seed 1: mbist_fail 0 with mbist_done, expected 1
  MBIST GATE FAIL: fault2 seed 1: edge 1305: mbist_fail is 0, expected 1 and 14 more (5 s)

=======  ==========================  ===============  ======
Case     First ``mbist_done``        ``mbist_fail``   Result
=======  ==========================  ===============  ======
clean    t + 1299, seeds 1 to 3      0                pass
fault1   t + 1299, seeds 1 to 3      1                pass
fault2   t + 1299, seeds 1 to 3      0                FAIL
fault3   t + 1299, seeds 1 to 3      1                pass
=======  ==========================  ===============  ======

The old controller writes with every mask pin enabled, so a pin stuck disabled
is found by March C- but a pin stuck enabled is never seen. The mask pass of
the new RTL is there to find it, and fault2 passes on the rebuilt netlists
(above). The Verilator build took 103 s on 2 threads (a rebuild of unchanged
inputs takes seconds) and each simulation of 1,337 edges 0.1 to 0.3 s.

Failing inputs
--------------

Run as ``make mbist-gate`` without the length, the check takes t + 1939 from
the testbench and every case fails on the old netlists::

  mbist_gate: mbist_done expected at t + 1939 (BistLength of tb/dbf_tb.sv)
  mbist_gate: clean seed 1: mbist_done first high at t + 1299, specified t + 1939
  MBIST GATE FAIL: clean seed 1: edge 1305: mbist_done is 1 before edge 1945 and 62 more (110 s)

With the expected edge one late (``MBIST_GATE_LENGTH=1300 MBIST_GATE_SEEDS=1``)
each case fails at the edge where ``mbist_done`` rises::

  mbist_gate: clean seed 1: edge 1305: mbist_done is 1 before edge 1306
  mbist_gate: clean seed 1: mbist_done first high at t + 1299, specified t + 1300
  MBIST GATE FAIL: clean seed 1: edge 1305: mbist_done is 1 before edge 1306 and 16 more (4 s)

A netlist path that does not exist fails before any tool runs::

  MBIST GATE FAIL: build/flow/dbf_tile/6_final_missing.v not found (0 s)

The fault2 result above is the case of a fault run in which the fault goes
unseen.

Runs with SDF
-------------

``make mbist-gate-sdf`` tries the same bench with delays at SS and FF, in
Icarus on the kit's Verilog cell models, since Verilator does not read SDF.
OpenSTA writes one SDF a level and corner from the netlist and the sign-off
parasitics (``build/signoff/<level>/parasitics/<corner>.spef``, the top with
the partitions' Liberty views), and each level's file is annotated on its own
instances. Icarus needed several changes to the files before it read them,
each made on copies in the build folder:

+----------------------------------------------+----------------------------------------------------------+
| What Icarus printed                          | What was done                                            |
+==============================================+==========================================================+
| ``warning: Timing checks are not             | Nothing can be done. No setup or hold check runs, and    |
| supported.`` (88 notes at compile)           | the SDF timing checks are left out.                      |
+----------------------------------------------+----------------------------------------------------------+
| ``Could not find net. Did you run iverilog   | Compiled with ``-ginterconnect``.                        |
| with '-ginterconnect'?``                     |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``Submodule farrow_q in port path not        | Escaped names such as ``\farrow_q.x0_7[15]$_DFF_P_`` are |
| found!`` and ``ERROR: NULL handle passed to  | renamed to plain ones in netlist and SDF, since Icarus   |
| vpi_scan.`` (thousands of lines), with the   | splits a path at every dot, escaped or not.              |
| divider ``.`` and with ``/``                 |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``Invalid/malformed COND``, then ``Too many  | The conditional arcs of a pin pair (``COND ~B``, ``COND  |
| errors: syntax error`` and ``Invalid         | (A1 & ~A2)``) are merged into one IOPATH with the lowest |
| DELAYFILE format``                           | min and the highest max.                                 |
+----------------------------------------------+----------------------------------------------------------+
| ``Invalid/malformed INSTANCE argument`` on   | The macro cell entries and the 832 wires at macro pins   |
| the macros                                   | are left out. The macros keep their escaped names, since |
|                                              | the model places its faults by them.                     |
+----------------------------------------------+----------------------------------------------------------+
| Every output unknown for the whole run, and  | Values converted to ns. Icarus applies them in the       |
| a path of about 43 ps that gave its edge at  | cells' time unit and ignores ``(TIMESCALE 1ps)``.        |
| 43 ns                                        |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``mbist_fail is 1, expected 0`` in the clean | The macro model answers at the clock edge while the read |
| run at both corners                          | registers' clock comes after the macro's. The model is   |
|                                              | wrapped with the Liberty read delay taken from the SDF   |
|                                              | (218 ps).                                                |
+----------------------------------------------+----------------------------------------------------------+
| ``mbist_done is x before edge 1305`` at edge | The scan enable tree takes about 1.2 ns at SS, so the    |
| 3                                            | first edge loaded unknown selects. The clock now starts  |
|                                              | after 10 ns.                                             |
+----------------------------------------------+----------------------------------------------------------+

The kit has Verilog models for RVT cells only, so the LVT and SLVT cells are
copies of them under their own names. Their flops are primitives without a
settable state, so these runs start from unknown values, not from a random
state, and Icarus fills the macros from its own unseeded generator. Outputs are
read, and inputs driven 200 ps later, at the clock pin of the top's reset
register (``reset_partition_n``), since the port budgets are set against the
mean clock arrival at the registers.

With these changes both corners give the same results as the zero-delay runs,
on the same old netlists and with ``MBIST_GATE_LENGTH=1299``. The fault cases
were run with ``MBIST_GATE_SDF_CASES="fault1 fault2 fault3"``::

  mbist_gate: dbf_tile SS SDF in 11 s, 29026 arcs, 34495 conditional arcs, 41240 wires, 832 macro wires, 1832 timing checks, 4 blocks
  mbist_gate: SDF SS clean  seed 1: mbist_done at t + 1299, mbist_fail 0 (732 ps after the edge), start scan_out xxxxxxxxx done x fail x, 1068 s, pass
  mbist_gate: SDF FF clean  seed 1: mbist_done at t + 1299, mbist_fail 0 (420 ps after the edge), start scan_out xxxxxxxxx done x fail x, 993 s, pass
  MBIST GATE SDF PASS (1187 s)

========  ======  ==========  ==============  ====================  ======  ======
Corner    Case    First done  ``mbist_fail``  ``mbist_done`` delay  Time    Result
========  ======  ==========  ==============  ====================  ======  ======
SS        clean   t + 1299    0               732 ps                1068 s  pass
SS        fault1  t + 1299    1               732 ps                977 s   pass
SS        fault2  t + 1299    0               732 ps                900 s   FAIL
SS        fault3  t + 1299    1               732 ps                973 s   pass
FF        clean   t + 1299    0               420 ps                993 s   pass
FF        fault1  t + 1299    1               420 ps                1045 s  pass
FF        fault2  t + 1299    0               420 ps                907 s   FAIL
FF        fault3  t + 1299    1               420 ps                842 s   pass
========  ======  ==========  ==============  ====================  ======  ======

The delay is the time from the clock edge at the port to the rise of
``mbist_done``, which shows that the delays were annotated (it is 0 in the
zero-delay runs). Most of each run, about 14 minutes, goes to ``$sdf_annotate`` at time zero,
against about one minute for the same bench on the kit models without SDF.

Fault patches with SDF
----------------------

The fault patches of the macro model in ``tests/faults`` put one fault into all
16 macros, where the cases fault1 to fault3 put theirs into two:

* ``mbist_stuck_bit``: bit 37 of word 63 reads as 0.
* ``mbist_mask_stuck_enabled``: write-mask bit 19 is stuck enabled.
* ``mbist_mask_stuck_disabled``: write-mask bit 50 is stuck disabled, and its
  cells hold 0.

The script had no way to run them, since it always compiled
``tb/fakeregfile_64x64.sv`` as it stands. ``MBIST_GATE_PATCH`` (``--patch``)
now applies one patch to a copy of the model in the work folder and runs it as
the only case, without ``+memory_fault``, so it must end with ``mbist_fail``
high at the expected ``mbist_done`` edge. A patch that changes any other file,
or that does not apply without fuzz, fails before any tool runs. Without the
variable both targets run the same cases as before.

We ran the three patches at SS side by side, one core each, on the final
netlists of the clean ``make signoff`` at commit af16485 (tile run T11,
weight-and-sum W13, top P9), which are the files in
``build/flow/<level>/6_final.v``. The SDF came from the sign-off parasitics
``build/signoff/<level>/parasitics/SS.spef``, whose bodies equal the final
SPEF of each level, and from the partition views in ``build/flow/abstract``::

  make mbist-gate-sdf MBIST_GATE_PATCH=tests/faults/mbist_stuck_bit.patch MBIST_GATE_CORNERS=SS \
    MBIST_GATE_JOBS=1 MBIST_GATE_OUT=build/checks/mbist_sdf_faults/mbist_stuck_bit

The other two were run the same way, each with its own folder. The stuck-bit
run printed::

  mbist_gate: dbf_top SS SDF in 7 s, 7492 arcs, 3510 conditional arcs, 11488 wires, 0 macro wires, 957 timing checks, 5 blocks
  mbist_gate: dbf_tile SS SDF in 10 s, 29082 arcs, 34359 conditional arcs, 41300 wires, 832 macro wires, 1838 timing checks, 4 blocks
  mbist_gate: dbf_wsum SS SDF in 18 s, 79292 arcs, 76182 conditional arcs, 96351 wires, 0 macro wires, 2734 timing checks, 0 blocks
  mbist_gate: macro read delay at SS 218 ps
  mbist_gate: Icarus build at SS, 88 notes that timing checks are not supported
  mbist_gate: SDF SS mbist_stuck_bit seed 1: mbist_done at t + 1939, mbist_fail 1 (887 ps after the edge), start scan_out xxxxxxxxx done x fail x, 793.9 s, pass
  MBIST GATE SDF PASS (850 s)

=============================  ==========  ==============  =====================  ==========  =====  ======
Patch                          First done  ``mbist_fail``  ``mbist_done`` delay   Simulation  Total  Result
=============================  ==========  ==============  =====================  ==========  =====  ======
``mbist_stuck_bit``            t + 1939    1               887 ps                 794 s       850 s  pass
``mbist_mask_stuck_enabled``   t + 1939    1               887 ps                 800 s       857 s  pass
``mbist_mask_stuck_disabled``  t + 1939    1               887 ps                 818 s       874 s  pass
=============================  ==========  ==============  =====================  ==========  =====  ======

In every run ``mbist_done`` first rose at edge 1945 (t + 1939), the edge of
the clean run and of the testbench. ``mbist_fail`` rose at the same edge, and
the bench counted no error over 1,977 edges. The total includes the three SDF files
and the Icarus build, and each run peaked at 2.7 GB. We saw no message from
``$sdf_annotate`` at run time, and any simulator line that the script does not
read would have failed the run. OpenSTA printed only its 30 notes a level about
timing groups from output ports.

Icarus 13.0 still does not support the kit's timing checks. It printed the 88
compile notes ``warning: Timing checks are not supported.``, and the 5,529
timing checks in the three SDF files were left out before annotation. No setup
or hold check ran in these runs.

The same patches pass in the zero-delay run (``make mbist-gate`` with
``MBIST_GATE_PATCH`` and ``MBIST_GATE_SEEDS=1``, about 150 s each, almost all
of it the Verilator build). A patch that changes only the first comment line of
the model fails, as does a patch of another file::

  mbist_gate: mbist_no_fault seed 1: mbist_done at t + 1939, mbist_fail 0, start scan_out 05226094f done 1 fail 0, 0.3 s, FAIL
  MBIST GATE FAIL: mbist_no_fault seed 1: edge 1945: mbist_fail is 0, expected 1 and 4 more (154 s)
  MBIST GATE SDF FAIL: ValueError: tests/faults/reset_lost.patch changes ['rtl/dbf_mbist_ctrl.sv'], expected tb/fakeregfile_64x64.sv alone (0 s)

Only SS and seed 1 were run with the patches. FF was not run, and the cases
fault1 to fault3 still have no SDF run on these netlists. The limits of the
SDF runs listed below apply here as well. The macro read delay comes from the
Liberty of the abstract macro model, so the timing around the macros is an
estimate.

Not checked
-----------

The SDF runs check the function with delays only. No timing check runs in
Icarus, the conditional arcs are merged, the macro pins carry no wire delay,
and the start state is unknown rather than random. The zero-delay runs are
two-state, so they cannot show an unknown value that reaches an output. Both
kinds of run must be repeated on the rebuilt netlists (``make mbist-gate``
then takes t + 1939 from the testbench), and the SDF run needs sign-off
parasitics of the same layouts: an SPEF that does not match its netlist makes
OpenSTA warn, and the check fails.

Release 1.2: the rerun
----------------------

From release 1.2 a rising ``mbist_start`` after a run starts the self-test
again without a reset (MILONGA-DBF interface, Memory self-test, A rerun). It is
built as a functional ECO on the routed top, so the ECO's top netlist
(``build/flow/dbf_top_eco/6_final.v``) is linked with the tile and
weight-and-sum netlists of release 1.1. The bench now gives ``mbist_start`` a
second time in the rerun cases, and ``MBIST_GATE_CASES`` (``--cases``) selects
the cases to run. It defaults to the four cases above, since release 1.1 ignores
a second start. The rerun cases are listed in ``MBIST_GATE_RERUN_CASES``. As
before, the first run is accepted at t = 6, and N = 1939:

============  ===========================  =======  ====================================================
Case          Second start                 Fault    Expected
============  ===========================  =======  ====================================================
rerun         one edge, t + N + 16         none     accepted at s: both outputs low from s + 2, done
                                                    again from s + N with fail low
rerun_first   one edge, t + N - 1          none     the same, at the first edge that takes a start
rerun_early   one edge, t + N - 2          none     ignored, done stays high
rerun_held    t + N - 2 and every edge     none     ignored, since start is high at the edge before
              after
rerun_fault1  one edge, t + N + 16         fault1   accepted: fail high with the first done, low from
                                                    s + 2, high again with done at s + N
============  ===========================  =======  ====================================================

The bench judges ``mbist_done``, ``mbist_fail`` and ``m_beam_tvalid`` at every
edge up to 32 edges after the last expected done, and prints a ``RERUN`` line
with the edges at which done fell and rose again, which the script checks
against the case. A case with an accepted rerun must also show two rising
edges of ``mbist_done``. The macro model and the testbench that gives N are
taken from the ECO's patched copy (``MBIST_GATE_MODEL``,
``MBIST_GATE_TESTBENCH``), which the patch leaves equal to ``tb/``.

``make own-checks-eco`` runs all nine cases on seeds 1 to 3. On the ECO's
netlist from the stage of commit 64c563b every one passed there (``MBIST GATE PASS (128 s)``), as it had in the
same run made by hand before, ``make mbist-gate
MBIST_GATE_TOP=build/flow/dbf_top_eco/6_final.v`` with the cases and the ECO's
model and testbench, which printed::

  mbist_gate: 102 cell types from the Liberty, 63851 instances in 3 modules, 16 macros
  mbist_gate: Verilator build took 107 s
  mbist_gate: clean  seed 1: mbist_done at t + 1939, mbist_fail 0, start scan_out 05226094f done 1 fail 0, 0.2 s, pass
  mbist_gate: rerun  seed 1: mbist_done at t + 1939, mbist_fail 0; rerun at t + 1955: done low from s + 2, again at s + 1939, fail 0, start scan_out 05226094f done 1 fail 0, 0.6 s, pass
  mbist_gate: rerun_first seed 1: mbist_done at t + 1939, mbist_fail 0; rerun at t + 1938: done low from s + 2, again at s + 1939, fail 0, start scan_out 05226094f done 1 fail 0, 0.5 s, pass
  mbist_gate: rerun_early seed 1: mbist_done at t + 1939, mbist_fail 0; start at t + 1937 ignored, start scan_out 05226094f done 1 fail 0, 0.2 s, pass
  mbist_gate: rerun_held seed 1: mbist_done at t + 1939, mbist_fail 0; start at t + 1937 and after ignored, start scan_out 05226094f done 1 fail 0, 0.3 s, pass
  mbist_gate: rerun_fault1 seed 1: mbist_done at t + 1939, mbist_fail 1; rerun at t + 1955: done low from s + 2, again at s + 1939, fail 1, start scan_out 05226094f done 1 fail 0, 0.7 s, pass
  MBIST GATE PASS (117 s)

============  =========================  =====================================  ======
Case          First ``mbist_done``       Second start                           Result
============  =========================  =====================================  ======
clean         t + 1939, fail 0           none                                   pass
fault1 to 3   t + 1939, fail 1           none                                   pass
rerun         t + 1939, fail 0           low from s + 2, done at s + 1939,      pass
                                         fail 0
rerun_first   t + 1939, fail 0           the same                               pass
rerun_early   t + 1939, fail 0           ignored                                pass
rerun_held    t + 1939, fail 0           ignored                                pass
rerun_fault1  t + 1939, fail 1           low from s + 2, done at s + 1939,      pass
                                         fail 1
============  =========================  =====================================  ======

Every case passed on seeds 1, 2 and 3. The rerun cases were not run with SDF.

On release 1.1's netlist the rerun is missing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.1's top (``build/flow/dbf_top/6_final.v``), whose controller
ignores every start after the first, the three cases with an accepted rerun
fail and the two in which the start must be ignored pass::

  make mbist-gate MBIST_GATE_CASES="rerun rerun_first rerun_early rerun_held rerun_fault1" MBIST_GATE_SEEDS=1 \
    MBIST_GATE_OUT=build/checks/eco_mbist_gate_frozen

  mbist_gate: rerun  seed 1: mbist_done at t + 1939, mbist_fail 0; rerun at t + 1955: not as specified, start scan_out 05226094f done 1 fail 0, 0.8 s, FAIL
  mbist_gate: rerun_first seed 1: mbist_done at t + 1939, mbist_fail 0; rerun at t + 1938: not as specified, start scan_out 05226094f done 1 fail 0, 0.4 s, FAIL
  mbist_gate: rerun_early seed 1: mbist_done at t + 1939, mbist_fail 0; start at t + 1937 ignored, start scan_out 05226094f done 1 fail 0, 0.2 s, pass
  mbist_gate: rerun_held seed 1: mbist_done at t + 1939, mbist_fail 0; start at t + 1937 and after ignored, start scan_out 05226094f done 1 fail 0, 0.4 s, pass
  mbist_gate: rerun_fault1 seed 1: mbist_done at t + 1939, mbist_fail 1; rerun at t + 1955: not as specified, start scan_out 05226094f done 1 fail 0, 0.7 s, FAIL
  mbist_gate: rerun seed 1: edge 1963: mbist_done is 1 before edge 3900
  mbist_gate: rerun seed 1: bench: 1937 errors
  mbist_gate: rerun seed 1: rerun at t + 1955 not taken: mbist_done stayed high, specified low from s + 2
  mbist_gate: rerun seed 1: 1 DELAY lines, expected 2
  mbist_gate: rerun_fault1 seed 1: edge 1963: mbist_fail is 1 before edge 3900
  MBIST GATE FAIL: rerun seed 1: edge 1963: mbist_done is 1 before edge 3900 and 17 more (113 s)

Edge 1963 is s + 2 for the rerun accepted at s = 1961 (t + 1955). The first
version of the bench printed the ``RERUN`` line with a padded string that the
script did not read, and every rerun case failed on the ECO's netlist as an
unread line until the line was fixed.

A reset in the rerun
~~~~~~~~~~~~~~~~~~~~

The case ``rerun_reset`` resets the ECO's top in the middle of a rerun. After
the clean first run (t = 6, N = 1939) the rerun is accepted at s = t + N + 16
(edge 1961), and ``rst_n`` is low for the minimum of 4 edges from r = s + 969,
half a run in (MILONGA-DBF interface, Reset). Both outputs must stay low from
s + 2, the edge at which the rerun clears them, which also covers the low
outputs from r + 3 that a reset gives (Memory self-test, A rerun). The next
start comes at s + 2930, which is 2 + N + 16 edges after ``rst_n`` rises, so a
rerun that went on through the reset (done at s + 1939) and a run started by
the end of the reset (done at s + 2914) would both be seen. Its done is
specified at s + 4869 (edge 6830). The bench prints two ``RESTART`` lines with
the reset, the start and the edges over which done and fail stayed low, and
the script checks them against these edges. We ran it with ``make mbist-gate``
and the ECO's variables from its own checks
(``MBIST_GATE_TOP=build/flow/dbf_top_eco/6_final.v``, the patched model and
testbench, ``MBIST_GATE_CASES=rerun_reset``, ``MBIST_GATE_JOBS=2``,
``MBIST_GATE_OUT=build/checks/eco2_mbist_reset``). It passed on seeds 1 to 3
in 126 s, 117 s of it the Verilator build. The same run on seed 1 with the
cases ``rerun_reset rerun``, on a copy of the netlist in which the reset input
of ``_5364_``, the gate through which the reset clears
``u_mbist_ctrl.running``, is tied low, passes the plain rerun and fails the
new case. There ``running`` survives the reset, so the sequencer runs a whole
pass again from the end of the reset and done rises at s + 2912. With the case
added to ``MBIST_GATE_RERUN_CASES``, all ten cases passed on seeds 1 to 3. The
reset case was not run with SDF::

  mbist_gate: rerun_reset seed 1: mbist_done at t + 1939, mbist_fail 0; rerun at t + 1955: done low from s + 2, again at s + 4869, fail 0; rst_n low at s + 969 to s + 972, start at s + 2930, done and fail low from s + 2 to s + 4868, start scan_out 05226094f done 1 fail 0, 0.7 s, pass
  MBIST GATE PASS (126 s)

  mbist_gate: rerun_reset seed 1: mbist_done at t + 1939, mbist_fail 0; rerun at t + 1955: done low from s + 2, again at s + 2912, fail 0; rst_n low at s + 969 to s + 972, start at s + 2930, done and fail low from s + 2 to s + 2911, start scan_out 05226094f done 1 fail 0, 0.9 s, FAIL
  mbist_gate: rerun  seed 1: mbist_done at t + 1939, mbist_fail 0; rerun at t + 1955: done low from s + 2, again at s + 1939, fail 0, start scan_out 05226094f done 1 fail 0, 0.6 s, pass
  mbist_gate: rerun_reset seed 1: reset at s + 969: mbist_done and mbist_fail low from s + 2 to s + 2911, specified s + 2 to s + 4868
  MBIST GATE FAIL: rerun_reset seed 1: edge 4873: mbist_done is 1 before edge 6830 and 6 more (126 s)

Release 1.4's netlists with spares
----------------------------------

With SDF at SS on the netlists with spare cells of all three levels (run S5,
``dbf_spare.rst``), the clean case passed: ``mbist_done`` at t + 1939,
``mbist_fail`` 0 at 855 ps after the edge, in 2,008 s. Fault cases and FF
were not run with delays.
