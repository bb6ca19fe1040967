Lane clock tree, routing and first whole sign-off
=================================================

The lane from its placed database through the clock tree, global route, detailed route, fill, extraction
and GDS (``make svu_lane-final svu_lane-abstract``), 8 threads, then ``signoff run signoff/svu_lane.toml``
in both modes. Two runs, on the same RTL and placement.

First run
---------

The tree builder put the four bank clock pins on a macro tree of their own in a trial, so ``cts.tcl`` takes
them off the clock net, builds the register tree (BUFx12 root, LVT buffers, M5 wire model) and hangs each
bank on the nearest register leaf. The banks then sat about 25 ps after the registers, against 150 ps
earlier with their own tree. Detailed routing ended with no violations after four iterations in 23 minutes.

The whole sign-off run failed only in ``electrical``, apart from open-item rows that no longer failed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 672 s
           fail slew/func/SS: 6 pins over; worst g_pe[0].u_pe/ir_rows[57]$_DFF_P_/SE 0.3247 ns (at most 0.32)
           fail slew/func/FF: 18 pins over; worst g_pe[0].u_pe/ir_rows[57]$_DFF_P_/SE 0.3494 ns (at most 0.32)
   figures: ... setup_slack_ns=0.062444 hold_slack_ns=0.003908 ...

The misses are scan enable pins at the far end of the ``scan_en`` buffer tree. Global route's estimate put
their slew 5 to 10% below the extracted value, so repair at global route saw no violation. Hold at FF was
+3.9 ps, less than the 4 to 6 ps by which flat timing can read a block's hold worse than the block alone.

Fix
---

``grt.tcl`` now repairs slew and capacitance with 20% and 10% margins and hold with a 20 ps margin.

Second run
----------

The second run replaced the first in the project's build folder, and it is the lane that the top of run
008 was built with. It was signed off again after the budget file had been wired into the lane's
constraints (run 007), so its timing was judged against the budgets.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 636 s
           fail slew/func/FF: 9 pins over; worst load_slew1438/A 0.3235 ns (at most 0.32), g_pe[0].u_pe/ii_rows[6]$_DFF_P_/SE 0.3233 ns (at most 0.32)
   SIGNOFF OPEN svu_lane (not signed off): 26 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - cells (logic, no taps, fill or banks)
     - 24,255
     - 25,754
   * - hold buffers (tree stage + global route)
     - 897 + 0
     - 897 + 1,504
   * - setup slack at SS (sign-off)
     - +62.4 ps
     - +79.4 ps
   * - hold slack at FF (sign-off)
     - +3.9 ps
     - +5.5 ps
   * - scan enable pins over the slew limit at FF (sign-off)
     - 18, worst 349 ps
     - 9, worst 323.5 ps
   * - clock latency, skew, port skew (sign-off)
     - 188, 28, 7.8 ps
     - 187, 27, 7.4 ps
   * - power, static IR drop (sign-off)
     - 32.6 mW, 0.36%
     - 32.7 mW, 0.36%
   * - utilization (sign-off)
     - 55.5%
     - 56.7%
   * - detailed route
     - 23 min, 0 violations
     - 29 min, 0 violations

The worst hold endpoint in both runs is a bank address pin (``g_bank[3].u_sram/u_macro/addr_in[7]``),
whose model asks for about 50 ps of hold. The 20 ps margin added 1,504 buffers and only 1.6 ps at that
pin. The bank's timing is the platform's typical-only model with 10% derates, so every figure at the bank
pins is an estimate.

In the second run the routed estimate still read the far scan enable pins at 248 ps against 323.5 ps after
extraction at FF, so the 20% margin was not enough. Run 007 repairs with 40%.
