=====================================================
r18: First ECO of Release 1.1 and Its Failed Sign-off
=====================================================

1. Plan
=======

Release 1.1 adds ``ALARM_HYST`` and the alarm's hysteresis (Cupid-CQW
Interface Definition, section 8) to the routed layout of release 1.0
(commit e907325, run r16). The ECO starts from release 1.0's final database
(``build/cqw/8_final.odb``), the one that sign-off judged, with its fill and
its closure repairs, so that every cell that the patch leaves alone is
exactly as signed off. The plan below was written by ``make eco-patch``
(``scripts/eco_patch.py`` and ``scripts/eco_plan.py``) from the patched RTL's
netlist before the layout stage ran.

The patch has nine roots, the pins whose function changes: the data inputs
of the four new ``u_control.alarm_hyst`` flip-flops, of ``u_control.ot_alarm``
and of ``u_control.s_axil_rdata[3:0]``. Their cones add the cells of the
following table, reuse 66 released nets, and leave 17 released gates with
no load, which are removed.

.. list-table::
   :header-rows: 1

   * - Cells to add
     - Count
   * - ``SDFHx1`` scan flip-flops (``alarm_hyst[3:0]``)
     - 4
   * - ``AO32x1``, ``AO332x1`` (read-data and decode)
     - 12, 6
   * - ``FAx1``, ``MAJx2`` (temperature plus hysteresis, and the compares)
     - 10, 3
   * - ``INVx1``, ``AND2x2``, ``AND3x1``, ``AND5x1``, ``NAND2x1``, ``NOR2x1``,
       ``OR2x2``, ``OR3x1``, ``OR4x1``, ``OA211x2``
     - 7, 2, 4, 1, 1, 1, 1, 1, 2, 2
   * - Total
     - 57

Nets to touch: the patch script counts 67 new nets and 105 released ones
(the nets of the roots, the reused nets and the nets of the removed gates).
With the three clock leaves and four scan links that the plan adds, the
layout stage routed 170 distinct nets, the figure that the goals take. The region is the
control unit's, between its read-data registers (x 64 to 110 um) and its
alarm registers (x 155 to 165 um), at y 48 to 67 um. Each new flip-flop
starts at the place of its chain neighbour and each gate at the mean of its
neighbours' places.

The new flip-flops take the leaves and chain positions of the following
table. Each leaf is an ungated ``ctl_clk`` leaf of the released tree, none
takes more than two new sinks, and each chain position lies between two
``ctl_clk`` flip-flops that were neighbours on a chain of 2,319, so no
lockup latch is added.

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Leaf (released sinks)
     - Chain
     - Between
   * - ``alarm_hyst[0]``
     - ``clknet_leaf_19_ctl_clk`` (7)
     - 2
     - ``u_sensor_if.sample_droop[3]`` and ``u_control.alarm_thresh[0]``
   * - ``alarm_hyst[1]``
     - ``clknet_leaf_19_ctl_clk``
     - 3
     - ``u_control.alarm_thresh[4]`` and ``u_control.alarm_thresh[8]``
   * - ``alarm_hyst[2]``
     - ``clknet_leaf_18_ctl_clk`` (8)
     - 6
     - ``u_control.creq_wdata[3]`` and ``u_control.creq_wdata[15]``
   * - ``alarm_hyst[3]``
     - ``clknet_leaf_20_ctl_clk`` (7)
     - 4
     - ``u_control.w_data[28]`` and ``u_control.creq_wdata[23]``

The ``[frozen]`` table of ``signoff/cqw-hysteresis.toml`` keeps the ports,
pin shapes, pin order, outline and placement. It does not keep the clock
tree, which gains the four sinks, or the netlist and logic, which change by
design. The 17 removed gates are listed under ``except``.

2. ECO Stage
============

``make eco`` ran the stage (``flow/hysteresis_eco.tcl``) in under three
minutes. The summary that it writes:

.. code-block:: text

   cells added        59
   cells removed      17
   cells resized      1
   cells moved        0
   fill dropped       64
   fill added         88
   nets routed, patch  170
   nets routed, repair 5

Legalization moved the new cells up to 22 um from their starting places,
because the control unit's rows are full near the alarm registers. The
first detailed route of the patch met 177 conflicts and ended with none.
On the extracted layout, repair found two slew misses on new nets and
mended them with two buffers and one resize, which were routed again. Hold
repair was not needed: the worst hold slack stayed at 8.42 ps at FF against
the 5 ps margin, and the stage runs it only below the margin, because the
router's hold repair pads every endpoint that meets hold narrowly (it
inserted 3,412 buffers in a trial run that called it unconditionally).

The flow's own timing at each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Released layout
     - 28.88
     - 8.42
   * - Patch routed
     - 30.46
     - 8.42
   * - Final
     - 30.40
     - 8.42

The clock arrival at every sink of the three leaves that gained sinks,
before and after the ECO, from ``9_eco_arrivals_before.txt`` and
``9_eco_arrivals_after.txt``, is given in the following table (ps, setup at
SS and hold at FF, rising edge).

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sink
     - SS before
     - SS after
     - FF before
     - FF after
   * - 18
     - ``u_control.alarm_hyst[2]`` (new)
     -
     - 494.4
     -
     - 256.8
   * - 18
     - ``u_control.sensor_trim[2]``
     - 488.9
     - 492.7
     - 253.7
     - 255.3
   * - 18
     - ``u_sensor_if.sample_droop[0]``
     - 488.9
     - 492.8
     - 253.7
     - 255.3
   * - 18
     - ``u_sensor_if.sample_temperature[1]``, ``[2]``, ``[3]``, ``[5]``,
       ``[6]``
     - 488.7 to 488.9
     - 492.4 to 492.8
     - 253.5 to 253.8
     - 255.0 to 255.4
   * - 18
     - ``u_sensor_if.trim_hold[4]``
     - 488.8
     - 492.8
     - 253.7
     - 255.4
   * - 19
     - ``u_control.alarm_hyst[0]``, ``[1]`` (new)
     -
     - 489.6, 489.7
     -
     - 254.2, 254.2
   * - 19
     - ``u_control.alarm_thresh[0]``, ``[2]``, ``[3]``, ``[4]``, ``[5]``
     - 488.9 to 489.0
     - 489.6 to 489.8
     - 253.9 to 254.0
     - 254.1 to 254.3
   * - 19
     - ``u_control.creq_valid`` (passes data to ``clk``)
     - 488.9
     - 489.7
     - 253.9
     - 254.2
   * - 19
     - ``u_sensor_if.sample_droop[3]``
     - 488.8
     - 489.6
     - 253.9
     - 254.1
   * - 20
     - ``u_control.alarm_hyst[3]`` (new)
     -
     - 494.8
     -
     - 257.2
   * - 20
     - ``u_control.alarm_thresh[6]``, ``[9]``, ``u_control.sensor_trim[0]``,
       ``[4]``
     - 488.6 to 488.7
     - 492.8 to 492.9
     - 253.7 to 253.8
     - 255.4 to 255.5
   * - 20
     - ``u_sensor_if.sample_droop[4]``, ``[6]``, ``u_sensor_if.sample_valid``
     - 488.5 to 488.7
     - 492.8 to 492.9
     - 253.7 to 253.8
     - 255.4 to 255.5

Every released sink of a loaded leaf arrives 0.7 to 4.4 ps later at SS and
0.2 to 1.8 ps later at FF. None of them is a port register of the control
slave; ``creq_valid`` is the one that passes data to ``clk``.

3. Sign-off
===========

The whole sign-off of ``signoff/cqw-hysteresis.toml`` ran on this layout
(``signoff run ... -j 6 --record``, commit bc5f376 with the bench patch of
eco/hysteresis/tb.patch). It was stopped after 17 checks, once gate-level
simulation had failed on the ECO netlist, so none of its figures were
recorded:

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings, bench, coverage,
         grid, lvs, electrical, parasitics, slack, corners, power
   FAIL  frozen       4 of 5 items passed, 795 s
         fail placement: 17 changes: _096289_ (removed), _096297_ (removed), ...
   FAIL  gatesim      22 of 24 items passed, 2736 s
         fail final/test=sensor,hysteresis: BENCH FAIL: cycle 8857: register 110
              reads 00000000, expected 0000000f
         fail final/test=ctl_reset,hysteresis: BENCH FAIL: cycle 5979: ot_alarm is 0
              after a sample of temperature 296 (threshold 300, hysteresis 6), expected 1

``frozen`` failed only because the configuration did not yet list the 17
removed gates under ``except``; its figures were 59 cells added, 17
removed, 1 resized, 0 moved and 512 nets rerouted. The gate simulation
passed on the patched RTL's netlist and failed on the ECO netlist: the
``ALARM_HYST`` flip-flops were never written. The equivalence checker
(``make eco-equiv``) had also ended without an answer on that netlist,
pointing at outputs far from the patch.

4. Cause and Fix
================

The patch script reused a released net wherever its random words equalled
those of a net of the new netlist. Three nets of the write decode differ
from their matches only when the address is 0x110 and a write is under way,
which is rarer than one in 16,384 random words, so the matches looked exact
and the new flip-flops took the old decode, which never selects 0x110.

Equal words are now only a hint. Every reuse is proved by a SAT miter of the
two cones over their shared sources (``sat -prove`` in Yosys, with register,
macro and port outputs as free inputs), and a refuted pair is dropped and
the cone built again. On this patch the first round refuted three of 67
reuses, and 13 rounds left 53 reuses all proved. The patch then adds 59
cells (four flip-flops and 55 gates: one more ``AO32x1`` and one more
``INVx1``), removes the same 17 gates, and the stage routes 172 nets. The
equivalence checker proves the new ECO netlist equal to the patched RTL
(``make eco-equiv``; its verdict is quoted in ``tools/README.rst``).

The goals were set again from this plan: ``cells_added`` at most 118 and
``nets_rerouted`` at most 344. The leaves and chain positions of section 1
are unchanged.

5. Rerouted Nets
================

Every build of the patch rerouted far more nets than it touched, because the
detailed router rips up released neighbours while it clears the conflicts
that the patch's first routes make (177 after the first pass here). The
following table gives the nets whose wiring differs from release 1.0's
final DEF, counted the way ``frozen`` counts them, for the first patch and
three variants of its routing.

.. list-table::
   :header-rows: 1

   * - Routing of the first patch
     - Nets rerouted
   * - As in the flow: wires of the touched nets removed, incremental global
       and detailed route, then a second route for repair
     - 512 (``frozen`` figure)
   * - One free site either side of every new cell
     - 628
   * - Slew repair before a single routing pass
     - 582
   * - Wires of the touched nets kept for the router to extend
     - 546
   * - Every other net held as special wiring during the route, then the
       routes put back into the placed DEF and a normal route for what
       conflicts remained (trial outside the flow)
     - 272

The proved patch of section 4 rerouted 701 nets in the flow as it then
stood. The last variant became the ECO's route (``flow/hysteresis_route.tcl``
and ``scripts/eco_hold_nets.py``, commit dd9b1da). Its first build stopped
with no access point to the pins of a new ``OR2x2``, because held wires on
M1 and M2 ran over the sites that the cell had taken. Nets with wiring on
those layers within 0.2 um of a new cell are now left free for the router.
Slew repair before the route at the 30% margin of the flow's earlier stages
first buffered released nets as well (177 new nets against 75, and 697
nets rerouted); with released cells and nets held untouched it acts on the
patch's nets alone. The stage then gave:

.. code-block:: text

   cells added        65
   cells removed      17
   cells resized      0
   cells moved        0
   fill dropped       76
   fill added         93
   nets routed, patch  178
   nets routed, repair 0

with 286 nets whose wiring differs from release 1.0's, 0 router violations,
setup +31.6 ps at SS and hold +8.42 ps at FF in the flow's own timing, and
the equivalence checker again proving the netlist equal to the patched RTL.
The 65 cells are the plan's 59 and six buffers of the slew repair. Runs r19
and r20 judge this layout.
