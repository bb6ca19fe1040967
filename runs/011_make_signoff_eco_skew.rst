make signoff, pin-front decap rows and a clock-skew ECO
=======================================================

The build folder started empty, so every level was built again from committed files. The lane was built
first by ``make svu_lane-abstract NUM_THREADS=8`` at commit c87953c (its inputs are the same at every commit
of this record). The top's stages up to placement were built by two starts of ``make signoff`` that
were stopped (below) and by ``make svu_cluster-gpl`` and ``svu_cluster-place`` in the same checkout while
the fixes were made; a stage is built again when its inputs' content changes, so what the last start found
current had been built from the content of commit 3a6b2da. That start, ``make signoff`` at commit 3a6b2da
with ``NUM_THREADS=10`` and ``SIGNOFF_JOBS=8``, found the lane current, ran the lane's whole sign-off run
beside the top's build, built the top from the clock tree to GDS, signed it off and ran the project's
checks. The timing ECO ran on a copy of that routed top at commit 8a77dcb, at 6 threads.

Flow changes of this run
------------------------

Run 010 had put every node over 15 mV of drop in the rows between a lane's halo and the end of the M5
clearing in front of its pins, and had lost 24 ps of input-port hold between the global-route estimate and
sign-off.

- ``pdn.tcl`` marks those rows (the clearing, row by row between the tap cells) with placement
  blockages, and ``gpl.tcl`` replaces them by fixed decap cells once global placement is done: 1,500 cells
  in 72 row stretches. Three tries failed on the way there. In the first start of ``make signoff`` the
  placer diverged with the blockages in place (GPL-0305, the blockages overlap the crossbar and status
  edge regions). In the second, blockages over the tap cells failed the legalizer's row check (DPL-0004).
  With the blockages laid between the taps, ``make svu_cluster-place`` failed again, because the legalizer
  left region cells on them (DPL-0004). The starts were stopped and their stages built again.
- ``grt.tcl`` repairs hold with the minimum input delays of the data and scan input ports lowered by 20 ps,
  in that session only.
- ``scripts/signoff_all.sh`` runs the lane's sign-off beside the top's build.

``make signoff``
----------------

``runs/excerpts/011_make_signoff.txt``: 10 steps passed and 2 failed. The lane signed off again (SIGNOFF
PASS, 893 s at 4 jobs). The top took 63 minutes from the clock tree to GDS, 42 of them in detailed route (no
marker; violations 13,231, 2,111, 1,372, 46, 17, 9 and none). Its sign-off run failed, and so did flat
timing. The floorplan checks, the scan shift simulation on both routed layouts, the four-state reset
simulation, the exchange latency and the SLVT share passed.

.. image:: ../doc/images/svu_cluster_routed_011.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run 010
     - Run 011
   * - global route, setup at SS after repair (estimate)
     - -17.4 ps
     - -62.3 ps
   * - global route, hold at FF after repair (estimate)
     - +6.1 ps
     - +8.5 ps
   * - sign-off setup at SS
     - -18.4 ps (5 endpoints)
     - -97.7 ps (4 endpoints), output st_valid -18.9 ps
   * - sign-off hold at FF
     - -18.5 ps (132 endpoints)
     - -5.1 ps (9 endpoints)
   * - sign-off slew over 320 ps at SS
     - 13 pins
     - 11 pins
   * - IR drop, VDD / VSS
     - 3.63% / 1.96%
     - 1.65% / 1.88%
   * - standard cells
     - 34,054
     - 34,381

The top's whole run (``runs/excerpts/011_svu_cluster_signoff_route.txt``):

.. code-block:: text

   SIGNOFF FAIL svu_cluster (not signed off): 22 passed; failed: clocks, record; open: equiv, rtl, ir, lvs, slack, electrical

DRC (267 windows), routing, levels, power, gatesim and mutants passed. ``rtl`` did not report the five
``u_status`` registers of run 010, only the 16 lane ``scan_in`` pins of the tool limit. ``record``
failed because ``runs/signoff.csv`` held run 010's figures.

A second whole run on the same layout, with ``--record`` at commit 960f5a7 (whose open items are run 011's),
wrote ``runs/signoff.csv`` and ended ``SIGNOFF OPEN svu_cluster (not signed off): 22 passed; open: equiv,
rtl, ir, lvs, slack, clocks, electrical``: every failure stands under an open item
(``runs/excerpts/011_svu_cluster_signoff_record.txt``). Its rtl check left the five ``u_status`` registers
undecided again, so that proof does not repeat from run to run on one netlist. ``clocks`` failed on port skew: four
``u_st_if/st_data`` registers are clocked 120 ps before the register mean at SS (limit 44.45 ps). Their
leaf has a branch of its own from the tree's trim (``cts.tcl``), whose third and last round gave four
lagging leaves branches and had no round after it to check them (``6_cts.log``).

IR drop
-------

In ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` of that run, no cell of the top is over 10.5 mV. The nodes
over it are the lanes' own, where the check applies each lane's 32.68 mW at one node near the lane's
centre: VDD 9.8 to 11.6 mV (worst ``u_lane6`` at 47.49, 261.72 um), VSS 9.1 to 13.1 mV (worst ``u_lane3``).
``u_lane0``'s VSS node lies 2.5 um from a VSS bump and still reads 10.1 mV. So moving the bump array
cannot meet the share. The next grid must lower the resistance from M9 down to the lane pins around the
lane centres (more M7 and via area there).

Setup: the broadcast and the tree's trim
----------------------------------------

The worst path at global route and at sign-off is the unitary broadcast from ``u_ustore/ub_data`` to
``u_lane6``. Its launching leaf (``clkbuf_leaf_13_clk_regs``) stands behind five delay buffers of the
tree's trim and launches 42 ps after the register mean at SS on the global-route estimate, and two of its
stages take 150 and 175 ps.

Two remedies were tried, each on a copy of this run's database:

- ``flow/svu_cluster/eco_skew.tcl``, sourced by the timing ECO, clocks a leaf earlier when its registers
  launch paths with under 10 ps of setup slack. It takes delay buffers out of its chain, or feeds a leaf
  that has none from one level higher, and never more than the setup slack into the leaf's own registers
  allows. The same script gives delay buffers to port-register leaves that lead the mean by over 30 ps. On
  the global-route database, with the committed script, it took setup at SS from -62.3 to +3.7 ps before
  any repair (hold at FF from +8.5 to -28.0 ps, left to hold repair).
- Global route with ``-resistance_aware`` (``SVU_CLUSTER_GRT_RESISTANCE_AWARE=1``, 4 threads, from this
  run's tree): setup at SS -16.1 ps before repair (against -53.6 ps) and -6.6 ps after it (against
  -62.3 ps), hold at FF +6.3 ps, no overflow, 34,270 cells. It was judged at global route only and not
  routed, so the flow keeps it off.

Timing ECO
----------

The ECO stage had extracted the routed database in its own session and then written that database. Since
extraction drops the router's patches, that explains run 010's 16,706 minimum-area faults. It now extracts
its input in a session of its own (``extract.tcl``). Its first try on this run stopped with EST-0104
after the clock edits, and the stage now estimates the wires again and reads the extraction over them.

The run at commit 8a77dcb (``make svu_cluster-eco NUM_THREADS=6``, 19 minutes):

- Clock edits: four delay buffers in front of the ``st_data`` leaf, and five taken out in front of the
  broadcast leaf.
- Repair: 26 nets for slew and capacitance (4 cells resized, 4 buffers), 3 cells resized for setup (+11.0 ps
  in the session) and 108 hold buffers.
- Route: 123 cells changed, 222 changed nets plus 550 nets over changed cells routed again, 33,268 held.
  No marker and no net without wires.

On its own extraction: setup -8.9 ps at SS, hold +5.3 ps at FF and +16.4 ps at SS, 7 slew pins.
A trial with a 20 ps setup margin in place of 5 ended at -9.1 ps and was not kept.

Its whole sign-off run (``signoff run signoff/svu_cluster.toml -j 8 --record`` in that checkout, with the
final database made from ``8_eco``; ``runs/excerpts/011_svu_cluster_signoff_eco.txt``):

- Passed: clocks, every register-to-register setup path, and hold at every corner and mode.
- Slack: only ``output_setup`` fails, at st_valid by 9.1 ps. The ``SDFHx1`` register drives a buffer tree
  of fanout 10, and scan flops cannot be resized.
- Electrical: 7 slew pins.
- lvs: only the wells item of the tool limit remains. The nine missing GDS wires of run 010 are gone.
- Routing failed: 249 faults, against 24,899 in run 010, and no minimum-area fault among them. They are
  corner spacing (206), end-of-line keep-out (30), end-of-line spacing (10) and spacing (3) on M2 to M5.
  DRC failed on the same places (corner-to-corner spacing on M2 and M3, 187 markers, and spacing on M4 and
  M5, 16).
- rtl reported the five ``u_status`` registers as undecided, as the second run before the ECO did.
- The ECO's build folder held no sign-off run of the lane. So ``levels`` failed, and power and IR drop
  left the lanes' 32.68 mW each out (8.46 mW in all). The IR drop passed, but only because of that, and
  those three lines judge nothing about the layout.

Each fault lies between two nets. In the 207 pairs whose two nets could both be found by name in the ECO
database (the lookup missed names with brackets), one net was routed again by the stage (it has guides)
and the other was held as a special net (guides cleared); none joins two re-routed or two held nets. The router does not check its routes
against special wires for these rules. So the ECO stays outside the chain, and the layout of record is the
routed one. The fix still to be made is to route the nets in each faulting pair again with their
neighbours as ordinary nets, or to route the whole design again on the kept guides.

Timing ECO with the whole design routed again
---------------------------------------------

The same ECO was run again with ``SVU_CLUSTER_ECO_REROUTE_ALL=1``, which holds no net. It takes every
signal net's wires off and routes the whole design again on the kept guides. The checkout was 8a77dcb
with that option added to ``eco.tcl`` as committed later, run at 8 threads.

- The edits and repairs were the same as above.
- The route took 58 minutes for 34,040 nets, with violations 13,351, 2,215, 1,663, 34, 7, 7 and none.
  It left no marker and no net without wires.
- On its own extraction: setup +0.2 ps at SS, hold +4.3 ps at FF and +14.2 ps at SS, 8 slew pins.

With the final database made from it, ``signoff run --only routing,slack,clocks,electrical``
(``runs/excerpts/011_svu_cluster_signoff_eco_reroute.txt``) gave:

- routing and clocks passed;
- slack passed in every mode and corner, setup and hold, ports included; its only failure is the open-item
  row, which nothing under it fails;
- electrical reported 8 slew pins over the limit, worst 357 ps at ``u_pass_seq/_680_/Y``.

A whole run followed (``signoff run signoff/svu_cluster.toml -j 6 --record``, in a checkout of commit
3e36dd5 with the open items of the next commit, and the lane's sign-off run of this record copied into
its build folder; ``runs/excerpts/011_svu_cluster_signoff_eco_reroute_whole.txt``):

.. code-block:: text

   SIGNOFF OPEN svu_cluster (not signed off): 24 passed; open: equiv, rtl, ir, lvs, electrical

DRC, routing, levels, slack, clocks, power, gatesim and mutants passed, and every failure stands under an
open item: the three tool items, IR drop (the same 1.65% and 1.88%, since the grid did not change) and the
8 slew pins. ``runs/signoff.csv`` holds its figures. The chain to the final database now takes this stage,
with the whole design routed again by default, and this layout is the top's layout of record.

Flat timing
-----------

``make flat-timing`` (``runs/excerpts/011_flat_timing.txt``): setup -100.1 ps at SS and hold -5.1 ps at FF
in the functional mode, the same paths as the top's own sign-off. The lane's own run reads +53.2 ps. Of
1,232 lane pins, 108 are neither within 40 ps of their budget nor explained, and the budget file is still
the one drawn from the placed top.

On the timing ECO's layout (``make flat-timing NUM_THREADS=4`` in the checkout of that whole run, with its
sign-off runs of both levels; ``runs/excerpts/011_flat_timing_eco.txt``): setup -9.1 ps at SS on the output
``st_valid`` and -2.3 ps from ``u_ustore/ub_data[452]`` into ``u_lane6``, which the top's own sign-off run
reads as met against the lane's timing view; hold passes in every mode and corner (+4.3 ps at FF). 98 lane
pins lie outside their budgets. Its checks report lists 77 max-slew misses, worst 561 ps at the first
cells behind lane input pins: the lane's timing views carry no slew limit on their input pins, so the top's
sign-off run does not see these transitions.

Not done
--------

Still open: the 8 slew pins, the IR grid, the tree's last-round trim and the budget file. They are listed
in ``signoff/pending``. ``make signoff`` has not run with the ECO in the chain.
