==================
Cupid-CQW Releases
==================

1. Release 1.0
==============

Release 1.0 is the first layout of Cupid-CQW. Its flow runs synthesis,
floorplan, power grid, scan and placement, then clock trees, routing, fill
and an ECO stage on the routed layout to the final DEF and GDS, in
``build/cqw``. Every later release is judged at release 1.0's limits by a
sign-off configuration of its own.

1.1 Configuration
-----------------

The following table gives the inputs of release 1.0.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Sign-off configuration
     - ``signoff/cqw.toml`` with the locked limits ``signoff/cqw.limits.toml``
   * - Design description
     - ``design.json``
   * - Sources
     - ``rtl/``, ``tb/``, ``model/``, unpatched

1.2 Sign-off
------------

Release 1.0 is signed off. Its whole sign-off run r16 was built by ``make
signoff`` from a clean checkout of commit e907325 and ended with an empty
pending list, and all six of the project's own checks passed in the same
run. Its figures equal those of run r14 in every digit. Later runs rebuilt
the layout unchanged and signed it off again. The following table lists
the sign-off runs of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 48 26

   * - Run
     - Commit
     - Verdict
     - Own checks and layout
   * - r16
     - e907325
     - ``SIGNOFF PASS cqw: 29 passed; not applicable: frozen, antenna,
       levels, faults, record``
     - 6 of 6 passed
   * - r16, release bars
     - e907325
     - ``SIGNOFF PASS cqw: 30 passed`` (``signoff run --release`` on the
       same build)
     - same build
   * - r21
     - 49a01c1
     - ``SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``record`` within tolerance of the recorded
       figures
     - passed
   * - r25
     - 9545ed5
     - ``SIGNOFF PASS cqw: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``record`` 19 of 19
     - 0 of 6 failed; final DEF equal to run r21's (sha256 begins
       fb22e124)

Run r24 rebuilt the layout byte for byte from a clean checkout of commit
9a964a8. Its sign-off there had passed 16 checks, none failed, when the
run's record was written, and its verdict is not part of that record.

.. image:: ../runs/r14_final.png
   :width: 100%

The picture shows the routed design of release 1.0 from run r14, whose
layout run r16 rebuilt unchanged (registers coloured by unit, other cells
grey, macros dark, the sensor red at a third of the length), drawn by
``scripts/layout_picture.py``.

1.3 Targets and Results
-----------------------

The following table gives each target of the Cupid-CQW Specification
against release 1.0's figures, from run r16 unless the source says
otherwise. Figures that rest on the SRAMs' typical-only views are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Sustained rate, 1,000 one-beat messages, many queues
     - at most 3,000 cycles
     - 3,000
     - sign-off bench, run workload
   * - Same, one queue / even slots only
     - at most 3,000 cycles
     - 3,000 / 3,000
     - sign-off bench, runs one_queue, even_slots
   * - Release latency without contention
     - at most 15 cycles
     - 14
     - sign-off bench, run latency
   * - Coverage of lines / branches
     - at least 90%
     - 99.9% / 99.5%
     - sign-off coverage
   * - Mutants caught, all / control
     - 85% of 30 / 70% of 20
     - 100% / 90%
     - sign-off mutants
   * - Setup at SS with 5% OCV, func
     - slack at least 0
     - +30.1 ps (TT +200.8, FF +289.0)
     - sign-off slack
   * - Hold, func and shift, SS / TT / FF
     - slack at least 0
     - +23.6 / +14.9 / +8.3 ps
     - sign-off slack
   * - Outline
     - 6:1, die 77,570 to 77,580 um2, starting utilization 52%
     - die 674.46 x 115.02 um (77,576 um2), core 5.96:1, 52.5% at
       placement, 56.6% final
     - sign-off goals; own check utilization
   * - SLVT share
     - at most 25% of cells
     - 2.7%
     - own check vt_share
   * - Static IR drop VDD / VSS
     - at most 2.5%
     - 1.53% / 1.27%
     - sign-off ir
   * - Static IR drop of the sensor supply
     - at most 2%
     - 0.05%
     - own check sensor_drop
   * - Clock skew of ``clk``, port registers, SS / FF
     - within 62.5 ps of the mean
     - 36.5 / 24.3 ps spread (skew over all registers 72.0 / 43.7 ps);
       mean insertion 490.0 / 287.1 ps
     - own check clock_tree, run r25 on the same layout
   * - Scan, eight chains
     - every chain flushes in ``shift`` mode
     - 8 of 8, 18,554 flip-flops
     - own check scan_flush on the final netlist
   * - Control outputs after each reset
     - none unknown
     - 0 of 16 over 4 resets
     - own check reset_xcheck on the final netlist
   * - DRC / LVS / router
     - clean
     - clean / clean / 0 violations
     - sign-off drc, lvs, routing
   * - Power at SS on the workload
     - reported
     - 135.6 mW, 113.2 mW of it in the macros
     - sign-off power
   * - Cells
     - about 48,000 estimated; 72,680 planned at RTL freeze
     - 76,499 synthesized, 123,408 placed with buffers and taps
     - sign-off size
   * - Timing model of the block
     - within 5% or 10 ps of flat timing
     - 1.05 ps at most over 72 ports
     - ``make views-compare``, runs r14, r15 and r16

1.4 Views and Own Checks
------------------------

``make views`` writes the hand-off views: GDS, LEF, Liberty and SPEF per
corner, the netlist and the SDC of each mode. The slow timing model agrees
with flat timing of the routed block within 1.05 ps over 72 sampled ports
(runs r14, r15 and r16). The project's own checks are utilization,
vt_share, sensor_drop, clock_tree, scan_flush and reset_xcheck, and ``make
own-checks-bad`` runs each on a bad input, where it must fail.

1.5 Closed
----------

Release 1.0 closed the Cupid-CQW Specification (with RTL freeze in its
section 1.3), the Cupid-CQW Interface Definition, the Cupid-CQW Chip
Integration notes with pin-order tables generated from the final DEF, the
Cupid-CQW Design Review, the two Murphi models, the RTL at full size with
the sensor's views, the self-checking testbench with its reference model,
coverage and mutants, the constraints of both modes, the flow from
synthesis through an ECO stage to GDS, the hand-off views, the whole
sign-off and the project's own checks. Its open items stand beside every
later release and are listed in section 6.

2. Release 1.1
==============

Release 1.1 adds hysteresis to the over-temperature alarm (register
``ALARM_HYST`` at 0x110, Cupid-CQW Interface Definition, section 8) as a
functional ECO on release 1.0's routed database. Release 1.0's RTL, bench
and flow are unchanged, and ``make`` rebuilds its layout exactly.

2.1 Configuration and Layout Flow
---------------------------------

The following table gives the inputs of release 1.1.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Sign-off configuration
     - ``signoff/cqw-hysteresis.toml``, whose ``[frozen]`` table starts
       from release 1.0's final DEF and whose goals are the ECO's own
       (Cupid-CQW Specification, section 11)
   * - Design description
     - ``designs/cqw-hysteresis.json``
   * - Patches of the RTL and bench
     - ``eco/hysteresis/``

``make eco-src`` builds the patched copy of the sources, and ``make eco``
and ``make eco-gds`` run its synthesis, the patch, the plan and the ECO
stage on release 1.0's final database in ``build/cqw-hysteresis``. The ECO
stage routes the new nets with every other net held as special wiring (the
held-net route).

2.2 Sign-off
------------

Release 1.1 is signed off. Run r21, ``make signoff`` from a clean checkout
of commit 49a01c1, rebuilt release 1.0 byte for byte, applied the ECO and
signed off both releases. Release 1.1's pending list was empty, its
``frozen`` and ``goals`` checks passed, its ``record`` check was within
tolerance of the rows recorded by run r20, and all six own checks passed
on the ECO layout. The following table lists the sign-off runs of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 12 14 48 26

   * - Run
     - Commit
     - Verdict
     - Own checks and layout
   * - r21
     - 49a01c1
     - ``SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna,
       rebuilt, levels``
     - 6 of 6 passed
   * - r21, release bars
     - 49a01c1
     - ``SIGNOFF PASS cqw-hysteresis: 31 passed`` (``signoff run
       --release``), run beside release 1.0's sign-off
     - same build
   * - r24
     - 9a964a8
     - ``SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna,
       rebuilt, levels``, ``record`` 19 of 19 (run r24's record, section 6)
     - 0 of 6 failed; layout rebuilt byte for byte
   * - r25
     - 9545ed5
     - ``SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna,
       rebuilt, levels``, ``frozen`` 6 of 6, ``goals`` 7 of 7, ``record``
       19 of 19
     - 0 of 6 failed; final DEF sha256 begins 06a09fb7

.. image:: ../runs/r20_eco_region.png
   :width: 100%

The picture shows the ECO's region of release 1.1, drawn from the final DEF
of run r20, which run r21 rebuilt byte for byte: the 65 new cells in black
in the control unit's columns between the staging macros.

2.3 Targets and Results
-----------------------

The following table gives release 1.1's targets against the figures of run
r21 (commit 49a01c1) unless the source says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Measured
     - Source
   * - Released cells moved
     - 0
     - 0 (17 dead gates removed, listed under ``except``)
     - sign-off frozen, goals
   * - Cells added
     - at most 118, twice the plan's 59
     - 65 (four scan flip-flops, 55 gates, six slew buffers)
     - sign-off frozen, goals
   * - Nets rerouted
     - at most 344, twice the plan's 172
     - 286
     - sign-off frozen, goals
   * - Ports, pin shapes, pin order, outline
     - unchanged
     - unchanged; LEF and pin-order tables equal release 1.0's
     - sign-off frozen; ``make eco-views-same``
   * - Setup at SS, func
     - slack at least 0
     - +33.0 ps (TT +200.7, FF +288.6)
     - sign-off slack
   * - Hold, func and shift, SS / TT / FF
     - slack at least 0
     - +23.6 / +14.9 / +8.3 ps
     - sign-off slack
   * - Clock arrival at the sinks of the three loaded leaves
     - reported
     - +5.7 to +9.4 ps at SS, +2.3 to +3.9 ps at FF
     - ECO stage reports, run r21
   * - Static IR drop VDD / VSS / sensor supply
     - at most 2.5% / 2.5% / 2%
     - 1.53% / 1.27% / 0.05%
     - sign-off ir; own check sensor_drop
   * - Bench, sustained rate and release latency
     - as release 1.0
     - 3,000 cycles for 1,000 messages, 14 cycles; every release 1.0 run
       passes on the patched RTL
     - sign-off bench
   * - Coverage of lines / branches; mutants all / control
     - as release 1.0
     - 99.9% / 99.5%; 100% (30 of 30) / 90% (18 of 20; release 1.0's two
       survivors, proved equivalent)
     - sign-off coverage, mutants
   * - Planted faults: hysteresis compare made inclusive; address bit 11
       of the ``ALARM_HYST`` read decode stuck at 0
     - caught
     - 2 of 2 caught by the bench, run sensor
     - sign-off faults
   * - Scan, eight chains
     - every chain flushes; balanced within one flip-flop
     - 8 of 8 chains flush, 18,558 flip-flops, 2,320 on six chains and
       2,319 on two
     - own check scan_flush; ``make eco-check-scan``
   * - ECO netlist against the patched RTL
     - equal
     - proved (sign-off equiv, 6 of 6 items); equivalence checker:
       EQUIVALENT
     - sign-off equiv; ``make eco-equiv``
   * - Timing model of the block
     - within 5% or 10 ps of flat timing
     - 1.04 ps at most over 72 ports; LEF equal pin by pin
     - ``make eco-views-compare``

2.4 Closed and Open
-------------------

Release 1.1 closed the RTL and bench patches, the tests of the hysteresis
(bench runs sensor and ctl_reset with ``+hysteresis``), the derivation of
the patch with every reused net proved, the ECO stage with its held-net
route, its sign-off configuration and goals, its views and review findings
E1 to E5.

Review finding B1 was closed after release 1.1. The reset runs failed at
36 of 480 seeded runs of seeds 1 to 20, every one of them because the
reset fell where the bench's own long payload writes held completions and
credits back. The bench now waits for traffic under way before each reset
and takes its window from the stimulus, and ``make regress`` passes every
bench run at seeds 1 to 20 on all three releases' descriptions, 720 runs
(run r22).

The following items of release 1.1 stay open.

* One mutant of the new code survived the draw of run r20 (address bit 11
  of the ``ALARM_HYST`` read decode), because the bench read no unmapped
  alias of 0x110. The bench now reads and writes every unmapped address one
  bit from 0x110. Run r21 catches the mutant and a planted fault with its
  effect.
* The rows of ``runs/signoff.csv`` that release 1.1's ``record`` check
  compares with were written by run r20 from the same layout, after the
  first two whole ECO runs had failed. Run r21 is the first run that
  compared with them.
* The release bars of release 1.1 ran beside release 1.0's sign-off in run
  r21, not after it. Both passed.
* The patch script finds its roots by random words and by dependence on
  the new registers. A root whose function changed only in a rare case
  without reading a new register would be missed, and only the sign-off's
  equivalence check would catch it. That check passed on this ECO.
* The held-net route rewrites plain segments, vias and patches as special
  wiring and stops on any other routing statement.
* The bench's writer read the RTL patch before writing the hysteresis
  cases.

3. Release 2.0
==============

Release 2.0 is a new layout of release 1.1's function whose base layers
hold 101 groups of spare cells (4,949 spares, 202 of them scan flip-flops
on the chains), so that a later fix can be made in the metal layers alone.
Its ports, pin shapes, pin order and outline are release 1.0's, placed from
a table of release 1.0's final DEF, and its LEF equals release 1.0's pin by
pin. The spares are described in the Cupid-CQW Chip Integration notes,
section 9, and their mix in ``doc/spare_mix.rst``.

3.1 Configuration and Layout Flow
---------------------------------

The following table gives the inputs of release 2.0.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Sign-off configuration
     - ``signoff/cqw-spares.toml``, whose ``[frozen]`` table starts from
       release 1.1's final DEF and keeps the ports, pins, pin order and
       outline
   * - Design description
     - ``designs/cqw-spares.json``
   * - Patches of the RTL and bench
     - ``eco/hysteresis/`` (release 1.1's function)

``make spares-final`` and ``make spares-gds`` run the patched sources,
synthesis, the floorplan with release 1.0's pins, the spare stage and the
later stages in ``build/cqw-spares``. The closure stage runs in two rounds
after the ECO stage and closed the three near misses of run r23 (run r24's
record, sections 2 and 3). The spare stage and the stages before the
closure are those of run r23, whose DEFs run r24 rebuilt byte for byte.
Release 2.0 is built with eight threads, releases 1.0 and 1.1 with six,
because a layout repeats exactly only at a fixed count.

3.2 Sign-off
------------

Release 2.0 is signed off. Its whole sign-off in run r24 judged the layout
that release 2.0's flow built from a clean checkout of commit 9a964a8. The
pending list was empty, ``--record`` wrote its rows to
``runs/signoff.csv``, and the project's own checks and the spare check
passed on the same layout. Its release bars then compared the run with the
rows just written, within tolerance. The following table lists the
sign-off runs of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 48 26

   * - Run
     - Commit
     - Verdict
     - Own checks and layout
   * - r24
     - 9a964a8
     - ``SIGNOFF PASS cqw-spares: 31 passed; not applicable: antenna,
       levels, record``
     - 0 of 7 failed; final DEF sha256 begins 2b31ce9d
   * - r24, release bars
     - 9a964a8
     - ``SIGNOFF PASS cqw-spares: 32 passed`` (``signoff run --release``)
     - same build
   * - r25
     - 9545ed5
     - ``SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna,
       levels``, ``frozen`` 4 of 4, ``record`` 19 of 19 against run r24's
       rows
     - 0 of 7 failed; final DEF equal to run r24's
   * - r25, release bars
     - 965de6c
     - ``SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna,
       levels``, ``frozen`` 4 of 4, ``goals`` 4 of 4, ``faults`` 2 of 2,
       ``record`` 19 of 19
     - layouts rebuilt from a clean checkout, final DEFs unchanged

Run r25 was one ``make signoff`` from a clean checkout of commit 9545ed5.
It rebuilt the three releases' layouts unchanged and ended with ``SIGNOFF
PASS cqw-spares: 32 passed``, ``SIGNOFF PASS cqw-hysteresis: 31 passed``
and ``SIGNOFF PASS cqw: 30 passed``, with each release's own checks
passed, in a wall time of 2 h 38 min. The release bars of run r25 were
lost to a machine shutdown on that checkout and ran again on the same
layouts rebuilt from a clean checkout of commit 965de6c (run r25's record,
section 4).

.. image:: ../runs/r24_final.png
   :width: 100%

The picture shows the routed layout of release 2.0 from run r24, with the
spare groups in navy.

3.3 Targets and Results
-----------------------

The following table gives release 2.0's targets against the figures of run
r24 (final layout built from commit 9a964a8) unless the source says
otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Measured
     - Source
   * - Ports, pin shapes, pin order, outline
     - release 1.0's
     - equal; LEF and pin-order tables equal release 1.0's
     - sign-off frozen; ``make spares-views-same``
   * - Spares
     - from the netlist's cell types, LVT
     - 101 groups of 49: 4,747 gates and 202 scan flip-flops (163 on
       ``clk``, 39 on ``ctl_clk``), 717 tie cells; 608.6 um2, 0.80% of the
       core
     - own check spares; ``doc/spare_mix.rst``
   * - Reach of a whole group from every logic cell
     - at most 25 um
     - 24.56 um
     - own check spares
   * - Release 1.1's patch near the control unit
     - fits within 25 um
     - 59 of 59 cells mapped, longest new net 87.3 um
     - ``make spare-map``
   * - Placement utilization
     - 52% +- 3
     - 52.9% (release 1.0: 52.5%), 56.8% final
     - own check utilization
   * - Scan, eight chains
     - every chain flushes; balanced within one flip-flop
     - 8 of 8 flush, 18,760 flip-flops, 2,345 on each chain
     - own check scan_flush; ``make spares-check-scan``
   * - Global-route overflow
     - none
     - 47 gcell edges one track over after repair (50 first), all with
       free tracks; detailed route 0 violations
     - run r23, section 4 (open)
   * - Clock skew of ``clk``, port registers, SS / TT / FF
     - within 62.5 ps of the mean
     - 57.0 / 46.2 / 39.5 ps
     - sign-off clocks
   * - SLVT share
     - at most 25% of cells
     - 2.2% of 123,505
     - own check vt_share
   * - Control outputs after each reset
     - none unknown
     - 0 of 16 over 4 resets
     - own check reset_xcheck
   * - Bench, regression
     - as release 1.1
     - every release 1.1 run passes; 240 of 240 runs at seeds 1 to 20
     - sign-off bench; ``make regress`` (runs r22 and r24)
   * - Timing model of the block
     - within 5% or 10 ps of flat timing
     - 0.87 ps at most over 72 ports
     - ``make spares-views-compare``
   * - Setup at SS with 5% OCV, func
     - slack at least 0
     - +27.9 ps (flow's own figure +32.1 ps)
     - sign-off slack
   * - Hold, func and shift, SS / TT / FF
     - slack at least 0
     - +20.9 / +9.3 / +3.2 ps
     - sign-off slack
   * - Slew
     - at most 320 ps
     - 281.5 ps at worst, at SS
     - sign-off electrical
   * - Static IR drop VDD / VSS / sensor supply
     - at most 2.5% / 2.5% / 2%
     - 1.53% / 1.27% / 0.05%
     - sign-off ir; own check sensor_drop
   * - DRC / LVS / router
     - clean
     - clean / clean / 0 violations
     - sign-off drc, lvs, routing
   * - Power at SS on the workload
     - reported
     - 135.4 mW
     - sign-off power

3.4 Views
---------

``make spares-views``, ``make spares-views-same`` and ``make
spares-views-compare`` build release 2.0's views from the final layout in
``build/cqw-spares/views``. Its LEF equals release 1.0's pin by pin, its
pin order gives the Chip Integration notes' tables (section 4.4) exactly,
and the slow timing model agrees with flat timing within 0.87 ps over 72
sampled ports (run r24).

3.5 Closed and Open
-------------------

Release 2.0 closed the flow with release 1.0's pins placed from its final
DEF, the spare stage, the spare check with its bad input, the dry mapping
of release 1.1's patch, the closure stage of two rounds, the whole
sign-off with its record rows (run r24), the views with LEF and pin order
equal to release 1.0's, and review findings S1, S2 and S4.

Two items were closed in run r25.

* The clean-checkout ``make signoff`` of run r24 had not run through as one
  command, because ``--record`` and ``--release`` cannot share a run and
  two sign-offs side by side ran out of memory. In its present form, with
  the sign-offs one at a time on ten cores, one run from a clean checkout
  of commit 9545ed5 passed every release in 2 h 38 min (review finding
  S3).
* Until run r25 the own clock-tree check timed every clock net without its
  wire. In its ``extract`` mode the extraction reached the timer only
  through a written and re-read SPEF, which the check did not write, so it
  read clock arrivals about 30% below sign-off's (mean ``clk`` arrival
  348.6 ps at SS on release 2.0's layout in run r24). The check now writes
  and reads back that SPEF. On run r25's layouts, byte for byte those of
  runs r16, r21 and r24, it reads a mean ``clk`` arrival at SS of 490.0,
  490.3 and 503.0 ps and a port-register spread of 36.5, 39.8 and 55.7 ps
  (limit 62.5) for releases 1.0, 1.1 and 2.0, all passing. The Chip
  Integration notes' insertion delays now come from the corrected check.
  Before run r25 they stated 361.2 ps for ``clk`` at SS.

The following items of release 2.0 stay open.

* The flow's closure stage reads the port budgets' reference pin from the
  two corners of its session, and sign-off reads it from each corner
  alone. On run r24's layout the flow's setup figure was 4.2 ps above
  sign-off's, inside the stage's 30 ps margin.
* Hold at FF is +3.2 ps at one SRAM data input, the least margin of any
  check.
* Global routing ends with 47 gcell edges one track over their adjusted
  capacity, all at the staging pin channels, against a target of none.
  Sign-off judges no global-route figure, so the item stands here and in
  run r23's record, section 4, not in ``signoff/pending``. Ten settings
  were tried. The cause is the channels' width, which the outline and
  pins fix.
* The control unit's registers spread over most of the strip's west half,
  so the floor alone meets the patch-size requirement near them. The
  region is taken as the box from the 10th to the 90th percentile of their
  places, a choice of the planner.
* The 39 spare flip-flops on ``ctl_clk`` add a fifth to that tree's sinks.
* The dry mapping's longest join (170.2 um) bounds the wire to the
  register behind a released net. Of 67 such nets, 21 end at gates that
  release 2.0 names otherwise and are not counted.
* Release 2.0 keeps erratum B2. The planned fix, a flip-flop beside each
  port gate, needs a flip-flop with an asynchronous input, which the spare
  groups do not hold (their flip-flops are the design's scan kind). It
  cannot be made in release 2.0's metal layers and waits for new base
  layers, so release 2.0's function is release 1.1's.
* ``make signoff`` leaves most cores idle while each release's own checks
  run after its sign-off (26 of its 158 minutes in run r25).

4. Release 2.1
==============

Release 2.1 fixes the control request path in release 2.0's metal layers.
Erratum B3 is fixed by a mark in the core's register unit (``cqw_regs``)
that drops the response of an access whose request a control reset has
withdrawn, and erratum B4 by holding the release unit's issue enable while
a queue command is pending. Both are made with six spare cells and wires
only, on release 2.0's base layers (Cupid-CQW Specification, section 12).

4.1 Configuration and Layout Flow
---------------------------------

The following table gives the inputs of release 2.1.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Sign-off configuration
     - ``signoff/cqw-command.toml``
   * - Design description
     - ``designs/cqw-command.json``
   * - Patches of the RTL and bench
     - ``eco/hysteresis/``, then ``eco/command/`` (``rtl.patch`` for B3,
       ``rtl_issue.patch`` for B4, ``tb.patch``)
   * - Layout flow
     - ``flow/command.mk``, ``flow/command_eco.tcl``,
       ``flow/command_finish.tcl``, with release 1.1's held-net route
       (``flow/hysteresis_route.tcl``, ``flow/hysteresis_load.tcl``,
       ``scripts/eco_hold_nets.py``)

``make command-src`` builds the patched copy of the sources in
``build/cqw-command``, and ``make command-base-src`` release 2.0's function
with release 2.1's bench alone, the copy on which the new bench runs must
fail. ``make command-synth`` synthesizes the patched RTL. ``make
command-patch`` derives the patch against release 2.0's final netlist with
the spares left out, B3's cones copied and B4's fix as one joined AND2, and
``make command-map`` maps each new cell onto the free spare of its own type
nearest to the pins that it joins (run r27). ``make command-eco`` then
connects the spares on release 2.0's final database, ties the inputs of the
one released gate that the patch sweeps, routes the 19 touched nets alone
with every other net held, and writes ``9_eco.def``, ``9_eco.v`` and the
timing of every touched net at SS and FF. ``make command-gds``, ``make
command-views`` and ``make command-picture`` follow.

The configuration's ``[frozen]`` table keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``base_layers`` and ``clock_tree``, with the
wires and vias of M8, V8 and M9, from release 2.0's final DEF. Its goals
hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 38, twice the dry
mapping's 19 nets.

.. figure:: ../runs/r28_eco_region.png
   :width: 600px

   Release 2.1's ECO region, run r28: the six spares taken, the swept gate
   and the joined OA21 ringed in red.

4.2 Fix of Erratum B3
---------------------

The register unit raises ``crsp_valid`` at the end of every core access
(``finish``) and drops it once ``creq_valid`` is low. A control reset
clears ``creq_valid`` and the control unit's ``access_active``, but a queue
command or slot query already running in the core runs to its end. The
mark ``access_cut`` is set from the cycle after the request falls until
the access finishes, and ``crsp_valid`` does not rise at a ``finish`` while
the mark is set or ``creq_valid`` is low. Finishing clears the mark ahead
of setting it, so that it never outlives its access (Cupid-CQW Design
Review, finding D4):

* ``access_cut`` next is ``access_active & ~finish & (access_cut |
  ~creq_valid)``.
* ``crsp_valid`` rises at ``finish`` only with ``creq_valid & ~access_cut``.

Bench run cut_access holds a slot query at its age limit with back-to-back
write responses, cuts it with a four-edge control reset that falls 0 to 3
edges after the query reaches the core, and checks the next access in the
first legal cycle (finding D2); further cases cut commands held by traffic
with longer resets and put an ``EVT_INDEX`` write next. On release 2.0's
RTL 703 of its 2,427 cases fail, and on release 2.1's none (run r26). The
sign-off configuration plants the fix taken out alone and the mark's set
winning over its clear (finding D4); cut_access catches both. To keep the
bench at twelve runs, release 2.1's cut_access also performs the
control-reset run's cases and command_wait the control run's, and release
2.1's description lists neither of those runs on its own.

4.3 Fix of Erratum B4
---------------------

The release unit (``cqw_release``) starts a pending queue command only in
a cycle with no release in ``store_fields``, ``context0`` to ``context2``
or ``writeback``. Each release blocks five cycles, so at any release
spacing of five cycles or less a command, and every control access behind
it, waits as long as the traffic lasts. In release 2.1 a pending command
holds ``issue_open`` low, so the command enters within 8 cycles and a
release ready meanwhile waits at most 8 cycles more (Cupid-CQW Interface
Definition, sections 4.7 and 6.3).

The fix as derived copies the driver of every register whose next state
changes (68 pins, 122 gates, 339 nets), and three of its cell types are
not among the spares (finding D1). The fix needs only one gate: an AND2
of the complement of ``read1_valid`` and the QN of ``command_pending`` at
the B input of the OA21 that drives ``issue_open``. It maps onto
``spare_g056_AND2x2_1``, 16.4 um from that gate, and its paths have +598
ps of setup at SS and +33 ps of hold at FF (run r27).

Bench run command_wait issues arm, enable and read-context commands during
one-beat traffic at five loads. On release 2.0 a command waited up to
2,124 cycles at one message per 3 to 5 cycles, and 20 at one per 6; on
release 2.1 it takes at most 26 cycles at every load, 18 when idle, and
the run fails above 26 (``+command_bound=26``). A release that overlaps a
command took at most 17 cycles under the conditions of the Interface
Definition's section 4.7 (run r26). The fix taken out alone is planted as a
``[[fault]]`` and caught by command_wait.

4.4 Sign-off
------------

Release 2.1's whole sign-off of commit 581c1c6's sources, with
``--record``, ended ``SIGNOFF PASS cqw-command: 31 passed; not applicable:
antenna, levels, record`` and wrote its 30 figures to the run record (run
r28). Its own checks passed, 0 of 9 failed: the six of every release, the
spare check with the six spares taken, the floorplan check on the routed
layout, and the chains flip-flop by flip-flop against release 2.0's. Its
final DEF's sha256 begins 5e5e730d. The following table gives its targets
against its figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Measured
     - Source
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
     - sign-off frozen, goals
   * - Nets rerouted
     - at most 38
     - 20
     - sign-off frozen, goals
   * - Ports, pin shapes, pin order, outline, base layers, clock tree, M8,
       V8 and M9
     - release 2.0's
     - 0 changes in each of the nine items
     - sign-off frozen
   * - Setup at SS / hold at SS, TT, FF
     - slack at least 0
     - +27.6 ps / +20.9, +9.3, +3.2 ps
     - sign-off slack
   * - Planted faults (hysteresis compare and decode, B3's fix out, B3's
       mark order, B4's fix out)
     - each caught
     - 5 of 5
     - sign-off faults
   * - Queue command under any release traffic
     - at most 26 cycles
     - 26
     - bench (command_wait)
   * - Timing model of the block
     - within 5% or 10 ps of flat timing
     - 0.87 ps at most over 72 ports
     - ``make command-views-compare``

Its views pass ``make command-views-same``: the LEF equals release 1.0's
pin by pin, and the pin order gives the integration notes' tables. In run
r28's clean-checkout ``make signoff`` of commit 47b1882, release 2.1's ECO
rebuilt to the same final DEF and passed its release bars (``SIGNOFF PASS
cqw-command: 32 passed``, ``record`` 32 of 32) and its own checks again.

4.5 Open Items
--------------

Release 2.1 changes the metal layers only, so erratum B2 stays.

* The equivalence checker gives no answer on the ECO netlist (``make
  command-equiv``): with release 2.0's or release 2.1's synthesis stages as
  hints, with the resets named, and with the unused spares taken out of a
  copy, it finds no relation between the registers. It proves release
  2.0's final netlist equal to its RTL in under a minute, and sign-off's
  ``equiv`` check proves release 2.1's ECO netlist.
* Hold at FF stays +3.2 ps at release 2.0's SRAM data input.
* Groups 046, 050 and 056 are no longer whole, so the worst reach from a
  logic cell to a whole group is 27.90 um against 24.56 before.
* Two of thirteen mutants of the new RTL survive the bench (``make
  command-mutants``): the request term of the kept response and the
  mark's reset value. Both are unseen at the ports under the interface
  definition's reset rules, which was argued from the RTL and not proved
  (run r28).
* Nothing else: run r28's clean-checkout ``make signoff`` passed release
  2.1's release bars and every release's sign-off and own checks.

5. Release 3.0
==============

Release 3.0 fixes errata B5, B6 and B7 at the ports in a new layout made
with release 2.0's flow, scripts and settings, spare groups included
(Cupid-CQW Specification, section 13). B6's fix adds a 134-entry record of
write order that the spares cannot hold, so the release is not a metal
change.

* Erratum B5. A slot whose credit waits reads released (``S_STATUS`` 3) to
  every check until its credit transfer: a payload write to it is code 1
  and a completion code 2, and it is credited once.
* Erratum B6. Payload writes of any mix of lengths 1 to 64 are taken at one
  beat per cycle with ``m_axi_awready`` and ``m_axi_wready`` high, and
  release writes keep their turn on the AW channel beside a payload
  stream.
* Erratum B7. A completion whose stored queue or arm field is
  uncorrectable is written to its own queue at that queue's producer
  index, and no other queue changes.

5.1 Configuration and Layout Flow
---------------------------------

The following table gives the inputs of release 3.0.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Sign-off configuration
     - ``signoff/cqw-errata.toml``
   * - Design description
     - ``designs/cqw-errata.json``
   * - Patches of the RTL and bench
     - ``eco/hysteresis/``, ``eco/command/``, then ``eco/errata/``
       (``rtl_credit.patch`` for B5, ``rtl_queue.patch`` for B7,
       ``rtl_rate.patch`` for B6, ``tb.patch``)
   * - Layout flow
     - ``flow/errata.mk`` with the template of ``flow/spares.mk``, release
       2.0's scripts and settings

``make errata-src`` builds the patched copy of the sources in
``build/cqw-errata``, and ``make errata-gds`` every stage to the GDS with
eight threads. The configuration's ``[frozen]`` table keeps ``ports``,
``pins``, ``pin_order`` and ``outline`` from release 2.0's final DEF, which
release 2.1 kept. Its faults take out each of the three fixes alone
(``credit_transfer``, ``order_depth``, ``queue_copy``) and the hold of
payload AWs while a release write waits (``release_share``), beside the
five of release 2.1.

.. figure:: ../runs/r31_final.png
   :width: 600px

   Routed layout of release 3.0, run r31.

5.2 Tests of the Errata
-----------------------

The bench keeps its twelve runs, and the new cases are parts of three of
them, each of which ``+part=NAME`` runs alone.

.. list-table::
   :header-rows: 1

   * - Run, part
     - Cases
   * - ``errors``, ``credit_wait``
     - Fourteen cases with ``crd_ready`` held low: a payload write (nine
       cases) or a completion to another queue with ``cpl_arm`` 1 (four)
       on the waiting slot, from 2 cycles before ``crd_valid`` rises to 150
       cycles into the wait, on slots 0, 511, 461 and others, and three
       slots waiting at once. The error code, ``ERR_LOG``, ``S_STATUS``,
       the single credit and the slot's next message are checked.
   * - ``errors``, ``field_error``
     - Double flips at ``ECC_INJECT`` positions 576, 578, 580 (with an
       event), 582 and 584, and at 512 queues two more on queues 300 and
       341. The completion is written at its queue's index with its entry,
       the next completion follows, and every queue that the flipped bits
       could name keeps its context, index and flags.
   * - ``stress``, ``payload_rate``
     - Payload writes alone after the random traffic: a 64-beat write then
       twelve one-beat writes, runs of 9 to 40 one-beat writes behind each
       64-beat write, and random lengths 1 to 64, each over 3,000 beats,
       with ``pay_ready`` and W checked on every cycle.
   * - ``stress``, ``release_share``
     - One-beat payload writes offered on every cycle with ``m_axi_wready``
       high half the time, so staging stays full, and sixteen completions
       without payload to four queues. Each completion must reach AW
       within 134 + 15 + 2 x 16 = 181 W beats of its acceptance: the
       write-order record, the release latency, and one release and one
       payload write for each earlier completion.
   * - ``cases``, ``promotion``
     - Four queues each hold a head and an unlinked tail on even slots.
       The heads drain 3 or 4, 2 and 2 cycles apart while two completions
       to idle queues append beside them, so the even message-state bank
       has no free cycle and three promotions wait. The closes are swept
       over 13 offsets and every pair moves to the next queue each round,
       so a lost promotion writes a completion to the previous queue's
       ring.

``make errata-bench-base`` runs the three parts on release 2.1's RTL with
release 3.0's bench, at 128 and 512 queues, and requires each to fail. On
release 2.1 the credit part issued the write to slot 461 and logged code 5
(``ERR_LOG`` 0x81CD0005), the rate part took a beat in 3,040 of 5,359
offered cycles, and the field part wrote slot 364's completion to host
address 0 and moved queue 86's index. ``make errata-bench`` and ``make
errata-bench-512`` run every run of release 3.0 at 128 and 512 queues. The
bench reads the core's ``NUM_QUEUES`` from ``PARAM``, and command_wait's
check of a refused queue number runs only below 512.

5.3 Sign-off
------------

Release 3.0's whole sign-off of commit 29cd10b's sources, with
``--record``, ended ``SIGNOFF PASS cqw-errata: 31 passed; not applicable:
antenna, levels, record`` and wrote its 30 figures to the run record (run
r31). Its own checks passed, 0 of 7 failed: the six of every release and
the spare check (98 groups, worst reach 24.53 um). The following table
gives its targets against its figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Measured
     - Source
   * - Ports, pin shapes, pin order, outline
     - release 2.0's
     - 0 changes in each of the four items
     - sign-off frozen
   * - Setup at SS / hold at SS, TT, FF
     - slack at least 0
     - +36.2 ps / +23.9, +13.7, +7.5 ps
     - sign-off slack
   * - Utilization at placement
     - 52% +- 3
     - 53.5%
     - own check utilization
   * - Planted faults (releases 1.1 and 2.1's five, each of B5 to B7's
       fixes out, the hold of payload AWs out)
     - each caught
     - 9 of 9
     - sign-off faults
   * - Payload writes of lengths 1 to 64
     - one beat per cycle
     - every offered beat taken, W busy every cycle
     - bench (stress, payload_rate)
   * - Completion writes beside a payload stream
     - AW within 181 W beats of acceptance
     - 148
     - bench (stress, release_share)
   * - Sustained rate, release latency, queue command
     - 3,000 cycles, 15, 26
     - 3,000, 14, 26
     - bench
   * - Timing model of the block
     - within 5% or 10 ps of flat timing
     - 0.81 ps at most over 72 ports
     - ``make errata-views-compare``

The bench's twelve runs took 37 s under sign-off, inside the 40 s of the
Cupid-CQW Specification, section 9.1. Release 3.0's LEF equals release
2.0's (1,974 pins) and the pin order of its final DEF passes the check
against the integration notes' tables. In run r32, ``make signoff`` from
a clean checkout of commit ef1f02e rebuilt the same final DEF, passed the
regression (1,200 of 1,200), the release bars (``SIGNOFF PASS cqw-errata:
32 passed``, ``record`` 32 of 32) and its own checks. Its mutant check,
with the bench's case that fills the third promotion register, caught 18
of 20 control mutants (90%), and the twelve runs took 39.6 s under
sign-off.

5.4 Open Items
--------------

* Erratum B2 stays: its fix is not among the errata that release 3.0
  takes.
* The case that fills the order unit's third promotion register (cases,
  ``promotion``) fills it in only 2 of its 26 rounds. A change of release
  latency, close latency or the bridge's timing could move the window
  without any failure, and the bench cannot see the register. A fourth
  waiting promotion is held impossible by an argument over the bank
  cycles and an assertion, not by a proof.
* Sign-off's control mutants 101 and 104 survive. ``make
  errata-mutant-proofs`` proves both equivalent on release 3.0's counters
  and order unit, with the assumptions of release 1.0's proofs and one
  more, read from the RTL and not proved: an append to an empty list never
  names a slot that still has a live link.
* The limit of ``release_share``, 134 + 15 + 2 x 16 = 181 W beats, takes
  15 cycles for the release latency and counts the 134 writes of the
  write-order record, as the part's own comment does. Beside the part's
  payload stream the close can wait up to 19 cycles more to enter the
  count pipelines (Cupid-CQW Interface Definition, section 4.7), and a W
  beat can be taken in each of them. The beat waiting in the W output
  register at the completion's acceptance is not counted either (section
  4.3). The limit is therefore not a proved bound on a correct design.
  The part's worst is 148 beats (run r31).
* ``S_STATUS`` can read 3 for up to two cycles after a slot's credit
  transfer, because a query reads the state through the count pipeline
  with the credits of the last two cycles.
* After a reset or a pause, W idles while the first long write arrives
  behind too little backlog (up to about 68 cycles), since a payload AW
  leaves only after the write's last beat.
* Cases 4 to 6 and 12 of ``credit_wait``, the random-length pattern of
  ``payload_rate``, and the parts ``release_share`` and ``promotion``
  pass on release 2.1: they guard the fixes rather than show release
  2.1's faults. The planted fault ``release_share`` and sign-off's mutant
  97 are seen to fail the last two. The position of the
  sweep around ``crd_valid`` is printed and not asserted, double flips of
  the closed bit (586) are not tested, and the rate check ends at the last
  payload beat.

6. Open Items of Every Release
==============================

The following items stand beside every release.

* Global routing of release 1.0 ends above the adjusted capacity on 135
  gcell edges, mostly at the pin channels of the second and third staging
  columns. Detailed routing resolves them (run r11). Run r23 read the cause
  from the congestion map and tried ten settings on release 2.0 (run r23's
  record, section 4).
* Erratum B2: a core or control reset held for fewer than four edges of
  its clock lets the domain's outputs show their values from before the
  reset between its release and the registers' reset, and what is
  accepted then is dropped. The Cupid-CQW Interface Definition now
  requires an assertion of four edges. The bench run ``reset_pulse`` shows
  the fault and fails on every release. It is not among the default runs.
  A fix through one gate beside the synchronizers missed the reset port's
  pin-to-pin budget by 193 ps (run r23) and was withdrawn.
* The sign-off's mutant check counts two survivors, because its own proof
  is undecided. ``make mutant-proofs`` proves both equivalent on their
  units (run r17). Two of the assumptions listed in run r17's record were
  read from the RTL, not proved.
* The SRAMs have typical views only, so their paths are estimates at SS
  and FF.

The following weaknesses remain in the bench.

* Erratum B3 on releases 1.0 to 2.0: a core access that follows a short
  control reset while an access cut by that reset still runs in the core
  takes that access's response. Release 2.1's bench run cut_access shows
  it on release 2.0's RTL (run r26), and release 2.1 fixes it (section
  4.2).
* Erratum B4 on releases 1.0 to 2.0: a queue command waits as long as
  releases come five cycles apart or closer, and software on those
  releases must keep releases at least six cycles apart while a command is
  outstanding (Cupid-CQW Interface Definition, section 6.3). Release 2.1
  fixes it (section 4.3).
* Errata B5 to B7 on releases 1.0 to 2.1: a slot whose credit waits
  reads idle, short payload writes behind a long one cut the host port's
  rate, and an uncorrectable queue field sends a completion to another
  queue. Release 3.0's bench shows each on release 2.1's RTL, and release
  3.0 fixes them (section 5).
* The bench's wait for traffic before a reset is bounded at 1,792 cycles,
  a figure that is not derived. A run that reaches it fails. The longest
  wait at seeds 1 to 20 was 647 cycles on release 2.1, and on release 3.0
  run cut_access reaches it at seeds 6 and 10 (section 5.4).
* The regression runs in the simulator of the default runs. Verilator ran
  seven runs at seed 1.

7. Sign-off and Continuous Integration
======================================

7.1 Sign-off
------------

``make signoff`` builds release 3.0 and release 2.0 from a clean checkout
with eight threads each, side by side with the seed regression at seeds 1
to 20 on the five releases' descriptions, and checks that release 2.0's
final DEF equals run r24's, since it is release 3.0's frozen reference. It
then runs release 3.0's whole ``signoff`` run with ten cores
(``SIGNOFF_JOBS``) and its own checks. Logs are written to
``build/signoff``. ``ERRATA_SIGNOFF_ARGS`` passes options such as
``--record`` or ``--release`` to the sign-off run. From a clean checkout
of commit ef1f02e it took 1 h 17 min 1 s in run r32: both layouts rebuilt
as in runs r31 and r24, the regression passed 1,200 of 1,200 runs, and
release 3.0 ended ``SIGNOFF PASS`` under its release bars with its own
checks passed.

Releases 1.0 to 2.1 are built and signed off by ``make signoff`` at commit
ba20800, which took 2 h 54 min 57 s from a clean checkout in run r28, every
release ending ``SIGNOFF PASS`` with its own checks passed. The ECO flows of
releases 1.1 and 2.1 (``flow/hysteresis.mk``, ``flow/command.mk`` and their
scripts) stay in the tree for that commit and are not included by the
Makefile.

7.2 Continuous Integration
--------------------------

``make ci`` runs the bench with its design rules, coverage and mutants
under ``signoff`` on release 1.0's RTL, the benches of releases 1.1, 2.0,
2.1 and 3.0 on their patched sources, release 3.0's flow through the spare
stage and the stitched chains with its checks, the spare check and its
rejection of a bad input, the equivalence of that netlist with the patched
RTL and the early constraint check, every bench run at seeds 1 to 5 on the
five releases' descriptions, the floorplan check's and the pin-order
generator's rejection of their bad inputs, and the proofs of the
surviving mutants on release 1.0's and release 3.0's RTL with their
rejection of bad inputs. ``make signoff`` runs ``make regress`` at seeds 1
to 20 instead. CI's thirteen steps passed in 14 min 21 s in a rehearsal
with an empty HOME on a clean checkout of commit 5988d8b, beside run r32's
sign-off on ten cores.

7.3 Make Targets of Each Release
--------------------------------

The following table gives the targets that build and check one release.
The targets of releases 1.1 and 2.1 other than their patched sources run
at commit ba20800.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make place``
     - release 1.0: synthesis, floorplan, grid, scan and placement in
       ``build/cqw``
   * - ``make check-floorplan``
     - the floorplan and scan check on the placed design
   * - ``make gds``
     - release 1.0: clock trees, routing, fill, the ECO stage on the
       routed layout, the final DEF and the GDS
   * - ``make eco-src``, ``make eco``, ``make eco-gds``
     - release 1.1: the patched copy of the sources from
       ``eco/hysteresis``, then its synthesis, patch, plan and ECO stage
       on release 1.0's final database, in ``build/cqw-hysteresis``
   * - ``make eco-equiv``, ``make eco-check-scan``
     - the ECO netlist against the patched RTL, and the chains of its DEF
   * - ``make spares-final``, ``make spares-gds``
     - release 2.0: its patched sources, synthesis, floorplan with release
       1.0's pins, spare stage and the later stages, in
       ``build/cqw-spares``
   * - ``make signoff-spares``, ``make spares-own-checks``
     - release 2.0's whole sign-off, its own checks and the spare check
   * - ``make spare-map``, ``make spare-mix``
     - release 1.1's patch mapped onto the spares near the control unit (at
       commit ba20800); the table of the netlist's cell types beside the
       group's mix
   * - ``make command-src``, ``make command-base-src``
     - release 2.1: the patched copy of the sources, and release 2.0's
       function with release 2.1's bench alone
   * - ``make command-synth``, ``make command-patch``, ``make command-map``
     - release 2.1: synthesis of the patched RTL, the patch against
       release 2.0's final netlist, its mapping onto the spares
   * - ``make command-eco``, ``make command-gds``, ``make command-picture``
     - release 2.1: the metal ECO on release 2.0's final database, in
       ``build/cqw-command``, its GDS and pictures
   * - ``make command-trial``, ``make command-trial-map``
     - erratum B4's fix alone on release 2.0, derived and joined, and both
       forms mapped dry (run r27)
   * - ``make signoff-command``, ``make command-own-checks``
     - release 2.1's whole sign-off, and its own checks with the spares
       taken, the floorplan check and the chains against release 2.0's
   * - ``make command-equiv``, ``make command-spares-check-bad``
     - the ECO netlist against the patched RTL in the equivalence checker;
       the spare and chain checks on their bad inputs
   * - ``make command-views``, ``make command-views-compare``
     - release 2.1's hand-off views, and its slow model against flat timing
   * - ``make errata-src``, ``make errata-gds``, ``make errata-picture``
     - release 3.0: its patched sources, every stage to the GDS in
       ``build/cqw-errata``, and the layout picture
   * - ``make signoff-errata``, ``make errata-own-checks``
     - release 3.0's whole sign-off, its own checks and the spare check
   * - ``make errata-ci-flow``, ``make errata-equiv``, ``make errata-early``
     - release 3.0's flow through the spare stage with its checks, the
       netlist after that stage against the patched RTL, the early check
   * - ``make errata-bench``, ``make errata-bench-512``, ``make
       errata-bench-base``
     - release 3.0's bench at 128 and 512 queues, and its parts for
       errata B5 to B7 on release 2.1's RTL, where each must fail
   * - ``make errata-mutant-proofs``, ``make errata-mutant-proofs-bad``
     - the proofs of the surviving control mutants on release 3.0's RTL,
       and their bad inputs, where each must fail
   * - ``make errata-views``, ``make errata-views-compare``, ``make
       errata-views-same``
     - release 3.0's hand-off views, its slow model against flat timing,
       and its LEF and pin order against release 1.0's
   * - ``make views``
     - hand-off views of releases 1.0, 2.0 and 3.0: GDS, LEF, Liberty and
       SPEF per corner, netlist, SDC per mode; the LEF and pin order of
       releases 2.0 and 3.0 compared with release 1.0's
   * - ``make views-compare``
     - the slow timing model against flat timing of each routed block,
       releases 1.0, 2.0 and 3.0
   * - ``make pin-order``
     - ``doc/pin_order.rst`` from the final DEF
