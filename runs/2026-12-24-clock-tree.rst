=====================================
Clock tree designed from its sinks
=====================================

The layout signed off in *Sign-off of the frozen RTL* (flow commit 479a5b3) met every bar,
but its ``clk`` registers arrived over 0.735 ns at the slow corner (``make clock-tree``, 0.79
ns by sign-off's measure), with a latency of up to 2.52 ns and 269 hold buffers. This record
finds the cause by branch, rebuilds the tree at the cause, and signs off the new layout. The
RTL is the frozen one, and the placement is the same, since no stage before the clock tree
changed.

Arrivals by branch
==================

``make clock-tree`` now tabulates the arrival of every register clock pin by the clock gate
above it. On the 479a5b3 layout, at the slow corner with nominal extraction::

    clock    branch                                       corner  pins  min ns  max ns  mean ns
    clk      lanes.u_front_gate.gate_cell                 slow     622   1.786   1.973    1.934
    clk      solver.u_control_gate.gate_cell              slow     259   1.789   2.023    1.949
    clk      lanes.u_back_gate.gate_cell                  slow     497   1.821   2.036    1.968
    clk      solver.g_group\[7\].u_theta_gate.gate_cell   slow      72   2.173   2.192    2.180
    clk      ungated                                      slow    2044   1.891   2.521    2.198
    reg_clk  ungated                                      slow      84   2.051   2.214    2.059

Three causes set the spread.

* The ungated registers fell into two groups, about 2.1 ns and 2.4 to 2.6 ns. Three of the
  five SRAM clock drivers hung on one buffer of the first level of the register tree
  (``clkbuf_1_0_2_clk_regs``), and their long wires to the SRAM pins slowed that half of the
  tree by about 0.3 ns.
* The lane front and back gates and the solver control gate each reach registers across most
  of the core (622 registers over 1,010 x 630 um for the front gate). Each had a subtree seven
  or eight levels deep with 0.2 to 0.25 ns of spread of its own, and the tree builder balanced
  these subtrees against the ungated registers only by group, through 26 delay buffers at the
  root and 517 dummy loads.
* A few registers sat directly on branch nets beside tree buffers, late and with slow edges
  (347 ps at the slow corner on ``control.u_syndrome_store.u_sram.write_data_q[61]_reg``).

Attempts and fix
================

The ideas were judged at the clock tree stage with placement parasitics, on the same placed
design. The spreads are of the ``clk`` registers at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Tree
     - Spread (ns)
     - Note
   * - as signed off
     - 0.847
     - 
   * - SRAM drivers fed through a tap buffer beside their tree buffer, one SRAM per tree buffer
     - 0.584
     - bimodal ungated group gone
   * - the same with ``-balance_levels``
     - 0.584
     - no change
   * - each gate copied for every region of at most 300 um of its registers, at their centroid
     - 0.463
     - group means within 0.2 ns
   * - the same with leaf trimming (trim buffers in front of early leaves)
     - 0.184
     - 960 trim and leaf buffers
   * - the same with early leaves first weakened to sg13g2_buf_4, no dummy loads
     - 0.188
     - 766 trim and 24 leaf buffers

The layout with the fourth tree (flow commit fb4871d) was routed and passed every check of a
whole sign-off run but the record check, at a register spread of 0.232 ns. Its workload power
rose from 34.3 to 37.6 mW, and 3.3 mW of that was the clock tree. The fifth tree keeps the
spread and draws less clock power than the tree of 479a5b3, so it is the one built by the flow
(``flow/cts.tcl``, described in *Kourou-RSD specification*, Clock tree).

The ``reg_clk`` chain was kept. Timing the 479a5b3 layout in ``shift`` with ``reg_clk`` 1.65
ns earlier (the chain's delay taken out by a source latency) gave hold misses of up to
1.55 ns at the fast corner, from the ``reg_clk`` request toggles and the held configuration
word into the ``clk`` synchronizers and ``config_cap``::

    configuration.request_sync_bit.first_stage_reg/D (sg13g2_sdfrbpq_1)    0.89   -0.66   -1.55 (VIOLATED)
    counters.request_sync_bit.first_stage_reg/D (sg13g2_sdfrbpq_1)    0.88   -0.67   -1.54 (VIOLATED)
    buffers.config_cap[5]_reg/D (sg13g2_sdfrbpq_1)    0.89   -0.63   -1.52 (VIOLATED)

The kit's scan flop times D against its clock whatever SE holds, so sign-off times these paths
in ``shift``. The chain is now 15 buffers, against 17.

Sign-off of the new layout
==========================

The layout built by the flow of commit 371c3db, with the views of commit be0dfa2, passed every
check of ``signoff run signoff/kourou_rsd.toml`` except the record check, which failed only
because the power moved by more than 2% from ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 60 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 32.466, recorded as 34.29 (within 0.686)

The die area is 2,089,273 um2 against the goal of at most 2,090,000 um2. The record is renewed
by the release run from a clean checkout, recorded in *Release 1.0*.

``make clock-tree`` on the routed block::

    clock    branch     corner  pins  min ns  max ns  mean ns  skew ns       lead ns  slew ps
    clk      registers  slow    4462   1.761   1.980    1.864    0.219                  135.9
    clk      registers  fast    4462   0.780   0.913    0.832    0.132                   61.1
    clk      sram       slow       5   0.664   0.739    0.706    0.075   1.125-1.200     48.3
    clk      sram       fast       5   0.329   0.344    0.339    0.015   0.489-0.503     23.4
    reg_clk  registers  slow      84   1.864   2.010    1.873    0.147                   47.8
    reg_clk  registers  fast      84   0.811   0.869    0.819    0.057                   22.6

.. list-table:: Before and after
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 479a5b3
     - 371c3db
   * - ``clk`` register spread, slow corner (``make clock-tree``)
     - 0.735 ns
     - 0.219 ns
   * - ``clk`` register spread, fast corner
     - 0.316 ns
     - 0.132 ns
   * - clock skew, sign-off
     - 0.788 ns
     - 0.243 ns
   * - clock latency, sign-off (slow)
     - 2.154 ns
     - 1.922 ns
   * - ``clk`` register mean, slow and fast
     - 2.086 and 0.919 ns
     - 1.864 and 0.832 ns
   * - ``reg_clk`` register mean, slow and fast
     - 2.059 and 0.900 ns
     - 1.873 and 0.819 ns
   * - SRAM lead, slow corner (window 0.63 to 3.58 ns)
     - 0.68 to 0.87 ns
     - 1.13 to 1.20 ns
   * - port skew, sign-off
     - 0.406 ns
     - 0.116 ns
   * - hold buffers
     - 269
     - 180
   * - clock gates
     - 19
     - 74
   * - clock buffers (tree, balance, trim, leaf, chain, SRAM)
     - 1,397
     - 2,185
   * - dummy loads
     - 517
     - 0
   * - worst setup slack (``func``, slow)
     - +1.148 ns
     - +1.224 ns
   * - worst hold slack (fast)
     - +0.079 ns
     - +0.088 ns
   * - power on the workload run, of which the clock tree
     - 34.3 and 11.8 mW
     - 32.5 and 10.0 mW
   * - cell area
     - 860,060 um2
     - 854,325 um2

The five worst setup paths (``func``, slow) all start at ``s_axis_tvalid``. The input budget
of 3.5 ns leaves 5.2 ns for its decode into the block buffer's control registers, which sets the
worst slack::

    1.224  s_axis_tvalid  ->  buffers.end_codeword[0]_reg
    1.233  s_axis_tvalid  ->  buffers.end_codeword[2]_reg
    1.237  s_axis_tvalid  ->  buffers.short_block[0]_reg
    1.246  s_axis_tvalid  ->  buffers.depth[0]_reg
    1.304  s_axis_tvalid  ->  buffers.cap[2]_reg

The five worst hold paths at the fast corner, in ``func`` and in ``shift``::

    func   0.088  scan_in[2]  ->  lanes.g_locator[19].u_coefficient.coefficient[1]_reg
    func   0.088  control.u_syndrome_store.u_sram.write_data_q[57]_reg  ->  solver.g_group[0].g_element[3].u_element.theta[3]_reg
    func   0.089  control.solver_load_data[2]_reg  ->  solver.beat_data[2]_reg
    func   0.093  control.pass_length[0]_reg  ->  lanes.result_degree[5]_reg
    func   0.094  solver.g_group[2].g_element[16].u_element.gamma[5]_reg  ->  lanes.evaluator_term[468]_reg
    shift  0.088  scan_in[2]  ->  lanes.g_locator[19].u_coefficient.coefficient[1]_reg
    shift  0.088  config_acknowledge_reg  ->  registers.config_acknowledge_sync_bit.first_stage_reg
    shift  0.088  control.u_syndrome_store.u_sram.write_data_q[57]_reg  ->  solver.g_group[0].g_element[3].u_element.theta[3]_reg
    shift  0.089  control.solver_load_data[2]_reg  ->  solver.beat_data[2]_reg
    shift  0.090  counters.read_acknowledge_reg  ->  registers.read_acknowledge_sync_bit.first_stage_reg

The layout picture is ``kourou_rsd_closure.png``.

Widely fanned-out registers
===========================

``make fanout-registers`` lists each register whose output reaches more than 20 loads in the
synthesized netlist, with its buffers and worst slack in the placed database (ideal clocks,
worst slack 0.986 ns at the slow corner). Of 53 rows, one lies on a path within 10% of the
period (0.869 ns) of the worst::

    register                    bits  fanout buffers slack_ns within   loads_um copies
    buffers.syn_hit[*]_reg         3      32     4-5    1.563    yes     268x26      -

Its loads lie in one strip of 268 x 26 um, so duplication by region of 300 um gives a single
copy, and none was added. The register and its two buffers take 1.12 ns of the path's 6.49 ns,
and the syndrome logic after them sets its slack. The solver's broadcast registers, which the RTL
already copies per group of elements, have 2.5 to 3.7 ns of slack, and ``lanes.bank_load_reg``
(707 loads through 117 buffers) has 2.6 ns. The rtl check of the new layout passed.

Not checked
===========

The branch table and the spreads use nominal extraction. Sign-off's scaled extraction was run
on the new layout but not broken down by branch. The trim buffers add on-chip variation on the
paths they sit on, which sign-off's 5% derate covers. The power figures come from the zero-delay
workload run. The vectorless clock-power estimates of the tree attempts were made at the clock
tree stage and are not sign-off figures.
