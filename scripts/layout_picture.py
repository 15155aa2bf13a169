"""Draw a placed design, one colour a unit, from the TSV of scripts/dump_placement.py.

layout_picture.py boxes.tsv picture.png [width in pixels]
"""
import struct
import sys
import zlib

import numpy

COLOURS = [(230, 25, 75), (60, 180, 75), (255, 200, 25), (67, 99, 216), (245, 130, 49), (145, 30, 180),
           (70, 200, 200), (240, 50, 230), (150, 200, 12), (250, 170, 170), (0, 128, 128), (154, 99, 36),
           (128, 0, 0), (128, 128, 0), (0, 0, 128), (100, 100, 100)]

rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
if not any(row[0] == "macro" for row in rows):
    sys.exit(f"{sys.argv[1]}: no macros; not a placed database dump")
die = next(row for row in rows if row[0] == "die")
die_width, die_height = float(die[4]), float(die[5])
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
height = int(round(width * die_height / die_width))
scale = width / die_width
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x1, y1, x2, y2 = (float(value) * scale for value in box)
    column1, column2 = int(x1), max(int(x1) + 1, int(round(x2)))
    row1, row2 = height - max(int(y1) + 1, int(round(y2))), height - int(y1)
    image[max(row1, 0):min(row2, height), max(column1, 0):min(column2, width)] = colour


units = sorted({row[1] for row in rows if row[0] == "cell"})
for kind, unit, *box in rows:
    if kind == "tap":
        paint(box, (200, 200, 200))
for kind, unit, *box in rows:
    if kind == "cell":
        paint(box, COLOURS[units.index(unit) % len(COLOURS)])
for kind, unit, *box in rows:
    if kind == "macro":
        paint(box, (40, 40, 40))
for kind, unit, *box in rows:
    if kind == "pin":
        x1, y1, x2, y2 = (float(value) for value in box)
        paint((x1 - 0.4, y1 - 0.4, x2 + 0.4, y2 + 0.4), (0, 0, 0))

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
legend = ", ".join(f"{unit} {COLOURS[index % len(COLOURS)]}" for index, unit in enumerate(units))
print(f"{sys.argv[2]}: {width} x {height} pixels; macros dark grey, taps light grey; {legend}")
