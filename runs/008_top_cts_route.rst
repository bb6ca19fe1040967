Top clock trees and first detailed route
========================================

The top from synthesis on the lane views of run 006 (second run) through the clock trees, global route and
detailed route, 6 threads (``make svu_cluster-route``). The detailed route had not finished when this
record was written, so there is no GDS, whole sign-off run or flat timing of the top yet.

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

Not run: the final stage (fill and GDS), the whole sign-off run, flat timing with the routed top, the scan
shift simulation on the routed top, and the IR-drop run with the bump points as power sources.
