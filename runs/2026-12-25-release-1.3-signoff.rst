=================================================
Release 1.3: sign-off of the low-power build
=================================================

A clean checkout of commit 3aa1729, which adds the mend stage (run record *Low-power build:
the mend stage, the clock spread and the open checks*), was built by ``make signoff
SIGNOFF_FLAGS=--record``, which builds and signs off 1.0, the 1.1 ECO, the 130 MHz grade and
the low-power build with their own checks. Once the low-power views were written, their text
views were committed as 1a7f387 and pulled into the checkout before the low-power whole run
began, which then waited on the sign-off lock; 1a7f387 changes only ``views/lp/``. Of the LEF,
only the antenna gate area of ``scan_in[5]`` changed (0.2132 to 0.7254 um2 on Metal2), since the
mend stage gave that pin's input buffer, input21060, the size of 8; the commit message names
``s_axis_tvalid`` in error. ``make
lp-release`` then ran the release bars of the low-power configuration on the same build.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - 1.0 whole run (``signoff/kourou_rsd.toml``)
     - SIGNOFF PASS, 30 passed (frozen, levels, faults and record not applicable)
   * - 130 MHz grade whole run
     - SIGNOFF PASS, 31 passed (levels, faults and record not applicable)
   * - low-power whole run (``signoff/kourou_rsd_lp.toml``)
     - SIGNOFF PASS, 31 passed (levels, faults and record not applicable)
   * - low-power release run (``--release``)
     - SIGNOFF PASS, 32 passed (levels and faults not applicable), record 18 of 18
   * - 1.1 ECO whole run
     - SIGNOFF OPEN, 30 passed, equiv open on its ``tool:`` row (the same 78 Chien lane
       registers undecided); levels, faults and record not applicable

Equiv and rtl of the low-power build pass outright. Every own check of the low-power chain
passed with its failing case: the stream benches, the gate proofs, floorplan and chain
checks, scan shift in Verilator and Icarus, ``clock-tree``, ``utilization``,
``fanout-registers``, ``lef-antenna-test``, ``check-model`` (every port within 20 ps),
``four-state-netlist-test``, ``four-state-resolve`` and its test, the Icarus four-state checks
of the RTL and of the netlist, ``current-density``, ``sram-window`` and ``clock-tree`` against
the derived window, and the steady-state and breakdown runs.

The grade's chain ends, as in release 1.2, on the Icarus four-state check of its netlist
(``grade-four-state-netlist`` in ``signoff/pending``), after every other check. ``make signoff``
took 2 hours 24 minutes and ended::

    signoff: 1.0 and 1.1 exit 0, 130 MHz grade exit 2 (log build/grade130/signoff.log), low-power build exit 0 (log build/lp/signoff.log)

``make lp-release`` took 9 minutes.

Released builds
===============

The rebuilt 1.0 final database (sha256 35f07556...) and the grade's (1c721b2c...) are those of
release 1.2, and the 1.0 and grade text views equal ``views/`` and ``views/130``. The rebuilt
check of each released whole run passed, and the record runs renewed no released row of
``runs/signoff.csv``; only the ``kourou_rsd_lp`` rows are new. The ECO
stage's isolation buffer moved into a procedure shared with the mend stage in this commit; the
low-power ECO database, which adds three such buffers, is byte for byte the one of the
d537af3 build (d9eab84d...).

Low-power build against 1.1
===========================

The low-power figures are those of this build's sign-off and own checks; 1.1's come from its
release record and from the breakdown of its release build (run records *Release 1.1: the
FAILED_BLOCKS ECO* and *Low-power build: power breakdown of release 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - Low-power build
   * - workload power, whole run
     - 32.64 mW
     - 20.31 mW (goal 28.0 mW, 38% below 1.1)
   * - clock tree, sequential, combinational, SRAMs
     - 10.04, 13.15, 4.78, 4.68 mW
     - 6.45, 8.15, 4.69, 1.01 mW
   * - power in the steady-state window, 36,071.0 to 104,830.3 ns
     - 39.62 mW
     - 24.92 mW (37% below)
   * - of which clock tree, sequential, combinational, SRAMs
     - 10.77, 14.70, 6.18, 7.97 mW
     - 7.05, 9.77, 6.40, 1.70 mW
   * - buffer manager and frame buffers, whole run (window)
     - 7.97 (11.27) mW
     - 4.18 (4.96) mW
   * - Chien and Forney lanes
     - 5.64 (7.72) mW
     - 5.10 (7.01) mW
   * - key-equation solver
     - 2.97 (3.99) mW
     - 2.76 (3.71) mW
   * - clock tree trunk
     - 2.97 mW
     - 2.48 mW
   * - cells at synthesis
     - 46,574
     - 49,482
   * - flops, clock gate cells in the final netlist
     - 4,577, 74
     - 4,985, 116
   * - delay cells in the final netlist (hold)
     - 180
     - 215
   * - trim buffers at the clock tree stage
     - 742
     - 184, with 5 gates hung on earlier branches
   * - ``clk`` register spread, slow (``make clock-tree``)
     - 0.217 ns
     - 0.293 ns (at most 0.35 ns); sign-off's clock skew 0.309 ns
   * - SRAM clock leads, slow
     - 1.13 to 1.20 ns
     - 1.057 to 1.190 ns, inside 0.865 to 3.936 ns derived on this layout
   * - clock-pin slew (sign-off's clocks check)
     - 89 ps
     - 132 ps (at most 150 ps)
   * - worst setup, slow, ``func``
     - +1.002 ns
     - +0.439 ns, ``lanes.g_lane[0].u_lane.flag_odd[3]_reg`` to ``inverse_odd[3]_reg``
   * - worst hold
     - +0.088 ns, fast
     - +0.082 ns, fast, ``shift``
   * - standard-cell area, final
     - 858,378 um2
     - 902,664 um2
   * - utilization at the floorplan, final
     - 54.3%, 64.0%
     - 56.8%, 66.4%
   * - IR drop, current density
     - 0.036%, 0.126 of the limit
     - 0.036%, 0.099 of the limit
   * - mutants caught
     - 96.7%, 90.0%
     - 93.3%, 90.0%
   * - bench
     - 2,040 cycles, 2 retries, latency 8
     - 2,040 cycles, 2 retries, latency 8

The mend stage of this build cleared one net with partial parasitics, three drivers over the
slow slew limit and ten late clock leaves in one round, as on the d537af3 build::

    round1: 1 nets with partial or no parasitics, 3 drivers over the slow limits
    mend: clk register arrivals 2.108 to 2.584 ns at the slow corner, 10 late leaf buffers to upsize
    round2: 0 nets with partial or no parasitics, 0 drivers over the slow limits

The whole run's power is 20.31 mW against the d537af3 build's 20.25 mW. The mend's first
trial, without the clock leaves, read 20.247 mW, so the ten leaf buffers of size 8 cost about
0.06 mW.
