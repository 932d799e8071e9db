=====================================================
r27: Dry Mapping of Errata B3 and B4 onto the Spares
=====================================================

1. Run
======

Run r27 tried each fix of release 2.1 on release 2.0's spares before it was
chosen, on release 2.0's final database as rebuilt from commit 1dc5598
(final DEF sha256 beginning 2b31ce9d, equal to runs r24 and r25). Each
patch was derived by ``scripts/eco_patch.py`` from the synthesized patched
RTL against release 2.0's final netlist, with the 4,949 spares and their
tie cells left out (``--spares 'spare_g*'``), and mapped by
``scripts/spare_map.py``: each cell takes the free spare of its own type
nearest to the pins that it joins, within 25 um of the region of the units
it changes, with no type substituted. The timing of every path through a
touched net comes from the metal ECO that followed (section 4), on its
extracted routed database.

.. code-block:: text

   make command-patch command-map       # B3 (and the shipped patch)
   make command-trial command-trial-map # B4 alone, derived and joined

2. B3, a Cut Access's Response
==============================

The fix (``eco/command/rtl.patch``) adds the flip-flop ``access_cut`` to
``cqw_regs`` and changes the next state of ``crsp_valid``. The derivation
finds two roots and copies their cones, reusing six released nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 5: one ``SDFHx1`` and four gates (``AND4x1``, ``NAND2x1``,
       ``AND3x1``, ``AO21x1``)
   * - released gates swept
     - 1 (``_120654_``, the old driver of ``crsp_valid``'s D)
   * - spares taken
     - group 046 (flip-flop on ``clk``, ``AND3x1``, ``AO21x1``,
       ``NAND2x1``), group 050 (``AND4x1``); farthest 5.8 um from the
       ``u_regs`` region
   * - longest new net
     - ``eco_command_net_5``, 37.9 um (half perimeter)
   * - longest join
     - ``net21314``, 190.1 um to the register behind it, an upper bound
       for a net that already spans the unit

3. B4, a Queue Command Behind Releases
======================================

The fix (``eco/command/rtl_issue.patch``) holds ``issue_open`` low while a
command is pending. Two forms were derived and mapped near ``u_release``
and ``u_order`` (5,743 cells; region 294.4 to 419.6 um in x, 30.6 to 105.4
um in y).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived form
     - Join form
   * - roots (register pins whose function changes)
     - 68
     - 0
   * - cells
     - 122 gates of 23 types
     - 1 ``AND2x2``
   * - released gates swept
     - 114
     - 0
   * - released nets touched
     - 339
     - 2
   * - dry mapping
     - FAIL: no spare of ``INVx4``, ``OA21x2`` (SLVT) or ``XNOR2x1``, which
       the group mix lacks; the other 20 types are there within 25 um
     - PASS: ``spare_g056_AND2x2_1`` at (333.5, 69.5) um, 16.4 um of new
       net, joins 16.2 um (``net14152``) and 53.3 um (``_018139_``)

The derived form copies the driver of every register whose next state
changes, as the derivation does for any cone. The join form is the one
gate that the fix needs: an AND2 between ``net14152`` (the complement of
``read1_valid``) and the B input of ``_130407_``, the OA21 that drives
``issue_open``, with ``_018139_`` (the QN of ``u_release.command_pending``)
as its other input. The derivation applies the join to release 2.0's
netlist and simulates both netlists on 16,384 random words: no register,
macro or output then differs, so nothing else is copied. Both inputs come
straight from flip-flops, so the gate stays off the late ``job_loaded``
input of the OA21. The join form was chosen, and B4's fix ships in release
2.1.

4. Timing of the Chosen Patch
=============================

The shipped patch (B3's cones and B4's join, six spares) was made on
release 2.0's routed database by the metal ECO stage, which touched 19
nets. Setup at SS and hold at FF of the worst path through each touched
net, from ``build/cqw-command/reports/9_eco_touched_timing.txt``, are
given in the following table (ps; the five tie nets carry no timing).

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, SS
     - Hold, FF
   * - ``_018139_`` (B4)
     - 598.4
     - 33.2
   * - ``net14152`` (B4)
     - 703.3
     - 42.4
   * - ``eco_command_join_net_1`` (B4)
     - 698.1
     - 98.8
   * - ``net21314`` (B3)
     - 200.9
     - 146.1
   * - ``eco_command_net_5`` (B3)
     - 285.8
     - 72.9
   * - ``spare_g046_SDFHx1_1_scan_QN`` (B3)
     - 943.5
     - 24.6
   * - the other ten signal nets (B3)
     - 285.8 to 970.0
     - 46.3 to 146.1

The worst setup through a touched net is +200.9 ps and the worst hold
+24.6 ps. The whole design reads +3.44 ps of setup at SS and +5.74 ps of
hold at FF in the flow's timer before the ECO and after it, unchanged. No
cell was added, removed, moved or resized, so no repair was needed.

5. Not Checked Here
===================

The derived form of B4 was not tried with substituted types (``INVx1``
for ``INVx4``, the LVT ``OA21x2``, ``XNOR2x2``), which might map, because
it would reroute some 339 nets against the join's two. The join's
equivalence rests on sign-off's ``equiv`` check of release 2.1 (run r28);
the random words of the derivation only choose it.
