=============================
Paternoster-SVU specification
=============================

Paternoster-SVU is the state-vector update cluster of the emulator chip. It holds a 13-qubit chunk of a
state vector (8,192 amplitudes) in eight lanes and applies fused two-qubit gates to it in place. You load
and store the chunk over two 256-bit streams from the adjacent mesh router, and you configure the cluster
with packets that arrive in-band on the load stream. The design is built in ASAP7 at 1.125 GHz. The lane is
hardened once and placed eight times in an L-shaped top that wraps around the router.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Planned size in the limits
     - Macros
   * - lane
     - ``svu_lane``
     - ``u_lane0`` to ``u_lane7``
     - 24,000
     - 48,000
     - 4 x ``fakeram7_256x32``
   * - top
     - ``svu_cluster``
     - 1
     - 15,000
     - 30,000
     - 8 x ``svu_lane``

The lane parameter ``NUM_PE`` sets the number of processing elements (1 or 2). Its default is 2 and the
top never overrides it. The pass-length goal assumes ``NUM_PE`` = 2.

The ports, packets and status words are listed in the interface description, which is the reference for
verification. This document explains how the cluster works and how it is built.

Data formats
============

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - Amplitude
     - 32 bits, real part in [31:16], imaginary part in [15:0], each Q1.15 two's complement
   * - Unitary entry
     - 32 bits, real part in [31:16], imaginary part in [15:0], each Q2.14, so that 1.0 (0x4000) is exact
   * - Unitary
     - 4 x 4 entries, entry (r, c) at index 4r + c
   * - Product
     - signed 16 x signed 16 bits, Q2.14 x Q1.15 = Q3.29
   * - Accumulator
     - 34-bit two's complement
   * - Result
     - rounded to 16 bits, ties away from zero, then saturated to [-32768, 32767]

Each output row r is out[r] = sum over c of U[r][c] x in[c], computed separately for the two parts:

* real accumulator = sum over c of (ur x ar - ui x ai)
* imaginary accumulator = sum over c of (ur x ai + ui x ar)
* result = (acc + 2^13 - (1 if acc < 0 else 0)) >>> 14, then saturated

The shift is arithmetic, and the order of accumulation does not change the result. Any 16 entries are
accepted. The sum of one part fits in 34 bits for every input but one: a row of four entries -2-2i on four
amplitudes -1-1i sums its imaginary part to 2^33, which wraps to -2^33 and gives -32768. No unitary has
such a row.

Chunk, lanes and banks
======================

A chunk index i has 13 bits. Bits [2:0] select the lane (the lane-select bits) and bits [12:3] form the
10-bit lane-local index k. In the lane, k[1:0] selects the bank and k[9:2] the word in the bank.

.. list-table::
   :header-rows: 1

   * - Chunk bit q
     - Kind
     - Lane-local bit
     - Location
   * - 0 to 2
     - lane-select
     - none
     - lane number i[2:0]
   * - 3, 4
     - local
     - 0, 1
     - bank k[1:0]
   * - 5 to 12
     - local
     - 2 to 9
     - word address k[9:2]

A gate names two targets, t0 and t1, as chunk bit positions. A tile is the four amplitudes whose indices
differ only in bits t0 and t1. Their slot index is c = {bit t1, bit t0}, so slot bit 0 follows the
packet's first target whatever the bit positions are. Input c of a tile is in[c], and output row r goes
back to the amplitude of slot r.

Operation
=========

You drive the cluster with packets on the load stream. Every packet begins with a header beat and ends
with ``ld_last`` on its final beat. The cluster runs packets strictly in order and sends exactly one
status word for each packet on the status link.

1. A LOAD packet carries 1,024 data beats. Beat k holds local word k of every lane, and word L of the
   beat (``ld_data[32L+31:32L]``) belongs to lane L.
2. A GATE packet carries the two targets in its header and the unitary in two beats.
3. A STORE packet is a header alone. The cluster then sends 1,024 beats on the store stream in the same
   layout as a LOAD, with ``st_last`` on the last.

A typical sequence is LOAD, any number of GATEs, STORE. The status word of a LOAD or STORE follows the
end of its pass. The status word of a GATE follows the end of its last pass.

Packets
-------

The header is word 0 of the header beat. Words 1 to 7 of that beat are ignored.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:24]
     - sync
     - 0xA5
   * - [23:20]
     - opcode
     - 1 LOAD, 2 GATE, 3 STORE
   * - [19:16]
     - t0
     - first target, chunk bit 0 to 12 (GATE only, ignored otherwise)
   * - [15:12]
     - t1
     - second target, chunk bit 0 to 12 (GATE only, ignored otherwise)
   * - [11:8]
     - reserved
     - 0
   * - [7:0]
     - check
     - [31:24] xor [23:16] xor [15:8] xor 0x5A

.. list-table:: Packet lengths
   :header-rows: 1

   * - Packet
     - Beats with the header
     - Contents after the header
   * - LOAD
     - 1,025
     - data beat k carries local word k of every lane
   * - GATE
     - 3
     - beat 0 holds entries 0 to 7 (word w = entry w), beat 1 holds entries 8 to 15
   * - STORE
     - 1
     - none, 1,024 beats then leave on the store stream

``ld_last`` must be set on the last beat of a packet and on no other beat. The sync field and the check
byte let the decoder find the next packet boundary after an error, and a random data word passes them
with a probability of about 2^-20.

Status words
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - 0x01
     - reset done, the first word after every reset
   * - 0x10
     - LOAD done
   * - 0x20
     - GATE done, after the gate's pass
   * - 0x30
     - STORE done, after the router has accepted the beat with ``st_last``
   * - 0xE1
     - header error: sync, check or reserved bits wrong
   * - 0xE2
     - unknown opcode
   * - 0xE3
     - GATE with t0 = t1, or a target above 12
   * - 0xE4
     - length error: ``ld_last`` early or missing

Status words leave in the order of the packets that caused them. The status FIFO never drops a word. A
reset empties it, which is the only way a word is lost.

Gate kinds
----------

The sequencer chooses the passes of a gate from its targets.

.. list-table::
   :header-rows: 1

   * - Targets
     - Passes
     - Lane fields
   * - both local (3 to 12)
     - GATE
     - ``ctl_t0`` = t0 - 3, ``ctl_t1`` = t1 - 3
   * - one lane-select
     - SPLIT
     - ``ctl_t0`` = local position of the local target, ``ctl_ls_slot`` = slot bit of the lane-select target,
       ``ctl_side`` = the lane's value of that bit
   * - two lane-select
     - QUAD
     - ``ctl_side`` = the lane's value of chunk bit t0, ``ctl_ls_slot`` = the lane's value of chunk bit t1,
       ``ctl_t0`` = ``ctl_t1`` = 0

Every gate runs as exactly one pass. The lane still supports the EXCHANGE pass (``ctl_op`` 3), but no gate
kind uses it.

Before the pass of a gate, the top broadcasts the unitary to every lane (section Unitary store).

Passes
======

A pass is one walk over the lanes' banks. All eight lanes start a pass in the same cycle, because the top
drives every ``ctl_start`` through the same number of register stages, and they run in lockstep. The next
pass starts only after the last write of the previous one has reached its bank. Tiles of one pass are
disjoint, so a pass has no read-after-write hazard of its own.

The order in which a lane walks its tiles is the lane's own, but it is the same in every lane. The lane
counts over the bits that a pass does not fix, in ascending bit order, which SPLIT, EXCHANGE and QUAD rely
on to meet their partners' words.

GATE pass
---------

A GATE pass updates 256 tiles in each lane in slots of 8 cycles (16 with ``NUM_PE`` = 1).

.. list-table:: Slot s of a GATE pass
   :header-rows: 1

   * - Cycles of slot s
     - Banks
     - Processing elements
   * - 0 to 3
     - read the four amplitudes of tile s, one per cycle
     - compute tile s - 1
   * - 4 to 7
     - write the four results of tile s - 2, one per cycle
     - compute tile s - 1

The lane makes exactly one bank access in each cycle, so no pattern of addresses can stall it, even when
all four amplitudes of a tile share a bank. PE 0 computes output rows 0 and 1 and PE 1 rows 2 and 3, four
multiply-accumulate cycles a row. Each multiplier takes two pipeline stages, followed by an accumulate and
a round stage. The tile register file holds two tiles of inputs and a result buffer, so the gather of the
next tile overlaps the compute and scatter of the previous ones.

The pass takes 258 slots, 2,064 cycles from its first read to its last write. With ``NUM_PE`` = 1 the pass
takes 4,115 cycles from ``ctl_start`` to ``sts_done`` at the lane pins.

SPLIT pass
----------

A SPLIT pass applies a gate with one lane-select target. Each tile then lies half in a lane and half in its
partner, the lane whose number differs in that lane-select bit. The crossbar connects every lane to its
partner for the whole pass.

In each slot a lane reads its two words of each of two tiles in cycles 0 to 3 and sends every word read to
its partner. It receives the partner's words of the same tiles, computes the two output rows of each tile
that belong to its own side, and writes them back in cycles 4 to 7 of a later slot. That is four reads,
four writes, four words each way and 16 multiply-accumulates a slot, which keeps the 8-cycle slot and the
2,064-cycle pass. Each lane holds its own copy of the unitary because the two lanes of a pair use
different rows in the same cycle.

The partner's word read in cycle n reaches the lane's input register in cycle n + 7 (section EXCHANGE
pass). Both lanes of a pair read the same local addresses in the same cycle.

With ``NUM_PE`` = 1 the slot is 16 cycles, as for GATE, and the pass takes 4,115 cycles from ``ctl_start``
to ``sts_done`` at the lane pins.

EXCHANGE pass
-------------

An EXCHANGE pass swaps a lane-select bit b with a local bit l. A lane whose bit b is s keeps its words
whose bit l is s. It reads each of its 512 words whose bit l is not s, sends the word to its partner, and
writes the word that it receives to the address that it read D cycles earlier. Partners read, in the same
cycle, addresses that differ only in bit l, so the received word belongs exactly there.

D is 7 cycles, counted over the path below.

.. list-table:: Exchange path
   :header-rows: 1

   * - Cycle
     - Where the word is
   * - n
     - bank read (address at the macro)
   * - n + 1
     - macro output
   * - n + 2
     - lane read register
   * - n + 3
     - lane output port register (``wout_``)
   * - n + 4
     - crossbar input register
   * - n + 5
     - crossbar output register
   * - n + 6
     - route register (``win_``)
   * - n + 7
     - lane input port register, bank write

The lane's own share of D is 4 cycles (macro output, read register, output port register and input port
register) and the top's is 3.

Requirement 5 allows at most 8 cycles from a bank read to the partner's bank write. The path meets it
with 7 whatever the distance between the lanes, because every stage is a register.

The read and the write of a cycle must use different banks. The sequencer always swaps with local bit 0,
a bank bit, so a lane's outgoing words lie in two banks. The lane counts over the free bits in ascending
order, so bank bit 1 changes every cycle and the reads alternate between the two banks. The write in cycle
n + D goes to the bank read in cycle n, while the read in cycle n + D uses the other bank exactly when D is
odd. D must therefore be odd. With a word bit as l the reads rotate over all four banks, and D = 7 is not a
multiple of 4, so that case is safe as well.

The pass takes 512 reads, one a cycle, and its last write comes 7 cycles after its last read, 519 cycles
in all.

QUAD pass
---------

A QUAD pass applies a gate whose two targets t0 and t1 are both lane-select bits. The four lanes that
differ only in bits t0 and t1 form a quad, and the cluster holds two quads. A lane's position in its quad
is p = {its bit t1, its bit t0}, the same value as the slot index of the tile component that it holds. A
tile is then the four words at one local index in the four lanes of a quad, and component c of the tile is
in the lane at position c.

The pass runs 256 slots of 8 cycles. Slot s covers local indices 4s to 4s + 3, which lie at word s of the
four banks, and the lane at position p computes the whole tile at local index 4s + p. In each slot the lane
reads its four words, keeps its own component and sends the other three, each to the lane that computes
that tile. It receives the three other components of its own tile, computes all four output rows (16
multiply-accumulates on both processing elements with the lane's own unitary copy), keeps row p and sends
each other row to the lane that holds that component. It then writes its own row and the three rows that it
receives. That is 8 bank accesses, one a cycle, and 6 words each way through ``wout_`` and ``win_`` in every
slot.

In every cycle all eight lanes send to the lane at the same distance d in the quad, so the crossbar carries
a permutation, lane L to lane L xor m(d), with the lane mask below. Position p xor d is the lane whose
number differs from this lane's in the bits that d selects.

.. list-table:: Crossbar mask of a distance
   :header-rows: 1

   * - d
     - Lane mask m(d)
   * - 1
     - 2^t0
   * - 2
     - 2^t1
   * - 3
     - 2^t0 + 2^t1

The table below follows the tile of slot s in the lane at position p. Cycle 0 is the cycle in which its
first read address is at the bank pins, and slot s starts 8s cycles after the pass's first read. The word
ports are counted at the lane's port registers (``wout_`` output register, ``win_`` input register).

.. list-table:: Tile of slot s in the lane at position p
   :header-rows: 1

   * - Cycle
     - Banks
     - Word ports
     - Processing elements
   * - 0
     - read index 4s + (p xor 1)
     -
     -
   * - 1
     - read index 4s + (p xor 2)
     -
     -
   * - 2
     - read index 4s + (p xor 3)
     -
     -
   * - 3
     - read index 4s + p, kept as in[p]
     - ``wout_``: the word read in cycle 0, for position p xor 1
     -
   * - 4, 5
     -
     - ``wout_``: the words read in cycles 1 and 2, for positions p xor 2 and p xor 3
     -
   * - 7, 8, 9
     -
     - ``win_``: in[p xor 1], in[p xor 2], in[p xor 3] of this lane's tile, each in a tile register one cycle
       later
     -
   * - 7 to 10
     -
     -
     - PE 0 row p xor 1, PE 1 row p xor 2, columns in the order p, p xor 1, p xor 2, p xor 3
   * - 11 to 14
     -
     -
     - PE 0 row p xor 3, PE 1 row p, same column order
   * - 17, 18
     -
     - ``wout_``: rows p xor 1 and p xor 2, for those positions
     -
   * - 21, 22
     - write index 4s + (p xor 1) and 4s + (p xor 2) with the rows received on ``win_`` in the same cycle
     - ``win_``: row p of the tiles of positions p xor 1 and p xor 2
     -
   * - 23
     - write index 4s + p with row p
     -
     -
   * - 24
     -
     - ``wout_``: row p xor 3, for that position
     -
   * - 28
     - write index 4s + (p xor 3) with the row received on ``win_`` in the same cycle
     - ``win_``: row p of the tile of position p xor 3
     -

Slots overlap, so in each cycle of the pass the lane works on the tiles of up to four slots. The table
below gives one 8-cycle phase of that steady state, phase 0 being the first cycle of slot s. The mask is
the one that the crossbar applies to the word on ``wout_`` in that phase.

.. list-table:: One slot in steady state
   :header-rows: 1

   * - Phase
     - Bank access
     - ``wout_`` word
     - ``win_`` word
     - Crossbar mask
   * - 0
     - read 4s + (p xor 1)
     - row p xor 3 of slot s - 3
     - in[p xor 2] of slot s - 1
     - m(3)
   * - 1
     - read 4s + (p xor 2)
     - row p xor 1 of slot s - 2
     - in[p xor 3] of slot s - 1
     - m(1)
   * - 2
     - read 4s + (p xor 3)
     - row p xor 2 of slot s - 2
     -
     - m(2)
   * - 3
     - read 4s + p
     - in[p xor 1] of slot s, read in phase 0
     -
     - m(1)
   * - 4
     - write 4(s - 3) + (p xor 3) from ``win_``
     - in[p xor 2] of slot s, read in phase 1
     - row p of slot s - 3
     - m(2)
   * - 5
     - write 4(s - 2) + (p xor 1) from ``win_``
     - in[p xor 3] of slot s, read in phase 2
     - row p of slot s - 2
     - m(3)
   * - 6
     - write 4(s - 2) + (p xor 2) from ``win_``
     -
     - row p of slot s - 2
     - none
   * - 7
     - write 4(s - 2) + p, the lane's own row
     -
     - in[p xor 1] of slot s
     - none

The lane makes exactly one bank access in each cycle, reads in phases 0 to 3 and writes in phases 4 to 7,
so no pattern of addresses can stall it. ``wout_`` is busy in 6 phases and idle (``wout_valid`` 0) in
phases 6 and 7, and ``win_`` carries a word in phases 0, 1 and 4 to 7. The phases are counted from the
pass start, the same in every lane, because all lanes start in one cycle and the crossbar counts its own
8-phase table from the cycle in which the sequencer raises ``ctl_start`` (section Crossbar timing in the
interface description).

The exchange legs of the pass have these latencies:

* A word read in cycle n is on the partner's ``win_`` input register in cycle n + 7, in its tile register
  in cycle n + 8, and enters a multiply-accumulate in cycle n + 8 at the earliest. The path is the one of
  the EXCHANGE pass, ending in the tile register instead of the bank.
* A result on ``wout_`` in cycle n is written to the partner's bank in cycle n + 4, straight from its
  ``win_`` input register. The result leaves the result buffer one cycle earlier, so the buffer to bank leg
  takes 5 cycles.

Requirement 5 allows 8 cycles from a bank read through the crossbar to the partner's bank write. No word
of a QUAD pass goes from a bank read to a partner's bank without a multiply-accumulate between, and each
crossbar leg is within the limit: 8 cycles from the bank read to the partner's tile register, and 5 from
the result buffer to the partner's bank.

The pass's first read is in cycle 0 and the last write of slot 255 in cycle 8 x 255 + 28 = 2,068, so the
pass takes 2,069 cycles, 5 more than a GATE pass. The QUAD pass needs ``NUM_PE`` = 2, because the
crossbar's phase table assumes 8-cycle slots. A lane built with ``NUM_PE`` = 1 takes ``ctl_op`` 5 as an
unknown pass and ignores the start.

LOAD pass
---------

After ``ctl_start`` with ``ctl_op`` LOAD, each cycle with ``win_valid`` writes ``win_data`` to the next local
index, from 0 to 1,023. The top sends the first word no earlier than 2 cycles after ``ctl_start``. The
pass ends when the 1,024th word is written, or at once on ``ctl_abort``. At one beat a cycle it takes
1,024 cycles.

STORE pass
----------

The lanes read local index 0 to 1,023 in order, one a cycle, and each word leaves on ``wout_`` a fixed
number of cycles after its read. ``svu_st_if`` gathers the eight words of a cycle into one beat, word L from lane L, and
queues it in a FIFO of at least 16 beats.

When the router holds ``st_ready`` low, the FIFO fills and ``svu_st_if`` raises the hold bit ``ctl_hold``.
A lane reads no new word while its registered hold bit is 1, but the words already in flight still come
out, at most 6 after the first cycle in which ``ctl_hold`` is 1 at the lane pin. The hold threshold leaves
room in the FIFO for every word in flight, so no beat is lost however long ``st_ready`` stays low. The pass
ends when the last word has left the lanes, and the STORE done word follows once the router has accepted
the beat with ``st_last``.

The router must drain the store stream whatever the state of the load stream. A STORE holds back the next
packet's pass until its last beat has gone.

Throughput
----------

Every gate runs as one pass of 256 slots, so each lane completes one tile every 8 cycles whatever the
targets. With gates sent back to back, the interval between GATE done words is at most 2,112 cycles: 2,064
cycles of GATE or SPLIT pass, or 2,069 of QUAD pass, plus the unitary broadcast, the pass start and the
done word, which must fit in the remaining 43 cycles. The testbench measures the largest such interval over gates with at most one
lane-select target as ``FIGURE pass_cycles``, and the interval that ends with the done word of a gate on
two lane-select bits as ``FIGURE ls2_gate_cycles``. The locked goals hold ``bench_pass_cycles`` and
``bench_ls2_gate_cycles`` to 2,112 each.

Unitary store
=============

``svu_ustore`` holds two halves of 16 entries, active and shadow, and a full flag.

1. The decoder writes a GATE's two unitary beats into the shadow half. The last unitary beat sets the full
   flag, but only after every check of the packet has passed, including its length.
2. While the full flag is set, the decoder holds the next GATE header back, so the shadow is never
   overwritten before it is used. LOAD and STORE headers are not held by the flag.
3. A gate's first pass starts when no pass runs and the full flag is set. The halves swap, the flag clears,
   and the active half is broadcast on ``ub_`` in 8 beats of two entries into every lane's copy. The first
   pass of the gate starts after the last beat.
4. The lane's copy stays unchanged for the rest of the gate.

The halves swap only at the start of a gate. Because the unitary beats of the next GATE may arrive while a
gate runs, the sequence LOAD, G1, G2, G3 sent back to back keeps one unitary per gate.

Errors and recovery
===================

The decoder checks each header for, in this order, the header fields (code 1), the opcode (code 2), the
targets of a GATE (code 3) and the length (code 4). It also checks ``ld_last`` on every later beat of the
packet. Each failing packet gives one error word in place of its done word.

Recovery depends on the beat on which the error is found. If that beat carries ``ld_last``, the next beat
is taken as a header and nothing else is discarded. Otherwise the decoder discards beats up to and
including the next ``ld_last``, and the one error word covers the whole discarded run. A good packet that
follows a short one is therefore kept. The error word is queued once every earlier packet has its word,
without waiting for the end of the discarded run.

.. list-table::
   :header-rows: 1

   * - Case
     - Word
     - Outcome
   * - sync, check or reserved bits wrong
     - 0xE1
     - no pass, recovery as above
   * - unknown opcode
     - 0xE2
     - no pass, recovery as above
   * - GATE with t0 = t1 or a target above 12
     - 0xE3
     - no pass, the shadow and the full flag are unchanged
   * - ``ld_last`` on a LOAD or GATE header, or missing on a STORE header
     - 0xE4
     - no pass
   * - GATE with ``ld_last`` on unitary beat 0, or missing on beat 1
     - 0xE4
     - the full flag is never set and no pass runs
   * - LOAD with ``ld_last`` on data beat k < 1,023
     - 0xE4
     - the LOAD pass ends in every lane (``ctl_abort``), the chunk is undefined
   * - LOAD without ``ld_last`` on data beat 1,023
     - 0xE4
     - all 1,024 words are written, then beats are discarded up to the next ``ld_last``

The error word of a LOAD whose pass has started takes the status entry reserved for that pass. Every other
error word is written by the decoder (section Status FIFO).

Status FIFO
===========

The status FIFO in the hub has 4 entries, and the edge stage at the west edge holds 2 more words. The FIFO
keeps one reserved entry for the status word of the pass that runs.

* The sequencer reserves an entry when it starts a LOAD, a STORE or the first pass of a gate, and it does
  not start one without a free unreserved entry. The pass's done word, or the error word of an aborted
  LOAD, fills that entry.
* The decoder writes an error word only into a free unreserved entry, and only once every earlier packet
  has its status word in the FIFO. Until then it stalls, and at most 4 beats after the failing one are
  accepted before ``ld_ready`` falls.
* After a reset the sequencer reserves an entry for the reset-done word in the same way.

An error word can never take the entry that a running pass needs, so the done word always fits, and the
order of the words is the order of the packets.

Reset
=====

``rst_n`` is asynchronous and active low. It passes through ``svu_reset_sync`` (two flops with
asynchronous assertion and synchronous release, outside the scan chains), then two plain ``clk`` flops, and
drives the synchronous reset of the hub. One further top register for each lane drives the lane's
``rst_n``, and the lane registers it once more before use. The same register resets the hub's copies of
that lane's ``ub_`` and ``ctl_`` feed registers, which stand beside the lane (section Top floorplan), so no
reset wire crosses the L inside a cycle. It is loaded from the same stage in the same cycle as the hub's
reset register, so those copies enter and leave reset with the hub. The two plain flops make sure that every
register sees the reset assert and release in a known cycle, and that a metastable synchronizer output
reaches only one flop.

Functional registers have no asynchronous reset. Control registers have a synchronous reset, datapath
registers have none, and every clock gate is enabled while reset is asserted, so each reset-bearing
register sees the reset. ``clk`` must run while ``rst_n`` is low.

.. list-table:: Reset timing (edge 1 is the first rising edge of ``clk`` after ``rst_n`` falls, edge R1
   the first after it rises)
   :header-rows: 1

   * - Item
     - Enters reset
     - Leaves reset
   * - synchronizer output
     - at once
     - after R2 (R3 if the first flop resolves late)
   * - ``ld_ready``
     - 0 from edge 3
     - see below
   * - ``st_valid``, ``stat_valid``
     - 0 from edge 4 at the latest
     - with the hub
   * - lane control registers
     - at edge 5
     - run from R7 (R8)

**Entry window.** A load beat can still be accepted at edges 1 to 3, and a store beat or status word can
still leave at edges 1 to 4. These transfers belong to the work that the reset ends, and an accepted load
beat is dropped. No port accepts a transfer after that while the logic behind it is in reset.

**What a reset does.** It ends every pass, empties the load skid buffer, the store FIFO and the status
FIFO, clears the unitary full flag, returns the decoder to expecting a header and the lanes to idle, and
restarts each lane's broadcast beat count. Bank contents are kept. The chunk stays valid after a reset
while idle or during a STORE, but it is undefined after a reset during a LOAD, GATE, SPLIT, QUAD or EXCHANGE
pass. A partly sent packet is lost and gives no status word. If the router goes on sending its remaining
beats, the decoder treats the first one as a header and discards the run up to ``ld_last`` with one error
word.

**Release.** The hub counts the fixed cycles until the lanes have left reset, waits for every lane's
``sts_idle``, and queues the reset-done word 0x01. Only then does ``ld_ready`` rise, no earlier than edge
R8 and no later than 32 cycles after ``rst_n`` rises. With ``stat_ready`` at 1, 0x01 is on ``stat_valid``
2 cycles after ``ld_ready`` rises. A header offered in the first cycle with ``ld_ready`` high is accepted.

**Minimum length.** ``rst_n`` must stay low for at least 16 cycles of ``clk``. The reset needs 5 edges to
reach the last register (the lanes' control registers), plus one for a late synchronizer. The minimum
roughly doubles that, so that a reset of the minimum length still clears the whole design after a further
register stage is added on the reset path.

Clocks and modes
================

``clk`` is the only clock. It runs at 889 ps (1.125 GHz) and is timed for setup at SS (0.63 V, 100 C) and
for hold at SS and FF, with 5% on-chip variation derates early and late, 25 ps setup and 8 ps hold
uncertainty. The bank macro has only a typical timing view, so its delays take 10% derates, and timing
through the banks is an estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk`` period
   * - ``func``
     - 0
     - 889 ps
   * - ``shift``
     - 1
     - 10 ns

Every clock gate is the ``svu_clock_gate`` wrapper around the kit's ICG cell. Its test enable is
``scan_en``, and its enable is forced on while reset is asserted. At most 28% of the cells of each level
are SLVT.

Clock trees
-----------

The lane's tree is built from a BUFx12 root with LVT buffers of x4 to x12, timed with the M5 wire model.
The four banks' clock pins are taken off the clock net before the tree is built and connected afterwards
to the nearest register leaf, so that each bank is clocked within about 25 ps of the registers that drive
its pins. The routed lane's insertion delay is about 188 ps at SS (sign-off run of run 006). Its Liberty
views carry that delay inside every arc and as the clock pin's tree path.

The top builds two trees from ``clk``. One drives the top's registers, the other the eight lane clock pins,
and the register tree starts behind delay buffers, so that each lane's pin is reached earlier than the top's
registers by about the lane's own insertion delay. Registers inside a lane and the top's registers on the
lane ports then take their edge at nearly the same time.

Scan
====

Scan uses the kit's scan flop. Each lane has 2 chains (``scan_in[1:0]``, ``scan_out[1:0]``), stitched by
location. The top has 16 chains, and chain 2k + c is lane k's chain c followed by a share of the top's own
flops. In the RTL, lane k's ``scan_in[c]`` connects to the top's ``scan_in[2k+c]``, lane k's ``scan_out[c]``
drives the top's ``scan_out[2k+c]``, and the lane ties its scan outputs to 0. The flow keeps each lane's
``scan_in`` pin on its port as in the RTL and stitches the top's share between the lane's ``scan_out`` pin and
the ``scan_out`` port, so scan insertion rewires only the top's ports. The top's scan flops are cut into 16
equal shares along 10 um columns from east to west, and the eastmost share goes to the chain whose lane
``scan_out`` pin lies furthest east, because the ``scan_out`` ports stand together at the hub's east edge and
only the lane pins tell the chains apart.

``scan_en`` reaches every flop and clock gate unregistered, at both levels, so the shift never depends on
the data in the chain. The reset synchronizer flops are outside the chains.

The SRAM wrapper holds ``ce_in`` low while ``scan_en`` is 1, so a shift never writes a bank. The capture
cycles of a scan test run the functional logic from an arbitrary state and can write the banks, so after a
scan test you must apply a reset of at least the minimum length and load the chunk again.

Lane floorplan
==============

The lane is a square whose side is derived from the scan-inserted netlist with taps at the 54% starting
utilization, where utilization counts cells, taps and macros over the core.

.. list-table:: Lane outline
   :header-rows: 1

   * - Quantity
     - Symbol
     - Value
     - Basis
   * - cells before scan
     - N
     - 24,000
     - estimate
   * - mean cell area before scan
     - a
     - 0.124 um2
     - estimate
   * - cell area before scan
     - A0 = N a
     - 2,976 um2
     - estimate
   * - area added by scan
     - k
     - 12%, the upper end of 6 to 12%
     - estimate (2,400 flops, DFFHQNx1 0.292 um2 to SDFHx1 0.365 um2, chain buffers)
   * - tap cells
     - At
     - 61 um2, about 2,100 x 0.029 um2
     - estimate (one per 25 um of row, end caps)
   * - standard cells and taps
     - As = A0 (1 + k) + At
     - 3,394 um2
     - estimate
   * - macros
     - Am
     - 1,404.5 um2 (4 x 8.36 x 42.0)
     - LEF
   * - core side
     - s = sqrt((As + Am) / 0.54)
     - 94.27 um, taken to the nearest row count as 94.23 um (349 rows of 0.27 um, 1,745 sites of
       0.054 um)
     - estimate
   * - starting utilization at s = 94.23 um
     - (As + Am) / s^2
     - 54.0%
     - estimate
   * - As from the scan-inserted netlist with taps
     - As
     - 3,245.9 um2 (3,210.6 of cells, 35.3 of 1,210 taps)
     - measured, run 002 in the run table
   * - core re-derived from the measured As
     - s
     - 92.826 x 92.880 um (8,621.7 um2, 53.9%), die 94.986 x 95.040 um with a 1.08 um margin
     - measured, run 002 in the run table
   * - core after the QUAD pass (23,434 synthesized cells)
     - s
     - 92.988 x 93.150 um (8,661.8 um2, 53.9%), die 95.148 x 95.310 um (9,068.6 um2)
     - measured, run 013 in the run table

The outline is re-derived from the measured cell area once synthesis runs. The die and the core share the
outline.

Two banks stand at the west edge and two at the east edge, each pair stacked against the north edge. The
macro's pins lie along its west edge on M4, so the west banks are flipped (MY) and the east banks are not
(R0), and every pin edge faces the logic in the middle.

.. list-table:: Lane macros (lane coordinates, R0 lane)
   :header-rows: 1

   * - Bank
     - Lower-left corner (um)
     - Orientation
   * - 0
     - (0, 10.23)
     - MY
   * - 1
     - (0, 52.23)
     - MY
   * - 2
     - (85.87, 10.23)
     - R0
   * - 3
     - (85.87, 52.23)
     - R0

Each macro has a 2 um halo without rows on its sides that face logic, which keeps its M4 pins reachable.
The rows just outside the halo take the hold buffers on the bank inputs. The 10.23 um strip along the
south edge, below the banks, holds the port registers and logic.

All lane ports are on the south edge between the bank columns, on M5, grouped by interface in this order
from west to east: ``ub_``, ``rst_n`` and ``ctl_``, ``clk``, ``sts_``, ``scan_``, ``win_``, ``wout_``. The word
ports are at the east end because six of the eight lanes reach the crossbar eastward. A mirrored (MX)
instance keeps the same order from west to east. Every lane port except ``clk`` and ``scan_en`` is
registered next to its pin.

The lane routes on M1 to M6.

Top floorplan
=============

The top is a grid of four lane columns by three lane rows, with 12 um channels between them and a 12 um
margin on the east edge. The router fills the northeast quarter of the bounding box. The margin places the
router's west edge exactly on a column boundary, so the channel along the router keeps its full 12 um
(without it the edge would fall in the middle of that channel and leave 6 um). The L is a slicing
floorplan, cut once along the router's west edge and once along its south edge (A Survey on Floorplan
Representations in VLSI, section 2, Types of Floorplan).

With the lane side w = 94.23 um, channel c = 12 um and margin m = 12 um:

.. list-table:: Bounding box
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - width W
     - 4w + 3c + m
     - 424.92 um
   * - height H
     - 3w + 2c
     - 306.69 um
   * - bounding box
     - W x H
     - 130,318.7 um2
   * - router quarter, from (W/2, H/2) = (212.46, 153.345)
     - W/2 x H/2
     - 32,579.7 um2
   * - L area
     - 3/4 of the box
     - 97,739.0 um2
   * - eight lanes
     - 8 w^2
     - 71,034.3 um2
   * - hub strip, x 212.46 to 424.92, y 106.23 to 153.345
     - W/2 x w/2
     - 10,010.0 um2
   * - channels and margin
     - the rest
     - 16,694.7 um2

These figures follow the estimated lane side and change with it.

The router quarter holds no cells, rows or wires of the cluster. Lanes fill the four slots of the south row
and the two west slots of the middle and north rows. The hub (decoder, unitary store, sequencer, crossbar,
stream FIFOs and status FIFO) fills the strip below the router, with the crossbar at its west end. Its
15,000 cells take about a quarter of the strip (estimate).

Every lane's ports face a channel that leads to the hub. A lane below its channel is placed MX, with its
ports on its north edge, and a lane above its channel is placed R0.

.. list-table:: Lane slots
   :header-rows: 1

   * - Instance
     - Slot (column, row)
     - Lower-left corner (um)
     - Orientation
     - Port channel
   * - ``u_lane0``
     - (0, south)
     - (0, 0)
     - MX
     - A (rows south and middle)
   * - ``u_lane1``
     - (1, south)
     - (106.23, 0)
     - MX
     - A
   * - ``u_lane2``
     - (2, south)
     - (212.46, 0)
     - MX
     - A, below the hub
   * - ``u_lane3``
     - (3, south)
     - (318.69, 0)
     - MX
     - A, below the hub
   * - ``u_lane4``
     - (0, middle)
     - (0, 106.23)
     - R0
     - A
   * - ``u_lane5``
     - (1, middle)
     - (106.23, 106.23)
     - R0
     - A
   * - ``u_lane6``
     - (0, north)
     - (0, 212.46)
     - R0
     - B (rows middle and north)
   * - ``u_lane7``
     - (1, north)
     - (106.23, 212.46)
     - R0
     - B

The corners above are nominal. The floorplan script moves each origin by a few sites or rows at most, so
that every lane pin lands on a routing track.

The longest route from a lane to the crossbar runs from ``u_lane6`` east along channel B and south along
the channel beside the router. Its half-perimeter estimate (VLSI Floorplanning and Global Optimization
Techniques, section 2.1.2) from the centre of the port group, about (47, 212), to the crossbar, about
(225, 130), is 260 um, and about 280 um with the spread of the port group. The top routes on M1 to M7 and
crosses the lanes only on M7.

Channel cuts
------------

The wires that cross each cut are counted against the usable tracks of a 12 um channel. Horizontal
channels route on M2, M4 and M6, vertical channels on M3, M5 and M7, and the pitches come from the
platform's technology LEF.

.. list-table:: Tracks in a 12 um channel
   :header-rows: 1

   * - Layers
     - Pitch (um)
     - Tracks
   * - M2 or M3
     - 0.036
     - 333
   * - M4 or M5
     - 0.048
     - 250
   * - M6 or M7
     - 0.064
     - 187
   * - all three
     -
     - 770

The usable share is taken as 60% (estimate), 462 tracks a cut: the global router keeps 75% of each layer
on this platform, and a further 15 points go to the repeater rows in the channels, their pin access and
the supply straps with their vias.

Each lane has 155 signal ports besides ``clk``:

* 72 that need a wire of their own to the hub: ``sts_`` (2), ``win_`` (33), ``wout_`` (33), ``scan_in``
  (2), ``scan_out`` (2)
* 83 that carry the same value to every lane apart from ``ctl_side``: ``ub_`` (65), ``ctl_`` (16), ``rst_n``
  and ``scan_en``

The top drives each lane input from a register of its own. The floorplan places each lane's copies of the
``ub_``, ``ctl_`` and reset registers in the channel beside that lane's ports, so that one trunk of 85
wires (the broadcast register, the 18 pass fields that set ``ctl_``, the reset and ``scan_en``) serves
every lane on a route. The north lanes take the trunk up the channel between columns 0 and 1, and their
other wires along channel B and the channel beside the router. The status link adds 10 wires in channel
A, and the store stream its 259 wires in the channel beside the router.

.. list-table:: Wires at each cut (estimate)
   :header-rows: 1

   * - Cut
     - Wires that cross it
     - Count
     - Share of 462
     - With every copy in the hub
   * - channel A, between columns 0 and 1
     - lanes 0 and 4, trunk, status
     - 239
     - 52%
     - 320 (69%)
   * - channel A, at the hub's west end
     - lanes 0, 1, 4 and 5, trunk, status
     - 383
     - 83%
     - 630 (136%)
   * - channel B, between columns 0 and 1
     - lane 6, trunk
     - 157
     - 34%
     - 155 (34%)
   * - channel B, at the channel beside the router
     - lanes 6 and 7
     - 144
     - 31%
     - 310 (67%)
   * - channel between columns 0 and 1, rows middle to north
     - trunk
     - 85
     - 18%
     - 0
   * - channel beside the router, at the notch corner
     - lanes 6 and 7, store stream
     - 403
     - 87%
     - 569 (123%)
   * - channel A below the hub
     - lanes 2 and 3, trunk
     - 229
     - spread over 212 um
     - 310

The tightest cuts are the notch corner (87%) and the east end of channel A (83%). Without the copies
beside the lanes both cuts exceed their tracks, which is why the placement of those registers is part of
the floorplan. The global route of the top, with its congestion map, confirms the count.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Place
   * - load stream
     - notch's south inner edge, above the hub
     - M5
     - follows ``clk`` and ``rst_n``
   * - ``clk``
     - notch's south inner edge
     - M5
     - the first pin east of the notch corner
   * - store stream
     - notch's west inner edge
     - M4
     - starts at the notch corner, reaches the hub through the channel beside the router
   * - status link
     - west edge
     - M4
     - at the west end of channel A, where its edge stage is placed
   * - ``rst_n``
     - notch's south inner edge
     - M5
     - next to ``clk``, see the router pin order below
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east edge, beside the hub
     - M4
     - in the order listed, from south to north

The router pin order is the order of the pins along each notch edge, starting at the notch corner. The top's
floorplan stage places the pins by query in this order and writes the table that the router team reads,
``doc/router_pin_order.csv`` (generated by ``flow/svu_cluster/floorplan.tcl``; columns order, pin,
direction, edge, layer and the pin's centre in um). From run 004:

.. list-table:: Router pin order
   :header-rows: 1

   * - Edge
     - Layer
     - Order from the corner
     - Span
   * - notch south inner edge, y = 154.32 um
     - M5
     - ``clk``, ``rst_n``, ``ld_ready``, ``ld_valid``, ``ld_last``, ``ld_data[0]`` to ``ld_data[255]``
     - x = 215.676 to 425.388 um (261 pins)
   * - notch west inner edge, x = 213.57 um
     - M4
     - ``st_valid``, ``st_last``, ``st_ready``, ``st_data[0]`` to ``st_data[255]``
     - y = 156.444 to 205.980 um (259 pins)

Power grid
==========

The static IR-drop limit of 2.5% per rail is shared as 1.0% in the lane and 1.5% in the top, because the
drop inside a lane adds to the drop of the top's grid above it. At the typical 0.7 V the lane may lose
7 mV and the top 10.5 mV.

.. list-table:: Lane grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (every row boundary)
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - joins the rails and the banks' M4 supply pins to M6
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps and the lane's supply pins

.. list-table:: Top grid (as flow/svu_cluster/pdn.tcl builds it)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (every row boundary)
     - hub and channel rows
   * - M5
     - vertical
     - 0.12
     - 5.335 (a twentieth of the lane column pitch), and one more pair half a pitch off in the channel
       along the router
     - hub and channel straps; cleared 2.97 um deep in front of each lane's pins, where cells are kept
       out to 3.24 um, so that the rail on the edge of the front keeps its vias
   * - M6
     - horizontal
     - 0.288
     - 8.64
     - hub and channel straps
   * - M7
     - vertical
     - 0.544
     - 2.6675 (a fortieth of the lane column pitch)
     - over the whole L, joined to every lane's M6 supply pins where they cross
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - spreads the bump current
   * - M9
     - vertical
     - 2.0
     - 6.25
     - carries the bumps

The supply is fed at bump points on M9, each rail's bumps 50 um apart, and given to sign-off as
``power.sources``. The script finds the M9 straps by query and places the points on them.

Each SRAM is taken at 1.5 mW (an estimate). The lane's power is estimated at
about 15 mW including its four SRAMs, about 21 mA at 0.7 V, and the cluster's at about 130 mW (estimates).
With these currents the lane grid above keeps the estimated drop inside the lane near 1 mV.

The top's IR check must count the lanes' current. Its sign-off power for ``svu_lane`` is the lane's own
sustained-workload run, its four SRAMs included, and that current is drawn at the lane's M6 supply pins.

Timing budgets
==============

Every budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Note
   * - ``ld_*``, ``st_*``
     - 310 ps in and out
     - adjacent router, met with registers next to the pins
   * - ``stat_*``
     - 490 ps in and out
     - distant sequencer, met by the edge stage at the west edge
   * - lane inputs (``rst_n``, ``ctl_``, ``ub_``, ``win_``, ``scan_in``)
     - 489 ps, 55% of the period, for the top's side
     - starting budget
   * - lane outputs (``sts_``, ``wout_``, ``scan_out``)
     - 311 ps, 35% of the period, for the top's side
     - starting budget

The lane budgets are starting values. Once the top is routed, each lane port's budget is rewritten from the
worst of its eight routed contexts, mirrored ones included, with extracted wires and propagated clocks, into
a budget file that the lane's configuration reads, so that one lane layout serves every instance. Each
budget has two sides: the most time outside the lane on the latest path at SS (the ``-max`` delay) and the
least on the earliest path at SS or FF (the ``-min`` delay), which is negative where the top clocks a
capture register later than the lane. In every instance, each lane port's flat slack, setup at SS and hold
at SS and FF, must lie within 40 ps of its slack against the budget, or the budget file says why.

The same file gives each lane input bus a transition budget, the slowest transition at SS on any of its bits
over the eight routed contexts, rounded up to 10 ps. The lane's timing views carry it as the
``max_transition`` of each of those input pins, so the top's repair and its sign-off run hold every lane
input to it. The lane's constraints give it to the BUFx4 that drives each such input, because sign-off needs
a driving cell on every input and OpenSTA then ignores ``set_input_transition``. The edge at the lane pin is
therefore the BUFx4's, and the slow edge itself is timed only by flat timing.

Verification
============

The Python reference model computes the chunk after a sequence of packets, bit-exact, and the expected
status words. The top-level testbench checks the store stream and the status words against it and tests
the lanes where they stand. The simulations use the project's own model of ``fakeram7_256x32``, in which a
write replaces the word, because the platform's model ORs each write into the old one.

A lane testbench, an extra bench of the lane's sign-off, drives the lane's own pins through LOAD, STORE,
GATE and EXCHANGE passes. The cluster never issues an EXCHANGE pass, so only this bench reaches it. A
behavioural partner lane returns its words on ``win_`` 3 cycles after the lane's ``wout_`` words, and later
STORE passes show the banks.

The project's own checks cover what the sign-off command does not measure. ``make scan-sim`` shifts a
0101 flush and a random pattern through every chain of both levels on the netlists written from the
databases, and compares the banks before and after the shift. ``make reset-sim`` releases a reset of the
minimum length from an all-unknown start in Icarus and requires every control output to be known
afterwards. ``make exchange-latency`` traces every word of three QUAD passes over the crossbar, each
component from its bank read to the partner's tile register and each result row from ``wout_`` to its bank
write, and holds each leg to 8 cycles. ``make flat-timing`` times both levels flat and compares each
lane port's flat setup and hold slack with its slack against the budget file, and ``make slvt-share`` counts SLVT cells.
Each check has a negative target that must fail on a broken input.

RTL freeze
==========

The RTL was first frozen at commit 400338e. It is frozen again at commit c77174f, which adds the QUAD pass
for gates on two lane-select bits, the last functional change. The lane then synthesizes to 23,434 cells
(from 23,250), and its outline at 54% starting utilization with taps is 95.148 x 95.310 um (9,068.6 um2,
from 94.986 x 95.040 um). The lane keeps its EXCHANGE pass (``ctl_op`` 3), although no gate kind issues it
any more. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. A change
that the frozen design needs after sign-off is made as an ECO: a script on the routed database, with any
RTL or test change as a patch under ``eco/`` that make applies to a copy. The top's RTL changed once
after that freeze, before either level was signed off, for design review row 32: each lane's copies of the
``ctl_`` and ``ub_valid`` feed registers take their reset from that lane's reset register rather than the
hub's (section Reset). No port's cycle changes, and the lane's RTL is unchanged.
