=========================
Paternoster-SVU interface
=========================

``svu_cluster`` connects to the adjacent router through a 256-bit load stream and a 256-bit store stream,
and to a distant sequencer through an 8-bit status link. Every port is synchronous to ``clk`` except
``rst_n``. On each link a transfer happens on a rising edge of ``clk`` in a cycle in which valid and ready
are both 1. The cluster holds an output's valid, data and last unchanged until the transfer happens. The
router may raise and drop ``ld_valid`` between beats as it likes. ``ld_valid`` may also fall before an
offered beat is accepted.

This document gives what you see at the ports, which is what verification checks. The specification
explains the passes behind it.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     - 889 ps in ``func``, 10 ns in ``shift``
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous, low for at least 16 cycles of ``clk``
     - reset, active low (section Reset)
   * - ``ld_valid``
     - in
     - 1
     - 310 ps outside delay, into a register
     - a load beat is offered
   * - ``ld_last``
     - in
     - 1
     - as ``ld_valid``
     - last beat of a packet
   * - ``ld_data``
     - in
     - 256
     - as ``ld_valid``
     - word w (``ld_data[32w+31:32w]``) belongs to lane w
   * - ``ld_ready``
     - out
     - 1
     - 310 ps outside delay, from a register
     - the cluster accepts a load beat
   * - ``st_valid``
     - out
     - 1
     - 310 ps outside delay, from a register
     - a store beat is offered
   * - ``st_last``
     - out
     - 1
     - as ``st_valid``
     - last beat of a STORE
   * - ``st_data``
     - out
     - 256
     - as ``st_valid``
     - word w comes from lane w
   * - ``st_ready``
     - in
     - 1
     - 310 ps outside delay, into a register
     - the router accepts a store beat
   * - ``stat_valid``
     - out
     - 1
     - 490 ps outside delay, from the edge stage
     - a status word is offered
   * - ``stat_data``
     - out
     - 8
     - as ``stat_valid``
     - status word (section Status words)
   * - ``stat_ready``
     - in
     - 1
     - 490 ps outside delay, into the edge stage
     - the sequencer accepts a status word
   * - ``scan_en``
     - in
     - 1
     - static in ``func`` (0), 1 in ``shift``
     - shift enable, reaches every flop and clock gate unregistered
   * - ``scan_in``
     - in
     - 16
     - ``shift`` mode
     - chain inputs, chain 2k + c runs through lane k's chain c
   * - ``scan_out``
     - out
     - 16
     - ``shift`` mode
     - chain outputs, tied to 0 in the RTL

Packets
=======

A packet is a run of load beats that ends with ``ld_last``. Its first beat is a header, and the header is
word 0 of that beat. Words 1 to 7 of the header beat are ignored.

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

For example, a GATE on targets (3, 5) has the check 0xA5 xor 0x23 xor 0x50 xor 0x5A = 0x8C, so its header
word is 0xA523508C.

.. list-table:: Packet formats
   :header-rows: 1

   * - Packet
     - Beats
     - Beats after the header
     - ``ld_last``
   * - LOAD
     - 1 + 1,024
     - in data beat k (0 to 1,023), word L is lane L's amplitude at local index k
     - on data beat 1,023 only
   * - GATE
     - 1 + 2
     - unitary beat 0 holds entries 0 to 7 in words 0 to 7, and unitary beat 1 holds entries 8 to 15 in
       words 0 to 7
     - on unitary beat 1 only
   * - STORE
     - 1
     - none
     - on the header

A unitary entry (r, c) is at index 4r + c and holds the real part in [31:16] and the imaginary part in
[15:0], each Q2.14. An amplitude holds its parts in the same places, each Q1.15. Chunk index i of lane L
at local index k is i = 8k + L.

After a STORE header the cluster sends 1,024 beats on the store stream. Beat k carries local index k of
every lane, word L from lane L, and ``st_last`` is 1 on beat 1,023 only.

Errors
------

The decoder checks a header for, in this order, the header fields, the opcode, the targets and the length.
The first failing check sets the error code. It also checks ``ld_last`` on every beat of a packet.

If the beat on which an error is found carries ``ld_last``, the next beat is a header. Otherwise the
decoder discards beats up to and including the next ``ld_last``. Each failing packet gives exactly one
error word, which covers any run of discarded beats. The error word is queued once every earlier packet has
its word, without waiting for the end of the discarded run.

.. list-table::
   :header-rows: 1

   * - Case
     - Found on
     - Word
     - Outcome
   * - sync not 0xA5, check wrong, or reserved bits not 0
     - header
     - 0xE1
     - no pass
   * - opcode not 1, 2 or 3
     - header
     - 0xE2
     - no pass
   * - GATE with t0 = t1, t0 > 12 or t1 > 12
     - header
     - 0xE3
     - no pass, unitary store unchanged
   * - ``ld_last`` on a LOAD or GATE header
     - header
     - 0xE4
     - no pass, the next beat is a header
   * - STORE header without ``ld_last``
     - header
     - 0xE4
     - no pass, discard up to the next ``ld_last``
   * - GATE with ``ld_last`` on unitary beat 0
     - unitary beat 0
     - 0xE4
     - no pass, full flag not set, the next beat is a header
   * - GATE without ``ld_last`` on unitary beat 1
     - unitary beat 1
     - 0xE4
     - no pass, full flag not set, discard up to the next ``ld_last``
   * - LOAD with ``ld_last`` on data beat k < 1,023
     - data beat k
     - 0xE4
     - the LOAD pass ends, the chunk is undefined, the next beat is a header
   * - LOAD without ``ld_last`` on data beat 1,023
     - data beat 1,023
     - 0xE4
     - all 1,024 words are written, discard up to the next ``ld_last``

A failing packet gives its error word in place of its done word. An all-zero beat offered as a header
fails with 0xE1.

Status words
============

.. list-table::
   :header-rows: 1

   * - ``stat_data``
     - Meaning
     - Sent
   * - 0x01
     - reset done
     - first word after every reset (section Reset)
   * - 0x10
     - LOAD done
     - after the 1,024th word is written in every lane
   * - 0x20
     - GATE done
     - after the gate's pass has made its last bank write in every lane
   * - 0x30
     - STORE done
     - after the beat with ``st_last`` has been accepted
   * - 0xE0 + code
     - error, code 1 to 4
     - section Errors

Each packet gives exactly one status word, and the words leave in packet order. No word is dropped except
by a reset.

Lane ports
==========

``svu_lane`` has the parameter ``NUM_PE`` (default 2, never overridden). Every input except ``clk`` and
``scan_en`` is registered next to its pin, and every output comes straight from a lane register. The top
drives every lane input from a top register with the same number of stages to every lane, so all lanes see
``ctl_start`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - clock
   * - ``rst_n``
     - in
     - 1
     - 489 ps budget for the top's side
     - synchronous reset, active low, from a top register, with a minimum length of two cycles. The lane
       registers ``rst_n`` once, so its outputs show a reset from cycle R + 2, where R is the first cycle
       with ``rst_n`` at 0 at the pin. Two cycles low end any pass and leave the lane idle, and a
       ``ctl_start`` in the first cycle with ``rst_n`` at 1 is taken.
   * - ``ctl_start``
     - in
     - 1
     - as ``rst_n``
     - one-cycle pulse: start pass ``ctl_op`` with the ``ctl_`` fields of the same cycle
   * - ``ctl_op``
     - in
     - 3
     - as ``rst_n``
     - 0 LOAD, 1 GATE, 2 SPLIT, 3 EXCHANGE, 4 STORE, 5 QUAD
   * - ``ctl_t0``
     - in
     - 4
     - as ``rst_n``
     - GATE: local bit (0 to 9) of slot bit 0. SPLIT: local bit of the local target. EXCHANGE: local bit l
       to swap. QUAD: 0
   * - ``ctl_t1``
     - in
     - 4
     - as ``rst_n``
     - GATE: local bit of slot bit 1. Otherwise 0
   * - ``ctl_ls_slot``
     - in
     - 1
     - as ``rst_n``
     - SPLIT: the slot bit of the lane-select target (0: t0, 1: t1). QUAD: the lane's value of chunk bit
       t1, bit 1 of its quad position
   * - ``ctl_side``
     - in
     - 1
     - as ``rst_n``
     - SPLIT, EXCHANGE: the lane's value of the lane-select bit involved. QUAD: the lane's value of chunk
       bit t0, bit 0 of its quad position
   * - ``ctl_hold``
     - in
     - 1
     - as ``rst_n``
     - STORE: 1 stops new reads
   * - ``ctl_abort``
     - in
     - 1
     - as ``rst_n``
     - one-cycle pulse: end the LOAD pass at once, with no ``sts_done``
   * - ``sts_idle``
     - out
     - 1
     - 311 ps budget for the top's side
     - 1 while no pass runs, in reset too
   * - ``sts_done``
     - out
     - 1
     - as ``sts_idle``
     - one-cycle pulse when a pass ends
   * - ``ub_valid``
     - in
     - 1
     - as ``rst_n``
     - unitary broadcast beat
   * - ``ub_data``
     - in
     - 64
     - as ``rst_n``
     - beat b holds entry 2b in [31:0] and entry 2b + 1 in [63:32]
   * - ``win_valid``
     - in
     - 1
     - as ``rst_n``
     - a word in
   * - ``win_data``
     - in
     - 32
     - as ``rst_n``
     - LOAD data, the partner's word in SPLIT and EXCHANGE, or a tile component or result row in QUAD
   * - ``wout_valid``
     - out
     - 1
     - as ``sts_idle``
     - a word out, 0 in LOAD and GATE passes and while idle
   * - ``wout_data``
     - out
     - 32
     - as ``sts_idle``
     - STORE data, the word for the partner in SPLIT and EXCHANGE, or a tile component or result row in
       QUAD
   * - ``scan_en``
     - in
     - 1
     - unregistered
     - shift enable
   * - ``scan_in``
     - in
     - 2
     - as ``rst_n``
     - chain inputs, stitched by the flow
   * - ``scan_out``
     - out
     - 2
     - as ``sts_idle``
     - chain outputs, tied to 0 in the RTL

The budgets count from the mean clock arrival and are the starting values (55% and 35% of the period).
They are later rewritten from the routed top.

Timing at the lane pins
-----------------------

Cycle n is the cycle in which a value is on the pin, and C is the cycle of ``ctl_start`` at the pin.

* **Start.** The top raises ``ctl_start`` only while the lane is idle. For GATE, SPLIT and QUAD the
  unitary broadcast has ended before ``ctl_start``. A lane that runs a pass ignores ``ctl_start``.
* **Broadcast.** The top sends exactly 8 ``ub_valid`` beats for each gate, and only while every lane is
  idle. The lane counts beats b from 0 after reset, wrapping after 7.
* **LOAD.** Each cycle with ``win_valid`` writes ``win_data`` to the next local index, from 0 to 1,023
  (bank k[1:0], word k[9:2]). The first ``win_valid`` comes no earlier than 2 cycles after ``ctl_start``.
  ``sts_done`` comes 3 cycles after the 1,024th ``win_valid``. ``ctl_abort`` ends the pass with no
  ``sts_done``, and the top sends it only during a LOAD.
* **STORE.** The lane reads local index 0 to 1,023 in order, one a cycle while its registered
  ``ctl_hold`` is 0. Each word appears on ``wout_`` a fixed number of cycles after its read. At most 6 words
  come out after the first cycle in which ``ctl_hold`` is 1 at the pin, counting that cycle. ``sts_done``
  comes with or after the last word.
* **SPLIT, EXCHANGE and QUAD.** The top returns the ``wout_valid`` and ``wout_data`` of cycle n of lane
  L xor m on lane L's ``win_`` in cycle n + 3, exactly, and the lane relies on it (section Crossbar
  timing).
* **EXCHANGE with bit l and side s.** The lane reads each of its 512 words whose local bit l is not s,
  sends it on ``wout_``, and writes the word received to the address that it read 7 cycles earlier. The
  lane counts over the other nine bits in ascending order, the same in every lane. The pass takes 522
  cycles from ``ctl_start`` to ``sts_done``.
* **QUAD with positions.** The lane's quad position is p = {``ctl_ls_slot``, ``ctl_side``}. In slot s
  (0 to 255) it reads local indices 4s + (p xor 1), 4s + (p xor 2), 4s + (p xor 3) and 4s + p in
  cycles C + 3 + 8s to C + 6 + 8s. It sends the first three on ``wout_`` and computes the tile at local
  index 4s + p. It writes local indices 4s + (p xor 1), 4s + (p xor 2), 4s + p and 4s + (p xor 3) in
  cycles C + 24 + 8s, C + 25 + 8s, C + 26 + 8s and C + 31 + 8s, the three received ones straight from
  the ``win_`` word of the same cycle.
  The slot table of the specification (section QUAD pass) gives the rest of the schedule.
* **Done.** ``sts_done`` pulses for one cycle when a LOAD, GATE, SPLIT, EXCHANGE or QUAD pass has made its
  last bank write, and when a STORE has sent its last word. ``sts_idle`` is 0 from cycle C + 2 and 1 again
  from the cycle of ``sts_done``.

Crossbar timing
---------------

The crossbar returns the word that lane L drives on ``wout_`` in cycle n on ``win_`` of lane L xor m in
cycle n + 3. Because every lane uses the same mask m in a cycle, the crossbar carries a permutation and no
two lanes ever drive one output.

In SPLIT and EXCHANGE passes m is 2^b for the whole pass, with b the lane-select bit of the pass. In a QUAD
pass on targets t0 and t1, m changes every cycle through the 8-phase table below. The phase of ``wout_``
cycle n is (n - C - 3) mod 8, where C is the cycle in which ``ctl_start`` of the QUAD pass is 1 at the lane
pins. The lanes' first read address is at the bank pins in cycle C + 3, so phase 0 is the first cycle of
every slot.

.. list-table:: QUAD mask by phase of the ``wout_`` cycle
   :header-rows: 1

   * - Phase
     - Word on ``wout_``
     - m
   * - 0
     - result row for position p xor 3
     - 2^t0 + 2^t1
   * - 1
     - result row for position p xor 1
     - 2^t0
   * - 2
     - result row for position p xor 2
     - 2^t1
   * - 3
     - tile component for position p xor 1
     - 2^t0
   * - 4
     - tile component for position p xor 2
     - 2^t1
   * - 5
     - tile component for position p xor 3
     - 2^t0 + 2^t1
   * - 6, 7
     - none, ``wout_valid`` is 0
     - unused

Each lane at position p receives on ``win_`` (pin) in cycle n + 3 the word that the lane at position
p xor d sent in cycle n, where d is 1, 2 or 3 as m selects t0, t1 or both. The crossbar's latency from a
bank read to the partner's tile register is 8 cycles, and from ``wout_`` to the partner's bank write
4 cycles.

Visible state
=============

The cluster has no software registers. This state can be seen at the ports, through the store stream, the
status words and the handshakes.

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - After reset
     - Written by
     - Seen as
   * - chunk (lane banks)
     - 8 x 1,024 x 32 bits
     - kept, undefined after a reset during LOAD, GATE, SPLIT, QUAD or EXCHANGE
     - LOAD beats, gate passes
     - STORE beats
   * - unitary shadow half
     - 16 x 32 bits
     - contents kept, not used
     - GATE unitary beats
     - results of the next gate
   * - unitary full flag
     - 1 bit
     - 0
     - set by a good GATE's last unitary beat, cleared when its first pass starts
     - ``ld_ready`` held low with a GATE header waiting
   * - unitary active half and lane copies
     - 16 x 32 bits each
     - contents kept, not used
     - the swap and the broadcast at the start of a gate
     - results of the gate
   * - load input register and skid buffer
     - 1 + 4 beats
     - empty
     - accepted load beats
     - ``ld_ready``
   * - store FIFO
     - at least 16 beats
     - empty
     - lane words during a STORE
     - ``st_valid``, ``st_data``, ``st_last``
   * - status FIFO and edge stage
     - 4 + 2 words, one hub entry reserved per running pass
     - empty
     - done and error words
     - ``stat_valid``, ``stat_data``
   * - lane broadcast beat count
     - 3 bits
     - 0
     - ``ub_valid``
     - entry order in the lane copy

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A GATE header arrives while the shadow unitary is full
     - The header waits in the load skid buffer, and at most 4 more beats after the edge that accepts the
       held header are accepted before ``ld_ready`` falls. When the earlier gate's pass starts and clears the
       flag, the header is taken and its unitary beats go into the shadow. Each gate uses its own unitary.
   * - A GATE's unitary beats arrive while a pass runs
     - They go into the shadow half, and the full flag is set. The running gate keeps its copy.
   * - ``ld_valid`` drops between the two unitary beats of a GATE
     - No effect. The flag is set by the last unitary beat, whenever it comes.
   * - A LOAD or STORE header arrives while a pass runs, or while a gate waits for its pass
     - Packets run in order. The LOAD or STORE pass starts after every earlier packet's pass has ended,
       and at most 4 LOAD data beats are accepted before the LOAD pass starts.
   * - ``st_ready`` is low for a long time during a STORE
     - The lanes stop reading through ``ctl_hold``, and no beat is lost or reordered. The STORE resumes
       where it stopped.
   * - ``st_ready`` is low at the last beat with a LOAD queued
     - The STORE done word is written only when the beat with ``st_last`` is accepted, and the LOAD pass
       starts after it. The LOAD's data beats wait, so the router must drain the store stream whatever the
       state of the load stream, or the two streams deadlock.
   * - The status FIFO is full (``stat_ready`` low)
     - No word is dropped. The sequencer starts no LOAD, STORE or gate without a free unreserved entry, so
       passes stop. Words resume in order when ``stat_ready`` rises.
   * - An error is found while a pass runs and the only free entry is reserved for that pass
     - An error word never takes an entry reserved for a running pass's done word. The decoder stalls, and
       at most 4 beats after the failing one are accepted before ``ld_ready`` falls. The error word is
       written after the done word.
   * - Two packets both need status words
     - The words leave in packet order. An error word waits until every earlier packet's word is in the
       FIFO, which for an earlier gate means after its last pass.
   * - A good packet follows a short one
     - The good packet is kept, because a short packet ends on its own ``ld_last`` (section Errors).
   * - A read and a write on one bank in one cycle during an EXCHANGE
     - Cannot happen. The reads alternate banks every cycle and a write goes to the bank read 7 cycles
       earlier, which is not the bank read in that cycle because 7 is odd.
   * - A read and a write on one bank in one cycle during a GATE, SPLIT or QUAD
     - Cannot happen. A slot makes one bank access per cycle, reads in cycles 0 to 3 and writes in cycles 4
       to 7.
   * - Two lanes drive one crossbar output
     - Cannot happen. In every cycle the map is lane L to lane L xor m with one mask m for all lanes.
   * - A result row and a tile component on one lane's ``wout_`` in one cycle during a QUAD
     - Cannot happen. Results leave in phases 0 to 2 and components in phases 3 to 5.
   * - Load data and partner words on one lane's ``win_``
     - Cannot happen. LOAD, SPLIT, EXCHANGE and QUAD passes never overlap.
   * - A unitary broadcast while a lane runs a pass
     - Cannot happen. The top broadcasts only while every lane is idle.
   * - Order of tiles within a pass
     - Free. It is not visible at the ports.
   * - Which beats the skid buffer takes before ``ld_ready`` falls
     - Free, within the limits of 4 beats given above.

Reset
=====

``rst_n`` falls between two edges of ``clk``. Edge 1 is the first rising edge after the fall, and edge R1
the first rising edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - minimum time low
     - 16 cycles of ``clk``, with ``clk`` running
   * - last edge at which a load beat can be accepted
     - edge 3 (the beat is dropped)
   * - last edge at which a store beat or status word can leave
     - edge 4
   * - ``ld_ready``, ``st_valid``, ``stat_valid``
     - 0 after those edges until the reset has ended
   * - first status word
     - 0x01, queued before ``ld_ready`` rises. With ``stat_ready`` at 1, 0x01 is on ``stat_valid`` 2 cycles
       after ``ld_ready`` rises.
   * - ``ld_ready`` rises
     - no earlier than edge R8 and no later than 32 cycles after ``rst_n`` rises
   * - first header
     - accepted in the first cycle in which ``ld_ready`` is 1

.. list-table:: Reset during each pass
   :header-rows: 1

   * - Reset while
     - Chunk after reset
     - Status words
     - Other outcome
   * - idle
     - kept
     - 0x01
     - words not yet sent are lost
   * - LOAD
     - undefined
     - 0x01, no LOAD word
     - if the router goes on sending the LOAD's beats, they give one 0xE1 (or other error) word for the run
       up to ``ld_last``
   * - GATE, SPLIT or QUAD
     - undefined
     - 0x01, no GATE word
     - the full flag is clear, so a GATE whose unitary was waiting must be sent again
   * - EXCHANGE
     - undefined
     - 0x01, no GATE word
     - as GATE
   * - STORE
     - kept
     - 0x01, no STORE word
     - the store stream stops, and a new STORE returns the whole chunk
   * - a unitary broadcast, with edge 1 within 14 cycles after the edge that accepts a gate's last unitary
       beat while no pass runs or waits
     - kept
     - 0x01, no GATE word
     - the lanes' beat counts restart at 0

In ``shift`` mode the banks are not written, but the capture cycles of a scan test can write them. After a
scan test, apply a reset and load the chunk again.
