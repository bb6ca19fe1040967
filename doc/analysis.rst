============================================
Paternoster-SVU floorplan and risk analyses
============================================

The L places eight identical lanes around one hub, so the floorplan's cost lies in the wires between each
lane's south-edge ports and the hub. These analyses measure that cost on the final build and check the
three known risks of the requirements: the exchange latency at the ends of the L's legs, the fan-out through
the narrow channels, and the bank conflicts inside a lane.

``make analysis`` runs them from the final build as it stands and writes ``build/analysis``. It never starts
the flow, and a missing input fails its step. ``ANALYSIS_CLUSTER``, ``ANALYSIS_SIGNOFF`` and
``ANALYSIS_TIMING`` point it at another build. The figures below are those of run 012, read from its top
database, the layout and bench outputs of its whole sign-off runs, and its flat timing.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Script
     - Reads
   * - lane slot assignment
     - ``scripts/analysis_slots.py``
     - the top's final database
   * - exchange path
     - ``scripts/analysis_exchange.py``
     - both levels' final netlists and the flat timing paths at SS
   * - channel cuts
     - ``scripts/analysis_channels.py``
     - the top's final database and the specification's wire table
   * - bank conflicts
     - ``scripts/analysis_bank_conflicts.py``
     - the bench's workload run, its case files and the sign-off report
   * - stream and status ports
     - ``scripts/analysis_ports.py``
     - the flat timing paths at SS and FF, for the integration notes

Lane slot assignment
====================

The wirelength of each net is its half-perimeter, the half perimeter of the smallest rectangle that holds
all its pins (VLSI Floorplanning and Global Optimization Techniques, section 2.1.2, Wirelength Estimation).
The script first collapses each net that touches a lane pin through its buffers, inverters and hold
buffers, since those are rebuilt for any arrangement. What is left joins lane pins, the top's registers and
logic, and ports, and forms the interconnection between the modules of the floorplan model (same document,
section 2.1.1, Floorplanning Model). Each arrangement then moves the lane pins by slot and orientation, and
a check first confirms that the model puts every pin of the placed lanes where the database has it.

.. list-table:: Nets on the placed top (run 012)
   :header-rows: 1

   * - Kind
     - Lane pins
     - Nets
   * - crossbar
     - ``win_``, ``wout_``
     - 528, 66 for each lane
   * - broadcast
     - ``ub_``, ``ctl_``, ``rst_n``
     - 89, each reaching all eight lanes
   * - status
     - ``sts_``
     - 16
   * - scan
     - ``scan_in``, ``scan_out``
     - 32
   * - stream
     - none (nets at the ``ld_`` and ``st_`` ports)
     - 518, 346 um in all

The stream nets end at the registers next to the stream pins and are the same in every arrangement. The
streams reach the lanes through the crossbar nets, which carry the load words into ``win_`` and the store
words out of ``wout_``.

.. list-table:: Half-perimeter wirelength by arrangement (run 012, um)
   :header-rows: 1

   * - Arrangement
     - Crossbar
     - Broadcast
     - Status and scan
     - Total
     - Against the chosen
     - Total with common centres
   * - chosen: south row MX, middle and north rows R0
     - 67,602
     - 36,943
     - 9,593
     - 114,137
     -
     - 125,811
   * - every lane R0
     - 92,578
     - 44,984
     - 11,864
     - 149,426
     - +30.9%
     - 161,100 (+28.0%)
   * - middle row MX, ports into the north row's channel
     - 76,621
     - 37,110
     - 10,399
     - 124,130
     - +8.8%
     - 134,998 (+7.3%)
   * - ``u_lane2`` and ``u_lane3`` trade slots with ``u_lane6`` and ``u_lane7``
     - 82,019
     - 37,454
     - 10,321
     - 129,794
     - +13.7%
     - 125,914 (+0.1%)
   * - south row in the opposite column order
     - 72,073
     - 36,965
     - 10,317
     - 119,354
     - +4.6%
     - 125,811 (0.0%)

The top's cells stay where they were placed for the chosen arrangement, which favours it, so the last column
repeats the sum with the top's ends of each kind moved to their common centre, where no lane numbering is
favoured.

The chosen arrangement is the shortest in both columns. Mirroring the south row is what gains most: with its
ports on the north edge every south lane faces channel A and the hub, and without it the crossbar and
broadcast nets of four lanes run around their lanes, 35,289 um more in all. Turning the middle row's ports
south into channel A rather than north into channel B saves 9,993 um, because channel A leads straight to
the hub while channel B reaches it only through the channel beside the router. Which lane takes which slot costs nothing once the top is
placed again (+0.1% and 0.0% with common centres). On the placed top it costs 4.6% to 13.7%, because the
crossbar's registers for each lane were placed near that lane's route.

What the chosen arrangement costs is the reach of the far slots. ``u_lane6``, at the north end of the west
leg, has the longest crossbar nets, up to 239.6 um against the specification's estimate of about 280 um.

.. list-table:: Crossbar nets of each lane where it stands (run 012)
   :header-rows: 1

   * - Lane
     - Slot, lower-left corner (um)
     - Orientation
     - Mean (um)
     - Longest (um)
   * - ``u_lane0``
     - (0.00, 0.00)
     - MX
     - 172.1
     - 193.2
   * - ``u_lane1``
     - (106.70, 0.00)
     - MX
     - 59.9
     - 81.7
   * - ``u_lane2``
     - (213.41, 0.00)
     - MX
     - 60.3
     - 90.6
   * - ``u_lane3``
     - (320.11, 0.00)
     - MX
     - 155.9
     - 169.8
   * - ``u_lane4``
     - (0.00, 106.92)
     - R0
     - 175.0
     - 204.8
   * - ``u_lane5``
     - (106.70, 106.92)
     - R0
     - 58.1
     - 86.2
   * - ``u_lane6``
     - (0.00, 213.84)
     - R0
     - 223.7
     - 239.6
   * - ``u_lane7``
     - (106.70, 213.84)
     - R0
     - 119.2
     - 133.9

Exchange path at the ends of the legs
=====================================

``u_lane3`` ends the south leg, and ``u_lane6`` and ``u_lane7`` end the west leg. For each of them and each
of its three partners (the lanes whose number differs in one lane-select bit), the script flattens both
levels' netlists and traces the shortest chain of registers from the lane's bank read ports to the
partner's bank write data pins. It follows data pins only, so scan paths and clock gates are left out. The
cycle count is the number of registers on the chain plus the bank's own read cycle. For each stage it then
takes the worst flat setup slack at the stage's endpoints from the flat timing of run 012 (``func`` at SS).

Every one of the nine pairs has the same chain of six registers: the lane's read register and output port
register, the crossbar's input, output and route registers, and the partner's input port register. That
is 7 cycles against the 8 of requirement 5, whatever the distance, since each wire between the levels has
a register at both ends.

.. list-table:: Exchange path (run 012, flat setup at SS in ps)
   :header-rows: 1

   * - Lane
     - Partner
     - Cycles
     - Lane to crossbar
     - Crossbar to partner
     - Worst endpoint on the chain
   * - ``u_lane3``
     - ``u_lane2``, ``u_lane1``, ``u_lane7``
     - 7
     - 541.7
     - 376.4, 383.9, 408.3
     - 184.1 (into ``u_lane7``)
   * - ``u_lane6``
     - ``u_lane7``, ``u_lane4``, ``u_lane2``
     - 7
     - 463.8
     - 408.3, 356.5, 376.4
     - 184.1 (into ``u_lane7``)
   * - ``u_lane7``
     - ``u_lane6``, ``u_lane5``, ``u_lane3``
     - 7
     - 568.7
     - 333.9, 405.0, 356.4
     - 184.4 (into ``u_lane3``)

The two stages that cross between the levels carry the long wires, and their worst paths start on the
chain itself. They keep at least 333.9 ps of setup slack flat, so the distance to the crossbar is not what
limits these lanes. The worst endpoints on the chain are the crossbar's route registers, whose worst path
starts at the load stream's select register (``u_ld_if/read_select_q[0]``) and not on the exchange chain.
Each stage's figure is therefore a lower bound on the exchange path's own slack there. The hold side of
the chain was not analysed separately, and flat hold passes at every corner of run 012 (+4.0 ps at FF at
worst, inside ``u_ustore``).

Channel cuts
============

The script places a line across the channel at each cut of the specification's wire table (section Top
floorplan, Channel cuts), finds the lanes, channels and router quarter by query, and counts the routed
signal and clock segments that cross each line. It counts the tracks on the layers that hold routed wires
(M2 to M7), and reads the estimates and the usable share of 60% from the specification. The cut below the
hub runs inside the lane halo above ``u_lane2`` and ``u_lane3``, because the hub's own cells begin just
beyond it.

.. list-table:: Routed track use at each cut (run 012)
   :header-rows: 1

   * - Cut
     - Estimate
     - Routed
     - Tracks
     - Use
     - Of the usable share
   * - channel A, between columns 0 and 1
     - 239
     - 237
     - 743
     - 32%
     - 53%
   * - channel A, at the hub's west end
     - 383
     - 293
     - 743
     - 39%
     - 66%
   * - channel B, between columns 0 and 1
     - 157
     - 153
     - 742
     - 21%
     - 34%
   * - channel B, at the channel beside the router
     - 144
     - 95
     - 742
     - 13%
     - 21%
   * - channel between columns 0 and 1, rows middle to north
     - 85
     - 43
     - 753
     - 6%
     - 10%
   * - channel beside the router, at the notch corner
     - 403
     - 389
     - 770
     - 51%
     - 84%
   * - channel A below the hub, over 201.41 um
     - 229
     - 466
     - 12,938
     - 4%
     - 6%

Every channel cut holds its wires. The notch corner is the tightest, as estimated, at 84% of the usable
tracks (227 of 333 tracks on M3, 144 of 250 on M5, 18 of 187 on M7), and the east end of channel A is
second at 66%. At six of the seven cuts the routed count is at or below the estimate. Below the hub it is
twice the estimate, which counted one shared trunk of 85 broadcast wires for both lanes. Synthesis merges
the lanes' copies of the broadcast registers, so each of the 310 signal pins of ``u_lane2`` and ``u_lane3``
has a wire of its own where it leaves the lane. The remaining crossings there were not traced net by net.
That cut spreads over 201 um of the hub, so it uses 6% of its usable tracks.

Bank conflicts
==============

The lane makes one bank access in each cycle, so no bank pattern can stall it, and the tile rate is set by
the schedule alone. The script reads the gates of the workload case in packet order, pairs each with its
gate-done status word in the bench's workload log, and takes the interval since the previous status word
for every gate that the bench measures (one that follows a gate with at most one lane-select target, or has
two itself). A pass covers 256 tiles in each lane. It names the commit by matching the hashes of the
bench's inputs in the sign-off report against the branch's history.

The log is that of run 012's whole sign-off run of the top. Its inputs match the content of commit ac39a47,
which is unchanged up to run 012's commit e783348.

.. list-table:: Tile rate by bank pattern (run 012, workload run of the bench)
   :header-rows: 1

   * - Targets
     - Gates measured
     - Cycles a pass
     - Cycles a tile
   * - both on word bits, all four amplitudes in one bank
     - 30
     - 2,080
     - 8.12
   * - one bank bit
     - 15
     - 2,080
     - 8.12
   * - both bank bits
     - 1
     - 2,080
     - 8.12
   * - one lane-select bit
     - 31
     - 2,080
     - 8.12
   * - two lane-select bits
     - 4
     - 3,130
     - 12.23

A gate whose four amplitudes share one bank runs at the same rate as every other gate with at most one
lane-select target: 2,080 cycles between done words, of which 2,064 are the pass itself (258 slots of 8
cycles for 256 tiles) and the rest the gap between passes. The bench's ``FIGURE pass_cycles 2080`` is this worst interval. A gate on two lane-select
bits takes 3,130 cycles (``FIGURE ls2_gate_cycles 3130``), 12.23 cycles a tile against the 8 of
requirement 3, and stays a listed miss. Its figure is that of the schedule at commit ac39a47 and changes
with a new schedule for these gates.

Not analysed
============

The analyses ran on run 012 only. The hold side
of the exchange chain, and the wires that cross the cut below the hub beyond one per lane pin, were not
traced. ``make analysis-negative`` has run and failed as it should, by holding the exchange chain of
``u_lane3`` to 6 cycles.
