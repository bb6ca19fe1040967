Runs
====

One row for each run that decided something. Slack is the worst at SS in the ``func`` mode, hold at FF,
both with an ideal clock until a clock tree exists and from the sign-off command where a whole sign-off run
exists. Records are beside this file, and ``signoff.csv`` holds the figures that the last recorded sign-off
run wrote.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Decided
   * - 001
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - lane 4,400 um2 (23,254 cells), top 20,341 own cells
     - ``NUM_PE`` = 2
   * - 002
     - lane
     - detailed placement
     - -65.2
     - -3,349
     - +20.0
     - not routed
     - not routed
     - 55.2% of 9,032.6 um2
     - carry-save PE
   * - 003
     - lane
     - detailed placement
     - +86.0
     - 0
     - +19.9
     - not routed
     - not routed
     - 53.4% of 8,621.7 um2
     - LVT and RVT only, density 0.56
   * - 004
     - top
     - global route
     - +8.8
     - 0
     - +1.9 (placement)
     - 0
     - not routed
     - 427.38 x 308.88 um bounding box
     - the L floorplan
   * - 005
     - both
     - mutants
     - none
     - none
     - none
     - none
     - none
     - none
     - a LOAD latency check in the bench
   * - 006
     - lane
     - GDS, whole sign-off (SIGNOFF OPEN)
     - +79.4
     - 0
     - +5.5
     - 0
     - 0 router markers, DRC passed
     - 56.7% of 8,621.7 um2 (25,756 placed cells)
     - banks on the register tree; the top is built on this lane
   * - 007
     - lane
     - GDS, whole sign-off (every check passed)
     - +53.2
     - 0
     - +14.6
     - 0
     - 0 router markers, DRC passed
     - 56.9% of 8,621.7 um2 (25,842 placed cells)
     - budget file and a 40% slew margin
   * - 008
     - top
     - GDS and whole sign-off run (on lane run 006)
     - -22.2
     - -65.7
     - -20.6
     - 0
     - 0 router markers, DRC passed
     - 427.38 x 308.88 um bounding box, 32,339 cells
     - separate tree for the lane clock pins; repair margins too small for the extraction; IR 9.12%
   * - 009
     - both
     - lane SIGNOFF PASS; top GDS, whole sign-off run without DRC finished (on lane run 007)
     - -5.1
     - -6.4
     - -13.4
     - 0
     - 0 router markers
     - 427.38 x 308.88 um bounding box, 34,460 cells
     - wider repair margins at global route; the timing ECO breaks connectivity; grid to be redesigned
   * - 010
     - top
     - GDS and whole sign-off run (on lane run 007); timing ECO and a whole run on its layout
     - -18.4
     - -55.1
     - -18.5
     - 0
     - 0 router markers, DRC passed
     - 427.38 x 308.88 um bounding box, 34,054 cells
     - new supply grid (IR 3.63%); decoder encoding kept; the ECO meets hold but fails the routing check
   * - 011
     - both
     - ``make signoff`` once (lane SIGNOFF PASS; top GDS and whole sign-off run); timing ECO, held and with the whole design routed again, and a whole run on each layout
     - -97.7 (+0.2 after the ECO)
     - -184.2 (0 after the ECO)
     - -5.1 (+4.3 after the ECO)
     - 0
     - 0 router markers, DRC passed
     - 427.38 x 308.88 um bounding box, 34,381 cells
     - decap rows at the pin fronts (IR 1.65% and 1.88%); port hold margin; the held ECO fails the routing check (249 faults against held nets); the ECO that routes the whole design again passes setup, hold, clocks, routing and DRC (SIGNOFF OPEN) and joins the chain
   * - 012
     - both
     - both levels from an empty build folder; top GDS after two ECO rounds and its whole sign-off run; lane whole sign-off run
     - +6.4
     - 0
     - +4.0
     - 0
     - 0 router markers, DRC passed
     - 427.38 x 308.88 um bounding box, 34,921 cells
     - denser M7 and M9 straps over the lanes (IR 1.24% and 1.44%, passing); lane input slew held in the ECO; a second ECO round; SIGNOFF OPEN on 2 slew pins and the three tool items
   * - 013
     - both
     - lane to GDS and its whole sign-off run; top to the repair of global route (incremental route after repair did not end)
     - lane +10.8; top +27.6 at global route before hold repair
     - 0
     - lane +5.5; top +4.0 after the clock tree
     - 0 at the first global route; 70 markers at the notch corner in a trial that routed every net again after repair
     - lane DRC passed; top not routed
     - lane 95.148 x 95.310 um (23,434 cells); top 428.568 x 309.960 um, 20,916 own cells synthesized
     - QUAD pass (``bench_ls2_gate_cycles`` 2,085); per-lane feed copies kept and placed at the lane pins; scan shares after the lane chains; budgets and input transition budgets from run 012's routed top; lane SIGNOFF PASS; the top's route is open
   * - 014
     - top
     - top of the frozen RTL to GDS after two ECO rounds and its whole sign-off run, flat timing; ``make signoff`` from a clean checkout beside it (not ended when recorded)
     - +8.2
     - 0
     - +3.1
     - 0 (two repair rounds, each followed by a full route)
     - 0 router markers, DRC passed
     - 428.568 x 309.960 um bounding box, 36,767 cells
     - tracks held back by layer and full routes after repair in global route; top SIGNOFF FAIL on 24 slew pins of the ``u_lane6`` and ``u_lane7`` feeds and IR drop (VDD 3.67%); equiv and rtl pass on the new stitch order; flat timing passes, port budget comparison 113 of 1,232 outside
   * - 015
     - both
     - both levels from a clean checkout of b8c8645 (``make signoff``), stopped in the top's second ECO round; top finished by hand on that build from the first ECO round and a threshold swap, its whole sign-off run and the later checks
     - lane +57.5; top +12.8
     - 0
     - lane +10.6; top +1.7
     - 0 (two repair rounds, each followed by a full route)
     - 0 router markers, DRC passed
     - 428.568 x 309.960 um bounding box, 36,958 cells; lane 23,430 cells synthesized
     - budgets from run 014's routed top; M5 straps clear the pin fronts less than the cells, so the front rails keep their vias; clock branch buffers off the root and an M5 pair along the router (IR VDD 1.67%, open); the ECO's slew step on extracted wires (no slew pin); lane SIGNOFF PASS (recorded); top SIGNOFF OPEN on ir and the lvs tool row (after the first whole run failed on the stale electrical row and the lane report)
   * - 016
     - both
     - lane to GDS and its whole sign-off run; top from synthesis (commit a451e90, stopped in detailed route) and again from its clock tree stage (commit 599f560) to the first ECO round; the second round stopped (GRT-0703); final stage by hand on the first round's layout, single sign-off checks and flat timing on it
     - lane +61.4; top -6.8
     - top -6.8
     - lane +8.2; top -108.0
     - 0 (two repair rounds, each followed by a full route)
     - 0 router markers; DRC not run
     - lane 23,430 cells synthesized; top 36,922 cells after the first ECO round
     - lane views with the derates on their input checks (flat less view at FF now -0.1 to +11.6 ps for hold, against -12.0 to +5.4 ps); budgets from run 015's routed top; first clock branch buffers on the channel's VDD straps (top IR VDD 1.26%, VSS 1.50%, both within the limit); the ECO's slew step split clock branch wires and one leaf was clocked about 145 ps after its neighbours (hold -108.0 ps at FF); run again with the splits along the routes, the round ends at -26.2 ps setup and -42.8 ps hold with 27 slew pins: top open
   * - 017
     - both
     - make signoff from a fresh clone of commit b10d5b6: lane to GDS and its whole sign-off run; top from synthesis through both ECO rounds, stopped at the threshold swap stage; finished by make in the same folder at commit c95f335, with the top's whole sign-off run (recorded), the project's checks, flat timing, hand-off and analyses
     - lane +61.4; top -26.1
     - top -26.1
     - lane +8.2; top +0.2
     - 0 (two repair rounds, each followed by a full route)
     - 0 router markers; DRC passed at both levels
     - lane 23,430 cells synthesized; top 36,555 cells after both ECO rounds
     - clock branches along the channels, lagging leaves sharing branches (hold class of run 016 gone, hold met); ECO's second round in the chain; top SIGNOFF FAIL on port skew (48.2 ps against 44.45 ps), open on setup (rst_hub_q, the skew step against hold repair), 12 slew pins and the lvs tool row: top open
   * - 018
     - both
     - make signoff from a fresh clone of commit 4cc0c0f, every step in one invocation: lane to GDS and its whole sign-off run; top from synthesis through both ECO rounds, the threshold swap and GDS, its whole sign-off run, the project's checks, flat timing, hand-off and analyses; the top's whole run again with the open items brought to the run (recorded), and flat timing and analyses again at commit 284e110
     - lane +61.4; top -18.8
     - top -18.8
     - lane +8.2; top -3.4
     - 0 (two repair rounds, each followed by a full route)
     - 0 router markers; DRC passed at both levels
     - lane 23,430 cells synthesized; top 36,428 cells after both ECO rounds
     - setup repair ahead of the ECO's skew edits (no leaf moved, no hold buffer on rst_hub_q's output), port skew bound (port skew 16.1 ps, passed); the far lane copies' reset from rst_hub_q misses by 18.8 ps (an RTL cause), the second ECO round's fresh route left hold -3.4 ps and 7 slew pins: top open
   * - 019
     - both
     - make signoff from a fresh clone of commit 3deaba9, stopped by hand in the top's global route stage; lane to GDS and its whole sign-off run; top through the clock tree and the first global route; global route trials on the clock tree database
     - lane +64.4; top -435.3 at the first global route (+7.1 at the clock tree)
     - not read
     - lane +8.3; top -203.2 at the first global route (+4.1 at the clock tree)
     - 0
     - lane: DRC passed
     - lane 23,430 cells synthesized; top 21,050 own cells, 33,636 after the clock tree
     - the router sent four clock nets round u_lane1 or u_lane5, past the channel corner south of u_lane5 that the signal nets fill, which clocked a quarter of the register tree about 200 ps late at FF; the global route stage now stops on such a net; lane signed off against budgets from run 018's top
   * - 020
     - top
     - global route trials on run 019's clock tree database; one start of the global route stage at commit 9fa4aad, which crashed
     - -186.0 at the first global route with the clock nets routed first (-435.3 without)
     - not read
     - -12.1 at the first global route with the clock nets routed first (-203.2 without)
     - not read
     - not routed
     - top 33,636 cells after the clock tree
     - clock nets routed ahead of the signal nets in three incremental passes (the four nets 72 to 124 um); repair_design on the global route estimate after them stopped on DPL-0036 (also on a plain first route), and repair on the global route estimate after a placement-mode repair_design crashed the router, so a full route now follows that repair_design; trial logs lost with the machine
   * - 021
     - both
     - make signoff from a fresh clone of commit 8090e6e (the lane and the top's synthesis made first in the same folder), every later step in one invocation: lane to GDS and its whole sign-off run; top through global route with the clock nets routed first, detailed route, both ECO rounds, the threshold swap and GDS, its whole sign-off run, the project's checks, flat timing, hand-off and analyses
     - lane +64.4; top +4.5; flat +4.6
     - top 0.0
     - lane +8.3; top +2.4; flat +2.4
     - 0 (no clock net far round after any route; 19 signal nets round the corner after the last one)
     - 0 router markers; lane DRC passed; top one M3 corner-spacing fault (M3.S.6)
     - lane 23,430 cells synthesized; top 21,050 own cells, 37,975 after both ECO rounds
     - clock nets routed ahead of the signal nets mended run 019's clock detours (hold -2.4 ps at FF after global route); top setup and hold met, flat timing met; top open on 30 slew pins on lane-driven nets after the second ECO round's fresh route, one M3 spacing fault and the record; 118 lane pins outside budgets drawn from run 018's top
   * - 022
     - top
     - the wire ECO stage on run 021's routed top (make signoff in run 021's folder at commit b6e7758, which made that stage and what follows it again), the top's whole sign-off run with ``--record``, the project's checks and flat timing
     - top +11.4; flat +12.8
     - top 0.0
     - top +3.3; flat +3.3
     - not routed globally again (75 changed nets routed incrementally)
     - 0 router markers; top DRC and routing passed
     - top 38,019 placed cells (44 repeaters and one driver sized by the stage)
     - the wire ECO mended run 021's 30 slew pins and 2 lane inputs over budget; 4 other pins came out over the limit after its route of every net again (top SIGNOFF OPEN on electrical and the lvs tool row); the stage now also takes pins within 40 ps of the limit
   * - 023
     - lane
     - lane port budgets drawn from run 022's routed top with 30 ps of room, and the lane alone built against them and through its whole sign-off run (in a separate clone)
     - lane +32.6
     - lane 0.0
     - lane +14.6
     - none
     - lane DRC passed
     - lane 23,430 cells synthesized, 25,826 placed
     - every lane check passed but record (run 022's lane figures in ``runs/signoff.csv``); the budgets are the next chain's; no top built on this lane yet
   * - 024
     - both
     - make signoff from a fresh clone of commit abf8b8a, lost with its machine during the top's detailed route
     - lane +32.6; top -111.3 at global route
     - not kept
     - lane +14.6; top +2.2 at global route
     - 0
     - not read
     - top 37,470 cells after global route
     - none; the figures are those of run 025, which repeated it
   * - 025
     - both
     - make signoff from a fresh clone of commit 2fc1d01, stopped by hand after the timing ECO's first round; flat timing of its first route and of that round with ``make flat-timing-routed``; lane port budgets with a hold side drawn from that round (record ``025_hold_budgets.rst``)
     - lane +32.6; top -111.3 at global route, -145.1 on the extracted first route, -633.6 after the first round
     - top -453.4 at detailed route
     - lane +14.6; top +2.2 at global route, -10.4 on the extracted first route, -16.6 after the first round
     - 0
     - 0 router markers after detailed route and after the round
     - top 37,470 cells after global route, 38,266 after the round
     - the port comparison fails on budgets with 0 ps minimums (1,072 of 1,232 pins outside, hold at SS and FF); budgets with a hold side from the first round (-60 to +20 ps) pass it on that top with run 025's lane
   * - 026
     - lane
     - make signoff from a fresh clone of commit 3526067 with the new budget file (commit b0768f9), stopped at the session's end after the top's global route
     - lane +13.8; top +10.4 at global route
     - lane 0.0; top 0.0 at global route
     - lane +0.6; top -6.1 at global route (inside ``u_ustore``)
     - 0
     - lane DRC passed
     - lane 23,430 cells synthesized, 25,855 placed
     - the lane against budgets with a hold side: SIGNOFF PASS; no top built on it yet
   * - 027
     - both
     - make signoff carried on in run 026's build at commit 4376eb9 from the top's detailed route; after the wire ECO (-6.3 ps) the new setup threshold swap stage (commit cd59de6), the final database, the top's whole sign-off run (twice: the first failed only on the stale electrical pending row), flat timing and the project's own checks by hand (record ``027_top_on_hold_budget_lane.rst``)
     - lane +13.8; top +13.8 (sign-off), -11.6 after the first ECO round, -6.3 after the wire ECO
     - top 0.0
     - lane +0.6; top +2.1
     - 0
     - top DRC passed; 0 router markers after every route
     - top 38,023 cells after the last stage
     - the top on a lane built against budgets with a hold side: SIGNOFF OPEN, only the lvs tool row open; flat timing met; port comparison 1,230 of 1,232 pins within 40 ps or explained, 2 ``sts_done`` pins outside
   * - 028
     - both
     - budgets drawn from run 027's final top (commit d768e6d); make signoff from a fresh clone whose build began as a copy of run 027's, stopped and started again at commit 2de4fd1 after the lane's sign-off failed on hold in shift, the top's whole sign-off run and the project's own checks in the chain; flat timing of the first route with ``make flat-timing-routed`` (record ``028_budgets_from_final_top.rst``)
     - lane +57.0 (sign-off); top -86.9 at global route, -80.7 on the extracted first route, +13.8 after the first ECO round, +15.4 at sign-off
     - top -232.6 at global route, 0.0 after the first round
     - lane +14.0; top +2.1 at global route, -9.2 on the extracted first route, -10.1 after the first round, -8.7 at sign-off (1 endpoint)
     - 0
     - lane and top DRC passed; 0 router markers after every top route
     - lane 26,100 cells; top 38,268 after the last stage
     - the lane against the budgets from a finished top: SIGNOFF PASS once its hold repair meets the shift mode; the top on it: SIGNOFF FAIL (one hold endpoint at -8.7 ps at FF, one slew pin, the lvs tool row); port comparison on its final database: 1,230 of 1,232 pins within 40 ps or explained, every setup check among them
   * - 029
     - top
     - the hold and slew ECO stage (commit 6c4fc77) on run 028's setup threshold swap database, in a fresh clone whose build began as a copy of run 028's; then make signoff at commit 704167f, which made the final database, both whole sign-off runs, flat timing and the project's own checks (record ``029_hold_eco.rst``)
     - lane +57.0; top +14.5 (sign-off), +15.4 before the stage
     - top 0.0
     - lane +14.0; top +3.5 (sign-off), -8.7 before the stage
     - 0
     - lane and top DRC passed; 0 router markers after the stage's route
     - top 38,287 cells after the last stage
     - the top on run 028's lane: SIGNOFF OPEN, only the lvs tool row open; flat timing met; port comparison 1,230 of 1,232 pins within 40 ps or explained, 2 hold pins on ``u_pass_seq`` control feeds outside
