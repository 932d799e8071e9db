====================================
r02: Asynchronous Reset in Handshakes
====================================

1. Failure
==========

The sign-off crossing check on the r01 placement reported 3,113 crossings
without an entry, 3,077 of them from the reset ports:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 786 s
     fail unlisted/func: 3113 crossings with no [[crossing]] entry:
     ctl_rst_n (asynchronous) to u_reset_ctl.stage2_n (clk), rst_n
     (asynchronous) to u_reset_core.stage2_n (clk), ...

2. Diagnosis
============

Each unit formed its handshakes from the ready and valid ports, which the
reset synchronizer's asynchronous output forces low. An asserting reset
therefore reached the enables of about 3,000 data registers (for example
``u_control.ar_addr``) in the same cycle, without a synchronizer, which is
the fault that the second design review describes as case 5.

3. Fix
======

Every internal handshake now uses the registered ready or valid, and only
the port is forced low. The counters export the completion acceptance for
the store. Assertion reaches internal state only through the two plain
stages and the distribution register of each unit. The structure check
also listed the lockup latches and the unread low address bits, which are
now allowed with their reasons.

The check is run again once the layout is routed (run r04 onwards).
