# Scan chain trace, patterns and comparison

import argparse
import json
import re
import sys

CHAINS = 8
FLUSH_MARGIN = 256
MIN_OVERLAP = 256

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<symbol>.)
""", re.S | re.X)


class ParseError(Exception):
    pass


def plain(name):
    return name[1:] if name and name.startswith("\\") else name


def report(message):
    print(f"scan-shift: {message}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        yield kind, match.group()


def statements(path):
    # Split the file into modules and their statements
    with open(path) as source:
        text = source.read()
    modules = {}
    current = None
    statement = []
    for kind, value in tokens(text):
        if current is None:
            if value == "module":
                current = []
            continue
        if value == "endmodule" and not statement:
            modules[current[0][1]] = current[1:]
            current = None
            continue
        if not current:
            current.append((kind, value))
            continue
        statement.append((kind, value))
        if value == ";":
            current.append(statement)
            statement = []
    if current is not None:
        raise ParseError(f"{path} ends inside a module")
    return modules


def net_name(items, position):
    # Read one bit reference and return its name and the next position
    kind, value = items[position]
    if kind == "number":
        return None, position + 1
    if kind not in ("name", "escaped"):
        raise ParseError(f"expected a net, found {value!r}")
    name = value
    position += 1
    if position < len(items) and items[position][1] == "[":
        if items[position + 2][1] != "]" or items[position + 1][0] != "number":
            raise ParseError(f"unsupported select after {value}")
        name = f"{value}[{items[position + 1][1]}]"
        position += 3
    return name, position


def expression(items, position):
    # Read a pin connection: one bit, a concatenation or nothing
    if items[position][1] == ")":
        return [], position
    if items[position][1] == "{":
        bits = []
        position += 1
        while True:
            name, position = net_name(items, position)
            bits.append(name)
            if items[position][1] == "}":
                return bits, position + 1
            if items[position][1] != ",":
                raise ParseError(f"bad concatenation near {items[position][1]!r}")
            position += 1
    name, position = net_name(items, position)
    return [name], position


def read_models(paths):
    # Pin directions of every cell model
    directions = {}
    for path in paths:
        for module, body in statements(path).items():
            pins = {}
            for statement in body:
                keyword = statement[0][1]
                if keyword not in ("input", "output", "inout"):
                    continue
                for kind, value in statement[1:]:
                    if kind in ("name", "escaped") and value not in ("wire", "reg"):
                        pins[value] = keyword
            directions[module] = pins
    return directions


def read_netlist(path, top, directions):
    modules = statements(path)
    if top not in modules:
        raise ParseError(f"{path} has no module {top}")
    instances = {}
    drivers = {}
    ports = {}

    def drive(net, source):
        if net is not None:
            drivers.setdefault(net, []).append(source)

    for statement in modules[top]:
        keyword = statement[0][1]
        if keyword == "(":
            continue
        if keyword in ("input", "output", "inout"):
            names = [value for kind, value in statement[1:] if kind in ("name", "escaped")]
            width = 1
            if statement[1][1] == "[":
                width = int(statement[2][1]) - int(statement[4][1]) + 1
            for name in names:
                ports[name] = keyword
                if keyword == "input":
                    for bit in range(width):
                        drive(name if width == 1 else f"{name}[{bit}]", ("port", name))
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            target, position = net_name(statement, 1)
            if statement[position][1] != "=":
                raise ParseError(f"unsupported assign to {target}")
            source, position = net_name(statement, position + 1)
            drive(target, ("assign", source))
            continue

        # instance
        cell, name = statement[0][1], statement[1][1]
        if statement[2][1] != "(":
            raise ParseError(f"unsupported statement at {cell} {name}")
        if cell not in directions:
            raise ParseError(f"no model for cell {cell} of {name}")
        pins = {}
        position = 3
        while statement[position][1] != ")":
            if statement[position][1] != ".":
                raise ParseError(f"{name} has a connection by order")
            pin = statement[position + 1][1]
            if statement[position + 2][1] != "(":
                raise ParseError(f"bad connection of {name}/{pin}")
            bits, position = expression(statement, position + 3)
            if statement[position][1] != ")":
                raise ParseError(f"bad connection of {name}/{pin}")
            position += 1
            if statement[position][1] == ",":
                position += 1
            direction = directions[cell].get(pin)
            if direction is None:
                raise ParseError(f"cell {cell} has no pin {pin} ({name})")
            pins[pin] = bits[0] if len(bits) == 1 else bits
            if direction == "output":
                for index, bit in enumerate(bits):
                    drive(bit, ("cell", name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"))
        instances[name] = (cell, pins)
    return instances, drivers, ports


def trace_chain(chain, instances, drivers):
    # Walk back from scan_out through the scan inputs to scan_in
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inversions = 0
    seen = set()
    while net != start:
        if net is None:
            return flops, latches, inversions, "reaches a constant"
        if net in seen:
            return flops, latches, inversions, f"loops at net {net}"
        seen.add(net)
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return flops, latches, inversions, f"net {net} has {len(sources)} drivers"
        source = sources[0]
        if source[0] == "port":
            return flops, latches, inversions, f"reaches port {net} instead of {start}"
        if source[0] == "assign":
            net = source[1]
            continue
        name, pin = source[1], source[2]
        cell, pins = instances[name]
        inverting = pin == "Q_N"
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            flops.append(name)
            follow = "SCD"
        elif LATCH.match(cell) and pin in ("Q", "Q_N"):
            latches.append(name)
            follow = "D"
        elif BUFFER.match(cell):
            follow = "A"
        elif INVERTER.match(cell):
            inverting = True
            follow = "A"
        else:
            return flops, latches, inversions, f"passes through {cell} {plain(name)} (pin {pin} drives net {plain(net)})"
        if inverting:
            inversions += 1
        net = pins.get(follow, [])
        if isinstance(net, list):
            return flops, latches, inversions, f"{plain(name)}/{follow} is not connected"
    flops.reverse()
    latches.reverse()
    return flops, latches, inversions, None


def trace(arguments):
    try:
        directions = read_models(arguments.models)
        instances, drivers, ports = read_netlist(arguments.netlist, arguments.top, directions)
    except (OSError, ParseError, IndexError) as error:
        report(f"cannot read the netlist: {error}")
        return 2
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk", "reg_clk"):
        if port not in ports:
            report(f"the netlist has no port {port}")
            return 2

    # trace every chain
    scan_flops = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell))
    report(f"{len(instances)} instances, {len(scan_flops)} scan flops in {arguments.netlist}")
    chains = []
    owner = {}
    problems = []
    for chain in range(CHAINS):
        flops, latches, inversions, error = trace_chain(chain, instances, drivers)
        for flop in flops:
            owner.setdefault(flop, []).append(chain)
        entry = {"chain": chain, "length": None if error else len(flops), "latches": latches,
                 "inversions": inversions, "head": flops[0] if flops else None,
                 "tail": flops[-1] if flops else None, "error": error, "flops": flops}
        chains.append(entry)
        if error:
            problems.append(f"chain {chain} trace: {error}, after {len(flops)} flops from scan_out[{chain}]")
            report(f"chain {chain}: trace FAIL, {error}, after {len(flops)} flops from scan_out[{chain}]")
        else:
            report(f"chain {chain}: traced {len(flops)} flops from {plain(entry['head'])} to {plain(entry['tail'])}, "
                   f"{len(latches)} lockup latches, {inversions} inversions")

    # check that every scan flop sits on exactly one chain
    complete = [flop for flop in scan_flops if flop in owner
                and all(chains[chain]["error"] is None for chain in owner[flop])]
    missing = [flop for flop in scan_flops if flop not in owner]
    shared = [flop for flop in scan_flops if len(owner.get(flop, [])) > 1]
    coverage = []
    if not scan_flops:
        coverage.append("the netlist has no scan flop")
    if missing:
        coverage.append(f"{len(missing)} scan flops are on no chain, first {plain(missing[0])}")
    if shared:
        coverage.append(f"{len(shared)} scan flops are on more than one chain, first {plain(shared[0])}")
    report(f"{len(complete)} of {len(scan_flops)} scan flops on complete chains")
    for problem in coverage:
        report(f"trace FAIL {problem}")
    problems += coverage

    with open(arguments.out, "w") as output:
        json.dump({"netlist": arguments.netlist, "scan_flops": len(scan_flops), "chains": chains,
                   "problems": problems}, output, indent=1)
    return 1 if problems else 0


def chain_bits(chain, count):
    # Runs of zeros and ones, a walking one and a walking zero, then a PRBS
    bits = [0] * (48 + 3 * chain) + [1] * (48 + 5 * chain)
    for step in range(8):
        bits += [1] + [0] * (9 + chain + step)
    for step in range(8):
        bits += [0] + [1] * (9 + chain + step)
    state = 0x2A5 + 0x1F3 * chain
    while len(bits) < count:
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits[:count]


def patterns(arguments):
    with open(arguments.chains) as source:
        traced = json.load(source)
    lengths = [entry["length"] for entry in traced["chains"] if entry["length"] is not None]
    longest = max(lengths + [-(-traced["scan_flops"] // CHAINS)])
    count = 2 * longest + FLUSH_MARGIN
    columns = [chain_bits(chain, count) for chain in range(CHAINS)]
    with open(arguments.out, "w") as output:
        for cycle in range(count):
            word = sum(columns[chain][cycle] << chain for chain in range(CHAINS))
            output.write(f"{word:0{CHAINS}b}\n")
    print(count)
    return 0


def read_words(path, count):
    # Read one word a line, most significant bit first, x or z for an unknown bit
    words = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip().lower()
            if not re.fullmatch(r"[01xz]{%d}" % CHAINS, text):
                raise ParseError(f"{path} line {number} is not a {CHAINS}-bit word: {line.strip()!r}")
            value = int(text.replace("x", "0").replace("z", "0"), 2)
            unknown = int(re.sub("[01]", "0", text).replace("x", "1").replace("z", "1"), 2)
            words.append((value, unknown))
    if len(words) != count:
        raise ParseError(f"{path} holds {len(words)} words, {count} expected")
    return words


def column(words, chain, field=0):
    return sum(((word[field] >> chain) & 1) << index for index, word in enumerate(words))


def differences(sent, received, unknown, count, shift, invert):
    # Count the bits that differ once the output is moved back by the shift
    width = count - shift
    mask = (1 << width) - 1
    flip = mask if invert else 0
    return bin((((received >> shift) ^ sent ^ flip) | (unknown >> shift)) & mask).count("1")


def compare(arguments):
    label = f"{arguments.simulator}: " if arguments.simulator else ""
    with open(arguments.chains) as source:
        traced = json.load(source)
    try:
        sent = read_words(arguments.patterns, arguments.cycles)
        received = read_words(arguments.results, arguments.cycles)
    except (OSError, ParseError) as error:
        report(f"{label}cannot compare: {error}")
        report(f"{label}SCAN-SHIFT FAIL")
        return 1
    if any(unknown for _, unknown in sent):
        report(f"{label}the patterns hold unknown bits")
        report(f"{label}SCAN-SHIFT FAIL")
        return 1
    count = arguments.cycles
    failures = list(traced["problems"])

    report(f"{label}{'chain':>5} {'traced':>7} {'found':>7} {'compared':>9} {'mismatches':>11} {'unknown':>8}")
    for entry in traced["chains"]:
        chain = entry["chain"]
        pattern = column(sent, chain)
        output = column(received, chain)
        unknown = column(received, chain, 1)

        # find the shift at which the output repeats the input
        found = []
        for shift in range(count - MIN_OVERLAP + 1):
            for invert in (False, True):
                if differences(pattern, output, unknown, count, shift, invert) == 0:
                    found.append((shift, invert))
        found_text = ",".join(f"{shift}{'i' if invert else ''}" for shift, invert in found) or "none"

        # compare against the traced length
        length = entry["length"]
        if length is None:
            compared, mismatches, unknowns = 0, None, None
        else:
            invert = entry["inversions"] % 2 == 1
            compared = count - length
            mismatches = differences(pattern, output, unknown, count, length, invert)
            unknowns = bin(unknown >> length).count("1")
        blank = "-"
        report(f"{label}{chain:>5} {length if length is not None else blank:>7} {found_text:>7} {compared:>9} "
               f"{mismatches if mismatches is not None else blank:>11} "
               f"{unknowns if unknowns is not None else blank:>8}")
        if length is None:
            failures.append(f"chain {chain} has no traced length to compare against")
        elif mismatches:
            failures.append(f"chain {chain}: {mismatches} of {compared} bits differ from the input "
                            f"delayed by {length} cycles, {unknowns} of them unknown")
        elif compared < MIN_OVERLAP:
            failures.append(f"chain {chain}: only {compared} bits compared")
        if not found:
            failures.append(f"chain {chain}: the output repeats the input at no shift")
        elif length is not None and [shift for shift, _ in found] != [length]:
            failures.append(f"chain {chain}: the output repeats the input after {found_text} cycles, "
                            f"the trace gives {length}")

    for failure in failures:
        report(f"{label}FAIL {failure}")
    report(f"{label}SCAN-SHIFT FAIL" if failures else f"{label}SCAN-SHIFT PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Trace, drive and check the scan chains.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("trace", help="trace the chains of a netlist")
    step.add_argument("netlist")
    step.add_argument("--top", default="kourou_rsd")
    step.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell")
    step.add_argument("--out", required=True, help="chain file to write")
    step = steps.add_parser("patterns", help="write the shift patterns, print their length")
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("compare", help="compare the outputs with the patterns")
    step.add_argument("--chains", required=True)
    step.add_argument("--patterns", required=True)
    step.add_argument("--results", required=True)
    step.add_argument("--cycles", type=int, required=True)
    step.add_argument("--simulator", default="", help="name shown on each line")
    arguments = parser.parse_args()
    return {"trace": trace, "patterns": patterns, "compare": compare}[arguments.step](arguments)


if __name__ == "__main__":
    sys.exit(main())
