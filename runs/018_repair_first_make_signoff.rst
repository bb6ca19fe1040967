Setup repair ahead of the skew edits, a port skew bound, and one unbroken make signoff
=====================================================================================

This run took up the causes that left run 017's top open (review row 31): the timing ECO's skew step
clocked ``rst_hub_q``'s leaf far earlier before any sizing, and hold repair then spent the gain on
``rst_hub_q``'s own output; the input port leaf step undid the port leaf step's delay buffers; and the
second ECO round's fresh global route left nine repeater nets over the slew limit. ``make signoff`` then ran
once from a fresh clone of commit 4cc0c0f in an empty build folder (``/var/cache/run18``,
``NUM_THREADS=10``, ``SIGNOFF_JOBS`` and ``LANE_SIGNOFF_JOBS`` at their defaults of 8 and 4), and every step
of the chain ran in that one invocation.

Changes
-------

- The timing ECO repairs setup before the clock skew edits (commit d849502). Up to run 017 the skew step
  ran first; on run 017's routed layout it fed ``rst_hub_q``'s leaf from three levels higher for its paths
  to the lane copies at the far ends of the L (-90.4 ps extracted), which left the short paths out of
  ``rst_hub_q`` under their hold, and hold repair put 108 to 134 ps of buffers on ``rst_hub_q``'s own
  output. A session on run 017's routed database and extraction with setup repair first, stopped before
  legalization, read +3.7 ps at SS on the estimate with no leaf moved and 19 hold buffers (96 in run
  017's first round); its repair_design still had the 150 um repeater bound that commit 4cc0c0f took out. Hold repair now keeps 35 ps of setup slack in the ECO and 25 ps at global route
  (the setup repair's margin there).
- Port skew (commit d849502). The input port leaf step refuses a move that would put a leaf's earliest
  register more than 30 ps ahead of the register mean at SS, the port leaf step's own bound, judged by the
  clock arrival at the leaf's input against that at the input of the buffer that feeds it. A leaf that it
  leaves keeps its hold miss for hold repair, which delays the port paths instead.
- Lane inputs (commit d849502). The ECO's slew step holds them 15 ps inside their transition budgets on the
  estimate, since run 017's second round brought ``u_lane2/ctl_hold`` under 70 ps on the estimate and the
  extracted layout read 86.8 ps.
- Slew after a later ECO round (commits d849502, 4cc0c0f). A later round's fresh global route is
  resistance-aware, with a plain route as the fallback, and the threshold swap stage also swaps the RVT
  drivers of pins over the slew limit to LVT. A 150 um bound on repeater spacing was tried at global route
  and taken out again (-415.1 ps after the first repair round, against -104.3 ps without it).
- The trials behind these changes are in ``runs/excerpts/018_trials.txt``.

Chain
-----

Every step of ``scripts/signoff_all.sh`` ran in the one invocation (``runs/excerpts/018_make_signoff.txt``):

.. code-block:: text

   PASS lane_build (862 s)
   PASS lane_signoff (778 s)
   PASS cluster_build (9465 s)
   PASS power_sources (2 s)
   FAIL cluster_signoff (1591 s)
   PASS floorplan_lane (1 s)
   PASS floorplan_cluster (1 s)
   PASS scan_shift (149 s)
   PASS reset_four_state (7 s)
   PASS exchange_latency (50 s)
   PASS slvt_share (2 s)
   FAIL flat_timing (553 s)
   PASS handoff (30 s)
   PASS handoff_check (5 s)
   FAIL analysis (22 s)

The lane's inputs are those of run 017, and its build and whole sign-off run gave the same figures: SIGNOFF
PASS, setup +61.4 ps at SS, hold +8.2 ps, 23,430 cells, die 9,068.6 um2, IR drop 0.37%, 32.78 mW
(``runs/excerpts/017_svu_lane_signoff.txt``; the picture of the routed lane is run 017's).

The top, stage by stage (stage reports; global route and route read the global-route estimate, the ECO
rounds and later stages the extracted wires):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Slew pins
     - Cells
     - Notes
   * - clock tree
     - +15.2 ps
     - +4.7 ps
     -
     - 32,122
     - 5 leaves fed higher for launch (``clkbuf_leaf_175``, 209, 220), 1 delay buffer out; 30 input port
       leaves left by the port skew bound (run 017 fed 29 of them higher), 0 fed higher
   * - global route
     - +15.0 ps (first route -109.1, after the first repair round -28.9)
     - -5.4 ps (TNS -32.0 ps, ``u_st_if`` scan paths)
     -
     - 36,134
     - 0 overflow; run 017: -69.6 ps and +5.0 ps
   * - route, extracted (the first ECO round's input)
     - -76.7 ps
     - -10.0 ps
     - 23
     - 36,134
     - 0 router markers; worst path ``rst_hub_q`` to ``u_pass_seq/ctl_start[6]`` through a 200 um
       repeater net (``load_slew1060`` to ``wire1058``, 397 ps of slew)
   * - first ECO round
     - -22.1 ps
     - +2.7 ps
     - 2 (both lane inputs)
     - 36,388
     - 19 wires split, 11 drivers sized; repair_design 127 buffers; no setup miss left on the estimate, so
       the skew step moved no leaf; 108 hold buffers; 283 cells changed
   * - second ECO round
     - -32.8 ps
     - -3.4 ps
     - 7
     - 36,428
     - 13 slew edits, 1 setup endpoint repaired on the estimate, 16 hold buffers, 46 cells changed; fresh
       resistance-aware route (M7 wire 8,655 um at sign-off against 1,671 um in run 017)
   * - threshold swap
     - -18.8 ps
     - -3.4 ps
     - 7
     - 36,428
     - 7 RVT repeater drivers of slew pins made LVT, which took 14 ps off the setup path; no lane input over
       its budget

Sign-off
--------

The chain's whole sign-off run of the top (``signoff run signoff/svu_cluster.toml -j 8``) ended SIGNOFF FAIL
with 25 checks passed: failed clocks, only because the open item ``svu_cluster:clocks`` of run 017 had
nothing left under it (port skew 14.4 ps at SS, 0 of 554 port registers over; 16.1 ps over the corners);
open slack, electrical and the lvs tool row. With the open items brought to this run (commit 0aa77e7), the
whole run was made again on the same build with ``--record`` (``--out build/signoff/svu_cluster_rows018``),
and ended SIGNOFF OPEN (25 passed; open: lvs, slack, electrical), not signed off, since slack and electrical
are no tool rows. Excerpts: ``runs/excerpts/018_signoff.txt``; ``runs/signoff.csv`` holds that run's
figures.

- Setup -18.8 ps at SS on one endpoint: ``rst_hub_q`` to ``u_ustore/ub_valid[6]``, a copy beside
  ``u_lane6``. ``rst_hub_q`` is clocked at 277 ps (the clock tree stage fed its leaf three levels higher),
  against a register mean of 370 ps; 591 ps of the path is the repeated wire from ``u_ustore/_3878_`` to
  the copy, through the channel south of ``u_lane4`` and ``u_lane5`` and up the channel between them.
  Review row 32.
- Hold -3.4 ps at FF (-1.5 ps at TT) on 4 scan endpoints, ``u_st_if/g_entry[7].entry_q[219]`` into
  ``u_st_if/st_data[218]`` and its neighbours, left by the second ECO round (review row 33).
- 7 pins over the 320 ps slew limit at SS (worst ``wire2327/A`` 422.9 ps), all on repeater nets of the
  ``u_pass_seq`` control feeds; no lane input over its transition budget.
- Port skew 16.1 ps against 44.45 ps: passed (run 017: 48.2 ps). IR drop VDD 1.26%, VSS 1.4964%; DRC
  passed on the deck's 267 windows; power 272.56 mW; wire 439,398 um.
- lvs: the wells item again reports the 1,384 n-wells inside the eight lane instances (signoff 1.6d, tried
  again on this run); the row stays a tool row, with the lane's own whole run standing in.

Flat timing and the project's checks
------------------------------------

``make flat-timing`` (both levels from their whole sign-off runs): setup -18.8 ps at SS and hold -3.4 ps at
FF on the top's own paths above, hold +3.3 ps at SS, the shift mode's hold -3.4 ps at FF on the same scan
paths, and the lane alone +61.4 ps and +16.9 ps. The lane port budget comparison finds 16 of 1,232 pins
neither within 40 ps of their budget nor explained (run 017: 11): 4 ``ctl_`` pins of ``u_lane2`` (worst
-161.3 ps against budget), 7 ``win_`` pins of ``u_lane6`` (-57.7 ps), ``scan_in`` of ``u_lane6`` (2) and
``u_lane7`` (1), one ``ctl_`` pin of ``u_lane0`` and one of ``u_lane4``. The budgets are still those drawn
from run 015's routed top. Scan shift, four-state reset, exchange latency (8 and 5 cycles on 48 pairs), the
floorplan checks of both levels, SLVT share (0%), the hand-off package and its read-back passed.

``make analysis`` failed its port step in the chain: flat timing kept one path an endpoint, and at FF no
endpoint of ``st_ready`` had its worst hold path from that port, so the store stream input had no hold row.
Commit 284e110 has flat timing write each port's own worst setup and hold path, and ``make flat-timing``
and ``make analysis`` ran again on this build at that commit: the flat figures were the same, and
all five analyses passed (the store stream input's hold at FF +63.2 ps, ``st_ready`` to
``u_st_if/store_sent``). Excerpt: ``runs/excerpts/018_flat_timing.txt``. ``make handoff`` wrote the
hand-off manifest of this run's package in the run's folder; it was not committed, since the committed
manifest and integration notes are those of release 1.0 (run 017).

Layout
------

.. image:: ../doc/images/svu_cluster_routed_018.png
   :width: 640

``doc/images/svu_cluster_routed_018.png`` is the routed top of this run, and
``doc/images/svu_cluster_congestion_018.png`` its global route congestion map: the hub's cells fill the
strip between ``u_lane5`` and the router quarter, the hot spot in the channel south of ``u_lane5`` is there
again, and the feeds to the copies of ``u_lane6`` and ``u_lane7`` run west along the channel south of
``u_lane4`` and ``u_lane5`` and north through the channel between them and along the router quarter's west edge.

Findings
--------

- The first ECO round now does what the skew step did in run 017 by sizing and buffering: its setup repair
  left nothing on the estimate, the skew step moved no leaf, and no hold buffer went on ``rst_hub_q``'s
  output. Extracted, the far-copy path still read -22.1 ps after the round.
- The port skew bound holds: no port register is over at any corner.
- The second ECO round is no help in this chain: its fresh route, resistance-aware (M7 wire 8,655 um against
  1,671 um in run 017), took setup from -22.1 to -32.8 ps, hold at FF from +2.7 to -3.4 ps and the slew
  pins from 2 to 7. The threshold swap stage took setup back to -18.8 ps by making seven RVT repeater
  drivers LVT, which also shows that the far-copy paths gain from LVT repeaters that the ECO's setup repair
  did not choose.
- The global-route estimate reads the far-copy paths about 90 ps better than the extracted route
  (+15.0 ps against -76.7 ps), against about 21 ps in run 017.

Not done
--------

- The RTL change of review row 32, and a chain that sends the first ECO round's layout on when the second
  is worse (row 33).
- The budgets were not drawn again, and the lane was not rebuilt.
- No release run on this build: release 1.0 stays on run 017's build.
