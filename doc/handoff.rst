=================================
Paternoster-SVU integration notes
=================================

``svu_cluster`` is an L-shaped block that wraps around the mesh router. It fills three quarters of its
bounding box, and the router takes the northeast quarter. The two 256-bit streams cross the notch's two
inner edges, the status link leaves on the west edge, and the supply comes in at bumps on M9. One routed
lane layout (``svu_lane``) is placed eight times inside the L, so the top's GDS holds eight instances of one
lane cell.

``make handoff`` writes the package to ``build/handoff`` from the final build, and ``make handoff-check``
reads it back. The hand-off manifest lists every file with its size, SHA-256 and the make target that made
it. Every figure below names the run it comes from. Most are those of run 017, the current routed build,
which is not signed off (section Open items).

Package
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Contents
   * - lane
     - ``svu_lane.gds``, ``svu_lane.lef``, ``svu_lane.v``
     - routed layout, abstract (every used layer up to M6 blocked except at the pins), netlist without
       fill, decap and tap cells
   * - lane
     - ``svu_lane_SS.lib``, ``svu_lane_TT.lib``, ``svu_lane_FF.lib``
     - timing views, each written in a session with one corner
   * - lane
     - ``svu_lane_SS.spef``, ``svu_lane_TT.spef``, ``svu_lane_FF.spef``
     - parasitics
   * - lane
     - ``svu_lane_func.sdc``, ``svu_lane_shift.sdc``, ``svu_lane_budgets.toml``
     - constraints by mode, resolved on the routed lane, and the lane port budgets
   * - top
     - ``svu_cluster.gds``
     - the top's own layout, with the lane as an empty cell of eight instances
   * - top
     - ``svu_cluster_merged.gds``
     - one file with the lane's layout merged in
   * - top
     - ``svu_cluster.lef``
     - abstract whose obstructions cover the L on every layer and leave the router quarter open, with the
       M9 supply straps as the supply pins
   * - top
     - ``svu_cluster.v``, ``svu_cluster_SS.spef``, ``svu_cluster_TT.spef``, ``svu_cluster_FF.spef``,
       ``svu_cluster_func.sdc``, ``svu_cluster_shift.sdc``
     - netlist, parasitics and constraints by mode
   * - top
     - ``router_pin_order.csv``
     - the router pin order (section Router pin order)

The kit has one set of extraction rules, so the three parasitics files of each level come from one
extraction. The read-back opens the merged GDS in KLayout, counts eight instances of the one lane cell in
its top cell, compares the pins of each LEF with the ports of its netlist, holds the router pin order to the
top LEF, and looks for every lane pin in each timing view. On the package of run 017 all ten checks passed.
On run 012's package, ``make handoff-check-negative`` saw the check fail on a package with a missing file,
a lane instance taken out, and a pin taken out of the top LEF and of the fast timing view.

Outline and router quarter
==========================

.. list-table:: Outline (run 017, top LEF)
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 428.568 x 309.960 um, origin at the southwest corner
   * - router quarter
     - from (214.284, 154.980) to (428.568, 309.960) um, 214.284 x 154.980 um
   * - L
     - the bounding box less the router quarter, 99,629 um2

The router quarter holds no cells, rows, wires or supply straps of the cluster. The cluster's database
blocks it on M1 to M9, and its grid keeps M8 and M9 out of it as well. You may therefore place cells and
route on every layer inside the quarter. The top LEF blocks the L on M1 to M9 up to the quarter's edges,
with no margin, so your shapes must keep each layer's spacing from those edges. The notch pins end exactly
on the edges and reach 0.24 um into the L, and you connect to them from inside the quarter.

The top routes over the lanes only on M7, and its grid uses M7, M8 and M9 over the whole L. Nothing of
yours may cross the L on any layer.

Pins by edge
============

.. list-table:: Signal pins (run 017, top LEF and ``router_pin_order.csv``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Order
   * - notch south, y = 154.98
     - M5
     - 261
     - x = 216.300 to 426.588
     - 0.768 or 0.816 between stream pins
     - from the notch corner eastwards: ``clk``, ``rst_n``, ``ld_ready``, ``ld_valid``, ``ld_last``,
       ``ld_data[0]`` to ``ld_data[255]``
   * - notch west, x = 214.284
     - M4
     - 259
     - y = 156.972 to 206.508
     - 0.192
     - from the notch corner northwards: ``st_valid``, ``st_last``, ``st_ready``, ``st_data[0]`` to
       ``st_data[255]``
   * - west, x = 0
     - M4
     - 10
     - y = 98.988 to 103.308
     - 0.48
     - from south to north: ``stat_valid``, ``stat_data[0]`` to ``stat_data[7]``, ``stat_ready``
   * - east, x = 428.568
     - M4
     - 33
     - y = 99.468 to 151.356
     - 1.584 or 1.632
     - from south to north: ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``

Every pin is 0.024 um wide and 0.24 um long, on a routing track of its layer, and ends on its edge. The
centre of every pin is in ``router_pin_order.csv`` for the notch pins and in the top LEF for all of them.

Router pin order
================

This section is the router team's part and stands on its own. The figures are those of run 017.

The router connects to 520 pins on the two inner edges of the notch, the south edge of its quarter
(y = 154.98 um) and its west edge (x = 214.284 um). ``router_pin_order.csv`` lists them with columns
order, pin, direction, edge, layer and the pin's centre in um, in the order below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order from the notch corner
     - Pitch
     - Timing
   * - south edge of the router quarter
     - M5
     - ``clk`` at x = 216.300, ``rst_n`` at 218.268, then ``ld_ready``, ``ld_valid``, ``ld_last`` and
       ``ld_data[0]`` to ``ld_data[255]`` from x = 222.300 to 426.588
     - 0.768 or 0.816 um (16 or 17 M5 tracks) between the stream pins
     - 310 ps outside delay each way, minimum delay 0
   * - west edge of the router quarter
     - M4
     - ``st_valid`` at y = 156.972, then ``st_last``, ``st_ready`` and ``st_data[0]`` to ``st_data[255]``
       up to 206.508
     - 0.192 um (4 M4 tracks)
     - 310 ps outside delay each way, minimum delay 0

Word w of a beat (``ld_data[32w+31:32w]``, ``st_data[32w+31:32w]``) belongs to lane w. Each pin is
0.024 x 0.24 um and ends on the quarter's edge. The outside delays count from the reference edge, the
mean clock arrival at the cluster's registers (377.3 ps after the edge at ``clk`` at SS and 220.3 ps at
FF in run 017), so clock your stream flops at that edge. Your outputs into the cluster must not change
before that edge, and your capture flops may use at most the cluster's hold slack for their hold time and
clock lateness (section Stream contract). The cluster assumes a BUFx4 driver on each input and 4 fF on each
output. ``rst_n`` is asynchronous and must stay low for at least 16 cycles of ``clk``.

Stream contract
===============

Both streams are valid/ready links on which a transfer happens at a rising edge of ``clk`` with valid and
ready both 1, and every stream port is a register next to its pin. The outside delay is the share of the
889 ps period that belongs to the router. The router must drain the store stream whatever the state of the
load stream.

.. list-table:: Stream timing
   :header-rows: 1

   * - Ports
     - Direction
     - Maximum delay
     - Minimum delay
   * - ``ld_valid``, ``ld_last``, ``ld_data``, ``st_ready``
     - into the cluster
     - 310 ps after the reference edge
     - 0
   * - ``ld_ready``, ``st_valid``, ``st_last``, ``st_data``
     - out of the cluster
     - 310 ps before the next reference edge
     - 0

The minimum delays of 0 are the hold that the router must give. A stream input may change no earlier than
the reference edge, so if your launch flops are clocked earlier than that edge by some time, their
clock-to-output delay and wire must be at least that long. A stream output of the cluster changes no
earlier than the reference edge plus the hold slack below, and that slack is all that your capture flops
may spend on hold time and on a clock later than the reference edge.

.. list-table:: Worst flat slack at the stream ports (run 017, ``make flat-timing`` and ``make analysis``)
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - ``ld_valid``, ``ld_last``, ``ld_data``
     - 263.0
     - 59.0
     - 33.2
   * - ``ld_ready``
     - 225.3
     - 267.5
     - 128.2
   * - ``st_ready``
     - 21.3
     - 67.0
     - 45.1
   * - ``st_valid``, ``st_last``, ``st_data``
     - 34.1
     - 148.1
     - 59.7

Status link
===========

The status link is an 8-bit valid/ready link to the distant sequencer, with 490 ps of outside delay each
way and minimum delays of 0, from the same reference edge. It leaves on the west edge, where its edge
stage (``u_status/u_edge``, with a skid buffer of its own) stands next to the pins. Its outputs are timed
into 10 fF. No status word is ever dropped.

.. list-table:: Worst flat slack at the status link (run 017)
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - ``stat_ready``
     - 57.0
     - 76.1
     - 24.4
   * - ``stat_valid``, ``stat_data``
     - 167.4
     - 139.1
     - 66.8

Clock
=====

``clk`` is the only functional clock, 889 ps in mode ``func`` and 10 ns in mode ``shift``. It enters on
the notch's south edge, the first pin east of the corner. The top builds one tree for its own registers and
one for the eight lane clock pins, and the register tree starts behind delay buffers, so that every lane's
registers take their edge at about the time of the top's registers.

.. list-table:: Clock at the ports (run 017, the top's and the lane's whole sign-off runs)
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - insertion delay from ``clk`` to the top's registers, mean (the reference edge)
     - 377.3 ps
     - 276.6 ps
     - 220.3 ps
   * - largest offset of any of the 554 port registers from that mean
     - 48.2 ps
     - 39.1 ps
     - 33.6 ps
   * - earliest port register (``u_ld_if/in_data_q[26]``)
     - 329.0 ps
     - 237.5 ps
     - 186.8 ps
   * - insertion delay from a lane's ``clk`` pin to its registers, mean
     - 187.7 ps
     - 137.0 ps
     - 108.9 ps

That offset is the skew that your stream flops see against the cluster's port registers, and the sign-off
limit on it is 44.45 ps, which run 017 exceeds at SS (section Open items). The clock slew at the top's
registers is at most 37.4 ps at TT in run 017.

Reset
=====

``rst_n`` is asynchronous and active low. It enters next to ``clk`` and passes through a synchronizer
in the hub, so you need not time it against ``clk``. ``clk`` must run while ``rst_n`` is low. Edge 1 is
the first rising edge of ``clk`` after ``rst_n`` falls, and edge R1 the first after it rises.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - minimum time low
     - 16 cycles of ``clk``
   * - entry window
     - a load beat can still be accepted at edges 1 to 3 and is dropped, a store beat or status word can
       still leave at edges 1 to 4
   * - during reset
     - ``ld_ready``, ``st_valid`` and ``stat_valid`` are 0 after those edges
   * - first status word
     - 0x01, queued before ``ld_ready`` rises. With ``stat_ready`` at 1, 0x01 is on ``stat_valid`` 2 cycles
       after ``ld_ready`` rises.
   * - ``ld_ready`` after reset
     - no earlier than edge R8 and no later than 32 cycles after ``rst_n`` rises, and at edge R17 after
       each of the 37 resets in the bench runs of run 017's sign-off
   * - first header
     - accepted in the first cycle with ``ld_ready`` at 1

A reset keeps the bank contents, but the chunk is undefined after a reset during a LOAD, GATE, SPLIT, QUAD
or EXCHANGE pass, and a partly sent packet is lost. The interface description gives the outcome of a reset
in each pass.

Scan
====

In mode ``shift``, ``scan_en`` is 1 and ``clk`` runs at 10 ns (100 MHz). ``scan_en`` reaches every flop
and clock gate unregistered, so the shift does not depend on the data in the chains. The chain ports are on
the east edge. Chain 2k + c enters at ``scan_in[2k+c]``, runs through lane k's chain c and then a share of
the top's own flops, and leaves at ``scan_out[2k+c]``. The reset synchronizer flops are outside the chains.

.. list-table:: Chains (run 017, ``make scan-sim`` on the routed layouts)
   :header-rows: 1

   * - Chains
     - Top's flops
     - Lane's flops
     - Length
     - Bit at ``scan_out``
   * - 0 to 6, 8 to 13 and 15
     - 547
     - 1,281
     - 1,828
     - as shifted in
   * - 7 and 14
     - 546
     - 1,281
     - 1,827
     - inverted

A chain of odd length delivers each bit inverted, because every flop on it passes the bit on through its
inverting output. The scan shift simulation of run 017 shifted a flush and a random pattern through all 16
chains, and no bank word changed during the shift. The capture cycles of a test can write the banks, so
after a scan test you must apply a reset of at least the minimum length and load the chunk again.

Power
=====

The supply is fed at bumps on M9 over the L, where the top LEF gives the M9 straps as the VDD and VSS
pins. There are no bumps over the router quarter.

.. list-table:: Bumps (run 017, ``constraints/svu_cluster_power_sources.toml``)
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns (x, um)
     - Rows (y, um)
   * - VDD
     - 39
     - 13.375 and every 50 um up to 413.375
     - 25 and every 50 um, up to 275 in the columns up to x = 163.375 and up to 125 in the others
   * - VSS
     - 32
     - 41.5 and every 50 um up to 391.5
     - 50 and every 50 um, up to 300 in the columns up to x = 191.5 and up to 100 in the others

The VSS bumps are offset by about half a pitch in both directions, so each VDD bump has VSS bumps on its
diagonals. Every bump lands on an M9 strap of its own net, and the sign-off drop analysis feeds it at three
points 6 um apart along that strap.

.. list-table:: Supply at the sustained workload (run 017, sign-off power and IR drop at TT)
   :header-rows: 1

   * - Item
     - Value
   * - power of the cluster
     - 272.6 mW, of which 32.78 mW for each lane (estimate, see below)
   * - supply current at 0.7 V
     - about 389 mA (272.6 mW / 0.7 V)
   * - static drop in the top, against its 1.5% share
     - VDD 1.26% (8.82 mV at ``u_lane6``), VSS 1.496% (10.5 mV at ``u_lane3``)
   * - static drop in the lane, against its 1.0% share
     - VDD 0.31%, VSS 0.37%
   * - sum of the two levels' worst drops, against 2.5% per rail
     - VDD 1.57%, VSS 1.87%

The 2.5% per rail is shared as 1.0% in the lane and 1.5% in the top. Both analyses take the bumps as ideal
supplies, so a drop in the package or in the chip's bump network comes on top of these figures. The sum
of the two worst drops is an upper bound, since the worst nodes of the two levels need not lie together.

Corners and views
=================

.. list-table::
   :header-rows: 1

   * - Corner
     - Use
   * - SS (0.63 V, 100 C)
     - setup and hold, with 5% on-chip variation, 25 ps setup and 8 ps hold uncertainty
   * - TT (0.7 V)
     - power, static IR drop and clock slew
   * - FF
     - hold

The lane's timing views carry the lane's own clock insertion delay inside every arc, since each was written
from the routed lane with a propagated clock. Each view comes from a session with one corner and from the
lane's constraints without ``set_driving_cell``, because the timing model writer counts the clock port's
driver into every arc. Each input pin carries its transition budget from the budget file as its
``max_transition``, which a top that times the lane by its views judges. The timing model writer leaves the
lane's derates out, so the session that writes a view adds each input's derate share (its slack with the
derates less its slack with them at 1.0) to that pin's setup and hold checks. On run 017's lane the share
is up to 13.1 ps of setup and 13.2 ps of hold at FF, and up to 22.2 ps of each at SS. On run 016's top,
flat timing read each lane input's hold from 0.1 ps worse to 11.6 ps better than the top did through the
views at FF.

These figures are estimates:

* every timing figure at the bank pins, since ``fakeram7_256x32`` has only a typical timing view, whose
  delays take a 10% derate each way
* the power and supply current, and the IR drop, since each SRAM is taken at 1.5 mW and the activity comes
  from a run without cell delays, which leaves out glitch power

Open items
==========

The design is not signed off. On run 017 the lane passed its whole sign-off run, and the top's run ended
SIGNOFF FAIL with these items open.

.. list-table::
   :header-rows: 1

   * - Item
     - State on run 017
   * - setup at the top
     - one endpoint misses by 26.1 ps at SS (``rst_hub_q`` to ``u_pass_seq/ctl_abort[6]``), and hold is met
       (+0.2 ps at FF, +14.2 ps at SS)
   * - flat timing
     - timing both levels flat gives the same single setup miss of 26.1 ps at SS, and hold passes flat
       (+0.2 ps at FF)
   * - slew at the top
     - 12 pins over their limits at SS, of which 9 exceed the 320 ps limit (worst ``wire1014/A`` at
       428.7 ps, 8 of the 9 at wire repeater inputs)
   * - lane input slew
     - the other 3 of the 12 are lane inputs over their 70 ps transition budgets (``u_lane2/ctl_hold``
       86.8 ps, ``u_lane2/ctl_start`` 76.5 ps, ``u_lane0/ctl_side`` 76.1 ps), which the threshold swap
       stage left because their drivers are LVT already
   * - port skew
     - 48.2 ps at SS against the limit of 44.45 ps, with 18 of the 554 port registers over, all clocked
       early (worst ``u_ld_if/in_data_q[26]`` at 329.0 ps against the mean of 377.3 ps). 14 of them are
       input registers of ``u_ld_if`` and 4 are ``st_data`` registers of ``u_st_if``. This is the check
       that fails the run, and it passes at TT (39.1 ps) and FF (33.6 ps).
   * - wells in the top's LVS
     - 1,384 n-wells reach no tap (see below)
   * - lane port budgets
     - 11 of 1,232 lane pins lie more than 40 ps from their budget without a stated reason (worst
       ``u_lane2/ctl_hold``, flat 308.8 ps against 534.9 ps), and the budget file, drawn from run 015's
       routed top, must be drawn again from a closed top
   * - the whole build in one run
     - run 017's ``make signoff`` stopped at the threshold swap stage, whose check found the driver of
       ``u_lane0/ctl_side`` without an LVT flavour. With the stage changed to leave such a driver and name
       it, the stage and those after it ran again on the same build, and the figures above are of that
       layout. No ``make signoff`` has yet run the whole chain unbroken on one commit.

The IR drop is within its limit on run 017 (VDD 1.26% and VSS 1.496% against 1.5% in the top).

The row on the wells stands because the sign-off command cannot take the design as built, and a check of
the project's own stands in for it. The top's LVS reports the lanes' n-wells without taps, because their
taps lie inside the lane's own GDS, which the top's trace does not enter. The lane's own sign-off run,
whose well and tap checks pass on the same GDS, stands in. Equivalence and the RTL check of the top passed
on run 017 with ``scan_en`` at 0, and leave the 16 ``scan_out`` outputs uncompared.
