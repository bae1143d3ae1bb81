===================================
Release 1.2: the 130 MHz grade
===================================

Release 1.2 adds the 130 MHz grade of the 1.1 block (*The 130 MHz grade: first builds*). This
record gives the release run from a clean checkout, which rebuilt 1.0, the 1.1 ECO and the
grade, and its figures. ``make signoff`` took 141 minutes, with the grade built beside 1.0 and
1.1; it ended in an error because the grade's chain stopped at its four-state check, while the
1.0 and 1.1 chain ended without one.

The grade was built again afterwards with a buffer at each far input pin, and release 1.2 was
rebuilt from a clean checkout of that change (*The 130 MHz grade: pin buffers and the model
check*). The grade's figures below are those of the first build; the README's are those of the
second.

The release run
===============

Commit 0d674d1 was cloned into a new folder with ``build`` linked to an empty folder under
``/var/cache``, and ``make signoff SIGNOFF_FLAGS=--record`` was started at 8 threads for each
layout. While both layouts were being routed, the clone was moved forward to 133338d, whose
changes (the grade's design file, its configuration, ``signoff/pending``, the bench script's
``BENCH_FILE`` and the ``grade-phase-sweep`` target) are inputs of no layout stage. The figures
therefore come from commit 133338d.

The grade's own checks stopped at ``four-state-netlist`` (*Unknowns on the grade's netlist*,
below), so its remaining steps were run by hand in the clone, in the order of the
``grade-signoff`` recipe: ``four-state-netlist-test``, the grade's whole sign-off run with
``--record``, ``current-density``, ``make grade-window``, ``check-model`` and
``check-model-test``, and then ``make grade-release``. Commit feabd63 moves the four-state
check of the grade after the sign-off run, as it was run here.

1.0 and the 1.1 ECO from the same files
=======================================

The period and the stream budgets became variables of the stage scripts and constraints in
this release. The 1.0 build of the clone gave the same 1.0 final database, byte for byte, as the
release 1.1 build, so the 1.1 ECO starts from the database it started from before, and the five
1.0 views equal the committed ones.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Verdict
   * - 1.0 whole sign-off, with ``--record``
     - SIGNOFF PASS, 30 checks passed. The recorded figures equal the committed row.
   * - 1.1 whole sign-off, with ``--record``
     - SIGNOFF OPEN on ``kourou_rsd_eco:equiv:registers`` alone, as in release 1.1.
   * - 130 MHz grade whole sign-off, with ``--record``
     - SIGNOFF PASS, 31 checks passed (its first recorded row).
   * - ``make grade-release``
     - SIGNOFF PASS, 32 checks passed under the release bars.

The lines of the grade's runs::

    SIGNOFF PASS kourou_rsd_130: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kourou_rsd_130: 32 passed; not applicable: levels, faults

Own checks of the grade
=======================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan (``--outline``), chains, scan shift and its test, clock tree test,
       utilization, register fanout, antenna test, four-state netlist test
     - passed (chains 573 + 7 x 572, utilization 63.7%, scan shift in Verilator and Icarus)
   * - ``current-density``
     - passed, at most 0.138 of the limit (Metal1 of VSS)
   * - ``make grade-window``
     - passed: window 0.819 to 4.007 ns, routed leads 1.130 to 1.236 ns, ``clk`` register
       spread 0.236 ns against 0.30 ns
   * - ``check-model``
     - failed on ``s_axis_tvalid``, 21 ps in slow setup (``grade-check-model``)
   * - ``check-model-test``
     - failed: the clean model already reports the line that the test expects of the bad one,
       so the test cannot show its case while ``check-model`` fails on the same port
   * - ``four-state-netlist``
     - failed on ``s_axis_tready`` (``grade-four-state-netlist``)

The grade's figures equal those of the working build (*The 130 MHz grade: first builds*): setup
+0.664 ns, hold +0.076 ns, 46,574 cells at synthesis, 36.6 mW, IR drop 0.065%.

Unknowns on the grade's netlist
===============================

``four-state-netlist`` on the grade's final netlist found ``s_axis_tready`` unknown from
5,973 ns on::

    4734.428 ns: input block of 510 bytes sent
    5973.465 ns: s_axis_tready is x
    FOUR-STATE FAIL: s_axis_tready is x at 5973.465 ns (8956 unknown samples)

A dump of the netlist from 4,600 ns traced the unknown back through
``control.u_retry_controller.lane_active`` (5,882 ns), ``control.pass_done``,
``lanes.queue_count[2]`` (5,821 ns) and ``lanes.queue_mask[15]`` (5,813 ns) into the lanes'
datapath registers (``lanes.error_value``), which have no reset and are unknown from the start.
The synthesized netlist of the 1.1 sources fails the same way before any layout step, while
the synthesized netlist of the 1.0 sources passes, and the released 1.1 netlist keeps the 1.0
cells. Sign-off's equiv and rtl prove the grade's netlist equal to its RTL, and gatesim passes
on it, so the unknown is taken for the pessimism of gates against RTL; this was not proved. It
stands in ``signoff/pending`` as ``grade-four-state-netlist``.

Not run
=======

- Capture mode, metal density and the SRAM interiors, as for 1.0.
- No layout change was tried for the model check of ``s_axis_tvalid`` or for the four-state
  check of the grade's netlist.
