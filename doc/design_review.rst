=========================
Cupid-CQW Design Review
=========================

1. Scope
========

The specification of Cupid-CQW was checked against its requirements before
design work started, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the hazards of the design itself. Only faults
that could be shown with a failing case were kept. Findings R1 to R16 came
from the first pass over the specification. Findings C1 to C6 came from a
later pass over the specification together with the Cupid-CQW Interface
Definition. Findings E1 to E5 came from working the release 1.1 alarm
hysteresis through the released design before its ECO (Specification,
section 11). Findings B1 and B2 came from running the bench's reset runs at
seeds 1 to 20 and from probing the resets that those runs apply. Findings
S1 to S5 came from working the plan of release 2.0, base layers with spare
cells (Architecture, section 10), through the released design. Findings B3
and B4 are errata of releases 1.0 to 2.0 in the control path.
Findings D1 to D4 came from working the plan of release 2.1, that path
fixed in release 2.0's metal layers (Architecture, section 11), through the
released RTL and the spare stage. The plan's own review numbers them C1 to
C4, which this document already uses, so they are D1 to D4 here. Findings
B5 to B7 are errata of releases 1.0 to 2.1 at the ports, fixed in release
3.0.

Each fix now stands in the Cupid-CQW Specification or the Cupid-CQW
Interface Definition, shortened to Specification and Interface Definition in
the table, at the section given. A finding is closed when its covering test
or run has passed on the current design. Statuses are those of the whole
sign-off run r16, on commit e907325, which runs the bench, coverage and
mutants as well as the layout checks, and of the project's own checks in
the same run. Findings E1 to E5 take those of release 1.1's whole sign-off
run r21, on commit 49a01c1. Findings B1 and B2 take those of run r22, and
S1, S2, S4 and S5 those of run r24, which built release 2.0's layout from a
clean checkout and signed it off, and S3 that of run r25, one clean-checkout
``make signoff`` of all three releases. Findings B3, B4 and D1 to D4 take
those of release 2.1's whole sign-off of commit 581c1c6 (run r28) and of
runs r26 and r27, and B5 to B7 those of release 3.0's whole sign-off (run
r31) and clean-checkout ``make signoff`` (run r32).

2. Findings
===========

The following table lists every finding with its failing case, severity,
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - One-beat messages all on one queue. The successor became head only
       after the pick, the message-state read and a flag cycle, so releases
       were five cycles apart and 1,000 messages took about 5,000 cycles.
     - serious
     - The link is read at the pick, and a drained successor is issued
       directly, a three-cycle loop (Specification, section 3.5).
     - bench run one_queue: kmsg_one_queue_cycles at most 3000. make model,
       pipeline model (direct issue).
     - closed: one_queue 3,000 cycles
   * - R2
     - An arm command and a release each read and rewrote the whole
       context word of one queue. Whichever wrote second undid the other, so
       either the next completion overwrote the last or an arm and its event
       were lost.
     - serious
     - The release's context stage is the only writer of the context memory.
       Armed and enabled are per-queue flip-flops, and an arm in the cycle
       of an event's clear leaves the queue armed (Specification,
       section 3.5).
     - bench run control: arm commands and context writes racing releases
       of one queue. make model, pipeline model.
     - closed: control run and pipeline model pass
   * - R3
     - With only even slots in use, the new entry, the old tail's link and
       the release read all fell on one message-state bank, three accesses
       in three cycles, and each collision lost a cycle.
     - serious
     - Queue, arm and closed moved to the store's spare bits under their own
       code, link-valid became a per-slot flag, and the message-state word
       takes one write and one read per message (Specification, section 4).
     - bench run even_slots: kmsg_even_slots_cycles at most 3000.
     - closed: even_slots 3,000 cycles
   * - R4
     - The release latency summed to 16 cycles against 15, once the context
       read took two cycles and the close path was counted.
     - serious
     - The close reads both counts in one pass, a drained head is issued
       without the pick, and the path was recounted at 13 cycles
       (Specification, section 5.2).
     - bench run latency: release_cycles at most 15, with the last response
       last and with the completion last.
     - closed: latency 14 cycles
   * - R5
     - A second response for a drained slot took its count from 0 to
       0xFFFF. The slot never released, its queue stopped, and credits
       leaked until both south channels stopped.
     - serious
     - A response for a drained slot is counted as an error and not applied,
       and a close with more responses than writes is logged and drained
       (Interface Definition, section 5.3).
     - bench run errors: a duplicate response and an extra response before
       the close. make model, message model (stray responses).
     - closed: errors run passes
   * - R6
     - A sensor reset with the sample toggle at 0 left a stale sample marked
       valid. Enable and trim driven from ``ctl_clk`` could change within
       150 ps of a ``sns_clk`` edge at the macro.
     - serious
     - Enable crosses through a two-stage synchronizer and trim as held data
       with a synchronized toggle, both registered on ``sns_clk`` beside the
       macro. Samples are held until taken, and the synchronized sensor reset
       clears the valid flag (Specification, section 2.3).
     - bench run sensor: a sensor reset in mid-sample. signoff timing:
       sensor arcs in func and shift. signoff crossings.
     - closed: sensor run passes; sign-off slack and crossings pass in
       both modes (r16)
   * - R7
     - A routing blockage over the whole sensor footprint left its 27 signal
       pins without access.
     - serious
     - No design-level blockage. The sensor's LEF obstructs M1 to M7 except
       its pin shapes on one edge (Specification, section 6.3).
     - CI floorplan check, which must fail on a wire drawn over the sensor.
       signoff routing and lvs.
     - closed: CI check passes; sign-off routing and lvs pass (r16)
   * - R8
     - East of the sensor the macros alone draw about 1.3 W/mm2. With VDD
       and VSS on one 50 um bump pitch, each rail's feeds were 70 um
       apart and the drop was estimated at 4.5% against 2.5%.
     - serious
     - Each rail is fed on its own M9 straps at most 50 um apart, the nearest
       core VDD feeds lie within 50 um of the sensor pad, and the drop is
       checked on the floorplan's grid (Specification, sections 5.7 and 8).
     - signoff ir. Sensor-supply drop script: at most 2%.
     - closed: sign-off ir passes (r16); own check sensor_drop passes
   * - R9
     - A one-write message whose completion came in the cycle after its last
       beat. With one more register on the increment path, the close read an
       issued count of 0 and released before the payload response, and the
       late increment left the slot's next message undrainable.
     - serious
     - Payload and completion control pins sit together near the counters,
       the increment path has no more registers than the close path, and
       increments win ties (Specification, section 3.4).
     - bench run cases: completion in the cycle after the last beat. make
       model, pipeline model.
     - closed: latency run and pipeline model pass
   * - R10
     - The synchronous clear reached the ready registers two edges after the
       reset port fell, so ready stayed high for two edges.
     - minor
     - The reset port itself forces the domain's ready and valid outputs
       low through a gate beside each port. A control reset is asserted only with
       the control fabric's reset or while the fabric is idle
       (Specification, section 2.2).
     - bench runs core_reset, ctl_reset and sensor: no handshake after the
       reset is asserted.
     - closed: reset runs pass
   * - R11
     - A context write at cycle 10 of the initialization sweep returned OKAY
       and was then cleared.
     - minor
     - The signal that holds ``pay_ready`` low also returns SLVERR
       (Specification, section 2.2).
     - bench run core_reset: accesses during initialization and in the
       first cycle after it.
     - closed: control run passes
   * - R12
     - The arm bit lay outside SEC-DED, so one upset dropped or invented an
       event.
     - minor
     - The queue, arm and closed fields have their own SEC-DED code
       (Specification, section 4).
     - bench run errors: error injection into the queue, arm and closed
       bits.
     - closed: errors run passes
   * - R13
     - A wrapped producer index against a free-running enqueue count gave
       a depth of 16 for an empty queue.
     - minor
     - Both are free-running 16-bit counts, and the ring is addressed by the
       low log2-size bits of the index (Specification, section 4).
     - bench run control: ring wrap with a depth read.
     - closed: control run passes
   * - R14
     - The sensor was placed at 205 um, but a third of a 620 um die is
       206.7 um.
     - minor
     - The floorplan script derives the centre from the die width
       (Specification, section 6.3).
     - CI floorplan check.
     - closed: CI floorplan check passes
   * - R15
     - 647 north pins in 45 um left about one track per pin.
     - minor
     - The ``m_axi_*`` pins spread over the 105 um of the traffic control,
       and the payload pins lie under the staging columns in bit order
       (Specification, section 5.6).
     - CI floorplan check of pin sides. Global-route overflow in the CI
       flow.
     - closed: pin check passes
   * - R16
     - Checking for a disabled queue at the close by reading the context
       would have taken a third cycle of that memory.
     - minor
     - Enabled is a per-queue flip-flop (Specification, section 3.1).
     - bench run errors: completion for a disabled queue.
     - closed: errors run passes
   * - C1
     - A message of 65,540 one-beat writes, 65,530 of them acknowledged when
       its completion arrives. The 16-bit issued count has wrapped to 4, so
       the close saw more responses than writes, took the slot as drained
       and wrote the completion with ten payload writes outstanding. Their
       late responses then returned the credit early.
     - serious
     - The remaining count is issued minus acknowledged modulo 2^16, read as
       signed, and only a negative value is an error. A new payload write
       waits while 32,767 are outstanding (Interface Definition,
       sections 5.2 and 5.4).
     - bench run stress: 65,540 one-beat writes with ten responses held past
       the close, and 32,767 writes outstanding.
     - closed: cases run passes
   * - C2
     - Queue 7 releases slot 5 into entry 10, is armed, and releases slot 9
       into entry 11 with an event. The IDs differ, so the bridge may perform
       slot 9's writes first. The host takes the event, finds entry 10
       empty and sleeps, and entry 10 then lands without an event.
     - serious
     - The bridge performs writes with ``m_axi_awuser`` = 0 in AW order
       across all IDs (Interface Definition, section 4.3). The bridge's
       owner must confirm this rule at integration.
     - bench run reorder: the bridge model reorders every other write of a
       different ID.
     - closed: all runs pass with the reordering bridge
   * - C3
     - One-beat payload writes on every cycle while a completion waits.
       Increments win the issued pipeline and responses fill the
       acknowledge pipeline, so no close enters until the stream pauses. A
       4 MB message written this way blocks every queue for about 65,000
       cycles.
     - serious
     - After a completion has waited 16 cycles, ``pay_ready`` and
       ``m_axi_bready`` are held low until it has entered (Interface
       Definition, section 5.4).
     - bench run cases: a stream of one-beat writes to one slot, with
       three completions to another queue every 500 writes, each written
       within 80 cycles of its acceptance.
     - closed: cases run passes
   * - C4
     - Trim written twice leaves the control toggle at 0. A sensor reset
       alone clears the sensor side's toggle, no edge is seen, and the macro
       runs with trim 0 while ``SNS_CTRL`` reads the programmed value. A
       control reset alone from the same state leaves the old trim at the
       macro.
     - serious
     - After either reset both sides restart the crossing from a known state
       and the current ``SNS_CTRL`` is sent again, and no toggle level from
       before a reset is taken as new (Interface Definition, sections 7.2
       and 7.3, Specification, section 2.2).
     - bench run sensor: trim written twice, then a sensor reset. bench run
       ctl_reset: the same with a control reset.
     - closed: sensor and ctl_reset runs pass
   * - C5
     - ``ctl_rst_n`` falls close to a ``ctl_clk`` edge while a queue-context
       write is passed to the core. The distribution register samples the
       synchronizer's asynchronous output through one stage, goes
       metastable, and part of the command clears while its valid stays set,
       so the core stores base address 0.
     - serious
     - Only the reset port forces ready and valid low, at the ports.
       Synchronous registers take reset through two further plain flip-flops, so
       assertion is synchronized as well (Specification, section 2.2).
     - signoff crossings: reset scheme. Four-state reset simulation. bench
       run ctl_reset: control reset during a queue-context write.
     - closed: sign-off crossings passes (r16); reset_xcheck passes on
       the final netlist; ctl_reset run passes
   * - C6
     - Queue 7 carries 100 messages after a core reset, is disabled and set
       up again with producer index 0. Its enqueue count stays at 100, so
       the empty queue reports a depth of 100 and a driver that waits for
       depth 0 waits forever.
     - serious
     - A write-context command loads the enqueue count with the new producer
       index and is refused unless the list is empty (Interface Definition,
       section 6.3).
     - bench run control: a queue that carried 100 messages, disabled and set
       up again, reads depth 0.
     - closed: control run passes
   * - E1
     - A ``ALARM_HYST`` write whose response rises at the edge that loads a
       sample into ``SNS_DATA``. The compare acts one edge later, so the
       write applies to that sample. A model or bench that compares that
       sample with the old value fails against RTL that keeps release
       1.0's pipeline.
     - moderate
     - The Interface Definition states which write applies to a sample in
       terms of ``s_axil_bvalid`` and the loading edge (section 8), and the
       bench's model applies a write from the loading edge at which or
       after which its response rose.
     - bench run sensor with ``+hysteresis``: ``ALARM_HYST`` and
       ``ALARM_THRESH`` writes answered one edge before, at and one edge
       after the loading edge.
     - closed: the run passes in r21's bench and on both netlists
   * - E2
     - THRESH 10 and HYST 15 with the alarm raised. A clear written as
       temperature < THRESH - HYST wraps to a large bound and clears the
       alarm at the next sample, as does a 10-bit sum at temperature 1023.
     - serious
     - The RTL compares temperature + HYST < THRESH with an 11-bit sum
       (Interface Definition, section 8).
     - bench run sensor with ``+hysteresis``: the edge cases of THRESH -
       HYST, HYST equal to THRESH, HYST 15 with THRESH 10, and THRESH 1020
       with HYST 15 at temperature 1023.
     - closed: the run passes in r21; the wrapped and 10-bit forms of the
       compare failed it
   * - E3
     - All four new flip-flops on one chain make it 2,323 long against
       2,319 and 2,320 on the others, which breaks the balance within one
       flip-flop that the floorplan and scan check enforces.
     - moderate
     - One new flip-flop on each of chains 2, 3, 4 and 6, between two
       ``ctl_clk`` neighbours, so no lockup latch is added (Specification,
       section 11.3).
     - ``make eco-check-scan`` on the ECO's DEF; own check scan_flush on
       the ECO netlist.
     - closed: chains of 2,320 and 2,319 flip-flops, all eight flush (r21)
   * - E4
     - A leaf that gains clock pins delays every sink that it already
       drives, among them ``ctl_clk`` registers that pass data to ``clk``
       (``creq_valid``) and sample registers of the sensor crossing, with
       release 1.0's hold slack at 8.3 ps at FF.
     - moderate
     - No leaf takes more than two new sinks; the arrival at every sink of
       each loaded leaf is reported before and after, and hold repair acts
       on any path that misses its margin (Specification, section 11.3).
     - runs r18 and r21: arrivals at the 22 released sinks of the three loaded
       leaves; sign-off slack on ``cqw-hysteresis``.
     - closed: sinks 5.7 to 9.4 ps later at SS and 2.3 to 3.9 ps at FF,
       hold +8.3 ps at FF (r21)
   * - E5
     - The ECO's own ``record`` check has no rows until they are recorded,
       so its first whole run fails. A ``cells_moved`` goal of 0 fails
       wherever ``except`` lists a moved cell.
     - minor
     - The first whole ECO run that passed, r20, was made with
       ``--record`` and its rows committed. ``except`` lists only the
       17 removed gates, none moved, and ``cells_moved`` stays bounded at 0.
     - sign-off record and goals of ``cqw-hysteresis``.
     - closed: r20 wrote the rows after the first two whole ECO runs
       failed; the clean-checkout run r21 compared 17 figures with them,
       each within its tolerance, and its goals passed
   * - B1
     - At seeds 1 to 20, 36 of the 480 seeded runs of both releases fail
       the check that beats, completions and credits pass at a reset or
       during the control reset: ``core_reset`` at seeds 5, 7, 10, 14, 17,
       18 and 20, ``ctl_reset`` at 5, 8, 10, 11, 16, 19 and 20, ``sensor``
       at 6, 11, 12 and 18. The bench's long payload writes held W busy,
       and the completions and credits waited behind them; ``core_reset``
       at 17, 18 and 20 also read a sensor sample taken before the bench
       changed the temperature. No seed showed a design fault.
     - moderate
     - The bench waits, for at most 1,792 cycles, for an edge at which
       beats, completions and a credit are all under way, and fails if
       none comes. The check at each reset takes a window of 224 cycles,
       the longest message of 192 beats and the bridge's perform and
       response delays of 16 cycles each; the checks during and after each
       reset are unchanged. The core reset run reads the second sample
       after the temperature change.
     - ``make regress``: every bench run at seeds 1 to 20 on each release.
     - closed: 0 of 480 runs fail, 36 before the fix (r22)
   * - B2
     - A core or control reset held for one to three edges of its clock
       lifts the force on the domain's ``valid`` and ``ready`` outputs at
       the first edge after the release, while the registers still hold
       their values from before the reset. The units' reset follows one to
       three edges later and drops what was accepted in between: a control
       read presented at the release gets no response, and ``pay_ready``,
       ``cpl_ready`` and ``m_axi_bready`` are high at edge 1 after a core
       reset of two edges.
     - serious
     - None in releases 1.0, 1.1 and 2.0: each reset port must be held low
       for at least four rising edges of its clock (Interface Definition,
       section 2). A fix that keeps the outputs low until the units' reset
       has been seen, taken through one gate beside the synchronizers,
       missed the reset port's pin-to-pin budget by 193 ps at SS (r23);
       a flip-flop beside each port gate is the planned fix.
     - bench run ``reset_pulse``, not among the default runs.
     - open: the run fails on every release (r22)
   * - S1
     - A 25 um reach needs 60 to 80 groups, so 120 to 160 spare scan
       flip-flops. With tied clocks and off the chains they fail the own
       scan flush and the floorplan and scan check, which count every scan
       flip-flop as a chain member, and the stitcher stops on a flip-flop
       without a clock.
     - serious
     - Spare flip-flops take their data from a tie cell and their clock
       from their domain's port before the trees are built, so they hang on
       ungated leaves, and they are stitched with the rest; the balance is
       recomputed with them.
     - floorplan and scan check on release 2.0's placement and final DEF
       (``make spares-ci-flow``, ``make spares-check-scan``); own check
       scan_flush on its final netlist; the spare check's chain figures.
     - closed: 202 spare flip-flops on the eight chains of 2,345 (r23,
       r24)
   * - S2
     - The pins are placed from the region settings. Moving
       ``STAGING_REGION`` by 5 um to widen the first pin channel moves 624
       south pins by 1.8 to 5.4 um, and a wider ``STAGING_CHANNEL`` makes
       the die taller, against the outline goal.
     - serious
     - Release 2.0's pins come from a table of release 1.0's final DEF,
       and the overflow is treated with settings that neither the pins nor
       the outline read.
     - sign-off ``frozen`` (ports, pins, pin order, outline) on release
       2.0; ``make spares-views-same``; ``make spares-pins-check``.
     - closed: 0 pins differ, ``frozen`` passed and the LEF equals
       release 1.0's pin by pin (r23, r24)
   * - S3
     - Dropping releases 1.0 and 1.1 from ``make signoff``, for the time
       that three whole sign-offs take, would leave an ECO never signed off
       again and its record never compared.
     - serious
     - ``make signoff`` keeps every release's whole sign-off and own
       checks, release 2.0 beside releases 1.1 and 1.0, with the threads
       shared out, and checks that releases 1.0 and 1.1 rebuild as in run
       r21.
     - a clean-checkout ``make signoff`` of all three releases, with its
       wall time.
     - closed: in r25 one ``make signoff`` from a clean checkout of commit
       9545ed5 built the three releases and ended with each whole sign-off
       passed, each release's own checks passed and releases 1.0 and 1.1
       rebuilt as in run r21, in 2 h 38 min (r24 had run the same steps
       by hand after two stops)
   * - S4
     - The kit has no MUX2. A group of simple gates would need about 200
       cells to rebuild a patch like release 1.1's (4 scan flip-flops, 13
       AO32, 6 AO332, 10 FA, 3 MAJ, 23 simple gates), three to four times
       the spares within 25 um of its region.
     - serious
     - The mix follows the netlist's use of each type (``doc/spare_mix.rst``,
       AO22 and inverters for a multiplexer), and the density is sized so
       that such a patch fits within 25 um of the control unit's region.
     - own check spares; ``make spare-map``.
     - closed: release 1.1's 59 cells map onto spares within reach (r23)
   * - S5
     - For the later metal-only change, ``base_layers`` alone does not hold
       pins, ports, pin order or the outline, and an ECO route through DEF
       round trips can rewrite a pin shape unseen.
     - minor
     - That change's ``[frozen]`` table keeps ``ports``, ``pins``,
       ``pin_order``, ``outline`` and ``base_layers`` (integration notes,
       section 9).
     - that release's ``frozen`` check.
     - open: the release is not yet made
   * - B3
     - A control reset clears ``creq_valid`` and the control unit's
       ``access_active`` while a queue command or slot query runs in the
       core, and the access runs to its end. ``cqw_regs`` raises
       ``crsp_valid`` at every ``finish`` and drops it once ``creq_valid``
       is low. The control fabric's next access is legal in the first cycle
       after a control reset taken with the fabric's reset (Interface
       Definition, section 7.2). If the cut access raises ``crsp_valid`` at
       or after that request's edge, the control unit takes its response
       as the new access's: a read returns the cut access's data with its
       response code, and a write is acknowledged and never performed.
       Reachable on every release from 1.0 to 2.0.
     - serious
     - Release 2.1: a flag in ``cqw_regs`` marks an access whose request
       fell before it finished, and its response is dropped. It is made
       with spare cells and wires only.
     - bench run cut_access, which must fail on release 2.0's RTL and pass
       on release 2.1's patch.
     - closed in release 2.1: cut_access fails 703 of 2,427 cases on
       release 2.0 (run r26) and passes in release 2.1's sign-off (run
       r28); open on releases 1.0 to 2.0
   * - B4
     - ``cqw_release`` starts a pending queue command only in a cycle with
       no release in ``store_fields``, ``context0`` to ``context2`` or
       ``writeback``. Each release blocks five cycles, so at any release
       spacing of five cycles or less a command, and every control access
       behind it, waits as long as the traffic lasts. The Interface
       Definition states no bound.
     - serious
     - Release 2.1: a pending queue command holds the issue enable, so it
       enters the context stage within 8 cycles (Interface Definition,
       section 6.3). It is one AND2 spare joined at the enable's last gate,
       since the derived form that rebuilds every changed register (122
       gates) does not map.
     - bench run command_wait. Run r26 measures the wait, run r27 maps the
       fix dry onto the spares.
     - closed in release 2.1: command_wait takes up to 2,124 cycles on
       release 2.0 (run r26) and at most 26 in release 2.1's sign-off
       (run r28); open on releases 1.0 to 2.0 with the software rule of
       section 6.3
   * - D1
     - B4's fix is not a few gates. Gating ``issue_valid`` changes about 43
       register bits in ``cqw_release`` and ``cqw_order``.
     - serious
     - The fix's form and mapping are tried first, by a dry mapping onto
       the spares near ``u_release`` and ``u_order``. The derived form
       needs three cell types that the spares lack; the join form, one
       AND2 on the issue enable's last gate, maps 16 um from it.
     - run r27; the ``nets_rerouted`` goal.
     - closed: the derived form is short of three cell types and the
       join maps onto one AND2 (run r27); 20 nets rerouted against the
       goal of 38 (run r28)
   * - D2
     - B3's window was miscounted. With the shortest legal reset the next
       write's request rises twelve ``ctl_clk`` edges (24 core cycles)
       after the reset falls, not eight. A context command of the
       reset-seed diagnosis ended 16 core cycles after the fall and would
       not show B3.
     - serious
     - B3's run is built on a slot query held by back-to-back write
       responses (``HOLD_AGE`` 16, about 25 cycles), with the reset one or
       two edges after the query starts.
     - bench run cut_access, which must fail on release 2.0's RTL and with
       the fix taken out alone (``[[fault]]`` of release 2.1's sign-off
       configuration).
     - closed: cut_access fails on release 2.0's RTL (run r26), and the
       planted fault cut_response is caught (run r28)
   * - D3
     - B4's hold lengthens the release latency. A release ready two cycles
       after a command becomes pending waits for the command's pass
       through the context stage, 22 cycles against the 15 of the
       Interface Definition. With the fix that holds issue, a release
       waits at most 8 cycles more.
     - minor
     - The bound excludes a pending queue command and states the extra
       cycles (Interface Definition, section 4.7), and the latency run
       issues no commands.
     - bench runs latency and command_wait, which measures both waits.
     - closed: the latency run reads 14 cycles and command_wait 17 for a
       release beside a command (run r28)
   * - D4
     - B3's flag must clear before it sets. With ``finish`` in the first
       core cycle that sees ``creq_valid`` low, a flag that sets in that
       cycle outlives the access. It suppresses the next access's response and
       the core performs that access twice, so an ``EVT_INDEX`` write
       lands twice.
     - minor
     - ``flag_next = access_active & ~finish & (flag | ~creq_valid)``, and
       ``crsp_valid`` is suppressed while ``flag | ~creq_valid``.
     - bench run cut_access: a case with that alignment.
     - closed: the planted fault cut_mark_order is caught by cut_access
       (run r28)
   * - B5
     - A slot whose credit waits (``crd_valid`` high, ``crd_ready`` low)
       reads idle: ``cqw_counters`` moves it from CREDIT to IDLE at the
       edge after the credit register loads. A payload write to it is
       issued and counted, and its response is dropped as code 5, so the
       slot's next close waits for ever; a completion to it is written and
       the slot is credited twice. Releases 1.0 to 2.1.
     - serious
     - Release 3.0: the slot leaves CREDIT at its credit transfer, and a
       completion or response in the transfer cycle is judged against
       the slot as released (Specification, section 13.1).
     - bench run errors, part credit_wait (14 cases), which must fail on
       release 2.1's RTL at 128 and 512 queues; planted fault
       credit_transfer.
     - closed in release 3.0 (runs r31 and r32); open on releases 1.0 to
       2.1
   * - B6
     - Payload writes of one beat behind a 64-beat burst fill the host
       port's four-entry write-order record and the payload unit's eight
       descriptors, and ``pay_ready`` falls: with twelve short writes
       behind each long one, 1,725 of 3,000 offered beats are taken and W
       is busy 56% of the time (Interface Definition, section 4.2).
       Releases 1.0 to 2.1.
     - serious
     - Release 3.0: the write-order record holds 134 writes, more than
       staging can hold, so AWs leave as soon as they are offered. Payload
       AWs are held while two release writes wait for their beats and a
       third waits for its AW, so release writes keep their turn.
     - stress run, part payload_rate (three patterns of 3,000 beats),
       which must fail on release 2.1's RTL, and part release_share
       (completions beside a payload stream); planted faults order_depth
       and release_share.
     - closed in release 3.0 (runs r31 and r32); open on releases 1.0 to
       2.1
   * - B7
     - An uncorrectable error in the store's queue field sends the
       completion to another queue's ring, moves that queue's index and
       clears its non-empty flag, and leaves the completion's own queue
       blocked until a core reset. An error in the arm bit changes the
       event. Releases 1.0 to 2.1.
     - serious
     - Release 3.0: the order unit keeps each slot's queue and arm bit in
       its message-state word, and the release takes them from there
       (Interface Definition, section 6.4).
     - bench run errors, part field_error (double flips at 576 to 584),
       which must fail on release 2.1's RTL at 128 and 512 queues; planted
       fault queue_copy.
     - closed in release 3.0 (runs r31 and r32); open on releases 1.0 to
       2.1
