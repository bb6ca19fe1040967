The top on the lane built against budgets with a hold side, to its sign-off run (run 027)
========================================================================================

Run 026 built the lane against the port budgets with a hold side (record ``025_hold_budgets.rst``) and
stopped after the top's global route. Run 027 carries that build on: the top's detailed route, the timing
ECO rounds, the threshold swap and the wire ECO, then a new setup threshold swap stage, the final database,
the top's whole sign-off run and flat timing.

How it ran
----------

- ``SIGNOFF_RECORD=1 NUM_THREADS=12 LANE_SIGNOFF_JOBS=3 make signoff`` in run 026's clone
  (``/var/cache/run26``) moved to commit 4376eb9 (from b0768f9; the commits between them change only
  documents and records), started at 08:37 (UTC). Every stage hash up to the top's global route matched,
  so the lane's build (1 s) and the top's stages to ``7_grt.odb`` were kept, and make started at the
  top's detailed route. The lane's whole sign-off run ran again beside it: SIGNOFF PASS in 1,390 s, with
  run 026's figures (``runs/signoff.csv`` unchanged by its ``--record``).
- The top's build ended at the wire ECO at -6.3 ps of setup at SS, and the chain was stopped by hand during
  the top's power-source step, before its sign-off run. Commit cd59de6 added the setup threshold swap
  stage (below), and the clone was moved to it.
- A second make then ran the timing ECO's second round again, because that round had sent its input on as a
  copy whose date was older than the input (Tcl's copy keeps the date cut to the whole second). It was
  stopped after 6 minutes; its log of the first run (``logs/8_eco2.log``) was overwritten, and its report
  (``reports/8_eco2.rpt``) and database were kept. Commit 4d1ef7e makes the recipe date the round's output
  anew; the output in the build was dated to the round's end (11:54:11) by hand, as that recipe would have
  dated it, and the clone was moved to that commit.
- From there the steps of ``make signoff`` after the top's build were run by hand in the clone, at
  ``NUM_THREADS=12``: ``make svu_cluster-final svu_cluster-handoff`` (which ran only the new stage and what
  follows it), ``make svu_cluster-power-sources`` and ``signoff run signoff/svu_cluster.toml -j 12
  --record``, then ``make flat-timing`` in a second clone whose ``build/svu_lane``, ``build/svu_cluster`` and
  ``build/signoff`` link to this build.

The top's stages
----------------

Figures from each stage's report (``build/svu_cluster/reports/STAGE.rpt``; global and detailed route read
the global route estimate, the ECO stages their own extracted wires; ``runs/excerpts/027_top_stages.txt``).

- Clock tree (run 026): setup +6.4 ps at SS, hold +4.1 ps at FF, 33,658 cells, register clock latency
  381.2 ps at SS, lane clock pins 189.3 ps.
- Global route (run 026, 4,722 s): setup +10.4 ps at SS, hold -6.1 ps at FF (inside ``u_ustore``), no
  overflow, 37,534 cells.
- Detailed route, 3,264 s: 0 markers. ``scripts/route_detours.py`` finds 1 signal net routed over twice its
  half-perimeter plus 100 um (``net3131``, 85 um, 338 um routed); run 025's first route had 26.
- Timing ECO, first round, 3,833 s: on the extracted first route setup +6.1 ps at SS, hold -12.5 ps at FF,
  109 slew pins, 6 lane inputs over their transition budgets; after its edits (539 cells, 163 wires split,
  89 hold buffers) setup -11.6 ps, hold +3.9 ps at FF and +20.3 ps at SS, 15 slew pins, 0 markers, 37,982
  cells, 2 signal nets far round (run 025's first round: -633.6 ps and 51).
- Second round, 5,056 s, routing globally afresh: its own layout read -44.4 ps of setup, +0.2 ps of hold at
  FF and 53 slew pins, a score of -309.4 ps against its input's -86.6 ps, so it sent its input on unchanged
  (review row 33: the first round that scores worse).
- Threshold swap, 68 s: 15 drivers of slew pins and lane inputs swapped to LVT; setup stayed -11.6 ps, 14
  slew pins and 2 lane inputs over their budgets left.
- Wire ECO, 3,883 s: 3 drivers sized up and 41 repeaters on 37 pins, every net routed again in detail, 0
  markers; setup -6.3 ps at SS (TNS -45.7 ps on 15 endpoints), hold +2.1 ps at FF and +15.9 ps at SS, 0
  slew pins, 0 lane inputs over budget, 38,023 cells.
- Setup threshold swap (new, 72 s): the 15 endpoints were ``st_data`` registers in ``u_st_if`` fed from the
  ``st_ready`` input through its input buffer, a repeater and the enable's buffer tree. The stage swapped
  the 11 RVT cells on their worst paths to LVT (``input277``, ``u_st_if/wire13995``, two ``OAI22x1``, an
  ``AO21x1``, four enable buffers and two hold buffers), none went back: setup +13.8 ps at SS, hold +2.1 ps
  at FF and +15.9 ps at SS, 0 slew pins, no SLVT cell.

The global route's congestion map (run 026's ``reports/congestion.png``, over 100% in 3,103 cells, fullest
319%, no overflow) and the final layout (``reports/final.png`` of this build):

.. image:: ../doc/images/svu_cluster_congestion_027.png
   :width: 600

.. image:: ../doc/images/svu_cluster_routed_027.png
   :width: 600

The top's sign-off run
----------------------

``signoff run signoff/svu_cluster.toml -j 12 --record`` (signoff 1.6d) on the final database made from the
setup threshold swap (fill, supply connections; 84 s), with the lane's layout merged into the GDS.

- First run (``build/signoff_all/cluster_signoff_1.log``): SIGNOFF FAIL, 26 passed. The only failure was
  the pending row ``svu_cluster:electrical``, under which nothing failed any more: every slew pin was
  mended (run 022 had left 4). ``lvs`` stayed open on its tool row. Commit 2394195 removed the
  electrical row and named run 027 in the lvs row, and the clone was moved to it.
- Second run, the one whose figures ``runs/signoff.csv`` holds: SIGNOFF OPEN, 27 passed, open only ``lvs`` on its tool row
  (``build/signoff_all/cluster_signoff.log``); electrical 13 of 13 items passed. IR drop 1.4953% on the
  worst rail (limit 1.5%), port skew 36.9 ps, clock skew 61.1 ps, clock slew 33.2 ps; hold at SS +15.9 ps.
- Figures (both runs alike): setup +13.8 ps at SS, hold +2.1 ps at FF, 37,482 timed endpoints, cell area
  6,360.9 um2, die 132,840 um2, 272.21 mW with each lane at the 32.75 mW of its own run, DRC passed on the
  267 of the die's 1,333 windows that the deck ran (571,581 markers in the 18 rules that stock blocks
  break, not judged).
- The ``lock`` item reads N/A in the clone, which has no locked limits beside it; the lane's run is alike.
- The lvs tool row, tried again as the ``signoff help`` page asks: the wells item read 1,384 n-wells
  reaching no tap, as in runs 014 to 022.

Flat timing and the port comparison
-----------------------------------

``make flat-timing`` (``runs/excerpts/027_flat_timing.txt``) on the first sign-off run's views (the same
layout and extraction as the second's):

- Flat, functional mode: setup +13.8 ps at SS, hold +15.9 ps at SS and +2.1 ps at FF; shift mode: setup
  +400.2 ps at SS, hold +2.1 ps at FF. The lane alone: setup +13.9 ps at SS, hold +30.2 ps at SS and +0.7
  ps at FF. The six timing sessions pass.
- The port comparison, setup at SS and hold at SS and FF under the 40 ps rule of exit criterion 3, fails
  on 2 of 1,232 pins, both ``sts_done``:

  - ``u_lane3/sts_done``, setup at SS: flat 698.3 ps, against budget 369.9 ps, 328.4 ps ahead; the budget
    file's Spread line for ``sts_*`` states up to 285 ps.
  - ``u_lane6/sts_done``, hold at SS: flat 383.8 ps, against budget 68.7 ps, 315.1 ps ahead; its Hold
    spread line states up to 255 ps.

  Both are pins whose flat slack runs further ahead of their slack against budget than the spread lines
  say, not pins that miss: the budgets and their spread lines were drawn from run 025's top after its
  first ECO round, and this top's routes differ. Redrawing the budgets from this top means building the
  lane against them and the top on that lane again, which this session did not do; the two pins are listed
  in ``signoff/pending`` (``lane_port_budgets``).
- Hold at the lane-to-crossbar boundary (review row 37): at FF no ``wout_`` pin is outside; the
  ``wout_data`` pins read 0.7 ps of hold against budget in the lane alone, and their flat hold slack at FF
  (8.6 ps at worst, ``u_lane1``) lies within 40 ps of it or under the Hold spread line on every lane.

The project's own checks
------------------------

Run by hand after the sign-off runs, at ``NUM_THREADS=3``, as ``scripts/signoff_all.sh`` runs them:
floorplan checks of both levels, ``make scan-sim``, ``make reset-sim``, ``make exchange-latency`` (8 and 5
cycles on 48 lane pairs, as run 018), ``make slvt-share`` (0 SLVT cells at both levels), ``make handoff`` and ``make handoff-check``: all pass.
``make analysis`` in the build's clone failed on 2 of 5 analyses, the exchange and port analyses, because
they read the flat timing's paths, which had run in the second clone; in that clone, on the same build,
``make analysis`` ran 5 of 5.

What was not done
-----------------

- The whole ``make signoff`` did not run unbroken on one commit: the chain was stopped to add the setup
  threshold swap stage, and its last steps were run by hand (above). Every stage's inputs are those of
  commit 2394195 but for the documents.
- The budgets were not drawn again from this top for the lane (above). A trial ``make lane-budgets`` on
  run 027's final top in the second clone, not committed (``runs/excerpts/027_lane_budgets_redraw.txt``),
  gives ``wout_data`` 390 ps outside (now 700), ``scan_out`` 340 ps (570), a ``ctl_side`` transition budget
  of 250 ps (360) and separate entries for ``sts_done`` (440 ps) and ``sts_idle`` (340 ps); the next round's
  lane is to be built against such a file.
- Signal nets routed far round (review row 34) are not checked by any stage; on this chain the first route
  had 1 and the first ECO round's layout 2.
