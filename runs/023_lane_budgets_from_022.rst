Lane port budgets from run 022's top, and the lane built against them
=====================================================================

Runs 021 and 022 found 118 and 119 of the 1,232 lane pins worse flat than against their budgets by over
40 ps: the budgets were drawn from run 018's top, and run 021's top (the per-lane reset copies of review row
32, and other routes) no longer matches them. This run draws them again and builds the lane alone against
them. No top was built on this lane, so the comparison of exit criterion 3 has not been made for it.

What was run
------------

In ``/var/cache/run23``, a clone of commit 70b0683 with the change to the budget generator below:

1. ``make lane-budgets`` on run 022's final top database and its extraction, with run 021's lane (the lane
   in that top: its routed netlist, extraction and SS view) and its whole sign-off run's views
   (``runs/excerpts/023_lane_budgets.txt``).
2. ``make svu_lane-final svu_lane-abstract`` (``NUM_THREADS=3``) in the same folder, whose lane stages were
   copied from run 021's build; make remade the stages whose inputs the budget file changes.
3. ``signoff run signoff/svu_lane.toml -j 3``.

A first pass of the same steps drew the budgets from run 021's top instead (``NUM_THREADS=5``, lane
SIGNOFF PASS: setup +54.9 ps at SS, hold +7.4 ps at FF in shift). That top's ``u_lane5`` ``wout_data``
wires ran round the lane (contexts up to 570 ps, a 600 ps budget); run 022's wire ECO took those contexts to
at most 359 ps, so the budgets were drawn again from run 022. Only the second pass is kept.

The generator
-------------

``scripts/lane_budgets.py`` now adds 30 ps of room to each delay budget (``DELAY_MARGIN_PS``) before it
rounds up to 10 ps, as it already added 20 ps to each transition budget: each new top moves the contexts
(16 pins outside on the top the budgets were drawn from in run 018, 118 on the next top), and the lane is
timed against the larger value. A flat slack that is better by that room falls under the entry's Spread
line.

The budgets
-----------

Against run 018's, the entries (outside time in the functional mode at SS, from the lane's mean register
clock arrival) changed as follows: ``ctl_abort`` 300 to 490 ps and the other ``ctl_`` inputs 200 to 340 to
450 ps, ``rst_n`` 130 to 410 ps, ``ub_valid`` 150 to 550 ps, ``ub_data`` 230 to 360 ps, ``win_data`` 410
to 610 ps, ``win_valid`` 390 ps, ``scan_in`` 500 to 650 ps; outputs ``sts_*`` 290 to 320 to 420 ps,
``wout_*`` 210 to 250 to 390 ps, ``scan_out`` 200 to 370 ps. The largest come from routes round the
channel corner south of ``u_lane5`` that are still in run 022's top (``u_lane0/win_data[19]`` from
``u_xbar``, 575 ps of context), from the top's ``scan_in[9]`` port to ``u_lane4/scan_in[1]`` in the
functional mode (619 ps), and from the feeds to ``u_lane6`` (``ub_valid`` from its ``u_ustore`` copy,
515 ps; ``rst_n`` from ``lane_rst_q[6]``, 374 ps). Transition budgets stay at 60 to 160 ps.

The lane
--------

The lane against these budgets: every check of its whole sign-off run passed but ``record``, which failed
because ``runs/signoff.csv`` holds run 022's lane figures (setup slack 32.6 ps against 61.4 ps recorded,
beyond the 17.8 ps allowed); the run was made without ``--record``. Setup +32.6 ps at SS (an internal path,
``u_ctrl/write_count[0]`` to ``u_xbar/wout_data[30]``), output setup +235.8 ps, hold +14.6 ps at FF,
23,430 cells synthesized and 25,826 placed, die 9,068.6 um2, IR drop 0.33%, 32.75 mW, electrical and DRC
passed. Picture: ``doc/images/svu_lane_routed_023.png``.

What was not done
-----------------

- No top was built on this lane, and the lane port budget comparison, flat timing and the top's sign-off run
  have not been made with it: that is the next ``make signoff`` from a clean checkout.
- The budgets carry the routes round the corner of run 022's top (review row 34); a top whose routes do not
  go round will read flat slacks far better than its budget slacks, which the Spread lines state.
