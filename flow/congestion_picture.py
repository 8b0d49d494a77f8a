# ----------------------------------------------------------------------------
# congestion_picture.py : global route congestion map as a PNG
# ----------------------------------------------------------------------------
# openroad -python flow/congestion_picture.py DATABASE REPORT PICTURE
import re
import struct
import sys
import zlib

import odb

WIDTH = 1600
MACRO = (150, 150, 150)
OUTLINE = (0, 0, 0)

# Overflow of a routing cell, from light to dark red
SHADES = [(1, (255, 200, 160)), (3, (250, 140, 90)), (10, (220, 60, 40)), (100, (140, 0, 0))]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def shade(overflow):
    colour = SHADES[0][1]
    for least, candidate in SHADES:
        if overflow >= least:
            colour = candidate
    return colour


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray([255]) * (WIDTH * height * 3)


def fill(x_min, y_min, x_max, y_max, colour):
    left = int((x_min - die.xMin()) * scale)
    right = max(left + 1, int((x_max - die.xMin()) * scale))
    top = height - 1 - int((y_max - die.yMin()) * scale)
    bottom = max(top + 1, height - 1 - int((y_min - die.yMin()) * scale))
    for y in range(max(0, top), min(height, bottom)):
        row = y * WIDTH * 3
        for x in range(max(0, left), min(WIDTH, right)):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)


# Macros
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)

# Congested routing cells, the worst drawn last
pattern = re.compile(r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
cells = sorted((int(found[0]), [float(value) * dbu for value in found[1:]])
               for found in pattern.findall(open(sys.argv[2]).read()))
if not cells:
    sys.exit("congestion_picture: no congested cells read from " + sys.argv[2])
for overflow, (x_min, y_min, x_max, y_max) in cells:
    fill(x_min, y_min, x_max, y_max, shade(overflow))

# Die outline
fill(die.xMin(), die.yMin(), die.xMax(), die.yMin() + 2 / scale, OUTLINE)
fill(die.xMin(), die.yMax() - 2 / scale, die.xMax(), die.yMax(), OUTLINE)
fill(die.xMin(), die.yMin(), die.xMin() + 2 / scale, die.yMax(), OUTLINE)
fill(die.xMax() - 2 / scale, die.yMin(), die.xMax(), die.yMax(), OUTLINE)

write_png(sys.argv[3], WIDTH, height, pixels)
print(f"congestion_picture: {len(cells)} congested cells drawn")
