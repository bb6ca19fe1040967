QUAD pass, lane feed copies and budgets from the routed top
============================================================

This run took the last functional RTL change (the QUAD pass for gates on two lane-select bits, frozen at
commit c77174f) and the flow changes made for six findings on what had landed through the lane to
sign-off and the top to global route. The lane was built from synthesis (``make svu_lane-final
svu_lane-abstract NUM_THREADS=8``, 20 minutes) against the budget file drawn from run 012's routed top,
then signed off beside the top's build. The top was built to global route (``make svu_cluster-grt``, 6
and 8 threads). The top was not routed: its global route stage did not end (below), so there is no top
sign-off run, no flat timing and no port budget comparison for this run.

Lane
----

The QUAD pass adds 184 cells (23,434 synthesized, from 23,250). The outline at 54% starting utilization
with taps is now 95.148 x 95.310 um (9,068.6 um2, against the outline goal of 9,300 um2). The budgets
drawn from the routed top give the lane's ports less time (``ub_valid`` 170 ps less, the control ports 120
to 150 ps, ``ub_data`` 100 ps), so the lane's setup slack fell from +53.2 to +10.8 ps at SS. The whole
sign-off run passed (``signoff run signoff/svu_lane.toml -j 4 --record``, SIGNOFF PASS, 28 passed), with
hold +5.5 ps at FF, IR drop 0.32% and the bench figures ``bench_pass_cycles`` 2,080 and
``bench_ls2_gate_cycles`` 2,085 (from 3,130). Excerpt: ``excerpts/013_svu_lane_signoff.txt``.

Top, to the clock tree
----------------------

Synthesis now keeps each lane's own copy of the ``ctl_``, ``ub_`` and reset registers (656 bits, 20,916
own cells). Global placement put the median copy 5.0 um from the lane pin that it drives (230 um in run
012, where one merged flop drove all eight lanes), and moved 134 copies that it had left more than 30 um
away to the pin fronts. Setup at placement fell to -46.5 ps (from -2.5 ps), on the new long paths from the
hub into the copies, which the clock tree stage repaired.

The bounding box is 428.568 x 309.960 um (132,839 um2, goal 136,000 um2). Its height is rounded up to an
even number of rows. The bare height put the router's south edge half a row up, and legalization failed on
307 port buffers that overhung the hub region (DPL-0008, then DPL-0033).

.. list-table::
   :header-rows: 1

   * - After the clock tree stage
     - Run 012
     - Run 013
   * - setup at SS (placement estimate)
     - +8.9 ps
     - +9.5 ps
   * - hold at FF
     - +4.2 ps
     - +4.0 ps
   * - clock buffers
     - 2,585
     - 2,900
   * - leaves fed a level higher by the skew step
     - none (the skew step ran only in the ECO)
     - 5 for setup, 29 for input port hold

Hold paths by class
-------------------

``scripts/hold_classes.tcl`` routes the clock tree stage's database globally, repairs slew and setup as
the global route stage does, and counts the endpoints under the 10 ps hold margin at FF by class
(``excerpts/013_hold_classes.txt``). Of 3,156 such endpoints on run 013, 2,812 end on a scan flop's SI
pin. The three largest classes (u_st_if, u_ld_if and u_ustore within themselves, 2,551 endpoints) run
between registers whose clocks arrive within 3 ps of each other on average, so skew is not their cause.
The scan flop's SI hold time reaches 25 ps at FF for a slow SI edge, more than its clock-to-output delay
over a short scan wire with the 8 ps hold uncertainty. These links need their delay cells, and they are
not on functional paths. The functional classes are the input ports into u_ld_if (250 endpoints, worst
-6.9 ps, even with the 29 input port leaves fed a level higher, so that rule did not remove them), and
lane outputs into u_xbar (69 endpoints, worst -9.0 ps), whose capture registers are clocked 136 ps after
the lane clock pin against the lane's own latency of 118 ps at FF. The lane-to-crossbar offset is the
fix that remains to be made at its cause, in the lane clock pin target of the clock tree stage.

Global route
------------

The first global route ended with no overflow after 12 extra iterations. Repair took setup at SS from
-236.9 ps (slew on the new hub-to-copy wires) to +27.6 ps and mended hold on 3,166 endpoints. The
incremental global route that follows legalization then ran in its maze stage for over 80 minutes
(``GlobalRouter::endIncremental`` in a stack sample) without ending, and was left running when this record
was written. A trial in a separate build folder
that routed every net again instead ended with congestion: 70 overflow markers, all near the notch
corner (x 202 to 215 um, y 153 to 158 um), on crossbar ``win_data`` and ``wout_data`` nets and the lane
clock branches, and the session could not time it (EST-0005). That trial's script change was not kept.

The cause is not traced further. The notch corner already carried 84% of its usable tracks in run 012, and
this run adds the lane copies' shared nets, the long scan wires of the new stitch order (the lane
``scan_in`` pins hang on nets from the ``scan_in`` ports at the hub's east edge) and 315 more clock
buffers.

Not run
-------

Detailed route, the timing ECO, the top's sign-off run, flat timing, the port budget comparison, the scan
shift simulation on a routed top and ``make signoff`` were not run in this run.
