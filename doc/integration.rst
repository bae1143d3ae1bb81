=============================
Kourou-RSD integration notes
=============================

Kourou-RSD is a flat hard block, ``kourou_rsd``, that decodes the interleaved RS(255,223)
telemetry of one downlink channel. The receiver instantiates it twice, one for each channel,
between the frame synchronizer and the receiver's output. These notes cover what you need to
place, connect and sign off the block at the top level. The ports and registers are specified
in *Kourou-RSD interface*, and the sizes and clocks are derived in *Kourou-RSD specification*,
Floorplan and Clocks and modes.


Hand-off views
==============

``make views`` builds all views from a clean checkout and writes them to ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - View
     - File
     - Notes
   * - layout
     - ``kourou_rsd.gds``
     - kit cells and SRAMs merged in
   * - abstract
     - ``kourou_rsd.lef``
     - outline, pins, obstructions up to TopMetal1, keep-out
   * - timing, slow corner
     - ``kourou_rsd_slow_1p08V_125C.lib``
     - ``func`` mode
   * - timing, fast corner
     - ``kourou_rsd_fast_1p32V_m40C.lib``
     - ``func`` mode
   * - netlist
     - ``kourou_rsd.v``
     - final netlist with stitched scan chains
   * - parasitics
     - ``kourou_rsd.spef``
     - extracted from the routed block
   * - constraints, functional
     - ``kourou_rsd_func.sdc``
     - ``clk``, ``reg_clk``, port budgets
   * - constraints, scan shift
     - ``kourou_rsd_shift.sdc``
     - both clocks at 25 MHz

The netlist is the one from the layout. Its ``scan_out`` is driven by the chains, while the
RTL ties it low.


Placement and pins
==================

Place the block unrotated, so that its pin edges face the units they connect to:

* input stream on the west edge, next to the frame synchronizer
* output stream on the east edge
* register port, scan, ``rst_n`` and ``reg_clk`` on the south edge
* ``clk`` on the north edge, beside the keep-out

The outline from the first synthesis is 1,711.20 x 1,220.94 um. The north-east corner of the
block, a quarter of its width by a third of its height (427.68 x 408.24 um), is kept out for
the chip PLL and its guard ring. The block has no cells, routing or power grid there
on any layer, and the LEF marks it. Each instance carries the same keep-out.


Clocks and resets
=================

Provide these clocks:

* ``clk``, 115 MHz from the chip PLL, entering on the north edge
* ``reg_clk``, 50 MHz, asynchronous to ``clk``, from the register controller's clock
* in scan shift, 25 MHz from the tester on both clock pins

The port budgets assume the chip meets them on its side of each port: 3.5 ns of input delay
on the input stream and ``m_axis_tready``, 3.9 ns of output delay on the output stream and
``s_axis_tready``, and 10 ns each way on the register port. The block is timed with
sg13g2_buf_2 drivers (sg13g2_buf_8 on the clocks) and 10 fF loads.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Each must be
held for at least 80 ns. The block synchronizes their release itself. Assert both at power-up.
A core reset cuts a block that is being sent. Reset the receiver's output side with
``rst_n`` or let it drop a block that ends without TLAST.


Scan
====

The block has eight scan chains of equal length within ten flops. Connect ``scan_in[7:0]`` and
``scan_out[7:0]`` to eight chains of the chip's test controller, and drive ``scan_en`` and
``scan_mode`` from it. In scan shift both are 1 and both clock pins run at 25 MHz. In
functional mode tie both to 0. ``scan_mode`` = 1 passes the resets straight through the
synchronizers. Hold ``rst_n`` and ``reg_rst_n`` high while you shift. One chain begins with
the ``reg_clk`` flops and passes to ``clk`` through a lockup latch inside the block.


Power
=====

The block's supply pins, VDD and VSS, are vertical TopMetal1 straps. The block uses no
TopMetal2. Your horizontal TopMetal2 grid can therefore run across it and join each strap with
TopVia2 where it crosses. The SRAM array supply (VDDARRAY) is joined to VDD inside the block.

The IR drop limit is shared between the levels of the hierarchy, because their drops add. The
block takes 3% of the supply on each rail, from its TopMetal1 pins to its cells, and the block's
sign-off checks that share with the LEF's DC current limits met. The chip grid must therefore
bring the supply to the block's pins within the chip's limit less those 3%. If the chip allows
5% in all, for example, its grid may drop 2% down to the block's pins.
