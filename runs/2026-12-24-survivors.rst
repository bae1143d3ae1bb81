=====================================================
Survivors of the release 1.1 draw: 8, 15 and 102
=====================================================

Release 1.1 adds FAILED_BLOCKS to ``counter_bank`` and moves the last core address of
``register_port``. ``make eco-mutants`` draws its mutants in those two modules alone, with every
other module kept, and passed its bars at 28 of 30 and 19 of 20 with three survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Mutant
     - Draw
     - Change
   * - 8
     - all
     - ``registers.reg_rst_n`` stuck at 1 at pin ``rst_n`` of
       ``registers.config_acknowledge_sync_bit``, so the CONFIG acknowledge synchronizer is not
       reset
   * - 102
     - control
     - ``registers.config_request`` is never reset
   * - 15
     - all
     - bit 16 of ``failed_blocks + 32'd1`` stuck at 0

Register reset of the CONFIG handshake
======================================

Mutants 8 and 102 differ from the RTL only while the register port is in reset. With 8, the
acknowledge synchronizer keeps sampling the core's acknowledge through the reset instead of
clearing. With 102, the request is not cleared when the reset is asserted. Its next-state logic
is kept, and because the same reset holds ``core_active`` low, the request clears at the first
``reg_clk`` edge of the reset instead.

Neither can reach an output when the reset is as long as *Kourou-RSD specification*, Resets,
Minimum length requires. The core sees the register port in reset two ``clk`` edges after the
assertion and clears its acknowledge one edge later. A reset of 80 ns spans three ``reg_clk``
edges, with at least four ``clk`` edges between the first and the third, so both synchronizer
stages hold 0 well before the release, and the request has been 0 for longer than the core's
synchronizer needs. While the register port is in reset, ``core_active`` is 0, so neither signal
reaches the send condition, and the register outputs are held.

New bench
---------

``tests/bench/reset_handshake_tb.sv`` answers the requirement on resets, and was tried on both
mutants before the proof. Each trial leaves the CONFIG handshake in one of its two toggle states
with one or two CONFIG writes, then pulses the core reset, the register reset or both at 80 ns,
in each release order, with the handshake idle and at every ``clk`` cycle of a transfer. A short
test block is held offered from the assertion on. Its first byte must wait for
``s_axis_tready``, and the length and TUSER of its output show the depth the core had loaded:
the reset value after a register reset, the value CONFIG holds after a core reset alone. A
CONFIG or BLOCKS access is made in the first cycle after each release, and must be acknowledged
once, no earlier than the third ``reg_clk`` edge after a register reset. BLOCKS,
FAILED_CODEWORDS and LENGTH_ERRORS, CONFIG and STATUS are then checked against *Kourou-RSD
interface*, Register port.

Each run has 132 trials at 8.695 ns and 144 at 7.692 ns, where a transfer takes two more
``clk`` cycles. Seeds 1 to 3 pass at both periods on the 1.0 RTL and on the 1.1 RTL, in 2.1 to
2.9 s each with ``verilator --binary``, and in 0.5 to 1.8 s each as built by sign-off. With 8
or 102 applied by hand to a copy of the 1.1 RTL, every run still passes, as the proof below
says it must.

The bad case ``tests/cases/config_request_held/register_port.patch`` removes the clear of the
request from the reset branch, so the request holds its value through a register reset. When
the core leaves reset before the register port, it loads the old word as soon as the register
port is released and takes the test block at the old depth. Every run fails with it, on 1.0 and
1.1, at both periods::

    [18096.4 ns] trial 1: ERROR output beat: got data 00 tlast 1 tuser 0f, expected data 00 tlast 0 tuser 00
    [18096.4 ns] trial 1: ERROR TLAST early: the block was taken at another depth
    [18444.2 ns] trial 1: ERROR test block: FAILED_CODEWORDS 4, expected 8 (depth 8 block)
    [530844.2 ns] reset_handshake: 132 trials, 28 errors, 1277 register transfers, 20 blocks out
    BENCH FAIL 28 errors

The main bench's five reset runs (``resets_core`` to ``resets_read``) all pass on the 1.0 RTL
with the same patch.

Proof
-----

``tests/formal/reset_handshake.sby`` proves by k-induction that both mutants match the RTL
wherever the RTL reads the signals they change. The harness wires the two reset synchronizers,
``register_reset_sync``, ``register_port`` and ``config_receiver`` as the top does, with the
counter bank's acknowledge and holding register free. Beside them it keeps an unreset copy of
the acknowledge synchronizer (8) and of the request with the core's synchronizer of it (102).
It asserts that the copies equal the real flops whenever the register port is out of reset, and
that the core's copy equals the real one whenever ``register_active`` is high. The assumptions
are:

* ``scan_mode`` is 0.
* Two ``clk`` rising edges fall strictly between any two ``reg_clk`` rising edges, which holds
  at 8.695 ns and at 7.692 ns against 20 ns.
* ``reg_rst_n`` is low across at least three ``reg_clk`` rising edges.
* The start has the register port out of reset, and each copy equal to the flop it copies.

The core reset, the register bus and the counter bank's outputs are free. Eleven auxiliary
assertions on the synchronizers in the reset make the induction close, and are proved with it.
On 1.0 and on the 1.1 ``register_port``::

    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The cover task reaches a release after a reset in which each copy differed from the real flop
(step 18). The bad set-up ``reset_handshake_bad.sby`` allows a register reset over one
``reg_clk`` edge and fails on the acknowledge copy::

    summary:   failed assertion reset_handshake_top._witness_.check_assert_reset_handshake_top_v_185_252 at reset_handshake_top.v:185.7-185.84 step 10
    DONE (FAIL, rc=2)

Sign-off keeps both survivors. Its own proof cuts the synchronizer instances out, which leaves
their reset pins free, and it finds a difference at once: for 8, "The network is combinational
... SATISFIABLE", and for 102, "Output 0 of miter "proof_proof_miter" was asserted in frame 1".

FAILED_BLOCKS past 2^16
=======================

Mutant 15 shows only after 65,536 failed blocks, which no bench run reaches. The unit bench
``tests/unit/counters/counter_bank_tb.sv`` drives the block results of ``counter_bank``
directly, most cycles with a failed block, and reads every counter through the module's own
request and acknowledge toggles with the counting paused, so each value is exact. It reads all
eight selects after reset and at 65,534, steps FAILED_BLOCKS through 65,535, 65,536 and 65,537
with a clean block between, and reads all eight again at a count drawn between 66,536 and
67,535. ``tests/unit/counters/run.sh`` builds it on ``build/eco/src/rtl/counter_bank.sv`` and
runs seeds 1 to 3 from a random start state, in about 5 s with the build::

    counter_bank_tb: 30 checks, 0 failed, FAILED_BLOCKS model 66632
    counter_bank_tb: PASS
    3 passed, 0 failed

``tests/cases/counter_bank_bit16/counter_bank.patch`` applies the mutant by hand, and
``run.sh --patch`` fails every seed::

    counter_bank_tb: reading FAILED_BLOCKS at 65536
    counter_bank_tb: ERROR FAILED_BLOCKS reads 0 (00000000), expected 65536 (00010000)
    counter_bank_tb: reading FAILED_BLOCKS at 65537
    counter_bank_tb: ERROR FAILED_BLOCKS reads 1 (00000001), expected 65537 (00010001)
    counter_bank_tb: checking every counter past 2^16, FAILED_BLOCKS 66632
    counter_bank_tb: ERROR FAILED_BLOCKS reads 1096 (00000448), expected 66632 (00010448)
    counter_bank_tb: 30 checks, 3 failed, FAILED_BLOCKS model 66632
    0 passed, 3 failed

The sign-off draw does not run unit benches, so 15 stays a survivor there.

Sign-off runs
=============

The new bench is an ``[[extra_bench]]`` of both configurations, with seeds 1 to 3. All three
runs below pass, and the focused draw is the same 50 mutants as before.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Run
     - Folder
     - Result
   * - focused draw, ECO configuration with the kept modules
     - ``signoff_mutants``
     - mutants PASS, 28 of 30 and 19 of 20; survivors 8, 15 and 102
   * - ECO configuration, lock, design, bench and mutants
     - ``signoff_eco``
     - PASS, 29 of 30 and 18 of 20; survivors 20, 94 and 108
   * - 1.0 configuration, lock, design, bench, coverage and mutants
     - ``signoff_10``
     - PASS, lines 99.0%, branches 98.7%, 29 of 30 and 18 of 20; survivors 20, 93 and 107

The folders are under ``build/survivors``.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - After
   * - focused draw, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - focused draw, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - ECO configuration, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - 1.0 configuration, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - focused survivors answered outside the draw
     - none
     - 8 and 102 by proof, 15 by the unit bench

Verilator and reset pins
========================

A first version of the bench waited on ``rst_n`` to time its first-cycle access. With a bench
process waiting on the pin, Verilator 5.046 missed the design's asynchronous reset edge on it:
``core_rst_n`` stayed high while ``rst_n`` was low, and ``s_axis_tready`` stayed high through a
core reset. The bench now waits on a count of releases that the reset task keeps. The main
bench does not wait on the reset pins.

Not run
=======

- ``make proofs`` runs the new proof on the 1.0 RTL. The pass on the 1.1 ``register_port`` was
  run by hand from a scratch copy that names the patched files.
- ``make reset-bench`` and ``make reset-bench-test`` run the new bench and its failing case, and
  ``make unit-counters`` and ``make unit-counters-test`` the counter unit bench and mutant 15.
  All four are in CI.
- The new bench was not run on gates, and the 130 MHz configuration was not run through
  sign-off. The bench was run by hand at 7.692 ns.
- The proof covers the reset and configuration logic with the counter bank left out. It makes
  no claim for ``scan_mode`` = 1 or for a register reset shorter than 80 ns.
