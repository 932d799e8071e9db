=================================================
r30: Release 3.0 from a Clean Checkout
=================================================

1. Run
======

Run r30 is ``make signoff ERRATA_SIGNOFF_ARGS=--release`` from a clean
checkout of commit 4940f15, which holds run r29's record rows, started at
06:55:52 UTC in an empty folder with an empty HOME. Later commits changed
CI's spare check and documents only.

2. Builds
=========

The following table gives the parts of the run.

.. list-table::
   :header-rows: 1

   * - Part (UTC)
     - Result
   * - 06:56 to 07:07, release 3.0
     - to GDS with eight threads; final DEF equal to run r29's (sha256
       begins 001f78d3)
   * - 06:56 to 07:15, release 2.0
     - to GDS with eight threads; ``spares-layout-check``: final DEF equal
       to run r24's (sha256 begins 2b31ce9d)
   * - 06:56 to 07:16, seed regression
     - 1,198 of 1,200 runs passed at seeds 1 to 20 on five descriptions,
       two at a time (1,233 s); cut_access fails on release 3.0 at seeds 6
       and 10
   * - 07:16 to 08:05, release 3.0's sign-off
     - ``SIGNOFF PASS cqw-errata: 32 passed; not applicable: antenna,
       levels`` under the release bars, ``record`` 32 of 32 against run
       r29's rows
   * - 08:05 to 08:17, own checks
     - 0 of 7 failed: utilization 53.5%, SLVT 2.8%, sensor supply drop
       0.05%, clock tree, 8 of 8 chains flushing with 19,034 scan
       flip-flops, 0 unknown control outputs, spares with worst reach
       24.60 um

The command ended at 08:17 with status 2 (make's status for a failed recipe), 1 h 21 min 33 s (4,893 s) after its start.
The recipe failed because of the two failing regression runs alone.

3. The Regression's Misses
==========================

Both runs stop in cut_access's first case, a control reset during traffic,
which waits for a cycle with beats, completions and a credit under way:

.. code-block:: text

   cut_access, seed 6:  BENCH FAIL: cycle 4056: no edge with beats, completions and a credit under way within 1792 cycles before the control reset
   cut_access, seed 10: BENCH FAIL: cycle 4024: no edge with beats, completions and a credit under way within 1792 cycles before the control reset
   cut_access, seed 10: BENCH FAIL: cycle 4085: traffic stopped during the control reset: last beat, completion and credit in cycles 4084, 4063 and 3973, reset from 4025

Every later case of both runs passed (``cut_access: 0 of 2427 cases
failed`` at seed 6). Both seeds pass on release 2.1, and on release 3.0
with B7's or B5's fix taken out they still fail, while with B6's fix taken
out (fault patch ``order_depth``) both pass. B6's fix lets payload AWs run
up to 134 writes ahead of their W beats, and W beats follow AW order, so
under payload traffic a completion's W beat, and the credit after its
response, wait behind the payload writes granted before it. The runs are
kept as a miss (Cupid-CQW Releases, section 5.4).

4. Views
========

Release 3.0's LEF equals release 2.0's, which this run built: ``PASS
compare_lef: 1974 pins and the outline, obstructions and properties equal``.
The pin order of its final DEF passed the check against the integration
notes' tables (1,971 signal and 3 supply pins). Release 1.0's views were not
built, so ``make errata-views-same`` did not run. The slow timing model of
run r29's layout is within 0.89 ps of flat timing over 72 ports (``make
errata-views-compare``).
