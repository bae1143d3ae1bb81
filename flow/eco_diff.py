#!/usr/bin/env python3
# Functional ECO: logic difference of two synthesized netlists
"""Find the registers whose next state changed between two synthesized
netlists and the gates that the new netlist needs beyond the old one.

Both netlists are simulated on the same random values of their sources
(ports, register and macro outputs), and a register whose inputs take other
values in the new netlist has a new next state. Synthesis restructures
unchanged logic too, so structure alone can't tell which registers changed.

A gate of the new netlist is reused from the old one where an old gate has
the same structure, or the same values on every pattern while being neither
almost always 0 nor almost always 1 and SAT proves the two equal; only the
rest is copied. A pin of a changed register keeps its net where the
structure is the same or SAT proves the value unchanged. The final netlist is
proved equal to the new one by sign-off's equiv.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import random

RANDOM = random.Random(2026)

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)|^RM_IHPSG13")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
# Inputs that may be swapped, by cell family
COMMUTATIVE = re.compile(r"^sg13g2_(and|nand|or|nor|xor|xnor)\d_\d+$")
# Other cells may swap the numbered pins of one letter (A1 and A2 of an
# a21oi), but not a multiplexer, whose A0 and A1 are the two data inputs
ORDERED = re.compile(r"^sg13g2_mux\d_\d+$")
PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
# Least count of ones, and of zeros, for a match by value
BALANCE = PATTERNS // 64


def log(message):
    print(f"eco_diff: {message}", flush=True)


def read_netlist(path, liberty):
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "netlist.json")
        commands = [f"read_liberty -lib {lib}" for lib in liberty]
        commands += [f"read_verilog {path}", f"write_json {json_path}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
        with open(json_path) as handle:
            design = json.load(handle)
    modules = {name: module for name, module in design["modules"].items()
               if module.get("attributes", {}).get("blackbox") is None and module["cells"]}
    if len(modules) != 1:
        sys.exit(f"eco_diff: ERROR {path} holds {len(modules)} modules with cells, expected the flat top alone")
    return next(iter(modules.values()))


def read_functions(paths):
    """Output functions of the cells, as Python expressions on pattern words."""
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    functions.setdefault(cell, {})[pin] = text.replace("v['0']", "0").replace("v['1']", "MASK")
    return functions


def write_cones(netlist, path, module_name, prefix, sources, outputs):
    """Write the logic between the cut points as a combinational module.

    Registers, macros and clock gates are cut: their outputs become inputs
    named after the instance and pin, and each compared net, named by a cell
    and pin in outputs, becomes an output. Only ports and those names are
    shared by the two modules, so the proof matches nothing else.
    """
    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            return "1'b0"
        source = netlist.driver.get(bit)
        if source is None:
            return "1'b0"
        if source[0] == "port":
            return sources[("port", source[1])]
        if SEQUENTIAL.match(netlist.cells[source[1]]["type"]):
            return sources[("cell", source[1], source[2])]
        return f"{prefix}_net_{bit}"
    wires = set()
    cells = []
    for number, (name, cell) in enumerate(netlist.cells.items()):
        if SEQUENTIAL.match(cell["type"]):
            continue
        pins = []
        for pin, bits in cell["connections"].items():
            if bits:
                name_of_net = net(bits[0])
                if name_of_net.startswith(prefix):
                    wires.add(name_of_net)
                pins.append(f".{pin}({name_of_net})")
        cells.append(f"  {cell['type']} {prefix}_cell_{number} ({', '.join(pins)});")
    lines = [f"module {module_name} ({', '.join(list(sources.values()) + list(outputs))});"]
    lines += [f"  input {name};" for name in sources.values()]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {wire};" for wire in sorted(wires)]
    lines += cells
    for name, (cell, pin) in outputs.items():
        lines.append(f"  assign {name} = {net(netlist.cells[cell]['connections'][pin][0])};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove_equal(old, new, pairs, liberty, scratch):
    """Prove nets of the two netlists equal, each pair named by an old and a new
    (cell, pin). Return the pairs that SAT shows different and those that it
    leaves undecided."""
    sources = {}
    for netlist in (old, new):
        for bit, source in netlist.driver.items():
            if source[0] == "port":
                sources.setdefault(("port", source[1]), None)
            elif SEQUENTIAL.match(netlist.cells[source[1]]["type"]):
                sources.setdefault(("cell", source[1], source[2]), None)
    sources = {key: f"source_{index}" for index, key in enumerate(sorted(sources, key=str))}
    pairs = sorted(pairs)
    outputs = {pair: f"compare_{index}" for index, pair in enumerate(pairs)}
    write_cones(old, os.path.join(scratch, "gold.v"), "gold", "old", sources,
                {name: pair[0] for pair, name in outputs.items()})
    write_cones(new, os.path.join(scratch, "gate.v"), "gate", "new", sources,
                {name: pair[1] for pair, name in outputs.items()})
    # Join both cones in one miter, one output for each compared pin
    ports = list(sources.values()) + [f"differs_{index}" for index in range(len(outputs))]
    miter = [f"module miter ({', '.join(ports)});"]
    miter += [f"  input {name};" for name in sources.values()]
    miter += [f"  output differs_{index};" for index in range(len(outputs))]
    for side in ("gold", "gate"):
        miter += [f"  wire {side}_{name};" for name in outputs.values()]
        connections = [f".{name}({name})" for name in sources.values()]
        connections += [f".{name}({side}_{name})" for name in outputs.values()]
        miter.append(f"  {side} {side}_cones ({', '.join(connections)});")
    for index, name in enumerate(outputs.values()):
        miter.append(f"  assign differs_{index} = gold_{name} ^ gate_{name};")
    miter.append("endmodule")
    with open(os.path.join(scratch, "miter.v"), "w") as handle:
        handle.write("\n".join(miter) + "\n")
    commands = [f"read_liberty -ignore_miss_func {liberty[0]}"]
    commands += [f"read_verilog {scratch}/gold.v {scratch}/gate.v {scratch}/miter.v",
                 "hierarchy -check -top miter", "flatten", "setundef -anyseq", "aigmap", "opt_clean",
                 f"write_aiger -map {scratch}/miter.map {scratch}/miter.aig"]
    with open(os.path.join(scratch, "miter.log"), "w") as messages:
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True, stdout=messages, stderr=messages)

    # Sweep the miter with SAT
    # An output that fraiging turns into constant 0 is proved equal. The
    # conflict limit keeps a hard cone from stalling the run; such an output
    # stays unproved.
    subprocess.run(["yosys-abc", "-q", f"read_aiger {scratch}/miter.aig; strash; fraig -C 5000; "
                    f"write_aiger {scratch}/proved.aig"], check=True, stdout=subprocess.DEVNULL)
    order = {}
    with open(os.path.join(scratch, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[1])] = fields[3]
    with open(os.path.join(scratch, "proved.aig"), "rb") as handle:
        header = handle.readline().split()
        latches, output_count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(output_count)]
    names = {f"differs_{index}": key for index, key in enumerate(outputs)}
    left = [index for index, literal in enumerate(literals) if literal != 0]

    # Decide each output that the sweep left, on its own cone
    # SATISFIABLE is a pattern on which the two nets differ; UNDECIDED means
    # the conflict limit was reached.
    script = "".join(f"read_aiger {scratch}/proved.aig; strash; cone -O {index}; strash; dsat -C 20000; "
                     for index in left)
    verdicts = []
    if left:
        run = subprocess.run(["yosys-abc", "-q", script], check=True, capture_output=True, text=True)
        verdicts = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)\b", run.stdout, re.M)
    if len(verdicts) != len(left):
        sys.exit(f"eco_diff: ERROR {len(verdicts)} SAT verdicts for {len(left)} outputs")
    different = {names[order[index]] for index, verdict in zip(left, verdicts) if verdict == "SATISFIABLE"}
    undecided = {names[order[index]] for index, verdict in zip(left, verdicts) if verdict == "UNDECIDED"}
    return different, undecided


def family(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


class Netlist:
    """Drivers, signatures and names of one flat netlist."""

    def __init__(self, module, table, functions, sources):
        self.functions = functions
        self.sources = sources
        self.value_of = {}
        self.module = module
        self.table = table
        self.cells = module["cells"]
        self.driver = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)
        self.signature_of = {}
        self.registers = [name for name, cell in self.cells.items() if SEQUENTIAL.match(cell["type"])]

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, cell["connections"][pin][0]) for pin, direction in sorted(cell["port_directions"].items())
                if direction == "input" and cell["connections"][pin]]

    def signature(self, bit):
        """Hash-consed signature of a net, built without recursion."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signature_of:
                stack.pop()
                continue
            key, pending = self.source_key(current)
            if pending:
                stack.extend(pending)
                continue
            self.signature_of[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.signature_of[bit]

    def source_value(self, key):
        """Random word of a source, the same in both netlists."""
        if key not in self.sources:
            self.sources[key] = RANDOM.getrandbits(PATTERNS)
        return self.sources[key]

    def value(self, bit):
        """Pattern word of a net, evaluated without recursion."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.value_of:
                stack.pop()
                continue
            if current in ("0", "x", "z"):
                self.value_of[current] = 0
            elif current == "1":
                self.value_of[current] = MASK
            elif current not in self.driver:
                self.value_of[current] = 0
            elif self.driver[current][0] == "port":
                self.value_of[current] = self.source_value(self.driver[current])
            else:
                name, pin = self.driver[current][1], self.driver[current][2]
                cell_type = self.cells[name]["type"]
                if SEQUENTIAL.match(cell_type):
                    self.value_of[current] = self.source_value(("register", name, pin))
                else:
                    pins = self.inputs(name)
                    pending = [net for _, net in pins if net not in self.value_of]
                    if pending:
                        stack.extend(pending)
                        continue
                    values = {input_pin: self.value_of[net] for input_pin, net in pins}
                    expression = self.functions[cell_type][pin]
                    self.value_of[current] = eval(expression, {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.value_of[bit]

    def source_key(self, bit):
        if bit in ("0", "1", "x", "z"):
            return ("const", bit), []
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", bit), []
        if source[0] == "port":
            return ("port", source[1]), []
        name, pin = source[1], source[2]
        cell_type = self.cells[name]["type"]
        if SEQUENTIAL.match(cell_type):
            return ("register", name, pin), []
        pins = self.inputs(name)
        if BUFFER.match(cell_type):
            pins = pins[:1]
        pending = [net for _, net in pins if net not in self.signature_of]
        if pending:
            return None, pending
        if BUFFER.match(cell_type):
            return ("alias", self.signature_of[pins[0][1]]), []
        signatures = [(pin, self.signature_of[net]) for pin, net in pins]
        if COMMUTATIVE.match(cell_type):
            operands = tuple(sorted(signature for _, signature in signatures))
        elif ORDERED.match(cell_type):
            operands = tuple(signatures)
        else:
            groups = {}
            for pin, signature in signatures:
                groups.setdefault(pin.rstrip("0123456789"), []).append(signature)
            operands = tuple((group, tuple(sorted(members))) for group, members in sorted(groups.items()))
        return ("gate", family(cell_type), pin, operands), []

    def resolve(self, signature_id, key_of):
        """Follow buffer aliases to the signature of the driving gate or source."""
        while key_of[signature_id][0] == "alias":
            signature_id = key_of[signature_id][1]
        return signature_id


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist of the frozen release")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch for flow/eco_logic.tcl")
    parser.add_argument("--summary", required=True, help="JSON figures of the difference")
    args = parser.parse_args()

    # Read both netlists into one signature table
    table = {}
    sources = {}
    functions = read_functions(args.liberty)
    log(f"reading {args.old}")
    old = Netlist(read_netlist(args.old, args.liberty), table, functions, sources)
    log(f"reading {args.new}")
    new = Netlist(read_netlist(args.new, args.liberty), table, functions, sources)
    for netlist in (old, new):
        for name, cell in netlist.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    for bit in cell["connections"][pin]:
                        netlist.signature(bit)
                        netlist.value(bit)
        for direction, bit in netlist.port_bits.values():
            netlist.signature(bit)
            netlist.value(bit)
    key_of = {index: key for key, index in table.items()}
    log(f"{len(table)} signatures over both netlists")

    # Index what the old netlist drives
    available = {}
    for bit, signature_id in old.signature_of.items():
        resolved = old.resolve(signature_id, key_of)
        source = old.driver.get(bit)
        if source is None or source[0] != "cell":
            continue
        if BUFFER.match(old.cells[source[1]]["type"]):
            continue
        available.setdefault(resolved, (source[1], source[2]))
    by_value = {}
    for bit, value in old.value_of.items():
        source = old.driver.get(bit)
        if source is None or source[0] != "cell" or BUFFER.match(old.cells[source[1]]["type"]):
            continue
        if BALANCE <= bin(value).count("1") <= PATTERNS - BALANCE:
            by_value.setdefault(value, (source[1], source[2]))

    # Compare the registers and output ports
    old_registers = {name for name, cell in old.cells.items() if SEQUENTIAL.match(cell["type"])}
    new_registers = {name for name, cell in new.cells.items() if SEQUENTIAL.match(cell["type"])}
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit(f"eco_diff: ERROR registers removed by the change: {' '.join(removed)}")
    changed = []
    candidates = []
    added = sorted(new_registers - old_registers)
    for name in sorted(new_registers & old_registers):
        old_cell, new_cell = old.cells[name], new.cells[name]
        if family(old_cell["type"]) != family(new_cell["type"]):
            changed.append(name)
            continue
        pins = new.inputs(name)
        if any(old.value(old_cell["connections"][pin][0]) != new.value(bit) for pin, bit in pins):
            changed.append(name)
        elif any(old.resolve(old.signature_of[old_cell["connections"][pin][0]], key_of)
                 != new.resolve(new.signature_of[bit], key_of) for pin, bit in pins):
            candidates.append(name)
    log(f"{len(changed)} registers differ on random patterns, {len(candidates)} differ in structure alone")

    # Prove the registers that differ in structure alone
    pairs = {((name, pin), (name, pin)) for name in candidates for pin, _ in new.inputs(name)}
    with tempfile.TemporaryDirectory() as scratch:
        different, undecided = prove_equal(old, new, pairs, args.liberty, scratch)
    unproven = sorted({pair[0][0] for pair in different | undecided})
    different_pins = {pair[0] for pair in different}
    log(f"{len(candidates) - len(unproven)} of them proved unchanged, "
        f"{len({pin[0] for pin in different_pins})} shown changed by SAT, "
        f"{len({pair[0][0] for pair in undecided})} undecided")
    changed = sorted(changed + unproven)
    changed_ports = []
    for label, (direction, bit) in new.port_bits.items():
        if direction != "output":
            continue
        if old.value(old.port_bits[label][1]) != new.value(bit):
            changed_ports.append(label)
    if changed_ports:
        sys.exit(f"eco_diff: ERROR output ports changed: {' '.join(changed_ports)}")
    log(f"{len(added)} registers added, {len(changed)} registers with a new next state")

    # Collect the gates to copy behind each changed or added register
    # A match by value rests on the patterns, so each one that the copy uses
    # is proved by SAT; a net whose match is not proved is copied instead,
    # and the cones are collected again until every match used is proved.
    copied = {}
    tentative = {}
    refused = set()
    proved = set()

    def reference(bit):
        """Describe a net of the new netlist by what the layout must connect."""
        signature_id = new.resolve(new.signature_of[bit], key_of)
        key = key_of[signature_id]
        if key[0] == "const":
            return ["tie", "hi" if key[1] == "1" else "lo"]
        if key[0] == "port":
            return ["port", key[1]]
        if key[0] == "register":
            return ["pin", key[1], key[2]]
        found = available.get(signature_id)
        if not found and bit not in refused:
            found = by_value.get(new.value(bit))
            if found and bit not in proved:
                tentative[bit] = found
        if found:
            cell, pin = found
            if TIE.match(old.cells[cell]["type"]):
                return ["tie", "hi" if "hi" in old.cells[cell]["type"] else "lo"]
            return ["pin", cell, pin]
        source = new.driver[bit]
        while BUFFER.match(new.cells[source[1]]["type"]):
            source = new.driver[new.inputs(source[1])[0][1]]
        cell_type = new.cells[source[1]]["type"]
        if TIE.match(cell_type):
            return ["tie", "hi" if "hi" in cell_type else "lo"]
        pending.append(source[1])
        return ["new", source[1], source[2]]

    # Pins that keep their connection
    # A pin of the same structure in both netlists keeps its connection. So
    # does a pin whose values no pattern changed, where SAT proves it unchanged.
    # A register that differs on random patterns changed somewhere, so such a
    # pin is copied unless proved: a change that needs a rare input, such as
    # one register address, can escape every pattern. A pin that SAT showed
    # different above is copied. A pin that SAT left undecided keeps its net:
    # no pattern changed it, and sign-off's equiv judges the result.
    def same_value(name, pin, bit):
        return name in old.cells and old.value(old.cells[name]["connections"][pin][0]) == new.value(bit)

    def same_structure(name, pin, bit):
        return (old.resolve(old.signature_of[old.cells[name]["connections"][pin][0]], key_of)
                == new.resolve(new.signature_of[bit], key_of))

    random_changed = set(changed) - set(unproven)
    to_prove = {((name, pin), (name, pin)) for name in random_changed for pin, bit in new.inputs(name)
                if same_value(name, pin, bit) and not same_structure(name, pin, bit)}
    not_kept = set()
    if to_prove:
        with tempfile.TemporaryDirectory() as scratch:
            not_kept = {pair[0] for pair in set().union(*prove_equal(old, new, to_prove, args.liberty, scratch))}
    log(f"{len(to_prove)} pins of changed registers equal on random patterns, "
        f"{len(to_prove) - len(not_kept)} proved unchanged, {len(not_kept)} copied")
    not_kept |= different_pins

    for round_number in range(1, 11):
        kept_on_patterns = 0
        kept_names = set()
        copied = {}
        tentative = {}
        targets = {}
        for name in changed + added:
            pending = []
            targets[name] = {}
            for pin, bit in new.inputs(name):
                if same_value(name, pin, bit) and (name, pin) not in not_kept:
                    targets[name][pin] = ["keep"]
                    if name in unproven and not same_structure(name, pin, bit):
                        kept_on_patterns += 1
                        kept_names.add(name)
                else:
                    targets[name][pin] = reference(bit)
            while pending:
                cell = pending.pop()
                if cell in copied:
                    continue
                copied[cell] = None
                copied[cell] = {pin: reference(bit) for pin, bit in new.inputs(cell)}
        if not tentative:
            break
        matches = {(found, new.driver[bit][1:3]): bit for bit, found in tentative.items()}
        with tempfile.TemporaryDirectory() as scratch:
            unproved = set().union(*prove_equal(old, new, set(matches), args.liberty, scratch))
        refused |= {matches[pair] for pair in unproved}
        proved |= {bit for pair, bit in matches.items() if pair not in unproved}
        log(f"round {round_number}: {len(matches)} matches by value, {len(matches) - len(unproved)} proved, "
            f"{len(unproved)} copied instead")
    else:
        sys.exit("eco_diff: ERROR matches by value still unproved after 10 rounds")
    log(f"{len(proved)} matches by value proved, {len(refused)} refused")

    # Write the patch
    log(f"{kept_on_patterns} pins of {len(kept_names)} undecided registers kept on random patterns alone: "
        + " ".join(sorted(kept_names)[:4]) + (" ..." if len(kept_names) > 4 else ""))
    log(f"{len(copied)} gates to copy, {len(added)} registers to add")
    with open(args.out, "w") as handle:
        handle.write(f"# Written by flow/eco_diff.py from {args.old} and {args.new}\n")
        handle.write("set eco_gates {\n")
        for cell in sorted(copied):
            connections = " ".join(f"{pin} {{{' '.join(ref)}}}" for pin, ref in copied[cell].items())
            outputs = " ".join(pin for pin, direction in sorted(new.cells[cell]["port_directions"].items())
                               if direction == "output")
            handle.write(f"  {{{{{cell}}} {new.cells[cell]['type']} {{{outputs}}} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name in added + changed:
            state = "added" if name in added else "changed"
            connections = " ".join(f"{pin} {{{' '.join(ref)}}}" for pin, ref in targets[name].items())
            handle.write(f"  {{{{{name}}} {new.cells[name]['type']} {state} {{{connections}}}}}\n")
        handle.write("}\n")
    summary = {
        "old_cells": len(old.cells),
        "new_cells": len(new.cells),
        "registers_added": len(added),
        "registers_changed": len(changed),
        "gates_copied": len(copied),
        "cells_predicted": len(copied) + len(added),
        "pins_proved_kept": len(to_prove) - len(not_kept),
        "pins_copied_unproved": len(not_kept),
        "pins_kept_on_patterns": kept_on_patterns,
        "registers_kept_on_patterns": sorted(kept_names),
        "value_matches_proved": len(proved),
        "value_matches_refused": len(refused),
        "changed": changed,
        "added": added,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    log(f"synthesis difference {len(new.cells) - len(old.cells):+d} cells, "
        f"{summary['cells_predicted']} cells predicted for the layout")


if __name__ == "__main__":
    main()
