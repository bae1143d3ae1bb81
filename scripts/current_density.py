# Current density of the supply grid
#
# Run with OpenROAD's Python:
#   openroad -python -exit scripts/current_density.py [IR_DIR] [DESIGN.odb|DESIGN.def] [--out DIR]

import argparse
import collections
import csv
import math
import os
import re
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_design import TECH_LEF, DesignError, read_design  # noqa: E402

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]

# A wire segment may run off its net's shapes by at most TOLERANCE_UM. The
# analysis merges nodes that lie closer than its node pitch, so the row of a via
# can sit a few um off the via. It is matched to the nearest via of its layers
# within VIA_REACH_UM.
TOLERANCE_UM = 0.005
VIA_REACH_UM = 5.0
GRID_UM = 4.0
POWER_TOLERANCE = 0.02
LISTED = 50


def stop(message):
    print(f"current_density: FAIL {message}")
    sys.exit(1)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def read_limits(path):
    if not os.path.isfile(path):
        stop(f"cannot read the technology LEF {path}")
    layers = []
    current = None
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            line = line.split("#", 1)[0].strip()
            if current is None:
                start = re.fullmatch(r"LAYER\s+(\S+)", line)
                if start:
                    current = {"name": start.group(1), "type": None, "limit": None}
                continue
            if re.fullmatch(r"END\s+" + re.escape(current["name"]), line):
                layers.append(current)
                current = None
                continue
            kind = re.fullmatch(r"TYPE\s+(\S+)\s*;", line)
            if kind:
                current["type"] = kind.group(1)
            density = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+(.*)", line)
            if density:
                value = re.fullmatch(r"([0-9.eE+-]+)\s*;", density.group(1).strip())
                if not value or float(value.group(1)) <= 0.0:
                    stop(f"line {number} of {path}: only a single positive DCCURRENTDENSITY AVERAGE value is "
                         f"understood, not '{line}'")
                current["limit"] = float(value.group(1))
    if current is not None:
        stop(f"layer {current['name']} of {path} has no END")
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not any(layer["limit"] is not None for layer in stack):
        stop(f"{path} gives no DCCURRENTDENSITY for any layer")
    return stack


def cut_between(stack, bottom, top):
    names = [layer["name"] for layer in stack]
    if bottom not in names or top not in names:
        return None
    low, high = sorted((names.index(bottom), names.index(top)))
    between = stack[low + 1:high]
    if len(between) != 1 or between[0]["type"] != "CUT":
        return None
    return between[0]


def load(path):
    try:
        return read_design(path)[1]
    except DesignError as error:
        stop(str(error))


class Shapes:
    """Rectangles of one net, by layer, in a uniform grid."""

    def __init__(self, cell):
        self.cell = cell
        self.boxes = []
        self.grid = collections.defaultdict(list)

    def add(self, layer, x_min, y_min, x_max, y_max, origin, rank):
        index = len(self.boxes)
        self.boxes.append((x_min, y_min, x_max, y_max, origin, rank))
        for column in range(x_min // self.cell, x_max // self.cell + 1):
            for row in range(y_min // self.cell, y_max // self.cell + 1):
                self.grid[layer, column, row].append(index)

    def near(self, layer, x_min, y_min, x_max, y_max):
        found = set()
        for column in range(x_min // self.cell, x_max // self.cell + 1):
            for row in range(y_min // self.cell, y_max // self.cell + 1):
                found.update(self.grid.get((layer, column, row), ()))
        return [self.boxes[index] for index in found]


Via = collections.namedtuple("Via", "name x y cuts cut_centers")


class Vias:
    """Vias of one net, by bottom and top layer."""

    def __init__(self, cell):
        self.cell = cell
        self.by_center = collections.defaultdict(list)
        self.by_cut = collections.defaultdict(list)
        self.grid = collections.defaultdict(list)

    def add(self, pair, via):
        self.by_center[pair, via.x, via.y].append(via)
        for x, y in via.cut_centers:
            self.by_cut[pair, x, y].append(via)
        self.grid[pair, via.x // self.cell, via.y // self.cell].append(via)

    def find(self, pair, ends):
        # Prefer a via center or a cut center at a node, then the nearest via in reach
        for end in ends:
            found = self.by_center.get((pair,) + end)
            if found:
                return found[0], sum(via.cuts for via in found), 0
        for end in ends:
            found = self.by_cut.get((pair,) + end)
            if found:
                return found[0], len(found), 0
        best = None
        for column in {end[0] // self.cell + step for end in ends for step in (-1, 0, 1)}:
            for row in {end[1] // self.cell + step for end in ends for step in (-1, 0, 1)}:
                for via in self.grid.get((pair, column, row), ()):
                    distance = max(max(abs(end[0] - via.x), abs(end[1] - via.y)) for end in ends)
                    if distance <= self.cell and (best is None or distance < best[1]):
                        best = (via, distance)
        if best is None:
            return None, 0, None
        return best[0], best[0].cuts, best[1]


def collect(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        stop(f"the design has no net {net_name}")
    cell = round(GRID_UM * block.getDbUnitsPerMicron())
    shapes = Shapes(cell)
    vias = Vias(round(VIA_REACH_UM * block.getDbUnitsPerMicron()))
    counts = collections.Counter()

    # Take the special wires and the metal of their vias
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                layer = box.getTechLayer().getName()
                shapes.add(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType().lower(), 3)
                counts["wires"] += 1
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = []
            for part in via.getBoxes():
                layer = part.getTechLayer()
                rect = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                if layer.getType() == "CUT":
                    cuts.append(((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2))
                else:
                    shapes.add(layer.getName(), *rect, f"pad of {via.getName()}", 2)
            if not cuts:
                stop(f"via {via.getName()} of {net_name} at {x} {y} has no cuts")
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            vias.add(pair, Via(via.getName(), x, y, len(cuts), cuts))
            counts["vias"] += 1

    # Take the supply pins of the cells and macros
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        origin = f"{'macro' if master.isBlock() else 'cell'} pin {master.getName()}/{iterm.getMTerm().getName()}"
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes.add(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), origin, 0)
                counts["pins"] += 1

    # Take the block pins, which the analysis feeds as wires
    pins = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    shapes.add(layer.getName(), *rect, "block pin", 1)
                    pins.append((layer.getName(), rect))
                    counts["block pins"] += 1

    print(f"current_density: {net_name} has {counts['wires']} wires, {counts['vias']} vias, "
          f"{counts['pins']} pin shapes and {counts['block pins']} block pin shapes")
    return shapes, vias, pins


def read_table(path, net_name):
    if not os.path.isfile(path):
        stop(f"missing current table {path}")
    rows = []
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != HEADER:
            stop(f"{path} does not start with the header {','.join(HEADER)}")
        for row in reader:
            where = f"line {reader.line_num} of {path}"
            if len(row) != len(HEADER) or not row[0] or not row[3]:
                stop(f"unparsed {where}: {','.join(row)}")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                stop(f"unparsed {where}: {','.join(row)}")
            if not all(math.isfinite(value) for value in values) or values[4] < 0.0:
                stop(f"unparsed {where}: {','.join(row)}")
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        stop(f"{path} holds no segments")

    # Check the table against the analysis log, so that a cut-off table fails
    log = os.path.join(os.path.dirname(path), f"{net_name}.log")
    if not os.path.isfile(log):
        stop(f"missing analysis log {log}")
    with open(log) as text:
        report = text.read()
    figures = {}
    for name, pattern in (("resistors", r"Number of resistors\s*:\s*(\d+)"),
                          ("power", r"Total power\s*:\s*(\S+) W"), ("supply", r"Supply voltage\s*:\s*(\S+) V")):
        found = re.findall(pattern, report)
        if len(found) != 1:
            stop(f"{log} does not give the {name} once")
        try:
            figures[name] = float(found[0])
        except ValueError:
            stop(f"unparsed {name} '{found[0]}' in {log}")
    if figures["resistors"] != len(rows):
        stop(f"{path} holds {len(rows)} segments, but {log} reports {figures['resistors']:.0f} resistors")
    return rows, figures


def clip(x0, y0, x1, y1, box, margin):
    # Clip the segment to the box grown by the margin, as a range of 0..1
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((x0, x1 - x0, box[0] - margin, box[2] + margin),
                                      (y0, y1 - y0, box[1] - margin, box[3] + margin)):
        if step == 0:
            if start < lower or start > upper:
                return None
            continue
        first, second = (lower - start) / step, (upper - start) / step
        if first > second:
            first, second = second, first
        low, high = max(low, first), min(high, second)
        if low > high:
            return None
    return low, high


def wire_width(shapes, layer, x0, y0, x1, y1, margin):
    # Width is across the flow: the box's height for a horizontal run, its width
    # for a vertical one, and its narrow side for a slanted link between nodes.
    # Where boxes overlap the widest counts; the narrowest point of the run rules.
    candidates = shapes.near(layer, min(x0, x1) - margin, min(y0, y1) - margin,
                             max(x0, x1) + margin, max(y0, y1) + margin)
    spans = []
    for box in candidates:
        span = clip(x0, y0, x1, y1, box, margin)
        if span is None:
            continue
        if y0 == y1 and x0 != x1:
            across = box[3] - box[1]
        elif x0 == x1 and y0 != y1:
            across = box[2] - box[0]
        else:
            across = min(box[2] - box[0], box[3] - box[1])
        spans.append((span[0], span[1], (across, box[5]), box[4]))
    if not spans:
        return None, None, 1.0
    if x0 == x1 and y0 == y1:
        best = max(spans, key=lambda span: span[2])
        return best[2][0], best[3], 0.0
    marks = sorted({0.0, 1.0} | {span[0] for span in spans} | {span[1] for span in spans})
    narrowest = None
    uncovered = 0.0
    for start, end in zip(marks, marks[1:]):
        middle = 0.5 * (start + end)
        covering = [span for span in spans if span[0] <= middle <= span[1]]
        if not covering:
            uncovered += end - start
            continue
        best = max(covering, key=lambda span: span[2])
        if narrowest is None or best[2][0] < narrowest[0]:
            narrowest = (best[2][0], best[3])
    if narrowest is None:
        return None, None, 1.0
    return narrowest[0], narrowest[1], uncovered


class Results:
    """Worst segment and segments over the limit, by net and layer."""

    def __init__(self):
        self.layers = collections.OrderedDict()
        self.over = []

    def add(self, net_name, name, unit, limit, density, amperes, detail):
        ratio = density / limit
        layer = self.layers.setdefault((net_name, name), {"unit": unit, "limit": limit, "segments": 0, "over": 0,
                                                          "worst": None})
        layer["segments"] += 1
        if layer["worst"] is None or ratio > layer["worst"][1]:
            layer["worst"] = (density, ratio, amperes, detail)
        if ratio > 1.0:
            layer["over"] += 1
            self.over.append((net_name, name, detail, amperes, density, ratio))


def judge(net_name, rows, shapes, vias, pins, stack, dbu, scale, results):
    names = [layer["name"] for layer in stack]
    routing = {layer["name"]: layer for layer in stack if layer["type"] == "ROUTING"}
    margin = round(TOLERANCE_UM * dbu)
    pin_currents = [0.0] * len(pins)
    unmatched = []
    unknown = set()
    moved = []
    started = time.time()

    for number, (layer0, x0, y0, layer1, x1, y1, amperes) in enumerate(rows, start=1):
        if number % 100000 == 0:
            print(f"current_density: {net_name} {number} of {len(rows)} segments, {time.time() - started:.0f} s")
        amperes *= scale
        ends = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]
        where = f"({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})"

        # Judge a wire segment per um of width
        if layer0 == layer1:
            layer = routing.get(layer0)
            if layer is None or layer["limit"] is None:
                unknown.add(layer0)
                continue
            width, origin, uncovered = wire_width(shapes, layer0, *ends[0], *ends[1], margin)
            length = math.hypot(x1 - x0, y1 - y0)
            if width is None or uncovered * length > TOLERANCE_UM:
                off = f"{uncovered * length:.3f} um off the net's shapes"
                unmatched.append((net_name, layer0, where, amperes, off))
                continue
            results.add(net_name, layer0, "mA/um", layer["limit"], 1000.0 * amperes / (width / dbu), amperes,
                        f"{where} um, {width / dbu:.3f} um wide ({origin})")
            continue

        # Judge a via per cut
        # The kit's cut limits are per cut, as Via1's 0.4 mA matches a minimum
        # Metal2 wire at 2 mA/um, although LEF reads them per um2 of cut.
        if layer0 not in names or layer1 not in names:
            unknown.add(layer0 if layer0 not in names else layer1)
            continue
        if names.index(layer0) > names.index(layer1):
            layer0, layer1 = layer1, layer0
            ends.reverse()
        layer = cut_between(stack, layer0, layer1)
        if layer is None:
            unmatched.append((net_name, f"{layer0}-{layer1}", where, amperes, "not one cut layer apart"))
            continue
        if layer["limit"] is None:
            unknown.add(layer["name"])
            continue
        via, cuts, distance = vias.find((layer0, layer1), ends)
        if via is None:
            unmatched.append((net_name, layer["name"], where, amperes, "no via of these layers in reach"))
            continue
        if distance:
            moved.append(distance / dbu)
        results.add(net_name, layer["name"], "mA/cut", layer["limit"], 1000.0 * amperes / cuts, amperes,
                    f"via at ({via.x / dbu:.3f}, {via.y / dbu:.3f}) um, {cuts} cuts ({via.name})")
        for index, (pin_layer, box) in enumerate(pins):
            if pin_layer == layer1 and box[0] <= via.x <= box[2] and box[1] <= via.y <= box[3]:
                pin_currents[index] += amperes

    # Bound the current along each block pin
    # The analysis holds every node of a block pin at the supply, so the table
    # shows no current along it. The whole current that the pin hands down is
    # judged instead, as if it entered at one end.
    for (pin_layer, box), amperes in zip(pins, pin_currents):
        layer = routing.get(pin_layer)
        if layer is None or layer["limit"] is None:
            unknown.add(pin_layer)
            continue
        width = min(box[2] - box[0], box[3] - box[1]) / dbu
        results.add(net_name, f"{pin_layer} pin", "mA/um", layer["limit"], 1000.0 * amperes / width, amperes,
                    f"pin ({box[0] / dbu:.3f}, {box[1] / dbu:.3f})-({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um, "
                    f"{width:.3f} um wide, whole current")

    print(f"current_density: {net_name} judged {len(rows)} segments in {time.time() - started:.0f} s, "
          f"{len(moved)} vias matched off their nodes, at most {max(moved, default=0.0):.3f} um away")
    return unmatched, unknown, sum(pin_currents)


def main():
    parser = argparse.ArgumentParser(description="Check the supply grid's currents against the LEF's DC limits.")
    parser.add_argument("ir", nargs="?", default="build/signoff/full/ir", help="folder of NET.current.csv and NET.log")
    parser.add_argument("design", nargs="?", default="build/flow/final/kourou_rsd.odb",
                        help="routed design, .odb or .def")
    parser.add_argument("--out", default="build/current_density", help="folder for the results")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current (default 1)")
    arguments = parser.parse_args()
    started = time.time()

    # Clear the previous results, so that none is read twice
    for name in ("layers.csv", "over_limit.csv", "unmatched.csv", "current_density.txt"):
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)

    # Read the limits, the design and the tables
    print(f"current_density: limits from {arguments.lef}")
    stack = read_limits(arguments.lef)
    for layer in stack:
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
        limit = "none" if layer["limit"] is None else f"{layer['limit']:g} {unit}"
        print(f"current_density:   {layer['name']:<10} {limit}")
    tables = {}
    figures = {}
    for net_name in NETS:
        path = os.path.join(arguments.ir, f"{net_name}.current.csv")
        print(f"current_density: reading {path}")
        tables[net_name], figures[net_name] = read_table(path, net_name)
    print(f"current_density: reading {arguments.design}")
    block = load(arguments.design)
    dbu = block.getDbUnitsPerMicron()
    if arguments.scale != 1.0:
        print(f"current_density: every current is scaled by {arguments.scale:g}")

    # Judge each net
    results = Results()
    unmatched = []
    unknown = set()
    totals = []
    supply = max(figures[net_name]["supply"] for net_name in NETS)
    for net_name in NETS:
        shapes, vias, pins = collect(block, net_name)
        net_unmatched, net_unknown, handed = judge(net_name, tables[net_name], shapes, vias, pins, stack, dbu,
                                                   arguments.scale, results)
        unmatched += net_unmatched
        unknown |= net_unknown

        # Compare the current through the pins with the block's power
        # This holds the tables to amperes and to the whole block.
        expected = arguments.scale * figures[net_name]["power"] / supply if supply > 0.0 else 0.0
        print(f"current_density: {net_name} block pins hand down {1000.0 * handed:.3f} mA, the analysed power over "
              f"the supply gives {1000.0 * expected:.3f} mA")
        if expected <= 0.0 or abs(handed - expected) > POWER_TOLERANCE * expected:
            totals.append(f"{net_name} block pins hand down {1000.0 * handed:.3f} mA, not the "
                          f"{1000.0 * expected:.3f} mA of the analysed power, within {100 * POWER_TOLERANCE:.0f}%")
    over = sorted(results.over, key=lambda item: -item[5])

    # Write the results
    os.makedirs(arguments.out, exist_ok=True)
    order = {layer["name"]: index for index, layer in enumerate(stack)}
    summary = sorted(results.layers.items(),
                     key=lambda item: (item[0][0], order.get(item[0][1].split()[0], -1), item[0][1]))
    lines = [f"{'net':<4} {'layer':<14} {'segments':>8} {'limit':>13} {'worst':>14} {'ratio':>7} {'over':>5}  where"]
    with open(os.path.join(arguments.out, "layers.csv"), "w", newline="") as target:
        table = csv.writer(target)
        table.writerow(["net", "layer", "unit", "limit", "segments", "worst", "worst_ratio", "worst_current_A",
                        "worst_where", "over_limit"])
        for (net_name, name), layer in summary:
            density, ratio, amperes, detail = layer["worst"]
            unit = layer["unit"]
            table.writerow([net_name, name, unit, layer["limit"], layer["segments"], f"{density:.5g}", f"{ratio:.4f}",
                            f"{amperes:.3e}", detail, layer["over"]])
            lines.append(f"{net_name:<4} {name:<14} {layer['segments']:>8} {layer['limit']:>6g} {unit:<6} "
                         f"{density:>7.4f} {unit:<6} {ratio:>7.4f} {layer['over']:>5}  {detail}")
    with open(os.path.join(arguments.out, "over_limit.csv"), "w", newline="") as target:
        table = csv.writer(target)
        table.writerow(["net", "layer", "where", "current_A", "density", "ratio"])
        for net_name, name, detail, amperes, density, ratio in over:
            table.writerow([net_name, name, detail, f"{amperes:.3e}", f"{density:.5g}", f"{ratio:.4f}"])
    with open(os.path.join(arguments.out, "unmatched.csv"), "w", newline="") as target:
        table = csv.writer(target)
        table.writerow(["net", "layer", "where", "current_A", "reason"])
        table.writerows(unmatched)
    with open(os.path.join(arguments.out, "current_density.txt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"current_density: {line}")
    print(f"current_density: results in {arguments.out}, {time.time() - started:.0f} s in all")

    # Judge the whole grid
    problems = len(totals)
    for message in totals:
        print(f"current_density: FAIL {message}")
    for name in sorted(unknown):
        print(f"current_density: FAIL layer {name} is in the tables but has no DCCURRENTDENSITY in {arguments.lef}")
        problems += 1
    for net_name, name, where, amperes, reason in unmatched[:LISTED]:
        print(f"current_density: FAIL unmatched {net_name} {name} segment {where} um, {amperes:.3e} A: {reason}")
    if unmatched:
        print(f"current_density: FAIL {count(len(unmatched), 'segment')} unmatched"
              + (f", all listed in {arguments.out}/unmatched.csv" if len(unmatched) > LISTED else ""))
        problems += 1
    for net_name, name, detail, amperes, density, ratio in over[:LISTED]:
        print(f"current_density: FAIL {net_name} {name} at {ratio:.2f} times its limit, {amperes:.3e} A, {detail}")
    if over:
        print(f"current_density: FAIL {count(len(over), 'segment')} over the limit, all listed in "
              f"{arguments.out}/over_limit.csv")
        problems += 1
    if problems:
        sys.exit(1)
    (net_name, name), layer = max(summary, key=lambda item: item[1]["worst"][1])
    print(f"current_density: PASS every segment of {' and '.join(NETS)} within its limit, worst at "
          f"{layer['worst'][1]:.3f} of the limit on {name} of {net_name}")


main()
