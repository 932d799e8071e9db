==========================================================================
r24: Release 2.0 Closure and the Clean-Checkout Sign-off of Three Releases
==========================================================================

1. Run
======

Run r24 has two parts.

* The closure work on release 2.0: the three near misses of run r23 were
  traced to their causes, the closure stage of release 2.0's flow
  (``flow/spares_closure.tcl``) was changed and run twice, and sign-off's
  ``parasitics``, ``slack``, ``clocks`` and ``electrical`` checks
  (``signoff run ... --only``) judged the layout that release 2.0's flow
  built with eight threads on commit 0b28513 (section 3).
* ``make signoff`` from a clean checkout of commit 9a964a8, with
  ``SPARES_SIGNOFF_ARGS="--record --release"``, built all three releases:
  release 2.0 on one side with eight threads, and the seed regression,
  release 1.0 and release 1.1's ECO one after the other on the other side
  with six. Its sign-offs stopped twice, and they were finished one by one
  in the same checkout (sections 4 to 7). A first start on commit 7ff3862, at
  seven threads a side, was stopped after five minutes: releases 1.0 and
  1.1 were built with six threads in run r21 and release 2.0 with eight in
  runs r23 and r24, and a layout repeats exactly only at a fixed count, so
  commit 9a964a8 gives each side its count.


2. Causes of Run r23's Three Misses
===================================

Setup, -1.6 ps at SS on ``m_axi_wready`` to ``u_host_port.m_axi_wdata[57]``
with the flow at +16.4 ps. The port delays count from one register's clock
pin, the one that ``at_mean_arrival`` finds nearest the clock's mean
arrival when the constraints are read. Sign-off reads them per corner on
its extracted wires and chose ``u_payload.gen_output[3].beat[344]`` (514.4
ps at SS with the late derate); the flow read them once, at the start of
the session, before extraction, when the placement's wire estimate gave
the arrivals, and chose ``u_cstore.capture_entry[101]`` (500.7 ps). The
input budgets of the north side differed by 13.7 ps. The flow's timer with
sign-off's SS parasitics read -2.95 ps on the same path, so the extraction
itself was not the cause. Two closure rounds on nearly the same layout,
each reading the constraints before extraction, differed by 43 ps at their
start (+32.1 ps after the first, -11.2 ps at the start of the second).

Port skew, 62.9 ps against 62.5 at ``u_payload.write_beat[321]``. The
latest port registers at SS all hang on BUFx8 leaves of the gated trees of
``u_payload.u_write_gate`` and ``u_host_port.u_w_gate``, whose ICGx1 gates
drive their trees' roots with a 53 ps edge; the latest leaf drives 19
registers over a wire that adds 9.9 ps to the farthest. With sign-off's
parasitics, sizing those leaves to BUFx12 moved the latest register 4.1 ps
nearer the mean, sizing the gates to ICGx2 another 2 to 4 ps, and BUFx16f
leaves or larger gates gained no more.

Slew, 339 ps against 320 at ``load_slew70582/A``. The wire from
``load_slew66659`` (BUFx12f) to ``load_slew70582``, both in the row at
y = 103.7 um in the second staging pin channel, 47 um apart, is routed over
288 um: west along M6 to x = 101 um, down M7 to the channel mouth at y = 47
um, east along M6 and up M7 again, round the full horizontal tracks of the
channel. At the ECO stage's layout four more two-pin nets of the same buffer
chains were routed 204 to 255 um for 43 to 49 um. A stronger driver cannot
mend a wire whose own resistance sets the edge.

3. Closure Stage, Changed
=========================

``flow/spares_closure.tcl`` now runs twice (``7_closure`` on the ECO
stage's layout, ``7_closure2`` on the first round's), and each round:

* reads the constraints again after extraction, so that the port budgets'
  reference pin is chosen on the extracted wires, as sign-off chooses it;
* sizes the drivers of slew misses to BUFx12f as before, and splits each
  two-pin net over the slew limit whose routed wire is at least three times
  the distance of its pins and at least 100 um long with a BUFx12f halfway
  along the routed path; ``scripts/route_midpoint.py`` reads that path
  from the stage's DEF (the tree's longest path, split where a point lies
  on a segment) and stops on a net that it cannot read;
* sizes the leaf buffer of every port register more than 42 ps after its
  clock's mean arrival at SS (the flow's extraction, with the late derate)
  to BUFx12, and an ICGx1 above it to ICGx2;
* repairs setup with a margin of 30 ps where the worst slack is under it
  (15 ps before), and hold where a path misses its margin;
* routes again only the nets of new, resized or moved cells; a cell that
  changed only its threshold flavour (same footprint and pins) keeps its
  wires.

The flow's own figures with eight threads, at SS for setup and FF for
hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - ECO stage on the routed layout
     - +3.97
     - +5.59
     - 5 slew drivers on the extracted wires
   * - first closure round, read again after extraction
     - +28.85
     - +5.72
     - 5 detoured nets split (routed 204 to 288 um for 43 to 58 um), 37
       leaves to BUFx12, 3 gates to ICGx2, 423 endpoints repaired to the
       margin, 140 cells resized, 51 changed flavour only, 347 nets routed
       again; router 0 violations
   * - second closure round
     - +32.10
     - +5.74
     - 2 endpoints repaired, 5 cells resized, 10 nets routed again; router
       0 violations; no slew miss
   * - final
     - +32.10
     - +5.74
     - utilization 56.8%

A first version of the changed stage, which still read the constraints
before extraction and re-routed the nets of every resized cell, ended its
second round at +6.3 ps in the flow; sign-off read +34.7 ps at SS on that
layout. With the constraints read after extraction the flow's figure and
sign-off's lie within 4.2 ps (+32.1 against +27.9).

Sign-off's checks on the eight-thread layout of commit 0b28513 (``signoff
run signoff/cqw-spares.toml -D layout=... --only
parasitics,slack,clocks,electrical``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  slack        39 of 40 items passed
           fail pending/setup/func/SS: nothing fails under the pending row cqw-spares:slack:setup/func/SS: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row cqw-spares:electrical:slew/*: remove the row

Both failures are the pending rows of run r23, under which nothing failed
any more; the rows were removed (commit 7ff3862). The ``clocks`` check of
that run was stopped before it ended, to free the cores for the clean run;
with sign-off's SS parasitics of that run the flow's timer put the latest
port register of ``clk`` 57.0 ps after the mean of all its registers,
against 63.5 ps on run r23's layout, where sign-off had read 62.9. Sign-off
read 57.0 ps on the same layout in section 5. Its worst setup slack was
+27.9 ps at SS, +201.6 at TT and +287.6 at FF; hold +20.9 ps at SS, +9.3
at TT and +3.2 at FF.

4. Clean-Checkout Run
=====================

The checkout of commit 9a964a8 was cloned into an empty folder with
``build/`` linked to an empty folder, and ``make signoff
SPARES_SIGNOFF_ARGS="--record --release"`` started at 00:54 UTC. The run
did not go through as one command; what happened, in order:

* The seed regression passed 720 of 720 runs at seeds 1 to 20 on the three
  releases' descriptions (599 s).
* Release 2.0's flow built its layout with eight threads by 01:20 (25
  minutes to the GDS). Every stage's DEF equals the one that the flow built
  in section 3 (the final DEF's sha256 begins 2b31ce9d), so the sign-off
  checks of section 3 judged this layout.
* Release 1.0's flow and release 1.1's ECO rebuilt both layouts with six
  threads by 01:27; their DEFs equal run r21's byte for byte
  (``released-layouts-check``).
* Release 2.0's sign-off stopped at once with ``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your
  own``: ``--record`` and ``--release`` cannot share a run. Its own checks
  that followed failed ``sensor_drop`` (no sign-off drop files), and
  ``scan_flush`` and ``reset_xcheck`` stopped on the ICGx2 gates that the
  closure stage puts in, for which the own checks had no cell model
  (added in commit 80bafe3); the other four passed.
* Release 1.1's sign-off started at 01:26. Nine minutes later the kernel
  stopped its main process for want of memory (9.1 GB resident), while
  release 2.0's sign-off with ``--record`` (next item) and a test of the two
  own checks with the new model ran beside it. A sign-off's main process
  was seen at 9 to 14 GB and each of its tools at 2 to 6 GB; the machine
  has 47 GB. Release
  1.1's own checks then failed ``sensor_drop`` for the same reason as
  above. The rest of ``make signoff`` was stopped at 01:37.
* The remaining steps ran by hand in the same checkout, fast-forwarded to
  commit 80bafe3 (the cell model; no stage's input changed):
  release 2.0's sign-off with ``--record`` alone and its own checks,
  01:27 to 02:59 UTC (section 5); ``released-layouts-check``, which passed,
  at 01:37; release 2.0's views, 01:39 to 01:43 (section 7); release 1.1's
  sign-off with five cores and its own checks, 01:48 to 03:39 (section 6);
  release 2.0's release bars, from 02:44 (section 5); release 1.0's
  sign-off with four cores and its own checks, from 03:28 (section 6).
  Release 1.1's and 1.0's processes were marked as the kernel's first
  choice should memory run out again.

``make signoff`` now builds the releases side by side and runs the three
whole sign-offs one at a time with ten cores each (commit f4e4b4e). That
form has not yet run end to end. From this run's parts, the
builds take 33 minutes side by side (release 2.0's 26; the regression's 10
then release 1.0's layout and the ECO's 22), and a whole sign-off took 76
minutes with eight cores (release 2.0) and about 99 with five (release
1.1, beside release 2.0's), its own checks 11 to 16 more. One at a time
with ten cores the three should take about five hours in all, an estimate
that no run has measured.

5. Release 2.0 Sign-off
=======================

Release 2.0's whole sign-off, ``make signoff-spares THREADS=8
SPARES_SIGNOFF_ARGS=--record`` in the clean checkout, ran from 01:27 to
02:43 UTC beside release 1.1's sign-off:

.. code-block:: text

   SIGNOFF PASS cqw-spares: 31 passed; not applicable: antenna, levels, record
   figures: bench_kmsg_cycles=3000 bench_kmsg_one_queue_cycles=3000 bench_kmsg_even_slots_cycles=3000 bench_release_cycles=14 synth_cells=73950 die_area_um2=77576 core_area_um2=75876 cell_area_um2=16787 wire_length_um=1.3638e+06 power_mw=135.35 period_ns=1.25 setup_slack_ns=0.027935 hold_slack_ns=0.003241 timed_endpoints=82085 exceptions=15 excepted_endpoints=116 max_delays_ns=13.75

The pending list was empty; the 17 figures were written to
``runs/signoff.csv`` (commit 9ee127f) beside the earlier releases' rows,
which are unchanged. Items of note:

.. code-block:: text

   slack setup/func/SS 0.027935 ns (at least 0), m_axi_wready to u_host_port.m_axi_wdata[57]$_DFF_P_/D
   slack hold/func/FF 0.003241 ns (at least 0), u_payload.write_beat[198]$_DFF_P_/QN to u_payload.gen_bank[1].gen_column[0].u_macro.u_macro/wd_in[198]
   clocks port_skew/func/SS/clk 0.057018 ns (at most 0.0625), u_host_port.m_axi_wstrb[15]$_DFF_P_/CLK at 0.5402, mean 0.4831; 0 of 4755 port registers over
   clocks port_skew/func/TT/clk 0.04616 ns (at most 0.0625)
   clocks port_skew/func/FF/clk 0.039527 ns (at most 0.0625)
   electrical slew/func/SS 0 pins over; worst load_slew20175/A 0.2815 ns (at most 0.32)
   ir drop/VDD 1.5306 % (at most 2.5), 9.64 mV at u_counters.u_acked.u_macro (278.824, 17.736)
   ir drop/VSS 1.266 % (at most 2.5), 7.98 mV at u_counters.u_acked.u_macro (278.824, 18.12)
   frozen ports, pins, pin_order, outline: 0 changes each
   lvs shorts 0 shorts; lvs opens 0 of 124056 nets open; routing rules 0 violations
   mutants all 100 % (at least 85), 30 of 30 caught; control 90 % (at least 70), 18 of 20 caught
   coverage lines 99.873 %, branches 99.53 %

The project's own checks and the spare check followed in the same command
(02:43 to 02:59 UTC) and all passed:

.. code-block:: text

   PASS utilization: 52.9% (target 52% +- 3) in build/cqw-spares/5_place.def
   PASS vt_share: SLVT 2.2% of 123505 cells (at most 25%) in build/cqw-spares/8_final.def
   PASS sensor_drop: VDD_SENSOR 0.05% (0.32 mV) of 0.63 V (at most 2%) in build/signoff/cqw-spares/ir
   PASS clock_tree: 0 of 6 clock and corner pairs off the port-register limit, parasitics extracted with /opt/orfs/flow/platforms/asap7/rcx_patterns.rules, in build/cqw-spares/8_final.def
   PASS scan_flush: 8 of 8 chains flush, 18760 of 18760 scan flip-flops on chains, in build/cqw-spares/8_final.v
   PASS reset_xcheck: 0 unknown control outputs over 4 resets, 16 outputs checked, in build/cqw-spares/8_final.v
   PASS spares: 101 groups, 4949 spares and 717 tie cells, 202 flip-flops (clk 163, ctl_clk 39), worst reach 24.56 um (at most 25), every spare flip-flop on a chain, no spare pin on logic
   own-checks: 0 of 7 failed

The own clock-tree check reads the spread of ``clk``'s port registers at
SS as 29.6 ps (mean arrival 348.6 ps), against sign-off's port skew of 57.0
ps (mean 483.1 ps): its extraction puts the clock arrivals about 30% below
sign-off's, and it read 29.9 ps on run r23's layout, where sign-off read
62.9. It does not stand in for sign-off's ``clocks`` check.

Release 2.0's release bars, ``signoff run signoff/cqw-spares.toml
--release -j 6`` in the clean checkout after the rows were written, ran from
02:44 to 04:07 UTC beside release 1.1's and 1.0's sign-offs:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cqw-spares: 32 passed; not applicable: antenna, levels

6. Releases 1.1 and 1.0
=======================

Release 1.0's layout and release 1.1's ECO were rebuilt by the clean
checkout's ``make signoff`` with six threads, and both final DEFs equal run
r21's byte for byte:

.. code-block:: text

   build/cqw/8_final.def: OK
   build/cqw-hysteresis/9_eco.def: OK
   released-layouts-check: releases 1.0 and 1.1 rebuilt as in run r21

Release 1.1's whole sign-off, ``make signoff-hysteresis THREADS=5`` in the
clean checkout, after the first start was stopped for want of memory:

.. code-block:: text

   SIGNOFF PASS cqw-hysteresis: 31 passed; not applicable: antenna, rebuilt, levels
   figures: bench_kmsg_cycles=3000 bench_kmsg_one_queue_cycles=3000 bench_kmsg_even_slots_cycles=3000 bench_release_cycles=14 synth_cells=73950 die_area_um2=77576 core_area_um2=75876 cell_area_um2=16728 wire_length_um=1.3428e+06 power_mw=135.61 period_ns=1.25 setup_slack_ns=0.032985 hold_slack_ns=0.008315 timed_endpoints=81679 exceptions=15 excepted_endpoints=116 max_delays_ns=13.75
   PASS  record       19 of 19 items passed
   own-checks: 0 of 6 failed

Its ``record`` check compared the run with the rows of run r20, within
tolerance, and its ``frozen`` and ``goals`` checks passed.

Release 1.0's whole sign-off, ``make signoff-release THREADS=4`` in the
clean checkout, started at 03:28 UTC beside release 2.0's release bars,
with four cores so that the machine's memory held. When this record was
written (04:15 UTC) it had passed 16 checks, none failed: ``rebuilt``,
``lock``, ``size``, ``placement``, ``design``, ``structure``, ``grid``,
``lvs``, ``crossings``, ``electrical``, ``parasitics``, ``slack``,
``corners``, ``bench``, ``equiv`` and ``power`` (``frozen`` and ``antenna``
not applicable); ``drc``, ``ir``, ``routing``, ``coverage``, ``mutants``,
``gatesim``, ``macros``, ``rtl``, the audits and ``record`` were still
running, and its verdict and own checks are not part of this run's record.
Its layout is the one that runs r16 and r21 signed off, byte for byte.

7. Views of Release 2.0
=======================

``make spares-views spares-views-same spares-views-compare`` with four
threads built release 2.0's views from the clean checkout's final layout
(01:39 to 01:43 UTC):

.. code-block:: text

   PASS compare_lef: 1974 pins and the outline, obstructions and properties equal in build/cqw-spares/views/cqw_top.lef
   PASS pin_order: 1971 signal and 3 supply pins of build/cqw-spares/8_final.def accounted for in doc/pin_order.rst
   spares-views-same: the pin order of release 2.0 equals the integration notes' tables
   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 0.87 ps

The first line compares release 2.0's abstract with release 1.0's (built by
run r21's flow from the same DEF as r16's), the last the slow timing model
with flat timing of the routed block at 72 sampled ports.

8. Open Items
=============

* No ``make signoff`` has run through as one command from a clean
  checkout, so its wall time is an estimate (section 4) and review finding
  S3 stays open. The form that runs the sign-offs one at a time (commit
  f4e4b4e) has not run.
* Release 2.0's function is release 1.1's: it does not carry a fix of
  erratum B2.
* Global routing of release 2.0 still ends with 47 gcell edges one track
  over (run r23, section 4); the closure stage changes no global route
  before detailed routing.
* The own clock-tree check reads port-register spread at about half of
  sign-off's port skew (section 5). Its ``extract`` mode extracts the
  wires but never reads them back as SPEF, and the timer sees extracted
  wires only that way: the same session's mean ``clk`` arrival on release
  2.0's final layout was 348.6 ps as the check reads it, 514.7 ps with the
  wires brought to the timer, and 514.2 ps with sign-off's SS SPEF (the
  flow's timer, late derate). Every release's figures from that check are
  without wires; the fix (``write_spef`` and ``read_spef`` after the
  extraction) is not made.
* Hold at FF is +3.2 ps at an SRAM data input of release 2.0, the least
  margin of any check.
* The closure stage's bound on late port registers (42 ps on the flow's
  derated reading) and its setup margin (30 ps) come from runs r23 and r24
  alone; the flow's setup figure was 4.2 ps above sign-off's on this
  layout.
