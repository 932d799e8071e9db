=========================
r04: Clock Trees and Hold
=========================

1. Result
=========

The clock trees are built on the r03 placement with a BUFx12 trunk sized
on M5 resistance, then setup is repaired at SS and hold at FF with a 5 ps
margin. After the tree, setup misses only on the six paths from ``rst_n``
to the ready and valid outputs (section 3), and hold is met at the fast
corner.

.. code-block:: text

   [INFO CTS-0901]  Latency 471.2 - 517.5 ps, skew 46.3 ps, largest slew at a register 38.3 ps
   cts: ctl_clk mean arrival 482.3 ps against 487.0 ps after 14 stages
   cts: sns_clk mean arrival 495.4 ps against 487.0 ps after 16 stages
   slow  max  worst   -223.69 tns    -1279.32
   fast  min  worst      4.86 tns        0.00

The following table gives the slack after each step of the stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - Placed, ideal clocks
     - 0 / 0
     - not timed
   * - Trees built, before repair
     - -400.7 / -2,455
     - -44.5 / -89,757
   * - Setup and hold repaired
     - -223.7 / -1,279
     - 4.9 / 0

2. Decisions
============

The SRAM clock pins were first taken off the net before the tree and
joined afterwards to the nearest leaf buffer of the register tree that no
clock gate drives. The store's registers lie behind the capture gate, so
the nearest free leaf was 49 to 189 um from the ten store macros. Hold at
their data pins fell to -522 ps, and hold repair added 33,131 buffers.
The tree builder instead takes the SRAM clock pins as sinks of the
register tree, which needs no long clock wires. Before repair 1,748
SRAM input pins then missed hold at FF, against a 55 ps hold check after
the 10% derate, and hold repair mends them with buffers. The pins
therefore stay on the net.

The tree builder left ``ctl_clk`` 130 ps ahead of ``clk``, and the paths
between the two domains, timed as synchronous, missed hold by up to
67 ps at FF. Its root is now delayed by BUFx2 stages until the mean
arrival of its registers is within 8 ps of that of ``clk``. A sign-off
run of slack, electrical and clocks on the first routed layout then
showed 21 hold misses in ``shift`` mode (worst -262 ps at SS), all on the
sensor crossings. There the tester aligns the three clocks at the ports,
and ``sns_clk`` arrived 250 ps ahead of the delayed ``ctl_clk``. ``sns_clk``
is now balanced to ``clk`` the same way.

The same run found 9 pins of the ``scan_en`` tree at 0.354 ns against the
0.32 ns slew limit, where the global-route estimate had them just inside.
Slew repair after the tree and on global routes now keeps 15% in hand.

Freeing ``scan_en`` from its case analysis for hold repair was tried and
dropped. The scan-in hold checks are timed with the enable held at 0 as
well, so it changed nothing.

3. Not Met
==========

The outputs forced low by the core reset miss setup by up to 251 ps
after the tree and 108 ps once routed. The path starts at the input
delay of ``rst_n``, which counts from the mean register arrival (about
0.5 ns at SS) even under ``set_max_delay -ignore_clock_latency``, and the
core reset synchronizer is placed at (162, 1) um on the south edge, 300 um
from the ``rst_n`` pin at mid-length on the north edge. Both the bound in
the constraints and the synchronizer's placement beside its pin are open.

Hold repair adds about 28,000 buffers in all, 3.4% of the area. Most sit
on scan-in paths between leaves of the deep ``clk`` tree (15 levels) and
at the SRAM inputs.
