Budgets from the routed top, supply rails at the pin fronts, slew on extracted wires
===================================================================================

This run drew the lane port budgets again from run 014's routed top, mended the causes of run 014's supply
drop and slew misses, and ran ``make signoff`` from a clean checkout of commit b8c8645 (``NUM_THREADS=12
SIGNOFF_JOBS=12 LANE_SIGNOFF_JOBS=3``, in an empty build folder). That run stopped in the top's second ECO
round on an estimator error (below), so the top's build and every step after it failed in the chain. The
round was run again by hand on the same build with the fixed ``flow/svu_cluster/eco.tcl`` of commit
0b248a5. It ended with a hold miss, so the final database was made instead from the first round's database
through a threshold swap stage (``flow/svu_cluster/eco_vt.tcl``, commit 41f4266), and
the steps of ``scripts/signoff_all.sh`` after the top's build were run one by one on that build
(``NUM_THREADS=14 SVU_CLUSTER_FINAL_SOURCE=8_eco_vt``). No ``make signoff`` has yet run the whole chain
unbroken on one commit. Figures below name the step that gave them.

Changes
-------

- Lane port budgets (``make lane-budgets`` on run 014's final database and extraction, commit a649b90). The
  ``ctl_`` and ``ub_`` budgets fall from 650 to 690 ps to 180 to 330 ps, because each lane now has its own
  register copies beside it. ``win_data``, ``wout_valid``, ``sts_idle`` and ``scan_in`` rise by 50 to 180 ps:
  these were the 27 pins worse than their budget by over 40 ps. Each input transition budget gets 20 ps of
  room for the next top layout (``TRANSITION_MARGIN_PS`` in ``scripts/lane_budgets.py``); drawn from one
  layout alone they went down to 40 ps (``rst_n``).
- Supply rails at the lane pin fronts (commit cbde04c). Run 014's worst VDD nodes (3.67%) and its VSS nodes
  over 1.5% in the channels between the lane rows all lay on one rail per front, the rail on the front's
  edge (VDD at y 98.55 and 103.95 um, VSS at y 211.14 um). The M5 straps ended on that rail, so it had no
  via stack along the front, although the register copies outside the front hang on it. The straps now
  clear 2.97 um and the cells 3.24 um. A trial of the grid stage on run 014's scan database put 81 via
  stacks on each of those VDD rails (41 and 61 before) and 40 on the VSS rail (20).
- Clock branch buffers (commit 95acdd4). Every lane branch and every branch to a lagging register leaf
  started with a buffer on the root. About 50 BUFx12 (some 21 uW each in run 014's sign-off power) then
  stood in one patch of the channel along the router, run 014's other hot spot (VDD 3.51%, VSS 1.74%). Each
  branch buffer now stands in the middle of its 100 um step.
- One more M5 pair down the channel along the router (commit b8c8645), half a pitch from the regular pairs.
  A supply drop probe (the method of ``flow/svu_cluster/ir_probe.tcl`` with run 014's sign-off instance
  powers and bumps; an estimate, not sign-off's figure) on the clock tree stage read 6.63% worst and 6.15%
  in that channel on run 014's layout, 4.69% there with the new clock tree alone, and 2.23% worst with the
  new grid and tree together (0.95% between the lane rows). On run 014, sign-off read 0.56 times the probe.
- Slew on extracted wires (commit 2372b3f). The ECO's slew step now runs before repair_design, while every
  net is timed on its extracted wires, and its first round judges a wire by its routed length. In run 014
  repair_design mended the feeds to the ``u_lane6`` and ``u_lane7`` copies on the placement estimate,
  which takes them straight across ``u_lane5`` (about 110 um). The router takes them round it (220 to
  285 um), and both rounds left the same 24 pins over the limit. A trial of the round on run 014's routed
  database, stopped after legalization, split all 35 slew misses and 14 lane inputs over their new
  budgets; the halfway buffers of those feeds were legalized into the channel between ``u_lane4`` and
  ``u_lane5``, on the route.

Lane
----

The lane built in 1,006 s. Its stage reports and views equal those of a build of the same lane in the
working build folder at 4 threads. Its sign-off run in the chain (``signoff run signoff/svu_lane.toml -j
3``) ended SIGNOFF FAIL with 28 checks passed and one failed: record, since the committed figures were still
the old lane's (setup 0.0575 ns against a recorded 0.0108 ns). A run with ``--record`` on the identical
lane of the working build folder ended SIGNOFF PASS (28 passed; commit 9342709): setup +57.5 ps at SS,
hold +10.6 ps, IR drop 0.31%, 32.75 mW, 23,430 cells synthesized, die 9,068.6 um2. Excerpt:
``excerpts/015_svu_lane_signoff.txt``. A last run on the clean checkout's own lane build with the recorded
figures (``-j 8``, 29 passed, record among them) ended SIGNOFF PASS
(``excerpts/015_svu_lane_signoff_rerun.txt``); the top's levels check reads its report.

Top: clock tree, global route and detailed route
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage, run 015 (clean checkout of b8c8645)
     - setup at SS
     - hold at FF
   * - clock tree (placement estimate)
     - +15.2 ps
     - +4.1 ps
   * - global route, first route before repair
     - -123.1 ps
     - -37.5 ps
   * - after the first repair round and a full route
     - -113.2 ps
     - -20.5 ps
   * - after the second round and a full route (0 overflow, 36,727 cells, 837 s)
     - -32.5 ps (TNS -95.9 ps)
     - -34.8 ps (TNS -126.9 ps)
   * - detailed route, extracted (0 markers, 2,213 s)
     - +12.1 ps
     - -32.9 ps (SS -11.4 ps), 20 slew pins, 2 lane inputs over budget
   * - first ECO round, extracted (250 cells, 0 markers, 2,219 s)
     - +12.8 ps
     - +1.7 ps (SS +7.0 ps), 1 lane input over budget
   * - second ECO round, by hand with commit 0b248a5 (129 cells, 0 markers, 2,051 s), extracted
     - +24.7 ps
     - -9.6 ps (TNS -16.9 ps), no slew pin and no lane input over budget
   * - threshold swap on the first round's database (1 cell), on that database's extracted wires
     - +12.8 ps
     - +1.7 ps (SS +7.0 ps), no slew pin and no lane input over budget

The worst hold paths at global route run between ``u_ustore/ub_data`` copies on the scan path. The first ECO
round's slew step split 17 wires and sized up one driver on the extracted wires. Its halfway buffers on
the ``u_lane6`` and ``u_lane7`` feeds took those feeds from 320 to 450 ps to under the limit. repair_design
then added 127 buffers on 140 nets, hold repair 73 buffers, and the skew step 14 port leaf delay buffers.
After the round, one lane input was over its transition budget (``u_lane2/ub_valid``, 77.7 ps against
70 ps), and no other pin was over a slew limit.

The chain's second round stopped at repair_design on EST-0104 (inconsistent parasitics state). It first
looked like the clock edit of an input port leaf fed a level higher, which the round did not count as a
clock edit (fixed in commit 2a959e4), but the round run by hand with that fix stopped the same way: the
slew step's one ``replace_cell`` had left the estimator inconsistent. Commit 0b248a5 estimates the wires
again and reads the extracted wires over them after the slew step changes a cell. In the first round the
same step's ``insert_buffer`` calls had come after its only ``replace_cell``. The round was then run by
hand with that script on the first round's database (14 threads). Its slew step sized up the driver of
``u_lane2/ub_valid``, repair_design mended 59 pins within its 30 ps margin, and hold repair added 64
buffers. After its full route the extracted layout read +24.7 ps of setup but -9.6 ps of hold at FF, from
the ``stat_ready`` port into ``u_status/u_edge`` (three such endpoints, and one ``u_st_if`` entry at
-1.2 ps). The port budgets count from the mean register clock arrival, which the round's edits moved.

Only one item of the first round's layout was open: ``u_lane2/ub_valid``, driven by ``wire12942``
(BUFx2, RVT) at 77.7 ps. The new stage ``8_eco_vt`` swaps such a driver to the LVT flavour of the same
cell, which has the same layout, and judges it on the input's extracted wires. It was run by hand on the
first round's database with the extraction that the second round had made of it (``eco2_before.spef``;
the make rule extracts its own, ``eco_vt_before.spef``, from the same database). The pin came within its
budget, and setup, hold and the slew count were otherwise unchanged. ``make svu_cluster-final
svu_cluster-handoff SVU_CLUSTER_FINAL_SOURCE=8_eco_vt`` then made the final database, the GDS and the
hand-off views (141 s): setup +12.8 ps at SS, hold +1.7 ps at FF, 36,958 cells and 77,386 fill cells.

Layout pictures: ``doc/images/svu_cluster_routed_015.png`` (the routed top), ``doc/images/
svu_cluster_congestion_015.png`` (the congestion map of its global route) and
``doc/images/svu_lane_routed_015.png`` (the routed lane, from its final DEF with
``flow/svu_lane/place_picture.py``).

Sign-off and checks
-------------------

The top's whole sign-off run was made on this build in the clean checkout (``signoff run
signoff/svu_cluster.toml -j 12 --record``, 1,144 s). Excerpt: ``excerpts/015_svu_cluster_signoff.txt``. It
ended SIGNOFF FAIL (25 passed; failed electrical and levels; open ir and lvs). Setup was +15.2 ps at SS and
hold +1.7 ps at FF, with 273.9 mW:

- electrical fails only because its open item was still listed: no pin is over a slew or capacitance limit,
  and no lane input over its transition budget. The item is removed here. A run of electrical, ir and lvs
  with the open items as committed after this run (``--only electrical,ir,lvs -j 3`` with its own output
  folder; excerpt ``excerpts/015_svu_cluster_partial.txt``) ended SIGNOFF PARTIAL with electrical passing
  13 of 13 items and ir and lvs open under their rows.
- levels fails because it reads the lane's sign-off report in the same build, which was the chain's run
  that failed only the record item.
- ir is open: VDD 1.67% (11.7 mV) at ``clkbuf_leaf_274_clk_regs_branch_1`` (205.0, 142.8 um) against 1.5%,
  VSS within the limit. The rails at the lane pin fronts are no longer among the worst nodes. The worst
  spot is where the probe put it, among the first buffers of the clock branches in the channel along the
  router; sign-off read 0.75 times the probe there. Spreading or sharing those buffers was not tried.
- lvs stays open on the wells item, which the command cannot take (1,384 n-wells, as in run 014, with
  signoff 1.6d).
- drc passes (3 of 3 items; the deck ran on 267 of the die's 1,333 windows), as do slack, routing, equiv,
  rtl, gatesim, mutants and the rest. The figures were recorded (``runs/signoff.csv``).

A last whole run on the same build from the working tree after this run (``signoff run
signoff/svu_cluster.toml -j 14``: the open items as committed, the top's and lane's figures recorded, and
the lane's report from its last run above) ended SIGNOFF OPEN: 28 checks passed, ir and lvs open under
their rows, record and levels passing. Excerpt: ``excerpts/015_svu_cluster_signoff_rerun.txt``.

``make flat-timing`` on this build (574 s; excerpt ``excerpts/015_flat_timing.txt``): func at SS passes,
setup +13.0 ps and hold +7.0 ps; at FF setup passes (+194.8 ps) but hold fails by 6.3 ps on one endpoint,
``u_pass_seq/ctl_side[6]`` (``u_lane6``'s copy) into ``u_lane6/u_ctrl/side``, in func and shift. The top's
own run, which times the lane through its view, passes hold at FF (worst +1.7 ps, elsewhere), so that path
reads worse flat than through the view. The lane alone reads +57.5 ps
setup and +22.3 ps hold at SS. The port budget comparison finds 28 of 1,232 pins outside: 27 worse than
their budget by over 40 ps (20 ``wout_data`` pins and ``sts_done`` of ``u_lane6``, 3 ``wout_data`` pins
of ``u_lane4``, and ``ctl_op``, ``ctl_t0`` and ``ub_valid`` of ``u_lane2``) and one better by 255 ps that
the budget file does not explain (``u_lane6/ctl_side``). This top's contexts moved from run 014's, from
which the budgets came.

The other steps of ``scripts/signoff_all.sh`` on this build: the floorplan checks of both levels, the
four-state reset simulation and the exchange latency passed in the chain; the scan shift simulation (lane
and top), the SLVT share (0 of 36,962 top cells, 0 in the lane) and ``make analysis`` (5 of 5 analyses)
passed when run one by one. ``make handoff`` failed once, because ``doc/router_pin_order.csv`` was still
the pin order of the top before run 013's new height (y 154.320 against 154.860 um); it is now this
build's, and ``make handoff`` and ``make handoff-check`` then passed (10 checks), with
``doc/handoff_manifest.rst`` written from this build.

Not run
-------

The budgets were not drawn again from this top, and the lane and the top were not built again on them. No
fix for the remaining IR drop or the flat hold miss at FF was tried, and no third ECO round was run.
``doc/analysis.rst`` was not rewritten with this build's figures. No ``make signoff`` ran the whole chain
unbroken, and the release was not made.
