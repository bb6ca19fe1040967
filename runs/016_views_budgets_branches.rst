Derates in the lane views, budgets from run 015, clock branch buffers on the supply straps
==========================================================================================

This run mended the cause of run 015's flat hold miss (the lane's timing views left out its derates), drew
the lane port budgets again from run 015's routed top, moved the first buffers of the clock branches onto
the channel's VDD straps for run 015's IR miss, and built the lane and then the top in an empty build
folder from clean checkouts (``/var/cache`` build folder; lane at commit 9c231aa, top from commit a451e90
and again from commit 599f560 at its clock tree stage, ``NUM_THREADS=10``). The lane passed its whole
sign-off run. The top did not close: its first ECO round ended at -108.0 ps of hold at FF, because the
ECO's slew step had split a clock branch wire, and the chain's threshold swap stage stopped on that miss.
Run again with the splits along the routes, the round ended at -26.2 ps of setup and -42.8 ps of hold. No
``make signoff`` ran the whole chain. Figures below name the step that gave them.

Changes
-------

- Lane timing views carry the lane's derates on their checks (commit 21001bc). ``write_timing_model``
  leaves ``set_timing_derate`` out: the FF views written from run 015's routed lane with and without the
  derate lines of ``abstract.sdc`` were byte-identical. The top derates the view's delay arcs but not its
  setup and hold checks, so on run 015 flat timing read every lane input worse than the top did against
  the view: hold at FF by a median of 8.8 ps (up to 12.0 ps), setup by about 8 ps at FF and 15 ps at SS.
  That is run 015's flat hold miss, -6.3 ps at FF into ``u_lane6/u_ctrl/side``, which the top met at
  +3.1 ps against the view. The abstract session now reads each input's slack with the derates and again
  with them at 1.0, and adds the difference to the pin's check tables (up to 13.1 ps at FF on run 015's
  lane).
- Lane port budgets drawn from run 015's routed, extracted top (``make lane-budgets`` on its build, commit
  9c231aa). The 27 pins worse than their budget by over 40 ps set their entries: ``ctl_op`` 180 to 310 ps,
  ``ub_valid`` 180 to 290 ps, ``wout_*`` 300 ps, ``sts_*`` 380 ps.
- Clock branch buffers on the supply straps (commits a451e90 and 599f560). Run 015's VDD drop of 1.67% sat
  on 40 first buffers of the branches to lagging register leaves, which the legalizer had pushed to the
  west edge of the channel along the router (x 204.6 and 205.4 um, y 138 to 167 um), since each branch's
  straight-line steps from the root cross the lanes. The rails there reach their nearest VDD via stack
  2.3 um away on one side, because the regular M5 strap beside the lane halo ends short of the rows.
  Trials of the clock tree stage on run 015's placement, read by the method of
  ``flow/svu_cluster/ir_probe.tcl`` with run 015's sign-off instance powers and bumps (an estimate, not
  sign-off's figure): 2.58% before; 1.87% with each branch on an L-shaped path along the channels; 1.79%
  with the first buffers on four tracks across the channel; 1.58% with them centred on the channel's M5
  VDD straps, where the worst node moved to the lane branch delay buffers at the root. Setup (+15.2 ps) and
  hold (+4.1 ps) at the stage were as before. Commit a451e90 took the L-shaped paths with the buffers on
  the straps; its build crowded the channel along the router (below), and commit 599f560 went back to the
  straight-line steps with only each first buffer moved: it goes just outside the lane that its
  straight-line point lies on, where the legalizer put it, and is then centred in turn on one of the M5
  VDD straps that meet the rows within 8 um of there.
- The ECO's slew step resizes after its splits in each round and then estimates the wires again (commit
  1f28754), after the second round below stopped on EST-0104.
- The ECO's slew step splits a wire that has a route halfway along that route, not halfway on the straight
  line from driver to pin (commit 876a7c8), after the first round below clocked a leaf late.
- The final database comes from the threshold swap stage on the first ECO round by default
  (``SVU_CLUSTER_FINAL_SOURCE=8_eco_vt``, commit a451e90), as run 015 was finished by hand; that run's
  second ECO round broke hold on the status link input. The stage stops on any timing miss that it finds.

Lane
----

``make svu_lane-final svu_lane-abstract NUM_THREADS=10`` in the empty build folder built the lane against
the new budgets (clock tree stage +24.2 ps setup at SS and +10.0 ps hold at FF, global route +22.5 ps and
+19.7 ps, final +61.4 ps and +10.3 ps). The abstract sessions put the derate shares on the input checks:
up to 13.1 ps at FF, 22.2 ps at SS and 16.2 ps at TT. Its whole sign-off run (``signoff run
signoff/svu_lane.toml -j 6 --record``) ended SIGNOFF PASS with 28 checks passed (record not compared, its
figures written and committed in 3365e01): setup +61.4 ps at SS, hold +8.2 ps, IR drop 0.37%
(VSS), 32.78 mW, 23,430 cells synthesized, die 9,068.6 um2. Excerpt: ``excerpts/016_svu_lane_signoff.txt``.

Top: first build, L-shaped clock branches
-----------------------------------------

``make svu_cluster-final svu_cluster-handoff NUM_THREADS=10`` on commit a451e90 built the top from
synthesis on the new lane. The clock tree stage read as in run 015 (setup +15.2 ps, hold +3.6 ps). Global
route read -137.8 ps of setup before repair, and after its first repair round and full route -517.0 ps
(run 015: -113.2 ps). The worst path (``rst_hub_q`` to ``u_pass_seq/ctl_hold[6]``) had one wire buffer of
521.2 ps, a detour. The likely cause is the 42 branch nets that now ran down the channel along the
router, through which the broadcast feeds to the ``u_lane6`` and ``u_lane7`` copies pass; that route's
congestion map was not read. The second round reached
-172.9 ps. The build was stopped in detailed route, and the clock tree stage went back to run 015's
straight-line branches, with only each first buffer moved onto a VDD strap (commit 599f560).

Top: second build
-----------------

.. list-table::
   :header-rows: 1

   * - Stage, run 016 (commit 599f560 from the clock tree stage, ``NUM_THREADS=10``)
     - setup at SS
     - hold at FF
   * - clock tree (placement estimate, 325 s)
     - +15.2 ps
     - +3.6 ps
   * - global route, first route before repair
     - -74.0 ps
     - -34.6 ps
   * - after the first repair round and a full route
     - -77.2 ps
     - -40.1 ps
   * - after the second round and a full route (0 overflow, 36,400 cells, 1,685 s)
     - -20.6 ps
     - -54.2 ps (TNS -987.0 ps)
   * - detailed route (0 markers, 2,367 s); extracted, as the ECO read it
     - -3.0 ps
     - -82.2 ps (SS -63.6 ps), 34 slew pins, 4 lane inputs over budget
   * - first ECO round, extracted (552 cells, 0 markers, 2,628 s)
     - -6.8 ps
     - -108.0 ps (SS -100.8 ps), 34 slew pins
   * - second ECO round, by hand with commit 1f28754: stopped in setup repair (GRT-0703)
     - -76.9 ps before its setup repair
     - not reached

The worst hold paths at global route run, as in run 015, between ``u_ustore/ub_data`` copies on the scan
path, whose clocks differ by about 95 ps at FF. A supply drop probe on this build's clock tree stage (the
method of ``flow/svu_cluster/ir_probe.tcl`` with run 015's sign-off instance powers and bumps; an
estimate) read 1.72% worst, at the first buffer of a lane branch (``u_lane0_clock_1``) at the channel's
west edge, against 2.58% on run 015's clock tree stage by the same probe. With the first buffers on the
straps, 20 stood on each of the two VDD straps of the channel (x 206.8 and 209.5 um).

The first ECO round's slew step split 28 wires, ten of them clock branch wires from a first branch buffer
to its second, which the router had taken round ``u_lane5`` (about 237 um of routed wire for some 120 um
of distance, up to 420 ps of slew at SS). Its halfway buffer for leaf 13's branch (``eco_slew_split_17``)
was legalized into the channel south of ``u_lane5``, and after the round's full route the wire from it to
the branch's second buffer took 161.6 ps at FF: the leaf's registers were clocked 372 ps after the clock
port against about 230 ps for their neighbours, and the scan paths into them (``u_pass_seq/ctl_t1``,
``u_ustore/ub_data`` copies and ``lane_rst_q[4]``) missed hold by up to 103.9 ps (excerpt
``excerpts/016_eco_clock_path.txt``, read on the round's database with its extraction). The round times the
nets that it changes on the placement estimate, so its hold repair did not see that wire. The chain's threshold swap stage
then stopped on the miss, as written (``make`` error at ``8_eco_vt.odb``).

The second round was run by hand. It first stopped on EST-0104 at the slew step's first split after two
resizes in the same round; commit 1f28754 makes a round's resizes after its splits and estimates the
wires again. Run again, the step sized two drivers up and split 32 wires, repair_design then left setup at
-76.9 ps, and setup repair stopped on GRT-0703 (no route segment at a pin position), which ended the run.
Stage excerpts: ``excerpts/016_svu_cluster_stages.txt``.

First ECO round again, split along the route
--------------------------------------------

The first round was run again by hand on the same routed database with commit 876a7c8 (14 threads,
2,481 s). Its slew step made the same 29 splits, now on the routes: the split of leaf 13's branch wire went
to (144.8, 201.6) um, on its route north of ``u_lane5``. After the round's full route (0 markers) the
extracted layout read setup -26.2 ps at SS (``rst_hub_q`` to ``u_pass_seq/ctl_abort[6]``), hold -42.8 ps
at FF on the scan paths between ``u_ustore/ub_data`` copies (launch clock 241.1 ps, capture 322.9 ps, the
class that global route had left at -54.2 ps), and 27 pins over the slew limit (34 before the round). The
late leaf is gone, but the round does not close the top, and no further round was run. Its database is
the build's ``8_eco.odb``; the sign-off checks below were made on the earlier round's layout. Excerpt:
``excerpts/016_svu_cluster_stages.txt``.

Sign-off and checks on the first ECO round's first layout
---------------------------------------------------------

The final stage (``flow/svu_cluster/final.tcl``) was run by hand on the first round's database
(``SVU_CLUSTER_FINAL_SOURCE=8_eco``), and single checks of the top's sign-off were run on it, each with its
own output folder (excerpt ``excerpts/016_svu_cluster_partial.txt``). No whole sign-off run of the top was
made, and no GDS was streamed.

- slack (``--only parasitics,slack``): setup -6.8 ps at SS on one endpoint (``rst_hub_q`` to
  ``u_pass_seq/ctl_abort[6]``), hold -108.0 ps at FF on 8 endpoints, as the ECO's own report read.
- ir (``--only ir``): VDD 1.261% (8.83 mV at ``u_lane6``) and VSS 1.4964% (10.5 mV at ``u_lane3``), both
  within 1.5%. The check fails only on its pending item: nothing fails under the open item
  ``svu_cluster:ir``, which is removed here. The worst VDD node is now a lane node, no longer the clock
  branch buffers (run 015: 1.67% there). VSS has 0.004% of margin, at a lane node.
- electrical (``--only electrical``): 34 pins over the 320 ps slew limit at SS, worst
  ``u_xbar/word_data[1]`` at 997.9 ps, on wires that the first ECO round's split buffers and full route
  left long.

``make flat-timing NUM_THREADS=4`` with the top's views from that output folder (excerpt
``excerpts/016_flat_timing.txt``): hold fails at both corners on the 8 endpoints inside the top (-108.0 ps
at FF), and setup at SS on the one endpoint (-6.8 ps). Between the levels flat timing passes: top to lane
hold +17.5 ps at FF (run 015: -6.3 ps), lane to top +15.5 ps. ``scripts/view_flat_difference.py`` compares,
for each of the 935 lane input pins, the flat slack with the top's slack through the view: flat less view
now runs from -0.1 to +11.6 ps for hold at FF (median +3.5 ps) and from -4.5 to +18.8 ps at SS, against
-12.0 to +5.4 ps (median -8.8 ps) and -20.9 to +5.3 ps on run 015. The views with the derate shares are
now on the safe side of flat timing by a few picoseconds. The port budget comparison finds 34 of 1,232
pins outside, 33 worse than their budget by over 40 ps (11 ``wout_`` pins of ``u_lane0``, 7 of
``u_lane4``, one of ``u_lane3``, ``ctl_`` and ``ub_data[55]`` pins of ``u_lane2`` and ``u_lane3``,
``u_lane4/rst_n`` and others), on a top whose crossbar inputs carry the slew misses above.

Not run
-------

The second ECO round did not complete, so the threshold swap stage, the final database of the chain, its
GDS, the hand-off views and a whole sign-off run of the top were not made on this run; neither were the
scan shift and four-state reset simulations, the floorplan checks, the SLVT share, ``make handoff`` or
``make analysis``. No ``make signoff`` ran. No layout picture was drawn. The clock tree stage still lets
a branch's straight-line step cross a lane, so the router takes some branch wires round ``u_lane5``, and
the ECO's slew step still splits clock wires (now along their routes); the skew between the
``u_ustore/ub_data`` copies on one scan chain (about 80 ps at FF) was not taken up in the clock tree stage.
The lane's clock branch delay buffers at the root, now the worst node of the IR probe on the clock
tree stage, were not moved.
