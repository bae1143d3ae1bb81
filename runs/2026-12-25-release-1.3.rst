=========================================
Release 1.3: the low-power build
=========================================

The low-power build was built from a clean checkout of commit d537af3 by ``make signoff
SIGNOFF_FLAGS=--record`` beside the rebuilt 1.0, 1.1 and grade. Its text views were then
committed (1c7c8e1) from that build. Its whole sign-off run was started by hand on the same
build, because its own checks stopped before it, and the steady-state configuration was run
with ``--only power``. The 1.0 whole run of the build gave SIGNOFF PASS (30 checks passed). The
1.1 and grade chains were stopped for time before their whole runs. The release run of the
low-power configuration was not made.

Released builds
===============

The rebuilt 1.0 final database (sha256 35f07556...) and the grade's final database
(1c721b2c...) equal those of the release 1.2 build of 14aea7a, and the grade's five text views
equal ``views/130``. The new settings of the placement, clock tree, routing and ECO stages
therefore leave the released flows as they were.

Low-power build
===============

.. list-table:: Low-power build against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (release build of 14aea7a)
     - Low-power build (d537af3)
   * - workload power, whole run
     - 32.64 mW
     - 20.25 mW (goal 28.0 mW)
   * - of which clock tree, sequential, combinational, SRAMs
     - 10.04, 13.15, 4.78, 4.68 mW
     - 6.40, 8.15, 4.69, 1.01 mW
   * - power in the steady-state window
     - 39.62 mW
     - 24.86 mW (37% below)
   * - cells at synthesis
     - 46,574
     - 49,482
   * - flops, clock gates in the netlist
     - 4,577, 19
     - 4,985, 48
   * - utilization at the floorplan, final
     - 54.3%, 64.0%
     - 56.8%, 66.4%
   * - trim buffers, gate copies at the clock tree stage
     - 742, 74
     - 184, 116 (5 gates hung on earlier branches)
   * - worst setup, slow
     - +1.002 ns (sign-off)
     - +0.452 ns (``s_axis_tvalid``); hold +0.082 ns, fast
   * - worst clock-pin slew, typical, at the ECO stage
     - 89 ps
     - 134.7 ps
   * - mutants caught (whole draw)
     - 96.7%, 90.0%
     - 93.3%, 90.0%

The figures of the low-power column are sign-off's, except the rows named for a stage.

The whole run gave::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 60926 loaded nets have no or partial parasitics (unrouted or open?): net12103
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst buffers.frame_buffer[0].memory.address_q[4]_reg/D 1.299 ns (at most 1.2), place10361/X 1.289 ns (at most 1.2)
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for kourou_rsd_lp: run once with --record, and commit it
    SIGNOFF FAIL kourou_rsd_lp (not signed off): 29 passed; failed: parasitics, electrical, record

Bench, coverage, gatesim, routing, antenna, ir (0.036%), lvs, clocks (worst clock-pin slew
132 ps), frozen, rebuilt and goals pass too. Sign-off's clock skew reads 0.461 ns (1.1:
0.241 ns); ``make clock-tree``, which holds the register spread to 0.35 ns, was not run.
The two misses and two of the project's own checks stood in ``signoff/pending``: the model
check of ``s_axis_tvalid``, whose slow setup arc was read as 997 ps below flat timing, and the
failing case of the resolved four-state check, which rejects the broken netlist on another
output than it names. The Icarus four-state check of the low-power netlist passes.

Correction: the 997 ps figure was read from the failing case's log, whose model has that arc
raised by 1.000 ns on purpose. The model check itself passed in this build's chain, every
compared port within 3 ps, and so did its failing case. Run record *Low-power build: the mend
stage, the clock spread and the open checks* gives the fixes of the other three items.

Levers
======

Each lever was judged at the clock tree stage with ``make power-estimate`` (typical corner,
parasitics from placement, the sign-off's standard-cell Liberty), on the whole run and in the
window, one lever added at a time. The first two rows are the 1.1 RTL built afresh; the third
adds the clock gates; the fourth adds the stream words and routability-driven placement.

.. list-table:: Workload power at the clock tree stage (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Build
     - Whole run
     - Saving
     - Window
     - Saving
   * - 1.1 RTL, released tree
     - 32.98
     -
     - 39.84
     -
   * - clock tree for power
     - 30.67
     - 2.31
     - 37.33
     - 2.51
   * - clock gates of banks that hold
     - 23.61
     - 7.07
     - 30.43
     - 6.90
   * - frame buffer accesses by word
     - 20.01
     - 3.60
     - 24.48
     - 5.95

The sizing recovery of the ECO stage was measured apart afterwards, at the ECO stage of the same
build: the ECO stage was run again on the clean build's routed database without
``ECO_RECOVER_POWER`` (working tree at 3aa1729), and ``make power-estimate`` read both ECO
databases on the whole run and in the window.

.. list-table:: Sizing recovery at the ECO stage (mW, estimate)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ECO database
     - Whole run
     - Saving
     - Window
     - Saving
   * - without recovery
     - 20.316
     -
     - 24.893
     -
   * - with recovery (``ECO_RECOVER_POWER=100``)
     - 20.283
     - 0.033
     - 24.849
     - 0.044

The saving is all combinational (4.658 to 4.625 mW). The recovery took the ECO stage's own
slow setup slack from +0.444 to +0.279 ns, and it left the two slew misses of the whole run,
which the ECO stage without recovery did not have. The build keeps it, with the mend stage
after it.

Not run or not finished
=======================

The 1.1 and grade whole runs, ``make lp-window`` (SRAM lead window and ``make clock-tree`` on the routed build),
``make current-density`` and ``make lp-release`` were not run on the low-power build.
