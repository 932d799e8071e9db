=============================
r09: Register File Pin Access
=============================

1. Result
=========

With an M5 strip kept clear at the count register files' pin edge and one
site of padding on the eight-input cells, detailed routing converges: the
router's own violations fall from 368 (r08) to 5, none at the register
files or the multiplexer cluster. The five left are between fixed shapes
(section 4). The six outputs forced by ``rst_n`` miss setup at SS by up to
41.3 ps, with the synchronizer fenced beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Router violations
   * - Clock trees, repaired
     - -69.2 / -201
     - 6.3 / 0
     - n/a
   * - Global route, repaired
     - -80.5 / -754
     - 6.3 / 0
     - n/a
   * - Detailed route, extracted
     - -41.3 / -114
     - 2.7 / 0
     - 5

2. Where the Register File Fault Lies
=====================================

One ``fakeregfile_128x64`` was routed alone in a scratch build (not kept):
placed as ``u_counters.u_acked.u_macro`` is, with its phase against the M4
to M7 tracks and the M5 straps, the same grid, layers, global-route
adjustments and detailed-route settings, and each of its 210 signal pins
buffered to a port on its west. Of the pins, 52 overlap a supply bar's rows,
53 more lie within 0.024 um of one, and 105 are clear. The base run gave
193 violations and 40 shorts, all on M4 at the pin edge, on 56 pins of the
first two kinds and none of the third.

Every failing pin is reached the same way. The router drops a VIA45 from
the M5 track 0.024 um inside the macro onto the pin and pads the M4 east
for minimum area:

.. code-block:: text

   M4 ( 24108 3900 ) RECT ( 11 -12 60 12 ) / M4 ( 24108 3900 ) VIA45   (net n_in140)
   violation type: Short  srcs: net:n_in140 net:VSS  bbox = (24.1320, 3.8880) - (24.1680, 3.9120) on Layer M4
   violation type: Metal Spacing  srcs: net:n_in145 inst:u_macro  bbox = (24.1680, 2.7920) - (24.1840, 2.8960) on Layer M4

The via's M4 (0.046 um) spans 0.001 to 0.047 um from the macro edge, 1 nm
from the bar at 0.048 um, and the minimum-area pad overlaps the bar. M4
wires drawn from the west and ending at the pin's edge or middle left no
violation on any of the pin kinds. The pin's own end, 0.024 um from the
bar, is under the 0.025 um end-of-line rule, but that is a shape of the
abstract against another, and neither checker counts it. The fault is the
via-on-pin access at this track phase, not the abstract.

3. Attempts
===========

.. list-table::
   :header-rows: 1

   * - Attempt in the scratch build
     - Violations
     - Shorts
   * - Base
     - 193
     - 40
   * - M5 blocked from 0.036 um west to 0.1 um east of the pin edge
     - 0
     - 0
   * - 3 um channel without M5 to M7, rows cut 5 um out
     - 0 (18 M5 straps overlap the blockage, not counted)
     - 0
   * - Macro 0.216 um west, its edge on an M5 track
     - 0
     - 0
   * - Vias kept inside the pins on M4
     - 193
     - 40
   * - Off-track spreading
     - 226
     - 47

The first was taken: it adds one obstruction a macro and moves nothing.
The channel costs rows and overlaps the straps, and the shift moves every
west-facing macro. In the block (this run) no violation is left at
x = 274.7 um.

The cluster of eight-input cells south of the sensor (r08) routes clean
with one free site to either side of each ``AO332`` and ``OA332`` cell
(3,253 cells, about 95 um2).

4. Remaining Markers
====================

The five left are not wires of the router's own:

.. code-block:: text

   Metal Spacing  srcs: net:VSS inst:u_sensor  (218.832, 63.304) - (218.880, 63.456) on M6
   Metal Spacing  srcs: inst:u_cstore.gen_macro[3].u_even.u_macro inst:u_cstore.gen_macro[4].u_odd.u_macro
                  (465.190, 1.080) - (465.210, 85.080) on M4

An M6 VSS strap ends 0.048 um from the sensor's obstruction, and
neighbouring store pairs abut at 0.02 um, where their wide M4 obstructions
need 0.072 um. Both are fixed in the floorplan and grid of r11.
