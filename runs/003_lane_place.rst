Lane placement with the carry-save PE
=====================================

The lane flow on the carry-save PE, one RTL snapshot (commit 83418c5), 6 threads, about 6.5 minutes.

.. code-block:: text

   Lane floorplan
   die                      94.986 x 95.040 um
   core                     92.826 x 92.880 um (8621.7 um2)
   cell area after scan     3210.6 um2
   taps                     1210, 35.3 um2
   macro area               1404.5 um2
   utilization after scan   53.9%

   Lane placement
   cells                    22670 (no taps or macros)
   SLVT cells               0 (0.0% of cells)
   utilization              53.4% of 8621.7 um2
   worst slack max 85.99
   worst slack min 19.86

The ten worst paths end in the PE's carry-save product rows. About 210 ps of the worst goes on fanning out the
operand registers (``coefficient_q``, ``amplitude_q``), so duplicating them is the next step if margin is
needed after the clock tree. Everything outside the PEs has at least 198 ps.

.. list-table:: Settings tried on the same RTL
   :header-rows: 1

   * - Variant
     - Setup slack
     - SLVT
     - Cells
   * - LVT RVT, ``-noabc``, hierarchical, density 0.56 (kept)
     - +84 ps
     - 0%
     - 22,667
   * - SLVT allowed
     - +194 ps
     - 27.7%
     - 22,573
   * - without ``-noabc``
     - 15 ps worse
     - 28.7%
     - +1.4%
   * - flat synthesis
     - 12 ps worse
     - 23.1%
     - -5% area
   * - placement density 0.62
     - +90 ps
     - 0%
     - same

SLVT was left out because it came within 0.3 points of the 28% limit for a slack the design does not need.
Density 0.62 left the north-east corner and bank 3's pin edge empty, so 0.56 stays.

.. image:: ../doc/images/svu_lane_place.png
   :width: 400

Not run: clock tree, routing, IR drop, DRC. The abstract views written from this database have an ideal
clock, so they carry no tree latency.
