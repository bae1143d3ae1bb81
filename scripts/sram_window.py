#!/usr/bin/env python3
# SRAM clock lead window

import argparse
import math
import csv
import os
import re
import sys

from tool_session import run_session

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PERIOD = float(os.environ.get("CLK_PERIOD_NS", "8.695"))
SETUP_UNCERTAINTY = float(os.environ.get("CLK_SETUP_NS", "0.261"))
HOLD_UNCERTAINTY = 0.05
CORNERS = ("slow", "fast")
STDCELL = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
PATH_COLUMNS = ["macro", "master", "corner", "check", "start", "start_cell", "end", "edge", "launch_ns",
                "first_stage_ns", "data_ns", "target_ns", "required_ns", "margin_ns", "slack_ns",
                "clock_slew_ns", "data_slew_ns", "cells"]
LEAD_COLUMNS = ["macro", "corner", "register_mean_ns", "sram_clock_ns", "lead_ns"]
CHECKS = {
    "input_setup": ("setup", "upper"),
    "input_hold": ("hold", "lower"),
    "read_setup": ("setup", "lower"),
    "read_hold": ("hold", "upper"),
}
# STA and this script interpolate the same tables, so they must agree closely
LOOKUP_TOLERANCE = 0.002


def stop(message):
    print(f"sram_window: FAIL {message}")
    sys.exit(1)


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def parse_liberty(text, where):
    # Close simple attributes that end at the line, as the SRAM views write them
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$", r"\1 ;", text, flags=re.M)
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            stop(f"{where} ends inside a group")
        position += 1
        return stream[position - 1]

    def group_body(group):
        while True:
            token = take()
            if token == "}":
                return group
            if token == ";":
                continue
            following = take()
            if following == ":":
                value = []
                while True:
                    part = take()
                    if part in (";", "}"):
                        break
                    value.append(part)
                group.attributes[token] = " ".join(value).strip('"')
                if part == "}":
                    return group
            elif following == "(":
                arguments = []
                while True:
                    part = take()
                    if part == ")":
                        break
                    if part != ",":
                        arguments.append(part.strip('"'))
                after = take()
                if after == "{":
                    group.groups.append(group_body(Group(token, " ".join(arguments))))
                else:
                    group.attributes[token] = arguments
                    if after != ";":
                        position -= 1
            else:
                stop(f"unparsed Liberty text near '{token} {following}' in {where}")

    if take() != "library" or take() != "(":
        stop(f"{where} is not a Liberty library")
    name = []
    while (token := take()) != ")":
        name.append(token)
    if take() != "{":
        stop(f"{where} has no library group")
    return group_body(Group("library", " ".join(name)))


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(text).replace('"', "").strip()) if value]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.name)
        variables = []
        if template is not None:
            variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
        axes = []
        for index in (1, 2):
            values = group.attributes.get(f"index_{index}")
            if values is None and template is not None:
                values = template.attributes.get(f"index_{index}")
            if values is not None:
                axes.append(numbers(values))
        values = numbers(group.attributes.get("values", []))
        size = 1
        for axis in axes:
            size *= len(axis)
        if not axes or len(values) != size:
            stop(f"malformed table {group.kind}({group.name}) in {where}")
        self.variables = [variable for variable in variables[:len(axes)]]
        self.axes = axes
        self.values = values

    def lookup(self, **points):
        coordinates = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in points:
                raise KeyError(variable)
            coordinates.append(points[variable])
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        rows, columns = self.axes
        lower, upper, weight = bracket(rows, coordinates[0])
        width = len(columns)
        first = interpolate(columns, self.values[lower * width:(lower + 1) * width], coordinates[1])
        second = interpolate(columns, self.values[upper * width:(upper + 1) * width], coordinates[1])
        return first + weight * (second - first)


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def interpolate(axis, values, value):
    lower, upper, weight = bracket(axis, value)
    return values[lower] + weight * (values[upper] - values[lower])


class Library:
    def __init__(self, path, cells):
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
        with open(path) as source:
            text = source.read()
        header_end = text.find("cell (") if "cell (" in text else text.find("cell(")
        header = text[:header_end] + "}"
        self.path = path
        self.library = parse_liberty(header, path)
        self.templates = {group.name: group for group in self.library.groups if group.kind == "lu_table_template"}
        self.cells = {}
        for cell in cells:
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
            if not match:
                stop(f"{path} has no cell {cell}")
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[match.start():index + 1]
            self.cells[cell] = parse_liberty("library (x) {" + body + "}", path).find("cell")[0]

    def timings(self, cell, pin):
        found = []

        def walk(group, inside):
            for child in group.groups:
                if child.kind in ("pin", "bus"):
                    walk(child, inside or child.name.split("[")[0] == pin)
                elif child.kind == "timing" and inside:
                    found.append(child)

        walk(self.cells[cell], False)
        return found

    def table(self, cell, pin, timing_type, related, edge, kind):
        where = f"{cell}/{pin} in {os.path.basename(self.path)}"
        for timing in self.timings(cell, pin):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if timing.attributes.get("related_pin") != related:
                continue
            name = f"{edge}_{kind}"
            groups = [group for group in timing.groups if group.kind == name]
            if groups:
                return Table(groups[0], self.templates, where)
        stop(f"no {timing_type} {edge} {kind} table of {pin} against {related} for {where}")


def constraint(library, cell, pin, related, check, edge, clock_slew, data_slew):
    table = library.table(cell, pin, f"{check}_rising", related, "rise" if edge == "^" else "fall", "constraint")
    return table.lookup(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)


# Measurement

def measure(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("paths.csv", "leads.csv", "measured"):
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ)
    environment["SRAM_WINDOW_DB"] = os.path.abspath(arguments.design)
    environment["SRAM_WINDOW_OUT"] = os.path.abspath(arguments.out)
    environment["SRAM_WINDOW_SPEF"] = " ".join(os.path.abspath(path) for path in arguments.spef or [])
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [arguments.openroad, "-threads", "4", "-exit", "-no_init", os.path.join(ROOT, "scripts", "sram_window.tcl")]
    log_path = os.path.join(arguments.out, "sram_window.log")
    print(f"sram_window: running {' '.join(command)}, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            status, timed_out = run_session(command, environment, ROOT, log, echo="sram_window:",
                                            timeout=arguments.timeout)
    except OSError as error:
        stop(f"cannot start {arguments.openroad}: {error}")
    if timed_out:
        stop(f"openroad ran over {arguments.timeout:.0f} s")
    if status != 0:
        stop(f"openroad ended with status {status}, see {log_path}")
    if not os.path.isfile(os.path.join(arguments.out, "measured")):
        stop("openroad ended before the measurement was complete")


def read_table(path, columns):
    if not os.path.isfile(path):
        stop(f"the measurement wrote no {path}")
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != columns:
        stop(f"{path} does not start with the header {','.join(columns)}")
    table = []
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            stop(f"unparsed line {line} of {path}")
        entry = dict(zip(columns, row))
        for name in columns:
            if name.endswith("_ns"):
                try:
                    entry[name] = float(entry[name])
                except ValueError:
                    stop(f"unparsed figure '{entry[name]}' on line {line} of {path}")
        table.append(entry)
    return table


# Bounds

def bound(row, library, lead):
    """Return the Liberty constraint, the clock term and the bound on the lead for one path."""
    check, side = CHECKS[row["check"]]
    if row["check"].startswith("input"):
        cell, pin, related = row["master"], row["end"].rsplit("/", 1)[1].split("[")[0], "A_CLK"
    else:
        cell, pin, related = row["master"], row["end"].rsplit("/", 1)[1], "CLK"
    figure = constraint(library, cell, pin, related, check, row["edge"], row["clock_slew_ns"], row["data_slew_ns"])
    if abs(figure - row["margin_ns"]) > LOOKUP_TOLERANCE:
        stop(f"{row['end']} at the {row['corner']} corner: Liberty {check} {figure:.4f} ns, "
             f"timing session {row['margin_ns']:.4f} ns")

    # Back out the clock reconvergence credit from the session's required time
    if check == "setup":
        credit = row["required_ns"] - PERIOD - row["target_ns"] + SETUP_UNCERTAINTY + row["margin_ns"]
    else:
        credit = row["target_ns"] + HOLD_UNCERTAINTY + row["margin_ns"] - row["required_ns"]
    skew = row["target_ns"] - row["launch_ns"]
    data = row["data_ns"]
    if row["check"] == "input_setup":
        clock_term = -skew - lead - credit
        limit = PERIOD - SETUP_UNCERTAINTY - figure - data - clock_term
    elif row["check"] == "input_hold":
        clock_term = skew + lead - credit
        limit = figure + HOLD_UNCERTAINTY + clock_term - data
    elif row["check"] == "read_setup":
        clock_term = -skew + lead - credit
        limit = data + figure + SETUP_UNCERTAINTY - PERIOD + clock_term
    else:
        clock_term = skew - lead - credit
        limit = data - figure - HOLD_UNCERTAINTY - clock_term
    return figure, clock_term, limit, side


def main():
    parser = argparse.ArgumentParser(description="Derive the allowed SRAM clock lead from Liberty and the layout's paths.")
    parser.add_argument("design", help="routed or final database (.odb)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sram_window"), help="folder for the tables and the log")
    parser.add_argument("--spef", nargs="+", metavar="FILE", help="parasitics: one file for both corners, or the slow and the fast one")
    parser.add_argument("--liberty", nargs="+", default=[], metavar="FILE",
                        help="Liberty file to use in place of the kit's file of the same name")
    parser.add_argument("--paths", help="folder with paths.csv and leads.csv of an earlier run, instead of running openroad")
    parser.add_argument("--margin", type=float, default=0.35,
                        help="target distance above the low bound, for repair moving the routed lead and for clock slew, ns")
    parser.add_argument("--timeout", type=float, default=1800, help="longest run of openroad, s")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()

    for path in [arguments.design] + (arguments.spef or []) + arguments.liberty:
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    if arguments.spef and len(arguments.spef) > 2:
        stop("give one SPEF for both corners, or the slow and the fast one")

    # Measure the paths
    if arguments.paths:
        source = arguments.paths
        print(f"sram_window: reading the paths of {source}")
    else:
        measure(arguments)
        source = arguments.out
    paths = read_table(os.path.join(source, "paths.csv"), PATH_COLUMNS)
    leads = {(row["macro"], row["corner"]): row for row in read_table(os.path.join(source, "leads.csv"), LEAD_COLUMNS)}
    macros = sorted({macro for macro, corner in leads})
    if not macros:
        stop("the measurement found no SRAM")
    for macro in macros:
        for corner in CORNERS:
            if (macro, corner) not in leads:
                stop(f"no lead of {macro} at the {corner} corner")
            for check in CHECKS:
                if not any(row["macro"] == macro and row["corner"] == corner and row["check"] == check for row in paths):
                    stop(f"no {check} path of {macro} at the {corner} corner")

    # Read the Liberty files
    replacements = {os.path.basename(path): path for path in arguments.liberty}
    libraries = {}
    for corner in CORNERS:
        cells = sorted({row["master"] for row in paths if row["corner"] == corner and not row["master"].startswith("RM_")})
        name = STDCELL[corner]
        path = replacements.get(name, os.path.join(KIT, "sg13g2_stdcell", "lib", name))
        print(f"sram_window: reading {path}")
        standard = Library(path, cells)
        for cell in cells:
            libraries[(corner, cell)] = standard
        for master in sorted({row["master"] for row in paths if row["master"].startswith("RM_")}):
            name = f"{master}_{SRAM[corner]}.lib"
            path = replacements.get(name, os.path.join(KIT, "sg13g2_sram", "lib", name))
            print(f"sram_window: reading {path}")
            libraries[(corner, master)] = Library(path, [master])

    # Bound the lead with every path
    worst = {}
    for row in paths:
        lead = leads[(row["macro"], row["corner"])]["lead_ns"]
        figure, clock_term, limit, side = bound(row, libraries[(row["corner"], row["master"])], lead)
        key = (row["macro"], row["corner"], row["check"])
        if key not in worst or (limit > worst[key]["limit"] if side == "lower" else limit < worst[key]["limit"]):
            worst[key] = dict(row, figure=figure, clock_term=clock_term, limit=limit, side=side, lead=lead)

    # Map each fast bound onto the slow lead by the macro's own ratio
    lines = ["SRAM clock lead L = register mean arrival - SRAM clock pin arrival, ns",
             f"clk {PERIOD} ns, uncertainty setup {SETUP_UNCERTAINTY} ns hold {HOLD_UNCERTAINTY} ns, "
             "derate 0.95/1.05 on cells and nets in every data and clock figure", ""]
    header = (f"{'SRAM':<28} {'corner':<6} {'check':<11} {'pin':<14} {'edge':<4} {'clk slew':>8} {'d slew':>7} "
              f"{'Liberty':>8} {'data':>7} {'clock':>7} {'bound':>12} {'slow eq':>8}")
    lines.append(header)
    windows = {corner: [float("-inf"), float("inf"), "", ""] for corner in CORNERS + ("slow judged",)}
    for macro in macros:
        ratio = leads[(macro, "fast")]["lead_ns"] / leads[(macro, "slow")]["lead_ns"]
        short = re.sub(r"\\", "", macro).replace(".memory.memory_macro", "").replace(".u_sram.memory_macro", "").replace("control.u_", "").replace("buffers.", "")
        for corner in CORNERS:
            for check in CHECKS:
                row = worst[(macro, corner, check)]
                limit = row["limit"]
                equivalent = limit if corner == "slow" else limit / ratio
                pin = row["end"].rsplit("/", 1)[1] if check.startswith("input") else row["start"].rsplit("/", 1)[1]
                sign = ">=" if row["side"] == "lower" else "<="
                lines.append(f"{short:<28} {corner:<6} {check:<11} {pin:<14} {row['edge']:<4} "
                             f"{1000 * row['clock_slew_ns']:>6.0f}ps {1000 * row['data_slew_ns']:>5.0f}ps "
                             f"{row['figure']:>8.3f} {row['data_ns']:>7.3f} {row['clock_term']:>7.3f} "
                             f"{'L ' + sign + f' {limit:.3f}':>12} {equivalent:>8.3f}")
                label = f"{check} of {short} at the {corner} corner ({pin})"
                for name, value in ((corner, limit), ("slow judged", equivalent)):
                    window = windows[name]
                    if row["side"] == "lower" and value > window[0]:
                        window[0], window[2] = value, label
                    if row["side"] == "upper" and value < window[1]:
                        window[1], window[3] = value, label
        lines.append(f"{short:<28} fast/slow lead ratio {ratio:.3f}, routed lead {leads[(macro, 'slow')]['lead_ns']:.3f} ns slow, "
                     f"{leads[(macro, 'fast')]['lead_ns']:.3f} ns fast")
        lines.append("")

    for name in ("slow", "fast", "slow judged"):
        low, high, low_label, high_label = windows[name]
        title = {"slow": "slow corner alone", "fast": "fast corner, fast lead", "slow judged": "slow lead, both corners"}[name]
        lines.append(f"Window {title}: {low:.3f} to {high:.3f} ns")
        lines.append(f"  low set by {low_label}")
        lines.append(f"  high set by {high_label}")
    low, high = windows["slow judged"][:2]
    if low < high:
        target = min(high, math.floor(round((low + arguments.margin) / 0.05, 6) + 0.5) * 0.05)
        lines.append(f"Target {target:.2f} ns at the slow corner, {target - low:.2f} ns over the low bound")
    routed = [leads[(macro, "slow")]["lead_ns"] for macro in macros]
    lines.append(f"Routed leads {min(routed):.3f} to {max(routed):.3f} ns at the slow corner, "
                 f"{'inside' if low <= min(routed) and max(routed) <= high else 'outside'} the window")

    text = "\n".join(lines) + "\n"
    print()
    print(text)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "sram_window.txt"), "w") as report:
        report.write(text)
    print(f"sram_window: table written to {arguments.out}/sram_window.txt")

    if not low < high:
        stop(f"the lead window is empty: low {low:.3f} ns, high {high:.3f} ns")
    print(f"sram_window: PASS window {low:.3f} to {high:.3f} ns at the slow corner")


main()
