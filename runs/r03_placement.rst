==============================
r03: 6:1 Outline at 128 Queues
==============================

1. Result
=========

With 128 queues and the reset fix, the placed area is 39,309 um2 (23
macros 25,891 um2, 18,568 registers). At 52% in a 6:1 strip this gives a
core of 672.3 x 112.86 um (418 rows), a die of 674.46 x 115.02 um, and
51.8% utilization. Setup met at the slow corner after repair.

.. code-block:: text

   wns max 0.00
   tns max 0.00
   Design area 39309 um^2 52% utilization.

The following table compares the r01 and r03 placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r03
   * - Core (um)
     - 727.2 x 104.22
     - 672.3 x 112.86
   * - Aspect ratio
     - 7.0
     - 5.96
   * - Utilization
     - 52.5%
     - 51.8%
   * - Setup WNS / TNS at global placement (ps)
     - -1.7 / n/a
     - -42.9 / -951
   * - Setup WNS / TNS placed (ps)
     - 0 / 0
     - 0 / 0
   * - SLVT share of cells
     - 1.9%
     - 2.7%

2. Decisions
============

The r01 core kept the staging banks' 104.2 um height and grew to 7:1. The
height now follows the 6:1 target instead, and the channel between the
staging banks grows from 10 to 18.6 um, which keeps its placement blockage.

The floorplan check then reported grid straps over the sensor. The straps
end 48 to 76 nm short of the sensor's footprint, the spacing that the grid
generator keeps to the obstruction, but the check extended special wires by
half their width past their ends as ordinary wires are. It now extends only
ordinary wires, and both of its bad inputs still fail.

``r03_placement.png``, drawn from the placed DEF by ``scripts/layout_picture.py``,
shows the placement, with registers coloured by unit
(payload blue, host port orange, counters red, order lists purple, release
green, store teal), other cells grey, macros dark and the sensor red.

3. Not Checked
==============

Hold is reported with ideal clocks only. The worst paths at global
placement, before repair, were the release's context read into the
address add, the order lists' forwarding compare and the payload slot
decode after the south input budget.
