===========================================================
r25: One Clean-Checkout Sign-off of Three Releases
===========================================================

1. Run
======

Run r25 has two parts.

* ``make signoff`` from a clean checkout of commit 9545ed5, started at
  04:45:19 UTC in an empty folder on a machine that had just started, with
  no build left from earlier runs (section 2).
* The own clock-tree check with its extraction read back as SPEF (section
  3), run from the working tree on the three final DEFs that this
  ``make signoff`` built, while its sign-offs ran.

2. Clean-Checkout Run
=====================

The seed regression passed 720 of 720 runs at seeds 1 to 20 on the three
releases' descriptions (344 s). Release 2.0's flow, with eight threads,
wrote its GDS by 04:59, and its final DEF equals run r24's (sha256 begins
2b31ce9d). Release 1.0's flow and release 1.1's ECO, with six threads,
followed the regression and ended at 05:01; release 1.0's final DEF equals
run r21's (sha256 begins fb22e124).

The three whole sign-offs then ran one at a time with ten cores each, each
followed by its release's own checks, and the command ended at 07:23:53
with status 0. Its wall time was 2 h 38 min 34 s (9,514 s):

.. list-table::
   :header-rows: 1

   * - Part (UTC)
     - Result
   * - 04:45 to 05:03, builds side by side
     - regression 720 of 720 (344 s); release 2.0 to GDS with eight
       threads by 04:58; releases 1.0 and 1.1 with six by 05:03
   * - 05:03 to 05:55, release 2.0
     - ``SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna,
       levels``, ``frozen`` 4 of 4, ``record`` 19 of 19 against the rows
       that run r24 wrote; own checks 0 of 7 failed, the spare check
       included (101 groups, 4,949 spares, 202 flip-flops on the chains,
       worst reach 24.56 um)
   * - 05:55 to 06:40, release 1.1
     - ``SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna,
       rebuilt, levels``, ``frozen`` 6 of 6, ``goals`` 7 of 7, ``record``
       19 of 19; own checks 0 of 6 failed
   * - 06:40 to 07:24, release 1.0
     - ``SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``record`` 19 of 19; own checks 0 of 6 failed;
       ``released-layouts-check``: both final DEFs equal run r21's

From the summary that ``make signoff`` printed at its end, without the
sign-offs' per-check lines (lines over 110 characters cut)::

   720 passed, 0 failed
   SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna, levels
   PASS utilization: 52.9% (target 52% +- 3) in build/cqw-spares/5_place.def
   PASS vt_share: SLVT 2.2% of 123505 cells (at most 25%) in build/cqw-spares/8_final.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw-spares/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, parasitics extracted with /opt/...
   PASS scan_flush: 8 of 8 chains flush, 18760 of 18760 scan flip-flops on chains, in build/cqw-spares/8_final.v
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw-spares/8_final.v
   PASS spares: 101 groups, 4949 spares and 717 tie cells, 202 flip-flops (clk 163, ctl_clk 39), worst reach 2...
   own-checks: 0 of 7 failed
   SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna, rebuilt, levels
   PASS utilization: 52.5% (target 52% +- 3) in build/cqw/5_place.def
   PASS vt_share: SLVT 2.7% of 123456 cells (at most 25%) in build/cqw-hysteresis/9_eco.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw-hysteresis/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, parasitics extracted with /opt/...
   PASS scan_flush: 8 of 8 chains flush, 18558 of 18558 scan flip-flops on chains, in build/cqw-hysteresis/9_e...
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw-hysteresis/9_e...
   own-checks: 0 of 6 failed
   SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS utilization: 52.5% (target 52% +- 3) in build/cqw/5_place.def
   PASS vt_share: SLVT 2.7% of 123408 cells (at most 25%) in build/cqw/8_final.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, parasitics extracted with /opt/...
   PASS scan_flush: 8 of 8 chains flush, 18554 of 18554 scan flip-flops on chains, in build/cqw/8_final.v
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw/8_final.v
   own-checks: 0 of 6 failed
   build/cqw/8_final.def: OK
   build/cqw-hysteresis/9_eco.def: OK
   released-layouts-check: releases 1.0 and 1.1 rebuilt as in run r21

Sign-off's figures, in ps unless a unit is given (hold is the lesser of
``func`` and ``shift``):

.. list-table::
   :header-rows: 1

   * - Release
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Port skew
     - Clock skew
     - Clock slew
     - IR drop
     - Power
   * - 2.0
     - +27.9 / +201.6 / +287.6
     - +20.9 / +9.3 / +3.2
     - 57.0
     - 97.3
     - 54.2
     - 1.53%
     - 135.4 mW
   * - 1.1
     - +33.0 / +200.7 / +288.6
     - +23.6 / +14.9 / +8.3
     - 38.3
     - 57.5
     - 41.7
     - 1.53%
     - 135.6 mW
   * - 1.0
     - +30.1 / +200.8 / +289.0
     - +23.6 / +14.9 / +8.3
     - 34.9
     - 54.7
     - 41.7
     - 1.53%
     - 135.6 mW

Each release's figures equal those of its recorded run (r24, r21 and r16).
No process ran out of memory; of the samples taken, the largest read 28
GB in use of 47, during release 2.0's sign-off. Each sign-off took 35 to 39
minutes and its own checks 7 to 10 more (the reports were written at
05:44, 06:33 and 07:15); while the own checks ran, three threads were busy
and the other cores idle, 26 of the 158 minutes in all.

3. Own Clock-Tree Check With Extracted Wires
============================================

In its ``extract`` mode the own clock-tree check extracted the wires but
did not bring them to the timer, which reads extracted parasitics only from
a written and re-read SPEF; it timed every clock net without its wire (run
r24, section 8). ``scripts/clock_tree.tcl`` now writes the extraction as
SPEF and reads it back. The corrected check ran on the three final DEFs of
section 2 with three threads, one DEF at a time (``make own-clock-tree
FINAL_DEF=...``); each run took about five minutes. Figures in ps:

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - Registers
     - Mean, SS / FF
     - Skew, SS / FF
     - Port registers from the mean, SS / FF (limit 62.5 on ``clk``)
   * - 1.0
     - ``clk``
     - 18,313
     - 490.0 / 287.1
     - 72.0 / 43.7
     - 36.5 / 24.3
   * - 1.0
     - ``ctl_clk``
     - 216
     - 471.0 / 272.3
     - 28.4 / 19.7
     - 13.2 / 7.9
   * - 1.0
     - ``sns_clk``
     - 63
     - 492.4 / 278.8
     - 15.1 / 9.6
     - 9.3 / 5.0
   * - 1.1
     - ``clk``
     - 18,313
     - 490.3 / 287.2
     - 75.6 / 46.0
     - 39.8 / 26.5
   * - 1.1
     - ``ctl_clk``
     - 220
     - 476.3 / 274.8
     - 33.5 / 22.7
     - 14.4 / 8.7
   * - 2.0
     - ``clk``
     - 18,476
     - 503.0 / 294.4
     - 98.1 / 59.7
     - 55.7 / 37.0
   * - 2.0
     - ``ctl_clk``
     - 260
     - 580.0 / 344.5
     - 44.1 / 22.1
     - 11.7 / 11.6

Each of the three ended ``PASS clock_tree: 0 of 6 clock and corner pairs
off the port-register limit``. Release 2.0's spread, 55.7 ps, is close to
sign-off's port skew on the same layout (57.0 ps in run r24), where the
check without wires had read 29.6. Release 1.0's figures replace those of
the integration notes (section 2.1), which the check without wires had
given as a mean ``clk`` insertion of 361.2 ps at SS. ``make
own-checks-bad`` still fails every check on its bad input; the clock-tree
bad case runs in the ``estimate`` mode, which the change does not touch.

The own checks inside the ``make signoff`` of section 2 ran the check of
commit 9545ed5, without wires.

4. Release Bars of Release 2.0
==============================

After the run of section 2, ``signoff run signoff/cqw-spares.toml --release
--out build/signoff/cqw-spares-release -j 12`` started at 07:31 UTC in the
same checkout, on the same layout. The machine shut down before it ended,
and with it went every build of section 2; that run has no result.

The release bars then ran again on layouts rebuilt from a clean checkout of
commit 965de6c (the commit that added this record's first part; it changed
the own clock-tree check and documents, not the flow). With
``make spares-src build/cqw-spares/8_final.gds build/cqw-spares/8_final.v
THREADS=8`` (09:19 to 09:33 UTC) and ``make build/cqw/8_final.gds
build/cqw/8_final.v eco-src build/cqw-hysteresis/9_eco.gds
build/cqw-hysteresis/9_eco.v THREADS=6`` (09:37 to 09:50), the three final
DEFs came out equal to those of section 2 (sha256 beginning 2b31ce9d,
fb22e124 and 06a09fb7). The same command ran from 09:50:42 to 10:29:43 UTC
(39 min) and ended with status 0; its summary, without the per-check
lines::

   PASS  frozen       4 of 4 items passed, 483 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 109 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.027935 hold_slack_ns=0.003241 timed_endpoints=82085 ...
   SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna, levels

Its setup and hold slack equal those of section 2 (+27.9 and +3.2 ps) and
its ``record`` check is within tolerance of the rows that run r24 wrote.
A first start of the same command, before release 1.1's layout had been
rebuilt, reported ``frozen`` in error (its start, release
1.1's final DEF, did not exist yet) and was stopped; the release bars
need all three layouts, as ``make signoff`` builds them.

5. Open Items
=============

* Review finding B2 (a reset held for fewer than four edges) stays open in
  every release, release 2.0 included. Its planned fix, a flip-flop beside
  each port gate, needs a flip-flop with an asynchronous input, which the
  spare groups do not hold (their flip-flops are the design's scan kind, with
  no asynchronous reset), so it cannot be made in the metal layers of
  release 2.0 and waits for new base layers.
* Global routing of release 2.0 still ends with 47 gcell edges one track
  over their adjusted capacity at the staging pin channels (run r23,
  section 4).
* ``make signoff`` leaves most cores idle while each release's own checks
  run (26 of its 158 minutes).
