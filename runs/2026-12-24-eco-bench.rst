=====================================
Release 1.1 bench: FAILED_BLOCKS
=====================================

Release 1.1 adds FAILED_BLOCKS at 0x2C (*Kourou-RSD interface*, Register map and Counters).
The model, bench and case changes are ``eco/model.patch``, ``eco/tb.patch`` and
``tests/cases/failures.hex``. The runs below used ``make eco-sources`` and the ECO
configuration, on the RTL of ``eco/rtl.patch``.

Directed case
=============

``failures.hex`` holds 12 depth-2 blocks at the smoke configuration. Five fail in decode (one
with codeword 0, one with codeword 1, one with both, a second codeword 0 block and a long block
with codeword 1), two are short and five are clean, of which one is long and two are corrected.
The model frames and decodes them again as one stream and writes its counters after the blocks,
with FAILED_BLOCKS at 7 and FAILED_CODEWORDS at 10.

The registers run streams the file from cleared counters and compares all seven counters with
that record. Throughout the stream it polls BLOCKS, FAILED_BLOCKS and FAILED_CODEWORDS in that
order. Because one block adds its counts at one edge, the values of each poll must fit a block
count that never falls from one read to the next. Seed 6 gave::

    registers: failures.hex: 12 blocks, 5 failed in decode, 2 short and 5 clean, which the model counts as 7 failed blocks
    registers: failures.hex: 98 polls, 7 met a failed block's count, FAILED_BLOCKS read before it in 5 and after it in 2
    registers: failures.hex: FAILED_BLOCKS reads 7, the model counts 7

A FAILED_BLOCKS read is then held across a core reset and must be acknowledged after the
release with 0. Every counter check of the bench, the reset value and write loops and the
back-to-back reads now include 0x2C. The unused-address sweeps skip it and also check that each
unused address is acknowledged as a local access.

Reads as a count lands
======================

The bench cannot see the cycle in which a block leaves DECODE, so the polls show consistent
values but cannot show that a value is the one of the capture cycle. A draw of 30 and 20
mutants over ``counter_bank`` and ``register_port`` alone, with every other module kept, left
three mutants of the read crossing that return a value loaded after the capture (16, 21 and
101). LENGTH_ERRORS counts a long block at an edge the bench sets, the transfer of its tail's
TLAST. The registers run now makes 18 LENGTH_ERRORS reads and sends that TLAST one ``clk`` cycle
later in each. A value that holds the count was captured after the TLAST, and the
acknowledge then needs more than one ``clk`` period and two and a half ``reg_clk`` periods to
reach the bench, 58.7 ns in all. The RTL included the count only when the TLAST came at least
88.4 ns before ``reg_ack`` (seeds 1, 2, 3 and 6). Hand-made copies of the three mutants
included it from 35.3, 44.0 and 48.0 ns and failed with all four seeds.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
     - Time
   * - ``eco-model-test``
     - 47 passed, 0 failed (43 of 1.0 and 4 new)
     - 6 s
   * - 1.0 model tests, unpatched tree
     - 43 passed, 0 failed
     - 6 s
   * - lock, design, bench
     - 12 of 12 runs BENCH PASS, figures 2040, 2 and 8 as before
     - 54 s, 14.2 s of simulation
   * - coverage
     - 99.137% of lines, 98.938% of branches
     - 96 s
   * - mutants, all modules
     - 29 of 30 and 18 of 20, survivors 20, 94 and 108 as in release 1.0
     - 237 s
   * - mutants, counter_bank and register_port only
     - 28 of 30 and 19 of 20 (26 of 30 and 18 of 20 before the capture reads)
     - 104 s
   * - bench on the 1.0 RTL
     - registers, depths, lengths, review and stress fail
     - 51 s

The three survivors of the narrow draw stay.

* 15, bit 16 of the FAILED_BLOCKS increment stuck at 0, shows only after 65,536 failed blocks.
  That takes about 145 ms of simulated time, far beyond the 40 s budget. The model tests cover
  the wrap at 2\ :sup:`32` instead.
* 8, the register-port reset lost at the CONFIG acknowledge synchronizer, and 102, the CONFIG
  request never reset. After a register-port reset the synchronized core state is 0 for two
  ``reg_clk`` cycles. That clears the request and blocks a send until the stale acknowledge has
  been sampled again. At most the core loads the held word once more, which the interface
  already allows for a reset during a transfer. This rests on reading the RTL and was not
  proved.

The narrow draw's own verdict is FAIL, because 13 of its keep entries name modules that have
no instance once their parents are kept. Its two mutant bars passed.

On the 1.0 RTL, where 0x2C reads 0 as a local address, the registers run printed::

    registers: ERROR FAILED_BLOCKS 0 read between BLOCKS 2 and 2, where the model gives 1 to 1
    registers: ERROR failures.hex: 85 of 112 polls fit no block count
    registers: ERROR failures.hex: FAILED_BLOCKS 0, the model counts 7
    registers: ERROR failures.hex: FAILED_BLOCKS 0, expected 7
    registers: ERROR FAILED_BLOCKS read acknowledged while the core was in reset
    registers: 8 errors, 1548 register transfers, 40 blocks out
    BENCH FAIL
