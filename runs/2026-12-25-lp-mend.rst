==================================================================
Low-power build: the mend stage, the clock spread and the open checks
==================================================================

The first whole run of the low-power build (run record *Release 1.3: the low-power build*,
clean build of d537af3) failed parasitics and electrical, and its own checks had stopped at
``four-state-resolve-test``. These runs were made on that build's ECO database, in a scratch
folder, with the stage scripts of the working tree that became commits 5089f07 to 3aa1729.

Parasitics: net12103
====================

The sign-off's slow SPEF joins seven of net12103's nine pins to the driver, place12103/X. The
eighth load, ``_65146_/C1`` (sg13g2_a221oi_1), is joined only to a node of its own::

    *RES
    ...
    12 *22205:56 *82014:C1 20.5104
    13 *82021:C1 *22205:104 22.6224
    *END

In the final DEF, the pin's via reaches the trunk through four Metal2 segments of 0.48 to
3.36 um, which touch the rest of the wire at their ends, so the routing check of the same run
finds no open. The ECO stage's SPEF of the routed database, before its own edits, holds the
same lone node, so the fault comes from the route stage and not from the sizing recovery
that the first record suspected. OpenSTA's ``report_parasitic_annotation`` names the driver
among the partially annotated ones.

Slew
====

The ECO stage's last extraction already showed the two pins over 1.2 ns at the slow corner
(``eco_after: slow corner, pins over max_slew 2``): its slew mend runs before its reroute.

The mend stage
==============

``flow/mend.tcl`` runs after the ECO stage in the low-power build only (``MEND=1`` in
``LP_SETTINGS``; the released builds make their final database from the ECO stage's, with the
same stamp as before). Each round writes the database, extracts it in a session of its own
(slow at sign-off's scale of 1.12 with 5% on top, as in the ECO stage), and then:

- unroutes each net that the annotation report gives partial or no parasitics and that has
  loads,
- gives each buffer or inverter whose net is over the slew or capacitance limit at the slow
  corner the size of 8, or isolates any other driver behind a buffer of size 8,
- in the first round only, gives the size of 8 to each leaf buffer of size 1, 2 or 4 of ``clk``
  with a register more than 0.32 ns after clk's earliest register at the slow corner,
- repairs hold with the ECO stage's margin of 0.05 ns, legalizes only the changed cells, and
  routes the changed nets again.

It fails if a miss remains after three rounds or if setup or hold slack is under zero.

First trial, without the clock leaves
-------------------------------------

::

    round1: 1 nets with partial or no parasitics, 3 drivers over the slow limits
    round1: place10361/X (sg13g2_buf_1) becomes sg13g2_buf_8
    round1: input21060/X (sg13g2_buf_2) becomes sg13g2_buf_8
    round1: wire21156/X (sg13g2_buf_1) becomes sg13g2_buf_8
    round2: 0 nets with partial or no parasitics, 0 drivers over the slow limits
    mend: slow corner worst setup slack 0.108 ns, worst hold slack 0.163 ns
    mend: fast corner worst setup slack 3.173 ns, worst hold slack 0.056 ns

Its ten affected sign-off checks, run with ``--only`` on the finished database (design,
routing, parasitics, slack, clocks, electrical, power, frozen, placement, antenna), all
passed: setup +0.443 ns, hold +0.082 ns, 20.247 mW on the workload. The sign-off's ir check on
the same database passed, and ``make current-density`` on its results passed at 0.111 of the
limit (Metal1 of VDD). On the earlier IR results of the unmended database it had failed on
eight VSS Metal1 segments that no longer matched the database's shapes, as it should.

The clock spread
----------------

``make clock-tree`` had not been run on the build. On the first trial's database it failed::

    clk      registers  slow    4901   2.019   2.454    2.145    0.436                  203.7
    clock_tree: FAIL clk registers at the slow corner: skew 0.436 ns over the limit of 0.350 ns

The last arrivals sit behind ``clkbuf_5_1_0_clk_regs``, whose net carries 0.269 pF to four leaf
buffers of size 2 near the frame buffers with 215 ps of slew; the leaves then take 0.28 to
0.35 ns. The earliest registers are those of the retry statistics gate (2.019 ns). The second
trial gave the late leaves the size of 8::

    mend: clk register arrivals 2.108 to 2.584 ns at the slow corner, 10 late leaf buffers to upsize
    round2: 0 nets with partial or no parasitics, 0 drivers over the slow limits
    mend: slow corner worst setup slack 0.104 ns, worst hold slack 0.192 ns
    mend: fast corner worst setup slack 3.173 ns, worst hold slack 0.059 ns

(the mend's arrivals carry its 1.176 scale). ``make clock-tree`` then passed::

    clk      registers  slow    4901   2.019   2.311    2.143    0.293                  203.7
    clk      sram       slow       5   0.954   1.087    1.032    0.133   1.057-1.190     47.7
    clock_tree: PASS

The hold repair added no buffer in either trial.

SRAM lead window
================

``make sram-window`` stopped on the first trial's database with a lookup that did not match
the timing session::

    sram_window: FAIL buffers.frame_buffer[2].memory.capture[11]_reg/D at the slow corner: Liberty setup 0.3012 ns, timing session 0.3036 ns

The measurement took the capture clock's late slew (0.181 ns), where OpenSTA's setup check
uses the early one (0.169 ns; the ``clk`` port's input transition differs by side). With the
side that the check uses, it passed with a window of 0.867 to 3.939 ns, and on the 1.0 build it
gave 0.825 to 3.989 ns, as recorded for release 1.0.

The open own checks
===================

- ``check-model``: the pending row said that the slow model of ``s_axis_tvalid`` was 997 ps
  pessimistic. That figure was read from ``check_model_bad.log``, the failing case, whose model
  has that arc raised by 1.000 ns. The check itself passed in the build's chain (every port
  within 3 ps), and so did its failing case. The row was an error and is removed.
- ``four-state-resolve-test``: with the reset of ``m_axis_tvalid`` removed, the resolved
  re-simulation stopped on the first output that it had unknown where Icarus had a value
  (``m_axis_tdata[6]`` at 7,077.730 ns), before its verdict named ``m_axis_tvalid``, unknown
  from 52.170 ns in both. The same happens on the 1.0 netlist (``m_axis_tdata[2]``). The report
  now gives the first unknown output first, and says of the later mismatch whether its cone
  was decided::

      FOUR-STATE RESOLVE FAIL: m_axis_tvalid is x at 52.170 ns, a real dependence on uninitialized state, and later m_axis_tdata[6] is x at 7077.730 ns, Icarus has 0 (not proven real, some leaves were loaded since time 0 and may be correlated)

  The later bit is more pessimistic than Icarus. The resolver's verdict on its cone is "not
  proven real": the cone's unknown leaves were loaded since time 0 and may be correlated, and
  an enumeration that takes them as independent can read x where their real values agree. It
  was not traced further. On the unbroken low-power netlist the check passes with no output
  unknown (build of d537af3).
