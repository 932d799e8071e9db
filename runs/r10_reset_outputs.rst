=====================================
r10: Outputs Forced by the Core Reset
=====================================

1. Result
=========

The six outputs that ``rst_n`` forces low meet setup at SS by 78.4 ps or
more in the flow, against -113.8 ps at sign-off in r05 and -41.3 ps in the
flow in r09. Setup and hold are met after extraction, and the router leaves
the five markers between fixed shapes of r09.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Router violations
   * - Clock trees, repaired
     - 33.1 / 0
     - 5.3 / 0
     - n/a
   * - Global route, repaired
     - -16.4 / -43
     - 6.5 / 0
     - n/a
   * - Detailed route, extracted
     - 25.6 / 0
     - 4.7 / 0
     - 5

2. Diagnosis
============

In r09 the synchronizer stood beside the shortest point of the forced
paths, and they still missed:

.. code-block:: text

   cpl_ready (output)                    687.50  728.79  -41.29 (VIOLATED)
   pay_ready (output)                    687.50  723.42  -35.92 (VIOLATED)
   crd_valid (output)                    687.50  721.94  -34.44 (VIOLATED)

``rst_n`` counts from the mean clock arrival (490 ps at SS) like every
core input, and the outputs give 562.5 ps to the transport engine, so the
path from pin to pin has 197 ps. It ran through the synchronizer's cleared
stage (its clear-to-output arc), the ``test_mode`` bypass, which synthesis
had merged with a redundant term on ``rst_n`` into one ``OA222``, an
inverter, the gate at the port and the port buffer: about 160 ps of cells
before 248 um of wire.

3. Fix
======

The ports are now forced by the reset ports themselves (RTL commit
"Force the core and control outputs with the reset ports themselves"). The
registered ``valid`` and ``ready`` are still low when the synchronizer
releases, so no output changes, and the whole bench passes. The path is a
gate and a port buffer, and the floorplan places ``rst_n`` on the north
edge, on M7, where the farthest forced output is nearest:

.. code-block:: text

   floorplan: rst_n at x = 233.872 um on M7, 144.4 um from the farthest of
   cpl_ready crd_valid m_axi_awvalid m_axi_bready m_axi_wvalid pay_ready

   pay_ready (output)                    687.50  609.15   78.35 (MET)
   cpl_ready (output)                    687.50  607.17   80.33 (MET)
   crd_valid (output)                    687.50  604.96   82.54 (MET)
   m_axi_bready (output)                 750.00  644.86  105.14 (MET)
   m_axi_wvalid (output)                 750.00  628.44  121.56 (MET)
   m_axi_awvalid (output)                750.00  593.80  156.20 (MET)

The route stage reports this class at SS in every run
(``7_route_reset_outputs.rpt``).

4. Worst Paths
==============

The following table gives the ten worst setup paths at SS after
extraction, all in the ``clk`` group.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - 25.6
     - port ``pay_slot[4]``
     - payload, ``descriptor_addr[0][34]``
   * - 27.5
     - port ``pay_slot[4]``
     - payload, ``descriptor_end[1][8]``
   * - 28.8
     - port ``pay_slot[4]``
     - payload, ``descriptor_end[7][8]``
   * - 28.9
     - port ``pay_slot[4]``
     - payload, ``descriptor_end[5][8]``
   * - 30.1
     - port ``pay_slot[4]``
     - payload, ``descriptor_end[3][8]``
   * - 30.1
     - port ``pay_slot[4]``
     - payload, ``descriptor_end[4][8]``
   * - 38.7
     - port ``m_axi_awready``
     - host port, ``m_axi_wdata[8]``
   * - 43.9
     - port ``m_axi_awready``
     - host port, ``m_axi_wdata[18]``
   * - 44.3
     - port ``pay_slot[4]``
     - payload, ``descriptor_end[6][8]``
   * - 44.4
     - port ``m_axi_awready``
     - host port, ``m_axi_wdata[286]``

Both kinds start at a port with the 45% and 40% input budgets and decode a
slot or a ready into many registers. A next run that needed setup would
attack the ``pay_slot`` decode into the descriptor registers first.

5. Not Checked
==============

A sign-off run on this layout failed in its netlist reader: the scan enable
tree gave a leaf buffer and its net the same name, which Verilog does not
allow. The nets are renamed from r11 on.
