====================================================
r26: Errata B3 and B4 Reproduced on Release 2.0
====================================================

1. Run
======

Run r26 ran release 2.1's two new bench runs on release 2.0's function
(``make command-base-src``: release 1.1's patches and release 2.1's bench,
without release 2.1's RTL fixes) and on release 2.1's patched copy, in
Verilator as sign-off builds the bench, at seed 1, on commit 581c1c6.

.. code-block:: text

   DESIGN_JSON=build/cqw-command-base/design.json tools/run_bench.sh --verilator "test=cut_access"
   DESIGN_JSON=build/cqw-command-base/design.json tools/run_bench.sh --verilator "test=command_wait"
   tests/probes/run_cut_probe.sh

2. B3, a Cut Access's Response
==============================

Run ``cut_access`` holds a slot query at its age limit with back-to-back
write responses (0 to 30 of them, so the query ends on every cycle of the
window), cuts it with a control reset of four ``ctl_clk`` edges that falls
0 to 3 edges after the query reaches the core, and presents the next
access in the first legal cycle after the reset: a read of a register with
a known value, or a write that is read back. Further cases cut arm and
enable commands held by traffic with resets of 20 and 48 edges, and put an
``EVT_INDEX`` write next while an event is released near it. On release
2.0's RTL 703 of the 2,427 cases fail, exactly those in which the cut
access's response edge is at or after the next request's edge:

.. code-block:: text

   BENCH FAIL: cycle 21780: cut_access case 38, query offset 0 responses 19 next read:
     read of 024 after the reset returned 00280000 response 0, expected a2223000 OKAY
   cut_access case 2424, arm command offset 2 reset 20 edges next write failed, 1 errors,
     first: write of efc9e000 to 024 after the reset acknowledged, the register reads a2223000
   cut_access: 703 of 2427 cases failed

The probe (``tests/probes/cut_access_probe.sv``, bound into the bench only
by ``tests/probes/run_cut_probe.sh``, since the bench itself never reaches
inside the design) prints the core's request for case 38, one row per core
cycle (columns: cycle, ``ctl_rst_n``, ``creq_valid``, ``crsp_valid``, the
core's ``step``, its ``access_active``, ``finish``, the control unit's
``access_active``, write and read done, the request's write flag, address,
write data, and the response's data and code):

.. code-block:: text

   PROBE 1659 0 1 0 0 0 0 1 0 0 0 044 00000141 00280000 0   reset falls, query at the core
   PROBE 1660 0 1 0 3 1 0 1 0 0 0 044 00000141 00280000 0   step 3: slot query
   PROBE 1667 1 0 0 3 1 0 0 0 0 0 044 00000141 00280000 0   request withdrawn
   PROBE 1682 1 0 0 4 1 1 0 0 0 0 044 00000141 00280000 0   the cut query finishes
   PROBE 1683 1 1 1 0 0 0 1 0 1 0 024 00000141 00280000 0   next read (024) takes its response
   PROBE next access: 0 finishes, response taken in cycle 1683 with rdata 00280000,
     raised by the cut access

The read of address 0x024 is answered with the slot status of the cut
query and never runs in the core. On release 2.1's copy the same case
finishes once and answers with the register's own value, and all 2,427
cases pass.

3. B4, a Queue Command Behind Releases
======================================

Run ``command_wait`` first performs the control run's cases, then issues
arm, enable and read-context commands during one-beat traffic at the
sustained rate and at one message per 3, 4, 5 and 6 cycles. The wait is
counted in core cycles from the edge that takes the command on ``s_axil``
to the edge that raises its response. The following table gives the
longest wait at each load.

.. list-table::
   :header-rows: 1

   * - Load
     - Release 2.0
     - Release 2.1
   * - idle
     - 18
     - 18
   * - sustained (as the throughput run drives it)
     - 1,724
     - 26
   * - one message per 3 cycles
     - 2,124
     - 26
   * - one per 4 cycles
     - 2,124
     - 26
   * - one per 5 cycles
     - 2,118
     - 24
   * - one per 6 cycles
     - 20
     - 20

At a spacing of five cycles or less the command waits for the end of the
stretch of traffic, as the fault predicts, and at six it enters between
releases. On release 2.0 the run also fails on a wrong depth: a read
context that waited through the traffic returned 65,513 (that is, -23)
against at most two completions pending, because the enqueue count is
taken at the command's list step and the producer index some 2,100 cycles
later.

.. code-block:: text

   BENCH FAIL: cycle 27967: queue 10: depth 65513 read by a read context at load 3,
     at most 2 completions pending

With release 2.1's bound of 26 cycles (``+command_bound=26``) the run
fails on release 2.0 at its first command under traffic ("read context
command at load sustained took 30 cycles, above the bound of 26") and
passes on release 2.1. On release 2.1 a release that overlaps a command
takes at most 17 cycles under the conditions of the Interface
Definition's section 4.7 (``command_release_latency``), against 14
without; the backlog figures at the sustained rate (1,076) and at load 3
(917) count releases queued behind a stream of commands, one every 38
cycles or so, which cost about two release slots each.

4. Not Checked Here
===================

Only seed 1 was run here; the seed regression takes both runs at seeds 1
to 20 (``make regress``). The design review's bound of 22 cycles for a
release behind a pending command (finding D3) was not reached by the
bench, whose sweep found 17 and whose derivation gives at most 8 extra
cycles.
