===========================
Cupid-CQW Chip Integration
===========================

1. Design
=========

Cupid-CQW is the completion-queue ordering writer of the SmartNIC. It sits in
a 6:1 strip between the host interface bridge on its north edge and the
transport engine on its south edge, with the control fabric, the slower
clocks and the scan ports on its west edge. It is a hard block in ASAP7 with
22 SRAM macros and the analog team's thermal and droop sensor inside. This
document gives what the chip needs to place, clock, reset, connect, test and
power the block. The behaviour at the ports is defined in the Cupid-CQW
Interface Definition and the design in the Cupid-CQW Specification. Figures
are those of the release layout, run r16, unless a run is named.

Release 1.1 adds the alarm hysteresis register ``ALARM_HYST`` (Interface
Definition, sections 6.2 and 8) as an ECO on release 1.0's routed layout
(Specification, section 11). Its outline, pins, pin order, abstract,
supplies and clocks are those of release 1.0, and what this document gives
holds for both releases except where a section names release 1.1: the scan
chains of section 5 and the views of section 8. Release 1.0 itself is
unchanged.

1.1 Outline and Orientation
---------------------------

The block is a rectangle with its origin at the lower left corner, as the
following table gives. The abstract has no ``SYMMETRY`` statement, so the
block is placed in R0 only, with the host port facing north.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 674.46 x 115.02 um, 77,576 um2, ``CLASS BLOCK``
   * - Core
     - 672.30 x 112.86 um, inset 1.08 um on every side
   * - North edge
     - 662 signal pins: the host write master and ``clk`` on M5, ``rst_n``
       on M7
   * - South edge
     - 1,180 signal pins on M5 and M7 (payload, completion and credit
       channels)
   * - West edge
     - 129 signal pins on M4 (control slave, ``ot_alarm``, ``ctl_clk``,
       ``sns_clk`` and their resets, ``scan_en``, ``test_mode``, scan
       chains)
   * - East edge
     - no pins
   * - Obstructions
     - M1 to M7 over the whole die. M8 and M9 carry the block's supply
       grid, whose M9 straps are the supply ports.

1.2 Sensor Keep-out
-------------------

The sensor is placed at a third of the die width and at mid-height. Its
footprint and the 4 um placement keep-out around it are given in the
following table in die coordinates.

.. list-table::
   :header-rows: 1

   * - Area
     - x (um)
     - y (um)
   * - Sensor footprint (``u_sensor``, 12 x 12 um)
     - 218.880 to 230.880
     - 51.456 to 63.456
   * - Placement keep-out, 4 um around the footprint
     - 214.880 to 234.880
     - 47.456 to 67.456

No cell is placed in the keep-out. No signal may be routed over the sensor on
any layer, and this holds at the chip level too, for wiring above the block
and for the redistribution layer. The only connection over the footprint is
the ``VDD_SENSOR`` bump of section 6.1.

2. Clocks
=========

2.1 Functional Clocks
---------------------

The block has three clock ports, listed in the following table. ``ctl_clk``
is divided from the chip clock that also gives ``clk``, and the divider must
align its rising edges with rising edges of ``clk`` at the block's ports.
The block times every path between the two as synchronous with one ``clk``
period (Cupid-CQW Specification, section 2.1), so any offset between the
two edges at the ports is taken from those paths. ``sns_clk`` is
asynchronous to both and may come from any source.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Pin
   * - ``clk``
     - 800 MHz
     - chip core clock
     - north edge, at mid-length
   * - ``ctl_clk``
     - 400 MHz
     - divided from the chip clock of ``clk``, rising edges aligned with it
     - west edge
   * - ``sns_clk``
     - 100 MHz
     - any, asynchronous
     - west edge

The chip's clock tree should take each clock pin as a sink with the mean
insertion delay below, so that the block's registers are clocked together
with those of its neighbours. The port budgets of section 4.1 count from
that mean arrival. The figures in the following table were measured by the
project's own clock-tree check in run r25 on release 1.0's layout (that of
run r16, byte for byte), with extracted parasitics read back as SPEF.
Skew is the spread over every register of the clock. The last column gives
the largest distance of a port register from the mean, which must stay
within 5% of the period (62.5 ps on ``clk``, 125 ps on ``ctl_clk``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean insertion, SS / FF (ps)
     - Skew, SS / FF (ps)
     - Port registers from the mean, SS / FF (ps)
   * - ``clk``
     - 18,313
     - 490.0 / 287.1
     - 72.0 / 43.7
     - 36.5 / 24.3
   * - ``ctl_clk``
     - 216
     - 471.0 / 272.3
     - 28.4 / 19.7
     - 13.2 / 7.9
   * - ``sns_clk``
     - 63
     - 492.4 / 278.8
     - 15.1 / 9.6
     - 9.3 / 5.0

The memories' clock pins are fed from leaf buffers of the ``clk`` tree and
are not counted among its registers. Inside the block ``ctl_clk`` reaches
its registers 19.0 ps before ``clk`` on average at SS, which the block's own
timing already covers. The same check in the same run read a mean ``clk``
insertion at SS of 490.3 ps on release 1.1's layout and 503.0 ps on release
2.0's, with port registers within 39.8 and 55.7 ps of the mean, and
``ctl_clk`` 14.0 ps before and 76.9 ps after ``clk`` on average.

2.2 Shift Clocking
------------------

In scan shift the tester drives all three clock ports at 100 MHz with
aligned rising edges, and the chip must bring its test clock to the three
ports with those edges aligned. The block takes the difference between its
three trees through lockup latches on the chains (section 5). The shift mode
is timed with a 10 ns period and 300 ps setup uncertainty on every clock.

3. Resets
=========

Each clock domain has one active-low reset port, and every reset port
behaves the same way at the ports (Cupid-CQW Interface Definition,
section 2):

* Assertion may come at any time, asynchronously. From the moment the port
  falls every ``valid`` and ``ready`` output of that domain is low, so no
  transfer completes on an edge at which the reset is asserted. The reset
  port gates those outputs directly, a path from pin to pin that is timed
  with the port budgets of section 4.1 (``rst_n`` arrives at the clock's
  mean insertion delay and the outputs leave their output budget), so the
  chip times ``rst_n`` like any other core input.
* Release may also come at any time. It is synchronized inside the block,
  whose path from the port to its synchronizer is bounded to one period of
  the domain's clock, so the chip needs no timing on the reset net.
* The domain's clock must run. The block's registers are reset at the fourth
  clock edge after the port falls and leave reset at the sixth edge after it
  rises (Cupid-CQW Specification, section 2.2).
* Each assertion must last at least four rising edges of the domain's
  clock. A shorter one lets the outputs show their values from before the
  reset between its release and the registers' reset, and what is accepted
  then is dropped (review finding B2, an erratum of every release so far).

The following table gives what a reset of one domain alone does, when the
chip may assert it, and the first transfer after its release. Edges are
counted on the domain's own clock from the release of the reset port.

.. list-table::
   :header-rows: 1

   * - Port
     - A reset of this domain alone
     - Allowed
     - First transfer after release
   * - ``rst_n`` (``clk``)
     - Drops every message and staged beat, returns the core-domain
       registers to their reset values and then initializes for 256 cycles.
       Control accesses to core-domain registers return SLVERR until the
       initialization ends.
     - only while the transport engine and the host bridge are in reset
       too
     - ``pay_*`` and ``cpl_*`` at edge 263, which is edge 7 plus the
       initialization. The host port and the credit channel carry nothing
       until traffic arrives.
   * - ``ctl_rst_n`` (``ctl_clk``)
     - Returns ``SNS_CTRL``, ``ALARM_THRESH`` and the held sample to their
       reset values, clears ``ot_alarm`` and sends the sensor the reset
       enable and trim. Traffic, the core-domain registers and the queue
       contexts are unaffected.
     - only with the control fabric's reset or while the fabric is idle
     - ``s_axil_*`` at edge 7
   * - ``sns_rst_n`` (``sns_clk``)
     - Clears the registers beside the sensor, which then sees enable and
       trim at 0. The held sample is marked invalid within three
       ``ctl_clk`` cycles, and after the release the current enable and
       trim are sent again. ``ot_alarm`` keeps its state until the next
       sample.
     - at any time
     - no handshake port in the domain

The rules are those of Cupid-CQW Interface Definition, section 7, and the
edges those of Cupid-CQW Specification, sections 2.2 and 3.6. The testbench
checks them as follows (Cupid-CQW Specification, section 9.1). Every run
starts with a core reset and fails unless ``pay_ready`` and ``cpl_ready``
rise together between 256 and 268 cycles after the release. It reports
``core ready 262 cycles after reset``, counted from the cycle in which the
release comes, which is edge 263. The ``core_reset`` run also checks that no
handshake completes after assertion, that core-domain registers return
SLVERR during the initialization and that a beat waiting at the release is
accepted in the first cycle in which ``pay_ready`` is high. The
``ctl_reset`` run presents a read right after the release and requires it
to complete with OKAY.

In shift mode ``test_mode`` bypasses the synchronizer stages, and the tester
holds every reset port released while it shifts.

4. Ports
========

4.1 Budgets
-----------

Every port is driven from a register or taken into one placed next to its
pin. The budgets of the ``func`` mode are shares of each clock's period
(Cupid-CQW Specification, section 5.4), set with a BUFx2 driver on every
input and a 4 fF load on every output. They count from the mean clock
arrival of section 2.1. The following table gives the external delay that
the chip may use, by edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Outside, ``func`` (ps)
     - Share
     - Outside, ``shift`` (ps)
   * - North
     - ``m_axi_*``
     - ``clk``
     - 500
     - 40%
     - 4,000
   * - South
     - ``pay_*``, ``cpl_*``, ``crd_*``
     - ``clk``
     - 562.5
     - 45%
     - 4,000
   * - West
     - ``s_axil_*``, ``ot_alarm``
     - ``ctl_clk``
     - 1,375
     - 55%
     - 4,000
   * - West
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 625
     - 50%
     - 4,000

The minimum external delay is 0 ps on every data port. ``scan_en`` and
``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``.

4.2 Host Bridge
---------------

The host write master is an AXI4 write master of incrementing bursts with
64-byte beats (Cupid-CQW Interface Definition, section 3.1). The bridge must
perform writes with ``m_axi_awuser`` = 0 in the order of their AW
transfers, across all IDs. It may perform writes with ``m_axi_awuser`` = 1
in any order and return responses in any order. The block relies on this
for the order of completion and event entries in host memory, because the
completions of one queue carry different IDs (Cupid-CQW Interface
Definition, section 4.3). W beats follow the order of their AW transfers,
and a W beat is never presented before its AW. Up to 135 AW transfers can
run ahead of the transfers of their last W beats, so a bridge that takes
fewer must hold ``m_axi_awready`` low until it can take another.

4.3 Transport Engine
--------------------

The transport engine owns the 512 message slots and lends one to the block
for each message. The following rules apply (Cupid-CQW Interface Definition,
sections 3.3, 4.6, 5.4 and 5.5):

* After a core reset the transport engine owns every slot. It may start a
  payload write or a completion only on a slot that it owns.
* A completion is presented only in a cycle after the last beat of the
  message's last payload write was accepted, never in the same cycle.
* The block returns a slot on the credit channel once the responses to its
  completion write and, if one was written, its event write have arrived.
  Each released slot is returned exactly once, in any order between slots,
  and no credit is sent for a slot that was not released.
* A slot may be used again from the cycle after its credit transfer.
* The engine may hold ``crd_ready`` low, and the credits then wait.
* ``cpl_ready`` is low in the cycle after each completion transfer, so at
  most one completion is accepted every two cycles. ``pay_ready`` is low on
  the first beat of a write while 32,765 or more payload writes are
  outstanding, and at most 32,767 are outstanding.

4.4 Pin Order
-------------

The pin order below is generated from the final DEF and the two SDC files
by ``scripts/pin_order.py``, which fails if a pin of the DEF is missing from
the tables or has no budget that it can read.

.. include:: pin_order.rst

5. Scan
=======

Every flip-flop of the block is on one of eight scan chains, except the six
asynchronously cleared stages of the reset synchronizers (Cupid-CQW
Specification, section 2.4). The chains were stitched by location and
balanced to within one flip-flop. Where a chain passes from one clock domain
to another, a DLLx1 lockup latch clocked by the launching domain's clock is
placed at the crossing. Clock gates take ``scan_en`` as their test enable, so
gated registers shift like the others.

The following table gives each chain as counted in the final netlists of
release 1.0 (run r16) and release 1.1 (run r21) by the own check
scan_flush, which agrees with the stitching lines of the flow's log and, in
release 1.1, with the ECO's plan. Release 1.1 puts one flip-flop more on
chains 2, 3, 4 and 6, each of which inverts, so those chains change
polarity. Polarity is that of ``scan_out`` against the bit shifted in at
``scan_in``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flip-flops, 1.0
     - Flip-flops, 1.1
     - Lockup latches
     - Polarity, 1.0
     - Polarity, 1.1
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 2,320
     - 2,320
     - 0
     - non-inverting
     - non-inverting
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 2,320
     - 2,320
     - 1
     - non-inverting
     - non-inverting
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 2,319
     - 2,320
     - 2
     - inverting
     - non-inverting
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 2,319
     - 2,320
     - 2
     - inverting
     - non-inverting
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 2,319
     - 2,320
     - 1
     - inverting
     - non-inverting
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 2,319
     - 2,319
     - 1
     - inverting
     - inverting
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 2,319
     - 2,320
     - 1
     - inverting
     - non-inverting
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 2,319
     - 2,319
     - 1
     - inverting
     - inverting
   * - Total
     -
     - 18,554
     - 18,558
     - 9
     -
     -

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1, holds the
three resets released and clocks the three clock ports at the shift
frequency of 100 MHz (section 2.2). A full load of the longest chain takes
2,320 cycles, or 23.2 us, in both releases. In functional operation
``test_mode`` and ``scan_en`` must be 0. Each ``scan_out`` passes an AND
gate with ``scan_en`` and a port buffer, so it is 0 in functional
operation, also after any reset (own check reset_xcheck on the final
netlists of runs r16 and r21).

6. Power
========

6.1 Supplies and Feeds
----------------------

The block has three supply nets, listed in the following table. ``VDD_SENSOR``
is the sensor's own supply at core voltage and must stay a separate net up to
its own bump (Cupid-CQW Thermal and Droop Sensor, section 3.3). ``VSS`` is
common to the core and the sensor.

.. list-table::
   :header-rows: 1

   * - Net
     - Use
     - Port
   * - ``VDD``
     - core supply
     - M9 straps across the block's height, 12.5 um apart
   * - ``VSS``
     - ground of the core and the sensor
     - M9 straps across the block's height, 12.5 um apart, between those
       of ``VDD``
   * - ``VDD_SENSOR``
     - sensor supply
     - three M9 bars over the sensor footprint

The grid has a mesh on M7, M8 and M9. M8 lies under the M9 straps and takes
no feed of its own. The chip feeds each net on its M9 straps at the pads
given in the following table, which are the feed points that sign-off
analysed (the ``power.sources`` of the sign-off configuration). Each pad is
12 x 12 um, and coordinates are the pad centres in die coordinates. The
``VDD`` straps are cut back 1 um clear of the sensor footprint, where
``VDD_SENSOR`` takes their place.

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Pad centres, x (um)
     - Pad centres, y (um)
     - M9 strap under each pad, x (um)
     - Feed points
   * - ``VDD``
     - 26
     - 49.88 to 649.88, every 50
     - 32.51 and 82.51
     - 54.08 to 654.08, every 50
     - 182
   * - ``VSS``
     - 26
     - 24.88 to 624.88, every 50
     - 32.51 and 82.51
     - 22.83 to 622.83, every 50
     - 182
   * - ``VDD_SENSOR``
     - 1, its own bump
     - 224.88
     - 57.456
     - 219.68, 227.48 and 230.08
     - 21

The ``VDD`` pads nearest the sensor lie 25 um to either side of its centre,
and the ``VSS`` pads lie halfway between the ``VDD`` pads.

6.2 IR Drop
-----------

The static drop is limited at the SS corner (0.63 V) to 2.5% on ``VDD`` and
``VSS`` and to 2% on ``VDD_SENSOR`` (Cupid-CQW Specification, section 5.7).
These limits are the block's share from its feed points inward. The drop
from the chip's bumps to the feed points belongs to the chip and adds to
them. The following table gives the drop that sign-off measured on the
layout of run r16 with ideal supplies at the feed points above, and the
part of each limit that the block uses.

.. list-table::
   :header-rows: 1

   * - Net
     - Limit
     - Measured
     - Part of the limit used
   * - ``VDD``
     - 2.5% (15.75 mV)
     - 1.53% (9.65 mV)
     - 61%
   * - ``VSS``
     - 2.5% (15.75 mV)
     - 1.27% (7.99 mV)
     - 51%
   * - ``VDD_SENSOR``
     - 2% (12.6 mV)
     - 0.05% (0.32 mV)
     - 3%

The worst point of ``VDD`` and ``VSS`` lies at the count register files near
x = 279 um. The analysis takes 3 mW for each ``fakeram_256x128`` and
``fakeram7_64x256``, 1.5 mW for each other macro and 1.5 mW for the sensor.
These are the specification's estimates, so the drop is an estimate too.

7. Sensor
=========

The project wrote the sensor's abstract, timing model and behavioural model
from the figures in the specification, because no layout of the macro is
available (Cupid-CQW Thermal and Droop Sensor). The block's layout, timing
and power rest on them. The analog team must confirm every figure in the
following table against the macro before tape-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value assumed
     - Cupid-CQW Thermal and Droop Sensor, section
   * - Outline
     - 12.000 x 12.000 um, origin at the lower left, mirroring allowed,
       no rotation
     - 3.1
   * - Signal pins
     - 27 pins on the west edge on M4, 0.240 x 0.024 um, centres from
       1.020 um at a pitch of 0.384 um, from south to north ``droop[0]`` to
       ``droop[7]``, ``temperature[0]`` to ``temperature[9]``, ``valid``,
       ``clk``, ``enable``, ``trim[0]`` to ``trim[5]``
     - 3.2
   * - Supply pins
     - M7 straps 0.544 um wide over the full height, ``VDD_SENSOR`` at
       x = 1.040, 5.008 and 8.976 um, ``VSS`` at 3.024, 6.992 and 10.960 um
     - 3.3
   * - Obstructions
     - M1 to M7 over the footprint except the pins and straps with
       0.072 um clearance, M8 and M9 free
     - 3.4
   * - Clock to output
     - 400 ps at every corner, also the earliest change
     - 4.2
   * - Setup and hold of ``enable`` and ``trim``
     - 150 ps and 50 ps at every corner
     - 4.2
   * - Input capacitance
     - 4 fF on ``clk``, 2 fF on ``enable`` and ``trim``
     - 4.3
   * - Output transition and load
     - 10 ps at 1 fF to 120 ps at 100 fF, at most 100 fF
     - 4.3
   * - Power
     - 1.5 mW, constant, all on ``VDD_SENSOR``
     - 4.4
   * - Sample interval
     - 32 ``sns_clk`` cycles
     - 2
   * - Scan
     - no scan logic inside the macro
     - 6

The timing arcs are assumed not to depend on input transition or load. The
macro's origin must lie on a multiple of 0.192 um from the die origin, where
its pins meet the router's tracks, and the block places it there.

8. Hand-off Views
=================

``make views`` builds the hand-off views from the final layout into
``build/cqw/views``, as the following table lists.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``cqw_top.gds``
     - Layout for the chip's merge. The SRAM macros and the sensor are empty
       cells in it, because the kit's SRAMs ship no layout and the sensor
       is a black box.
   * - LEF
     - ``cqw_top.lef``
     - Abstract for the chip's floorplan and routing, with the outline, the
       signal pins, the supply ports on M9 and the obstructions.
   * - Liberty
     - ``cqw_top_slow.lib``, ``cqw_top_typical.lib``, ``cqw_top_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C) for the chip's timing, written from the ``func``
       constraints with extracted parasitics and without the ports' driving
       cell.
   * - Netlist
     - ``cqw_top.v``
     - Final netlist with the scan chains stitched, for chip-level
       simulation, equivalence and scan pattern generation.
   * - SPEF
     - ``cqw_top_slow.spef``, ``cqw_top_typical.spef``,
       ``cqw_top_fast.spef``
     - Extracted parasitics, one file per corner, for flat timing of the
       chip with the netlist.
   * - SDC
     - ``cqw_top_func.sdc``, ``cqw_top_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes, one file each, with
       the port budgets of section 4.1, for the chip's timing of the
       block's ports.

The views of release 1.0 were built by run r16 from a clean checkout of
commit e907325, and the slow model agrees with flat timing at SS within
1.05 ps over 72 sampled ports (``make views-compare``).

``make views`` builds release 1.1's views too, by the same scripts from the
ECO layout, into ``build/cqw-hysteresis/views``. Its LEF equals release
1.0's pin by pin, with the same outline, obstructions and properties (the
ECO's database lists the pins in another order, so the files differ in
order only), and the final DEF of release 1.1 gives exactly the pin order
tables of section 4.4 (``make eco-views-same``). Its slow model agrees with
flat timing of the ECO layout at SS within 1.04 ps over the same 72 ports
(``make eco-views-compare``, run r21). The netlist, GDS, parasitics and
timing models differ from release 1.0's by the ECO's cells.

Release 2.1's views are built the same way from its metal ECO into
``build/cqw-command/views`` (``make command-views``). Its LEF equals
release 1.0's pin by pin and its final DEF gives the pin order tables of
section 4.4 exactly (``make command-views-same``), and its slow model agrees
with flat timing of the ECO layout at SS within 0.87 ps over the same 72
ports (``make command-views-compare``, run r28). Its netlist, GDS and
parasitics differ from release 2.0's by the six spares it connects and the
19 nets it reroutes.

The SRAM macros have typical views only, so every corner's model carries
their typical timing.

9. Spare Cells
==============

Release 2.0's base layers hold 101 groups of spare cells, so that a later
fix can be made in the metal layers alone. Each group stands in eight rows
by 72 sites (about 3.9 by 2.2 um) and holds 49 spares of the mix of
``doc/spare_mix.rst``, which follows the synthesized netlist's use of each
cell type: among them seven INVx1, four AO32x1, two AO22x1 (with an
inverter, the multiplexer that the kit lacks), one each of the complex
AO and OA gates, FAx1, MAJx2, XOR2 and XNOR2, two BUFx2 and two HB1xp67 for
hold repair, one TIEHIx1 for a constant one, and two SDFHx1 scan
flip-flops. Every spare is LVT and fixed. Instances are named
``spare_gNNN_MASTER_K`` (group, master without its suffix, index), so a
group is found by its name.

Every standard cell of the design has a whole group within 25 um,
measured from its centre to the farthest member of the group, and the
port-register rows along both long edges have at least as many groups in
reach as the logic around them. A patch the size of release 1.1's (four
``ctl_clk`` flip-flops, 13 AO32, 6 AO332, 10 FA, 3 MAJ and 23 simple
gates) maps onto spares within 25 um of the control unit's region
(``make spare-map``). No spare stands in the sensor's keep-out.

The gates' inputs are tied low through TIELOx1 cells of their own group,
one for each row, on nets ``spare_gNNN_tie_K_lo``; their outputs are open.
Gates, tie cells and tie nets are ``dont_touch``. The flip-flops take
their data from the group's tie cell and their clock from an ungated leaf
of their domain's tree, 163 of ``clk`` and 39 of ``ctl_clk``, in
proportion to the flip-flops around each group, and each stands on a scan
chain like any other flip-flop (``scan_en`` on its SE pin, its QN feeding
the next flip-flop's SI). A spare that replaces a register with an enable
builds the enable from spare gates (AO22 and an inverter), so no clock gate
is needed.

To take a spare, its inputs are moved from the tie net to the logic's nets
and its output is joined to the loads, on metal only. A flip-flop keeps its
clock, scan enable and chain: its QN gains the new loads beside the next
SI, and only its D pin moves. The later metal-only release is judged by a
``[frozen]`` table that keeps ``ports``, ``pins``, ``pin_order``,
``outline`` and ``base_layers``, since ``base_layers`` alone would leave a
pin shape free to change in a DEF round trip (review finding S5).

Release 2.1 took six spares: a ``clk`` flip-flop, an AND3x1, an AO21x1
and a NAND2x1 of group 046 and an AND4x1 of group 050 beside ``u_regs``,
and an AND2x2 of group 056 beside ``u_release``. The released gate that the
patch sweeps (``_120654_``) stays in place with its inputs on tie cell
``spare_g050_tie_0``. The spares left are given in the following table
(``make own-spares-command``). Groups 046, 050 and 056 keep 45, 48 and 48
of their 49 spares, and every other group is whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - spares (flip-flops)
     - 4,949 (202: 163 ``clk``, 39 ``ctl_clk``)
     - 4,943 (201: 162 ``clk``, 39 ``ctl_clk``)
   * - groups with no spare taken
     - 101
     - 98
   * - worst reach from a logic cell to a group with no spare taken
     - 24.56 um
     - 27.90 um

10. Open Items
==============

Release 1.0 is signed off: the whole sign-off run r16 ended SIGNOFF PASS
with an empty pending list, and the project's own checks passed in the same
run. Release 1.1's status is given in Cupid-CQW Releases, from runs r21 and r24,
and release 2.0's, signed off, from run r24. Release 2.1's status is given
in the README and in Cupid-CQW Releases. In run r25 one clean-checkout
``make signoff`` rebuilt the three layouts unchanged and passed each
release's whole sign-off and own checks. Release 2.0's views are built by
``make views`` (``make spares-views``) into ``build/cqw-spares/views``; its
LEF equals release 1.0's pin by pin, its pin order gives the tables of
section 4.4 exactly, and its slow model agrees with flat timing within 0.87
ps over 72 ports (run r24). The following limitations stand beside every
release.

* The SRAM macros have typical views only, so every path through them is
  an estimate at SS and FF, and every corner's model carries their typical
  timing.
* The sensor's views are the project's own (section 7), with figures that
  the analog team must confirm.
* The deck ran on a sample of the die's windows, as sign-off draws them,
  and 98 of 60,023 compare points of the proof against the RTL rest on
  random cycles.
