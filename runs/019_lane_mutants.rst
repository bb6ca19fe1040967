Lane testbench for the EXCHANGE pass
====================================

The lane's mutation check on commit 3deaba9 left five survivors, 1, 5, 14, 99 and 106, none of which
changes a port of the cluster (sections below). The cluster testbench is the lane's bench, and the
cluster never issues an EXCHANGE pass, so survivors 5 and 106 in that pass could not be caught. A
testbench of the lane alone, ``tb/svu_lane_tb.sv``, now drives the lane's own pins through EXCHANGE,
LOAD, STORE and GATE passes and checks them against the interface description. It is an extra bench in
``signoff/svu_lane.toml``, and it catches survivors 5 and 106. The RTL and the cluster testbench are
unchanged.

Lane testbench
--------------

The bench instantiates ``svu_lane`` as ``dut`` with its default ``NUM_PE`` and keeps the expected contents
of the lane's banks. LOAD passes fill them with random words, with gaps in ``win_valid``. STORE passes read
the chunk back and compare every word in order, with random and long runs of ``ctl_hold``, and fail when
more than 6 words come out after ``ctl_hold`` rises. GATE passes on both bank bits, on two word bits
(the whole tile in one bank) and on a bank bit with a random other bit follow a broadcast of a random
unitary with entries within 1.0. Their expected banks are computed with the rounding and saturation of the
specification.

An EXCHANGE pass on local bit l with side s runs against a behavioural partner lane of side 1 - s, which
keeps its own random chunk. For word j of the pass the lane must send its word at the j-th address, in
ascending order over the nine other bits, whose bit l is not s. The partner returns its word from the
address that differs in bit l on ``win_`` exactly 3 cycles later, as the crossbar does, and takes the
lane's word into its own banks. The bench checks each word sent, that the 512 words come in consecutive
cycles, that ``sts_done`` follows the last returned word, and that every EXCHANGE starts sending and ends
at the same cycles after ``ctl_start``, as lanes in lockstep must. A later STORE shows that the received
words were written to the right addresses. Every pass also checks ``sts_idle`` and ``sts_done``, and
``wout_valid`` outside STORE and EXCHANGE passes.

.. list-table:: Runs of the lane testbench
   :header-rows: 1

   * - Run
     - Passes
     - Control fields
     - Cycles
   * - ``test=exchange,seed=1``
     - 20 EXCHANGE passes, every local bit with both sides, 4 STORE passes
     - valid only in the ``ctl_start`` cycle, random in every other cycle
     - 15,874
   * - ``test=held,seed=2``
     - EXCHANGE on bit 0, the bit that the specification's EXCHANGE pass swaps, with side 0 and 1, then 4
       random ones, 3 STORE passes
     - held from one ``ctl_start`` to the next
     - 8,033
   * - ``test=gate,seed=3``
     - 3 GATE passes, 2 EXCHANGE passes, 2 STORE passes
     - held or random, by seed
     - 10,580
   * - ``test=hold,seed=4``
     - 3 STORE passes with ``ctl_hold`` 1 in 40% and 70% of cycles, and in runs of 60 cycles, one
       EXCHANGE
     - random
     - 8,524
   * - ``test=reset,seed=5``
     - reset in mid-STORE (the chunk is kept) and in mid-EXCHANGE, a LOAD ended by ``ctl_abort``, each
       followed by a pass started in the first cycle after the reset
     - random
     - 8,866

Each run takes about 0.1 s. Random control fields between starts are legal, because the lane takes the
fields of the ``ctl_start`` cycle (interface description, section Lane ports). In both modes the fields
before an EXCHANGE start differ from its own, which is what shows survivor 106.

Sign-off takes the configuration. The lane's main bench still names ``dut.u_lane0`` inside the cluster
testbench, and the extra bench instantiates ``svu_lane`` itself as ``dut``. The bench check and the design
check's bench items count only the cluster testbench's twelve runs. The lane testbench keeps the same
rules, with a watchdog, no reference inside ``dut``, no DPI and no file writes. The extra bench's five runs are built and run by coverage and by mutants,
which repeats each of them with no mutant on and applies every mutant to it. Its figures count for both
checks, but not at a release, where the cluster testbench's 90% binds (the notes below).

Results
-------

``signoff run signoff/svu_lane.toml --only lock,design,bench,coverage,mutants -j 2`` passed before and
after (``runs/excerpts/019_lane_mutants.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - Commit 3deaba9, cluster testbench alone
     - Commit 6cc6603, with the lane testbench
   * - mutants, all
     - 90 %, 27 of 30 caught
     - 93.333 %, 28 of 30 caught
   * - mutants, control
     - 90 %, 18 of 20 caught
     - 95 %, 19 of 20 caught
   * - survivors
     - 1, 5, 14, 99, 106
     - 1, 14, 99
   * - coverage, lines
     - 98.315 %, 350 of 356
     - 100 %, 356 of 356
   * - coverage, branches
     - 96.575 %, 141 of 146
     - 100 %, 146 of 146

.. code-block:: text

   before:
   pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   after:
   pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: control: 90.0% by the design's own bench alone, which is what binds at a release
   5,all,caught,"svu_lane_tb.test=held,seed=2","rtl/lane/svu_lane_agen.sv:55: u_agen.target0_bit[5] stuck at 1 ..."
   106,control,caught,"svu_lane_tb.test=held,seed=2","rtl/lane/svu_lane_agen.sv:74: u_agen.pass_start inverted ..."
   BENCH FAIL cycle 1052: EXCHANGE bit 0 side 0: word 0 is 7d27167a, expected eab9473a from local index 1
   BENCH FAIL cycle 1053: EXCHANGE bit 0 side 0: word 1 is a09f3793, expected 73044e06 from local index 3

Survivor 5 sets local bit 5 in every address of an EXCHANGE with side 0, so the first word sent is
already wrong. Survivor 106 leaves the forced bits of the cycle before the start in the first advance, so
the second word comes from an address without bit l. With each mutant written into a scratch copy of
``svu_lane_agen.sv``, every one of the five runs fails. The lines and branches not covered before were
the EXCHANGE branch of ``svu_lane_agen`` and the EXCHANGE terms of the write counter and the last write in
``svu_lane_ctrl``.

Survivors 1 and 14 remain, since by the arguments below they change nothing at the lane pins, and 99,
which shows only with ``ctl_op`` 6 or 7, values that no document defines and the bench does not drive.
The cluster's own configuration is unchanged and still passes (``--only lock,design,bench,coverage``), as
does ``python3 model/test_svu_model.py`` (28 passed).

CI time
-------

CI runs the same check for the lane in its ``lane_bench`` step, beside the cluster's and the flow chain.
On the same machine, with ``-j 2``, the lane's run took 3 min 48 s without the extra bench and 4 min 14 s
to 4 min 18 s in three runs with it, about 30 s more. The third, on commit 429dac2, whose bench differs
only in comments, gave the same mutants and coverage lines. Mutants grew from 227 s to 252 s, coverage from 64 s to 95 s
(it runs beside the bench check, whose time also grew). Most of it is the bench's two Verilator builds,
for coverage and for mutants, because its five runs take about 0.5 s together. CI gives the step
``-j 3``, and the step runs beside the flow chain, so the added time shows in CI only where the lane
step is the last to end.

Not checked
-----------

The lane testbench does not run SPLIT or QUAD passes, which need the partner's results as well as its
words, and it runs no gate-level simulation, because ``gatesim`` was not part of these runs. At a release
only the cluster testbench counts, so the EXCHANGE pass is then again untested.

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

Mutants 1 and 14 change nothing at the lane's own pins whatever the inputs. Mutants 5 and 106 are the two in
the EXCHANGE pass, which only ``ctl_op`` 3 at the lane pins shows, and the lane testbench now catches both.
Mutant 99 shows only with ``ctl_op`` values that no document defines.
