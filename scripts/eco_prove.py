#!/usr/bin/env python3
# Proof of the registers that the ECO keeps without a sign-off proof
"""Prove that registers have the same next state in two synthesized netlists.

The ECO keeps the connections of the registers whose next state its SAT
sweep leaves undecided (the Chien lane value registers): their RTL is the
same in both releases, and synthesis only restructured their logic.
Sign-off's equiv, which compares the ECO's final netlist with the netlist of
the patched RTL, leaves the same registers undecided. This check proves each
one with a stronger engine (ABC's &cec, which sweeps the miter for internal
equivalences before SAT) on its own cone of a miter of the
two synthesized netlists, with the register and macro outputs and the ports
as shared free inputs. Every input pin of every listed register is proved;
one that differs, stays undecided or times out fails the check.

By default the registers are those that flow/eco_diff.py lists as kept on
random patterns in its summary.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import eco_diff  # noqa: E402


def stop(message):
    print(f"eco_prove: FAIL {message}")
    sys.exit(1)


def prove_output(aig, index, timeout):
    """Decide one output of the miter: 'equal', 'different' or 'undecided'."""
    script = f"read_aiger {aig}; strash; cone -O {index}; strash; &get; &cec -m"
    try:
        run = subprocess.run(["yosys-abc", "-q", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "undecided (time-out)"
    verdict = re.findall(r"Networks are (equivalent|NOT EQUIVALENT)", run.stdout)
    if run.returncode != 0 or len(verdict) != 1:
        return f"undecided (abc exit {run.returncode}, {len(verdict)} verdicts)"
    return "equal" if verdict[0] == "equivalent" else "different"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="synthesized netlist of the released RTL")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--summary", help="summary.json of flow/eco_diff.py, for the registers kept on patterns")
    parser.add_argument("--registers", nargs="+", default=[], help="registers to prove, in place of the summary's")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=1800, help="longest proof of one input pin, s")
    parser.add_argument("--out", required=True, help="folder for the miter and the table")
    args = parser.parse_args()

    registers = list(args.registers)
    if not registers:
        if not args.summary:
            stop("give --summary or --registers")
        try:
            with open(args.summary) as handle:
                registers = json.load(handle)["registers_kept_on_patterns"]
        except (OSError, KeyError, ValueError) as error:
            stop(f"cannot read the kept registers from {args.summary}: {error}")
    if not registers:
        stop("no register to prove")
    for path in (args.old, args.new, *args.liberty):
        if not os.path.isfile(path):
            stop(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    table, sources = {}, {}
    functions = eco_diff.read_functions(args.liberty)
    old = eco_diff.Netlist(eco_diff.read_netlist(args.old, args.liberty), table, functions, sources)
    new = eco_diff.Netlist(eco_diff.read_netlist(args.new, args.liberty), table, functions, sources)
    pairs = []
    for name in registers:
        if name not in old.cells or name not in new.cells:
            stop(f"register {name} is not in both netlists")
        for pin, _ in new.inputs(name):
            if pin in old.cells[name]["connections"]:
                pairs.append(((name, pin), (name, pin)))
    pairs.sort()

    # Build the miter once; its outputs follow the sorted pairs
    scratch = tempfile.mkdtemp(dir=args.out)
    eco_diff.prove_equal(old, new, set(pairs), args.liberty, scratch)
    order = {}
    with open(os.path.join(scratch, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[3].split("_")[1])] = int(fields[1])
    aig = os.path.join(scratch, "proved.aig")
    print(f"eco_prove: {len(pairs)} input pins of {len(registers)} registers, {args.jobs} proofs at a time")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda index: prove_output(aig, order[index], args.timeout), range(len(pairs))))
    failed = 0
    with open(os.path.join(args.out, "eco_prove.csv"), "w") as table_file:
        table_file.write("register,pin,verdict\n")
        for (key, _), verdict in zip(pairs, verdicts):
            table_file.write(f"{key[0]},{key[1]},{verdict}\n")
            if verdict != "equal":
                failed += 1
                print(f"eco_prove: FAIL {key[0]}/{key[1]} is {verdict}")
    print(f"eco_prove: {len(pairs) - failed} of {len(pairs)} input pins proved equal in {time.time() - start:.0f} s")
    if failed:
        stop(f"{failed} input pins not proved equal")
    print("eco_prove: PASS every listed register has the same next state in both netlists")


if __name__ == "__main__":
    main()
