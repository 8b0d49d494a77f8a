# ----------------------------------------------------------------------------
# picture.py : unit map of a placed database as a PNG
# ----------------------------------------------------------------------------
# openroad -python flow/picture.py DATABASE PICTURE
import re
import struct
import sys
import zlib

import odb

WIDTH = 1600

# Unit colours
COLOURS = {
    "ingress":  (46, 117, 182),
    "egress":   (84, 168, 84),
    "crossbar": (230, 145, 56),
    "arbiter":  (200, 60, 60),
    "control":  (150, 90, 170),
    "table":    (120, 120, 40),
    "clkgen":   (0, 0, 0),
    "reset":    (0, 0, 0),
    "other":    (170, 170, 170),
}
MACRO = (60, 60, 60)
PORT_SHADE = 0.06


def colour_of(name):
    match = re.match(r"\\?u_([a-z]+)(\d?)", name)
    if not match or match.group(1) not in COLOURS:
        return COLOURS["other"]
    red, green, blue = COLOURS[match.group(1)]
    if match.group(2):
        shade = 1.0 - PORT_SHADE * int(match.group(2))
        red, green, blue = int(red * shade), int(green * shade), int(blue * shade)
    return red, green, blue


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray([255]) * (WIDTH * height * 3)

# Cells, then macros on top
instances = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
for instance in instances:
    master = instance.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    box = instance.getBBox()
    colour = MACRO if master.isBlock() else colour_of(instance.getName())
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - 1 - int((box.yMax() - die.yMin()) * scale)
    bottom = max(top + 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
    for y in range(max(0, top), min(height, bottom)):
        row = y * WIDTH * 3
        for x in range(max(0, left), min(WIDTH, right)):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)

write_png(sys.argv[2], WIDTH, height, pixels)
