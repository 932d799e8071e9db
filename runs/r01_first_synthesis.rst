=========================================
r01: First Synthesis and Size of the Block
=========================================

1. Result
=========

The first synthesis of the full RTL at the planned 256 queues gave 75,227
cells, of which 19,047 are registers, against the plan's estimate of 48,000.
Standard-cell area was 11,093 um2 before scan, and 13,512 um2 with scan
flip-flops and taps. The block placed at 52.5% utilization in a core of
727.2 x 104.2 um with no setup violation at the slow corner.

The following table gives the registers of the largest units from the
synthesis report.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Largest groups
   * - ``u_payload``
     - 4,162
     - four-entry output queue of 577-bit beats (2,308), write and skid
       registers (1,154)
   * - ``u_release``
     - 3,535
     - two held entries and the W register (1,536), armed and enabled flags
   * - ``u_cstore``
     - 3,480
     - capture, write, buffered write, read, transport and corrected entry
   * - ``u_order``
     - 2,692
     - head, drained, link-valid and in-list flags of 512 slots
   * - ``u_counters``
     - 2,504
     - three state bits of each of 512 slots
   * - ``u_host_port``
     - 1,825
     - two release beats and the W output register

2. Decision
===========

The 512-bit data path is registered at every macro and every long crossing,
and the 512 slots carry their flags in flip-flops, which together set the
size. ``NUM_QUEUES`` moves it by about 20 cells a queue. A synthesis at 128
queues gave 72,680 cells, the nearest of the accepted sizes to the estimate,
so the block tracks 128 queues. The outline is derived again from the
placed area (run r03).

3. Not Checked
==============

Hold was not analysed before the clock tree. The cell count is 51% over the
estimate; the data-path buffering that causes it is listed above and was not
reduced in this round.
