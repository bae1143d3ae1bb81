=====================================
First routed layouts and sign-off
=====================================

``flow/route.tcl`` routes globally with the capacity of Metal2 derated by 0.65, Metal3 by 0.5
and Metal4 and Metal5 by 0.15, repairs design rules, setup and hold against the global routes,
inserts diodes, fills the rows with plain fill cells and routes in detail. Antennas that the
detailed routes still show are repaired in up to three rounds, each with the fill taken out
and the routes mended. Both runs below were at 8 threads on commit 1204f3f's netlist.

First run
=========

Global routing ended with no overflow after seven extra iterations, and the detailed router
converged in five passes::

    Total          1107471        387628           35.00%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 13531.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 4 net violations.

The four antenna nets appeared only in the detailed routes, which led to the repair rounds
after detailed routing. The full sign-off run on this layout passed drc, lvs, routing,
antenna, ir, equiv and the bench, and failed on the layout in three checks::

    fail slew/func/slow_1p08V_125C: 20 pins over; worst buffers.frame_buffer[1].memory.write_data_q[3]_reg/SCD 1.691 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst buffers.frame_buffer[0].memory.memory_macro/A_DOUT[28] 86.35 fF (at most 64)
    fail hold/shift/slow_1p08V_125C: -1.5212 ns (at least 0), config_request_reg/Q to configuration.request_sync_bit.first_stage_reg/D; 49 of 9444 endpoints miss
    fail slew/func/typ_1p20V_25C: 158.11 ps (at most 150), buffers.frame_buffer[0].memory.capture[10]_reg/CLK; 1 of 4546 pins over

The shift misses are the paths between the clock domains. In shift both clock pins carry one
tester clock, and the ``reg_clk`` tree (0.4 ns) was 1.9 ns shorter than the ``clk`` tree. The
clock tree stage now delays ``reg_clk`` at its root by a chain of the tree's own buffers until
its registers are level with the ``clk`` registers. The slew and capacitance misses are long
nets (the capture register of ``A_DOUT[28]`` stands about 300 um from its pin), whose
extracted load was up to 1.7 times what the global routes gave, so ``repair_design`` at global
route now keeps margins of 60% on slew and 50% on capacitance. The leaf clusters of the tree
shrank from 60 to 40 um.

Second run
==========

::

    cts: reg_clk delayed by 19 buffers, 0.068 ns short of clk at the slow corner
    [INFO RSZ-0038] Inserted 1678 buffers in 1395 nets.
    route: slow corner worst setup slack 1.065 ns, worst hold slack 0.240 ns
    route: fast corner worst setup slack 3.331 ns, worst hold slack 0.075 ns
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 nets break the antenna rules

Sign-off then passed slack in every mode and corner, drc, lvs, routing, antenna, ir and
power. It still failed on::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst _83392_/S 1.514 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst buffers.frame_buffer[2].memory.memory_macro/A_DOUT[0] 76.5 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 150.52 ps (at most 150), control.u_syndrome_unit.arrival_reg/CLK; 1 of 4546 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - antenna nets (check_antennas)
     - 4
     - 0
   * - setup slack, sign-off (ns)
     - +0.838
     - +1.307
   * - hold slack, sign-off (ns)
     - -1.521 (shift)
     - +0.064
   * - slew and capacitance misses, slow corner
     - 20 and 4
     - 7 and 5
   * - clock-pin slew misses, typical corner
     - 1 (158 ps)
     - 1 (150.5 ps)
   * - stage time, clock tree and route (s)
     - 121 and 653
     - 237 and 1183

.. image:: kourou_rsd_route.png
   :width: 600

Open: the remaining slew and capacitance misses need buffers on nets that the global routes
underestimate, which a repair against extracted parasitics or better layer values would find.
The capture registers of the frame buffers should stand at their pins, which is a placement
matter. The clock tree's latency (2.3 ns) and skew (0.73 ns) come from the delay chains that
balance the register tree against the clock gates' tree.
