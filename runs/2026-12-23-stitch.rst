=====================================
Scan chains stitched by placement
=====================================

``flow/stitch.tcl`` ran on the placed database of commit 1204f3f at 8 threads in 21 s. It
walks the scan flops along a serpentine of bands eight rows high, from the south-east corner
westward and then back, cuts the order into eight chains, and puts the 83 ``reg_clk`` flops at
the head of chain 0, followed by the lockup latch ``scan_lockup`` (sg13g2_dllrq_1, GATE_N on
``reg_clk``, RESET_B tied high) and the ``clk`` flops. The stage printed::

    stitch: 83 reg_clk flops, 4462 clk flops
    stitch: chain 0 holds 569 flops from reg_rdata\[28\]_reg to lanes.write_stamp\[0\]\[3\]_reg
    stitch: chain 1 holds 568 flops from counters.length_errors\[0\]_reg to ...
    [INFO RSZ-0027] Inserted 46 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 60 sg13g2_buf_1 output buffers.
    [INFO RSZ-0038] Inserted 50 buffers in 51 nets.
    stitch: worst setup slack at the slow corner 1.055 ns

The tie cells that held ``scan_out`` low were removed, and each chain's last flop drives its
port through a buffer. No chain ends on a synchronizer's first stage. The stage also buffers
every switching port, which the placement had left unbuffered, and repairs the slew of the
long scan wires.

The floorplan check could not follow a chain through the latch, so it now passes through
sg13g2_dllrq latches, checks that a chain changes clock only through a latch opened by the
earlier clock, that each chain ends on its ``scan_out`` port, and that no chain ends on a
first stage. On the stitched database it printed::

    check_floorplan: ok   chain 0 passes from reg_clk to clk through lockup latch scan_lockup
    check_floorplan: chain lengths 569 568 568 568 568 568 568 568
    check_floorplan: ok   chain lengths within 10 of each other

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Stitched
   * - worst setup slack, slow corner, ideal clocks (ns)
     - +1.055
     - +1.055
   * - design area with macros (um2)
     - 1,112,528
     - 1,114,016
   * - longest chain minus shortest
     - not stitched
     - 1

Not checked here: the shift of a pattern through every chain in simulation, and the shift
mode's timing, which the clock tree stage repairs for hold only through the functional clocks.
