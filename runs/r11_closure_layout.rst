================================
r11 to r13: The Closure Layout
================================

1. Result
=========

Run r11 routes with no violation of the router's own, and a sign-off run on
it (checks slack, electrical, crossings, routing, drc, lvs, structure,
gatesim, equiv and rtl) failed on one item beyond the rows of the pending
list that nothing failed any more: the eight scan outputs had no port
buffer. r12 adds the scripted ECO stage on the routed layout, and r13 adds
the port buffers. r13 is the layout that the whole sign-off run r14
rebuilds from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router violations
   * - r11
     - gap between store pairs, straps cut back from the sensor
     - 47.4
     - 0.7
     - 0
   * - r12
     - ECO stage on r11: 7 slew repairs, hold to 5 ps
     - 47.4
     - 5.7
     - 0
   * - r13
     - scan-out port buffers, from global placement on
     - 28.9
     - 8.4
     - 0

2. Sign-off on r11
==================

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  crossings    5 of 6 items passed
           fail pending/synchroniser/u_control.sensor_enable: nothing fails under the pending row
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   12 of 14 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
           fail pending/slew/*/SS: nothing fails under the pending row
   FAIL  slack        39 of 41 items passed
           fail pending/output_setup/func/SS: nothing fails under the pending row
           fail pending/hold/shift/*: nothing fails under the pending row
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row
   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row
   PASS  rtl          7 of 7 items passed
   FAIL  routing      6 of 8 items passed
           fail pending/rules/*: nothing fails under the pending row
           fail pending/shorts: nothing fails under the pending row
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M4.S.2: nothing fails under the pending row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row

The scan-enable gates added in r08 drive constant outputs in functional
mode, and the flow's port buffering passes constant nets by, so the
stitcher now places a buffer after each gate. Every other class of r05 and
r06 passed, and the pending list was emptied. The deck ran on 164 of the
die's 816 windows, as sign-off draws them.

3. Scan-Enable Wires, Flow against Sign-off
===========================================

The 568 nets of the scan-enable tree on the r11 layout were extracted by
the flow (the kit's extraction rules, as in ``flow/route.tcl``) and compared
with sign-off's SS parasitics of the same layout. Sign-off's resistance is
0.6 to 4.6% higher (2.4% on average) and its capacitance 0 to 30% lower
(13% on average), so the RC product of every net lies within 2.2% above the
flow's. The flow's worst scan-enable slew on r11, without case analysis on
``scan_en``, is 262.3 ps at SS on a leaf that repair had resized to BUFx2,
18% inside the 320 ps limit. The tree keeps that margin against the
measured difference of extraction, and sign-off passed slew on r11.

The leaves of 24 loads were sized BUFx4 by the estimate of
``flow/config.mk``; repair enlarged 242 of 790 of them to BUFx12f, since
their slews at SS were higher than the estimate.

4. Staging Pin Channels
=======================

r06 left 71 router violations at the mouth of the staging pin channel
(x = 115 to 120 um) and 12 to 18 tracks of global-route overflow. From r08
on, detailed routing leaves none there; no change was aimed at the channel,
and r08 to r13 differ from r06 in the scan-enable tree, the scan structure
and the padding of the eight-input cells. Global routing still reports
edges above the adjusted capacity there (r13: 135 edges over by 135 tracks
in all, each within the layer's full capacity), and the tightest area is
at (70.7, 86.6) um, the first column's pin channel, at 122% of what
detailed routing can fill. The router resolves it, so the channel is left
at its width; the overflow at the adjusted capacity is a weakness that a
denser layout would meet first.

5. ECO Stage
============

``flow/eco.tcl`` runs after detailed routing on the extracted layout. It
repairs slew with 10% in hand and hold to the flow's 5 ps margin, holds
every cell whose master did not change in legalization, destroys the wires
of every net on a new, resized or moved cell and routes again. On r13:

.. code-block:: text

   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0039] Resized 14 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
   [INFO RSZ-0132] Resized 557 instances.
   [INFO RSZ-0032] Inserted 3250 hold buffers.
   eco: 119579 cells held, 7538 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The hold repair takes every endpoint under the 5 ps margin to it, which
costs 3,250 buffers and 0.6% of area.

6. Worst Paths of r13
=====================

The following table gives the ten worst setup paths at SS after the ECO
stage, all in the ``clk`` group, and the worst of the other groups.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - 28.9
     - port ``m_axi_wready``
     - host port, ``m_axi_wdata[361]``
   * - 32.4
     - port ``m_axi_wready``
     - host port, ``m_axi_wdata[267]``
   * - 36.0
     - port ``pay_slot[1]``
     - payload, ``written_pointer[4]``
   * - 37.8
     - port ``m_axi_awready``
     - host port, ``m_axi_wdata[137]``
   * - 39.2
     - port ``pay_slot[1]``
     - payload, ``descriptor_addr[0][35]``
   * - 40.3
     - port ``pay_slot[1]``
     - payload, ``descriptor_count[3]``
   * - 41.6
     - port ``pay_slot[1]``
     - payload, ``descriptor_addr[0][36]``
   * - 42.7
     - port ``pay_slot[1]``
     - payload, ``descriptor_end[6][4]``
   * - 43.9
     - port ``pay_slot[1]``
     - payload, ``descriptor_count[2]``
   * - 44.0
     - port ``pay_slot[1]``
     - payload, ``descriptor_end[0][4]``
   * - 56.1
     - port ``rst_n``
     - port ``cpl_ready`` (forced output)
   * - 280.6
     - port ``scan_in[3]``
     - control, ``w_data[12]`` (``ctl_clk``)
   * - 4,513.6
     - sensor interface, ``macro_trim[3]``
     - ``scan_lockup_3_4`` (``sns_clk``)

Every setup path within 45 ps starts at a port of the host or transport
interface and fans out into the write-data or payload descriptor
registers. A next run that needed setup would register or pre-decode
``m_axi_wready`` and ``pay_slot`` at the port.

7. Not Checked
==============

r12 and r13 were not judged by sign-off on their own; r14 judges the
layout that a clean checkout rebuilds.
