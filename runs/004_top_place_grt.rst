Top floorplan, placement and global route
=========================================

The top's own stages on the placed lane's abstract (run 003): the L floorplan, scan swap, grid, global and
detailed placement, and a global route on M1 to M7, 4 threads.

.. code-block:: text

   svu_cluster own cells 20341
   bounding box 427.380 x 308.880 um, 132009 um2
   router quarter 213.690 154.440 427.380 308.880
   lane u_lane0 0.000 0.000 MX          lane u_lane4 0.000 106.920 R0
   lane u_lane1 106.704 0.000 MX        lane u_lane5 106.704 106.920 R0
   lane u_lane2 213.408 0.000 MX        lane u_lane6 0.000 213.840 R0
   lane u_lane3 320.112 0.000 MX        lane u_lane7 106.704 213.840 R0
   channel {along the router} 12.000    channel {rows 0-1} 11.880
   channel {south row 0-1} 11.718       channel {east margin} 12.282
   region crossbar 213.690 97.200 237.180 154.440 cells 3601
   region hub 237.180 97.200 427.380 154.440 cells 16066

   setup_slack_SS_ps 28.6      (detailed placement, ideal clock)
   hold_slack_FF_ps 1.9
   slvt_pct 0.0

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          4269845        686892           16.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 455082 um

After global route the worst setup path at SS is +8.8 ps, from ``st_ready`` (310 ps of outside delay) to
the enables of the store port register. The first placement of this floorplan, on an earlier hub, read
-41.3 ps and then -45.4 ps on the same kind of path; the hub RTL then fed ``st_ready`` and ``stat_ready`` only
to the registers next to their pins.

The route has no overflow. By guide usage, 773 of 400,477 routing cells are over 100%, all in the hub strip
below the router, where the crossbar and the store FIFO sit; the channels stay under 80%.

.. image:: ../doc/images/svu_cluster_place.png
   :width: 500

.. image:: ../doc/images/svu_cluster_congestion.png
   :width: 500

A later run with placement-stage changes that are not committed (repair buffers added to their regions)
read +2.4 ps at placement and +4.2 ps after global route, on the same ``st_ready`` paths. The figures above
are from the committed scripts. ``st_ready`` drives the enables of 257 store port registers through a buffer
tree, so the next step is to time that fan-out after the clock tree and, if it stays tight, to register it.

Not run: the lane's own clock tree and routing, so the abstract has no tree latency; the top's clock tree,
detailed routing, IR drop and DRC.
