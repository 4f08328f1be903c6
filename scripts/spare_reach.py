#!/usr/bin/env python3
# =============================================================================
# spare_reach.py
# Distance from each unit's registers to spare groups
# =============================================================================

import argparse
import math
import re
import sys

SPARE_GROUP = re.compile(r"^spare_g(\d+)_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


# ---- LEF --------------------------------------------------------------------

def read_lefs(paths):
    """Size and class of every macro, and the size of every site, in um."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            lines = lef.readlines()
        kind = name = None
        record = {}
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if kind is None:
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name, record = words[0], words[1], {}
                continue
            if words[0] == "END" and words[1:] == [name]:
                if "size" not in record:
                    raise ParseError(f"{path}:{number}: {kind} {name} has no SIZE")
                (macros if kind == "MACRO" else sites)[name] = record
                kind = None
            elif words[0] == "SIZE" and "size" not in record:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise ParseError(f"{path}:{number}: unreadable SIZE: {line.strip()}")
                record["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and "class" not in record and kind == "MACRO":
                record["class"] = " ".join(words[1:]).rstrip(" ;")
        if kind is not None:
            raise ParseError(f"{path}: {kind} {name} has no END")
    return macros, sites


# ---- DEF --------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_component(words, where):
    """Name, master and placement (x, y, orient in DEF units) of one statement."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise ParseError(f"{where}: unreadable component: {' '.join(words)}")
    name, master = words[1], words[2]
    placement = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            point = words[index + 2:index + 7]
            if (len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS
                    or not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2])):
                raise ParseError(f"{where}: unreadable placement of {name}: {' '.join(words)}")
            placement = (int(point[1]), int(point[2]), point[4])
            index += 7
        else:
            index += 2
    return {"name": unescape(name), "master": master, "placement": placement}


def read_def(path):
    """Header figures, rows and components of a DEF, up to END COMPONENTS."""
    design = {"units": None, "rows": [], "components": []}
    declared = None
    statement = []
    start = 0
    with open(path) as text:
        inside = False
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise ParseError(f"{path}:{number}: unreadable UNITS: {line.strip()}")
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise ParseError(f"{path}:{number}: unreadable ROW: {line.strip()}")
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "orient": words[5], "columns": int(words[7]),
                                           "lines": int(words[9]), "step_x": int(words[11]),
                                           "step_y": int(words[12])})
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or words[2] != ";":
                        raise ParseError(f"{path}:{number}: unreadable COMPONENTS: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise ParseError(f"{path}:{start}: component statement not closed")
                break
            if not statement:
                start = number
            statement.extend(words)
            if statement[-1] == ";":
                design["components"].append(parse_component(statement, f"{path}:{start}"))
                statement = []
        else:
            raise ParseError(f"{path}: no complete COMPONENTS section")
    if design["units"] is None:
        raise ParseError(f"{path}: no UNITS line before COMPONENTS")
    if len(design["components"]) != declared:
        raise ParseError(f"{path}: COMPONENTS {declared} declared, {len(design['components'])} read")
    return design


def centre(component, macros, units):
    """Centre of a placed component in um."""
    if component["placement"] is None:
        raise ParseError(f"{component['name']} is not placed")
    if component["master"] not in macros:
        raise ParseError(f"{component['name']}: master {component['master']} is in no LEF given")
    x, y, orient = component["placement"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


# ---- Registers and groups ---------------------------------------------------

def unit_pattern(unit):
    """A unit name as given (g_lane[*] for every lane) to a match on the hierarchy."""
    text = re.escape(unit).replace(r"\*", r"[^./]*")
    return re.compile(rf"^{text}[./\[]")


def registers_and_groups(design, macros):
    units = design["units"]
    registers = []
    members = {}
    for component in design["components"]:
        name = component["name"]
        group = SPARE_GROUP.match(name)
        if group:
            members.setdefault(f"{int(group.group(1)):02d}", []).append(centre(component, macros, units))
        elif FLOP.match(component["master"]) and not name.startswith("spare_"):
            registers.append((name, centre(component, macros, units)))
    groups = {}
    for number, points in sorted(members.items()):
        groups[number] = (sum(point[0] for point in points) / len(points),
                          sum(point[1] for point in points) / len(points), len(points))
    return registers, groups


def nearest(point, groups):
    best = None
    for number, (x, y, _) in groups.items():
        distance = math.hypot(point[0] - x, point[1] - y)
        if best is None or distance < best[1]:
            best = (number, distance)
    return best


def groups_within(points, groups, reach):
    return sorted(number for number, (x, y, _) in groups.items()
                  if any(math.hypot(point[0] - x, point[1] - y) <= reach for point in points))


# ---- Check ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--groups-near", action="append", default=[], metavar="UNIT=COUNT",
                        help="at least COUNT groups within reach of some register of UNIT")
    arguments = parser.parse_args()

    try:
        macros, _ = read_lefs(arguments.lefs)
        design = read_def(arguments.def_file)
        registers, groups = registers_and_groups(design, macros)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL {error}")
        print("SPARE REACH FAILED: the layout could not be read")
        sys.exit(1)

    failures = []
    reach = arguments.reach
    sizes = " or ".join(str(size) for size in sorted({cells for _, _, cells in groups.values()}))
    print(f"{len(groups)} spare groups ({sizes or 'no'} cells each), {len(registers)} registers, "
          f"reach {reach:.1f} um")
    print()
    if not groups:
        failures.append("no spare group in the layout")

    # Reach by unit
    print(f"{'unit':<16} {'registers':>9} {'worst um':>9} {'mean um':>8} {'out':>5}  groups in reach")
    worst_lines = []
    for unit in arguments.units:
        pattern = unit_pattern(unit)
        members = [(name, point) for name, point in registers if pattern.match(name)]
        if not members:
            print(f"{unit:<16} {0:9d} {'-':>9} {'-':>8} {'-':>5}  -")
            failures.append(f"{unit}: no register matches the unit")
            continue
        if not groups:
            print(f"{unit:<16} {len(members):9d} {'-':>9} {'-':>8} {'-':>5}  -")
            continue
        distances = [(nearest(point, groups), name) for name, point in members]
        (worst_group, worst), worst_name = max(distances, key=lambda entry: entry[0][1])
        mean = sum(entry[0][1] for entry in distances) / len(distances)
        outside = sum(1 for entry in distances if entry[0][1] > reach)
        within = groups_within([point for _, point in members], groups, reach)
        print(f"{unit:<16} {len(members):9d} {worst:9.1f} {mean:8.1f} {outside:5d}  "
              f"{' '.join(within) if within else '-'}")
        worst_lines.append(f"  {unit}: {worst_name} at {worst:.1f} um from group {worst_group}")
        if outside:
            failures.append(f"{unit}: {worst_name} at {worst:.1f} um from group {worst_group}, "
                            f"reach {reach:.1f} um, {outside} of {len(members)} registers out of reach")
    print()
    print("worst register of each unit:")
    print("\n".join(worst_lines) if worst_lines else "  none")

    # Groups near named units
    if arguments.groups_near:
        print()
    for rule in arguments.groups_near:
        unit, _, count = rule.partition("=")
        if not count.isdigit():
            failures.append(f"unreadable rule {rule}")
            continue
        pattern = unit_pattern(unit)
        points = [point for name, point in registers if pattern.match(name)]
        within = groups_within(points, groups, reach)
        print(f"groups within {reach:.1f} um of a register of {unit}: {len(within)} "
              f"({' '.join(within) if within else 'none'}), at least {count} required")
        if not points:
            failures.append(f"{unit}: no register matches the unit")
        elif len(within) < int(count):
            failures.append(f"{unit}: {len(within)} groups within {reach:.1f} um, at least {count} required")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SPARE REACH FAILED: {len(failures)} items")
        sys.exit(1)
    print(f"SPARE REACH PASSED: every register of {len(arguments.units)} units within {reach:.1f} um of a group")


if __name__ == "__main__":
    main()
