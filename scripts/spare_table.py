#!/usr/bin/env python3
# =============================================================================
# spare_table.py
# Cell, area and spare tables of a final layout
# =============================================================================

import argparse
import math
import os
import re
import sys

from spare_reach import FLOP, SPARE_GROUP, ParseError, centre, read_def, read_lefs

# ---- Kinds ------------------------------------------------------------------

# The kind follows the name that each step of the flow gives its cells, as in
# the placed-cell count of the hold classes. Logic is what synthesis wrote.
NAMED_KINDS = [
    ("clock", re.compile(r"^clkbuf_|^clkload|^delaybuf")),
    ("ports", re.compile(r"^input\d+$|^output\d+$|^scan_(en|mode)_input\d*$")),
    ("slew", re.compile(r"^load_slew\d+$|^max_length\d+$|^wire\d+$")),
    ("setup", re.compile(r"^rebuffer\d+$|^split\d+$|^remap\d+$|^sizeup|^gate_clone")),
    ("hold", re.compile(r"^hold\d+$")),
]
ORDER = ["flop", "gate", "logic", "clock", "ports", "slew", "setup", "hold", "spare",
         "tap", "fill", "decap", "macro", "block"]
NOT_PLACED_CELLS = {"tap", "fill", "decap", "macro", "block"}


def kind_of(component, macro):
    name, master = component["name"], component["master"]
    cell_class = macro.get("class", "")
    if name.startswith("spare_"):
        return "spare"
    if cell_class.startswith("BLOCK"):
        return "macro" if master.startswith("fake") else "block"
    if cell_class == "CORE WELLTAP" or re.match(r"^TAPCELL|^PHY_|^TAP_", name):
        return "tap"
    if cell_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    for kind, pattern in NAMED_KINDS:
        if pattern.search(name):
            return kind
    if FLOP.match(master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


def spare_kind(name):
    """spare_g03_nand2_1 and spare_g03_nand21 both give nand2."""
    rest = SPARE_GROUP.sub("", name)
    match = re.fullmatch(r"(.+)_\d+", rest) or re.fullmatch(r"(.+?)\d", rest)
    return match.group(1) if match else rest


def core_area(design, sites):
    """Core area in um2 from the bounding box of the rows, as the database takes it."""
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            return None
        width, height = sites[row["site"]]["size"]
        right = row["x"] / units + (row["columns"] - 1) * row["step_x"] / units + width
        top = row["y"] / units + (row["lines"] - 1) * row["step_y"] / units + height
        boxes.append((row["x"] / units, row["y"] / units, right, top))
    if not boxes:
        return None
    return ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
            * (max(box[3] for box in boxes) - min(box[1] for box in boxes)))


# ---- reStructuredText -------------------------------------------------------

def table(title, header, rows, numeric=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            text.append(str(cell).rjust(width) if index in numeric else str(cell).ljust(width))
        return "  ".join(text).rstrip()

    print(title)
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


def percent(area, core):
    return f"{100 * area / core:.1f}" if core else "not known"


# ---- Tables -----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--core-area", type=float, help="um2, instead of the rows' bounding box")
    arguments = parser.parse_args()

    try:
        macros, sites = read_lefs(arguments.lefs)
        design = read_def(arguments.def_file)
        missing = sorted({component["master"] for component in design["components"]} - set(macros))
        if missing:
            raise ParseError(f"masters in no LEF given: {' '.join(missing)}")
        core = arguments.core_area or core_area(design, sites)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    def area(component):
        width, height = macros[component["master"]]["size"]
        return width * height

    counts = {kind: [0, 0.0] for kind in ORDER}
    spares = []
    registers = []
    for component in design["components"]:
        kind = kind_of(component, macros[component["master"]])
        counts[kind][0] += 1
        counts[kind][1] += area(component)
        if kind == "spare":
            spares.append(component)
        elif kind == "flop":
            registers.append((component["name"], centre(component, macros, design["units"])))

    name = os.path.basename(arguments.def_file)
    print(f"Generated by scripts/spare_table.py from {name}.")
    print()

    # Cells by kind
    rows = [(kind, counts[kind][0], f"{counts[kind][1]:.1f}") for kind in ORDER if counts[kind][0]]
    table(f"The cells of {name} by kind are listed below. Fill and decap cells, taps, macros and "
          "blocks are not placed cells in the sign-off's count.",
          ("Kind", "Cells", "Area (um2)"), rows, numeric=(1, 2))

    # With and without spares
    placed = [sum(counts[kind][0] for kind in ORDER if kind not in NOT_PLACED_CELLS),
              sum(counts[kind][1] for kind in ORDER if kind not in NOT_PLACED_CELLS)]
    spare_cells, spare_area = counts["spare"]
    tap_area = counts["tap"][1]
    hard_area = counts["macro"][1] + counts["block"][1]
    with_spares = placed[1] + tap_area + hard_area
    without_spares = with_spares - spare_area
    core_text = f"{core:.1f}" if core else "not known"
    rows = [
        ("Placed cells", placed[0] - spare_cells, spare_cells, placed[0]),
        ("Standard-cell area (um2)", f"{placed[1] - spare_area:.1f}", f"{spare_area:.1f}", f"{placed[1]:.1f}"),
        ("Tap cells", counts["tap"][0], 0, counts["tap"][0]),
        ("Fill and decap cells", counts["fill"][0] + counts["decap"][0], 0,
         counts["fill"][0] + counts["decap"][0]),
        ("Macro and block area (um2)", f"{hard_area:.1f}", "0.0", f"{hard_area:.1f}"),
        ("Core area (um2)", core_text, "", core_text),
        ("Utilization (%)", percent(without_spares, core), percent(spare_area, core), percent(with_spares, core)),
    ]
    table("The figures are given without and with the spare cells. Utilization counts cells, "
          "taps and macros over the core.",
          ("Figure", "Without spares", "Spares", "With spares"), rows, numeric=(1, 2, 3))

    if not spares:
        print("The layout holds no spare cells.")
        return

    # Spares by kind
    kinds = {}
    for component in spares:
        entry = kinds.setdefault(spare_kind(component["name"]), [0, set(), 0.0, {}])
        entry[0] += 1
        entry[1].add(component["master"])
        entry[2] += area(component)
        group = SPARE_GROUP.match(component["name"])
        number = f"{int(group.group(1)):02d}" if group else "none"
        entry[3][number] = entry[3].get(number, 0) + 1
    rows = []
    for kind, (cells, masters, kind_area, by_group) in sorted(kinds.items()):
        low, high = min(by_group.values()), max(by_group.values())
        rows.append((kind, cells, f"{low}" if low == high else f"{low} to {high}",
                     ", ".join(sorted(masters)), f"{kind_area:.1f}"))
    rows.append(("total", len(spares), "", "", f"{spare_area:.1f}"))
    table("The spare cells by kind are listed below.",
          ("Kind", "Cells", "Per group", "Masters", "Area (um2)"), rows, numeric=(1, 4))

    # Spares by group
    members = {}
    for component in spares:
        group = SPARE_GROUP.match(component["name"])
        number = f"{int(group.group(1)):02d}" if group else "none"
        members.setdefault(number, []).append(component)
    rows = []
    for number, components in sorted(members.items()):
        points = [centre(component, macros, design["units"]) for component in components]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spread = max(math.hypot(point[0] - x, point[1] - y) for point in points)
        register = None
        for register_name, point in registers:
            distance = math.hypot(point[0] - x, point[1] - y)
            if register is None or distance < register[1]:
                register = (register_name, distance)
        unit = re.split(r"[./]", register[0])[0] if register else "none"
        rows.append((number, len(components), f"{x:.1f}", f"{y:.1f}", f"{spread:.1f}",
                     f"{sum(area(component) for component in components):.1f}",
                     unit, f"{register[1]:.1f}" if register else ""))
    table("The spare groups are listed below, each at the centroid of its cells, with the unit "
          "of the nearest register.",
          ("Group", "Cells", "x (um)", "y (um)", "Spread (um)", "Area (um2)", "Nearest unit", "Distance (um)"),
          rows, numeric=(1, 2, 3, 4, 5, 7))


if __name__ == "__main__":
    main()
