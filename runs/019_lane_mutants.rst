Lane mutant survivors at commit 3deaba9
=======================================

``signoff run signoff/svu_lane.toml --only lock,design,bench,coverage,mutants -j 2`` on commit 3deaba9, whose
lane RTL is the one frozen at commit c77174f, takes about 4 minutes. Every bench run passes, coverage is
above its bars, and the mutants check passes with the same five survivors as in run 017
(``runs/excerpts/019_lane_mutants.txt``):

.. code-block:: text

   pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   note: survivor 1 (all): rtl/lane/svu_tile_rf.sv:46: 'quad_mode & (read_step == 2'd3)' stuck at 1, in the logic of u_tile_rf.own_fill
   note: survivor 5 (all): rtl/lane/svu_lane_agen.sv:55: u_agen.target0_bit[5] stuck at 1 in 'side ? 10'd0 : target0_bit', in the logic of u_agen.forced_next (Yosys's $mux, pin A, bit 5 of 10)
   note: survivor 14 (all): rtl/lane/svu_pe.sv:157: g_pe[1].u_pe.sum_valid stuck at 1
   note: survivor 99 (control): rtl/lane/svu_lane_ctrl.sv:126: '~pass_op[2] | (pass_op[1:0] == 2'd0)' stuck at 1 in '~pass_op[2] | (pass_op[1:0] == 2'd0) | ((NUM_PE == 2) && (pass_op[1:0] == 2'd1))', in the logic of u_ctrl.known_op
   note: survivor 106 (control): rtl/lane/svu_lane_agen.sv:74: u_agen.pass_start inverted as the condition of 'if (pass_start) begin', in the logic of u_agen.forced_bits

None of the five changes a port of the cluster, so no case of the cluster testbench, which is also the
lane's bench, can catch them. The RTL and the bench are unchanged.

Comparison with the lane's pins
-------------------------------

Each survivor was simulated beside the unmutated lane in a scratch comparison bench, which is not part of
the project. It drives both lanes with the same pin inputs and compares ``sts_idle``, ``sts_done``,
``wout_valid``, ``wout_data`` and ``scan_out`` in every cycle after the first reset. A run has 60 passes:
LOAD with gaps in ``win_valid`` and a rare ``ctl_abort``, GATE, SPLIT and QUAD after 8 broadcast beats,
STORE with random ``ctl_hold``, random ``ub_data`` and ``win_data``, and an occasional reset between
passes. Ten seeds were run for each input class below.

.. list-table:: Seeds with a difference at the lane pins, of 10
   :header-rows: 1

   * - Inputs
     - 1
     - 5
     - 14
     - 99
     - 106
   * - ``ctl_op`` 0, 1, 2, 4 and 5, fields held from one ``ctl_start`` to the next, as ``svu_pass_seq``
       drives them
     - 0
     - 0
     - 0
     - 0
     - 0
   * - as above, with new random fields in every cycle without ``ctl_start``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``ctl_op`` 0 to 5, EXCHANGE included, fields held or random
     - 0
     - 10
     - 0
     - 0
     - 10
   * - any ``ctl_op`` from 0 to 7, fields held
     - 0
     - 9
     - 0
     - 10
     - 9

The unmutated lane against itself gave no difference in any class, and the caught mutants 0 and 2 differed
within the first 3,500 cycles.

Why no cluster port sees them
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port of the cluster sees it
   * - 1, ``own_fill`` stuck at 1
     - Every word from the read register is also written to ``own_word``, in QUAD, STORE and EXCHANGE
       passes too, not only in GATE and SPLIT passes and for the kept word of a QUAD slot.
     - In a QUAD pass the MACs read only own word {half, 3}, the kept word, which both designs write. The
       other operands are partner words. A GATE or SPLIT slot writes all four own words of its half before
       its MACs start, so an extra write from an earlier pass is overwritten before any read. This holds
       for every input sequence, and the comparison found no difference in any class.
   * - 5, ``target0_bit[5]`` stuck at 1 where ``forced_next`` takes it
     - In an EXCHANGE pass with ``ctl_side`` 0, ``read_base``, ``write_base`` and ``forced_bits`` start
       with local bit 5 set and keep it, so the pass reads and writes the wrong words.
     - Only ``ctl_op`` 3 reaches that branch, and every other op sets ``forced_next`` to 0. No gate kind
       issues an EXCHANGE pass (specification, section Gate kinds), and ``svu_pass_seq`` drives ``ctl_op``
       only as 0, 1, 2, 4 or 5.
   * - 14, ``sum_valid`` of PE 1 stuck at 1
     - ``total_*``, ``result`` and ``result_valid`` of PE 1 load in every cycle, so each partial sum of
       PE 1's current row is also written to that row of the result buffer.
     - The final sum reaches the buffer in the same cycle as without the mutant, because the stages load
       in every cycle. Every read of a PE 1 row comes before the next tile's first partial sum of that
       row reaches the buffer. The tightest case is row 2 in a GATE or SPLIT pass, whose bank write reads
       the buffer one cycle before that partial sum would arrive. In a QUAD pass the margin is at least 2
       cycles. The MAC schedule counts from the pass start alone, so no input moves these cycles.
   * - 99, the known-op term stuck at 1
     - ``known_op`` is 1 for every ``ctl_op``, not only for 0 to 5. A start with ``ctl_op`` 6 or 7 begins a
       pass with every mode flag at 0, which never writes and never ends, so ``sts_idle`` stays 0.
     - The interface description defines ``ctl_op`` 0 to 5 only, and ``svu_pass_seq`` never drives 6 or 7
       (its ``ctl_`` registers reset to 0).
   * - 106, ``pass_start`` inverted as the enable of ``forced_bits``
     - ``forced_bits`` loads ``forced_next`` in every cycle except a pass start, so the first advance of an
       EXCHANGE pass uses the forced bits of the cycle before the start.
     - ``forced_next`` is 0 unless the lane's registered ``ctl_op`` is 3. While ``ctl_op`` is never 3,
       ``forced_bits`` is 0 from the first pass start on in both designs, and ``next_base`` reads it only
       during a pass.

By the arguments above, mutants 1 and 14 change nothing at the lane's own pins whatever the inputs. Mutants 5 and 106 are the two in
the EXCHANGE pass, which a lane's pins would show only with ``ctl_op`` 3. The interface description still
defines that pass at the lane pins, but the cluster testbench cannot reach it, so only a bench of the lane
alone that drives ``ctl_op`` 3 would catch them. No such bench exists, and it was not written. Mutant 99
shows only with ``ctl_op`` values that no document defines.
