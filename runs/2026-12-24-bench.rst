=====================================================
Bench: syndrome half hazard, register phase, proofs
=====================================================

Syndrome half hazard
====================

Row 2 of the design review (*Kourou-RSD design review*) was covered by the stress run alone,
and it reached the hazard only narrowly. Its own measure, a block whose output started after
the block after next had closed, counted one block per run, whose output began 47 cycles after
that close, so at most the last few dozen cycles of its decode overlapped it. A copy of the RTL in which a closed block computes
its syndromes as soon as the syndrome unit is idle, into the half that an older block still
uses (``tests/cases/halves_bad/retry_controller.patch``), passed the stress run with each of
seeds 1 to 8 and passed the review cases.

The review run now ends with the scenarios of ``tests/cases/halves.hex``, streamed with the
source always valid and the sink always ready once the review output has drained. Each of two
depth-8 blocks has codeword 0 fail rounds 1 and 2 and succeed in round 3 from its neighbour's
corrections, and codeword 7 is retried in round 4. Two depth-1 blocks follow. The second has
the parity of the older block's half, closes while the older block still has its later rounds
to run, and must wait until the last of them ends. It has no errors, so an attempt of the older
block that read its syndromes would decode codeword 0 as clean. The check is observable only. The output data, the TUSER
flags and the counters are compared with the model, and BLOCKS is polled throughout to show
that the older block is still in DECODE after the block after next has closed. No probe into the
design is used, because the sign-off's design check rejects a bench that reaches inside ``dut``
and a netlist has no such names. The run fails when fewer hazards are reached than the file
holds. On the RTL, seed 5::

    review: block 3 closed at cycle 49658 with block 1 in DECODE for 1553 to 1592 more cycles (rounds 4)
    review: block 6 closed at cycle 55877 with block 4 in DECODE for 1541 to 1580 more cycles (rounds 4)
    review: syndrome half hazard reached 2 times, 2 designed
    BENCH PASS

On the patched copy, ``BENCH_OUT=build/scratch/tests/halves_bad scripts/run_bench.sh --patch
tests/cases/halves_bad/retry_controller.patch review`` printed::

    review: ERROR output beat 112 of block 22: got data c7 tlast 0 tuser 00, expected data e8 tlast 0 tuser 00
    review: syndrome half hazard reached 2 times, 2 designed
    review: ERROR halves.hex: CORRECTED_SYMBOLS 1639, expected 1675
    review: 39 errors, 694 register transfers, 28 blocks out
    test=review,seed=5                  2.7 s  BENCH FAIL
    0 passed, 1 failed

The 36 wrong bytes are the 18 corrections of codeword 0 in each older block.

CONFIG request stuck high
=========================

The surviving mutant of the register port (``rtl/register_port.sv`` line 157, the CONFIG
request stuck at 1 in its toggle) returns the request to 1 one ``reg_clk`` cycle after each
toggle to 0. The core's acknowledge then dips, and STATUS bit 1 rises again after it has
cleared. The registers run polls STATUS after 16 CONFIG writes, but whether a poll met the dip
depended on where the write fell against ``clk``, which moves with the seed, and about one
trial in three caught it. On a patched copy of the RTL
(``tests/cases/config_request_bad/register_port.patch``) the dip is caught only when the
request is dropped between the write and the polls and the write is sampled from about 3.6 ns
after a ``clk`` rising edge up to about 0.7 ns after the next one. The trials put the start of
that range between 3.43 and 3.81 ns and its end between 0.51 and 0.98 ns.

Each of the 16 writes now waits for a ``reg_clk`` edge in one window of an eighth of the ``clk``
period, the windows taken in turn, each with the request held and dropped. Windows 4 to 7
(4.35 ns to 8.70 ns) lie inside the catching range, so trials 9, 11, 13 and 15 catch the mutant
with every seed. With seed 6::

    registers: trial 9: write sampled 4.62 ns after a clk edge, request dropped, 1 rises after the clear
    registers: trial 10: write sampled 6.33 ns after a clk edge, request held, 0 rises after the clear
    registers: ERROR STATUS[1] set again 1 reads after it cleared, with no new CONFIG write
    registers: trial 11: write sampled 6.30 ns after a clk edge, request dropped, 1 rises after the clear
    registers: 6 errors, 787 register transfers, 10 blocks out

The seeds were run with ``SEEDS="$(seq -s ' ' 1 20)" scripts/run_bench.sh --patch
tests/cases/config_request_bad/register_port.patch registers``, which failed all 20 runs, and
the same for the review run with the other patch. The unpatched RTL passed the registers and
review runs with the same 20 seeds, and ``scripts/run_bench.sh`` passed all 12 runs.

Proofs of two survivors
=======================

The proofs behind mutants 93 and 107 now live in ``tests/formal`` and run with
``tests/formal/run_proofs.sh``, which expects each good set-up to pass and each bad set-up to
end in a counterexample.

* ``queue_bound.sby`` proves, by k-induction on ``chien_forney``, that the flag queue holds at
  most three entries. The lanes are replaced by a model with a free root test and a free error
  value, each held in the lane's own register, and the lane's flag pipeline kept. The clock
  gates are modelled as latch gates, as the kit cell, so the proof runs in multiclock mode. Flag
  writes are granted at once, as the error map does, and the harness assumes reset in the first
  cycle, no pass start while a pass runs, and a correction pass only on a solver result. Two
  helpers are proved with the bound: the tail leads the head by the count, and the queue and the
  flag pipeline are empty between passes. The RTL's own three assertions in ``chien_forney`` are
  proved too, and a cover shows that the queue reaches three entries.
* ``row_index.sby`` proves on ``syndrome_unit`` that the row counter is 0 outside the WRITE
  state, stated on the ports as ``store_write || store_row[1:0] == 0``. Reset in the first cycle
  is the only assumption.
* ``queue_bound_bad.sby`` lets a flag grant wait, and ``row_index_bad.sby`` claims the
  counter is 0 outside READ instead. Both must fail.

::

    ok   queue_bound_prove      PASS    expected PASS    4 s
    ok   queue_bound_cover      PASS    expected PASS    5 s
    ok   queue_bound_bad        FAIL    expected FAIL    5 s
    ok   row_index_prove        PASS    expected PASS    3 s
    ok   row_index_cover        PASS    expected PASS   14 s
    ok   row_index_bad          FAIL    expected FAIL   14 s
    6 passed, 0 failed

The bad set-ups failed at step 27 (queue of four entries) and step 70 (counter 1 in WRITE).
Together with the bound, the mutant of 93 writes only the slot at the tail, which holds no
entry, and when the queue is empty that slot is the head, whose row is read by the error map
only with ``flag_req`` high. That last point is read from the error map, not proved.

Results
=======

The function sign-off, ``signoff run signoff/kourou_rsd.toml --only
lock,design,bench,coverage,mutants``, passed all five groups (SIGNOFF PARTIAL, as ``--only``
gives)::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 149 s
    figures: bench_cycles_per_codeblock=2040 bench_retries_per_codeblock=2 bench_correction_latency=8

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - row 2 hazards reached in a run
     - 1 in stress, by output timing only
     - 2 in review, shown by BLOCKS, each older block in DECODE for at least 1,538 cycles after
       the close, 20 of 20 seeds
   * - patched copy that overwrites a busy half
     - passes (stress, seeds 1 to 8, and review)
     - review fails, 20 of 20 seeds
   * - mutant 10, trials caught in the registers run
     - 5 to 7 of 16 at random phases (seeds 1 to 20)
     - 4 to 6 of 16, trials 9, 11, 13 and 15 with every seed (seeds 1 to 20)
   * - mutant 10, runs that fail
     - 20 of 20 seeds, by chance of phase
     - 20 of 20 seeds, by the phase windows
   * - proofs of mutants 93 and 107
     - run from scratch files
     - ``tests/formal``, 2 passed, 2 bad set-ups failed
   * - mutants caught, all modules and control logic
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - lines and branches covered
     - 99.0%, 98.7%
     - 99.0%, 98.7%
   * - RTL simulation time in the sign-off
     - 13.9 s
     - 14.6 s

What was not checked
====================

* The sign-off's mutant tool still lists 20, 93 and 107 as survivors, because its own proof does
  not finish on the full design. The proofs here are on single modules under the stated
  assumptions, which come from reading the RTL of the retry controller and the error map and
  are not proved.
* Mutant 20 (the clock gate of the solver's control registers) still rests on an argument, and
  no proof was set up for it.
* The syndrome half case was run on the RTL only. The sign-off runs it on the netlists in the
  gatesim group, which was not run here.
* The catching range of mutant 10 was measured in Verilator on the RTL, where the clocks have
  no skew. The held-request trials never caught it.
