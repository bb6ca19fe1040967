First synthesis and lane size
=============================

Both levels were synthesized with ORFS at the WC corner (SS libraries), hierarchical, with an empty adder
map and ``-noabc``, the lane at both values of ``NUM_PE``. ``NUM_PE = 1`` was built from a scratch copy of
the RTL with the parameter changed; the committed default stays 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (macros included)
     - Logic cells (no buffers or ties)
     - Flops
     - Synthesized area
   * - ``svu_lane``, ``NUM_PE = 2``
     - 23,254
     - 21,804
     - 2,556
     - 4,400 um2
   * - ``svu_lane``, ``NUM_PE = 1``
     - 13,741
     - 12,927
     - 1,997
     - 3,216 um2
   * - ``svu_cluster`` own cells
     - 20,341
     - not separated
     - about 8,200
     - not recorded

``NUM_PE = 2`` comes nearest the estimate of 24,000 cells a lane and keeps the 8-cycle slot, so it stays.
With one PE the bench's gate pass takes about 4,115 cycles, against the goal of 2,112.

The top's own 20,341 cells are 36% over the estimate of 15,000 and within the limit of 30,000. Most of the
excess is registers: the store FIFO (16 beats of 258 bits), the four-entry load skid buffer, the crossbar's
three register stages (3 x 256 bits) and the double-buffered unitary store account for about 8,200 flops.

Not checked in this run: timing (see runs 002 to 004).
