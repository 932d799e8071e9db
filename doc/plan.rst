=======================
Cupid-CQW Specification
=======================

1. Design
=========

Cupid-CQW is the completion-queue ordering writer of a 400 GbE SmartNIC,
built in ASAP7 for an 800 MHz core clock. Payload writes from the transport
engine leave at once on the host write master as relaxed AXI4 writes. The
completion entry of each message is held until every payload write of that
message has its response. It is then written to its completion queue in
queue order, followed by an event entry when one is due, and the message's
slot returns to the transport engine as a credit. The block also contains
the thermal and droop sensor of the analog team as a black box.

What is seen at the ports and registers is defined in the Cupid-CQW
Interface Definition and is not repeated here.

1.1 Level and Parameters
------------------------

The design has one level, ``cqw``, whose top module is ``cqw_top``. The
sensor is the macro ``thermal_sensor`` (instance ``u_sensor``), whose LEF,
Liberty and simulation model the project writes, as described in Cupid-CQW
Thermal and Droop Sensor. The block always tracks 512 message slots. The only
sizing parameter is ``NUM_QUEUES``, the number of queues tracked on chip,
set at 128 (section 1.2) and accepted from 128 to 512. Throughput does not
depend on it.

1.2 Size
--------

The estimate is 48,000 cells, about 7,500 um2 before clock tree synthesis and
repair, or 0.156 um2 per cell. Most of it is set by the 512 slots and the
512-bit data paths. ``NUM_QUEUES`` adds the armed, enabled and non-empty
flags of each queue with their decoders and read multiplexers, about 16 cells
per queue. The following table gives the estimate at the three accepted
sizes.

.. list-table::
   :header-rows: 1

   * - ``NUM_QUEUES``
     - Cells (estimate)
     - Memories
   * - 128
     - 46,000
     - 22
   * - 256
     - 48,000
     - 22
   * - 512
     - 52,100
     - 24, with the context and list memories doubled (1,053 um2 more)

The following table is completed from the run record of the first synthesis.
The outline of section 5.5 is then fixed from the measured cell area at RTL
freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - First synthesis
   * - ``NUM_QUEUES`` chosen
     - 256
     - 128
   * - Cells at 256 queues
     - 48,000
     - 75,227 (19,047 registers)
   * - Cells at 128 queues
     - 46,000
     - 72,680 (18,560 registers)
   * - Cell area at 256 queues before scan (um2)
     - 7,500
     - 11,093

The first synthesis gave 51% more cells than the estimate. The 512-bit data
path is registered at each macro and each long crossing, and the 512 slots
keep their flags in flip-flops (run record r01). Of the accepted sizes, 128
queues comes nearest to the estimate, so the block tracks 128 queues.

The planned size is now the first synthesis at 128 queues: 72,680 cells.

1.3 RTL Freeze
--------------

The RTL is frozen at the commit that adds this section. The measured
figures at freeze are given in the following table, from the placement of
run r06. From here on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``NUM_QUEUES``
     - 128
   * - Synthesized cells
     - 72,680
   * - Standard cells and taps placed, with scan flip-flops
     - 13,639 um2
   * - Macros and sensor
     - 25,890.7 um2
   * - Core
     - 672.30 x 112.86 um (12,450 sites by 418 rows), 75,876 um2
   * - Die
     - 674.46 x 115.02 um, 77,576 um2
   * - Aspect ratio of the core
     - 5.96 : 1
   * - Utilization at placement
     - 52.1%

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

``clk`` (1.25 ns) clocks every traffic unit, every memory and the core-domain
registers (offsets 0x010 to 0x0FF). ``ctl_clk`` (2.5 ns) clocks the AXI4-Lite
slave, ``SNS_CTRL``, ``ALARM_THRESH``, ``ALARM_HYST`` (release 1.1), the
held sensor sample and the alarm.
``sns_clk`` (10 ns) clocks only the registers beside the sensor. Setup
uncertainty is 3% of each period (37.5, 75 and 300 ps) and hold uncertainty
is 8 ps.

Because the rising edges of ``ctl_clk`` coincide with edges of ``clk``,
paths between the two domains are timed as synchronous clocks with one
``clk`` period and need no synchronizer. ``sns_clk`` is asynchronous to both.

2.2 Resets
----------

Each clock domain has one ``cqw_reset_sync``. Its two synchronizer stages are
cleared asynchronously by the reset port and released by two edges of the
domain's clock. The core and control reset ports themselves force their
domain's ``valid`` and ``ready`` outputs low through a gate beside each
port, so no port accepts a transfer from the moment the reset port falls.
That path runs from pin to pin and is bounded with the port budgets of
section 5.4. The synchronizer's output (``reset_async_n``) only feeds two
further plain flip-flops, whose output (``reset_sync_n``) is the only reset
that synchronous registers see. Assertion therefore reaches them through a
synchronizer as well as release. Each unit then takes the reset through its
own distribution register (``cqw_reset_stage``), as in Architecture, Mapping
Algorithms and Physical Design of Mesh-of-Functional-Units FPGA Overlays for
Pipelined Execution of Data Flow Graphs, section 4.3.2. Every other register
with a reset takes it synchronously, because the kit's scan flip-flops have
no asynchronous reset.

The following table gives the edge of the domain's clock, counted from the
release of the reset port, at which each stage leaves reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - first synchronizer stage
   * - 2
     - second synchronizer stage
   * - 3 and 4
     - the two plain assertion stages
   * - 5
     - the distribution register of each unit
   * - 6
     - the units' registers leave reset. A registered ``ready`` can rise
       here, and a transfer can first complete at edge 7.

On assertion, the units' registers are reset at the fourth edge after the
reset port falls, and the forced outputs keep the ports quiet until then.
After release the registered ``valid`` and ``ready`` are still low, so
lifting the force changes no output, provided that the reset port was held
for at least four edges, as the Cupid-CQW Interface Definition, section 2,
requires. A shorter pulse that clears the synchronizer still gives every
unit at least one reset edge, because the synchronizer's own release takes
two edges, but the force lifts before that edge, and the registered outputs
show their values from before the reset until it comes (bench run
``reset_pulse``). In ``shift`` mode
``test_mode`` bypasses the synchronizer stages, and the units follow the
reset port four edges later in both directions.

A core reset is followed by an initialization of 256 cycles, which starts at
edge 6. It clears the two count register files (128 words), the list memory
(256 words), the per-queue flags and the per-slot flags. The context memory
is not cleared, because a queue's context is defined only by a write-context
command. The signal that holds ``pay_ready`` and ``cpl_ready`` low until the
initialization ends also makes accesses to core-domain registers end with
SLVERR.

A control reset alone and a sensor reset alone each restart the sensor
crossings of section 2.3 from a known state on both sides. While the control
reset or the synchronized sensor reset is asserted, the control side holds
its toggles at 0 and a restart request high. The sensor side confirms the
request once it is out of its own reset and has cleared its toggles, and the
control side then releases the request. Only after that does the control
side send the current ``SNS_CTRL`` again and accept samples. No toggle level
from before a reset is therefore taken as new.

2.3 Clock-Domain Crossings
--------------------------

The following table lists every crossing between asynchronous domains.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``, ``ctl_rst_n``, ``sns_rst_n``
     - port
     - own domain
     - reset synchronizer with two assertion stages (section 2.2)
   * - sensor enable
     - ``ctl_clk``
     - ``sns_clk``
     - two-stage synchronizer, then a register beside the macro
   * - sensor trim
     - ``ctl_clk``
     - ``sns_clk``
     - held data qualified by a request toggle, answered by a toggle back,
       each through a two-stage synchronizer, then loaded into a register
       beside the macro
   * - temperature, droop
     - ``sns_clk``
     - ``ctl_clk``
     - held data qualified by a toggle, answered by a return toggle as soon
       as the control side has captured the sample, each through a two-stage
       synchronizer
   * - restart request and confirmation
     - both ways
     - both ways
     - two-stage synchronizers (section 2.2)
   * - sensor reset level
     - ``sns_clk``
     - ``ctl_clk``
     - two-stage synchronizer on ``reset_async_n`` of the sensor domain,
       which starts a restart and clears the held sample's valid flag

Each sensor input pin is therefore driven from a ``sns_clk`` register beside
the macro. Every path between ``sns_clk`` and ``ctl_clk`` is bounded by a
maximum delay of 2.5 ns with clock latency ignored and no hold check. Held
data is sampled no earlier than two destination edges after its toggle
changes, which is at least 5 ns. Data that arrives within the shorter period
has therefore settled.

2.4 Modes and Scan
------------------

Two modes are signed off. In ``func`` the ports ``scan_en`` and ``test_mode``
are held at 0. In ``shift`` the tester drives all three clock ports at
100 MHz with aligned edges, ``test_mode`` is 1 and ``scan_en`` is 1.

Every flip-flop is on one of eight scan chains, except the two
asynchronously cleared stages of each reset synchronizer (six flip-flops).
Synthesis maps plain flip-flops, which are swapped to SDFH cells after the
floorplan. The chains are stitched by location after the first global
placement and balanced to within one flip-flop, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the west edge. Where a chain passes from one clock
domain to another, a DLLx1 lockup latch clocked by the launching domain's
clock is placed at the crossing. It is needed because the three trees have
different insertion delays and the shift edges are aligned only at the
ports.

Register banks that load under one enable are clocked through
``cqw_clock_gate``, an ICGx cell whose test enable is tied to ``scan_en``.
Gated registers therefore shift like the others.

3. Units and Pipelines
======================

3.1 Units
---------

The RTL has one module per unit, as the following table lists. Memories,
clock gates, synchronizers and reset stages are instantiated only through
their wrappers (``cqw_ram_staging``, ``cqw_ram_cstore``, ``cqw_ram_msgstate``,
``cqw_rf_count``, ``cqw_ram_context``, ``cqw_ram_qlist``, ``cqw_clock_gate``,
``cqw_sync``, ``cqw_reset_sync`` and ``cqw_reset_stage``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Payload staging and issue
     - ``cqw_payload``
     - Writes beats into the even and odd staging banks and reads them out
       for the host port, with a one-beat skid register for same-bank
       collisions. Counts each write at its last beat and passes the write's
       address, slot and length to the host port once that beat is staged.
   * - Outstanding-write counters
     - ``cqw_counters``
     - The issued and acknowledged count pipelines, the close, the drain
       event, the per-slot response counters of released slots and the
       credit bitmap that drives ``crd_*``.
   * - Pending-completion store
     - ``cqw_cstore``
     - SEC-DED encoding at the close and correction at the release, error
       counting and logging by slot, and the error-injection register.
   * - Order lists
     - ``cqw_order``
     - Appends at the close and removes at the release in one in-order
       pipeline, with the per-slot head and link-valid flags and the
       per-queue non-empty flags.
   * - Release scheduler and writer
     - ``cqw_release``
     - Picks or directly issues drained heads, reads the store and the
       queue context, and forms the completion and event writes. Its context
       stage is the only writer of the context memory.
   * - Host write port
     - ``cqw_host_port``
     - Arbitrates whole writes between payload and release, keeps W beats in
       AW order without bubbles, registers every north output, ``bid`` and
       ``bresp``, and routes each response.
   * - Control registers
     - ``cqw_control``
     - The AXI4-Lite slave and control-domain registers on ``ctl_clk``, and
       the core-domain registers and queue commands on ``clk``.
   * - Sensor interface
     - ``cqw_sensor_if``
     - The ``sns_clk`` registers beside the macro and the crossings of
       section 2.3.

Per slot, flip-flops hold the state of Cupid-CQW Interface Definition,
section 5.1, the head, link-valid and no-list flags, a two-bit count of
outstanding completion and event responses, and the credit bit. Per queue,
they hold the armed, enabled and non-empty flags.

3.2 Message Flow
----------------

Each payload beat is staged and each write is passed to the host port when
its last beat is staged. The write increments its slot's issued count when
that last beat is accepted. The completion is encoded and written to the
store, and its close reads both counts of the slot in one pass, clears the
issued count and turns the acknowledged count into a remaining count. The
slot is appended to its queue's list in the same pass. Payload responses then
decrement the remaining count, and the count reaching zero is the drain
event. A slot that is drained and head of its queue is released. The
completion and event are written, the next slot of the list becomes head, and
the slot's credit returns once its own completion and event responses have
arrived. Those responses are counted in the per-slot flip-flops and never
enter the count pipelines.

The following sections give the cycle at which each step happens. A macro
read takes two cycles. The address register is loaded at the start of the
first and the macro samples it at the end, and the macro's output is valid in
the second.

3.3 Close
---------

The following table gives the close of an uncontended completion, counted
from its transfer at edge 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - Completion register. The slot state, the queue range (code 3) and the
       queue's enabled flag (code 4) are checked.
   * - 2
     - Entry to the issued, acknowledged and order pipelines together. The
       queue's non-empty flag decides whether the slot becomes head. SEC-DED
       encoding of the entry and of the queue, arm and closed fields.
   * - 3
     - A1 of both count pipelines. First cycle of the list memory read.
       Store written.
   * - 4
     - A2 of both count pipelines, which form the remaining count. The list
       word is written back with the new tail and the enqueue count plus
       one.
   * - 5
     - A3 of both count pipelines, which write the counts. A remaining count
       of zero or below drains the slot. The old tail's message-state word
       is written with its link to the new slot.

The remaining count is issued minus acknowledged modulo 2^16, read as a
signed number (Cupid-CQW Interface Definition, section 5.2). A negative
result is logged as code 6, and the acknowledged count is then written as
zero for the slot's next use.

The list memory is read and written back in two consecutive cycles, so closes
enter at most every other cycle. A close of the same queue then reads the
word after the previous one has written it, and needs no forwarding.

A completion for a queue at or above ``NUM_QUEUES`` or for a disabled queue
is closed with the no-list flag set. It joins no list, and on draining it
goes straight to the credit bitmap.

3.4 Acknowledge Pipeline and Its Loop
-------------------------------------

The following table gives the path of a payload response, counted from its
transfer at edge 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - Response register. The slot's state chooses the path: a released slot
       decrements its response count in flip-flops, a drained slot is
       counted as code 5 and not applied, and any other slot enters A1.
   * - 2
     - A1. Word address (``slot[8:2]``) to the read port. The matches against
       the two operations ahead are registered.
   * - 3
     - A2. The read word is selected against the two previous results, and
       the slot's 16-bit count is incremented before the close or
       decremented after it. The result is registered.
   * - 4
     - A3. The result is written through the write port, with the mask of
       the slot's count. A count that reaches zero after the close is the
       drain event.

Because responses for one slot can arrive on consecutive cycles, the update
of one operation feeds the next without a gap, and this loop cannot be
pipelined. The operation one behind reads the word before the result is
written, and the operation two behind reads it in the cycle of the write,
when the register file still returns the old word. The bypass therefore
holds the last two results. The issued pipeline has the same structure for
increments and closes.

A close that meets a response or an increment waits, because responses and
increments go first. It waits in a two-entry queue, and ``cpl_ready`` is low
while two completions wait. When a completion or an ``S_STATUS`` query has
waited 16 cycles, ``pay_ready`` and ``m_axi_bready`` are held low until it
has entered, as
Cupid-CQW Interface Definition, section 5.4 requires.

An increment must reach the issued pipeline no later than a completion
accepted in the next cycle. The path from ``pay_last`` to the issued pipeline
therefore has no more registers than the path from ``cpl_valid``. The
payload and completion control pins are placed together near the counters
(section 5.6), and increments win ties.

A block-wide count of payload writes accepted and not yet acknowledged
enforces the limit on outstanding writes. It rises at each counted write,
falls at each applied payload response and saturates at zero. At 32,765 or
more it holds ``pay_ready`` low on the first beat of a write. Up to two
writes whose first beats are taken as the count reaches that figure still
count, so at most 32,767 are outstanding.

3.5 Release
-----------

The release scheduler picks, round robin, one of the 512 slots that are head
and drained. Two cases skip the pick. A slot that drains while it is already
head is issued directly from A3, and a successor that is already drained
when its predecessor's link is read is issued directly from the link. The
following table gives the release from the cycle of the pick or direct issue
(P0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - P0
     - Pick or direct issue. Store and message-state addresses formed.
   * - P1
     - Store and message-state macros read.
   * - P2
     - Store data out, with the bank multiplexer in the pair's channel. With
       the link known, the successor becomes head and, if drained, is issued
       in the next cycle.
   * - P3
     - Transport from the store to the traffic control. The queue, arm and
       closed fields are corrected.
   * - P4
     - Context memory read. Armed flag read.
   * - P5
     - Context data out (base, size, producer index). The index plus one is
       written back in the same cycle.
   * - P6
     - Address add, base + (index mod 2^size) x 64. The event is decided
       from the armed flag and the arm bit, and the armed flag is cleared
       when an event follows.
   * - P7
     - AW arbitration and output register. The corrected entry reaches the
       W register in the same cycle.
   * - P8
     - The event's AW, when one is due, as the next AW of the release path.
       The event index increases by one.

Releases of one queue are therefore three cycles apart, from P0 to the
successor's P0. A new release starts at most every other cycle, which keeps
the context memory's read and write of one release clear of the next. At the
host port a release's AW goes before a payload AW, except that a payload
write that has waited through two release AWs goes next.

Because a release reads and writes the context in two consecutive cycles, a
queue command to the context memory falls wholly before or after it. A
command waiting for the context memory holds off the next release start, and
waits at most two cycles. A write-context command first passes the order
pipeline, which checks that the list is empty and loads the enqueue count
with the new producer index, and then the context stage. It reaches the
context stage in fewer cycles than a close appended after the check needs
to reach it through a release, and that close is written with the new
context. A read-context command holds off the next close entry and release
start, and reads the list and context memories in the same cycle, which
gives the depth at one cycle. An arm command in the cycle in which an event
clears the armed flag leaves it set.

An append whose tail is being released, with its link read already in
flight, is forwarded to the release pipeline as that slot's successor and is
not lost. On the single-port store and message-state memories, a
release's read goes first and a close's write waits one cycle in a
register. The release of that slot cannot read it earlier than two cycles
after the write.

3.6 Decisions Beyond the Interface Definition
---------------------------------------------

The interface definition leaves a few outcomes open. They are fixed as
follows, and the testbench may rely on them.

* The limit on outstanding payload writes counts the whole block, not each
  slot.
* A response for a released slot whose completion and event responses have
  all arrived, before its credit transfer, is counted as code 5 and not
  applied.
* The valid flag of the held sample is cleared within three ``ctl_clk``
  edges after ``sns_rst_n`` falls, through the synchronizer of section 2.3.
* A domain's ports can first complete a transfer at the seventh edge of its
  clock after its reset port is released (section 2.2), and the core then
  initializes for 256 cycles.

4. Memories
===========

The 22 memories of the planned size are the kit's fakeram macros, as the
following table lists.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - Pending completions
     - ``fakeram_256x128``
     - 10
     - Two banks by ``slot[0]``, five macros wide. Each 640-bit word holds
       the entry coded as eight (72,64) lanes (576 bits) and the queue, arm
       and closed fields under a (16,11) code.
   * - Message state
     - ``fakeram7_256x34``
     - 2
     - Two banks by ``slot[0]``. A slot's link to its successor, with copies
       of its queue and closed flag, written when the successor is
       appended.
   * - Write counts
     - ``fakeregfile_128x64``
     - 2
     - Issued and acknowledged, four 16-bit counts per word with a write
       mask, both ports on ``clk``.
   * - Queue context
     - ``fakeram_256x64``
     - 1 (2 at 512)
     - 4 KB-aligned base, log2 size and free-running 16-bit producer index.
   * - Queue lists
     - ``fakeram7_256x32``
     - 1 (2 at 512)
     - Tail and free-running 16-bit enqueue count.
   * - Payload staging
     - ``fakeram7_64x256``
     - 6
     - Even and odd banks of 64 beats, three macros wide for data, strobes
       and last.

The queue head is held in the per-slot flags and not in the list memory.
Writing it back at every release would be a third access per message on a
single-port memory. The depth is the enqueue count minus the producer index
modulo 2^16, and the ring is addressed by the low log2-size bits of the
producer index.

At the throughput target each message takes three cycles. The following
table shows that every memory needs at most two of them, with the worst case
being every slot of one parity, which puts all of a message's accesses on one
bank.

.. list-table::
   :header-rows: 1

   * - Memory
     - Ports
     - Accesses per message
     - Cycles of three, one slot parity
     - Third cycle
   * - Pending completions
     - single, per bank
     - write at close, read at release
     - 2
     - free
   * - Message state
     - single, per bank
     - write at append, read at release
     - 2
     - free
   * - Issued counts
     - one read, one write
     - increment and close, each a read and a write
     - 2 on each port
     - free
   * - Acknowledged counts
     - one read, one write
     - payload response and close, each a read and a write
     - 2 on each port
     - free
   * - Queue context
     - single
     - read and write at release
     - 2
     - queue commands
   * - Queue lists
     - single
     - read and write at close
     - 2
     - enqueue count of a write-context command, depth reads
   * - Payload staging
     - single, per bank
     - one write and one read per beat
     - 2
     - free

The staging banks alternate by beat, not by slot. At the full payload rate of
one beat per cycle, a write and a read meet on one bank when both pointers
have the same parity, and the skid register takes the write for one cycle.

5. Budgets
==========

5.1 Throughput
--------------

A one-beat message with an event needs three writes (payload, completion and
event), hence three AW transfers and three W beats. Since the AW channel
takes one transfer per cycle, the north port limits the block to one message
per three cycles, on one queue or on many. Every memory needs at most two of
those three cycles (section 4). The B channel carries three responses per
message and ``m_axi_bready`` stays high, because only the payload response
enters the acknowledge pipeline. On one queue the releases are three cycles
apart (section 3.5). One thousand messages therefore take 3,000 cycles.

The testbench measures this in steady state, from the AW transfer of the
200th completion to that of the 1,200th.

5.2 Release Latency
-------------------

The bound is 15 cycles, from the later of the last payload response and the
completion's acceptance to the first cycle with the completion's
``m_axi_awvalid`` high. The following table counts both cases without
contention.

.. list-table::
   :header-rows: 1

   * - Step
     - Last response last
     - Completion last
   * - Response or completion register
     - 1
     - 1
   * - Entry to the count pipelines
     - 0
     - 1
   * - Acknowledge pipeline (A1 to A3)
     - 3
     - 3
   * - Direct issue (P0)
     - 1
     - 1
   * - Store read (P1, P2)
     - 2
     - 2
   * - Transport from the store (P3)
     - 1
     - 1
   * - Context read (P4, P5)
     - 2
     - 2
   * - Address add (P6)
     - 1
     - 1
   * - AW arbitration and output register (P7)
     - 1
     - 1
   * - Total
     - 12
     - 13

Two waits can add a cycle each when other traffic is present. A close waits
one cycle behind a close that entered the order pipeline in the cycle
before, and a direct issue waits one cycle behind a release that started in
the cycle before. The worst case is then 15 cycles. Payload writes and
write responses of other slots enter the count pipelines before a close
(section 3.4). Beside a stream of them the close waits up to 19 cycles,
16 until ``pay_ready`` and ``m_axi_bready`` are held low and 3 while the
hold takes effect, so the release latency is then at most 34 cycles
(Cupid-CQW Interface Definition, section 4.7). A slot that drains while
another slot of its queue is head adds only that slot's release. The store
read rests on the typical-only macro view, and the two-cycle read and the
transport cycle are estimates until sign-off timing confirms them.

5.3 Acknowledge Loop
--------------------

The A2 stage of section 3.4 starts at the register file's output and must
update the count and feed the bypass within one cycle. The fakeram views are
typical only, so their 218 ps clock-to-output and 50 ps setup are derated by
10% to 239.8 ps and 55 ps, and the macro's setup is used for the result
register too, which leaves margin. The following table derives the budget
for select, update and bypass, an estimate until sign-off timing.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period of ``clk``
     - 1,250.0
   * - Setup uncertainty (3%)
     - -37.5
   * - Macro clock-to-output (218 x 1.10)
     - -239.8
   * - Setup (50 x 1.10)
     - -55.0
   * - Remaining
     - 917.7
   * - After 5% OCV on the logic (917.7 / 1.05)
     - 874

The close's subtraction of the two counts is the longest operation in the
stage and has about 0.87 ns.

5.4 Port Budgets
----------------

Outside delays are set as a share of the period of each port's clock, with
the locked drivers (BUFx2) and loads (4 fF). The following table gives what
is left inside the block for the port register's clock-to-output or setup,
the port buffer and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Outside (ps)
     - Inside (ps)
     - Inside less uncertainty (ps)
   * - ``m_axi_*``
     - ``clk``
     - 40%
     - 500
     - 750
     - 712.5
   * - ``pay_*``, ``cpl_*``, ``crd_*``
     - ``clk``
     - 45%
     - 562.5
     - 687.5
     - 650
   * - ``s_axil_*``, ``ot_alarm``
     - ``ctl_clk``
     - 55%
     - 1,375
     - 1,125
     - 1,050
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk``
     - 50%
     - 625
     - 625
     - 587.5
   * - ``scan_in``, ``scan_out`` and the traffic ports in ``shift``
     - shift clock
     - 40%
     - 4,000
     - 6,000
     - 5,700

Every output is driven from a register and every input is taken into one,
and those registers are placed next to their pins. Two kinds of output
pass one gate after the register: the ``valid`` and ``ready`` outputs that a
reset port forces low (section 2.2), and each ``scan_out``, gated by
``scan_en`` and buffered at its port. Budgets count from the
mean clock arrival and the insertion delay is not charged against them, but
the port registers of each clock must lie within 5% of its period of the
mean (62.5 ps on ``clk``, 125 ps on ``ctl_clk``).

In functional mode the scan ports are timed on ``clk`` with half its period
outside the block. Each chain starts and ends beside its ports on the west
edge, so the other half covers the wire to its first flip-flop and from its
last one.

5.5 Outline
-----------

The macro areas come from the kit's LEF sizes, as the following table lists.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 10
     - 14,044.8
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 6
     - 9,336.6
   * - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 2
     - 750.1
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
     - 561.8
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1
     - 702.2
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1
     - 351.1
   * - ``thermal_sensor``
     - 12.00 x 12.00
     - 1
     - 144.0
   * - Total
     -
     - 23
     - 25,890.7

With 7,500 um2 of cells and a starting utilization of 52%, counting cells and
macros over the core, the core is (7,500 + 25,890.7) / 0.52 = 64,212.8 um2.
At 6:1 that gives a height of 103.45 um and a width of 620.7 um.

The staging columns set a lower bound on the height. Two banks of
46.8 um macros and the 10 um channel between them need 103.6 um. With both
banks on row edges (rows of 0.27 um), the north bank starts at 56.97 um, the
first row edge above 56.8 um, and ends at 103.77 um. The core is therefore
385 rows or 103.95 um high. The width is then 64,212.8 / 103.95 = 617.73 um,
rounded up to 11,440 sites of 0.054 um. A margin of 1.08 um (four rows)
surrounds the core, where pin wires can step around the supply straps. The
following table gives the resulting planned outline, which the measured
outline at RTL freeze replaced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 617.76 x 103.95 um (11,440 sites by 385 rows)
   * - Die
     - 619.92 x 106.11 um
   * - Core area
     - 64,216 um2
   * - Aspect ratio
     - 5.94 : 1
   * - Utilization with the estimate
     - 52.0%

The outline is fixed at RTL freeze from the measured cell area. At 128
queues the placed cells, taps and macros cover 39,309 um2 (run record r03).
At 52% and 6:1 this gives a core of 672.3 x 112.86 um (12,450 sites by 418
rows), a die of 674.46 x 115.02 um and 51.8% utilization. The larger height
widens the channel between the staging banks from 10 to 19.08 um. That is
the 18.6 um asked for, rounded up to the first row edge where the north
bank's pins meet the M4 tracks. The region bounds in x are set for a 620 um
core and scale with the core width, by 672.30 / 620 = 1.0844. Section 6.1
gives both. Coordinates in this document are core coordinates unless they
are given for the die.

5.6 Pins
--------

The block has 1,971 signal pins: 662 on the north edge, 1,180 on the south
edge, 129 on the west edge and none on the east. Pins on the long edges use
the vertical layers M5 (48 nm pitch) and M7 (64 nm pitch), and pins on the
west edge use the horizontal layer M4 (48 nm pitch). Pins of one layer are at
least three tracks apart (0.144 um on M5). The spans on the long edges
follow the regions of section 6.1, scaled to the 672.30 um core. The
following table compares each group with the tracks of its span.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Span (um)
     - Layer
     - Tracks
     - Tracks per pin
   * - North
     - ``m_axi_*``
     - 660
     - 243.98 to 357.84
     - M5
     - 2,372
     - 3.6
   * - North
     - ``clk``
     - 1
     - at mid-length, 336.13
     - M5
     -
     -
   * - North
     - ``rst_n``
     - 1
     - 232.79
     - M7
     -
     -
   * - South
     - ``pay_data``, ``pay_strb``, ``pay_addr``
     - 624
     - 54.22 to 200.61
     - M5
     - 3,049
     - 4.9
   * - South
     - ``pay_valid``, ``pay_ready``, ``pay_slot``, ``pay_last``
     - 12
     - 201.61 to 216.62
     - M5
     - 312
     - 26.0
   * - South
     - ``cpl_valid``, ``cpl_ready``, ``cpl_queue``, ``cpl_slot``,
       ``cpl_arm``, ``crd_*``
     - 32
     - 243.98 to 271.09
     - M5
     - 564
     - 17.6
   * - South
     - ``cpl_entry``
     - 512
     - 357.84 to 417.48
     - M5 and M7, alternately
     - 1,242 and 931
     - 4.9 and 3.6
   * - West
     - ``s_axil_*``, ``ot_alarm``, control and sensor clocks and resets,
       scan
     - 129
     - 2 to 110.86
     - M4
     - 2,267
     - 17.6

The ``cpl_entry`` group is the densest. On M5 alone it would have 2.4 tracks
per pin, below the minimum of three, and its pins therefore alternate between
M5 and M7. Because the macros obstruct only M1 to M4, pins on M5 and M7 may
lie over a macro that is flush with the edge.

The core reset forces six outputs low through a gate beside each port
(section 2.2), a path from pin to pin within one port budget. The ports it
reaches are ``pay_ready``, ``cpl_ready``, ``crd_valid``, ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready``. The floorplan script finds them in
the netlist and places ``rst_n`` on the north edge where the farthest of them
is nearest, at a Manhattan distance of 144.4 um. That point is
x = 232.79 um (233.87 um on the die), west of the ``m_axi_*`` pins, and
``rst_n`` takes M7 there because the north pins leave it free.

5.7 Power and IR Drop
---------------------

The static drop is limited at the SS corner, as the following table gives.

.. list-table::
   :header-rows: 1

   * - Net
     - Limit
     - Drop (mV)
   * - ``VDD``
     - 2.5% of 0.63 V
     - 15.75
   * - ``VSS``
     - 2.5% of 0.63 V
     - 15.75
   * - ``VDD_SENSOR``
     - 2% of 0.63 V
     - 12.6

The analysis uses 3 mW for each ``fakeram_256x128`` and ``fakeram7_64x256``
and 1.5 mW for each other macro and for the sensor. The core macros thus draw
57 mW on ``VDD``, of which the store takes 30 mW and the staging 18 mW. The
following table gives the densest regions, with the bounds of section 6.1
scaled to the 672.30 um core.

.. list-table::
   :header-rows: 1

   * - Region
     - Macro power
     - Area
     - Density
   * - Store, east of the sensor (417.48 to 650.61 um)
     - 30 mW
     - 233.14 x 112.86 um
     - 1.14 W/mm2
   * - Staging, west of the sensor (54.22 to 200.61 um)
     - 18 mW
     - 146.39 x 112.86 um
     - 1.09 W/mm2

At 0.63 V the store region draws 1.81 A/mm2 from the macros alone. Each
rail is fed from pads 50 um apart in two rows about the middle of the strip
(section 8), so one pad serves at most 50 x 56.43 um, which is 5.1 mA. The
grid from a pad to the farthest point it serves must therefore stay below
15.75 mV / 5.1 mA = 3.1 ohm, before the cells' own current is added from the
sign-off power run.

The sensor draws 1.5 mW / 0.63 V = 2.38 mA, so the path from the
``VDD_SENSOR`` pad to the sensor's supply pins must stay below
12.6 mV / 2.38 mA = 5.3 ohm.

These limits are the block's share. The drop from the chip's bumps to the
block's feed points belongs to the chip level and adds to them.

Sign-off measured the static drop on the routed layout of run r05, with
ideal supplies at the feed points of section 8, as the following table
gives.

.. list-table::
   :header-rows: 1

   * - Net
     - Measured drop
     - Part of the limit used
   * - ``VDD``
     - 1.54% (9.68 mV)
     - 61%
   * - ``VSS``
     - 1.27% (8.01 mV)
     - 51%
   * - ``VDD_SENSOR``
     - 0.05% (0.32 mV)
     - 3%

6. Floorplan
============

6.1 Regions
-----------

The strip is laid out west to east in the order of its data flow, as the
following table shows. The x ranges are set for a 620 um core and scale
with the core width, and the table gives them in both frames. The sensor
alone is placed by its own rule (section 6.3).

.. list-table::
   :header-rows: 1

   * - x range at 620 um (um)
     - x range built (um)
     - Contents
   * - 0 to 50
     - 0 to 54.22
     - Control registers and the sensor crossings' control side, with the
       ``s_axil_*``, clock, reset and scan pins on the west edge.
   * - 50 to 185
     - 54.22 to 200.61
     - Payload staging in three columns, each holding one 256-bit slice of
       the even bank (flush north) and of the odd bank (flush south). The
       19.08 um gap between the banks is a routing channel under a
       placement blockage.
   * - 185 to 195
     - 200.61 to 211.45
     - Sensor interface, beside the sensor's pins on its west edge.
   * - about 197 to 216
     - 213.80 to 233.80
     - The sensor and its placement halo (section 6.3).
   * - 225 to 330
     - 243.98 to 357.84
     - Traffic control: host port, counters, order lists and release, with
       the message-state, count, context and list macros.
   * - 330 to 385
     - 357.84 to 417.48
     - SEC-DED encoding above the ``cpl_entry`` pins, and the correction and
       read registers of the store.
   * - 385 to 600
     - 417.48 to 650.61
     - Pending-completion store, ten macros flush with the south edge.

6.2 Macros
----------

Macros are placed flush with a core edge or at least 14 um from it, because
shorter rows get no taps. Each fakeram has its signal pins on its west edge
in R0. The store macros are mirrored in pairs whose pins face a common
channel, and the other macros face a pin channel or the logic to their west.
The following table gives the placement of each group as built. Each macro
takes the vertical flip that puts its M4 pins on the tracks nearest the
wanted row.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Orientation
   * - Staging, even bank
     - three macros on the row edge at 65.88 um, flush north within a row,
       ending at x = 102.96, 151.78 and 200.60 um, each with a pin channel
       of 15.50 to 15.57 um to its west
     - R0
   * - Staging, odd bank
     - three macros flush south at the same x, leaving a 19.08 um channel
       between the banks
     - MX
   * - Traffic control
     - three columns stacked from the south edge on row edges, ending at
       x = 281.92, 319.86 and 357.78 um, holding west to east the two count
       register files (67.2 um high), the two message-state macros (84 um)
       and the context and list macros (84 um)
     - R0 or MX, pins facing the logic to the west
   * - Store
     - five pairs flush south from x = 417.53 um at a pitch of 46.60 um,
       each pair a 16.72 um macro, a 13.03 um channel and a second macro,
       with 0.13 um between neighbouring pairs
     - R180, then MX

Each store pair holds one 128-bit lane of both banks, and the bank
multiplexer sits in its channel. The pair nearest the traffic control holds
the coded queue, arm and closed fields. The count column stands nearest the
payload and completion control pins. The traffic-control columns end at
least 28.74 um below the north edge, which leaves the area under the
``m_axi_*`` pins to the host port's registers.

6.3 Sensor
----------

The sensor's centre lies at a third of the die width and at mid-height. The
floorplan script derives it from the die and rounds the origin to the
0.192 um common grid of the M4 and M7 tracks, where the sensor's signal and
supply pins meet them. The placement halo takes up the part sites around
it. The origin is (218.880, 51.456) um and the centre (224.880, 57.456) um
in die coordinates, or (217.800, 50.376) um and (223.800, 56.376) um in core
coordinates. The footprint covers 217.80 to 229.80 by 50.38 to 62.38 um,
and the 4 um placement halo 213.80 to 233.80 by 46.38 to 66.38 um. No
signal wire crosses the sensor on any layer. The sensor's LEF obstructs M1
to M7 over its footprint except for its pin shapes on its west edge. No
design-level routing blockage is used, and a CI check confirms that no other
signal wire enters the footprint.

6.4 Routing Through the Strip
-----------------------------

Two vertical cuts carry the most horizontal wiring. At the sensor column the
staged W beat (577 bits), the write descriptors (65 bits) and the count
updates pass above and below the halo, where 92.86 um of height stays open.
At the west end of the store the coded entry travels east to the store and
the read word travels back west. The following table compares them with the
horizontal tracks on M4 and M6, less about a sixth of M6 for its straps.

.. list-table::
   :header-rows: 1

   * - Cut
     - Signals
     - Tracks
     - Use
   * - Sensor column (x = 223.80 um)
     - about 650
     - 1,935 on M4, 1,219 on M6
     - 21%
   * - West end of the store (x = 417.53 um)
     - 1,184 (592 each way)
     - 601 on M4 above the macros, 1,481 on M6
     - 57%

The store cut is the busiest, and the global route's overflow is watched
there.

7. Clock Structure
==================

The ``clk`` pin lies at mid-length on the north edge (x = 336.13 um). Its
tree has a BUFx12 trunk along the strip to both ends, then local branches to
the registers. The trunk is estimated on M5 with the kit's 19.3 ohm/um and
0.172 fF/um. A BUFx12 (1.16 fF input) driving 60 um of trunk and a branch
takes about 40 ps at SS, the wire about 10 ps more, and the slew at the next
buffer stays below 40 ps. About six stages on each 336 um half reach the
trunk ends in about 0.3 ns, and the insertion delay at the registers is
estimated at 0.45 ns at SS.

The clock pins of the 22 memories are taken off the net before the tree is
built and connected to leaf buffers of the register tree afterwards. The
macros then see the clock arrival of the registers that exchange data with
them, which their 218 ps access assumes.

``ctl_clk`` and ``sns_clk`` have their own trees from the west edge.
``ctl_clk`` is balanced to ``clk`` at the registers that pass data between
the two domains, within the 62.5 ps of section 5.4. ``sns_clk`` drives only
the sensor interface and the sensor's clock pin, with the registers that
drive the sensor's inputs on the same branch as that pin.

8. Power Grid
=============

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and a mesh on
M7, M8 and M9. Macros connect through their M4 supply pins to M5 straps
above them. Signals use M1 to M7, and M8 and M9 carry only supply.

``VDD`` and ``VSS`` are each fed from 26 pads of 12 x 12 um over their own
M9 straps. The pads stand in two rows 50 um apart about the middle of the
strip (y = 32.51 and 82.51 um in die coordinates), and each row holds 13
pads of each net at a pitch of 50 um. The two nets alternate along a row
every 25 um. The ``VDD`` pads nearest the sensor lie 25 um to either side of
its centre, and a ``VSS`` pad lies at the sensor's x in each row. In die
coordinates the ``VDD`` pads run from x = 49.88 to 649.88 um and the ``VSS``
pads from 24.88 to 624.88 um. Each pad covers one M9 strap of its net. The
points every 2 um along that strap under each pad are given to sign-off as
the power sources, 182 for each net.

``VDD_SENSOR`` is a separate net. Its own pad lies over the sensor, where
three M9 bars across the footprint form the net's port and reach the
sensor's supply pins through M8 bars and a local stack of vias. It is fed
at 21 points on those bars. The core ``VDD`` straps on M8 and M9 leave the
footprint clear, the nearest core ``VDD`` pads lie 25 um to either side of
the sensor's centre, and ``VSS`` is common to the core and the sensor. The
drop is estimated on the placed grid before routing, with the macro powers
of section 5.7.

9. Verification
===============

9.1 Testbench
-------------

The testbench is self-checking and is written from the Cupid-CQW Interface
Definition. It contains a transport engine model that owns slots and takes
credits, a bridge model and a host memory image, and it checks each host
write, event, credit, register value and error count. The bridge model
performs ordered writes (``m_axi_awuser`` = 0) in AW order across all IDs, as
Cupid-CQW Interface Definition, section 4.3 requires of the bridge, and may
reorder any other writes of different IDs and any responses. The bench also
builds in Verilator with timing, because sign-off runs it there, and ends
each run with ``BENCH PASS``. The twelve runs together take less than
40 seconds, because sign-off repeats them on each netlist and mutant.

The following table lists the twelve runs, each selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - 1,000 consecutive one-beat messages over many queues, every queue
       armed, with slots of both parities. Prints ``FIGURE kmsg_cycles``
       (at most 3,000) and gives the activity for power.
   * - ``one_queue``
     - The same on a single queue. Prints ``FIGURE kmsg_one_queue_cycles``
       (at most 3,000).
   * - ``even_slots``
     - The same with even slots only. Prints
       ``FIGURE kmsg_even_slots_cycles`` (at most 3,000).
   * - ``latency``
     - Isolated messages, once with the last payload response last and once
       with the completion last. Prints ``FIGURE release_cycles``, the
       longest latency seen (at most 15).
   * - ``reorder``
     - Responses in random order, and a bridge that reorders writes of
       different IDs except ordered writes. Entries and events reach host
       memory in queue order, and every event finds its entry present.
   * - ``errors``
     - Each protocol error code of Cupid-CQW Interface Definition,
       section 5.3, with its outcome, including a duplicate response, an
       extra response before the close and a completion for a disabled
       queue. Single and double errors injected into the entry and into the
       queue, arm and closed fields.
   * - ``control``
     - Register access rules and every queue command. Arm commands and
       context writes racing releases of the same queue, an arm in the
       cycle of an event's clear, a ring wrap with a depth read, and a queue
       that carried 100 messages being disabled and set up again with depth
       0.
   * - ``core_reset``
     - A core reset alone while a payload beat, a completion, a credit and
       a register read are in flight. The six forced outputs are low from
       assertion to release, no handshake completes, core-domain registers
       return SLVERR during initialization, and the control and sensor
       domains keep their registers and samples. A completion and a payload
       beat waiting at the release are accepted at edge 263 and not before.
   * - ``ctl_reset``
     - A control reset alone in mid-traffic, including one during a
       queue-context write, which then holds the old or the new context
       whole. Traffic and queue contexts are unaffected, the sensor is sent
       the reset enable and trim, and a read waiting at the release is not
       accepted at edges 1 and 2 and completes with OKAY.
   * - ``sensor``
     - Enable and trim at the sensor pins within 8 ``sns_clk`` cycles, the
       sample handshake and the alarm threshold. A sensor reset in
       mid-sample and one in mid-traffic with a status read in flight,
       longer than a sample period: no sample arrives, the control registers
       and ``ot_alarm`` keep their state and traffic flows. A read and a
       trim write in the first cycle after the release complete, and the
       next sample carries the new trim.
   * - ``stress``
     - Random traffic with stalls on ``m_axi_awready``, ``m_axi_wready`` and
       ``crd_ready``, messages of up to 64 beats and slot reuse in the cycle
       after the credit. A message of 65,540 one-beat writes with ten
       responses held past its close, the outstanding-write limit holding
       ``pay_ready`` low, and one-beat payload writes on every cycle while
       completions arrive.
   * - ``cases``
     - Directed cases from Cupid-CQW Interface Definition, section 5.5, and
       one case for each counterexample of the models, kept in tests/cases/.
       These include a completion in the cycle after the last beat, a
       response and a close of one slot in one cycle, and an append behind a
       slot whose release is in flight.

Release 1.1's bench is the same bench patched (``eco/hysteresis``), and its
design description (``designs/cqw-hysteresis.json``) adds ``+hysteresis`` to
the runs ``sensor`` and ``ctl_reset``, which then go on after release 1.0's
part, so every release 1.0 test runs unchanged on the patched RTL. The
cases it adds are listed in the following table. The bench finds the edge
that loads a sample from the ports alone, from the edges at which
``ot_alarm`` changes, and the bench's model gives the alarm for every
sample.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``sensor`` with ``+hysteresis``
     - ``ALARM_HYST`` reset value, read-back of bits 3:0 and partial-strobe
       writes; temperature stepping across THRESH with HYST 4 (one rise, no
       fall until temperature + 4 < THRESH); THRESH - HYST holds and one
       below clears; HYST equal to THRESH and HYST 15 with THRESH 10 never
       clear, nor does temperature 1023 with THRESH 1020 and HYST 15; HYST
       0 against release 1.0's rule on twelve samples; ``ALARM_HYST`` and
       ``ALARM_THRESH`` writes answered one edge before, at and after the
       loading edge, with the outcome of the Interface Definition, section 8
   * - ``ctl_reset`` with ``+hysteresis``
     - A control reset alone in mid-traffic with HYST set and the alarm
       high: HYST reads 0 and the alarm is low after it, and an access to
       ``ALARM_HYST`` presented at the release completes at the first edge
       that the Interface Definition, section 2, allows

On the release commit (run r16, commit e907325) every one of the twelve
runs passed in sign-off's bench check (17 of 17 items, the figures and the
reference model's checks included), and on the synthesized and the final
netlist from three random starts and from all ones (gate-level
simulation, 24 of 24 items).

In the ``cases`` run, a stream of one-beat payload writes to one slot is
offered with up to three writes waiting, and every 500 writes three
one-write messages go to a second queue. Each of their completions must be
written within 80 cycles of its acceptance. Beside such a stream a close
waits up to 19 cycles to enter the count pipelines, 16 cycles of waiting
and up to 3 cycles for beats and responses already accepted (Cupid-CQW
Interface Definition, section 4.7). The limit of 80 cycles also allows for
each message's own payload response and for the releases ahead of it in its
queue; it is not derived from the pipeline.

9.2 Models
----------

``make model`` runs two Murphi models outside CI, each at the smallest size at
which requests collide. The message model covers payload writes, reordered
responses, completions, releases, credits, slot reuse and stray responses,
and treats any message that a state does not expect as an error. The
pipeline model follows the count and order-list pipelines cycle by cycle,
with their tables, the bypasses of section 3.4, the direct issue of a
drained successor and the append behind a slot whose release is in flight.
Both check ownership, data, order and freedom from deadlock. A model that
runs past five minutes is cut down. The sizes, what each model leaves out
and its results are recorded here after its first run.

model/ also holds the reference model in Python, written from the interface
definition. For a stimulus it gives the expected host writes, events,
credits and register values, and the files of the ``cases`` run are made
with it.

9.3 Project Scripts
-------------------

Short scripts of the project cover the targets that the sign-off command
does not measure, as the following table lists. A miss of one of them
stands in signoff/pending under the key given. The last column gives the
result on the release layout, measured in the same run as the whole
sign-off (run r16).

.. list-table::
   :header-rows: 1

   * - Key
     - Check
     - Limit
     - Result on r16
   * - ``scan_flush``
     - A pattern shifted through each of the eight chains in ``shift`` mode
       on the routed netlist appears at its ``scan_out`` after exactly the
       chain's length.
     - every chain
     - 8 of 8 chains, 18,554 flip-flops
   * - ``reset_xcheck``
     - A short four-state simulation of the final netlist with the
       simulator, from unknown register states, after each reset.
     - no ``valid``, ``ready``, ``ot_alarm`` or other control output
       unknown
     - none unknown over 4 resets
   * - ``utilization``
     - Cells, taps and macros over the core, on the placement.
     - 52%, within three points
     - 52.5% at placement
   * - ``vt_share``
     - SLVT cells over all cells of the final netlist.
     - at most 25%
     - 2.7%
   * - ``sensor_drop``
     - Static drop on ``VDD_SENSOR`` at SS.
     - at most 2% (12.6 mV)
     - 0.05% (0.32 mV)
   * - ``clock_tree``
     - Skew and insertion delay of each clock at SS.
     - port registers of ``clk`` within 62.5 ps of its mean arrival
     - 36.5 ps at SS (run r25, release 1.0's layout)

9.4 Continuous Integration
--------------------------

On every landing, CI runs the sign-off's lock, design and bench groups, adds
mutants from the first landing whose testbench passes and coverage from RTL
freeze on, and runs the flow through global placement. The flow fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply. The equivalence check then proves the placed
netlist equal to the RTL, and the early sign-off checks run on the placed
layout. A short floorplan and scan check holds the placed design and the
flow's settings to this specification: utilization, the sensor's halo and
footprint, pin sides, macro orientation, scan chains and routing layers. It
must fail on a signal wire drawn over the sensor.

10. Sign-off
============

The block is signed off by one configuration, signoff/cqw.toml, which
includes the locked signoff/cqw.limits.toml. With one level, flat timing is
the level's own. The following table lists what the locked file holds.

.. list-table::
   :header-rows: 1

   * - Bar
     - Value
   * - Planned cells
     - 96,000, the size check's ceiling, which allows synthesis at most
       144,000; the planned size of section 1.2 lies well inside it
   * - Die area
     - 77,570 to 77,580 um2, the outline fixed at RTL freeze (section 1.3)
   * - Static IR drop
     - 2.5%
   * - Routing layers
     - signals up to M7, supply up to M9
   * - Power analysis
     - SS, with the macro powers of section 5.7
   * - Clocks in ``func``
     - ``clk`` 1.25 ns, ``ctl_clk`` 2.5 ns, ``sns_clk`` 10 ns, setup
       uncertainty 3%, hold uncertainty 8 ps
   * - Clocks in ``shift``
     - every clock 10 ns, setup uncertainty 300 ps, hold uncertainty 8 ps
   * - Port budgets in ``func``
     - the shares of section 5.4, with BUFx2 drivers and 4 fF loads
   * - Goals
     - ``bench_kmsg_cycles`` at most 3,000, ``bench_release_cycles`` at most 15

The project's file adds the design, the layout and netlist files, the sensor
macro with its views, the ``func`` and ``shift`` modes with their
constraints, ``clk`` and ``ctl_clk`` as related clocks, the crossings of
section 2.3, the scan ports as inserted at layout with ``scan_en`` held at 0,
and the power sources of section 8. It also adds the goals
``bench_kmsg_one_queue_cycles`` and ``bench_kmsg_even_slots_cycles``, each
at most 3,000.

Until one full run gives SIGNOFF PASS and the scripts of section 9.3 pass,
signoff/pending lists each check that fails, with its figure and cause.
Misses of the project's own scripts use the keys of section 9.3. A row is
removed as soon as nothing under it fails.

11. Release 1.1
===============

11.1 Change
-----------

Release 1.1 adds the alarm hysteresis register ``ALARM_HYST`` at 0x110 and
the alarm rule that uses it (Cupid-CQW Interface Definition, sections 6.2
and 8). Nothing else changes: ports, clocks, resets and every other register
are release 1.0's. Release 1.0 stays as this specification gives it, and its
RTL, testbench and flow are unchanged, so ``make`` still rebuilds its layout.

The change is taken as an ECO on release 1.0's routed database. The RTL and
testbench changes are patches in ``eco/hysteresis/``, which make applies to
a copy of the sources in the build folder (``make eco-src``). The patched
control unit holds four more flip-flops, a decoder bit for 0x110, four
read-data bits and the compare, in which the temperature plus the
hysteresis is formed in 11 bits so that it cannot wrap.

11.2 ECO Flow
-------------

The ECO starts from release 1.0's final database (``8_final``), which is the
one that sign-off judged, with its fill and its closure repairs, so that
every cell that the patch leaves alone is exactly as signed off. The stages
of the following table run under make, each on the result of the one before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Work
   * - Synthesis
     - ``eco-synth``
     - the release's synthesis script on the patched RTL
   * - Patch
     - ``eco-patch``
     - the cells to add and the connections to change, derived from that
       netlist; the released gates that then drive nothing are removed
   * - Plan
     - ``eco-patch``
     - the clock leaf and the chain position of each new flip-flop
   * - Placement
     - ``eco``
     - patch, placement of the new cells, clock and scan connections, slew
       repair of the patch's nets on estimated wires
   * - Route
     - ``eco``
     - the patch's nets routed with every other net held as special wiring,
       then put back into the placed DEF
   * - Finish
     - ``eco``
     - clean-up route, repair on extracted wires, fill, final database, DEF
       and netlist
   * - GDS and views
     - ``eco-gds``, ``eco-views``
     - as for release 1.0

The patch is found by simulating the released netlist and the new one with
the same random words on their shared sources (ports, register and macro
outputs by name). A register, macro input or output whose function differs,
or that reads a new register, is a root. Its cone in the new netlist is
copied up to the nets that the released netlist already carries, or carries
inverted, and a net that reads a new register or is almost constant under
the random words is always copied. Equal words are only a hint: each reuse
is proved by a SAT miter of the two cones over their shared sources, and a
refuted pair is dropped and the cone built again until every reuse is
proved. Sign-off's equivalence check then proves the ECO netlist against the
patched RTL's netlist.

The new cells are placed in free sites beside the control unit's registers
that they connect to, each starting at the mean of its neighbours' places,
with every released cell locked, so that only new cells move. Fill is taken
out for the edit and put back wherever no new cell stands on it. Repairs act
only on the patch's nets, with released cells and nets held untouched, so
no released cell is resized or moved.

The router, left to itself, rips up released neighbours while it clears the
conflicts of the patch's first routes, and rerouted two to four times as
many nets as the patch touches. The patch's nets are therefore routed in a
session of their own, from a DEF in which every other net is special wiring
of the same shapes, which the router keeps as it is. Nets with wiring on M1
or M2 over a new cell stay free, so that the new pins can be reached. The
routes are then put back into the placed DEF, whose other nets keep their
released wiring exactly, and a normal detailed route clears what conflicts
are left.

11.3 Clocks and Scan
--------------------

Synthesis clocks the new flip-flops from ``ctl_clk`` without a gate, so
each joins the nearest ungated ``ctl_clk`` leaf of the released tree, with
no new tree level and at most two new sinks on a leaf. The arrival at every
sink of such a leaf is reported before and after the ECO, and setup and
hold repair may act on every path that starts or ends at those sinks. Hold
repair runs only where a path misses the margin, because the router's
repair also pads every endpoint that meets hold narrowly.

Each new flip-flop goes into a different one of the six shorter chains
(2 to 7, 2,319 flip-flops each in release 1.0), between two ``ctl_clk``
flip-flops that are neighbours on that chain, so that no lockup latch is
added and the chains stay balanced to within one flip-flop. No chain ends or
turns at a synchronizer's first stage. Each scan flip-flop inverts, so the
polarity of the four chains changes (Cupid-CQW Chip Integration, section 5).

11.4 Targets
------------

Release 1.1 is signed off at release 1.0's limits, with its own
configuration (``signoff/cqw-hysteresis.toml``). Its ``[frozen]`` table
starts from release 1.0's final DEF and keeps the ports, pin shapes, pin
order, outline and the placement of every released cell. The clock tree
gains four sinks and the logic changes by design, so neither is frozen. Its
own goals are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_moved``
     - 0
     - no released cell may move; the 17 gates that the patch removes are
       listed under ``except``
   * - ``cells_added``
     - at most 118
     - twice the 59 cells of the plan
   * - ``nets_rerouted``
     - at most 344
     - twice the 172 nets of the plan


12. Release 2.1
===============

12.1 Change
-----------

Release 2.1 is release 2.0's layout with two faults of the control request
path fixed in its metal layers alone (Cupid-CQW Interface Definition,
sections 4.7, 6.3 and 7.2).

* Erratum B3. ``cqw_regs`` marks an access whose request falls while the
  core runs it (``access_cut``), and drops that access's response. The mark
  is set from the cycle after ``creq_valid`` falls and is cleared when the
  access finishes, clearing ahead of setting, so it never outlives its
  access: ``access_cut`` next is ``access_active & ~finish & (access_cut |
  ~creq_valid)``, and ``crsp_valid`` rises at ``finish`` only with
  ``creq_valid`` high and ``access_cut`` low.
* Erratum B4. In ``cqw_release`` a pending queue command holds
  ``issue_open`` low, so no store read is issued while it waits. The last
  release issued before it leaves the context stage and writeback within 8
  cycles, and the command then enters. A release ready while the command
  waits is held for at most 8 cycles.

Both are RTL patches applied after release 1.1's (``eco/command/``), with
the bench patch that adds runs ``cut_access`` and ``command_wait``.

12.2 Metal-Only ECO
-------------------

The ECO starts from release 2.0's final database. The patch is derived
from the synthesized patched RTL against release 2.0's final netlist with
the spare cells left out. B3's cones are copied (one flip-flop and four
gates), and B4's fix is a join: one AND2 between the net of
``~read1_valid`` and the B input of the OA21 that drives ``issue_open``, with
the QN of ``command_pending`` as its other input. The derivation checks by
simulation that the join leaves no register to rebuild, and the equivalence
checks prove the result.

Each new cell takes the free spare of its type nearest to the pins it
joins, within 25 um of the register, release and order units. Its inputs
leave their tie cells, the new register's QN joins the chain net that its
spare flip-flop already drives, and the one released gate that the patch
sweeps stays in place with its inputs on the nearest tie cell and its
output free. No cell is added, removed, moved or resized. Only the touched
nets lose their wires; they are routed in a session of their own with every
other net held as special wiring, and their routes are spliced back, so
fill, the clock trees and the M8 and M9 grid stay as they are.

12.3 Targets
------------

Release 2.1 is signed off at release 1.0's limits with its own
configuration (``signoff/cqw-command.toml``). Its ``[frozen]`` table starts
from release 2.0's final DEF and keeps the ports, pin shapes, pin order,
outline, base layers and clock tree, with the wires and vias of M8, V8 and
M9. Its own goals are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 38
     - twice the 19 nets of the dry mapping

13. Release 3.0
===============

13.1 Change
-----------

Release 3.0 is release 2.1's function with three faults at the ports fixed
in a new layout (Cupid-CQW Interface Definition, sections 4.2, 4.3, 5.1 and
6.4). The RTL patches follow release 2.1's (``eco/errata/``), with the bench
patch that adds their tests.

* Erratum B5. In ``cqw_counters`` a slot left CREDIT at the edge after its
  credit was loaded into the credit register, so it read idle to the
  payload and close checks while ``crd_valid`` waited. The slot now leaves
  CREDIT at its credit transfer. The slots credited in the last two cycles
  are kept, so that a completion taken in the transfer cycle is code 2 and
  moves no slot, and a response read in or just after that cycle is code 5.
  The credit pick passes over the group of the waiting slot.
* Erratum B6. The host port's write-order record held four writes, and the
  payload unit lets eight whole writes wait for their AW. Short writes
  behind a long burst filled both and held ``pay_ready`` low. The record now
  holds 134 entries: each payload write in it keeps its last beat in the
  128-beat staging buffer or the four-beat output queue, and at most two
  release writes wait. Its oldest entry stands in a register of its own, so
  the 134-way read has a whole cycle and stays off the W path. While two
  release writes wait for their beats and a third waits for its AW, payload
  AWs are held. Without that hold, payload writes granted meanwhile would
  put the whole staging buffer ahead of each pair of release writes.
* Erratum B7. A release took its queue number and arm bit from the store's
  corrected field, which an uncorrectable error makes wrong. The order unit
  now writes each slot's queue and arm bit into unused bits of its
  message-state word, at every append and, for a successor that becomes
  head without a link, by a promotion. Promotions wait in three registers
  for a free bank cycle, and an issue is held while two wait. A direct issue
  passes the queue and arm bit that it already knows; a pick reads them with
  the link. The context access, the event decision and the non-empty flag
  use this copy, and the store's field is only checked, counted and
  logged.

13.2 Layout
-----------

Release 3.0 is laid out anew with release 2.0's flow, scripts and settings,
spare groups included, in ``build/cqw-errata`` (``flow/errata.mk``). Both
layouts come from one make template in ``flow/spares.mk``. The ECO flows of
releases 1.1 and 2.1 are not needed by release 3.0 and are not built.

13.3 Targets
------------

Release 3.0 is signed off at release 1.0's limits with its own
configuration (``signoff/cqw-errata.toml``). Its ``[frozen]`` table starts
from release 2.0's final DEF, whose interface release 2.1 kept, and keeps
the ports, pin shapes, pin order and outline. Its faults take out each of
the three fixes alone, and the hold of payload AWs beside waiting release
writes, beside those of releases 1.1 and 2.1. The bench's parts for the
three faults must fail on release 2.1's RTL at 128 and 512 queues (``make
errata-bench-base``), and every part must pass on release 3.0 at both
(``make errata-bench`` and ``make errata-bench-512``).
