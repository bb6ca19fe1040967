Lane port budgets with a hold side, from run 025's routed top, and the lane built against them (run 026)
=======================================================================================================

Every lane port budget had a minimum (``-min`` delay) of 0 ps, and flat timing compared setup slack alone.
Commit 2fc1d01 gave ``make lane-budgets`` a hold side and ``make flat-timing`` a hold comparison at SS and
FF (the specification, Timing budgets; review row 37). These runs draw the budgets again, this time with the
hold side, from a routed and extracted top, show the hold comparison failing on the budgets with 0 ps
minimums, and build the lane against the new budgets. No top has been built on that lane, so exit criterion
3 has not been judged on a top built against budgets with a hold side.

Run 024
-------

A ``make signoff`` of a fresh clone of commit abf8b8a (``NUM_THREADS=12``) on an earlier machine. Its lane
passed its whole sign-off run with the figures of run 023, and its top reached detailed route with the
global route figures of run 025 below; the machine was replaced during detailed route, and nothing of the
run was kept but those figures.

Run 025
-------

``SIGNOFF_RECORD=1 NUM_THREADS=12 LANE_SIGNOFF_JOBS=3 make signoff`` of a fresh clone of commit 2fc1d01 in
``/var/cache/run25``, stopped by hand once the timing ECO's first round had written its database, because
the budgets were to be drawn from it and the chain's remaining stages (the second round, the threshold swap,
the wire ECO and the top's sign-off run) could not end within the session on a lane that the new budgets
replace.

- Lane: built in 959 s, whole sign-off run SIGNOFF PASS in 1,259 s at 3 jobs, every figure as in run 023
  (setup +32.6 ps at SS, hold +14.6 ps at FF, 25,826 placed cells).
- Top (``runs/excerpts/025_top_stages.txt``): the clock tree 12 minutes after the lane's build ended (setup +6.1
  ps, hold +4.1 ps at FF after the tree); global route 3,296 s, setup -111.3 ps at SS, hold +2.2 ps at FF,
  37,470 cells, no overflow; detailed route 2,657 s, 0 markers. The ECO's first round read -145.1 ps of
  setup at SS, -10.4 ps of hold at FF and 142 slew pins on the extracted first route, and -633.6 ps,
  -16.6 ps and 79 slew pins on its own extracted wires after its edits (38,266 cells, 0 markers, 3,717 s).
  Its worst path, a ``u_ustore`` broadcast feed to ``ub_data[403]``, takes about 900 ps in the wire into a
  buffer that the round's slew step inserted (``eco_slew_split_2413618``). Run 021's first round had read
  -59.7 ps. The second round, which routes globally afresh, did not run; the section below reads why the
  first round came out so much worse.

Why the first round read -633.6 ps
----------------------------------

Read afterwards from run 025's databases (``runs/excerpts/025_eco1_detours.txt``: the round's worst paths on
its own extraction, and ``scripts/route_detours.py``, which lists the signal nets whose detailed route is
longer than twice their pins' half-perimeter plus 100 um).

- The wire from ``wire2009`` to the split buffer ``eco_slew_split_2413618`` on a ``u_ustore`` broadcast feed
  (net ``net1993``) spans 127 um of half-perimeter but is routed 513 um, 406 um of it on M2 and M3; its
  extraction reads 16,065 ohm and 95 fF, and the path takes 944 ps in that stage. The round's slew step put
  the buffer halfway along the net's old route; the round's incremental global route and its detailed route
  then sent the new wire far round.
- The first route had 26 such nets (23 of them ``u_lane5``'s ``wout_data`` into ``u_xbar``, at the corner
  of review row 34); after the round there were 51. Of the 29 that are new, 5 are ``u_ustore`` broadcast
  feeds split by the slew step (109 to 131 um of half-perimeter, 455 to 513 um routed, nearly all on M2 and
  M3), 2 are ``u_pass_seq`` control feeds (``net1057``, ``net1106``: 68 and 69 um, 397 and 390 um), and 22
  are nets of the round's own repeaters into ``u_xbar`` word and window registers (about 100 um, 320 to 338
  um routed).
- Each of the 15 worst of the round's 19 setup violators at SS (-633.6 to -199.7 ps) runs through one of
  the 5 ``u_ustore`` feeds or the 2 ``u_pass_seq`` feeds; the other four are ``st_data`` outputs (-29.3 to
  -4.8 ps), whose paths the query did not read.

So the round's own edits, routed incrementally where the region round the channel corner is full, made its
worst paths. The flow checks clock nets for such detours after each global route, not signal nets. In run
021 the second round, which routes globally afresh, and the wire ECO took the top from its first round's
-59.7 ps to +11.4 ps (run 022); whether they do the same from -633.6 ps is shown only by a chain that runs
them.

The check fails on 0 ps minimums
--------------------------------

``make flat-timing-routed`` (commit 3526067) times the first detailed route with the extraction that the
ECO's first round writes of it. On run 025's first route, with its lane and the budget file of commit
2fc1d01 (every minimum 0 ps), it read setup -145.1 ps and hold +8.3 ps at SS and hold -10.4 ps at FF, the
ECO's own figures, and the port comparison failed: 1,072 of 1,232 lane pins outside, 1,052 on hold at SS and
568 on hold at FF (``runs/excerpts/025_flat_routed_0ps_minimums.txt``). Most are inputs whose flat hold
slack runs 100 to 300 ps ahead of their slack against a 0 ps minimum. At the lane-to-crossbar boundary of
review row 37 the sign is the other way: ``u_lane1``'s ``wout_*`` pins read up to 35.0 ps less hold slack
at FF flat than against the budget (``u_lane2``: 27.0 ps), which the 40 ps rule lets pass.

The budgets
-----------

``make lane-budgets BUDGET_CLUSTER_DB=build/svu_cluster/8_eco.odb
BUDGET_CLUSTER_SPEF=build/svu_cluster/eco_after.spef`` on run 025's top after the ECO's first round, with
its own extraction (``runs/excerpts/025_lane_budgets.txt``; commit b0768f9). The lane's mean clock arrival
is 188.7 ps at SS and 109.2 ps at FF; the clock at the eight lane pins is 187.2 to 210.4 ps at SS and
117.5 to 136.5 ps at FF.

- Hold side, least time outside at SS or FF less 20 ps: ``scan_out`` -60 ps, ``wout_data`` -50 ps (a
  context of -26.8 ps: the crossbar captures after the lane's registers), ``sts_*``, ``ub_data`` and
  ``scan_in`` -20 ps, the ``ctl_`` group -10 ps, ``ctl_side`` and ``ub_valid`` 0, ``wout_valid`` +10,
  ``rst_n`` and ``win_*`` +20 ps.
- Setup side, against run 023's: ``wout_data`` 700 ps (was 390 for ``wout_*``; contexts up to 662.8 ps on
  the ``u_lane5`` nets into ``u_xbar/word_data``, which the first round leaves long and which run 022's
  wire ECO had shortened), ``scan_out`` 570 (370), ``rst_n`` 440 (410), the ``ctl_`` group 480 (450 and
  490), ``ctl_side`` in an entry of its own at 390, ``win_*`` 440 (``win_data`` 610, ``win_valid`` 390),
  ``ub_valid`` 490 (550), ``ub_data`` 330 (360), ``sts_*`` 380 (420), ``scan_in`` 650.
- Transition: ``ctl_side`` 360 ps (worst 338.0 ps, over the top's 320 ps slew limit on this unfinished
  top), the rest 70 to 170 ps.

These budgets carry the first round's long routes. A budget drawn from a top after the wire ECO would give
``wout_data`` far less outside time and ``ctl_side`` a far smaller transition; the lane is timed against the
larger values, and a top whose routes are shorter reads flat slacks ahead of its budget slacks, which the
Spread lines state.

On the top they were drawn from, with run 025's lane, ``make flat-timing-routed`` (``ROUTED_CLUSTER_DB`` and
``ROUTED_CLUSTER_SPEF`` set to the round's database and extraction) passed the port comparison: all 1,232
pins within 40 ps or under their Spread or Hold spread lines, at SS for setup and at SS and FF for hold
(``runs/excerpts/025_flat_eco1_new_budgets.txt``). The lane alone, not yet built against them, read setup
+4.0 ps at SS and hold -0.5 ps at FF against them.

Run 026
-------

``SIGNOFF_RECORD=1 NUM_THREADS=12 LANE_SIGNOFF_JOBS=3 make signoff`` of a fresh clone of commit 3526067 in
``/var/cache/run26`` with the budget file above committed on it (commit b0768f9; the same change is commit
8dcadb6 on the main line), started at 06:07 (UTC) and stopped at the end of the session, after the top's global
route (``runs/excerpts/026_lane_signoff.txt``).

- Lane built in 1,258 s. Its own report after detailed route read setup +12.9 ps at SS (``wout_data``
  outputs, against 700 ps outside) and hold +0.7 ps at FF (``wout_data`` outputs, against -50 ps); global
  route had inserted 2 buffers for setup on ``wout_data`` and could not repair every hold check within its
  margin.
- Whole sign-off run, SIGNOFF PASS in 1,554 s at 3 jobs (27 passed): setup +13.8 ps at SS (``wout_data``),
  hold +0.6 ps at FF (``u_xbar/wout_data[26]`` to its output pin in the functional mode; in the shift mode
  +1.1 ps, ``win_valid`` to ``u_xbar/word_in_valid``), 23,430 cells synthesized and 25,855 placed, cell area
  3,479.3 um2, IR drop 0.31%, 32.75 mW, DRC and electrical passed. Its figures are those of the lane in
  ``runs/signoff.csv``.
- Top on this lane, to global route before the stop (``reports/7_grt.rpt``, global route estimate):
  setup +10.4 ps at SS (run 025: -111.3 ps), hold -6.1 ps at FF (TNS -208.0 ps; run 025: +2.2 ps) and
  +19.9 ps at SS, 37,534 cells, no overflow. The worst hold paths at FF lie inside ``u_ustore``
  (``ub_data[23]`` to ``ub_data[17]``), not at lane pins; the timing ECO, which repairs hold, did not run.
- The outputs ``wout_data`` are held between the two sides of their budget with little room: 13.8 ps of
  setup at SS against a budget that carries the first round's long routes, and 0.6 ps of hold at FF against
  a minimum that already has 20 ps of room below the least measured context.

What was not done
-----------------

- No top has been built on run 026's lane, so the top's sign-off run, flat timing and the port comparison
  with the hold side have not been made on a top and lane built against these budgets: that is the next
  ``make signoff`` from a clean checkout.
- The budgets come from the ECO's first round, not from a final top, for the reason above.
