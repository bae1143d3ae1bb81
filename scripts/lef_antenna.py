# Antenna areas of the abstract's pins
#
# Run with OpenROAD's Python:
#   openroad -python -exit scripts/lef_antenna.py DESIGN.odb ABSTRACT.lef [--unread PORT ...] [--report FILE] [--edit FILE]

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_design import TECH_LEF, DesignError, read_design  # noqa: E402

AREA_FORMAT = "{:.4f}"


def fail(message):
    print(f"lef_antenna: FAIL {message}")
    sys.exit(1)


def expand(names):
    # Spell out bus ranges such as reg_wdata[31:16]
    found = set()
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            found.update(f"{match.group(1)}[{bit}]" for bit in range(low, high + 1))
        else:
            found.add(name)
    return found


def gate_area(mterm):
    model = mterm.getDefaultAntennaModel()
    if model is None:
        return 0.0
    return sum(area for area, _ in model.getGateArea())


def diffusion_area(mterm):
    return sum(area for area, _ in mterm.getDiffArea())


def pin_areas(bterm, unread):
    # Sum the kit's areas over the cell pins on the port's net
    name = bterm.getName()
    net = bterm.getNet()
    iterms = list(net.getITerms()) if net else []
    if name in unread:
        if iterms:
            fail(f"{name} is listed as unread but its net reaches {len(iterms)} cell pins")
        return None
    if not iterms:
        fail(f"{name}: its net reaches no cell pin")
    gates = 0.0
    diffusion = 0.0
    inputs = 0
    drivers = 0
    for iterm in iterms:
        mterm = iterm.getMTerm()
        where = f"{iterm.getInst().getMaster().getName()}/{mterm.getName()} ({iterm.getInst().getName()})"
        gate = gate_area(mterm)
        diff = diffusion_area(mterm)
        if mterm.getIoType() == "INPUT":
            if gate == 0.0 and diff == 0.0:
                fail(f"{name}: the kit gives no antenna area for input {where}")
            if gate > 0.0:
                inputs += 1
            gates += gate
            diffusion += diff
        elif mterm.getIoType() in ("OUTPUT", "INOUT"):
            if diff == 0.0:
                fail(f"{name}: the kit gives no diffusion area for driver {where}")
            drivers += 1
            diffusion += diff
        else:
            fail(f"{name}: {where} has direction {mterm.getIoType()}")
    direction = bterm.getIoType()
    if direction == "INPUT" and inputs == 0:
        fail(f"{name}: its net reaches no cell input")
    if direction == "OUTPUT" and drivers == 0:
        fail(f"{name}: its net has no driver")
    if direction not in ("INPUT", "OUTPUT"):
        fail(f"{name} has direction {direction}")
    return {"gate": gates, "diffusion": diffusion, "inputs": inputs, "drivers": drivers}


def pin_blocks(text):
    # Find each signal PIN of the abstract with its single PORT layer
    blocks = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M):
            continue
        if "ANTENNA" in body:
            fail(f"{match.group(1)} already carries antenna areas in the abstract")
        layers = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
        if len(layers) != 1:
            fail(f"{match.group(1)} has {len(layers)} layers in the abstract, not 1")
        port = re.search(r"^    PORT\n", body, re.M)
        if not port:
            fail(f"{match.group(1)} has no PORT in the abstract")
        blocks[match.group(1)] = (match.start(2) + port.start(), layers.pop())
    return blocks


def statements(areas, layer):
    lines = []
    if areas["gate"] > 0.0:
        lines.append(f"    ANTENNAGATEAREA {AREA_FORMAT.format(areas['gate'])} LAYER {layer} ;\n")
    if areas["diffusion"] > 0.0:
        lines.append(f"    ANTENNADIFFAREA {AREA_FORMAT.format(areas['diffusion'])} LAYER {layer} ;\n")
    return "".join(lines)


def read_back(path, top, expected):
    # Read the abstract into a database of its own and compare
    database = odb.dbDatabase.create()
    odb.read_lef(database, TECH_LEF)
    library = odb.read_lef(database, path)
    master = library.findMaster(top) if library else None
    if master is None:
        fail(f"OpenROAD finds no macro {top} in {path}")
    mismatches = 0
    for name, (areas, layer) in sorted(expected.items()):
        mterm = master.findMTerm(name)
        if mterm is None:
            fail(f"OpenROAD finds no pin {name} in {path}")
        model = mterm.getDefaultAntennaModel()
        gates = [(round(area, 4), lay.getName()) for area, lay in (model.getGateArea() if model else [])]
        diffusion = [(round(area, 4), lay.getName()) for area, lay in mterm.getDiffArea()]
        want_gates = [(round(areas["gate"], 4), layer)] if areas["gate"] > 0.0 else []
        want_diffusion = [(round(areas["diffusion"], 4), layer)] if areas["diffusion"] > 0.0 else []
        if gates != want_gates or diffusion != want_diffusion:
            print(f"lef_antenna: FAIL {name} reads back as gate {gates} diffusion {diffusion}, "
                  f"not gate {want_gates} diffusion {want_diffusion}")
            mismatches += 1
    if mismatches:
        fail(f"{mismatches} pins read back wrong from {path}")
    return master


def main():
    parser = argparse.ArgumentParser(description="Write the kit's antenna areas into the abstract's pins")
    parser.add_argument("design", help="routed database or DEF of the block")
    parser.add_argument("lef", help="abstract from write_abstract_lef, rewritten in place")
    parser.add_argument("--unread", nargs="*", default=[], help="input ports that reach no cell, such as reg_wdata[31:16]")
    parser.add_argument("--report", help="file for the table of pins and areas")
    parser.add_argument("--edit", help="Python run on the loaded block before the sums, for tests")
    arguments = parser.parse_args()

    print(f"lef_antenna: reading {arguments.design}")
    try:
        block = read_design(arguments.design)[1]
    except DesignError as error:
        fail(str(error))
    if arguments.edit:
        print(f"lef_antenna: applying {arguments.edit}")
        with open(arguments.edit) as source:
            exec(compile(source.read(), arguments.edit, "exec"), {"block": block, "odb": odb})

    if not os.path.isfile(arguments.lef):
        fail(f"cannot read {arguments.lef}")
    with open(arguments.lef) as source:
        text = source.read()
    top = block.getName()
    if not re.search(rf"^MACRO {re.escape(top)}$", text, re.M):
        fail(f"{arguments.lef} holds no macro {top}")
    blocks = pin_blocks(text)

    # Sum the areas of every signal pin
    unread = expand(arguments.unread)
    expected = {}
    rows = []
    seen = set()
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        seen.add(name)
        if name not in blocks:
            fail(f"{name} is a port of {top} but no pin of the abstract")
        areas = pin_areas(bterm, unread)
        if areas is None:
            rows.append((name, bterm.getIoType(), blocks[name][1], "unread", "", "", ""))
            continue
        expected[name] = (areas, blocks[name][1])
        rows.append((name, bterm.getIoType(), blocks[name][1], areas["inputs"], areas["drivers"],
                     AREA_FORMAT.format(areas["gate"]), AREA_FORMAT.format(areas["diffusion"])))
    if set(blocks) - seen:
        fail(f"the abstract has pins that {top} lacks: {' '.join(sorted(set(blocks) - seen))}")
    if unread - seen:
        fail(f"unread ports that {top} lacks: {' '.join(sorted(unread - seen))}")

    # Insert the statements ahead of each PORT
    pieces = []
    last = 0
    for name, (position, layer) in sorted(blocks.items(), key=lambda item: item[1][0]):
        pieces.append(text[last:position])
        if name in expected:
            pieces.append(statements(*expected[name]))
        last = position
    pieces.append(text[last:])
    written = re.sub(r"\A(# Generated by .*\n)", r"\1# Antenna areas by scripts/lef_antenna.py\n", "".join(pieces))
    temporary = arguments.lef + ".antenna"
    with open(temporary, "w") as target:
        target.write(written)
    os.replace(temporary, arguments.lef)
    print(f"lef_antenna: wrote areas of {len(expected)} pins into {arguments.lef}")

    read_back(arguments.lef, top, expected)
    print(f"lef_antenna: OpenROAD reads the same areas back from {arguments.lef}")

    header = ("pin", "direction", "layer", "cell inputs", "drivers", "gate um2", "diffusion um2")
    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write(",".join(header) + "\n")
            for row in rows:
                target.write(",".join(str(value) for value in row) + "\n")
        print(f"lef_antenna: table in {arguments.report}")
    largest = sorted((row for row in rows if row[3] != "unread"), key=lambda row: -float(row[5]))[:5]
    for row in largest:
        print(f"lef_antenna: {row[0]} {row[2]} gate {row[5]} um2 diffusion {row[6]} um2 over {row[3]} inputs")
    print(f"lef_antenna: PASS {len(expected)} pins, {len(rows) - len(expected)} unread")


main()
