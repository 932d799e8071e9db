=============================================
r29: Release 3.0, Errata B5 to B7 Laid Out
=============================================

1. Run
======

Run r29 made release 3.0 from commit 2669316's sources: three faults of
release 2.1 at the ports shown on release 2.1's RTL, mended in patches
after release 2.1's, laid out anew with release 2.0's flow and signed off
whole with ``--record``.

* The new bench parts on release 2.1's RTL with release 3.0's bench, at
  128 and 512 queues (``make errata-bench-base``, section 2).
* A trial layout of release 2.1's function with release 2.0's flow in
  ``build/cqw-errata`` (``ERRATA_PATCH_DIRS='eco/hysteresis eco/command'``),
  to prove the flow template, and a rebuild of release 2.0 from the same
  template (section 3).
* Release 3.0's layout with the three fixes, eight threads, and its whole
  sign-off (``make signoff-errata ERRATA_SIGNOFF_ARGS=--record``, ten
  cores) with its own checks after it (sections 4 and 5).

2. The Faults on Release 2.1
============================

Each new part fails on release 2.1's RTL at both queue counts. The first
lines that each part printed at 128 queues are given below.

.. code-block:: text

   credit_wait, case 1 (slot 461):
   BENCH FAIL: cycle 3197: payload write id 461 addr 5a0000000000 issued with none accepted
   BENCH FAIL: cycle 3287: ERR_COUNT0 reads 0, expected 1
   ERR_LOG reads 81cd0005, expected code 1 slot 461
   slot 461 not credited within 2000 cycles
   credit_wait, case 10 (completion to another queue, cpl_arm 1):
   ERR_COUNT1 reads 0, expected 1
   credit for slot 460, which was not released (bench state 0)
   payload_rate:
   payload rate, 64 and twelve 1: pay_ready low in 2319 of 5359 cycles with a beat offered
   payload rate, 64 and twelve 1: W idle in 2262 of 5291 cycles
   field_error, position 576:
   completion of slot 364 at 0, expected c345500100 (queue 85 index 1836)
   queue 85: depth 2 non-empty 1, expected 1
   queue 86, never set up, reads status 0000ffff and index 1
   context write of queue 85 after an uncorrectable queue field returned 2

In the full errors and stress runs at seeds 1 to 20 the first failure was
always in a new part. Cases 4 to 6 and 12 of credit_wait, at or just before
the rise of ``crd_valid``, and the random-length pattern of payload_rate
pass on release 2.1 too; they guard the fixes.

The causes, found in the RTL, and the fixes are given in the Cupid-CQW
Specification, section 13.1, and in the commits of each patch. Before any
layout, a synthesis of each fix alone against release 2.1's gave the
following costs.

.. list-table::
   :header-rows: 1

   * - Fix
     - Flip-flops
     - Cell area (um2)
   * - B5, credit transfer
     - -13
     - -25
   * - B6, 134-entry write-order record
     - +148
     - +127
   * - B7, queue and arm in the message state
     - +128
     - +127

3. Flow Template and Trial
==========================

Release 2.0's stage rules became one make template, expanded for release
2.0 and for release 3.0. The text that make hands the shell for release
2.0's targets was recorded before and after and is the same byte for byte,
and a rebuild of release 2.0 with eight threads took 14 min 45 s and gave
its final DEF again (sha256 begins 2b31ce9d).

The trial of release 2.1's function reached GDS in 8 min 22 s, with 104
spare groups (worst reach 24.70 um), 52.9% utilization at placement, 16
gcell edges over capacity after global routing, 0 router violations, and
in a partial sign-off setup +53.3 ps at SS and hold +7.8 ps at FF.

4. Release 3.0's Layout
=======================

The first build of release 3.0 stopped in the spare stage:

.. code-block:: text

   spare_plan: worst reach 26.37 um, from _085458_ at (558.3, 7.5) to group 094, over 84886 logic cells; 3 um2 of rows beyond reach
   Error: spares_global.tcl, 28 spares: no plan for the spare cells

Global placement had left an inverter of the store's write path in the
2 um channel between two store macros, which their halos fill, so three
bins held logic but no free site, and the windows that could reach them
had been taken by neighbours. Legalization moves such a cell to the
nearest free site. The planner now takes each cell of a bin that stays bare
and holds no free site at the nearest free site, and covers the floor
again; where no bin stays bare, as for release 2.0, the plan is unchanged.
The second build planned 106 groups (0.84% of the core), with the worst
reach 24.68 um and three cells moved, and reached GDS in 6 min 10 s from
global placement.

CI's spare check read the same cell on the stitched global placement and
failed (``_085458_ is 26.37 um from a whole group``) in a rehearsal of
commit 4940f15, and its bad-input check failed with it. Both now read the
legalized placement, where the worst reach is 24.59 um; the final DEF
reads 24.60 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.1's function (trial)
     - Release 3.0
   * - Synthesis
     - 74,825 cells, 18,565 registers
     - 77,462 cells, 18,828 registers
   * - Spare groups, worst reach
     - 104, 24.70 um
     - 106, 24.68 um
   * - Utilization at placement (own check)
     - 52.9%
     - 53.5%
   * - Global-route overflow after repair
     - 16 gcell edges
     - 15 gcell edges
   * - Router violations
     - 0
     - 0

5. Whole Sign-off
=================

The whole sign-off took 4,012 s and ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 289 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       4 of 4 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  slack        39 of 39 items passed, 749 s
   PASS  drc          3 of 3 items passed, 2612 s
   PASS  mutants      2 of 2 items passed, 2621 s
   PASS  exceptions   3 of 3 items passed, 3528 s
   PASS  faults       8 of 8 items passed, 474 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqw-errata: 31 passed; not applicable: antenna, levels, record

``frozen`` found no change in the ports, pin shapes, pin order and outline
against release 2.0's final DEF. Each of the three fixes taken out alone
was caught: ``credit_transfer`` by errors (``ERR_COUNT4 reads 1, expected
2``), ``order_depth`` by stress (``pay_ready low in 2319 of 5359 cycles``)
and ``queue_copy`` by errors (``completion of slot 323 at 0``), and the five
faults of release 2.1 as before. The following table gives release 3.0's
figures against release 2.1's (sign-off, SS unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run r28)
     - Release 3.0
   * - Setup slack SS / TT / FF
     - +27.6 ps
     - +21.6 / +187.9 / +271.2 ps
   * - Hold slack SS / TT / FF
     - +20.9 / +9.3 / +3.2 ps
     - +23.7 / +12.0 / +4.3 ps
   * - Port-register skew of ``clk`` SS / TT / FF
     - 56.9 / 46.0 / 39.4 ps
     - 40.1 / 32.6 / 28.0 ps
   * - Clock slew at TT
     - 54.2 ps
     - 46.1 ps
   * - Static IR drop VDD / VSS / sensor supply
     - 1.53% / 1.27% / 0.05%
     - 1.57% / 1.31% / 0.05%
   * - Power at TT
     - 135.4 mW
     - 136.4 mW
   * - Synthesized cells, placed cells
     - 74,802, 123,505
     - 77,439, 130,886
   * - Line and branch coverage
     - 99.9% / 99.5%
     - 99.9% / 99.6%
   * - Mutants caught, all / control
     - 100% / 90%
     - 100% / 85%
   * - Sustained rate, release latency, queue command
     - 3,000 cycles, 14, 26
     - 3,000 cycles, 14, 26

The own checks passed, 0 of 7 failed: utilization 53.5%, SLVT 2.8% of
130,886 cells, sensor supply drop 0.05%, no clock and corner pair off the
port-register limit (port spread 40.0 ps at SS), every chain flushing, no
unknown control output after each reset, and the spares.

6. Not Checked
==============

* The timing audit of the SDC (``exceptions``, ``constrained``,
  ``clocks``, ``sdc``) took 59 minutes against about 30 before; it passed.
* Release 3.0's twelve runs take 45 s under sign-off, over the 40 s that
  the Cupid-CQW Specification, section 9.1, gives for the bench.
* No mutants were run of release 3.0's new RTL beyond sign-off's own
  mutant check, which passed with three survivors of 20 control mutants:
  97 (``promote_free == 2'(entry)`` stuck at 0, the load of the third
  promotion register), 101 (``count_write`` stuck at 1) and 104
  (``link_history_slot[2] == issue2_slot`` stuck at 0). Survivor 97 has no
  test; 101 and 104 match the survivors that ``make mutant-proofs`` proves
  on release 1.0's RTL, not run again on release 3.0's.
* The order unit's third promotion register rests on an argument and an
  assertion, not a proof: simulation never had more than two waiting.
* Release 1.0's views were not rebuilt, so ``make errata-views-same`` did
  not run. The pin order of release 3.0's final DEF passed the check
  against the integration notes' tables (1,971 signal and 3 supply pins),
  and its LEF was compared with release 2.0's (run r30's record).
* The seed regression of run r30 fails cut_access at seeds 6 and 10 on
  release 3.0 (Cupid-CQW Releases, section 5.4).
