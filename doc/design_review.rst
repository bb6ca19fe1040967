=============
Design review
=============

Each row is a case that broke the plan as first written, worked through step by step, with its fix and
the test or run that covers it. A row stays open until that test or run has passed. A state of passed refers to the twelve testbench runs
under the sign-off tool (lock, design and bench) at the commit that carries this table, or to the run named.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 1
     - ``st_ready`` low for 2,000 cycles at store beat 100 while the lanes keep reading one word a cycle
       loses 924 beats.
     - high
     - A hold bit in ``ctl_`` stops new reads, and ``svu_st_if`` keeps every word in flight. The router
       drains the store stream whatever the state of the load stream.
     - testbench runs store_stall (``st_ready`` low for 2,000 cycles mid-STORE, and low at the last beat
       with a LOAD queued) and backpressure (``st_ready`` high in 10% of cycles at random)
     - passed
   * - 2
     - The platform's SRAM model ORs each write into the old word: 0x0000_4000 then 0x2000_0000 reads back
       0x2000_4000, and zero bits of a first LOAD stay unknown.
     - high
     - The project's own model of ``fakeram7_256x32``, in which a write replaces the word.
     - testbench run store_stall (LOAD chunk A, STORE, LOAD its complement, STORE)
     - passed
   * - 3
     - LOAD, then G1 and G2 back to back: G2's unitary lands in the shadow before G1's pass starts, and G1
       runs with G2's unitary.
     - high
     - A full flag set by the last unitary beat, GATE headers held back while it is set, and a swap only at
       the start of a gate.
     - testbench run unitary (LOAD and three GATEs back to back, a lane-select GATE followed by a GATE, a
       gap in ``ld_valid`` between unitary beats, a GATE header while the shadow is full)
     - passed
   * - 4
     - A gate on a lane-select bit ran between two exchange passes: targets (0, 5) took about 3,140 cycles,
       and 33 of the 78 target pairs involve a lane-select bit.
     - high
     - A gate with one lane-select target runs as a SPLIT pass at the full rate, with partner words through
       the crossbar and a unitary copy in each lane. A gate on two lane-select targets runs as a QUAD pass
       (row 21).
     - testbench run workload (``pass_cycles`` over gates with at most one lane-select target)
     - passed, ``pass_cycles`` 2,080, with two lane-select targets closed by row 21
   * - 5
     - After a malformed LOAD header the decoder parsed the 1,024 data beats as headers, and a reset or a
       short LOAD lost the packet boundary without a trace.
     - high
     - ``ld_last`` on each packet's final beat, a sync field and check bits in the header, discard up to
       the next ``ld_last``, one error word per discarded run.
     - testbench runs errors (malformed LOAD header, short LOAD followed by a GATE, all-zero beat offered as
       a header) and reset_load (reset mid-LOAD with the router still sending)
     - passed
   * - 6
     - The ports kept handshaking until edge 3 after ``rst_n`` fell, and on release ``ld_ready`` rose at
       edge 3 while the lanes left reset at edge 5, so a beat was accepted with the lanes in reset.
     - medium
     - Synchronizer flops with asynchronous assertion, ``ld_ready`` raised only after every lane has left
       reset, a reset-done word, a stated entry window, and a chunk that is undefined after a reset during a
       LOAD, GATE, SPLIT, QUAD or EXCHANGE pass.
     - testbench runs reset_load, reset_gate (in a GATE, a SPLIT and an EXCHANGE pass), reset_store and
       reset_min (an access in the first cycle after reset, the minimum length from a random start)
     - passed
   * - 7
     - With ``scan_en`` registered at the lane pins, those registers load chain data in shift, so lane flops
       shift only when the chain bit is 1 and a 0101 flush fails.
     - high
     - ``scan_en`` reaches every flop and clock gate unregistered.
     - scan shift simulation (0101 and a random pattern through every chain)
     - passed on the routed lane and the placed top (``make scan-sim``)
   * - 8
     - A register behind a clock gate whose enable is low during reset keeps its power-up unknown, and an
       unknown ``ce_in`` or ``addr_in`` wipes a whole bank in the model.
     - medium
     - Every clock gate is enabled while reset is asserted.
     - four-state reset simulation (no control output unknown after reset), testbench run reset_min
     - passed (``make reset-sim``, RTL and synthesized top)
   * - 9
     - Equal targets (5, 5) wrote three rows to one address with no error, a target of 13 to 15 gave an
       unknown address, and ordering slots by bit position swapped unitary rows 1 and 2.
     - medium
     - The decoder rejects equal targets and targets above 12, and slot bit 0 always follows the packet's
       first target.
     - testbench runs errors (equal and out-of-range targets) and workload (CNOT on targets (2, 3) and
       (3, 2), and every pair of target bits against the model)
     - passed
   * - 10
     - With the status FIFO full, a dropped done word leaves the distant sequencer waiting forever.
     - low
     - No status word is dropped, and the sequencer starts no pass whose done word would not fit.
     - testbench run status (``stat_ready`` low across several passes)
     - passed
   * - 11
     - ``ce_in`` and ``we_in`` come from scan flops, so shift writes into all 32 banks, and the first
       ``ce_in`` with an unknown address wipes a bank in simulation.
     - medium
     - The SRAM wrapper holds ``ce_in`` low while ``scan_en`` is 1, and the chunk is loaded again after a
       scan test.
     - scan shift simulation (bank contents unchanged across shift)
     - passed, 8,192 bank words unchanged (``make scan-sim``)
   * - 12
     - With ``NUM_PE`` = 1 a pass takes about 4,140 cycles against the goal of 2,112.
     - low
     - The goal assumes the planned ``NUM_PE`` = 2. If the first cell count puts ``NUM_PE`` = 1 nearer the
       estimate, the count is reported and the goal restated for 16-cycle slots.
     - first synthesis of the lane at ``NUM_PE`` = 1 and 2
     - passed, run 001
   * - 13
     - Six lanes in columns 0 and 1 brought about 1,261 wires to the hub through cuts with about 866 usable
       tracks.
     - high
     - One word port in each direction (``win_``, ``wout_``) serves loads, stores and exchanges, and each
       lane's broadcast and control copies are placed beside the lane. The specification counts the tracks
       at every channel cut.
     - top global route with congestion map
     - passed, no overflow on M2 to M7, run 004
   * - 14
     - With the router filling exactly the northeast quarter, its west edge fell in the middle of a 12 um
       channel and left 6 um for the store stream's 258 wires.
     - high
     - A 12 um margin on the east edge puts the router's west edge on a column boundary.
     - floorplan check (every channel measured)
     - passed, 12.0 um along the router (``make svu_cluster-check-floorplan``, in CI)
   * - 15
     - Swapping 2,400 flops to scan flops adds 6 to 12% area, so a lane sized before scan starts at 56 to
       58% and fails the utilization check.
     - medium
     - The outline is derived from the scan-inserted netlist with taps, about 94 um square.
     - utilization check
     - passed, 53.9%, run 003
   * - 16
     - A gate on two lane-select bits ran EXCHANGE, SPLIT, EXCHANGE at about 12 cycles a tile and missed
       the 8-cycle rate. The argument that it needs 1.5 partner words a cycle is wrong, because each of the
       four lanes that share a tile can compute one whole tile in four, with 8 bank accesses and 6 words
       each way per 8-cycle slot.
     - high
     - The whole-tile schedule, built as the QUAD pass (row 21).
     - testbench run workload (``ls2_gate_cycles``)
     - passed, closed by row 21: 2,085 cycles against 2,112
   * - 17
     - ``rst_n`` asserted asynchronously into registers with synchronous resets could clear some of them a
       cycle before others and pass metastability into the logic.
     - medium
     - Two plain ``clk`` flops after the synchronizer, ``ld_ready`` cleared no later than the logic behind
       it, and those cycles added to the minimum reset length.
     - testbench run reset_min, four-state reset simulation
     - passed (``make reset-sim``)
   * - 18
     - The error rule discarded up to the next ``ld_last`` after a short packet, which is the next good
       packet's last beat, so the good packet was lost.
     - high
     - Further beats are discarded only if the failing beat lacks ``ld_last``. The length of every packet
       kind is checked, a GATE sets its full flag only after all its checks, and a length error ends the LOAD
       pass in all lanes.
     - testbench run errors (short LOAD followed by a GATE, short GATE followed by a GATE, LOAD without
       ``ld_last`` on its last beat)
     - passed
   * - 19
     - An error word could take the status FIFO entry that a running pass needs for its done word, so the
       done word had no room.
     - high
     - The done word's entry is reserved when the pass starts, and the decoder writes an error word only
       into an unreserved entry, holding ``ld_ready`` low otherwise.
     - testbench run status (``stat_ready`` low with an error while a pass runs)
     - passed
   * - 20
     - The top's IR-drop check had no figure for the lanes' current.
     - medium
     - The top's sign-off power for ``svu_lane`` is the lane's own sustained-workload run with its four
       SRAMs (32.69 mW each), which the IR check applies at one node of each lane. The top's supply enters at
       bump points on M9, each rail's bumps 50 um apart.
     - sign-off run of ``svu_cluster`` (ir), after the lane's workload run
     - passed: VDD 1.24% and VSS 1.44% against 1.5% in the whole sign-off run of run 012, with M7 straps every
       2.6675 um and M9 straps every 6.25 um (from 3.63% and 1.96% in run 010)
   * - 21
     - Requirement 3 holds for any target qubits, but a gate on two lane-select bits ran as EXCHANGE, SPLIT,
       EXCHANGE and took 3,130 cycles, 12.2 a tile.
     - high
     - The QUAD pass: the four lanes of a quad each compute one whole tile in four, with 8 bank accesses and
       6 words each way through the 32-bit ports in every 8-cycle slot, and a crossbar mask that changes
       with the slot phase.
     - testbench runs workload (``FIGURE ls2_gate_cycles``, all six target orders back to back) and
       lane_select (every pair in both orders against the model, ``st_ready`` low in and after such a pass,
       resets in mid-pass), ``make exchange-latency`` on the QUAD legs
     - passed: 2,085 cycles against 2,112; component leg 8 cycles, result leg 5
   * - 22
     - Synthesis merged the per-lane copies of the ``ub_``, ``ctl_`` and lane reset registers into one flop
       for all eight lanes, so one flop drove wires across the whole L, and the cut below the hub carried
       466 wires against an estimate of 229.
     - high
     - The synthesis hook keeps the 656 copy bits as single-bit flops, and global placement moves a copy
       left more than 30 um from its lane pin to the channel in front of it.
     - the top's synthesis (flop count) and global placement (distance of each copy to its pin), then flat
       timing and the lane port budgets on the routed top
     - passed for the copies: kept and placed (median 5.0 um from the pin after global placement, run 013)
       and routed (runs 014 and 015). Their effects were mended in run 015: the slew misses on the
       ``u_lane6`` and ``u_lane7`` feeds (row 28) and the drop on the rails at the pin fronts beside them
       (row 27); the whole sign-off run of run 015 has no slew pin. The top's IR drop is still open (row 27)
   * - 23
     - Scan insertion stitched the top's share ahead of each lane chain, so it rewired the lanes'
       ``scan_in`` pins, which are macro inputs that the sign-off equivalence and RTL checks cannot exempt.
     - medium
     - Each chain runs from its ``scan_in`` port through the lane's chain and then the top's share to its
       ``scan_out`` port, so insertion rewires only ports.
     - ``make svu_cluster-check-floorplan`` (chain order), ``make scan-sim`` on the placed and routed top,
       the equiv and rtl items of the top's whole sign-off run
     - passed: the equiv and rtl items pass in the whole sign-off run of run 014, and their open items
       were removed
   * - 24
     - The lane port budgets came from the placed top with ideal clocks, and on 87 pins the flat slack was
       worse than the slack against budget by more than 40 ps.
     - high
     - ``make lane-budgets`` draws the budgets from the routed, extracted top with propagated clocks, and the
       lane is built against them.
     - ``make flat-timing`` (port budget comparison) on a top built on that lane
     - open: drawn from run 012's routed top (0 of 1,232 pins outside on it), then from run 014's (whose
       top had 113 outside) and from run 015's (28 outside), each time with the lane built against them.
       On run 016's top, which was not closed (34 slew pins on the crossbar inputs), 34 pins are outside,
       33 of them worse by over 40 ps (``wout_`` of ``u_lane0``, ``u_lane4`` and ``u_lane3``, ``ctl_`` and
       ``ub_data[55]`` of ``u_lane2`` and ``u_lane3``, ``u_lane4/rst_n``); each new top moves the contexts.
       Drawn from run 018's top (16 outside on it); run 021's and run 022's tops, with the reset change of
       row 32 and other routes, had 118 and 119 outside. Run 023 drew them from run 022's top with 30 ps of
       room added to each delay budget, and the lane built against them passed every check of its whole
       sign-off run but the record; no top has been built on that lane yet
   * - 25
     - No sign-off run judged transitions at the lane inputs, and only the timing ECO held them, to 250 ps.
     - medium
     - The budget file gives each lane input its slowest transition over the eight routed contexts. The
       lane's timing views carry it as each input pin's ``max_transition``, which the top's sign-off run
       and repair judge, and the ECO's slew step reads the same figures.
     - the electrical item of the top's whole sign-off run
     - open: the top side holds. In run 015 the budgets were drawn from run 014's routed top with 20 ps of
       room; the ECO found two lane inputs over their budgets before its first round and one after
       (``u_lane2/ub_valid``, 77.7 ps against 70 ps), which the threshold swap stage mended, and the whole
       sign-off run of run 015 has no pin over a limit. The lane's own sign-off still drives its inputs with
       a sharp edge (set_input_transition is ignored beside the driving cell that its SDC check requires)
   * - 26
     - Closure leaned on the post-route ECO: global route read -39.7 ps of setup after repair with 3,321 hold
       buffers, and two ECO rounds supplied the useful skew.
     - medium
     - The skew step runs in the clock tree stage on the placed tree, and leaves of input port registers
       that hold misses from the ports are fed a level higher there. The hold paths were read by class
       (``scripts/hold_classes.tcl``): on run 013, 2,812 of the 3,156 endpoints under the 10 ps margin end
       on a scan flop's SI pin, between registers clocked within 3 ps of each other, where the SI hold time
       exceeds the clock-to-output delay at FF.
     - the top's global route and routed timing, and the number of ECO cells
     - open: on run 013 the clock tree stage read +9.5 ps setup and +4.0 ps hold, but the input port rule
       left 250 port hold misses, and lane outputs into ``u_xbar`` still miss hold (capture 18 ps late
       against the lane's latency at FF). In run 014 global route ends at -38.0 ps setup and -14.3 ps hold
       after two repair rounds with full routes (3,813 hold buffers), and the two ECO rounds change 269
       and 44 cells. In run 015 global route ends at -32.5 ps setup and -34.8 ps hold (scan paths between
       ``u_ustore`` copies); the first ECO round (250 cells) reaches +12.8 ps and +1.7 ps on extracted wires,
       and its second round, run by hand, breaks hold on the status link input (-9.6 ps at FF), so the final
       layout comes from the first round and one threshold swap. In run 016 global route ends at -20.6 ps
       and -54.2 ps (the same scan paths between ``u_ustore`` copies), and the first ECO round (552 cells)
       ends at -6.8 ps and -108.0 ps on extracted wires, because its slew step split clock branch wires
       (row 30)
   * - 27
     - The top's static drop read 3.67% on VDD in run 014 against 1.5%: the M5 straps ended on the rail at
       each lane pin front's edge, which then had no via along the front although the register copies
       outside it hang on it, and the first buffers of about 50 clock branches stood on the clock root.
     - high
     - M5 straps clear the fronts 2.97 um deep while cells stay out to 3.24 um; each clock branch buffer
       stands in the middle of its step; one more M5 pair runs down the channel along the router.
     - the ir item of the top's whole sign-off run; a supply drop probe on the clock tree stage (estimate)
     - passed on run 016's top after its first ECO round (single ``ir`` check): VDD 1.26% and VSS 1.50%
       (1.4964%), both at lane nodes, with the first clock branch buffers centred on the channel's VDD
       straps (run 015: VDD 1.67% at those buffers). No whole sign-off run was made on that top, and VSS
       has almost no margin
   * - 28
     - The timing ECO mended slew on the placement estimate, which takes a feed to the ``u_lane6`` and
       ``u_lane7`` copies straight across ``u_lane5``; the router goes round it at up to 2.6 times that
       length, and 24 pins stayed over the limit after two rounds (run 014).
     - high
     - The ECO's slew step runs first, on the extracted wires, and judges a wire by its routed length; a
       split buffer is legalized into the channel on the route. The estimator is brought back in step after
       the step's cell changes (EST-0104 in run 015's second round).
     - the electrical item of the top's whole sign-off run
     - passed: the whole sign-off run of run 015 has no pin over a slew limit
   * - 29
     - The lane's timing views left out its derates: ``write_timing_model`` ignores
       ``set_timing_derate`` (FF views written with and without the derate lines were byte-identical), and
       the top derates only a view's delay arcs, not its setup and hold checks. On run 015 flat timing read
       every lane input worse than the top did through the view, hold at FF by a median of 8.8 ps (up to
       12.0 ps): the flat hold miss of -6.3 ps into ``u_lane6/u_ctrl/side`` (+3.1 ps through the view).
     - high
     - The abstract session reads each input's setup and hold slack with the derates and again with them at
       1.0, and adds the difference to the pin's check tables in the view (up to 13.1 ps at FF, 22.2 ps at
       SS).
     - ``make flat-timing`` on a top built on such views, and ``scripts/view_flat_difference.py`` (flat
       slack less the slack through the view at each lane input)
     - passed on run 016: flat less view runs from -0.1 to +11.6 ps for hold at FF (run 015: -12.0 to
       +5.4 ps) and from -4.5 to +18.8 ps at SS, and flat hold between the levels is +17.5 ps at FF (top to
       lane). Flat timing as a whole still fails inside the top (row 30)
   * - 30
     - The clock tree stage steps a branch to a lagging leaf along the straight line from the root, which
       crosses the lanes; the router takes some branch wires round ``u_lane5`` (about 237 um for 120 um of
       distance, up to 420 ps of slew at SS in run 016). The ECO's slew step then split ten such clock
       wires halfway, timed them on the placement estimate, and after the full route one leaf was clocked
       about 145 ps after its neighbours (hold -108.0 ps at FF on the scan paths into it).
     - high
     - Each branch runs along the shortest free path through the channels (2 um grid, 1 um off the lanes
       and the router quarter), and up to eight lagging leaves within 40 um share one branch, since one
       branch a leaf stacked their buffers in the channel south of ``u_lane5`` (-536.9 ps of setup at
       global route in a trial). The slew step splits a routed wire halfway along its route.
     - the top's ECO rounds on extracted wires and the slack item of its whole sign-off run
     - passed on run 017: no register branch step without a lane-free route (25 in run 016), no clock wire
       split by the ECO, and hold met at sign-off (+0.2 ps at FF; run 016's class between ``u_ustore``
       copies, -42.8 ps, is gone). Setup still misses on another cause (row 31)
   * - 31
     - The timing ECO's skew step feeds the launching leaf of a setup miss from higher in the tree without
       weighing the hold of the paths out of its registers. In run 017 it clocked ``rst_hub_q`` about
       165 ps before the register mean at SS, and hold repair then put three hold buffers (about 134 ps)
       on ``rst_hub_q``'s output ahead of its fanout, so the path to ``u_pass_seq/ctl_abort[6]`` still
       misses setup by 26.1 ps. In the same rounds the port leaf step delayed three leaves of ``u_ld_if`` and
       ``u_st_if`` port registers that led the mean by 39 to 45 ps, and the input port leaf step took
       those delays out again for hold on the stream inputs, which leaves port skew at 48.2 ps against 44.45 ps.
     - high
     - The ECO repairs setup before the skew step, which then takes only what sizing and buffering leave,
       and hold repair keeps 35 ps of setup slack (25 ps at global route). The input port leaf step refuses
       a move that would put a leaf's earliest register more than 30 ps ahead of the register mean at SS.
     - the top's ECO rounds and the slack and clocks items of its whole sign-off run
     - port skew passed on run 018 (16.1 ps, no port register over; the clocks row is gone), and neither
       ECO round moved a leaf or put a hold buffer on ``rst_hub_q``'s output. Setup still misses on the
       same path class, now for its own length (row 32)
   * - 32
     - ``rst_hub_q``, the hub's one reset register, resets the per-lane copies of ``ctl_`` and ``ub_``
       beside each lane's pin front (specification, section on the wires at each cut) within one cycle. To
       the copies of ``u_lane6`` and ``u_lane7`` at the far end of the L's upright leg that path runs
       through about 590 ps of repeated wire (run 018 at sign-off: 591 ps from ``u_ustore/_3878_`` to
       ``u_ustore/ub_valid[6]``), and the launch leaf must be clocked well ahead of the mean to meet it.
       Run 017 missed it by 26.1 ps with the ECO's skew step first and run 018 by 18.8 ps with setup
       repair first.
     - high
     - Each lane's copies of ``ctl_`` and ``ub_valid`` take their reset from that lane's reset register
       ``lane_rst_q``, which already stands beside the lane and is loaded from ``rst_b_q`` in the same cycle
       as ``rst_hub_q`` (specification, section Reset). No register stage is added, so the reset's entry and
       exit windows do not move and no port's cycle changes. ``rst_b_q`` to ``lane_rst_q`` was already a
       path of wire alone across the L, which met setup in run 018. Synthesis of the changed top at commit
       level: 656 feed register bits kept, as before, and 21,058 cells against 20,924, since each copy now
       has a reset gate of its own where one gate had served all eight.
     - the top's slack item and ``make flat-timing``
     - passed: run 021's whole sign-off run read +4.5 ps of setup at SS with no path from ``rst_hub_q``
       among the worst, and ``make flat-timing`` +4.6 ps
   * - 33
     - A later ECO round routes every net afresh after its edits, and its route is not the one that the
       round timed: in run 017 the second round's route left nine repeater nets on the ``u_pass_seq``
       control feeds over the slew limit (323 to 429 ps, against 150 to 317 ps on the first round's
       routes of about the same lengths), and in run 018 it took the first round's -22.1 ps of setup and
       +2.7 ps of hold at FF to -32.8 ps and -3.4 ps, with 7 slew pins, although the resistance-aware mode
       was on.
     - medium
     - In run 017 the second round took setup from -30.3 to -26.1 ps but the slew pins from 5 to 12; in
       run 018 it worsened setup, hold and slew. A later round now scores its input and its own layout on
       their extracted wires (negative worst setup at SS and hold at FF and SS, less 5 ps a slew pin) and
       sends its own layout on only when the score rises and the route left no marker or open net;
       otherwise its input goes on to the threshold swap stage unchanged, and the stage report says which.
       On run 018's figures the first round's layout would have gone on (-32.1 against -71.2 ps).
     - the ECO rounds' stage reports and the top's whole sign-off run
     - passed in run 021: the second round scored -160.0 ps against its input's -309.7 ps (setup +4.3
       against -59.7 ps, 32 slew pins against 50) and was sent on; in run 027 the second round scored
       -309.4 ps against its input's -86.6 ps (setup -44.4 against -11.6 ps, 53 slew pins against 15) and
       its input was sent on unchanged
   * - 34
     - The global router sends clock nets of the top far round a lane when the channel corner south of
       ``u_lane5``, where the hub's wires to the west lanes turn into the channel between the lane rows, has
       no horizontal track to spare. In run 019 four clock nets were routed 358 to 372 um for 71 to 122 um
       of bounding box, round ``u_lane1`` or ``u_lane5``, among them the register tree's
       ``clknet_1_0_1_clk_regs``. At about 20 ohm/um on M4 and M5 that wire put 248 ps into one buffer
       stage at FF, so a quarter of the register tree was clocked about 200 ps late, and the first global
       route read -203.2 ps of hold at FF on 3,428 endpoints and -435.3 ps of setup at SS (the tree stage,
       on the placement estimate: +4.1 and +7.1 ps).
     - high
     - Clock side mended, signal side open. The global route stage routes each clock net that the router
       sent over twice its bounding box plus 100 um again ahead of the signal nets near it
       (``route_clocks_first`` in ``flow/svu_cluster/clock_routes.tcl``): the signal nets with a guide in
       the clock net's pin box and the clock net lose their pins in one incremental pass, the clock nets
       are connected and routed in a second and the signal nets in a third, because the router reroutes a
       net only when its pins change. It runs after the first route and after each route that follows
       repair, and the stage still stops on a clock net that is far round after it. The first
       ``repair_design`` works on the placement estimate and a full route follows it, since on the global
       route estimate its legalizer stopped on DPL-0036 and a repair straight after it crashed the router
       (run 020). In run 021 every route of the stage ended with no clock net far round, and hold at FF
       after the stage was -2.4 ps (run 019: -203.2 ps after the first route). The signal nets that the
       third pass cannot bring back through the corner go round instead: after the stage's last route, which
       no repair follows, 19 signal nets ran over twice their bounding box plus 100 um, mostly ``u_lane0``
       ``win_data`` and ``wout_data``, and setup read -329.9 ps on the estimate (-25.7 ps after the
       previous route). The ECO's slew step split them; two of them set the worst setup after the first
       ECO round (-59.7 ps), and the second round's fresh route, with no clock net far round, met setup
       (+4.3 ps) but left 30 slew pins on lane-driven nets (run 021). Earlier trials: routed alone, with every signal net held, the four clock nets took
       72 to 124 um, so the cause is the signal demand in that corner, not a blockage; no non-default rule,
       no tracks held back in the channels between the lane rows, clock nets on M6 and M7 only, the
       router's critical-net option, an incremental route of the clock nets with the 783 signal nets
       through the corner, and the router's CUGR mode did not help (runs 019 and 020). A channel A 3 um
       wider routed with no clock detour (-54.1 ps setup, -10.2 ps hold before repair), but the
       requirements hold every channel to 12 um. Across channel A just west of the corner, 214 signal nets
       have horizontal guides: 97 from ``u_xbar``, 39 lane ``wout_data``, 33 from ``u_ustore``, 17 from
       ``u_pass_seq``, 22 between repeaters and 6 more. Still to do: repair after the stage's last route
       (a session on run 021's database read +25.8 ps of setup and +10.0 ps of hold at FF after
       repair_design, setup and hold repair, but repair_design's buffers were not legal), or less signal
       demand at the corner. The timing ECO's first round, whose route is incremental, can add such
       routes: in run 025 its slew step's split buffers and its repeaters took the signal nets that
       ``scripts/route_detours.py`` finds far round from 26 to 51, and each of its 15 worst setup paths
       (-633.6 to -199.7 ps) ran through one of the new ones. No stage checks signal nets for detours.
     - the global route stage's clock detour check (``clock_detours_*.rpt``) and the hold figure after
       the first global route, the signal nets over twice their bounding box in the stage's database
     - open: clock side passed in run 021, signal side open; the slew that such routes leave at the end is
       row 35's
   * - 35
     - A wire that a lane drives, or a repeater wire, that the last ECO round's route takes round a lane ends
       far over the slew limit, and no later stage mends it: the ECO's slew step leaves a net that a lane
       drives, and the threshold swap speeds only a cell. In run 021, 30 pins at SS were over 320 ps, the
       worst on crossbar registers fed by ``u_lane5``'s ``wout_data`` pins over about 370 um of wire for
       some 65 um of bounding box (up to 1,199 ps), and 2 lane inputs were over their transition budgets.
     - high
     - A wire ECO stage on the routed database (``flow/svu_cluster/eco_wire.tcl``) takes each such pin on
       the extracted wires: a buffer or inverter on a wire of at most 120 um is sized up one step, any other
       pin gets BUFx12f repeaters at even shares of its route from driver to pin, one for each 150 um less
       one, lane drivers included. Only the changed nets are routed globally; every net is routed again in
       detail on its guide, because with the other nets' wires kept the router stopped on a pin access
       fault (DRT-1231). After run 022 the stage also takes pins within 40 ps of the limit and lane inputs
       within 10 ps of their budgets, since the route of every net again moves slews.
     - the stage's report on its own extraction and the electrical item of the top's whole sign-off run
     - open: in run 022 the stage mended all 30 pins and both lane inputs (44 repeaters, one driver sized;
       setup +11.4 ps at SS and hold +3.3 ps at FF at sign-off), but 4 pins that it had not changed went from
       312 to 320 ps to 324 to 351 ps in its route of every net. Closed in run 027: the version with the 40
       ps margin took 37 pins (41 repeaters, 3 drivers sized) and left none over the limit, and the
       electrical item of the top's whole sign-off run passes
   * - 36
     - CI ran the top's early sign-off on its synthesized netlist although it places the top in the next
       step, so the tap rule, the stitched scan chains and the scan-mode constraints on the inserted scan
       logic were judged only by the whole sign-off run.
     - medium
     - CI runs the top's early sign-off on the placed database that its floorplan check builds.
     - CI (``cluster_early`` on ``build/svu_cluster/5_place.odb``)
     - passed: in a CI run of this change in a fresh clone (15 passed, 0 failed) the step judged the tap
       rule on 24,233 of 24,233 placed cells and passed its exceptions, constrained and sdc items
   * - 37
     - Every lane port budget had a minimum of 0 ps, and the budget file said that no context in the top
       reaches it. Run 013's hold classes list 69 endpoints from lane ``wout_`` outputs into ``u_xbar``
       capture registers (worst -9.0 ps at FF) whose clock arrives 136 ps after the lane's clock pin against
       the lane's own latency of 118 ps, so the lane met its own hold check and could still miss hold in the
       top. Flat timing compared setup slack only.
     - high
     - ``make lane-budgets`` measures each lane pin's earliest path on the routed, extracted top with
       propagated clocks at SS and FF, over the eight lanes, and writes the least time outside, less 20 ps,
       as each entry's first value. The lane's constraints apply it as the ``-min`` delay, and ``make
       flat-timing`` compares each pin's flat hold slack at SS and FF with its hold slack against the budget
       under the same 40 ps rule as setup.
     - ``make flat-timing`` (port budget comparison, hold at SS and FF) on a top built on a lane built
       against such budgets
     - open: with the 0 ps minimums the comparison failed on run 025's first route (1,072 of 1,232 pins
       outside, hold at SS and FF); the budgets drawn from run 025's top after the timing ECO's first round
       (minimums -60 to +20 ps) pass it on that top with run 025's lane, and run 026's lane passes its whole
       sign-off run against them. On run 027's top, built on that lane, no ``wout_`` pin is outside at FF and
       flat hold reads +2.1 ps at FF; 2 ``sts_done`` pins are outside (flat slack further ahead of budget
       than the spread lines state, 328.4 ps on setup and 315.1 ps on hold at SS), which budgets drawn from
       run 027's top would settle
   * - 38
     - The lane's hold repair held only the functional mode, and the shift mode times every lane port with
       a hold side of 0 ps. Where a port's budget has a hold side above 0 ps (``win_*`` at +30 ps in the
       budgets drawn from run 027's top), the shift mode is the stricter, and the lane built against those
       budgets missed hold in shift at its sign-off: -10.4 ps at FF from ``win_data[24]`` into ``u_xbar``
       (33 endpoints at FF, 3 at SS and at TT).
     - medium
     - Hold repair at the lane's clock tree and global route stages sets each port's hold side to the lesser
       of its budget and 0 ps, and sets the budgets back after (``set_hold_sides`` in
       ``flow/svu_lane/setup.tcl``).
     - the slack item of the lane's whole sign-off run (hold in both modes at SS, TT and FF)
     - passed in run 028 (commit 2de4fd1): the slack item passes 36 of 36, lane SIGNOFF PASS
   * - 39
     - No stage after the timing ECO's first round repaired hold, and each later stage that routes every net
       again moves hold by a few ps. Run 028's first round left one endpoint at -10.1 ps of hold at FF
       (``u_ld_if`` ``in_data_q[6]`` straight into the scan input of ``u_xbar`` ``out_data_q[233]``, whose
       clock arrives 55.4 ps later) after its own estimate had read +5.0 ps, the second round sent its input
       on, and the top's sign-off run read -8.7 ps after the wire ECO. The wire ECO also left one pin over the
       slew limit, whose route it could not walk.
     - high
     - A hold and slew ECO stage on the setup threshold swap's routed database
       (``flow/svu_cluster/eco_hold.tcl``, the final database's source): every endpoint under 4 ps of hold at
       FF or SS on the extracted wires gets a buffer at its pin until the estimate reads 8 ps, every pin
       within 30 ps of the slew limit a repeater at the midpoint to its driver, and every net is routed again
       on its guide, with the result extracted and judged in the stage.
     - the slack and electrical items of the top's whole sign-off run
     - passed in run 029 (make signoff at commit 704167f on run 028's build): the stage put 18 hold buffers
       and 1 repeater; the slack item passes 36 of 36 (hold +3.5 ps at FF) and the electrical item 13 of 13
