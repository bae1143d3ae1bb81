#!/usr/bin/env python3
# Timing model against the routed block

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "kourou_rsd"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
GROUPS = ("input stream", "output stream", "register port", "scan", "resets", "other")
CHECKS = ("setup", "hold")


def stop(message):
    print(f"check_model: FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    with open(path) as source:
        return source.read()


def ports_of(netlist):
    # Take the port bits from the module header of the netlist
    text = read(netlist)
    module = re.search(rf"^module {TOP}\s*\((.*?)\);(.*?)^\s*(wire|assign|sg13g2_|RM_IHPSG13_)", text, re.M | re.S)
    if not module:
        stop(f"no module {TOP} header in {netlist}")
    ports = []
    for direction, first, last, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(2), re.M):
        ports.append((direction, name, None if first == "" else (int(first), int(last))))
    listed = re.findall(r"\w+", module.group(1))
    if sorted(listed) != sorted(name for _, name, _ in ports):
        stop(f"the port list of {TOP} in {netlist} does not match its declarations")
    return ports


def bits(name, width):
    if width is None:
        return [name]
    first, last = width
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def group_of(name):
    if name in ("clk", "reg_clk"):
        return None
    if name in ("rst_n", "reg_rst_n"):
        return "resets"
    if name.startswith("scan_"):
        return "scan"
    if name.startswith("m_axis_") or name == "s_axis_tready":
        return "output stream"
    if name.startswith("s_axis_"):
        return "input stream"
    if name.startswith("reg_"):
        return "register port"
    return "other"


def row_label(group, direction):
    return f"{group} {'in' if direction == 'input' else 'out'}"


def write_wrapper(ports, path):
    # Instance the model cell with every port straight through
    lines = [f"module {TOP}_wrapper ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines += [f"  {TOP} u_block (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))


def read_constraints(sdc_text):
    # Find the ports held by case analysis, those taken off hold and those bounded apart from any clock
    statements = re.sub(r"\\\n\s*", " ", sdc_text).splitlines()
    held = {}
    no_hold = set()
    bounded = set()
    for statement in statements:
        names = [name.replace("\\[", "[").replace("\\]", "]") for name in re.findall(r"get_ports \{([^}]*)\}", statement)]
        if statement.startswith("set_case_analysis"):
            held.update((name, statement.split()[1]) for name in names)
        elif statement.startswith("set_false_path") and " -hold" in statement and " -from " in statement and " -to " not in statement:
            no_hold.update(names)
        elif statement.startswith("set_max_delay") and " -ignore_clock_latency" in statement and " -from " in statement:
            bounded.update(names)
    return {"held": held, "no_hold": no_hold, "bounded": bounded}


# Port groups that flat timing and the model can't be compared on
# Each entry holds the premise, tested on the mode's constraints, and the
# reason printed with it. A premise that no longer holds makes the group
# compared again.
UNCOMPARED = [
    ("resets", "func",
     lambda ports, sdc: set(ports) <= sdc["bounded"],
     "flat timing bounds rst_n and reg_rst_n by set_max_delay -ignore_clock_latency, which an arc to a clock pin can't hold"),
    ("scan", "func",
     lambda ports, sdc: sdc["held"].get("scan_en") == "0",
     "func holds scan_en at 0, so the scan ports carry no scan data, and flat timing bounds scan_in[0] by the "
     "clk to reg_clk set_max_delay -ignore_clock_latency, which an arc to a clock pin can't hold"),
]

# Checks that a corner's model does not serve
# An output's arc holds one delay. The slow model's output arcs take the late
# delays, for setup, and the fast model's take the early ones, for hold. The
# inputs' check arcs carry both sides and are judged at both corners.
UNSERVED = {
    ("output", "slow", "hold"): "the slow model's output arcs hold the late delays and serve setup",
    ("output", "fast", "setup"): "the fast model's output arcs hold the early delays and serve hold",
}


def run_session(command, environment, log, label):
    # The flat side needs OpenROAD for the database, the model side only OpenSTA
    print(f"check_model: {label}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        done = subprocess.run([*command, "-no_init", "-exit", os.path.join(ROOT, "scripts", "check_model.tcl")],
                              env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    seconds = time.time() - start
    for line in read(log).splitlines():
        if line.startswith("check_model: FAIL"):
            print(line)
    if done.returncode:
        stop(f"{label} ended with code {done.returncode}; see {log}")
    print(f"check_model: {label} took {seconds:.0f} s", flush=True)
    return seconds


def read_slacks(path, corners):
    slacks = {}
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != ["group", "corner", "check", "slack", "paths"]:
        stop(f"{path} has no table header")
    for row in rows[1:]:
        if len(row) != 5 or row[1] not in corners or row[2] not in CHECKS:
            stop(f"unparsed line in {path}: {','.join(row)}")
        group, corner, check, slack, _ = row
        try:
            slacks[(group, corner, check)] = None if slack == "" else float(slack)
        except ValueError:
            stop(f"unparsed slack in {path}: {','.join(row)}")
    return slacks


def read_port_slacks(path, corners):
    slacks = {}
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != ["port", "corner", "check", "slack"]:
        stop(f"{path} has no table header")
    for row in rows[1:]:
        if len(row) != 4 or row[1] not in corners or row[2] not in CHECKS:
            stop(f"unparsed line in {path}: {','.join(row)}")
        port, corner, check, slack = row
        try:
            slacks[(port, corner, check)] = None if slack == "" else float(slack)
        except ValueError:
            stop(f"unparsed slack in {path}: {','.join(row)}")
    return slacks


def arcs_of(library):
    # List each pin's arcs as (related pin, timing type)
    text = read(library)
    found = {}
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        found[pin.group(1)] = set(re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', pin.group(2)))
    return found


def check_arcs(library, ports, unread, problems):
    # Require the arcs that both modes time at the top level
    arcs = arcs_of(library)
    clocks = {"clk", "reg_clk"}
    counts = {}
    for direction, name, width in ports:
        for bit in bits(name, width):
            if bit in clocks or bit in unread:
                continue
            kinds = {kind for related, kind in arcs.get(bit, set()) if related in clocks}
            if direction == "output":
                wanted = {"rising_edge"}
            elif bit in ("rst_n", "reg_rst_n"):
                wanted = {"setup_rising"}
            else:
                wanted = {"setup_rising", "hold_rising"}
            missing = wanted - kinds
            if missing:
                problems.append(f"{os.path.basename(library)}: {bit} has no {' or '.join(sorted(missing))} arc to clk or reg_clk")
            group = "scan" if bit.startswith("scan_") else "functional"
            counts[group] = counts.get(group, 0) + 1
    for bit in unread:
        if arcs.get(bit):
            problems.append(f"{os.path.basename(library)}: unread input {bit} has arcs")
    print(f"check_model: {os.path.basename(library)}: arcs checked on {counts.get('functional', 0)} functional "
          f"and {counts.get('scan', 0)} scan pins")


def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty models with flat timing of the routed block")
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
    parser.add_argument("--design", default="build/flow/final/kourou_rsd.odb", help="routed database")
    parser.add_argument("--out", default="build/check_model", help="folder for the sessions and the table")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--unread", nargs="*", default=[], help="input ports that reach no cell, such as reg_wdata[31:16]")
    parser.add_argument("--edit", nargs=2, metavar=("CORNER", "SCRIPT"), help="run SCRIPT IN OUT on a copy of the corner's model")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in os.listdir(arguments.out):
        path = os.path.join(arguments.out, name)
        shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)

    # Collect the views
    netlist = os.path.join(arguments.views, f"{TOP}.v")
    libraries = {corner: os.path.join(arguments.views, f"{TOP}_{name}.lib") for corner, name in CORNERS.items()}
    spefs = {corner: os.path.join(arguments.views, f"{TOP}_{name}.spef") for corner, name in CORNERS.items()}
    for path in [netlist, arguments.design, *libraries.values(), *spefs.values()]:
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    if arguments.edit:
        corner, script = arguments.edit
        if corner not in CORNERS or not os.path.isfile(script):
            stop(f"--edit needs a corner of {' '.join(CORNERS)} and a script")
        edited = os.path.join(arguments.out, f"{TOP}_{CORNERS[corner]}.edited.lib")
        print(f"check_model: editing a copy of {libraries[corner]} with {script}")
        done = subprocess.run([sys.executable, script, libraries[corner], edited], capture_output=True, text=True)
        print(done.stdout, end="")
        if done.returncode or not os.path.isfile(edited):
            stop(f"{script} failed: {done.stderr.strip()}")
        libraries[corner] = edited

    # Check the arcs of each model
    ports = ports_of(netlist)
    unread = set()
    for name in arguments.unread:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        unread.update(bits(match.group(1), (int(match.group(2)), int(match.group(3)))) if match else [name])
    problems = []
    for corner in CORNERS:
        check_arcs(libraries[corner], ports, unread, problems)

    # Write the wrapper and the port groups, inputs and outputs apart
    # A group's worst slack over both directions would hide the other one.
    wrapper = os.path.join(arguments.out, f"{TOP}_wrapper.v")
    write_wrapper(ports, wrapper)
    members = {}
    for direction, name, width in ports:
        group = group_of(name)
        if group:
            members.setdefault((group, direction), []).extend(bits(name, width))
    rows = [(group, direction) for group in GROUPS for direction in ("input", "output") if (group, direction) in members]
    groups_file = os.path.join(arguments.out, "groups.tcl")
    with open(groups_file, "w") as target:
        for group, direction in rows:
            target.write(f"{{{row_label(group, direction)}}} {{{' '.join(members[(group, direction)])}}}\n")

    # Time each mode flat, then each corner's model
    results = {}
    port_slacks = {}
    seconds = {}
    constraints = {}
    for mode in arguments.modes:
        sdc = os.path.join(arguments.views, f"{TOP}_{mode}.sdc")
        constraints[mode] = read_constraints(read(sdc))
        folder = os.path.join(arguments.out, mode)
        os.makedirs(folder)
        base = dict(os.environ, CHECK_MODEL_MODE=mode, CHECK_MODEL_SDC=os.path.abspath(sdc),
                    CHECK_MODEL_GROUPS=os.path.abspath(groups_file))
        flat = dict(base, CHECK_MODEL_SIDE="flat", CHECK_MODEL_DB=os.path.abspath(arguments.design),
                    CHECK_MODEL_OUT=os.path.abspath(folder),
                    CHECK_MODEL_SPEF=" ".join(os.path.abspath(spefs[corner]) for corner in ("slow", "fast")))
        seconds[(mode, "flat")] = run_session([arguments.openroad, "-threads", "4"], flat, os.path.join(folder, "flat.log"), f"flat timing in {mode}")
        flat_slacks = read_slacks(os.path.join(folder, "flat.csv"), CORNERS)
        flat_ports = read_port_slacks(os.path.join(folder, "flat_ports.csv"), CORNERS)
        for corner in CORNERS:
            corner_folder = os.path.join(folder, corner)
            os.makedirs(corner_folder)
            model = dict(base, CHECK_MODEL_SIDE="model", CHECK_MODEL_CORNER=corner,
                         CHECK_MODEL_LIB=os.path.abspath(libraries[corner]), CHECK_MODEL_WRAPPER=os.path.abspath(wrapper),
                         CHECK_MODEL_REFERENCES=os.path.abspath(os.path.join(folder, "references.tcl")),
                         CHECK_MODEL_OUT=os.path.abspath(corner_folder))
            seconds[(mode, corner)] = run_session([arguments.sta, "-threads", "4"], model, os.path.join(corner_folder, "model.log"),
                                                  f"model timing in {mode} at the {corner} corner")
            model_slacks = read_slacks(os.path.join(corner_folder, "model.csv"), [corner])
            model_ports = read_port_slacks(os.path.join(corner_folder, "model_ports.csv"), [corner])
            for group, direction in rows:
                label = row_label(group, direction)
                for check in CHECKS:
                    results[(label, corner, mode, check)] = (flat_slacks.get((label, corner, check)),
                                                             model_slacks.get((label, corner, check)))
                    for port in members[(group, direction)]:
                        port_slacks[(port, corner, mode, check)] = (flat_ports.get((port, corner, check)),
                                                                    model_ports.get((port, corner, check)))

    # Compare and tabulate
    tolerance = arguments.tolerance_ps
    lines = [f"Worst slack per port group, flat against model, in ns; differences (model less flat) in ps; tolerance {tolerance:.0f} ps",
             "The port column gives the largest difference of any one port in the group; figures in brackets are not judged.",
             "",
             f"{'group':<22} {'corner':<6} {'mode':<6} {'setup flat':>10} {'model':>8} {'diff':>6} {'port':>6}   "
             f"{'hold flat':>9} {'model':>8} {'diff':>6} {'port':>6}"]
    status = {}
    for group, direction in rows:
        label = row_label(group, direction)
        names = members[(group, direction)]
        for corner in CORNERS:
            for mode in arguments.modes:
                reasons = [reason for where, when, premise, reason in UNCOMPARED
                           if where == group and when == mode and premise(names, constraints[mode])]
                if reasons:
                    lines.append(f"{label:<22} {corner:<6} {mode:<6} not compared")
                    status.setdefault((group, mode), reasons[0])
                    continue
                held = constraints[mode]["held"]
                cells = []
                for check in CHECKS:
                    flat, model = results[(label, corner, mode, check)]
                    excused = set(names) <= (set(held) | constraints[mode]["no_hold"] if check == "hold" else set(held))
                    where = f"{label} {corner} {mode} {check}"
                    if flat is None and model is None:
                        cells += ["none", "none", "held" if excused else "NONE", ""]
                        if excused:
                            status.setdefault((group, mode), "every port is held by case analysis or taken off hold, so no path is timed")
                        else:
                            problems.append(f"{where}: no path, flat or model")
                        continue
                    if flat is None or model is None:
                        cells += ["none" if flat is None else f"{flat:.3f}", "none" if model is None else f"{model:.3f}", "ONE", ""]
                        problems.append(f"{where}: a path {'in the model only' if flat is None else 'flat only'}")
                        continue
                    judged = (direction, corner, check) not in UNSERVED
                    status[(group, mode)] = "compared"
                    difference = (model - flat) * 1000.0
                    if judged and abs(difference) > tolerance:
                        problems.append(f"{where}: model slack {model:.3f} ns differs from flat {flat:.3f} ns by {difference:+.0f} ps")
                    worst = None
                    for port in names:
                        port_flat, port_model = port_slacks[(port, corner, mode, check)]
                        if port_flat is None and port_model is None:
                            continue
                        if port_flat is None or port_model is None:
                            problems.append(f"{where}: {port} has a path {'in the model only' if port_flat is None else 'flat only'}")
                            continue
                        port_difference = (port_model - port_flat) * 1000.0
                        if worst is None or abs(port_difference) > abs(worst[1]):
                            worst = (port, port_difference)
                    if judged and worst and abs(worst[1]) > tolerance:
                        problems.append(f"{where}: {worst[0]} differs by {worst[1]:+.0f} ps")
                    shown = [f"{difference:+.0f}", "" if worst is None else f"{worst[1]:+.0f}"]
                    if not judged:
                        shown = [f"({value})" if value else "" for value in shown]
                    cells += [f"{flat:.3f}", f"{model:.3f}", *shown]
                lines.append(f"{label:<22} {corner:<6} {mode:<6} {cells[0]:>10} {cells[1]:>8} {cells[2]:>6} {cells[3]:>6}   "
                             f"{cells[4]:>9} {cells[5]:>8} {cells[6]:>6} {cells[7]:>6}")
    lines.append("")
    for (direction, corner, check), reason in UNSERVED.items():
        lines.append(f"Not judged: {check} of the {direction}s at the {corner} corner, because {reason}.")
    for (group, mode), reason in status.items():
        if reason != "compared" and any(status.get((group, other)) == "compared" for other in arguments.modes):
            lines.append(f"Not compared: {group} in {mode}, because {reason}.")
    for group in GROUPS:
        modes = [mode for mode in arguments.modes if (group, mode) in status]
        if modes and not any(status[(group, mode)] == "compared" for mode in modes):
            lines.append(f"Not compared in any mode: {group}. " + " ".join(
                f"In {mode}, {status[(group, mode)]}." for mode in modes))
    lines.append("Run times: " + ", ".join(f"{mode} {side} {value:.0f} s" for (mode, side), value in seconds.items()))
    with open(os.path.join(arguments.out, "check_model.txt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"check_model: FAIL {problem}")
    if problems:
        print(f"check_model: FAIL {len(problems)} comparisons out of tolerance or without a path")
        sys.exit(1)
    print(f"check_model: PASS every port group and port compared is within {tolerance:.0f} ps")

main()
