Mutants at both levels
======================

``signoff run --only lock,design,bench,mutants`` at each level, 3 jobs each. Both pass the bars (at least
26 of 30 over all modules and 14 of 20 in control logic):

.. code-block:: text

   svu_cluster  29 of 31 all, 18 of 20 control   survivors 7, 96, 105
   svu_lane     same totals                        survivors 12, 94, 103

Cluster mutant 97 (``svu_pass_seq``, the wait count before a LOAD starts at 9 instead of 1) survived the first
run: the LOAD pass started 8 cycles late, and the bench followed ``ld_ready`` without noticing. The bench now
times a LOAD sent first after a reset with no router gaps (1,028 cycles from header to last beat) and fails
the mutant in 7 of its 11 runs.

The other six were each applied by hand in a scratch copy and run beside the real RTL on the same inputs,
comparing every top output and every lane's ``sts_`` and ``wout_`` pins in every cycle after reset, from
zeros and from all ones. None changed a top port, for these reasons:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no top port shows it
   * - cluster 7
     - the clock gate of load skid entry 0 is not forced on during reset
     - after reset the buffer is empty and entry 0 is always written before it is read
   * - cluster 96
     - ``error_push_q`` of the status unit loses its reset
     - the hub reset lasts at least 2 cycles, and the decoder's push is 0 from the second, so the register
       is 0 when reset ends; the entry it could write is overwritten by the reset word
   * - cluster 105
     - lane 2 loads ``wout_data`` whenever it sends, ignoring the word's valid bit
     - only ``wout_data`` while ``wout_valid`` is 0 differs, and no consumer takes an invalid word; a reset in
       a few-cycle window could change ``st_data`` while ``st_valid`` is 0, which the specification leaves free
   * - lane 12
     - PE 1's ``sum_valid`` stuck at 1
     - the result buffer rows are read before the next tile's partial sums reach them
   * - lane 94
     - PE 0's ``operand_valid`` stuck at 1 outside reset
     - junk results land only between passes in a row that the next pass writes before reading
   * - lane 103
     - ``split_side`` loads in every cycle but the start cycle
     - the top changes ``ctl_side`` only with ``ctl_start``, and the MACs that use it start 8 cycles later

They stay listed as weaknesses of the bench. Lane 103 would show at the lane's own pins if ``ctl_side`` moved
during a pass, which no top-level bench can drive.
