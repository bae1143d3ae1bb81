===========================================================
The 130 MHz grade: pin buffers and the model check
===========================================================

Release 1.2 left two of the grade's own checks open (*Release 1.2: the 130 MHz grade*). This
record gives the attempt on the model check of ``s_axis_tvalid``, what it showed of the cause,
a trace of the four-state check's first unknown, the equiv ``tool:`` row of 1.1 tried again,
and the release build of the grade with the change.

The equiv row of 1.1, tried again
=================================

``signoff run signoff/kourou_rsd_eco.toml --only equiv`` on the release 1.1 build, with
``signoff`` 1.6d, gave the same verdict as before::

    OPEN  equiv        5 of 6 items passed, 336 s
            error registers: 78 of 4577 registers' next states are undecided: ...

The row stays in ``signoff/pending``.

Where the model's 21 ps came from
=================================

The first build's model check found the slow setup arc of ``s_axis_tvalid`` 21 ps below flat
timing. The net of ``s_axis_tvalid`` was read from each stage's database of that build:

.. list-table:: Loads of the two far input pins, grade's first build and 1.0
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - Grade, first build (from placement on)
     - 1.0
   * - ``s_axis_tvalid``
     - one load, ``wire9539`` (sg13g2_buf_8), 746 um from the pin
     - ``input19139`` (sg13g2_buf_1) beside the pin
   * - ``s_axis_tlast``
     - one load, ``wire9540`` (sg13g2_buf_8), 748 um from the pin
     - one load, ``wire4809`` (sg13g2_buf_8), 360 um from the pin

Placement repair had put a wire repeater far from the pin, and the stitch stage's
``buffer_ports`` leaves alone an input whose only load is already a buffer. The pin then
carried the wire: the model gave ``s_axis_tvalid`` 0.1518 pF (1.0: 0.0060 pF), and the port
driver's delay into it was 0.374 ns in flat timing and 0.357 ns in the model session.

The attempt: a buffer at each far pin
=====================================

The stitch stage now gives each data input whose loads lie more than 50 um from its pin an
sg13g2_buf_2 beside the pin, for the grade only (``PIN_BUFFERS=1`` in the grade's make
settings and stage stamps). The 1.0 stitch stage, run again with the changed script, gave the
same database byte for byte as the release 1.2 build, so the 115 MHz layouts are not changed.
The grade's stitch log::

    stitch: s_axis_tlast buffered at its pin, 1 loads beyond 50 um
    stitch: s_axis_tvalid buffered at its pin, 1 loads beyond 50 um

The pins now carry 0.0056 pF (``s_axis_tvalid``) and 0.0061 pF (``s_axis_tlast``) in the slow
model, and the driver's delay is 0.014 ns in both sessions. Timing of the stages stayed where it
was: the clock tree stage read +0.256 ns of setup at the slow corner, as before.

``make grade-model`` on the new views still failed::

    check_model: FAIL input stream in slow func setup: model slack 0.589 ns differs from flat 0.609 ns by -20 ps
    check_model: FAIL input stream in slow func setup: s_axis_tvalid differs by -20 ps
    check_model: FAIL input stream in slow shift setup: model slack 19.005 ns differs from flat 19.025 ns by -20 ps

Every other port stays within 2 ps (the stream inputs within 1.3 ps).

The rest of the gap
-------------------

The model session's path from ``s_axis_tvalid`` was reported in a copy of the views script
stopped before the model is written. It ends like the flat path through the select of
``_83382_`` (sg13g2_mux2_1) into ``buffers.end_codeword[2]``, but with a falling output where
flat timing takes a rising one. The cell's select has a non-unate arc, and the SDF that the
model session reads holds one delay for each output edge, the larger over both input edges::

    (IOPATH S X (0.222496::0.233924) (0.273896::0.289075))

Flat timing, from the same parasitics, gives that arc 0.2677 ns for a falling select and a
falling output, and 0.2891 ns only for a rising select. The model session therefore times the
falling select 21 ps late, and the falling data then meets the larger setup time of a falling
D. The model errs on the pessimistic side, by 20.3 ps in the end.

The fix would be in the model writer (``flow/views.tcl``), which also writes the 1.0 and 1.1
views, and those must not change. It was therefore not changed, and no second or third
attempt was made; ``grade-check-model`` stays in ``signoff/pending`` with the new figure. The
buffers stay in the grade, since they bring its two far pins back to the load of a single
cell.

The four-state check's first unknown
====================================

The four-state bench was run on the grade's synthesis netlist with a dump of the top level,
and beside it on the patched RTL. A script outside the repository listed the registers that
are unknown in the netlist run and known in the RTL run. Leaving aside the frame buffer's
write-data registers (from 134.8 ns) and ``config_word`` (from 193 ns), which take a known D of
0 and which the kit's flop model still leaves unknown, and which were not traced further, the
first is ``control.u_syndrome_unit.syndromes[196]`` at 4,777.9 ns. Its next
state comes through these cells::

    _64618_ sg13g2_xor2_1   A=syndromes[196]:x B=syndromes[192]:x  X=_22092_:x
    _64661_ sg13g2_o21ai_1  A1=_22131_:1 A2=previous_lane3[0]:x B1=_22092_:x  Y=_22132_:x
    _64662_ sg13g2_o21ai_1  A1=_21260_:0 A2=_22092_:x B1=_22132_:x  Y=_22133_:x

``_22132_`` is the complement of ``_22092_``, so ``_22133_`` is 1 for every value of the three
unknown registers, and the gates leave it unknown. Enumerating the eight values of the three
inputs through the seven cells of the cone gives the same next state each time. That is the
pessimism of gates that the pending row assumes, at this register. The later registers on the
way to ``s_axis_tready`` were not all traced: a first attempt at tracing every such register
was not finished and was not kept, so the claim stays unproved.

The release build
=================

Commit fed9f4c was cloned into a new folder with ``build`` linked to an empty folder under
``/var/cache``, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt 1.0, the 1.1 ECO and the
grade at 8 threads for each layout. It took 153 minutes and ended in an error, as expected:
the grade's whole run failed its rebuilt check, since ``views/130/`` still held the first
build's views. The new views were committed (d72a042), the clone was moved forward to that
commit, which changes no stage's input, and ``make -k grade-signoff SIGNOFF_FLAGS=--record``
and ``make grade-release`` were run on the same build.

The 1.0 final database of this build is byte for byte that of the first release 1.2 build, and
the grade's final database equals that of the working tree's build at the same commit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - 1.0 whole sign-off, with ``--record``
     - SIGNOFF PASS, 30 checks passed
   * - 1.1 whole sign-off, with ``--record``
     - SIGNOFF OPEN on ``kourou_rsd_eco:equiv:registers`` alone, 30 checks passed
   * - grade whole sign-off in ``make signoff`` (views of the first build committed)
     - SIGNOFF FAIL on rebuilt alone, 30 checks passed
   * - grade whole sign-off, with ``--record``, new views committed
     - SIGNOFF PASS, 31 checks passed
   * - ``make grade-release``
     - SIGNOFF PASS, 32 checks passed under the release bars

The lines of the grade's last two runs::

    SIGNOFF PASS kourou_rsd_130: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kourou_rsd_130: 32 passed; not applicable: levels, faults

Own checks of the grade on this build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - floorplan (``--outline``), chains, scan shift and its test, clock tree test,
       utilization, register fanout, antenna test, four-state netlist test
     - passed (chains 573 + 7 x 572, utilization 63.7%, scan shift in Verilator and Icarus)
   * - ``current-density``
     - passed, at most 0.146 of the limit (Metal1 of VSS)
   * - ``make grade-window``
     - passed: window 0.828 to 4.030 ns, routed leads 1.082 to 1.206 ns, ``clk`` register
       spread 0.213 ns against 0.30 ns
   * - ``check-model``
     - failed on ``s_axis_tvalid``, 20.3 ps in slow setup (``grade-check-model``)
   * - ``check-model-test``
     - failed, as before: the clean model already reports the line that the test expects of
       the bad one
   * - ``four-state-netlist``
     - failed on ``s_axis_tready`` at 5,973 ns, as before (``grade-four-state-netlist``)

.. list-table:: The grade against its first release build and 1.0 (sign-off figures)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Grade, pin buffers
     - Grade, first build
     - 1.0
   * - worst setup, ``func`` slow
     - +0.720 ns, ``s_axis_tvalid`` to ``buffers.end_codeword[2]``
     - +0.664 ns, the same path
     - +1.224 ns
   * - worst setup, ``func`` typical and fast
     - +2.163 ns, +2.948 ns
     - +2.140 ns, +2.947 ns
     - +2.667 ns, +3.484 ns
   * - worst setup, ``shift`` slow
     - +17.545 ns
     - +17.537 ns
     - +17.404 ns
   * - worst hold (fast)
     - +0.085 ns
     - +0.076 ns
     - +0.088 ns
   * - cells at synthesis, placed cells
     - 46,574, 57,326
     - 46,574, 57,296
     - 46,523, 57,451
   * - cell area, final utilization
     - 853,227 um2, 63.7%
     - 852,913 um2, 63.7%
     - 854,325 um2, 63.7%
   * - power (clock tree)
     - 36.7 mW (11.2 mW)
     - 36.6 mW (11.2 mW)
     - 32.5 mW (10.0 mW)
   * - static IR drop
     - 0.040%
     - 0.065%
     - 0.036%
   * - ``clk`` spread, sign-off skew, clock-pin slew (typical)
     - 0.213 ns, 0.227 ns, 125 ps
     - 0.236 ns, 0.250 ns, 130 ps
     - 0.219 ns, 0.243 ns, 89 ps
   * - SRAM leads, window on its own layout
     - 1.08 to 1.21 ns, 0.828 to 4.030 ns
     - 1.13 to 1.24 ns, 0.819 to 4.007 ns
     - 1.13 to 1.20 ns
   * - input capacitance of ``s_axis_tvalid``, ``s_axis_tlast`` (slow model)
     - 0.0056 pF, 0.0061 pF
     - 0.1518 pF, 0.0906 pF
     - 0.0060 pF, 0.0416 pF

Not run
=======

- Capture mode, metal density and the SRAM interiors, as for 1.0.
- No change to the model writer, and no second or third attempt on the model check.
- The later registers of the four-state check's unknown were not all traced.
