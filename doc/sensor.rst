=====================================
Cupid-CQW Thermal and Droop Sensor
=====================================

1. Design
=========

The thermal and droop sensor is a hard macro of the analog team, placed in
the strip as instance ``u_sensor`` of module ``thermal_sensor``. It is a
black box to the digital flow. The project writes its three views from the
figures in the specification: an abstract for placement and routing, a
timing model at three corners, and a behavioural model for simulation. No
layout of the macro is available, so the views are checked against each
other and against the specification's figures only.

The views are the following files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Used by
   * - Abstract
     - ``views/thermal_sensor.lef``
     - floorplan, placement, routing, extraction
   * - Timing model
     - ``views/thermal_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - synthesis, static timing, power
   * - Behavioural model
     - ``sim/models/thermal_sensor.sv``, ``sim/models/cqw_sensor_pkg.sv``
     - simulation of the RTL and of the netlists

Every signal pin is timed to ``clk``, which is the sensor reference clock
``sns_clk`` at 100 MHz. The block drives ``enable`` and ``trim`` from
``sns_clk`` registers beside the macro and captures ``temperature``,
``droop`` and ``valid`` in the same domain (``cqw_sensor_if``).

2. Sample Path
==============

Each sample is registered beside the macro on the ``sns_clk`` edge at which
``valid`` is high, and then crosses to ``ctl_clk`` as held data qualified by
a toggle. The control side passes the toggle through a two-stage
synchronizer, loads the held data into ``SNS_DATA`` and returns the toggle
at once through a two-stage synchronizer of its own. The held data is loaded
again only after the returned toggle matches, so it never changes while the
control side can sample it. The crossing does not wait for software, so
every sample reaches the control domain whether or not the previous one has
been read.

The timing of the path is given in the following table. The figures hold
with both clocks at their specified frequencies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sample interval of the sensor
     - 32 ``sns_clk`` cycles
   * - crossing busy after a sample is sent
     - at most 5 ``sns_clk`` cycles
   * - from the ``sns_clk`` edge that registers a sample to ``SNS_DATA``
     - at most 20 ns
   * - from ``SNS_DATA`` to ``ot_alarm``
     - 1 ``ctl_clk`` cycle

The valid flag of ``SNS_DATA`` is set by every arriving sample and cleared
by a read that returns it set. The clear takes effect at the edge that
registers the read data. A sample that arrives at that same edge keeps the
flag set, because the read returned the previous sample. ``SNS_DATA`` keeps
the most recent sample while its flag is clear and through a sensor reset.
A control reset clears it to 0.

A sample that arrives while the previous one is still crossing is kept in
the register beside the macro, and a later sample replaces it. The newest
sample is therefore sent as soon as the crossing is free, and the ones in
between are lost. This cannot happen while both clocks run at their
specified frequencies, because the crossing is free long before the next
sample. After either reset the crossing restarts, and a sample that was
waiting or crossing at the reset is dropped.

3. Abstract
===========

3.1 Outline
-----------

The macro is 12.000 x 12.000 um, ``CLASS BLOCK``, with its origin at the
lower left corner. The size is the specification's and is not a multiple of
the 0.054 x 0.270 um placement site, so the 4 um placement halo absorbs the
partial sites around it. ``SYMMETRY X Y`` allows the mirrored orientations.
Rotation is not allowed, because the pins are reached along the horizontal
M4 tracks.

3.2 Signal Pins
---------------

All 27 signal pins lie on the west edge on M4, in the order of the following
table from south to north. Each pin is 0.240 um long and 0.024 um wide (the
M4 minimum width), with its centre on an M4 track. The pitch is 0.384 um,
which is 8 tracks of the kit's 0.048 um M4 pitch, and the first centre is
1.020 um, which is the kit's track offset of 0.012 um plus 21 tracks. The
pins span 1.008 um to 11.016 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Centres, y (um)
   * - ``droop[0]`` to ``droop[7]``
     - output
     - 1.020 to 3.708
   * - ``temperature[0]`` to ``temperature[9]``
     - output
     - 4.092 to 7.548
   * - ``valid``
     - output
     - 7.932
   * - ``clk``
     - input
     - 8.316
   * - ``enable``
     - input
     - 8.700
   * - ``trim[0]`` to ``trim[5]``
     - input
     - 9.084 to 11.004

The pins fall on the router's tracks only when the macro's origin is placed
on a multiple of 0.192 um from the die origin in both axes, the common
multiple of the M4 pitch (0.048 um) and the M7 pitch (0.064 um). The
floorplan must round the derived position to that grid.

3.3 Supply Pins
---------------

The supply pins are vertical straps on M7 across the full height of the
macro, as the following table lists. Each strap is 0.544 um wide, a width of
the M7 width table, with its centre on an M7 track (offset 0.016 um, pitch
0.064 um). ``VDD_SENSOR`` is the sensor's own supply at core voltage and
must stay a separate net up to its own pad. ``VSS`` is common to the sensor and the core.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Strap centres, x (um)
   * - ``VDD_SENSOR``
     - power
     - 1.040, 5.008, 8.976
   * - ``VSS``
     - ground
     - 3.024, 6.992, 10.960

The straps are reached from M8 through V7 vias placed inside the strap
width. A via whose M7 enclosure leaves the strap lands in the obstruction.

3.4 Obstructions
----------------

The obstructions keep every other wire off the macro, because the
specification allows no signal wiring over it on any layer. M1, M2, M3, M5
and M6 are obstructed over the whole footprint. On M4 the obstruction covers
the footprint except each pin and a 0.072 um clearance around it, and on M7
it covers the footprint except each strap and a 0.072 um clearance. The
clearance is the spacing of a wide shape on both layers, so the router can
reach a pin along its track while no wire of another net fits in the gap.
M8 and M9 are left free for the power grid.

4. Timing Model
===============

4.1 Corners
-----------

The timing model has one file per corner, at the kit's standard-cell
conditions listed in the following table. The file names end in the corner's
role, so the sign-off configuration takes them as the slow, typical and fast
views. Units follow the kit's memory models (ns, pF, V, uA, uW).

.. list-table::
   :header-rows: 1

   * - File
     - Role
     - Operating conditions
     - Voltage (V)
     - Temperature (C)
   * - ``thermal_sensor_ss.lib``
     - slow
     - ``PVT_0P63V_100C``
     - 0.63
     - 100
   * - ``thermal_sensor_tt.lib``
     - typical
     - ``PVT_0P7V_25C``
     - 0.70
     - 25
   * - ``thermal_sensor_ff.lib``
     - fast
     - ``PVT_0P77V_0C``
     - 0.77
     - 0

4.2 Arcs
--------

The arcs are the specification's figures for the sensor, given in the
following table. They are the same at every corner, because the analog team
gives one figure for each. Every table is constant over input transition and
load.

.. list-table::
   :header-rows: 1

   * - Arc
     - Pins
     - Value (ps)
     - Source
   * - clock to output, rising edge
     - ``temperature``, ``droop``, ``valid``
     - 400
     - specification
   * - setup to rising edge
     - ``enable``, ``trim``
     - 150
     - specification
   * - hold after rising edge
     - ``enable``, ``trim``
     - 50
     - specification

The specification gives the outputs as valid 400 ps after the clock and no
earlier hold time of the old value. The model uses 400 ps for the earliest
change as well, so hold checks at the capturing registers rely on it.

4.3 Electrical Figures
----------------------

The electrical figures in the following table are estimates of the project,
chosen to be of the order of a small standard cell. They are to be replaced
when the analog team characterizes the macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - input capacitance of ``clk``
     - 4 fF
   * - input capacitance of ``enable`` and ``trim``
     - 2 fF
   * - output transition, 20 to 80 %
     - 10 ps at 1 fF to 120 ps at 100 fF
   * - maximum output load
     - 100 fF
   * - area
     - 144 um2

4.4 Power
---------

The sensor's supply draws a constant 1.5 mW. The power analysis adds this
figure to each instance of the sensor, so the timing model carries a
negligible leakage of 0.001 uW on ``VDD_SENSOR`` at every corner to avoid
counting it twice. The supply pins are ``pg_pin`` groups
(``VDD_SENSOR`` primary power, ``VSS`` primary ground), and every signal pin
is related to them.

5. Behavioural Model
====================

The model has the signal pins of the abstract and no supply pins. While
``enable`` is high it takes one sample every 32 ``clk`` cycles and raises
``valid`` for one cycle with the sample on ``temperature`` and ``droop``.
``enable`` low stops sampling and restarts the count. The sample values come
from the package ``cqw_sensor_pkg``, whose variables the testbench sets, as
the following table gives.

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``temperature``
     - ``(cqw_sensor_pkg::temperature + trim) mod 1024``, with ``trim`` taken
       as unsigned
   * - ``droop``
     - ``cqw_sensor_pkg::droop``

The variables start at a temperature code of 300 and a droop code of 0. The
trim is added to the temperature so that a test can see the value that
reached the pins.

6. Assumptions
==============

The views rest on the assumptions below, which the analog team's own views
must confirm before tape-out.

* The pin edge, the pin order, the pin layer and pitch, and the supply strap
  layer, width and positions are chosen by the project, and the macro's
  layout must match them.
* The timing arcs hold at every corner and do not depend on transition or
  load.
* The outputs do not change earlier than 400 ps after the clock.
* Input capacitance, output transition and maximum load are estimates
  (section 4.3).
* The 1.5 mW draw is constant and is all on ``VDD_SENSOR``.
* The macro contains no scan logic and is not part of any chain.
