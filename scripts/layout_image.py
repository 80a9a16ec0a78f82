"""Placed layout picture"""

import struct
import sys
import zlib

import odb

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def to_pixels(box):
    x1 = int((box.xMin() - die.xMin()) * scale)
    x2 = int((box.xMax() - die.xMin()) * scale)
    y1 = int((die.yMax() - box.yMax()) * scale)
    y2 = int((die.yMax() - box.yMin()) * scale)
    return max(0, x1), max(0, y1), min(width - 1, x2), min(height - 1, y2)


def fill(box, color, frame=None):
    x1, y1, x2, y2 = to_pixels(box)
    for y in range(y1, y2 + 1):
        for x in range(x1, x2 + 1):
            edge = x in (x1, x2) or y in (y1, y2)
            pixels[y][x] = frame if edge and frame else color


# Shade cell density per pixel
print(f"drawing {source}")
covered = [[0.0] * width for _ in range(height)]
pixel_area = (1.0 / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("sg13g2_fill"):
        continue
    x, y = inst.getLocation()
    column = min(width - 1, int((x - die.xMin()) * scale))
    row = min(height - 1, int((die.yMax() - y) * scale))
    covered[row][column] += master.getWidth() * master.getHeight() / pixel_area
for row in range(height):
    for column in range(width):
        density = min(1.0, covered[row][column] / 0.8)
        if density > 0:
            level = int(255 - 175 * density)
            pixels[row][column] = (level, level + int(30 * density), 255)

# Draw the soft blockages, the macros and the core
for blockage in block.getBlockages():
    if blockage.isSoft():
        x1, y1, x2, y2 = to_pixels(blockage.getBBox())
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                if (x + y) % 4 == 0:
                    pixels[y][x] = (150, 150, 150)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (225, 180, 160), (120, 40, 30))
core = block.getCoreArea()
x1, y1, x2, y2 = to_pixels(core)
for x in range(x1, x2 + 1):
    pixels[y1][x] = pixels[y2][x] = (0, 0, 0)
for y in range(y1, y2 + 1):
    pixels[y][x1] = pixels[y][x2] = (0, 0, 0)

# Mark the signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        x1, y1, x2, y2 = to_pixels(bpin.getBBox())
        for y in range(max(0, y1 - 1), min(height, y2 + 2)):
            for x in range(max(0, x1 - 1), min(width, x2 + 2)):
                pixels[y][x] = (200, 0, 0)

# Write the PNG
rows = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {picture} ({width} x {height})")
