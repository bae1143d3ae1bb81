===============================
The 130 MHz grade: first builds
===============================

The grade is the 1.1 function built afresh for a 7.692 ns ``clk`` in ``build/grade130``, by the
1.0 stage scripts and constraint files with the grade's period and stream budgets, and with
its pins copied from the 1.0 floorplan. The runs below were made in the working tree at 8
threads, on the commits named, and each fix went into the next run. The release run from a
clean checkout is recorded in *Release 1.2: the 130 MHz grade*.

.. image:: kourou_rsd_130.png

The picture is the grade's final layout as ``flow/finish.tcl`` draws it.

Synthesis and placement
=======================

Synthesis at 7.692 ns gave a netlist byte for byte the same as that of the 1.1 sources at
8.695 ns: 46,574 cells (1.0: 46,523) in 680,464 um2. ABC puts the longest combinational path at
3,457 ps, so neither delay target makes it upsize or restructure anything. The 51 cells over
1.0 are the FAILED_BLOCKS counter and its read path, and the period adds none. The grade
starts at 54.3% on the 1.0 outline, the same as 1.0.

Placed timing at the slow corner, with ideal clocks, scan flops and the 3% uncertainty, left
+0.080 ns on the frame buffer reads (6.76 ns from A_CLK to A_DOUT with no SRAM lead yet) and
+0.75 ns on the first register-to-register paths (``control.u_syndrome_unit.syndromes``, the
block buffer's end registers). The SRAM lead of the clock tree stage gives the reads about
1.1 ns, so the design was routed without a change::

    place: worst setup slack at the slow corner 0.080 ns
    cts: mean clk arrival at the registers 1.905 ns at the slow corner
    cts: slow corner worst setup slack 0.256 ns, worst hold slack 0.224 ns
    cts: fast corner worst setup slack 2.638 ns, worst hold slack 0.050 ns
    route: slow corner worst setup slack 0.646 ns, worst hold slack 0.310 ns
    route: fast corner worst setup slack 2.793 ns, worst hold slack 0.100 ns
    route: 0 violations after detailed routing
    eco_after: slow corner worst setup slack 0.459 ns, worst hold slack 0.237 ns
    eco_after: fast corner worst setup slack 2.833 ns, worst hold slack 0.056 ns

The ECO stage's figures include its guard scale on the wires, and sign-off's extraction then
read +0.664 ns.

Runs that failed
================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - What failed
     - Cause and fix
   * - first build, 5edab1a
     - The clock tree stage stopped: ``can't read "core_period": no such variable``.
     - ``flow/cts.tcl`` defines the clocks by evaluating the SDC's ``create_clock`` lines
       alone, and the period had become a variable of the SDC. The stage now sets it from the
       environment first.
   * - first whole run, 5edab1a
     - The views stage wrote its slow model as ``STREAM_OUTPUT_NS.lib``, so ``check-model``
       found no slow model.
     - The SDC's loop over the grade settings used ``name``, a global that ``flow/views.tcl``
       also uses. The SDC now uses names of its own. Every stage from placement on was redone,
       and its results were byte for byte the same.
   * - an own check with the grade's period on make's command line
     - The 1.0 synthesis, floorplan and stages to the clock tree were rebuilt at 7.692 ns in
       ``build/flow``.
     - The settings reach the stages' stamps, so the stages were redone as they should be.
       The grade's settings are now passed only through the ``grade-*`` targets, and the 1.0
       floorplan rebuilt with its own settings came out byte for byte as released.
   * - first whole sign-off of the grade
     - bench, gatesim, coverage and mutants: the registers run fails on RTL and on both
       netlists with only ``no reg_clk edge within 0.96 ns of 0.96 ns after a clk edge``.
       Coverage and mutants could not run, because a run fails with no mutant.
     - At 7.692 ns the ``clk`` and ``reg_clk`` phases repeat every 100 ns, and the locked
       bench's sweep cannot reach every window (*Kourou-RSD specification*, 130 MHz grade).
       The grade runs registers at 7.70 ns, and ``make grade-phase-sweep`` keeps the
       exact-period run as a listed miss.
   * - own checks of the grade
     - ``check-model``: the slow setup arc of ``s_axis_tvalid`` gives 21 ps less slack than
       flat timing (0.533 against 0.554 ns), against 20 ps allowed.
     - Placement repair put an sg13g2_buf_8 wire repeater at the pin (1.0 has an
       sg13g2_buf_1), so the port driver's delay is 0.374 ns, and the model session leaves out
       its 5% late derate. Listed in ``signoff/pending``; no layout change was tried.

Sign-off of the working build
=============================

The whole sign-off of the working build (the layout above, configuration of e85bb2f) passed
27 checks, with the registers run open and coverage, mutants and gatesim stopped by it, and
record failing because the grade had no recorded row yet. With the registers run at 7.70 ns
(133338d), lock, design, bench, coverage and mutants passed: 99.1% of lines, 98.9% of
branches, 29 of 30 and 18 of 20 mutants (survivors 20, 94 and 108, as in 1.1).

``make grade-window`` derived the lead window on this layout and held the leads to it::

    Window slow lead, both corners: 0.819 to 4.007 ns
    Routed leads 1.130 to 1.236 ns at the slow corner, inside the window
    clock_tree: SRAM lead window 0.819 to 4.007 ns from build/grade130/checks/sram_window/sram_window.txt
    clock_tree: PASS

.. list-table:: The grade against release 1.0 (sign-off figures, 1.0 from its release run)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0, 8.695 ns
     - 130 MHz grade, 7.692 ns
   * - worst setup, ``func``, slow
     - +1.224 ns, ``s_axis_tvalid`` into the block buffer
     - +0.664 ns, ``s_axis_tvalid`` into ``buffers.end_codeword[2]``
   * - worst setup, ``func``, typical and fast
     - +2.667 and +3.484 ns
     - +2.140 and +2.947 ns
   * - worst setup, ``shift``, slow
     - +17.404 ns
     - +17.537 ns
   * - worst hold, fast (both modes)
     - +0.088 ns
     - +0.076 ns
   * - worst hold, slow
     - +0.216 ns
     - +0.274 ns
   * - cells at synthesis
     - 46,523
     - 46,574
   * - cells placed, logic cells
     - 57,451, 43,301
     - 57,296, 43,370
   * - standard-cell area
     - 854,325 um2
     - 852,913 um2
   * - utilization, floorplan and final
     - 54.3%, 63.7%
     - 54.3%, 63.7%
   * - ``clk`` register spread, slow (``make clock-tree``)
     - 0.219 ns
     - 0.236 ns
   * - sign-off clock skew, clock-pin slew (typical)
     - 0.243 ns, 89 ps
     - 0.250 ns, 130 ps
   * - SRAM leads, slow; derived window
     - 1.13 to 1.20 ns; 0.825 to 3.989 ns
     - 1.13 to 1.24 ns; 0.819 to 4.007 ns
   * - power on the workload (clock tree)
     - 32.47 mW (10.01 mW)
     - 36.63 mW (11.17 mW)
   * - static IR drop
     - 0.036%
     - 0.065%
   * - wire length
     - 2,877 mm
     - 2,869 mm

Not run
=======

- The working build's current density was not checked; the release run checks it.
- No layout change was tried for the model check's 21 ps.
- Capture mode, metal density and the SRAM interiors are left out, as for 1.0.
