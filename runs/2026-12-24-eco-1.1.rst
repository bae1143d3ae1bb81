=====================================
First functional ECO for release 1.1
=====================================

The ECO adds the FAILED_BLOCKS counter (0x2C) to the released 1.0 layout. The patched RTL is
synthesized by the frozen synthesis script, ``flow/eco_diff.py`` finds the registers whose
next state changed, and ``flow/eco_logic.tcl`` copies their cones into the 1.0 final database.
The run used the 1.0 final database of the release build (commit 65cc088, the same files as
the release commit) and the ECO scripts of commit 7da531c, at 8 threads, with other runs
sharing the machine.

Difference of the synthesized netlists
======================================

Synthesis restructures logic that the change does not touch, so 3,726 registers differ in
structure. Random values on 65,536 patterns show 61 registers with a new next state. A SAT
sweep of the miter (fraig) proves 3,561 of the remaining 3,665 unchanged. The 104 it leaves
undecided are Chien lane value registers, which keep their connections because no pattern
changed their values::

    eco_diff: 61 registers differ on random patterns, 3665 differ in structure alone
    eco_diff: 3561 of them proved unchanged, 104 not
    eco_diff: 32 registers added, 165 registers with a new next state
    eco_diff: synthesis difference +51 cells, 373 cells predicted for the layout

The 373 predicted cells are 341 copied gates and the 32 FAILED_BLOCKS flops. The goal for
``cells_added`` was set to twice that, 746, before this run.

Layout
======

::

    eco: 341 gates copied, 32 registers added
    eco: 61 pins of 165 changed registers rewired
    eco: 264 cells swept
    eco: chain 0 holds 573 flops, 4 new   (chains 1 to 7: 572 flops, 4 new)
    eco: 947 nets to route
    eco: 0 violations after detailed routing
    eco: 0 nets break the antenna rules

The rewired pins are the D pins of ``counters.read_holding[*]``, ``reg_rdata[*]``,
``registers.bus_state[0]``, ``registers.bus_state[2]`` and ``reg_ack``. The new flops hang on
new clock leaves, each a copy of a sibling leaf buffer on a parent net with room.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
   * - synthesis of the patched RTL
     - 57 s
   * - netlist difference
     - 59 s
   * - cone copy, placement, clock, scan and routing
     - 1,177 s
   * - final database and GDS
     - 10 s
   * - total, 1.0 final database to ECO GDS
     - 1,303 s (21.7 minutes)

Sign-off checks run
===================

``signoff run signoff/kourou_rsd_eco.toml --only frozen,lock,design,bench``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 264 changes
    PASS  bench        16 of 16 items passed
    figures: bench_cycles_per_codeblock=2040 bench_retries_per_codeblock=2 bench_correction_latency=8

An earlier ``--only frozen,goals`` run, before the swept cells were listed, measured
``cells_added`` 531 (goal at most 746), ``cells_moved`` 0, ``cells_resized`` 0,
``cells_removed`` 264 and ``nets_rerouted`` 1,758. Fill cells are not counted by the check.

Not run
=======

The whole sign-off of the ECO configuration was not run, so equivalence with the new netlist,
timing, electrical limits, DRC, LVS, IR drop and power of the ECO database are not judged.
The bench on the patched RTL is the 1.0 bench, because the bench patch with the directed
FAILED_BLOCKS case is not yet in ``eco/``. Coverage and mutants of the ECO configuration,
``make clock-tree``, ``scan-shift`` and the other own checks on the ECO database, and the 1.1
views were not run. Release 1.1 was not made.
