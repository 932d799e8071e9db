=========================================================
r20: Release 1.1 from a Clean Checkout, Both Sign-offs
=========================================================

1. Run
======

A clean checkout of commit a320783, with ``build/`` linked to an empty
folder and the flow's default of six threads, was built and signed off by
``make -k signoff views views-compare SIGNOFF_ARGS=--record``, from 11:00
UTC. ``make signoff`` builds release 1.0 and the ECO, signs off release 1.1
with its own checks, then release 1.0 with its own checks. ``--record``
wrote the figures of both configurations, because the whole ECO runs before
it (r18, r19) failed before they could record them.

Release 1.0 was rebuilt exactly: its final DEF and netlist equal those of
run r16 byte for byte (the clean rebuild of run r19 too).

.. code-block:: text

   fb22e12407d76c2b2b04ecce5ce2bc9d4c70c86204ec577b239befaf4bd5cf9d  r16 build/cqw/8_final.def
   fb22e12407d76c2b2b04ecce5ce2bc9d4c70c86204ec577b239befaf4bd5cf9d  r19 build/cqw/8_final.def

The ECO's final DEF and netlist equal those of the working build from which
the figures of ``runs/r18_hysteresis_eco.rst`` section 5 and the pictures
below were taken.

2. ECO
======

The ECO stage's summary:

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
buffers of the slew repair before the route. The new cells (black) lie in
the control unit's columns between the staging macros, at x 67 to 204 um
and y 48 to 77 um:

.. image:: r20_eco_region.png
   :width: 100%

The clock arrival at every sink of the three leaves that gained sinks
(``9_eco_arrivals_before.txt`` and ``9_eco_arrivals_after.txt``, ps, rising
edge) is given in the following table. Every released sink arrives 5.7 to
9.4 ps later at SS and 2.3 to 3.9 ps later at FF. The leaves' wiring was
routed again around the held nets, which lengthened it.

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
     - ``u_control.sensor_trim[2]``, ``u_sensor_if.sample_droop[0]``,
       ``u_sensor_if.sample_temperature[1]``, ``[2]``, ``[3]``, ``[5]``,
       ``[6]``, ``u_sensor_if.trim_hold[4]``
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
     - ``u_control.alarm_thresh[0]``, ``[2]``, ``[3]``, ``[4]``, ``[5]``,
       ``u_control.creq_valid``, ``u_sensor_if.sample_droop[3]``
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
     - ``u_control.alarm_thresh[6]``, ``[9]``, ``u_control.sensor_trim[0]``,
       ``[4]``, ``u_sensor_if.sample_droop[4]``, ``[6]``,
       ``u_sensor_if.sample_valid``
     - 488.5 to 488.7
     - 497.8 to 497.9
     - 253.7 to 253.8
     - 257.5 to 257.6

``u_control.creq_valid`` is the one sink that passes data to ``clk``; none
is a port register of the control slave.

3. Sign-off of Release 1.1
==========================

``signoff run signoff/cqw-hysteresis.toml --out build/signoff/cqw-hysteresis
-j 6 --record`` ran from about 11:25 to 12:55 UTC and ended:

.. code-block:: text

   SIGNOFF PASS cqw-hysteresis: 30 passed; not applicable: antenna, rebuilt, levels, record

Each check, with its items and seconds:

.. code-block:: text

   PASS  lock         2 of 2, 1 s            PASS  power        5 of 5, 2390 s
   PASS  size         2 of 2, 136 s          PASS  rtl          7 of 7, 2356 s
   PASS  placement    4 of 4, 171 s          PASS  routing      6 of 6, 3056 s
   PASS  structure    7 of 7, 179 s          PASS  gatesim      24 of 24, 3326 s
   PASS  faults       1 of 1, 175 s          PASS  macros       31 of 31, 3381 s
   PASS  design       14 of 14, 316 s        PASS  ir           3 of 3, 3639 s
   PASS  crossings    5 of 5, 454 s          PASS  exceptions   3 of 3, 4960 s
   PASS  grid         9 of 9, 722 s          PASS  clocks       16 of 16, 4961 s
   PASS  frozen       6 of 6, 808 s          PASS  constrained  19 of 19, 4961 s
   PASS  bench        17 of 17, 993 s        PASS  sdc          22 of 22, 4965 s
   PASS  coverage     3 of 3, 1078 s         PASS  drc          3 of 3, 5082 s
   PASS  lvs          7 of 7, 1216 s         PASS  mutants      2 of 2, 5171 s
   PASS  equiv        6 of 6, 1325 s         PASS  goals        7 of 7, 0 s
   PASS  electrical   13 of 13, 1359 s
   PASS  parasitics   3 of 3, 1364 s
   PASS  slack        39 of 39, 1371 s
   PASS  corners      11 of 11, 1372 s

Its main figures are given in the following table, beside release 1.0's of
run r16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - Release 1.1 (r20)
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
     - 96.7% (29 of 30) / 90% (18 of 20)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - ECO: cells added / removed / resized / moved
     -
     - 65 / 17 / 0 / 0
   * - ECO: nets rerouted
     -
     - 286 (at most 344)

The worst setup and hold paths are release 1.0's own (``m_axi_wready`` into
the host port's data registers; the payload unit's scan links at FF), so
the ECO's paths have more slack than these.

The planted fault (the clear compare made inclusive) was caught by the
bench. Of the mutant draw over the patched RTL, one mutant of the new code
survived: mutant 0, ``u_control.start_addr[11]`` stuck at 0 in the read
decode of ``ALARM_HYST``, which makes 0x910 read the hysteresis. The bench
read no unmapped alias of 0x110. The patched bench now reads and writes
every unmapped address one bit from 0x110 (commit after this run), and a
second planted fault with the mutant's effect (``tests/faults/
hysteresis_decode.patch``) is caught by it:

.. code-block:: text

   hysteresis_decode pass caught by bench:run/test=sensor,hysteresis: BENCH FAIL:
       cycle 9005: register 910 reads 0000000f, expected 00000000

That run (``signoff run ... --only design,bench,faults``, on the working
build, whose ECO layout equals this run's) passed design, bench (17 of 17)
and faults (2 of 2). This run's bench, coverage and mutant figures are those
of the bench before that test.

4. Own Checks of Release 1.1
============================

Four of the six own checks ended before the run was cut off (section 6),
and passed: utilization 52.5% at placement, vt_share SLVT 2.7%, sensor_drop
0.05% on VDD_SENSOR, and clock_tree. scan_flush and reset_xcheck had not
ended; on the working build, whose ECO layout equals this run's, scan_flush
found 8 of 8 chains flushing with 18,558 flip-flops on them, and
reset_xcheck 0 unknown control outputs.

Utilization is the specification's figure at placement, which the ECO
leaves as released. The floorplan and scan check on the ECO's DEF passed as
well (``make eco-check-scan``, on the working build):

.. code-block:: text

   PASS scan chains: 8 chains of 2319 to 2320 flip-flops

5. Views of Release 1.1
=======================

On the working build, whose ECO layout equals this run's, ``make
eco-views`` built every view, the abstract equals release 1.0's pin by pin
and the DEF gives exactly the pin-order tables (``make eco-views-same``),
and the slow model agrees with flat timing within 1.04 ps:

.. code-block:: text

   PASS compare_lef: 1974 pins and the outline, obstructions and properties equal in build/cqw-hysteresis/views/cqw_top.lef
   PASS pin_order: 1971 signal and 3 supply pins of build/cqw-hysteresis/9_eco.def accounted for in doc/pin_order.rst
   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 1.04 ps

The abstracts are not equal byte for byte: the ECO's database is read from
a DEF, which lists the pins in another order, so this run's ``make views``,
which still compared the files with ``cmp``, fails at that step. The
comparison is now pin by pin (``scripts/compare_lef.py``), and fails on an
abstract with one supply strap moved (``make eco-views-same-bad``).

6. Release 1.0 in This Run
==========================

The machine was shut down during release 1.0's sign-off in this run, and
its build folder was lost with it. Release 1.0's sign-off and own checks,
release 1.1's last two own checks and the views of this run did not end;
the whole run is repeated as r21.

