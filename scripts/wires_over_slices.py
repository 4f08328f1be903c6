#!/usr/bin/env python3
# =============================================================================
# wires_over_slices.py
# Routed top wire length over each slice, by layer
# =============================================================================

import re
import sys

def slice_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+sgu_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"FAIL no size of sgu_slice in {lef_path}")
    return float(match.group(1)), float(match.group(2))

def read_def(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"FAIL no units in {def_path}")
    scale = float(units.group(1))
    slices = {}
    for name, x, y, orient in re.findall(
            r"-\s+(\S+)\s+sgu_slice\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        slices[name] = (int(x) / scale, int(y) / scale, orient)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not slices or not nets:
        sys.exit(f"FAIL no slices or no nets in {def_path}")
    return scale, slices, nets.group(1)

# Each routed segment is a layer and a list of points, where * repeats the
# coordinate of the point before.
def segments(nets_text, scale):
    for statement in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                 nets_text):
        layer = statement.group(1)
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", statement.group(2)):
            last_x, last_y = points[-1] if points else (None, None)
            px = last_x if x == "*" else int(x) / scale
            py = last_y if y == "*" else int(y) / scale
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, x0, y0, x1, y1

def clipped_length(box, x0, y0, x1, y1):
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, right) - max(low, left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        low, high = sorted((y0, y1))
        return max(0.0, min(high, top) - max(low, bottom))
    return 0.0

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wires_over_slices.py TOP.def SLICE.lef")
    width, height = slice_size(sys.argv[2])
    scale, slices, nets_text = read_def(sys.argv[1])
    boxes = {}
    for name, (x, y, orient) in slices.items():
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x, y, x + w, y + h)
    lengths = {name: {} for name in boxes}
    for layer, x0, y0, x1, y1 in segments(nets_text, scale):
        for name, box in boxes.items():
            length = clipped_length(box, x0, y0, x1, y1)
            if length > 0:
                lengths[name][layer] = lengths[name].get(layer, 0.0) + length
    for name in sorted(lengths):
        layers = " ".join(f"{layer}={value:.1f}" for layer, value in sorted(lengths[name].items()))
        print(f"over {name} {layers if layers else 'none'}")
    print("end")

if __name__ == "__main__":
    main()
