# Picture of the ECO: the cells that the ECO added, marked on the final layout
#
# openroad -python -exit flow/eco_picture.py FINAL.odb CHANGES.txt OUT.png
#
# Each pixel is 2 um square. The SRAMs are blue, the other cells grey by the
# share of each pixel that they cover, and each cell that changes.txt lists as
# new is a red square of 3 x 3 pixels at its centre, so that single cells
# stay visible at this scale. Fill cells are left out.

import struct
import sys
import zlib

import odb

UM_PER_PIXEL = 2.0


def stop(message):
    print(f"eco_picture: FAIL {message}")
    sys.exit(1)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        stop("usage: eco_picture.py FINAL.odb CHANGES.txt OUT.png")
    database, changes, out = sys.argv[1:]
    new = set()
    with open(changes) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "new":
                new.add(fields[1])
    if not new:
        stop(f"{changes} lists no new cell")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() * UM_PER_PIXEL
    die = block.getDieArea()
    width = int(die.dx() / scale) + 1
    height = int(die.dy() / scale) + 1
    cover = [[0.0] * width for _ in range(height)]
    rows = [[255] * (3 * width) for _ in range(height)]
    marks = []
    found = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or inst.getName().startswith("FILLER_"):
            continue
        box = inst.getBBox()
        x0, y0 = int(box.xMin() / scale), int(box.yMin() / scale)
        x1, y1 = int(box.xMax() / scale), int(box.yMax() / scale)
        if master.isBlock():
            for y in range(y0, min(y1 + 1, height)):
                for x in range(x0, min(x1 + 1, width)):
                    rows[height - 1 - y][3 * x:3 * x + 3] = [150, 180, 230]
            continue
        pixels = [(x, y) for y in range(y0, min(y1 + 1, height)) for x in range(x0, min(x1 + 1, width))]
        area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / (scale * scale)
        for x, y in pixels:
            cover[y][x] += area / len(pixels)
        if inst.getName() in new:
            found += 1
            marks.append(((x0 + x1) // 2, (y0 + y1) // 2))
    if found != len(new):
        stop(f"{len(new) - found} of the {len(new)} new cells are not in {database}")
    for y in range(height):
        for x in range(width):
            if cover[y][x] > 0 and rows[height - 1 - y][3 * x] == 255:
                shade = int(235 - 135 * min(cover[y][x], 1.0))
                rows[height - 1 - y][3 * x:3 * x + 3] = [shade] * 3
    for x, y in marks:
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                px, py = x + dx, y + dy
                if 0 <= px < width and 0 <= py < height:
                    rows[height - 1 - py][3 * px:3 * px + 3] = [220, 20, 20]
    write_png(out, width, height, rows)
    print(f"eco_picture: {found} new cells marked on {width} x {height} pixels in {out}")


main()
