=============
Release 1.0
=============

Release 1.0 of Kourou-RSD is the layout of *Clock tree designed from its sinks*, built from a
clean checkout and signed off with the release bars. The checkout was a fresh clone of commit
65cc088 beside the locked limits, with its build folder empty. The commits after 65cc088 change
only documents, run records, ``runs/signoff.csv`` (written by the run below) and the
Makefile's ``release`` target, so a build of the release commit gives the same files.

Runs
====

``make signoff SIGNOFF_FLAGS="--release --record"`` built every stage and passed every own
check, and then stopped at the sign-off command, which records figures only in a run of its
own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

On the same build, the whole run with ``--record`` was then made, followed by the rest of
``make signoff`` and by the release run (``make release``)::

    signoff run signoff/kourou_rsd.toml --out build/signoff/full --record
    SIGNOFF PASS kourou_rsd: 30 passed; not applicable: frozen, levels, faults, record

    signoff run signoff/kourou_rsd.toml --release --out build/signoff/release
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 67 s
    PASS  drc          3 of 3 items passed, 544 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kourou_rsd: 31 passed; not applicable: frozen, levels, faults

The build and the own checks took about an hour at 8 threads, and the record run about 29
minutes. The
synthesized and final netlists and the five committed views of the clean build are byte for
byte those of the working build that was signed off in *Clock tree designed from its sinks*,
and the rebuilt check passed 5 of 5.

Own checks
==========

Every own check of ``make signoff`` passed on the clean build, and each of their failing cases
failed as it must::

    FOUR-STATE PASS
    scan-shift: SCAN-SHIFT PASS
    clock_tree: PASS
    utilization: PASS 63.7% is at most 70.0%
    fanout_registers: PASS 53 rows in build/fanout_registers/fanout_registers.csv
    check_model: PASS every port group and port compared is within 20 ps
    check_floorplan: PASSED
    current_density: PASS every segment of VDD and VSS within its limit, worst at 0.126 of the limit on Metal1 of VDD
    sram_window: PASS window 0.825 to 3.989 ns at the slow corner

The SRAM window derived on this layout is narrower at its low end than the 0.63 to 3.58 ns
that ``make clock-tree`` holds, which was derived on the layout before the clock tree was
rebuilt. The input hold figures of the macros are measured paths, and the new tree changed
them. The routed leads, 1.13 to 1.20 ns, lie within both windows.

Figures against the record
==========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record before (479a5b3)
     - Release
   * - setup slack
     - +1.148 ns
     - +1.224 ns
   * - hold slack
     - +0.079 ns
     - +0.088 ns
   * - power on the workload run
     - 34.29 mW
     - 32.47 mW
   * - cell area
     - 860,060 um2
     - 854,325 um2
   * - wire length
     - 2.851 m
     - 2.877 m
   * - timed endpoints
     - 20,355
     - 20,465
   * - cells at synthesis
     - 46,523
     - 46,523
   * - die area
     - 2,089,273 um2
     - 2,089,273 um2
   * - bench cycles, retries, latency
     - 2,040, 2, 8
     - 2,040, 2, 8

The model against flat timing, every judged port group at both corners and in both modes
(``make check-model``), agreed within 2 ps. Output hold at the slow corner (up to +43 ps) and
output setup at the fast corner (up to +51 ps on the scan outputs) are not judged, because each
model holds one delay per arc and serves those checks at the other corner. The resets and the
scan ports in ``func`` are not compared.

Open
====

Nothing stands in ``signoff/pending``. The release run's DRC left out the kit's extra rules, as
the command does for a release of over 10,000 cells; the whole run before it ran them and passed.
The weaknesses listed in the README remain: the rtl
check's 116 points on random cycles, no metal density check, SRAMs as black boxes in DRC and
LVS, zero-delay power, crossings in ``func`` only, three mutant survivors, no delays in the scan
shift simulation, a two-state bench and a one-round ECO. The repository keeps no tags, so the
release commit is named here and in the README rather than tagged.
