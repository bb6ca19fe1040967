============================================
Paternoster-SVU floorplan and risk analyses
============================================

The L places eight identical lanes around one hub, so the floorplan's cost lies in the wires between each
lane's south-edge ports and the hub. These analyses measure that cost on the final build and check the
three known risks of the requirements: the exchange latency at the ends of the L's legs, the fan-out through
the narrow channels, and the bank conflicts inside a lane.

``make analysis`` runs them from the final build as it stands and writes ``build/analysis``. It never starts
the flow, and a missing input fails its step. ``ANALYSIS_CLUSTER``, ``ANALYSIS_SIGNOFF`` and
``ANALYSIS_TIMING`` point it at another build. The figures below are those of run 017, read from its top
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

.. list-table:: Nets on the placed top (run 017)
   :header-rows: 1

   * - Kind
     - Lane pins
     - Nets
   * - crossbar
     - ``win_``, ``wout_``
     - 528, 66 for each lane
   * - broadcast
     - ``ub_``, ``ctl_``, ``rst_n``
     - 656, one for each lane pin, since each lane has its own copy of these registers
   * - status
     - ``sts_``
     - 16
   * - scan
     - ``scan_in``, ``scan_out``
     - 32
   * - stream
     - none (nets at the ``ld_`` and ``st_`` ports)
     - 518, 330 um in all

The stream nets end at the registers next to the stream pins and are the same in every arrangement. The
streams reach the lanes through the crossbar nets, which carry the load words into ``win_`` and the store
words out of ``wout_``.

.. list-table:: Half-perimeter wirelength by arrangement (run 017, um)
   :header-rows: 1

   * - Arrangement
     - Crossbar
     - Broadcast
     - Status and scan
     - Total
     - Against the chosen
     - Total with common centres
   * - chosen: south row MX, middle and north rows R0
     - 66,939
     - 8,119
     - 9,273
     - 84,332
     -
     - 170,598
   * - every lane R0
     - 91,987
     - 39,223
     - 11,551
     - 142,761
     - +69.3%
     - 229,043 (+34.3%)
   * - middle row MX, ports into the north row's channel
     - 76,915
     - 23,394
     - 10,206
     - 110,515
     - +31.0%
     - 189,603 (+11.1%)
   * - ``u_lane2`` and ``u_lane3`` trade slots with ``u_lane6`` and ``u_lane7``
     - 82,705
     - 112,299
     - 9,853
     - 204,858
     - +142.9%
     - 170,702 (+0.1%)
   * - south row in the opposite column order
     - 71,041
     - 76,125
     - 9,848
     - 157,014
     - +86.2%
     - 170,444 (-0.1%)

The top's cells stay where they were placed for the chosen arrangement, which favours it, so the last column
repeats the sum with the top's ends of each kind moved to their common centre, where no lane numbering is
favoured.

The chosen arrangement is the shortest on the placed top. With common centres it is within 0.1% of the
shortest, the south row in the opposite column order (170,444 um against 170,598 um). Mirroring the south
row is what gains most. With its ports on the north edge every south lane faces channel A and the hub, and
without it the crossbar and broadcast nets of four lanes run around their lanes, 58,429 um more in all.
Turning the middle row's ports south into channel A rather than north into channel B saves 26,183 um,
because channel A leads straight to the hub while channel B reaches it only through the channel beside the
router. Which lane takes which slot costs almost nothing once the top is placed again (+0.1% and -0.1% with
common centres). On the placed top it costs 86.2% to 142.9%, mostly in the broadcast nets, because the
crossbar's registers and each lane's own copy of the broadcast registers were placed near that lane's
pins.

What the chosen arrangement costs is the reach of the far slots. ``u_lane6``, at the north end of the west
leg, has the longest crossbar nets on average (223.9 um, up to 238.0 um), against the specification's
estimate of about 280 um. The longest single crossbar net is one of ``u_lane0``'s, at 422.9 um, which
exceeds that estimate.

.. list-table:: Crossbar nets of each lane where it stands (run 017)
   :header-rows: 1

   * - Lane
     - Slot, lower-left corner (um)
     - Orientation
     - Mean (um)
     - Longest (um)
   * - ``u_lane0``
     - (0.00, 0.00)
     - MX
     - 169.9
     - 422.9
   * - ``u_lane1``
     - (107.14, 0.00)
     - MX
     - 63.5
     - 78.8
   * - ``u_lane2``
     - (214.27, 0.00)
     - MX
     - 47.3
     - 65.9
   * - ``u_lane3``
     - (321.41, 0.00)
     - MX
     - 162.2
     - 176.3
   * - ``u_lane4``
     - (0.00, 107.19)
     - R0
     - 163.8
     - 177.9
   * - ``u_lane5``
     - (107.14, 107.19)
     - R0
     - 65.6
     - 80.1
   * - ``u_lane6``
     - (0.00, 214.38)
     - R0
     - 223.9
     - 238.0
   * - ``u_lane7``
     - (107.14, 214.38)
     - R0
     - 118.0
     - 147.9

Exchange path at the ends of the legs
=====================================

``u_lane3`` ends the south leg, and ``u_lane6`` and ``u_lane7`` end the west leg. For each of them and each
of its three partners (the lanes whose number differs in one lane-select bit), the script flattens both
levels' netlists and traces the shortest chain of registers from the lane's bank read ports to the
partner's bank write data pins. It follows data pins only, so scan paths and clock gates are left out. The
cycle count is the number of registers on the chain plus the bank's own read cycle. For each stage it then
takes the worst flat setup slack at the stage's endpoints from the flat timing of run 017 (``func`` at SS).

Every one of the nine pairs has the same chain of six registers: the lane's read register and output port
register, the crossbar's input, output and route registers, and the partner's input port register. That
is 7 cycles against the 8 of requirement 5, whatever the distance, since each wire between the levels has
a register at both ends.

.. list-table:: Exchange path (run 017, flat setup at SS in ps)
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
     - 504.3
     - 433.9, 434.9, 385.8
     - 82.0 (at ``u_lane3``'s output port register)
   * - ``u_lane6``
     - ``u_lane7``, ``u_lane4``, ``u_lane2``
     - 7
     - 478.9
     - 385.8, 360.6, 433.9
     - 82.0 (at ``u_lane6``'s output port register)
   * - ``u_lane7``
     - ``u_lane6``, ``u_lane5``, ``u_lane3``
     - 7
     - 574.7
     - 277.2, 421.1, 350.1
     - 82.0 (at ``u_lane7``'s output port register)

The two stages that cross between the levels carry the long wires, and their worst paths start on the
chain itself. They keep at least 277.2 ps of setup slack flat (``u_lane7`` to ``u_lane6``), so the distance
to the crossbar is not what limits these lanes. The worst endpoints on the chain are the lane's own output
port registers (``u_xbar/wout_data[24]`` inside the lane), whose worst path starts at the lane's write
counter (``u_ctrl/write_count[0]``) and not on the exchange chain. That stage lies inside the lane and reads
82.0 ps in every instance. The crossbar's route registers follow with 215.3 to 272.4 ps, on paths from the
load stream's select registers (``u_ld_if/read_select_q``). Each stage's figure is therefore a lower bound
on the exchange path's own slack there. The hold side of the chain was not analysed separately, and flat
hold passes at SS and FF in run 017 (+0.2 ps at FF at worst, inside ``u_st_if``).

Channel cuts
============

The script places a line across the channel at each cut of the specification's wire table (section Top
floorplan, Channel cuts), finds the lanes, channels and router quarter by query, and counts the routed
signal and clock segments that cross each line. It counts the tracks on the layers that hold routed wires
(M2 to M7), and reads the estimates and the usable share of 60% from the specification. The cut below the
hub runs inside the lane halo above ``u_lane2`` and ``u_lane3``, because the hub's own cells begin just
beyond it.

.. list-table:: Routed track use at each cut (run 017)
   :header-rows: 1

   * - Cut
     - Estimate
     - Routed
     - Tracks
     - Use
     - Of the usable share
   * - channel A, between columns 0 and 1
     - 239
     - 233
     - 742
     - 31%
     - 52%
   * - channel A, at the hub's west end
     - 383
     - 334
     - 742
     - 45%
     - 75%
   * - channel B, between columns 0 and 1
     - 157
     - 145
     - 743
     - 20%
     - 33%
   * - channel B, at the channel beside the router
     - 144
     - 102
     - 743
     - 14%
     - 23%
   * - channel between columns 0 and 1, rows middle to north
     - 85
     - 54
     - 770
     - 7%
     - 12%
   * - channel beside the router, at the notch corner
     - 403
     - 388
     - 772
     - 50%
     - 84%
   * - channel A below the hub, over 202.27 um
     - 229
     - 352
     - 12,994
     - 3%
     - 5%

Every channel cut holds its wires. The notch corner is the tightest, as estimated, at 84% of the usable
tracks (204 of 334 tracks on M3, 160 of 251 on M5, 24 of 187 on M7), and the east end of channel A is
second at 75%. At six of the seven cuts the routed count is below the estimate. Below the hub it is about
one and a half times the estimate (352 against 229), which counted one shared trunk of 85 broadcast wires
for both lanes. Each lane has its own copy of the broadcast registers, so each signal pin of ``u_lane2``
and ``u_lane3`` has a wire of its own where it leaves the lane. The remaining crossings there were not
traced net by net. That cut spreads over 202 um of the hub, so it uses 5% of its usable tracks.

Bank conflicts
==============

The lane makes one bank access in each cycle, so no bank pattern can stall it, and the tile rate is set by
the schedule alone. The script reads the gates of the workload case in packet order, pairs each with its
gate-done status word in the bench's workload log, and takes the interval since the previous status word
for every gate that the bench measures (one that follows a gate with at most one lane-select target, or has
two itself). A pass covers 256 tiles in each lane. It names the commit by matching the hashes of the
bench's inputs in the sign-off report against the branch's history.

The log is that of run 017's whole sign-off run of the top. Its inputs match the content of commit bd021a9,
which is unchanged up to commit c74fd47.

.. list-table:: Tile rate by bank pattern (run 017, workload run of the bench)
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
     - 6
     - 2,085
     - 8.14

A gate whose four amplitudes share one bank runs at the same rate as every other gate with at most one
lane-select target: 2,080 cycles between done words, of which 2,064 are the pass itself (258 slots of 8
cycles for 256 tiles) and the rest the gap between passes. The bench's ``FIGURE pass_cycles 2080`` is this
worst interval. A gate on two lane-select bits takes 2,085 cycles (``FIGURE ls2_gate_cycles 2085``), 8.14
cycles a tile, because its QUAD pass runs the same 256 slots of 8 cycles but ends 5 cycles later than a
GATE pass. Like the 8.12 of the other gate kinds, it meets requirement 3 as the locked goal states
(``bench_ls2_gate_cycles`` at most 2,112). Its figure is that of the schedule at commit bd021a9.

Not analysed
============

The figures above come from run 017 only. The hold side of the exchange chain, and the wires that cross
the cut below the hub beyond one per lane pin, were not traced. ``make analysis-negative`` ran on run 012
and failed as it should, by holding the exchange chain of ``u_lane3`` to 6 cycles.
