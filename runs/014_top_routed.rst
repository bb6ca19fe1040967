Top of the frozen RTL routed: global route in full rounds
=========================================================

This run routed the top of the frozen RTL (commit c77174f) on the lane of run 013, which it did not reach
in run 013, and then ran ``make signoff`` from a clean checkout. The top was built from its clock tree
stage in the build folder of run 013 (``make svu_cluster-final NUM_THREADS=7``). The clean checkout of
commit 9f12e1e built every stage from an empty build folder (``make signoff NUM_THREADS=8
LANE_SIGNOFF_JOBS=2``) beside it. Figures below name the build that gave them.

Global route
------------

Run 013's global route did not end. Its first route needed 12 extra iterations and read -236.9 ps of setup at
SS before repair. After repair, the incremental route of the repaired nets did not end in 80 minutes. Four
trials on run 013's clock tree stage (6 and 7 threads, in scratch folders) read the cause:

- With ``-allow_congestion`` on the incremental route and the tracks held back as before (0.25 on every
  layer), the incremental route ended in under 3 minutes, but with overflow. The session then could not
  time the routes (EST-0005), as in run 013's full-route trial.
- With 0.15 held back on M4 to M6 and 0.05 on M7, the first route needed 7 extra iterations and read
  -87.0 ps before repair. M2 and M3 keep 0.25 for the cells' pin access. M4 to M6 cross the channels,
  where cells cover 5 to 12% of the area. M7 crosses the lanes, where no cell needs access. The incremental
  route after repair then ended in one minute, but it sent nets in the channel in front of ``u_lane1`` and
  ``u_lane5`` on detours of over 400 um, up to 25 times their half-perimeter. Setup read -542 ps at SS, and
  hold -216 ps at FF on ``u_lane4``'s inputs, whose clock branch was one of the detoured nets.
- With the same adjustments, a full route of every net after repair left no overflow and read -121.5 ps.
  The misses lay on a few broadcast paths from ``rst_hub_q`` into the copies of ``u_lane6`` and
  ``u_lane7``, through wire segments over the lanes, where no repeater can stand.
- A second round of setup repair with another full route took that to +5.9 ps. With repair_design in that
  round, legalization failed on a wire buffer over a lane (DPL-0036), so the second round repairs setup
  and hold only.

The channel's load is what changed from run 012. The per-lane copies, their clock cells and their hold cells
now cover 11.2% of the channel in front of lanes 0, 1, 4 and 5, against 4.5% in run 012. The clock cells
there went from 15 to 171. ``flow/svu_cluster/grt.tcl`` now holds back tracks by layer and runs two repair
rounds, each followed by a full route.

In this build the stage read, from its three routes:

.. list-table::
   :header-rows: 1

   * - Global route stage, run 014
     - setup at SS
     - hold at FF
   * - first route, before repair
     - -87.0 ps
     - -20.6 ps
   * - after the first round (224 slew buffers, 3,447 hold buffers) and a full route
     - -121.5 ps
     - -5.0 ps
   * - after the second round (366 hold buffers) and a full route
     - -38.0 ps (TNS -59.4 ps)
     - -14.3 ps

The routes kept have no overflow (7 extra iterations in the first route; 36,478 cells). The worst path runs
from ``u_pass_seq/xbar_quad`` into ``u_lane6``'s copy of ``ctl_ls_slot``. Its launch clock arrives 58 ps
after its capture clock, and a 259 ps wire segment crosses a lane. The congestion map is
``doc/images/svu_cluster_congestion_014.png``. The channel in front of ``u_lane1`` and ``u_lane5`` and the
crossbar side of the hub are still the fullest cells. The notch corner is no longer among them.

Detailed route and the timing ECO
---------------------------------

Detailed route ended with no marker after 55 minutes at 7 threads (``8_route``). On the extracted
wires, before the ECO, setup read -2.6 ps at SS and hold -6.4 ps at FF, with 35 pins over the 320 ps slew
limit and one lane input over its transition budget. The timing ECO's first round changed 269 cells (91
hold buffers, 3 port leaf delay buffers, 6 slew drivers sized up, 2 wires split) and routed every signal net
again on the kept guides (60 minutes). Its extracted layout read setup +13.8 ps at SS and hold +3.5 ps at
FF, with 24 slew pins left. The second round changed 44 cells and read +8.2 ps and +3.1 ps, with the
same 24 slew pins. No round left a router marker or an open net.

The 24 slew pins lie on the feed of the copies of ``u_lane7`` (``u_ustore/ub_data[467]``,
``[473]``, ``[485]`` and ``[493]``, 421 to 582 ps) and on the wire repeaters of that feed and of the
``u_pass_seq`` feed to ``u_lane6`` and ``u_lane7`` (``wire1846/A`` 540 ps and 19 more). Each such net
runs from the channel in front of ``u_lane1`` and ``u_lane5`` to the channel in front of ``u_lane7``. Its
half-perimeter is about 110 um, straight across ``u_lane5``. The router took it through the channel between
``u_lane4`` and ``u_lane5`` instead, on M2 and M3, in 222 to 285 um with no repeater on the way
(``u_ustore/ub_data[485]``: 266 um, 134 um on M3 and 129 um on M2). The ECO's repair reads each net that it
changes on estimated wires. It judges the straight crossing and is satisfied, and the extracted route
puts the pin back over the limit. The second round's 44 changes left the count at 24. The cause is the
route of these nets, and no third round was run. One fix is repeaters placed in the channel between
``u_lane4`` and ``u_lane5`` on the ``u_lane6`` and ``u_lane7`` feeds. Another is to keep these nets on M4
and above. Neither was tried.

Layout pictures: ``doc/images/svu_cluster_routed_014.png`` (the routed top of this build) and
``doc/images/svu_lane_routed_013.png`` (the routed lane of run 013, drawn from its final DEF with
``flow/svu_lane/place_picture.py``).

Sign-off and checks
-------------------

The top's whole sign-off run was made on this build (``signoff run signoff/svu_cluster.toml -j 7
--record``). Excerpt: ``excerpts/014_svu_cluster_signoff.txt``. Its verdict was SIGNOFF FAIL (24 passed; failed equiv, rtl and ir; open lvs and electrical). Setup was
+8.2 ps at SS and hold +3.1 ps at FF, with 36,767 cells and 273.5 mW:

- slack passes. The command's own figures are in ``signoff.csv``.
- equiv and rtl pass on the new stitch order. They failed only because their open items were still
  listed. Those items are removed here, and review row 23 is passed.
- electrical fails on the 24 slew pins above.
- ir fails: static drop 3.67% on VDD at ``u_pass_seq/ctl_t1[23]`` (153.4, 104.0 um) and 1.74% on VSS
  at a clock leaf buffer (206.2, 151.7 um), against 1.5%; run 012 read 1.24% and 1.44%. Both points lie
  in the channels where the per-lane copies now stand. This is the likely cause, and it was not traced
  further.
- lvs stays open on the wells item, which the command cannot take. It reports 1,384 n-wells, and ``make
  lvs-wells-case`` reads the smallest case from the merged GDS (``excerpts/014_lvs_wells_case.txt``). The
  top keeps the lane as one cell placed eight times. Each instance holds 1,213 tap cells and 173 merged
  n-wells in its own layout, and 8 x 173 = 1,384, so the item counts the lane's wells but not its taps.
- Every other group passes, drc among them (3 of 3 items; the deck ran on 267 of the die's 1,333 windows). The mutant survivors at the top are 7, 28 and 97,
  as in run 013.

New open items are ``svu_cluster:ir`` and the restated ``svu_cluster:electrical``.

``make flat-timing`` read both levels from their whole sign-off runs (the lane's of run 013, whose build this
is). Excerpt: ``excerpts/014_flat_timing.txt``. All five timing sessions pass. In func, setup is +8.2 ps at
SS, hold +10.9 ps at SS and +3.1 ps at FF. The lane alone reads +10.7 ps setup at SS. The port budget
comparison fails: 113 of 1,232 pins are outside.

- 27 pins have a flat slack worse than their budget slack by over 40 ps: 16 ``win_data`` pins and
  ``wout_valid`` of ``u_lane6``, 8 ``scan_in`` pins, and ``sts_idle`` of ``u_lane0`` and ``u_lane6``.
- 86 ``ctl_`` and ``rst_n`` pins have a flat slack 489 to 530 ps better, because the copies now drive them
  from beside the pin, and the budget file does not say so.

The budgets need drawing again from this routed top (``make lane-budgets``), with the lane and the top built
once more on them. That was not run.

``make signoff`` from a clean checkout of commit 9f12e1e ran beside this build in its own build folder
(``NUM_THREADS=8 LANE_SIGNOFF_JOBS=2``). The lane built in 17 minutes and passed its whole sign-off run
(SIGNOFF PASS, setup +10.8 ps at SS, hold +5.5 ps at FF, as in run 013). The top built to GDS with both
ECO rounds in 3 hours 9 minutes. Its stage reports equal this build's figure for figure through the final
stage: setup +8.2 ps at SS, hold +3.1 ps at FF, 24 slew pins, 36,767 cells, 77,407 fill cells. Its supply
bump step failed, because the committed bump file predates the top's new height. That file is redrawn in
commit 526581e, and it now adds a row of VSS bumps over ``u_lane6`` and ``u_lane7``. The clean run's top
sign-off run and the steps after it had not ended when this record was written.

Not run
-------

The lane budgets drawn from this top, and the lane and top built again on them, were not run. Neither was
a third ECO round or any fix for the 24 slew pins or the IR drop. No whole sign-off run was made with the
corrected open items. A partial run of the items that they touch (``signoff run
signoff/svu_cluster.toml --only equiv,rtl,electrical,ir,lvs -j 3`` with its own output folder) ended
SIGNOFF PARTIAL: equiv and rtl passed, and electrical, ir and lvs were open under their rows. The release
run was not made.
