================================
r05: Routed Layout and Sign-off
================================

1. Result
=========

The r04 trees are routed on M2 to M7, filled, streamed to GDS with the
kit's cell layouts, and judged by one whole sign-off run. The layout
routes with 295 router violations left, almost all at the pins of the two
count register files, and the run fails. The following table gives the
figures of each stage of the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Overflow (tracks)
     - Router violations
   * - Clock trees, repaired
     - -223.7 / -1,279
     - 4.9 / 0
     - n/a
     - n/a
   * - Global route
     - -243.1 / -2,229
     - -16.0 / -889
     - 12
     - n/a
   * - Global route, repaired
     - -157.2 / -903
     - 7.9 / 0
     - 12
     - n/a
   * - Detailed route, extracted
     - -107.6 / -567
     - 0.3 / 0
     - n/a
     - 295

Every setup miss of the flow is one of the six outputs forced low by the
core reset (``runs/r04_clock_tree.rst``, section 3).

2. Global Route
===============

At the stock adjustment of 0.25 on every layer the global route ended
with 460 tracks of overflow on 442 edges, 372 of them on M4 and M6. These
horizontal layers carry the strip's east-west traffic, and over the
staging macros M6 is the only one open. With 0.1 on M4 and M6, 0.25 on M2
and 0.2 on the vertical layers, 8 tracks remained, and after the repairs
on global routes 12, all on edges that still had free tracks, at the
mouths of the staging pin channels (x = 120 um).

3. Register File Pins
=====================

The detailed router stops at 295 violations after five rounds, 274 of
them within 0.1 um of x = 274.7 um, the west edge of the count register
files (``fakeregfile_128x64``). That macro's 0.024 um pins lie on a
0.144 um pitch at its edge, and its M4 supply bars start 0.024 um further
in, on the same rows as one pin in three. No wire or via can reach such a
pin on M4 without breaking the end-of-line rule to the bar or touching it.
A second route with vias kept inside the pins left 321 violations. The
kit's deck leaves markers among a black box's pins out, but the router's
check and the trace for shorts count them.

4. Sign-off
===========

One whole run of ``signoff run signoff/cqw.toml`` judged this layout. The
following lines are from its report.

.. code-block:: text

   FAIL  routing      4 of 16 items passed
           fail rules/Metal_Spacing/M4: 119 ... VDD and _020026_ at 274.710 68.868 um
           fail shorts: 53 shorts: ... VSS to net28594 on M4 at 274.710 3.132 um
   FAIL  drc          3 of 5 items passed
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (226.50, 33.42)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 7 shorts: VDD to _020048_ to _020091_ to _020107_, ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 142 pins over; worst load_slew55363/A 0.3613 ns (at most 0.32)
   FAIL  slack        35 of 39 items passed
           fail output_setup/func/SS: -0.11378 ns (at least 0), rst_n to cpl_ready
           fail hold/shift/FF: -0.019054 ns (at least 0), u_sensor_if.restart$_DFFE_PP_/QN to
                u_sensor_if.u_sync_to_sensor.stage1[3]$_DFF_P_/D; 13 of 40122 endpoints miss
   FAIL  crossings    4 of 5 items passed
           fail synchroniser/u_control.sensor_enable: ... stage 1 of 2
                (u_sensor_if.u_sync_to_sensor.stage1[0]) must feed one flip-flop of its own
                clock and nothing else, and feeds scan_lock

Placement, grid, power, static drop, equivalence with the synthesized
netlist, the RTL proof and the gate-level bench runs that pass on the RTL
all passed. The bench's ``errors`` and ``cases`` runs fail on the RTL as
well, so they also fail coverage, mutants and the gate-level runs.
signoff/pending lists every miss with its figure.

The slew misses sit on the scan enable tree, where the flow's own
extraction had every pin inside the limit. The shift-mode hold misses
remain on the sensor crossings after ``sns_clk`` was balanced (21 misses
at -262 ps before, 13 at -19 ps after), because the functional mode that
the flow repairs holds those crossings under a false path. The next
layout keeps 30% of the slew limit in hand and restores the hold checks
of the sensor crossings in the flow.

5. Not Checked
==============

The sign-off's DRC ran on 164 of the die's 816 windows. The hand-off views
were not yet compared with a top level.
