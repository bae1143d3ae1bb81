# Kourou-RSD

Kourou-RSD is the Reed-Solomon decoder of one downlink channel of a CCSDS telemetry ground
receiver. It takes derandomized RS(255,223) codeblocks of interleave depth 1 to 5 or 8 from the
frame synchronizer at one byte a cycle, decodes every codeword in place, retries failed
codewords with erasures inferred from the corrections of their neighbours in transmission
order, and sends the corrected codeblock on with a failure flag for each codeword. It is
hardened as one flat IHP SG13G2 block at 115 MHz with five kit SRAMs and four Chien/Forney
lanes (`LANES = 4`). The requirements allow three or four lanes, and three miss the cycle
budget at depth 8 in the worst case.

![Routed layout](runs/kourou_rsd_closure.png)

The block is released as 1.0: `signoff run signoff/kourou_rsd.toml --release` gave SIGNOFF
PASS on a build of everything from a clean checkout, with the project's own checks passing
(run record *Release 1.0* in `runs/`). The layout is the one whose clock tree is built from
its sinks (run record *Clock tree designed from its sinks*). Release 1.1 adds the FAILED_BLOCKS
counter by a functional ECO on that layout; its sign-off is open on one item (see Release 1.1).
Release 1.2 adds a 130 MHz grade of the 1.1 block, built afresh for a 7.692 ns `clk` in the same
outline and pins (see Release 1.2). Release 1.3 adds a low-power build of the 1.1 block at
115 MHz, which draws about 20 mW on the workload against 1.1's 32.6 mW (see Release 1.3).
Release 1.4 mends the configuration crossing, so that a register-port reset can no longer leave
the core with a configuration word that was never sent, and release 1.5 the counter read, so that
a core reset can no longer change a read's value while the register port returns it. Each made
the three builds handed off again with its mend: the 1.1 ECO, the grade and the low-power build
(see Release 1.4 and Release 1.5).

## Targets and results

The measured figures of 1.0 are those of its release run from a clean checkout of commit 65cc088
(*Release 1.0*). The other three columns are the builds handed off from release 1.5 on, each
with the configuration crossing's and the counter read's mends: the 1.1 ECO, the 130 MHz grade
and the low-power build, built in one working tree from the commits that *Release 1.5: the
counter read's holding register* names. The grade's and the low-power build's figures come from
the whole runs of `make signoff` at commit a3adde8, the ECO's from `make eco-signoff` at commit
c76145f. The figures of their first releases (1.1, 1.2 and 1.3) and of release 1.4 are in their
run records. The grade's period, stream budgets, spread limit and lead window
are its own, and the rest of its column is held to the same specification.

| Target | Specification | Release 1.0 | 1.1 at 115 MHz (release 1.5 ECO) | 130 MHz grade (release 1.5 build) | Low-power (release 1.5 build) | Check |
| --- | --- | --- | --- | --- | --- | --- |
| cycles per codeblock, depth 8, sustained | at most 2,040 | 2,040 | 2,040 | 2,040 (registers at 7.70 ns) | 2,040 | bench `test=workload` |
| codeword retries per codeblock | at least 2 | 2 | 2 | 2 | 2 | bench `test=workload` |
| correction latency, every lane | at most 10 cycles | 8 on all four lanes | 8 | 8 | 8 | bench `test=latency` |
| cells | at most 64,000 (46,318 planned, *Trial synthesis of the full-size RTL*) | 46,523 at synthesis | 46,611 at synthesis | 46,611 at synthesis | 49,420 at synthesis (from the word registers, flush sequencers and gates) | size |
| setup slack, every mode and corner | at least 0 ns | +1.224 ns (`func`, slow) | +1.227 ns (`func`, slow, `s_axis_tvalid`) | +0.800 ns (`func`, slow, `s_axis_tvalid`) | +0.764 ns (`func`, slow, `scan_in[0]`) | slack |
| hold slack, every mode and corner | at least 0 ns | +0.088 ns (fast) | +0.088 ns (fast) | +0.080 ns (fast) | +0.081 ns (fast) | slack |
| slew, capacitance, fanout | 1.2 ns, Liberty limits, 8 | no pin over | no pin over | no pin over | no pin over | electrical |
| clock-pin slew, typical corner | at most 150 ps | 89 ps | 89 ps | 94 ps | 129 ps | clocks |
| `clk` register arrival spread, slow corner | at most 0.35 ns (grade 0.30 ns) | 0.219 ns (0.243 ns by sign-off's skew) | 0.218 ns (0.242 ns) | 0.263 ns (0.274 ns); at most 0.30 ns | 0.291 ns (0.310 ns by sign-off's skew) | `make clock-tree` |
| SRAM clock lead, slow corner | inside the derived window (1.0: 0.63 to 3.58 ns) | 1.13 to 1.20 ns | 1.13 to 1.20 ns | 1.10 to 1.21 ns, inside 0.812 to 3.970 ns derived on its layout | 1.07 to 1.21 ns, inside 0.784 to 4.066 ns derived on its layout | `make clock-tree` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | drc, lvs, antenna |
| static IR drop | within 3% | 0.036% (0.44 mV) | 0.036% (0.44 mV) | 0.045% (0.54 mV) | 0.049% (0.59 mV) | ir |
| supply current density | within the LEF's DC limits | at most 0.126 of the limit (Metal1) | 0.126 | 0.168 of the limit (Metal1) | 0.244 of the limit (Metal1) | `make current-density` |
| power on the workload run | reported | 32.5 mW | 32.65 mW; 39.63 mW in steady state | 36.73 mW (clock tree 11.20 mW) | 20.36 mW (clock tree 6.57 mW, SRAMs 1.01 mW), goal 28.0 mW; 24.92 mW in steady state (1.1: 39.63 mW) | power |
| utilization over the core less the keep-out | 54% at the floorplan | 54.3% at the floorplan, 63.7% final | 64.0% final | 54.4% at the floorplan (reported against 54%), 63.9% final (at most 70%) | 56.8% at the floorplan, 66.2% final | `make utilization` |
| die area | at most 2,090,000 um2, 1.4:1 | 2,089,273 um2, 1,711.20 x 1,220.94 um | the same | the same die, pins and straps | the same die, pins and straps (frozen passes) | goals, placement |
| RTL coverage, all bench runs | at least 90% of lines and branches | 99.0% of lines, 98.7% of branches | 99.1%, 99.0% | 99.1%, 99.0% | 99.2% of lines, 97.9% of branches | coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0%, three survivors | 96.7% and 90.0%, survivors 20, 94 and 108 of every earlier release (93.3% by the locked bench alone) | 96.7% and 90.0%, as on 1.1 | 93.3% and 90.0%, survivors 15, 16 and 95: the changes of the low-power draw's survivors 11 and 12 and of 1.1's survivor 94 | mutants |
| final netlist against the synthesis | equal | proved | 82 Chien lane registers undecided (pending, `tool:`); `make eco-prove` proves them | proved | proved | equiv |
| final netlist against the RTL | equal | proved, 116 of 14,910 points by 20,000 random cycles | proved, 111 of 15,015 points by 20,000 random cycles | proved, 109 of 15,015 points by 20,000 random cycles | proved, 112 of 16,133 points by 20,000 random cycles | rtl |
| hand-off views against a clean build | equal | equal | equal | equal | equal | rebuilt |
| Liberty models against flat timing | within 20 ps per port | within 2 ps | within 2 ps (model arcs by input edge) | within 1 ps (model arcs by input edge) | within 4 ps (model arcs by input edge) | `make check-model` |
| control outputs known after reset | none unknown | none unknown | none unknown, on the RTL and the final netlist | none unknown, on the RTL and the final netlist, in Icarus and resolved | none unknown on the RTL and on the final netlist, in Icarus and resolved | `make four-state`, `make eco-four-state`, `make four-state-resolve` |
| register-port reset at a CONFIG send | the core holds no word that was not sent (*Kourou-RSD interface*, Requests that meet) | not met (the fault that release 1.4 mends) | met: the directed bench passes, and fails without the mend | met (same sources as 1.1) | met: the directed bench passes on its RTL | `make config-reset-bench` |
| core reset as a counter read is returned | the read returns the captured value (*Kourou-RSD interface*, Requests that meet) | not met (the fault that release 1.5 mends) | met: the directed case passes, and fails without the mend | met (same sources as 1.1) | met: the directed case passes, and fails without the mend | `make config-reset-bench`, `make counter-read-bench-test` |
| ECO: cells moved, cells added | none; at most 746 | | 0; 604 (363 removed, 0 resized; the ECO stage rerouted 1,075 nets) |  |  | frozen, goals |
| scan chains | eight, equal within ten flops | 569 + 7 x 568 | 574, 6 x 573, 568 | 4 x 573 + 4 x 572 | 3 x 624 + 5 x 623, shift passes | `final-floorplan`, `scan-shift` |
| ECO: 1.0 final database to the ECO's GDS, 8 threads | within 30 minutes | | 18.9 minutes, beside two layout builds |  |  | `make eco` |

The run records are in `runs/`, with a table of all runs in `runs/index.rst`. The figures of
the release runs are kept in `runs/signoff.csv`, rows `kourou_rsd` for 1.0,
`kourou_rsd_eco` for 1.1, `kourou_rsd_130` for the grade and `kourou_rsd_lp` for the
low-power build, which the sign-off's record check compares with each later run.

## Release 1.0

Release 1.0 was built and signed off from a clean checkout of commit 65cc088. The release
commit is the one that adds its record, `runs/signoff.csv` and the run record *Release 1.0*,
which gives the release run and its figures against the earlier record. The commits between
change only documents, run records and the Makefile's `release` target. The repository keeps
no tags. The hand-off views are built by `make views` into
`build/views/`, and the text views are committed under `views/`:

| View | File | Committed |
| --- | --- | --- |
| layout | `kourou_rsd.gds` | no |
| abstract, with pin antenna areas | `kourou_rsd.lef` | yes |
| netlist | `kourou_rsd.v` | no |
| timing, slow and fast corner | `kourou_rsd_slow_1p08V_125C.lib`, `kourou_rsd_fast_1p32V_m40C.lib` | yes |
| parasitics, slow and fast corner | `kourou_rsd_slow_1p08V_125C.spef`, `kourou_rsd_fast_1p32V_m40C.spef` | no |
| constraints, `func` and `shift` | `kourou_rsd_func.sdc`, `kourou_rsd_shift.sdc` | yes |

Sign-off's rebuilt check compares the committed views with those of the build. How to use them
at the top level is in *Kourou-RSD integration notes*. At 1.0 nothing stood in `signoff/pending`. What is open
is listed below under known weaknesses.

## Release 1.1

Release 1.1 adds the FAILED_BLOCKS counter at 0x2C (*Kourou-RSD interface*, Register map and
Counters): the number of codeblocks that leave DECODE with at least one codeword flag set. It is
made as a functional ECO on the 1.0 final database, which `make` still rebuilds unchanged: the
1.0 RTL, bench, flow scripts and constraints are not edited. Nothing else changes at the ports or
in the register map.

- The RTL, model and bench changes are patches in `eco/`, which `make eco-sources` applies to a
  copy under `build/eco/src`. The bench patch adds a directed FAILED_BLOCKS case to the
  registers run (*Release 1.1 bench*).
- `make eco` builds the ECO alone from the 1.0 final database: synthesis of the patched RTL by
  the frozen synthesis script, the logic difference (`flow/eco_diff.py`), and the layout edit
  (`flow/eco_logic.tcl`), which copies the changed registers' cones, sweeps the gates they
  replace, places the new cells with every start cell locked, repairs the new nets, hangs each
  new flop on the tree of its clock port, stitches it into a scan chain, reroutes the touched
  nets and refills. The frozen finish script then writes `build/eco/final` and the GDS.
- `make eco-views` writes the 1.1 views to `build/eco/views`; the text views are committed
  under `views/1.1/`. The LEF is the same as 1.0's; the Liberty and SDC changes are listed in
  *Kourou-RSD integration notes*, Release 1.1 views.
- `signoff/kourou_rsd_eco.toml` is the sign-off configuration of 1.1. It includes the same
  locked limits, uses the patched RTL and the resynthesized netlist, and has a `[frozen]`
  table on the 1.0 final database (pins, pin order, outline and placement kept; the swept
  cells listed) and goals of no moved cell and at most 746 added cells.
- `make signoff` signs off 1.0, then builds and signs off the ECO (`eco-signoff`), with the own
  checks on both. `make eco-release` applies the release bars to the ECO configuration.

Release 1.1 was built from a clean checkout and run through `make signoff` and `make
eco-release` (run record *Release 1.1: the FAILED_BLOCKS ECO*). Its figures come from commit
a6e83c6. The 1.0 configuration gives SIGNOFF
PASS on the same build. The 1.1 configuration gives SIGNOFF OPEN: every check passes except
equiv, which leaves 78 Chien lane registers undecided and stands in `signoff/pending` as a
`tool:` row (below), so the release bars, under which nothing may be open, are not met:
`make eco-release` ends in SIGNOFF FAIL on equiv alone, with the other 31 checks passed. The ECO added 515 cells and removed 295, resized and moved none, and
rerouted 1,310 nets; the worst setup slack went from +1.224 to +1.002 ns (a path of the new
counter) and hold stayed at +0.088 ns. From the 1.0 final database to the ECO's GDS took 12.8
minutes at 8 threads. `eco-four-state` was added after the release run, and its pass is from
the working tree of commit 4ff38dc.

## Release 1.2

Release 1.2 adds a 130 MHz grade of the 1.1 block for a 1 Gbit/s coded downlink (*Kourou-RSD
specification*, 130 MHz grade). It has the 1.1 function, is built afresh from synthesis for a
7.692 ns `clk`, and drops into the place of 1.0 on the chip: the same die, pin shapes and
order, keep-out and supply straps, and the module and LEF macro `kourou_rsd`. The 115 MHz
releases are not changed.

- The period, the setup uncertainty and the stream budgets are variables of the stage scripts
  and constraints, with 1.0's values as defaults. The grade's SDC comes from the same
  constraint files. The 1.0 synthesis, floorplan and placement rebuilt with the new scripts are
  byte for byte the released ones, and the release run's rebuilt and record checks compare
  1.0's views and figures.
- `make grade-place`, `make grade-finish` and `make grade-views` build the grade in
  `build/grade130/` from the 1.1 sources (`make grade-<stage>` for any stage). Its floorplan
  copies every pin shape from the 1.0 floorplan.
- `signoff/kourou_rsd_130.toml` includes the locked limits of the grade, gives the constraint
  files the grade's settings as mode variables, and holds the pins, pin order and outline to
  the 1.0 final database with a `[frozen]` table. Its views are committed under `views/130/`.
- `make grade-signoff` signs the grade off with its own checks, `make grade-release` runs its
  release bars, and `make signoff` now builds and signs off 1.0, 1.1 and the grade, the grade
  beside the other two.
- Synthesis at 7.692 ns gives the same netlist as the 1.1 synthesis at 8.695 ns (46,574
  cells, 51 over 1.0 for the FAILED_BLOCKS counter), since its longest path is estimated at
  3.5 ns. The layout closed without an RTL change or a moved macro: the worst setup path is
  `s_axis_tvalid` into the block buffer's control registers at +0.664 ns, and hold is
  +0.076 ns (*The 130 MHz grade: first builds*). With the pin buffers the same path reads
  +0.720 ns and hold +0.085 ns.

Release 1.2 was first built from a clean checkout of commit 133338d (*Release 1.2: the 130 MHz
grade*). The grade was then changed twice, each time in its own steps only:

- The stitch stage gives each of its data inputs whose loads lie far from the pin a buffer
  beside the pin (`PIN_BUFFERS=1`), since placement repair had left `s_axis_tvalid` and
  `s_axis_tlast` carrying 0.15 pF of wire (*The 130 MHz grade: pin buffers and the model
  check*, built from a clean checkout of fed9f4c).
- The views script writes each non-unate arc of the model sessions' delay file by input edge
  (`MODEL_EDGE_ARCS=1`), which changes 16 check arcs of the grade's Liberty models and no
  layout. The model check then passes. `make four-state-resolve` was added, which shows the
  Icarus four-state check's unknown on the grade's netlist to be pessimism of the gate models
  (*The 130 MHz grade: model arcs by input edge and the resolved netlist*).

Release 1.2 was built again from a clean checkout of commit 14aea7a through `make signoff
SIGNOFF_FLAGS=--record`, which rebuilt 1.0, the 1.1 ECO and the grade, and `make grade-release`
was run on the same build. The grade's figures in the table come from that build, whose grade
layout is byte for byte that of the fed9f4c build. `make signoff` took 116 minutes. It gave 1.0
SIGNOFF PASS (30 checks) with its final database byte for byte that of the earlier builds, 1.1
SIGNOFF OPEN on its equiv `tool:` row alone (30 passed), and the grade SIGNOFF PASS (31
passed). On the grade the model check, the resolved four-state check and every other own check
pass, and the Icarus four-state check of its netlist fails as listed, so `make signoff` ends in
an error. `make grade-release` gave SIGNOFF PASS with 32 checks passed. The grade is not signed
off as a whole, because two of the project's own checks stand in `signoff/pending` (below): the
Icarus four-state check of the final netlist, whose unknown is shown to be gate pessimism, and
the registers run at exactly 7.692 ns.

## Release 1.3

Release 1.3 adds a low-power build of the 1.1 block at 115 MHz for the receivers that carry two
decoders (*Kourou-RSD specification*, Low-power build). It has the 1.1 function, ports,
registers, latencies and cycle counts, is built afresh from synthesis in the 1.0 outline and
pins (level `kourou_rsd_lp`, module and LEF macro `kourou_rsd`), and its text views are
committed under `views/lp/`. The released builds are not changed.

- `lp/stream_words.patch` gathers each codeword's input bytes into a word before one frame
  buffer write and reads each word once for the output, so the stream accesses of the workload
  fall from 12,240 to 3,072 each way. Partial words of short blocks are flushed by one sequencer
  per buffer. The detailed design was read against the released RTL before its RTL was written,
  and its two findings (rows W1 and W2 of the design review) are directed cases of
  `tests/bench/stream_words_tb.sv`, an `[[extra_bench]]` of the new configuration.
- `lp/clock_gates.patch` moves 1,261 flops of 13 banks that hold their value behind gates
  (counters, syndrome accumulators, erasure list, retry state, error map flags and two SRAM
  wrappers), and the word registers sit behind 16 gates of their own. `make lp-gate-proofs`
  proves each gate by k-induction and shows a missed update failing.
- The placement, clock tree, routing and ECO stages take settings whose defaults are the
  released flow (`LP_SETTINGS` in the Makefile, each held in its own stage's stamp). A mend
  stage after the ECO stage (`flow/mend.tcl`, `MEND=1`), in the low-power build alone,
  extracts the routed wires again, routes again each net that extracts open, sizes up each
  driver over the slow slew limit and each late `clk` leaf buffer, and repairs hold. The
  rebuilt 1.0 and grade final databases and the 1.0 and grade views are byte for byte those
  of release 1.2.
- `make lp-<stage>` builds it in `build/lp/`, `make lp-signoff` signs it off with its own
  checks, `make lp-release` runs its release bars, and `make signoff` builds it beside the other
  levels. `make power-breakdown`, `make bank-activity` and `make power-estimate` give the
  breakdown and the estimates before routing.

Release 1.3 was built from a clean checkout of commit 3aa1729 through `make signoff
SIGNOFF_FLAGS=--record`, with the low-power text views of commit 1a7f387 pulled into the
checkout before its whole run, and `make lp-release` then ran on the same build (run record
*Release 1.3: sign-off of the low-power build*). Commit 1a7f387 changes only `views/lp/`; the
commits after it change only documents, run records, the text of a `signoff/pending` row and
`runs/signoff.csv`. The figures in the low-power column come from that build.

- `signoff run signoff/kourou_rsd_lp.toml --release`: SIGNOFF PASS, 32 checks passed, with
  equiv and rtl passing outright. The whole run gave SIGNOFF PASS with 31 checks, and every
  own check of `make lp-signoff` passed with its failing case.
- The 1.0 whole run gave SIGNOFF PASS (30 checks), the grade's SIGNOFF PASS (31 checks) and the
  1.1 ECO's SIGNOFF OPEN (30 checks passed, equiv open on its `tool:` row) on the same build,
  and no released row of `runs/signoff.csv` changed. The grade's chain ends on its listed
  Icarus four-state miss, as in release 1.2.
- The workload draws 20.31 mW (goal 28.0 mW, 1.1 32.64 mW): clock tree 6.45 mW (1.1 10.04),
  sequential 8.15 mW (13.15), combinational 4.69 mW (4.78) and SRAMs 1.01 mW (4.68). In the
  steady-state window (`signoff/kourou_rsd_lp_steady.toml`, 36,071.0 to 104,830.3 ns, after
  the bench's "block 2 sent" line up to its "block 4 out" line) it draws 24.92 mW against
  1.1's 39.62 mW, 37% below.
- Measured at the clock tree stage, the clock tree for power saved 2.31 mW (2.51 mW in the
  window), the clock gates 7.07 mW (6.90 mW) and the frame buffer words 3.60 mW (5.95 mW).
  Sizing recovery, measured apart at the ECO stage, saved 0.033 mW (0.044 mW) and cost 0.17 ns
  of the ECO stage's own slow setup slack (*Release 1.3: the low-power build*).
- Its clock tree has 184 trim buffers (1.1: 742), a `clk` register spread of 0.293 ns at the
  slow corner and SRAM leads of 1.06 to 1.19 ns, inside the 0.865 to 3.936 ns window derived on
  its layout.

## Release 1.4

Release 1.4 mends the configuration crossing in every build handed off: release 1.1 at 115 MHz,
the 130 MHz grade and the low-power build. A register-port reset that met the `reg_clk` edge of
a CONFIG send could leave the held configuration word a mixture of the old word, the word in
transfer and the reset value (depth 13 or 0, span 0, cap up to 62), and the core could load it
when the reset's cleared request reached it a cycle before `register_active` fell. The core then
kept that word until it loaded the reset value sent after the release, and a block taken in
that window could be lost or stall the input for good. Release 1.0 keeps the fault; its RTL and
bench are locked.

- `eco/crossing.patch`, applied after the 1.1 patches, gives `register_port` a flop,
  `config_load`, as the held word's only load enable. A register-port reset can only clear it,
  so the word changes only at the edge that toggles the request. `config_receiver` loads a
  request edge a cycle after it arrives, only if the synchronized request has held and
  `register_active` is still 1, and acknowledges only what it loaded (*Kourou-RSD
  specification*, Resets). A transfer takes one `reg_clk` cycle and one `clk` cycle more:
  STATUS bit 1 reads 0 from the sixth `reg_clk` edge after the acknowledging edge (before: the
  fourth or fifth). A register-port reset can change `read_select` as the core captures on the
  cleared read request, but the register port returns no value captured before the reset
  ended. The holding register of the counter read was left as it was; release 1.5 mends it.
- `tests/bench/config_reset_tb.sv`, run by `make config-reset-bench` on the 1.1 and low-power
  RTL in `make ci` and in the checks of each build, forces that meeting. It fails on the 1.1 RTL
  with the patch taken back (`make config-reset-bench-test`: both runs fail, the core holding
  0x5F8D) and passes on the mended RTL.
- The crossing entries of `config_word` (and of `read_select`) in each sign-off configuration
  give the reasons that hold now; the 1.0 configuration's entry names the fault.
- The 1.1 ECO is made again from the 1.0 final database with the new patch. `flow/eco_logic.tcl`
  now hangs each new flop on the tree of its own clock port, since `config_load` is the ECO's
  first `reg_clk` flop. The grade and the low-power build are built afresh from the mended
  sources. The low-power placement then filled the channels between the frame buffers, and the
  global route overflowed by 41 at their mouths; a channels stage before placement
  (`flow/channels.tcl`, `PLACE_CHANNEL_DENSITY=0`, low-power build alone) keeps them free of
  cells. Its model check then found one port 21 ps more pessimistic than flat timing, so its
  models now carry non-unate arcs by input edge (`MODEL_EDGE_ARCS=1`), as the grade's do.
- The reset and CONFIG handshake bench checks the core's confirmation cycle at the ports: with
  `+status_edge=6`, which the 1.1, grade and low-power configurations give it, STATUS bit 1
  must read 1 at the fifth `reg_clk` edge after a CONFIG write's acknowledge and 0 at the sixth.

The build started from an empty build folder and was made in one working tree of `main`; the
run record *Release 1.4: the configuration crossing's mend* names the commit of each step. The
1.0 final database came out byte for byte that of every earlier release, and its views equal
`views/`.

- The 1.1 ECO adds 588 cells and removes 359, moves and resizes none, and reroutes 1,073 nets.
  Its whole run gave SIGNOFF OPEN, 30 passed, with equiv open on its `tool:` row (79
  registers undecided, all proved by `make eco-prove`), and `make eco-release` SIGNOFF FAIL on
  equiv alone, 31 passed. Every own check passed with its failing case.
- The grade's whole run gave SIGNOFF PASS (31 checks) and `make grade-release` SIGNOFF PASS (32
  checks). Every own check passed, now also the Icarus four-state check of its final netlist,
  whose pending row is gone.
- The low-power build's whole run gave SIGNOFF PASS (31 checks), equiv and rtl outright, and
  `make lp-release` SIGNOFF PASS (32 checks, record 18 of 18).
- The 1.0 whole run gave SIGNOFF PASS, 31 checks, with its record check passing.
- The mutants of the 1.1 and grade whole runs left one new survivor, the core's confirmation
  term inverted. The reset and CONFIG handshake bench now checks the confirmation's cycle at
  the ports (`+status_edge=6`), and the bench, gate-level, coverage and mutant checks of both
  configurations, run again, catch it: 96.7% and 90.0%, with the three survivors of every
  earlier release.
- CI passed on f3a9f0e in 4,051 s on a machine shared with two layout builds and four sign-off
  runs, on 3391852 in 3,066 s beside the low-power build and three sign-off runs, and on
  a3c81c9 in 2,817 s with nothing else running.

## Release 1.5

Release 1.5 mends the counter read's crossing in every build handed off: release 1.1 at
115 MHz, the 130 MHz grade and the low-power build. The holding register `read_holding`, which
the register port takes into `reg_rdata`, has no reset and loaded whenever the synchronized read
request differed from the read acknowledge while `register_active` was 1. A core reset clears
those three flops in no set order, so a reset asserted just before a `clk` edge, as the register
port returned a read, could reload the holding register from the counters that the same reset
was clearing, and the read could return a mixture of the captured value, the counter and 0.
Release 1.0 keeps the fault; its RTL and bench are locked.

- `eco/counter_read.patch`, applied after the configuration crossing's mend, makes `capture` a
  flop of `counter_bank` that the core reset can only clear. It is the holding register's only
  load enable, it is 1 for one `clk` cycle after a request edge is seen, and the edge that loads
  the holding register also toggles the acknowledge (*Kourou-RSD specification*, Resets). In
  the low-power build the holding register's clock gate takes the flop as its enable
  (`lp/clock_gates.patch`, rebased on the mend). A counter read takes one `clk` cycle more:
  `reg_ack` is high after the seventh `reg_clk` edge that samples `reg_req` high, at 115 and
  130 MHz (before: the sixth or seventh).
- `read_select`, the other word of the read, changes only at a `reg_clk` edge that issues a
  read, and `config_word` is loaded by the flop of release 1.4; neither is changed.
- The directed bench `tests/bench/config_reset_tb.sv` gained the case (*Kourou-RSD
  specification*, Core reset at a counter read). It passes on the 1.1 and low-power RTL, and
  `make counter-read-bench-test` shows both runs failing on each without the mend, with the
  read returning 0 instead of the captured 3.
- The crossing entries of `counters.read_holding` (and of `read_select`) in each sign-off
  configuration give the reasons that hold now; the 1.0 configuration's entry names the fault.
- The 1.1 ECO's models now carry non-unate arcs by input edge (`MODEL_EDGE_ARCS=1`), as the
  grade's and the low-power build's do, since the model check of the new ECO found
  `reg_wdata[0]` 56 ps more pessimistic than flat timing with one delay for each output edge.

The build started from the release 1.4 build folder, and each stage was redone where the
content of its inputs changed: the 1.0 build was current, the 1.1 ECO was made again from the
1.0 final database, and the grade and the low-power build were built again from synthesis
(run record *Release 1.5: the counter read's holding register*, which names the commit of each
step). One `make signoff SIGNOFF_FLAGS=--record` at commit a3adde8 signed off 1.0, the grade
and the low-power build, and stopped in the 1.1 part at the ECO's swept-cell list check, whose
list was that of release 1.4. After `make eco-except` (c60493b) and the models by input edge
(c76145f), `make eco-signoff SIGNOFF_FLAGS=--record` ran the rest of it at c76145f. The
release runs followed.

- The 1.0 whole run gave SIGNOFF PASS, 30 checks, with the record check set aside by
  `--record`; its rows of `runs/signoff.csv` came out unchanged. Its final database and views
  are those of every earlier release.
- The 1.1 ECO adds 604 cells and removes 363 (sign-off's count; goal at most 746), moves and
  resizes none, and the ECO stage rerouted 1,075 nets; from the 1.0 final database to the GDS
  took 18.9 minutes beside two layout builds. Its whole run gave SIGNOFF OPEN, 30 passed, with
  equiv open on its `tool:` row (82 registers undecided, all among the 90 that `make eco-prove`
  proves), and `make eco-release` SIGNOFF FAIL on equiv alone, 31 passed, record 18 of 18.
  Setup +1.227 ns, hold +0.088 ns, 32.65 mW (39.63 mW in steady state), `clk` spread
  0.218 ns.
- The grade's whole run gave SIGNOFF PASS (31 checks) and `make grade-release` SIGNOFF PASS (32
  checks, record 18 of 18). Setup +0.800 ns (`s_axis_tvalid`), hold +0.080 ns, 36.73 mW, `clk`
  spread 0.263 ns against its 0.30 ns.
- The low-power build's whole run gave SIGNOFF PASS (31 checks), equiv and rtl outright, and
  `make lp-release` SIGNOFF PASS (32 checks, record 18 of 18). 20.36 mW on the workload (goal
  28.0 mW) and 24.92 mW in steady state, setup +0.764 ns, hold +0.081 ns, `clk` spread
  0.291 ns.
- Every own check of the three builds passed with its failing case, the directed bench and
  `counter-read-bench-test` among them. The mutants of the ECO and the grade left survivors 20,
  94 and 108 of every earlier release (96.7% and 90.0%); those of the low-power build left 15,
  16 and 95 (93.3% and 90.0%), the changes of the low-power draw's survivors 11 and 12 and of
  1.1's survivor 94.
- CI passed on 8195b37 in 3,053 s beside the grade and low-power layout builds, and on 7d9c7c9
  in 3,180 s with nothing else running.

## RTL freeze

The RTL in `rtl/` is frozen at commit 1204f3f, the last commit that changed it. Its whole
sign-off run is recorded in *Sign-off of the frozen RTL*. A later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit message, and a new
whole sign-off run.

## What you need

- The machine's EDA tools on `PATH`: Yosys (with `read_slang` built in), OpenROAD, Verilator 5,
  Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`).
- `signoff`, the installed sign-off command. It is the project's sign-off: only `SIGNOFF PASS`
  from `signoff run signoff/kourou_rsd.toml` (and for the grade `signoff/kourou_rsd_130.toml`)
  signs the block off.
- Python 3.9 or later, for the reference model (standard library only) and the scripts, and
  NumPy for `four-state-resolve`.

## Test command

```
make ci
```

This runs the model's tests, the four-state reset check in Icarus, the reset and CONFIG
handshake bench (also with the STATUS timing of release 1.4), the directed bench of a
register-port reset at a CONFIG send and of a core reset at a counter read and the counter
bank's unit bench with their failing cases, `signoff run --only
lock,design,bench,coverage,mutants` (the bench, its coverage of the RTL and the mutants), the
same lock, design and bench items of the release 1.1 configuration on the patched copy, the
failing case of the ECO's swept-cell list check, the flow through global placement with the
floorplan check (and its tests on a broken floorplan and a moved strap), and `signoff run
--early` on the placed database. For the 130 MHz grade it runs lock, design and bench, and the
flow through global placement with the floorplan check and `--early`. On 5 cores shared with
two layout builds it took 18 and 26 minutes. `.ci/run` installs what it can and calls it. The
testbench alone runs with `scripts/run_bench.sh`.

## Building the block

`make place` builds the placed database in `build/flow/place/`, `make layout` the routed
database and GDS in `build/flow/final/`, and `make views` the hand-off views in
`build/views/`. Each stage is redone only when the content of its inputs changes. The stages
are synthesis, floorplan, scan flop replacement, power grid, in the low-power build a channels
stage that keeps the channels between the frame buffers free of cells, placement, scan
stitching, clock tree, routing, an ECO on the routed database against extracted parasitics, in
the low-power build a mend stage against a second extraction, and the final database and GDS.

`make signoff` runs the whole sign-off and the project's own checks of the layout, each with
its case on which it must fail:

| Target | Check |
| --- | --- |
| `four-state` | no control output unknown after reset (Icarus) |
| `four-state-netlist`, `four-state-netlist-test` | the same on the final netlist with the kit's cell and SRAM models |
| `four-state-resolve`, `four-state-resolve-test` | the same bench on the final netlist, simulated again with each unknown next state decided over every value of its fan-in cone's unknown inputs (the grade and the low-power build) |
| `scan-shift`, `scan-shift-test` | every scan chain of the final netlist shifts its pattern through (Verilator and Icarus) |
| `clock-tree`, `clock-tree-test` | insertion delay, spread (at most 0.35 ns, 0.30 ns for the grade) and slew by branch, SRAM lead |
| `utilization`, `utilization-test` | (cells + macros) over the core less the keep-out |
| `check-chains`, floorplan check | keep-out, pin sides, macro faces, supply straps, chains and lockup latch on the routed design |
| `current-density`, `current-density-test` | supply wires and vias against the LEF's DC current limits, from the IR check's tables |
| `sram-window`, `sram-window-test` | SRAM clock lead window from the kit's Liberty tables and the measured paths |
| `fanout-registers`, `fanout-registers-test` | registers with more than 20 loads, their placed slack and copies |
| `check-model`, `check-model-test` | each Liberty model against flat timing of the routed block, 20 ps per port |
| `lef-antenna-test` | pin antenna areas of the abstract, read back from the LEF |
| `final-floorplan` | the floorplan check on the final database |

`eco-signoff` runs `final-floorplan`, `scan-shift`, `scan-shift-test`, `clock-tree`,
`utilization`, `check-model`, `check-model-test`, `lef-antenna-test`, `current-density`,
`sram-window` and `sram-window-test` on the ECO's database and views (the variables `OWN_FINAL`,
`OWN_VIEWS`, `OWN_SIGNOFF` and `OWN_OUT` point them there), and these checks of the ECO itself:

| Target | Check |
| --- | --- |
| `eco-except-check`, `eco-except-test` | the `[frozen]` except list names exactly the cells that the ECO removed |
| `eco-prove`, `eco-prove-test` | the Chien lane registers that the ECO keeps on random patterns have the same next state in both syntheses (ABC &cec) |
| `eco-picture` | the final layout with the cells that the ECO added in red |
| `eco-mutants` | a mutant draw limited to `counter_bank` and `register_port` (outside `make signoff`) |

The checks that read the 1.0 synthesis or placement alone (`fanout-registers`, `check-chains`)
and the tests on committed cases run with the 1.0 build only.

`grade-signoff` runs the same own checks on the grade, with the floorplan check holding the
die, core and macros to the 1.0 floorplan (`--outline`) and reporting the starting utilization
against 54%. `make grade-window` derives the SRAM lead window on the grade's layout and holds
its leads to it. `make grade-model` runs the model check and its test on the grade's views
alone, ahead of a whole sign-off run, and `make grade-four-state` the two four-state checks of
its final netlist. `make grade-phase-sweep` runs the bench's registers run
at exactly 7.692 ns, which fails (Open items).

| Target | Check |
| --- | --- |
| `reset-bench`, `reset-bench-test` | each reset at its minimum length in each cycle of a CONFIG transfer, and an access in the first cycle after it ends (`tests/bench/`) |
| `status-edge-bench`, `status-edge-bench-test` | STATUS bit 1 after a CONFIG write, read at the ports at the fifth and sixth `reg_clk` edge after the acknowledge (the reset and CONFIG handshake bench with `+status_edge=6`), on the 1.1 and low-power RTL; the failing case loads a request edge without the core's confirmation |
| `config-reset-bench`, `config-reset-bench-test` | a register-port reset at the edge of a CONFIG send, with the held word forced to a mixture that fails the field check and `register_active` held a cycle late, on the 1.1 and low-power RTL; the failing case is the 1.1 RTL without the crossing's mend |
| `config-reset-bench`, `counter-read-bench-test` | in the same bench, a core reset asserted 20 ps before a `clk` edge as the register port returns a counter read, with the acknowledge cleared before the synchronized request and `register_active`; the failing cases are the 1.1 and low-power RTL without the counter read's mend |
| `unit-counters`, `unit-counters-test` | FAILED_BLOCKS and the other counters past 2^16 in a unit bench of `counter_bank` |

`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make release` then applies
the release bars in a run of its own, since the command does not record in a release run. `make proofs` runs the SymbiYosys proofs behind four mutant survivors, outside CI.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review table, integration notes |
| `model/` | Python reference model, its tests and the generator of the bench's cases |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | scenario files written by the model, failing inputs of the project's checks |
| `tests/unit/` | unit benches of the RTL |
| `tests/scan_shift/` | harness of the scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes |
| `views/` | committed hand-off views (LEF, Liberty, SDC) of 1.0, written by `make views`, of 1.1 under `views/1.1/`, written by `make eco-views`, and of the 130 MHz grade under `views/130/`, written by `make grade-views` |
| `grade/` | the design file of the 130 MHz grade |
| `tests/bench/` | the reset and CONFIG handshake bench, an extra bench of every configuration, the stream benches, and the directed bench of a register-port reset at a CONFIG send and of a core reset at a counter read, which runs on RTL alone |
| `eco/` | the release 1.1 patches of the RTL, model and bench, the release 1.4 patch of the configuration crossing, the release 1.5 patch of the counter read, the design file of the patched copy, and the focused mutant list |
| `tests/formal/` | proofs behind four mutant survivors |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the ECO's difference, layout, swept-cell and picture scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures and recorded sign-off figures |

## Open items and known weaknesses

- `make ci` also builds the low-power build through placement; it took 27 minutes on commit
  75725bd, 67 minutes on a loaded machine, 27 minutes on commit 1a7f387 beside the release
  build, 68 and 51 minutes on f3a9f0e and 3391852 beside the release 1.4 builds and sign-off
  runs, 47 minutes on a3c81c9 alone, 51 minutes on 8195b37 beside two layout builds, and 53
  minutes on 7d9c7c9 alone (aim 20). Release 1.4 added six bench builds to it (the directed bench and the STATUS timing, each
  on two RTL copies and a failing case), and release 1.5 two more (the counter read's failing
  case on two RTL copies).
- The register port's half of the release 1.4 mend, that the held word changes only at the
  edge that toggles the request, rests on its enable being a flop that the reset can only
  clear. A zero-delay simulation cannot show it failing, so no test covers it; the directed
  bench covers the core's half.
- The counter read's directed case needs its force: a zero-delay simulation applies a reset
  to every flop at once, so without the force the case would pass on the unmended RTL too.
- The release 1.5 sign-off is one `make signoff` at a3adde8 for 1.0, the grade and the
  low-power build, and `make eco-signoff` at c76145f for the ECO, after the ECO's swept-cell
  list and model views were renewed (run record *Release 1.5: the counter read's holding
  register*).

Two rows stand in `signoff/pending`, for release 1.1 and the 130 MHz grade:

- `kourou_rsd_eco:equiv:registers`, a `tool:` row. Sign-off's equiv leaves 82 Chien lane value
  registers undecided when it compares the ECO's final netlist with the synthesis of the
  patched RTL. Their RTL is unchanged, but the flat synthesis of the patched RTL restructured
  their Galois-field logic, and the command's SAT budget decides no more. `make eco-prove`
  stands in: it proves with ABC's &cec that each of the 90 registers that the ECO keeps on
  random patterns (the 82 among them) has the same next state in the 1.0 and 1.1 syntheses.
  The ECO keeps their 1.0 cells, which the 1.0 equiv proved equal to the 1.0 synthesis, and the
  rtl check of the ECO configuration (final netlist against the patched RTL) passes. The whole
  run of release 1.1 is therefore SIGNOFF OPEN, and its release run SIGNOFF FAIL. The row was
  tried again with `signoff` 1.6d in the release 1.5 ECO, which leaves 82 registers undecided
  (79 in the release 1.4 ECO, 78 in every earlier ECO build).
- `grade-phase-sweep`, the grade's own key. The locked bench's registers run cannot run at
  exactly 7.692 ns: its phase sweep waits 40 `reg_clk` cycles for an edge in each of eight
  windows of an eighth of the `clk` period, and at 7.692 ns the two clocks' phases repeat every
  100 ns on a grid of 1.54 ns, so some windows stay empty. The grade's configuration runs it at
  7.70 ns, within the 1% of the period that sign-off allows, and `make grade-phase-sweep`
  keeps the exact-period run, which fails. The bench is locked, so it is not changed.
These are known weaknesses of the checks as run:

- The 1.0 Liberty models are written from a delay file that holds a non-unate arc (a mux
  select, an XOR input) as one delay for each output edge, that of one input edge alone, so a
  path through such a cell can read slower or faster than in flat timing. Their model check
  finds every compared port within 2 ps, but arcs that are not the worst of their port were not
  compared. The models of the grade, of the low-power build and, from release 1.5, of the 1.1
  ECO split those arcs by input edge.
- `four-state-resolve` replays the inputs of the Icarus run, so the bench's steps after an
  output that Icarus never saw are not run, takes the unknown inputs of a cone as independent
  and leaves cones of more than 20 unknown inputs undecided. It runs on the grade and the
  low-power build. On a netlist broken on purpose it can read x where Icarus has a value, on a
  cone whose unknown inputs were loaded since time 0 and may be correlated; its report then
  names the first output that the bench saw unknown ahead of that bit.
- The low-power build's mend stage sizes up late `clk` leaves in its first round only, and
  judges the spread at the extraction's guard scale, so the 0.35 ns limit is shown by `make
  clock-tree` on the final build, not by the stage. The open extraction of net12103 on the
  d537af3 build came from the route stage's wire, whose cause inside the router was not found;
  the stage mends such a net by routing it again.
- The low-power build keeps the ECO stage's sizing recovery, which saved 0.033 mW and left
  two slew misses that the mend stage then fixed.
- The pin buffers of the grade are added only to data inputs whose loads lie more than 50 um
  from the pin after placement; the 115 MHz releases keep `s_axis_tlast` with its one load
  360 um from the pin (0.0416 pF).
- Release 1.1: the ECO difference keeps the 90 lane registers that its SAT sweep leaves
  undecided on random patterns; only `make eco-prove`, not sign-off, proves them. The focused
  mutant draw leaves three survivors, which sign-off still counts: bit 16 of the FAILED_BLOCKS
  increment (15), which the counter bank's unit bench kills but which the draw cannot run, and
  two resets of the register port's CONFIG handshake (8 and 102), which change no output under
  a reset of the minimum length by a k-induction proof (`make proofs`, assumptions in
  *Survivors of the release 1.1 draw*). The new reset bench did not kill them, but it kills a
  CONFIG request held through a register reset, which the main bench's reset runs miss. The new flops' hold paths were read
  from sign-off's worst reported paths only. The reset recovery and `reg_addr` setup arcs of
  the 1.1 Liberty models grow by up to 0.85 ns and 0.21 ns (*Kourou-RSD integration notes*),
  and the resets are not among the ports that `make check-model` compares.

- The rtl check proves all but 116 of 14,910 compare points (coefficient loads of the Chien
  lanes). Those rest on 20,000 random cycles.
- DRC did not check metal density, and DRC and LVS treat the kit's SRAMs as black boxes.
- Power comes from a zero-delay run of the workload, so glitch power is left out. The IR drop
  is static, fed over the TopMetal1 pins.
- The crossings check judges structure only and searches the `func` mode only. Gray coding,
  pulse widths and data stability are left to the bench.
- The 130 MHz grade: the registers run is simulated at 7.70 ns, on RTL and gates alike. The
  four-state check of a final netlist judges `scan_out` apart, since five chains end on flops
  without a reset, so `scan_out` is unknown in `func` until the datapath is loaded. The grade's
  figures in the integration notes come from its working build, which the release run rebuilt.
- Three mutants survive. Survivors 93 and 107 rest on k-induction proofs of single modules
  (`make proofs`) under assumptions read from the RTL, and survivor 20 on an argument alone
  (*Surviving mutants of the bench*).
- The scan shift simulation has no delays, so the lockup latch and shift hold rest on timing
  sign-off alone. Capture mode is not a signed-off mode.
- The bench is two-state (Verilator), so X is seen only by the four-state check and gatesim.
  The directed cases for the review's row 2 and for mutant 10 were run on the RTL only.
- The Liberty models hold one delay per arc: output hold is judged with the fast model and
  output setup with the slow one. Resets and the scan ports in `func` are not compared with
  flat timing, since the block bounds them by `set_max_delay`.
- The ECO does its repair in one round, and its own fanout count includes antenna diodes.
- The SRAM window's fast-corner bounds are carried to the slow lead by a ratio measured on the
  layout, and its data figures are measured paths. `make clock-tree` holds the lead to the
  window derived on the layout before the clock tree was rebuilt (0.63 to 3.58 ns). On the
  released layout `make sram-window` derives 0.825 to 3.989 ns. The released leads, 1.13 to
  1.20 ns, lie within both.
