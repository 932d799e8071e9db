=========================================
r17: Proofs of the Two Surviving Mutants
=========================================

1. Result
=========

The sign-off's mutant check leaves two control mutants of the bench alive,
because its own equivalence proof does not decide them within its minute
(``runs/r07_bench.rst``, section 4). Both were searched for a trace and
then proved equivalent on their units with SymbiYosys, by k-induction from
reset with every other input free. No input sequence changes an output of
either unit, so no bench test can catch them, and the bench is unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Proof
     - Verdict
     - Time
   * - 99
     - ``u_counters.count_write`` held at 1
     - ``counters_write``, depth 8
     - proved equivalent
     - 53 s
   * - 102
     - third link-history match of ``u_order.link_forward`` held at 0
     - ``order_link``, depth 8
     - proved equivalent under the issue spacing
     - 14 s
   * - (assumption of 102)
     - issues at least two cycles apart outside reset
     - ``release_issue``, depth 2
     - proved on ``cqw_release``
     - 9 s

The proofs run with ``make mutant-proofs`` (in CI) and the scripts lie in
``tests/formal/``. Each copies the RTL into its working folder, places its
checks inside the unit's copy and removes the RTL's own assertions, which
are checks and not constraints. No design line changes. A run that ends in
anything but a complete proof (a failed or undecided induction, a time-out
or a bounded search) exits nonzero.

2. Method and Assumptions
=========================

Every SRAM macro returns free read data. Each proof tracks one fixed but
arbitrary slot and constrains only that slot's word, so the result covers
every slot. The run starts with reset asserted, and reset may come again
at any time.

Mutant 99 only adds writes of the acknowledge file, since ``count_write``
feeds nothing but the file's write enable. The checks keep two copies of
the tracked lane, one written under the RTL's enable and one under the
mutant's, and prove them equal in every cycle. With equal file contents the
mutant reads the same data, so every register and output follows. The
induction needs invariants of the initialization sweep (every slot idle, no
close, credit or query in the pipeline) and invariants that tie the values
in pipeline stages 3 to 5 to the file, except writes that the sweep takes
over. It makes no assumption on the unit's inputs.

Mutant 102 is not unreachable, as r07 stated: the third entry matches
whenever an earlier link's tail is issued after two other appends. The
proof shows instead that when only the third entry matches a valid issue
with ``link_early``, the message-state macro returns the same successor, so
the mutant gives the same ``dequeue_next`` and ``dequeue_drained``. The
induction uses the entries' ages, the spacing of list operations and
invariants on link writes in flight.

The proofs rest on these assumptions, each stated here once:

* A read in the same cycle as a write to the same word returns the old
  word, as the simulation models of ``fakeregfile_128x64`` and
  ``fakeram7_256x34`` give it.
* ``cqw_order`` sees no issue in the cycle after an issue, unless reset was
  asserted. ``release_issue`` proves this on ``cqw_release``, which drives
  ``issue_valid``. Both units take their reset from their own stage
  (``u_stage_order``, ``u_stage_release``), and both stages sample
  ``core_reset_sync_n`` on ``clk``; that they agree from the first edge was
  read from the RTL, not proved.
* In cycles without a valid issue and link, the mutant's
  ``successor_slot`` and ``successor_head_slot`` of ``cqw_order`` can
  differ while their valid signals are low. Every reader gates them with
  the valid (``cqw_release`` and ``cqw_counters``, and ``cqw_order``'s own
  head logic). This was checked by reading the RTL, not proved.

3. Bad Inputs
=============

Each script was run on an input where it must fail:

.. code-block:: text

   release_issue SPACING_THROUGH_RESET=1      DONE (FAIL): trace at step 1, 10 s
   order_link CHECK_SECOND_ENTRY=1            DONE (UNKNOWN): induction undecided, 40 s
   order_link CHECK_SECOND_ENTRY=1, BMC 14    DONE (FAIL): trace from reset at step 9, 17 s
   counters_write MUTANT_COUNT_WRITE=1'b0     TIMEOUT after 902 s, not proved
   counters_write MUTANT_COUNT_WRITE=1'b0,    failed assertion at frame 259, 1,717 s
     AIG BMC to 280

The first two are the second entry's check, which is needed, and the reset
exception dropped from the spacing rule; ``make mutant-proofs-bad`` repeats
them in CI. The third mutates the write enable the other way (writes of
responses lost), which the proof must not accept. Its trace lies just after
the 256-cycle initialization sweep, as expected, and was found by the
script's deep search before its option was renamed; it was not converted
to a waveform, since that had not finished after 13 minutes.

4. Equivalence Checker
======================

The project's equivalence checker was tried first on mutant 99, with the
RTL as reference and a synthesized netlist of the mutant at the top. It
compares macros at their pins, so it reported the extra writes as a
difference at the write enable of the file ``u_counters.u_acked``, which
the proof above shows to be harmless. On mutant 102 it ended without an
answer (excerpts in ``tools/README.rst``).
Equivalence through a memory's contents is outside what it proves, so the
open formal tools take this step.

5. Not Covered
==============

The sign-off's mutant check still counts both as survivors, because its
own proof is undecided; the bars are met without them (90% of the control
mutants against 70%). The proofs hold for the RTL units, not for a netlist.
