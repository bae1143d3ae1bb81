===============================
Surviving mutants of the bench
===============================

The first mutant run of ``signoff run --only lock,design,bench,coverage,mutants`` passed its
bars (28 of 30 caught over all modules, 18 of 20 in control logic) and left four survivors::

    survivor 10 (all): rtl/register_port.sv:157: registers.config_request stuck at 1 in 'config_request <= ~config_request;'
    survivor 20 (all): rtl/clock_gate.sv:10: solver.u_control_gate.enable stuck at 1 at pin GATE of solver.u_control_gate.gate_cell
    survivor 93 (control): rtl/chien_forney.sv:451: lanes.queue_push stuck at 1 as the condition of 'if (queue_push) begin'
    survivor 107 (control): rtl/syndrome_unit.sv:111: control.u_syndrome_unit.row_index[1] stuck at 0 in 'WRITE: begin'

Mutant 10 was a gap in the bench. With it, the configuration request returns to 1 one
``reg_clk`` cycle after each toggle to 0, so STATUS bit 1 rises again after it has cleared.
The registers run now writes CONFIG 16 times, alternating two values, and reads STATUS back to
back after each write: bit 1 must clear and stay clear until the next write. Applied by hand
to a copy of the RTL, the mutant fails 5 to 7 of the 16 trials with every seed tried. The
rise is short and depends on the phase between the clocks, so a single trial catches it only
about one time in three.

The other three change no output under any input. The tool keeps them because its own proof
does not finish on the full design.

* 20, the clock gate of the solver's control registers. While the solver is idle, every
  register behind this gate either loads the value it holds or loads data that is read only
  together with a valid flag loaded at an edge that the real gate also passes. The per-group
  copies of the discrepancy, gamma and swap agree after each job, and the first load beat
  sets them all before a step reads them. This rests on reading the RTL; no proof was run.
* 93, the write enable of the flag queue's step field. The extra write lands in the tail
  slot, which holds a live entry only when the queue is full, and the dispatch rule keeps
  the queue at three entries or fewer. A k-induction proof of that bound (SymbiYosys) passed
  on ``chien_forney`` with the real queue and dispatch logic, lanes reduced to free root and
  error-value inputs, and clock gates replaced by the clock, assuming flag writes are granted
  at once (the error map grants them first), no pass starts during a pass, and reset in the
  first cycle. The assumptions come from reading the RTL and were not proved.
* 107, bit 1 of the syndrome store row counter outside the WRITE state. The counter is 0 in
  every other state, so clearing the bit changes nothing. A k-induction proof of
  ``state == WRITE || row_index == 0`` passed on ``syndrome_unit``.

The proof set-ups were run from scratch files and are not part of the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - bench runs, wall time with run_bench.sh
     - about 27 s
     - about 29 s
