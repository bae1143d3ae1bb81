====================================================
Release 1.4: the configuration crossing's mend
====================================================

Release 1.4 mends the configuration crossing in the three builds handed off: the 1.1 ECO at
115 MHz, the 130 MHz grade and the low-power build. The machine's build folder started empty,
so every build was made in the working tree of ``main``, in these steps; the first builds began
while the mend's commits were being written, from the same file contents. Each handed-off
build's whole run used ``SIGNOFF_FLAGS=--record``; the 1.0 whole run did not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Commit
     - Built and run there
   * - 1e61170 to a7ae984
     - the mend (``eco/crossing.patch``), its directed bench, the ECO's clock trees, the
       documents; the 1.0 build (``make views``), the 1.1 ECO (``make eco``, ``make
       eco-views``), the grade (``make grade-views``) and the first low-power build, whose
       route stage stopped on an overflow of 41
   * - fc27ed9
     - the 1.1 and grade views and the ECO's swept-cell list; ``make eco-signoff`` and ``make
       grade-signoff``, with their whole runs
   * - f3a9f0e
     - the channels stage of the low-power build; the low-power build from the channels stage
       on (``make lp-views``), ``make eco-release`` and ``make grade-release``
   * - 2a93b01
     - the reset bench's STATUS timing (``+status_edge=6``) in the 1.1, grade and low-power
       configurations; the bench, gate-level, coverage and mutant checks of the ECO and grade
       again
   * - 3391852
     - the low-power views; the first ``make lp-signoff``, which stopped at the model check, and
       the 1.0 whole run
   * - 9559083
     - the low-power models with arcs by input edge; the low-power sign-off and ``make
       lp-release``

The stage stamps hold the content of each stage's inputs, and no layout stage of a build was
redone after its step: 2a93b01 changed a bench and configurations, 9559083 the low-power
views' settings, and the other commits documents, records, views, ``signoff/pending`` and
``runs/signoff.csv``.

The fault and the mend
======================

In ``register_port`` the held word ``config_word`` has no reset and was loaded when
``config_send``, a gate of flops that the register-port reset clears and sets, was 1, from
fields that the same reset clears. A reset asserted at the ``reg_clk`` edge of a send could
therefore leave each bit of the word at the old word's, the new word's or the reset value's.
``config_receiver`` loaded the word as soon as the synchronized request differed from its
acknowledge, and the reset's clear of the request can arrive one ``clk`` cycle before
``register_active`` falls. The core then held the mixture until it loaded the reset value sent
after the release.

``eco/crossing.patch`` changes the two modules, after the 1.1 patches:

* ``register_port`` decides a send at one edge and makes it at the next. ``config_load``, a flop
  that the reset can only clear, is the held word's only load enable, and the edge that loads
  the word also toggles the request. A reset at any other time leaves the word as it is.
* ``config_receiver`` keeps the synchronized request for a cycle (``request_seen``) and loads
  only when the request has held its value, differs from the acknowledge and
  ``register_active`` is 1. It acknowledges only what it loaded. A cleared request, which
  arrives at most a cycle before ``register_active`` falls, is never loaded.

The counter read's held words were read with the same question. ``read_issue`` is a gate of
flops that the reset clears, so ``read_select`` can take a mixture at a register-port reset, and
the core can capture ``read_holding`` with it when the cleared read request arrives before
``register_active`` falls. That capture is never returned: after the release the register port
issues a new request, which the core captures again before ``reg_ack``. ``read_holding`` has no
reset and changes only at a request edge. Neither is changed.

The directed bench
==================

``tests/bench/config_reset_tb.sv`` forces the meeting on RTL (*Kourou-RSD specification*,
Register-port reset at a CONFIG send). ``make config-reset-bench-test`` runs it on the 1.1 RTL
with the patch taken back, and ``make config-reset-bench`` on the mended 1.1 and low-power RTL::

    config-reset-bench-test, 1.1 RTL without the mend
    phase_ns=3.3                        0.0 s  BENCH FAIL 31 errors
    phase_ns=14.1                       0.0 s  BENCH FAIL 31 errors
    [621.8 ns] ERROR the core holds CONFIG 5f8d, which fails the field check
    [630.5 ns] ERROR the core holds 5f8d during the register-port reset, not 4625 or 5194

    config-reset-bench, mended 1.1 RTL (and the same on the low-power RTL)
    phase_ns=3.3                        0.0 s  BENCH PASS
    phase_ns=14.1                       0.0 s  BENCH PASS

The bench also times 24 CONFIG writes at drifting phases in each run. STATUS bit 1 reads 0 from
the sixth ``reg_clk`` edge after the acknowledging edge on the mended RTL, at every write,
and from the fourth or fifth without the mend::

    mended:   STATUS bit 1 reads 0 from reg_clk edge 6 to 6 after the acknowledging edge
    unmended: STATUS bit 1 reads 0 from reg_clk edge 4 to 5 after the acknowledging edge

The bench covers the core's end. The register port's end rests on its enable being a flop that
the reset only clears, which a zero-delay simulation cannot show failing. The main bench with
its extra benches passed on the mended RTL in the function runs of each configuration.

The builds
==========

1.0
---

The 1.0 build, rebuilt from an empty folder, gave the final database of every earlier release
byte for byte (sha256 35f07556...), and its five text views equal ``views/``. Only the reason
text of its ``config_word`` and ``read_select`` crossing entries changed in its configuration.
Its whole run (``signoff run signoff/kourou_rsd.toml``, without ``--record``) gave SIGNOFF PASS,
31 passed, with the record check 18 of 18 against its recorded figures.

1.1 ECO
-------

``make eco`` made the ECO again from that database. The logic difference found 34 registers to
add (the 32 of FAILED_BLOCKS, ``registers.config_load`` and ``configuration.request_seen``) and
192 with a new next state, and the layout edit::

    eco: 421 gates copied, 34 registers added
    clock configuration.request_seen_reg on clknet_leaf_346_clk_regs
    clock registers.config_load_reg on clknet_4_14_0_reg_clk
    scan registers.config_load_reg in chain 0 after config_word\[1\]_reg, before config_word\[6\]_reg
    eco: after repair, slow corner, worst setup slack 0.996 ns, worst hold slack 0.268 ns, pins over max_slew 15 max_capacitance 0 max_fanout 7
    eco: against the start, 588 cells added, 359 removed, 0 resized, 1073 nets rerouted

``config_load`` is the first ``reg_clk`` flop that an ECO adds: it hangs on a leaf of the
``reg_clk`` tree and follows a ``reg_clk`` flop in chain 0, ahead of the lockup latch. The
electrical figures on placement estimates are those of release 1.1's ECO; sign-off's
electrical check passes on the routed wires. Synthesis, difference, layout edit and finish
took 112, 214, 913 and 17 s, 20.9 minutes in all beside two other layout builds (goal 30).
The picture marks the added cells in red:

.. image:: kourou_rsd_eco_cells_1.4.png

The whole run (commit fc27ed9) gave SIGNOFF OPEN, 30 passed, with equiv open on its ``tool:``
row: it leaves 79 Chien lane value registers undecided (78 in every earlier ECO build), and
``make eco-prove`` proves all 89 registers that the ECO keeps on random patterns equal between
the two syntheses. ``make eco-release`` gave SIGNOFF FAIL on equiv alone, 31 passed, with the
record check 18 of 18. Every own check of ``make eco-signoff`` passed with its failing case,
among them the directed bench, ``eco-four-state``, the four-state check of the final netlist,
scan shift, ``clock-tree`` (``clk`` spread 0.218 ns, SRAM leads 1.126 to 1.202 ns), the model
check (within 2 ps), ``current-density`` (0.126) and the steady-state power (39.63 mW).

The whole run's mutants left a new survivor, number 17: the core's confirmation term inverted,
so that a request edge loads in the cycle in which it arrives. No bench of the configurations
could see it, since without the forced skew the cleared request and ``register_active`` arrive
together. The reset and CONFIG handshake bench now checks the confirmation's cycle at the ports
(*Kourou-RSD specification*, Register-port reset at a CONFIG send), and ``signoff run
--only lock,design,bench,gatesim,coverage,mutants`` at commit 2a93b01 caught it::

    eco whole run (fc27ed9):   mutants 93.3% and 90.0%, survivors 17, 20, 94, 108
    eco bench runs (2a93b01):  mutants 96.7% and 90.0%, survivors 20, 94, 108; bench, gatesim, coverage pass

The three survivors left are those of every earlier release.

130 MHz grade
-------------

The grade, built afresh from the mended sources, routed without overflow (slack on the global
routes before repair -0.037 ns, after it +0.767 ns) and left the ECO stage at +0.502 ns setup
and +0.064 ns hold. The whole run (fc27ed9) gave SIGNOFF PASS, 31 passed, equiv and rtl
outright, and ``make grade-release`` SIGNOFF PASS, 32 passed, record 18 of 18. Every own check
of ``make grade-signoff`` passed with its failing case. The Icarus four-state check of the
final netlist, a listed miss on every earlier grade netlist, now passes with no output unknown,
and so does the resolved check; its row left ``signoff/pending``. The bench runs at 2a93b01
gave the same as on the ECO: mutants 96.7% and 90.0%, survivor 17 caught.

.. image:: kourou_rsd_130_1.4.png

Low-power build
---------------

The first low-power build from the mended sources placed and built its clock tree, and the route
stage stopped on its global route::

    Metal2          132415         84891           64.11%             0 /  2 / 12
    Metal3          268646        166126           61.84%             1 /  0 /  5
    Metal4          316725         85676           27.05%             0 /  3 / 21
    Metal5          413459         83210           20.13%             1 /  0 /  3
    route: global route overflow 41

The congestion picture put every overflow at the mouths of the two channels between the frame
buffers, as in release 1.3's first trials, and the report named nets whose pins lay inside the
channels: 50 um wide and 200 um tall, they held a cluster of stream logic at 130 to 270 um
north, and the global router had sent some of its nets over the macros, where no horizontal
track is free (capacity 0, usage 1). The cell density in the channels was only 0.2 to 0.3, so
the cells did not lack room; the wires did. The channels stage (``flow/channels.tcl``) blocks
each channel from the core's south edge to the top of the pin strip before placement. A global
route of the clock tree database, with the route stage's adjustments, read:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock tree database
     - Overflow
     - Slow setup at the clock tree stage
   * - first build (no channel limit)
     - 28
     - not read
   * - channels blocked (``PLACE_CHANNEL_DENSITY=0``)
     - 0
     - +0.903 ns
   * - channels at 25% (a parallel trial, not continued)
     - 0
     - +0.927 ns

A global route of the placed database alone read 0 without the limit, so placement alone could
not judge it. The blocked channels were kept, since they leave the channels to the wires
whatever the density. The route stage then read 0 overflow and +1.118 ns, the ECO stage's power
recovery left +0.588 ns, and the mend stage one round::

    mend: clk register arrivals 2.058 to 2.412 ns at the slow corner, 3 late leaf buffers to upsize
    mend: slow corner worst setup slack 0.476 ns, worst hold slack 0.186 ns
    mend: fast corner worst setup slack 3.280 ns, worst hold slack 0.053 ns

.. image:: kourou_rsd_lp_1.4.png

The first ``make lp-signoff`` stopped at the model check, whose slow ``func`` and ``shift``
setup of ``reg_wdata[9]`` read 21 ps more pessimistic than flat timing (tolerance 20 ps). That is
the known limit of models that give a mux select or XOR input one input edge's delay, which the
grade's models avoid by splitting those arcs (``MODEL_EDGE_ARCS``). The low-power settings now
set it too, and only the two Liberty views changed (commit 9559083); the model check then found
every port within 4 ps. The checks of the first attempt that read only the final database and
the RTL (the stream, flush and directed benches, the gate proofs, chains, floorplan, scan
shift, utilization, fanout and antenna checks) had passed on the same database and were not run
again. The rest ran in order: the view checks, the four-state checks, the whole run with
``--record``, then ``current-density``, ``lp-window``, ``lp-steady``, ``lp-breakdown`` and the
Icarus four-state check of the netlist, with ``make lp-release`` beside them.

The whole run gave SIGNOFF PASS, 31 passed, equiv and rtl outright, and ``make lp-release``
SIGNOFF PASS, 32 passed, record 18 of 18. Every own check passed with its failing case. Figures against release 1.3's build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - workload power, whole run
     - 20.31 mW
     - 20.13 mW
   * - clock tree, sequential, combinational, SRAMs
     - 6.45, 8.15, 4.69, 1.01 mW
     - 6.38, 8.16, 4.58, 1.01 mW
   * - steady-state window, 36,071.0 to 104,830.3 ns
     - 24.92 mW
     - 24.68 mW (1.1: 39.63 mW)
   * - worst setup, slow, ``func``
     - +0.439 ns, a Chien lane flag
     - +0.808 ns, ``s_axis_tvalid`` to frame buffer 2's write enable
   * - worst hold
     - +0.082 ns, fast
     - +0.080 ns, fast
   * - ``clk`` register spread, slow
     - 0.293 ns (sign-off's skew 0.309 ns)
     - 0.314 ns (0.331 ns); at most 0.35 ns
   * - SRAM clock leads, slow
     - 1.057 to 1.190 ns in 0.865 to 3.936 ns
     - 1.055 to 1.165 ns in 0.883 to 3.921 ns derived on this layout
   * - clock-pin slew
     - 132 ps
     - 132 ps
   * - IR drop, current density
     - 0.036%, 0.099
     - 0.030%, 0.117
   * - cells at synthesis, standard-cell area
     - 49,482, 902,664 um2
     - 49,373, 899,164 um2
   * - utilization at the floorplan, final
     - 56.8%, 66.4%
     - 56.7%, 66.2%
   * - model check
     - within 4 ps
     - within 4 ps, arcs by input edge
   * - mutants, coverage
     - 93.3% and 90.0%; 99.2% and 97.8%
     - 93.3% and 90.0%; 99.2% and 97.8%
   * - scan chains
     - 8 x 623
     - 2 x 624 + 6 x 623

Open
====

* ``signoff/pending`` holds two rows: ``kourou_rsd_eco:equiv:registers`` (``tool:``, 79
  registers undecided, proved by ``make eco-prove``) and ``grade-phase-sweep``. The
  ``grade-four-state-netlist`` row left it, as the check passes on this grade netlist.
* The register port's half of the mend has no test that can fail in a zero-delay simulation.
* The whole and release runs of the ECO and the grade predate ``+status_edge=6``; their bench,
  gate-level, coverage and mutant checks ran again with it at 2a93b01.
* Release 1.0 keeps the fault; its RTL and bench are locked.
* Repeated code: the directed bench repeats the port list and the design instance of the other
  benches, as they repeat each other, and the reset bench's STATUS timing check repeats its
  probe for the fifth and the sixth edge. Both stay as the runs above used them.
* CI passed on f3a9f0e in 4,051 s and on 3391852 in 3,066 s, beside the builds and sign-off
  runs, and on a3c81c9 in 2,817 s with nothing else running (aim 20 minutes).
