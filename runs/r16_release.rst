==================================================
r16: Whole Sign-off with the Own Checks in One Run
==================================================

1. Result
=========

A clean checkout of commit e907325 was built from synthesis to GDS by
``make -k signoff views views-compare SIGNOFF_ARGS=--record`` with
``build/`` linked to an empty folder, at the flow's default of six threads,
in one run from 01:20 to 03:20 UTC. It is the first whole run in which the
sign-off and all six of the project's own checks pass together, with the
checks' corrections of r14 in place. ``make`` ended with status 0.

.. code-block:: text

   SIGNOFF PASS cqw: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: 0 of 6 failed
   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 1.05 ps

The flow took 14 minutes to the GDS, the sign-off 87 minutes, the own
checks 15 and the views 4. The 17 figures that ``record`` wrote equal those
of r14 in every digit, so runs/signoff.csv is unchanged, and every figure
of ``runs/r14_release.rst`` section 2 holds for this run.

2. Sign-off Checks
==================

Each check passed with the same number of items as in r14:

.. code-block:: text

   PASS  lock         2 of 2, 0 s            PASS  power        5 of 5, 2476 s
   PASS  rebuilt      1 of 1, 0 s            PASS  rtl          7 of 7, 2676 s
   PASS  size         2 of 2, 100 s          PASS  routing      6 of 6, 3178 s
   PASS  placement    4 of 4, 146 s          PASS  macros       31 of 31, 3179 s
   PASS  structure    7 of 7, 146 s          PASS  ir           3 of 3, 3334 s
   PASS  design       14 of 14, 160 s        PASS  gatesim      24 of 24, 3642 s
   PASS  crossings    5 of 5, 362 s          PASS  exceptions   3 of 3, 4684 s
   PASS  coverage     3 of 3, 713 s          PASS  constrained  19 of 19, 4686 s
   PASS  grid         9 of 9, 724 s          PASS  clocks       16 of 16, 4687 s
   PASS  bench        17 of 17, 731 s        PASS  sdc          22 of 22, 4693 s
   PASS  lvs          7 of 7, 888 s          PASS  drc          3 of 3, 5174 s
   PASS  equiv        6 of 6, 1200 s         PASS  mutants      2 of 2, 5204 s
   PASS  parasitics   3 of 3, 1294 s         PASS  goals        4 of 4, 0 s
   PASS  electrical   13 of 13, 1294 s
   PASS  slack        39 of 39, 1302 s
   PASS  corners      11 of 11, 1303 s

The main figures: setup slack +30.1 ps at SS in ``func``, hold slack
+8.3 ps at FF, static drop 1.53% on VDD and 1.27% on VSS, 135.6 mW at SS,
76,499 synthesized cells and 0 router violations. The mutant check names
the same two survivors as before, 99 and 102, which run r17 proves
equivalent on their units.

3. Own Checks
=============

.. code-block:: text

   PASS utilization: 52.5% (target 52% +- 3) in build/cqw/5_place.def
   PASS vt_share: SLVT 2.7% of 123408 cells (at most 25%) in build/cqw/8_final.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, parasitics extracted ...
   PASS scan_flush: 8 of 8 chains flush, 18554 of 18554 scan flip-flops on chains, in build/cqw/8_final.v
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw/8_final.v
   own-checks: 0 of 6 failed

The clock-tree check gives the same arrivals as in r14 (``clk`` skew 60.2
ps at SS and 36.9 ps at FF, against the port-register limit of 62.5 ps).

4. Release Bars
===============

With every sign-off check passed, ``signoff run signoff/cqw.toml --release``
ran on the same build of the clean checkout, with the files of commit
56a8d32, whose design, constraints and flow equal those of e907325, from
03:23 to 04:48 UTC:

.. code-block:: text

   SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check found all 19 items within 2% of runs/signoff.csv.
