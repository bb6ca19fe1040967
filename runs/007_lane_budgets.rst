Lane with the budget file and a wider slew margin
=================================================

The lane rebuilt from synthesis in a separate checkout of commit 3ea43db, 6 threads, with two changes
against run 006: the functional constraints read the port budgets of ``constraints/svu_lane_budgets.toml``
(worst of the eight placed contexts in the top, up to 590 ps of outside delay on ``ub_data`` against the
starting 489 ps), and global route repairs slew with a 40% margin. Then a whole sign-off run.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 299 s
           fail pending/*: nothing fails under the pending row svu_lane:electrical: remove the row
   SIGNOFF FAIL svu_lane (not signed off): 26 passed; failed: electrical, record

Every check passed. The two failures are bookkeeping: the open-item row for the slew misses of run 006,
which nothing failed under, and the record of figures, which belonged to run 006's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006, second run
     - Run 007
   * - setup slack at SS (sign-off)
     - +79.4 ps
     - +53.2 ps
   * - hold slack at FF (sign-off)
     - +5.5 ps
     - +14.6 ps
   * - scan enable pins over the slew limit
     - 9
     - 0
   * - placed cells
     - 25,756
     - 25,842
   * - utilization
     - 56.7%
     - 56.9%
   * - clock latency, skew, slew
     - 187 ps, 27 ps, 41 ps
     - 188 ps, 27 ps, 46 ps
   * - static IR drop
     - 0.36%
     - 0.39%

Setup fell by 26 ps because the budget file gives the top up to 590 ps ahead of some lane inputs, and the
worst path now starts at a lane port. It is still met with 53 ps to spare.

This layout was not used by the top. Its abstract differs from run 006's in one place, the top edge of the
blocked area on M1 to M6 (93.983 um against 94.019 um), and the top of run 008 had already been placed and
routed against run 006's abstract. Sign-off holds a top to the abstract it was built with, so the top's
views stay those of run 006 until the next top run. The committed flow builds this lane, and ``make signoff``
rebuilds the top on it.
