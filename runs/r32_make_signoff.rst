=================================================
r32: Release 3.0, Clean-Checkout ``make signoff``
=================================================

1. Run
======

Run r32 ran ``make signoff ERRATA_SIGNOFF_ARGS=--release`` on a clean
checkout of commit ef1f02e with an empty HOME, from 10:33 to 11:50 UTC
(1 h 17 min 1 s). The checkout holds run r31's sources and the bench case
that fills the order unit's third promotion register. The command ended
with exit status 0.

2. Builds and Regression
========================

Releases 2.0 and 3.0 were built side by side with eight threads each,
beside the seed regression of the five releases' descriptions.

.. code-block:: text

   1200 passed, 0 failed
   build/cqw-spares/8_final.def: OK
   spares-layout-check: release 2.0 rebuilt as in runs r24 and r25

Release 3.0's final DEF equals run r31's (sha256 begins a3714396), and
release 2.0's equals run r24's (2b31ce9d). The regression took 904 s.
Bench run cut_access passed at every seed on release 3.0, seeds 6 and 10
included, which failed in run r30.

3. Sign-off Under the Release Bars
==================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  faults       9 of 9 items passed, 311 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS cqw-errata: 32 passed; not applicable: antenna, levels
   own-checks: 0 of 7 failed

Every figure of the run record matched run r31's. The mutant check caught
30 of 30 mutants of the whole draw and 18 of 20 control mutants (90%, run
r31 85%): mutant 97, the load of the third promotion register, is caught
by the cases run. Mutants 101 and 104 survive; ``make
errata-mutant-proofs`` proves both equivalent on release 3.0's units. The
bench's twelve runs took 39.6 s under sign-off, inside the 40 s of the
Cupid-CQW Specification, section 9.1, with little to spare. The own
checks gave the figures of run r31 (utilization 53.5%, SLVT 3.0% of
129,645 cells, 98 spare groups with worst reach 24.53 um, 8 of 8 chains
flushing, 0 unknown control outputs over 4 resets).

4. Continuous Integration
=========================

A rehearsal of ``.ci/run`` on a clean checkout of commit 5988d8b with an
empty HOME, beside this run's sign-off, passed its 13 steps in 14 min
21 s, the proofs of release 3.0's surviving mutants included.

5. Not Checked
==============

* Release 1.0's views were not rebuilt, so ``make errata-views-same`` did
  not run. Release 3.0's LEF and pin order were checked against release
  2.0's LEF and the integration notes' tables in run r31.
* The bench time of 39.6 s leaves 0.4 s to the specification's figure.
