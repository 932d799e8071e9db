=================================
Cupid-CQW Protocol Model Checking
=================================

1. Models
=========

The ordering and replay rules of the completion protocol are checked by two
Murphi models before the RTL that implements them. Both are checked with
Rumur, and ``make model`` runs them through ``model/run_models.sh``.

``model/protocol.m`` holds the messages between the transport engine, the
block and the host bridge. Each transfer is one atomic step: a payload write
(counted at its last beat and issued at once), a completion, a write
response in any order, a release, a credit, an arm command and one stray
response. The bridge performs writes with ``m_axi_awuser`` = 0 in AW order
and relaxed writes in any order, and returns responses in any order, as section 4.3 of
the Cupid-CQW Interface Definition requires. Section numbers below refer to
that document. A message that a state does
not expect stops the check with an error.

``model/pipeline.m`` holds the counter, order-list and context pipelines
cycle by cycle. One rule is one core clock cycle, whose parameters are the
port inputs of that cycle. Every memory read takes two cycles, so every
read-modify-write has three stages and forwards the results of the previous
two. The model contains the tables listed below.

.. list-table::
   :header-rows: 1

   * - Table
     - Model variables
   * - issued and acknowledged counts per slot
     - ``issued_memory``, ``acked_memory`` (both slots in one word)
   * - per-slot state
     - ``slot_state``, ``release_pending``
   * - head, drained and link-valid flags
     - ``head``, ``drained``, ``link_valid``
   * - per-queue tail and enqueue count
     - ``list_memory``
   * - per-queue non-empty flag
     - ``non_empty``
   * - message-state links
     - ``link_memory``
   * - context producer index
     - ``context_memory``
   * - armed flags
     - ``armed``

The pipeline model contains only the stalls and bypasses that the
architecture names:

* the acknowledge and issued pipelines, each with a bypass of the previous
  two results,
* the close, which enters both count pipelines in one cycle and reads both
  counts in one pass, waiting in a two-entry queue while an increment or a
  response takes either pipeline,
* the increment path, which reaches the issued pipeline one cycle after the
  last beat, as the close does after its completion, with increments
  winning ties,
* the direct issue of a successor that is already drained when its
  predecessor's link is read, and of a slot that drains while it is head,
* one in-order pipeline for appends, removals and context writes, with
  forwarding of the tail, the enqueue count and the link on one queue,
* the context stage as the only writer of the producer index, with arm
  commands and context writes queued into it.

2. Size
=======

Both models run at the smallest size at which requests collide. The sizes
are constants at the top of each model and are listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Constant
     - Protocol
     - Pipeline
   * - slots
     - 2
     - 2
   * - queues
     - 2 (queue 1 disabled)
     - 1
   * - messages per run
     - 3
     - 3
   * - payload writes per run
     - 4
     - 2
   * - count modulus
     - 4
     - 8
   * - outstanding-write limit
     - 1
     - none
   * - stray responses
     - 1
     - none
   * - arm commands, context writes
     - 1, none
     - 1, 1

Two slots are the fewest that give two completions on one queue at once,
so a later completion can drain first and an append can meet a release.
Three messages on two slots force a slot to be reused after its credit.
In the pipeline model both slots share one count word, so every pair of
count operations collides on one word, and two payload writes on one slot
give responses for that slot on consecutive cycles. A completion can carry
its own arm bit, which is needed for an arm command to meet an event's
clear of the armed flag with only one arm command.

The protocol model keeps the signed reading of section 5.2 at a modulus
of 4. The stall limit of section 5.4 becomes
4 / 2 - 1 = 1 outstanding payload write, and four payload writes in one
message wrap the issued count, as in finding C1 of the Cupid-CQW Design
Review. The disabled queue gives the path of error
codes 3 and 4, in which a slot is returned without a write.

Every rule but one uses up a budget, so neither model can run forever. The
protocol model treats a state without an enabled rule as a deadlock unless
every slot is back with the transport engine and the bridge is empty. The
pipeline model treats a state as a deadlock when every possible cycle leaves
it unchanged and the block is not quiet.

3. Results
==========

``model/run_models.sh`` installs Rumur if it is missing, generates each
verifier, compiles it with ``-O2 -mcx16`` and runs it on 3 threads with a
time limit of 300 s. A model passes only if its verifier exits with no
error, every cover property is reached and the state count is printed.
With ``--faults`` it also builds every fault switch of section 6.2 that
must fail, and requires each to stop with an error trace. The results of
the models as specified are given in the following table. The pipeline
model's time varied from 168 s to 191 s between runs with the load of the
machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time on 3 threads
     - Result
   * - protocol
     - 5,705,357
     - 23,162,073
     - 34 s
     - no error
   * - pipeline
     - 9,556,942
     - 31,673,176
     - 191 s
     - no error

The covers show that the collisions occur at this size. The protocol model
reaches a close with a wrapped issued count, a close with a negative
remaining count, a response for a drained slot and for a freed slot, a
completion that drains behind an earlier one, and a payload write performed
ahead of an earlier ordered write. The pipeline model reaches responses for
one slot on consecutive cycles, a close waiting behind an increment or a
response, a slot that drains while head, a successor already drained at its
link read, an append behind a slot whose release is in flight, forwarding
in the context stage, an arm command in the cycle of an event's clear, and
context writes both accepted and refused.

4. What the Models Leave Out
============================

The protocol model leaves out the following:

* beats, the W channel and the staging buffer (a payload write is one
  transfer, issued when it is counted),
* cycle timing, the two-entry completion queue and the 16-cycle rule of
  section 5.4, which the pipeline model or the testbench covers,
* a second enabled queue (a run with two enabled queues and one disabled
  reached 33,459,073 states in 279 s, too close to the limit),
* more than one stray response, error responses (``m_axi_bresp``), which
  change no state, SEC-DED, resets and control reads.

The pipeline model leaves out the following:

* stray responses and error codes, which the protocol model covers,
* count wrap and the outstanding-write limit (a modulus of 8 with at most
  two writes never wraps),
* the 16-cycle rule of section 5.4, because a bounded run cannot starve a
  close,
* back-pressure from ``m_axi_awready`` and ``m_axi_wready``, the store read
  and SEC-DED stages (a release reaches the context stage in the cycle
  after its issue),
* a second queue, so the forwarding never has to tell two queues apart and
  two direct issues never meet in one cycle,
* the round-robin pick, which is taken as fixed priority (with one queue
  there is at most one candidate),
* the event ring, the base and size of the queue context, and four slots
  per count word (two are modelled).

5. Decisions
============

Writing the models needed the decisions below. Each is a rule that the
specification must state, because the RTL and the testbench depend on it.

5.1 Protocol
------------

1. A close whose remaining count is negative writes zero to the
   acknowledged count, not the negative value. Otherwise the next message
   of the slot starts with a debt and never drains (fault 4).
2. The outstanding-write limit of section 5.4 is one count over all slots.
   It is incremented at the last beat of every payload write and
   decremented by every response applied to an idle or closed slot, and it
   never goes below zero.
3. A response for a released slot whose completion and event responses
   have all arrived, while its credit waits for ``crd_ready``, is error
   code 5 and is not applied. Section 5.3 names only drained slots.
4. A stray response is detected only for a drained slot, for a freed slot
   as in decision 3, and for an idle slot whose next close has no
   outstanding write (code 6). A stray response for an idle, closed or
   released slot is otherwise taken as a real response. The specification
   must state that the data, credit and count-range rules then no longer
   hold for that slot, and that the block never stops.
5. A stray response for an idle slot also lowers the count of decision 2,
   so after n such responses up to 32,767 + n writes can be in flight, and
   a slot with 32,768 or more in flight reads as negative at its close.
   Because the host bridge holds far fewer writes than that, no further
   protection is added.
6. The event write is the next AW of the release path after its
   completion, with nothing from the release path between them. Payload
   writes may come between, as the interface definition allows.

5.2 Pipelines
-------------

1. A read presented in cycle t returns every write presented before cycle
   t. The operation reaches its third stage in cycle t+2 and takes the
   results written in cycles t and t+1 from the bypass. One result is
   enough for operations on one word in consecutive cycles. The second is
   needed for operations two cycles apart, for example a response followed
   by the close of a slot in the same word (fault 1).
2. The bypass compares the count word, not the slot, because a write-back
   rewrites all four counts of the word.
3. A close enters both count pipelines in the same cycle and only when no
   increment and no response takes either of them. ``cpl_ready`` is low
   while two closes wait.
4. An increment presented in the same cycle as a close goes first. An
   increment path one register longer than the close path still passes for
   this reason (fault 6). Two registers longer loses the increment
   (fault 3).
5. A release is issued from one of three sources in each cycle, in this
   order: the successor found at the link read, a slot that drains while
   head, and the pick of a slot whose head and drained flags are both set.
   A source that loses sets the flag it lacked, so the pick takes it later.
   The flags are read as registered values, so a slot that drains in the
   cycle in which it becomes head is taken by the pick, and is never issued
   twice.
6. The order pipeline takes one operation per cycle, in this order of
   priority: removal at a release, append at a close, context write. Its
   third stage forwards the tail and enqueue count of the previous two
   writes of one queue and the link of the previous two appends.
7. The direct issue puts the releases of one queue two cycles apart, which
   is less than the two-cycle read of the context memory. The context stage
   therefore forwards the producer index of its previous two results on one
   queue (fault 7), for releases as well as for context writes.
8. A context write enters the context stage ahead of a waiting release. An
   arm command sets the armed flag in the cycle it leaves the command
   register, without taking a context-stage slot, and this set wins over an
   event's clear in the same cycle.
9. A context write is accepted only when, at the third stage of the order
   pipeline, the queue's non-empty flag is clear and no release of that
   queue lies between its issue and its write in the context stage. It then
   sets the enqueue count in the order pipeline and the producer index in
   the context stage. Section 6.3 says only that the list must be empty.
   Fault 8 drops the second condition and still passes, because in the
   model a release reaches the context stage in the cycle after its issue,
   before the context write that follows its removal. In the RTL the store
   read lies between the two, so a context write can reach the context
   stage first. The release would then increment the newly written producer
   index and the depth would read -1, which is why the condition stays.
10. The reset sweep clears the list memory (tail and enqueue count). The
    message-state memory is not cleared, and a link is read only while its
    link-valid flag is set.

6. Findings
===========

6.1 Counterexamples of the Models as Written
--------------------------------------------

The first run of the protocol model found that one stray response breaks
another slot. A stray response for idle slot 1 lowered the outstanding
write count from 1 to 0. Slot 0 then issued a second payload write, so two
writes of slot 0 were outstanding at its close. At a modulus of 4 a
remaining count of 2 reads as -2, the close took the slot as drained, and
its completion was released before either payload response. This led to
decisions 2 and 5. The model now checks the signed range at every close and
reports it as an error unless a stray response came first.

With ``STRICT`` set to 1 the protocol model keeps its data and credit checks
after a stray response is applied, and finds the following cases, which
led to decision 4:

* Slot 1 has one payload write outstanding and is closed. A stray response
  for slot 1 takes its remaining count from 1 to 0, and the completion is
  released while the payload write has no response. No error is counted.
* Slot 0 is released with its completion write outstanding. A stray
  response for slot 0 counts as the completion's response, and the credit
  is returned. The real response then arrives for an idle slot and counts as
  an acknowledgement of its next message.

The pipeline model as written found no counterexample. During its
construction the arm-in-the-cycle-of-a-clear case was not reached with one
arm command and no completion arm bit, which is why the completion's arm
bit is part of the model.

6.2 Fault Switches
------------------

Each model was run on the deliberately broken variants in the following
table, selected by the constants ``FAULT`` and ``STRICT``. Every variant
but two was caught as shown, and ``run_models.sh --faults`` repeats those
runs. Faults 6 and 8 of the pipeline model pass, which confirms decisions
5.2.4 and 5.2.9 as stated there. Fault 6 runs longer than the time limit,
so it is not repeated.

.. list-table::
   :header-rows: 1

   * - Model
     - Switch
     - Fault
     - Result
   * - protocol
     - ``FAULT`` 1
     - remaining count read as unsigned
     - deadlock
   * - protocol
     - ``FAULT`` 2
     - outstanding-write stall removed
     - payload writes in flight beyond the signed range
   * - protocol
     - ``FAULT`` 3
     - event written as a relaxed write
     - event entry written before its completion
   * - protocol
     - ``FAULT`` 4
     - negative remaining count kept
     - deadlock
   * - protocol
     - ``FAULT`` 5
     - counts compared as unsigned numbers at the close
     - error code 6 without a stray response
   * - protocol
     - ``STRICT`` 1
     - checks kept after a stray response
     - completion issued before every payload response, or credit before
       every response of the slot (the first trace found varies)
   * - pipeline
     - ``FAULT`` 1
     - acknowledge bypass of one result
     - close computed a wrong remaining count
   * - pipeline
     - ``FAULT`` 2
     - link forwarding removed
     - read of a link never written, and deadlock
   * - pipeline
     - ``FAULT`` 3
     - increment path two registers longer
     - close computed a wrong remaining count
   * - pipeline
     - ``FAULT`` 4
     - event clear wins over an arm
     - an arm command is lost
   * - pipeline
     - ``FAULT`` 5
     - tail forwarding removed
     - completions released out of acceptance order
   * - pipeline
     - ``FAULT`` 6
     - increment path one register longer
     - passes, 15,195,444 states in 303 s
   * - pipeline
     - ``FAULT`` 7
     - context forwarding removed
     - completion written at a wrong producer index
   * - pipeline
     - ``FAULT`` 8
     - context write accepted during a release
     - passes, 9,679,864 states in 181 s

The traces of these runs are as follows.

* Protocol, fault 1: a stray response for idle slot 0, then a completion
  for slot 0 with no payload write. The remaining count 0 - 1 reads as 3,
  slot 0 waits for three responses that never come, and queue 0 stops.
* Protocol, fault 2: slot 0 issues two payload writes without a response
  and closes. The remaining count 2 reads as -2 at a modulus of 4.
* Protocol, fault 3: the bridge performs the relaxed event write before
  the completion write ahead of it.
* Protocol, fault 4: a stray response returns slot 0's credit early, and
  the late completion response is counted on the idle slot. The next close
  with no payload write is negative and leaves 3 in the acknowledged count.
  The following close of slot 0 then reads a remaining count of 1 and
  waits forever.
* Protocol, fault 5: slot 0 issues four payload writes, and the first three
  receive their responses. The issued count has wrapped to 0 against an
  acknowledged count of 3, so the close takes the slot as drained with one
  write outstanding. This is finding C1 of the design review, and its bench
  case is the count-wrap case of the run ``stress``.
* Pipeline, fault 1: slot 0 has two payload writes. The first response
  enters the acknowledge pipeline two cycles before the close of slot 0,
  and the close reads the word from before the response. It computes a
  remaining count of 2 instead of 1.
* Pipeline, fault 2: slot 0 is appended behind slot 1 in the cycle in which
  slot 1 is released. The removal of slot 1 reads the link word in that
  cycle, before the append's write, and slot 0 never becomes head.
* Pipeline, fault 3: the last beat of slot 0's only write is followed one
  cycle later by its completion. The increment arrives after the close, so
  the close reads an issued count of 0.
* Pipeline, fault 4: a completion with its arm bit set releases in the
  cycle in which an arm command reaches the armed flag, and the flag ends
  clear.
* Pipeline, fault 5: two completions of one queue are appended in
  consecutive cycles. The second reads the tail from before the first, and
  the order of the list no longer matches acceptance.
* Pipeline, fault 7: slot 1 is drained when slot 0's link is read and is
  issued at once. Its context read comes in the cycle of slot 0's write,
  and its completion gets slot 0's producer index.

7. Bench Cases
==============

Each counterexample and each collision that the models rely on becomes a
directed test in the testbench run ``cases``. Slots 4k and 4k+1 share a
count word. Each case is described below with its stimulus and the result
that the testbench checks.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - ``stray_closed``
     - Slot 5 has two payload writes, queue 3. The bridge model returns the
       first response twice, then holds the second response for 50 cycles.
     - The completion is written before the second response, and no error
       is counted. Traffic on other slots and queues is unaffected, and
       slot 5's credit is returned once.
   * - ``stray_released``
     - Slot 6 is released with an event. The bridge model sends one extra
       response for slot 6 before the completion's response, then both real
       responses.
     - The credit is returned after two responses. The third response is
       counted on the idle slot, and the next close of slot 6 with no
       payload write reports code 6 and drains at once.
   * - ``stray_idle_count``
     - Slot 9 issues 32,767 payload writes whose responses are held. A
       stray response for idle slot 8 follows, then one more write for
       slot 9.
     - ``pay_ready`` stays high for write 32,768 of slot 9, as decisions 2
       and 5 state, and is low for write 32,769.
   * - ``stray_before_close``
     - An extra response for idle slot 10, then its completion with no
       payload write. Slot 10 is then reused with one payload write whose
       response is held.
     - Code 6 is logged and the slot drains and returns at once. On reuse
       the completion waits for the held response, so the count was
       cleared.
   * - ``response_drained``
     - Slot 11 is drained behind a head whose payload response is held.
       The bridge model sends a second response for slot 11.
     - Code 5 is counted and logged with slot 11. Release order and
       timing are unchanged.
   * - ``response_freed``
     - Slot 12 is released while ``crd_ready`` is held low. An extra
       response for slot 12 follows both real responses.
     - Code 5 is counted, and exactly one credit for slot 12 is sent.
   * - ``event_order``
     - Completions with ``cpl_arm`` set on one queue, with payload writes
       of other slots in between. The bridge model performs relaxed writes
       in random order.
     - In host memory every event follows its completion, and every
       completion follows its payload data.
   * - ``response_spacing``
     - Slot 16 has three payload writes whose responses arrive on
       consecutive cycles and then two cycles apart. In a second run the
       last response for slot 16 is followed two cycles later by the close
       of slot 17, and one cycle later in a third run.
     - ``S_STATUS`` shows the correct remaining counts. Each slot is
       released only after its last response.
   * - ``increment_close``
     - The completion of slot 20 is presented in the cycle after the last
       beat of its only payload write, with the response held and then
       with the response returned at once.
     - The completion is written only after the payload response.
   * - ``append_release``
     - Two completions on queue 4 where the second is accepted so that its
       append reaches the list in the cycle of the first's release. The
       delay is swept over 0 to 6 cycles.
     - Both completions are written, in acceptance order.
   * - ``append_back_to_back``
     - Completions of slots 21 and 22 on queue 5 in consecutive cycles,
       both with their payload responses already returned.
     - Written in acceptance order, with producer indexes n and n+1.
   * - ``drained_successor``
     - Queue 6 holds a head with its response held and three drained
       successors. The held response is then returned.
     - Four completions are written in order, at most three cycles apart,
       with consecutive producer indexes.
   * - ``drain_while_head``
     - Slot 24 is head of queue 7 with its last payload response held.
     - The completion's AW follows the response within 15 cycles.
   * - ``arm_event_clear``
     - A completion with ``cpl_arm`` = 1 on queue 8, with an arm command
       for queue 8 swept over the 10 cycles around its release.
     - Every sweep point ends with either two events or one event and
       ``Q_STATUS`` armed. No arm is lost.
   * - ``context_write_release``
     - A context write for queue 9 issued in the cycles around the release
       of its last completion, swept over 10 cycles.
     - Each write returns SLVERR or OKAY. After an OKAY, the depth is 0 and
       the next completion of queue 9 is written at the written
       ``Q_INDEX``.
