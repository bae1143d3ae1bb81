==========================================
First placement of the full-size design
==========================================

The flow ran from synthesis through scan flop replacement, the power grid and timing-driven
global placement with ``repair_design`` and detailed placement, at 8 threads. Stage times were
104 s for synthesis, 3 s for the floorplan, 1 s for scan, 3 s for the grid and 181 s for
placement. The placement log ends with::

    place: worst setup slack at the slow corner 0.808 ns
    tns max 0.00
    Design area 1109270 um^2 55% utilization.
      Timing Repair Buffer                   6070   45717.44
      Sequential cell                        4512  286530.05
      Multi-Input combinational cell        41724  455648.46

The worst path runs from ``s_axis_tvalid`` into the block descriptor of the buffer manager.
The frame buffer read into the capture registers has 1.20 ns of slack, as the plan expected for
a 6.4 ns access. Utilization over the core less the keep-out is 54.1% at the floorplan and
60.3% after placement. The floorplan check passed (keep-out, pin sides, macro places and
orientation, layers), and ``signoff --early`` passed lock, sdc, constrained and exceptions.

.. image:: kourou_rsd_place.png
   :width: 600

Not yet checked in this run: hold (clocks are ideal), the shift mode's timing inside the flow
(only ``signoff --early`` reads the shift constraints), the scan chains (flops are swapped but
not stitched), static IR drop and current density. The placer's own slack estimate read
about -10 ns during timing-driven placement, most likely from the reset nets before
buffering, so its net weights may be skewed. Whether two runs on the same netlist give the
same result has not been checked.
