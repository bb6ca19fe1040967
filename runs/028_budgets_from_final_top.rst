Budgets drawn from a finished top, the lane built against them, and the top on that lane (run 028)
===================================================================================================

Runs 025 to 027 built the lane against port budgets with a hold side drawn from run 025's top after the
timing ECO's first round, and the top on that lane to its whole sign-off run (record
``027_top_on_hold_budget_lane.rst``). On run 027 the port comparison of exit criterion 3 failed on 2
``sts_done`` pins whose flat slack ran further ahead of budget than the budget file's spread lines state,
because the budgets came from a top whose routes differ. Run 028 draws the budgets from run 027's final
top, builds the lane against them and starts the top on that lane.

How it ran
----------

- The budget file of commit d768e6d is ``make lane-budgets`` on run 027's final top
  (``build/svu_cluster/final.odb`` with ``final.spef``, run 026's lane; setup contexts at SS, hold contexts
  at SS and FF), run at commit 4d1ef7e in the clone that held run 027's flat timing, with the generator's
  source line naming run 027 (``runs/excerpts/027_lane_budgets_redraw.txt`` is that target's log and
  difference). Against run 025's file: ``wout_data`` 390 ps outside (was 700), ``scan_out`` 340 ps (570),
  ``scan_in`` 600 ps (650), ``ctl_side`` transition 250 ps (360), ``sts_done`` 440 ps and ``sts_idle``
  340 ps in entries of their own (``sts_*`` was 380 ps), ``ctl_hold``, ``ctl_ls_slot``, ``ctl_op`` and
  ``ctl_start`` in ``rst_n``'s entry, and hold sides from -60 ps (``wout_data``) to +30 ps (``win_*``).
- ``SIGNOFF_RECORD=1 NUM_THREADS=12 LANE_SIGNOFF_JOBS=3 make signoff`` in a fresh clone of d768e6d
  (``/var/cache/run28``) whose ``build/`` started as a copy of run 027's, so that stages whose inputs had
  not changed were kept: the lane was built again from synthesis (979 s), its abstract LEF came out byte for
  byte as run 026's, so the top's synthesis and floorplan to global placement were kept and its build began
  at placement.
- The lane's whole sign-off run failed on hold in the shift mode (below). The chain was stopped during the
  top's global route, commit 2de4fd1 changed the lane's hold repair, the lane was built again from its
  floorplan in a second clone at ``NUM_THREADS=12`` (its sign-off slack item passed there), that build was
  copied into the chain's clone, the clone was moved to 2de4fd1 and ``make signoff`` started again at 16:02
  (UTC): the lane's build was up to date (0 s), and the top's build began again at placement. The top's
  build (placement to hand-off) took 13,596 s, its whole sign-off run 1,618 s, and the project's own
  checks followed in the chain.

The lane
--------

Against the budgets of d768e6d (``runs/excerpts/028_lane_signoff.txt``):

- Built at d768e6d: setup +59.9 ps at SS and hold +14.0 ps at FF on its own final report (run 026's lane:
  +12.9 ps, limited by ``wout_data`` against 700 ps outside, and +0.7 ps). Its whole sign-off run:
  SIGNOFF FAIL, 26 passed, failed only ``slack``: hold in the shift mode, -10.4 ps at FF from
  ``win_data[24]`` into ``u_xbar`` ``word_in[24]`` (33 endpoints at FF, 3 at SS and at TT). The shift mode
  times every lane port with a hold side of 0 ps, the new budget's hold side for ``win_*`` is +30 ps (run
  025's +20 ps), and the lane's hold repair held only the functional mode, with 20 ps of margin at its
  global route.
- Commit 2de4fd1 (design review row 38): hold repair at the lane's clock tree and global route stages sets
  each port's hold side to the lesser of its budget and 0 ps, and sets the budgets back after. Built at
  2de4fd1: setup +56.9 ps at SS, hold +35.7 ps at SS and +14.0 ps at FF, 26,100 cells. Its whole sign-off
  run beside the top's build (1,100 s at -j 3): SIGNOFF PASS, 27 passed; setup +57.0 ps, hold +14.0 ps,
  cell area 3,497.0 um2, 32.74 mW; the figures are in ``runs/signoff.csv``.

The top's stages
----------------

Figures from each stage's report (``runs/excerpts/028_top_stages.txt``).

- Placement: setup +4.9 ps at SS, hold +1.9 ps at FF, 24,228 cells.
- Clock tree, 327 s: setup +6.7 ps at SS, hold +4.1 ps at FF, 33,685 cells, register clock latency
  381.3 ps at SS.
- Global route, 2,498 s: setup -86.9 ps at SS (TNS -232.6 ps), hold +2.1 ps at FF, no overflow, 37,463
  cells; the congestion map reads over 100% in 3,196 cells, fullest 343% (run 026: 3,103 and 319%). Run
  026's global route on the lane of the earlier budgets read +10.4 ps.

  The worst paths run along the channel south of the middle row's west lanes, whose east end is the
  congested corner of review row 34: ``scan_in[0]`` into ``u_lane0`` (-86.9 ps), where a BUFx16f repeater
  at x = 216.8 um drives 52.9 fF over 113 um to the next (379 ps), and ``u_pass_seq``'s ``ctl_t0[0]`` and
  ``ctl_t0[1]`` registers (-61.3 and -45.5 ps), fed through two repeaters that the stage's slew repair
  placed west of both their driver and their load (x = 188 um, then 117 um, for a register at 239 um; 943
  ps of slew at the register). The probe on ``7_grt.odb`` is in the excerpt.

.. image:: ../doc/images/svu_cluster_congestion_028.png
   :width: 600

- Detailed route, 2,364 s: 0 markers, setup -87.4 ps at SS on the global route estimate.
  ``scripts/route_detours.py`` finds no signal net routed over twice its half-perimeter plus 100 um (run
  027's first route: 1), so the slow nets above are long and loaded, not routed round.
- Timing ECO, first round, 2,611 s: on the extracted first route setup -80.7 ps at SS, hold -9.2 ps at FF,
  104 slew pins, 5 lane inputs over their transition budgets; after its edits (859 cells, 16 drivers sized
  up, 142 wires split) setup +13.8 ps at SS, hold -10.1 ps at FF on one endpoint (the scan input of
  ``u_xbar`` ``out_data_q[233]``, fed straight from ``u_ld_if`` ``in_data_q[6]``) and +4.3 ps at SS, 12
  slew pins, 2 lane inputs over budget, 0 markers, 38,234 cells, no signal net far round (run 027's first
  round: setup -11.6 ps, hold +3.9 ps, 15 slew pins).

Flat timing of the first route
------------------------------

``make flat-timing-routed`` (``NUM_THREADS=3``, in a second clone whose build links to the chain's) on the
first detailed route with the extraction that the first ECO round wrote of it, before that round's edits
(``runs/excerpts/028_flat_first_route.txt``):

- Flat, as the round found it: setup -80.7 ps at SS, hold -9.2 ps at FF; the shift mode's setup passes
  and its hold reads -9.2 ps at FF. The lane alone passes at SS and FF (setup +56.9 ps, hold +14.0 ps at
  FF).
- The port comparison fails on 18 of 1,232 pins (21 checks). 10 ``u_lane0`` ``wout_data`` pins and
  ``u_lane0`` ``scan_in[0]`` and ``scan_out[0]`` read flat setup slack 55 to 186 ps below their slack
  against budget: on this unrepaired top the routes from ``u_lane0`` into ``u_xbar`` take longer than the
  390 ps drawn from run 027's finished top (flat setup slack stays positive on the ``wout_data`` pins, 83.5
  ps at worst). 7 pins at SS and 2 at FF read more flat hold slack ahead of budget than the Hold spread
  lines state (up to 460.2 ps on ``u_lane7`` ``ctl_t0[0]``, against budget 85.3 ps).
- This is a reading before the ECO rounds, which move these paths; the comparison that exit criterion 3
  asks for is on the finished top, as in run 027.

The rest of the top's stages
----------------------------

- Second ECO round, 2,793 s, routing globally afresh: its own layout read +5.7 ps of setup, +1.4 ps of
  hold at FF and 50 slew pins, a score of -250.0 ps against its input's -70.1 ps, so it sent its input on
  unchanged, as in run 027 (review row 33).
- Threshold swap, 40 s: 10 drivers of slew pins swapped to LVT; setup +13.8 ps, hold -10.1 ps at FF, 6
  slew pins and 2 lane inputs over their budgets left. One of the two is ``u_lane0/ctl_side`` at 509.4 ps
  against its 250 ps budget, behind a repeater that is LVT already; its worst context on run 027's top
  was 225.0 ps.

- Wire ECO, 2,630 s: 3 drivers sized up and 34 repeaters, every net routed again in detail, 0 markers;
  setup +15.4 ps at SS, hold -8.7 ps at FF and +6.2 ps at SS, 1 slew pin left (``wire1919/A``, whose route
  the stage could not walk from driver to pin; the final report's one pin over is ``u_ustore``
  ``ub_data[496]`` at 361.8 ps, and whether both lie on one net was not traced), 0 lane inputs over budget, 38,268 cells.
- Setup threshold swap, 40 s: nothing to swap (setup met), so the layout went on with the hold miss.
- Final database, 56 s: setup +15.4 ps at SS, hold -8.7 ps at FF, 77,213 fill cells. The hold miss is the
  first round's: ``u_ld_if`` ``in_data_q[6]`` drives the scan input of ``u_xbar`` ``out_data_q[233]``
  straight (0.6 ps of wire), and the capture clock arrives 55.4 ps after the launch clock at FF. The first
  round's hold repair read +5.0 ps on its own estimate; no later stage repairs hold.

The final layout (``reports/final.png`` of this build):

.. image:: ../doc/images/svu_cluster_routed_028.png
   :width: 600

The top's sign-off run
----------------------

``signoff run signoff/svu_cluster.toml -j 8 --record`` (signoff 1.6d, in the chain, 1,618 s) on the final
database, with the lane's layout merged into the GDS (``build/signoff_all/cluster_signoff.log``):
SIGNOFF FAIL, 25 passed; failed ``slack`` and ``electrical``, open ``lvs`` on its tool row
(``runs/excerpts/028_top_signoff.txt``).

- Slack: hold misses on 1 of 18,455 endpoints, -8.7 ps at FF and -1.9 ps at TT in both modes, the
  ``u_ld_if`` to ``u_xbar`` scan input above; setup +15.4 ps at SS, hold +6.2 ps at SS.
- Electrical: 1 pin over the 320 ps slew limit, ``u_ustore`` ``ub_data[496]`` at 361.8 ps at SS (352.0 ps
  at TT, 347.5 ps at FF); no lane input over its transition budget.
- IR drop 1.4949% on the worst rail (limit 1.5%), port skew 35.0 ps, clock skew 69.8 ps, clock slew
  33.5 ps, 272.07 mW, cell area 6,374.6 um2; DRC passed on the 267 of the die's 1,333 windows that the
  deck ran (570,298 markers in the 18 rules that stock blocks break, not judged). The figures are in
  ``runs/signoff.csv``.
- The lvs tool row, tried again: the wells item read 1,384 n-wells reaching no tap, as in runs 014 to 027.
- The two failures are listed in ``signoff/pending`` (``svu_cluster:slack``, ``svu_cluster:electrical``)
  after this run, so a run on this layout now ends on those rows.

Flat timing of the final top
----------------------------

``make flat-timing-routed ROUTED_CLUSTER_DB=build/svu_cluster/final.odb
ROUTED_CLUSTER_SPEF=build/svu_cluster/final.spef`` (``NUM_THREADS=3``, the second clone), that is the final
database with the flow's own extraction rather than the sign-off run's views, while the sign-off run ran
(``runs/excerpts/028_flat_final.txt``):

- Flat: setup +15.2 ps at SS, hold +6.2 ps at SS and -8.7 ps at FF in both modes (the sign-off run's
  endpoint); the lane alone passes.
- The port comparison finds 1,230 of 1,232 pins within 40 ps or explained, every setup check among them (run 027: 2 setup and
  hold misses on ``sts_done``; this top's first route: 18 pins). The 2 outside are hold at SS, both
  further ahead of budget than the Hold spread lines state: ``u_lane6/ctl_side`` 291.3 ps ahead (the line
  states up to 251 ps) and ``u_lane7/ctl_t0[0]`` 380.7 ps (up to 332 ps). The spread lines come from run
  027's top.

The whole make signoff
----------------------

- The whole ``make signoff`` ended 13 passed, 2 failed (``runs/excerpts/028_make_signoff.txt``): the top's
  sign-off run (above) and ``make flat-timing``, which on the sign-off run's views reads what the flow's
  own extraction read (hold -8.7 ps at FF in both modes, the same 2 pins outside the port comparison).
  The floorplan checks, ``make scan-sim``, ``make reset-sim``, ``make exchange-latency``, ``make
  slvt-share``, ``make handoff``, ``make handoff-check`` and ``make analysis`` passed.

What was not done
-----------------

- No stage repairs hold after the timing ECO's first round, so the one hold miss that the round's route
  left stays; a scripted hold ECO on the routed database has not been written.
- The wire ECO left one pin over the slew limit whose route it could not walk.
- Whether budgets drawn from one finished top hold for the next top built on a lane that uses them is not
  settled: on the first route, the ``u_lane0`` outputs into ``u_xbar`` took longer than the budget.
