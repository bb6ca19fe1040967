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

The second run replaced the first. Its sign-off verdict and figures are in the run table and in
``runs/signoff.csv``.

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
   * - setup slack at SS, extracted (OpenROAD)
     - +62.4 ps
     - +79.4 ps
   * - hold slack at FF, extracted (OpenROAD)
     - +3.9 ps
     - +5.5 ps
   * - scan enable pins over the slew limit (sign-off, FF)
     - 18
     - see the run table
   * - detailed route
     - 23 min, 0 violations
     - 29 min, 0 violations

The worst hold endpoint in both runs is a bank address pin (``g_bank[3].u_sram/u_macro/addr_in[7]``),
whose model asks for about 50 ps of hold. The 20 ps margin added 1,504 buffers and only 1.6 ps at that
pin, because the remaining endpoints near zero are bank pins behind long routes. The bank's timing is
the platform's typical-only model with 10% derates, so every figure at the bank pins is an estimate.

Not checked here: the flat timing of the lane inside the top, and the lane port budgets, which were still
the starting 55% and 35% shares in both runs.
