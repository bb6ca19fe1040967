Clock nets routed first at global route, and make signoff
=========================================================

The machine had been replaced, so every build result was gone. A fresh clone of commit 8090e6e was made in
``/var/cache/run21`` with an empty build folder. ``make -j3 svu_lane-final svu_lane-abstract
svu_cluster-synth`` (``NUM_THREADS=10``) built the lane to GDS with its views and synthesized the top; then
``make signoff`` (``NUM_THREADS=10``, ``SIGNOFF_JOBS`` and ``LANE_SIGNOFF_JOBS`` at their defaults of 8 and
4) ran in the same folder, where the lane's stages and the top's synthesis were current and were not made
again. Every later step ran in that one invocation. The global route stage is the first with the clock nets
routed ahead of the signal nets (``route_clocks_first``, commits 0e9e7ad, 9fa4aad and 8090e6e; trials in
``runs/020_clock_first_global_route.rst``).

Lane
----

The lane's inputs are run 019's, and its build and whole sign-off run in the chain gave run 019's figures:
SIGNOFF PASS, setup +64.4 ps at SS, hold +8.3 ps (shift, FF), 23,430 cells synthesized, 25,779 placed,
die 9,068.6 um2, IR drop 0.31%, 32.77 mW, bench_ls2_gate_cycles 2,085 and bench_pass_cycles 2,080.

Top to global route
-------------------

Placement (+5.2 ps of setup at SS) and the clock tree stage (+7.1 ps setup, +4.1 ps hold at FF, 33,636
cells, 2,825 clock buffers) equal run 019's. The global route stage
(``runs/excerpts/021_global_route.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Clock nets routed again first
     - Setup at SS
     - Hold at FF
   * - first route
     - 4, with 1,595 signal nets
     - -186.0 ps
     - -12.1 ps
   * - repair_design on the placement estimate (170 buffers), then a full route
     - 3, with 1,597 signal nets
     - -102.5 ps
     -
   * - setup repair (-32.9 ps on its estimate), hold repair (3,105 buffers), full route
     - 4, with 1,639 signal nets
     - -25.7 ps
     - -1.2 ps
   * - setup repair (-23.2 ps), hold repair (320 buffers), full route
     - 4, with 1,825 signal nets
     - -329.9 ps
     - -2.4 ps

After every route the check found no clock net over twice its bounding box plus 100 um, the router left
no overflow, and the stage ran 52 minutes (run 018's: 12). Hold at FF, which run 019's first route had put
at -203.2 ps on 3,428 endpoints, was -2.4 ps at the end of the stage, so the clock side of review row 34
is mended on this tree.

The signal side is not. The stage's last route is followed by no repair, and in it 19 signal nets ran over
twice their bounding box plus 100 um (340 to 530 um of guide for 49 to 164 um of bounding box): seven
``wout_data`` and three ``win_data`` nets of ``u_lane0``, the scan link into ``u_lane3``'s chain, and
repeater nets of ``u_pass_seq`` and ``u_ustore``. They are the signal nets that the pass after the clock
nets could not bring through the corner south of ``u_lane5`` again. The worst path, ``u_xbar/win_data[19]``
into ``u_lane0``, spent 714.7 ps in one repeater's wire. The route after the previous repair round had
read -25.7 ps with the same passes, so which nets lose the corner changes from route to route.

Two sessions on a copy of the stage's database show what repair after the last route could do
(``runs/excerpts/021_global_route.txt``): setup repair alone took -329.9 ps to -170.1 ps; repair_design
then stopped on DPL-0036 (its own legalizer, as in run 020) but left its buffers in, after which setup
repair read +25.8 ps and hold repair +10.0 ps at FF. The stage does not do this, because the buffers of
the stopped repair_design are not legal.

Detailed route took 45 minutes and left 0 markers.

Timing ECO
----------

The first round read -350.7 ps of setup at SS, -7.6 ps of hold at FF and 164 slew pins on the extracted
wires before its edits. Its slew step sized 15 drivers and split 146 wires, among them the detoured nets
above at half their route; setup and hold repair followed (713 cells changed, 220 hold buffers). On its own
extracted wires it read -59.7 ps of setup at SS, +2.3 ps of hold at FF, +13.2 ps at SS, 50 slew pins and
8 lane inputs over their budgets, with 0 router markers, and was sent on. Its two worst paths are detoured
nets: ``u_xbar/win_data[19]`` into ``u_lane0`` (-59.7 ps, 293.1 ps in one wire) and a ``u_ustore``
broadcast net into the copy ``ub_data[409]`` (-56.2 ps); the third is at -3.2 ps.

The second round started from the first round's layout. Its slew step sized 32 drivers and split 36
wires (1 lane input over its budget left on its estimate), and repair changed 130 cells. It then routed
every net afresh, resistance-aware as the ECO does in a later round, with no clock net far round, and 0
markers after detailed route. On its own extracted wires it read +4.3 ps of setup at SS, +2.4 ps of hold
at FF and +16.9 ps at SS, but 32 slew pins and 2 lane inputs over their budgets. Its score (-160.0 against
-309.7 for its input) sent it on. The threshold swap stage made 24 drivers LVT and left setup and hold as
they were, with 30 slew pins and the 2 lane inputs (``u_lane0/ctl_side`` at 123.7 ps against 80 ps,
``u_lane3/ctl_hold`` at 77.7 ps against 70 ps); it wrote its database with the misses printed, as it does.

The worst slew pins are crossbar registers ``u_xbar/word_data[177]`` to ``[183]``, 994 to 1,199 ps,
whose nets ``u_lane5`` drives straight from its ``wout_data`` pins. The round's fresh route took these nets
far longer than the round timed them on its estimate, and neither the slew step (which sizes or splits from
the driver side, and leaves a net that a lane drives) nor the swap stage can mend a net whose driver is a
lane. Top cells at the final stage: 37,971 (77,405 fill cells).

Top sign-off run
----------------

The top's whole sign-off run in the chain (``signoff run signoff/svu_cluster.toml -j 8``, 1,971 s) ended
SIGNOFF FAIL: 23 passed; failed: routing, drc, slack and record; open: lvs and electrical
(``runs/excerpts/021_make_signoff.txt``).

- slack failed only because nothing failed under the pending row ``svu_cluster:slack`` any more: setup
  +4.5 ps at SS (func), hold +2.4 ps at FF and +16.9 ps at SS, port skew 19.2 ps. The row has been removed.
  The reset change of review row 32 took away run 018's -18.8 ps class; no path from ``rst_hub_q`` is among
  the worst.
- routing and drc: one M3 corner-to-corner spacing fault (M3.S.6) at (281.51, 119.13) um between
  ``net2599`` and ``u_st_if/_05948_``, in the second ECO round's layout, whose detailed route had reported
  0 markers. No ECO was run on it. Both items are now pending rows.
- record: cell area, setup slack and wire length differ from ``runs/signoff.csv``, which still holds run
  018's figures; no run with ``--record`` was made on this build.
- electrical: 30 slew pins at SS (above). lvs: the wells tool row, 1,384 again with signoff 1.6d.
- Passed, among others: ir (1.4964%), clocks, constrained, sdc, equiv, rtl, gatesim, bench, coverage,
  mutants (survivors 7, 27 and 97, as recorded in ``runs/019_top_mutants.rst``), power (272.4 mW with the
  lanes) and goals.

The pending list was brought to this run after it (slack removed, routing and drc added, electrical and
lvs restated). No whole run was made with the new list.

The chain
---------

``make signoff`` ended with 13 steps passed and 2 failed (``runs/excerpts/021_make_signoff.txt``): the
top's sign-off run (above) and flat timing.

.. code-block:: text

   PASS lane_build (0 s)
   PASS lane_signoff (820 s)
   PASS cluster_build (14309 s)
   PASS power_sources (1 s)
   FAIL cluster_signoff (1971 s)
   PASS floorplan_lane (2 s)
   PASS floorplan_cluster (1 s)
   PASS scan_shift (194 s)
   PASS reset_four_state (8 s)
   PASS exchange_latency (57 s)
   PASS slvt_share (2 s)
   FAIL flat_timing (943 s)
   PASS handoff (34 s)
   PASS handoff_check (6 s)
   PASS analysis (22 s)

Flat timing passes in all four flat sessions: func setup +4.6 ps at SS, hold +2.4 ps at FF and +16.9 ps
at SS; shift setup +407.3 ps, hold +2.4 ps at FF; the lane alone +64.4 ps and +17.3 ps. The step fails on
the lane port budget comparison: 118 of 1,232 lane pins are worse flat than against their budget by over
40 ps (run 018: 16). Every one of them has positive flat setup slack, the least 125.2 ps at
``u_lane0/win_data[19]`` (a net that went round the corner), and most are ``ctl_``, ``rst_n`` and
``ub_valid`` inputs whose budget slack is 300 to 570 ps. The budgets were drawn from run 018's top, and
run 021's top, with the reset change and the new routes, no longer matches them. They were not drawn again
in this session.

The top's hand-off package, its read-back check and the analyses were written from this build; the
release notes and manifest of release 1.0 were not changed.

What failed or was not checked
------------------------------

- The top is not signed off: 30 slew pins, 2 lane inputs over their transition budgets, one M3 spacing
  fault, and the record item against run 018's figures. No ECO was run on them.
- The lane port budgets were not drawn again from this top, and the lane was not built again against them.
- Signal nets that lose the channel corner after the global route stage's last route are not repaired
  there (review row 34). The sessions on the stage's database that show what repair could do left
  repair_design's buffers unlegalized, so their figures are an estimate of the gain, not a layout.
- No picture of the lane was made from this build; the lane's inputs and figures equal run 019's.
- The ``lvs`` wells item was tried again with signoff 1.6d in the whole run: 1,384 again.
