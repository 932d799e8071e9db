========================================
r08: Scan Structure at the Synchronizers
========================================

1. Result
=========

The layout is rebuilt from the RTL of the outstanding-count fix with three
changes to the scan structure and a fence for the core reset synchronizer.
It routes with setup and hold met in the flow. The router's violations
move: the staging pin channel is clean, and two clusters remain.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Router violations
   * - Clock trees, repaired
     - -14.0 / -40
     - 5.5 / 0
     - n/a
   * - Global route, repaired
     - -20.9 / -82
     - 7.2 / 0
     - n/a
   * - Detailed route, extracted
     - 15.2 / 0
     - 6.4 / 0
     - 368

2. Diagnosis and Fixes
======================

Sign-off crossings failed r05 and r06 on
``u_sensor_if.u_sync_to_sensor.stage1[0]``, which fed a lockup latch as
well as its second stage. The stitcher kept a synchronizer's first stage
off the end of a chain only, and its pattern (``*sync.stage1*``) did not
match that name. The rule now covers the end of each domain's part of a
chain, where a lockup latch follows, and the pattern matches every
``u_sync*`` instance. The floorplan check fails on such a chain; on the r06
placement it reports:

.. code-block:: text

   FAIL scan chains: 2 faults: chain 3 turns to a lockup latch at synchronizer first stage
   u_sensor_if.u_sync_to_sensor.stage1[0]$_DFF_P_; chain 4 turns to a lockup latch at
   synchronizer first stage u_sensor_if.u_sync_to_sensor.stage1[1]$_DFF_P_

The own check ``reset_xcheck`` found ``scan_out[0..7]`` unknown after each
reset in functional mode, since each showed an unreset flip-flop. Each chain
end now reaches its port through an AND gate with ``scan_en``. On this
placement the check passes: 0 unknown control outputs over 4 resets.

The scan enable was buffered by placement's repair, and sign-off's
extraction put 62 to 142 of its pins over the 320 ps slew limit (r05, r06).
It is now a designed tree (``flow/scan_enable.tcl``): the repair buffers
are removed (516), the 18,582 loads are cut into 24 um columns, each
column's loads go to leaf buffers of 24 loads (787 BUFx4), and a chain of
trunk buffers (26 BUFx12f), one a column, drives the leaves.

The core reset synchronizer was fenced where the longest path from
``rst_n`` to the six forced outputs is shortest (248.1 um, at
(231.07, 102.06) um). That path class still missed in the next run, r09,
and was then solved in the RTL (r10).

3. Remaining Violations
=======================

275 of the 368 violations lie at the count register files' pins
(x = 274.7 um), the cause studied in r09. 84 lie at (227, 27) um south of
the sensor, among 101 ``AO332x1`` cells of a slot read multiplexer in a
9 x 8 um box, on M2 to M6 (shorts, end-of-line and cut spacing). The global
route is not overflowed there, so the cause is pin access between cells of
eight inputs in 11 sites.

4. Not Checked
==============

No sign-off run judged this layout.
