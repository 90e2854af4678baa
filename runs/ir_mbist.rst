Static IR drop with the self-test's activity
============================================

Sign-off takes the currents of its IR runs from the power of the workload run
(``test=workload``). In the memory self-test each macro's write clock runs on
every second edge instead of in 8 of every 32 cycles, so a macro draws more
(the review estimated about 4.6 mW against 3.9, row D6). We ran sign-off's power and IR checks once at each
level with the activity of the bench run ``test=mbist`` instead, on the
release 1.1 databases in ``build/flow``, on 26 December 2026.

How it was run
--------------

The committed configurations were not changed. For each level a small
configuration in ``build/checks/ir_mbist_config`` includes the level's own and
sets only the workload, for example for the tile::

  include = "signoff/dbf_tile.toml"
  name = "dbf_tile"

  [power]
  workload = "test=mbist"

and was run as ``signoff run build/checks/ir_mbist_config/dbf_tile.toml
--only power,ir --out build/checks/ir_mbist_dbf_tile -j 2``. The top's
configuration includes ``signoff/dbf_top.toml`` as committed at 9b565e2. At
the top a hardened partition counts with the power of its own sign-off run,
which is the workload's, so the top's configuration also sets
``macro_mw.dbf_tile`` and ``macro_mw.dbf_wsum`` to the figures of the
partitions' self-test runs. Sign-off then takes those instead, as its note
and the macro power (4 x 23.361 + 9.994 = 103.438 mW) show::

  note: the power of dbf_tile, dbf_wsum is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The run ``test=mbist`` has 7948 edges: self-test 0 from quiet (edges 318 to
2257), self-test 1 during traffic (edges 3625 to 5564), a third start that a
reset stops after 400 edges, and traffic and idle cycles in between. Sign-off
counts its activity from the start to the last reset (7073.72 ns), so about
half of that time is outside a self-test. We therefore ran every level a
second time with ``from_ns = 3230`` and ``to_ns = 4950``, which covers
self-test 1 alone, into ``build/checks/ir_mbist_LEVEL_window``. That window
is the case that row D6 asks about::

  PASS  power        3 of 3 items passed, 119 s
        note: activity is counted from 3230 to 4950 ns of the run's 7073.72
  figures: power_mw=26.211
  drop/VDD 0.45257 % (at most 1), 3.17 mV at g_history[1].ram.macro (5.26, 52.8)
  drop/VSS 0.52086 % (at most 1), 3.65 mV at place1065 (73.494, 27.54)

Every one of the six runs ended ``SIGNOFF PARTIAL`` with power and IR
passed.

Results
-------

Power is at TT. Drops are the worst on each rail, in percent of the 0.7 V
supply and in mV. The workload column is the release sign-off runs' in
``build/signoff/LEVEL/report.json``. The limits are 1% per rail in a
partition, 2% at the top and 3% for the levels added (worst partition plus
the top).

==============  ==================  ================  ================  ================
Level           Figure              Workload          test=mbist        Self-test 1
==============  ==================  ================  ================  ================
dbf_tile        power               28.68 mW          23.36 mW          26.21 mW
dbf_tile        of it, 4 macros     15.68 mW          16.61 mW          19.13 mW
dbf_tile        VDD drop            0.371%, 2.60 mV   0.393%, 2.75 mV   0.453%, 3.17 mV
dbf_tile        VSS drop            0.476%, 3.33 mV   0.432%, 3.03 mV   0.521%, 3.65 mV
dbf_wsum        power               24.29 mW          9.99 mW           10.30 mW
dbf_wsum        VDD drop            0.367%, 2.57 mV   0.267%, 1.87 mV   0.272%, 1.91 mV
dbf_wsum        VSS drop            0.353%, 2.47 mV   0.275%, 1.92 mV   0.279%, 1.95 mV
dbf_top         power, all levels   143.29 mW         107.84 mW         119.75 mW
dbf_top         VDD drop            0.763%, 5.34 mV   0.623%, 4.36 mV   0.699%, 4.89 mV
dbf_top         VSS drop            1.739%, 12.17 mV  0.742%, 5.19 mV   0.768%, 5.38 mV
levels added    VDD drop            1.134%, 7.94 mV   1.016%, 7.11 mV   1.151%, 8.06 mV
levels added    VSS drop            2.215%, 15.50 mV  1.174%, 8.22 mV   1.289%, 9.02 mV
==============  ==================  ================  ================  ================

In self-test 1 a macro draws 4.78 mW against 3.92 mW in the workload, a
little more than the review's estimate. The tile is the only level whose drop
rises: VDD by 0.08 points to 0.453% and VSS by 0.05 points to 0.521%, with
about half of its 1% share left. The datapath toggles far less than in the
workload (the tile's combinational power is 1.99 mW against 6.76 mW, and the
weight-and-sum's whole power falls from 24.29 to 10.30 mW), so the top's VSS
drop, whose worst point lies at ``u_wsum``, falls from 1.74% to 0.77%. Added
over the levels, VDD reaches 1.151% against 1.134% in the workload and VSS
1.289% against 2.215%. The workload stays the worse case for the chip's
budget, and no change follows.

What was not checked
--------------------

* Self-test 0 (from quiet) was not run as a window of its own. It makes the
  same macro accesses as self-test 1 without the traffic.
* The power session ran in mode ``func``, the default, with every pin's
  activity from the simulation (100% annotated). Mode ``mbist`` was not
  tried.
* The macros count at their Liberty power, which rests on the macro's
  typical-only view, so these figures are estimates, as sign-off notes. The
  activity comes from a run without cell delays, so glitch power is left out.
* At the top each partition counts with one power figure
  (``power.macro_mw``), as it counts with its own run's figure in the release
  runs. No flat IR run of both levels was made.
* Scan shift's activity was not run.
