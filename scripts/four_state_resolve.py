#!/usr/bin/env python3
# Four-state resolve of a gate netlist

import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback

import numpy as np

X = 2
SYMBOL = "01x"
KIT = "ihp-sg13g2/libs.ref"
LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BENCH = "tests/four_state/four_state_tb.sv"
PORT_DUMP = "tests/cases/four_state_resolve/port_dump.sv"
CASE = "tests/cases/smoke.hex"
MUTATION = "tests/cases/four_state_netlist_bad/mutate.py"
CORE_OUTPUTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser")
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist"
SRAM_STATEMENTS = (
    "assign CLK_MUX=(A_BIST_EN==1'b1)?A_BIST_CLK:A_CLK;",
    "always @(posedge CLK_MUX) begin",
    "if(MEN_MUX==1'b1 && WEN_MUX==1'b1) begin",
    "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);",
    "if (REN_MUX==1'b1) begin",
    "dr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);",
    "else if(MEN_MUX==1'b1 && REN_MUX==1'b1) begin",
    "dr_r<=memory[ADDR_MUX];",
    "assign A_DOUT=  dr_r;",
)


class Failure(Exception):
    pass


def say(text):
    print(f"four-state resolve: {text}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Liberty reading

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))',
    re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    root = {"name": "", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot parse {path} near {text[position:position + 60]!r}")
        position = match.end()
        group, args, name, value, _, _, close = match.groups()
        if group:
            node = {"name": group, "args": args.strip(), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif name:
            stack[-1]["attributes"][name] = value.strip().strip('"')
        elif close:
            if len(stack) == 1:
                raise Failure(f"unbalanced braces in {path}")
            stack.pop()
    return {cell["args"].strip('"'): cell for library in root["groups"] for cell in library["groups"]
            if cell["name"] == "cell"}


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"cannot parse the Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or not (token == "(" or token == "!" or re.match(r"\w", token)):
                return left
            left = ("and", left, parse_xor())

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise Failure(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"cannot parse the Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise Failure(f"trailing tokens in the Liberty function {text!r}")
    return tree


def expression_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            expression_pins(child, found)
    return found


def expression_code(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {expression_code(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_code(tree[1], names)} {operator} {expression_code(tree[2], names)})"


def compile_expression(tree, pins):
    names = {pin: f"a{index}" for index, pin in enumerate(pins)}
    arguments = "".join(f", a{index}" for index in range(len(pins)))
    return eval(f"lambda mask{arguments}: {expression_code(tree, names)}")


def table_function(truth, count):
    rows = [row for row in range(1 << count) if truth >> row & 1]

    def function(mask, *inputs):
        result = 0
        for row in rows:
            term = mask
            for k in range(count):
                term &= inputs[k] if row >> k & 1 else mask ^ inputs[k]
            result |= term
        return result
    return function


PATTERNS = {}


def variable_patterns(count):
    if count not in PATTERNS:
        size = 1 << count
        full = (1 << size) - 1
        patterns = []
        for index in range(count):
            block = 1 << index
            patterns.append((((1 << block) - 1) << block) * (full // ((1 << (2 * block)) - 1)))
        PATTERNS[count] = (full, patterns)
    return PATTERNS[count]


def ternary_table(function, count):
    mask, patterns = variable_patterns(count)
    truth = function(mask, *patterns)
    table = np.empty(3 ** count, np.uint8)
    for index in range(3 ** count):
        consistent = mask
        digits = index
        for k in range(count):
            digit = digits % 3
            digits //= 3
            if digit == 0:
                consistent &= mask ^ patterns[k]
            elif digit == 1:
                consistent &= patterns[k]
        hit = truth & consistent
        table[index] = 0 if hit == 0 else 1 if hit == consistent else X
    return table


class Function:
    def __init__(self, pins, bitwise):
        self.pins = pins
        self.bitwise = bitwise
        self.table = ternary_table(bitwise, len(pins))


def expression_function(source):
    tree = parse_expression(source) if isinstance(source, str) else source
    pins = expression_pins(tree)
    return Function(pins, compile_expression(tree, pins))


def latch_tree(group, state):
    enable = parse_expression(group["enable"])
    data = parse_expression(group["data_in"])
    tree = ("or", ("and", enable, data), ("and", ("not", enable), ("pin", state)))
    if "clear" in group and "preset" in group:
        raise Failure("latches with both clear and preset are not handled")
    if "clear" in group:
        tree = ("and", ("not", parse_expression(group["clear"])), tree)
    if "preset" in group:
        tree = ("or", parse_expression(group["preset"]), tree)
    return tree


def statetable_function(group, state):
    heads = [part.strip().strip('"') for part in group["args"].split(",")]
    inputs = heads[0].split()
    if heads[1].split() != [state]:
        raise Failure(f"statetable with internal nodes {heads[1]!r} is not handled")
    rows = [row.split(":") for row in re.sub(r"\\\s*\n", " ", group["attributes"]["table"]).split(",")]
    pins = inputs + [state]
    truth = 0
    for code in range(1 << len(pins)):
        bits = [code >> k & 1 for k in range(len(pins))]
        for row in rows:
            symbols = row[0].split()
            current = row[1].strip()
            if len(row) != 3 or len(symbols) != len(inputs):
                raise Failure(f"cannot read the statetable row {':'.join(row)!r}")
            if all(symbol == "-" or "LH".index(symbol) == bit for symbol, bit in zip(symbols, bits)) \
                    and (current == "-" or "LH".index(current) == bits[-1]):
                outcome = row[2].strip()
                if outcome not in ("L", "H", "N"):
                    raise Failure(f"statetable outcome {outcome!r} is not handled")
                truth |= (bits[-1] if outcome == "N" else "LH".index(outcome)) << code
                break
        else:
            raise Failure(f"statetable of {state} has no row for {bits}")
    return Function(pins, table_function(truth, len(pins)))


def cell_model(cell, name):
    groups = cell["groups"]
    pins = {group["args"].strip('"'): group["attributes"] for group in groups if group["name"] == "pin"}
    if any(group["name"] == "bus" for group in groups):
        raise Failure(f"cell {name} has a bus pin")
    ffs = [group for group in groups if group["name"] == "ff"]
    latches = [group for group in groups if group["name"] == "latch"]
    tables = [group for group in groups if group["name"] == "statetable"]
    model = {"name": name, "inputs": [pin for pin, attributes in pins.items()
                                      if attributes.get("direction") == "input"]}
    outputs = {pin: attributes for pin, attributes in pins.items() if attributes.get("direction") == "output"}
    if any("three_state" in attributes for attributes in outputs.values()):
        raise Failure(f"cell {name} has a three-state output")
    if len(ffs) + len(latches) + len(tables) > 1:
        raise Failure(f"cell {name} has more than one storage group")

    # state variables
    states = []
    if ffs or latches:
        group = (ffs or latches)[0]
        states = [part.strip() for part in group["args"].split(",")]
        if len(states) != 2:
            raise Failure(f"cell {name}: storage group {group['args']!r}")
    if tables:
        states = [tables[0]["args"].split(",")[1].strip().strip('"')]

    # output functions
    model["outputs"] = {}
    for pin, attributes in outputs.items():
        text = attributes.get("function", attributes.get("state_function"))
        if text is None:
            raise Failure(f"cell {name}: output {pin} has no function")
        tree = parse_expression(text)
        if len(states) == 2:
            tree = substitute(tree, states[1], ("not", ("pin", states[0])))
        model["outputs"][pin] = expression_function(tree)

    # storage element
    if ffs:
        attributes = ffs[0]["attributes"]
        clock = attributes["clocked_on"].replace(" ", "")
        if not re.fullmatch(r"!?\w+", clock):
            raise Failure(f"cell {name}: clocked_on {clock!r} is not handled")
        if "clear" in attributes and "preset" in attributes:
            raise Failure(f"cell {name}: flops with both clear and preset are not handled")
        model["kind"] = "ff"
        model["clock"] = (clock.lstrip("!"), clock.startswith("!"))
        model["next_state"] = expression_function(attributes["next_state"])
        model["clear"] = expression_function(attributes["clear"]) if "clear" in attributes else None
        model["preset"] = expression_function(attributes["preset"]) if "preset" in attributes else None
    elif latches:
        model["kind"] = "level"
        model["next_state"] = expression_function(latch_tree(latches[0]["attributes"], states[0]))
    elif tables:
        model["kind"] = "level"
        model["next_state"] = statetable_function(tables[0], states[0])
    else:
        model["kind"] = "comb"
    model["state"] = states[0] if states else None
    return model


def substitute(tree, name, replacement):
    if tree[0] == "pin":
        return replacement if tree[1] == name else tree
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, name, replacement) for child in tree[1:])


# netlist reading

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    bits = ""
    for digit in digits:
        if base == "b":
            bits += digit
        elif base == "h":
            bits += digit * 4 if digit in "xz" else format(int(digit, 16), "04b")
        elif base == "o":
            bits += digit * 3 if digit in "xz" else format(int(digit, 8), "03b")
        else:
            bits = format(int(digits), "b")
            break
    width = int(width)
    bits = bits.rjust(width, "x" if bits[:1] in ("x", "z") else "0")[-width:]
    return ["1'bx" if bit in "xz" else f"1'b{bit}" for bit in bits]


def read_netlist(path, top):
    try:
        return parse_netlist(path, top)
    except IndexError:
        raise Failure(f"{path} ends before the endmodule of {top}") from None


def parse_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0
    while position < len(tokens) - 1 and not (tokens[position] == "module" and tokens[position + 1] == top):
        position += 1
    if position >= len(tokens) - 1:
        raise Failure(f"no module {top} in {path}")
    while tokens[position] != ";":
        position += 1
    position += 1

    buses = {}
    ports = {}
    instances = []

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise Failure(f"{path}: expected {token!r}, found {' '.join(tokens[position:position + 8])!r}")
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        high = int(tokens[position])
        expect_at(position + 1, ":")
        low = int(tokens[position + 2])
        position += 3
        expect("]")
        return high, low

    def expect_at(index, token):
        if tokens[index] != token:
            raise Failure(f"{path}: expected {token!r}, found {' '.join(tokens[index:index + 8])!r}")

    def read_bits():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = read_bits()
            while tokens[position] == ",":
                position += 1
                bits += read_bits()
            expect("}")
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        if not re.match(r"\\|[A-Za-z_]", token):
            raise Failure(f"{path}: cannot read the connection {' '.join(tokens[position:position + 8])!r}")
        position += 1
        if tokens[position] == "[":
            if tokens[position + 2] == ":":
                high, low = read_range()
            else:
                high = low = int(tokens[position + 1])
                position += 3
                expect_at(position - 1, "]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        if token in buses:
            high, low = buses[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]

    while True:
        if position >= len(tokens):
            raise Failure(f"{path}: no endmodule")
        token = tokens[position]
        if token == "endmodule":
            break
        if token == "inout":
            raise Failure(f"{path}: inout ports are not handled")
        if token in ("input", "output", "wire"):
            position += 1
            span = read_range() if tokens[position] == "[" else None
            while True:
                name = tokens[position]
                position += 1
                if span:
                    buses[name] = span
                if token != "wire":
                    ports[name] = (token, span)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if token == "assign":
            raise Failure(f"{path}: assign statements are not handled")
        cell = token
        name = tokens[position + 1]
        if name == "#":
            raise Failure(f"{path}: parameters on {cell} are not handled")
        position += 2
        expect("(")
        connections = {}
        while tokens[position] != ")":
            if tokens[position] != ".":
                raise Failure(f"{path}: positional connections on {plain(name)} are not handled")
            pin = tokens[position + 1]
            position += 2
            expect("(")
            connections[pin] = [] if tokens[position] == ")" else read_bits()
            expect(")")
            if tokens[position] == ",":
                position += 1
        position += 1
        expect(";")
        instances.append((cell, name, connections))
    return ports, instances


# macro models

def read_sram_model(directory, macro):
    path = os.path.join(directory, f"{macro}.v")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    text = open(path).read()
    body = text.split("`ifdef FUNCTIONAL")[1].split("`else")[0] if "`ifdef FUNCTIONAL" in text else ""
    if "SRAM_1P_behavioral_bm_bist" not in body:
        raise Failure(f"{path}: the functional view does not use SRAM_1P_behavioral_bm_bist")
    widths = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 text, re.M):
        widths[name] = (direction, int(high) - int(low) + 1 if high else 1)
    data = int(re.search(r"\.P_DATA_WIDTH\((\d+)\)", body).group(1))
    address = int(re.search(r"\.P_ADDR_WIDTH\((\d+)\)", body).group(1))
    if widths.get("A_DOUT") != ("output", data) or widths.get("A_ADDR") != ("input", address):
        raise Failure(f"{path}: port widths do not match the parameters")
    return {"widths": widths, "data": data, "address": address}


def check_sram_core(directory):
    path = os.path.join(directory, f"{SRAM_CORE}.v")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    text = re.sub(r"\s+", "", open(path).read())
    for statement in SRAM_STATEMENTS:
        if re.sub(r"\s+", "", statement) not in text:
            raise Failure(f"{path} no longer has {statement!r}, the macro model needs a review")


def word_merge(first, second):
    known = first[0] & second[0] & ~(first[1] ^ second[1])
    return known, first[1] & known


def word_mux(select, low, high):
    ones = select[0] & select[1]
    zeros = select[0] & ~select[1]
    agree = ~select[0] & low[0] & high[0] & ~(low[1] ^ high[1])
    known = (ones & high[0]) | (zeros & low[0]) | agree
    return known, ((ones & high[1]) | (zeros & low[1]) | (agree & low[1])) & known


# value change dump

def read_vcd(path):
    signals = {}
    changes = {}
    scale = 1
    now = 0
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line.startswith("$timescale"):
            text = line
            while "$end" not in text:
                text += " " + lines[index].strip()
                index += 1
            amount, unit = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text).groups()
            scale = int(amount) * {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 1000, "ps": 1}.get(unit, 0)
            if scale == 0:
                raise Failure(f"{path}: time scale {text!r} is finer than 1 ps")
        elif line.startswith("$var"):
            parts = line.split()
            signals.setdefault(parts[3], []).append((parts[4], int(parts[2])))
            changes.setdefault(parts[4], [])
        elif line.startswith("#"):
            now = int(line[1:]) * scale
        elif line[:1] in ("b", "B"):
            value, code = line[1:].split()
            for name, width in signals.get(code, []):
                changes[name].append((now, value.lower().rjust(width, "x" if value[:1] in "xzXZ" else "0")))
        elif line[:1] in "01xzXZ" and line:
            for name, width in signals.get(line[1:], []):
                changes[name].append((now, line[0].lower()))
    bits = {}
    for name, events in changes.items():
        width = len(events[0][1]) if events else 1
        for offset in range(width):
            label = name if width == 1 else f"{name}[{width - 1 - offset}]"
            bits[label] = [(moment, 1 if value[offset] == "1" else 0 if value[offset] == "0" else X)
                           for moment, value in events]
    return bits


# Icarus reference run

def run_icarus(arguments, netlist, out):
    kit = os.path.join(arguments.pdk_root, KIT)
    cells = os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    primitives = os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v")
    design = json.load(open(arguments.design))
    srams = [os.path.join(kit, "sg13g2_sram/verilog", f"{macro}.v") for macro in design["macros"]]
    srams.append(os.path.join(kit, "sg13g2_sram/verilog", f"{SRAM_CORE}.v"))
    for path in [BENCH, PORT_DUMP, CASE, netlist, cells, primitives] + srams:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")

    # Delay flop and latch outputs by 10 ps as four_state.sh does, so the reference is the bench's own run.
    text = open(cells).read()
    pattern = re.compile(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", re.M)
    expected = len(pattern.findall(text))
    delayed, count = pattern.subn(r"\1buf #0.01 (\2, \3);", text)
    if expected == 0 or count != expected:
        raise Failure(f"delayed {count} of {expected} flop and latch outputs in {cells}")
    open(os.path.join(out, "cells.v"), "w").write(delayed)

    # build and run
    say(f"Icarus build in {out}")
    binary = os.path.join(out, "four_state_tb.vvp")
    command = ["iverilog", "-g2012", "-Wportbind", "-DFUNCTIONAL", "-s", "four_state_tb", "-s",
               "four_state_port_dump", "-o", binary, BENCH, PORT_DUMP, netlist, os.path.join(out, "cells.v"),
               primitives] + srams
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0:
        raise Failure(f"Icarus build failed, see {out}/build.log")
    say("Icarus run")
    command = ["vvp", "-n", binary, f"+case={CASE}", "+scan_chains", f"+port_dump={out}/ports.vcd"]
    with open(os.path.join(out, "run.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    verdict = [line for line in open(os.path.join(out, "run.log")) if line.startswith("FOUR-STATE")]
    say(f"Icarus: {verdict[-1].strip() if verdict else 'no verdict'}")


# model and simulation

class Model:
    def __init__(self):
        self.names = ["1'b0", "1'b1", "1'bx"]
        self.index = {name: number for number, name in enumerate(self.names)}
        self.driver = []
        self.cell_inputs = []
        self.cell_output = []
        self.cell_function = []

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def add_cell(self, function, inputs, output):
        self.cell_function.append(function)
        self.cell_inputs.append(inputs)
        self.cell_output.append(output)


def main():
    parser = argparse.ArgumentParser(description="X-accurate re-simulation of the four-state bench on a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true", help="remove the reset of m_axis_tvalid first")
    parser.add_argument("--icarus", help="folder of an earlier Icarus run with ports.vcd and run.log")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--leaf-limit", type=int, default=20)
    parser.add_argument("--time-limit", type=float, default=1500.0)
    arguments = parser.parse_args()
    for name in ("netlist", "out", "icarus"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    started = time.time()
    try:
        passed, reason = resolve_run(arguments, started)
    except Failure as failure:
        passed, reason = False, str(failure)
    except Exception as error:
        traceback.print_exc()
        passed, reason = False, f"{type(error).__name__}: {error}"
    say(f"{time.time() - started:.0f} s")
    print("FOUR-STATE RESOLVE PASS" if passed else f"FOUR-STATE RESOLVE FAIL: {reason}", flush=True)
    sys.exit(0 if passed else 1)


def resolve_run(arguments, started):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    kit = os.path.join(arguments.pdk_root, KIT)
    liberty_path = os.path.join(kit, LIBERTY)
    sram_directory = os.path.join(kit, "sg13g2_sram/verilog")
    for path in (arguments.netlist, arguments.design, liberty_path):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    design = json.load(open(arguments.design))
    top = design["top"]

    # break the netlist for the bad run
    netlist = arguments.netlist
    if arguments.bad:
        netlist = os.path.join(out, "kourou_rsd_bad.v")
        status = subprocess.run([sys.executable, MUTATION, arguments.netlist, netlist]).returncode
        if status != 0:
            raise Failure("the netlist could not be broken")

    # run the reference
    icarus = arguments.icarus or out
    if not arguments.icarus:
        run_icarus(arguments, netlist, out)
    for name in ("ports.vcd", "run.log"):
        if not os.path.isfile(os.path.join(icarus, name)):
            raise Failure(f"missing {icarus}/{name}")

    # read the kit and the netlist
    say(f"reading {liberty_path}")
    library = read_liberty(liberty_path)
    check_sram_core(sram_directory)
    say(f"reading {netlist}")
    ports, instances = read_netlist(netlist, top)
    say(f"{len(instances)} instances, {len(ports)} ports")

    # build the model
    model = Model()
    models = {}
    sram_models = {}
    flops = []
    levels = []
    srams = []
    physical = 0
    for cell, name, connections in instances:
        if cell.startswith("RM_IHPSG13_"):
            if cell not in design["macros"]:
                raise Failure(f"macro {cell} of {plain(name)} is not in {arguments.design}")
            if cell not in sram_models:
                sram_models[cell] = read_sram_model(sram_directory, cell)
            srams.append(build_sram(model, sram_models[cell], cell, name, connections))
            continue
        if cell not in library:
            raise Failure(f"unknown cell {cell} ({plain(name)})")
        if cell not in models:
            models[cell] = cell_model(library[cell], cell)
        cell_info = models[cell]
        for pin, bits in connections.items():
            if pin not in cell_info["inputs"] and pin not in cell_info["outputs"]:
                raise Failure(f"{plain(name)}: {cell} has no pin {pin}")
            if len(bits) > 1:
                raise Failure(f"{plain(name)}: pin {pin} has {len(bits)} bits")
        if cell_info["kind"] == "comb" and not cell_info["outputs"]:
            physical += 1
            continue
        pin_net = {pin: model.net(bits[0]) if bits else 2 for pin, bits in connections.items()}
        for pin in cell_info["inputs"]:
            pin_net.setdefault(pin, 2)
        if cell_info["state"]:
            pin_net[cell_info["state"]] = model.net(f"{name}/{cell_info['state']}")
        for pin, function in cell_info["outputs"].items():
            if connections.get(pin):
                model.add_cell(function, [pin_net[input_pin] for input_pin in function.pins], pin_net[pin])
        if cell_info["kind"] == "ff":
            flops.append((cell_info, name, pin_net))
        elif cell_info["kind"] == "level":
            levels.append((cell_info, name, pin_net))
    say(f"{len(model.cell_output)} combinational functions, {len(flops)} flops, {len(levels)} latches and "
        f"clock gates, {len(srams)} macros, {physical} physical-only cells")

    # check single drivers
    count = len(model.names)
    driver = [-1] * count
    for cell, output in enumerate(model.cell_output):
        if driver[output] >= 0 or output < 3:
            raise Failure(f"net {plain(model.names[output])} has more than one driver")
        driver[output] = cell
    state_nets = [pin_net[info["state"]] for info, _, pin_net in flops + levels]
    for sram in srams:
        state_nets += sram["dout"]
    for net in state_nets:
        if driver[net] >= 0:
            raise Failure(f"net {plain(model.names[net])} is driven by a cell and a storage element")
    model.driver = driver

    # map the ports
    port_bits = {}
    for port, (direction, span) in ports.items():
        if span:
            high, low = span
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                port_bits[f"{port}[{index}]"] = (direction, model.net(f"{port}[{index}]"))
        else:
            port_bits[port] = (direction, model.net(port))
    count = len(model.names)
    driver += [-1] * (count - len(driver))
    sources = set(state_nets) | {net for direction, net in port_bits.values() if direction == "input"}
    floating = [net for net in range(3, count) if driver[net] < 0 and net not in sources]
    for name, (direction, net) in port_bits.items():
        if direction == "output" and driver[net] < 0 and net not in sources:
            raise Failure(f"output {name} is not driven")
    if floating:
        say(f"{len(floating)} undriven nets held at x, the first {plain(model.names[floating[0]])}")

    # levelize the combinational cells
    order = levelize(model, count)
    say(f"{len(order)} logic levels")
    evaluate = build_evaluator(model, order)

    # read the reference
    say(f"reading {icarus}/ports.vcd")
    waves = read_vcd(os.path.join(icarus, "ports.vcd"))
    for name in port_bits:
        if name not in waves:
            raise Failure(f"port {name} is not in {icarus}/ports.vcd")
    window = read_window(os.path.join(icarus, "run.log"))
    simulator = Simulator(model, evaluate, flops, levels, srams, arguments, started)
    return simulator.run(port_bits, waves, window, design)


def build_sram(model, sram_model, cell, name, connections):
    nets = {}
    for pin, (_, width) in sram_model["widths"].items():
        bits = connections.get(pin, [])
        if len(bits) not in (0, width):
            raise Failure(f"{plain(name)}: pin {pin} has {len(bits)} bits, the model {width}")
        nets[pin] = [model.net(bit) for bit in reversed(bits)] if bits else [2] * width
    for pin in connections:
        if pin not in sram_model["widths"]:
            raise Failure(f"{plain(name)}: {cell} has no pin {pin}")
    data = sram_model["data"]
    dout = [model.net(f"{name}/dr_r[{index}]") for index in range(data)]
    for index, net in enumerate(nets["A_DOUT"]):
        if net != 2:
            model.add_cell(IDENTITY, [dout[index]], net)
    return {"name": name, "nets": nets, "dout": dout, "memory": [(0, 0)] * (1 << sram_model["address"]), "register": (0, 0)}


def levelize(model, count):
    driver = model.driver
    readers = [[] for _ in range(count)]
    for cell, inputs in enumerate(model.cell_inputs):
        for net in set(inputs):
            if driver[net] >= 0:
                readers[net].append(cell)
    pending = [len({net for net in inputs if driver[net] >= 0}) for inputs in model.cell_inputs]
    ready = [cell for cell, number in enumerate(pending) if number == 0]
    order = []
    while ready:
        order.append(ready)
        following = []
        for cell in ready:
            output = model.cell_output[cell]
            for reader in readers[output]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    following.append(reader)
        ready = following
    placed = sum(len(cells) for cells in order)
    if placed != len(model.cell_output):
        stuck = next(cell for cell, number in enumerate(pending) if number > 0)
        raise Failure(f"combinational loop through {plain(model.names[model.cell_output[stuck]])}")
    return order


def build_evaluator(model, order):
    tables = {}
    flat = []
    offset = 0
    for function in model.cell_function:
        if id(function) not in tables:
            tables[id(function)] = offset
            flat.append(function.table)
            offset += len(function.table)
    flat = np.concatenate(flat)
    steps = []
    for cells in order:
        width = max(1, max(len(model.cell_inputs[cell]) for cell in cells))
        inputs = np.zeros((width, len(cells)), np.int64)
        for column, cell in enumerate(cells):
            for row, net in enumerate(model.cell_inputs[cell]):
                inputs[row, column] = net
        weights = (3 ** np.arange(width, dtype=np.int64))[:, None]
        offsets = np.array([tables[id(model.cell_function[cell])] for cell in cells], np.int64)
        outputs = np.array([model.cell_output[cell] for cell in cells], np.int64)
        steps.append((inputs, weights, offsets, outputs))

    def evaluate(values):
        for inputs, weights, offsets, outputs in steps:
            values[outputs] = flat[offsets + (values[inputs] * weights).sum(axis=0)]
    return evaluate


def read_window(path):
    text = open(path).read()
    start = re.search(r"^([\d.]+) ns: checking outputs", text, re.M)
    end = re.search(r"^([\d.]+) ns: (\d+) clk cycles after the release, (\d+) output samples, (\d+) unknown",
                    text, re.M)
    if not start or not end:
        raise Failure(f"{path} has no checking window")
    release = re.search(r"^([\d.]+) ns: resets released", text, re.M)
    if not release:
        raise Failure(f"{path} has no release time")
    return {"start": round(float(start.group(1)) * 1000), "end": round(float(end.group(1)) * 1000),
            "release": round(float(release.group(1)) * 1000),
            "samples": int(end.group(3)), "unknowns": int(end.group(4))}


class Simulator:
    def __init__(self, model, evaluate, flops, levels, srams, arguments, started):
        self.model = model
        self.evaluate = evaluate
        self.srams = srams
        self.arguments = arguments
        self.started = started
        self.names = model.names
        self.driver = model.driver
        self.values = np.full(len(model.names), X, np.uint8)
        self.values[0] = 0
        self.values[1] = 1
        self.cache = {}
        self.relevant = {}
        self.status = None
        self.pristine = np.zeros(len(model.names), bool)
        self.refinements = []
        self.refinement_count = {}
        self.undecided = []
        self.undecided_count = 0
        self.undecided_early = 0
        self.release = 0
        self.last_known = None
        self.enumerations = 0
        self.tree_cones = 0
        self.now = 0
        self.flop_groups = group_elements(flops, "ff")
        self.level_groups = group_elements(levels, "level")
        for group in self.flop_groups + self.level_groups:
            self.pristine[group["state"]] = True

    # relevant unknown inputs
    def relevance(self, function, inputs):
        key = (id(function), inputs)
        if key not in self.relevant:
            free = [index for index, value in enumerate(inputs) if value == X]
            mask, patterns = variable_patterns(len(free))
            arguments = [mask if value == 1 else 0 for value in inputs]
            for position, index in enumerate(free):
                arguments[index] = patterns[position]
            truth = function.bitwise(mask, *arguments)
            self.relevant[key] = [index for position, index in enumerate(free)
                                  if (truth ^ (truth >> (1 << position))) & (mask ^ patterns[position])]
        return self.relevant[key]

    # Walk back over the unknown inputs that matter, up to storage outputs and ports.
    def cone(self, function, nets, values):
        roots = [nets[index] for index in self.relevance(function, tuple(values[net] for net in nets))]
        references = {}
        for net in roots:
            references[net] = references.get(net, 0) + 1
        driver = self.driver
        inputs = self.model.cell_inputs
        functions = self.model.cell_function
        order = []
        leaves = []
        sides = []
        seen = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            cell = driver[net]
            if cell < 0:
                leaves.append(net)
                continue
            stack.append((net, True))
            pins = inputs[cell]
            present = tuple(values[source] for source in pins)
            sides.append(present)
            for index in self.relevance(functions[cell], present):
                source = pins[index]
                references[source] = references.get(source, 0) + 1
                if source not in seen:
                    stack.append((source, False))
        tree = all(number == 1 for number in references.values())
        return order, leaves, tree, (id(function), tuple(nets), tuple(order), tuple(leaves), tuple(sides))

    # Evaluate the cone over every value of its unknown leaves, one bit per assignment.
    def truth(self, function, nets, order, leaves, values):
        mask, patterns = variable_patterns(len(leaves))
        bits = {net: patterns[index] for index, net in enumerate(leaves)}
        functions = self.model.cell_function
        inputs = self.model.cell_inputs
        for net in order:
            cell = self.driver[net]
            bits[net] = functions[cell].bitwise(mask, *[bits[source] if source in bits else
                                                        mask if values[source] == 1 else 0
                                                        for source in inputs[cell]])
        result = function.bitwise(mask, *[bits[net] if net in bits else mask if values[net] == 1 else 0
                                          for net in nets])
        return result, mask, patterns

    def resolve(self, function, nets, values, label, kind):
        order, leaves, tree, key = self.cone(function, nets, values)
        if not leaves:
            self.status = "decided"
            return function.table[sum(values[net] * 3 ** index for index, net in enumerate(nets))]
        # A cone without reconvergence is exact cell by cell, so its x is final without enumeration.
        if tree:
            self.tree_cones += 1
            self.status = "decided"
            return X
        if key not in self.cache:
            if len(leaves) > self.arguments.leaf_limit:
                self.cache[key] = (X, "undecided")
            else:
                self.enumerations += 1
                result, mask, _ = self.truth(function, nets, order, leaves, values)
                self.cache[key] = (0 if result == 0 else 1 if result == mask else X, "decided")
        value, self.status = self.cache[key]
        if self.status == "undecided":
            self.undecided_count += 1
            if self.now <= self.release:
                self.undecided_early += 1
            elif len(self.undecided) < 10:
                self.undecided.append((self.now, label, kind, len(order),
                                       [plain(self.names[net]) for net in leaves]))
        elif value != X:
            self.refinement_count[kind] = self.refinement_count.get(kind, 0) + 1
            if len(self.refinements) < 12:
                self.refinements.append((self.now, label, kind, len(order),
                                         [plain(self.names[net]) for net in leaves]))
        return value

    # Tell whether an unknown next state is the element's own present value.
    def holds(self, function, nets, values, own):
        order, leaves, _, key = self.cone(function, nets, values)
        if own not in leaves or len(leaves) > self.arguments.leaf_limit:
            return False
        key = ("holds",) + key
        if key not in self.cache:
            result, _, patterns = self.truth(function, nets, order, leaves, values)
            self.cache[key] = result == patterns[leaves.index(own)]
        return self.cache[key]

    # clocked sampling
    def clocked(self, previous, current, before, updates):
        for group in self.flop_groups:
            clock_before = previous[group["clock"]]
            clock_after = current[group["clock"]]
            if group["invert"]:
                clock_before = np.where(clock_before == X, X, 1 - clock_before)
                clock_after = np.where(clock_after == X, X, 1 - clock_after)
            rising = (clock_before == 0) & (clock_after == 1)
            uncertain = ((clock_before == 0) & (clock_after == X)) | ((clock_before == X) & (clock_after == 1))
            chosen = np.nonzero(rising | uncertain)[0]
            if len(chosen) == 0:
                continue
            pins = group["next_pins"][:, chosen]
            weights = (3 ** np.arange(pins.shape[0]))[:, None]
            following = group["next_table"][(previous[pins] * weights).sum(axis=0)]
            states = previous[group["state"][chosen]]
            for position in np.nonzero(following == X)[0]:
                element = chosen[position]
                following[position] = self.resolve(group["next_function"], group["next_nets"][element],
                                                   before(), group["names"][element], "flop data")
            following = np.where(uncertain[chosen] & (following != states), X, following)
            for position in np.nonzero((following == X) & (states == X))[0]:
                element = chosen[position]
                self.keep_pristine(group, element, before())
            changed = following != states
            for element, value in zip(chosen[changed], following[changed]):
                updates[group["state"][element]] = value
        for sram in self.srams:
            self.sram_edge(sram, previous, current, before, updates)

    # latches, gates and clears
    def levelled(self, current, now_values, updates):
        staged = current
        if updates:
            staged = current.copy()
            staged[np.array(list(updates), np.int64)] = np.array(list(updates.values()), np.uint8)
        for group in self.level_groups:
            pins = group["next_pins"]
            weights = (3 ** np.arange(pins.shape[0]))[:, None]
            following = group["next_table"][(current[pins] * weights).sum(axis=0)]
            states = current[group["state"]]
            for element in np.nonzero(following == X)[0]:
                following[element] = self.resolve(group["next_function"], group["next_nets"][element],
                                                  now_values(), group["names"][element], "latch data")
            for element in np.nonzero((following == X) & (states == X))[0]:
                self.keep_pristine(group, element, now_values())
            for element in np.nonzero(following != states)[0]:
                updates[group["state"][element]] = following[element]
        for group in self.flop_groups:
            if group["clear_pins"] is None:
                continue
            pins = group["clear_pins"]
            weights = (3 ** np.arange(pins.shape[0]))[:, None]
            clear = group["clear_table"][(current[pins] * weights).sum(axis=0)]
            states = staged[group["state"]]
            for element in np.nonzero((clear != 0) & (states != 0))[0]:
                value = clear[element]
                if value == X:
                    value = self.resolve(group["clear_function"], group["clear_nets"][element], now_values(),
                                         group["names"][element], "reset")
                if value == 1:
                    updates[group["state"][element]] = 0
                elif value == X:
                    self.pristine[group["state"][element]] = False
                    if states[element] != X:
                        updates[group["state"][element]] = X

    # A state that only ever held itself since time 0 is a free power-up value.
    def keep_pristine(self, group, element, values):
        net = group["state"][element]
        if self.pristine[net] and not self.holds(group["next_function"], group["next_nets"][element], values, net):
            self.pristine[net] = False

    # macro access
    def sram_edge(self, sram, previous, current, before, updates):
        nets = sram["nets"]
        clock = (int(previous[nets["A_CLK"][0]]), int(current[nets["A_CLK"][0]]))
        if clock not in ((0, 1), (0, X), (X, 1)):
            return
        if previous[nets["A_BIST_EN"][0]] != 0:
            raise Failure(f"A_BIST_EN of {plain(sram['name'])} is not low at {self.now / 1000:.3f} ns")
        values = before()
        label = plain(sram["name"])

        def pin_value(pin, index=0):
            net = nets[pin][index]
            value = values[net]
            if value == X:
                value = self.resolve(IDENTITY, [net], values, f"{label} {pin}[{index}]", "macro pin")
            return value

        def pin_word(pin):
            known = 0
            word = 0
            for index in range(len(nets[pin])):
                value = pin_value(pin, index)
                if value != X:
                    known |= 1 << index
                    word |= value << index
            return known, word

        # The kit model skips an access whose enable is x. Every outcome the pins allow is merged here
        # instead, which is sound but can be less known than Icarus.
        access = 1 if clock == (0, 1) else X
        enable = pin_value("A_MEN")
        write = pin_value("A_WEN")
        read = pin_value("A_REN")
        outcomes = set()
        for choice in completions([access, enable, write, read]):
            happens, men, wen, ren = choice
            if happens and men and wen:
                outcomes.add("write_read" if ren else "write")
            elif happens and men and ren:
                outcomes.add("read")
            else:
                outcomes.add("none")
        if outcomes == {"none"}:
            return
        address_known, address = pin_word("A_ADDR")
        width = len(nets["A_ADDR"])
        free = [bit for bit in range(width) if not address_known >> bit & 1]
        addresses = []
        for choice in range(1 << len(free)):
            value = address
            for position, bit in enumerate(free):
                value |= (choice >> position & 1) << bit
            if value < len(sram["memory"]):
                addresses.append(value)
        memory = sram["memory"]
        results = []

        # Read before any write, as the macro's output register takes the old word.
        if "read" in outcomes:
            results += [memory[address] for address in addresses]
        if "none" in outcomes or "write" in outcomes:
            results.append(sram["register"])

        # Write every address the pins allow, merged unless the write is certain.
        if outcomes & {"write", "write_read"}:
            data = pin_word("A_DIN")
            bit_mask = pin_word("A_BM")
            written = {address: word_mux(bit_mask, memory[address], data) for address in addresses}
            if "write_read" in outcomes:
                results += list(written.values())
            certain = outcomes <= {"write", "write_read"} and len(addresses) == 1
            for address, word in written.items():
                memory[address] = word if certain else word_merge(memory[address], word)
        register = results[0]
        for word in results[1:]:
            register = word_merge(register, word)
        sram["register"] = register
        for index, net in enumerate(sram["dout"]):
            value = (register[1] >> index & 1) if register[0] >> index & 1 else X
            if value != current[net]:
                updates[net] = value

    def run(self, port_bits, waves, window, design):
        values = self.values
        clocks = {clock["port"] for clock in design["clocks"]}
        resets = {design["reset"]["port"]} | {reset["port"] for reset in design.get("more_resets", [])}
        if not {"clk", "reg_clk"} <= clocks:
            raise Failure("the bench clocks clk and reg_clk are not both in the design file")

        # Clocks and resets change ahead of the edge's sampling, data inputs after it, as the bench drives them
        # with nonblocking assignments.
        events = {}
        for name, (direction, net) in port_bits.items():
            if direction != "input":
                continue
            fast = name in clocks or name in resets
            for moment, value in waves[name]:
                events.setdefault(moment, ([], []))[0 if fast else 1].append((net, value))
        moments = sorted(events)

        # bench sample times
        samples = []
        for clock in ("clk", "reg_clk"):
            last = X
            for moment, value in waves[clock]:
                if last == 1 and value == 0 and window["start"] < moment <= window["end"]:
                    samples.append((moment, clock))
                last = value
        inclusive = len(samples)
        exclusive = sum(1 for moment, _ in samples if moment < window["end"])
        if window["samples"] == exclusive and inclusive != exclusive:
            samples = [(moment, clock) for moment, clock in samples if moment < window["end"]]
        elif window["samples"] != inclusive:
            raise Failure(f"the bench took {window['samples']} samples, the waves give {inclusive}")

        # handshake times
        last = X
        for moment, value in waves["clk"]:
            if last == 0 and value == 1 and moment > window["release"]:
                samples.append((moment, "beat"))
            last = value
        samples.sort()

        outputs = {name: net for name, (direction, net) in port_bits.items() if direction == "output"}
        inputs = {name: net for name, (direction, net) in port_bits.items() if direction == "input"}
        judge = Judge(self, outputs, inputs, waves, window)
        self.release = window["release"]

        # initial values at time zero
        for net, value in events.get(0, ([], []))[0] + events.get(0, ([], []))[1]:
            values[net] = value
        self.evaluate(values)
        self.settle(values.copy(), [])
        self.last_known = np.where(self.values != X, 0, -1)
        say(f"simulating {len(moments)} event times up to {moments[-1] / 1000:.3f} ns")

        sample_index = 0
        report_at = 1_000_000
        for moment in moments + [moments[-1] + 1]:
            while sample_index < len(samples) and samples[sample_index][0] <= moment:
                self.now, kind = samples[sample_index]
                sample_index += 1
                if kind == "beat":
                    judge.beat(self.values)
                    continue
                judge.sample(self.now, kind, self.values)
                if judge.mismatch:
                    # An output that the bench already saw unknown comes first: it is the earlier miss, and
                    # a cone left undecided past it can read x where Icarus has a value.
                    if judge.first_unknown:
                        first, cone = judge.first_unknown
                        return False, f"{first}, {cone.split(':')[0]}, and later {judge.mismatch}"
                    return False, judge.mismatch
            if moment == 0 or moment not in events:
                continue
            self.now = moment
            fast, slow = events[moment]
            previous = self.values.copy()
            if fast:
                for net, value in fast:
                    self.values[net] = value
                self.evaluate(self.values)
            self.settle(previous, slow)
            self.last_known[self.values != X] = moment
            if moment >= report_at:
                report_at += 1_000_000
                registers = sum(int(np.count_nonzero(self.values[group["state"]] == X))
                                for group in self.flop_groups)
                say(f"{moment / 1000:8.0f} ns: {registers} unknown flops, {np.count_nonzero(self.values == X)} "
                    f"unknown nets, {sum(self.refinement_count.values())} refinements, "
                    f"{self.undecided_count} undecided, {time.time() - self.started:.0f} s")
            if time.time() - self.started > self.arguments.time_limit:
                raise Failure(f"time-out after {self.arguments.time_limit:.0f} s at {moment / 1000:.3f} ns")
        return judge.verdict()

    # Name the leaves behind an unknown output and tell whether the dependence is proven real.
    def describe(self, net, values):
        order, leaves, tree, _ = self.cone(IDENTITY, [net], values.tolist())
        decided = tree or len(leaves) <= self.arguments.leaf_limit
        notes = []
        for leaf in leaves[:6]:
            known = self.last_known[leaf]
            since = "unknown since time 0" if known < 0 else f"known until {known / 1000:.3f} ns"
            power_up = ", holding its power-up value" if self.pristine[leaf] else ""
            notes.append(f"{plain(self.names[leaf])} {since}{power_up}")
        more = f"; {len(leaves) - 6} more" if len(leaves) > 6 else ""
        if decided and all(self.pristine[leaf] for leaf in leaves):
            verdict = "a real dependence on uninitialized state"
        elif decided:
            verdict = "not proven real, some leaves were loaded since time 0 and may be correlated"
        else:
            verdict = "left undecided"
        return f"{verdict}: cone of {len(order)} cells, {len(leaves)} unknown leaves: {'; '.join(notes)}{more}"

    def settle(self, previous, data_changes):
        current = self.values
        pending = data_changes
        for _ in range(100):

            # value lists for cone walks, made on first use
            cache = {}

            def before(source=previous, key="before"):
                if key not in cache:
                    cache[key] = source.tolist()
                return cache[key]

            def now_values(source=current, key="now"):
                if key not in cache:
                    cache[key] = source.tolist()
                return cache[key]

            # collect the storage updates
            updates = {}
            self.clocked(previous, current, before, updates)
            self.levelled(current, now_values, updates)
            if not updates and not pending:
                return

            # apply them with the data inputs and evaluate
            self.pristine[np.array(list(updates), np.int64)] = False
            following = current.copy()
            for net, value in updates.items():
                following[net] = value
            for net, value in pending:
                following[net] = value
            pending = []
            self.evaluate(following)
            previous, current = current, following
            self.values = current
        raise Failure(f"no settled state after 100 steps at {self.now / 1000:.3f} ns")


IDENTITY = Function(["A"], lambda mask, a0: a0)


def completions(values):
    choices = [[0, 1] if value == X else [value] for value in values]
    result = [[]]
    for options in choices:
        result = [prefix + [option] for prefix in result for option in options]
    return result


def group_elements(elements, kind):
    groups = {}
    for info, name, pin_net in elements:
        groups.setdefault(info["name"], []).append((info, name, pin_net))
    result = []
    for members in groups.values():
        info = members[0][0]
        function = info["next_state"]
        group = {
            "names": [plain(name) for _, name, _ in members],
            "state": np.array([pin_net[info["state"]] for _, _, pin_net in members], np.int64),
            "next_function": function,
            "next_nets": [[pin_net[pin] for pin in function.pins] for _, _, pin_net in members],
            "next_table": function.table,
            "clear_pins": None,
        }
        group["next_pins"] = np.array(group["next_nets"], np.int64).T.reshape(len(function.pins), len(members))
        if kind == "ff":
            clock, invert = info["clock"]
            group["clock"] = np.array([pin_net[clock] for _, _, pin_net in members], np.int64)
            group["invert"] = invert
            if info["preset"] is not None:
                raise Failure(f"flops with preset ({info['name']}) are not handled")
            if info["clear"] is not None:
                clear = info["clear"]
                group["clear_function"] = clear
                group["clear_nets"] = [[pin_net[pin] for pin in clear.pins] for _, _, pin_net in members]
                group["clear_pins"] = np.array(group["clear_nets"], np.int64).T.reshape(len(clear.pins),
                                                                                         len(members))
                group["clear_table"] = clear.table
        result.append(group)
    return result


class Judge:
    def __init__(self, simulator, outputs, inputs, waves, window):
        self.simulator = simulator
        self.outputs = outputs
        self.inputs = inputs
        self.waves = {name: waves[name] for name in outputs}
        self.pointer = {name: 0 for name in outputs}
        self.window = window
        self.case = read_case(CASE)
        self.mismatch = None
        self.samples = 0
        self.compared = 0
        self.resolved = 0
        self.resolved_samples = 0
        self.reference_unknowns = 0
        self.unknowns = 0
        self.first_unknown = None
        self.unknown_signals = {}
        self.scan_unknowns = 0
        self.reference_scan_unknowns = 0
        self.beats_in = 0
        self.beats_out = 0
        self.differ = 0
        self.received = None

    # Take Icarus's value from before the sample time, as the bench reads it ahead of that step's updates.
    def reference(self, name, moment):
        wave = self.waves[name]
        index = self.pointer[name]
        while index + 1 < len(wave) and wave[index + 1][0] < moment:
            index += 1
        self.pointer[name] = index
        return wave[index][1] if wave and wave[index][0] < moment else X

    def present(self, values):
        snapshot = None
        mine = {}
        for name, net in self.outputs.items():
            value = values[net]
            if value == X:
                if snapshot is None:
                    snapshot = values.tolist()
                value = self.simulator.resolve(IDENTITY, [net], snapshot, name, "output")
            mine[name] = int(value)
        return mine

    def beat(self, values):
        mine = self.present(values)
        if values[self.inputs["s_axis_tvalid"]] == 1 and mine["s_axis_tready"] == 1:
            self.beats_in += 1
        if mine["m_axis_tvalid"] != 1 or values[self.inputs["m_axis_tready"]] != 1:
            return
        if self.beats_out < len(self.case["expected"]):
            word = self.case["expected"][self.beats_out]
            data = bus(mine, "m_axis_tdata", 8)
            if data != [word >> index & 1 for index in range(8)] or mine["m_axis_tlast"] != (word >> 8 & 1):
                self.differ += 1
        self.beats_out += 1
        if mine["m_axis_tlast"] == 1 and self.received is None:
            self.received = (self.simulator.now, self.beats_out, self.differ)

    def sample(self, moment, clock, values):
        self.samples += 1
        mine = self.present(values)
        theirs = {name: self.reference(name, moment) for name in self.outputs}

        # compare with Icarus
        for name in self.outputs:
            if theirs[name] != X:
                self.compared += 1
                if mine[name] != theirs[name]:
                    self.mismatch = (f"{name} is {SYMBOL[mine[name]]} at {moment / 1000:.3f} ns, "
                                     f"Icarus has {SYMBOL[theirs[name]]}")
                    if mine[name] == X:
                        cone = self.simulator.describe(self.outputs[name], values)
                        self.mismatch += f" ({cone.split(':')[0]})"
                    return
            elif mine[name] != X:
                self.resolved += 1

        # judge as the bench does
        mine_unknown = bench_unknowns(mine, clock)
        theirs_unknown = bench_unknowns(theirs, clock)
        self.reference_unknowns += len(theirs_unknown)
        self.unknowns += len(mine_unknown)
        self.resolved_samples += len(set(theirs_unknown) - set(mine_unknown))
        for signal in mine_unknown:
            self.unknown_signals[signal] = self.unknown_signals.get(signal, 0) + 1
            if self.first_unknown is None:
                bit = signal if signal in self.outputs else \
                    next(name for name in self.outputs if name.startswith(signal + "[") and mine[name] == X)
                self.first_unknown = (f"{signal} is x at {moment / 1000:.3f} ns",
                                      self.simulator.describe(self.outputs[bit], values))
        scan = [f"scan_out[{index}]" for index in range(8)]
        if any(mine[name] == X for name in scan):
            self.scan_unknowns += 1
        if any(theirs[name] == X for name in scan):
            self.reference_scan_unknowns += 1

    def verdict(self):
        simulator = self.simulator
        say(f"{self.samples} samples, {self.compared} known Icarus output bits matched, "
            f"{self.resolved} output bits known here and x in Icarus")
        say(f"bench unknown samples: Icarus {self.reference_unknowns}, re-simulation {self.unknowns}, "
            f"resolved samples {self.resolved_samples}")
        say(f"scan_out not judged: unknown in {self.scan_unknowns} samples here, "
            f"{self.reference_scan_unknowns} in Icarus")
        say(f"input block: {self.beats_in} of {self.case['inputs']} bytes taken")
        if self.received:
            moment, beats, differ = self.received
            say(f"output block of {beats} bytes received at {moment / 1000:.3f} ns, {differ} differ from "
                f"{CASE}")
        else:
            say(f"no output block received, {self.beats_out} bytes")
        say(f"refinements made: {sum(simulator.refinement_count.values())} "
            + ", ".join(f"{kind} {number}" for kind, number in sorted(simulator.refinement_count.items())))
        say(f"cones enumerated {simulator.enumerations}, tree cones left x {simulator.tree_cones}, "
            f"cones left undecided {simulator.undecided_count} ({simulator.undecided_early} before the release)")
        for heading, events in (("refinement", simulator.refinements), ("undecided", simulator.undecided)):
            for moment, label, kind, cells, leaves in events:
                say(f"  {heading} at {moment / 1000:.3f} ns: {kind} of {label}, {cells} cone cells, "
                    f"{len(leaves)} unknown leaves: {' '.join(leaves[:8])}{' ...' if len(leaves) > 8 else ''}")

        # verdict in the bench's order
        if self.reference_unknowns != self.window["unknowns"]:
            return False, (f"the bench counted {self.window['unknowns']} unknown samples, the Icarus waves "
                           f"give {self.reference_unknowns}, so the sampling differs from the bench")
        if self.unknowns:
            first, cone = self.first_unknown
            say(f"first unknown: {first}, {cone}")
            signals = ", ".join(f"{name} {number}" for name, number in sorted(self.unknown_signals.items()))
            return False, f"{first}, {cone.split(':')[0]} ({self.unknowns} unknown samples: {signals})"
        if self.beats_in != self.case["inputs"]:
            return False, f"the block was not sent in the window ({self.beats_in} of {self.case['inputs']} bytes)"
        if not self.received:
            return False, "the block did not leave in the window"
        if self.received[2]:
            return False, f"{self.received[2]} output bytes differ from {CASE}"
        return True, ""


def bus(values, name, width):
    return [values[f"{name}[{index}]"] for index in range(width)]


def bench_unknowns(outputs, clock):
    unknown = []
    if clock == "clk":
        for name in CORE_OUTPUTS:
            if X in ([outputs[name]] if name in outputs else bus(outputs, name, 8)):
                unknown.append(name)
        if outputs["m_axis_tvalid"] == 1 and X in bus(outputs, "m_axis_tdata", 8):
            unknown.append("m_axis_tdata")
    else:
        if outputs["reg_ack"] == X:
            unknown.append("reg_ack")
        if outputs["reg_ack"] == 1 and X in bus(outputs, "reg_rdata", 32):
            unknown.append("reg_rdata")
    return unknown


def read_case(path):
    words = []
    for line in open(path):
        match = re.match(r"\s*([0-9a-fA-F]+)", line)
        if match:
            words.append(int(match.group(1), 16))
    index = 1
    for _ in range(words[0] if words else 0):
        if index + 2 >= len(words):
            break
        inputs = words[index + 1]
        if index + 2 + inputs >= len(words):
            break
        outputs = words[index + 2 + inputs]
        if index + 3 + inputs + outputs > len(words):
            break
        if words[index] & 0xF == 2:
            first = index + 3 + inputs
            return {"inputs": inputs, "expected": words[first:first + outputs]}
        index += 3 + inputs + outputs + 7
    raise Failure(f"no complete depth-2 block in {path}")


if __name__ == "__main__":
    main()
