==================================================
r28: Release 2.1 Sign-off and Four-Release Build
==================================================

1. Run
======

Run r28 signed off release 2.1, the metal-only fix of errata B3 and B4 on
release 2.0's routed database, in three parts.

* A first whole sign-off, started by mistake through ``make -n signoff``
  (make runs a recipe line that names ``$(MAKE)`` even under ``-n``) on the
  bench as it then stood, was stopped after 1,166 s once ``drc`` had
  passed. Its ``design`` check failed, for two reasons that the bench then
  mended (section 2).
* The whole sign-off of commit 581c1c6's sources with ``--record``
  (``make signoff-command COMMAND_SIGNOFF_ARGS=--record``, ten cores), and
  release 2.1's own checks after it (section 3).
* ``make signoff COMMAND_SIGNOFF_ARGS=--release`` from a clean checkout of
  commit 47b1882, which holds the record's rows: all four releases built
  and signed off, release 2.1 with its release bars (section 5).

2. The Bench's Design Rules
===========================

The stopped run passed every check that it reached but ``design``:

.. code-block:: text

   FAIL  design       12 of 14 items passed, 229 s
           fail bench/runs: 14 runs (at most 12)
           fail bench/inside: 10 places where the bench reaches inside the design:
             .../cqw-command/src/tb/cqw_tb.sv:368 dut.u_regs, ...

A bench holds at most twelve runs and never reaches inside the design.
Release 2.1's description had added cut_access and command_wait to the
twelve runs of release 2.0, and cut_access printed a trace of the core's
request from inside the design. Run cut_access now also performs the
control-reset run's cases and command_wait the control run's, so release
2.1's description lists twelve runs; the other releases keep theirs. The
failure trace reads the control port alone, and the trace of the core's
request moved to a probe that only ``tests/probes/run_cut_probe.sh`` binds
into the bench (run r26).

3. Release 2.1's Whole Sign-off
===============================

The run took 2,042 s and ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 204 s
   PASS  design       14 of 14 items passed, 300 s
   PASS  slack        39 of 39 items passed, 450 s
   PASS  frozen       9 of 9 items passed, 458 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 201 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqw-command: 31 passed; not applicable: antenna, levels, record

``frozen`` found no change in the ports, pin shapes, pin order, outline,
base layers (every cell and fill in place), clock tree, or the wires and
vias of M8, V8 and M9, and counted 0 cells added, removed, moved or
resized and 20 nets rerouted against the goal of 38. The ECO stage
touched 19 nets; the twentieth is the swept gate's output net, which the
stage removes with nothing left on it.

Release 2.1's figures against release 2.0's are given in the following
table (sign-off, SS unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r24)
     - Release 2.1
   * - setup slack
     - +27.9 ps
     - +27.6 ps
   * - hold slack at SS, TT, FF
     - +20.9, +9.3, +3.2 ps
     - +20.9, +9.3, +3.2 ps
   * - port-register skew of ``clk`` at SS, TT, FF
     - 57.0, 46.2, 39.5 ps
     - 56.9, 46.0, 39.4 ps
   * - IR drop VDD / VSS
     - 1.53% / 1.27%
     - 1.53% / 1.27%
   * - power
     - 135.35 mW
     - 135.35 mW
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The own checks that followed passed, 0 of 9 failed:

.. code-block:: text

   PASS utilization: 52.9% (target 52% +- 3) in build/cqw-spares/5_place.def
   PASS vt_share: SLVT 2.2% of 123505 cells (at most 25%) in build/cqw-command/9_eco.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%)
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit
   PASS scan_flush: 8 of 8 chains flush, 18760 of 18760 scan flip-flops on chains
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked
   PASS spares: 101 groups, 4949 spares and 717 tie cells, 202 flip-flops (clk 163,
     ctl_clk 39), worst reach 24.56 um (at most 25), every spare flip-flop on a chain,
     6 spares taken as listed and no other spare pin on logic
   PASS floorplan: sensor, layers, macros, pins and chains of build/cqw-command/9_eco.def
   PASS chains: 8 chains, 18760 scan flip-flops in the order of build/cqw-spares/8_final.def

``make command-spares-check-bad`` saw the spare check fail on a spare
listed as taken but still on its tie cell, and the chain comparison fail
on release 1.0's chains, which hold no spares. ``make command-views``,
``command-views-same`` and ``command-views-compare`` passed: the LEF equals
release 1.0's pin by pin, the pin order gives the integration notes'
tables, and the slow model agrees with flat timing within 0.87 ps over 72
ports.

4. The Equivalence Checker
==========================

``make command-equiv`` ended without an answer (exit 2), in four set-ups:
release 2.1's and release 2.0's synthesis stages as hints, the three resets
named (the budget ran out after 2,326 s), and a copy of the netlist with
the 4,943 unused spares taken out and their chain nets tied. Each time the
checker found no relation between the registers. On release 2.0's final
netlist against its RTL it proved equivalence in under a minute. The
check stays open for release 2.1; sign-off's ``equiv`` check proves the
ECO netlist equal to the patched RTL (6 of 6 items).

5. Mutants of the New RTL
=========================

Sign-off's mutant check draws its mutants over every module, so the lines
that release 2.1's RTL patches add were mutated on their own (``make
command-mutants``): thirteen one-term changes, each in a copy of the
patched sources, against runs cut_access, command_wait, latency and cases
in Verilator. Eleven were caught and two survived:

.. code-block:: text

   FAIL command_mutants: 11 of 13 mutants of release 2.1's new RTL caught,
     survivors kept_without_request, mark_reset_high

* ``kept_without_request`` drops ``creq_valid`` from ``response_kept``.
  It differs only when an access finishes in the first core cycle that
  sees ``creq_valid`` low: ``crsp_valid`` then rises for one core cycle
  while ``creq_valid`` stays low, and falls again. That cycle lies inside
  a control reset, which lasts at least four ``ctl_clk`` edges, and the
  control unit raises no request and reads no response then, so no port
  can show it.
* ``mark_reset_high`` resets ``access_cut`` to 1. The mark falls in the
  first cycle after the reset, since no access is active, and no access
  can start until the core's 256-cycle initialization ends.

Both were argued from the RTL and not proved; no bench run can catch them
under the interface definition's reset rules. They are listed as open.

6. Clean-Checkout ``make signoff``
==================================

``make signoff COMMAND_SIGNOFF_ARGS=--release`` ran from a clean checkout
of commit 47b1882, started at 16:20:40 UTC beside the CI rehearsal of the
same commit. Its parts are given in the following table.

.. list-table::
   :header-rows: 1

   * - Part (UTC)
     - Result
   * - 16:20 to 16:41, builds side by side
     - seed regression 960 of 960 at seeds 1 to 20 on the four releases'
       descriptions (513 s); release 2.0 with eight threads by 16:34 and
       release 2.1's ECO on it by 16:37; releases 1.0 and 1.1 with six by
       16:41. Final DEF sha256: release 1.0 fb22e124, 1.1 06a09fb7, 2.0
       2b31ce9d, 2.1 5e5e730d, each equal to its earlier build
   * - 16:41 to 17:21, release 2.1 with its release bars
     - ``SIGNOFF PASS cqw-command: 32 passed; not applicable: antenna,
       levels``, ``record`` 32 of 32 against the rows of section 3; own
       checks 0 of 9 failed, beside release 2.0's sign-off
   * - 17:21 to 17:59, release 2.0
     - ``SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna,
       levels``, ``record`` 19 of 19; own checks 0 of 7 failed
   * - 17:59 to 18:33, release 1.1
     - ``SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna,
       rebuilt, levels``, ``record`` 19 of 19; own checks 0 of 6 failed
   * - 18:33 to 19:07, release 1.0
     - ``SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``record`` 19 of 19; own checks 0 of 6 failed by
       19:15

The command ended at 19:15:37 with status 0, after the layout checks had
found the final DEFs of releases 1.0, 1.1 and 2.0 equal to runs r21 and
r24. Its wall time was 2 h 54 min 57 s (10,497 s), against 2 h 38 min for
three releases in run r25: release 2.1 adds its ECO (3 minutes, beside the
other builds), its sign-off (40 minutes) and a quarter more regression
runs, and the own checks no longer hold the next sign-off back. From the
summary that ``make signoff`` printed at its end:

.. code-block:: text

   SIGNOFF PASS cqw-command: 32 passed; not applicable: antenna, levels
   own-checks: 0 of 9 failed
   SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna, levels
   own-checks: 0 of 7 failed
   SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: 0 of 6 failed
   SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: 0 of 6 failed
   960 passed, 0 failed
   build/cqw/8_final.def: OK
   build/cqw-hysteresis/9_eco.def: OK
   build/cqw-spares/8_final.def: OK

The pictures ``runs/r28_final.png`` and ``runs/r28_eco_region.png`` are
``make command-picture`` of the same final DEF (sha256 5e5e730d): the six
spares taken, the swept gate and the joined OA21 are ringed in red.
