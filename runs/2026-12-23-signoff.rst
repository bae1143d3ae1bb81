==============================
Sign-off of the frozen RTL
==============================

The frozen RTL (commit 1204f3f) was taken through the whole flow three times, each from
synthesis to GDS at 8 threads, and judged by ``signoff run``. The first whole run, on the flow of commit
980506c, had failed rtl, structure, crossings, clocks, electrical and record. The third
layout below, built by the flow of commit 479a5b3, gave SIGNOFF PASS.

Register names and the rtl check
================================

On the clock-tree database of the first layout the rtl check still failed::

    FAIL  rtl          4 of 6 items passed, 247 s
        fail registers: 548 of 4679 registers' next states differ from the RTL: buffers.cor_select[0], buffers.read_select[0], buffers.syn_select[0], reader.tag_lane[0], ...

The RTL was not older than the layout. Yosys had merged the words of small register arrays that
are all written in the same cycle into one wide word, and named its flops after word 0 alone
(``reader.tag_lane[0][0]`` to ``[0][5]`` for three 2-bit words), so the check paired them with
the wrong bits, and 544 registers fed by them could not be matched. ``flow/synth.tcl`` now maps
register arrays word by word before ``synth``. The second layout then failed on 64 registers,
all fed by eight flops that had no name::

    note: 9 registers of the RTL have no partner: control.pass_erasures[0], solver.position[6], ...
    note: 8 registers of the final netlist have no partner: _83351_, _83352_, ...

Yosys had merged the solver's ``position`` register into the read port of the table that it
indexes, which put the register behind the table. ``synth -nordff`` keeps it in front. After
both changes every flop carries its RTL name, the cell count moved from 46,318 to 46,523, and
the rtl check passes, with 116 of 14,910 points resting on random cycles rather than a proof.

ECO on the routed database
==========================

The routed layouts still broke the slew and capacitance limits on a few long nets, which the
global routes had underestimated. ``flow/eco.tcl`` repairs them on the routed database, in four
steps. It extracts the wires, upsizes or buffers the drivers of the nets over the limits and
of slow clock pins, repairs hold, and routes only the nets that changed.

Two faults of the first version showed in its own runs. Extraction in the routing session left
wires that the detailed router could no longer read::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.245, 206.33) end=(25.44, 207.06), layer Metal2 on net net14671

Extraction now runs in a session of its own (``flow/extract.tcl``). With the rows filled and the
diodes added before routing, the router then stopped at 1,101 violations and four open nets,
although a plain detailed route of the same database, and one after refilling the rows, each
ended at 0. The rows are now filled, and diodes added, only after routing.

The second version extracted with the platform's other rules file, and sign-off still found 18
slew misses (worst 1.318 ns at ``fanout21261/A``) and one capacitance miss (67.93 fF at
``buffers.frame_buffer[2].memory.memory_macro/A_DOUT[9]``). Sign-off extracts with
``IHP_rcx_patterns.rules`` and scales the capacitance by 1.12 at the slow corner. The ECO now
does the same, with 5% more as a guard, and puts a buffer beside a driver that can't be
upsized::

    eco: control.u_syndrome_store.u_sram.write_data_q\[61\]_reg/CLK gets eco_clock_buffer_0 beside it, away from clkbuf_6_13_0_clk_regs (sg13g2_buf_8)
    eco: buffers.frame_buffer[2].memory.memory_macro/A_DOUT[9] (RM_IHPSG13_1P_512x32_c2_bm_bist) drives its net through eco_isolation_buffer_1
    eco: 7 drivers of nets over the limits, 5 upsized, 2 given a buffer
    eco: 8 cells new, resized or moved, 13 nets unrouted
    eco: 0 violations after detailed routing

The ECO's own count of fanout misses (4 pins over 20) includes antenna diodes, which sign-off
leaves out. It is reported and not repaired.

Whole sign-off
==============

::

    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        36 of 36 items passed, 64 s
    PASS  clocks       16 of 16 items passed, 109 s
    PASS  rtl          7 of 7 items passed, 450 s
    PASS  lvs          12 of 12 items passed, 451 s
    PASS  drc          3 of 3 items passed, 1145 s
    SIGNOFF PASS kourou_rsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was made with ``--record``, so ``runs/signoff.csv`` holds its figures and the record
check was not applicable. The project's checks passed on the same layout: the scan shift
simulation (8 chains, 569 and 7 x 568 flops), the floorplan check, the clock-tree check, the
utilization check (64.1%) and the current-density check (worst 0.125 of the limit, on a Metal1
rail of VDD).

The whole of ``make signoff`` was then run once more in a fresh clone of commit 94535b4,
which rebuilt every stage from synthesis. The synthesized and the final netlists came out
identical to those of the recorded run, and the sign-off passed again, this time comparing its
figures with ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kourou_rsd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That clone had no locked limits beside it, so lock was not applicable there. The rebuild and
sign-off took 3,247 s at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of 980506c
     - This run
   * - cells at synthesis
     - 46,318
     - 46,523
   * - setup slack, worst (ns)
     - +1.307
     - +1.148 (``func``, slow)
   * - hold slack, worst (ns)
     - +0.064
     - +0.079 (``func``, fast)
   * - slew and capacitance misses
     - 7 and 5
     - 0 and 0
   * - worst clock-pin slew, typical (ps)
     - 150.52
     - 124
   * - registers not matched to the RTL
     - 548
     - 0
   * - unlisted crossings
     - 154
     - 0 (all 154 under 7 entries)
   * - power on the workload (mW)
     - 34.7
     - 34.3
   * - clock latency and skew, slow (ns)
     - 2.3 and 0.73
     - 2.15 and 0.79
   * - stage times: route, ECO (s)
     - 1,183 and none
     - 930 and 486

.. image:: kourou_rsd_signoff.png
   :width: 600

Not checked here: metal density in DRC, the inside of the SRAMs, glitch power, and the
crossings in the ``shift`` mode. The 116 rtl points on random cycles are coefficient loads of
the Chien lanes. The register clock skew stays large (0.79 ns) because of the delay chains that
balance the gated branches and ``reg_clk`` against the main tree.
