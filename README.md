# Kourou-RSD

Kourou-RSD is the Reed-Solomon decoder of one downlink channel of a CCSDS telemetry ground
receiver. It takes derandomized RS(255,223) codeblocks of interleave depth 1 to 5 or 8 from the
frame synchronizer at one byte a cycle, decodes every codeword in place, retries failed
codewords with erasures inferred from the corrections of their neighbours in transmission
order, and sends the corrected codeblock on with a failure flag for each codeword. It is
hardened as one flat IHP SG13G2 block at 115 MHz with five kit SRAMs and four Chien/Forney
lanes (`LANES = 4`). The requirements allow three or four lanes, and three miss the cycle
budget at depth 8 in the worst case.

![Routed layout](runs/kourou_rsd_signoff.png)

The block is signed off: `signoff run signoff/kourou_rsd.toml` gave SIGNOFF PASS, with 29
checks passed and none failed or open, on the layout that the flow of commit 479a5b3 builds
from the frozen RTL (recorded in `runs/2026-12-23-signoff.rst`). The project's own layout
checks passed on the same layout. A rebuild of everything by `make signoff` in a fresh clone of
commit 94535b4 gave the same netlists and passed again, with its figures within 2% of
`runs/signoff.csv` (54 minutes at 8 threads).

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| cycles per codeblock, depth 8, sustained | at most 2,040 | 2,040 | whole sign-off, bench `test=workload` |
| codeword retries per codeblock | at least 2 | 2 | whole sign-off, bench `test=workload` |
| correction latency, every lane | at most 10 cycles | 8 on all four lanes | whole sign-off, bench `test=latency` |
| cells | at most 64,000 (46,318 planned, *Trial synthesis of the full-size RTL*) | 46,523 at synthesis | whole sign-off, size |
| setup slack, every mode and corner | at least 0 ns | +1.148 ns (`func`, slow) | whole sign-off, slack |
| hold slack, every mode and corner | at least 0 ns | +0.079 ns (`func`, fast) | whole sign-off, slack |
| slew, capacitance, fanout | 1.2 ns, Liberty limits, 8 | no pin over | whole sign-off, electrical |
| clock-pin slew, typical corner | at most 150 ps | 124 ps | whole sign-off, clocks |
| SRAM clock lead, slow corner | 0.63 to 3.58 ns | 0.68 to 0.87 ns | `make clock-tree` |
| DRC, LVS, antennas | clean | clean | whole sign-off, drc, lvs, antenna |
| static IR drop | within 3% | 0.045% (0.54 mV) | whole sign-off, ir |
| supply current density | within the LEF's DC limits | at most 0.125 of the limit (Metal1) | `make current-density` |
| power on the workload run | reported | 34.3 mW | whole sign-off, power |
| utilization over the core less the keep-out | 54% at the floorplan | 54.3% at the floorplan, 64.1% final | `make utilization` |
| outline | 1.4:1 | die 1,711.20 x 1,220.94 um | whole sign-off, placement |
| RTL coverage, all bench runs | at least 90% of lines and branches | 99.0% of lines, 98.7% of branches | whole sign-off, coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0%, three survivors | whole sign-off, mutants |
| final netlist against the RTL | equal | proved, 116 of 14,910 points by 20,000 random cycles | whole sign-off, rtl |
| control outputs known after reset | none unknown | none unknown | `make four-state` |

The run records are in `runs/`, with a table of all runs in `runs/index.rst`. The figures of
the whole sign-off run are kept in `runs/signoff.csv`, which the sign-off's record check
compares with each later run.

## RTL freeze

The RTL in `rtl/` is frozen at commit 1204f3f, the last commit that changed it. Its whole
sign-off run is recorded in `runs/2026-12-23-signoff.rst`. A later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit message, and a new
whole sign-off run.

## What you need

- The machine's EDA tools on `PATH`: Yosys (with `read_slang` built in), OpenROAD, Verilator 5,
  Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`).
- `signoff`, the installed sign-off command. It is the project's sign-off: only `SIGNOFF PASS`
  from `signoff run signoff/kourou_rsd.toml` signs the block off.
- Python 3.9 or later with the standard library only, for the reference model.

## Test command

```
make ci
```

This runs the model's tests, the four-state reset check in Icarus, `signoff run --only
lock,design,bench,coverage,mutants` (the bench, its coverage of the RTL and the mutants), the
flow through global placement with the floorplan check (and its test on a broken floorplan),
and `signoff run --early` on the placed database. `.ci/run` installs what it can and calls it.
The testbench alone runs with `scripts/run_bench.sh`.

## Building the block

`make place` builds the placed database in `build/flow/place/`, `make layout` the routed
database and GDS in `build/flow/final/`, and `make views` the hand-off views in
`build/views/`. Each stage is redone only when the content of its inputs changes. The stages
are synthesis, floorplan, scan flop replacement, power grid, placement, scan stitching, clock
tree, routing, an ECO on the routed database against extracted parasitics, and the final
database and GDS.

`make signoff` runs the whole sign-off and the project's own checks of the layout, each with
its case on which it must fail:

| Target | Check |
| --- | --- |
| `four-state` | no control output unknown after reset (Icarus) |
| `scan-shift`, `scan-shift-test` | every scan chain of the final netlist shifts its pattern through (Verilator and Icarus) |
| `clock-tree`, `clock-tree-test` | insertion delay, skew and slew of the register and SRAM branches, SRAM lead |
| `utilization`, `utilization-test` | (cells + macros) over the core less the keep-out |
| `check-chains`, floorplan check | keep-out, pin sides, macro faces, chains and lockup latch on the routed design |
| `current-density`, `current-density-test` | supply wires and vias against the LEF's DC current limits, from the IR check's tables |

`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures and recorded sign-off figures |

## Open items and known weaknesses

The items that are not met are listed in `signoff/pending`. Beyond those, these are known weaknesses of the checks as run:

- The rtl check proves all but 116 of 14,910 compare points (coefficient loads of the Chien
  lanes). Those rest on 20,000 random cycles.
- DRC did not check metal density, and DRC and LVS treat the kit's SRAMs as black boxes.
- Power comes from a zero-delay run of the workload, so glitch power is left out. The IR drop
  is static, fed over the TopMetal1 pins.
- The crossings check judges structure only and searches the `func` mode only. Gray coding,
  pulse widths and data stability are left to the bench.
- Three mutants survive. They are argued equivalent in `runs/2026-12-23-mutants.rst`. The
  kill of mutant 10 depends on the phase between the clocks.
- The scan shift simulation has no delays, so the lockup latch and shift hold rest on timing
  sign-off alone.
- The register clock skew is 0.79 ns at the slow corner (sign-off's figure), from the delay
  chains that balance the gated branches and `reg_clk` against the main tree.
- The bench is two-state (Verilator), so X is seen only by the four-state check and gatesim.
- The R2 hazard of the review table is reached only narrowly in the stress run.
