=================================
Paternoster-SVU release notes 1.0
=================================

Release 1.0 (tag ``v1.0``) is the state-vector update cluster as built in run 017: the lane ``svu_lane``
placed eight times in the L-shaped top ``svu_cluster`` around the router quarter, in ASAP7 at 889 ps. It
is not signed off. The lane passes its whole sign-off run. The top misses one setup path, 12 slew limits
and the port skew limit, and keeps one item that the sign-off command cannot judge on this design. You
can integrate it as described in the integration notes, with the misses below in mind.

Contents
========

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of both levels, frozen (the specification, section RTL freeze)
     - ``rtl/``
   * - Bit-exact reference model and its self-test
     - ``model/``
   * - Top-level testbench with twelve runs and generated cases; scan shift, four-state reset and exchange
       latency benches
     - ``tb/``, ``tests/``, ``scripts/``
   * - Constraints of each level in the modes ``func`` and ``shift``, and the lane port budget file
     - ``constraints/``
   * - Flow of each level from synthesis to GDS, with the timing ECO and the threshold swap stage
     - ``flow/``
   * - Sign-off configurations, locked limits and open items
     - ``signoff/``
   * - Specification, interface, design review, integration notes, analyses, hand-off manifest
     - ``doc/``
   * - Run table and run records
     - ``runs/``

The hand-off package is written by ``make handoff`` into ``build/handoff`` and listed, file by file with
its checksum, in the hand-off manifest. It is built, not kept in the repository.

How it was built
================

``make signoff`` ran once from a fresh clone of commit b10d5b6 in an empty build folder (run 017,
``NUM_THREADS=10``). The lane's build and its whole sign-off run passed in that chain. The top's build
stopped at the threshold swap stage on a lane input driver that was LVT already. Commit c95f335 makes that
stage leave such a driver, and make then finished the top in the same folder (only the swap stage and the
stages after it were redone, by their content hashes), ran the top's whole sign-off run with ``--record``,
the project's checks, flat timing, the hand-off package with its read-back and the analyses. No commit has
run the whole chain unbroken. The tagged commit differs from c95f335 only in documents, run records,
``runs/signoff.csv`` and ``signoff/pending``, so the same build stands for it.

The release runs (``signoff run --release`` at each level, on that build at commit c74fd47, which holds
the tagged ``runs/signoff.csv``) ended as the table below gives. A release run lets no item stay open, so
the top's four open items count as failures there, the lvs tool row among them, and the wording of
``signoff/pending``, which changed after c74fd47, does not bear on them.

Figures
=======

All figures are from run 017. Timing at the bank macro pins rests on the macro's typical-only view and is
an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF FAIL (failed: clocks; open: slack, electrical, lvs)
   * - Release run (``--release``)
     - SIGNOFF PASS (28 passed)
     - SIGNOFF FAIL (25 passed; failed: lvs, slack, clocks, electrical)
   * - Setup at SS
     - +61.4 ps
     - -26.1 ps, one endpoint
   * - Hold at FF
     - +8.2 ps
     - +0.2 ps
   * - Slew pins over their limits
     - 0
     - 12
   * - Static IR drop (limit 1.0% and 1.5%)
     - 0.37%
     - VDD 1.26%, VSS 1.50%
   * - Power at the sustained workload
     - 32.78 mW
     - 272.56 mW, the eight lanes included
   * - Cells
     - 23,430 synthesized
     - 20,916 synthesized, 36,555 placed
   * - Die
     - 9,068.6 um2
     - 132,839 um2 bounding box
   * - SLVT share (limit 28%)
     - 0%
     - 0%

The bench gives 2,080 cycles for a gate pass back to back and 2,085 for a gate on two lane-select bits
(both at most 2,112), and the exchange latency is 8 cycles on 48 lane pairs (at most 8). Flat timing of both
levels misses setup at SS only on the top's own path (-26.1 ps), meets hold (+0.2 ps at FF), and finds 11 of
1,232 lane pins outside their port budgets by over 40 ps.

Misses
======

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Top setup
     - -26.1 ps at SS, ``rst_hub_q`` to ``u_pass_seq/ctl_abort[6]``
     - the ECO's skew step clocks ``rst_hub_q`` about 165 ps early without weighing the hold of the paths
       out of it, and hold repair then puts three hold buffers on its output ahead of the fanout
   * - Top slew
     - 9 pins over 320 ps (worst 428.7 ps), 3 lane inputs over their 70 ps transition budgets (worst
       86.8 ps)
     - wire repeaters of global route on the feeds into the ``u_pass_seq/ctl_`` copies, and lane input
       drivers that are LVT already
   * - Port skew
     - 48.2 ps against 44.45 ps at SS, 18 of 554 port registers early (14 ``u_ld_if`` input registers and
       4 ``u_st_if`` output registers)
     - the ECO's input port leaf step takes out the delays that its port leaf step gives three leaves of
       those registers
   * - Lane port budgets
     - 11 of 1,232 pins outside by over 40 ps
     - the budgets come from run 015's top and were not drawn again from run 017's
   * - The build chain
     - no unbroken ``make signoff``
     - run 017's chain stopped at the threshold swap stage

Tool rows
=========

The top's LVS wells item reports the 1,384 n-wells inside the eight lane instances as reaching no tap,
because it counts the lane's wells in the merged GDS but not the taps inside the lane's own layout
(signoff 1.6d, runs 014, 015 and 017). The lane's whole sign-off run, whose wells and tap checks pass on the
same layout, stands in for it, and ``make lvs-wells-case`` shows the smallest case.

Known weaknesses
================

- Mutants that survive the bench in run 017: at the lane, survivors 1 (``svu_tile_rf``, the own-fill term
  stuck at 1), 5 (``svu_lane_agen``, a target bit stuck at 1 in the forced-bits multiplexer), 14
  (``svu_pe``, ``sum_valid`` of the second PE stuck at 1), 99 (``svu_lane_ctrl``, the known-op term stuck
  at 1) and 106 (``svu_lane_agen``, ``pass_start`` inverted); at the top, survivors 7 (``svu_ld_if``, the reset
  ``u_status.u_edge.rst_n`` stuck at 1 where an entry's clock gate enable reads it), 28 (``svu_pass_seq``,
  the QUAD test of ``xbar_exchange_q`` stuck at 0) and 97 (``svu_status``, the same reset stuck at 1 in
  the reset of ``error_push_q``). Both levels are above their mutant bars (lane 90%, top
  93.3%), but these cases are not caught by any test.
- The lane keeps its EXCHANGE pass although no gate issues it any more, so its lines are not covered.
- The lane's own sign-off drives its inputs with a sharp edge, so only flat timing times the lane's
  internal paths with the budgeted input transitions.
- The lane-to-crossbar capture registers are clocked 18 ps late against the lane's own latency at FF.
- Global route's repair results depend on the thread count: on the same placement, 8 threads gave
  +14.8 ps of setup at the end of the stage and the chain's 10 threads -69.6 ps.
- The bank macro has only a typical timing view, so every timing figure at its pins is an estimate.
