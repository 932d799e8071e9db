=====================================================
r21: Release 1.1 from a Clean Checkout, Whole Run
=====================================================

1. Run
======

A clean checkout of commit 49a01c1, with ``build/`` linked to an empty
folder and the flow's default of six threads, was built and signed off by
``make -k signoff views views-compare``, from 13:16 UTC. ``make signoff``
builds release 1.0 and the ECO, signs off release 1.1 with its own checks,
then release 1.0 with its own checks. It repeats run r20, which a machine
shutdown cut off during release 1.0's sign-off, and it runs without
``--record``, so the ``record`` check of each configuration compares the
run with the rows of runs/signoff.csv: release 1.1's rows written by r20,
release 1.0's by r14 and r16.

Release 1.0 was rebuilt exactly, and so was the ECO: the final DEF of each
equals that of r20 (and, for release 1.0, that of r16) byte for byte.

.. code-block:: text

   fb22e12407d76c2b2b04ecce5ce2bc9d4c70c86204ec577b239befaf4bd5cf9d  build/cqw/8_final.def
   06a09fb75518634c1c9bc0b6aa0cd054d7788da850dae5639d9532bc54d489ef  build/cqw-hysteresis/9_eco.def

The flow took 15 minutes to release 1.0's final DEF, and the ECO's
synthesis, patch, layout stage and GDS 8 more.

2. ECO
======

The ECO stage's summary (``build/cqw-hysteresis/reports/9_eco_summary.txt``):

.. code-block:: text

   cells added        65
   cells removed      17
   cells resized      0
   cells moved        0
   fill dropped       76
   fill added         93
   nets routed, patch  178
   nets routed, repair 0

The 65 cells are the plan's four scan flip-flops and 55 gates and six
buffers of the slew repair before the route. The 17 removed cells are the
released gates listed under the ``[frozen]`` table's ``except``. The region
is that of the pictures of ``runs/r20_release11.rst``, section 2, whose
layout this one equals.

The clock arrival at every sink of the three leaves that gained sinks
(``9_eco_arrivals_before.txt`` and ``9_eco_arrivals_after.txt``, ps,
rising edge) is given in the following table, equal to r20's. Every
released sink arrives 5.7 to 9.4 ps later at SS and 2.3 to 3.9 ps later at
FF.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - SS before
     - SS after
     - FF before
     - FF after
   * - 18
     - ``u_control.alarm_hyst[2]`` (new)
     -
     - 498.6
     -
     - 258.3
   * - 18
     - eight released sinks: ``u_control.sensor_trim[2]``,
       ``u_sensor_if.sample_droop[0]``, ``u_sensor_if.sample_temperature[1]``,
       ``[2]``, ``[3]``, ``[5]``, ``[6]``, ``u_sensor_if.trim_hold[4]``
     - 488.7 to 488.9
     - 497.4 to 497.6
     - 253.5 to 253.8
     - 257.2 to 257.3
   * - 19
     - ``u_control.alarm_hyst[0]``, ``[1]`` (new)
     -
     - 494.7
     -
     - 256.3
   * - 19
     - seven released sinks: ``u_control.alarm_thresh[0]``, ``[2]``,
       ``[3]``, ``[4]``, ``[5]``, ``u_control.creq_valid``,
       ``u_sensor_if.sample_droop[3]``
     - 488.8 to 489.0
     - 494.6 to 494.8
     - 253.9 to 254.0
     - 256.2 to 256.4
   * - 20
     - ``u_control.alarm_hyst[3]`` (new)
     -
     - 499.8
     -
     - 259.3
   * - 20
     - seven released sinks: ``u_control.alarm_thresh[6]``, ``[9]``,
       ``u_control.sensor_trim[0]``, ``[4]``, ``u_sensor_if.sample_droop[4]``,
       ``[6]``, ``u_sensor_if.sample_valid``
     - 488.5 to 488.7
     - 497.8 to 497.9
     - 253.7 to 253.8
     - 257.5 to 257.6

``u_control.creq_valid`` is the one sink that passes data to ``clk``; none
is a port register of the control slave.

3. Sign-off of Release 1.1
==========================

``signoff run signoff/cqw-hysteresis.toml --out build/signoff/cqw-hysteresis
-j 6`` ran from 13:39 to 15:07 UTC and ended:

.. code-block:: text

   SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna, rebuilt, levels

Each check, with its items and the seconds from the run's start:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2, 166 s
   PASS  placement    4 of 4, 202 s
   PASS  structure    7 of 7, 216 s
   PASS  grid         9 of 9, 291 s
   PASS  design       14 of 14, 323 s
   PASS  crossings    5 of 5, 585 s
   PASS  frozen       6 of 6, 778 s
   PASS  bench        17 of 17, 785 s
   PASS  coverage     3 of 3, 853 s
   PASS  electrical   13 of 13, 1058 s
   PASS  parasitics   3 of 3, 1062 s
   PASS  slack        39 of 39, 1070 s
   PASS  corners      11 of 11, 1070 s
   PASS  lvs          7 of 7, 1132 s
   PASS  equiv        6 of 6, 1935 s
   PASS  power        5 of 5, 2046 s
   PASS  ir           3 of 3, 2678 s
   PASS  rtl          7 of 7, 2804 s
   PASS  gatesim      24 of 24, 2882 s
   PASS  macros       31 of 31, 3222 s
   PASS  routing      6 of 6, 3335 s
   PASS  exceptions   3 of 3, 4545 s
   PASS  constrained  19 of 19, 4546 s
   PASS  clocks       16 of 16, 4546 s
   PASS  sdc          22 of 22, 4549 s
   PASS  drc          3 of 3, 5031 s
   PASS  mutants      2 of 2, 5037 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7, 0 s
   PASS  faults       2 of 2, 247 s
   PASS  record       19 of 19, 0 s
   SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` reports 0 changes to the ports, pin shapes, pin order, outline
and placement, and no ``except`` name that matches no change. ``goals``
gives ``cells_moved`` 0 (at most 0), ``cells_added`` 65 (at most 118) and
``nets_rerouted`` 286 (at most 344). ``record`` compared 17 figures with
r20's rows, each within its tolerance. Its main figures, beside release
1.0's of run r16:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - Release 1.1 (r21)
   * - Setup slack, func, SS / TT / FF
     - +30.1 / +200.8 / +289.0 ps
     - +33.0 / +200.7 / +288.6 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +23.6 / +14.9 / +8.3 ps
     - +23.6 / +14.9 / +8.3 ps
   * - Static drop VDD / VSS / VDD_SENSOR
     - 1.53% / 1.27% / 0.05%
     - 1.53% / 1.27% / 0.05%
   * - Power at SS on the workload
     - 135.6 mW
     - 135.6 mW
   * - Bench: 1,000 messages, release latency
     - 3,000 / 14 cycles
     - 3,000 / 14 cycles
   * - Coverage, lines / branches
     - 99.9% / 99.5%
     - 99.9% (1,572 of 1,574) / 99.5% (635 of 638)
   * - Mutants, all / control
     - 100% / 90%
     - 100% (30 of 30) / 90% (18 of 20)
   * - Planted faults
     -
     - 2 of 2 caught by the bench
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The bench is that of commit ee994d6, which reads every unmapped address one
bit from 0x110, and it catches r20's surviving mutant 0 (address bit 11 of
the ``ALARM_HYST`` read decode stuck at 0) in this run's draw. The control
draw's two survivors are release 1.0's mutants 99 and 102, which run r17
proves equivalent on their units. The two planted faults were caught:

.. code-block:: text

   hysteresis_compare  caught by bench:run/test=sensor,hysteresis: BENCH FAIL: cycle 4291:
                       ot_alarm low after samples equal to a lowered threshold
   hysteresis_decode   caught by bench:run/test=sensor,hysteresis: BENCH FAIL: cycle 9005:
                       register 910 reads 0000000f, expected 00000000

4. Own Checks of Release 1.1
============================

.. code-block:: text

   PASS utilization: 52.5% (target 52% +- 3) in build/cqw/5_place.def
   PASS vt_share: SLVT 2.7% of 123456 cells (at most 25%) in build/cqw-hysteresis/9_eco.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw-hysteresis/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, ... in build/cqw-hysteresis/9_eco.def
   PASS scan_flush: 8 of 8 chains flush, 18558 of 18558 scan flip-flops on chains, in build/cqw-hysteresis/9_eco.v
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw-hysteresis/9_eco.v
   own-checks: 0 of 6 failed

Utilization is the specification's figure at placement, which the ECO
leaves as released. scan_flush counts the four new flip-flops on their
chains (18,554 in release 1.0).

5. Release 1.0 in This Run
==========================

``signoff run signoff/cqw.toml -D layout=build/cqw --out build/signoff/cqw
-j 6`` ran from 15:23 to 16:44 UTC on release 1.0's rebuilt layout and
ended:

.. code-block:: text

   SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna, levels, faults

Each check, with its items and the seconds from the run's start:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1, 0 s
   PASS  lock         3 of 3, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2, 132 s
   PASS  design       14 of 14, 137 s
   PASS  structure    7 of 7, 196 s
   PASS  placement    4 of 4, 217 s
   PASS  crossings    5 of 5, 518 s
   PASS  grid         9 of 9, 825 s
   PASS  bench        17 of 17, 912 s
   PASS  coverage     3 of 3, 1007 s
   PASS  equiv        6 of 6, 1212 s
   PASS  lvs          7 of 7, 1223 s
   PASS  parasitics   3 of 3, 1419 s
   PASS  electrical   13 of 13, 1419 s
   PASS  slack        39 of 39, 1426 s
   PASS  corners      11 of 11, 1426 s
   PASS  power        5 of 5, 2119 s
   PASS  rtl          7 of 7, 2176 s
   PASS  ir           3 of 3, 2677 s
   PASS  macros       31 of 31, 2707 s
   PASS  routing      6 of 6, 3064 s
   PASS  gatesim      24 of 24, 3244 s
   PASS  exceptions   3 of 3, 4415 s
   PASS  constrained  19 of 19, 4418 s
   PASS  clocks       16 of 16, 4418 s
   PASS  sdc          22 of 22, 4423 s
   PASS  drc          3 of 3, 4748 s
   PASS  mutants      2 of 2, 4800 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19, 0 s

Without ``--record``, release 1.0's ``record`` check ran and found all 17
recorded figures within tolerance of the rows of run r14, so ``make
signoff`` rebuilds release 1.0 to its recorded figures: setup slack +30.1
ps at SS (TT +200.8, FF +289.0), hold slack +23.6 / +14.9 / +8.3 ps at SS
/ TT / FF, static drop 1.53% on VDD, 135.6 mW, 76,499 synthesized cells, 0
router violations, coverage 99.9% of lines and 99.5% of branches, mutants
100% and 90% of the control draw (survivors 99 and 102, as in r16). Its own
checks:

.. code-block:: text

   PASS utilization: 52.5% (target 52% +- 3) in build/cqw/5_place.def
   PASS vt_share: SLVT 2.7% of 123408 cells (at most 25%) in build/cqw/8_final.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, ... in build/cqw/8_final.def
   PASS scan_flush: 8 of 8 chains flush, 18554 of 18554 scan flip-flops on chains, in build/cqw/8_final.v
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw/8_final.v
   own-checks: 0 of 6 failed

6. Views
========

``make views views-compare`` built the hand-off views of both releases
after the sign-offs (GDS, LEF, Liberty and SPEF per corner, each corner's
timing model in a session of its own, netlist, SDC per mode), compared
release 1.1's abstract with release 1.0's pin by pin, checked the ECO
DEF's pins against the integration notes' pin-order tables, and compared
each slow timing model with flat timing of its routed block:

.. code-block:: text

   PASS compare_lef: 1974 pins and the outline, obstructions and properties equal in build/cqw-hysteresis/views/cqw_top.lef
   PASS pin_order: 1971 signal and 3 supply pins of build/cqw-hysteresis/9_eco.def accounted for in doc/pin_order.rst
   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 1.04 ps
   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 1.05 ps

The first ``views_liberty`` line is release 1.1's, the second release
1.0's, as in r16. ``make`` ended with status 0 at 17:03 UTC, 3 hours and 47
minutes after the start: 23 minutes of flow for both releases, 88 minutes
of release 1.1's sign-off, 15 of its own checks, 82 of release 1.0's
sign-off, 13 of its own checks and 6 of views.

7. Release Bars of Release 1.1
==============================

With release 1.1's sign-off and own checks passed, ``signoff run
signoff/cqw-hysteresis.toml --release --out
build/signoff/cqw-hysteresis-release -j 6`` ran on the same build from
15:23 to 16:50 UTC, beside release 1.0's sign-off (section 5), which passed
as well:

.. code-block:: text

   SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna, rebuilt, levels

Each check, with its items and the seconds from the run's start:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2, 144 s
   PASS  structure    7 of 7, 226 s
   PASS  placement    4 of 4, 230 s
   PASS  design       14 of 14, 230 s
   PASS  grid         9 of 9, 322 s
   PASS  crossings    5 of 5, 571 s
   PASS  bench        17 of 17, 1056 s
   PASS  frozen       6 of 6, 1085 s
   PASS  coverage     3 of 3, 1118 s
   PASS  lvs          7 of 7, 1453 s
   PASS  electrical   13 of 13, 1495 s
   PASS  parasitics   3 of 3, 1500 s
   PASS  slack        39 of 39, 1510 s
   PASS  corners      11 of 11, 1516 s
   PASS  equiv        6 of 6, 1970 s
   PASS  power        5 of 5, 2100 s
   PASS  rtl          7 of 7, 2441 s
   PASS  ir           3 of 3, 2789 s
   PASS  macros       31 of 31, 2952 s
   PASS  routing      6 of 6, 3355 s
   PASS  gatesim      24 of 24, 3411 s
   PASS  exceptions   3 of 3, 4523 s
   PASS  clocks       16 of 16, 4524 s
   PASS  constrained  19 of 19, 4524 s
   PASS  sdc          22 of 22, 4529 s
   PASS  drc          3 of 3, 4860 s
   PASS  mutants      2 of 2, 4935 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7, 0 s
   PASS  faults       2 of 2, 257 s
   PASS  record       19 of 19, 0 s

Its figures equal those of section 3: the same draw of mutants (30 of 30,
control 18 of 20), both planted faults caught, and ``record`` with all 19
items within tolerance of runs/signoff.csv.

8. Checks of the ECO Layout after the Run
=========================================

On the same build, after ``make`` ended, ``make eco-equiv`` found the ECO
netlist equivalent to the patched RTL's synthesized netlist (the
equivalence checker's verdict: EQUIVALENT, with ``scan_en`` held at 0 and
the 23 macros compared at their pins), and ``make eco-check-scan`` passed
the floorplan and scan check on the ECO's DEF:

.. code-block:: text

   PASS scan chains: 8 chains of 2319 to 2320 flip-flops
   check_floorplan: 0 checks failed
