=========================================================
Release 1.5: the counter read's holding register
=========================================================

Release 1.5 mends the counter read's crossing in the three builds handed off: the 1.1 ECO at
115 MHz, the 130 MHz grade and the low-power build. The machine's build folder held the
release 1.4 builds, and each stage was redone where the content of its inputs changed: the 1.0
build was current, the 1.1 ECO was made again from the 1.0 final database, and the grade and
the low-power build were built again from synthesis. All was built in the working tree of
``main``, in these steps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Commit
     - Built and run there
   * - c35f97a
     - the mend (``eco/counter_read.patch``), the low-power clock gate patch rebased on it, the
       directed case and its failing case, the crossing reasons; ``make eco-views``, ``make
       grade-views`` and ``make lp-views``, side by side
   * - 8195b37
     - the interface and specification; CI on a clean clone
   * - a3adde8
     - the three builds' views and pictures; one ``make signoff SIGNOFF_FLAGS=--record``, which
       signed off 1.0, the grade and the low-power build with their own checks and stopped in
       the ECO's checks at its swept-cell list
   * - c60493b
     - the ECO configuration's swept-cell list (``make eco-except``)
   * - c76145f
     - the ECO's models by input edge (``make eco-views``, its views stage alone); ``make
       eco-signoff SIGNOFF_FLAGS=--record``, the rest of ``make signoff``; ``make
       grade-release`` and ``make lp-release``, with the rows of ``runs/signoff.csv`` that the
       whole runs had renewed in the working tree
   * - aedde5e
     - the renewed rows and the ECO's retried ``tool:`` row committed; ``make eco-release``
   * - the commit that adds this record
     - a comment of ``flow/views.tcl`` corrected (it said that only the grade splits non-unate
       arcs by input edge); ``make views``, ``make eco-views``, ``make grade-views`` and ``make
       lp-views`` then ran the views stage of each build again and wrote the committed text views
       byte for byte

The commits between c35f97a and a3adde8 change only documents, and a3adde8 the committed
views, which the builds wrote at c35f97a. The commits after aedde5e change only documents, run
records, pictures and that comment.

The fault and the mend
======================

In ``counter_bank`` the holding register ``read_holding`` has no reset and loaded when
``capture``, the comparison of the synchronized read request with the read acknowledge while
``register_active`` is 1, was 1, from the selected counter. All three flops are cleared by the
core reset, and nothing in the reset tree sets the order in which the clear reaches them. When
the register port has seen the acknowledge and enters its return state at ``reg_clk`` edge R,
it takes ``read_holding`` into ``reg_rdata`` at R+1, and it sees a core reset only two
``reg_clk`` edges after the assertion. A core reset asserted between R and R+1, just before a
``clk`` edge, that clears the acknowledge before the request and ``register_active``, makes
``capture`` 1 across that edge, and ``read_holding`` loads the counter that the same reset is
clearing, with its data and its enable changing inside the flops' window. Each bit can settle
to the captured value's, the counter's or 0, and R+1 returns it. The 1.4 notes had read
``read_holding`` as changing only at a request edge, which missed this order of the clear.

``eco/counter_read.patch`` changes ``counter_bank``, after the configuration crossing's mend:

* ``request_edge`` is the former comparison, also 0 while a capture is under way.
* ``capture`` is now a flop that the core reset can only clear. It is 1 for the one ``clk``
  cycle after a request edge is seen, it is the holding register's sole load enable, and the
  edge that loads the holding register also toggles the acknowledge.

A core reset that makes ``request_edge`` rise as it asserts finds ``capture`` held clear, so
the holding register does not load. A reset that meets the loading edge itself also clears the
acknowledge, so the register port takes that value only if it still sees the core out of reset
a cycle after the acknowledge matched, which the reset's own synchronizer prevents. In the
low-power build the holding register's clock gate takes the flop as its enable
(``lp/clock_gates.patch``, rebased on the mend). A read takes one ``clk`` cycle more.

The other words that cross were read with the same question. ``config_word`` is loaded by the
flop of release 1.4. ``read_select`` changes only at a ``reg_clk`` edge at which
``read_issue`` is 1; a core reset reaches ``read_issue`` only through the register port's
synchronizer, and a register-port reset, which can make it glitch, abandons the read whose
capture it could disturb. Neither is changed.

The directed case
=================

``tests/bench/config_reset_tb.sv`` gained the case (*Kourou-RSD specification*, Core reset at a
counter read). It closes three short blocks of 10 bytes, so that BLOCKS is 3, and reads BLOCKS
with the read request toggling to 1. When the register port enters its return state, the bench
asserts ``rst_n`` 20 ps before the next ``clk`` edge and holds the synchronized request and
``register_active`` at 1 until 20 ps after it, while the reset clears the acknowledge and the
counters at once. The read must complete at the first ``reg_clk`` edge after the assertion
with the captured 3.

``make counter-read-bench-test`` runs the bench with the mend taken back, on the 1.1 RTL and on
the low-power RTL, and ``make config-reset-bench`` on the mended RTL of both::

    counter-read-bench-test, 1.1 RTL without the mend (and the same on the low-power RTL)
    phase_ns=3.3                        0.1 s  BENCH FAIL 1 errors
    phase_ns=14.1                       0.0 s  BENCH FAIL 1 errors
    [9554.1 ns] ERROR the counter read returned 00000000 across the core reset, not the captured 00000003

    config-reset-bench, mended 1.1 RTL (and the same on the low-power RTL)
    phase_ns=3.3                        0.1 s  BENCH PASS
    phase_ns=14.1                       0.1 s  BENCH PASS

On the low-power RTL the patch is taken back with fuzz, since the clock gate patch changes a line
of its context; a patch that does not apply would fail the test, which expects both runs to
fail with the message above.

The bench also times 24 reads of BLOCKS in each run. ``reg_ack`` is high after the seventh
``reg_clk`` edge counted from the first that samples ``reg_req`` high on the mended RTL, at
every read, and after the sixth or seventh without the mend; the same with ``+period_ns=7.692``,
the grade's period::

    mended:   a counter read raises reg_ack at reg_clk edge 7 to 7, counted from the first that samples reg_req
    unmended: a counter read raises reg_ack at reg_clk edge 6 to 7, counted from the first that samples reg_req

A zero-delay simulation holds the whole reset tree in one instant, so the case needs the force
to show the order of the clear. The counter bank's unit bench, the low-power build's gate proofs
(the holding register's among them) and the main bench with its extra benches passed on the
mended RTL before the builds (``make unit-counters``, ``make lp-gate-proofs``, ``make
eco-function``), and CI on a clean clone of 8195b37 ran the same on the grade's and the
low-power build's configurations.

The builds
==========

1.0
---

The 1.0 stages were current: no input of theirs changed, so its final database is that of every
earlier release and its views equal ``views/``. Only the reason text of its
``counters.read_holding`` crossing entry changed in its configuration. Its whole run, in ``make
signoff`` at a3adde8 with ``--record``, gave SIGNOFF PASS, 30 passed, with the record check set
aside by ``--record``; its rows of ``runs/signoff.csv`` came out unchanged.

1.1 ECO
-------

``make eco`` made the ECO again from that database. The logic difference found 35 registers to
add (the 32 of FAILED_BLOCKS, ``registers.config_load``, ``configuration.request_seen`` and
``counters.capture``) and 194 with a new next state, the 32 bits of ``read_holding`` among them::

    eco_diff: 35 registers added, 194 registers with a new next state
    eco_diff: 441 gates to copy, 35 registers to add
    eco: 441 gates copied, 35 registers added
    eco: 104 pins of 194 changed registers rewired
    eco: after repair, slow corner, worst setup slack 0.996 ns, worst hold slack 0.268 ns, pins over max_slew 15 max_capacitance 0 max_fanout 7
    eco: against the start, 607 cells added, 363 removed, 0 resized, 1075 nets rerouted

Sign-off counts 604 cells added (goal at most 746) and none moved. Synthesis, difference,
layout edit and finish took 111, 210, 794 and 16 s, 18.9 minutes in all beside the grade and
low-power layout builds (goal 30). The picture marks the added cells in red:

.. image:: kourou_rsd_eco_cells_1.5.png

``make signoff`` at a3adde8 reached the ECO after the 1.0 run and stopped at its swept-cell list
check: the ``[frozen]`` except list of the ECO configuration was release 1.4's 359 cells, and
this ECO removes 363. ``make eco-except`` wrote the new list (c60493b). ``make eco-signoff``
then stopped at the model check::

    check_model: FAIL register port in slow func setup: reg_wdata[0] differs by +56 ps
    check_model: FAIL register port in fast func setup: reg_wdata[0] differs by +20 ps

That is the limit of models that give a non-unate arc one input edge's delay, which the grade
and the low-power build avoid by writing those arcs by input edge. The ECO's views now do the
same (``MODEL_EDGE_ARCS=1`` on its views stage alone, c76145f); only its two Liberty views
changed, and every compared port is then within 2 ps. ``make eco-signoff
SIGNOFF_FLAGS=--record`` at c76145f then ran the rest of ``make signoff``: the ECO's own checks
and whole run, the current density, the SRAM window, the steady-state power and the
breakdown.

The whole run gave SIGNOFF OPEN, 30 passed, with equiv open on its ``tool:`` row. The row was
retried: equiv leaves 82 Chien lane value registers undecided (32 ``evaluator_value``, 31
``locator_value`` and 19 ``odd_value`` bits; 79 in the release 1.4 ECO), and all 82 are among
the 90 that ``make eco-prove`` proves equal between the two syntheses. ``make eco-release``
gave SIGNOFF FAIL on equiv alone, 31 passed, with the record check 18 of 18.
Every own check of ``make eco-signoff`` passed with its failing case, among them the directed
bench and the counter read's failing case, ``eco-four-state``, the four-state check of the
final netlist, scan shift, ``clock-tree`` (``clk`` spread 0.218 ns, SRAM leads 1.126 to
1.201 ns), ``current-density`` (0.126) and the steady-state power (39.63 mW).

130 MHz grade
-------------

The grade, built again from synthesis, left the global route without overflow and the ECO stage
with 8 cells changed. Its whole run (a3adde8) gave SIGNOFF PASS, 31 passed, equiv and rtl
outright, and ``make grade-release`` SIGNOFF PASS, 32 passed, record 18 of 18. Every own check
passed with its failing case.

.. image:: kourou_rsd_130_1.5.png

Low-power build
---------------

The low-power build, built again from synthesis with the channels stage, left the global route
without overflow. The ECO stage's power recovery left +0.548 ns, and the mend stage one round::

    mend: clk register arrivals 2.040 to 2.383 ns at the slow corner, 2 late leaf buffers to upsize
    mend: slow corner worst setup slack 0.463 ns, worst hold slack 0.254 ns
    mend: fast corner worst setup slack 3.371 ns, worst hold slack 0.055 ns

.. image:: kourou_rsd_lp_1.5.png

Its whole run (a3adde8) gave SIGNOFF PASS, 31 passed, equiv and rtl outright, and ``make
lp-release`` SIGNOFF PASS, 32 passed, record 18 of 18. Every own check passed with its failing
case, among them the counter read's failing case on its RTL.

Figures
-------

The three builds against release 1.4's:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.1 ECO
     - 130 MHz grade
     - Low-power build
   * - worst setup, slow, ``func``
     - +1.227 ns, ``s_axis_tvalid`` (1.4: +0.989 ns)
     - +0.800 ns, ``s_axis_tvalid`` (+0.617 ns)
     - +0.764 ns, ``scan_in[0]`` to ``reg_rdata[29]`` (+0.808 ns)
   * - worst hold, fast
     - +0.088 ns (+0.087 ns)
     - +0.080 ns (+0.084 ns)
     - +0.081 ns (+0.080 ns)
   * - workload power
     - 32.65 mW (32.64 mW)
     - 36.73 mW (36.22 mW)
     - 20.36 mW (20.13 mW)
   * - steady-state window
     - 39.63 mW (39.63 mW)
     - not run
     - 24.92 mW (24.68 mW)
   * - ``clk`` register spread, slow
     - 0.218 ns (0.218 ns)
     - 0.263 ns (0.177 ns), at most 0.30 ns
     - 0.291 ns (0.314 ns), at most 0.35 ns
   * - SRAM clock leads, slow
     - 1.126 to 1.201 ns
     - 1.095 to 1.214 ns in 0.812 to 3.970 ns
     - 1.067 to 1.213 ns in 0.784 to 4.066 ns
   * - clock-pin slew, typical
     - 89 ps
     - 94 ps (86 ps)
     - 129 ps (132 ps)
   * - IR drop, current density
     - 0.036%, 0.126
     - 0.045%, 0.168 (0.046%, 0.135)
     - 0.049%, 0.244 (0.030%, 0.117)
   * - cells at synthesis
     - 46,611 (46,740)
     - 46,611 (46,740)
     - 49,420 (49,373)
   * - utilization, final
     - 64.0%
     - 63.9%
     - 66.2%
   * - model check
     - within 2 ps, arcs by input edge (3 ps)
     - within 1 ps
     - within 4 ps
   * - mutants, coverage
     - 96.7% and 90.0%; 99.1% and 99.0%
     - 96.7% and 90.0%; 99.1% and 99.0%
     - 93.3% and 90.0%; 99.2% and 97.9%
   * - scan chains
     - 574, 6 x 573, 568
     - 4 x 573 + 4 x 572
     - 3 x 624 + 5 x 623

Synthesis of the mended sources gives 129 cells fewer than release 1.4's. The low-power build's
current density grew to 0.244 of the Metal1 limit, at a cell pin near the clock leaf that also
has its worst IR drop (about 1281, 903 um); both stay far inside their limits.

Open
====

* ``signoff/pending`` holds two rows: ``kourou_rsd_eco:equiv:registers`` (``tool:``, now 82
  registers undecided, proved by ``make eco-prove``) and ``grade-phase-sweep``.
* The sign-off of the release is not one ``make signoff``: the one at a3adde8 signed off 1.0,
  the grade and the low-power build and stopped in the ECO's checks, and ``make eco-signoff``
  at c76145f ran the rest after the except list and the ECO's model views were renewed. No
  layout of any build changed between the two.
* The directed case needs the force: a zero-delay simulation applies a reset to every flop at
  once, so without it the case would pass on the unmended RTL too (read from the RTL, not run). The register port's half of the
  release 1.4 mend still has no test that can fail in a zero-delay simulation.
* Release 1.0 keeps both faults; its RTL and bench are locked.
* Repeated code: the directed bench repeats the port list and the design instance of the other
  benches, as they repeat each other, and its two timing loops (CONFIG writes and counter
  reads) each keep their own first and last edge.
* CI passed on 8195b37 in 3,053 s beside the grade and low-power layout builds, and on 7d9c7c9
  in 3,180 s with nothing else running (aim 20 minutes).
