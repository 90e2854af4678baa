Own checks on the placed levels
===============================

``make own-checks`` runs the project's own checks one after the other and fails
at the end if any of them failed: the scan shift, the flat timing, the level
figures, the four-state reset simulation and the floorplan check. The first
three read the final databases unless ``CHECKS_STAGE`` names another stage.
This run read the placed ones::

  make own-checks CHECKS_STAGE=4_place

=================  =======  ===================================================
Check              Result   Cause
=================  =======  ===================================================
scan-shift         PASS     34 chains, 10,855 flops, both patterns as traced
flat-timing        FAIL     hold -2.3 ps at FF on the macro ``wmask_in`` pins
level-figures      FAIL     no clock tree, so the four clock figures are not
                            measurable
reset-xcheck       PASS     control outputs known from edge 7
check-floorplan    PASS     0 failed
=================  =======  ===================================================

::

  SCAN SHIFT PASS (322 s)
  FLAT TIMING FAIL (119 s)
  LEVEL FIGURES FAIL (4 figures failed, 0 problems, 97 s)
  reset-xcheck PASS (3.2 s)
  check_floorplan: 0 failed
  own-checks: FAIL: flat-timing level-figures

Both failures are expected before clock tree synthesis. The macro clock lead
that covers the macros' hold time exists only with the tree, and the clock
figures need one. The figures of each check are in its own record.

Release 1.2: the top with its ECO
---------------------------------

Release 1.2 changes only the top, by the functional ECO of the self-test's
rerun, so its own checks read the ECO's top and release 1.1's partitions.
``make own-checks-eco`` makes the ECO's patched copy of the RTL (``make
eco-src``) and runs every check on the ECO's top, and it fails at the end if
any of them failed. ``make own-checks`` still checks release 1.1 as before.

=================  ============================================================
Check              What it reads for the ECO
=================  ============================================================
scan-shift         ``build/flow/dbf_top_eco/6_final.odb``, chains compared with
                   release 1.1's top (``make scan-shift-eco``)
flat-timing,       ``CHECKS_ODB_dbf_top`` as above and
level-figures      ``CHECKS_SIGNOFF_dbf_top=build/signoff/dbf_top_eco``
reset-xcheck       the RTL of ``designs/dbf_top_eco.json`` and the macro model of
                   the patched copy, with a rerun from done after the first run
check-floorplan    the ECO's routed database in place of the top's placed one,
                   and the ECO's cells (``eco_*``) in the west region
                   (``make check-floorplan-eco``)
mbist-gate         ``build/flow/dbf_top_eco/6_final.v``, the four cases and the
                   five rerun cases
proofs             the patched RTL (``PROOFS_RTL=build/eco/src/rtl``)
=================  ============================================================

Every output goes to ``build/checks/eco_final``. The run was made on the ECO's
database and netlist from the stage of commit 64c563b (``flow/eco_top.tcl`` on
release 1.1's routed top), after the ECO's first whole sign-off run had given
SIGNOFF PASS on that database. It took 18 minutes::

  make own-checks-eco

=================  =======  ===================================================
Check              Result   Figures
=================  =======  ===================================================
scan-shift         PASS     34 chains, 10,899 flops, chain 31 of 240 with the
                            new flop second, every other chain as in release 1.1
flat-timing        PASS     boundary setup +354.7 ps (SS), hold +55.6 ps (SS)
                            and +8.9 ps (FF), overall setup +22.0 ps, hold
                            +7.9 ps, as in release 1.1
level-figures      PASS     0 failed, boundary skew 20.3 ps (SS) and 17.1 ps
                            (FF), top 5,324 cells (5,297 in release 1.1)
reset-xcheck       PASS     control outputs known from edge 7, the rerun done
                            again 1,939 edges after its start
check-floorplan    PASS     0 failed, 26 of 26 ECO cells in the west region
mbist-gate         PASS     9 cases on seeds 1 to 3
proofs             PASS     every proof on the patched RTL
=================  =======  ===================================================

::

  scan_shift: chain 31: 240 flops, 239 in the reference
  SCAN SHIFT PASS (264 s)
  flat_timing: dbf_top database build/flow/dbf_top_eco/6_final.odb judged by the sign-off run in build/signoff/dbf_top_eco (verdict PASS): ...
  func   SS                  354.7      0.0      55.6               22.0      0.0      25.1  PASS (506 boundary endpoints, 93 s)
  func   FF                  529.7      0.0       8.9              209.0      0.0       7.9  PASS (506 boundary endpoints, 94 s)
  FLAT TIMING PASS (274 s)
  level_figures: PASS clock skew between boundary registers, SS: 20.3 ps, insertion 662.4 to 690.8 ps, target at most 30 ps
  level_figures: PASS clock skew between boundary registers, FF: 17.1 ps, insertion 400.8 to 421.7 ps, target at most 30 ps
  LEVEL FIGURES PASS (0 figures failed, 0 problems, 119 listed misses, 133 s)
  RERUN started at edge 2598, done low at edge 2600, done again at edge 4537, mbist_fail 0
  KNOWN control outputs known from edge 7
  reset-xcheck PASS (5.2 s)
  check_floorplan: PASS dbf_top ECO cells: 26 of 26 cells named eco_* in the west region
  check_floorplan: 0 failed
  MBIST GATE PASS (8 s)
  tile_write_enable_reset_lost: SBY 10:03:14 [run_top] DONE (PASS, rc=0)
  proofs: PASS
  own-checks-eco: PASS

The 119 listed misses of the level figures are the boundary paths whose data
delay at FF is under the budget's hold minimum while their flat hold slack
stays positive (worst +8.9 ps), the same count as on release 1.1's top. The
self-test took 8 s because Verilator reused its build of the same netlists from
the run before. The 27 more cells at the top are the ECO's 26 gates and its
flop.

The one proof that reads the controller's registers, the ``top`` task of
``tile_write_enable_reset_lost`` (the self-test writes a word before it reads
it, and its active flag falls only in reset), passes on the patched RTL as it
did on release 1.1's, so both rules still hold with the rerun.

A first run, made before the ECO's sign-off run existed, passed the same five
checks and failed flat timing and the level figures, which take the top's
parasitics from the sign-off run that judged its database::

  flat_timing: dbf_top: no sign-off report with judged files in build/signoff/dbf_top_eco ([Errno 2] No such file or directory: 'build/signoff/dbf_top_eco/report.json')
  FLAT TIMING FAIL (0 s)
  LEVEL FIGURES FAIL (0 figures failed, 1 problems, 0 listed misses, 0 s)
  own-checks-eco: FAIL: flat-timing level-figures

The ECO adds ``start_previous``, which has no reset. It takes the registered
start request, which is low in reset, so it is low before the reset ends. The
reset simulation now ends with a second run from done (``RESET_XCHECK_RERUN=1``),
and no control output was unknown in it. On release 1.1's RTL the same option
fails, since the second start is ignored::

  make reset-xcheck RESET_XCHECK_RERUN=1 RESET_XCHECK_OUT=build/checks/eco_reset_frozen

  reset-xcheck: 0 RERUN lines, expected 1
  reset-xcheck: 1 ERROR lines printed, the first at edge 2603: rerun from edge 2598: mbist_done is 1 at edge 2603, expected low from edge 2600
  reset-xcheck FAIL (3.4 s)

The floorplan check with ``--eco-cells eco_`` on release 1.1's top, which has
no ECO cells, fails with ``FAIL dbf_top ECO cells: 0 of 0 cells named eco_* in
the west region``, and a top database that does not exist fails with
``FAIL dbf_top database: FileNotFoundError``. The failing inputs of the scan
shift and the self-test are in their own records.

Not checked: the rerun cases with SDF.

Own checks on release 1.3's top
-------------------------------

``make own-checks-eco2`` runs the same checks on the timing ECO's top (run
E4), with the chains compared against release 1.2's top and no flop added,
and the floorplan check also holding the timing ECO's buffers placed and
beside the partition pins that they drive. On the build at commit e5f8426 it
passed::

  SCAN SHIFT PASS (246 s)
  FLAT TIMING PASS (263 s)
  LEVEL FIGURES PASS (0 figures failed, 0 problems, 0 listed misses, 218 s)
  RESET XCHECK PASS
  check_floorplan: PASS dbf_top edge buffers beside their pins: 89 partition pins driven by edge_* cells, farthest 1.91 um (edge_1_u_tile3_cfg_data_16_buffer0 to u_tile3/cfg_data[16]), at most 5 um
  MBIST GATE PASS (85 s)
  proofs: PASS
  own-checks-eco: dbf_top_eco2 PASS

The gate-level self-test now has the case ``rerun_reset``, a reset in the
middle of an accepted rerun (``checks_mbist_gate.rst``). The floorplan check
with ``--edge-cells edge_`` on release 1.2's top, which has no such buffers,
fails with ``FAIL dbf_top edge buffers placed: 0 of 0 cells named edge_*
placed`` and ``FAIL dbf_top edge buffers beside their pins: 0 partition pins
driven by edge_* cells``. No database with a buffer far from its pin was
tried.
