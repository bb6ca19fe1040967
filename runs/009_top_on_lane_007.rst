Top on the committed lane, with wider repair margins
====================================================

The lane of run 007 (the committed lane flow) and the top rebuilt on its views from the floorplan, in a
separate checkout of commit 6d16f4a with the top flow of commit 2e83b0e. The lane was not rebuilt: its
stages were current by content. The top ran at 8 threads to placement and the clock trees and at 12 threads
from global route (``make svu_cluster-final NUM_THREADS=12``). Both whole sign-off runs were made on this
pair.

Lane sign-off
-------------

.. code-block:: text

   SIGNOFF PASS svu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +53.2 ps at SS and hold +14.6 ps at FF, clock latency 188 ps and skew 26.7 ps, IR drop 0.39%, 32.68 mW,
25,842 placed cells at 56.9% utilization, no router marker and a clean DRC. ``runs/signoff.csv`` holds these
figures.

Top
---

The committed ``cts.tcl`` aims the lane clock pins at the mean of their errors at SS and FF. They landed
-16.5 to +5.1 ps from target at SS and +13.3 to +30.8 ps at FF, against +2 to +24 ps and +23 to +40 ps in
run 008.

The first global route of this run kept the repair margins of run 008 and read +4.8 ps of hold at FF and
-5.2 ps of setup at SS. Because the extraction of run 008 had read about 25 ps less slack and up to 100 ps
more slew than that estimate, global route was run again from the same tree with a 30% slew margin and a
25 ps setup margin. A 25 ps hold margin took 9,605 endpoints into repair and was stopped. With 10 ps it
added 2,898 hold buffers (34,460 cells). The hold buffers then cost setup on the unitary broadcast to the
far lanes, which ended at -24.4 ps on the estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - global route, setup at SS (estimate)
     - +4.7 ps
     - -24.4 ps
   * - global route, hold at FF (estimate)
     - +1.9 ps
     - +9.0 ps
   * - detailed route
     - 0 markers, 116 minutes at 6 threads
     - 0 markers, 90 minutes at 12 threads
   * - sign-off setup at SS
     - -22.2 ps (7 endpoints)
     - -5.1 ps (3 endpoints)
   * - sign-off hold at FF
     - -20.6 ps (263 endpoints)
     - -13.4 ps (80 endpoints)
   * - sign-off slew over 320 ps at SS
     - 84 pins, worst 419 ps
     - 11 pins, worst 378 ps
   * - standard cells
     - 32,339
     - 34,460

The router's violations went 13,331, 2,317, 1,544, 68, 8, 3, 2, 2 and none.

.. image:: ../doc/images/svu_cluster_routed_009.png
   :width: 600

Timing ECO
----------

``flow/svu_cluster/eco.tcl`` extracts the routed database, repairs on the extracted wires, legalizes only
the new and resized cells and routes again. On run 008 it found 592 hold endpoints under 5 ps and mended
them with 775 buffers, and the setup misses by resizing nine cells. Its detailed route then broke
connectivity on thousands of nets that the ECO had not touched ("pin not visited", DRT-0206), once with the
incremental global route started after the edits and once before them. The stage is kept outside the chain
to the final database until it routes clean.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/svu_cluster.toml -j 12 --record`` was started on this layout. When this record was
written its DRC (most of a top's run) had not finished, so levels, goals and the record of figures had not
reported either, and ``runs/signoff.csv`` holds no top row yet. The checks that had reported are listed in
``runs/excerpts/009_svu_cluster_signoff.txt``. Every FAIL among them is an open-item row of run 008 with
nothing under it. These were open.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - setup -5.1 ps at SS (3 endpoints, into a clock gate enable of the store interface); hold -13.4 ps at FF (80 endpoints), -8.4 ps at SS
   * - electrical
     - 11 pins over the 320 ps slew limit at SS, worst 378 ps at ``u_ustore/_3413_/A``
   * - ir
     - VDD 9.12% (63.8 mV at the centre of ``u_lane0``), VSS 5.60%, the same grid as run 008
   * - equiv, rtl
     - the 16 lane ``scan_in`` pins, and ``u_cfg_decoder.open_q`` in rtl, as in run 008
   * - lvs
     - 1,376 n-wells inside the lanes reach no tap that the top's trace sees

Bench, coverage, mutants, design, size, sdc, constrained and exceptions passed.

Project checks on this layout
-----------------------------

``make scan-sim`` passed on the routed lane and the routed top (371 s), and ``make slvt-share`` read 0% SLVT
at both levels (34,464 standard cells in the top). ``make flat-timing`` failed, as the top alone does.

.. code-block:: text

   FAIL flat timing flat func SS: setup WNS -5.1 ps TNS -11.3 ps, hold WNS -15.6 ps TNS -51.4 ps
   FAIL flat timing flat func FF: setup WNS 219.5 ps TNS 0.0 ps, hold WNS -13.4 ps TNS -143.6 ps
   PASS flat timing svu_lane func SS: setup WNS 53.2 ps TNS 0.0 ps, hold WNS 33.0 ps TNS 0.0 ps
   FAIL lane port budgets: 88 of 1232 lane pins neither within 40 ps nor explained

The worst budget gaps are on the control pins of ``u_lane6`` and ``u_lane7`` (88 to 95 ps below budget).
The budgets were drawn from the placed top with ideal clocks, so they must be drawn again from the routed
top, and the lane built against them again. The full comparison is in
``runs/excerpts/009_flat_timing.txt``.
