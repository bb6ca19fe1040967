Top clock trees and first detailed route
========================================

The top from synthesis on the lane views of run 006 (second run) through the clock trees, global route,
detailed route, fill and GDS, 6 threads (``make svu_cluster-final``). The detailed route finished after the
pass that started it had ended, and the whole sign-off run and flat timing were made on that layout in the
next pass. The clock tree stage of this run used a version of ``cts.tcl`` that aimed the lane clock pins at
their slow-corner target alone; the committed script aims at the mean error of both corners (run 009).

Clock trees
-----------

The tree builder treats the lanes' clock pins as plain sinks and balances them with the top's registers,
which would clock every lane register about 186 ps (the lane's own insertion delay at SS) after the top's.
``cts.tcl`` therefore takes the eight lane clock pins off the clock net, builds the register tree, and
gives the lane pins a tree of their own from the clock port, with the register tree moved behind delay
buffers.

.. code-block:: text

   corner SS: top registers 327.6 ps, lane latency 185.9 ps, lane clock pin target 141.7 ps
   corner FF: top registers 186.8 ps, lane latency 112.5 ps, lane clock pin target 74.3 ps
   u_lane2/clk: SS 243.5 ps (target 219.1, +24.3) FF 152.5 ps (target 121.2, +31.4)
   u_lane6/clk: SS 241.5 ps (target 219.1, +22.3) FF 161.4 ps (target 121.2, +40.3)

The lane pins landed 2 to 24 ps late at SS and 23 to 40 ps late at FF against their targets. The top's
registers spread from 192 ps to 452 ps, a wide range that sign-off's port-register check has not judged
yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
     - Notes
   * - placement (ideal clock)
     - +2.6 ps
     - +1.9 ps
     - 22,434
     - bounding box 427.38 x 308.88 um (132,009 um2)
   * - clock trees and repair
     - +6.9 ps
     - +4.5 ps
     - 31,370
     - 2,866 clock buffers, no SLVT
   * - global route and repair
     - +4.5 ps
     - +1.9 ps
     - 32,339
     - no overflow, 20 minutes

Congestion
----------

.. image:: ../doc/images/svu_cluster_congestion_008.png
   :width: 500

Global route ended without overflow, but the congestion map shows the hub strip below the router filled to 80%
and more of its tracks over most of its length, and 2,939 routing cells over their capacity after the 25%
track adjustment. The hub region holds 16,066 cells in 190 x 57 um and the crossbar region 3,601 cells in 23.5
x 57 um. Detailed routing started with 13,317 violations after its first pass (32 minutes) and had 2,251 after
the second (about 45 minutes more) and 1,824 after the third (25 minutes more), so it was converging too
slowly to finish in this pass. The next top run should give the hub more area or a lower placement density
before detailed routing is tried again.

Detailed route and final database
---------------------------------

The router's violation count fell to 46 after the fourth pass and to none after the fifth, in 1 hour 56
minutes (6,948 s) at 6 threads. No antenna violation was found. Fill added 79,193 cells. On the final
stage's own extraction the top read -22.0 ps of setup slack at SS and -20.6 ps of hold slack at FF, where
the global route's estimate had read +4.7 ps and +1.9 ps on the same routes.

.. image:: ../doc/images/svu_cluster_routed_008.png
   :width: 600

Whole sign-off run
------------------

``signoff run signoff/svu_cluster.toml -j 4`` took 1 hour 51 minutes, most of it in DRC (267 of the die's
1,333 windows). Every check that read FAIL did so only because an open-item row had nothing left under it.
The open items were these.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - slack
     - setup -22.2 ps at SS (``st_valid``), -21.5 ps into ``u_lane6/ub_data[54]``; hold -20.6 ps at FF (263 endpoints), -8.9 ps at SS
     - the extracted wires differ from the global route's estimate, and repair there kept margins of 5 ps
   * - electrical
     - 84 pins over the 320 ps slew limit at SS, worst 419 ps in the crossbar
     - repair_design at global route kept a 10% slew margin
   * - ir
     - VDD 9.12% (63.9 mV at the centre of ``u_lane0``), VSS 5.60%, limit 1.5%
     - see below
   * - equiv, rtl
     - the 16 lane ``scan_in`` pins differ from the synthesized netlist and the RTL
     - the chains put the top's own flops ahead of each lane chain, and ``[[inserted]]`` accepts only ports
   * - rtl
     - ``u_cfg_decoder.open_q`` has no partner in the final netlist
     - synthesis folded the register into the recoded state machine
   * - lvs
     - 1,376 n-wells reach no tap, all inside the lanes
     - the lanes' taps lie inside their own GDS, which the top's check does not credit
   * - levels
     - the lane's run 006 is OPEN
     - nine scan enable slews at FF in that lane layout

Clocks, sdc, exceptions, constrained, bench, coverage, mutants, goals and size passed. The power run gave
271.6 mW, of which the eight lanes take 261.5 mW at their own run's 32.69 mW each.

IR drop
-------

Diagnostic runs of the sign-off step's own PSM script, with changed layer resistances or widened straps
(not sign-off runs), split the 63.9 mV at VDD as follows.

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst own cell
     - Lanes
   * - as built
     - 62.2 mV
     - 51 to 64 mV
   * - M8 and M9 straps 9 um wide instead of 1.6 um
     - 40.7 mV
     - 23 to 26 mV
   * - M8, M9 and their vias ideal
     - 35.8 mV
     - 14.5 to 16.2 mV
   * - M7 to M9 and their vias ideal
     - 32.3 mV
     - 9.5 to 10.9 mV

So the M8 and M9 mesh of 1.6 um straps every 25 um carries most of the drop to the lanes, while the worst
cell of the top itself, beside the clock root near (204.5, 127.7) um, loses about 32 mV below M7. The tool
applies each lane's whole power at a single node, so part of the lanes' remaining 10 mV is the spreading
resistance around that node. The grid must be redesigned before the top can meet the 1.5% share.

Flat timing
-----------

``make flat-timing`` on the lane of run 006 and this top, both from their sign-off runs, gave setup -23.4 ps
at SS and hold -20.6 ps at FF in the functional mode, and the same hold in shift mode. The lane alone read
+79.4 ps of setup. The budget comparison failed: 89 of 1,232 lane pins were neither within 40 ps of their
budget nor explained by a stated spread, the worst 98 ps below its budget on the control pins of
``u_lane6``. The budgets came from the placed top with ideal clocks.

Not run on this layout: the scan shift simulation and the timing ECO.
