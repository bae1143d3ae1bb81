=================================
Release 1.1: the FAILED_BLOCKS ECO
=================================

Release 1.1 adds the FAILED_BLOCKS counter (0x2C) to the 1.0 layout by a functional ECO. This
record gives the faults that the first whole sign-offs of the ECO found and how the ECO scripts
were changed, then the release run from a clean checkout and its figures against 1.0.

From the first ECO to the released one
======================================

The first ECO (*First functional ECO for release 1.1*) had passed only lock, design, bench and
frozen. The runs below were made in the working tree at 8 threads, each on the ECO scripts as
they stood then, before the commit named; each fix went into the next run.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What sign-off or the own checks found
     - Cause and fix
   * - ECO of 7da531c, whole sign-off
     - electrical: 249 pins over the slew limit (2.6 ns at slow), fanout 46 and 32 at two new
       gates, 375 fF at a new flop; setup -5.317 ns (``buffers.done_valid_reg`` to
       ``counters.failed_blocks[13]_reg``); recovery -0.306 ns into
       ``control.pass_degree[0]_reg``. The run was stopped after lvs and mutants had passed.
     - The copied cones come from synthesis without buffering, and were never repaired. The
       new flops were pulled towards the reset's source, 1,000 um from ``counter_bank``. Six
       ``split_net`` buffers were chained in series on the reset tree. Fixed in 14c953e:
       ``repair_design`` and ``repair_timing`` on the new logic with every untouched start cell
       and net held by ``dont_touch``; a cell is pulled only to the nearest copy of a value;
       a value without a copy with room gets one branch buffer.
   * - repair added (working tree)
     - electrical: 60 pins over the slew limit, at the new flops' scan inputs; ``reg_addr[4]``
       reached logic with no buffer (port_buffers); setup -1.624 ns on the same path.
     - A reference to a new register was taken as a fixed point at the origin, so the new flops
       still stood at x = 230 to 470 um. They now move with their cones. The port's own net
       was a copy candidate; it no longer is, and a hold delay after a port is followed.
   * - cells placed by the counter (working tree)
     - electrical, slack, frozen, lvs, drc and 22 other checks passed; equiv and rtl failed:
       ``reg_rdata[0, 13, 19, 20, 26, 29]`` differ from the patched RTL.
     - ``flow/eco_diff.py`` kept the pins of registers that its SAT sweep left undecided; these
       six read FAILED_BLOCKS only at address 0x2C, which no random pattern hit. Fixed in
       ad20a90: each output left by the sweep is decided on its own cone (6 shown different),
       matches by value are proved before use (9 refused), and a multiplexer's A0 and A1 are no
       longer taken as interchangeable.
   * - difference fixed (working tree)
     - rtl passed; equiv left 78 Chien lane registers undecided. The own checks failed:
       chains 4, 6 and 7 broken, and scan-shift found a loop at
       ``eco_counters.failed_blocks[7]``.
     - The new flop's scan input could take a copy of the chain flop's value further down the
       path that the moved pin leaves, closing a loop. It now reads the chain flop's own net
       (14c953e). The undecided lane registers are the pending row (below).
   * - scan fixed (working tree, the scripts of 14c953e)
     - structure, crossings, antenna, electrical, slack, frozen, clocks, routing and gatesim
       passed, and every own check of ``eco-checks``.
     - The release run below rebuilt this ECO; its netlist is byte for byte the same.

Equiv and the Chien lanes
=========================

Equiv compares the ECO's final netlist with the synthesis of the patched RTL, and leaves 78
lane value registers undecided. Their RTL is unchanged, but the flat synthesis of the patched
RTL restructured their Galois-field logic, and the command's SAT budget decides no more of it;
with an undecided point, equiv fails. Copying the lanes' cones from the new synthesis, so that
the structures match, would add 3,925 gates against a goal of 746 (a trial of the difference
script, not committed), so the ECO keeps their 1.0 cells, and ``signoff/pending`` holds the
item as a ``tool:`` row. ``make eco-prove`` stands in: it proves each input pin of the 91 lane
registers that the ECO keeps on random patterns (the 78 among them) equal between the 1.0 and
1.1 syntheses with ABC's ``&cec``, 273 of 273 pins in 64 s; ``eco-prove-test`` shows that it
rejects ``reg_rdata[0]``, which 1.1 changes. ABC's ``iprove`` had proved one such cone in 201 s
on a small miter, and ran 26 minutes on six cones of the full miter without an answer. The rtl check of the ECO
configuration, which compares the final netlist with the patched RTL, passes, with 106 of
15,006 points on random cycles, against 116 of 14,910 in 1.0.

Release run
===========

The release build began empty from a clean clone of commit 0c4e541 (release 1.0), whose build
through ``make views`` took about an hour at 8 threads. The clone was then moved forward to
1c0afd3, whose 1.0 flow scripts, constraints, RTL and bench are the same files, so ``make``
redid no 1.0 stage. ``make signoff SIGNOFF_FLAGS=--record`` was started there. While its 1.0
sign-off ran, the clone was moved forward twice more, to a6e83c6, before the ECO part began:
those commits change only the Makefile's ``eco-checks`` and the lane proof
(``scripts/eco_prove.py``, ``signoff/pending``). The release figures therefore come from
commit a6e83c6. ``make signoff`` took 4,456 s and ended with exit 0::

    signoff run signoff/kourou_rsd.toml --out build/signoff/full --record
    SIGNOFF PASS kourou_rsd: 30 passed; not applicable: frozen, levels, faults, record

    signoff run signoff/kourou_rsd_eco.toml --out build/signoff/eco_full --record
    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       5 of 5 items passed
    OPEN  equiv        5 of 6 items passed
            error registers: 78 of 4577 registers' next states are undecided: lanes.g_lane[0].u_lane.evaluator_value[0]_reg, ...
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF OPEN kourou_rsd_eco (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

Every own check passed on both builds, and every failing case failed as it must. On the ECO::

    eco_except: PASS 295 removed cells, each listed once
    eco_prove: 273 of 273 input pins proved equal
    check_floorplan: PASSED
    scan-shift: SCAN-SHIFT PASS          (Verilator and Icarus)
    clock_tree: PASS
    utilization: PASS 64.0% is at most 70.0%
    check_model: PASS every port group and port compared is within 20 ps
    lef_antenna: PASS 111 pins, 16 unread
    current_density: PASS every segment of VDD and VSS within its limit, worst at 0.126 of the limit on Metal1 of VDD
    sram_window: PASS window 0.826 to 3.990 ns at the slow corner

The release run followed on the same build (``make eco-release``, 476 s)::

    signoff run signoff/kourou_rsd_eco.toml --release --out build/signoff/eco_release
    PASS  rebuilt      5 of 5 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 78 of 4577 registers' next states are undecided: ...
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL kourou_rsd_eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

Under the release bars nothing may be open, so the pending equiv item fails the release:
release 1.1 is not signed off. Every other check passed, with the figures equal to the record
that the whole run wrote (``runs/signoff.csv``, rows ``kourou_rsd_eco``).

The ECO stage
=============

From the 1.0 final database to the ECO's GDS, at 8 threads, in the release build: synthesis of
the patched RTL 75 s, difference 126 s, logic, placement, repair, clock, scan and routing 557 s,
final database and GDS 10 s, in all 768 s (12.8 minutes), against a target of 30 minutes. It is
one run; a short proof in the working tree shared the machine for about a minute of it.

::

    eco_diff: 61 registers differ on random patterns, 3670 differ in structure alone
    eco_diff: 3573 of them proved unchanged, 6 shown changed by SAT, 91 undecided
    eco_diff: 32 registers added, 158 registers with a new next state
    eco_diff: 59 matches by value proved, 9 refused
    eco_diff: 356 gates to copy, 32 registers to add
    eco_diff: synthesis difference +51 cells, 388 cells predicted for the layout
    eco: 356 gates copied, 32 registers added
    eco: 67 pins of 158 changed registers rewired
    eco: 295 cells swept
    eco: before repair, slow corner, worst setup slack 0.996 ns, worst hold slack 0.268 ns, pins over max_slew 77 max_capacitance 0 max_fanout 17
    eco: after repair, slow corner, worst setup slack 0.996 ns, worst hold slack 0.268 ns, pins over max_slew 15 max_capacitance 0 max_fanout 7
    eco: 928 nets to route
    eco: 0 violations after detailed routing
    eco: 0 nets break the antenna rules
    eco: against the start, 522 cells added, 295 removed, 0 resized, 928 nets rerouted

The repair's counts are on placement estimates and include pins of the start layout, which
sign-off's electrical check passes on the routed wires; the 15 slew and 7 fanout pins left are
start cells (the solver's clock-gate scan enables and repair buffers), which ``dont_touch``
holds. The predicted cell count rose from 373 to 388 with the corrected difference; the goal
stays at the 746 set before the first ECO run.

Sign-off's frozen check counts 515 cells added, 295 removed, 0 resized, 0 moved and 1,310 nets
rerouted, within the goals (at most 746 added, none moved). The script counts 522; the difference, seven, is the number of antenna diodes that the
repair rounds added, which the check appears not to count. Pins, pin order,
outline and placement are kept.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup slack, ``func`` slow
     - +1.224 ns
     - +1.002 ns, ``buffers.done_valid_reg`` to ``counters.failed_blocks[31]_reg``
   * - setup slack, ``func`` typical and fast
     - +2.667 and +3.484 ns
     - +2.666 and +3.484 ns
   * - setup slack, ``shift`` slow
     - +17.404 ns
     - +17.387 ns
   * - hold slack, worst of all modes and corners
     - +0.088 ns
     - +0.088 ns
   * - slew, capacitance, fanout
     - no pin over
     - no pin over
   * - ``clk`` register arrival spread, slow (``make clock-tree``)
     - 0.219 ns
     - 0.217 ns
   * - clock skew by sign-off
     - 0.243 ns
     - 0.241 ns
   * - clock-pin slew, typical
     - 89 ps
     - 89 ps
   * - power on the workload run
     - 32.47 mW
     - 32.64 mW
   * - static IR drop
     - 0.036%
     - 0.036%
   * - placed cells, cell area
     - 57,451, 854,325 um2
     - 57,678, 858,378 um2
   * - utilization over the core less the keep-out
     - 63.7%
     - 64.0%
   * - wire length
     - 2,877,209 um
     - 2,910,017 um
   * - scan chains
     - 569 + 7 x 568
     - 573 + 7 x 572

The new counter's worst setup paths at the slow corner run from ``buffers.done_valid_reg``
through the 32-bit increment: +1.002 ns to ``counters.failed_blocks[31]_reg`` and +1.229 ns to
bit 30. Its reset recovery paths from ``core_reset.second_stage_reg`` have +3.27 ns. The old
worst path, ``s_axis_tvalid`` into the block, is +1.223 ns. No path to or from the new flops is
among the worst hold paths reported in any mode or corner.

.. image:: kourou_rsd_eco_cells.png

The picture (``make eco-picture``, written by ``flow/eco_picture.py``) marks the 522 cells that
the ECO added in red, on the final layout with the SRAMs in blue and the other cells in grey.
They sit beside ``counter_bank`` and the register port in the south-east corner.

Mutants
=======

The mutant draw of the ECO configuration passes: 29 of 30 and 18 of 20 (survivors 20, 94 and
108, as in 1.0). ``make eco-mutants``, run in the working tree on the same patches, draws in ``counter_bank``
and ``register_port`` alone: 28 of 30 and 19 of 20, with three survivors. Survivor 15 (bit 16 of the FAILED_BLOCKS increment
stuck at 0) needs 65,536 failed blocks, which no bench run reaches. Survivors 8 (the reset of
the CONFIG acknowledge synchronizer held off) and 102 (``config_request`` never reset) need a
register-port reset in the middle of a CONFIG handshake; no test for them was written, and they
are in 1.0 logic that the ECO does not change.

Not run
=======

- Equiv's 78 undecided lane registers are not proved by sign-off; ``make eco-prove`` stands in.
- The kit's extra DRC rules and metal density were not run, as for 1.0.
- The new flops' hold paths were read from the reported worst paths only.
