# ============================================================================
# eco1_placement_image.py  PNG picture of ECO 1's new cells and overflow
# ============================================================================
# openroad -python -exit scripts/eco1_placement_image.py START PATCHED CONGESTION PICTURE
# START is the release's final database (its cells are the released ones),
# PATCHED a database of the ECO stage and CONGESTION the global router's
# congestion report of that stage. Macros are grey, released cells light
# grey, new cells blue and routing cells with overflow red.
import re
import struct
import sys
import zlib

import odb

SCALE = 0.5
MACRO = (170, 170, 170)
RELEASED = (200, 200, 200)
NEW = (40, 60, 220)
OVERFLOW = (230, 20, 20)

start_path, patched_path, congestion_path, picture_path = sys.argv[1:5]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


released = set(inst.getName() for inst in load(start_path).getChip().getBlock().getInsts())
block = load(patched_path).getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * SCALE) + 1
height = int(die.dy() / units * SCALE) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(x0, y0, x1, y1, colour, alpha=1.0):
    px0 = int(x0 / units * SCALE)
    px1 = max(px0 + 1, int(x1 / units * SCALE))
    py0 = int(y0 / units * SCALE)
    py1 = max(py0 + 1, int(y1 / units * SCALE))
    for y in range(max(0, py0), min(height, py1)):
        row = (height - 1 - y) * width * 3
        for x in range(max(0, px0), min(width, px1)):
            index = row + 3 * x
            for channel in range(3):
                old = pixels[index + channel]
                pixels[index + channel] = int(old * (1 - alpha) + colour[channel] * alpha)


new_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
    elif master.getName().startswith("sg13g2_fill"):
        continue
    elif inst.getName() in released:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), RELEASED, 0.6)
for inst in block.getInsts():
    if inst.getName() not in released and not inst.getMaster().getName().startswith("sg13g2_fill"):
        box = inst.getBBox()
        fill(box.xMin() - 600, box.yMin() - 600, box.xMax() + 600, box.yMax() + 600, NEW)
        new_cells += 1

overflow_cells = 0
with open(congestion_path) as report:
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read()):
        x0, y0, x1, y1 = (float(value) * units for value in match.groups())
        fill(x0 - 2000, y0 - 2000, x1 + 2000, y1 + 2000, OVERFLOW)
        overflow_cells += 1


def chunk(kind, data):
    crc = zlib.crc32(kind + data) & 0xFFFFFFFF
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", crc)


lines = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", header))
    picture.write(chunk(b"IDAT", zlib.compress(lines, 6)))
    picture.write(chunk(b"IEND", b""))
print(f"eco1_placement_image: {picture_path} ({width} x {height}), {new_cells} new cells, "
      f"{overflow_cells} routing cells with overflow")
