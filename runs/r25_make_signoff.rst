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

The sign-offs' results follow in this section once the run has ended.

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
