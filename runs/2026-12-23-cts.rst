==============================================
Clock tree with the SRAMs on an early branch
==============================================

``flow/cts.tcl`` builds the tree with clusters of at most eight sinks, takes the five SRAM clock
pins off the tree first, and hangs each one on the ungated tree buffer whose arrival lets the
pin lead the registers by about 0.7 ns at the slow corner, through a sg13g2_buf_8 beside the
pin. It then reads ``constraints/func.sdc`` with ``::clock_tree_built`` set, so that the port
budgets count from the tree's mean arrival, and repairs design rules, hold and setup at both
corners. Three runs decided the script.

The first full run stopped in the fanout check of the tree. The ``reg_clk`` tree is small (84
sinks), and the tree builder gave its root sixteen branches::

    max fanout
    clkbuf_0_reg_clk/X                        8     16     -8 (VIOLATED)

Every net of the tree over eight loads is now split, each group of loads getting its own
sg13g2_buf_8, so that every branch stays at the same depth. ``insert_buffer`` crashed while
naming the new buffer (``Signal 11`` in ``odb::dbBlock::makeNewInstName``), so the split is
done in odb. The rerun printed ``cts: clknet_0_reg_clk drives 16 clock pins, split in 2`` and
no fanout, slew or capacitance violation.

The SRAM pins arrive as follows, against a mean of 2.296 ns at the registers (slow corner).
Their slew is 73 ps or less::

    cts: buffers.frame_buffer\[0\].memory.memory_macro/A_CLK arrives 1.615 ns at slow
    cts: buffers.frame_buffer\[1\].memory.memory_macro/A_CLK arrives 1.501 ns at slow
    cts: buffers.frame_buffer\[2\].memory.memory_macro/A_CLK arrives 1.545 ns at slow
    cts: control.u_error_map.u_sram.memory_macro/A_CLK arrives 1.502 ns at slow
    cts: control.u_syndrome_store.u_sram.memory_macro/A_CLK arrives 1.620 ns at slow

The leads are therefore 0.68 to 0.80 ns. Hold repair of the scan paths, with ``scan_en`` held
at 1, and of the functional paths together inserted 273 buffers::

    [INFO RSZ-0046] Found 308 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 273 hold buffers.
    [INFO RSZ-0098] No setup violations found
    cts: slow corner worst setup slack 0.952 ns, worst hold slack 0.119 ns
    cts: fast corner worst setup slack 3.151 ns, worst hold slack 0.050 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched, ideal clocks
     - After the tree and repair
   * - worst setup slack, slow corner (ns)
     - +1.055
     - +0.952
   * - worst hold slack, fast corner (ns)
     - not judged
     - +0.050
   * - clk latency at the registers, slow corner (ns)
     - 0
     - 1.90 to 2.63
   * - design area with macros (um2)
     - 1,114,016
     - 1,151,660

The tree is long and its skew wide. The tree builder puts the 19 clock gates on a tree of
their own and balances the register tree against it with chains of up to eight delay buffers
(``delaybuf_*``), so the latency reaches 2.3 ns and the skew 0.73 ns. Setup and hold still
close. No register was duplicated, because no path near the worst one starts at a widely
fanned-out register. The shift mode is repaired only through the functional clocks. Its own
timing, with ``clk`` and ``reg_clk`` related, is left to sign-off.
