# Utilization of a layout
#
# Run with OpenROAD's Python:
#   openroad -python -exit scripts/utilization.py DESIGN.odb|DESIGN.def [--max 0.70] [--min FRACTION] [--csv FILE]

import argparse
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_design import DesignError, read_design  # noqa: E402



def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def half_up(value):
    return math.floor(value + 0.5)


def load(path):
    try:
        return read_design(path)[1]
    except DesignError as error:
        fail(str(error))


def keepout_from_blockages(block, die):
    # Take the hard placement blockage that reaches the die's north-east corner
    tolerance = 0.01
    found = []
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getMaxDensity() not in (0, 100):
            continue
        box = box_um(block, blockage.getBBox())
        if box[2] >= die[2] - tolerance and box[3] >= die[3] - tolerance:
            found.append(box)
    if not found:
        fail("no hard placement blockage reaches the north-east corner of the die, so the keep-out is unknown")
    if len(found) > 1:
        fail(f"{len(found)} hard placement blockages reach the north-east corner of the die")
    return found[0]


def keepout_from_rule(block, die, core):
    # Redo the floorplan's rounding: keep-out edges on whole sites and rows
    rows = list(block.getRows())
    if not rows:
        fail("the design has no rows, so the keep-out can't be recomputed")
    site = rows[0].getSite()
    site_width = microns(block, site.getWidth())
    row_height = microns(block, site.getHeight())
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    margin = core[1] - die[1]
    x = half_up(0.75 * die_width / site_width) * site_width
    y = margin + half_up((2.0 * die_height / 3.0 - margin) / row_height) * row_height
    return (die[0] + x, die[1] + y, die[2], die[3])


def classify(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP"):
        return "fill"
    if master.getType() == "CORE_ANTENNACELL" or name.startswith("sg13g2_antennanp"):
        return "antenna"
    if name.startswith("sg13g2_dlygate"):
        return "delay"
    if name.startswith(("sg13g2_buf_", "sg13g2_inv_")):
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        net = output.getNet() if output is not None else None
        if net is not None and net.getSigType() == "CLOCK":
            return "clock"
        if name.startswith("sg13g2_buf_"):
            return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Measure the utilization over the core less the keep-out.")
    parser.add_argument("design", help="design, .odb or .def")
    parser.add_argument("--max", type=float, default=0.70, help="highest utilization allowed, as a fraction (default 0.70)")
    parser.add_argument("--min", type=float, help="lowest utilization allowed, as a fraction")
    parser.add_argument("--csv", help="file to write the figures to")
    arguments = parser.parse_args()

    print(f"utilization: reading {arguments.design}")
    block = load(arguments.design)
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    if area(core) <= 0.0:
        fail("the design has no core area")

    # Find the keep-out
    keepout = keepout_from_blockages(block, die)
    expected = keepout_from_rule(block, die, core)
    print("utilization: keep-out %.2f %.2f %.2f %.2f um" % keepout)
    if any(abs(a - b) > 0.01 for a, b in zip(keepout, expected)):
        fail("keep-out blockage %.2f %.2f %.2f %.2f um differs from the floorplan's rule, %.2f %.2f %.2f %.2f um"
             % (keepout + expected))

    # Sum the areas by kind of cell
    groups = ("logic", "clock", "buffer", "delay", "antenna", "macro", "fill")
    counts = dict.fromkeys(groups, 0)
    areas = dict.fromkeys(groups, 0.0)
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = classify(inst)
        counts[kind] += 1
        areas[kind] += microns(block, master.getWidth()) * microns(block, master.getHeight())
    cell_kinds = ("logic", "clock", "buffer", "delay", "antenna")
    cells = sum(areas[kind] for kind in cell_kinds)
    cell_count = sum(counts[kind] for kind in cell_kinds)
    macros = areas["macro"]
    if cell_count == 0:
        fail("the design has no standard cells")

    keepout_in_core = area(intersection(core, keepout))
    free = area(core) - keepout_in_core
    utilization = (cells + macros) / free
    density = cells / (free - macros)

    rows = [
        ("standard cells", cell_count, cells),
        ("  clock tree buffers and inverters", counts["clock"], areas["clock"]),
        ("  other buffers", counts["buffer"], areas["buffer"]),
        ("  delay cells", counts["delay"], areas["delay"]),
        ("  antenna diodes", counts["antenna"], areas["antenna"]),
        ("  other logic", counts["logic"], areas["logic"]),
        ("macros", counts["macro"], macros),
        ("fill and decap, not counted", counts["fill"], areas["fill"]),
        ("core", None, area(core)),
        ("keep-out inside the core", None, keepout_in_core),
        ("core less keep-out", None, free),
    ]
    print(f"utilization: {'area':<36} {'instances':>10} {'um2':>13}")
    for label, count, size in rows:
        print(f"utilization: {label:<36} {'' if count is None else count:>10} {size:>13,.0f}")
    print(f"utilization: (cells + macros) / (core - keep-out) = {100 * utilization:.1f}%")
    print(f"utilization: cell density outside the macros and the keep-out {100 * density:.1f}%")

    if arguments.csv:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
        with open(arguments.csv, "w") as table:
            table.write("area,instances,um2\n")
            for label, count, size in rows:
                table.write(f"{label.strip()},{'' if count is None else count},{size:.2f}\n")
            table.write(f"utilization,,{utilization:.4f}\n")
            table.write(f"cell density,,{density:.4f}\n")
        print(f"utilization: figures written to {arguments.csv}")

    # Judge the bounds
    if utilization > arguments.max:
        fail(f"utilization {100 * utilization:.1f}% is over the limit of {100 * arguments.max:.1f}%")
    if arguments.min is not None and utilization < arguments.min:
        fail(f"utilization {100 * utilization:.1f}% is under the limit of {100 * arguments.min:.1f}%")
    bounds = f"at most {100 * arguments.max:.1f}%"
    if arguments.min is not None:
        bounds = f"at least {100 * arguments.min:.1f}% and " + bounds
    print(f"utilization: PASS {100 * utilization:.1f}% is {bounds}")


main()
