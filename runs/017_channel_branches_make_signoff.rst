Clock branches through the channels, a second ECO round in the chain, and one make signoff
==========================================================================================

This run took up the causes that left run 016's top open: clock branch wires that the router took round
``u_lane5``, and an ECO chain that stopped on the first miss it found. The clock tree stage now draws each
branch along the free path through the channels and lets lagging leaves share branches; the timing ECO's
second round runs in the chain and works without the incremental global route; and the threshold swap
stage writes its database with any miss printed, for sign-off to judge. Then ``make signoff`` ran once from
a fresh clone of commit b10d5b6 in an empty build folder (``/var/cache/rel17``, ``NUM_THREADS=10``,
``SIGNOFF_JOBS=10``, ``LANE_SIGNOFF_JOBS=4``). The lane passed its whole sign-off run. The top's build
stopped at the threshold swap stage on a lane input driver that was LVT already; with that stage mended
(commit c95f335), make finished the top in the same folder, and its whole sign-off run ended SIGNOFF FAIL:
setup -26.1 ps at SS on one endpoint, 12 slew pins, port skew 48.2 ps against 44.45 ps, and the lvs tool
row. Hold, IR drop, DRC and every other check passed. The clock wires no longer detour round the lanes,
and the hold class of run 016 (-42.8 ps between ``u_ustore`` copies) is gone.

Changes
-------

- Clock branches along the channels (commit acaf82c). In run 016 the straight-line steps of 25 register
  branches and 6 lane branches crossed ``u_lane5`` on both of their L-shaped forms; the router took those
  wires round the lane (about 237 um for 120 um, up to 420 ps of slew at SS), and the tree, balanced on
  the placement estimate, came out with leaves up to about 95 ps apart at FF once routed. ``channel_path``
  in ``flow/svu_cluster/cts.tcl`` finds the shortest path on a 2 um grid that keeps 1 um off the lanes
  and the router quarter, with few turns, and each branch's buffers stand in the middle of its 100 um
  steps along it. On run 016's placement (a trial of the clock tree stage, 6 threads) no register branch
  step was left without a lane-free L-shaped route (25 before), and setup (+15.2 ps) and hold (+3.6 ps)
  at the stage were as before.
- Lagging leaves share branches (commit 5d0aeb4). With one branch a leaf along the channel paths, a trial
  of the clock tree and global route stages on run 016's placement gave 42 branches whose paths coincide:
  19 leaves at the west end of the channel south of ``u_lane4`` took the same three steps, their second
  buffers made one patch in the channel south of ``u_lane5`` (the magenta spot of that trial's
  congestion map), and global route ran the broadcast feeds round it on M2 and M3 (a wire buffer of
  572.6 ps; -536.9 ps of setup after the first repair round, -322.5 ps at the end of the stage). Up to
  eight leaves within 40 um of the latest one now share a branch that ends at their centre. The same
  trial (8 threads) then read 7 branches for the 42 leaves, and global route ended at setup +14.8 ps at SS
  and hold -3.7 ps at FF (TNS -25.3 ps), 0 overflow, 36,124 cells (run 016: -20.6 ps, -54.2 ps with TNS
  -987.0 ps, 36,400 cells).
- The timing ECO's later rounds (commit b10d5b6). Run 016's second round stopped in setup repair on
  GRT-0703 under the incremental global route. A later round now routes globally afresh after its edits
  (with every net's wires taken off first), and a trial on run 016's first-round database finished every
  repair; it then stopped in detailed route on DRT-0222 at three of the first round's delay buffers,
  which the input port leaf step had fed around and left without loads. ``eco_skew.tcl`` now takes out a
  clock buffer that such a step leaves without loads. A second trial on the same database with this
  change passed its repairs and the global route, but was stopped by its own 90-minute time-out in
  detailed route at 4 threads; the second round of this run's chain (below) is the first one that
  finished.
- The chain (commit b10d5b6): the threshold swap stage runs on the second round, which passes its input on
  unchanged when the first round left nothing but lane inputs over budget; and the swap stage writes its
  database with any miss printed, since in run 016 it stopped the chain and no sign-off run judged that
  layout.

Chain
-----

``results.txt`` of the chain (``build/signoff_all``):

.. code-block:: text

   PASS lane_build (869 s)
   PASS lane_signoff (763 s)
   FAIL cluster_build (8789 s)
   FAIL power_sources (62 s)

The lane's build in the empty folder wrote views byte-identical to run 016's (LEF, SS and FF Liberty), and
its whole sign-off run repeated run 016's figures: SIGNOFF PASS, setup +61.4 ps at SS, hold +8.2 ps,
IR drop 0.37%, 32.78 mW, 23,430 cells synthesized, die 9,068.6 um2. The top's build stopped at the threshold
swap stage:

.. code-block:: text

   Error: eco_vt.tcl, 46 eco_vt.tcl: the driver eco2_slew_split_012638 of u_lane0/ctl_side is
   BUFx12f_ASAP7_75t_L, which has no LVT flavour to swap to

The second ECO round's slew step had split that input's wire with an LVT buffer. The chain's top sign-off
run then had no layout to read and was stopped by hand, so the project's checks, flat timing, the
hand-off package and the analyses did not run in the chain. Commit c95f335 makes the swap stage leave
and name a driver that is LVT already. In the same clone, pulled to that commit, ``make
svu_cluster-final svu_cluster-handoff svu_cluster-power-sources NUM_THREADS=12`` redid only the swap
stage and what follows it, by the content hashes. Then, on that build: the top's whole sign-off run
(``signoff run signoff/svu_cluster.toml -j 12 --record``), the floorplan checks of both levels, the scan
shift and four-state reset simulations, the exchange latency, the SLVT share, ``make flat-timing``,
``make handoff``, ``make handoff-check`` and ``make analysis``.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - Stage, run 017
     - setup at SS
     - hold at FF
     - other
   * - clock tree (placement estimate, 311 s)
     - +15.2 ps
     - +3.9 ps
     - 32,185 cells; 42 lagging leaves on 7 branches
   * - global route, first route
     - -119.2 ps
     - -4.8 ps
     -
   * - after the first repair round
     - -104.3 ps
     - -9.4 ps
     -
   * - end of the stage (669 s)
     - -69.6 ps
     - +5.0 ps
     - 0 overflow, 36,210 cells
   * - detailed route (2,249 s), extracted as the ECO read it
     - -90.4 ps
     - +2.1 ps
     - 0 markers, 17 slew pins
   * - first ECO round, extracted (239 cells changed)
     - -30.3 ps
     - +0.7 ps
     - 0 markers, 5 slew pins, 3 lane inputs over budget
   * - second ECO round, extracted (134 cells changed)
     - -26.1 ps
     - +0.2 ps
     - 0 markers, 12 slew pins, 3 lane inputs over budget
   * - threshold swap (0 swapped), final
     - -26.1 ps
     - +0.2 ps
     - 36,555 cells, 77,410 fill and decap cells

Global route read -69.6 ps here against +14.8 ps in the 8-thread trial on the same placement; the
stage's repair and reroute rounds do not repeat across thread counts, and the chain pins its count. The
worst path is the same at every stage from global route on: ``rst_hub_q`` to the ``u_pass_seq/ctl_``
copies of the far lanes (``ctl_op[20]``, ``ctl_abort[6]``). The first ECO round's skew step fed the leaf
of ``rst_hub_q`` from the root of the register tree, and the second round fed it once more from above, so that
``rst_hub_q`` is clocked at 165 ps against a register mean of about 330 ps at SS. Hold repair then put
three hold buffers on ``rst_hub_q``'s own output ahead of its fanout, which took most of that back (from
the final timing report):

.. code-block:: text

                      165.3  165.3   clock network delay (propagated)
     1    1.7   35.2   69.0  234.3 ^ rst_hub_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   11.2   33.8  268.1 ^ hold12598/Y (BUFx2_ASAP7_75t_R)
     2    3.8   34.0   36.4  304.5 ^ hold12602/Y (BUFx2_ASAP7_75t_R)
     1    6.0   22.9   16.7  321.2 v _11_/Y (INVx4_ASAP7_75t_L)
     2    9.9   60.8   61.8  383.1 v hold12599/Y (BUFx2_ASAP7_75t_R)
   ...
                76.6   23.6 1210.7 v u_pass_seq/ctl_abort[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                             -26.1   slack (VIOLATED)

The skew step weighs the setup of the paths into a leaf's registers, not the hold of the paths out of
them. The same rounds put a delay buffer in front of three leaves of ``u_ld_if`` and ``u_st_if`` port registers that led the register mean
by 39 to 45 ps at SS, and their input port leaf step then fed the same leaves from above those buffers,
for hold on the stream inputs, which took them out again; that is the port skew miss below. The
congestion map of global route (``doc/images/svu_cluster_congestion_017.png``) shows the hot spot in the
channel south of ``u_lane5`` at run 015's size, smaller than in the trial with one branch a leaf.

Sign-off and checks
-------------------

The top's whole sign-off run (excerpt ``excerpts/017_svu_cluster_signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL svu_cluster (not signed off): 24 passed; failed: clocks; open: lvs, slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

- slack: setup -26.1 ps at SS on one of 18,455 endpoints (the path above); hold +0.2 ps at FF and
  +14.2 ps at SS.
- electrical: 12 pins over their slew limits at SS. Nine are over 320 ps, worst ``wire1014/A`` at
  428.7 ps and ``wire1073/A`` at 428.6 ps (wire repeaters of global route on the feeds into
  ``u_pass_seq/ctl_t0[30]`` and ``ctl_hold[7]``), and three are lane inputs over their 70 ps transition
  budgets (``u_lane2/ctl_hold`` 86.8 ps, ``u_lane2/ctl_start`` 76.5 ps, ``u_lane0/ctl_side`` 76.1 ps), whose
  drivers are LVT already.
- clocks: ``port_skew/func/SS`` 48.2 ps against at most 44.45 ps, 18 of 554 port registers early (14
  ``u_ld_if`` input registers and 4 ``u_st_if`` output registers), worst ``u_ld_if/in_data_q[26]`` at
  329 ps against a mean of 377.3 ps; TT and FF pass. This item had no open row at the time of
  the run, which makes the verdict FAIL; the row ``svu_cluster:clocks`` was added after it.
- lvs: the wells tool row again (1,384 n-wells inside the lane instances), with signoff 1.6d.
- ir: VDD 1.26% (8.82 mV at ``u_lane6``), VSS 1.4964% (10.5 mV at ``u_lane3``), both within 1.5%.
- drc: 3 of 3 items passed, on 267 of the die's 1,333 windows (1,178 s).
- The figures were recorded into ``runs/signoff.csv`` (setup -26.1 ps, hold +0.2 ps, 272.56 mW,
  437,997 um of wire, 6,209.2 um2 of cells).

Project checks on the same build: both floorplan checks, the scan shift simulation (16 chains at the top,
longest 1,828 flops), the four-state reset simulation, the exchange latency (8 cycles for the component
leg, 5 for the result leg, on 48 lane pairs) and the SLVT share (0% at both levels) passed. ``make
flat-timing`` failed on the top's own setup path only (-26.1 ps at SS; hold +14.2 ps at SS and +0.2 ps at
FF; the shift mode and the lane alone pass) and on the port budget comparison: 11 of 1,232 lane pins
outside (34 in run 016), 3 ``ctl_`` pins of ``u_lane2`` behind its two inputs over their transition
budgets (worst -226.1 ps), 5 ``win_`` pins of ``u_lane6``, one of ``u_lane3``, ``u_lane0/sts_idle`` and
one pin of ``u_lane4``. ``make handoff`` wrote the package of 22 files (the hand-off manifest names commit
c74fd47, which differs from c95f335 in documents, ``runs/signoff.csv`` and ``signoff/pending`` only),
``make handoff-check`` passed its 10 checks, and ``make analysis`` ran its five analyses: the chosen lane
slot assignment has the lowest crossbar, broadcast, status and scan wirelength of the five compared, with
the top cells where they were placed (84,332 um; 0.1% above the lowest with them at common centres), every traced
exchange pair is within 8 cycles, 7 channel cuts were measured, and the bench gives 8.12 cycles a tile with
all four amplitudes in one bank and 8.14 on two lane-select bits.

Layout pictures: ``doc/images/svu_cluster_routed_017.png`` (routed top), ``doc/images/
svu_cluster_congestion_017.png`` (congestion map of its global route) and ``doc/images/
svu_lane_routed_017.png`` (routed lane).

Not run or open
---------------

No ``make signoff`` ran the whole chain unbroken on one commit. The lane port budgets were not drawn
again from this top, and the lane was not rebuilt. The skew step's hoisting of ``rst_hub_q`` and the
contradiction between the port leaf and input port leaf steps are the causes of the setup and port skew
misses, and neither was changed in this run. The slew misses on the ``u_pass_seq/ctl_`` feeds come from
wire repeaters of global route whose routes the second round did not split.
