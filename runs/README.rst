Runs
====

Each row is one run of the flow on one partition. Up to placement, timing is
the placed timing at SS (0.63 V, 100 C) with 5% OCV and 25 ps of setup
uncertainty, an ideal clock and parasitics estimated from placement, in mode
``mbist``, which holds every functional path and the MBIST paths. Hold has 8 ps
of uncertainty. For a routed run the figures are sign-off's, from extracted
parasitics in every mode: setup at SS and hold at FF, both the worst of the
modes ``func`` and ``mbist`` (shift has more slack). Area is the die; the cell
area follows in brackets. Run T8 stopped in the router during repair at global
route, and its figures are the global route's estimate before repair. Run P7
was stopped in sign-off once its routing check had failed (4,593 minimum-area
markers on M2, the count in the DRC column), so it has no slack figures. Runs
W14a to W14e changed only the weight-and-sum's tree stage on copies of its
placed database; their figures are the flow's own at that stage, and W14d and
W14e were stopped after their tree figures. Run P10 stopped at global route,
whose estimate its figures are. Run P11 was not signed off, and its flow
figures rest on an extraction that missed the new clock nets (see its
record). Run E1 is the top's functional ECO on the routed top of P12, with
its own sign-off configuration. Runs E2 to E4 are the timing ECO on E1's
database; E2 crashed in detailed routing (its DRC column is the router's
count in its first pass), and E3 passed sign-off but for its goals and
record. Runs S1 to S5 add spare cells on the released databases: S1 failed
sign-off (its DRC column is the routing check's shorts), S2 to S4 were trials
of the stage that were not signed off, S5's top was signed off on the
released partitions' views, and S6 is the weight-and-sum's stage with
keep-outs round the markers and the top on the partitions with spares. Runs S7a and S7b placed fewer
clusters in the weight-and-sum and stopped there, so they have no timing. S1's slack figures were not kept, since a later
run emptied its sign-off folder. The records explain the runs that decided
something.

====  ========  =======================  =====  ========  ========  =========  ========  =======  =============
Run   Level     RTL and change           Stage  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um2)
====  ========  =======================  =====  ========  ========  =========  ========  =======  =============
T1    dbf_tile  first RTL, cubic         place  -32.2     -567.4    +16.0      not run   not run  7,913 (4,228)
T2    dbf_tile  second RTL, chain ends   place  -56.1     -419.0    +15.9      not run   not run  7,870 (4,214)
T3    dbf_tile  last flop two loads      place  -21.9     -313.4    +15.9      not run   not run  7,870 (4,214)
T4    dbf_tile  third RTL, parabolic     place  -6.1      -6.1      +16.3      not run   not run  6,046 (3,207)
T5    dbf_tile  fail pins, enable tree   place  +8.0      0.0       +16.4      not run   not run  6,046 (3,222)
W1    dbf_wsum  first RTL, Booth         place  -80.3     -261.8    +19.0      not run   not run  7,926 (4,590)
W2    dbf_wsum  chain ends               place  -36.2     -90.7     +17.2      not run   not run  7,926 (4,595)
W3    dbf_wsum  last flop two loads      place  -34.7     -99.9     +17.2      not run   not run  7,926 (4,591)
W4    dbf_wsum  own port buffers         place  -13.0     -35.3     +17.2      not run   not run  7,926 (4,591)
W5    dbf_wsum  buffer beside last flop  place  -7.0      -7.3      +17.2      not run   not run  7,926 (4,591)
W6    dbf_wsum  lanes on the tile pins   place  -14.9     -14.9     +16.3      not run   not run  7,926 (4,646)
W7    dbf_wsum  last flop SDFHx3         place  -0.1      -0.1      +18.8      not run   not run  7,926 (4,640)
W8    dbf_wsum  enable tree              place  -0.1      -0.1      +18.8      not run   not run  7,926 (4,658)
T6    dbf_tile  core aspect 1.2          place  -0.7      -0.7      +16.7      not run   not run  6,051 (3,238)
W9    dbf_wsum  pins on the wider tile   place  -5.4      -5.4      +17.2      not run   not run  7,926 (4,631)
T7    dbf_tile  tree, route, fill        final  +4.2      0.0       +6.0       0         0        6,051 (3,344)
T8    dbf_tile  macro lead 90 ps         grt    -16.5     n/a       +9.4       crashed   not run  6,051 (3,343)
W10   dbf_wsum  tree, route, fill        final  +3.4      0.0       -1.6       0         0        7,926 (4,833)
W11   dbf_wsum  flavour-swap ECO         final  +3.4      0.0       +0.3       0         0        7,926 (4,833)
P1    dbf_top   placed, placed views     place  +138.9    0.0       +27.0      not run   not run  42,358
P2    dbf_top   routed, routed views     final  -71.0     -2,675.6  -7.8       0         0        43,249
P3    dbf_top   grid clear, tree groups  final  +55.0     0.0       -5.7       0         0        43,249
W12   dbf_wsum  frozen RTL, ECO 10 ps    final  +6.6      0.0       +1.3       0         0        8,063 (4,969)
P4    dbf_top   M7 pairs, gated tree     final  +97.4     0.0       +3.5       0         0        43,347
P5    dbf_top   views, sign-off SPEF     final  +90.3     0.0       +12.7      0         0        43,347
T9    dbf_tile  mask pass, macro branch  final  +7.9      0.0       -14.3      0         0        6,051 (3,348)
T10   dbf_tile  OR after register, trim  final  +4.8      0.0       -1.2       0         0        6,051 (3,342)
T11   dbf_tile  flavour-swap ECO         final  +1.0      0.0       +3.0       0         0        6,051 (3,342)
W13   dbf_wsum  mask pass, ECO input     final  +6.6      0.0       +1.3       0         0        8,063 (4,969)
P6    dbf_top   BUFx8 pins, views edge   final  +54.6     0.0       -1.3       0         0        43,347
P7    dbf_top   trim, same session       final  n/a       n/a       n/a        0         4,593    43,347
P8    dbf_top   trim in own session      final  +52.6     0.0       +4.5       0         0        43,347
P9    dbf_top   hold swaps in trim       final  +52.6     0.0       +7.8       0         0        43,347
W14a  dbf_wsum  port regs to parent net  cts    -6.8      -36.7     -3.5       not run   not run  8,063 (4,975)
W14b  dbf_wsum  port leaves upsized      cts    -1.1      -2.4      +0.1       not run   not run  8,063 (4,966)
W14c  dbf_wsum  port leaf copies         cts    -1.1      -2.4      +1.2       not run   not run  8,063 (4,966)
W14d  dbf_wsum  clusters 16 in 30 um     cts    n/a       n/a       n/a        not run   not run  8,063
W14e  dbf_wsum  buffers every 25 um      cts    n/a       n/a       n/a        not run   not run  8,063
P10   dbf_top   drop over the wsum       grt    -1.7      -1.7      -29.8      0         not run  43,347
P11   dbf_top   trunk, arm without wire  final  n/a       n/a       n/a        0         not run  43,347
P12   dbf_top   arm with a tile's wire   final  +42.8     0.0       +13.7      0         0        43,347
E1    dbf_top   ECO: self-test rerun     final  +43.8     0.0       +14.1      0         0        43,347
E2    dbf_top   timing ECO, extraction   route  n/a       n/a       n/a        0         120,441  43,347
E3    dbf_top   timing ECO, two rounds   final  +46.0     0.0       +11.6      0         0        43,347
E4    dbf_top   timing ECO, with pads    final  +44.7     0.0       +11.6      0         0        43,347
S1    dbf_tile  spares, RECT-held wires  final  not kept  not kept  not kept   0         34       6,051
S5    dbf_tile  spare cells              final  +1.0      0.0       +3.0       0         0        6,051
S5    dbf_top   spare cells              final  +44.8     0.0       +11.5      0         0        43,347
S6    dbf_wsum  spares, keep-outs        final  +5.2      0.0       +0.5       0         0        8,063
S6    dbf_top   on S6's partitions       final  +44.8     0.0       +11.5      0         0        43,347
S7a   dbf_wsum  spares, 24 clusters      place  n/a       n/a       n/a        not run   not run  8,063 (5,014)
S7b   dbf_wsum  spares, 26 clusters      place  n/a       n/a       n/a        not run   not run  8,063 (5,017)
====  ========  =======================  =====  ========  ========  =========  ========  =======  =============

Records
-------

* ``synthesis_mapping.rst``: mapping for delay, Booth recoding in the
  weight-and-sum, and the cell counts against the plan (the tile's cubic count
  over 20,000 made the interpolator parabolic).
* ``scan_chain_ends.rst``: chain ends beside the scan pins, runs T1 to T4 and
  W1 to W7.
* ``shift_enable_tree.rst``: the ``scan_en`` tree for the shift mode, runs T5
  and W8.
* ``placement.rst``: the placed partitions, their worst paths in every mode
  and the pictures ``dbf_tile_place.png`` and ``dbf_wsum_place.png``.
* ``partition_outline.rst``: the tile widened for a 3:1 die, runs T6 and W9.
* ``clock_tree_and_routing.rst``: clock tree, macro clock lead, repair in
  every mode and routing, runs T7, T8 and W10, with the pictures
  ``dbf_tile_route.png`` and ``dbf_wsum_route.png``.
* ``dbf_tile_signoff.rst`` and ``dbf_wsum_signoff.rst``: the sign-off runs of
  the routed partitions, and the weight-and-sum's flavour-swap ECO (run W11).
* ``dbf_top_floorplan.rst``, ``dbf_top_place.rst`` and ``dbf_top_route.rst``:
  the top's floorplan, placement (run P1) and clock tree and routing (runs
  P2 and P3), with the pictures ``dbf_top_place.png`` and ``dbf_top_route.png``.
* ``checks_scan_shift.rst``, ``checks_flat_timing.rst``,
  ``checks_level_figures.rst`` and ``checks_own_checks.rst``: the project's
  own checks and the bad inputs that each was seen to fail on.
* ``signoff_pass.rst``: the weight-and-sum rebuilt at the frozen RTL and its
  ECO (run W12), the top's grid, tree and GDS fixes (run P4), the views
  rebuilt from sign-off's parasitics (run P5), and the whole sign-off runs that
  pass at every level, with the pictures
  ``dbf_wsum_route.png`` and ``dbf_top_route.png``.
* ``closure_rebuild.rst``: the rebuild for the self-test's mask pass (runs
  T9 to T11, W13 and P6 to P9), the tile's early macro clock branch, the top's
  clock trim, the worst paths of the partitions and the boundary skew.
* ``mutant_survivors.rst``: the surviving mutants and the proofs that settle
  them (``make proofs``).
* ``clock_distribution.rst``: the top's clock distribution for release 1.1
  (runs P10 to P12), the attempts on the weight-and-sum's port registers
  (runs W14a to W14e) and the boundary skew before and after.
* ``dbf_top_eco.rst``: the self-test's rerun as a functional ECO on the
  routed top (run E1), with the picture ``dbf_top_eco_west.png``.
* ``dbf_top_eco2.rst``: the timing ECO on release 1.2's top (runs E2 to E4),
  with the picture ``dbf_top_eco2_channels.png``.
* ``dbf_spare.rst``: spare cells at every level (runs S1 to S7), with the
  pictures ``dbf_tile_spares.png`` and ``dbf_top_spares.png``.
* ``skew_cause.rst``: the cause of the boundary skew's rise in release 1.3.
* ``checks_input_transition.rst``: the transition at every partition input
  pin in flat timing, failing on release 1.2's top.
* ``ir_mbist.rst``: the static drop at every level with the self-test's
  activity (review row D6).
* ``clean_build.rst``: the clean build at eac1bfe, with the own checks on
  release 1.3's top inside ``make signoff``.
