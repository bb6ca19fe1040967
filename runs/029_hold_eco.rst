The hold and slew ECO stage on run 028's routed top, and the sign-off runs on it (run 029)
==========================================================================================

Run 028 (record ``028_budgets_from_final_top.rst``) built the lane against the budgets drawn from run 027's
final top and the top on that lane, and the top's whole sign-off run ended SIGNOFF FAIL on one hold
endpoint (-8.7 ps at FF) and one pin over the slew limit (361.8 ps). No stage after the timing ECO's first
round repaired hold (design review row 39). Run 029 adds a hold and slew ECO stage on the setup threshold
swap's routed database, makes the final database from it, and runs sign-off again at both levels with flat
timing and the port budget comparison.

How it ran
----------

- A fresh clone of main (``/var/cache/run29``) whose ``build/`` began as a copy of run 028's chain
  (``/var/cache/run28``, commit 2de4fd1). Stage hashes are taken on content, so every stage of run 028
  was kept and only the new stage and what follows it ran.
- ``make build/svu_cluster/8_eco_hold.odb NUM_THREADS=12`` at the stage's commit 6c4fc77: 2,164 s.
- Commit 704167f took the rows ``svu_cluster:slack`` and ``svu_cluster:electrical`` out of
  ``signoff/pending`` ahead of the sign-off run, since a row that names an item that passes fails the run.
- ``SIGNOFF_RECORD=1 NUM_THREADS=12 LANE_SIGNOFF_JOBS=3 make signoff`` at commit 704167f: the lane's build
  was up to date, the top's final database, GDS and hand-off views were made again from the new stage
  (141 s), and every sign-off and check step ran (``runs/excerpts/029_make_signoff.txt``).

The hold and slew ECO stage
---------------------------

``flow/svu_cluster/eco_hold.tcl`` on ``8_eco_setup.odb`` with the wire ECO's extraction, which the setup
threshold swap keeps valid (``runs/excerpts/029_eco_hold.txt``):

- Before: setup +15.4 ps at SS, hold -8.7 ps at FF and +6.2 ps at SS, 1 slew pin, no lane input over its
  transition budget.
- Hold: 20 endpoints under 4 ps at FF or SS. 18 got one BUFx2 (RVT) at their pins: the scan input of
  ``u_xbar`` ``out_data_q[233]`` (-8.7 ps), 13 further scan inputs and 4 data inputs in ``u_st_if``,
  ``u_ustore`` and ``u_status`` (+1.0 to +4.0 ps). After one round none was under 8 ps on the estimate.
  2 ``u_st_if`` data inputs (``st_data[125]`` at +2.3 ps and ``st_data[116]`` at +3.3 ps) got no buffer,
  since their setup slack at SS (48.3 and 49.4 ps) is under the 50 ps that the stage keeps.
- Slew: 1 pin within 30 ps of the limit, ``u_ustore`` ``ub_data[496]`` D at 361.8 ps, 110 um from its
  BUFx12f driver, which also drives a load 2 um away; a BUFx12f repeater (LVT) at the midpoint drives it
  alone now.
- 19 cells placed (largest move 38.0 um), 38 nets routed again globally, every net again in detail: 0
  markers, no open net, 38,287 cells.
- After, on its own extraction: setup +14.5 ps at SS, hold +3.5 ps at FF and +14.9 ps at SS, 0 slew pins,
  0 lane inputs over their budgets; no MISS line.
- Final database, 53 s: the same figures, 77,202 fill cells.

The final layout (``reports/final.png`` of this build):

.. image:: ../doc/images/svu_cluster_routed_029.png
   :width: 600

The sign-off runs
-----------------

- The lane's whole sign-off run beside the top's build (``signoff run signoff/svu_lane.toml -j 3
  --record``, 1,073 s; ``runs/excerpts/029_lane_signoff.txt``): SIGNOFF PASS, 27 passed; setup +57.0 ps
  at SS, hold +14.0 ps at FF, the lane of run 028.
- The top's whole sign-off run (``signoff run signoff/svu_cluster.toml -j 8 --record``, signoff 1.6d,
  1,666 s; ``runs/excerpts/029_top_signoff.txt``): SIGNOFF OPEN, 27 passed, only ``lvs`` open on its tool
  row.

  - Slack passes 36 of 36: setup +14.5 ps at SS (``u_xbar`` ``word_valid[4]`` into a clock gate's enable in
    ``u_st_if``), hold +3.5 ps at FF (a scan input in ``u_st_if``), +9.3 ps at TT and +14.9 ps at SS, in
    both modes.
  - Electrical passes 13 of 13: no pin over the slew or capacitance limit, no lane input over its
    transition budget.
  - IR drop 1.4949% on the worst rail (limit 1.5%), port skew 35.5 ps, clock skew 69.2 ps, 272.07 mW, cell
    area 6,376.2 um2; routing passed; DRC passed on the 267 of the die's 1,333 windows that the deck ran
    (569,901 markers in the 18 rules that stock blocks break, not judged). The figures are in
    ``runs/signoff.csv``.
  - The lvs tool row, tried again with signoff 1.6d: the wells item read 1,384 n-wells reaching no tap, as
    in runs 014 to 028.

Flat timing and the port comparison
-----------------------------------

``make flat-timing`` in the chain on the sign-off runs' views (1,040 s):

- Flat: setup +12.1 ps at SS, hold +14.9 ps at SS and +3.5 ps at FF in the functional mode; the shift
  mode's setup passes and its hold reads +3.5 ps at FF. The lane alone passes (setup +56.9 ps at SS, hold
  +14.0 ps at FF). All six timing sessions pass.
- The port comparison finds 1,230 of 1,232 pins within 40 ps or explained, every setup check among them,
  and fails on 2 pins, both hold at SS and both further ahead of budget than the Hold spread lines state:
  ``u_lane6/ctl_side`` 292.1 ps ahead (flat 372.2 ps, against budget 80.1 ps; its line allows up to
  251 ps plus 40) and ``u_lane7/ctl_t0[0]`` 382.8 ps ahead (flat 468.1 ps, against budget 85.3 ps; up to
  332 ps plus 40). Run 028 read 291.3 and 380.7 ps on the same 2 pins.
- Cause, from the two pins' earliest paths at SS on run 027's final top (whose contexts the budget file's
  lines come from) and on this one, each with its own lane views: both are fed from ``u_pass_seq``
  registers through an inverter and two repeaters. On ``u_lane7/ctl_t0[0]`` the register and its inverter
  drive 16.4 and 21.0 fF here against 11.2 and 16.2 fF there, and the last repeater is RVT rather than
  LVT, so the data arrives 61.4 ps later, the lane's clock pin 6.8 ps earlier, and the lane view's hold
  time on the pin is 8.2 ps less (slack 464.8 ps against 388.4 ps). On ``u_lane6/ctl_side`` the data
  arrives 9.6 ps later and the lane's clock pin 12.6 ps earlier (366.9 ps against 322.0 ps). Both paths
  have over 360 ps of hold slack; the lines state the spread of run 027's routes, which this top's routes
  exceed. The probe (``report_checks -path_delay min -corner SS`` to each pin on each final database with
  its final extraction, in a session of its own that is not a make target) is in
  ``runs/excerpts/029_ctl_paths.txt``.
- The 2 pins stay listed in ``signoff/pending`` (row ``lane_port_budgets``).

The whole make signoff
----------------------

14 steps passed and 1 failed (``make flat-timing``, on the port comparison alone). The floorplan checks,
``make scan-sim``, ``make reset-sim``, ``make exchange-latency``, ``make slvt-share``, ``make handoff``,
``make handoff-check`` and ``make analysis`` passed; both sign-off runs ended as above (lane PASS, top OPEN).

What was not done
-----------------

- The two port comparison pins above are not fixed. A budget file redrawn from this top, a lane built
  against it and a top built on that lane would take about five hours, and the spread lines would then come
  from this top's routes, which the next top's need not keep either.
- The stage's hold figures rest on the flow's extraction; sign-off's extraction gave the same worst hold at
  FF here (+3.5 ps), as in run 028 (-8.7 ps on both).
- The 2 endpoints that the stage left for their setup slack, and the hold margin of +3.5 ps at FF, were not
  looked at further.
