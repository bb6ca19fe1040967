Wire ECO on run 021's routed top
================================

Run 021 left the top with 30 pins over the 320 ps slew limit at SS and 2 lane inputs over their transition
budgets, the worst on crossbar registers that ``u_lane5`` drives straight from its ``wout_data`` pins over
about 370 um of wire routed round the lane (up to 1,199 ps), which neither the timing ECO's slew step nor the
threshold swap stage mends. Run 022 adds one scripted stage on the routed database, the wire ECO
(``flow/svu_cluster/eco_wire.tcl``, make target ``build/svu_cluster/8_eco_wire.odb``), from which the final
database is now made, and runs it on run 021's build.

What was run
------------

Run 021's folder ``/var/cache/run21`` (a clone of commit 8090e6e with its build) was brought to commit
b6e7758 by ``git pull``, which changed only documents, the new stage, its make rule and the default final
source. ``SIGNOFF_RECORD=1 make signoff`` (``NUM_THREADS=10``) then ran every step of the chain again in that
folder. make found every stage up to the threshold swap current (their inputs' content had not changed) and
made the wire ECO, the final database, the GDS, the hand-off views and the power sources again; every
sign-off run, check and analysis after them ran afresh. The lane is run 021's (run 019's inputs), and its
whole sign-off run in the chain gave run 021's figures again. The figures below are therefore those of run
021's chain with one stage more, not of a ``make signoff`` from a clean checkout.

Two starts of the chain at earlier commits ended in the stage (the chain was stopped after each):

- at commit 494c7ff the stage kept the wires of every net that it had not changed and routed only the
  changed nets in detail. The router stopped in its second pass on ``u_st_if/g_entry[6].entry_q[168]``'s D
  pin (DRT-1231, no access point), a flop that the stage had not touched, the same as in a trial session
  before; at commit 5bf0fb5 the stage routes every net again in detail on its kept guide, as the timing ECO
  rounds do.
- at commit 5bf0fb5 the stage ran the router's own check on the whole die (``drt::check_drc``) after the
  detailed route and routed again the nets that its markers named. Straight after a route that had ended
  with no marker, that check read 626 markers over the hub (end-of-line, corner and metal spacing), which it
  would have sent more than a hundred nets, clock nets among them, to route again; the stage was stopped and
  the check taken out (commit b6e7758). In a session of its own on run 021's final database, the same check
  in a 40 um box round the fault that sign-off's routing check had reported found that fault and otherwise
  only markers on the box's edges, so what the check reads in the routing session is not understood.

The wire ECO stage
------------------

(``runs/excerpts/022_eco_wire.txt``)

The stage read its input on its own extraction: setup +4.3 ps at SS, hold +2.4 ps at FF and +16.9 ps at SS,
30 slew pins and 2 lane inputs over their budgets. It sized one driver up (``u_lane3/ctl_hold``'s, a
BUFx2 on 45 um of wire) and put 44 BUFx12f repeaters on 29 wires, at even shares of each route from driver
to pin: two on each wire of about 310 to 380 um (the ``u_lane5`` and ``u_lane4`` ``wout_data`` wires and the
repeater wires into ``u_xbar`` that run round ``u_lane5`` through the channel west of it and the one north
of it), one on each of 160 to 290 um. The cells were legalized with every other cell locked, 75 nets were
routed again globally (incrementally) and every net again in detail, with 0 markers and no open net; the
detailed route took 53 minutes and the stage 59.

On its own extraction the stage's layout read setup +11.4 ps at SS, hold +3.3 ps at FF and +18.3 ps at SS,
no lane input over its budget, and 4 pins over the slew limit: ``eco2_slew_split_313966/A`` (351.1 ps),
``wire2006/A`` (342.4 ps), ``wire1944/A`` (326.4 ps) and ``u_ustore/ub_data[500]`` (323.9 ps). None of their
nets was changed by the stage; a session on the stage's input, on its extraction, read them at 312.2, 319.7,
315.2 and 316.6 ps, so the route of every net again took them over the limit. The stage now also takes the
pins within 40 ps of the limit (51 on run 021's layout) and the lane inputs within 10 ps of their budgets
(commit after this run); that version has not been run on the chain. Standard cells in the stage reports:
38,015 after the stage, 37,971 after the threshold swap stage.

A trial session of 5 threads ran the threshold swap and then the stage with the 40 ps margin on run 021's
first timing ECO round (``8_eco.odb``, with its extraction), without the second round, to see whether the
second round's fresh route of the whole design (68 minutes in run 021) could be left out
(``SVU_CLUSTER_ECO_ROUNDS=1``). After the swap its input read setup -44.0 ps at SS, 45 slew pins and 8 lane inputs over their
budgets; the stage took 77 pins, sized 7 drivers and
put in 88 repeaters (one pin left: no walk along its route was found), and routed with 0 markers; on its
own extraction it read setup -21.4 ps at SS, hold +2.2 ps at FF, 3 slew pins and 2 lane inputs over their
budgets. So the second round stays in the default chain.

Top sign-off run
----------------

The top's whole sign-off run in the chain (``signoff run signoff/svu_cluster.toml -j 8 --record``,
2,093 s) ended SIGNOFF OPEN, which is not signed off: 26 passed; open: electrical and lvs
(``runs/excerpts/022_make_signoff.txt``).

- electrical: the stage's 4 pins over the slew limit at SS (3 at TT and FF), the worst
  ``eco2_slew_split_313966/A`` at 351.1 ps; no pin over its capacitance limit and no lane input over its
  transition budget.
- lvs: the wells tool row, 1,384 again.
- slack: setup +11.4 ps at SS (``st_ready`` into ``u_st_if/st_data[119]``), hold +3.3 ps at FF and +18.3 ps
  at SS (scan paths between ``u_st_if`` entries); port skew 20.2 ps against 44.45 ps.
- routing (5 of 5) and drc (3 of 3) passed: run 021's M3 corner spacing fault is gone with the route of
  every net again, and no other fault came up. Their pending rows had been taken out before the run.
- Passed, among others: ir (VDD 1.26%, VSS 1.4964%), clocks, constrained, sdc, equiv, rtl, gatesim,
  bench, coverage, mutants, power (272.4 mW with the lanes) and goals. record is not applicable in a run
  with ``--record``, which wrote the top's 15 figures to ``runs/signoff.csv``; the lane's run wrote its
  own.

The pending list was brought to this run before the top's sign-off run started (routing and drc rows
taken out, the electrical row restated); a first start of that run on the old list was stopped after a
minute and the chain started again, with nothing to make.

The chain
---------

``make signoff`` ended with 14 steps passed and 1 failed:

.. code-block:: text

   PASS lane_build (1 s)
   PASS cluster_build (0 s)
   PASS power_sources (1 s)
   PASS lane_signoff (962 s)
   PASS cluster_signoff (2093 s)
   PASS floorplan_lane (2 s)
   PASS floorplan_cluster (3 s)
   PASS scan_shift (226 s)
   PASS reset_four_state (9 s)
   PASS exchange_latency (60 s)
   PASS slvt_share (3 s)
   FAIL flat_timing (1025 s)
   PASS handoff (41 s)
   PASS handoff_check (7 s)
   PASS analysis (25 s)

``cluster_build`` took 0 s in this invocation because the previous start had made the wire ECO stage (3,537
s), the final database, the GDS, the hand-off views and the power sources before it was stopped at the
top's sign-off run (above); none of their inputs changed in between.

Flat timing passes in all four flat sessions: func setup +12.8 ps at SS, hold +3.3 ps at FF and +18.3 ps
at SS; shift setup +406.6 ps, hold +3.3 ps at FF; the lane alone +64.4 ps and +17.3 ps. The step fails on
the lane port budget comparison: 119 of 1,232 lane pins worse flat than against their budget by over 40 ps
(run 021: 118), every one with positive flat setup slack, the least 120.8 ps at ``u_lane0/win_data[19]``,
a net that still goes round the corner south of ``u_lane5`` (it is not over the slew limit, so the wire ECO
left it). The budgets are still run 018's.

The hand-off package, its read-back check and the analyses were written again from this build.

The routed top of this run: ``doc/images/svu_cluster_routed_022.png``.

What failed or was not checked
------------------------------

- The top is not signed off: 4 pins over the slew limit (electrical), besides the lvs tool row.
- The figures come from run 021's chain continued by make in the same folder at a later commit, not from a
  ``make signoff`` of a clean checkout; the stages before the wire ECO were not made again.
- The lane port budgets were not drawn again before this run; run 023 draws them from this top.
- The wire ECO's version with the 40 ps slew margin has not run on the chain, only in the trial session on
  the first ECO round above, where it left 3 slew pins and 2 lane inputs over their budgets.
- No picture of the lane was made from this build; the lane is run 021's.
