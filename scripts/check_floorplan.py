# Floorplan and scan check
#
# Run with OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py DESIGN.odb|DESIGN.def [--start FLOORPLAN.odb]

import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_design import DesignError, read_design  # noqa: E402

TOP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
ASPECT = 1.4
UTILIZATION = 0.54
CHANNEL = 60.0
CHAINS = 8
CHAIN_SPREAD = 10
LOCKUP = "sg13g2_dllrq"
FIRST_STAGE = re.compile(r".*first_stage_reg$")

FRAME_BUFFER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SYNDROME_STORE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
ERROR_MAP = "RM_IHPSG13_1P_256x16_c2_bm_bist"
MACROS = {FRAME_BUFFER: 3, SYNDROME_STORE: 1, ERROR_MAP: 1}

PIN_SIDES = [
    (r"s_axis_.*", "west"),
    (r"m_axis_.*", "east"),
    (r"reg_.*", "south"),
    (r"scan_.*", "south"),
    (r"rst_n", "south"),
    (r"clk", "north"),
]
# supply straps as the integration notes give them, die coordinates in um
STRAP_LAYER = "TopMetal1"
STRAP_WIDTH = 4.0
STRAP_PITCH = 60.0
STRAP_COUNT = 28
STRAP_FIRST_X = {"VSS": 35.36, "VDD": 47.36}

SCAN_PORTS = ["scan_en", "scan_mode"] + [f"scan_in[{i}]" for i in range(CHAINS)] + [f"scan_out[{i}]" for i in range(CHAINS)]

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def passed(message):
    print(f"check_floorplan: ok   {message}")


def load(path):
    if path.endswith(".def") and os.path.isfile(path):
        with open(path) as text:
            content = text.read()
        if not re.search(r"^\s*DESIGN\s+\S+\s*;", content, re.M) or "END DESIGN" not in content:
            raise SystemExit(f"check_floorplan: FAIL {path} is not a complete DEF (no DESIGN or END DESIGN)")
    try:
        return read_design(path)
    except DesignError as error:
        raise SystemExit(f"check_floorplan: FAIL {error}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, tolerance=0.0):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance and
            outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def keepout_of(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    return (die[0] + 0.75 * width, die[1] + 2.0 * height / 3.0, die[2], die[3])


def pin_side(box, die, tolerance=0.5):
    sides = []
    if abs(box[0] - die[0]) <= tolerance:
        sides.append("west")
    if abs(box[2] - die[2]) <= tolerance:
        sides.append("east")
    if abs(box[1] - die[1]) <= tolerance:
        sides.append("south")
    if abs(box[3] - die[3]) <= tolerance:
        sides.append("north")
    return sides


def check_outline(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    print(f"check_floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if abs(ratio - ASPECT) > 0.02:
        fail(f"die aspect ratio {ratio:.3f}, planned {ASPECT}")
    else:
        passed(f"die aspect ratio {ratio:.3f}")
    return die, core


def check_keepout(block, die, keepout):
    print("check_floorplan: keep-out %.2f %.2f %.2f %.2f um" % keepout)
    tolerance = 4.0

    hard = [box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() in (0, 100)]
    if any(covers(box, keepout, tolerance) for box in hard):
        passed("keep-out is a placement blockage")
    else:
        fail("no placement blockage covers the keep-out")
    blocked = [box for box in hard if covers(box, keepout, tolerance)]
    region = blocked[0] if blocked else keepout

    layers = [layer for layer in block.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    missing = []
    for layer in layers:
        boxes = [box_um(block, obstruction.getBBox()) for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer() is not None
                 and obstruction.getBBox().getTechLayer().getName() == layer.getName()]
        if not any(covers(box, keepout, tolerance) for box in boxes):
            missing.append(layer.getName())
    if missing:
        fail("keep-out has no routing obstruction on " + ", ".join(missing))
    else:
        passed(f"keep-out is a routing obstruction on all {len(layers)} routing and cut layers")

    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlap(box_um(block, inst.getBBox()), region)]
    if inside:
        fail(f"{len(inside)} instances lie in the keep-out, first {inside[0]}")
    else:
        passed("keep-out holds no instance")

    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlap(box_um(block, box), region):
                    wires.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            shapes = wire_shapes(block, wire)
            if any(overlap(shape, region) for shape in shapes):
                wires.add(net.getName())
    if wires:
        fail("wires or grid enter the keep-out on nets " + ", ".join(sorted(wires)[:5]))
    else:
        passed("keep-out holds no wire or grid")

    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if overlap(box_um(block, box), region)]
    if pins:
        fail("pins lie in the keep-out: " + ", ".join(pins[:5]))
    else:
        passed("keep-out holds no pin")
    return region


def wire_shapes(block, wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            shapes.append(box_um(block, shape.shape.getBox()))
    return shapes


def check_utilization(block, core, region, label, target=None):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += size
        elif not master.isFiller():
            cells += size
    free = area(core) - area(intersection(core, region))
    utilization = (cells + macros) / free
    print(f"check_floorplan: {label} cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core less keep-out {free:.0f} um2, utilization {100 * utilization:.1f}%")
    if target is not None:
        if abs(utilization - target) > 0.01:
            fail(f"{label} utilization {100 * utilization:.1f}%, planned {100 * target:.0f}%")
        else:
            passed(f"{label} utilization within one point of {100 * target:.0f}%")
    elif utilization > 0.80:
        fail(f"{label} utilization {100 * utilization:.1f}% leaves no room to route")


def check_pins(block, die, keepout):
    wrong = []
    clock_boxes = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if layers != {TOP_LAYER}:
                fail(f"supply pin {name} on {', '.join(sorted(layers))}, planned {TOP_LAYER}")
            continue
        expected = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        boxes = [box_um(block, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} (not placed)")
            continue
        for box in boxes:
            if expected not in pin_side(box, die):
                wrong.append(f"{name} ({'/'.join(pin_side(box, die)) or 'inside'}, planned {expected})")
        if name == "clk":
            clock_boxes = boxes
    if wrong:
        fail(f"{len(wrong)} pins on the wrong side: " + ", ".join(wrong[:6]))
    else:
        passed("every signal pin is on its planned side")
    if clock_boxes and not all(keepout[0] - 100.0 <= box[0] <= keepout[0] for box in clock_boxes):
        fail("clk is not beside the keep-out on the north edge")
    elif clock_boxes:
        passed("clk enters beside the keep-out")


def pins_facing(block, inst):
    box = box_um(block, inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, rect in iterm.getGeometries():
            xs.append(microns(block, (rect.xMin() + rect.xMax()) / 2))
            ys.append(microns(block, (rect.yMin() + rect.yMax()) / 2))
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def check_macros(block, core, keepout):
    before = len(failures)
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            found.setdefault(master.getName(), []).append(inst)
    for name, count in MACROS.items():
        if len(found.get(name, [])) != count:
            fail(f"{len(found.get(name, []))} instances of {name}, planned {count}")
    for name in found:
        if name not in MACROS:
            fail(f"unplanned macro {name}")
    tolerance = 0.5

    for name, insts in found.items():
        for inst in insts:
            box = box_um(block, inst.getBBox())
            if not inst.isPlaced():
                fail(f"{inst.getName()} is not placed")
            if not covers(core, box):
                fail(f"{inst.getName()} lies outside the core")
            if overlap(box, keepout):
                fail(f"{inst.getName()} enters the keep-out")
            print(f"check_floorplan: macro {inst.getName()} at {box[0]:.2f} {box[1]:.2f} "
                  f"{inst.getOrient()}, pins face {pins_facing(block, inst)}")

    placed = [inst for insts in found.values() for inst in insts]
    grid = block.getTech().getManufacturingGrid() or 1
    for index, inst in enumerate(placed):
        x, y = inst.getLocation()
        if x % grid or y % grid:
            fail(f"{inst.getName()} is off the manufacturing grid")
        for other in placed[index + 1:]:
            if overlap(box_um(block, inst.getBBox()), box_um(block, other.getBBox())):
                fail(f"{inst.getName()} overlaps {other.getName()}")

    buffers = sorted(found.get(FRAME_BUFFER, []), key=lambda inst: inst.getBBox().xMin())
    for inst in buffers:
        box = box_um(block, inst.getBBox())
        if abs(box[1] - core[1]) > tolerance:
            fail(f"{inst.getName()} is not flush with the south edge of the core")
        if pins_facing(block, inst) != "north":
            fail(f"{inst.getName()} pins face {pins_facing(block, inst)}, planned north")
    for left, right in zip(buffers, buffers[1:]):
        gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if abs(gap - CHANNEL) > 1.0:
            fail(f"channel of {gap:.2f} um between {left.getName()} and {right.getName()}, planned {CHANNEL:.0f}")

    stores = found.get(SYNDROME_STORE, [])
    maps = found.get(ERROR_MAP, [])
    for inst in stores + maps:
        box = box_um(block, inst.getBBox())
        if abs(box[3] - core[3]) > tolerance:
            fail(f"{inst.getName()} is not flush with the north edge of the core")
        if pins_facing(block, inst) != "south":
            fail(f"{inst.getName()} pins face {pins_facing(block, inst)}, planned south")
    for inst in stores:
        if abs(box_um(block, inst.getBBox())[0] - core[0]) > tolerance:
            fail(f"{inst.getName()} does not start at the west corner")
    for inst in maps:
        if stores and inst.getBBox().xMin() < stores[0].getBBox().xMax():
            fail(f"{inst.getName()} is not east of the syndrome store")
    if len(failures) == before:
        passed("macros placed and facing as planned")


def check_supplies(block):
    open_pins = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                 for iterm in inst.getITerms()
                 if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    if open_pins:
        fail(f"{len(open_pins)} supply pins are unconnected, first {open_pins[0]}")
    else:
        passed("every supply pin is connected")


def check_straps(block, keepout):
    before = len(failures)
    for name, first_x in STRAP_FIRST_X.items():
        net = block.findNet(name)
        straps = {}
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != STRAP_LAYER:
                        continue
                    shape = box_um(block, box)
                    if shape[3] - shape[1] > shape[2] - shape[0]:
                        centre = round((shape[0] + shape[2]) / 2.0, 3)
                        straps.setdefault(centre, []).append(shape)
        expected = [round(first_x + STRAP_PITCH * k, 3) for k in range(STRAP_COUNT)]
        missing = [x for x in expected if x not in straps]
        extra = [x for x in sorted(straps) if x not in expected]
        narrow = [x for x, shapes in straps.items() if any(abs(s[2] - s[0] - STRAP_WIDTH) > 0.005 for s in shapes)]
        print(f"check_floorplan: {name} has {len(straps)} {STRAP_LAYER} straps, planned {STRAP_COUNT} "
              f"at x = {first_x:.2f} + {STRAP_PITCH:.0f}k um")
        if missing:
            fail(f"{name} straps missing at x = " + ", ".join(f"{x:.2f}" for x in missing[:4]) + " um")
        if extra:
            fail(f"{name} straps off the planned positions at x = " + ", ".join(f"{x:.2f}" for x in extra[:4]) + " um")
        if narrow:
            fail(f"{name} straps not {STRAP_WIDTH} um wide at x = " + ", ".join(f"{x:.2f}" for x in sorted(narrow)[:4]) + " um")
        inside = [x for x, shapes in straps.items() if any(overlap(s, keepout) for s in shapes)]
        if inside:
            fail(f"{name} straps enter the keep-out at x = " + ", ".join(f"{x:.2f}" for x in sorted(inside)[:4]) + " um")
    if len(failures) == before:
        passed("supply straps at the positions of the integration notes")


def check_released(block, released):
    # The outline, keep-out and macros of a drop-in grade are those of the release.
    before = len(failures)
    for label, mine, theirs in (("die", block.getDieArea(), released.getDieArea()),
                                ("core", block.getCoreArea(), released.getCoreArea())):
        if box_um(block, mine) != box_um(released, theirs):
            fail(f"{label} %.2f %.2f %.2f %.2f um differs from the release's %.2f %.2f %.2f %.2f um"
                 % (box_um(block, mine) + box_um(released, theirs)))
    for inst in released.getInsts():
        if not inst.getMaster().isBlock():
            continue
        mine = block.findInst(inst.getName())
        if mine is None:
            fail(f"macro {inst.getName()} of the release is missing")
        elif mine.getLocation() != inst.getLocation() or mine.getOrient() != inst.getOrient():
            fail(f"macro {inst.getName()} moved from the release's place")
    if len(failures) == before:
        passed("die, core and macros as in the released floorplan")


def check_layers(block, flow_dir):
    used = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == CHIP_LAYER:
                    used.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    layer = shape.layer
                    if layer is not None and layer.getName() == CHIP_LAYER:
                        used.add(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == CHIP_LAYER:
                    used.add(bterm.getName())
    if used:
        fail(f"{CHIP_LAYER} is used by " + ", ".join(sorted(used)[:5]))
    else:
        passed(f"nothing is drawn on {CHIP_LAYER}")

    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    settings = []
    for name in sorted(os.listdir(flow_dir)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow_dir, name)) as script:
                for line in script:
                    match = re.match(r"\s*set_routing_layers\s+(.*)", line)
                    if match:
                        settings.extend((name, layers) for layers in re.findall(r"-(?:signal|clock)\s+(\S+)", match.group(1)))
    if not settings:
        fail(f"no set_routing_layers in {flow_dir}")
    for name, layers in settings:
        highest = layers.split("-")[-1]
        layer = tech.findLayer(highest)
        if layer is None or layer.getRoutingLevel() > top:
            fail(f"{name} routes up to {highest}, above {TOP_LAYER}")
    if settings and all(tech.findLayer(layers.split("-")[-1]) is not None and
                        tech.findLayer(layers.split("-")[-1]).getRoutingLevel() <= top for _, layers in settings):
        passed(f"the flow routes no net above {TOP_LAYER}")


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, latches=False):
    # Follow buffers, and lockup latches if asked, back to the net that feeds them.
    for _ in range(64):
        driver = driver_of(net)
        if driver is None:
            return net
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
        elif latches and master.startswith(LOCKUP):
            net = inst.findITerm("D").getNet()
        else:
            return net
    return net


def latch_between(net, source):
    # Name the lockup latch on the path from source to net, if any.
    for _ in range(64):
        driver = driver_of(net)
        if driver is None or net == source:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(LOCKUP):
            return inst
        if not master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return None
        net = inst.findITerm("A").getNet()
    return None


def clock_root(inst, pin="CLK"):
    # Follow the clock pin back through buffers and clock gates to its port.
    net = inst.findITerm(pin).getNet()
    for _ in range(64):
        driver = driver_of(net)
        if driver is None:
            return net.getName() if net is not None else None
        gate = driver.getInst()
        master = gate.getMaster().getName()
        if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = gate.findITerm("CLK").getNet()
        elif gate.findITerm("A") is not None and len([i for i in gate.getITerms() if i.isInputSignal()]) == 1:
            net = gate.findITerm("A").getNet()
        else:
            return None
    return None


def check_scan(block):
    names = {bterm.getName() for bterm in block.getBTerms()}
    missing = [port for port in SCAN_PORTS if port not in names]
    if missing:
        fail("scan ports missing: " + ", ".join(missing))
    else:
        passed("scan ports present")

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("sg13g2_dfrbp", "sg13g2_sdf"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    print(f"check_floorplan: {len(scan)} scan flops, {len(plain)} plain flops")
    if plain:
        fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    if not scan:
        fail("the design has no scan flop")
        return
    enable = block.findNet("scan_en")
    stray = [inst.getName() for inst in scan if through_buffers(inst.findITerm("SCE").getNet()) != enable]
    if stray:
        fail(f"{len(stray)} scan enables do not come from scan_en, first {stray[0]}")
    else:
        passed("every scan enable comes from scan_en")

    own = [inst for inst in scan
           if inst.findITerm("SCD").getNet() is not None
           and through_buffers(inst.findITerm("SCD").getNet()) == inst.findITerm("Q").getNet()]
    if len(own) == len(scan):
        print("check_floorplan: note the chains are not stitched yet, so their lengths are not judged")
        return

    successors = {}
    for inst in scan:
        source = through_buffers(inst.findITerm("SCD").getNet(), latches=True)
        successors.setdefault(source.getName() if source else None, []).append(inst)
    lengths = []
    for index in range(CHAINS):
        net = through_buffers(block.findBTerm(f"scan_in[{index}]").getNet())
        count = 0
        seen = set()
        previous = None
        while net is not None:
            followers = [inst for inst in successors.get(net.getName(), []) if inst.getName() not in seen]
            if len(followers) != 1:
                break
            inst = followers[0]
            if previous is not None and clock_root(previous) != clock_root(inst):
                latch = latch_between(inst.findITerm("SCD").getNet(), net)
                if latch is None:
                    fail(f"chain {index} passes from {clock_root(previous)} to {clock_root(inst)} "
                         f"at {inst.getName()} without a lockup latch")
                elif clock_root(latch, "GATE_N") != clock_root(previous):
                    fail(f"lockup latch {latch.getName()} in chain {index} is not clocked by {clock_root(previous)}")
                else:
                    passed(f"chain {index} passes from {clock_root(previous)} to {clock_root(inst)} "
                           f"through lockup latch {latch.getName()}")
            seen.add(inst.getName())
            previous = inst
            count += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(count)
        port = block.findBTerm(f"scan_out[{index}]")
        if previous is None or port is None or through_buffers(port.getNet()) != net:
            fail(f"chain {index} does not end on scan_out[{index}]")
        elif FIRST_STAGE.match(previous.getName()):
            fail(f"chain {index} ends on the synchronizer stage {previous.getName()}")
    print("check_floorplan: chain lengths " + " ".join(str(length) for length in lengths))
    if sum(lengths) != len(scan):
        fail(f"the chains hold {sum(lengths)} of {len(scan)} scan flops")
    if max(lengths) - min(lengths) > CHAIN_SPREAD:
        fail(f"chain lengths differ by {max(lengths) - min(lengths)}, at most {CHAIN_SPREAD} allowed")
    else:
        passed(f"chain lengths within {CHAIN_SPREAD} of each other")


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets.")
    parser.add_argument("design", help="placed design, .odb or .def")
    parser.add_argument("--start", help="floorplan database, for the starting utilization")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--outline", help="released floorplan that a drop-in grade keeps; the starting "
                        "utilization is then reported against the plan's, not held to it")
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.design}")
    _, block = load(arguments.design)
    die, core = check_outline(block)
    keepout = keepout_of(die)
    region = check_keepout(block, die, keepout)
    check_utilization(block, core, region, "placed")
    if arguments.start:
        _, start = load(arguments.start)
        start_die = box_um(start, start.getDieArea())
        start_core = box_um(start, start.getCoreArea())
        if arguments.outline:
            check_utilization(start, start_core, keepout_of(start_die), "floorplan")
            print(f"check_floorplan: the starting utilization is reported against the planned {100 * UTILIZATION:.0f}%; "
                  "the outline is the release's")
        else:
            check_utilization(start, start_core, keepout_of(start_die), "floorplan", UTILIZATION)
    if arguments.outline:
        _, released = load(arguments.outline)
        check_released(block, released)
    check_pins(block, die, keepout)
    check_macros(block, core, keepout)
    check_supplies(block)
    check_straps(block, keepout)
    check_layers(block, arguments.flow)
    check_scan(block)

    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: PASSED")


main()
