import struct
import sys
import zlib

import numpy

shapes_file, png_file = sys.argv[1], sys.argv[2]
width = 900

shapes = []
with open(shapes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        shapes.append((kind, [float(number) for number in numbers]))

die = next(box for kind, box in shapes if kind == "die")
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
colours = {
    "cell": (111, 168, 220),
    "macro": (153, 153, 153),
    "keepout": (224, 102, 102),
    "pin": (0, 0, 0),
}


def pixels(box, grow=0):
    x1 = int((box[0] - die[0]) * scale) - grow
    x2 = int((box[2] - die[0]) * scale) + 1 + grow
    y1 = height - int((box[3] - die[1]) * scale) - 1 - grow
    y2 = height - int((box[1] - die[1]) * scale) + grow
    return slice(max(y1, 0), min(y2, height)), slice(max(x1, 0), min(x2, width))


for kind in ("cell", "macro", "keepout", "pin"):
    for shape_kind, box in shapes:
        if shape_kind == kind:
            image[pixels(box, 1 if kind == "pin" else 0)] = colours[kind]

image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
