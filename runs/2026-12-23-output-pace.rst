=======================================
Output pace at depth 8
=======================================

The first passing bench run under ``signoff run --only lock,design,bench`` printed::

    figures: bench_cycles_per_codeblock=2201 bench_retries_per_codeblock=2 bench_correction_latency=8

against the specification's 2,040 cycles per codeblock. The input never stalled over the
steady-state blocks. The TLAST intervals of blocks 3 to 6 were 2,043, 2,068, 2,192 and 2,040
cycles: block 5's decode ended about 1,610 cycles after its last byte and block 4's about
1,460, and the output reader started each block as soon as its decode ended. The spread of
decode times therefore reached the output as gaps, while the average pace held.

The buffer manager now releases a block to the output reader no earlier than 255·I − 256
cycles after the block closed (1,784 at depth 8). The rerun printed::

    PASS  bench        15 of 15 items passed, 65 s
    figures: bench_cycles_per_codeblock=2040 bench_retries_per_codeblock=2 bench_correction_latency=8

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cycles per codeblock (longest steady-state TLAST interval)
     - 2,201
     - 2,040
   * - retries per codeblock (fewest)
     - 2
     - 2
   * - correction latency (largest lane)
     - 8
     - 8

The wait adds latency for a single block (a block at depth 8 leaves at least 1,784 cycles
after it closed) and gives a constant latency when every decode ends in time. A decode longer
than the wait still delays the output by its excess. The workload has six blocks, so it does
not show whether a longer stream with slower decodes would ever stall the input.
