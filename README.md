# Kourou-RSD

Kourou-RSD is the Reed-Solomon decoder of one downlink channel of a CCSDS telemetry ground
receiver. It takes derandomized RS(255,223) codeblocks of interleave depth 1 to 5 or 8 from the
frame synchronizer at one byte a cycle, decodes every codeword in place, retries failed
codewords with erasures inferred from the corrections of their neighbours in transmission
order, and sends the corrected codeblock on with a failure flag for each codeword. It is
hardened as one flat IHP SG13G2 block at 115 MHz with five kit SRAMs.

![Placed layout](runs/kourou_rsd_place.png)

The design is not signed off. It is routed and streamed to GDS, and the first whole
`signoff run` on it (commit 980506c's flow on the netlist of 1204f3f) gave SIGNOFF FAIL with 24
checks passed, among them drc, lvs, routing, antenna, ir, equiv and slack in every mode and
corner. It failed rtl, structure, crossings, clocks, electrical and record; each stands in
`signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| cycles per codeblock, depth 8, sustained | at most 2,040 | 2,040 | bench `test=workload` | 31203ca |
| codeword retries per codeblock | at least 2 | 2 | bench `test=workload` | 31203ca |
| correction latency, every lane | at most 10 cycles | 8 on all four lanes | bench `test=latency` | 31203ca |
| cells | at most 64,000 (32,000 planned) | 46,318 at synthesis | trial synthesis | f611768 |
| setup slack, slow corner, `func` | at least 0 ns | +0.808 ns placed, ideal clocks | first placement | 0f24dd6 |
| setup and hold slack, every mode and corner | at least 0 ns | +1.307 ns and +0.064 ns | first routed sign-off | 980506c |
| DRC, LVS, antennas, static IR drop | clean, within 3% | clean (IR check passed) | first routed sign-off | 980506c |
| slew and capacitance | 1.2 ns, Liberty limits | 7 slew and 5 capacitance misses | first routed sign-off | 980506c |
| utilization over the core less the keep-out | 54% at the floorplan | 54.1% at the floorplan, 60.3% placed | first placement | 0f24dd6 |
| outline | 1.4:1 | die 1,711.20 x 1,220.94 um | first placement | 0f24dd6 |
| RTL coverage, all bench runs | at least 90% of lines and branches | 99.0% of lines, 98.7% of branches | signoff coverage | 31203ca |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90.0%, four survivors | signoff mutants | 31203ca |
| control outputs known after reset | none unknown | none unknown in 3,000 cycles | four-state check | bf466b1 |

The run records are in `runs/`, with a table of all runs in `runs/index.rst`.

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
lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check
(and its test on a broken floorplan), and `signoff run --early` on the placed database.
`.ci/run` installs what it can and calls it. The testbench alone runs with
`scripts/run_bench.sh`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review table, integration notes |
| `model/` | Python reference model, its tests and the generator of the bench's cases |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | scenario files written by the model, floorplan check input |
| `tests/unit/` | unit benches of the RTL |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |

`make place` builds the placed database in `build/flow/place/`, `make layout` the routed
database and GDS in `build/flow/final/`, `make views` the hand-off views in `build/views/`, and
`make signoff` the whole sign-off with the project's own checks. Each stage is redone only when
the content of its inputs changes.

## Open items

The items that are not met yet are listed in `signoff/pending`.
