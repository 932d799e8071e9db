=====================================
r07: Bench, Coverage and Mutants in CI
=====================================

1. Failures
===========

The rewritten bench checked two sentences of the interface definition that
the RTL broke, and left both checks in:

.. code-block:: text

   fail run/test=errors: BENCH FAIL: cycle 3847: ERR_COUNT4 reads 1, expected 2
   fail run/test=cases: BENCH FAIL: cycle 37626: 32768 payload writes accepted
        and not acknowledged

The ``cases`` run sent two responses for an idle slot with nothing
outstanding; the global count of outstanding payload writes went below zero,
and the block then accepted 32,769 writes. In the ``errors`` run a response
arrived for a slot whose credit waited on the credit channel; the slot had
turned idle when the credit was loaded into its register, so the response
counted as an acknowledgement instead of code 5.

2. Fix
======

A response now lowers the outstanding count only while it is above zero,
and a slot whose credit sits in the credit register counts as released
until the credit transfer (commit ee61f16). Both checks pass.

3. Figures
==========

The following table gives the sign-off figures of the function checks at
commit ee61f16.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - bench
     - 17 of 17 items; kmsg 3,000 on many queues, one queue and even slots;
       release latency 14 cycles
   * - coverage
     - lines 99.87% (1,565 of 1,567), branches 99.53% (628 of 631)
   * - mutants
     - 30 of 30 over all modules, 18 of 20 in control logic

4. Survivors and Uncovered Code
===============================

Two control mutants survive. Mutant 99 holds ``u_counters.count_write`` at
1, which writes back the value just read for slot-status queries and
responses that are not applied; no input was found that changes an output,
and the proof was undecided. Mutant 102 holds the third link-history match
of ``u_order.link_forward`` at 0. Appends and issues are each at least two
cycles apart and a link write waits at most one cycle, so the third history
entry is never needed: this is redundant logic, listed as a weakness of the
RTL.

That reason for mutant 102 was wrong: the third entry does match. Run r17
(``r17_mutant_proofs.rst``) proves both mutants equivalent on their units,
102 because the macro read then returns the same successor.

The store's forwarding branch (``cqw_cstore.sv`` lines 296 and 297,
``read2_forward``) is never reached, because store reads are at least two
cycles apart and a held write leaves its buffer in the next cycle. It is
counted as uncovered, not excluded.
