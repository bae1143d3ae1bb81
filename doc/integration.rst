=============================
Kourou-RSD integration notes
=============================

Kourou-RSD is a flat hard block, ``kourou_rsd``, that decodes the interleaved RS(255,223)
telemetry of one downlink channel. The receiver instantiates it twice, one for each channel,
between the frame synchronizer and the receiver's output. These notes cover what you need to
place, connect, clock, power and test the block at the top level. The ports and registers are
specified in *Kourou-RSD interface*, and the sizes and clocks are derived in *Kourou-RSD
specification*, Floorplan and Clocks and modes.


Hand-off views
==============

``make views`` builds every view from the final layout and writes it to ``build/views/``. The
text views are also committed under ``views/``, and sign-off's rebuilt check compares them
with the views of a build from a clean checkout. The layout, the netlist and the parasitics are
not committed, so you build them with ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - View
     - File
     - Target
     - Committed under ``views/``
   * - layout
     - ``kourou_rsd.gds``
     - ``make views``
     - no
   * - abstract
     - ``kourou_rsd.lef``
     - ``make views``
     - yes
   * - netlist
     - ``kourou_rsd.v``
     - ``make views``
     - no
   * - timing, slow corner
     - ``kourou_rsd_slow_1p08V_125C.lib``
     - ``make views``
     - yes
   * - timing, fast corner
     - ``kourou_rsd_fast_1p32V_m40C.lib``
     - ``make views``
     - yes
   * - parasitics, slow corner
     - ``kourou_rsd_slow_1p08V_125C.spef``
     - ``make views``
     - no
   * - parasitics, fast corner
     - ``kourou_rsd_fast_1p32V_m40C.spef``
     - ``make views``
     - no
   * - constraints, functional
     - ``kourou_rsd_func.sdc``
     - ``make views``
     - yes
   * - constraints, scan shift
     - ``kourou_rsd_shift.sdc``
     - ``make views``
     - yes

The Liberty models are written for each corner with ``scan_en`` and ``scan_mode`` left free, so
each model serves both ``func`` and ``shift``. Your top applies its own case analysis on those
pins. The arcs start at the pins and leave out the port drivers. Your top adds the delay of
its own driver from each pin's capacitance, which includes the block's wire to its first cell.
The setup and hold arcs are single values that don't scale with your slews, so the models hold
for the drivers and loads given under Port timing. The LEF carries
the outline, the pins and the obstructions, and for each signal pin the antenna gate and
diffusion areas taken from the layout, which your antenna check needs.

The GDS has the kit cells and SRAMs merged in. The netlist is the final one of the layout,
with the scan chains stitched. Its ``scan_out`` is driven by the chains, while the RTL ties it
low.


Release 1.1 views
-----------------

Release 1.1 adds the FAILED_BLOCKS counter at 0x2C (*Kourou-RSD interface*, Register map and
Counters) by a functional ECO on the 1.0 layout. No port, pin, outline, obstruction or other
register changes, and every cell of the 1.0 layout that stays keeps its place. ``make
eco-views`` writes the 1.1 views from the ECO's final database to ``build/eco/views/``, with the
same file names as 1.0, and the text views are committed under ``views/1.1/``. The layout, the
netlist and the parasitics of 1.1 are built with ``make eco`` and ``make eco-views``.

What changed against the 1.0 views, by a comparison of the committed files:

* LEF: nothing. The committed file is byte for byte that of 1.0, so the outline, pin shapes,
  obstructions and pin antenna areas are unchanged.
* Liberty: the register-port and reset arcs. The reset recovery arcs grow most, since the
  new flops hang on the reset tree behind a new branch: the setup arc of ``rst_n`` goes from
  2.262 to 3.110 ns at the slow corner (0.859 to 1.127 ns fast), and that of ``scan_mode``
  from 2.383 to 3.255 ns (0.889 to 1.158 ns fast). The ``reg_addr`` setup arcs grow by up to
  0.21 ns at the slow corner (1.454 to 1.658 ns on ``reg_addr[7]``), since the address now
  also selects the new counter. In all, at the slow corner 60 of the 111 pins have an arc that
  moved by more than 5 ps, 41 by more than 20 ps and 12 by more than 100 ps (the resets, the
  scan enables and ``reg_addr``); at the fast corner 49, 13 and 6.
* SDC: the budgets are the same. The ``-reference_pin`` of each port budget names another
  register near the mean of the tree, since the new flops moved the mean.

The clock insertion delays, power and IR figures in the sections below are those of 1.0. The
1.1 figures are in the README's targets table. ``rst_n`` stays bounded by its ``set_max_delay``
of one ``clk`` period, which the 1.1 layout meets.


Release 1.5 views
-----------------

Release 1.5 mends the counter read's crossing (*Kourou-RSD interface*, Requests that meet) in
the three builds handed off, and replaces their committed views: ``views/1.1/``, ``views/130/``
and ``views/lp/``. No port, pin shape, pin order, outline, obstruction or supply strap changes,
and the constraint files and their values are those of each build before. A counter read takes
one ``clk`` cycle more inside the block, which shows at the ports as ``reg_ack`` after the
seventh ``reg_clk`` edge (*Kourou-RSD interface*, Register port). By a comparison of the
committed files with those of release 1.4, taking each Liberty table's first entry:

* 1.1 ECO: the LEF is byte for byte the same. The ECO is made again from the same 1.0 final
  database and adds 607 cells by the ECO stage's count (1.4: 588), and its models now carry
  non-unate arcs by input edge, as the grade's and the low-power build's do. At the slow corner the largest ``reg_*``
  input setup arc is 2.264 ns (1.4: 2.226 ns, on ``reg_addr[4]``) and the largest reset
  recovery arc 3.264 ns (2.447 ns, on ``rst_n``); the stream arcs are unchanged within 1 ps.
  41 of the 111 pins have an arc that moved by more than 20 ps.
* 130 MHz grade: built again from synthesis, so every arc was measured again. At the slow
  corner the largest stream input setup arc is 1.753 ns (1.4: 1.966 ns, on ``s_axis_tvalid``),
  the largest stream clock-to-output arc 3.281 ns (2.944 ns, on ``s_axis_tready``), the largest
  ``reg_*`` input setup arc 1.900 ns (1.444 ns) and the largest reset recovery arc 2.086 ns
  (2.447 ns); 97 of the 111 pins have an arc that moved by more than 20 ps. In the LEF only the
  antenna gate areas of 17 input pins differ.
* Low-power build: built again from synthesis. At the slow corner the largest stream input
  setup arc is 2.002 ns, on ``s_axis_tdata[1]`` (1.4: 1.606 ns, on ``s_axis_tvalid``), the
  largest stream clock-to-output arc 3.880 ns (3.386 ns, on ``s_axis_tready``), the largest
  ``reg_*`` input setup arc 2.347 ns (1.619 ns) and the largest reset recovery arc 4.289 ns
  (3.157 ns); 97 of the 111 pins have an arc that moved by more than 20 ps. In the LEF only the
  antenna figures of 23 input pins differ. The SDC's ``-reference_pin`` of each budget names
  another register in each build; the budgets are the same.

Every one of these arcs stays inside the budgets of *Kourou-RSD specification*, Port budgets
and limits, as the slack check of each build's sign-off shows.

Release 1.4 views
-----------------

Release 1.4 mends the configuration crossing (*Kourou-RSD interface*, Configuration transfer)
in the three builds handed off, and replaces their committed views: ``views/1.1/``,
``views/130/`` and ``views/lp/``. No port, pin shape, pin order, outline, obstruction or supply
strap changes, and the constraint files and their values are those of each build before. By a
comparison of the committed files with those of release 1.3:

* 1.1 ECO: the LEF is byte for byte the same. The ECO is made again from the same 1.0 final
  database and adds 588 cells (1.3: 515), so the Liberty arcs of the register port and of the
  resets moved again: at the slow corner the largest ``reg_*`` input setup arc is 2.226 ns
  (1.3: 2.116 ns, on ``reg_addr[4]``) and the largest reset recovery arc 2.447 ns (3.110 ns).
  31 of the 111 pins have an arc that moved by more than 20 ps. The SDC's ``-reference_pin``
  of each port budget names another register near the mean of the tree; the budgets are the
  same.
* 130 MHz grade: built afresh, so every arc was measured again. At the slow corner the largest
  stream input setup arc is 1.966 ns (1.3: 1.851 ns, on ``s_axis_tvalid``), the largest
  ``reg_*`` input setup arc 1.444 ns (1.363 ns) and the largest reset recovery arc 2.447 ns
  (1.974 ns); 50 of the 111 pins have an arc that moved by more than 20 ps. In the LEF only the
  antenna gate areas of 14 input pins differ (seven ``reg_wdata`` bits, six ``scan_in`` bits and
  ``scan_mode``).
* Low-power build: built afresh, with its placement kept out of the channels between the frame
  buffers (*Kourou-RSD specification*, Low-power build) and its models written with non-unate
  arcs by input edge, as the grade's. Every arc was measured again: at the slow corner the
  largest stream input setup arc is 1.606 ns (1.3: 1.942 ns, on ``s_axis_tvalid``), the largest
  stream clock-to-output arc 3.386 ns (4.059 ns, on ``s_axis_tready``), the largest ``reg_*``
  input setup arc 1.619 ns (1.888 ns) and the largest reset recovery arc 3.157 ns (2.798 ns);
  106 of the 111 pins have an arc that moved by more than 20 ps. In the LEF only the antenna
  figures of 21 input pins differ, since the antenna repair put its diodes on other pins. The
  SDC's ``-reference_pin`` of each budget names another register; the budgets are the same.

130 MHz grade views
-------------------

The 130 MHz grade runs ``clk`` at 7.692 ns with the 1.1 function (*Kourou-RSD specification*,
130 MHz grade). It drops into the place of the 115 MHz block: the module and the LEF macro are
both ``kourou_rsd``, and the outline, pin shapes and order, keep-out, obstructions and supply
straps are those of 1.0. A chip uses one grade for both channels. ``make grade-views`` writes
its views to ``build/grade130/views/`` with the same file names, and the text views are
committed under ``views/130/``. ``make grade-finish`` builds its layout and GDS.

What differs from the 1.0 views, by a comparison of the committed files:

* LEF: only the antenna gate areas of 15 input pins (``reg_addr[4]``, ten ``reg_wdata`` bits,
  ``s_axis_tlast``, ``scan_en``, ``scan_in[0]`` and ``scan_mode``), because another cell sits
  behind each. ``s_axis_tlast`` reaches 0.3146 um2 of gate on Metal3 (1.0: 0.7254 um2). Pin
  shapes, layers, order and obstructions are the same.
* SDC: ``clk`` has a period of 7.692 ns and a setup uncertainty of 0.231 ns. The stream inputs
  and ``m_axis_tready`` have 3.077 ns, the stream outputs and ``s_axis_tready`` 3.462 ns, and
  ``rst_n``, ``reg_rst_n`` and the crossings between the clocks are bounded by 7.692 ns. The
  register port and ``shift`` are as in 1.0.
* Liberty: every arc was measured again on the new layout. Taking each table's first entry, at
  the slow corner the largest stream input setup arc is 1.753 ns (1.0: 1.875 ns, on
  ``s_axis_tvalid``), the largest stream clock-to-output arc 3.281 ns (3.435 ns), the largest
  ``reg_*`` input setup arc 1.900 ns (2.038 ns) and the largest reset recovery arc 2.086 ns
  (2.262 ns).
* Pin capacitance: each data input whose loads lie far from its pin has a buffer beside the pin
  (*Kourou-RSD specification*, 130 MHz grade), so ``s_axis_tvalid`` is 0.0061 pF and
  ``s_axis_tlast`` 0.0078 pF at the slow corner (1.0: 0.0060 and 0.0416 pF). The buffer's delay
  is inside the block's setup arc.
* Model accuracy: each non-unate arc of a cell inside the block (a mux select, an XOR input) is
  carried into the models with the delays of each input edge, where the 1.0 and 1.1 models take
  one input edge's delay for both; the low-power build's models do the same from release 1.4
  on. Against flat timing of the routed block, every port that ``make check-model`` compares
  is within 1 ps in the judged columns (1.0: within 2 ps).

The grade's clock insertion delays, measured by ``make grade-window`` on its layout with
nominal extraction, are these (min, mean and max, ns):

.. list-table:: Clock insertion delay of the 130 MHz grade (ns)
   :header-rows: 1
   :widths: 12 36 26 26

   * - Clock
     - Sinks
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, −40 C
   * - ``clk``
     - 4,495 register clock pins
     - 1.737, 1.802, 1.914
     - 0.766, 0.801, 0.857
   * - ``clk``
     - 5 SRAM clock pins
     - 0.591, 0.645, 0.690
     - 0.286, 0.303, 0.316
   * - ``reg_clk``
     - 85 register clock pins
     - 1.861, 1.869, 2.013
     - 0.811, 0.817, 0.871

Power scales with the clock. On the workload run the grade draws 36.73 mW (1.1: 32.65 mW), of
which 11.20 mW is the clock tree (10.05 mW) and 5.27 mW the SRAMs (4.67 mW), so the supply
current at 1.2 V is about 30.6 mA (27.2 mA). Its static IR drop is 0.045% (0.54 mV), against
0.036% for 1.1, and stays far inside the 3% that your grid shares with it. These figures are
those of the release 1.5 build (*Release 1.5: the counter read's holding register*), as in the
README's targets table.


Low-power build views
---------------------

The low-power build is the 1.1 function at 115 MHz with fewer frame buffer accesses, clock gates
on the register banks that hold, and a clock tree built for power (*Kourou-RSD specification*,
Low-power build). It drops into the place of the 1.0 and 1.1 block: the module and the LEF
macro are both ``kourou_rsd``, and the outline, pin shapes and order, keep-out, obstructions
and supply straps are those of 1.0. ``make lp-views`` writes its views to ``build/lp/views/``
with the same file names, and the text views are committed under ``views/lp/``.

What does not differ from 1.1: the ports, the register map and its reset values, every latency
and cycle count at the ports, the constraint files and their values, the pin shapes, layers and
order, the supply straps and the keep-out. The block still needs no TopMetal2.

What differs from the 1.1 views:

* Power and supply current: 20.36 mW on the workload run at the typical corner (1.1:
  32.65 mW), 17.0 mA at 1.2 V (1.1: 27.2 mA), of which the clock tree draws 6.57 mW and the
  SRAMs 1.01 mW; 24.92 mW (20.8 mA) in the steady-state window (1.1: 39.63 mW). These are the
  figures of the release 1.5 build (run record *Release 1.5: the counter read's holding
  register*).
* Clock arcs in the models: the tree is built for the 0.35 ns spread limit (0.291 ns on the
  routed build), with clock gates on 13 more banks and some gates fed from earlier branches, so
  every clock-related arc of the models moves. ``make check-model`` finds every compared port
  within 4 ps of flat timing in the judged columns.
* Pin antenna areas: the antenna repair of this layout puts diodes on other input pins than
  the 1.1 layout's, and some input buffers have other sizes, so the pins' antenna figures
  differ; they are written in ``views/lp/kourou_rsd.lef``.
* Logic and area: 49,420 cells at synthesis (1.1: 46,611), 4,987 flops (4,580) and 48 clock
  gates (19), from the word registers of the stream units, their flush sequencers and the
  new gates.


Placement and pins
==================

Place the block unrotated, so that its pin edges face the units they connect to:

* input stream on the west edge, next to the frame synchronizer
* output stream on the east edge
* register port, scan, ``rst_n`` and ``reg_clk`` on the south edge
* ``clk`` on the north edge, beside the keep-out

Pins on the east and west edges are on Metal3, and pins on the north and south edges on
Metal2. The outline is 1,711.20 x 1,220.94 um. The north-east corner of the block, a quarter of
its width by a third of its height (427.68 x 408.24 um, from x = 1,283.52 um and y = 812.70 um),
is kept out for the chip PLL and its guard ring. The block has no cells, routing or power grid
there on any layer. Each instance carries the same keep-out.


Clocks
======

Provide these clocks:

* ``clk``, 115 MHz from the chip PLL (130 MHz for the 130 MHz grade), entering on the north edge
* ``reg_clk``, 50 MHz, asynchronous to ``clk``, from the register controller's clock
* in scan shift, 25 MHz from the tester on both clock pins, from one source

The table gives the insertion delay from each clock pin to the clock pins inside the block,
midway between the early and the late arrival. Balance your tree to the register mean of each
clock. The SRAM clock pins are driven about 1.15 ns (slow corner) ahead of the registers on
purpose, to give the SRAM inputs their hold, and they need no balancing from your side.

.. list-table:: Clock insertion delay (ns), min, mean and max
   :header-rows: 1
   :widths: 12 36 26 26

   * - Clock
     - Sinks
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, −40 C
   * - ``clk``
     - 4,462 register clock pins
     - 1.761, 1.864, 1.980
     - 0.780, 0.832, 0.913
   * - ``clk``
     - 5 SRAM clock pins
     - 0.664, 0.706, 0.739
     - 0.329, 0.339, 0.344
   * - ``reg_clk``
     - 84 register clock pins (83 flops and the lockup latch)
     - 1.864, 1.873, 2.010
     - 0.811, 0.819, 0.869

These figures are those of the released layout (*Release 1.0*), measured by ``make
clock-tree`` with nominal extraction. Sign-off's timer scales the wire capacitance by 1.12 at
the slow corner and 0.88 at the fast corner, as the Liberty models do, and puts the register
means at 1.922 and 0.807 ns for ``clk`` and 1.886 and 0.815 ns for ``reg_clk``. The
Liberty models give the spread of each clock pin as its minimum and maximum clock tree path.

Port timing
-----------

Each port budget counts from the clock edge at a register near the mean of the block's tree,
not from the clock pin. An input delay is the time your logic may take from that edge to the
block's pin, and an output delay the time your logic needs after the block's pin. This holds
when your tree is balanced to the block's register mean. The SDC views hold these budgets, and
sign-off met them in both modes at every corner.

.. list-table:: Port budgets (ns)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - ``func``, 115 and 50 MHz
     - ``shift``, 25 MHz
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``, ``scan_in``
     - ``clk``
     - input 3.5
     - input 16
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``s_axis_tready``, ``scan_out``
     - ``clk``
     - output 3.9
     - output 18
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 10
     - input 16
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 10
     - output 18
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most 8.695 from the pin, no hold check
     - held at 1
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

Every budget has a minimum of 0. The block therefore takes inputs that change right at the
reference edge, and its outputs are held long enough only for a receiver without a hold
requirement of its own. The block is timed with an sg13g2_buf_2 driving each input
(sg13g2_buf_8 on ``clk`` and ``reg_clk``) and a load of 10 fF on each output. Setup uncertainty
is 3% of the period, hold uncertainty 0.05 ns, and the derates are 5% on cells and wires.


Timing with the models
----------------------

The setup and hold arcs of each model already carry the block's derates of 0.95 early and 1.05
late, so never apply a ``-cell_check`` derate to the block instance. The clock-to-output arcs
and the clock tree paths hold plain delays, which your top derates like those of any cell.
Time the block with the same cell derates as its own, 0.95 and 1.05.

An arc holds one delay, and at one corner an output path's early delay is shorter than its late
one, so each model serves part of the checks.

.. list-table:: Checks served by each model
   :header-rows: 1
   :widths: 44 28 28

   * - Model
     - Setup
     - Hold
   * - slow, ``kourou_rsd_slow_1p08V_125C.lib``
     - inputs and outputs
     - inputs
   * - fast, ``kourou_rsd_fast_1p32V_m40C.lib``
     - inputs
     - inputs and outputs

Read output setup at the slow corner and output hold at the fast corner. ``make check-model``
compares both models with flat timing of the routed block in both modes, within 20 ps for
every port. It does not compare the resets, which the block bounds by ``set_max_delay`` rather
than by a clock, or the scan ports in ``func``, which carry no scan data there.


Power
=====

The block's supply pins, VDD and VSS, are its vertical TopMetal1 straps, 4 um wide with a VDD
and VSS pair every 60 um, 28 straps of each net. In die coordinates of the unrotated block the
VSS straps are centred at x = 35.36 + 60·k um and the VDD straps at x = 47.36 + 60·k um
(k = 0 to 27). The 21 pairs west of the keep-out run from about y = 14.5 um to 1,206.0 um. The
7 pairs south of the keep-out (k = 21 to 27) stop at y = 811.06 um. The SRAM array supply
(VDDARRAY) is joined to VDD inside the block.

The block uses no TopMetal2, which is left to your grid. Run your horizontal TopMetal2 across
the block and join each strap with TopVia2 where a stripe of its own net crosses it. Place at
least one TopMetal2 stripe of each net below y = 811 um, so that the short straps south of
the keep-out are fed as well. The block's IR figure assumes every strap is held at the supply.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Condition
   * - power on the workload run
     - 32.5 mW
     - typical corner (1.2 V, 25 C), ``func``
   * - supply current
     - 27.1 mA
     - the same run at 1.2 V
   * - of which the clock tree
     - 10.0 mW
     -
   * - of which the SRAMs
     - 4.7 mW
     -
   * - leakage
     - 0.012 mW
     -
   * - static IR drop, VDD
     - 0.036% (0.44 mV)
     - from the TopMetal1 pins to the cells
   * - static IR drop, VSS
     - 0.030% (0.36 mV)
     - from the TopMetal1 pins to the cells

These figures are those of the released layout (*Release 1.0*). The workload
run is sustained depth-8 traffic with two codeword retries per codeblock.

The requirement allows a static IR drop of 3% of the supply on each rail. In a hierarchy the
drops of the levels add, so that 3% is shared between your grid and the block. The block was
signed off within the whole 3% and uses 0.036% of it. Your grid's drop down to the block's
pins and the block's own drop must stay within 3% together.


What the block leaves to the chip
=================================

The block's sign-off left these items unchecked. Cover them in the chip's own checks.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - What to do
   * - metal density and fill
     - The block has no metal fill, and its DRC did not check density. Fill and check density
       over the block's area with the chip.
   * - SRAM interiors
     - DRC and LVS treated the five kit SRAMs as black boxes. The GDS view has them merged in,
       so run the chip's DRC and LVS on the merged layout.
   * - glitch power, dynamic IR drop
     - Power comes from a zero-delay run of the workload, and the IR drop is static. The rows
       are filled with plain fill cells, without decoupling cells.
   * - crossings in ``shift``
     - The crossings between ``clk`` and ``reg_clk`` were searched in ``func`` only, and for
       their structure alone. Gray coding, pulse widths and data stability rest on the bench.
   * - scan with delays
     - The scan shift simulation has no delays, so the lockup latch and the shift hold rest on
       timing sign-off alone. Capture (``scan_mode`` = 1, ``scan_en`` = 0) is not a signed-off
       mode. Time it and simulate your patterns with delays in the chip's test mode.
   * - netlist against the RTL
     - 116 of 14,910 compare points (coefficient loads of the Chien lanes) rest on 20,000
       random cycles rather than on a proof. Include the block's netlist in your gate-level
       simulation.
   * - unknowns in a gate-level simulation of the 130 MHz grade
     - In a four-state simulation of the grade's netlist, ``s_axis_tready`` turns unknown after
       the first decoded block, because the gates carry the unknown start of lane datapath
       registers into the flag queue where the RTL masks it. The 1.0 and 1.1 netlists do not
       show it. Start the grade's datapath registers from random values in your gate-level
       simulation, as the block's own gate-level runs do.


Start-up
========

Bring the block up in this order:

#. Start ``clk`` and ``reg_clk``, and hold ``scan_en`` and ``scan_mode`` at 0.
#. Assert ``rst_n`` and ``reg_rst_n`` together for at least 80 ns (4 ``reg_clk`` cycles) with
   both clocks running. Both resets are active low and may be asserted asynchronously.
#. Release them in either order. The block synchronizes each release in its own domain. The
   register port then sends the reset configuration (CONFIG = 0x00004818, depth 8, span 1,
   erasure cap 32, round limit 4) to the core, and ``s_axis_tready`` rises once the core has
   loaded it.
#. Write CONFIG over the register port if you need other settings, and read STATUS until bit 1
   (configuration transfer pending) and bit 0 (core in reset) are both 0.
#. Start the input stream at a codeblock boundary. Each block whose first byte is transferred
   after that read uses the new configuration.

A core reset alone cuts a block that is being sent, which then ends without TLAST. Reset the
receiver's output side together with ``rst_n``, or let it drop such a block.


Scan
====

Connect ``scan_in[7:0]`` and ``scan_out[7:0]`` to eight chains of the chip's test controller,
and drive ``scan_en`` and ``scan_mode`` from it. In scan shift both are 1, both clock pins run
at 25 MHz from one source, and ``rst_n`` and ``reg_rst_n`` must be held high. ``scan_mode`` = 1
passes the resets straight through the synchronizers, and ``scan_en`` is also the test enable
of the clock gates. In functional mode hold both at 0.

.. list-table:: Scan chains of the signed-off netlist
   :header-rows: 1
   :widths: 18 14 68

   * - Chain
     - Length
     - Order from ``scan_in`` to ``scan_out``
   * - 0
     - 569
     - 83 ``reg_clk`` flops, the lockup latch (sg13g2_dllrq_1), 486 ``clk`` flops
   * - 1 to 7
     - 568 each
     - ``clk`` flops

The chains hold the 4,545 flops of the released netlist (*Release 1.0*), as ``make
check-chains`` reads them from the stitched design. The first 83 flops of chain 0
are clocked by ``reg_clk``, so ``scan_in[0]`` is taken on ``reg_clk``. The lockup latch is open
while ``reg_clk`` is low, so the last ``reg_clk`` flop's bit reaches the ``clk`` flops half a
cycle later, which keeps the shift's hold margin between the two trees.
