=======================================
Trial synthesis of the full-size RTL
=======================================

The first synthesis of the whole RTL at ``LANES = 4`` (Yosys with ABC mapping for delay at
8.695 ns, slow-corner Liberty, flops keeping their names) gave these totals::

    46318 6.77E+05 cells
    Chip area for module '\kourou_rsd': 676519.867800

That is 46,318 cells, of which 4,512 are flops and 19 are clock gates, against the planned
32,000 cells and 0.49 mm2. The trial netlist counted per unit gives the cause:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - key-equation solver
     - 22,341
     - 290,500
   * - Chien/Forney lanes
     - 10,363
     - 169,000
   * - decode control
     - about 7,700
     - not recorded
   * - stream, buffers, register port, counters
     - about 3,800
     - 68,200

The solver carries erasures, so its locator reaches degree 32 and the RiBM array needs 65
elements (129 general GF(2^8) multipliers) rather than the 49 of an errors-only array. A trial
that shared the operand expansion inside each group of elements saved 9% of the solver's area
but lengthened the loop from 3.1 ns to 6.5 ns, so it was not kept.

The count is within the locked ceiling of 64,000 cells. ``LANES = 3`` was not synthesized: it
would save about a quarter of the lanes (some 2,500 cells) and still leave the design far from
32,000, while its worst-case cycle budget at depth 8 misses the sweep condition (see the
*Kourou-RSD specification*, section Cycle budget). ``LANES = 4`` is therefore kept.

The outline was sized from this synthesis and is now fixed in the floorplan script: die
1,711.20 x 1,220.94 um, core 1,680.48 x 1,190.70 um, 54.1% utilization over the core less the
keep-out.
