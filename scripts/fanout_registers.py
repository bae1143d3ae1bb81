#!/usr/bin/env python3
# Register fanout and duplication

import argparse
import os
import sys

from tool_session import run_session

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUTS = ("netlist_registers.csv", "fanout_bits.csv", "fanout_registers.csv", "fanout_registers.txt")


def stop(message):
    print(f"fanout_registers: FAIL {message}")
    sys.exit(1)


def run_stage(stage, arguments, log):
    environment = dict(os.environ)
    environment.update({
        "FANOUT_REGISTERS_STAGE": stage,
        "FANOUT_REGISTERS_NETLIST": os.path.abspath(arguments.netlist),
        "FANOUT_REGISTERS_DB": os.path.abspath(arguments.design),
        "FANOUT_REGISTERS_OUT": os.path.abspath(arguments.out),
        "FANOUT_REGISTERS_LIMIT": str(arguments.limit),
    })
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [arguments.openroad, "-threads", "4", "-exit", "-no_init",
               os.path.join(ROOT, "scripts", "fanout_registers.tcl")]
    print(f"fanout_registers: {stage} stage, running {' '.join(command)}")
    try:
        status, timed_out = run_session(command, environment, ROOT, log, timeout=arguments.timeout)
    except OSError as error:
        stop(f"cannot start {arguments.openroad}: {error}")
    if timed_out:
        stop(f"the {stage} stage ran over {arguments.timeout:.0f} s")
    if status != 0:
        stop(f"the {stage} stage ended with status {status}, log in {log.name}")


def main():
    parser = argparse.ArgumentParser(description="Fanout of the registers before and after placement")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("design", help="placed database")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--limit", type=int, default=20, help="fanout above which a register is listed")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each stage")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.design):
        if not os.path.isfile(path):
            stop(f"cannot read {path}")

    # Clear the previous results, so that none is read twice
    os.makedirs(arguments.out, exist_ok=True)
    for name in OUTPUTS:
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)

    with open(os.path.join(arguments.out, "fanout_registers.log"), "w") as log:
        run_stage("netlist", arguments, log)
        run_stage("placed", arguments, log)

    # Check the table
    table = os.path.join(arguments.out, "fanout_registers.csv")
    if not os.path.isfile(table):
        stop(f"the measurement wrote no {table}")
    with open(table) as source:
        rows = source.read().splitlines()[1:]
    if not rows:
        stop(f"{table} lists no register")
    print(f"fanout_registers: PASS {len(rows)} rows in {table}")


if __name__ == "__main__":
    main()
