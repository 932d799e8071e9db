==============================
Cupid-CQW Interface Definition
==============================

1. Overview
===========

Cupid-CQW receives payload writes and completions from the transport engine
on its south edge and writes them to host memory through an AXI4 write master
on its north edge. Payload writes leave at once as relaxed writes. The
64-byte completion entry of a message is held until every payload write of
that message has its write response, and is then written to its completion
queue in the order in which the completions of that queue arrived. An event
entry of 16 bytes follows when the queue is armed or the completion asks for
one. When the responses to the completion and event writes have arrived, the
message's slot is returned to the transport engine as a credit.

This document defines what is seen at the ports and registers. Every rule
that a testbench needs is stated here once. ``NUM_QUEUES`` is the number of
queues tracked on chip. It is 128 in the block as built, and values from
128 to 512 are accepted.

Release 1.1 adds the alarm hysteresis register ``ALARM_HYST`` (sections 6.2
and 8) and changes nothing else. Release 1.0 remains as defined here with
``ALARM_HYST`` left out: its offset 0x110 is unmapped, and its alarm is the
one given by ``ALARM_HYST`` = 0.

2. Clocks and Resets
====================

The block has three clocks and one reset per clock, listed in the following
table. ``ctl_clk`` is divided from the chip clock that also gives ``clk``,
and its rising edges coincide with rising edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
     - Logic clocked
   * - ``clk``
     - 800 MHz
     - reference
     - all traffic, the memories and the core-side registers
   * - ``ctl_clk``
     - 400 MHz
     - synchronous to ``clk``, edges aligned
     - AXI4-Lite slave, sensor control, alarm
   * - ``sns_clk``
     - 100 MHz
     - asynchronous
     - sensor macro pins and the registers beside them

Each reset port is active low and may be asserted at any time. Assertion
takes effect asynchronously at the outputs: from the moment the reset port
falls, every ``valid`` and ``ready`` output of that domain is low, so no
transfer completes on a clock edge at which the reset is asserted. Release is
synchronized in the domain by two stages and reaches the domain's registers
at the sixth rising edge of its clock after the reset port rises, so a
transfer can first complete at the seventh. Section 7 defines what a reset
of one domain alone does.

Each reset port must be held low for at least four rising edges of its
domain's clock, because the domain's registers are reset at the fourth edge
after the port falls. A shorter assertion lifts the force on the outputs at
the first edge after the release while the registers still hold their
values from before the reset, and the registers' reset that follows drops
what was accepted in between.

3. Ports
========

3.1 Host Write Master (north edge, ``clk``)
-------------------------------------------

The host write master is an AXI4 write master. Only the signals below exist.
Bursts are incrementing with 64-byte beats, and the bridge takes them as
such.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - address handshake
   * - ``m_axi_awid``
     - out
     - 9
     - the message slot
   * - ``m_axi_awaddr``
     - out
     - 48
     - byte address, 64-byte aligned for payload and completion writes,
       16-byte aligned for event writes
   * - ``m_axi_awlen``
     - out
     - 8
     - beats minus one (0 to 63)
   * - ``m_axi_awuser``
     - out
     - 1
     - 1 = relaxed ordering (payload), 0 = ordered (completion, event)
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - data handshake
   * - ``m_axi_wdata``
     - out
     - 512
     - data beat
   * - ``m_axi_wstrb``
     - out
     - 64
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - last beat of the write
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - response handshake
   * - ``m_axi_bid``
     - in
     - 9
     - the slot of the write that the response answers
   * - ``m_axi_bresp``
     - in
     - 2
     - 0 = OKAY; any other value is an error response

3.2 Payload Channel (south edge, ``clk``)
-----------------------------------------

The payload channel carries the beats of payload writes. A write is 1 to 64
beats long, 64-byte aligned, and never crosses a 4 KB boundary. ``pay_addr``
and ``pay_slot`` are equal on every beat of one write, and ``pay_last`` marks
its final beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pay_valid``, ``pay_ready``
     - in, out
     - 1
     - beat handshake
   * - ``pay_data``
     - in
     - 512
     - beat data
   * - ``pay_strb``
     - in
     - 64
     - byte strobes, passed to ``m_axi_wstrb``
   * - ``pay_addr``
     - in
     - 48
     - address of the first beat
   * - ``pay_slot``
     - in
     - 9
     - message slot
   * - ``pay_last``
     - in
     - 1
     - final beat of the write

3.3 Completion Channel (south edge, ``clk``)
--------------------------------------------

The completion channel carries one transfer per message. The transport engine
presents a completion only in a cycle after the last beat of the message's
last payload write was accepted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1
     - handshake
   * - ``cpl_entry``
     - in
     - 512
     - the 64-byte completion entry, written to the host unchanged
   * - ``cpl_queue``
     - in
     - 9
     - completion queue
   * - ``cpl_slot``
     - in
     - 9
     - message slot
   * - ``cpl_arm``
     - in
     - 1
     - 1 = write an event after this completion even if the queue is not
       armed

3.4 Credit Channel (south edge, ``clk``)
----------------------------------------

The credit channel returns a slot to the transport engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``crd_valid``, ``crd_ready``
     - out, in
     - 1
     - handshake
   * - ``crd_slot``
     - out
     - 9
     - the freed slot

3.5 Control Slave (west edge, ``ctl_clk``)
------------------------------------------

The control slave is an AXI4-Lite slave with a 12-bit address and 32-bit
data: ``s_axil_aw{valid,ready,addr}``, ``s_axil_w{valid,ready,data,strb}``,
``s_axil_b{valid,ready,resp}``, ``s_axil_ar{valid,ready,addr}`` and
``s_axil_r{valid,ready,data,resp}``. Section 6 gives the registers.

3.6 Other Ports
---------------

The remaining ports are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ot_alarm``
     - out
     - over-temperature alarm, ``ctl_clk`` (section 8)
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset
   * - ``ctl_clk``, ``ctl_rst_n``
     - in
     - control clock and reset
   * - ``sns_clk``, ``sns_rst_n``
     - in
     - sensor reference clock and reset
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable; test mode (reset synchronizers bypassed). Both are
       0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains. ``scan_out`` is 0 in the RTL; the chains are stitched
       in the layout.

4. Transfers
============

4.1 Handshakes
--------------

Every channel transfers on a rising clock edge at which ``valid`` and
``ready`` are both high. A sender that raises ``valid`` holds it and its
fields unchanged until the transfer. ``ready`` may depend on nothing but
registered state, and a receiver may lower it at any time. The block's own
``valid`` outputs follow these rules.

4.2 Payload Writes
------------------

Each payload write is issued to the host as one AXI4 burst once its last
beat has been accepted. The fields are given in the following table.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``m_axi_awid``
     - ``pay_slot``
   * - ``m_axi_awaddr``
     - ``pay_addr``
   * - ``m_axi_awlen``
     - number of beats minus one
   * - ``m_axi_awuser``
     - 1
   * - ``m_axi_wdata``, ``m_axi_wstrb``
     - the beats' ``pay_data`` and ``pay_strb``, in order
   * - ``m_axi_wlast``
     - 1 on the final beat

Payload writes are issued in the order of their last beats. The block stages
up to 128 beats, and up to eight whole writes wait for their AW transfer
behind the one presented on the AW channel. ``pay_ready`` is low when the
staging buffer cannot take a beat, on the first beat of a write while eight
whole writes wait for their AW transfer, while the block is in reset or
initializing (section 7.1), and in the two cases of section 5.4. Whole
writes wait only while ``m_axi_awready`` is low or release writes take or
wait for the AW channel (section 4.3), so with ``m_axi_awready`` and
``m_axi_wready`` high the block accepts payload writes of any mix of lengths
at one beat per cycle without limit.

4.3 Host Write Order
--------------------

The W beats of all writes appear in the order of their AW transfers, without
gaps inside a burst when ``m_axi_wready`` is high. A W beat is never
presented before the AW transfer of its write has been presented; the two
may be presented in the same cycle. Up to 134 writes can have their AW
transfers presented before their last W beat is presented, at most two of
them release writes. Up to 135 writes can have their AW transfers presented
before their last W beat is taken, at most three of them release writes,
since the W output register holds the last beat of one write more.

When payload and release writes both wait, the AW channel takes them
alternately, one whole write each. While two release writes wait for their
W beats, no payload AW transfer is presented ahead of a third release
write that waits. The beat of a release write therefore follows only the
writes whose beats were waiting when the release write reached the host
port, the release writes ahead of it, and one payload write beside each of
those.

The bridge must perform writes with ``m_axi_awuser`` = 0 in the order of
their AW transfers, across all IDs. It may perform writes with
``m_axi_awuser`` = 1 in any order, and return responses in any order. The
block relies on this rule for the order of completion and event entries,
since the completions of one queue carry different IDs.

4.4 Completions
---------------

A completion is accepted at once unless ``cpl_ready`` is low (section 5.4).
It is written to the host when both of the following hold:

* every payload write of its slot that was accepted before the completion
  has received its response, and
* the completion write of every earlier accepted completion of the same
  queue has been presented on the AW channel.

The completion write has ``m_axi_awid`` = slot, ``m_axi_awlen`` = 0,
``m_axi_awuser`` = 0, ``m_axi_wdata`` = ``cpl_entry`` and ``m_axi_wstrb`` all
ones. Its address is

    ``(base + (index mod 2^size) x 64) mod 2^48``

where ``base``, ``size`` and ``index`` are the queue's context (section 6.3)
at the time of the write. The queue's producer index increases by one,
modulo 2^16, when the release reads the context.

The order of completion writes of different queues is free.

4.5 Events
----------

An event entry is written immediately after a completion write, as the next
AW transfer from the release path, when the queue is armed or the
completion's ``cpl_arm`` is 1. The queue is then disarmed. The event write
has ``m_axi_awid`` = slot, ``m_axi_awlen`` = 0 and ``m_axi_awuser`` = 0. Its
address is

    ``(event_base + (event_index mod 2^event_size) x 16) mod 2^48``

and its 16 bytes lie in the beat at byte lane ``address[5:4] x 16``, with the
``m_axi_wstrb`` bits of those 16 bytes set and all others clear. The global
event index then increases by one, modulo 2^16. The entry holds the fields
in the following table; all other bits are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - producer index at which the completion was written (before the
       increment)
   * - 24:16
     - queue
   * - 40:32
     - slot

Payload writes may be issued between a completion write and its event, since
the bridge orders only writes with ``m_axi_awuser`` = 0.

4.6 Credits
-----------

A slot is returned on the credit channel once the responses to its
completion write and, if one was written, its event write have arrived. Each
released slot is returned exactly once. Credits of different slots may be
returned in any order. After a core reset the transport engine owns every
slot, and no credit is sent for a slot that has not been released.

4.7 Latency and Throughput
--------------------------

The following figures hold with ``m_axi_awready``, ``m_axi_wready`` and
``crd_ready`` high, no other release waiting, no queue command pending in
the core, and no payload write or write response of another slot entering
the count pipelines. From release 2.1 a pending queue command holds back the
next release's store read until the command has entered the context stage
(section 6.3), which adds at most 8 cycles to a release that is ready while
it waits, so its latency is then at most 23 cycles. Payload writes and write
responses enter the count pipelines before a close (section 5.4). Beside
them the completion's close waits up to 16 cycles before ``pay_ready`` and
``m_axi_bready`` are held low, and up to 3 more cycles while the hold takes
effect and the beats and responses already accepted are counted. This adds
at most 19 cycles to the release latency, so it is then at most 34 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - release latency: from the later of the last payload response
       transfer and the completion transfer to the first cycle in which the
       completion's ``m_axi_awvalid`` is high
     - at most 15 cycles
   * - sustained rate with one-beat messages, one payload write each, and an
       event for every completion, on one queue or many, with any slot
       parity
     - one message per three cycles (3,000 cycles for 1,000 messages)

5. Slots and Errors
===================

5.1 Slot States
---------------

Each of the 512 slots has a state, listed in the following table. After a
core reset every slot is idle.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - idle
     - 0
     - owned by the transport engine; payload writes are counted
   * - closed
     - 1
     - completion accepted; payload responses outstanding
   * - drained
     - 2
     - every payload response received; waiting for its turn in the queue
   * - released
     - 3
     - completion (and event) being written; their responses or the credit
       outstanding

A slot is closed when its completion is accepted. It becomes drained when
the count of its outstanding payload writes reaches zero, which can happen
at the close itself. It is released when its release reads the queue
context, which under AW back-pressure can be before the completion's AW is
presented, and returns to idle at its credit transfer.

5.2 Write Counts
----------------

Issued and acknowledged payload writes are counted per slot, modulo 2^16.
At the close the remaining count is issued minus acknowledged, modulo 2^16,
read as a signed number. A positive value is the number of responses still
to come; zero drains the slot at once; a negative value is an error
(section 5.3), drains the slot at once and leaves its count at zero. A
message may have any number of payload writes, because section 5.4 keeps
fewer than 32,768 outstanding.

5.3 Protocol Errors
-------------------

Each error in the following table is counted in its error counter and
recorded in ``ERR_LOG`` (section 6.4), and has the outcome given.

.. list-table::
   :header-rows: 1

   * - Code
     - Error
     - Outcome
   * - 1
     - payload write whose slot is not idle (judged at its first beat)
     - every beat is accepted and discarded; nothing is issued or counted
   * - 2
     - completion whose slot is not idle
     - accepted and discarded; the slot's state is unchanged
   * - 3
     - completion with ``cpl_queue`` at or above ``NUM_QUEUES``
     - the slot is closed without joining a list; once drained it is
       returned as a credit with nothing written
   * - 4
     - completion for a disabled queue
     - as for code 3
   * - 5
     - write response for a drained slot
     - counted and not applied
   * - 6
     - close with more responses than issued writes
     - the slot is taken as drained
   * - 7
     - write response with ``m_axi_bresp`` other than 0
     - applied as a normal response

A response for an idle slot counts as an acknowledgement of that slot; if
no write was issued for it, the next close of the slot reports code 6. A
response for a released slot whose own responses have all arrived, while its
credit waits, is code 5.

A response that answers no write in flight is detected only as above. One
for a closed slot counts towards its drain, and one for a released slot
towards its credit, so that slot's completion or credit may then come
early. The block keeps running in every case, and the ordering rules hold
again for each slot from its next credit on.

5.4 Flow Control of Counts
--------------------------

Payload writes and completions share the issued-count pipeline, and write
responses and closes share the acknowledged-count pipeline. Increments and
responses go first. The following rules bound the wait of a completion and
the range of the counts:

* When a completion or an ``S_STATUS`` query has waited 16 cycles to enter
  the count pipelines, ``pay_ready`` and ``m_axi_bready`` are held low until
  it has entered.
  Beats and responses already accepted are processed first.
* While 32,765 or more payload writes are issued and not yet acknowledged,
  a new payload write is not started: ``pay_ready`` is low on its first
  beat. Up to two writes whose first beats are taken as the count reaches
  that figure still count, so at most 32,767 are outstanding. The count is
  kept over all slots together, and never falls below zero.
* ``cpl_ready`` is low while two completions wait to enter the count
  pipelines or three wait to join their lists, and in the cycle after each
  completion transfer, so at most one completion is accepted every two
  cycles.

5.5 Collisions
--------------

Where requests meet on one slot, queue, memory word or flag, the outcome is
given in the following table.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - last beat of a payload write and the completion of the same slot in
       one cycle
     - not allowed by the transport engine (section 3.3)
   * - last beat of a payload write and a completion of the same slot in
       the next cycle
     - the write is counted before the close
   * - responses for one slot on consecutive cycles
     - each is counted
   * - response and close of one slot in one cycle
     - the response is counted first
   * - completions of one queue
     - written in acceptance order, even when a later one drains first or
       arrives while the earlier one's release is in progress
   * - context write and release on one queue
     - performed in the order in which they reach the context stage; a
       context write is refused unless the queue is empty (section 6.3)
   * - arm command in the cycle in which an event disarms the queue
     - the queue stays armed
   * - arm command and a release of that queue
     - an arm that takes effect before the release decides on its event
       gives an event; a later one arms the queue for the next completion
   * - payload beats on one staging bank in one cycle
     - no effect at the ports
   * - control read of counts or depth during traffic
     - returns the value at one cycle during the access
   * - a credit and a new payload write for that slot
     - the slot may be used from the cycle after its credit transfer
   * - ``EVT_BASE_LO``, ``EVT_BASE_HI``, ``EVT_SIZE`` or ``EVT_INDEX``
       written while events are written
     - each event uses the values in force when its release reads the
       queue context, so an event released before the write's response can
       be presented after it

6. Registers
============

6.1 Access Rules
----------------

The control slave serves one write and one read at a time. ``s_axil_awaddr``
and ``s_axil_wdata`` may arrive in either order; the response follows once
both have. When a write and a read are ready in the same cycle, the write is
performed first. Addresses are byte addresses of 32-bit registers, and the
low two bits are ignored. A write with ``s_axil_wstrb`` other than 4'b1111
changes nothing and returns SLVERR (2). Reads of unmapped addresses return 0
with OKAY, and writes to them are ignored with OKAY. Writes to RO registers
are ignored with OKAY, and ``Q_COMMAND`` reads 0. The strobe rule applies to
unmapped addresses too.

Registers of the core domain (offsets 0x010 to 0x0FF) are accessed through
the core clock. While the core is in reset or initializing, every offset
from 0x010 to 0x0FF returns SLVERR, mapped or not, and a write then changes
nothing.

6.2 Register Map
----------------

The registers are listed in the following table. RW registers read back what
was written, except that unused bits read 0. A value written to a counter
register clears that counter.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43515701
     - block identifier
   * - 0x004
     - ``PARAM``
     - RO
     - ``NUM_QUEUES``
     - 9:0 number of queues
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - 0 core initializing; 1 sensor sample valid (``SNS_DATA`` bit 31; a
       ``STATUS`` read does not clear it)
   * - 0x010
     - ``EVT_BASE_LO``
     - RW
     - 0
     - 31:12 event ring base, address bits 31:12
   * - 0x014
     - ``EVT_BASE_HI``
     - RW
     - 0
     - 15:0 event ring base, address bits 47:32
   * - 0x018
     - ``EVT_SIZE``
     - RW
     - 0
     - 4:0 log2 of the ring's entries, 0 to 16
   * - 0x01C
     - ``EVT_INDEX``
     - RW
     - 0
     - 15:0 event producer index
   * - 0x020
     - ``Q_SELECT``
     - RW
     - 0
     - 8:0 queue for the commands below
   * - 0x024
     - ``Q_BASE_LO``
     - RW
     - 0
     - 31:12 ring base, address bits 31:12
   * - 0x028
     - ``Q_BASE_HI``
     - RW
     - 0
     - 15:0 ring base, address bits 47:32
   * - 0x02C
     - ``Q_SIZE``
     - RW
     - 0
     - 4:0 log2 of the ring's entries, 0 to 16
   * - 0x030
     - ``Q_INDEX``
     - RW
     - 0
     - 15:0 producer index
   * - 0x034
     - ``Q_COMMAND``
     - WO
     - n/a
     - 2:0 command (section 6.3); other bits ignored
   * - 0x038
     - ``Q_STATUS``
     - RO
     - 0
     - 15:0 depth; 16 armed; 17 enabled; 18 non-empty: the queue's list
       holds a slot, and while a release or a join of the queue is in
       progress it can differ from depth != 0 (all from the last read
       command)
   * - 0x040
     - ``S_SELECT``
     - RW
     - 0
     - 8:0 slot for ``S_STATUS``
   * - 0x044
     - ``S_STATUS``
     - RO
     - n/a
     - 1:0 state of the selected slot (section 5.1); 31:16 its issued
       count before the close, its remaining count after
   * - 0x080 to 0x098
     - ``ERR_COUNT0`` to ``ERR_COUNT6``
     - RO, write clears
     - 0
     - 15:0 count of error code 1 to 7 (section 5.3), saturating at 0xFFFF
   * - 0x09C
     - ``ECC_CORRECTED``
     - RO, write clears
     - 0
     - 15:0 corrected single-bit errors in the pending-completion store
   * - 0x0A0
     - ``ECC_UNCORRECTED``
     - RO, write clears
     - 0
     - 15:0 uncorrectable errors in the pending-completion store
   * - 0x0A4
     - ``ERR_LOG``
     - RO, write clears
     - 0
     - 2:0 code of the last protocol error; 24:16 its slot; 31 valid
   * - 0x0A8
     - ``ECC_LOG``
     - RO, write clears
     - 0
     - 8:0 slot of the last ECC error; 16 uncorrectable; 31 valid
   * - 0x0B0
     - ``ECC_INJECT``
     - RW
     - 0
     - 9:0 bit position in the stored word: lane n (0 to 7) holds data at
       72n to 72n+63 and check bits at 72n+64 to 72n+71; queue 576 to 584,
       arm 585, closed 586 and their check bits 587 to 591; other positions
       flip nothing. 16 flip one bit; 17 flip two bits (position and
       position XOR 1). Clears after the next store write, which only a
       completion that joins a list makes
   * - 0x100
     - ``SNS_CTRL``
     - RW
     - 0
     - 0 sensor enable; 13:8 trim
   * - 0x104
     - ``SNS_DATA``
     - RO
     - 0
     - 9:0 temperature; 23:16 droop; 31 valid (a new sample since the last
       read that returned valid = 1; that read clears it)
   * - 0x108
     - ``ALARM_THRESH``
     - RW
     - 0x3FF
     - 9:0 over-temperature threshold
   * - 0x10C
     - ``ALARM``
     - RO
     - 0
     - 0 state of ``ot_alarm``
   * - 0x110
     - ``ALARM_HYST``
     - RW
     - 0
     - 3:0 alarm hysteresis in temperature codes (release 1.1; unmapped in
       release 1.0)

6.3 Queue Commands
------------------

A write to ``Q_COMMAND`` acts on the queue in ``Q_SELECT``. Its response
returns once the command has taken effect in the core. A command with
``Q_SELECT`` at or above ``NUM_QUEUES``, or with an undefined code, returns
SLVERR and does nothing. The commands are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Effect
   * - 1
     - write context
     - if the queue holds no accepted completion that is not yet written
       (its release included): base, size and producer index from
       ``Q_BASE_LO``, ``Q_BASE_HI``, ``Q_SIZE`` and ``Q_INDEX``; the queue's
       enqueue count is set to the same index, so its depth is 0.
       Otherwise SLVERR and nothing changes.
   * - 2
     - read context
     - loads ``Q_BASE_LO``, ``Q_BASE_HI``, ``Q_SIZE``, ``Q_INDEX`` and
       ``Q_STATUS`` from the queue
   * - 3
     - arm
     - sets the queue's armed flag
   * - 4
     - enable
     - sets the queue's enabled flag
   * - 5
     - disable
     - clears the queue's enabled flag; completions already accepted are
       still written

From release 2.1 a queue command that reaches the core holds back the
next release's store read, so the command enters the context stage within
8 core cycles whatever the release traffic, at the cost of about two
release slots for each command. Counted in core cycles from the edge that
takes a read context command's address and data on ``s_axil`` to the edge
that raises its response, the command then takes at most 26 cycles under
any release traffic, against 18 with none. In releases 1.0 to 2.0 (erratum B4) a command
enters only in a cycle in which no release is in the context stage, and each
release blocks five cycles, so at a release spacing of five cycles or less a
command, and every control access behind it, waits as long as the traffic
lasts. On those releases software must issue a queue command only while
releases are at least six cycles apart, for example with the completion
channel paused, and must not expect its response before then.

The depth of a queue is its enqueue count minus its producer index, modulo
2^16: the number of accepted completions whose release has not yet read
the queue context. After a core
reset every queue is disabled and disarmed with depth 0, and its context
reads 0 until written.

6.4 Error Logs
--------------

``ERR_LOG`` and ``ECC_LOG`` keep the last event of their kind. Error
counters and logs are core-domain registers, and a control reset alone
leaves them unchanged. A transfer with two protocol errors counts both;
``ERR_LOG`` keeps code 5 rather than 7, and 6 rather than 4.

The pending-completion store protects the entry with a (72,64) SEC-DED code
in each of eight lanes, and the queue, arm and closed fields with their own
SEC-DED code. A single-bit error is corrected and counted. An uncorrectable
error is counted and logged, and the completion is written with the data as
read. It is written to the queue for which it was accepted, at that queue's
producer index, and its event is decided from that queue's armed flag and
the completion's ``cpl_arm``. The block keeps its own copy of the queue and
arm fields, so an error in the stored fields changes no queue's context,
index or flags. A store read with errors is counted once and logged in ``ECC_LOG``: as
uncorrectable (bit 16 set) if any lane or the field word is uncorrectable,
otherwise as corrected (bit 16 clear).

7. Resets of One Domain
=======================

7.1 Core Reset
--------------

A core reset (``rst_n``) is legal only while the transport engine and host
bridge are in reset too. From its assertion ``pay_ready``, ``cpl_ready``,
``crd_valid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are
low. Every message and staged beat is dropped. After the release the block
initializes for 256 cycles, clearing the write counts, queue lists, queue
contexts and per-queue flags; ``pay_ready`` and ``cpl_ready`` stay low and
``STATUS.0`` is 1 until it ends. Core-domain registers return to their reset
values. The initialization starts at the sixth rising edge of ``clk`` after
``rst_n`` rises, and ``pay_ready`` and ``cpl_ready`` rise with edge 262, so
a payload beat or a completion can first be accepted at edge 263.

7.2 Control Reset
-----------------

A control reset (``ctl_rst_n``) alone returns the control-domain registers
(``SNS_CTRL``, ``ALARM_THRESH``, ``ALARM_HYST`` in release 1.1, the held
sensor sample) to their reset values and clears ``ot_alarm``. From its
assertion the ``s_axil`` ready and valid outputs are low. It is asserted only with the control fabric's reset
or while the fabric is idle. Traffic, the core-domain registers and the
queue contexts are unaffected. The sensor is sent the reset values of enable
and trim.

The fabric's next access is legal in the first cycle after the reset ends.
An access that the reset cuts (its request withdrawn) may already be running
in the core as a queue command or a slot query. It runs to its end and takes
effect there, but from release 2.1 its response is dropped in the core, so
the next access is served as if it had come alone, with its own data and
response code, and a write is performed exactly once. With the shortest
legal reset (four ``ctl_clk`` edges) a write's request reaches the core
twelve ``ctl_clk`` edges after the reset falls, and a slot query held at its
age limit lasts about 25 core cycles, so the two can meet.

In releases 1.0 to 2.0 the cut access's response is taken as the next
access's (erratum B3). A read then returns the cut access's data with its
response code (slot status for a query, 0 for a command, SLVERR for a
refused context write), and a write is acknowledged without being performed.
On those releases the fabric must wait after a control reset until the core
has ended any access it had started, which takes as long as a queue command
can wait (section 6.3), before it issues the next access.

7.3 Sensor Reset
----------------

A sensor reset (``sns_rst_n``) alone clears the registers beside the sensor,
so the sensor sees enable and trim at 0 during the reset. The held sample
is marked invalid within three ``ctl_clk`` cycles of the assertion, and
stays invalid until the next sample arrives. After the release the current
``SNS_CTRL`` enable and trim are sent to the sensor again, without a write
to ``SNS_CTRL``.

8. Sensor
=========

The sensor ``thermal_sensor`` (instance ``u_sensor``) samples while enabled
and gives a 10-bit temperature code and an 8-bit droop code with a valid
flag, all timed to ``sns_clk``. Each ``SNS_CTRL`` write is sent to the
sensor; enable and trim reach its pins within 8 ``sns_clk`` cycles.

Every sample reaches the control domain, whether or not software has read
the previous one. ``SNS_DATA`` holds the most recent sample, and its valid
bit is set when a sample arrives and cleared by a read that returns it set.
``ot_alarm`` is evaluated on every sample, so the alarm follows the
temperature without any software access. While ``ot_alarm`` is low, a sample
with a temperature at or above ``ALARM_THRESH`` sets it. While it is high, a
sample clears it only if the temperature plus ``ALARM_HYST`` is below
``ALARM_THRESH``. The sum is formed in 11 bits and never wraps, so with
``ALARM_HYST`` at or above ``ALARM_THRESH`` no sample clears a raised alarm
until a register write lets one. With ``ALARM_HYST`` at 0 a sample below the
threshold clears the alarm, which is the whole of release 1.0's rule. A
sensor reset alone leaves ``ot_alarm`` unchanged until the next sample. The
sensor's pins and timing are given in the plan.

The alarm takes each sample one ``ctl_clk`` edge after the edge that loads
it into ``SNS_DATA`` (the loading edge). That later edge is the first at
which a read response, ``s_axil_rvalid`` rising, can return the new sample.
The compare uses ``ALARM_THRESH`` and ``ALARM_HYST`` as they stand after the
loading edge. A register write takes effect at the edge that raises its
``s_axil_bvalid``. A write whose ``s_axil_bvalid`` rises at the loading edge
or earlier therefore applies to that sample, and one whose ``s_axil_bvalid``
rises at the edge where ``ot_alarm`` takes the sample, or later, applies from
the next sample on. Release 1.0 follows the same timing for ``ALARM_THRESH``.
