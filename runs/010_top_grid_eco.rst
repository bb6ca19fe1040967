Top with a new supply grid and the timing ECO
=============================================

The top rebuilt from synthesis on the lane of run 007 (not rebuilt, current by content), with three changes
to the flow: a supply grid drawn against the causes of run 009's drop, the clock tree's delay buffers placed
beside their leaves, and a synthesis hook that keeps the configuration decoder's state encoding. The top ran
at 10 threads to detailed route (``make svu_cluster-route NUM_THREADS=10``) at commit 7a428b5, and the
timing ECO at 4 threads on a copy of its routed database.

Supply grid
-----------

Run 009's drop analysis had found four causes: thin M8 and M9 straps, M5 straps that slid past the rows of
every second vertical channel, M5 cleared 14 um deep in front of the lane pins, and about 100 clock delay
buffers piled beside the clock root. The grid now has M5 pairs every 5.335 um and M7 pairs every 10.67 um
(a twentieth and a tenth of the 106.704 um lane column pitch), M8 and M9 straps at the technology's widest
2 um every 6.25 and 12.5 um, and an M5 clearing of 3.24 um at the pin fronts. The lane halos are narrowed
to 1.62 um while the grid is built, so that the straps reach the outermost rows beside each lane. The bump
array keeps its 50 um pitch, with one M9 strap of each rail under each bump column. The tree's delay
buffers now stand in front of their leaf buffers, so the clock root column (x 200 to 214 um) holds 55
clock buffers after the tree against 414 in run 009.

.. list-table::
   :header-rows: 1

   * - Static drop (sign-off, ir)
     - Run 009
     - Run 010
   * - VDD
     - 9.12% (63.8 mV)
     - 3.63% (25.4 mV)
   * - VSS
     - 5.60%
     - 1.96% (13.7 mV)

The limit is 1.5% (10.5 mV). Every node over 15 mV lies in the four placeable rows between the halo and
the M5 clearing in front of ``u_lane5``'s pins (y 103.7 to 104.8 um, x 130 to 175 um), whose rails are fed
only along their length from the straps beyond the pin columns. A clock branch buffer of lanes 0 and 4 and
part of ``u_pass_seq`` sit there. Elsewhere the worst nodes are the lanes' own supply nodes, at 9.9 to
11.6 mV, because the check applies each lane's 32.68 mW at one node. The next grid must keep cells out of
the cleared rows (a placement blockage between the halo and the clearing, or a clearing no deeper than the
halo), and lower the lane nodes by about 1.2 mV.

Register matching
-----------------

With ``fsm_encoding`` set to ``none`` on ``u_cfg_decoder.state_q`` before synthesis, the decoder keeps its
three named state flops and ``open_q`` has its partner. The rtl check now reports the 16 lane ``scan_in``
pins (the tool limit of the equiv check) and five registers of ``u_status`` whose next states the proof
left undecided, which the tool reports "with differences elsewhere" and does not settle by random cycles.
The gate-level simulation of the bench on the final netlist passed.

Route
-----

Global route read setup -17.4 ps at SS and hold +6.1 ps at FF on its estimate after 2,670 hold buffers
(34,054 cells). Detailed route ended with no marker after 86 minutes at 10 threads; its violations went
9,236, 1,458, 1,267, 33, 1, 1 and none.

.. image:: ../doc/images/svu_cluster_routed_010.png
   :width: 600

Whole sign-off run before the ECO
---------------------------------

``signoff run signoff/svu_cluster.toml -j 10 --record`` on the final database made from the routed one took
35 minutes. DRC passed in its 267 sampled windows, and so did levels; their FAIL lines and that of record
are open-item rows of run 009 with nothing under them. The run is in
``runs/excerpts/010_svu_cluster_signoff_route.txt``.

.. code-block:: text

   SIGNOFF FAIL svu_cluster (not signed off): 21 passed; failed: drc, levels, record; open: equiv, rtl, ir, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - setup -18.4 ps at SS (5 endpoints, ``u_ustore/ub_data`` to ``u_lane6``); hold -21.1 ps at SS and -18.5 ps at FF (132 endpoints at FF, from ``scan_in`` and ``ld_data`` ports and scan paths)
   * - electrical
     - 13 pins over the 320 ps slew limit at SS, worst 419 ps at ``u_pass_seq/_680_/Y``
   * - ir
     - VDD 3.63%, VSS 1.96%
   * - equiv, lvs
     - the two tool limits, unchanged under signoff 1.6d
   * - rtl
     - the 16 lane ``scan_in`` pins and five undecided ``u_status`` registers

Timing ECO
----------

On a database read from disk, ``detailed_route`` treats every net as unrouted: loaded unchanged, it
repeated the whole track assignment and its first pass worked the whole die, and with edits it laid new
tracks over the old wires and broke nets that had not changed (DRT-0206 in runs 008 and 009). The ECO stage
now holds every untouched routed net as a special net, whose wires the router keeps as fixed shapes, and
routes only the changed nets and the nets whose M1 or M2 wires cross a new, moved or resized cell. The held
nets get their own wires back after the route. The access points of the first route are cleared, because
with them kept the router crashed after routing (``malloc_consolidate()``), and the cause was not isolated.

The first ECO run on run 010 read the constraints before extraction, and so measured the port budgets
from a mean register clock arrival about 9 ps off sign-off's: it read hold -9.2 ps at FF where sign-off
read -18.5 ps. It was stopped, and the stage now reads the constraints again after each extraction.

.. list-table::
   :header-rows: 1

   * - Figure (OpenROAD on extracted wires)
     - Before the ECO
     - After the ECO
   * - setup at SS
     - -18.3 ps
     - -10.0 ps
   * - hold at FF
     - -18.4 ps
     - +4.9 ps
   * - hold at SS
     - -21.4 ps
     - +17.3 ps
   * - pins over the slew limit at SS
     - 13
     - 10
   * - standard cells
     - 34,054
     - 34,521

Repair resized nine cells and added one buffer against slew, one on a setup path and 465 hold buffers. Of 34,055 routed nets,
31,439 were held and 2,616 routed again (936 changed and 1,680 over changed cells). The route ended with no
marker and no net without wires after 56 minutes at 4 threads; its violations went 3,211, 405, 261, 8, 5,
1, 1 and none. Repair had reached +5.5 ps of setup in the session, and the re-route of the changed nets
lost it: the worst path is again the unitary broadcast from ``u_ustore/ub_data`` to ``u_lane6``, whose
stages each take 110 to 160 ps of wire on about 20 fF, from a launching register clocked 37 ps after the
register mean. The worst slew pin, ``u_pass_seq/_680_/Y`` at 420 ps, was not mended by repair at its 10%
margin. Both want the broadcast nets on M6 and M7 and the ``ub_data`` registers clocked early, which this
run does not try.

Whole sign-off run after the ECO
--------------------------------

With the final database made from the ECO's (``signoff run signoff/svu_cluster.toml -j 14 --record`` in a
checkout of commit 6b4b394, which had put the ECO in the chain; without ``--record`` taking effect, since the
run was stopped), hold passed at SS, TT and FF in both modes,
and setup at SS missed by 10.0 ps on two endpoints, with ten pins over the slew limit. The routing check
failed, though the router had found no marker: 24,899 violations, most of them minimum area on M2 (16,706)
and corner spacing on M3 and M4, on nets all over the hub, and the lvs check found nine database wires on M2
missing from the GDS. The run before the ECO passed the same routing check on the same routed wires, so the
ECO's handling of the held nets (the copy to special wires and the return of their own wires) is the first
suspect; this was not traced. The run was stopped once the routing failure was known, before its DRC,
levels and record checks had reported. Its excerpt is ``runs/excerpts/010_svu_cluster_signoff_eco.txt``.

The ECO stage therefore stays outside the chain, and the layout of record is the final database made from
the routed one, whose whole run is above and whose figures ``runs/signoff.csv`` holds.

Not run on this layout
----------------------

``make flat-timing``, ``make scan-sim`` and the lane port budget comparison were not run on run 010; the
figures of run 009 stand in their rows of ``signoff/pending``.
