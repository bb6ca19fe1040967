Top mutant survivors at commit 3deaba9
======================================

``signoff run signoff/svu_cluster.toml --only lock,design,bench,coverage,mutants -j 2`` on commit 3deaba9
takes about 11 minutes. All twelve bench runs pass, coverage is above its bars (lines 98.97%, branches
97.686%), and the mutants check passes with three survivors, the same three cases as in run 017, where the
QUAD one was numbered 28 (``runs/excerpts/019_top_mutants.txt``):

.. code-block:: text

   pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 7 (all): rtl/top/svu_ld_if.sv:57: u_status.u_edge.rst_n stuck at 1 in '!rst_n', in the logic of u_ld_if.g_entry[0].u_gate.enable
   note: survivor 27 (all): rtl/top/svu_pass_seq.sv:344: 'plan_op == PASS_QUAD' stuck at 0, in the logic of u_pass_seq.xbar_exchange_q
   note: survivor 97 (control): rtl/top/svu_status.sv:38: u_status.u_edge.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_status.error_push_q

The command's proofs of the three ended without a verdict. None of them changes a port of the cluster, so no
case of the testbench can catch them, and the RTL and the bench are unchanged.

Comparison beside the unmutated cluster
---------------------------------------

Each survivor was applied as a text edit to a scratch copy of the RTL, which is not part of the project, and
simulated beside the unmutated cluster in a copy of the testbench that drives both from the same inputs. It
compares ``ld_ready``, ``st_valid``, ``st_last``, ``st_data``, ``stat_valid``, ``stat_data`` and
``scan_out`` in every cycle after the first reset, and counts the cycles in which the mutated signal
differs inside. Every bench run was repeated from zeros and from all ones. Mutant 97's register never
differed in those runs, so a second scratch bench swept 40 resets of 16 cycles across an all-zero header,
from 3 cycles before its offer to 6 cycles after, at four points in the cycle, and then ran a STORE.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Signal compared inside
     - Cycles with an inside difference
     - Cycles with a port difference
   * - 7
     - entry 0 of the load skid buffer
     - 31 to 221 in each bench run, 1,562 in the reset sweep
     - 0
   * - 27
     - ``win_valid`` of the eight lanes
     - up to 18,113 in a run, in the seven runs with QUAD passes
     - 0
   * - 97
     - ``error_push_q`` of the status queue
     - 0 in every bench run, 4 in the reset sweep
     - 0

Why no port sees them
---------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port of the cluster sees it
   * - 7, the reset term of entry 0's clock gate
     - The gate of ``u_ld_if.g_entry[0].entry_q`` is no longer forced on while ``rst_hub_q`` is low, so
       entry 0 keeps its contents through a reset instead of loading the input register in every reset
       cycle. The entries have no reset in either design.
     - A reset empties the buffer: ``count_q`` is 0 and both one-hot selects point at entry 0. The first
       beat accepted after the reset is written into entry 0 at the edge at which ``count_q`` becomes 1, so
       ``head_valid`` never shows entry 0 before it is rewritten. The decoder uses ``head_tag``,
       ``head_last`` and ``head_data`` only while ``head_valid`` is 1. Two loads take ``head_data`` without
       ``head_valid``. The crossbar passes it to the lanes' ``win_data`` in a LOAD, but a lane writes a load
       word only with ``win_valid``, which follows the decoder's ``load_valid``. The unitary store's halves
       load it during reset, but a swap needs the full flag, which only a good GATE sets after writing both
       beats.
   * - 27, the QUAD term of ``xbar_exchange_q``
     - ``xbar_exchange_q`` stays 0 for a QUAD pass, so the crossbar's ``exchange_mode_q`` is 0 and every
       lane's ``win_valid`` stays 0 for the whole pass. ``win_data`` is unchanged, and SPLIT passes still
       set the register.
     - In the lane, ``win_valid`` reaches only ``word_in_valid``, which only ``load_write`` reads, in a
       LOAD pass. A QUAD pass takes its partner components and result rows from ``win_data`` by its fixed
       schedule (``write_received``, the tile register file's ``partner_pending``), so the banks, ``wout_``
       and ``sts_`` pins are the same. ``finish`` clears the register at the end of every pass in both
       designs.
   * - 97, the reset of ``error_push_q``
     - ``u_status.error_push_q`` loads the decoder's ``error_push`` in reset cycles too.
     - ``error_push`` is 1 only in the decoder's ``ERROR_WAIT`` state, for one cycle. The decoder resets from
       the same ``rst_hub_q``, so ``error_push`` is 0 after the first reset edge and ``error_push_q`` is 0
       after the second in both designs. A reset of the minimum length holds the hub in reset for at least
       16 edges. A difference is possible only in the cycle after the first reset edge. In that cycle ``room`` is
       1 in both designs, because ``count_q``, ``reserved_q`` and ``reserve_q`` are already 0, and the
       extra push writes entry 0, which the reset-done word 0x01 overwrites before it can be read.

Mutant 27 does break a rule at the lane pins. The interface description (sections Timing at the lane pins
and Crossbar timing) says that the top returns each ``wout_valid`` on the partner's ``win_valid`` three
cycles later, in a QUAD pass too. ``make exchange-latency`` follows the words on ``win_`` by ``win_valid``,
and on a scratch copy with the mutant it fails (18,432 component words never reach the partner's ``win_``
pin), where the unmutated copy passes (36,864 words, component leg 8 cycles). That check is one of the
project's own scripts, outside the testbench and the mutants check, which cannot look inside the cluster.

The comparison covers the bench's inputs and one reset sweep, and is not a proof. Gate-level runs of the
three mutants were not made.
