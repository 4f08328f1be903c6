#!/usr/bin/env python3
# =============================================================================
# ir_map.py
# Picture of a static IR drop map from node voltages
# =============================================================================

import csv
import struct
import sys
import zlib

import numpy

voltages, output, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ---- Nodes ------------------------------------------------------------------

xs, ys, values, names = [], [], [], []
with open(voltages) as handle:
    for row in csv.DictReader(handle):
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        values.append(float(row["Voltage"]))
        names.append(row["Instance"])
if not values:
    sys.exit(f"ir_map: no nodes in {voltages}")
xs, ys, values = numpy.array(xs), numpy.array(ys), numpy.array(values)

# The supply is taken as the highest node voltage, so ground maps show the
# rise above the lowest.
ground = values.max() < 0.1
drops = values - values.min() if ground else values.max() - values
supply = values.max() if not ground else None

# ---- Grid -------------------------------------------------------------------

# Each pixel shows the worst drop of the nodes in it, and pixels without a
# node stay black.
span_x, span_y = xs.max() - xs.min(), ys.max() - ys.min()
height = max(1, int(width * span_y / span_x))
columns = numpy.clip(((xs - xs.min()) / span_x * (width - 1)).astype(int), 0, width - 1)
rows = numpy.clip(((ys.max() - ys) / span_y * (height - 1)).astype(int), 0, height - 1)
grid = numpy.full((height, width), -1.0)
numpy.maximum.at(grid, (rows, columns), drops)

# A block or macro is one node at its pin, so it is drawn as a square.
for index, name in enumerate(names):
    if "_macro" in name or name.startswith("u_slice"):
        row, column = rows[index], columns[index]
        patch = grid[max(0, row - 6):row + 7, max(0, column - 6):column + 7]
        numpy.maximum(patch, drops[index], out=patch)

scale = drops.max() if drops.max() > 0 else 1.0
level = numpy.clip(grid / scale, 0, 1)
red = (255 * level).astype(numpy.uint8)
green = (255 * (1 - numpy.abs(2 * level - 1))).astype(numpy.uint8)
blue = (255 * (1 - level)).astype(numpy.uint8)
image = numpy.stack([red, green, blue], axis=2)
image[grid < 0] = 0

# ---- PNG --------------------------------------------------------------------

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

worst = int(numpy.argmax(drops))
print(f"ir_map: {output}, worst drop {drops[worst] * 1000:.2f} mV at {names[worst]} "
      f"({xs[worst]:.2f}, {ys[worst]:.2f}), blue 0 to red {scale * 1000:.2f} mV")
