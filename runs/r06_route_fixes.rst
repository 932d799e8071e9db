==========================================
r06: Sensor Crossing Hold and Slew Margin
==========================================

1. Result
=========

The layout is rebuilt from the RTL of the outstanding-count fix, with the
two changes that the r05 sign-off asked for: the hold checks of the sensor
crossings restored during repair, and 30% of the slew limit kept in hand.
Setup and hold are met in the flow after extraction. The following table
gives the figures of each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Overflow (tracks)
     - Router violations
   * - Clock trees, before repair
     - -275.1 / -1,674
     - -52.1 / -93,377
     - n/a
     - n/a
   * - Clock trees, repaired
     - -102.4 / -461
     - 5.0 / 0
     - n/a
     - n/a
   * - Global route
     - -116.4 / -981
     - -7.9 / -126
     - 18
     - n/a
   * - Global route, repaired
     - -39.2 / -141
     - 6.4 / 0
     - 17
     - n/a
   * - Detailed route, extracted
     - 15.3 / 0
     - 4.2 / 0
     - n/a
     - 325

.. code-block:: text

   cts: ctl_clk mean arrival 460.8 ps against 452.3 ps after 10 stages
   cts: sns_clk mean arrival 455.6 ps against 452.3 ps after 13 stages
   [INFO CTS-0901]  Latency 434.8 - 480.2 ps, skew 45.3 ps, largest slew at a register 38.7 ps

2. Diagnosis
============

The six reset outputs meet setup in this placement. The router's
violations are again at the count register files' pins (223 of 325 at
x = 274.7 um, section 3 of ``r05_route_signoff.rst``), with 71 more at the
staging pin channel near x = 115 to 120 um. Two slew violations of up to
9 ps remain in the flow's own extraction after the 30% margin.

3. Not Checked
==============

No sign-off run has judged this layout yet. The whole run of r05 stands
for the record, and signoff/pending gives its misses.
