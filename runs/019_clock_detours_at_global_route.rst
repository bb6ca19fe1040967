Reset copies beside the lanes, budgets from run 018, and clock detours at global route
=====================================================================================

This run was to close the top on three changes. Each lane's copies of the ``ctl_`` and ``ub_valid`` feed
registers now take their reset from that lane's own reset register (commit ab567ec, review row 32). A later
ECO round sends its layout on only when it scores better than its input (commit d97100a, review row 33).
The lane port budgets were drawn from run 018's routed top (commit 3deaba9). ``make signoff`` ran from a
fresh clone of commit 3deaba9 in an empty build folder (``/var/cache/run19``, ``NUM_THREADS=10``). It was
stopped by hand during the top's global route stage, about 50 minutes into the top's build, so no routed top,
top sign-off run or flat timing came from it.

Lane
----

The lane was built against the new budgets and signed off in the chain (``runs/excerpts/019_global_route.txt``):

.. code-block:: text

   PASS lane_build (851 s)
   PASS lane_signoff (723 s)
   SIGNOFF PASS svu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
   * - Setup at SS
     - +61.4 ps
     - +64.4 ps
   * - Hold, worst mode and corner
     - +8.2 ps
     - +8.3 ps (shift, FF)
   * - Cells synthesized
     - 23,430
     - 23,430
   * - Cells placed and routed
     - 25,856
     - 25,779
   * - IR drop
     - 0.37%
     - 0.31%
   * - Power
     - 32.78 mW
     - 32.77 mW

The mutants item of that run is the one before the lane testbench (commit 6cc6603), so it still lists
survivors 5 and 106 (``runs/019_lane_mutants.rst``).

Top
---

Synthesis kept the 656 feed register bits and gave 21,050 own cells (run 018: 20,916), since each copy now
has a reset gate of its own. Placement read +5.2 ps of setup at SS (run 018: -46.0 ps) and the clock tree
stage +7.1 ps of setup and +4.1 ps of hold at FF on the placement estimate, with 33,636 cells.

The first global route then read -435.3 ps of setup at SS and -203.2 ps of hold at FF (run 018: -109.1 ps
and -13.7 ps). Setup repair took setup to -19.9 ps, but hold repair found 3,428 endpoints down to -223.3 ps
and was still working on them 25 minutes later, when the run was stopped.

Cause
-----

The worst hold paths all captured under ``clkbuf_2_0_0_clk_regs`` or ``clkbuf_2_1_0_clk_regs``, a quarter of
the register tree. The net that feeds both, ``clknet_1_0_1_clk_regs``, had a bounding box of 122 um but was
routed 371 um, from the channel east of ``u_lane5`` up and round ``u_lane5`` and back along the channel
between the lane rows. On M4 and M5, at about 20 ohm/um, that wire took 248 ps through one buffer stage at
FF, against about 25 ps for a direct route. Three more clock nets had the same detour round ``u_lane1`` or
``u_lane5``: ``u_lane4_clock_1_net``, ``u_lane0_clock_1_net`` and ``clkbuf_leaf_271_clk_regs_branch_1_net``
(71 to 80 um of bounding box, 352 to 372 um routed).

Each of the four avoids the same place, the corner where the channel east of ``u_lane5`` meets the channel
between the lane rows, through which the hub's wires to the west lanes turn. With every signal net held out
of the router, the same tree routed the four nets in 72 to 124 um, so the corner has no blockage. The signal
nets' demand fills it, and the router gives a clock net no precedence. Run 018 passed the same corner with
no clock net over 144 um.

Trials on the clock tree database
---------------------------------

Each trial ran the stage's first global route on run 019's ``6_cts.odb`` with the stage's layers and
adjustments, and no repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Hold at FF
     - Longest clock routes
   * - as the stage routes
     - -435.3 ps
     - -203.2 ps
     - 362 to 385 um, four nets
   * - no non-default rule on any clock net
     - -302.4 ps
     - -216.9 ps
     - 369 to 418 um, five nets
   * - no tracks held back on M4 to M6 in the channels between the lane rows
     - -586.3 ps
     - -208.6 ps
     - 370 and 395 um
   * - clock nets on M6 and M7 only
     - -732.6 ps
     - -180.4 ps
     - 363 to 474 um, other nets
   * - clock nets alone, signal nets held
     - not timed
     - not timed
     - the four nets 72 to 124 um

The last trial was meant to route the signal nets next, around the clock routes, with the router's
incremental mode. The router crashed there (signal 11 in its handling of a changed net that it had not
routed before), so a route with clock precedence has not been made. Two more trials changed nothing: the router's
critical-net option (10%), and an incremental route again of the four clock nets together with the 783
signal nets that have a guide in the corner.

Across channel A just west of the corner (x 185 to 200 um), 214 signal nets have horizontal guides: 97 from
``u_xbar``, 39 lane ``wout_data`` bits, 33 from ``u_ustore``, 17 from ``u_pass_seq``, 22 that join only
repeaters and 6 more. Which of them a floorplan or placement change could take elsewhere within the 12 um
channels has not been worked out.

A last trial widened channel A, between the south and middle lane rows, by 3 um (to 14.85 um) and ran the
flow from the floorplan through the global route stage on run 019's lane and synthesis. No clock net was
routed over twice its bounding box plus 100 um, and the first global route read -54.1 ps of setup at SS and
-10.2 ps of hold at FF (run 018: -109.1 and -13.7 ps). That confirms the corner's capacity as the cause,
but the requirements hold every channel between lanes to 12 um, so the trial's floorplan is not kept.

Change
------

The global route stage now stops when a clock net's route runs over twice its bounding box plus 100 um,
after the first route and after each route that follows repair, and writes the nets to
``reports/clock_detours_*.rpt`` (``flow/svu_cluster/clock_routes.tcl``). On run 019's tree it stopped after
the first route with the four nets above. On run 018's global route database the same check found none, the
longest being 144 um for 59 um of bounding box. The check does not mend a detour. It only keeps a run from
spending hours repairing the skew of one wire.

What failed or was not checked
------------------------------

- No top was routed with the reset change, the ECO round selection or the new budgets, so review rows 32 to
  34, the top's slack and electrical items, flat timing and the budget comparison stay open on run 018's
  figures.
- No fix within the 12 um channels was tried: less signal demand at that corner, or clock nets routed and
  fixed ahead of the signal nets.
- The longest-route lists from ``report_wire_length`` leave out the clock nets whose names need escapes. The
  stage's own check reads every clock net.
