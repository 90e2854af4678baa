Clean build at eac1bfe
======================

This build checks that ``make signoff`` runs the project's own checks on the
top that ``make handoff`` collects, release 1.3's top (``dbf_top_eco2``), and
that they pass in their current versions. Up to release 1.3 the target ended
with ``make own-checks-eco2``; the spare-cell work had put the own checks on
the top with spares in its place, so the released top was built and signed
off but not checked. Commit eac1bfe runs both.

The build started on 27 December 2026 from a fresh clone of main at eac1bfe,
beside the locked limits, with ``build`` linked to an empty folder, on a new
machine with nothing cached::

  make -j2 signoff

It ran without ``--release``, since the weight-and-sum with spares had rows
in the pending list, and took 231 minutes (12:01 to 15:52).

Sign-off
--------

==================  ===================================  ==================  ===================
Configuration       Verdict                              Setup, hold (ps)    Against the record
==================  ===================================  ==================  ===================
``dbf_tile``        PASS (29 passed)                     +1.0, +3.0          16 of 16
``dbf_wsum``        PASS (28 passed)                     +6.6, +1.3          16 of 16
``dbf_top``         PASS (31 passed)                     +42.8, +13.7        16 of 16
``dbf_top_eco``     PASS (32 passed)                     +43.8, +14.1        16 of 16
``dbf_top_eco2``    PASS (32 passed)                     +44.7, +11.6        16 of 16
``dbf_tile_spare``  PASS (30 passed)                     +1.0, +3.0          16 of 16
``dbf_wsum_spare``  OPEN: routing, drc, record pending   +5.7, +0.5          no record
``dbf_top_spare``   OPEN: drc, levels pending            +44.8, +11.5        16 of 16        
==================  ===================================  ==================  ===================

The two ECOs' DEFs are identical byte for byte with those of the release
build of release 1.3 (sha256 68075ffe94e3 and 04b57d377cb4), and the
weight-and-sum with spares came out as in run S5 (936 cells added, 364 tie
nets, 23 markers), so the stages repeat on a new machine.

Own checks on release 1.3's top
-------------------------------

``make own-checks-eco2`` ran inside ``make signoff``, after the top's
sign-off, on release 1.3's top with the released partitions::

  SCAN SHIFT PASS (377 s)
  FLAT TIMING PASS (274 s)
  LEVEL FIGURES PASS (0 figures failed, 0 problems, 0 listed misses, 318 s)
  reset-xcheck PASS (4.3 s)
  check_floorplan: 0 failed
  MBIST GATE PASS (115 s)
  proofs: PASS
  own-checks-eco: dbf_top_eco2 PASS

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
scan shift                             34 chains of 239 to 445 flops, 10,899 scan
                                       flops, 1,465 shift edges
flat timing                            boundary setup +294.9 ps (SS), hold +60.6 ps
                                       (SS) and +13.5 ps (FF); overall setup +22.0 ps,
                                       hold +7.9 ps; partition input edges 35.3 ps at
                                       SS and 22.2 ps at FF on the worst of 624 pins
level figures                          skew 26.5 ps at SS and 16.6 ps at FF; reserve
                                       121.8 ps at SS (26.0 ps view error) and 83.9 ps
                                       at FF, the worst of the modes; hold minimum 53.6 to 75.6 ps at FF, no
                                       boundary path under its own; 118,525 cells;
                                       utilization 58.4% and 66.4%; macro clock lead
                                       62.5 to 69.1 ps at FF
reset simulation                       control outputs known after reset, the self-test
                                       done at edge 2594 after a start at 655
floorplan check                        0 failed
gate-level self-test                   done at t + 1939 in every case, each memory
                                       fault caught, with the six rerun cases
proofs                                 PASS
=====================================  ===============================================

Every figure that the README gives for release 1.3's top came out again,
to the last digit.

Own checks on the top with spares
---------------------------------

``make own-checks-spare`` ran last, on the top with spares and the
partitions with spares of this build::

  SCAN SHIFT PASS (303 s)
  FLAT TIMING PASS (286 s)
  level_figures: FAIL dbf_wsum utilization: 67.5% (5050 of 7482 um2), target 62% within 5 points
  LEVEL FIGURES FAIL (1 figures failed, 0 problems, 0 listed misses, 386 s)
  RESET XCHECK PASS
  check_floorplan: 0 failed
  MBIST GATE PASS (142 s)
  proofs: PASS
  own-checks-eco: dbf_top_spare FAIL: level-figures-eco

so ``make signoff`` failed at its end, as the pending list said it would: the
weight-and-sum with spares and the top on it were open (its markers, and the
two DRC markers that they leave in the top), and the level figures failed
the weight-and-sum's utilization with spares. Release 1.3's levels and its
own checks passed.

Not done in this build: a release run (``--release``), since the
weight-and-sum with spares was not signed off at this commit; the gate-level
self-test with SDF; ``make handoff``. The weight-and-sum's spare stage has
been changed since (run S6 in ``dbf_spare.rst``), so this build's result
for that level and for the top on it is superseded.
