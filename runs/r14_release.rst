===================================
r14: Whole Sign-off, Release 1.0
===================================

1. Result
=========

A clean checkout of commit 300e866 was built from synthesis to GDS by
``make -k signoff views views-compare SIGNOFF_ARGS=--record`` with
``build/`` linked to an empty folder, at the flow's default of six threads,
in one run from 21:46 to 23:40 UTC. The layout equals that of r13, stage
by stage.

.. code-block:: text

   SIGNOFF PASS cqw: 29 passed; not applicable: frozen, antenna, levels, faults, record

Of the project's own checks, four passed and two failed as run; both
failures were faults of the check, not of the design (section 3). The
views were built and the slow timing model agrees with flat timing.

2. Sign-off Checks
==================

The following table gives each check of the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Check
     - Result
   * - lock
     - PASS, 2 of 2
     - power
     - PASS, 5 of 5
   * - rebuilt
     - PASS, 1 of 1
     - routing
     - PASS, 6 of 6
   * - size
     - PASS, 2 of 2
     - bench
     - PASS, 17 of 17
   * - placement
     - PASS, 4 of 4
     - ir
     - PASS, 3 of 3
   * - structure
     - PASS, 7 of 7
     - macros
     - PASS, 31 of 31
   * - design
     - PASS, 14 of 14
     - gatesim
     - PASS, 24 of 24
   * - grid
     - PASS, 9 of 9
     - rtl
     - PASS, 7 of 7
   * - crossings
     - PASS, 5 of 5
     - drc
     - PASS, 3 of 3
   * - lvs
     - PASS, 7 of 7
     - mutants
     - PASS, 2 of 2
   * - coverage
     - PASS, 3 of 3
     - exceptions
     - PASS, 3 of 3
   * - equiv
     - PASS, 6 of 6
     - clocks
     - PASS, 16 of 16
   * - parasitics
     - PASS, 3 of 3
     - constrained
     - PASS, 19 of 19
   * - electrical
     - PASS, 13 of 13
     - sdc
     - PASS, 22 of 22
   * - slack
     - PASS, 39 of 39
     - goals
     - PASS, 4 of 4
   * - corners
     - PASS, 11 of 11
     - frozen, antenna, levels, faults, record
     - not applicable

``record`` wrote the run's 17 main figures to runs/signoff.csv, from which
later runs are judged. The notes of the run say what it left out: the
deck ran on a sample of the die's windows, 98 of 60,023 compare points of
``rtl`` rest on 20,000 random cycles, ``rtl`` and ``equiv`` compare in
functional mode with ``scan_en`` and ``test_mode`` at 0 and without the
scan outputs, and paths through the SRAMs are timed with their typical
views.

The following table gives the main figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +30.1 / +200.8 / +289.0 ps
   * - Hold slack, func, SS / TT / FF
     - +23.6 / +14.9 / +8.3 ps
   * - Setup slack, shift, SS / TT / FF
     - +4,348 / +4,480 / +4,549 ps
   * - Hold slack, shift, SS / TT / FF
     - +23.6 / +14.9 / +8.3 ps
   * - Static drop, VDD / VSS / VDD_SENSOR
     - 1.53% (9.65 mV) / 1.27% (7.99 mV) / 0.05% (0.32 mV)
   * - Power at SS on the workload
     - 135.6 mW, of it 113.2 mW in the macros
   * - Clock skew, port skew, mean ``clk`` arrival at SS
     - 54.7 ps, 34.9 ps, 470.2 ps
   * - Synthesized cells, placed cells with buffers and taps
     - 76,499, 123,408
   * - Cell area, macro area, utilization of the final layout
     - 16,721 um2, 25,891 um2, 56.6%
   * - Wire, router violations
     - 1.34 m, 0
   * - Bench: 1,000 messages, release latency
     - 3,000 cycles, 14 cycles
   * - Coverage of lines and branches, mutants caught
     - 99.9% / 99.5%, 100% of 30 and 90% of 20

3. Own Checks
=============

.. code-block:: text

   FAIL utilization: 56.6% (target 52% +- 3) in build/cqw/8_final.def
   PASS vt_share: SLVT 2.7% of 123408 cells (at most 25%) in build/cqw/8_final.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, parasitics extracted
        with /opt/orfs/flow/platforms/asap7/rcx_patterns.rules, in build/cqw/8_final.def
   FAIL scan_flush: chains 0, 1, 2, 3, 4, 5, 6, 7 broken in the netlist
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw/8_final.v
   own-checks: 2 of 6 failed

The utilization check read the final layout, where clock trees, repair and
the ECO stage's hold buffers stand, and held it to the specification's
starting utilization, which section 9.3 of the specification defines on
the placement. The check now reads the placement (commit "Measure the own
utilization check on the placement"); on r14's placement it passes at
52.5%. The final figure, 56.6%, is a result, with no limit of its own.

The scan-flush tracer stopped at the gate that joins each chain's last
flip-flop to its ``scan_out`` since r08. It now passes through that gate
(commit "scan_flush: follow each chain's end through its scan_en gate");
on r14's final netlist:

.. code-block:: text

   PASS scan_flush: 8 of 8 chains flush, 18554 of 18554 scan flip-flops on chains

Both were run again on r14's build with the corrected scripts, not as part
of the one run. ``make own-checks`` at commit a9a441f, on the same build
of the clean checkout, then passed all six:

.. code-block:: text

   PASS utilization: 52.5% (target 52% +- 3) in build/cqw/5_place.def
   PASS vt_share: SLVT 2.7% of 123408 cells (at most 25%) in build/cqw/8_final.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, ...
   PASS scan_flush: 8 of 8 chains flush, 18554 of 18554 scan flip-flops on chains, ...
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, ...
   own-checks: 0 of 6 failed

The clock-tree check gives these figures at SS and FF:

.. code-block:: text

   clock   corner  sinks     min    mean     max    skew  ports  spread  limit  (ps)
   clk     slow    18313   322.8   361.2   383.0    60.2   4758    38.4   62.5
   clk     fast    18313   190.7   214.1   227.6    36.9   4758    23.4   62.5
   ctl_clk slow      216   335.7   350.4   363.2    27.5    105    14.7  125.0
   ctl_clk fast      216   194.7   204.4   212.7    18.0    105     9.6  125.0
   sns_clk slow       63   408.2   414.8   417.0     8.8      3     3.6  500.0
   sns_clk fast       63   233.6   237.3   238.3     4.6      3     2.2  500.0

4. Views
========

``make views`` built the six hand-off views into ``build/cqw/views``, and
``make views-compare`` held the slow model to flat timing at SS:

.. code-block:: text

   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 1.05 ps

5. Release Bars
===============

With every sign-off check passed, ``signoff run signoff/cqw.toml --release``
ran on the same build of the clean checkout (files of commit a9a441f, whose
design, constraints and flow equal those of 300e866), from 23:47 to 01:03
UTC:

.. code-block:: text

   SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check found all 19 items within 2% of runs/signoff.csv as
r14 wrote it.

6. Flow against Sign-off
========================

The flow's own figures after the ECO stage were setup +28.9 ps at SS and
hold +8.4 ps at FF; sign-off measured +30.1 ps and +8.3 ps. The flow's hold
margin of 5 ps is therefore kept.
