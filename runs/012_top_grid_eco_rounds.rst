Top supply grid for the lane nodes, lane input slew and two ECO rounds
=======================================================================

Both levels were built again from an empty build folder on a new machine, at the content of the commit
that carries this record. The lane came first (``make svu_lane-final svu_lane-abstract NUM_THREADS=14``, 22
minutes), then the top to GDS and its hand-off (``make svu_cluster-final svu_cluster-handoff
NUM_THREADS=12``, 2 hours 36 minutes, both ECO rounds included), with the lane's whole sign-off run
(``signoff run signoff/svu_lane.toml -j 3``) beside the top's build. ``make svu_cluster-power-sources``
then wrote a power sources file equal to the committed one. A first start of this run, on a machine that
was since replaced and whose build folder is lost, had reached the first ECO round with the same figures
as below; what it showed that this run does not is noted under Global route.

Lane
----

The lane's whole run passed again (SIGNOFF PASS, 28 passed, 1,205 s at 3 jobs): setup +53.2 ps at SS,
hold +14.6 ps at FF, IR drop 0.39%, the same figures as in runs 009 and 011.

Supply grid
-----------

Run 011's drop was over the share only at the lanes' own nodes. The drop analysis joins each lane's power
to its 18 M6 supply straps where they cross the lane's centre line (its network, written with
``write_pg_spice`` on the first start, has one 1 mOhm link from the lane's node to each strap there), so
the current of a lane (46.7 mA) enters the top's grid through the V6 arrays and M7 straps near that line. A
probe (``flow/svu_cluster/ir_probe.tcl``: the lanes' power alone, the bumps of the power sources file, the
extraction rules' resistances) reproduced run 011's worst lane node exactly (13.1 mV on VSS). Scaling one
layer's resistance by 0.01 at a time lowered it most for M6 (to 4.0 mV), then M8 (7.2), M9 (8.5), M7
(8.9) and V6 (10.9). The lane's M6 is fixed by the lane, and M7 allows no strap over 0.544 um (its width
table), so M7 pairs went from every 10.67 um to every 2.6675 um and M9 pairs from every 12.5 um to every
6.25 um, as dense as M8. The probe figures come from the first start, on run 011's layout.

.. list-table::
   :header-rows: 1

   * - Worst lane node
     - Run 011 grid
     - M7 every 5.335 um
     - M7 every 2.6675 um, M9 every 6.25 um (run 012)
   * - probe, VSS
     - 13.1 mV
     - 11.8 mV
     - 10.0 mV
   * - probe, VDD
     - 11.6 mV
     - 10.6 mV
     - 8.7 mV
   * - sign-off, VSS
     - 13.1 mV (1.88%)
     -
     - 10.1 mV (1.44%)
   * - sign-off, VDD
     - 11.6 mV (1.65%)
     -
     - 8.68 mV (1.24%)

Wider M7 straps (1.088 and 1.6 um) probed better but break the width table, and M8 takes no strap over
2 um (PDN-0107). The sign-off figures are those of this run's whole sign-off run.

Lane input slew
---------------

Flat timing of run 011's ECO layout found 77 slew misses, worst 561 ps at ``u_lane6/hold3026/A``, the
first cell behind a lane input pin. The lane's timing views give its input pins no slew limit, so neither
repair nor the top's sign-off check sees them: on that layout 204 lane input pins read over 200 ps at SS
in the top's own timing, up to 561 ps at ``u_lane6/win_data[17]``. The lane was signed off with its inputs
driven by a BUFx4. The ECO (``eco_slew.tcl``) now holds every lane input pin to 250 ps, as well as every
pin over the top's 320 ps limit that repair leaves on the extracted wires. It sizes the driver up one step,
or splits a wire longer than 120 um with a buffer halfway.

Global route
------------

On the first start the router's resistance-aware mode was on, and repair at global route stopped with
GRT-0183 (heap underflow during 3D maze routing) on ``u_ustore/net8058``, a net that repair had just made.
The mode stays off by default, as in run 011. Global route read setup -33.2 ps at SS and hold -22.4 ps at
FF before repair, and -39.7 ps and +1.4 ps after it (3,321 hold buffers), with no overflow and 34,438
cells. Detailed route took 41 minutes at 12 threads and left no marker (violations 13,730, 2,190, 1,680,
65, 7, 7 and none).

Timing ECO
----------

.. list-table::
   :header-rows: 1

   * - Extracted, at the ECO's own timing
     - Before
     - After round 1
     - After round 2
   * - setup at SS
     - -39.1 ps
     - -23.5 ps
     - +6.4 ps
   * - hold at FF
     - -2.1 ps
     - -9.8 ps
     - +4.0 ps
   * - slew pins over 320 ps
     - 12
     - 3
     - 2
   * - lane input pins over 250 ps, after extraction
     - 120
     - 27
     - 4
   * - standard cells
     - 34,438
     - 34,758
     - 34,921

Round 1 (45 minutes) took three delay buffers out in front of leaves that launch setup misses, fed six
leaves one level higher, gave four delay buffers to the early port leaf of the ``st_data`` registers (121
ps ahead of the mean), sized 9 drivers and split 110 wires to lane inputs, and routed the whole design
again without a marker. Its worst path on the extracted wires was the unitary broadcast from
``u_ustore/ub_data[465]`` to ``u_lane6`` (-23.5 ps), which its own slew repair had given another wire
buffer. That leaf also clocks port registers, so the skew step leaves it alone, and repair had timed the
changed net on estimated wires. So a second round now runs on the first round's extraction (``8_eco2``,
the final database's source).

Round 2 (41 minutes) took one more delay buffer out, fed six more leaves one level higher, sized 5 drivers
and split 17 wires to lane inputs, repaired setup on 7 endpoints and hold, and routed the whole design
again without a marker (violations 4, 4 and none in its last passes).

.. image:: ../doc/images/svu_cluster_routed_012.png
   :width: 600

Sign-off
--------

The top's whole run (``signoff run signoff/svu_cluster.toml -j 14 --record``, 21 minutes;
``runs/excerpts/012_svu_cluster_signoff_whole.txt``):

.. code-block:: text

   SIGNOFF OPEN svu_cluster (not signed off): 25 passed; open: equiv, rtl, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop now passes (VDD 1.24%, 8.68 mV at ``u_lane6``; VSS 1.44%, 10.1 mV at ``u_lane3``), as do
setup (+6.4 ps at SS, ``u_ustore/ub_data[492]`` to ``u_lane6/ub_data[44]``), hold (+4.0 ps at FF, inside
``u_ustore``), port clock skew (30.3 ps at SS against 44.45 ps), DRC, routing, levels, power, gatesim and
mutants. Electrical is open on 2 pins over the 320 ps slew limit at SS (333 ps at
``u_pass_seq/wire1701/A`` and 328 ps at ``u_pass_seq/wire1711/A``, 321 ps at TT), the wire repeaters of
the u_pass_seq control net that held run 011's 8 pins. The three tool items stand as in run 011, and the
rtl check left the five ``u_status`` registers undecided again. ``runs/signoff.csv`` holds this run's
figures. A partial run before it (slack, clocks, electrical, ir, routing and levels, with run 011's open
items) gave the same figures.

Project checks on this layout: ``make scan-sim`` passed on both levels (SCAN-SIM PASS, 225 s) and
``make svu_cluster-check-floorplan`` passed (16 passed), and ``make slvt-share`` found no SLVT cell in either level (0 of
25,842 in the lane, 0 of 34,925 in the top's final database). ``make flat-timing NUM_THREADS=6``
(``runs/excerpts/012_flat_timing.txt``) read setup -13.5 ps at SS on one path, from
``u_ustore/ub_data[466]`` into ``u_lane6/u_ucopy/beat_data[18]``, where the top's own run reads the
broadcast as met against the lane's timing view; hold passes in every mode and corner (+4.0 ps at FF), and
its checks report lists 2 max-slew misses (77 on run 011's ECO layout), the two pins above. 87 of 1,232
lane pins lie outside their budgets (98 on run 011's ECO layout).

Not done
--------

``make signoff`` has not run with both ECO rounds in the chain; this run built the same stages with the
make targets that it calls, and ran the sign-off runs by hand. The two slew pins left on the u_pass_seq
control net would need a third round, which was not run.
The four-state reset simulation and the exchange latency were not run on this build; they read the RTL,
which CI covers. The port budget file was not drawn again.
