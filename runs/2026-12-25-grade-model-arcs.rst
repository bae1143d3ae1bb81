=====================================================================
The 130 MHz grade: model arcs by input edge and the resolved netlist
=====================================================================

After the pin buffers two of the grade's own checks were still open (*The 130 MHz grade: pin
buffers and the model check*): the model check of ``s_axis_tvalid`` and the four-state check
of the final netlist. This record gives the second attempt on each, which closed the first and
showed the second to be pessimism of the gates' unknowns, and the release build that followed.

The model check: arcs by input edge
===================================

The gap of 20.3 ps sat on the select of ``_83382_`` (sg13g2_mux2_1), whose default select arc
is non-unate. Flat timing of the routed grade gives its four arcs at the slow corner (early and
late, ns)::

    S v -> X v   0.2567  0.2677
    S ^ -> X v   0.2739  0.2891
    S ^ -> X ^   0.2402  0.2560
    S v -> X ^   0.2225  0.2339

``write_sdf`` keeps one delay for each output edge, that of the arc listed last in the cell's
arc set::

    (IOPATH S X (0.222496::0.233924) (0.273896::0.289075))

The model session reads it back onto all four arcs. A falling output then takes the rising
select's 0.289 ns also for a falling select (21 ps late, the gap on ``s_axis_tvalid``), and a
rising output takes the falling select's 0.234 ns also for a rising select (22 ps early). The
earlier record took the kept delay for the larger of the two, which holds for the falling output
alone. A model written so can therefore read a path through such a cell as slower or as faster
than flat timing.

The views script now writes each unconditional non-unate IOPATH of the model sessions' SDF
again as two IOPATHs, one for each input edge, with the delays that the corner session computed
for that edge's arcs, for the grade only (``MODEL_EDGE_ARCS=1``, held in the views' stamp
alone)::

    (IOPATH (posedge S) X (0.240215::0.256009) (0.273896::0.289075))
    (IOPATH (negedge S) X (0.222496::0.233924) (0.256726::0.267671))

OpenSTA's SDF reader puts an edge-qualified IOPATH on that input edge's arcs alone. The slow
corner session split 33,913 IOPATHs (mux selects and XOR and XNOR inputs). Of the grade's
Liberty models, 15 check arcs of the slow model and one of the fast model changed, each by
8.6 to 28.3 ps less, among them the setup arcs of ``s_axis_tvalid`` and ``s_axis_tlast``;
no delay arc and no pin changed.

.. list-table:: ``make check-model`` on the grade, input stream setup at the slow corner (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Model
     - ``func`` flat
     - ``func`` model
     - ``shift`` flat
     - ``shift`` model
   * - SDF as written (pin buffers build)
     - 0.609
     - 0.589 (-20)
     - 19.025
     - 19.005 (-20)
   * - arcs by input edge
     - 0.609
     - 0.611 (+1)
     - 19.025
     - 19.027 (+1)

Every other port stays as it was, within 1 ps of flat timing in the judged columns, and
``check-model-test`` passes again, since the clean model no longer reports the line that the
test expects of the raised arc.

The released views are written without the split. In the working build, 1.0 was rebuilt from
its clock tree stage on, whose stamp was stale there, and its final database came out byte for
byte that of the fed9f4c release build. The 1.0 and 1.1 views written from it with the changed
script came out byte for byte as committed. The 1.0 and 1.1
models keep the weakness, and their own model checks find every compared port within 2 ps.

The four-state check: a resolved re-simulation
==============================================

The Icarus run of the grade's final netlist sees ``s_axis_tready`` unknown from 5,973 ns on,
and the first register found unknown was a reconvergent unknown. Tracing the rest by hand was
not practical, so ``scripts/four_state_resolve.py`` was written. It runs the same bench in
Icarus with a dump of the ports, then simulates the netlist again from those inputs with the
cells' functions from the kit's Liberty and the SRAMs' behaviour from the kit's models. Each
cell is evaluated exactly over its own unknown inputs. Wherever a flop, latch, clock gate,
reset or SRAM input would take an unknown value, the script walks its fan-in cone back to
storage outputs and ports and enumerates every value of the unknown leaves, each taken as free
and independent of the others. When the cone gives one value for all of them, that value is
taken. Treating correlated leaves as independent can leave more unknowns, never a wrong value.
Cones of more than 20 unknown leaves are left unknown. The script fails if any output bit that
Icarus knows differs, so Icarus stands as the check of the re-simulation itself, and it judges
the outputs as the bench does.

.. list-table:: ``make grade-four-state`` and ``make four-state-resolve`` (working tree at 14aea7a)
   :header-rows: 1
   :widths: 22 18 18 14 14 14

   * - Netlist
     - Verdict
     - Icarus bits matched
     - Unknown samples, Icarus / resolved
     - Refinements
     - Run time
   * - grade final
     - PASS
     - 187,695, no mismatch
     - 8,956 / 0
     - 1
     - 61 s
   * - 1.0 final
     - PASS
     - 254,344, no mismatch
     - 0 / 0
     - 0
     - 59 s
   * - grade final, reset of ``m_axis_tvalid`` removed
     - FAIL, as the test expects
     - 187,682, no mismatch
     - 8,965 / 4,404
     - 4,413 uses of resolved values
     - 86 s

On the grade a single refinement removes every unknown control output::

    refinement at 4777.903 ns: flop data of control.u_syndrome_unit.syndromes[196]_reg, 11 cone cells,
      2 unknown leaves: control.u_syndrome_unit.syndromes[192]_reg/IQ control.u_syndrome_unit.syndromes[196]_reg/IQ

This is the register of the trace by hand. The third unknown input found there enters through
an ``o21ai`` whose other input is 1, so it cannot change the output. After it, all 510 input
bytes are taken and the block leaves at 12,246.9 ns with every byte as in the case file. The
137 cones left undecided are the lane registers' Galois-field products of coefficients that no
block has loaded yet, and none reaches a control output. The broken netlist fails with::

    FOUR-STATE RESOLVE FAIL: m_axis_tvalid is x at 52.170 ns, a real dependence on uninitialized state
      (4404 unknown samples: m_axis_tlast 2195, m_axis_tvalid 2209)

So the unknown of the Icarus run is pessimism of the kit's gate models, shown for the bench's
stimulus. The Icarus check itself still fails and stays in ``signoff/pending`` as a listed
miss. What the re-simulation does not cover:

* It replays the inputs of the Icarus run. The bench's steps after the block, which wait on an
  output that Icarus never saw, are not run, so its counter read is not judged.
* Leaves are taken as independent, and the cones of more than 20 unknown leaves are not
  decided. No SAT solver is used.
* The cones of clock pins are not resolved. A register behind a clock gate with an unknown
  enable keeps its value only where its next state equals it.
* The SRAM model is written after the kit's behavioural model, and the script stops if that
  model no longer holds the statements it follows. An access with an unknown enable or address
  is merged over every outcome, where the kit's model skips it.

The equiv row of 1.1, tried again
=================================

``signoff run signoff/kourou_rsd_eco.toml --only equiv`` on the release 1.1 build, with
``signoff`` 1.6d, again left the same 78 registers undecided (278 s). The row stays.

Sign-off on the working build
=============================

With the new views committed (c46b76e), ``make grade-signoff SIGNOFF_FLAGS=--record`` on the
working build gave SIGNOFF PASS with 31 checks passed, the model check and its test passed,
and the run ended, as expected, on the Icarus four-state check of the netlist. ``make
grade-release`` gave SIGNOFF PASS with 32 checks passed. The recorded figures did not change,
so ``runs/signoff.csv`` stayed as it was.

The release build
=================

Commit 14aea7a was cloned into a new folder with ``build`` linked to an empty folder under
``/var/cache``, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt 1.0, the 1.1 ECO and the
grade in 116 minutes. ``make grade-release`` then ran on the same build in 9 minutes. The final
databases of 1.0 and of the grade are byte for byte those of the fed9f4c build, and the grade's
views equal the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - 1.0 whole sign-off, with ``--record``
     - SIGNOFF PASS, 30 checks passed
   * - 1.1 whole sign-off, with ``--record``
     - SIGNOFF OPEN on ``kourou_rsd_eco:equiv:registers`` alone, 30 checks passed
   * - grade whole sign-off, with ``--record``
     - SIGNOFF PASS, 31 checks passed
   * - ``make grade-release``
     - SIGNOFF PASS, 32 checks passed under the release bars

Own checks of the grade on this build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - floorplan (``--outline``), chains, scan shift and its test, clock tree test,
       utilization, register fanout, antenna test, four-state netlist test
     - passed (chains 573 + 7 x 572, utilization 63.7%, scan shift in Verilator and Icarus)
   * - ``check-model``, ``check-model-test``
     - passed, every compared port within 1 ps in the judged columns
   * - ``four-state-resolve``, ``four-state-resolve-test``
     - passed: one refinement, no unknown control output, 187,695 Icarus output bits matched
       (52 s); the broken netlist fails
   * - ``current-density``
     - passed, at most 0.146 of the limit (Metal1 of VSS)
   * - ``make grade-window``
     - passed: window 0.828 to 4.030 ns, and the routed leads inside it
   * - ``four-state-netlist``
     - failed on ``s_axis_tready`` at 5,973 ns, as before (``grade-four-state-netlist``)

The sign-off figures of the grade are those of the fed9f4c build: setup +0.720 ns at the slow
corner in ``func``, hold +0.085 ns, 853,227 um2 of cells, 36.7 mW.
