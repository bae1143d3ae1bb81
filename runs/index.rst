=================
Kourou-RSD runs
=================

Each row is a run that decided something. The commit is the one whose files the run used. WNS
and TNS are setup figures at the slow corner (1.08 V, 125 C) with 5% derates and the 3%
uncertainty. Before the clock tree is built, clocks are ideal and hold is not judged. Area is
the standard-cell area without fill, macros excluded (the five macros take 317,776 um2).

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 10 10 10 10 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial synthesis of the full-size RTL
     - f611768
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 676,520
   * - First placement of the full-size design
     - 0f24dd6
     - global and detailed placement
     - +0.808
     - 0.00
     - not judged
     - not routed
     - not routed
     - 791,494
   * - Output pace at depth 8
     - b32370f
     - bench (RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Two routed runs follow, recorded in *First routed layouts and sign-off*. Both used the netlist
of commit 1204f3f and the layout scripts of commit 980506c, and reached a whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 10 10 10 10 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first routed run
     - whole sign-off
     - +0.838
     - 0.00
     - -1.521 (shift)
     - 0
     - 0
     - not recorded
   * - second routed run
     - whole sign-off
     - +1.307
     - 0.00
     - +0.064
     - 0
     - 0
     - 864,525

The figures of each row come from the logs of that run, which are not committed. The layout
picture of the placed design is ``kourou_rsd_place.png``, from the first placement.

Three more routed layouts followed, recorded in *Sign-off of the frozen RTL*. The figures of the
first two are the route stage's own (global-route parasitics), those of the third are
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 9 9 9 9 9 9

   * - Run
     - Flow commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - array flops renamed by word 0, rtl 548 misses
     - ce38f03
     - route, ECO trials
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - arrays mapped by word, rtl 64 misses, 6 slew misses
     - between ce38f03 and 4ef7181, not committed
     - route, partial sign-off
     - +1.001
     - 0.00
     - +0.078
     - 0
     - 0
     - not recorded
   * - every flop named, ECO against sign-off's extraction
     - 479a5b3
     - whole sign-off, SIGNOFF PASS
     - +1.148
     - 0.00
     - +0.079
     - 0
     - 0
     - 860,060

The layout picture of the signed-off design is ``kourou_rsd_signoff.png``.

Two more routed layouts followed, recorded in *Clock tree designed from its sinks*. Both used
the frozen RTL and the placement of 479a5b3, and their figures are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 9 9 9 9 9 9

   * - Run
     - Flow commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - gate copies and trimmed leaves, clock power 15.1 mW
     - fb4871d
     - whole sign-off, record missed (power)
     - +1.241
     - 0.00
     - +0.093
     - 0
     - 0
     - 870,858
   * - weakened leaves, no dummy loads
     - 371c3db
     - whole sign-off, record missed (power)
     - +1.224
     - 0.00
     - +0.088
     - 0
     - 0
     - 854,325

The layout picture of the second is ``kourou_rsd_closure.png``. Its build from a clean checkout
of 65cc088 was signed off with the release bars, recorded in *Release 1.0*.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 9 9 9 9 9 9

   * - Run
     - Flow commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - release 1.0, clean checkout
     - 65cc088
     - whole sign-off with record, release run, SIGNOFF PASS
     - +1.224
     - 0.00
     - +0.088
     - 0
     - 0
     - 854,325

The release 1.1 bench, on the RTL with FAILED_BLOCKS, is recorded in *Release 1.1 bench:
FAILED_BLOCKS*. It changed no figure.

The release 1.1 ECO runs start from the 1.0 final database of the release build. The first is
recorded in *First functional ECO for release 1.1*, the rest in *Release 1.1: the FAILED_BLOCKS
ECO*. The working-tree runs used the ECO scripts as they stood before the commit named, and
the first two were stopped before drc. Area is the sign-off's cell area of the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 9 9 9 9 9 9

   * - Run
     - ECO commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first ECO
     - 7da531c
     - lock, design, bench, frozen
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not judged
   * - first ECO, whole sign-off
     - 7da531c
     - whole sign-off, stopped after lvs
     - -5.317
     - -104.5
     - met
     - 0
     - not run
     - not read
   * - repair of the new logic
     - before 14c953e
     - whole sign-off, stopped after slack
     - -1.624
     - -9.62
     - met
     - 0
     - not run
     - not read
   * - cells placed by the counter
     - before ad20a90
     - whole sign-off, equiv and rtl failed
     - +1.223
     - 0.00
     - +0.088
     - 0
     - 0
     - not read
   * - difference fixed
     - before 14c953e
     - whole sign-off, equiv open, chains broken
     - +0.975
     - 0.00
     - +0.088
     - 0
     - 0
     - 858,374
   * - release 1.1, clean checkout
     - a6e83c6
     - whole sign-off with record, release run
     - +1.002
     - 0.00
     - +0.088
     - 0
     - 0
     - 858,378

The 130 MHz grade's runs are recorded in *The 130 MHz grade: first builds*, and were made in
the working tree. Its figures are the route and ECO stages' own until the whole sign-off run,
whose figures are sign-off's. The layout picture is ``kourou_rsd_130.png``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 9 9 9 9 9 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first build
     - 5edab1a
     - clock tree stage, stopped on the SDC's period variable
     - +0.080 (placed)
     - 0.00
     - not judged
     - not routed
     - not routed
     - 796,783
   * - first build, clock tree stage fixed
     - 5edab1a
     - final database; views named wrongly
     - +0.459
     - 0.00
     - +0.056
     - 0
     - 0
     - not read
   * - SDC names fixed, whole sign-off
     - e85bb2f
     - whole sign-off, registers run open, coverage and mutants stopped
     - +0.664
     - 0.00
     - +0.076
     - 0
     - 0
     - 852,913
   * - release 1.2, clean checkout
     - 133338d
     - whole sign-off with record, release run
     - +0.664
     - 0.00
     - +0.076
     - 0
     - 0
     - 852,913
   * - pin buffers, working tree
     - fed9f4c
     - views, model check
     - +0.564 (ECO stage)
     - 0.00
     - +0.065 (ECO stage)
     - 0
     - 0
     - not read
   * - pin buffers, clean checkout
     - fed9f4c, views d72a042
     - whole sign-off with record, release run
     - +0.720
     - 0.00
     - +0.085
     - 0
     - 0
     - 853,227
   * - model arcs by input edge, working build
     - c46b76e to 14aea7a
     - views, model check, four-state resolve, whole sign-off with record, release run
     - +0.720
     - 0.00
     - +0.085
     - 0
     - 0
     - 853,227
   * - release 1.2, third clean checkout
     - 14aea7a
     - whole sign-off with record, release run
     - +0.720
     - 0.00
     - +0.085
     - 0
     - 0
     - 853,227

The release run is recorded in *Release 1.2: the 130 MHz grade*. The pin buffers and the
second release build of the grade are recorded in *The 130 MHz grade: pin buffers and the
model check*, and the layout picture is now that of the second build, which the third keeps
byte for byte. The model arcs by input edge, the resolved four-state check and the third release
build are recorded in *The 130 MHz grade: model arcs by input edge and the resolved netlist*.

The low-power build's runs are recorded in *Low-power build: power breakdown of release 1.1*,
*Low-power build: clock tree, placement and routing settings*, *Release 1.3: the low-power
build*, *Low-power build: the mend stage, the clock spread and the open checks* and *Release
1.3: sign-off of the low-power build*. The working-tree runs were made with the stage scripts
run by hand on the same inputs as make would give them. The layout picture
``kourou_rsd_lp.png`` is that of the signed-off build of 3aa1729.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 10 10 10 10 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1.1 RTL afresh, released tree
     - 69dbb25
     - clock tree
     - +0.945
     - 0.00
     - +0.051
     - n/a
     - n/a
     - not read
   * - gated and word RTL, gate regions of 900 um
     - 892194f, scripts before 63c4b9e
     - clock tree (1,306 trim buffers)
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not read
   * - gates hung on earlier branches, input leaves kept
     - 892194f, scripts before 63c4b9e
     - clock tree
     - +0.454
     - 0.00
     - +0.051
     - n/a
     - n/a
     - not read
   * - the same, global route
     - 892194f, scripts before 63c4b9e
     - global route
     - not judged
     - not judged
     - not judged
     - 10
     - n/a
     - not read
   * - routability-driven placement, adjustments 0.60 and 0.45
     - 892194f, scripts before 63c4b9e
     - ECO (route margin 0.02 ns)
     - +0.267
     - 0.00
     - +0.053
     - 0
     - 0
     - not read
   * - release 1.3 build, clean checkout
     - d537af3, views 1c7c8e1
     - whole sign-off run by hand (parasitics and electrical fail)
     - +0.279 (ECO stage)
     - 0.00
     - +0.057 (ECO stage)
     - 0
     - 0
     - 902,470
   * - Low-power build: the mend stage, the clock spread and the open checks
     - 5089f07 to 3aa1729 (working tree), on the d537af3 build
     - mend stage on the ECO database; ten sign-off checks with ``--only`` on the first trial
     - +0.443 (first trial, sign-off)
     - 0.00
     - +0.082 (first trial, sign-off)
     - 0
     - 0
     - not read
   * - Release 1.3: sign-off of the low-power build
     - 3aa1729, views 1a7f387
     - whole and release sign-off runs (SIGNOFF PASS)
     - +0.439
     - 0.00
     - +0.082
     - 0
     - 0
     - 902,664
   * - Release 1.4: the configuration crossing's mend, 1.1 ECO
     - fc27ed9
     - whole run (SIGNOFF OPEN, equiv ``tool:`` row) and release run
     - +0.989
     - 0.00
     - +0.087
     - 0
     - 0
     - 858,478
   * - Release 1.4: the configuration crossing's mend, 130 MHz grade
     - fc27ed9
     - whole and release sign-off runs (SIGNOFF PASS)
     - +0.617
     - 0.00
     - +0.084
     - 0
     - 0
     - 854,635
   * - Release 1.4: the configuration crossing's mend, first low-power build
     - a7ae984
     - route stage stopped on a global route overflow of 41 (Metal4 21, Metal2 12)
     - not read
     - not read
     - not read
     - 41
     - not routed
     - not read
   * - Release 1.4: the configuration crossing's mend, low-power build with the channels stage
     - f3a9f0e, views 9559083
     - whole and release sign-off runs (SIGNOFF PASS)
     - +0.808
     - 0.00
     - +0.080
     - 0
     - 0
     - 899,164
   * - Release 1.5: the counter read's holding register, 1.1 ECO with one delay per output edge in its models
     - c60493b
     - ``make eco-signoff`` stopped at the model check (``reg_wdata[0]`` +56 ps)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 858,560
   * - Release 1.5: the counter read's holding register, 1.1 ECO
     - c76145f
     - whole run (SIGNOFF OPEN, equiv ``tool:`` row) and release run
     - +1.227
     - 0.00
     - +0.088
     - 0
     - 0
     - 858,560
   * - Release 1.5: the counter read's holding register, 130 MHz grade
     - a3adde8
     - whole and release sign-off runs (SIGNOFF PASS)
     - +0.800
     - 0.00
     - +0.080
     - 0
     - 0
     - 857,449
   * - Release 1.5: the counter read's holding register, low-power build
     - a3adde8
     - whole and release sign-off runs (SIGNOFF PASS)
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 899,790
