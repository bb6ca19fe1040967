Clock nets routed ahead of the signal nets at global route
===========================================================

Run 019 stopped at the top's global route: the router sent four clock nets far round ``u_lane1`` or
``u_lane5`` (review row 34). Run 020 is a set of trials of the global route stage on run 019's clock tree
database (``6_cts.odb`` of commit 3deaba9), in OpenROAD sessions of 8 or 10 threads, and one start of the
stage itself at commit 9fa4aad. No routed top came from it. The trial scripts and their logs were kept in a
build folder outside the repository, which was lost when the machine was replaced; the figures below are
those that the trial logs printed, as written down while the trials ran. They cannot be read again.

Clock nets first, in three incremental passes
---------------------------------------------

The router reroutes a net in its incremental mode only when the net's pins change: taking a pin off and
putting it back in the same pass left the route as it was. The trial therefore ran three incremental
passes after the first full route:

1. every signal net with a guide inside a detoured clock net's pin box (widened by 5 um), and the clock net
   itself, lose all their pins, which rips their routes up;
2. the clock nets get their pins back and are routed, in the emptied area;
3. the signal nets get their pins back and are routed around them.

.. list-table::
   :header-rows: 1

   * - Figure, first global route before repair
     - As the stage routed in run 019
     - Clock nets first
   * - Setup at SS
     - -435.3 ps
     - -186.0 ps
   * - Hold at FF
     - -203.2 ps
     - -12.1 ps
   * - Hold at SS
     - not read
     - +10.4 ps
   * - The four detoured clock nets
     - 352 to 372 um
     - 72 to 124 um
   * - Signal nets routed again in pass 3
     -
     - 1,595
   * - Signal nets over twice their bounding box plus 100 um
     - 20
     - 7
   * - Total guide length
     - 431,046 um
     - 423,110 um

This became ``route_clocks_first`` in ``flow/svu_cluster/clock_routes.tcl`` (commit 0e9e7ad), called after
the stage's first route, after each route that follows repair, and after the ECO's full route.

What went wrong after the passes
--------------------------------

- ``repair_design`` on the global route estimate straight after the passes stopped on EST-0104 (the wire
  estimator's state was inconsistent). A placement estimate followed by a global route estimate cleared it
  (commit 9fa4aad).
- ``repair_design`` on the global route estimate then stopped on DPL-0036: its own legalizer could not place
  89 to 90 new wire buffers at about (361, 95.6) um, in the rows between the top of ``u_lane3`` and the hub
  region. The same stop came in a fresh session that read run 019's ordinary first route (no clock net
  routed first), so it does not come from the passes. In a fresh session on the clock-first database,
  ``repair_timing -setup`` after that stop ran and read +26.1 ps of setup at SS.
- Commit 9fa4aad therefore ran the stage's first ``repair_design`` on the placement estimate. In run 020's
  start of the stage, ``repair_timing -setup`` on the global route estimate that followed crashed the
  router (signal 11 in ``GlobalRouter::addDirtyNet``) while it rebuffered a net that ``repair_design`` had
  made and the router had never routed.
- The router's CUGR mode (``global_route -use_cugr``) on run 019's tree read -1,135.5 ps of setup and
  -141.6 ps of hold, with one clock net still far round.
- A variant that kept each clock net's driver connected through the passes (only the other pins taken off)
  was started with both repair modes; the machine was replaced while it ran and its result is not known.

Change
------

After the placement-mode ``repair_design``, the stage now legalizes the new cells and routes every net again
(``route_again``, with the clock nets routed first again where they are sent round) before
``repair_timing``, so that the router knows every net that repair then touches (commit 8090e6e). Run 021
(``runs/021_clock_first_make_signoff.rst``) is the first run of the stage with it.
