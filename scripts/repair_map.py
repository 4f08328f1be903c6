#!/usr/bin/env python3
# =============================================================================
# repair_map.py
# Picture of the top's added cells by class
# =============================================================================

import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

cells_file, def_file, output = sys.argv[1:4]
lef_files = sys.argv[4:]

CLASSES = {
    "config":     0xE6194B,
    "work_head":  0xF58231,
    "crossbar":   0x3CB44B,
    "lane_ports": 0x4363D8,
    "memory":     0x911EB4,
    "scan_reset": 0xF032E6,
    "apb":        0x42D4F4,
    "strip":      0x808000,
}

# ---- Macro sizes and placed outlines ----------------------------------------

sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

units, die, macros = None, None, []
with open(def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                _, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((master, float(x) / units, float(y) / units, width, height))
if units is None or die is None or not macros:
    sys.exit(f"repair_map: {def_file} has no UNITS, DIEAREA or placed macros of {' '.join(sizes)}")

# ---- Layout -----------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("repair_map")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
top.shapes(outline).insert(db.DBox(*[value / units for value in die]))
for master, x, y, width, height in macros:
    top.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))

counts = dict.fromkeys(CLASSES, 0)
layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(CLASSES)}
with open(cells_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        x, y = float(row["x"]), float(row["y"])
        top.shapes(layers[row["class"]]).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
        counts[row["class"]] += 1

# The legend stands right of the die, one square and name for each class.
right = die[2] / units + 6
for index, name in enumerate(CLASSES):
    y = die[3] / units - 6 - 12 * index
    top.shapes(layers[name]).insert(db.DBox(right, y, right + 6, y + 6))
    top.shapes(layers[name]).insert(db.DText(f"{name} ({counts[name]})", right + 9, y + 1))

# ---- Picture ----------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(outline, 0x000000, 1), (blocks, 0xC0C0C0, 0)]
styles += [(layers[name], color, 0) for name, color in CLASSES.items()]
for layer, color, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_box(db.DBox(die[0] / units - 4, die[1] / units - 4, right + 48, die[3] / units + 4))
view.save_image(output, 1500, 700)
print(f"repair_map: {output}, {sum(counts.values())} cells, "
      + ", ".join(f"{name} {count}" for name, count in counts.items()))
