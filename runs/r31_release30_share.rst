========================================================
r31: Release 3.0, Release Writes Beside a Payload Stream
========================================================

1. Run
======

Run r31 laid out release 3.0 again from commit 29cd10b's sources, after a
mend of erratum B6's fix in the host port, and signed it off whole with
``--record`` (``make signoff-errata THREADS=10
ERRATA_SIGNOFF_ARGS=--record``), with its own checks after it.

2. Cause
========

Run r30's seed regression failed bench run cut_access at seeds 6 and 10 on
release 3.0. Both stopped in the control-reset part, which waits for a
cycle with beats, completions and a credit under way:

.. code-block:: text

   BENCH FAIL: cycle 4056: no edge with beats, completions and a credit under way within 1792 cycles before the control reset

A probe bound into the bench counted the AW transfers of seed 6 in cycles
2,200 to 4,096, with the bridge's ``m_axi_wready`` low in about one cycle
in ten and payload beats offered on nearly every cycle.

.. list-table::
   :header-rows: 1

   * - RTL
     - Payload AWs
     - Release AWs
     - Credits
   * - Release 2.1
     - 228
     - 162
     - 128
   * - Release 3.0, run r29
     - 221
     - 30
     - 21
   * - Release 3.0 with the hold below
     - 291
     - 235
     - 182

The host port alternates whole writes between payload and release when
both wait, but a release write also needs one of two beat places. With
B6's 134-entry write-order record, payload AWs went on being granted
while both places were taken, so each pair of release writes waited
behind the whole staging buffer: with W stalls, one release write in 64
cycles. Payload AWs are now held while two release writes wait for their
beats and a third waits for its AW (Cupid-CQW Specification, section
13.1). The AW channel then alternates as it did with four entries, and the
payload rate with the host port ready is unchanged, since the hold needs a
release write.

3. Tests
========

A new part of the stress run, ``release_share``, offers one-beat payload
writes on every cycle with ``m_axi_wready`` high half the time, and sixteen
completions without payload. Each completion must reach AW within 181 W
beats of its acceptance (Cupid-CQW Releases, section 5.2). Planted fault
``release_share`` takes the hold out.

.. code-block:: text

   r29's RTL:     BENCH FAIL: cycle 5506: release share: completion of slot 177 written after 269 W beats beside a payload stream, limit 181
                  [5506] release share: completion writes at most 1035 W beats after acceptance
   with the hold: [3689] release share: completion writes at most 148 W beats after acceptance

The part gives the same figures at 128 and 512 queues. The seed regression
of release 3.0 alone (240 runs, seeds 1 to 20) passed 240, cut_access at
seeds 6 and 10 included; the regression of every release ran in run r32.

4. Layout
=========

Synthesis to GDS took 6 min with eight threads, from the same flow and
settings as run r29.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r29
     - Run r31
   * - Synthesized cells
     - 77,439
     - 76,613
   * - Spare groups, worst reach (own check)
     - 106, 24.60 um
     - 98, 24.53 um
   * - Utilization at placement (own check)
     - 53.5%
     - 53.5%
   * - Global-route overflow, before / after timing repair
     - 15 / 14 gcell edges
     - 12 / 8 gcell edges
   * - Router violations
     - 0
     - 0

5. Whole Sign-off
=================

The whole sign-off took 62 minutes and ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 527 s
   PASS  frozen       4 of 4 items passed, 465 s
   PASS  slack        39 of 39 items passed, 506 s
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 2352 s
   PASS  exceptions   3 of 3 items passed, 3330 s
   PASS  faults       9 of 9 items passed, 363 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqw-errata: 31 passed; not applicable: antenna, levels, record

``faults`` caught ``release_share`` in the stress run (``completion of
slot 500 written after 269 W beats beside a payload stream, limit 181``)
and the eight faults of run r29 as before. The following table gives the
figures against run r29's (sign-off, SS unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r29
     - Run r31
   * - Setup slack SS / TT / FF
     - +21.6 / +187.9 / +271.2 ps
     - +36.2 / +199.1 / +284.1 ps
   * - Hold slack SS / TT / FF
     - +23.7 / +12.0 / +4.3 ps
     - +23.9 / +13.7 / +7.5 ps
   * - Port-register skew of ``clk`` SS / TT / FF
     - 40.1 / 32.6 / 28.0 ps
     - 31.3 / 24.6 / 21.5 ps
   * - Clock slew at TT
     - 46.1 ps
     - 28.3 ps
   * - Static IR drop VDD / VSS / sensor supply
     - 1.57% / 1.31% / 0.05%
     - 1.58% / 1.31% / 0.05%
   * - Power at TT
     - 136.4 mW
     - 136.2 mW
   * - Placed cells, SLVT share
     - 130,886, 2.8%
     - 129,645, 3.0%
   * - Line and branch coverage
     - 99.9% / 99.6%
     - 99.9% / 99.6%
   * - Mutants caught, all / control
     - 100% / 85%
     - 100% / 85%
   * - Bench runs under sign-off
     - 45 s
     - 37 s
   * - Sustained rate, release latency, queue command
     - 3,000 cycles, 14, 26
     - 3,000 cycles, 14, 26

The own checks passed, 0 of 7 failed: utilization 53.5%, SLVT 3.0% of
129,645 cells, sensor supply drop 0.05%, no clock and corner pair off the
port-register limit, every chain flushing, no unknown control output
after each reset, and the spares (98 groups, 4,802 spares, worst reach
24.53 um).

.. figure:: r31_final.png
   :width: 600px

   Routed layout of release 3.0, run r31.

6. Views
========

The views of the new layout were built (``make errata-views
errata-views-compare``): the slow timing model is within 0.81 ps of flat
timing over 72 ports, the LEF equals release 2.0's (``PASS compare_lef:
1974 pins and the outline, obstructions and properties equal``), and the
pin order of the final DEF passes the check against the integration
notes' tables (1,971 signal and 3 supply pins).

7. Not Checked
==============

* The mutant check drew the same 20 control mutants as in run r29, and the
  same three survived: 97 (the load of the order unit's third promotion
  register), 101 and 104. The bench case that fills that register came
  after this run's sources. Sign-off's mutant check alone on the sources
  with it (``--only bench,mutants``) caught 97 in the cases run, 18 of 20
  control mutants, and run r32 ran it whole.
* The bench figure of 37 s is this run's; run r32's bench holds one more
  case.
