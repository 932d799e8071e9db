=================
Cupid-CQW Runs
=================

1. Run Table
============

Each run of the flow that decided something is listed in the following
table, with its record beside this file. Setup figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 3% uncertainty, hold figures at
the fast corner; before the clock tree, clocks are ideal. Area counts
standard cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - NUM_QUEUES 256
     - placement, 727.2 x 104.2 um core
     - 0
     - 0
     - not run
     - n/a
     - n/a
     - 39,790
     - ``r01_first_synthesis.rst``
   * - r02
     - NUM_QUEUES 256
     - crossing and structure checks on the r01 placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r02_reset_crossings.rst``
   * - r03
     - NUM_QUEUES 128, reset fix
     - placement, 672.3 x 112.86 um core
     - 0 (-42.9 at global placement)
     - 0 (-951 at global placement)
     - 10.5 (ideal clocks)
     - n/a
     - n/a
     - 39,309
     - ``r03_placement.rst``
   * - r04
     - NUM_QUEUES 128, reset fix
     - clock trees, setup and hold repaired
     - -223.7
     - -1,279
     - 4.9
     - n/a
     - n/a
     - 41,926
     - ``r04_clock_tree.rst``
   * - r05
     - NUM_QUEUES 128, reset fix
     - routed, filled, GDS, whole sign-off (FAIL)
     - -107.6 (-113.8 at sign-off)
     - -567 (-606 at sign-off)
     - 0.3 (-19.1 in shift at sign-off)
     - 12
     - 295 router, 3 deck
     - 42,282
     - ``r05_route_signoff.rst``
   * - r06
     - NUM_QUEUES 128, count fix
     - routed and filled, sign-off not yet run
     - 15.3
     - 0
     - 4.2
     - 17
     - 325 router
     - 42,094
     - ``r06_route_fixes.rst``
   * - r07
     - NUM_QUEUES 128, count fix
     - bench, coverage and mutants (RTL only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r07_bench.rst``
   * - r08
     - NUM_QUEUES 128, count fix
     - routed, flow only
     - 15.2
     - 0
     - 6.4
     - 8
     - 368 router
     - 41,761
     - ``r08_scan_structure.rst``
   * - r09
     - same
     - routed, flow only
     - -41.3
     - -114
     - 2.7
     - 11
     - 5 router (fixed shapes)
     - 41,717
     - ``r09_register_file_access.rst``
   * - r10
     - reset ports force the outputs
     - routed, flow only
     - 25.6
     - 0
     - 4.7
     - 21
     - 5 router (fixed shapes)
     - 42,395
     - ``r10_reset_outputs.rst``
   * - r11
     - same
     - routed; sign-off of ten checks
     - 47.4
     - 0
     - 0.7
     - 127
     - 0
     - 42,244
     - ``r11_closure_layout.rst``
   * - r12
     - same
     - r11 with the ECO stage
     - 47.4
     - 0
     - 5.7
     - n/a
     - 0
     - 42,497
     - ``r11_closure_layout.rst``
   * - r13
     - same
     - scan-out port buffers, ECO
     - 28.9
     - 0
     - 8.4
     - 135
     - 0
     - 42,936
     - ``r11_closure_layout.rst``
   * - r14
     - same, commit 300e866
     - whole sign-off from a clean checkout: SIGNOFF PASS
     - 28.9 (30.1 at sign-off)
     - 0
     - 8.4 (8.3 at sign-off)
     - 135
     - 0
     - 42,936
     - ``r14_release.rst``
   * - r15
     - same
     - views and timing model against flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r15_views_liberty.rst``
   * - r16
     - same, commit e907325
     - whole sign-off and own checks in one run: SIGNOFF PASS, 6 of 6
     - 28.9 (30.1 at sign-off)
     - 0
     - 8.4 (8.3 at sign-off)
     - 135
     - 0
     - 42,936
     - ``r16_release.rst``
   * - r17
     - same
     - proofs of the two surviving mutants (RTL only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r17_mutant_proofs.rst``
   * - r18
     - release 1.1 (alarm hysteresis), ECO on r16's layout
     - ECO routed; sign-off stopped at a gate-simulation failure; patch
       proved and route held after it
     - 30.4 (flow)
     - 0
     - 8.4 (flow)
     - n/a
     - 0
     - n/a
     - ``r18_hysteresis_eco.rst``
   * - r19
     - same, commit 219a17d
     - clean checkout; ECO sign-off stopped at open fill supply pins
     - 31.6 (flow)
     - 0
     - 8.4 (flow)
     - n/a
     - 0
     - n/a
     - ``r19_eco_grid.rst``
   * - r20
     - same, commit a320783
     - clean checkout: SIGNOFF PASS cqw-hysteresis (recorded); cut off by a
       machine shutdown during release 1.0's sign-off
     - 33.0
     - 0
     - 8.3
     - n/a
     - 0
     - 42,943
     - ``r20_release11.rst``
   * - r21
     - same, commit 49a01c1
     - clean checkout: SIGNOFF PASS of both releases, own checks of both,
       views; release bars of release 1.1 passed
     - 33.0 (release 1.0: 30.1)
     - 0
     - 8.3
     - n/a
     - 0
     - 42,943
     - ``r21_release11.rst``
   * - r22
     - releases 1.0 and 1.1, bench with the reset runs' wait
     - seed regression, 720 of 720 runs at seeds 1 to 20; function
       sign-off of both releases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r22_reset_seeds.rst``
   * - r23
     - release 2.0: release 1.1's function with 101 spare groups
     - routed, closure stage, whole sign-off (FAIL on three near misses)
     - -1.6 (flow: +16.4)
     - -1.6
     - 4.9
     - 47
     - 0
     - 42,996
     - ``r23_release20.rst``
   * - r24
     - release 2.0, closure stage of two rounds
     - clean checkout: SIGNOFF PASS of release 2.0 with its record rows,
       own checks and views; releases 1.0 and 1.1 rebuilt byte for byte,
       release 1.1 SIGNOFF PASS with its own checks, release bars of
       release 2.0 passed; release 1.0's sign-off not finished
     - +27.9 (flow: +32.1)
     - 0
     - 3.2
     - 47
     - 0
     - 43,002
     - ``r24_release20_signoff.rst``
   * - r25
     - releases 1.0, 1.1 and 2.0
     - one clean-checkout ``make signoff``: the three layouts rebuilt
       unchanged, SIGNOFF PASS and own checks passed for each release, in
       2 h 38 min; own clock-tree check with extracted wires; release
       bars of release 2.0 passed on the rebuilt layouts
     - +27.9 (release 2.0)
     - 0
     - 3.2
     - 47
     - 0
     - 43,002
     - ``r25_make_signoff.rst``
   * - r26
     - release 2.0's function with release 2.1's bench
     - errata B3 and B4 reproduced: cut_access 703 of 2,427 cases fail,
       a queue command waits up to 2,124 cycles; both runs pass on
       release 2.1's patch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_command_faults.rst``
   * - r27
     - release 2.1's patch on release 2.0's spares
     - dry mapping: B3 five spares; B4 derived form short of three cell
       types, join form one AND2; ECO of six spares and 19 nets, no cell
       changed
     - +200.9 (worst touched net, flow)
     - n/a
     - 24.6 (worst touched net)
     - n/a
     - 0
     - 43,002
     - ``r27_command_mapping.rst``
   * - r28
     - release 2.1, metal ECO of errata B3 and B4
     - whole sign-off of release 2.1 with its record rows, own checks and
       views; one clean-checkout ``make signoff`` of four releases in
       2 h 55 min, SIGNOFF PASS and own checks passed for each, release
       2.1 under its release bars, layouts of 1.0 to 2.0 unchanged
     - +27.6 (release 2.1)
     - 0
     - 3.2
     - n/a (no new global route)
     - 0
     - 43,002
     - ``r28_release21.rst``
   * - r29
     - release 3.0, errata B5 to B7 fixed, new layout
     - the new bench parts failing on release 2.1 at 128 and 512 queues;
       the flow template proved on release 2.0 and a trial; release 3.0
       to GDS and its whole sign-off with record rows, SIGNOFF PASS, own
       checks passed
     - +21.6
     - 0
     - 4.3
     - 15 gcell edges
     - 0
     - 43,541
     - ``r29_release30.rst``
   * - r30
     - release 3.0
     - clean-checkout ``make signoff`` of 4940f15 in 1 h 22 min: DEFs of
       releases 3.0 and 2.0 unchanged, SIGNOFF PASS under the release bars,
       own checks passed; regression 1,198 of 1,200 (cut_access at seeds 6
       and 10 on release 3.0)
     - +21.6
     - 0
     - 4.3
     - n/a (same route as r29)
     - 0
     - 43,541
     - ``r30_make_signoff.rst``
   * - r31
     - release 3.0, payload AWs held while a release write waits
     - layout from synthesis to GDS and whole sign-off of 29cd10b's sources
       with ``--record``, SIGNOFF PASS (faults 9 of 9), own checks 7 of 7
     - +36.2
     - 0
     - 7.5
     - 12 gcell edges
     - 0
     - 43,379
     - ``r31_release30_share.rst``
   * - r32
     - release 3.0
     - clean-checkout ``make signoff`` of ef1f02e in 1 h 17 min: DEFs of
       releases 3.0 and 2.0 unchanged, regression 1,200 of 1,200, SIGNOFF
       PASS under the release bars (record 32 of 32, control mutants 90%),
       own checks passed
     - +36.2
     - 0
     - 7.5
     - n/a (same route as r31)
     - 0
     - 43,379
     - ``r32_make_signoff.rst``
