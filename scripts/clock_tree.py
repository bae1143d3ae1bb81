#!/usr/bin/env python3
# Clock skew and insertion delay

import argparse
import csv
import os
import re
import sys

from tool_session import run_session

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "fast")
TYPICAL_SLEW_PS = 150.0

problems = []


def fail(message):
    problems.append(message)
    print(f"clock_tree: FAIL {message}")


def stop(message):
    print(f"clock_tree: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop(f"unparsed figure '{text}' in {where}")


def read_table(path, columns):
    if not os.path.isfile(path):
        stop(f"the measurement wrote no {path}")
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != columns:
        stop(f"{path} does not start with the header {','.join(columns)}")
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            stop(f"unparsed line {line} of {path}: {','.join(row)}")
    return [dict(zip(columns, row)) for row in rows[1:]]


def measure(arguments):
    # Clear the previous results, so that none is read twice
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("pins.csv", "clocks.csv", "measured", "clock_tree.csv", "clock_tree.txt", "branches.csv"):
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)

    environment = dict(os.environ)
    environment["CLOCK_TREE_DB"] = os.path.abspath(arguments.design)
    environment["CLOCK_TREE_OUT"] = os.path.abspath(arguments.out)
    environment["CLOCK_TREE_PARASITICS"] = arguments.parasitics
    environment["CLOCK_TREE_SPEF"] = " ".join(os.path.abspath(path) for path in arguments.spef or [])
    environment["CLOCK_TREE_EDIT"] = os.path.abspath(arguments.edit) if arguments.edit else ""
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [arguments.openroad, "-exit", "-no_init", os.path.join(ROOT, "scripts", "clock_tree.tcl")]
    log_path = os.path.join(arguments.out, "clock_tree.log")
    print(f"clock_tree: running {' '.join(command)}, log in {log_path}")

    try:
        with open(log_path, "w") as log:
            status, timed_out = run_session(command, environment, ROOT, log, timeout=arguments.timeout)
    except OSError as error:
        stop(f"cannot start {arguments.openroad}: {error}")
    if timed_out:
        stop(f"openroad ran over {arguments.timeout:.0f} s")
    if status != 0:
        stop(f"openroad ended with status {status}, see {log_path}")
    if not os.path.isfile(os.path.join(arguments.out, "measured")):
        stop("openroad ended before the measurement was complete")


def summarize(values):
    return min(values), max(values), sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description="Measure clock arrivals at the register and SRAM clock pins.")
    parser.add_argument("design", help="clock tree, routed or final database (.odb)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "clock_tree"), help="folder for the tables and the log")
    parser.add_argument("--spef", nargs="+", metavar="FILE",
                        help="parasitics to read: one file for both corners, or the slow and the fast one")
    parser.add_argument("--parasitics", choices=("auto", "extract", "placement"), default="auto",
                        help="without --spef: extract a routed design, estimate a placed one (default auto)")
    parser.add_argument("--edit", help="Tcl file sourced after the database is read, for the test cases")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"], help="clocks that must reach registers")
    parser.add_argument("--sram-clock", default="clk", help="clock of the SRAM clock pins")
    parser.add_argument("--srams", type=int, default=5, help="number of SRAM clock pins (default 5)")
    parser.add_argument("--lead-min", type=float, default=0.63, help="least SRAM lead on the register mean at the slow corner, ns")
    parser.add_argument("--lead-max", type=float, default=3.58, help="largest SRAM lead on the register mean at the slow corner, ns")
    parser.add_argument("--lead-window", metavar="FILE",
                        help="sram_window.txt of make sram-window; its slow-lead window replaces --lead-min and --lead-max")
    parser.add_argument("--max-skew", type=float, help="largest register skew of any clock and corner, ns")
    parser.add_argument("--max-latency", type=float, help="largest insertion delay at any clock pin, ns")
    parser.add_argument("--max-slew", type=float, help="largest slew at any clock pin at slow or fast, ps")
    parser.add_argument("--timeout", type=float, default=3600, help="longest run of openroad, s")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()

    # Check the inputs
    for path in [arguments.design] + (arguments.spef or []) + ([arguments.edit] if arguments.edit else []):
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    if arguments.spef and len(arguments.spef) > 2:
        stop("give one SPEF for both corners, or the slow and the fast one")

    measure(arguments)
    clocks = read_table(os.path.join(arguments.out, "clocks.csv"), ["clock", "period_ns", "propagated", "sources"])
    pins = read_table(os.path.join(arguments.out, "pins.csv"),
                      ["clock", "branch", "pin", "corner", "arrival_ns", "slew_ps", "net", "gate"])
    with open(os.path.join(arguments.out, "measured")) as marker:
        parasitics = marker.read().split()[-1]

    # Check that every clock is propagated
    propagated = {row["clock"]: row["propagated"] == "1" for row in clocks}
    for clock in arguments.clocks:
        if clock not in propagated:
            fail(f"the constraints define no clock {clock}")
        elif not propagated[clock]:
            fail(f"{clock} is not propagated")

    # Collect the arrivals by clock, branch and corner
    arrivals = {}
    slews = {}
    srams = {}
    gates = {}
    for index, row in enumerate(pins, start=2):
        where = f"line {index} of pins.csv"
        if row["branch"] not in ("registers", "sram"):
            stop(f"unknown branch '{row['branch']}' in {where}")
        if row["branch"] == "sram":
            srams.setdefault(row["pin"], []).append(row)
        if not row["clock"]:
            continue
        if row["corner"] not in CORNERS:
            stop(f"unknown corner '{row['corner']}' in {where}")
        key = (row["clock"], row["branch"], row["corner"])
        arrivals.setdefault(key, {})[row["pin"]] = number(row["arrival_ns"], where)
        if row["branch"] == "registers":
            if not row["gate"] or row["gate"].startswith("unknown"):
                stop(f"no branch found for {row['pin']} in {where}")
            gates.setdefault((row["clock"], row["gate"], row["corner"]), []).append(number(row["arrival_ns"], where))
        slews.setdefault(key, {})[row["pin"]] = number(row["slew_ps"], where)

    # Check the register branches
    for clock in arguments.clocks:
        for corner in CORNERS:
            found = arrivals.get((clock, "registers", corner), {})
            if not found:
                fail(f"no register clock pin has an arrival of {clock} at the {corner} corner")
            elif max(found.values()) <= 0.0:
                fail(f"every arrival of {clock} at the {corner} corner is 0, so the clock is not propagated")

    # Check the SRAM branch
    if len(srams) != arguments.srams:
        fail(f"{len(srams)} SRAM clock pins found, {arguments.srams} expected")
    for pin, rows in sorted(srams.items()):
        reached = {row["clock"] for row in rows if row["clock"]}
        if not reached:
            net = rows[0]["net"] or "no net"
            fail(f"no clock reaches {pin} ({net})")
        elif reached != {arguments.sram_clock}:
            fail(f"{pin} is reached by {', '.join(sorted(reached))}, not {arguments.sram_clock} alone")
        for corner in CORNERS:
            if reached and pin not in arrivals.get((arguments.sram_clock, "sram", corner), {}):
                fail(f"{pin} has no arrival of {arguments.sram_clock} at the {corner} corner")

    # Tabulate each clock, branch and corner
    means = {}
    summary = []
    for key in sorted(arrivals, key=lambda key: (key[0], key[1] != "registers", CORNERS.index(key[2]))):
        clock, branch, corner = key
        values = list(arrivals[key].values())
        low, high, mean = summarize(values)
        if branch == "registers":
            means[(clock, corner)] = mean
        leads = []
        if branch == "sram" and (clock, corner) in means:
            leads = [means[(clock, corner)] - value for value in values]
        summary.append({
            "clock": clock, "branch": branch, "corner": corner, "pins": len(values),
            "min_ns": low, "max_ns": high, "mean_ns": mean, "skew_ns": high - low,
            "lead_min_ns": min(leads) if leads else None, "lead_max_ns": max(leads) if leads else None,
            "worst_slew_ps": max(slews[key].values()), "worst_slew_pin": max(slews[key], key=slews[key].get),
        })

    header = (f"{'clock':<8} {'branch':<10} {'corner':<6} {'pins':>5} {'min ns':>7} {'max ns':>7} {'mean ns':>8} "
              f"{'skew ns':>8} {'lead ns':>13} {'slew ps':>8}")
    lines = [f"Clock arrivals of {arguments.design}, {parasitics} parasitics, midway between early and late", "", header]
    for row in summary:
        lead = "" if row["lead_min_ns"] is None else f"{row['lead_min_ns']:.3f}-{row['lead_max_ns']:.3f}"
        lines.append(f"{row['clock']:<8} {row['branch']:<10} {row['corner']:<6} {row['pins']:>5} {row['min_ns']:>7.3f} "
                     f"{row['max_ns']:>7.3f} {row['mean_ns']:>8.3f} {row['skew_ns']:>8.3f} {lead:>13} "
                     f"{row['worst_slew_ps']:>8.1f}")
    lines += ["", f"{'SRAM clock pin':<56} {'corner':<6} {'arrival ns':>10} {'lead ns':>8} {'slew ps':>8}"]
    for pin in sorted(srams):
        for corner in CORNERS:
            key = (arguments.sram_clock, "sram", corner)
            if pin not in arrivals.get(key, {}):
                lines.append(f"{pin:<56} {corner:<6} {'none':>10}")
                continue
            arrival = arrivals[key][pin]
            lead = means[(arguments.sram_clock, corner)] - arrival if (arguments.sram_clock, corner) in means else None
            lead_text = "" if lead is None else f"{lead:.3f}"
            lines.append(f"{pin:<56} {corner:<6} {arrival:>10.3f} {lead_text:>8} {slews[key][pin]:>8.1f}")
    # Tabulate the register branches: each clock gate's sinks and the ungated registers
    branch_rows = []
    for (clock, gate, corner), values in gates.items():
        low, high, mean = summarize(values)
        branch_rows.append({"clock": clock, "gate": gate, "corner": corner, "pins": len(values),
                            "min_ns": low, "max_ns": high, "mean_ns": mean})
    branch_rows.sort(key=lambda row: (row["clock"], CORNERS.index(row["corner"]), row["mean_ns"]))
    lines += ["", f"{'clock':<8} {'branch':<44} {'corner':<6} {'pins':>5} {'min ns':>7} {'max ns':>7} {'mean ns':>8}"]
    for row in branch_rows:
        if row["corner"] != "slow":
            continue
        lines.append(f"{row['clock']:<8} {row['gate']:<44} {row['corner']:<6} {row['pins']:>5} {row['min_ns']:>7.3f} "
                     f"{row['max_ns']:>7.3f} {row['mean_ns']:>8.3f}")
    with open(os.path.join(arguments.out, "branches.csv"), "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=["clock", "gate", "corner", "pins", "min_ns", "max_ns", "mean_ns"])
        writer.writeheader()
        for row in branch_rows:
            writer.writerow({name: (f"{value:.4f}" if isinstance(value, float) else value) for name, value in row.items()})

    worst = max(summary, key=lambda row: row["worst_slew_ps"]) if summary else None
    if worst:
        lines += ["", f"Worst clock-pin slew {worst['worst_slew_ps']:.1f} ps at {worst['worst_slew_pin']} "
                      f"({worst['clock']}, {worst['corner']} corner)"]

    text = "\n".join(lines) + "\n"
    print()
    print(text)
    with open(os.path.join(arguments.out, "clock_tree.txt"), "w") as table:
        table.write(text)
    columns = ["clock", "branch", "corner", "pins", "min_ns", "max_ns", "mean_ns", "skew_ns",
               "lead_min_ns", "lead_max_ns", "worst_slew_ps", "worst_slew_pin"]
    with open(os.path.join(arguments.out, "clock_tree.csv"), "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=columns)
        writer.writeheader()
        for row in summary:
            writer.writerow({name: (f"{value:.4f}" if isinstance(value, float) else value) for name, value in row.items()})
    print(f"clock_tree: tables written to {arguments.out}/clock_tree.txt and clock_tree.csv")

    # Judge the limits
    low = arguments.lead_min
    high = arguments.lead_max
    if arguments.lead_window:
        if not os.path.isfile(arguments.lead_window):
            stop(f"cannot read {arguments.lead_window}")
        with open(arguments.lead_window) as window:
            match = re.search(r"^Window slow lead, both corners: (-?[0-9.]+) to (-?[0-9.]+) ns$", window.read(), re.M)
        if match is None:
            stop(f"no slow-lead window in {arguments.lead_window}")
        low, high = float(match.group(1)), float(match.group(2))
        print(f"clock_tree: SRAM lead window {low:.3f} to {high:.3f} ns from {arguments.lead_window}")
    key = (arguments.sram_clock, "sram", "slow")
    if (arguments.sram_clock, "slow") in means:
        for pin, arrival in sorted(arrivals.get(key, {}).items()):
            lead = means[(arguments.sram_clock, "slow")] - arrival
            if not low <= lead <= high:
                fail(f"{pin} leads the register mean by {lead:.3f} ns at the slow corner, "
                     f"outside {low:.2f} to {high:.2f} ns")
        print(f"clock_tree: SRAM lead at the slow corner judged against {low:.2f} to {high:.2f} ns")
    for row in summary:
        label = f"{row['clock']} {row['branch']} at the {row['corner']} corner"
        if arguments.max_skew is not None and row["branch"] == "registers" and row["skew_ns"] > arguments.max_skew:
            fail(f"{label}: skew {row['skew_ns']:.3f} ns over the limit of {arguments.max_skew:.3f} ns")
        if arguments.max_latency is not None and row["max_ns"] > arguments.max_latency:
            fail(f"{label}: insertion delay {row['max_ns']:.3f} ns over the limit of {arguments.max_latency:.3f} ns")
        if arguments.max_slew is not None and row["worst_slew_ps"] > arguments.max_slew:
            fail(f"{label}: slew {row['worst_slew_ps']:.1f} ps at {row['worst_slew_pin']} "
                 f"over the limit of {arguments.max_slew:.1f} ps")
    # The slew limit of the specification holds at the typical corner, which
    # this session does not load, so it is only shown beside the figures.
    print(f"clock_tree: note the {TYPICAL_SLEW_PS:.0f} ps clock-pin slew limit holds at the typical corner; "
          "slow and fast slews are reported only")
    if arguments.max_skew is None:
        print("clock_tree: note no skew limit given, skew reported only")

    if problems:
        print(f"clock_tree: FAILED, {len(problems)} problems")
        sys.exit(1)
    print("clock_tree: PASS")


main()
